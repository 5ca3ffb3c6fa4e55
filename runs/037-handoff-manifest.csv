# written by make handoff
file,level,kind,sha256,commit,run
dmsr_tile/final.gds,dmsr_tile,"gds",e4e6f185d277fc569f43df654c595f90e705a8e00f68a2997c73bfcff2444bdd,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/final.v,dmsr_tile,"netlist",ba75d884922ae45379eebecf06e20503faefb1e8295e30d1307d89c789d57bbd,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/final.spef,dmsr_tile,"spef, every corner",d2954625482cc5f8cf1394b8ceb18dbd5835612e795e11b2f888d2dfaefccca7,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/final.sdc,dmsr_tile,"sdc flow",8a26a82f35ab55aa09bd0847e646b01fbdb1fffccc036e9b10e4baec29dfc095,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/dmsr_tile.lef,dmsr_tile,"lef",e76a65dcf4c59108553f214a6827784384b8cc1b4aab88888a675c4b497582de,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/dmsr_tile_slow.lib,dmsr_tile,"liberty corner slow",acc94d0a86006335c19ec4da413a8c6c277193d94a5634d4dc3b6061e07213f2,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/dmsr_tile_typical.lib,dmsr_tile,"liberty corner typical",85d140f43393d8f2c2ffce20a62eb08edb2a12ccaa2ee4b759e13c444604679d,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/dmsr_tile_fast.lib,dmsr_tile,"liberty corner fast",7b4c72acf53b132522af7a45292c1571247bbfb86ffc1551813d925f99cd1bbe,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/func.sdc,dmsr_tile,"sdc mode func",857e800d8412420865eb023dec4b6bc7fff43934b8cc48da4ff0da4bbd310e6d,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_tile/shift.sdc,dmsr_tile,"sdc mode shift",aa2f444da067a77fe0c9de25af62be838d7c21d03f5a17ad50683217e06a2909,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/final.gds,dmsr_top,"gds",00fef8dca25271603c0dfb08fa36dfbca276735c8fc3f5443d225da57086eed9,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/final.v,dmsr_top,"netlist",67f5e781728aaf39029903dafeaf1f08926cfdb64361c3796ebff11266a551a8,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/final.spef,dmsr_top,"spef, every corner",fd536fe98247a5f1e688349ed766683d41e5cae7af36b34d8090f8b2e18c3ff0,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/final.sdc,dmsr_top,"sdc flow",c1e9a4674e42d010107b1da3ca0eb9cbfcfc772d938d62365b0c15910e4a4756,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/func.sdc,dmsr_top,"sdc mode func",175903a5b8b80f88bdeba6e3593e211e6a7f7c5179f740415581453e8b568195,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/tiles_off.sdc,dmsr_top,"sdc mode tiles_off",8f6e37a0d693e5e616c7012cd2dbf2ada5a2aa589293bdbcf73c438242a022b7,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/shift.sdc,dmsr_top,"sdc mode shift",72c25040966324f7a3ca3642c155b537c98c86fca322849ea253be51949969f1,b78deb85532a80d9e32a63501350e773fa8c68be,037
dmsr_top/dmsr_top.upf,dmsr_top,"upf",a00e4609b7327ead2f6d47df66a169e98b8abb12fcbab737abf701175686b273,b78deb85532a80d9e32a63501350e773fa8c68be,037
