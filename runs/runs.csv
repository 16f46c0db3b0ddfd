run,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area,commit
tree_named_nets,cts,-118.9,,-262.6 (fast),,,,847237f + working tree
tree_balanced_trunk,cts,-0.1,,,,,,847237f + working tree
tree_balanced_trunk_2,global route (pin access failed),+2.5,0.0,+10.0 (margin met),not reached,not reached,,847237f + working tree
first_floorplan_grt,global route (GRT-0116),,,,17% of die over capacity,,,62810fe + working tree
staging_row_x141_grt,global route (GRT-0116),,,,14% of die over capacity,,,62810fe + working tree
unit_regions_grt,global route (GRT-0116),,,,15% of die over capacity,,,9d201e6 + working tree
regions_after_swap,global route,-97.8 (after tree),-24754 (after tree),-5.4 (fast; after tree),0 (354 edges over adjusted capacity),,,9d201e6 + working tree
first_routed,ECO,+0.8 (router),0.0,+10.0 (router),0,0,,b9a8418 + working tree
first_signoff,sign-off,-36.0 (sign-off SS),,-180.6 (sign-off shift SS),0,0 (deck),18304 um2 cells,3458cec
tree_region_delays,ECO,-79.4 (router),-4177,+10.4 (router),0,0,,79a332e + working tree
second_signoff,sign-off,+0.7 (router); 0 misses in func (sign-off),0.0,-57.6 (sign-off shift FF),0,0 (deck),18259 um2 cells,79a332e
