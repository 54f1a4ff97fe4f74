run,level,def_sha256,record
B7,vcache_bank,de5115404c453871349df32f275202135c73ac55d200ce2a941c3db225ab3d28,Bank back end
T11,vcache,0e1e87fee19c4d3fcde85c6fccbec7943a28975667fa17cfd43ab139db7574a2,Top back end
T13h,vcache,d237f089fa59419441cb6fd2e9f6b32d4571df6c5d0bdbd15d46349642325dc3,Top floorplan
T14f,vcache,4f1ea99b1c5f08ebbfe6b223cfbd6dc9dbba0fd0ec6885b57f404b86cf71bfa7,Top clock tree
T14h,vcache,52ace33bbddbb886bf23053874fa0a16cab817a1401b670a88246f0fdfbb4f58,Top clock tree
T16a,vcache,f430f4352ec265e4b0bf8ffe5fdb9f2475e3608a3f77ead8ecf65f7bc2ad4025,Top power grid
T17a,vcache,f21f18a1bd12d0c34284e6d9e6142e273e00ef934392f1429f4d2c9d6e5c136b,Top BIST mend
T18a,vcache,577dc441758cb7eb0d4daf2f1e645b1ac6a1dc7d27073b33b3b0112d944e75b3,Top BIST launch mend
T18g,vcache,9da836eead90a494fb0dcb44727a6ce0d0ff7e4300b696d1494e5c2eb06b2a1b,Top BIST launch mend
T18h,vcache,d132ea9522adc23529ab96f08a045aaa820b1edc2fe28997eeb5c38104dd7246,Top BIST launch mend
