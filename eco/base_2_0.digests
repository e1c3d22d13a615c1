# Release 2.0 base top, written by scripts/eco/base_digest.py
# from run R33 (the release 2.0 run, commit 837ef5b); the build folder's path is read as <build>
netlist  6_final.v                    4efefbc7cdb2da1a906eff128f239d344a561baf628e9af6f61234f8d97e8799
def      6_final.def                  3d62a43f9c5b93e7cefbda6759ff5e7580e3a3b66de8d2ebc3cfc12b0eb27103
handoff  coquimbo_vce.gds             d4a70b8968725a741f77212d8a6849dab6b123de02a7e2880ccc396193b11b33
handoff  coquimbo_vce.lef             1f492bf0063b0dc5636fb1a83bb25874287fd705a554f550805e2f120271a2a7
handoff  coquimbo_vce.v               4efefbc7cdb2da1a906eff128f239d344a561baf628e9af6f61234f8d97e8799
handoff  coquimbo_vce_FF.lib          09d669661b35adf1cbd3d3d0ca62e7205111233930b55a2a3084be465e2cad17
handoff  coquimbo_vce_FF.spef         29e6b10cb60525d9d706aa4e9027dc85580c9e42e1ee133c0f4fcb4ae0066770
handoff  coquimbo_vce_FF_early.lib    6ef839c4a74e0f35448fe67f12744c4ef9defa13a4ecca56e5395df4a29c6673
handoff  coquimbo_vce_SS.lib          9a8716ffedc7fb884ff7e71c68bf8e753c542b5a370129d57d306e5bfd344fb6
handoff  coquimbo_vce_SS.spef         29e6b10cb60525d9d706aa4e9027dc85580c9e42e1ee133c0f4fcb4ae0066770
handoff  coquimbo_vce_SS_early.lib    61059034adae740350355f8f380c53e5072e82e8733fbf7e0d48ae85f548dd5a
handoff  coquimbo_vce_TT.lib          d2e8405e10051771d8a0c0ae516dbf60ff1fa51d8982dd002be3a9bd9325145c
handoff  coquimbo_vce_TT.spef         29e6b10cb60525d9d706aa4e9027dc85580c9e42e1ee133c0f4fcb4ae0066770
handoff  coquimbo_vce_TT_early.lib    eb7bc3f0bd72b09bd96cd7de7e4f94bee8c1859a1f439ec33d0399d277b83b07
handoff  coquimbo_vce_func_FF.sdc     43a7042fa3dd2132ca9638420d2b8d041730f90f43c90d4d806f5cc7d967fe9d
handoff  coquimbo_vce_func_SS.sdc     9b7e8ee9e5fe5c1e7198c2e57e77482eff205a1c1616addc067af8e9e4d91973
handoff  coquimbo_vce_func_TT.sdc     41de6d7b6df328f867278ff895845aa43fda8bbd1b7c7c77bf9e2a50b40e3b94
handoff  coquimbo_vce_shift_FF.sdc    a9391a34ac6f72513a26d67ac5dcee9a2f110cf45d15c41df261acb50c79775e
handoff  coquimbo_vce_shift_SS.sdc    ee03fc1f83efe29818f1eacd890ffaa9c0f8bb3af80fb1aa0040611fd87c96d8
handoff  coquimbo_vce_shift_TT.sdc    b5b45080aaf9461f611f3d63a2497a54fc3b0bff11197b58f39a47004c24eb99
handoff  vce_lane.lef                 21565dbaafe59f4c12bf1cded24e752bd82d2c79af049a4c1e533aa87c3ca163
handoff  vce_lane.v                   9cd911ddb1606c9984ddd173ef4787ea681e93bb8f026af98f1f2ef1a3422706
handoff  vce_lane_FF.lib              dacccba5e3b619b19f44a52723f93852bde04d1882305b48f6503b56dd8a35da
handoff  vce_lane_FF.spef             3c1ecae2dfd9a03cc9b5af1100bf6137a85698bcd11f1606de87263fdedd95df
handoff  vce_lane_FF_early.lib        9590b6e0c14a98220ead56124ffc7bc0f617797c117a99a7616c812e7fda0eaf
handoff  vce_lane_SS.lib              6d185f093ae87f9697563e1e4aa1e1bf4140ed80f8f889ff37a762e1470ee7a0
handoff  vce_lane_SS.spef             3c1ecae2dfd9a03cc9b5af1100bf6137a85698bcd11f1606de87263fdedd95df
handoff  vce_lane_SS_early.lib        82f6383cc76a20d0c811b113f3600e89be70f5e51c5a2b45f2fe421197410a84
handoff  vce_lane_TT.lib              6ee6b4840773437298823532224ef7ad8c858cc0d4fc25cd30d4c533639c5916
handoff  vce_lane_TT.spef             3c1ecae2dfd9a03cc9b5af1100bf6137a85698bcd11f1606de87263fdedd95df
handoff  vce_lane_TT_early.lib        06aace877e117d60674c78de6a9277aa96d5e5bcdf63b94082e435158d71af07
handoff  vce_lane_func_FF.sdc         e490a41a1fd0de53112c99d780c67616b49fa01dbae0fdb5162af13d12e6b195
handoff  vce_lane_func_SS.sdc         cca07799f1d2049810111cf0f1d33950ce288d2d68c431a86f4de802272ae1f0
handoff  vce_lane_func_TT.sdc         bc0993c009bf169a4f2b0ecbac6e5236fc34fc3f58f4d73d6f960cf533fc2f3a
handoff  vce_lane_shift_FF.sdc        47d7e3564277d87d7056e9494e3207de7cf8a0d942d2e6c6401998fdd615ce07
handoff  vce_lane_shift_SS.sdc        ac13db72a90adffaad38144337f4ee36e9ebc4283d928c1216fb2005a478720b
handoff  vce_lane_shift_TT.sdc        73b5078f5c21acb2ebe17a5937d8985b8dbdb7e515afa99dacc38dcdf405315c
