{
 "design": "capers_cdr_fast_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 244812,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "7205e166021d0c2780e6dd0fec2ae29ff18c9717d7e28d5196a6a8fac5a717ab",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "c84a1a553af1976309687f8638267a55cf6ae82d4ad93338a8612ddf6ce22d70",
   "0,1": "0999ab5538e379236fe1616b6607c8c354eb0da623ccd170b6f2b4c1bf6c67f3",
   "0,2": "017fb762af00a7c9b2ab82a5715c8c5064554ef303cb808b72b316524b49f5db",
   "0,3": "153f3620b893bb85fd31d1f3ed2e2abc9f92a1506d07bdd90bfaf5daf4cd1744",
   "0,4": "a9dc1e0ec59186810b096e2260df6086181cb18d0da7ed8f312574c69d6b66ca",
   "1,0": "c6980fe69a321262dabf3a030f1f8dcdf801c0ecd7d9a2260be9459bbdd4850d",
   "1,1": "643ab96fa291b13f82cdfae1ee9c95321651fe723f96b534b53223ffec1b5b78",
   "1,2": "ca96d75888b529171ab0e43011d1a1734d996796df3dc5284eedb9b06b63e438",
   "1,3": "af70d926a89325a082956d653460dcc792ace794a0a50bb1e77736b48f19b7b5",
   "1,4": "8576934da2e500e065aa6f32deb4092e7df0481b6ff65903de4e0abf77854461",
   "2,0": "1f7250dc16bab6f9f9e2995a194e696b90fabdc663f1809029a785a34aa41ad9",
   "2,1": "ed556713a6201f4abd3c61504c76055512d9c7488596eeb602d9c8a4273903de",
   "2,2": "0172fe8bdf981435dd9ae0625eb64f6ddfdd9e1f36589d686f9d35b6a12834ef",
   "2,3": "7c3ee55c1e08f551339544f850656812ed7e4a9b5553873f70b61d6bd7b55a8f",
   "2,4": "12256b9f9c088d5a0bbde473e719ba7ea3221a8ab79b4b86f8520a0f76f05819",
   "3,0": "8f81645f21d4dbb68a736e985fe62d49b511f5fe5c2ca5713ecce3420c6e3dcc",
   "3,1": "810bfd2255f6a4f6b5174d08e1c6d1eb745e0c09e3a5c7fda6b2528ecc04694b",
   "3,2": "68f33140b8ccb1abf4207ef355fcc343ece65631247e469432e14f44348c82ed",
   "3,3": "d743b68409953989926e2b2bd768cb0a8a2fa051747c01a769e1565f3e58f5bb",
   "3,4": "cfee9e454f67ec2c9ee2ebf2b264cc17e72edc7e7c49fc1e5694bbb354dff8f5",
   "4,0": "c5a40148c0c878847ef6851c67a53af2b35da50cbe5e7f33f61e97f9e8a3afe3",
   "4,1": "2c098c8f4a8442acb78758173b047278db4b2ecd64b2e55ad51d51dd49e0b1c5",
   "4,2": "e3149598b1a420052c2ea23752be569d1b17d72cecbf64c2774dbca20c61f36f",
   "4,3": "402be2ebffc9dea4231ceea9a820ca6285d9046467113dc4418e2cd910a638ff",
   "4,4": "c0cb3858b7abea33a0e9869db658fb8e85ee209b7561ca7b4a9fc122b65def8f",
   "5,0": "be03d13d5e5f362c4325a55406e20ed64a525fb336a7bd093df6c64a5efd80b5",
   "5,1": "a3554215ec6e2518b084588a6821216422ae9f312a2510ba1ff5ab8e4f25cc0a",
   "5,2": "3b3e60e5b310d8aa0dfbdaabc9276fb742e9a9352584e5d459df237767029747",
   "5,3": "367556e283880d94fcb620e922c67f2e0f60655edbdf7b5a3061bc51554a486b",
   "5,4": "8dd304a00e098992ccb9d6159e39a3a80c89ee83707d7c7c59de0f59621e99ec",
   "6,0": "f44e76b094c9340e63d0cd424120914131cddcbc2d0f48ed08c87a66eccb1208",
   "6,1": "11dd429e0a09919c4ec949c70bd579b61820f4a0f991915e494c1a966aeb8412",
   "6,2": "23bc7157a50f409a0b90ddd535ed53b969074091350de1fc888694af2c7ec795",
   "6,3": "83d7b467509a9411c343bf6d426db5bb12332d67c449a86f02304724660d1f49",
   "7,0": "930930b414bf880b0355f7ecb24c05d6f59bdab35d34d166761f8817a7675466",
   "7,1": "7b4351b3a5d9a1a8d728504df3fa004e7f7a1d17fd6940a274c8c9f80a693442"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "3ba634bcb145a810a5845d707a9e4a42",
   "method": "placed",
   "name": "well drawing",
   "shapes": 244805
  },
  "10/0": {
   "base": true,
   "digest": "31795ddf129759c34d040a117f090cc5",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 816131
  },
  "100/0": {
   "base": true,
   "digest": "6d288da53dc0ebcf19eb6384abd47919",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 244805
  },
  "11/0": {
   "base": true,
   "digest": "ba31dfd0ea1a6deaa41c11ac675dea08",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 214548
  },
  "12/0": {
   "base": true,
   "digest": "90f54edbc4c6fc80013e353621a94a88",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 245542
  },
  "13/0": {
   "base": true,
   "digest": "6219bbe8b4a217cbb948ec46928fd38f",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 245542
  },
  "16/0": {
   "base": true,
   "digest": "5c6faec8c900dc2ad05ba26c46add051",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 853123
  },
  "17/0": {
   "base": true,
   "digest": "2291c4650fc01ac0d4d6de937fa6c814",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 869123
  },
  "18/0": {
   "base": true,
   "digest": "aa2b7ef4d274d1fadba85ee8dfe00a93",
   "method": "placed",
   "name": "V0",
   "shapes": 2526065
  },
  "19/0": {
   "base": true,
   "digest": "78c787e3ee9dfead96f1836db15bb46d0067621f1cda9e820b4cfd97465daa39",
   "method": "merged",
   "name": "M1",
   "polygons": 497551
  },
  "2/0": {
   "base": true,
   "digest": "27c306bccbc4b183528e6845d2e690e1",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2455420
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
   "digest": "96e8abdf79c8f08bddaac38180002b07",
   "method": "placed",
   "name": "GATE",
   "shapes": 952391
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
   "digest": "6a1dd896db0acb98325944715790be2c",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 899609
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
   "digest": "8b4e69cdf4370b1db1b2e51a0c1d4d24",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 15865
  },
  "98/0": {
   "base": true,
   "digest": "f63a7ce6e50519a7b0ddaf388603c9cb",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 63021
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
