file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42909384,00ca8eb5f45e16ae65b0f870d9259f897462b2f64e24fa5d971cd12f1c225c9d,cp,build/zfb_part/6_final.gds,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part.lef,162225,1ef9e423ca5fae1315d85d634ff11fd05fcba7d55fbcbc0db04609b9e6ecdb59,cp,build/zfb_part/abstract/zfb_part.lef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_slow.lib,202264,3ca11a8e0149bdd37610d680cd1f064e307658c033ebf40b38d1039b97030a8f,cp,build/zfb_part/abstract/zfb_part_slow.lib,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_typ.lib,202361,a1f1a7b6e7aba9f576bbdbbaefac73c41b63d2c0925b92feefdba050f2b8bbd2,cp,build/zfb_part/abstract/zfb_part_typ.lib,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_fast.lib,202444,6f84d11ef67939d002fc69c9207286351a246a408506d648d5ae7c8fa3f9191f,cp,build/zfb_part/abstract/zfb_part_fast.lib,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part.v,6888651,d9d9cca0f1cc0d7663643147876a8f452d06288a845c2b833159df3ab552a202,cp,build/zfb_part/6_final.v,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top.gds,101131714,8ea082486018b74f887f9e215153ee5587be1c268d5f7f251fa4e91f06d1b216,cp,build/zfb_top/6_final.gds,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top.v,7268786,2898872cee84c84f66c86c9cd3549e3213a300a73b514cd3e4d65624e3045cf7,cp,build/zfb_top/6_final.v,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_slow.spef,33628174,566a9be85cc226075075768008e19e768201daf9f55a374dc28261b9b4e3e47b,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_typ.spef,33628171,41155e0d8c91d13efd1b180d8b7b24c0bb73972306f4b6b51e16a1fdc1513a17,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_fast.spef,33628174,7abc8277a9fea9d431b5c66d16024c1da1d8019db77aade82f3c2e10e335600f,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_slow.spef,45635038,e8f435682a704bcd0acbeb9a1901c30b22ac5a8f8144c6fd3d5b5ddac9de03ad,cp,build/signoff/zfb_top/parasitics/slow_1p08V_125C.spef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_typ.spef,45635035,d7e9b8a650357fb145790b3182c0b9b73e21745753bc20435d798cd98bc2ec98,cp,build/signoff/zfb_top/parasitics/typ_1p20V_25C.spef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_fast.spef,45635038,2afbffb30e6e981811725f2f8552de07ec6fcf80364c3067106372c5cc7b05e5,cp,build/signoff/zfb_top/parasitics/fast_1p32V_m40C.spef,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_func.sdc,150685,4eb2c6082041ebf4d12b829efcbd5aa1749142ef43fd9040cefafa462a6880cd,flow/handoff/sdc.tcl,build/zfb_part,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_shift.sdc,150687,eb779b08ba21cee2020e608ea2a82a088926cf1a757dfa88cb5127cc3917e1ff,flow/handoff/sdc.tcl,build/zfb_part,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_part/zfb_part_mbist.sdc,150686,8c455dbaffc5cfbc9739f38a806f85df9fa37ae571236794f0fd7c0cdfe4798c,flow/handoff/sdc.tcl,build/zfb_part,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_func.sdc,230884,d4f1c747c424c8c807d49d76ca7a94123490b4f899ee0217b080b33b4d61f990,flow/handoff/sdc.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_shift.sdc,1251187,a2fa3c03c7ba6bcb3e044b305839e4d46dde47fdd0986fb3232e58c5200947d5,flow/handoff/sdc.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_mbist.sdc,230885,29464b53f6da96242bec75e03d615d9b0220892c92696ca9a49b85a60afccae1,flow/handoff/sdc.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_slow.lib,417451,18c76a087d5e7c097331619c61565bacebcd12dc60b74591b8263954d2ead9da,flow/handoff/model.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_typ.lib,417447,9c10a6bf3d8d934fddf437a43ca9fc9eaf90c1d16882319afb19c2a32aa44547,flow/handoff/model.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top_fast.lib,417447,eb5041aa59b334c7eaba1ade8aea1d3f4ae902185161e2f439a83e613b01b65e,flow/handoff/model.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
zfb_top/zfb_top.lef,297507,f7fae9d3480957b4702fc514093f5e140fefa2c82a9af959f343828ea74eafdb,flow/handoff/lef.tcl,build/zfb_top,release-1.7,5586fe25f7e3dd240a49654fbe8bd083ad4a5263,clean
