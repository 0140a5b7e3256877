{
 "design": "capers_cdr_fast_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 240616,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "5082d3f6f7654dd2fe8ba75f83e53ea5ebcffe7bce1cbf0bad88b16704fdc006",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "e8f907fc97bed3d222ffa800459cc8e9bf00fa728c4db822e29b69cde135e679",
   "0,1": "41ab3cec2689db07c4b509bbd90a2b82734474fa816933d449510784ca0df0fb",
   "0,2": "cf161731e9747a8c0dc225f332b1412b10e23f06a5650e2b23f47a7e461f2678",
   "0,3": "a45d9ab19087c7ed34f7a7d9b78d1da11d8a56d43121715f98804c7732496fdd",
   "0,4": "6e9e191e593a4a2f27d939fabcc27075181f324b28bd38fdb0e1ec314201eb16",
   "1,0": "11a345c84341c18f1e8b46cc0bef47cc9f0151fa21581110d52adba7cc65c1d3",
   "1,1": "2c7d3f5794a4199975eea2cc17ae230c4d1503558f2b308d167d58940cb4b822",
   "1,2": "f4563de2dc3db2e96344e980b37f5cef65bd4d75ea08965659e7456015d6d418",
   "1,3": "9912b2c74609eccc5df55361cba75dba92fed13c13deaa8d3ba9fcad07963db5",
   "1,4": "613a495c348677ba98a18726b2663f926346619c09e4c0384007e32fca48034a",
   "2,0": "30d31eda13cdcd5747ada3ca4355faded3d0137c9091ed75826cae1b24da9c47",
   "2,1": "8f5237440dbbce308ff88beed44b993377199216bbbe703206d38ef0e7f4d1fe",
   "2,2": "47ed5ad5a6531d2fe9b6ee3624847cd5eeefe43b5b99f14679328f82eb0952b4",
   "2,3": "fd5e659b558705d548eb4992550dd9ef17e324cde398e65a4f83034af5c134a8",
   "2,4": "52859641aad5b0bfaa38d7ae0ea3a2459a1e5d2b06af76daeac109628323da45",
   "3,0": "08f4be419e30042264aa1203b5c2023f491d77bb94617afb66d363dfa05c7d05",
   "3,1": "73d20a183511a044fac349df8d89b5b175d0afed1902181a7d1f9ff020786431",
   "3,2": "4ce5fdbd2fcd373fdf99aec5f39c3266ffb682fb334977f82f98040a4b004700",
   "3,3": "3972bd149352ec73ae04c752f7c46fcd231abb032158a964bc87d1661e38dc99",
   "3,4": "d3b5224bd0518d5a309ce8262601e76a273918e1c70bb69a7c4d2a5c705a1cf7",
   "4,0": "b9cda734052571ce5fce7aff15ede9fbaba3317ab089bebb128de325a25bb43a",
   "4,1": "f3206aaa38b1ea1d436b74f853f1b62a03d103b76bfbd4d97e477b66c7619704",
   "4,2": "16708da7eecfc18bf7b901eb9858ffa1c5c069a7b1cb836522e62b08abaa6bd2",
   "4,3": "380f4802ab7f69bef5d2d1baa14c25a3d5edb73fa2fa4db2b6b755370ea95d49",
   "4,4": "0caba55f6c70362816b121fa81497bd5576b0b0f296937f2b1a442fc5d4c557d",
   "5,0": "da66170fc9c9566b620423221b91d93f6f4cae8009fb5fd7cf2f24e9f00b986d",
   "5,1": "cdde4aff5c5f4458cf03f0c44e97be1f91e15aa1ee7a0b5dcb2a7328f2dfc9cd",
   "5,2": "be2e4a34cff0c512b26e5032c2d3d46f875d463b18cfb4a368960e3a7f7b6602",
   "5,3": "655349915d8e09b3a984113f7204ef72738d31e44ad34e8c782ed9bfd12898af",
   "5,4": "ef79cfc64d6d34906d0eb3fc459b548bd7649378a94747a42f94f5602714084e",
   "6,0": "c3ddbf939d2d28029a978fefbf013977592aa4b3b302b6574228dd77ffbe5b8d",
   "6,1": "80b7ec8a9fcca1526f8302aa0404981cdfe8f5509cc28d566203d85db5badd0d",
   "6,2": "8c49142cace3cc5e5fea83a6570bd6d625b46bd89caa241f090fbdbd3f2a0b9d",
   "6,3": "c8e6b64f5931c4db574809057a7cf3341777053a8c7d48b5ec8a37de4ae4f83b",
   "7,0": "5e0a2e3a2ad4163bdd6d5d3218def16643233f53e9191b1af0329cc152e2faef",
   "7,1": "870252d92da075ff9905e05057e15aa5056100d3a07ab520a0da57023083b6e3"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "5a1ef0df077a2b11a3a0146de931a1c1",
   "method": "placed",
   "name": "well drawing",
   "shapes": 240609
  },
  "10/0": {
   "base": true,
   "digest": "5e4e57ba4b9e9236fd7a15c92e961199",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 806295
  },
  "100/0": {
   "base": true,
   "digest": "af161ee4e928a38ec0ed3e02789d1b8d",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 240609
  },
  "11/0": {
   "base": true,
   "digest": "542c5b79f502f0841a5bab584300379a",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 220339
  },
  "12/0": {
   "base": true,
   "digest": "d58d4551545ed1487a72e0a366cc76ab",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 241549
  },
  "13/0": {
   "base": true,
   "digest": "93ba0b3afe8c874fdc42e83df3172bae",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 241549
  },
  "16/0": {
   "base": true,
   "digest": "56fb8626609e946c5269276a4473b76c",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 850303
  },
  "17/0": {
   "base": true,
   "digest": "56f9ed90d5f8273f415b933108265a0b",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 887710
  },
  "18/0": {
   "base": true,
   "digest": "9e4ed7e2f24f085511a03f26037ddd62",
   "method": "placed",
   "name": "V0",
   "shapes": 2532499
  },
  "19/0": {
   "base": true,
   "digest": "9f190ff5c2ff26c2a598d188915ac3ec1bbab0cf1d9d0c7f0d78a0973ea9caf9",
   "method": "merged",
   "name": "M1",
   "polygons": 501533
  },
  "2/0": {
   "base": true,
   "digest": "d216835abccf8a7884d8af7a570e19db",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2415490
  },
  "235/0": {
   "base": true,
   "digest": "6562bb560621f4235879ccffa85103de",
   "method": "placed",
   "name": "DIEAREA",
   "shapes": 1
  },
  "31/0": {
   "base": true,
   "digest": "d54479361239af46292fd1cfa39904a6",
   "method": "placed",
   "name": "",
   "shapes": 2
  },
  "7/0": {
   "base": true,
   "digest": "932c681985bbbd4eca4a4ecd1bda8eac",
   "method": "placed",
   "name": "GATE",
   "shapes": 953150
  },
  "75/0": {
   "base": true,
   "digest": "9ca555759cfa642c01e34a7285f02e441c4e183bdb16b13a13ce21168ebc391c",
   "method": "merged",
   "name": "V7",
   "polygons": 119428
  },
  "80/0": {
   "base": true,
   "digest": "d63d25f21aa21b82b55514d2595f4da8c18d3b9cd8225c47501149dd5d523e19",
   "method": "merged",
   "name": "M8",
   "polygons": 39
  },
  "80/251": {
   "base": true,
   "digest": "65efd41590288269bd9ed92144b18ed7",
   "method": "placed",
   "name": "M8.PIN",
   "shapes": 106
  },
  "85/0": {
   "base": true,
   "digest": "2d6b54b9796d15649a48f15b752c3e69de563f70dc457a7202cd44825d6248dd",
   "method": "merged",
   "name": "V8",
   "polygons": 223048
  },
  "88/0": {
   "base": true,
   "digest": "9436216283bf123652e2da30567d8570",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 918751
  },
  "90/0": {
   "base": true,
   "digest": "4bac6b3a599e5010f237c6e2dc9aef9e151f895e7c72e99afe000580b7bce688",
   "method": "merged",
   "name": "M9",
   "polygons": 62
  },
  "90/251": {
   "base": true,
   "digest": "04b4ccdaca9dd98c4f8ccb2d532de23a",
   "method": "placed",
   "name": "M9.PIN",
   "shapes": 62
  },
  "97/0": {
   "base": true,
   "digest": "25cbf47dae6edc6a5090e3e60810b4bc",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 15117
  },
  "98/0": {
   "base": true,
   "digest": "2a9dc1c01a9422c789b87806635487d2",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 64091
  }
 },
 "routing_layers": [
  "M2",
  "M3",
  "M4",
  "M5",
  "M6",
  "M7",
  "V1",
  "V2",
  "V3",
  "V4",
  "V5",
  "V6"
 ]
}
