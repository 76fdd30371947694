# the trunk of clk_core on Metal5 along the strip and TopMetal1 across it
set_net_routing -layers Metal5-TopMetal1 [get_nets $::clock_trunk_nets]
