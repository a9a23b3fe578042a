# the trunk keeps to the corridor's M6 and to M7 above the slices
set_net_routing -layers M6-M7 [get_nets {clk trunk_root_clk trunk_west_clk trunk_east_clk trunk_0_1_clk trunk_2_3_clk trunk_4_5_clk trunk_6_7_clk}]

# Repairs otherwise buffer every ring net into a slice against crosstalk,
# which no limit asks for: 8,973 buffers at the first global route, placed
# in the channels' edge rows, left 15,523 routing violations.
set_signoff_parts -noise_cures 0

# Estimates foretell extraction from its rules. The platform's layer values
# alone read the trunk in the slices' corridor at 0.28 fF/um against 0.11
# extracted and the slice clock pins 100 ps late at global route, so the
# clock stage and the repairs worked on a skew that the routed top did not
# have.
set_extraction_rules_file -flow $::env(RCX_RULES)
