# written by make handoff
file,level,kind,sha256,commit,run
dmsr_tile/final.gds,dmsr_tile,"gds",12d0acfd971ade77046d5dcabad81fe1f49f5bd001600b8b84ace909990e32d3,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/final.v,dmsr_tile,"netlist",d50d7ea7a74c4239698b484b0d30484341819b9a63a035b56e2e627928cd242e,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/final.spef,dmsr_tile,"spef, every corner",ce6befd2ba6a48389b1eef30712d12efa1bdefedf3ce071afc5893b5146a82cf,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/final.sdc,dmsr_tile,"sdc flow",7855e954a4d586bdd2cd3f1e3746c60a410dc00f805af81745eb0e5312a18d3c,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/dmsr_tile.lef,dmsr_tile,"lef",e76a65dcf4c59108553f214a6827784384b8cc1b4aab88888a675c4b497582de,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/dmsr_tile_slow.lib,dmsr_tile,"liberty corner slow",2cb64472f1c66066f03f8bc398c999cce6ae1aa23bf5aa0e689dfac1cd87d1c1,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/dmsr_tile_typical.lib,dmsr_tile,"liberty corner typical",246ba472888ba381a3f582354189bd7cbec92589f99fa89f95078b5d78f9234e,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/dmsr_tile_fast.lib,dmsr_tile,"liberty corner fast",9e9b7d27160517c0dd6c7e6002a83e1b0bdbbb1d1a9535b256797536d5a0a4db,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/func.sdc,dmsr_tile,"sdc mode func",857e800d8412420865eb023dec4b6bc7fff43934b8cc48da4ff0da4bbd310e6d,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_tile/shift.sdc,dmsr_tile,"sdc mode shift",aa2f444da067a77fe0c9de25af62be838d7c21d03f5a17ad50683217e06a2909,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/final.gds,dmsr_top,"gds",2d868210bd21125263483543463411c7acb33c0940218f1922754c6e190c8349,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/final.v,dmsr_top,"netlist",3425d86de7d895834ad86f785b26709101dc4be26ed91172c608323f5c3598f9,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/final.spef,dmsr_top,"spef, every corner",c3bdfc839ae606c3f79374c8ee788ccfa40aba59a7e4e2c4165ac43991587956,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/final.sdc,dmsr_top,"sdc flow",12aac1b0bcd31c12aea6c9dd8c219514563c65aa2fcc4b3f5eb51090f7e8b055,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/func.sdc,dmsr_top,"sdc mode func",175903a5b8b80f88bdeba6e3593e211e6a7f7c5179f740415581453e8b568195,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/tiles_off.sdc,dmsr_top,"sdc mode tiles_off",8f6e37a0d693e5e616c7012cd2dbf2ada5a2aa589293bdbcf73c438242a022b7,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/shift.sdc,dmsr_top,"sdc mode shift",72c25040966324f7a3ca3642c155b537c98c86fca322849ea253be51949969f1,25a6d0fe32a41da56c236660387426884cbb913a,036
dmsr_top/dmsr_top.upf,dmsr_top,"upf",a00e4609b7327ead2f6d47df66a169e98b8abb12fcbab737abf701175686b273,25a6d0fe32a41da56c236660387426884cbb913a,036
