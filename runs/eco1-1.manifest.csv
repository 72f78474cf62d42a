file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42311552,a3612acc718279f8ce9e4a5e4ddbad1ff761bb053d46c150d92b20ad03ef0a6e,cp,build/zfb_part/6_final.gds,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part.lef,161361,b5ed6267acd12911561cc8ad7ea415fd962968510c388151468512bdd69027cc,cp,build/zfb_part/abstract/zfb_part.lef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_slow.lib,202279,d8c2b5f74e9ec54a5a52c64bd4b1e2b12ca8161f8e7caf68f8b3aae4de0832a1,cp,build/zfb_part/abstract/zfb_part_slow.lib,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_typ.lib,202344,5cbed9a6b4900e350eb17a026c2afdee8a2bb2361870bd13d5f42f4f91a7c517,cp,build/zfb_part/abstract/zfb_part_typ.lib,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_fast.lib,202430,89e5d069ad129d03fa629e2d130a29f4bf8278e8e81e2629ebe4eafca26f9006,cp,build/zfb_part/abstract/zfb_part_fast.lib,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part.v,6795275,de068686b96f82ee611c567148e9435083e35370f7e51358ff4e92a64f2c0ac4,cp,build/zfb_part/6_final.v,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top.gds,100452922,1295cc1563222241e2595282b5e4ddb706d95a4a20da33ff088b7f4f93d81d3d,cp,build/eco1/6_final.gds,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top.v,7259071,0bc47193d6f539a4427dfc9c20a0abfa37128fa0555aeae92aa2870e1545a451,cp,build/eco1/6_final.v,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_slow.spef,33170824,4e7a73164bf4d0e418e33552e4a0efbfb2d0890a824a4d28ad22eaa95ab62e00,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_typ.spef,33170821,0b63eaba25af3b104e55097b69e39387aca704e9b5278da9bed586a7566727ea,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_fast.spef,33170824,b054e83e9c0307a403d28138c17c4c63c907551f2fcd19921de7b0720cbdc09b,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_slow.spef,45505510,fd0cbee0c3dbff8746aeda14c8bef6eae29512b6185fdb4563008f3dc202c656,cp,build/signoff/zfb_top_eco1/parasitics/slow_1p08V_125C.spef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_typ.spef,45505507,795d4d9edcde12e832a8fa6cde580bac9a9804dacf82409208e2e2cd2d08bc4b,cp,build/signoff/zfb_top_eco1/parasitics/typ_1p20V_25C.spef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_fast.spef,45505510,8b664864dc95c0617ab32d215986d81baa98b071bd357792e45123c381bc0db6,cp,build/signoff/zfb_top_eco1/parasitics/fast_1p32V_m40C.spef,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_func.sdc,130904,c0e789817d42575474d9c78670b510cb560fd34a8a4c2dd62003e5e56079136c,flow/handoff/sdc.tcl,build/zfb_part,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_shift.sdc,130906,3a7502ce52fc3f1129255e2009028ace8d40508ff489b9d80635fb1b2e041681,flow/handoff/sdc.tcl,build/zfb_part,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_part/zfb_part_mbist.sdc,130905,23f1324f11644363245839e95b21612abafe6601e1fb5fe043dc545fd1558cbe,flow/handoff/sdc.tcl,build/zfb_part,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_func.sdc,256646,e1e795fe0b1ccfd3b97d07f4174f7fea1e3d7adbb9d57937f6fbc6ec690b6075,flow/handoff/sdc.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_shift.sdc,1275149,dcb297057762254cb91f14c737d1785eead5c50e03efe409c87a116952ad273a,flow/handoff/sdc.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_mbist.sdc,256647,8c3f7f11df170755043a3c8ed8836209d46cb7398351ddfac4b8a540b2988667,flow/handoff/sdc.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_slow.lib,417445,aab4faa1f2fad13f5334dbb17f25df8925523808ce196ae6b48b57cadd5836bd,flow/handoff/model.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_typ.lib,417441,d6e7b83c87671399d785263e2703b6ed44ff4ce84b614e28fe4898a2529ce3a1,flow/handoff/model.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top_fast.lib,417444,2c977d4eaa0701babb198da8635756c39f026fffdceed8c82b528fdfa4c70842,flow/handoff/model.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
zfb_top/zfb_top.lef,295784,1a2c69978a6cf4f8ab74b2529a39d1ea0e0cbf28bfc15fb5d0b5125ebafabb30,flow/handoff/lef.tcl,build/eco1,eco1-1,9f7d814610eae92756af08b468a035786c4b3520,dirty (1 paths changed or untracked)
