Release 1.3 runs
================

Release 1.3 is the layout of release 1.2 with the functional ECO of
``runs/page_recovery_eco.rst``. It is signed off by one ``make signoff`` from a clean checkout
of a297dcd (``git clone`` of this repository, an empty ``build/``), run as one command with
nothing else on the machine. In 143.8 minutes it built the release 1.1 layout from synthesis
to GDS, both ECOs in turn and the views of the newest layout (VIEWS PASS), ran the whole
sign-off command on the three configurations one after the other (each SIGNOFF PASS, below)
and the project's checks on all three layouts beside them (CHECKS PASS on each), and its last
line is ``SIGN-OFF PASS``. Releases 1.1 and 1.2 came out bit for bit as before (``make
release_digest``: ``6_final.v`` cba070b4...a4ee and ``final.def`` 92cd1751...21bd for release
1.1, ``6_final.v`` c0cd47a2...668b and ``final.def`` 5a3dfb74...c9a5 for release 1.2), and so
did release 1.3 (``6_final.v`` a80eb142...9ab5 and ``final.def`` 9bb02b1a...ba92, the same as
in the build of 395de1f below). Every figure that the three runs print is the same as in the
runs of that earlier build, and the reports of ``make recovery_checks`` are byte-identical to
its.

An earlier ``make signoff`` from a clean checkout of 395de1f (107.7 minutes) passed the
release configuration and the checks of all three layouts, but the runs of both ECO
configurations in it were killed by the kernel for lack of memory (``Out of memory: Killed
process ... (python3)``), because a sign-off run with ``--record`` of the new configuration ran
beside them on the same build; it ended with ``SIGN-OFF FAIL: signoff_patch
signoff_recovery``. Both configurations passed when run whole on that build afterwards
(``SIGNOFF PASS offload_engine-patch: 30 passed``, ``SIGNOFF PASS offload_engine-recovery: 30
passed``), and the recorded figures of the new configuration (``runs/signoff.csv``, 72bcb60)
come from that ``--record`` run. ``make signoff`` runs the configurations one after the
other; the memory in use, sampled during the make signoff of a297dcd, reached 27 GB of the
machine's 47 GB with one sign-off run and the checks, so no second sign-off run may run beside
it.


Release configuration (``signoff/offload_engine.toml``)
-------------------------------------------------------

The layout of release 1.1 with the bench of release 1.1. Summary of its run in ``make
signoff`` of a297dcd::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 54 s
  PASS  size         2 of 2 items passed, 66 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  structure    7 of 7 items passed, 84 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  crossings    9 of 9 items passed, 295 s
  PASS  equiv        6 of 6 items passed, 314 s
  PASS  bench        18 of 18 items passed, 315 s
  PASS  coverage     3 of 3 items passed, 344 s
  PASS  lvs          7 of 7 items passed, 566 s
  PASS  macros       15 of 15 items passed, 691 s
  PASS  electrical   13 of 13 items passed, 860 s
  PASS  parasitics   3 of 3 items passed, 866 s
  PASS  slack        42 of 42 items passed, 874 s
  PASS  corners      11 of 11 items passed, 877 s
  PASS  gatesim      24 of 24 items passed, 1105 s
  PASS  power        6 of 6 items passed, 1133 s
  PASS  rtl          7 of 7 items passed, 1144 s
  PASS  drc          3 of 3 items passed, 1259 s
  PASS  mutants      2 of 2 items passed, 1366 s
  PASS  routing      5 of 5 items passed, 1387 s
  PASS  ir           2 of 2 items passed, 1448 s
  PASS  constrained  19 of 19 items passed, 2718 s
  PASS  exceptions   3 of 3 items passed, 2718 s
  PASS  clocks       16 of 16 items passed, 2718 s
  PASS  sdc          23 of 23 items passed, 2719 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO configuration of release 1.2 (``signoff/offload_engine_patch.toml``)
-------------------------------------------------------------------------

The layout of release 1.2. Summary of its run in ``make signoff`` of a297dcd::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 70 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  size         2 of 2 items passed, 107 s
  PASS  structure    7 of 7 items passed, 133 s
  PASS  design       14 of 14 items passed, 224 s
  PASS  bench        18 of 18 items passed, 336 s
  PASS  equiv        6 of 6 items passed, 346 s
  PASS  frozen       7 of 7 items passed, 413 s
  PASS  electrical   13 of 13 items passed, 449 s
  PASS  parasitics   3 of 3 items passed, 451 s
  PASS  slack        42 of 42 items passed, 474 s
  PASS  coverage     3 of 3 items passed, 488 s
  PASS  corners      11 of 11 items passed, 488 s
  PASS  macros       15 of 15 items passed, 494 s
  PASS  crossings    9 of 9 items passed, 543 s
  PASS  lvs          7 of 7 items passed, 705 s
  PASS  gatesim      24 of 24 items passed, 1250 s
  PASS  power        6 of 6 items passed, 1326 s
  PASS  routing      5 of 5 items passed, 1385 s
  PASS  rtl          7 of 7 items passed, 1486 s
  PASS  drc          3 of 3 items passed, 1508 s
  PASS  mutants      2 of 2 items passed, 1610 s
  PASS  ir           2 of 2 items passed, 1662 s
  PASS  exceptions   3 of 3 items passed, 2532 s
  PASS  clocks       16 of 16 items passed, 2532 s
  PASS  constrained  19 of 19 items passed, 2532 s
  PASS  sdc          23 of 23 items passed, 2533 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-patch: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both give the figures of releases 1.1 and 1.2: setup +10.7 / +156.4 / +197.5 ps and hold
+27.9 / +16.2 / +9.9 ps at SS / TT / FF, worst slew 319.5 ps at SS on ``load_slew49827/A``,
static drop 1.88% (13.1 mV), clock slew 27.6 ps at TT, mutants 28 of 30 and 19 of 20,
coverage 98.9% / 97.7%.

ECO configuration of release 1.3 (``signoff/offload_engine_recovery.toml``)
---------------------------------------------------------------------------

The layout of release 1.3, with the bench of the patched copy: ``caps_both`` after ``pages``
and ``recovery_reset_caps`` and ``recovery_timeout`` after ``backlog`` among the twelve runs.
Summary of its run in ``make signoff`` of a297dcd::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 78 s
  PASS  size         2 of 2 items passed, 97 s
  PASS  grid         7 of 7 items passed, 102 s
  PASS  structure    7 of 7 items passed, 132 s
  PASS  design       14 of 14 items passed, 263 s
  PASS  frozen       7 of 7 items passed, 441 s
  PASS  coverage     3 of 3 items passed, 455 s
  PASS  bench        18 of 18 items passed, 478 s
  PASS  parasitics   3 of 3 items passed, 478 s
  PASS  equiv        6 of 6 items passed, 478 s
  PASS  electrical   13 of 13 items passed, 479 s
  PASS  slack        42 of 42 items passed, 488 s
  PASS  corners      11 of 11 items passed, 494 s
  PASS  crossings    9 of 9 items passed, 583 s
  PASS  lvs          7 of 7 items passed, 710 s
  PASS  macros       15 of 15 items passed, 1006 s
  PASS  gatesim      24 of 24 items passed, 1048 s
  PASS  rtl          7 of 7 items passed, 1050 s
  PASS  power        6 of 6 items passed, 1223 s
  PASS  routing      5 of 5 items passed, 1302 s
  PASS  drc          3 of 3 items passed, 1385 s
  PASS  mutants      2 of 2 items passed, 1483 s
  PASS  ir           2 of 2 items passed, 1561 s
  PASS  exceptions   3 of 3 items passed, 2221 s
  PASS  clocks       16 of 16 items passed, 2221 s
  PASS  constrained  19 of 19 items passed, 2221 s
  PASS  sdc          23 of 23 items passed, 2222 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check passes with ``recover_found`` as the only new clock sink and the 36 swept
cells as the only placement changes, and the goals give cells added 190 (210), removed 36
(42), resized 0 (0), moved 0 (0) and nets rerouted 436 (600). Setup +10.7 / +156.4 / +197.5 ps
and hold +27.9 / +16.2 / +9.9 ps at SS / TT / FF, shift setup +1,005.6 ps, worst slew
319.4 ps at SS (320) on ``load_slew49827/A``, static drop 1.88% (13.1 mV), clock slew 27.6 ps
at TT, power 184.8 mW, DRC clean on the windows that the command samples, LVS clean (0 of
128,759 nets open), the routed netlist proved equal to the synthesis of the RTL with both
releases' patches, and to that RTL for every output and all but 14 registers' next states
(random runs), coverage 98.9% / 97.7%, mutants 28 of 30 and 19 of 20 by the twelve runs
alone. Every bench run passes on the RTL with the rule's assertion silent, and on the
synthesized and final netlists from three random starts and from all ones.

``make recovery_checks`` in ``make signoff``: core_clk insertion 372.9 ps at SS (limit 380),
unscheduled skew 47.6 ps, port skew 28.6 ps; host_clk 359.5 / 7.6 / 7.6 ps; 8 offset groups,
-51.6 to -80.1 ps; SLVT 12.1%; hold buffers 3.49% (8,710); utilization 64.0%; cells 104,111 /
114,084 / 125,331; 16 chains shift clean with 24,615 flops; 0 unknown control outputs after
reset. ``make checks`` and ``make patch_checks`` give the figures of releases 1.1 and 1.2
(``make patch_checks``: core_clk insertion 372.5 ps, skew 47.3 ps, hold buffers 3.50%,
24,614 flops).

Release run
-----------

The release run of the new configuration ran after that ``make signoff``, on the same build and
checkout (a297dcd), alone on the machine, with its own ``--out`` folder, in 35.8 minutes. A
release run counts the design's own twelve runs alone and allows nothing open. ``signoff run
signoff/offload_engine_recovery.toml --release``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 57 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  size         2 of 2 items passed, 88 s
  PASS  structure    7 of 7 items passed, 113 s
  PASS  design       14 of 14 items passed, 133 s
  PASS  bench        18 of 18 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 397 s
  PASS  frozen       7 of 7 items passed, 408 s
  PASS  parasitics   3 of 3 items passed, 437 s
  PASS  electrical   13 of 13 items passed, 438 s
  PASS  slack        42 of 42 items passed, 447 s
  PASS  corners      11 of 11 items passed, 456 s
  PASS  crossings    9 of 9 items passed, 497 s
  PASS  macros       15 of 15 items passed, 512 s
  PASS  lvs          7 of 7 items passed, 668 s
  PASS  gatesim      24 of 24 items passed, 1080 s
  PASS  rtl          7 of 7 items passed, 1151 s
  PASS  routing      5 of 5 items passed, 1286 s
  PASS  power        6 of 6 items passed, 1313 s
  PASS  drc          3 of 3 items passed, 1332 s
  PASS  mutants      2 of 2 items passed, 1433 s
  PASS  ir           2 of 2 items passed, 1554 s
  PASS  exceptions   3 of 3 items passed, 2121 s
  PASS  clocks       16 of 16 items passed, 2122 s
  PASS  constrained  19 of 19 items passed, 2122 s
  PASS  sdc          23 of 23 items passed, 2123 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

An earlier release run of this configuration on the build of 395de1f (checkout at f8e7c81)
passed in the same way (``SIGNOFF PASS offload_engine-recovery: 30 passed``).

The release configuration and release 1.2's configuration were not run with ``--release``
again: none of their RTL, bench, cases, configuration or layout files changed (their layouts
rebuild bit for bit), and their release runs of e8ab2c6 and afa254c stand. The specification
and the interface document gained a sentence each on the rule Page recovery and on
``rx_page_recoveries``, which those layouts' listed misses (``caps_both``,
``recovery_reset_caps``, ``recovery_timeout``) do not meet.
