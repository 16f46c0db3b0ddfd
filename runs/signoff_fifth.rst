Fifth whole sign-off run
========================

The layout of 227fabf (the flow of the third run with exact pricing in the routed repair,
the same layout as e947a7b's) went to GDS with its views, and ``signoff run
signoff/offload_engine.toml --record`` ran on it in 47 minutes. It ended SIGNOFF FAIL with
27 checks passed and one failing::

  PASS  slack        42 of 42 items passed, 647 s
  FAIL  electrical   11 of 13 items passed, 627 s
        fail slew/func/SS: 3 pins over; worst load_slew32661/A 0.3448 ns (at most 0.32),
        load_slew32663/A 0.3433 ns (at most 0.32)
  SIGNOFF FAIL offload_engine (not signed off): 27 passed; failed: electrical

Setup and hold now pass in both modes at every corner (func: setup +9.5, +108.9 and +159.5
ps at SS, TT and FF; hold +27.2, +16.0 and +9.5 ps; shift: hold the same, setup over
1.2 ns). The static drop is 1.62% on VDD and 2.07% on VSS, and clock slew at TT is 36.9 ps
at worst. ``runs/signoff.csv`` holds the run's figures.

What failed
-----------

The same three pins as in the third run, at SS only (TT and FF pass, 276.7 and 246.5 ps at
worst): the far ends of ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[4]``, which run along
the south edge from their pins (x 198 um and up) to their chains' first flops at the west end,
up to 236 um behind one small buffer. They stand in ``signoff/pending``. Repeaters on long
wires after placement cured them but broke setup elsewhere (``runs/signoff_fourth.rst``).
Starting each chain at the flop nearest its scan input is the next fix to try.

A trial after this run put a repeater at the middle of every two-pin net over 150 um in the
routed ECO (264 nets, unchanged cells locked, fillers laid again, the repair routing the
nets that lost their wires). The router read setup +0.5 ps, hold +11.8 ps, no violation and
no unrouted net, but ``signoff run --only slack,electrical`` read the three pins worse
(391.2 ps at worst) and setup -3.9 ps at one end into receive bank 3, so it was set aside and
the flow stays as in this run.

Project checks
--------------

``make checks`` on the same layout passed: core_clk insertion 378.1 ps and skew 54.7 ps among
unscheduled flops (35.4 ps among port registers), host_clk 368.4, 16.9 and 11.8 ps, SLVT
12.3% of cells, hold buffers 3.86% of cell area, utilization 65.5%, aspect 1.398, 16 chains
shifting clean with 23,628 flops, 0 unknown control outputs after reset. The offset table is
empty.
