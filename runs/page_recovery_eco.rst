Functional ECO of release 1.3: page recovery while both ports wait
==================================================================

Two faults of the receive side were found after release 1.2 was signed off. Both receive
ports stopped for good when each had a fragment waiting for a page and no frame was complete
(``caps_both``), because ``page_allocator`` took the other port's parser as busy while that
parser held the record of its own waiting fragment. The specification (section Reassembly,
rule Page recovery) asks only that the other parser be between packets. And
``rx_page_recoveries`` counted a recovery scan that discarded nothing, so a frame whose age ran
out during the scan counted in both ``rx_timeouts`` and ``rx_page_recoveries``, where the
interface document counts a lost frame once, by its cause.

We fixed both at their cause. The parser's ``busy`` output for recovery is now ``in_payload``
alone, which is the rule's "between packets" word for word, and the allocator counts a
recovery only when the scan's outcome register (``recover_found`` in ``frame_match``, which
drove nothing before) says a frame went to discard. The first change removes the record terms
from the two parsers' busy flags and the second adds one AND term to the count's event, so
no smaller change meets the rule. A third change is an assertion of the rule, written from its
own terms in ``page_allocator``, with the parsers' packet framing passed to the allocator for
it alone. The bench cannot carry it, because the sign-off command's bench never reaches inside
the design.

The frozen RTL and scripts of releases 1.1 and 1.2 stay as they are. The fix is three patches
in ``eco/recovery`` (``1_rule_assertion.patch``, ``2_page_recovery.patch`` and the bench's
``3_recovery_bench.patch``), which make applies after release 1.2's patches to a copy of the
sources in ``build/offload_engine_recovery/src``. The bench runs and their results are in
``tb/README.rst`` (Page recovery in release 1.3).

The ECO stages
--------------

The ECO starts from release 1.2's routed database (``build/offload_engine_patch``, its
``6_final.odb`` and final DEF), as a second ECO on a signed-off layout does. The stage rules of
``flow/functional_eco.mk`` are now one set called for each ECO with its start, patches, names
and comparison settings, so release 1.2 runs as ``patch_*`` from release 1.1 and release 1.3
as ``recovery_*`` from release 1.2, each in its own build folder with its own stage keys. The
stage scripts are shared (``compare_netlists.py``, ``patch_cells.tcl``, ``patch_timing.tcl``).
Every setting that release 1.3 added is off for release 1.2, and release 1.2's routed netlist
and DEF repeat their digests (``make release_digest``: ``c0cd47a2...668b`` and
``5a3dfb74...c9a5``, the same before and after this work).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - Release 1.2 (``patch``)
     - Release 1.3 (``recovery``)
   * - start database
     - release 1.1's final
     - release 1.2's final
   * - patches
     - ``eco/*.patch``
     - those and ``eco/recovery/*.patch``
   * - comparison words
     - 1,024 even bits
     - 5 segments of 1,024: even, rare and common ones
   * - registers rebuilt from their sources
     - none
     - the two recovery counts, the count's event, ``recover_found``
   * - tap buffers, gathered cone
     - no
     - beyond 10 um from the driver
   * - nets kept free of new loads
     - none
     - the three inputs of ``u_rx_parser1._09521_``
   * - chain slack of a new flop
     - 0 (the shortest chain)
     - 1 flop

Why the comparison rebuilds whole cones
---------------------------------------

On even random words the comparison found only 2 of the 10 bits of the recovery counts
changed, since the rule's condition needs some 50 sources at once (the wait, an empty merge,
an idle reader, no sweep, both limbo counts at zero) and no lane met it. With rare and common
words it still found 2, and it mended them by moving two pins of the parsers' busy terms onto
an AND of two sweep bits, which agreed with the new netlist on every lane. The equivalence
check gave no answer after 15 minutes (``INCONCLUSIVE``, the ten count bits undecided), and a
combinational check of the count bits' inputs with a SAT solver, in a scratch script outside
the flow, showed all ten different from the patched RTL's synthesis. So the comparison now
rebuilds the named registers from their sources (``--whole-cone``), cut only at registers,
ports and routed nets with the same few sources (at most eight, whose values every lane set
meets). The same scratch check then found all twelve inputs equal, and the equivalence check
proved the routed netlist equal to the patched RTL in under a minute.

The comparison finds 13 changed endpoints (the ten count bits, the event, and the clock and
data of ``recover_found``), brings over 75 gates and one flop, and removes 36 cells that
then drive nothing: the old condition's gates in ``page_allocator`` and both parsers, with
the release's repair buffers and remapped gates on them.

Placement, taps and the new flop
--------------------------------

Placed among all its neighbours, the rebuilt cone spread along the paths from its far sources
(the reader and the merge), and a cone without a place of its own first tapped a release
inverter 131 um away, which cost 79 ps. In release 1.3 a new gate is pulled only by the nets
that it drives, so the cone gathers at its registers, and a release net that feeds new cells
more than 10 um from its driver feeds them through one BUFx2 beside the driver: 110 tap
buffers. Without the taps, a path of the release behind a tapped net broke the slew limit
(``load_slew49827/A`` at 323.5 ps against 320). With them, the tap on ``net3728``, an input of
that path's driver, still took the pin to 320.9 ps, so the three inputs of
``u_rx_parser1._09521_`` take no new load (``--keep-net``), and ``net3728`` is the same wire as
in release 1.2.

``recover_found`` is the only new flop. It sits among its neighbours, between ``frame_match``
and the count in ``page_allocator``. Its clock is the leaf of ``u_rx_parser1.records[2][91]``,
0.2 um away: a register of its own unit counts first only within 10 um, and the nearest
``frame_match`` register was 50.9 um away. Its scan connection goes behind that same register,
0.2 um away, into ``scan_in[5]``, which grows from 1,671 to 1,672 flops. The shortest chain of
its clock, ``scan_in[0]`` (1,670), lay 82.5 um from the flop in an earlier trial, which the
rule of release 1.2 (shortest chain only) would have taken, as it took a chain 132 um away for
release 1.2's second flop. We allow a chain one flop longer than the shortest (chain slack 1),
so the longest chain grows by one shift cycle in 1,671 and the scan wire stays short.

Routing and repair
------------------

Detailed routing of the changed nets is clean. Setup through the patch stood at -227.1 ps
after routing, since the rebuilt cone's gates are the synthesis's small cells on new wires;
the repair, confined to the patch, sized 10 of its cells (five of them tap buffers) and added 4
buffers, and left the whole design at +4.3 ps by the flow's timing, against +4.2 ps for
release 1.2. Shift mode needed nothing. In two earlier tries the repair took back every round
(it judged each round to lose a check) and ended at -329 ps, once with the tap buffers but the
cone spread out, and once with a second try that takes any gain; the gathered cone needs
less, and that second try is not in the flow. The figures below are sign-off's.

Figures
-------

Sign-off's goals of the ECO's configuration (``signoff/offload_engine_recovery.toml``), with
release 1.2's layout as the start of its ``frozen`` check: 190 cells added (75 gates, one flop,
110 tap buffers and 4 repair buffers; goal 210), 36 removed (42), 0 resized (0), 0 moved (0),
436 nets rerouted (600). The ``frozen`` check passes with ``recover_found`` as the only new
clock sink and the 36 swept cells as the only placement changes. The routed netlist is proved
equal to the RTL with both releases' patches (``make recovery_equivalence``, ``EQUIVALENT`` in
28 s).

Before and after, from the whole sign-off runs of both ECO configurations on the clean build
of 395de1f (``runs/release_1_3.rst``; their timing equals the recorded runs of
``runs/signoff.csv``) and ``make patch_checks`` and ``make recovery_checks`` on the same
build. The ``make signoff`` of a clean checkout of a297dcd rebuilt both layouts bit for bit and
gave the same figures in every row:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func, SS / TT / FF
     - +10.7 / +156.4 / +197.5 ps
     - +10.7 / +156.4 / +197.5 ps
   * - Hold, func, SS / TT / FF
     - +27.9 / +16.2 / +9.9 ps
     - +27.9 / +16.2 / +9.9 ps
   * - Setup / hold, shift, SS
     - +1,005.6 / +27.9 ps
     - +1,005.6 / +27.9 ps
   * - Worst slew at SS (limit 320 ps), ``load_slew49827/A``
     - 319.5 ps
     - 319.4 ps
   * - Static drop, worst rail
     - 1.88% (13.1 mV)
     - 1.88% (13.1 mV)
   * - core_clk insertion at SS (cap 380 ps)
     - 372.5 ps
     - 372.9 ps
   * - core_clk skew, unscheduled / port registers
     - 47.3 / 28.7 ps
     - 47.6 / 28.6 ps
   * - host_clk insertion / skew
     - 359.5 / 7.6 ps
     - 359.5 / 7.6 ps
   * - Clock slew at register pins, TT
     - 27.6 ps
     - CLOCK319.4 ps
   * - Scheduled offsets (8 groups)
     - -51.7 to -80.0 ps, at most 316.9 ps
     - -51.6 to -80.1 ps, at most 317.0 ps
   * - Hold-buffer share of cell area
     - 3.50% (8,710 buffers)
     - 3.49% (8,710 buffers)
   * - SLVT share
     - 12.1%
     - 12.1%
   * - Scan chains
     - 16, 24,614 flops, 1,670 or 1,671 a chain of core_clk
     - 16, 24,615 flops, 1,670 to 1,672 a chain of core_clk
   * - Cells routed / cell area
     - 125,177 / 18,721.1 um2
     - 125,331 / 18,733.8 um2
   * - Power, workload at TT
     - 184.8 mW
     - 184.8 mW

No figure tips. The setup slack at SS moves from 10.711 to 10.704 ps, and the insertion delay
of core_clk grows by 0.4 ps, since ``recover_found`` hangs on a leaf of its own. The LEF
abstract of release 1.3 is the same file as release 1.2's, byte for byte, and its Liberty
models at both corners agree with release 1.2's within 2.4 ps on every arc but the hold
requirement of ``usb1_rx_last``, which falls by up to 15.5 ps at SS (6.4 ps at FF), an easier
budget for the parent; we did not trace which of its paths moved.

What was not checked here: the scratch SAT check of the count bits' inputs is not part of the
flow, and the whole comparison stays a simulation whose plan is trusted only through the
equivalence proof.
