# Clock trunk and branch nets of flow/pre_cts.tcl on M6 and M7
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
