# written by make handoff
file,level,kind,sha256,commit,run
dmsr_tile/final.gds,dmsr_tile,"gds",cd60619dadf6b3f1621586d16df1130eb7aa76b13542ccf20c2b0511a943a46a,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/final.v,dmsr_tile,"netlist",9d95758774c246616bb980276fd8c75ded476ccf684cd8e548d7fb173ba1b578,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/final.spef,dmsr_tile,"spef, every corner",5f009068619f6f9bbb36631e9cb09ac4c0eab7931c0e44278bdea4cca93a68b9,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/final.sdc,dmsr_tile,"sdc flow",8e8694796d4bad6aaee0ae3ebf12c08f194be9e9264275d9e35465276fe7f724,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/dmsr_tile.lef,dmsr_tile,"lef",e76a65dcf4c59108553f214a6827784384b8cc1b4aab88888a675c4b497582de,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/dmsr_tile_slow.lib,dmsr_tile,"liberty corner slow",55348c83b5a729b7e28f3ce8625b89a36519a82ebf91745200a87d58f5e3cb11,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/dmsr_tile_typical.lib,dmsr_tile,"liberty corner typical",7093a6d11b35fc14fddcbcfca941c8c0b4d8bd74609fb196efd82a05c615a71e,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/dmsr_tile_fast.lib,dmsr_tile,"liberty corner fast",53ef48605e811bb86987c2aaf43175da659dff78e7b32d6425d370a9b68bdc9c,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/func.sdc,dmsr_tile,"sdc mode func",857e800d8412420865eb023dec4b6bc7fff43934b8cc48da4ff0da4bbd310e6d,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_tile/shift.sdc,dmsr_tile,"sdc mode shift",aa2f444da067a77fe0c9de25af62be838d7c21d03f5a17ad50683217e06a2909,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/final.gds,dmsr_top,"gds",ae5be49b77eb8484c25c561d7b9bcfa26c47d564938ea82e275f5c45826266b2,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/final.v,dmsr_top,"netlist",e66b0341fd621af5bb51bd68236f23e9412a8035d063a5596ae5a831614941d1,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/final.spef,dmsr_top,"spef, every corner",ec5ac61b505caf44f252c6a042375cbbdac88d4bf353c0d728ddd3c308f6350e,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/final.sdc,dmsr_top,"sdc flow",02a8f5a3c29445c942929a59943f9e25f5b808c9fb55aaaf7c9821cd972c6771,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/func.sdc,dmsr_top,"sdc mode func",fa17541c7b3f9f3caa3b15277d2dde2a437d4107272e9dcaefe80f4b89c5102a,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/tiles_off.sdc,dmsr_top,"sdc mode tiles_off",88a8208e8a3d649f5c3bec1b663299eed17bd2389e8a2c5e9589e55e4c70e865,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/shift.sdc,dmsr_top,"sdc mode shift",687c152bd000028b30a3c9331832ab0648199c8251d9fd1acc2e7b2879e61d18,52a3ceaf292b790c678295844798b76bdb9ed96d,025
dmsr_top/dmsr_top.upf,dmsr_top,"upf",a00e4609b7327ead2f6d47df66a169e98b8abb12fcbab737abf701175686b273,52a3ceaf292b790c678295844798b76bdb9ed96d,025
