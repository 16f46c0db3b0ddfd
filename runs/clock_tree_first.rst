First clock trees with the trunk
================================

Both runs took the placed design (scan chains stitched, 21,453 scan flops in 16 chains) through
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``. Latencies below are late arrivals at the slow
corner with the 5% derate, read pin by pin.

Named nets
----------

The first run built the trunk to the middle of the core and handed the tree builder the trunk's
end and every clock gate's output as named nets (``-clk_nets``). Each named net got a balanced
tree of its own, but the branches behind the gates were not balanced against the rest::

  core_clk gated=0  n=12168 min 383.8 median 392.0 max 454.4
  core_clk gated=1  n= 8064 min 458.2 median 593.0 max 642.4

The macros had also been hung on the nearest leaf, which was often behind a clock gate (a
functional change) and up to 100 um away, so ``bank[4]`` saw 858 ps. Hold repair then found
9,652 failing ends and stopped at -262 ps after 9,126 buffers.

Balanced tree below the trunk
-----------------------------

The second run gave no named nets, kept the trunk by dont_touch, moved the mux and the clock
gates to SLVT cells, and hung each macro clock pin on a buffer of its own fed from an ungated
leaf's input::

  core_clk gated=0  n=12256 min 336.8 median 347.9 max 380.7
  core_clk gated=1  n= 8064 min 336.3 median 349.0 max 363.5
  host_clk          n=  883 min 178.1 median 182.5 max 188.4

The hold and setup figures of the balanced tree come from its repeat on the RTL of an hour
later (same hooks), whose latencies were not read again.

========================== ============= ===============
Figure                      Named nets    Balanced tree
========================== ============= ===============
core_clk flops, latency     384 to 642    337 to 381
core_clk flop spread        259 ps        44 ps
hold buffers                9,126         about 5,700
setup WNS after repair      -118.9 ps     +2.5 ps
========================== ============= ===============

What failed or went unchecked
-----------------------------

The receive banks still sit at 400 to 512 ps, because their clock pins are at the north edge of
each bank and the buffer stands 84 um below them. The worst flop (381 ps, in ``frame_match`` at
the north-west corner) is just over the limit. The tree below the middle takes eight levels and
217 ps to reach that corner, so the next run branches the trunk to six regions. Global routing
then stopped in pin access (DRT-0073, 4,150 pins without access): the macros' origins were on
the row grid, not on the M4 track grid that their pins follow. Neither run was routed.
