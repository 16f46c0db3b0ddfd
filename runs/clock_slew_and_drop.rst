Clock slew, static drop and shift hold
======================================

The second sign-off run (79a332e's layout) failed on clock slew (142.9 ps at TT against
60 ps, at 2,316 register clock pins), on static drop (8.41% on VDD and 8.74% on VSS against
3%) and on hold in shift mode (-57.6 ps at FF). Each run below went from the floorplan
through the routed ECO on 3173203 with the working tree of this record, and was read by the
router's last slack lines and by ``make checks`` on the routed DEF.

The project's clock checks read no wires
----------------------------------------

On that layout the project's slew check had read at most 45 ps at SS where sign-off read
143 ps at TT, and its tree check had read a median of 333 ps where sign-off's port registers
sat at a mean of 439 ps. The checks extracted the routed wires, but extraction alone leaves
the timer with pin loads only. They now write the extracted parasitics to a SPEF and read it
back. On the first trial layout below the slew check then read 117.8 ps at SS. Every
latency and skew figure that the project's checks gave before this change (the targets table
of 79a332e and ``runs/clock_tree_balance.rst``) was read without wires and is too low.

Leaf buffers outside the unit regions
-------------------------------------

The worst pin, ``u_tx_fragmenter0.slot[4][69]`` at y 1 um, hung on
``clkbuf_leaf_1_core_clock_branch_0_0_3_clock`` at (46.2, 94.8) um, with 59 sinks between
y 1 and 10 um. Sixteen leaves of that branch stood 65 to 90 um from their sinks. The placer
keeps every cell out of a unit region unless it belongs to the region's group, and the tree
builder's and the resizer's buffers belong to none, so legalization put them on the nearest
free site outside the fence.

``flow/unit_regions.tcl`` now runs before every legalization of the placement, tree and
global-route stages: a buffer or inverter whose loads lie mostly in one region joins that
region's group at its loads' centre, pass after pass until none joins. In the first trial it
moved 2,620 of the resizer's buffers at placement, 461 tree buffers and 143 repair buffers
after global routing.

That trial also showed a 50-buffer chain on ``u_rx_buffer.command_source[3]`` (250 pins, the
write-data select of bank 3), which the resizer had strung along the bank's pin edge: setup
-409 ps after the tree. ``flow/fanout_trees.tcl`` gives nets of 65 to 512 loads a buffer tree
by location (clusters of 24) ahead of the resizer, which took the routed setup slack to
+18.0 ps.

Receive banks and the core tree
-------------------------------

With wires read, the core tree of the six-region trunk sat at 450 to 511 ps (flops), and
the receive banks' clock pins at up to 548 ps with 103 ps of slew. A bank's clock pin is at
its top corner, which in the receive row meets the core's edge with no row of cells near it,
so its buffer stood 84 um below it. The row is now mirrored (FS). The first mirrored run
stopped in pin access (DRT-0073, 2,136 bank pins off the M4 tracks), so a mirrored bank's
origin moves half a track up.

The tree builder had put seven levels of delay on the trunk's end to match the six branches.
With one region (the trunk to the middle, and the tree builder below it) the flops sat at
345 to 411 ps. The trunk's stages took 19 to 27 ps each at 45 um, mostly buffer delay, so
the step became 90 um, which took three of the core trunk's five buffers away.

Register files on the supply grid
---------------------------------

The drop sat on the register files: a register file is 8.4 um wide, so the core's M5 straps
(5.4 um pitch) crossed each one once or not at all, and the east-edge pair's nearest M7
strap lay 15 um away. Each register file now gets a mesh of its own (M5 at 1.08 um, M6 at
2.7 um and M7 at 4.32 um, tied to the M8 straps above it). A trial on the sign-off database
of 79a332e, with the grid rebuilt and the drop solved again in the same way as sign-off's
script, read 2.38% on VDD and 2.50% on VSS, the rest being the leaf-buffer clusters above.

Shift-mode hold
---------------

In shift mode every tree carries ``scan_clk``, so the Gray pointers into the crossings'
first synchronizer stages get a hold check that the functional constraints do not make. The
routed ECO now runs a second round with the shift constraints in place of the functional
ones (``flow/eco.tcl``).

Figures
-------

Router figures are the ECO's last slack lines; tree figures are ``make checks`` on the
routed DEF at SS with the wires read; sign-off figures come from ``--only`` runs and the third
whole run (``runs/signoff_third.rst``).

=================== =========== =========== =========== =========== =========== ===========
Figure              79a332e     regions 1   regions 2   one tree    90 um trunk trees even
=================== =========== =========== =========== =========== =========== ===========
router setup (ps)   +0.8        -359.4      +18.0       +4.6        +4.4        +1.4
router hold (ps)    +10.0       +6.1        +10.0       +10.3       +10.0       +10.0
shift hold (ps)     not run     not run     -59.6       -19.5       -58.3       -63.1
core flops (ps)     no wires    not read    450 to 511  345 to 411  320 to 383  323 to 378
core skew (ps)      no wires    not read    61.2        66.6        62.7        54.2
host flops (ps)     no wires    not read    383 to 394  382 to 390  352 to 363  352 to 368
sign-off slew, TT   142.9 ps    not run     pass        not run     not run     34.4 ps
sign-off drop, VDD  8.41%       not run     1.45%       not run     not run     1.62%
=================== =========== =========== =========== =========== =========== ===========

Shift hold is the ECO's reading before the second round, which brought every run to +10.0 ps
or more. That reading follows a plain extraction in ``flow/eco.tcl``, which may not reach the
timer, so it shows that paths fail rather than by how much. Regions 1 is the first trial, without the fanout trees and the register-file grid;
regions 2 adds both. One tree adds the mirrored receive row and one region. The 90 um trunk
also carries the parser change of the same working tree, and trees even adds the evening out
of the built trees below 40 ps, which is the layout of the third sign-off run.

What failed or went unchecked
-----------------------------

The first trial missed setup by 359 ps on bank 3's write-data select and was not read further.
The first mirrored run stopped in pin access. The register-file grid was judged by a re-solve
of the drop outside the repository before sign-off's own ``ir`` check confirmed it. The
project's slew check still reads up to 99.9 ps at SS on internal pins of the gated trees in
``rx_buffer`` (the input of ``clkbuf_2_2__f_u_rx_buffer__04813_``); the constraints set no
clock-path slew limit, so it judges nothing, and sign-off's register-pin slew passes.
