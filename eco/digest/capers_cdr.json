{
 "design": "capers_cdr_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 251146,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "a08e4422326fa725277770c71858d27f1e3e70370ecf1f128d9fc6534417b0f4",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "f33e174368e57d6d3f3a4161af4979f0cfe3c7abbf68e2036e284635ad3e8cbe",
   "0,1": "2f8acd06d70953e783ad98370f6359a453a37adb20742607e317d1d6fe3d1acb",
   "0,2": "17c97729f132c914f81e41de92a6bae1a6d759484d64ef50d26341cdd00a9583",
   "0,3": "eac82d91df82256dced37d1a091a68631c9134123bd7798c54d1f6bb685dba5f",
   "0,4": "b51d9a3b1c1f3786b691031eacff0ce2bf0f17507621671ce782053d5dff1949",
   "1,0": "0585c4f39245a9917679204973c6cbec0287b4d226b88d1b4aed6b9358180392",
   "1,1": "f5ee390ee2effd5cd7cc45975c41e30fa383c92fd29e02828bfd871a79bdf304",
   "1,2": "bab4bff691b2f70612db3cbd102463c7fe02bf37449daad9b04acc44e14ea8c9",
   "1,3": "1d93a4670449d11171237ebdda96369fe5d8371880ece48b69dd8511ad85503a",
   "1,4": "36c4c8a3f85f3053c747a42a338a99ff52a6a46552bd65a267e166eeb8aaf3e1",
   "2,0": "8772102a92f276379b58cce611292855dea1f71c752b4855e9dd554ca01a95c2",
   "2,1": "2aca89c5772072dfa1467c43a269d1ba2390c92d816515edcf6b8857b6f4a724",
   "2,2": "1986e2ed71c0cbe8b71daa85b959b65c090577d97f2c4fe8d77d285ff0fe0f41",
   "2,3": "6386f829b1d24fba169372034ce7b2f5d43084309fcf7ed9e089b997f4834d4b",
   "2,4": "07bab9ec19c02db1f2e7655a56a2efefa523c5569cad8a6d59325696cef4e3eb",
   "3,0": "457cabf97a181284604fe7f5bc00857c469fd106d5a9c60a27d0a5608dcfca87",
   "3,1": "69b77f407d5ea9ed6884a4f588987009d5bb45d1a500da58088c5e551a3ff552",
   "3,2": "b72102d43cae944ae28545f6d99b2a7efa9004b112a759ef12ec5805b9011894",
   "3,3": "786f6e1b4f14a2888b0ddd6237d1654c182f33455686858e6d8621959733915a",
   "3,4": "f83ac1740f8b271bcda42e5f6c75d596466f08679e2aafc84e712e2f8a4131cf",
   "4,0": "6bc50e12d4c76e91ae8230dc78202129d815e5cac82f5eed461ca42140dc77ff",
   "4,1": "1505b12b2b81e4082016b3effb0834c7de197640498c5eb83c862663cd0cca23",
   "4,2": "6e7dfd985f71d4ec97b7810c153a4c71ce055b035725d30b2400d63fdae9b5e7",
   "4,3": "05d3209a19beced374351b32e36c700fb0adde7a08fb8fc9ba2efe05193752f9",
   "4,4": "a8ca1656f919a268ce8bf1866e60e260f96b862ac7fc07c5d0d3e170d2d59617",
   "5,0": "56e7ef81fe7f7839d8b78a3adba927bd4f8f2aa6bcfd0d830fdcc4fd892b50b0",
   "5,1": "d9a9ac49ecd37daf05939a936f865bdf1f1157d1b4e27fb1db5dc20ea72309c9",
   "5,2": "f1ecffcaf0845e0da79f5386d671bb826bc54ca17c9654acb2036672ee95d0dc",
   "5,3": "093f00ad982f1681493267af3cf7fe0c1307877bf81ea2e00c03d2bbf1b2d051",
   "5,4": "ddcf5806e0bd115d4cdde0777b3376021b89aa3573fc46453bc03899dd6b1396",
   "6,0": "5b52988bb1d24ab1bed7b0e9741e88182744dbc3c948561db0d9018681ea842f",
   "6,1": "b27dcf44e754d9cdb22f70dcb40f76ffbe93acc345daff6206d667403ec5186c",
   "6,2": "d8cb483e7df44ce44d5ee49eab7dac86dfcca89d404a7b764af86595ab406679",
   "6,3": "6eee26693ac3369cb003cbf0a59195e6ab1629adfa1b4f9d7868ff78ad112477",
   "7,0": "1a702daabbea3c217920197fc17b6391e2b48bb0d6de813d72b695a88712e1db",
   "7,1": "3691e8583355c5ed57c98a6f86fad2b5a664c34e390801a688b400705f9241bc"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "4efbf721badb025d79806c0c4cffddb7",
   "method": "placed",
   "name": "well drawing",
   "shapes": 251139
  },
  "10/0": {
   "base": true,
   "digest": "e30e5275c32cbae265a03d4e7fce11bd",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 830258
  },
  "100/0": {
   "base": true,
   "digest": "cbd6d6c4551f3d321632e246f787a23e",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 251139
  },
  "11/0": {
   "base": true,
   "digest": "491402e26245b4dc47d6b1a5c936e218",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 204328
  },
  "12/0": {
   "base": true,
   "digest": "54c3e33df46162bff3ed270cffccbdc0",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 251769
  },
  "13/0": {
   "base": true,
   "digest": "2eeb031dc43fbc09380c912f702d38bd",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 251769
  },
  "16/0": {
   "base": true,
   "digest": "cf4f0b59d04fc06b6b0716302ba64877",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 859284
  },
  "17/0": {
   "base": true,
   "digest": "2c1530af23d535c1b06d139c0a8bca59",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 840144
  },
  "18/0": {
   "base": true,
   "digest": "861aa29cb56826161e851d92784b8fa6",
   "method": "placed",
   "name": "V0",
   "shapes": 2521541
  },
  "19/0": {
   "base": true,
   "digest": "2c34b9777f9f61b1b6acb04f55be60d6d1bf74f409f5d64fb21056357ace2561",
   "method": "merged",
   "name": "M1",
   "polygons": 490832
  },
  "2/0": {
   "base": true,
   "digest": "5c3da55c6f1d35e9b95c197f354a6d11",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2517690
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
   "digest": "93783c43fa826238b9c8494dee4e9f64",
   "method": "placed",
   "name": "GATE",
   "shapes": 951200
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
   "digest": "16015c9fcdff749211e9a95f46584922",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 870319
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
   "digest": "f7ac4d68f605af3b8494d62396fd05ff",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 12203
  },
  "98/0": {
   "base": true,
   "digest": "ac9b1f6d088a45fbca1ada70ffa75318",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 55051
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
