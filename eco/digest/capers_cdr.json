{
 "design": "capers_cdr_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 250707,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "9dee2dd1ac7e403698a64528f2facbf9d3ea9025100361b28ce10dfea1c9e0b3",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "69a7ed5e18e02b42be4b7549edb385cceb8bd4af02c0f4ec9c8d123ace4bd480",
   "0,1": "0d457fee03b01c78d35ebc40f0ee44283eb9db6aedbcb4b5b3cc3376d72210bd",
   "0,2": "8a266300b7eb0dedc739fb269d25deacb807a40334bbd3d225df80023db81ae8",
   "0,3": "e344a8cb3d42694521195f1ec424c7f637a0b87e8f18e33a1a82228f9c68293c",
   "0,4": "3db1622c7b7c6fafb277152816c8409f77ecedd8cd91d378ad2381bc5e6e9eb4",
   "1,0": "7d0d4da40641127d53d8bb16735b984680d704f439e9c0408f7e6778d4638509",
   "1,1": "9679ce34e7e4652911d0fbf1367a1c099232322c2b26be0dbb809ef5a71f7e0c",
   "1,2": "db7af138bb1b4e990199c12744c2755476a069133c847eb95f64515b4f8a95b7",
   "1,3": "31d89aa5b7ecdf15c8a9c161943e10957a74e482a6c2344162982c26c03c7969",
   "1,4": "94964ca98105312d8dfc0dbaa365f2b84a9c9008d90d18bd1753f02f5a924e0a",
   "2,0": "6bfc945047eceec6cc0133047082cb2cba70db9f580b735d8aebbf45ab95c36a",
   "2,1": "21076aaa0f248ff64746ff1bf2c40d876dd9c846029e4da87cef2ca12b9dab37",
   "2,2": "144020ad7deeaf6530f89ad290899123d1b5747a7d3be96adcf0be852595fd4f",
   "2,3": "7671171a69d449a860bb6baa026dfa273b59dd12b6d93a792c86c5d02aa0dd75",
   "2,4": "33bb941410b10b1726f93cd3cac2f4795f9fac9be662fd0d50979a3482e628cb",
   "3,0": "1962b403333d3fca6ef6f6da259909f172b3601af122d8dec4d2bb2311937be9",
   "3,1": "2dff3d2b4934fe6dd2a6b8be5c76fcb50dd2871f3a6a752933bb5130b271ea80",
   "3,2": "0f314452036b239a936fb73ac6d5ca1fec8acf0f6d49c615e2f21c034fd0a06e",
   "3,3": "2310476d21a57fcf2625f0ddb99fa1030c5c23a66e5047ce5e3246fc90d9724e",
   "3,4": "785e292fb2c68fbeecd5c1278eff4b1b4102324f1de3a9b67608c859f0046dc0",
   "4,0": "f4b0ea4041086909232bf1238fe6c5f012b38c3ba972b9eb49adedcad55dc444",
   "4,1": "f18cd7649bd02082eeef9d3d07979a1efca83c7b9c80779489b9220163ca1f71",
   "4,2": "167280fdf4c5d89c2df83ec112c6c2273b2e6075c91d183a952e77a0a63bad91",
   "4,3": "06a335cfb175af1c636ab1294f01767b59949adfe527bcc2138fd0154739744e",
   "4,4": "0a71c6d2aef4baee4722b8233357d34cf5e4c25ed48e3fe1c76b239439571241",
   "5,0": "535185097f96d4e6c7d5c2beaba7af8f99c8c3495f2aa5db13c0e6ebc66f423f",
   "5,1": "5b031c660473823ff332d993c3834e9463d61ff6ec37de6296274f5a9eb5bed7",
   "5,2": "9c465201cb1dd40180c5aa65c21c154bfc00e6bb2ccbcda0a9960d71519b4044",
   "5,3": "401f76fda0dbd034f25ed4f13bf3811b69bed945b251417b76f37fee5ef45f51",
   "5,4": "29130d81b5524475e78d7db39e167dcaacb6a280e5f9953d7f3ad1a5b8ec8764",
   "6,0": "7500483fe06ce1513dd2dae9f873cfbfc68866915c11c84b2f26849d97ff77e4",
   "6,1": "ce46eefb41dd7989c1ea96dd3ece6356c68aad1bf7e96b08b15caed530d45909",
   "6,2": "7363f2780f42907588a3b371c8ddab5981af80097c9ba2b05594f2d8bac9a1f3",
   "6,3": "402316364abc9ef3ed89445c1dc18f27bf7d697f40db95a4bea61f7ed81d2a29",
   "7,0": "8a8d14b895ca09f7300f812a91ab5185bae198074b84e6456ac6b80d9823e6a2",
   "7,1": "b813f614132d59c093c367a09947a56fa04b5d0a3e018509c422cf78efa083cb"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "5a6e780c530020406220739e4943b7cb",
   "method": "placed",
   "name": "well drawing",
   "shapes": 250700
  },
  "10/0": {
   "base": true,
   "digest": "96c7ec712ea390c0c5689155af5c2f28",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 829981
  },
  "100/0": {
   "base": true,
   "digest": "8807ef9a683398a3cd202be365cb0789",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 250700
  },
  "11/0": {
   "base": true,
   "digest": "f15a0a314d911cda9f4a78582cad07c7",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 206298
  },
  "12/0": {
   "base": true,
   "digest": "6b70b18f437e4dcd91df056b2940b535",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 251330
  },
  "13/0": {
   "base": true,
   "digest": "c026909a26eb08f0df3132a5daaa79cf",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 251330
  },
  "16/0": {
   "base": true,
   "digest": "727c54870d419664bae92713fc0f8f61",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 859236
  },
  "17/0": {
   "base": true,
   "digest": "d94fb39cff411f51aaec51eaf1abe020",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 844244
  },
  "18/0": {
   "base": true,
   "digest": "130a138815f1b57c2bb408118e2126e2",
   "method": "placed",
   "name": "V0",
   "shapes": 2521314
  },
  "19/0": {
   "base": true,
   "digest": "67cb2e57cef6c493adac6b6b13084b0850e879c7822b3d1bc0380fd15d697e69",
   "method": "merged",
   "name": "M1",
   "polygons": 491850
  },
  "2/0": {
   "base": true,
   "digest": "d8e67c9fc8f60482b86dbe0595c0b2db",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2513300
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
   "digest": "db3520ce5d334053ad7e2a23ff9b624c",
   "method": "placed",
   "name": "GATE",
   "shapes": 951504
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
   "digest": "7e63714f484806c74d7aadc3f32037a5",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 873961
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
   "digest": "4c809390f493df305b31c9d1c751233f",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 10501
  },
  "98/0": {
   "base": true,
   "digest": "dca1b56c8aa804a0d6c8e0f0984fbf3b",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 53259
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
