{
 "design": "capers_cdr_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 250195,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "1a8fc681d1c8683e2dc7bd2a44a07ae1e3637586f24b928145dbe5ff77a7c40c",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "262fcf953fb2080d8bdf557cc57da78386f4369add5cc9cb2616c2a8ec9ae2cd",
   "0,1": "67415aac3f0c60a596e940e46a495228afd016556c07b0efa7b865364f814bfa",
   "0,2": "7de6024c9debddaf9d9ef14e1120a27985e817fb7eb75f21d6fb2d5cc692ca34",
   "0,3": "36719c39ad947f78c86e9e5970e26fcd464d1c0e2edec1945463b8659220f4f3",
   "0,4": "cb94733d7401a78e66d867102b87c742182f8c8fc216ff405d90cd394a207aa3",
   "1,0": "53ff84fd37e4cc829d063ac812b7cdeb8bf43741a1f7e131be21a447b2caa53a",
   "1,1": "0d2511cd83f9d06b6a7a2ad961f224aef74aff8cf05bdb085903141b25a01a59",
   "1,2": "5cd8c1e34ffacd1c79bb19b7ae0ed6ba1b339040edfd816bdfa14da8b03113dc",
   "1,3": "b3b75212379c53ada07b5315270c7e342a21a4cffccdc5972b95c01b54962f15",
   "1,4": "0fe93f8a6beb75f18c94d86211dadca528c96352fe466b3f62424d9004c8de4a",
   "2,0": "5c5bde6d15f18c06ecf1d6e551fb26212ad0bc51daefc34dea5852245d5d215b",
   "2,1": "d34fccec414a885774b4679472021e1207c17adc10b70bbaf2bce2cc9b90e198",
   "2,2": "7840a3d933da31565abea1b67576ec581c86f51c385564a9497ff28d6fc580f7",
   "2,3": "ac3bb2b12606492a0cf499a0bde27e2583973fa59c7be5cf96143f2d6cc6b74c",
   "2,4": "b1f019e87434a7c088dbdb1692b06ac276750ac233cda53586dc179f06bee5cf",
   "3,0": "e2ac78e0bf822d50fbafb5ff743e411ce32b05e8ac6ca462ae55405465435378",
   "3,1": "37defb5b0673915d637f75145f3f7e9929e5a26e53e801a7db40369d9d0244e9",
   "3,2": "bf980de0e59980be39276d2465030f4b4ed09c5ada8ca49c0a2241f9b29c61b5",
   "3,3": "12a7a7c56086184a050fff06c4da158c711b494cbdc2bec737048029775ab4e6",
   "3,4": "f3bec7a91e8ecc9f0aba428418667f11397f66dc3f246501d17d5c43b71f84bd",
   "4,0": "9919db91180bcd41bb49621c22ab51be0e0848a265c4c751d5e3927888900491",
   "4,1": "fc1ddbcfc41c8ff80d68d5649ef1837b31c2daf2212b1330b91f4bf048e912aa",
   "4,2": "910e53d4e5e0e91730ecd6786f4510f4ed8c2b8c78bfcdf78d8a03b8e83cbde7",
   "4,3": "720fd24ea3365b5927412ac96a83b62bbfc0c2c2d2f3123d05abd88d26e45938",
   "4,4": "04d38be63d622cb43ffe0395766e945a8861fcc1e97b950fc59461d8c146579a",
   "5,0": "45bb0ee698e737d45881dc81e8bf6da406e020b1aea119e02a12c8a480d1f684",
   "5,1": "3f2627a953b2972b1fcc54c448dec313b4fe1ecaf4ab57ebd97f0eddde45e58a",
   "5,2": "db386e028737d8699858107f3d98e7015de6709484262a00170c7d08c60527e7",
   "5,3": "1b1d6db165d385daafaed73d12ca5462fe6f67e7ac5265e497b8a552aa6937c4",
   "5,4": "9dbf64fb73224e630ccf3827a405292503374c83f3fcfd733c8dc9781715a0c5",
   "6,0": "2601acf2c93a16a0d4dcc24905653c1d9bb9f7af9825c8cd77c54e8c4e89461d",
   "6,1": "6db1ed211f77c14383c84e41ab1aec2347035d0397856b2ae145560f59a3264e",
   "6,2": "a57d8d2608049ab1db532e6bc162a4e83bff5998f4dd21c3417882eb1f900956",
   "6,3": "ef3c043f3df5fab886abdf0d7d901dce705d2fe7d3c4be7ac0547c3ae806f6f6",
   "7,0": "c59c6cc0f75fb5389e8e39349ae0f5d12267467ec406c518976cd3271304bdcf",
   "7,1": "40d333073d158c6e07b40537df46e25337e0b4ac18039b1626b82d60c57447a9"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "d7b4dc9a3c5ef4acd1c95cabcd874586",
   "method": "placed",
   "name": "well drawing",
   "shapes": 250188
  },
  "10/0": {
   "base": true,
   "digest": "a8e14f822c746941fa6b36f69f49abe1",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 828301
  },
  "100/0": {
   "base": true,
   "digest": "6c404253ed83035e7bc510b845a60dc2",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 250188
  },
  "11/0": {
   "base": true,
   "digest": "3737383b2124932e060cdeef02a40ca4",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 205705
  },
  "12/0": {
   "base": true,
   "digest": "6bde5a404232cc2fdd27b791270daaa4",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 250642
  },
  "13/0": {
   "base": true,
   "digest": "9ee28f2a8b3d223c6e4097bba4969c43",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 250642
  },
  "16/0": {
   "base": true,
   "digest": "e78a29191be5acfb750b861f62c1ae8d",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 857264
  },
  "17/0": {
   "base": true,
   "digest": "43b209a84deb53a9297a1f1c7645d611",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 845426
  },
  "18/0": {
   "base": true,
   "digest": "6123b41522966cad1d39e8d44169b73b",
   "method": "placed",
   "name": "V0",
   "shapes": 2525937
  },
  "19/0": {
   "base": true,
   "digest": "be8c03990cca632bc1cd0d6317ed0365b6375447295d52c24a0416f340acf54d",
   "method": "merged",
   "name": "M1",
   "polygons": 491784
  },
  "2/0": {
   "base": true,
   "digest": "0bb31a6e4dca4936bc2c63889beada69",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2506420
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
   "digest": "a9b19b624f67b1852ea1c2d64cfaccf2",
   "method": "placed",
   "name": "GATE",
   "shapes": 951191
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
   "digest": "bd2fefe6fd0fb98c62ef57cc31b5f6ec",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 875331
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
   "digest": "21de19f2b9fd0f0aef8c56eb46a207e6",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 19456
  },
  "98/0": {
   "base": true,
   "digest": "1fc83e0d591b09baca4747d34bdbe78d",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 43297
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
