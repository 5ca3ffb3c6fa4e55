# written by make handoff
file,level,kind,sha256,commit,run
dmsr_tile/final.gds,dmsr_tile,"gds",6e6131206eb0385a77de38b9de51cce40869ee0a19e26e60d1d1fdd87b7af20e,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/final.v,dmsr_tile,"netlist",9d95758774c246616bb980276fd8c75ded476ccf684cd8e548d7fb173ba1b578,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/final.spef,dmsr_tile,"spef, every corner",0c586b3ec4d0a1190ccbcdf3bed88d2f3e06039250e69017548cc8e0a727038d,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/final.sdc,dmsr_tile,"sdc flow",ed29b8ddd7b38994b18ea1b58808cff82222589d8645316d38b669278747d37a,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/dmsr_tile.lef,dmsr_tile,"lef",e76a65dcf4c59108553f214a6827784384b8cc1b4aab88888a675c4b497582de,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/dmsr_tile_slow.lib,dmsr_tile,"liberty corner slow",55348c83b5a729b7e28f3ce8625b89a36519a82ebf91745200a87d58f5e3cb11,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/dmsr_tile_typical.lib,dmsr_tile,"liberty corner typical",7093a6d11b35fc14fddcbcfca941c8c0b4d8bd74609fb196efd82a05c615a71e,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/dmsr_tile_fast.lib,dmsr_tile,"liberty corner fast",53ef48605e811bb86987c2aaf43175da659dff78e7b32d6425d370a9b68bdc9c,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/func.sdc,dmsr_tile,"sdc mode func",857e800d8412420865eb023dec4b6bc7fff43934b8cc48da4ff0da4bbd310e6d,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_tile/shift.sdc,dmsr_tile,"sdc mode shift",aa2f444da067a77fe0c9de25af62be838d7c21d03f5a17ad50683217e06a2909,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/final.gds,dmsr_top,"gds",93956eda1658e7ea2666c4fec5d9187a2b10da54e51daa931a1fab40d85513a1,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/final.v,dmsr_top,"netlist",e66b0341fd621af5bb51bd68236f23e9412a8035d063a5596ae5a831614941d1,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/final.spef,dmsr_top,"spef, every corner",287a48dde03eb2f3825bc65480433dc6d837fcd2f9cd30c957a675daf12ae02f,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/final.sdc,dmsr_top,"sdc flow",02a8f5a3c29445c942929a59943f9e25f5b808c9fb55aaaf7c9821cd972c6771,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/func.sdc,dmsr_top,"sdc mode func",fa17541c7b3f9f3caa3b15277d2dde2a437d4107272e9dcaefe80f4b89c5102a,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/tiles_off.sdc,dmsr_top,"sdc mode tiles_off",88a8208e8a3d649f5c3bec1b663299eed17bd2389e8a2c5e9589e55e4c70e865,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/shift.sdc,dmsr_top,"sdc mode shift",687c152bd000028b30a3c9331832ab0648199c8251d9fd1acc2e7b2879e61d18,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
dmsr_top/dmsr_top.upf,dmsr_top,"upf",a00e4609b7327ead2f6d47df66a169e98b8abb12fcbab737abf701175686b273,68f1bbd9a157ea154d542fb0db1cbbbdca3ab8c7,027
