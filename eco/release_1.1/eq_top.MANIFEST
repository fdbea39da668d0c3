# Copied from release 1.1's hand-off package (eq_top/MANIFEST of the release run of commit 4b69163)
# eq_top from commit 4b69163
9a39ded483d671c2bae6c73b50e36e2ca3c214ede972ce7ee8a3086779cbf3c9  ./eq_tile/eq_tile.lef
3fff2094dcca757ace22f7d929ec4fc59c978638ebc91c8521f157a925a69b8e  ./eq_tile/eq_tile_FF.lib
2b20ceb93b09bbd875dd36c79cb82eb5d54bea493e4404fce718d5aa8107bf71  ./eq_tile/eq_tile_SS.lib
89f898b26a9c0888cd7b1cd0268517f170d2399126e880b5978fe4e48242022c  ./eq_tile/eq_tile_TT.lib
754d8f204afc2a124a84ab3f5d3b3df52948c0388aa4008413089ade4c267e26  ./eq_top.FF.spef
754d8f204afc2a124a84ab3f5d3b3df52948c0388aa4008413089ade4c267e26  ./eq_top.SS.spef
754d8f204afc2a124a84ab3f5d3b3df52948c0388aa4008413089ade4c267e26  ./eq_top.TT.spef
86cc41e8a908aa451773850271e8bf5371b3810e8404ec60df1bfee2445767fa  ./eq_top.func.sdc
37a7a8268a0e09edede51cda1a99f3d8cb2124433392bf6c646eecf8ab55291f  ./eq_top.gds
d891fc2a73e7c3dbc8f68840becb49d680087c15b9356598886651a47b52ece3  ./eq_top.lef
ad96bc284b3819c322989b2bf50ba637d1def3869859935c29b1588a11947821  ./eq_top.shift.sdc
a06ac0459d003f3695b2ce0ec9a21e4e0d38a6777fcd45f0d4d8a0a19ef3e7f2  ./eq_top.v
0f448afef05fb31458a66dbabf18df9c39a428886c8d47217098518c33ad9f9d  ./eq_top_FF.lib
b2eec51cd23de6846f417fb0b95c8154066200c0d2fe002ac269f23d9ed23fea  ./eq_top_SS.lib
b7ef4840309864cd891d8b5777f30a3c80a05168541a0faf16786c68f7ff0fd5  ./eq_top_TT.lib
031d2724ad71825afd44346cac75b2534f5d61966124ab92b1ee8e2b49d45943  ./results/eq_top.txt
4727e60228d4bbe6646eb936805acfcce8a6ffe3db2193e3af6203c567a2de88  ./results/eq_top_ir_VDD.png
a3839e01a771f17baa5f118821e4452a27f11c08b646cacfa39b5d4aefa6e6a2  ./results/eq_top_ir_VSS.png
4e4eda63edffddd86c835ffbf2909d8090a703b6893a26081d1f6b8bfe3392d1  ./results/hold.func.FF.rpt
17fae1e1686be96cb82c916ba2774ebe6d3507f515e77ec321aa15535111f48a  ./results/hold.func.SS.rpt
bae3e53f21123fded8849be78373fb3a6aa0d650c3dd2cf15cac23877b5db19e  ./results/hold.shift.FF.rpt
0a2a5987773a954cdc877ff326c70ccb331c97d82d55ef90c3855dad0ecd8844  ./results/hold.shift.SS.rpt
6e71ec1abc8b756f3909a1d1415ca395fb4dc3ccb94047fadb7f450a53ed5d78  ./results/setup.func.FF.rpt
b3841f90a586ebac86eeed01fd7805b44bda0b434c86f1433dc0828be4354490  ./results/setup.func.SS.rpt
17a33c9bda004807f1661f4be8233e2d2eb9fd4d3ce2870a26c926e2cd87e70c  ./results/setup.shift.FF.rpt
e53ab09fcda4288fba7a67c09116ac17e94ee014d8a4b0e33ea1167d1c2fa75c  ./results/setup.shift.SS.rpt
e22e88f1a2052e4c28832097573f5bab9e26847f243bb8c6217057fb5531d74b  ./results/signoff_report.json
a26c7aa829fff792b798575841481ac1dc84271dfb44fe77c6f7e81e31dc8d67  ./results/tile_clock.rpt
1329253259ece04c1565095ca43a7cb251f040a2c999b11dc033d6061c392649  ./scan_chains.txt
