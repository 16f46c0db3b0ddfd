Second sign-off run
===================

The whole sign-off command ran with ``--record`` (45 minutes) on the routed layout of
79a332e: the fixes that followed the first run (trunk nets renamed, clock port buffers, root
delays of 12 host and 19 ring stages, the larger macro clock buffer) and the bench with the
new mutant checks. It wrote ``runs/signoff.csv`` and ended SIGNOFF FAIL with 22 checks
passed::

  PASS  equiv        6 of 6 items passed, 273 s
  PASS  electrical   13 of 13 items passed, 498 s
  PASS  parasitics   3 of 3 items passed, 503 s
  PASS  gatesim      24 of 24 items passed, 905 s
  PASS  power        6 of 6 items passed, 967 s
  PASS  rtl          7 of 7 items passed, 1166 s
  FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  ir           drop/VDD: 8.4064 % (at most 3), 58.8 mV at u_host_tx_crossing.data_high.memory
  FAIL  clocks       slew/func/TT: 142.87 ps (at most 60), u_tx_fragmenter0.slot[4][69]$_DFF_P_/CLK; 2316 of 23626 pins over

=========================== ========================= =========================
Figure                       first run (3458cec)       second run (79a332e)
=========================== ========================= =========================
checks passed                16                        22
setup, func SS               -36.0 ps (144 ends)       +5.0 ps
hold, func FF                -5.4 ps (6 ends)          +8.0 ps
hold, shift FF               -137.9 ps (134 ends)      -57.6 ps (117 ends)
output hold, shift FF        -90.9 ps (190 ends)       met
mutants caught (all)         20 of 30                  25 of 30
static drop, VDD             not run                   8.41%
clock slew, TT               144.2 ps                  142.9 ps
=========================== ========================= =========================

Two checks failed on configuration, not on the layout. ``structure`` found the reserved
request bits ``host_tx_tuser[7:6]`` unread, and ``crossings`` had no ``[[crossing]]`` entry.
The configuration now lists the two bits under ``[[allow]]`` and the crossings by scheme
(Gray and toggle synchronizers, the reset synchronizers, the held words read behind them,
and reset assertion through the synchronizers' clear, which is taken on its reason). Both
checks then passed with ``--only`` on the next trial layout (record "Clock tree balance
trials"), whose logic is the same.

The remaining hold misses in shift mode are on Gray pointers into the first synchronizer
stages: under ``scan_clk`` the host tree (median 323 ps) and core regions from 273 to 381 ps
launch and capture across each other. The drop and the clock slew are described in the
README's open list.
