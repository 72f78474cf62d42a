file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42311552,a3612acc718279f8ce9e4a5e4ddbad1ff761bb053d46c150d92b20ad03ef0a6e,cp,build/zfb_part/6_final.gds,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part.lef,161361,b5ed6267acd12911561cc8ad7ea415fd962968510c388151468512bdd69027cc,cp,build/zfb_part/abstract/zfb_part.lef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_slow.lib,202279,d8c2b5f74e9ec54a5a52c64bd4b1e2b12ca8161f8e7caf68f8b3aae4de0832a1,cp,build/zfb_part/abstract/zfb_part_slow.lib,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_typ.lib,202344,5cbed9a6b4900e350eb17a026c2afdee8a2bb2361870bd13d5f42f4f91a7c517,cp,build/zfb_part/abstract/zfb_part_typ.lib,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_fast.lib,202430,89e5d069ad129d03fa629e2d130a29f4bf8278e8e81e2629ebe4eafca26f9006,cp,build/zfb_part/abstract/zfb_part_fast.lib,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part.v,6795275,de068686b96f82ee611c567148e9435083e35370f7e51358ff4e92a64f2c0ac4,cp,build/zfb_part/6_final.v,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top.gds,99763422,ce441cd84e09db58b43c0fe0f8a00a1eff23f165627ad3190f48ac34dade1b65,cp,build/zfb_top/6_final.gds,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top.v,7238826,7bebc63399a5c275676a862a8d05ec7d12e0ad18a4b56daa859a4c445d2d27e6,cp,build/zfb_top/6_final.v,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_slow.spef,33170824,4e7a73164bf4d0e418e33552e4a0efbfb2d0890a824a4d28ad22eaa95ab62e00,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_typ.spef,33170821,0b63eaba25af3b104e55097b69e39387aca704e9b5278da9bed586a7566727ea,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_fast.spef,33170824,b054e83e9c0307a403d28138c17c4c63c907551f2fcd19921de7b0720cbdc09b,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_slow.spef,44877823,6ac93569c6c3a8a37284daba432ff6579dea3cf8522a124c9213f30e09e0e8e3,cp,build/signoff/zfb_top/parasitics/slow_1p08V_125C.spef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_typ.spef,44877820,b7e03640d2172281a4ef9dde82d741f1c88a0be802c0ab6758a8e0cea41a45e8,cp,build/signoff/zfb_top/parasitics/typ_1p20V_25C.spef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_fast.spef,44877823,60dfb7a15b39caf7002a2bd85d216f498bc17ba00e9e18981f68d9b263da56e8,cp,build/signoff/zfb_top/parasitics/fast_1p32V_m40C.spef,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_func.sdc,130910,643bb734ecfbbd9e1e74cbcd7a9b56fe18c942bcb61128e656fff8601008a171,flow/handoff/sdc.tcl,build/zfb_part,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_shift.sdc,130912,3578d54070a8a7289d0250f5083c3d730cc467d1400d625d6ac775959588a27d,flow/handoff/sdc.tcl,build/zfb_part,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_part/zfb_part_mbist.sdc,130911,a1a10b2a02e0fe824f2011d6dc3681fe799e33af5b4eb5ac1aa20236c97d6f21,flow/handoff/sdc.tcl,build/zfb_part,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_func.sdc,254285,aba809f8db9907a6a4250b0297ace2c83b663ce4514fa8832c047e43f3abc60d,flow/handoff/sdc.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_shift.sdc,1271600,e1dc461cddf7cba0b305340d18f86ae3719f88d772632cbfbb21028c9805920f,flow/handoff/sdc.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_mbist.sdc,254286,f242ca22893a8e8375857ab27ac1cf3fe926ae7ed804a9f0f30c587a38f61b5b,flow/handoff/sdc.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_slow.lib,417451,37d268e8b41b77dda35c2442c661527260e97ecc84ca3924c3317d43fb105edc,flow/handoff/model.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_typ.lib,417447,173ffe81ed6a5d88fd00b4b28035ecb90f5a97e7663aa6f7899adb94bc362d35,flow/handoff/model.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top_fast.lib,417450,c53995548068cb3b7bfa7344083f57456584bb33b5adeec673278622835e1edf,flow/handoff/model.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
zfb_top/zfb_top.lef,295109,968c06838a4376529870db7e84204db7e859b04a7d87b7dfd1d914fcb08f01e4,flow/handoff/lef.tcl,build/zfb_top,release-1.3b,e5279bbddcf94e77196c91a6bb4f54b4f8657011,dirty (1 paths changed or untracked)
