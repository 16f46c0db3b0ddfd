Fourth whole sign-off run (stopped)
===================================

The layout of 3d03e65 added repeaters on every wire over 150 um after placement
(``repair_design -max_wire_length 150``: 894 long wires, 1,565 buffers) to cure the three
scan-input nets that the third run had found over the slew limit. The router's ECO read setup
+1.6 ps and hold +10.1 ps with no violation. ``signoff run --record`` then reported, within
its first ten minutes::

  FAIL  electrical   11 of 13 items passed, 481 s
        fail slew/func/SS: 1 pins over; worst load_slew34556/A 0.3251 ns (at most 0.32)
  FAIL  slack        41 of 42 items passed, 500 s
        fail setup/func/SS: -0.0458 ns (at least 0), u_rx_buffer.command_rows[24]$_DFF_P_/QN to
        u_rx_buffer.bank[5].memory.memory/wd_in[121]; 50 of 49620 endpoints miss

Fourteen checks had passed by then (lock, placement, design, size, grid, structure, bench,
coverage, equiv, macros, crossings, parasitics, corners and lvs). The run was stopped there, before it could write ``runs/signoff.csv``, so that the
layout could be rebuilt. Nothing else of it was read.

Diagnosis
---------

Every failing end is write data into receive bank 5 behind a hold buffer of 0.67x drive
(``HB1xp67``) that drives the bank's pin from below the row, over 11 to 14 fF of wire, at
about 270 ps of slew. That is the third run's failing structure, now at 50 ends instead of
one. The repeaters moved 1,565 cells, and the routed repair, which read these ends as met,
came out differently. The slew miss moved from three scan inputs to one.

Decision
--------

The layout without the repeaters (e947a7b: the third run's flow with exact pricing in the
routed repair) had passed slack (setup +9.5 ps, hold +9.5 ps) and failed three slew pins by
up to 24.8 ps. It is the better of the two, so the repeaters went out again (227fabf), and the
fifth whole run judges that layout (``runs/signoff_fifth.rst``).

A lasting cure for both misses is still open: the hold repair's weak delay cells should not
drive the long pin-channel wires of the receive banks, and the scan inputs should reach their
chains' first flops without a 236 um wire.
