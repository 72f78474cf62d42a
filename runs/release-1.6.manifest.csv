file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42909384,e8bbb14c7350dae6ec5e1a1330e72081e64c94712cc91490c80759a6f0766f3f,cp,build/zfb_part/6_final.gds,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part.lef,162225,1ef9e423ca5fae1315d85d634ff11fd05fcba7d55fbcbc0db04609b9e6ecdb59,cp,build/zfb_part/abstract/zfb_part.lef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_slow.lib,202264,3ca11a8e0149bdd37610d680cd1f064e307658c033ebf40b38d1039b97030a8f,cp,build/zfb_part/abstract/zfb_part_slow.lib,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_typ.lib,202361,a1f1a7b6e7aba9f576bbdbbaefac73c41b63d2c0925b92feefdba050f2b8bbd2,cp,build/zfb_part/abstract/zfb_part_typ.lib,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_fast.lib,202444,6f84d11ef67939d002fc69c9207286351a246a408506d648d5ae7c8fa3f9191f,cp,build/zfb_part/abstract/zfb_part_fast.lib,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part.v,6888651,d9d9cca0f1cc0d7663643147876a8f452d06288a845c2b833159df3ab552a202,cp,build/zfb_part/6_final.v,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top.gds,101129050,8a13421bb4055cb3765555485d1e9d4c346ce69a2d030e3e77ce0dd6de3c56dd,cp,build/zfb_top/6_final.gds,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top.v,7268489,d5f18c58fffbbb1694c7dc6eac503b8c58ee62b550a5951e8d82d820fc30301c,cp,build/zfb_top/6_final.v,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_slow.spef,33628174,3c3a0e5c1ba52ff2cf55cd55f2f9c183835c636ec37d208c22d435abd818a911,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_typ.spef,33628171,481f618dec864688189db346d0cb32b8c6252d328465ead044f9279d7aec8f8b,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_fast.spef,33628174,e51fc8e68b3af5dd3be5ca23e57407447092e462e0bb817222a97ec9a27244e4,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_slow.spef,45633092,0edbc3653ad2e4742a0d7039c1ab0188a44f82947b2b63846d5ccbf944f1ff19,cp,build/signoff/zfb_top/parasitics/slow_1p08V_125C.spef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_typ.spef,45633089,40c38db6286ff74bb4dc8f030920c2d03d1a31448023f80b6abae5e8bad2028a,cp,build/signoff/zfb_top/parasitics/typ_1p20V_25C.spef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_fast.spef,45633092,15f8b1d91f16e72abdcf6619942f89e591a86cc76b036879bfbe18f9b5cba7f7,cp,build/signoff/zfb_top/parasitics/fast_1p32V_m40C.spef,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_func.sdc,150685,415e8303ea3f360d9e2630e7dc3fe1f3489b4f23e93598e7ea57b44a9e03a8ac,flow/handoff/sdc.tcl,build/zfb_part,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_shift.sdc,150687,36c059277ec7c2a45a9dc611683a72398c41203d1b1d3c18bdf778d4c1c008d5,flow/handoff/sdc.tcl,build/zfb_part,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_part/zfb_part_mbist.sdc,150686,7b4d1ca034495c9b59aa462120b90e001e83f3b2da89fbdaeb0e1f3edb126fed,flow/handoff/sdc.tcl,build/zfb_part,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_func.sdc,230884,dfc5e2974b619d5098a5853b3168e7e7b41b2c3d11ebb195e08a12dca1c6cb4b,flow/handoff/sdc.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_shift.sdc,1251187,4280118412cf8513983b82b6e9871436167dd4d053e889e1ac5a98519716ab6b,flow/handoff/sdc.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_mbist.sdc,230885,7c5539ee8c4b8107b5b28ff2afa5610485804810a8236f95f576324c8eccda61,flow/handoff/sdc.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_slow.lib,417451,4aae8e88fdbfc4cbb973fb41620a5f1197561fbfed892a10620b1de78f806855,flow/handoff/model.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_typ.lib,417447,1afd699cb4eaddda46e5657ca8b8da0008e0c72cdc331334588b90f918b53842,flow/handoff/model.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top_fast.lib,417447,061e0aada386fad7f06410599d8cd5c20287fd0ace6a42b745b5236d4915bc57,flow/handoff/model.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
zfb_top/zfb_top.lef,297219,e7e7230231cc0339382856d9ead6a4c7b7f0f5e47324d4f9129eac7846d96460,flow/handoff/lef.tcl,build/zfb_top,release-1.6,65c3cd62354f9000f703cd2f9ccb463b6aab4485,clean
