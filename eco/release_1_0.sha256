1342e5913c0f5594792c599a8573b0079232055c55284017ac34a2d3c112c323  build/ec_pair/final.def
6cfb3dbcd0f67948ccc04e0710927f844adbb7d27ef0b287b3a12c0fdea19375  build/ec_pair/final.gds
945618730e109361909abd8c627064f51e4c510e711a40acfceb76de9d5f3a40  build/gacrux_ec/final.def
e53782f1f44de87d041a522d17899d03035902923b069664ec779fd59fb87faf  build/gacrux_ec/final.gds
