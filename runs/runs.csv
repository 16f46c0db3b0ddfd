run,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area,commit
tree_named_nets,cts,-118.9,,-262.6 (fast),,,,847237f + working tree
tree_balanced_trunk,cts,-0.1,,,,,,847237f + working tree
tree_balanced_trunk_2,global route (pin access failed),+2.5,0.0,+10.0 (margin met),not reached,not reached,,847237f + working tree
