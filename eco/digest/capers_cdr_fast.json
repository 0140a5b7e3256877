{
 "design": "capers_cdr_fast_leak",
 "generated_by": "scripts/base_digest.py (make GRADE=NAME metal_digest), do not edit",
 "instances": {
  "count": 245406,
  "die": [
   0,
   0,
   169830,
   106110
  ],
  "sha256": "63d8fa86198391b6b8ecabd1f2b555d5a6ccd61ed2ff380c4f1888794996f69d",
  "tile_grid": [
   8,
   5
  ],
  "tiles": {
   "0,0": "a84d5d2c3b564b62ba3f13d322211cd652fa4164029b50d364a3d70db7c3fcbc",
   "0,1": "fa7f4d58f55e00e36d69bc601f3e3a79321a6477e281dbb24a4520327a60b2d3",
   "0,2": "77e130d505d0b3e5750ff901d188233aef1b1cfbd446b05446d2b5ed62b709f3",
   "0,3": "3cc87dab85e346f73540bf47cce571befe07203b735a1b5de9474db594414658",
   "0,4": "63449dcc95441ea66bca6febad3329409168778fa815c384ba3f316914deb9d9",
   "1,0": "63f212d7938cb916397e6b08e8106942afb91d8968fcb3bdf0a2c47191021e4b",
   "1,1": "e069694fbdf61984583431226c073e697f520e31657cb63abeff93be7f1eb26a",
   "1,2": "18c2f081aef53e9fb945a06c28ba92c86d5cdbab5b165b4aff33880ced768418",
   "1,3": "0358a29ce5e91d0c6e571606693584024a25f29a313afe3f69555f839d2ac34f",
   "1,4": "bf1b187e3b0af5e0bd1f5478c8273706f1c615b1146862c49390a980b9011615",
   "2,0": "ca18e89a5f32cff826bcc2698bad83b0915a2c7d2b147be7fb1c0fd0a4b79407",
   "2,1": "5cad4916ab48bae7575eb006ecd5348caaf723b6990d359700ea254611068a8a",
   "2,2": "f760bbc12d739eb80b95d29fda7a1fb385cab77cb4768af2d4b6695e5ec9f8fa",
   "2,3": "b6dbf7e9196b4bd3dca8f0606d52be73625895c217e8aa0e17f7cec536c20fa1",
   "2,4": "e9be20d9fbbefbf212e8336a4820dbe45687378e94743a4a3eead30803cadb99",
   "3,0": "275437706c77e1240ebaed8fac21aede7b6dae778ef88bdc9a7b23ab11fb5b3b",
   "3,1": "6cea55597c972426c7a65e46c4f509254f505db3687d13b2e2aa38e933735dac",
   "3,2": "4a4bd5b65a06c6cf75b9ebfddf50785a6b43575eb08e44a99ebcb6f392ba45a5",
   "3,3": "5064851b459218ea8cbd6bc26848f3fc7ecfdefe41df9811dde89d6355aaf0dc",
   "3,4": "bc67a2a0e0b3ec3560d4983b317a329a83246c8ac28cf5f6bd7c25170d4a4142",
   "4,0": "0dbf55e89b1b3bae76b0a117173054af0b17bec01d77e9c8503cbce2ac4416e3",
   "4,1": "648effdabfe46de4393b87fd34975c584e89c068e162e56736a9b6e25cb89834",
   "4,2": "cd175229a8a31862727e04e7eed31b07bd9b240f35d298deb52c74ac47254a18",
   "4,3": "af5b4728c846e7a8392a8a53acee6c3af5ab68a8880d1cdea415dc10c9b3b663",
   "4,4": "cb5d143f50e0227ad2a46f610a5786c2bb64cb0b4103e4a004c09237d60ce0ef",
   "5,0": "083c86f33f1dc5fb244fee4a29e3cf1c140f61e8238ba3a4ee767c327d3b932e",
   "5,1": "8b0bce8786947b9c4ea10cb2678b0f7c161e24602fa6a4cf5acd648ff9c977ce",
   "5,2": "6c69de43be9f4ebeea8b9a633bbcbdf0434410be503f1a64becb71bb4886d9ab",
   "5,3": "806bb9372d4dc9b91b4c98b40a394732ec22bf4379abe689a30ce2628950dbec",
   "5,4": "a0e96b8d4b67282649f38f321fc3e37c10ccc19ba79d1a74eaacf83f19e3b6b3",
   "6,0": "2075338bf992adb427eea71ea595b34e9cfd0f101226bfa9d4c256d8d42bd29b",
   "6,1": "55a7f539d8c23a839bf56cc71246b07f203c9f1826ea48b0b92e02e56edec043",
   "6,2": "59eb2023b151d8baa594a2eb21108db4baf0d9f2943d77c78d2413e10a261058",
   "6,3": "35a7d3cfbe3424c845b0e1af7e37d47504feaea30ca9950e754bcf39a6f70e86",
   "7,0": "1f1b072b0c0a0a4b30ba75f0d4a7167e11bb0d369e793e90a964db3cf930efd4",
   "7,1": "e64e59eed91b7e27cc65c10d524ad6fd8fd22f8ab89d2d586be8a1631733b842"
  }
 },
 "layers": {
  "1/0": {
   "base": true,
   "digest": "1caf8ed94d90c1dde0c7e1503ef57fed",
   "method": "placed",
   "name": "well drawing",
   "shapes": 245399
  },
  "10/0": {
   "base": true,
   "digest": "926f8b371e0ea732ae33909a904934a6",
   "method": "placed",
   "name": "GCut drawing",
   "shapes": 818087
  },
  "100/0": {
   "base": true,
   "digest": "6a5c65b7c54108dc538f84c98e8a131e",
   "method": "placed",
   "name": "BOUNDARY",
   "shapes": 245399
  },
  "11/0": {
   "base": true,
   "digest": "3623d1d97763ba3a49283408d8b24255",
   "method": "placed",
   "name": "Active drawing",
   "shapes": 214435
  },
  "12/0": {
   "base": true,
   "digest": "e33fc1510974e011fdfa477d06a08199",
   "method": "placed",
   "name": "Nselect drawing",
   "shapes": 245936
  },
  "13/0": {
   "base": true,
   "digest": "3dea7a0d30b8724acd216ef7b711f66a",
   "method": "placed",
   "name": "Pselect drawing",
   "shapes": 245936
  },
  "16/0": {
   "base": true,
   "digest": "e1ab854af3e720f8c8b6affe0033e5a6",
   "method": "placed",
   "name": "LIG drawing",
   "shapes": 852769
  },
  "17/0": {
   "base": true,
   "digest": "c93bfaa92d703e2feed6c8eb82c6edcc",
   "method": "placed",
   "name": "LISD drawing",
   "shapes": 867023
  },
  "18/0": {
   "base": true,
   "digest": "351fd6bf43193ff70c12284a575db3d3",
   "method": "placed",
   "name": "V0",
   "shapes": 2522362
  },
  "19/0": {
   "base": true,
   "digest": "3b78180f15844cd4dcb21eb3b5e34f516cdb64d8386f04c82b7211c77db0c229",
   "method": "merged",
   "name": "M1",
   "polygons": 496912
  },
  "2/0": {
   "base": true,
   "digest": "79f36e1b39b98f9dc4124146bdd3d14b",
   "method": "placed",
   "name": "fin drawing",
   "shapes": 2459360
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
   "digest": "12ec3774b59205c10da0dc67d5a3221d",
   "method": "placed",
   "name": "GATE",
   "shapes": 951610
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
   "digest": "2afba973d41718bb4f739c850814a88d",
   "method": "placed",
   "name": "SDT drawing",
   "shapes": 897547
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
   "digest": "48198346b59f34088980ae4044698170",
   "method": "placed",
   "name": "SLVT drawing",
   "shapes": 20384
  },
  "98/0": {
   "base": true,
   "digest": "c9d8884f0af5c1038fba93e3ee93d4de",
   "method": "placed",
   "name": "LVT drawing",
   "shapes": 58771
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
