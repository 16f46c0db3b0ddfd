Unit regions and the first global route
=======================================

Global routing of the first floorplan's clock-tree database stopped with congestion
(GRT-0116). Five runs on the same RTL (62810fe, with the receive fixes of 9d201e6 in the
last two) found the cause, one change at a time, each judged at global route.

Runs
----

The first run took the first floorplan as it was (core 275.0 x 196.6 um, staging row from
x 40 um, one region for the match array and one for the fragmenters)::

  [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 320% near (49.0, 65.0) um
  [WARNING GRT-1285] 5123 nets must cross the edge of the area from (0.0, 0.0) to (49.6, 63.8) um,
    but at these settings the router counts 2770 tracks across it

We binned the congestion report by 20 um squares and by the units of the nets in each. The
south-west corner (the fragmenters' region) held most of it, and the fragmenters' own nets
made up most of the entries there. We took this for a region too full for its logic, lowered
its fill and moved the staging row east (x 56 um, then x 141 um). Congestion moved but did not
fall (26%, then 14% of the die over capacity), and the nets across the middle of the die
changed owner: first 1,025 of the staging buffer's own nets, then 969 of the read muxes'.

The staging buffer and the read muxes had no region, so the placer split each of them on both
sides of a macro row. We gave every wide unit a region beside its macros (staging logic over
the staging row, merge under its context register files, read muxes under the east end of the
receive row, ingest beside the host crossing). With the core at 275 um wide the remaining free
area was then over-full (GPL-0301, 124% outside the regions), so the core grew to
280.8 x 200.9 um, 60% placed.

That run still overflowed (16% of the die), and again at the fragmenters: 5,144 nets crossed
the edge of their region. Counting the region's members in the DEF found the cause: 1,146 of
each fragmenter's 4,900 cells lay outside it, and every one was a register. The scan swap in
the floorplan hook replaces each flop by a new instance, which is in no group, and it ran
after the regions were made. So every region had held only combinational logic, with the
registers free, in every run so far.

Fix
---

``flow/floorplan.tcl`` now swaps the scan flops first and makes the regions after, so the
scan flops are members. The fragmenters' region went back to 50% fill.

========================================= =========== ============ ============
Run                                        over 100%   wirelength   result
========================================= =========== ============ ============
first floorplan                            17%         1.97 m       GRT-0116
fragmenters at 35%, staging at x 56        26%         2.16 m       GRT-0116
staging row at x 141                       14%         1.88 m       GRT-0116
regions for every wide unit, core 280.8    15%         2.11 m       GRT-0116
regions after the scan swap                0           1.37 m       routed
========================================= =========== ============ ============

The last run reported 354 gcell edges over the adjusted capacity, all with free tracks.
After the tree the worst setup slack was -97.8 ps at the slow corner (765 failing endpoints,
all in the receive units and the ingest), hold at the fast corner -5.4 ps at 4 endpoints,
and the receive banks' clock pins were up to 576 ps late, over the 380 ps limit.

What went unchecked
-------------------

The first four runs' conclusions about region fill rest on regions without their registers,
so the fills chosen then (0.55 for the match array, staging and merge, 0.60 for the read
muxes and ingest, 0.50 for the fragmenters) were not tried lower or higher afterwards.
