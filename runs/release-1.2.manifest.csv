# Copied from build/handoff/MANIFEST.csv of run release-1.2, which make handoff (flow/handoff.mk) wrote; GDS and SPEF carry their write dates, so their checksums differ between runs
file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42311552,2c48b5b1951264b7fb717c91d1372dbac00cfd6e7646759dfa014ee68939e080,cp,build/zfb_part/6_final.gds,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part.lef,65141,323a9be20be015fc824d6b4f33e4914a8bb05476dc9ea8649b4160f336214de6,cp,build/zfb_part/abstract/zfb_part.lef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_slow.lib,202176,52bd67293211f88cbed966572c2ac72da24adcd0742b85b3e485e4c76f2ac2cb,cp,build/zfb_part/abstract/zfb_part_slow.lib,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_typ.lib,202200,5094b1e869e96c00697396748fcb96b540b8606428314ac229bbb05430a206b8,cp,build/zfb_part/abstract/zfb_part_typ.lib,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_fast.lib,202240,133d4ff2aa534e7dcafc930fe895838e57215cdb7885d4b3640f927ddc59b48f,cp,build/zfb_part/abstract/zfb_part_fast.lib,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part.v,6795275,de068686b96f82ee611c567148e9435083e35370f7e51358ff4e92a64f2c0ac4,cp,build/zfb_part/6_final.v,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top.gds,99861234,7dbd35e5da3948fb0f7aa27ec54434ee916ced9aacf05949eb91209fe330118f,cp,build/zfb_top/6_final.gds,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top.v,7275416,e160fbf62f0f18c219b52a5bee8220867cdba4fe4b4f6ffe08dcb21f5e95149f,cp,build/zfb_top/6_final.v,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_slow.spef,33170822,2311f364f0588507ddfe8613ab437e8800d1258b05a81f5a4596d9cf504b7626,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_typ.spef,33170819,4e62a33e60f4c7058e76a9bad4abdd937b80707392b4610c9572d87060bfcd0f,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_fast.spef,33170822,4648a6485792e523e5b1fb6be837e129c807c4632c32b8f20980bd1684429b63,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_slow.spef,44915411,dc2a8b66c8c8a37fb39e6233be1a9c4f4b261d6dfbcb2b949b5fe781a53c5953,cp,build/signoff/zfb_top/parasitics/slow_1p08V_125C.spef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_typ.spef,44915408,09d9c9370c5b271beccb98966fabef73d739f3966f8682866cb3939f6f3de431,cp,build/signoff/zfb_top/parasitics/typ_1p20V_25C.spef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_fast.spef,44915411,1729bc82e4d25cae4d7d3388299c88a07ae79ed4e84c323f5fd3629b41cad5f3,cp,build/signoff/zfb_top/parasitics/fast_1p32V_m40C.spef,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_func.sdc,130909,6da5403b5410416dd2e9b529436fc748212c74572cb829ca9c8e836165a9c93b,flow/handoff/sdc.tcl,build/zfb_part,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_shift.sdc,130911,5585c5e3f67c4d89db745fa225e248ee439b36ba59c569a9b9eb27a6db1fadfb,flow/handoff/sdc.tcl,build/zfb_part,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_part/zfb_part_mbist.sdc,130910,e078f0a60de81f49249a85073c867eb3df6732272cc4e70a66c5de426920bdec,flow/handoff/sdc.tcl,build/zfb_part,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_func.sdc,254714,f24980a63e40864e1f2042cc594d80b9bec5ffbc82a4ec10cd524b68d2368ca2,flow/handoff/sdc.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_shift.sdc,254764,ea59f3c37ebbd0c1abf60c25b5f6af842720e3a8e3dd0de5aae552505c8d407a,flow/handoff/sdc.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_mbist.sdc,254715,091e3758c6d92cb615c19d95bd13fd33528df81e915d5e705481acd11a14c658,flow/handoff/sdc.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_slow.lib,417450,9c8f0549df7f0b2b4d17c2461201910fb1266bae27b2f35ed71f6a8ab4bb3d43,flow/handoff/model.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_typ.lib,417446,e537300ccde06c3147a7c48cffac9a131994093af64dad1f18d649aac49f0dba,flow/handoff/model.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top_fast.lib,417449,08059211101486fd1babb70441899f3d064373de4ab8e0d4f3d34138f7e027eb,flow/handoff/model.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
zfb_top/zfb_top.lef,125050,743f1c8c82029f0316698295acab0f3eef00600c8111ddfb6b3049533c4b8c57,flow/handoff/lef.tcl,build/zfb_top,release-1.2,5e44aa868796e02a0e4dd939a016352ecd4b9590,clean
