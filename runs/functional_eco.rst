Functional ECO of release 1.2: the merge's owed discard drops
==============================================================

The bench run ``frame_flood`` failed on release 1.1: a frame of seven or more header-only
fragments on one port made the merge's and the parser's discard drops meet for longer than
the two-bit ``owed_drops`` of ``frame_merge`` could hold. We widened the count to three bits a
port. The specification (section Reassembly) now derives its bound, 6, from the parser's
eight-entry record queue and the merge's add and write stages, and the assertion fires at 7.
Letting the statistics take two discard drops of one port in a cycle would have changed both
discard-drop accumulators and the event path, so the wider count is the smaller change.

The release's RTL and scripts stay as they are. The fix is two patches in ``eco/``
(``owed_drops.patch`` for the RTL, ``frame_flood.patch`` for the test), which make applies to
a copy of the sources in ``build/offload_engine_patch/src``. The ECO then changes the routed
release database by script, stage by stage, in its own build folder with its own stage keys
(``flow/functional_eco.mk``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it does
   * - ``patch_rtl``, ``patch_synth``
     - patched copy of the sources, synthesized with the release's script and settings
   * - ``patch_cones``
     - both netlists simulated on 1,024 random patterns with the register, macro and port
       outputs as shared sources, so every register, macro input and output port whose
       input word differs has a changed next state; the new netlist's cone of each is brought
       over, cut at every net whose word the routed netlist already has, and where one routed
       net stands for the change only its loads move; the patched routed netlist is simulated
       again and must agree at every endpoint (``compare_netlists.py``)
   * - ``patch_cells``
     - the plan applied to the routed database: new cells named after their registers, pins
       moved, dead cells removed, new flops made scan flops and stitched behind the nearest
       flop of the nearest shortest chain of their clock, hung on the clock leaf of their
       nearest register of the same clock, every release cell locked around detailed
       placement, changed nets routed globally (``patch_cells.tcl``)
   * - ``patch_route``
     - detailed routing with the release's router settings, fillers in the gaps
   * - ``patch_timing``
     - timing on extracted wires in both modes, with setup, hold and slew repaired inside
       the patch alone: every other cell is locked and held, every other net held
       (``patch_timing.tcl``, with the router hook ``tools/patch_repair.tcl``)
   * - ``patch_final``
     - final report with extracted parasitics and the GDS merge, as for the release

A first try
-----------

The router has a command of its own that makes a routed design take on a new netlist. On a
copy of release 1.1's database it found the change small (20 register inputs with another
signal, 8 new gates), but it also gave the synthesized netlist's plain flops to all 24,612
scan flops and removed 33,441 cells, the clock tree and scan chains among them, because the
synthesized netlist has neither. We set it aside and wrote the comparison below
(``tools/README.rst``).

Netlist comparison
------------------

The release's routed netlist (``6_final.v``) and the patched RTL's synthesis were compared at
52,760 register, macro and port inputs. Synthesis of the patched RTL moves cells all over the
design (it is timing-driven over the whole), so the comparison goes by function, not by
name: 18 inputs changed, all of them ``owed_drops`` bits and the accumulators of the two
discard-drop events in ``statistics``. The six ``control_crossing`` configuration bits 22 to
24 that the release's layout had already removed as unloaded stay out. From
``build/offload_engine_patch/cones/plan.rpt``::

    endpoints compared: 52760
    endpoints changed: 18
    registers that the release layout had taken out, left out: 6
    new registers: 2
      new register u_frame_merge.owed_drops[4]$_SDFF_PP0_ as SDFHx1_ASAP7_75t_R
      new register u_frame_merge.owed_drops[5]$_SDFF_PP0_ as SDFHx1_ASAP7_75t_R
    cells added: 21
    load moves: 8 pins on 7 nets
    cells removed: 9
    endpoints that disagree after the patch: 0

Seven of the accumulator inputs are mended by one moved net: the new discard-drop event
(three bits of owed drops instead of two) takes the loads of the old event's inverter, so
the accumulator's own incrementer stays. The flattened bits of port 1 take new indices
(``owed_drops[3]`` to ``[5]``), so the release's ``owed_drops[2]`` and ``[3]`` carry other
bits now. The script's last step, the agreement of the patched netlist with the new one at
every endpoint, was seen to fail once on a plan with its last pin move left out
(``1 endpoints disagree after the patch``, ``differs u_frame_merge.owed_drops[5]$_SDFF_PP0_/D``).

Placement, scan and clock
-------------------------

Every cell of the release is locked while the 23 new cells are legalized. Fill cells within
2 um of each new cell (888 of them) make room and are laid again after routing. The new
registers go among the other ``owed_drops`` bits, and the logic to the middle of its
neighbours. Both new registers hang on ``clknet_leaf_84_core_clock_trunk_2_clock``, the leaf
of the old bits. The chains of ``core_clk`` held 1,670 or 1,671 flops. ``owed_drops[4]`` joins
chain 9 behind ``owed_drops[0]``, 0.9 um away, and ``owed_drops[5]`` joins chain 4, the
nearest chain still at 1,670, behind a ``tx_fragmenter1`` register 132.4 um away. All 14
chains of ``core_clk`` now hold 1,670 or 1,671 flops, and the scan flush passes through all 16
chains with 24,614 flops (``make patch_checks``).

Routing and repair
------------------

Detailed routing of the changed nets took 4 s with no violation. On extracted wires the
router's timer then read setup -104.1 ps at SS on ``u_statistics.accumulator[22][7]``: the
132 um scan wire of ``owed_drops[5]`` loaded its output (slew 417 ps against 320, output
delay 259 ps), and the event path runs through that output. The repair inside the patch
added three buffers on the long scan connections and changed the size of one new inverter::

    func mode before repair: worst setup -104.1 ps, hold 10.2 ps (whole design)
    func mode after repair: worst setup 4.2 ps, hold 10.2 ps (whole design)
    shift mode after repair: worst setup 981.9 ps, hold 10.2 ps (whole design)

The whole-design figures equal the release's own last reading in the router (setup +4.3 ps,
hold +10.2 ps after its shift round), so no path outside the patch changed.

The first whole sign-off run of the ECO's configuration, in ``make signoff`` from a clean
checkout of 7db4d89, failed the frozen check on six cells of the release that the repair had
moved beside its new buffers::

    FAIL  frozen       6 of 7 items passed, 426 s
            fail placement: 6 changes: remap29429 (was 134.568 102.87 MX, is 134.73 102.87 MX),
            remap29436 (was 135.108 102.87 MX, is 135.27 102.87 MX), ... and 1 more

The repair held them with ``dont_touch``, which does not stop its legalization from moving
them. The repair now also locks every cell of the release but the fillers (9b9e646), and the
frozen check passes with no cell moved (an ``--only frozen,goals`` run on that layout, then
the second ``make signoff``). That run was stopped once the failure was read; its release
configuration had passed (``SIGNOFF PASS offload_engine: 29 passed``).

Equivalence and the release
---------------------------

``make patch_equivalence`` proves the ECO's routed netlist equal to the patched RTL (the
release's equivalence job)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

``make final`` still rebuilds the release 1.1 database exactly: ``make release_digest`` on
a clean checkout of 1e8929f (before this work) and on the ECO's branch after it both give
``cba070b45321d2ce58510f0348f807e81dec2edec9890d91d89abf33c788a4ee`` for the routed netlist
(``6_final.v``) and ``92cd17514b8cbb9aabf0f229109de7407fb4edfe1cb5c4afd501a96deec221bd``
for ``def/final.def``. Running the ECO twice on the same inputs gave the same routed netlist.

Before and after
----------------

Release 1.1 from its release run and ``make checks``, release 1.2 (the ECO's layout) from the
second ``make signoff`` on 9b9e646 (its sign-off run of the ECO's configuration and ``make
patch_checks``). ``make signoff`` on a clean checkout of afa254c gave every figure of the
table again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup func SS / TT / FF
     - +10.7 / +156.4 / +197.5 ps
     - +10.7 / +156.4 / +197.5 ps
   * - Hold func SS / TT / FF
     - +27.9 / +16.2 / +9.9 ps
     - +27.9 / +16.2 / +9.9 ps
   * - Setup shift SS
     - +1,005.6 ps
     - +1,005.6 ps
   * - Worst slew at SS (``load_slew49827/A``)
     - 319.5 ps of 320
     - 319.5 ps of 320 (the same pin)
   * - Insertion core_clk / host_clk at SS
     - 372.5 / 359.5 ps
     - 372.5 / 359.5 ps
   * - Skew, unscheduled flops core / host
     - 47.3 / 7.6 ps
     - 47.3 / 7.6 ps
   * - Hold-buffer share
     - 3.50% (8,710)
     - 3.50% (8,710)
   * - Static IR drop VDD / VSS
     - 1.88% / 1.83%
     - 1.88% on the worst rail (13.1 mV)
   * - Scan chains (core_clk chains)
     - 16 chains, 24,612 flops (1,670 or 1,671)
     - 16 chains, 24,614 flops (1,670 or 1,671)
   * - Cells after routing
     - 125,160
     - 125,177

At the pins
-----------

In the second ``make signoff``, the LEF abstract of the ECO's layout is byte for byte the
release's. Its Liberty models differ by at most 0.1 ps on every arc but those of
``core_rst_n``, which moved by up to 6.0 ps at SS (2.9 ps at FF): the new reset gates of the
owed-drop bits load the reset tree. The block's area in them grows by 2.6 um2.
The constraints written from the ECO's layout choose another reference register for the
port budgets, since two new sinks moved the mean clock arrival.
