Release 1.2 runs
================

Release 1.2 is the layout of release 1.1 with the functional ECO of ``runs/functional_eco.rst``.
Its sign-off is one ``make signoff`` from a clean checkout of afa254c (``git clone`` of this
repository, an empty ``build/``), which took 99.8 minutes and ended with ``SIGN-OFF PASS``.
It built the release 1.1 layout from synthesis to GDS with its views (VIEWS PASS), applied
the ECO and wrote the views of the ECO's layout (VIEWS PASS), then ran the whole sign-off
command on the release configuration and on the ECO's configuration in turn, with ``make
checks`` and ``make patch_checks`` beside them (CHECKS PASS on both). The release layout
came out bit for bit as release 1.1 (``make release_digest``: ``6_final.v`` cba070b4...a4ee,
``final.def`` 92cd1751...21bd). The end of its log::

  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS offload_engine-patch: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ==> build/offload_engine/checks.log <==
  CHECKS PASS
  ==> build/offload_engine_patch/checks.log <==
  CHECKS PASS
  SIGN-OFF PASS

The release runs (``--release``) of both configurations then ran on that build and checkout
(section Release runs).

Earlier whole runs of the same layout:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Commit
     - Time
     - Outcome
   * - 9b9e646
     - 94 min
     - both configurations ``SIGNOFF PASS``, both checks pass, then the recipe stopped on its
       own ``tail -3`` line (two files), so it printed no verdict; fixed by ``tail -n 3``
   * - 22bc153
     - 102.5 min
     - ``SIGN-OFF PASS``; mutants 27 of 30 in the ``all`` draw (survivors 0, 4 and 24), before
       the ``staging`` group
   * - afa254c
     - 99.8 min
     - ``SIGN-OFF PASS``; mutants 28 of 30 (survivors 0 and 24), the run of this record

Release configuration (``signoff/offload_engine.toml``)
-------------------------------------------------------

The layout of release 1.1, with the bench of afa254c: ``header_flood`` after ``registers`` and
``staging`` after ``credits`` among the twelve runs. Summary of the run in ``make signoff``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 44 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  grid         7 of 7 items passed, 69 s
  PASS  structure    7 of 7 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  bench        18 of 18 items passed, 220 s
  PASS  crossings    9 of 9 items passed, 247 s
  PASS  coverage     3 of 3 items passed, 282 s
  PASS  macros       15 of 15 items passed, 427 s
  PASS  lvs          7 of 7 items passed, 527 s
  PASS  electrical   13 of 13 items passed, 846 s
  PASS  parasitics   3 of 3 items passed, 849 s
  PASS  slack        42 of 42 items passed, 855 s
  PASS  corners      11 of 11 items passed, 856 s
  PASS  gatesim      24 of 24 items passed, 924 s
  PASS  rtl          7 of 7 items passed, 1116 s
  PASS  power        6 of 6 items passed, 1145 s
  PASS  drc          3 of 3 items passed, 1148 s
  PASS  routing      5 of 5 items passed, 1181 s
  PASS  mutants      2 of 2 items passed, 1238 s
  PASS  ir           2 of 2 items passed, 1368 s
  PASS  constrained  19 of 19 items passed, 2442 s
  PASS  exceptions   3 of 3 items passed, 2442 s
  PASS  clocks       16 of 16 items passed, 2442 s
  PASS  sdc          23 of 23 items passed, 2443 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants: 28 of 30 in the ``all`` draw (survivors 0 and 24, with one proved equivalent and two
set aside) and 19 of 20 in control logic (survivor 95), by the design's own twelve runs,
against 27 and 15 in release 1.1. Coverage 98.9% of lines and 97.7% of branches. Setup +10.7 /
+156.4 / +197.5 ps and hold +27.9 / +16.2 / +9.9 ps at SS / TT / FF, static drop 1.88%, clock
slew 27.6 ps at TT, power 184.8 mW, DRC clean on the windows that the command samples, LVS
clean: the figures of release 1.1.

ECO configuration (``signoff/offload_engine_patch.toml``)
---------------------------------------------------------

The ECO's layout (release 1.2), with the bench of the patched copy: ``frame_flood`` after
``timeout`` and ``staging`` after ``credits``. Summary of the run in ``make signoff``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 52 s
  PASS  size         2 of 2 items passed, 73 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  structure    7 of 7 items passed, 102 s
  PASS  design       14 of 14 items passed, 160 s
  PASS  bench        18 of 18 items passed, 250 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  frozen       7 of 7 items passed, 334 s
  PASS  coverage     3 of 3 items passed, 338 s
  PASS  electrical   13 of 13 items passed, 391 s
  PASS  parasitics   3 of 3 items passed, 393 s
  PASS  slack        42 of 42 items passed, 410 s
  PASS  corners      11 of 11 items passed, 429 s
  PASS  macros       15 of 15 items passed, 479 s
  PASS  crossings    9 of 9 items passed, 480 s
  PASS  lvs          7 of 7 items passed, 602 s
  PASS  gatesim      24 of 24 items passed, 991 s
  PASS  power        6 of 6 items passed, 1060 s
  PASS  rtl          7 of 7 items passed, 1213 s
  PASS  routing      5 of 5 items passed, 1259 s
  PASS  drc          3 of 3 items passed, 1267 s
  PASS  mutants      2 of 2 items passed, 1312 s
  PASS  ir           2 of 2 items passed, 1405 s
  PASS  exceptions   3 of 3 items passed, 2143 s
  PASS  clocks       16 of 16 items passed, 2143 s
  PASS  constrained  19 of 19 items passed, 2143 s
  PASS  sdc          23 of 23 items passed, 2143 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-patch: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check passes with the new sinks and the nine swept gates as its only exceptions,
and the goals give cells added 26 (35), removed 9 (12), resized 0 (0), moved 0 (0) and nets
rerouted 64 (90). Setup +10.7 / +156.4 / +197.5 ps and hold +27.9 / +16.2 / +9.9 ps at SS /
TT / FF, shift setup +1,005.6 ps, worst slew 319.5 ps at SS (320) on ``load_slew49827/A``, the
pin of release 1.1, static drop 1.88% (13.1 mV), clock slew 27.6 ps at TT, power 184.8 mW,
DRC clean, LVS clean (0 of 128,605 nets open), the routed netlist proved equal to the patched
RTL's synthesis, and to the patched RTL for every output and all but 16 registers' next
states (random runs), coverage 98.9% / 97.7%, mutants 28 of 30 and 19 of 20 by the twelve
runs alone.

``make patch_checks`` beside it: core_clk insertion 372.5 ps at SS (limit 380), unscheduled
skew 47.3 ps, port skew 28.7 ps; host_clk 359.5 / 7.6 / 7.6 ps; 8 offset groups, -51.7 to
-80.0 ps; SLVT 12.1%; hold buffers 3.50% (8,710); utilization 64.0%; cells 103,860 / 114,084
/ 125,177; 16 chains shift clean with 24,614 flops; 0 unknown control outputs after reset.
``make checks`` on the release layout gives the figures of release 1.1.

Release runs
------------

Both release runs ran on the build and checkout of the ``make signoff`` above (afa254c), one
after the other, each with its own ``--out`` folder. A release run counts the design's own
twelve runs alone and allows nothing open. The first release run of the release
configuration stopped partway when the machine's disk filled (``OSError: [Errno
28] No space left on device`` in the command's own trace), with no check failed until then.
Old build folders were removed and it was run again from the start.

ECO configuration, ``signoff run signoff/offload_engine_patch.toml --release``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 62 s
  PASS  grid         7 of 7 items passed, 84 s
  PASS  size         2 of 2 items passed, 86 s
  PASS  structure    7 of 7 items passed, 117 s
  PASS  design       14 of 14 items passed, 165 s
  PASS  bench        18 of 18 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 349 s
  PASS  parasitics   3 of 3 items passed, 412 s
  PASS  electrical   13 of 13 items passed, 413 s
  PASS  slack        42 of 42 items passed, 426 s
  PASS  frozen       7 of 7 items passed, 432 s
  PASS  corners      11 of 11 items passed, 451 s
  PASS  coverage     3 of 3 items passed, 458 s
  PASS  crossings    9 of 9 items passed, 483 s
  PASS  lvs          7 of 7 items passed, 636 s
  PASS  macros       15 of 15 items passed, 703 s
  PASS  mutants      2 of 2 items passed, 947 s
  PASS  gatesim      24 of 24 items passed, 1034 s
  PASS  routing      5 of 5 items passed, 1084 s
  PASS  power        6 of 6 items passed, 1106 s
  PASS  drc          3 of 3 items passed, 1170 s
  PASS  rtl          7 of 7 items passed, 1214 s
  PASS  ir           2 of 2 items passed, 1364 s
  PASS  exceptions   3 of 3 items passed, 2032 s
  PASS  clocks       16 of 16 items passed, 2033 s
  PASS  constrained  19 of 19 items passed, 2033 s
  PASS  sdc          23 of 23 items passed, 2033 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-patch: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants 28 of 30 in the ``all`` draw and 19 of 20 in control logic, coverage 98.9% / 97.7%,
the figures of the run in ``make signoff`` throughout (setup +10.7 ps and hold +9.9 ps, 26
cells added, 9 removed, 64 nets rerouted).

Release configuration, ``signoff run signoff/offload_engine.toml --release``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 43 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  design       14 of 14 items passed, 128 s
  PASS  bench        18 of 18 items passed, 132 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  crossings    9 of 9 items passed, 173 s
  PASS  coverage     3 of 3 items passed, 211 s
  PASS  electrical   13 of 13 items passed, 425 s
  PASS  parasitics   3 of 3 items passed, 426 s
  PASS  slack        42 of 42 items passed, 434 s
  PASS  corners      11 of 11 items passed, 435 s
  PASS  lvs          7 of 7 items passed, 470 s
  PASS  macros       15 of 15 items passed, 489 s
  PASS  gatesim      24 of 24 items passed, 792 s
  PASS  rtl          7 of 7 items passed, 908 s
  PASS  drc          3 of 3 items passed, 1013 s
  PASS  power        6 of 6 items passed, 1095 s
  PASS  mutants      2 of 2 items passed, 1110 s
  PASS  routing      5 of 5 items passed, 1125 s
  PASS  ir           2 of 2 items passed, 1322 s
  PASS  exceptions   3 of 3 items passed, 2088 s
  PASS  constrained  19 of 19 items passed, 2088 s
  PASS  clocks       16 of 16 items passed, 2088 s
  PASS  sdc          23 of 23 items passed, 2089 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants 28 of 30 and 19 of 20 by the twelve runs (release 1.1's release run: 27 and 15),
coverage 98.9% / 97.7%, and the slack, drop and power figures of release 1.1.

Notes that both release runs print and that stay open as in release 1.1: the DRC deck ran
on 128 of the die's 638 windows; 16 of 76,800 compare points of the netlist against the RTL
rest on 20,000 random cycles, not on a proof (the project's own equivalence check proves the
routed netlist); paths at the macros, power and drop are estimates from typical-only views;
the shift mode was not searched for crossings.
