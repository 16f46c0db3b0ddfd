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
regions_join_1,ECO,-359.4 (router),-19668 (router),+6.1 (router),not read,not read,,3173203 + working tree
regions_join_2,ECO,+18.0 (router),0.0,+10.0 (router; shift -59.6 before its round),not read,not read,,3173203 + working tree
single_tree,ECO,+4.6 (router),0.0,+10.3 (router; shift -19.5 before its round),0 (286 edges over adjusted capacity),0,,3173203 + working tree
parser_fix_single_tree,final,+2.5 (router),0.0,+10.0 (router; shift -28.5 before its round),0 (309 edges over adjusted capacity),0,18169 um2 cells,3173203 + working tree
trunk_90um,ECO,+4.4 (router),0.0,+10.0 (router; shift -58.3 before its round),0 (355 edges over adjusted capacity),0,,3173203 + working tree
trees_evened,final,+1.4 (router),0.0,+10.0 (router; shift -63.1 before its round),0 (338 edges over adjusted capacity),0,,2deef49
third_signoff,sign-off,-36.1 (sign-off SS; 1 end),-36.1,+9.7 (sign-off FF; shift +9.7),0 (338 edges over adjusted capacity),0 (deck),18191 um2 cells,2deef49
eco_exact_pricing,final,+6.9 (router); +9.5 (sign-off --only slack),0.0,+10.0 (router); +9.5 (sign-off),0 (338 edges over adjusted capacity),0,,e947a7b
long_wire_repeaters,final,+1.6 (router),0.0,+10.1 (router; shift -44.8 before its round),0 (344 edges over adjusted capacity),0,,3d03e65
fourth_signoff_stopped,sign-off (stopped after 16 checks),-45.8 (sign-off SS; 50 ends),-434.9,not read,0 (344 edges over adjusted capacity),not read,,3d03e65
fifth_signoff,sign-off,+9.5 (sign-off SS),0.0,+9.5 (sign-off FF; shift +9.5),0 (338 edges over adjusted capacity),0 (deck),18192 um2 cells,227fabf
eco_long_net_repeaters,final (trial; set aside),+0.5 (router); -3.9 (sign-off --only slack; 1 end),0.0,+11.8 (router); +7.1 (sign-off),0 (338 edges over adjusted capacity),0,,1e2a681 + working tree
scan_pins_macro_offsets_direct,final (trial),-20.0 (sign-off SS; host_rx_tready),-1324,+9.0 (sign-off),0 (425 edges over adjusted capacity),not read,,6b03070 + working tree
scan_pins_macro_taps_bufx12f,final (trial),+1.9 (router),0.0,+10.0 (router),0 (463 edges over adjusted capacity),not read,,6b03070 + working tree
scan_pins_macro_taps_bufx4f,final (trial),+16.5 (sign-off SS --only),0.0,+9.3 (sign-off),not read,not read,,6b03070 + working tree
late_leaf_sizing,final (trial; set aside),+8.3 (router),0.0,+10.1 (router),not read,not read,,6b03070 + working tree
scan_pins_no_offsets,final (trial),-0.0 (router),-0.0,+10.0 (router),not read,not read,,6b03070 + working tree
parser_fix_layout,final,+0.5 (router); -49.1 (sign-off SS --only; 140 ends),-3610,+10.0 (router); +7.9 (sign-off),0 (481 edges over adjusted capacity),0,,91e9796
eco_port_margin_55,final,-0.6 (sign-off SS --only; 1 end),-0.6,+7.9 (sign-off),0 (481 edges over adjusted capacity),0,,91e9796 + working tree
eco_port_margin_70,final (trial),-0.6 (sign-off SS --only; 1 end),-0.6,+7.9 (sign-off),not read,not read,,91e9796 + working tree
eco_port_reference,final (trial; set aside),-47.2 (sign-off SS --only; 140 ends),-3580,+7.9 (sign-off),not read,not read,,91e9796 + working tree
release_1_0,sign-off (release),-0.6 (sign-off SS; 1 end; open),-0.6,+7.9 (sign-off FF),0 (481 edges over adjusted capacity),0 (router); 0 (deck),18751 um2 cells,9b1e0c4 (clean checkout)
outline_taller,final,+5.9 (router); +9.3 (sign-off SS --only),0.0,+10.2 (router); +9.9 (sign-off FF),not read,not read,18711 um2 cells; 64.0% utilization; core_clk 381.0 ps (FAIL),9d63468 + working tree
gate_taps_port_reference,final (trial),+11.5 (router),0.0,+10.0 (router),not read,not read,core_clk 381.1 ps (FAIL); skew 60.0 ps,9d63468 + working tree
gate_taps_bufx16f,final (trial),+2.6 (router),0.0,+10.0 (router),not read,not read,core_clk 405.1 ps (FAIL); skew 72.1 ps (FAIL),9d63468 + working tree
gate_middle_port_reference,final (trial),+2.5 (router),0.0,+10.1 (router),not read,not read,core_clk 391.2 ps (FAIL); skew 77.5 ps (FAIL),9d63468 + working tree
gate_middle,final (trial),+1.9 (router),0.0,+10.1 (router),not read,not read,core_clk 390.5 ps (FAIL); skew 75.3 ps (FAIL),9d63468 + working tree
gate_copies,cts (stopped; tree as outline_taller),,,,,,,9d63468 + working tree
port_reference_after_tree,final (trial),-7.4 (router),-7.4,+10.1 (router),not read,not read,core_clk 386.3 ps (FAIL); skew 60.6 ps (FAIL),9d63468 + working tree
clock_eco,final,+4.3 (router); +10.7 (sign-off SS --only),0.0,+7.0 (router); +9.9 (sign-off FF),not read,0 (router),64.0% utilization; core_clk 372.5 ps; skew 47.3 ps; no fillers left in the layout,5b20ebf
clock_eco_fillers,final,+4.3 (router),0.0,+7.0 (router; +10.2 after the shift round),not read,0 (router),114738 fillers; core_clk 372.5 ps; skew 47.3 ps,f6c0cfc
release_1_1,sign-off (release),+10.7 (sign-off SS),0.0,+9.9 (sign-off FF),not read,0 (router); 0 (deck; 128 of 638 windows),18718 um2 cells; SIGNOFF PASS,e8ab2c6 (clean checkout of f6c0cfc's flow)
functional_eco_first,patch (before repair),-104.1 (router SS),,+10.2 (router),,0 (router),23 cells added; 9 removed; scan wire of owed_drops[5] 132 um at 417 ps slew,9e3ddf6
functional_eco_moved,patch (final),+4.2 (router); +10.7 (sign-off SS --only),0.0,+10.2 (router); +9.9 (sign-off FF),not read,0 (router),26 added; 9 removed; 6 release cells moved by the repair (frozen FAIL in make signoff),7db4d89
functional_eco,patch (final),+4.2 (router),0.0,+10.2 (router),not read,0 (router),26 added; 9 removed; 0 moved; 64 nets rerouted (frozen PASS --only),9b9e646
release_1_2,sign-off (release; both configurations),+10.7 (sign-off SS),0.0,+9.9 (sign-off FF),not read,0 (router); 0 (deck; 128 of 638 windows),18721 um2 cells; SIGN-OFF PASS (make signoff) and SIGNOFF PASS --release on both configurations,afa254c (clean checkout)
recovery_rectified,recovery (before repair),-78.7 (router SS),,+10.2 (router),,0 (router),25 added; 5 removed; a tap on a release inverter 131 um away; equivalence INCONCLUSIVE after 939 s,91fe1c6 + working tree
recovery_whole_cone,recovery (final),+4.1 (router),0.0,+10.2 (router),not read,0 (router),76 added; 36 removed; load_slew49827/A 323.5 ps of 320 (sign-off electrical --only); EQUIVALENT,39ae260
recovery_taps_spread,recovery (after repair),-329.3 (router; every repair round taken back),,+10.2 (router),,0 (router),186 added with 110 tap buffers; cone placed among all neighbours,fa13e0c + working tree
recovery,recovery (final),+4.3 (router),0.0,+10.2 (router),not read,0 (router),190 added; 36 removed; 0 moved; 436 nets rerouted; slew 320 limit kept (sign-off electrical --only); EQUIVALENT,9610c45
release_1_3,sign-off (release; all three configurations),+10.7 (sign-off SS),0.0,+9.9 (sign-off FF),not read,0 (router); 0 (deck; 128 of 638 windows),18734 um2 cells; SIGN-OFF PASS (make signoff as one command) and SIGNOFF PASS --release on the recovery configuration,a297dcd (clean checkout)
repair_sources_1_3,final (sources of release 1.3 laid out anew),+10.7 (sign-off SS --only),0.0,+9.9 (sign-off FF),not read,0 (router),104130 synthesized cells,9a58a0a + working tree
repair_first,final (crossing; parser; reader mends),-54.0 (sign-off SS --only; host_rx_tready),,+9.6 (sign-off FF),not read,0 (router),host_clk insertion 384.6 ps (cap 380); ECO stopped once on a dont_touch delay buffer (ODB-0368),5657cb4 + working tree
repair_host12,final (every mend; host root chain 12),-46.4 (sign-off SS --only; host_rx_tready),,+9.8 (sign-off FF),not read,0 (router),106206 synthesized cells; host_clk insertion 376.8 ps,e6e0bf8
repair_host10,final (every mend; host root chain 10),+5.7 (sign-off SS --only),0.0,+9.5 (sign-off FF),not read,0 (router),106206 synthesized cells; core_clk 368.9 / host_clk 345.7 ps insertion,e6e0bf8 + working tree
repair_full_pool,final (full-pool credit changes),+7.5 (router),,+3.5 (router),not read,0 (router),latest register 396.5 ps (router); bench workload under 100% and discard_complete one drop over; taken back,888c1ae
release_2_0,sign-off (whole; --record),+5.7 (sign-off SS),0.0,+9.5 (sign-off FF),not read,0 (router); 0 (deck; 128 of 638 windows),19249 um2 cells; SIGNOFF OPEN (goals: latency 14; throughput 99.7); CHECKS PASS; VIEWS PASS,8107ca2 (clean checkout)
release_2_0_make_signoff,sign-off (make signoff as one command),+5.7 (sign-off SS),0.0,+9.5 (sign-off FF),not read,0 (router); 0 (deck; 128 of 638 windows),19249 um2 cells; SIGNOFF OPEN (goals: latency 14; throughput 99.7); record 18 of 18; mutants 28/30 and 19/20; CHECKS PASS; VIEWS PASS; 101.5 min,311e80b (clean checkout)
head_rows_first,final (head rows),-177.0 (sign-off SS --only; retire_sequence to bank command),,,not read,0 (router),core_clk tree 339.0 to 401.4 ps; not closed,1a98da6
head_rows_queue_credit,eco stopped (head rows and second queue credit),-196.6 (router),-63661.1 (router),-17.9 (router),6318 (incremental),not read,116865 synthesized cells; core_clk tree 362.6 to 445.6 ps; repair stopped after 35 min,f74dcdf
head_rows_now,final (head rows),-44.6 (sign-off SS --only); -47.5 (router),-7173.7 (router),+10.1 (router),577 (global route),0 (router),112520 synthesized cells; core_clk tree 339.0 to 401.4 ps; host outputs -98.3 ps; not closed,f49e63d
both_repairs_tree,grt stopped (both repairs; retire compare registered),-103.3 (router after the tree's repair),-33013.6 (router),+1.7 (router fast),5682 (incremental; 1253 before repair),not reached,117331 synthesized cells; placement utilization 68.2%,307c933 + registered compare
both_repairs_now,final (both repairs; reader and queue pipeline; flow of 5c0a9f8),-110.1 (sign-off SS --only); -76.0 (router),-14112.1 (router),+2.4 (router); -9.3 at host outputs (sign-off shift FF),531 (global route),0 (router),117331 synthesized cells; utilization 68.0%; core_clk 317.6 to 447.7 ps; not closed,eec53ee
both_repairs_slots,final (both repairs; write queues as six issue slots before a 19-word FIFO; taken out),-123.0 (sign-off SS --only); -131.8 (router),-21971.7 (router),+9.6 (router); -6.3 at host outputs (sign-off shift FF),775 (global route),0 (router),117868 synthesized cells; utilization 67.6%; not kept,d074815
make_signoff_both_repairs,make signoff from a clean checkout (SIGN-OFF FAIL: views signoff checks),-110.1 (sign-off SS),-12520 (sign-off),-9.3 (sign-off shift FF),not read,0 (router); DRC and LVS pass,118320 synthesized cells (sign-off count); power 191.66 mW; 101.7 min,74fff77
multimode_eco,eco (shift mode beside the functional one in one routed repair; taken out),-116.0 (router),-19661.8 (router),+1.4 (router),531 (global route),0 (router),routed design of both_repairs_now; not kept,df7ee38 + working tree
gates_32,final (a clock gate for each 32-bit slice of a queue row; receive banks 25 ps early),-94.4 (router),-20833.2 (router),+9.8 (router shift),448 (incremental),0 (router),117864 synthesized cells; core_clk 277.5 to 405.5 ps; skew 66.1 ps,3eb5c1f + working tree
gates_16,final (16-bit row gates; local reset of the configuration block),-93.8 (sign-off SS --only); -113.2 (router),-16800 (sign-off),+8.8 (sign-off),448 (incremental),0 (router),118510 synthesized cells; not closed,07ba247
retimed,final (registered read banks and window state; picked-row copies),-55.1 (sign-off SS --only); -64.3 (router),-6807 (sign-off),-6.1 at 36 host outputs (sign-off shift FF),797 (incremental),0 (router),118675 synthesized cells; core_clk to 430.0 ps; skew 84.7 ps; 2 slew pins over; not closed,e8fd2f2
mended,final (page allocator's share rule),-71.7 (sign-off SS --only); -49.6 (router),-2329 (sign-off),+5.8 (sign-off),2046 (incremental),0 (router),118775 synthesized cells; core_clk to 389.8 ps; skew 48.5 ps; 20 slew pins over and host_rst_n without a buffer; not closed,f913773
head_flag,final (registered head frame flag; test mode select buffers; port buffers held; taken out),-137.5 (router),-31557.4 (router),+10.0 (router),1035 (incremental),0 (router),118184 synthesized cells; not kept,27c06d5
mended_buffers,final (sources of mended with the port buffers held and the test mode select buffers),-86.2 (sign-off SS --only); -28.2 (router),-749 (sign-off),+7.8 (sign-off),543 (incremental),0 (router),118775 synthesized cells; utilization 68.2%; not closed,3396dda
make_signoff_timing_rounds,make signoff from a clean checkout (SIGN-OFF FAIL: checks; SIGNOFF OPEN: mutants; slack; record),-86.2 (sign-off SS),-749 (sign-off),+7.8 (sign-off),not read,0 (router); DRC and LVS pass,cell area 21827 um2; power 193.9 mW; core_clk 291.5 to 399.0 ps; utilization 69.3% routed; VIEWS PASS; 90 min,7068b63 (clean checkout)
read_ahead,final (reset bypass as one AND-OR cell; transmit last flag looked up a cycle ahead),-0.8 (sign-off SS --only); -9.0 (router),-1.5 (sign-off); -35.2 (router),+7.9 (sign-off),0 (router),0 (router),118478 synthesized cells; core_clk 272.1 to 373.7 ps; skew 42.7 ps; utilization 69.7% routed,2057119
late_leaves,final (read_ahead with late tree buffers one size up after the tree; not kept),-11.8 (sign-off SS --only); +0.5 (router),-11.8 (sign-off),+8.5 (sign-off),0 (router),0 (router),core_clk 270.8 to 370.7 ps; skew 43.2 ps; not kept,2057119 + working tree
eco_margin,final (read_ahead with the routed repair aiming at +10 ps; not kept),-4.7 (sign-off SS --only); -12.8 (router),-8.1 (sign-off); -77.5 (router),+8.1 (sign-off),0 (router),0 (router),core_clk 272.1 to 373.7 ps; not kept,2057119 + working tree
register_vt,final (read_ahead with the latest ends' registers on SLVT after the routed repair),+0.6 (sign-off SS --only); -4.6 (router),0 (sign-off); -15.3 (router),+8.0 (sign-off),0 (router),0 (router),core_clk 272.1 to 373.8 ps; skew 42.7 ps; utilization 68.3% placed and 69.7% routed,3e96ef3
make_signoff_register_vt,make signoff SIGNOFF_ARGS=--record from a clean checkout (SIGN-OFF FAIL: checks; SIGNOFF OPEN: mutants),+0.56 (sign-off SS),0 (sign-off),+8.0 (sign-off),0 (router),0 (router); DRC and LVS pass,cell area 22034 um2; power 193.4 mW (TT); IR drop 2.12%; core_clk 272.1 to 373.8 ps; skew 42.7 ps; utilization 69.7% routed; VIEWS PASS; 82 min,c9f9df1 (clean checkout)
make_signoff_zero_udp_tail,make signoff SIGNOFF_ARGS=--record from a clean checkout (SIGN-OFF FAIL: checks; SIGNOFF OPEN: mutants),+0.56 (sign-off SS),0 (sign-off),+8.0 (sign-off),0 (router),0 (router); DRC and LVS pass,cell area 22034 um2; power 193.4 mW (TT); IR drop 2.12%; core_clk 272.1 to 373.8 ps; skew 42.7 ps; utilization 69.7% routed; VIEWS PASS; bench runs 110 s; 71 min,45ea641 (clean checkout)
outline_first,final (entry rule only on the 63% outline),-32.7 (sign-off SS --only); +1.4 (router),-222 (sign-off; 31 endpoints),+9.7 (sign-off),0 (router),0 (router); electrical 1 slew pin at 0.340 ns,utilization 63.0% at global route (router),61a9008 + working tree
allocator_sums,eco (both allocator mends with the lead formed from the counts and the write source copies; -369.2 ps after the tree; not judged further),-136.1 (router),,+1.4 (router),,,,61a9008 + working tree
allocator_sums_alone,cts (as allocator_sums without the write source copies; stopped),-297.1 after the tree (router),,,,,,61a9008 + working tree
lead_register,final (both allocator mends with the lead as a register; no write source copies),-34.5 (sign-off SS --only); +0.7 (router),-34.5 (sign-off; 1 endpoint),+9.7 (sign-off),0 (router),0 (router); electrical 13 of 13,,61a9008 + working tree
entry_rule_copies,final (entry rule only with the write source copies),+3.9 (sign-off SS --only); +0.4 (router),0 (sign-off),+9.5 (sign-off),0 (router),0 (router); electrical 13 of 13,,61a9008 + working tree
outline_63,final (present sources on the 63% outline),+2.3 (sign-off SS --only); +1.4 (router),0 (sign-off),+9.8 (sign-off); +10.1 (router),0 (router),0 (router); electrical 13 of 13,utilization 62.0% placed and 63.4% routed,9b9a0c8 (built from its working tree before the commit)
make_signoff_outline_63,make signoff SIGNOFF_ARGS=--record from a clean checkout (stopped once make checks had failed on the clock tree; VIEWS PASS; 17 sign-off checks had passed),+2.3 (sign-off SS),0 (sign-off),+9.8 (sign-off),0 (router),0 (router); LVS pass,core_clk 294.1 to 383.4 ps at SS (over 380); bench 18 of 18; coverage 99.0% and 97.8%,9b9a0c8 (clean checkout)
cts_no_bufx8,final (outline_63's placement with the tree built from BUFx12f and BUFx4f),+6.0 (sign-off SS --only); +3.2 (router),0 (sign-off),+9.5 (sign-off); +10.2 (router),0 (router),0 (router); electrical 13 of 13,core_clk 252.0 to 363.3 ps at SS; skew 48.8 ps; utilization 62.0% placed and 63.4% routed,256329b (built from its working tree before the commit)
make_signoff_cts_no_bufx8,make signoff SIGNOFF_ARGS=--record from a clean checkout (SIGN-OFF OPEN (not signed off): SIGNOFF OPEN with 27 checks passing and mutants open on its tool row; CHECKS PASS; VIEWS PASS),+6.0 (sign-off SS),0 (sign-off),+9.5 (sign-off FF),0 (router),0 (router); DRC and LVS pass,cell area 22475 um2; power 193.4 mW (TT); IR drop 1.61%; core_clk 252.0 to 363.3 ps; skew 48.8 ps; utilization 62.0% placed and 63.4% routed; SLVT 13.8%; hold buffers 2.16%; bench runs 83 s; picture bit for bit as cts_no_bufx8; 105 min,84b26e4 (clean checkout)
