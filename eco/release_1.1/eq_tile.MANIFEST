# Copied from release 1.1's hand-off package (eq_tile/MANIFEST of the release run of commit 4b69163)
# eq_tile from commit 4b69163
ffcd6ca569b9301cd7c57af6511e846d1555ef0a206b1c9e6867af04cb8b73dc  ./eq_tile.FF.spef
ffcd6ca569b9301cd7c57af6511e846d1555ef0a206b1c9e6867af04cb8b73dc  ./eq_tile.SS.spef
ffcd6ca569b9301cd7c57af6511e846d1555ef0a206b1c9e6867af04cb8b73dc  ./eq_tile.TT.spef
c10c8c1453f51b5149a1282a819f2ca453181014ad5f309821a7991cf61e3d56  ./eq_tile.func.sdc
209c24025edabe0a5aabef66c7fcab3944d24baac79e8cd284734ecdcf1dd2af  ./eq_tile.gds
9a39ded483d671c2bae6c73b50e36e2ca3c214ede972ce7ee8a3086779cbf3c9  ./eq_tile.lef
437aaf477aac998d864e0feb91f8b1b5e39c231185cabc09f2ab9516353d8bbe  ./eq_tile.shift.sdc
306b9a99f7ae7a13a5e4b02f8c26b3974693cbfc57e2bbd68db412ac9aad5fc2  ./eq_tile.v
3fff2094dcca757ace22f7d929ec4fc59c978638ebc91c8521f157a925a69b8e  ./eq_tile_FF.lib
2b20ceb93b09bbd875dd36c79cb82eb5d54bea493e4404fce718d5aa8107bf71  ./eq_tile_SS.lib
89f898b26a9c0888cd7b1cd0268517f170d2399126e880b5978fe4e48242022c  ./eq_tile_TT.lib
76f9fbdfeec50b71a535b066b42009798778c955460f478308688b34f7b47534  ./results/eq_tile.txt
aa42a433403bc10f6a2a65bccfd02c892ae74a6e15a48ad88fc3becd3eacbd89  ./results/eq_tile_ir_VDD.png
dc06670d3379688f01114faf28d9cff3cba8a5b36ff7b43424627d833c3bf09b  ./results/eq_tile_ir_VSS.png
b34f10a6e26cc4743959e4a9813b9da1a5e6486b656a056de350223b11fa090c  ./results/hold.func.FF.rpt
7dad733f76dce6a099755f473e06d00af7546ae3c107d5c1d7e294ea47315233  ./results/hold.func.SS.rpt
b34f10a6e26cc4743959e4a9813b9da1a5e6486b656a056de350223b11fa090c  ./results/hold.shift.FF.rpt
7dad733f76dce6a099755f473e06d00af7546ae3c107d5c1d7e294ea47315233  ./results/hold.shift.SS.rpt
10a4c69e12a42e8b9c9375d807a5b4dcc488462ca8249500eb2b71241abe726a  ./results/setup.func.FF.rpt
1947b75e88eac6da9f73c51cf71cf0fead14bd146932a7b45db151d81cf00642  ./results/setup.func.SS.rpt
77c63fd8a33bafc414d49d0e98e919bf25e9e4e6fc9bf7cbf09678d5582b1462  ./results/setup.shift.FF.rpt
88126ab3d90c73a7c2d53db0ec1f21220068f4c05f931610258bedd373600750  ./results/setup.shift.SS.rpt
b52ab10c1d436a56be0a502a335b2992a2e5d68a8926fa6850cb6c473211689c  ./results/signoff_report.json
5ccdddd96aa06944d4e5528f5d6254f5cd67306af6ce2573a10e39d58451ce56  ./scan_chains.txt
