Clock tree balance trials
=========================

The first routed layouts met the 380 ps insertion cap at the registers but not the 60 ps
skew among unscheduled core_clk flops, and in shift mode the host and ring trees launched
far ahead of the core tree. Each trial below is a whole run from the placed design through
the routed ECO, read by ``make checks`` (slow corner, extracted parasitics).

Root delays
-----------

The first routed layout (c93bc09 with the port buffers) gave median flop latencies of
306 ps on core_clk, 136 ps on host_clk and about 50 ps on ring_clk. In shift mode all three
trees carry ``scan_clk``, so host and ring registers launched 150 to 250 ps ahead of core
registers, and sign-off found hold misses of up to 181 ps into core registers and output
hold misses at 190 outputs. A chain of delay buffers now follows the host and ring root
muxes (``CLOCK_ROOT_DELAY``). Fifteen host stages moved the host median to 363 ps against
the core's 332 ps (about 15 ps a stage), so the setting became 12 host and 19 ring stages::

  insertion_delay_host_clk_ps 386.3 limit 380 FAIL   (15 stages)
  skew_unscheduled_host_clk_ps 10.1 limit 60 pass

Region delays and early staging banks
-------------------------------------

By the branch that feeds them, core_clk flops sat at these medians (ps)::

  region 2_0 n 9537 min 273.9 median 301.9 max 317.9
  region 0_0 n 4136 min 329.6 median 337.2 max 358.4
  region 0_1 n 6059 min 320.8 median 345.3 max 359.1
  region 2_1 n  705 min 339.3 median 344.6 max 346.1
  region 1_0 n 1450 min 362.0 median 365.3 max 366.2
  region 1_1 n  512 min 373.6 median 374.8 max 376.0

So most of the 102 ps spread lay between regions. A trial put 3 delay stages ahead of branch
2_0 and one ahead of 0_0, 0_1 and 2_1, and fed the staging banks' clock pins one level up
the tree. The tree builder rebalanced below the branches, and every region moved later:

================================ ============ ============
Figure                            before       trial
================================ ============ ============
core_clk unscheduled median       332.3 ps     386.7 ps
core_clk unscheduled skew         102.1 ps     112.1 ps
core_clk insertion, worst pin     386.2 ps     445.4 ps
staging banks against median      (none)       +12.9 ps
router's setup slack after ECO    +6.1 ps      -79.4 ps
================================ ============ ============

Both settings went back out. The macro clock buffer is now the largest tree buffer, since
the worst insertion delay sat at a staging bank's clock pin behind it.

What is open
------------

Skew among unscheduled core_clk flops stays near 100 ps against 60 ps. Balancing the regions
needs the tree builder to see the branches as one tree (or delays measured after the tree
and added below it), which was not tried. No scheduled offset is in place, so the SRAM read
paths and the merge read close, where they do, without offsets.

Clock buffers in the unit regions
---------------------------------

Sign-off read clock slew of up to 143 ps at TT at 2,316 register clock pins, against 60 ps.
The worst pin (``u_tx_fragmenter0.slot[4][69]``, at y 1 um) hung on a leaf buffer at y 95
um: the tree builder's buffers belong to no region, so legalization had put the leaves of
the fenced units outside their regions. A trial added each buffer whose loads lie mostly in
one region to that region's group, at its loads' centre (392 buffers), and in the same run
gave the memories M5 straps of their own, 1.8 um apart. The router's slack after the ECO
stayed at +0.8 ps setup and +10.0 ps hold, but the project's tree check got worse, and the
static drop did not move:

================================ ============ ============
Figure                            before       trial
================================ ============ ============
core_clk insertion, worst pin     380.7 ps     397.6 ps
core_clk unscheduled skew         107.2 ps     116.3 ps
static drop, VDD (sign-off)       8.41%        8.20%
shift hold, FF (sign-off)         -57.6 ps     -71.9 ps
================================ ============ ============

Sign-off's clock slew on the trial had not finished when the trial was set aside, so whether
the leaves in the regions cure the slew is not known. Both changes went back out. The drop
sits at the east-edge register file ``u_host_tx_crossing.data_high`` and its cause is not
yet found.
