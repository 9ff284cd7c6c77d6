Crossing-skew report
====================

This is the crossing-skew report of the routed top and its partitions, made by
``make check-clocks-okehampton_dmc CLOCK_STAGE=6_final`` (``scripts/clock_report.tcl`` and
``scripts/clock_report.py``) on the layouts of `top-route`_, with their extracted parasitics at SS.
The lines below are copied from its output. The whole list of 35,830 crossings between top and
partition registers is written to ``build/checks/clocks/crossings.txt`` and is not kept here.

Insertion delay and skew::

    dmc_subchannel alone ck_core: 13165 sinks, insertion min 302.1 mean 314.9 max 328.3 ps (target 650.0) ok
    dmc_subchannel alone ck_half: 1092 sinks, insertion min 305.1 mean 312.8 max 318.5 ps (target 765.0) ok
    dmc_subchannel alone ck_quarter: 221 sinks, insertion min 306.9 mean 310.9 max 313.4 ps (target 765.0) ok
    dmc_subchannel within skew 26.1 ps across ck_core, ck_half, ck_quarter (limit 60.0 ps), earliest scan_lockup_5_0/CLK 302.1, latest u_gearbox.upper_data_q[217]$_DFFE_PP_/CLK 328.3 ok
    okehampton_dmc own ck_core: 12381 sinks, insertion min 480.1 mean 656.4 max 694.2 ps (target 650.0) MISS
    okehampton_dmc own ck_half: 4495 sinks, insertion min 628.0 mean 650.6 max 664.6 ps (target 765.0) ok
    okehampton_dmc own ck_quarter: 859 sinks, insertion min 685.7 mean 720.6 max 741.2 ps (target 765.0) ok
    u_sub0 clock pin arrival 499.7 ps
    u_sub0 ck_core: 13165 sinks, insertion min 801.9 mean 814.7 max 828.0 ps (target 650.0) MISS
    u_sub0 ck_half: 1092 sinks, insertion min 804.9 mean 812.5 max 818.3 ps (target 765.0) MISS
    u_sub0 ck_quarter: 221 sinks, insertion min 806.6 mean 810.6 max 813.1 ps (target 765.0) MISS
    u_sub1 clock pin arrival 496.7 ps
    u_sub1 ck_core: 13165 sinks, insertion min 798.9 mean 811.6 max 825.0 ps (target 650.0) MISS
    u_sub1 ck_half: 1092 sinks, insertion min 801.9 mean 809.5 max 815.3 ps (target 765.0) MISS
    u_sub1 ck_quarter: 221 sinks, insertion min 803.6 mean 807.6 max 810.1 ps (target 765.0) MISS
    u_sub2 clock pin arrival 491.1 ps
    u_sub2 ck_core: 13165 sinks, insertion min 793.2 mean 806.0 max 819.4 ps (target 650.0) MISS
    u_sub2 ck_half: 1092 sinks, insertion min 796.2 mean 803.9 max 809.7 ps (target 765.0) MISS
    u_sub2 ck_quarter: 221 sinks, insertion min 798.0 mean 802.0 max 804.5 ps (target 765.0) MISS
    u_sub3 clock pin arrival 480.1 ps
    u_sub3 ck_core: 13165 sinks, insertion min 782.3 mean 795.0 max 808.4 ps (target 650.0) MISS
    u_sub3 ck_half: 1092 sinks, insertion min 785.3 mean 792.9 max 798.7 ps (target 765.0) MISS
    u_sub3 ck_quarter: 221 sinks, insertion min 787.0 mean 791.0 max 793.5 ps (target 765.0) MISS
    35830 crossings between top and partition registers
    boundary skew 249.8 ps (limit 120.0 ps), launch u_sub0/u_return.rsp_data_q[2]$_DFFE_PP_/CLK, capture u_egress3.entry_q[2][2]$_DFFE_PP_/CLK MISS
    miss: okehampton_dmc own ck_core insertion 694.2 ps at u_sparing.u_buffer_low.u_ram/clk above 650.0 ps
    miss: u_sub0 ck_core insertion 828.0 ps at u_sub0/u_gearbox.upper_data_q[217]$_DFFE_PP_/CLK above 650.0 ps
    miss: u_sub0 ck_half insertion 818.3 ps at u_sub0/u_host_port.data_q[253]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub0 ck_quarter insertion 813.1 ps at u_sub0/u_status.data_q[22]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub1 ck_core insertion 825.0 ps at u_sub1/u_gearbox.upper_data_q[217]$_DFFE_PP_/CLK above 650.0 ps
    miss: u_sub1 ck_half insertion 815.3 ps at u_sub1/u_host_port.data_q[253]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub1 ck_quarter insertion 810.1 ps at u_sub1/u_status.data_q[22]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub2 ck_core insertion 819.4 ps at u_sub2/u_gearbox.upper_data_q[217]$_DFFE_PP_/CLK above 650.0 ps
    miss: u_sub2 ck_half insertion 809.7 ps at u_sub2/u_host_port.data_q[253]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub2 ck_quarter insertion 804.5 ps at u_sub2/u_status.data_q[22]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub3 ck_core insertion 808.4 ps at u_sub3/u_gearbox.upper_data_q[217]$_DFFE_PP_/CLK above 650.0 ps
    miss: u_sub3 ck_half insertion 798.7 ps at u_sub3/u_host_port.data_q[253]$_DFF_P_/CLK above 765.0 ps
    miss: u_sub3 ck_quarter insertion 793.5 ps at u_sub3/u_status.data_q[22]$_DFF_P_/CLK above 765.0 ps
    miss: boundary skew 249.8 ps above 120.0 ps
    FAIL dmc_subchannel alone ck_core insertion 328.3 ps, dmc_subchannel within skew 26.1 ps, okehampton_dmc own ck_core insertion 694.2 ps, u_sub0 ck_core insertion 828.0 ps, u_sub1 ck_core insertion 825.0 ps, u_sub2 ck_core insertion 819.4 ps, u_sub3 ck_core insertion 808.4 ps, boundary skew 249.8 ps

Worst crossing of each port group, with the launch and capture registers' clock arrival::

    partition side group   launch ps capture ps    skew  port
    u_sub0   in   cfg         713.4      766.0    52.6  cfg_valid
    u_sub0   in   div         666.3      766.7   100.4  div_sync
    u_sub0   in   req         651.0      771.3   120.3  req_data[142]
    u_sub0   in   rsp         652.4      764.6   112.2  rsp_room[3]
    u_sub0   in   spr         655.6      769.2   113.6  spr_cmd_bank[2]
    u_sub0   in   sts         732.2      767.4    35.2  sts_sel[2]
    u_sub0   out  req         810.4      564.6   245.8  req_ready
    u_sub0   out  rsp         812.6      562.8   249.8  rsp_data[2]
    u_sub0   out  spr         810.3      565.6   244.7  spr_evt_op[0]
    u_sub0   out  sts         812.7      618.0   194.7  sts_data[28]
    u_sub1   in   cfg         738.5      763.0    24.5  cfg_valid
    u_sub1   in   div         666.3      763.7    97.4  div_sync
    u_sub1   in   req         650.8      767.5   116.7  req_data[175]
    u_sub1   in   rsp         652.4      761.6   109.2  rsp_room[3]
    u_sub1   in   spr         655.6      766.2   110.6  spr_cmd_bank[2]
    u_sub1   in   sts         730.5      764.4    33.9  sts_sel[2]
    u_sub1   out  req         807.4      564.8   242.6  req_ready
    u_sub1   out  rsp         806.2      562.3   243.9  rsp_valid
    u_sub1   out  spr         807.4      565.2   242.2  spr_evt_line[2]
    u_sub1   out  sts         809.7      630.7   179.0  sts_data[27]
    u_sub2   in   cfg         697.1      757.1    60.0  cfg_addr[1]
    u_sub2   in   div         666.3      758.1    91.8  div_sync
    u_sub2   in   req         649.7      762.8   113.1  req_data[0]
    u_sub2   in   rsp         651.6      756.3   104.7  rsp_room[1]
    u_sub2   in   spr         655.6      760.6   105.0  spr_cmd_bank[2]
    u_sub2   in   sts         711.6      758.8    47.2  sts_sel[2]
    u_sub2   out  req         801.8      561.0   240.8  req_ready
    u_sub2   out  rsp         803.4      562.3   241.1  rsp_lane[0]
    u_sub2   out  spr         802.6      567.9   234.7  spr_evt_line[5]
    u_sub2   out  sts         804.1      597.8   206.3  sts_data[27]
    u_sub3   in   cfg         696.8      746.4    49.6  cfg_valid
    u_sub3   in   div         666.3      747.1    80.8  div_sync
    u_sub3   in   req         644.8      749.5   104.7  req_data[280]
    u_sub3   in   rsp         651.7      745.3    93.6  rsp_room[1]
    u_sub3   in   spr         655.6      749.6    94.0  spr_cmd_bank[2]
    u_sub3   in   sts         711.6      747.8    36.2  sts_sel[2]
    u_sub3   out  req         790.8      560.7   230.1  req_ready
    u_sub3   out  rsp         792.4      562.7   229.7  rsp_lane[0]
    u_sub3   out  spr         791.6      567.9   223.7  spr_evt_line[5]
    u_sub3   out  sts         790.8      597.8   193.0  sts_data[0]

The partitions' registers sit about 156 ps after the top's own, because the trunk reaches the
partition pins in 480 to 500 ps once routed, against about 352 ps at the clock tree stage, where the
top's tree was balanced to it. The partition alone meets its 60 ps (26.1 ps) and its insertion delay
(328.3 ps), but no register of a partition meets 650 ps behind the top's pin, and the boundary skew
is 249.8 ps against 120 ps. The next step is to balance the top's tree to the routed trunk, or to
make the trunk faster, before the skew targets can be met.

After the balance
-----------------

The same report on the top of `top-clock-balance`_ (run 10), whose tree is balanced on a first global
route, again from ``make check-clocks-okehampton_dmc CLOCK_STAGE=6_final`` on the extracted
layouts at SS::

    dmc_subchannel alone ck_core: 13165 sinks, insertion min 302.1 mean 314.9 max 328.3 ps (target 650.0) ok
    dmc_subchannel alone ck_half: 1092 sinks, insertion min 305.1 mean 312.8 max 318.5 ps (target 765.0) ok
    dmc_subchannel alone ck_quarter: 221 sinks, insertion min 306.9 mean 310.9 max 313.4 ps (target 765.0) ok
    dmc_subchannel within skew 26.1 ps across ck_core, ck_half, ck_quarter (limit 60.0 ps), earliest scan_lockup_5_0/CLK 302.1, latest u_gearbox.upper_data_q[217]$_DFFE_PP_/CLK 328.3 ok
    okehampton_dmc own ck_core: 12381 sinks, insertion min 475.7 mean 810.1 max 839.5 ps (target 650.0) MISS
    okehampton_dmc own ck_half: 4495 sinks, insertion min 796.1 mean 810.7 max 843.4 ps (target 765.0) MISS
    okehampton_dmc own ck_quarter: 859 sinks, insertion min 813.5 mean 820.8 max 843.4 ps (target 765.0) MISS
    u_sub0 clock pin arrival 482.9 ps
    u_sub0 ck_core: 13165 sinks, insertion min 785.0 mean 797.8 max 811.2 ps (target 650.0) MISS
    u_sub0 ck_half: 1092 sinks, insertion min 788.0 mean 795.7 max 801.4 ps (target 765.0) MISS
    u_sub0 ck_quarter: 221 sinks, insertion min 789.8 mean 793.7 max 796.3 ps (target 765.0) MISS
    u_sub1 clock pin arrival 498.1 ps
    u_sub1 ck_core: 13165 sinks, insertion min 800.3 mean 813.1 max 826.4 ps (target 650.0) MISS
    u_sub1 ck_half: 1092 sinks, insertion min 803.3 mean 810.9 max 816.7 ps (target 765.0) MISS
    u_sub1 ck_quarter: 221 sinks, insertion min 805.0 mean 809.0 max 811.5 ps (target 765.0) MISS
    u_sub2 clock pin arrival 483.6 ps
    u_sub2 ck_core: 13165 sinks, insertion min 785.8 mean 798.6 max 811.9 ps (target 650.0) MISS
    u_sub2 ck_half: 1092 sinks, insertion min 788.8 mean 796.4 max 802.2 ps (target 765.0) MISS
    u_sub2 ck_quarter: 221 sinks, insertion min 790.5 mean 794.5 max 797.0 ps (target 765.0) MISS
    u_sub3 clock pin arrival 475.7 ps
    u_sub3 ck_core: 13165 sinks, insertion min 777.9 mean 790.6 max 804.0 ps (target 650.0) MISS
    u_sub3 ck_half: 1092 sinks, insertion min 780.9 mean 788.5 max 794.3 ps (target 765.0) MISS
    u_sub3 ck_quarter: 221 sinks, insertion min 782.6 mean 786.6 max 789.1 ps (target 765.0) MISS
    35830 crossings between top and partition registers
    boundary skew 110.9 ps (limit 120.0 ps), launch u_sub1/u_return.rsp_q[11]$_DFFE_PP_/CLK, capture u_egress3.entry_q[1][385]$_DFFE_PP_/CLK ok
    FAIL dmc_subchannel alone ck_core insertion 328.3 ps, dmc_subchannel within skew 26.1 ps, okehampton_dmc own ck_core insertion 839.5 ps, u_sub0 ck_core insertion 811.2 ps, u_sub1 ck_core insertion 826.4 ps, u_sub2 ck_core insertion 811.9 ps, u_sub3 ck_core insertion 804.0 ps, boundary skew 110.9 ps

Worst crossing of each port group::

    partition side group   launch ps capture ps    skew  port
    u_sub0   in   cfg         815.9      746.7    69.2  cfg_valid
    u_sub0   in   div         803.9      748.6    55.3  div_sync
    u_sub0   in   req         823.5      745.7    77.8  req_poison
    u_sub0   in   rsp         814.0      746.4    67.6  rsp_room[3]
    u_sub0   in   spr         803.7      747.8    55.9  spr_cmd_data[9]
    u_sub0   in   sts         817.6      749.3    68.3  sts_sel[2]
    u_sub0   out  req         793.6      696.5    97.1  req_ready
    u_sub0   out  rsp         795.4      697.3    98.1  rsp_data[395]
    u_sub0   out  spr         793.6      698.3    95.3  spr_ready
    u_sub0   out  sts         796.3      706.1    90.2  sts_data[23]
    u_sub1   in   cfg         833.9      761.9    72.0  cfg_valid
    u_sub1   in   div         803.9      763.8    40.1  div_sync
    u_sub1   in   req         823.3      760.9    62.4  req_row[0]
    u_sub1   in   rsp         814.7      761.6    53.1  rsp_room[3]
    u_sub1   in   spr         803.7      763.0    40.7  spr_cmd_data[9]
    u_sub1   in   sts         839.8      764.5    75.3  sts_sel[2]
    u_sub1   out  req         808.8      701.1   107.7  req_ready
    u_sub1   out  rsp         807.3      696.4   110.9  rsp_ctl
    u_sub1   out  spr         808.8      698.2   110.6  spr_ready
    u_sub1   out  sts         811.1      706.0   105.1  sts_data[27]
    u_sub2   in   cfg         843.1      747.4    95.7  cfg_valid
    u_sub2   in   div         803.9      749.3    54.6  div_sync
    u_sub2   in   req         817.2      746.8    70.4  req_row[6]
    u_sub2   in   rsp         814.7      747.1    67.6  rsp_room[3]
    u_sub2   in   spr         803.7      748.5    55.2  spr_cmd_data[9]
    u_sub2   in   sts         826.2      750.0    76.2  sts_sel[2]
    u_sub2   out  req         794.3      693.8   100.5  req_ready
    u_sub2   out  rsp         795.5      697.2    98.3  rsp_data[452]
    u_sub2   out  spr         794.3      698.2    96.1  spr_ready
    u_sub2   out  sts         797.0      716.9    80.1  sts_data[22]
    u_sub3   in   cfg         829.2      739.5    89.7  cfg_valid
    u_sub3   in   div         803.9      741.4    62.5  div_sync
    u_sub3   in   req         817.4      738.9    78.5  req_row[6]
    u_sub3   in   rsp         813.4      739.1    74.3  rsp_room[1]
    u_sub3   in   spr         803.7      740.6    63.1  spr_cmd_data[9]
    u_sub3   in   sts         826.3      742.1    84.2  sts_sel[2]
    u_sub3   out  req         786.4      692.6    93.8  req_ready
    u_sub3   out  rsp         788.4      697.1    91.3  rsp_data[25]
    u_sub3   out  spr         786.4      698.3    88.1  spr_ready
    u_sub3   out  sts         789.1      716.5    72.6  sts_data[21]

The boundary skew is now 110.9 ps, within the 120 ps, and the partitions' registers and the top's
own sit within about 60 ps of each other. Every register is still 130 to 190 ps later than the
specification's insertion delay allows, because the balance lets the top's tree wait for a trunk of
476 to 498 ps.

.. _top-route: top-route.rst
.. _top-clock-balance: top-clock-balance.rst
