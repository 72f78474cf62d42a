file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42311552,b30a1d03103ad90ba67662eb227792714e73763e468343f656cc761931d3a3fe,cp,build/zfb_part/6_final.gds,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part.lef,161361,b5ed6267acd12911561cc8ad7ea415fd962968510c388151468512bdd69027cc,cp,build/zfb_part/abstract/zfb_part.lef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_slow.lib,202279,d8c2b5f74e9ec54a5a52c64bd4b1e2b12ca8161f8e7caf68f8b3aae4de0832a1,cp,build/zfb_part/abstract/zfb_part_slow.lib,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_typ.lib,202344,5cbed9a6b4900e350eb17a026c2afdee8a2bb2361870bd13d5f42f4f91a7c517,cp,build/zfb_part/abstract/zfb_part_typ.lib,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_fast.lib,202430,89e5d069ad129d03fa629e2d130a29f4bf8278e8e81e2629ebe4eafca26f9006,cp,build/zfb_part/abstract/zfb_part_fast.lib,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part.v,6795275,de068686b96f82ee611c567148e9435083e35370f7e51358ff4e92a64f2c0ac4,cp,build/zfb_part/6_final.v,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top.gds,100501770,d292894291b2283bf1ae5a2847a37b7dc875f5d18cd93e8d2a851fcd8393ef09,cp,build/zfb_top/6_final.gds,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top.v,7265161,b889939b58080132517891a9cff32f4dc94e0a4ad28c01f486fe73293c07e70a,cp,build/zfb_top/6_final.v,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_slow.spef,33170822,d645e38840369bd3922b2ed3f4dc86d708fb922839fc5037b73af93469f79c78,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_typ.spef,33170819,cee8f40acfcd13131cb65ad68df60f41da596c8dc6d4129741ddb0abf3718b5e,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_fast.spef,33170822,ff86c5f0e90f71259df5359decd5568e936c3c20242eaed37607fbc4ef0175fd,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_slow.spef,45503727,d4184d2622f5b0bbc3a9f7b6f694c7eadc2c4b05e4a42da314a8499e254815fa,cp,build/signoff/zfb_top/parasitics/slow_1p08V_125C.spef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_typ.spef,45503724,e7bded305e5acaa96fce08416e3e4bf7031815282a5d2a22c7772b616ab408d1,cp,build/signoff/zfb_top/parasitics/typ_1p20V_25C.spef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_fast.spef,45503727,f05d28e0ece893715f501a3184290c9cd115ccefe3381ca10e988075679f021b,cp,build/signoff/zfb_top/parasitics/fast_1p32V_m40C.spef,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_func.sdc,130909,555e29d0c81f56b033b4f38b20bef5be205f0abfbc31229be068751bc6350afa,flow/handoff/sdc.tcl,build/zfb_part,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_shift.sdc,130911,d3a6087e92246d84e520aa4e46e49743d03896f290779d18025fa18718e6660f,flow/handoff/sdc.tcl,build/zfb_part,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_part/zfb_part_mbist.sdc,130910,2df7a88fd257800a2ce882218c0afa70340c71f1dea4f10e5b1b89a200597091,flow/handoff/sdc.tcl,build/zfb_part,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_func.sdc,254322,dff101af460c788ac1dc371df44ffd5a373a2d76f4fce1cdf4765c6fe4acfee8,flow/handoff/sdc.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_shift.sdc,1274625,2aa0a3f9e66784f0d604d175af51c7c7c4fff89e1f41c320fa723784b58e58a6,flow/handoff/sdc.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_mbist.sdc,254323,a0e188ae74fb9942b355b88aa791bd158e171734f29bc09301a6ce805ff4c647,flow/handoff/sdc.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_slow.lib,417451,911e7914159accda3164c4fb9ec13ebe472f834569defde66712b4bc2589dcb0,flow/handoff/model.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_typ.lib,417447,220f3b3197af5b9e6908dae0a0cd69381b7031d045cd6a673bf868100499fc14,flow/handoff/model.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top_fast.lib,417450,ef72ec4a2e3a61b144467d66c79366eabf5fb74f844ec45ece4b12d394a430bd,flow/handoff/model.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
zfb_top/zfb_top.lef,296985,adf91492ba1a5eda96a5c37b5685e4f77018866298955461c26ab26e04f626f4,flow/handoff/lef.tcl,build/zfb_top,release-1.5,99e52ce24abdb8e2ba07c0a3abc5cf98c336e2ed,clean
