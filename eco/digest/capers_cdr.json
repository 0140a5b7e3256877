{
 "design": "capers_cdr_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 249777,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "6b1af9521c5fa9c255d3d1ca298c86c631a980a0d4cc5c2903a1b540b35c162b",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "9b74506bc2f8ce3775d0b9ce1cffaef529e3e77549b01ee1761a30712b738895",
   "0,1": "ec2eeb9f2ab07690e18f633ce284df880f8380ca14e26f456a72545bc017ff80",
   "0,2": "91a2b73fdd62bb9889d387004a0723df66d0b2be36894cac94dc7abc3e5d0987",
   "0,3": "8820b18b47d4ba841a28d9dc2acd5770c9c94fc7520234d34e2876b5e56228bc",
   "0,4": "55eb4afe53ce1de45b85c58cde98bf9cc021a7a007b1d8d0f0142b49f06db4a0",
   "1,0": "aa2b5d371feb830a1f5a3effe95190c3dc7cdf3c0c960dd5dcb658110e6fd2a6",
   "1,1": "67dad967b9dddca92f5093e7b45d270271423ab5eddd99dfd93322f13ee46034",
   "1,2": "b43282eca6d0abb55b40278240fea4a553bfe3c040df09a946a0ef365c5f95fc",
   "1,3": "ee193488f92a46ad4c2edbba55dbb6e297eee667bd99efb9cd5b1328eb2784e0",
   "1,4": "9693c05665ff6ebe80090d10132f9d1a3c6c89167657b213942fd15a389759da",
   "2,0": "1395636718ca58a59afe3c85741f4de85c52002b4b9cb25b3fd597c686d91bdc",
   "2,1": "fdfbeac3ba933b7bfe7924cea3ad10fb0733b5aff05f2e15ec09a92fc504c029",
   "2,2": "7d2d8d6c4efc9800bc70e50f93c065d8178530e081212a062e07fb948ea1296c",
   "2,3": "b9726224e41bd8a6996ef09898de12818be09e038f8862762caa502f711ac8e3",
   "2,4": "8f1a98cdf8a2155f8eb881810e16415f44d4deb390524d4120e88cd194512953",
   "3,0": "5ceb68039769d2493b25c63655f0f4606197465b9e82ee0f6fa5c3abfbc074e4",
   "3,1": "542edf1d250f05275a981a887b870698022d80c4152e727be2babefdc984b311",
   "3,2": "3ea34aae99637b3bed328a6e6c9d5a4d9b2533bc659e77dbd246679ff65112e1",
   "3,3": "e86f3b633c898fbade3d71294b64c8cda054c279b651effa7dd26f8eed87e41f",
   "3,4": "85d7e637059a7c478cbbbbfcfdc8c8902efb39775269929aa25e5fb8e5306bf1",
   "4,0": "e4d47cb5cba4345efde51cd2a019622624fa3ca190e4cc1cca0fbbcf3f3be679",
   "4,1": "5293bc0b1c5701e94572def3b1404501715c75c07bcd0caffb68ee4d74ea6b7a",
   "4,2": "46af2add8ced17ffe19e4e8cf0b744a13ba1815c0aef4927fab94e7bbe63d626",
   "4,3": "72350d4e9dc748015d264f9cb2bd8d014908b0257f6cd6b9815fb8b92214acf5",
   "4,4": "a575ba1c416670fc62b05d98803c7e12eceae57e573fefb5a4252bcd40b6f14d",
   "5,0": "e484d389dd3c386b9ec26e4355a9bda34757dd450856042e657422857b264611",
   "5,1": "1a1e32a4ebf16db8f5fb7886d5407b5b63bfab6c59601b5dd8bdf4aa74f8213d",
   "5,2": "a26d5e31be79098ec0cf9cabb927036f2239ae15874d3a83bd17c9d36516d700",
   "5,3": "ad24d94b2e1e7b4bba82c2dec51db4efe2043db8b421eab5e4bf2ad29316fb7e",
   "5,4": "e0246b6c496d54d0fd2a99acb7901f346b1267db83bc3382ad5d37b170a26e50",
   "6,0": "29f2941ccf5c2d3dc434cd7048014c64e758a0e5cd14ad09cab4dbf30118afa5",
   "6,1": "8a7797d5464410b9c58fb0179c4df95b8b9cc3e11731648466e183709499a6a5",
   "6,2": "c06ad31e5c61965fd77bab1323c2db4c538628c9a5a43abe0a27b935b873650c",
   "6,3": "a744947f8a7a5755176ab7679ab7fd0515602df64f1e7adca8cf42957f4a4123",
   "7,0": "b145ddd02cd5fcfda8a5540644a3e2a62b1eec1aaf0a82bc8b19f864cd6a4dac",
   "7,1": "d4788f7324c08accdd8a7acb1faa88710a442642b0a07c04c7d1cd086cacb353"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "50e1b0c15adc838594a41315430a9d53",
   "method": "placed",
   "name": "well drawing",
   "shapes": 249770
  },
  "10/0": {
   "base": true,
   "digest": "60d35bc7a07b4e15dedb906ddc36818c",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 827614
  },
  "100/0": {
   "base": true,
   "digest": "d0bd1666789211e35acb715bdb90b7c5",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 249770
  },
  "11/0": {
   "base": true,
   "digest": "61f04aba005fa37bf2741aaeec0a6b72",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 207163
  },
  "12/0": {
   "base": true,
   "digest": "ab834b45c8be3b5a68b8a18518007cdf",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 250408
  },
  "13/0": {
   "base": true,
   "digest": "c5e8f392238d4ac36dfdbba97f46271f",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 250408
  },
  "16/0": {
   "base": true,
   "digest": "bb4cfb33110c3db619a81bef7a9ef174",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 859191
  },
  "17/0": {
   "base": true,
   "digest": "957d6518ca898d032f7ed854021bb8a0",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 848777
  },
  "18/0": {
   "base": true,
   "digest": "0305203fd20579596126db519a79e5f9",
   "method": "placed",
   "name": "V0",
   "shapes": 2527232
  },
  "19/0": {
   "base": true,
   "digest": "d9278e1750b3ff490a4eb458ed394aa721d2824ff2117248c2c9cd273e2e71a5",
   "method": "merged",
   "name": "M1",
   "polygons": 493110
  },
  "2/0": {
   "base": true,
   "digest": "b4d97cfdd8bf3d4c9dba0a97b46a6b8b",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2504080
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
   "digest": "694ba580c766e64e86d3c699a5b5533a",
   "method": "placed",
   "name": "GATE",
   "shapes": 951541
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
   "digest": "dae2222b4e2f8dd2e89bfd57c299ab84",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 878501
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
   "digest": "44d84fe2e5330806f632034d3fc6bbbd",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 10263
  },
  "98/0": {
   "base": true,
   "digest": "f8b1a673b00fa23c3bacc26442ae35a7",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 52601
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
