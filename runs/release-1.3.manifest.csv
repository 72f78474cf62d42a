file,bytes,sha256,made_by,from,run,commit,tree
zfb_part/zfb_part.gds,42311552,2fd5c6d1d91bff1c9e2edea900a4130a57ebd5db17b70ff626baa968d442a657,cp,build/zfb_part/6_final.gds,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part.lef,161361,b5ed6267acd12911561cc8ad7ea415fd962968510c388151468512bdd69027cc,cp,build/zfb_part/abstract/zfb_part.lef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_slow.lib,202279,d8c2b5f74e9ec54a5a52c64bd4b1e2b12ca8161f8e7caf68f8b3aae4de0832a1,cp,build/zfb_part/abstract/zfb_part_slow.lib,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_typ.lib,202344,5cbed9a6b4900e350eb17a026c2afdee8a2bb2361870bd13d5f42f4f91a7c517,cp,build/zfb_part/abstract/zfb_part_typ.lib,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_fast.lib,202430,89e5d069ad129d03fa629e2d130a29f4bf8278e8e81e2629ebe4eafca26f9006,cp,build/zfb_part/abstract/zfb_part_fast.lib,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part.v,6795275,de068686b96f82ee611c567148e9435083e35370f7e51358ff4e92a64f2c0ac4,cp,build/zfb_part/6_final.v,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top.gds,99764160,ddb875192200c442ca37063589d032b9f456046455bef7efa2c3adb6ac2e7cac,cp,build/zfb_top/6_final.gds,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top.v,7238895,887a758f0c6a80ed235b1c6053eab3b46cb1da5ae23c1ab2925a6ae8a07bf5f4,cp,build/zfb_top/6_final.v,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_slow.spef,33170824,d49725387f3a38437e4ac50abf2a6bdb0c0577aaa378ef5b09adc5b650220a21,cp,build/signoff/zfb_part/parasitics/slow_1p08V_125C.spef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_typ.spef,33170821,11f25b36a00333cb0676507a063fab0fb57804db486653b9fe9f4dcae0e1739e,cp,build/signoff/zfb_part/parasitics/typ_1p20V_25C.spef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_fast.spef,33170824,2ac4f3f261b140adadcbc0b52f51674522212d652652db5f9a7cfb11bcc4080c,cp,build/signoff/zfb_part/parasitics/fast_1p32V_m40C.spef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_slow.spef,44878093,2270d15af9efaa5747beeca61c2907554a7240d944da458f4ec5eeefda10d418,cp,build/signoff/zfb_top/parasitics/slow_1p08V_125C.spef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_typ.spef,44878090,501dfc8af185bd309096cf781053b12b14050253493ccbc097956dc2a56cf8b2,cp,build/signoff/zfb_top/parasitics/typ_1p20V_25C.spef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_fast.spef,44878093,9b458e14d07dd14764d9ce4e59c7c9cd35589c81115d384390b8b1cbb6f6abd2,cp,build/signoff/zfb_top/parasitics/fast_1p32V_m40C.spef,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_func.sdc,130909,f45e9578dd52b0ed37c01edea20c28b3b5be4387d8fac31a4eb915b331da2697,flow/handoff/sdc.tcl,build/zfb_part,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_shift.sdc,130911,7a8366a3c89f87f1af07e0b975fc31c9de7dc2ed9c6f4e1a7ab45615e240d5b6,flow/handoff/sdc.tcl,build/zfb_part,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_part/zfb_part_mbist.sdc,130910,dcb5f191e26fda069c8bc63f4a426be8356112b1404bec6855778b4d8f74527b,flow/handoff/sdc.tcl,build/zfb_part,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_func.sdc,254284,f09bcd6f2553ed7f11cf47a633bebd2d93837fadfb1f5c903a672fffe8d090f6,flow/handoff/sdc.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_shift.sdc,1271599,98eb48afefcb30a0ee170a6e1560271c02e908678fc92bf51d5f525088214b8f,flow/handoff/sdc.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_mbist.sdc,254285,eb714da6fbec8bc643966f68015616b42f692e3f0e3e877e72f7385aba88718b,flow/handoff/sdc.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_slow.lib,417450,9632864736d5520cdf566c875bf8bcde0b98cafec75d518de11696457c623d83,flow/handoff/model.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_typ.lib,417446,dcc8836dd676cccf26deeb077cfc6f60638c347948aa6a9b0d0c0ce11c9f373c,flow/handoff/model.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top_fast.lib,417449,e5262e3d537a377ab961d9cddb036a5a5a3749d85d7687d96e74a41366ba8c9c,flow/handoff/model.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
zfb_top/zfb_top.lef,295109,968c06838a4376529870db7e84204db7e859b04a7d87b7dfd1d914fcb08f01e4,flow/handoff/lef.tcl,build/zfb_top,release-1.3,6820a94d8aa2d3b3891cf34d9d4bc97d261e6432,dirty (1 paths changed or untracked)
