# the trunk keeps to the corridor's M6 and to M7 above the slices
set_net_routing -layers M6-M7 [get_nets {clk trunk_root_clk trunk_west_clk trunk_east_clk trunk_0_1_clk trunk_2_3_clk trunk_4_5_clk trunk_6_7_clk}]
