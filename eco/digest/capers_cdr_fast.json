{
 "design": "capers_cdr_fast_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 241674,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "259f49a6abde9000129dca2da415ada464ae550e83dc9a38e81ab8a125040fc2",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "5459f8fbc3c8d35b557d025ff0114babc4c318bc7d66fdc46b79462a3a78ed5c",
   "0,1": "bd28e61917f4adf8442a8b699451482c1c4d485356cf2c0f242f71e223c7d525",
   "0,2": "5fe51f3468fc6321c43292bcff069c82b89ad1c4815a98261aa6dca9a2e64961",
   "0,3": "e20d9222e9d6b42d59914ee65c3a8bb67bde1150d02bad46b61d694e734cbd8f",
   "0,4": "86ce944b79de8a1ee8db0f1536bfcf385229b6cf65314e56b4e2e5adb7eeed74",
   "1,0": "e0bbaa3630f5bee11c3084e679bb77b28b5b31dc7d9fd027e0e7f5d20c811a4a",
   "1,1": "d46e722c85d9f25428a8c1f9fa687652e4213b542691b7553d115463753361d5",
   "1,2": "7d77b9e9c1d5e48d546de3166338578eab67b49cab5e3056993d0dc9d221732a",
   "1,3": "f4feb29cd6ddc2bfa4a950a420031bf9da35115c769cb7adc653b6ee37c4a4e1",
   "1,4": "55dbf3fcdaa1c6834ed0c7b2c946865340181c6028e76736d258e1559818c971",
   "2,0": "667d883555746de44a018dbff8f228938f7889982fccc29c458116e11077cfd4",
   "2,1": "8ff9e39c475581887e02c9f0eefad10254115bd30aaa068cb452d884de7162bb",
   "2,2": "1b473fb71a4ac32d50c79f1b185acdf4ba9f3989292bf0456434d3d4dfa2a425",
   "2,3": "9acbd49ecaa3e37a80fadd1054348b1bbc6082cf55209f17cf88ef1dfe0b302d",
   "2,4": "38e8ec3a4900e2e0c06523ef2464ab4011c84be043f855b674fce265ce5e4a83",
   "3,0": "70b220d70022584c1cdc5f36db7d375937aac592ab5bc6c75a8791f60fdaa733",
   "3,1": "7462796ca8239d35e8f7d031a593e7598ffa8f5518583988a6f1d3c0664b891b",
   "3,2": "75dbbb9a1b3923da6f1ffb3f703966ec59644f16f33999743245216dc9ef3935",
   "3,3": "85436f189b2f36388406b0135456b955e91d58d6af2045e6d035e30e482a72e5",
   "3,4": "6fb37b3a27185790bd6b4fbe7026f701d118b082edcb489c57e94489c7531dd1",
   "4,0": "02bb253d6847d7a97314751f655a181596875cee38ecd2db5c2c19b86fb58107",
   "4,1": "68f1c00ead3dc65a03d866d543e3331857fe74adaf759bad2304573e1167c936",
   "4,2": "9fe11b27ef1810f9e6bb02af863fffac3a044925c8fff367da8f84f9c6a06fd9",
   "4,3": "58eeaa6ec39e4df6fdeb9b0ce5a2b4ef4d6dff0b7d3e65b6d367f42fc0e00aa7",
   "4,4": "a924a2edfd63746493192457faf76305cc0c05eb2381d75352be37924972fe26",
   "5,0": "5a4c10a09f98bc3282692191e72193f72c1f60aa8b8acbc88bd5803a1058991a",
   "5,1": "e4ec5e91b20e037ed8aeab31c193fa5bd2a1fff6cca5d038ebf49ff97b50c6bb",
   "5,2": "5efe312532d8c3e2b9bdf3e640107c73ab3002d62220b93089ed3a8d488ea449",
   "5,3": "b4dd2b7a6fee41cf0fa02887498c222cf1c2a687df112c40e4a105ebf6e2c32a",
   "5,4": "24b75da64d4f7f6acd84580c223cd67e1c4c0d531636392bf3578cd58c52016c",
   "6,0": "4a7bff9091770ea69295e2d56aa737ef136e4693546a9cfcfcc4a0836f3ef5cc",
   "6,1": "3cfb08703662d2c14779730d67e0dc66e3a742d2fc6c9ec8250a08147b091a3b",
   "6,2": "a6348b70b043a65b51e8931011c90a9946d2a6a8fb0e4b65c2a4c2a72f9a809f",
   "6,3": "217b0863f8af5dbdc7d1ff61274735e1cb03372dfcd7b802e0fc40e330d30b8a",
   "7,0": "a6e680f406937b5b97b3a54024a1d2e2599190635106697fc4b7708a27f7aba4",
   "7,1": "8aa41860c7cdff075fd6d24c5d2363fce4d19e103d4d6e37c7681bf139e65695"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "0879fefa7102ed8a95cba0264d7aca89",
   "method": "placed",
   "name": "well drawing",
   "shapes": 241667
  },
  "10/0": {
   "base": true,
   "digest": "2679b81cef46869524b2f079fe05edd2",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 808934
  },
  "100/0": {
   "base": true,
   "digest": "18e9b5655847d493103b90e418821f42",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 241667
  },
  "11/0": {
   "base": true,
   "digest": "639fe6b257586471832e122d10fa7196",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 219269
  },
  "12/0": {
   "base": true,
   "digest": "9757f38e9b6fd40a8c02cdb88db0ef39",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 242607
  },
  "13/0": {
   "base": true,
   "digest": "63d603d35c204c5d193c93be05f54a8d",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 242607
  },
  "16/0": {
   "base": true,
   "digest": "ec4b55a897e00a78adbea86a350cdf6b",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 850296
  },
  "17/0": {
   "base": true,
   "digest": "fcd0cd95c54a091ab8bb29c0ae53b958",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 882394
  },
  "18/0": {
   "base": true,
   "digest": "50b4882c25c0925e823a3b0cb780a8ab",
   "method": "placed",
   "name": "V0",
   "shapes": 2525602
  },
  "19/0": {
   "base": true,
   "digest": "cd6f472fab50ef5632bf8bdb2384c2f1a143d7c531e19f6f56277187b7bde2dc",
   "method": "merged",
   "name": "M1",
   "polygons": 499928
  },
  "2/0": {
   "base": true,
   "digest": "2aca1da075b1a094c581133c47e2c32e",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2426070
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
   "digest": "3ecf3587bb23985fe6369ff2c6f1f5ee",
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
   "digest": "4a3e81e23d0f9131f25ed1f7d74333b1",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 913435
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
   "digest": "0a0afca2ab824d07021b2168a9a6b61a",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 15119
  },
  "98/0": {
   "base": true,
   "digest": "ccc3bb8d845c9840104b5c62c4160dca",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 64683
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
