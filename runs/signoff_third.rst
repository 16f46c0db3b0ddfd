Third whole sign-off run
========================

The layout of 2deef49 (the flow of ``runs/clock_slew_and_drop.rst`` with the parser change)
went to GDS with its views, and ``signoff run signoff/offload_engine.toml --record`` ran on
it with nothing listed in ``signoff/pending``. It ended SIGNOFF FAIL with 26 checks passed
and two failing, in 45 minutes::

  PASS  ir           2 of 2 items passed, 1383 s
  PASS  clocks       16 of 16 items passed, 2038 s
  FAIL  electrical   11 of 13 items passed, 470 s
  FAIL  slack        41 of 42 items passed, 485 s
  SIGNOFF FAIL offload_engine (not signed off): 26 passed; failed: slack, electrical

The three misses of the second run are closed: clock slew at TT is 34.4 ps at worst (was
142.9 ps), the static drop is 1.62% on VDD and 2.07% on VSS (was 8.41% and 8.74%), and hold
in shift mode is +26.3, +15.0 and +9.7 ps at SS, TT and FF (was -38.1, -48.8 and -57.6 ps).
``runs/signoff.csv`` holds the run's figures.

What failed
-----------

One setup end at SS::

  fail setup/func/SS: -0.036053 ns (at least 0), u_rx_buffer.command_rows[8]$_DFF_P_/QN to
  u_rx_buffer.bank[5].memory.memory/wd_in[66]; 1 of 49621 endpoints miss

The path ends in a hold buffer that drives the bank pin from below the receive row::

     1   14.3517    0.2682    0.1291    1.0807 ^ hold44489/Y (HB1xp67_ASAP7_75t_L)
                    0.2020    0.0100    1.0908 ^ u_rx_buffer.bank[5].memory.memory/wd_in[66]

Three pins over the slew limit at SS, in both modes::

  fail slew/func/SS: 3 pins over; worst load_slew32661/A 0.3448 ns (at most 0.32),
  load_slew32663/A 0.3433 ns (at most 0.32)

These are the far ends of long nets at the south-west corner. The router had read setup
+1.4 ps and no slew miss on the same layout. Its repair prices only the nets near the worst
slack or a limit exactly and samples the rest, and these nets were priced low.

Fix
---

The routed ECO now prices every net exactly (``tools/eco_repair.tcl``). Rerun on the same
routed design, the router read setup +6.9 ps, and ``signoff run --only slack,electrical``
passed slack (setup +9.5 ps, hold +9.5 ps) but still failed the same three slew pins, which
the repair did not see at all.

The three pins are the far ends of ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[4]``: each
runs along the south edge from its pin (x 198 um and up) to its chain's first flop at the
west end, up to 236 um, behind one small buffer. Routed nets are not cut for length alone,
so the repeaters now go in after placement (``repair_design -max_wire_length 150`` in
``flow/post_place.tcl``), which found 894 long wires and added 1,565 buffers. The fourth
whole run (``runs/signoff_fourth.rst``) judges that layout.

What was not run
----------------

The project's own checks ran on the same layout (``make checks``, all passing): core_clk
insertion 377.7 ps and skew 54.2 ps among unscheduled flops, host_clk 368.4 ps and 16.9 ps,
SLVT 12.3% of cells, hold buffers 3.85% of cell area, utilization 65.5%, aspect 1.398, 16
chains shifting clean, 0 unknown control outputs after reset. No scheduled clock offset is
in place, so the offset table is empty.
