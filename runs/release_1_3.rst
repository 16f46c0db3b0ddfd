Release 1.3 runs
================

Release 1.3 is the layout of release 1.2 with the functional ECO of
``runs/page_recovery_eco.rst``. Its sign-off began with one ``make signoff`` from a clean
checkout of 395de1f (``git clone`` of this repository, an empty ``build/``). In 107.7 minutes
it built the release 1.1 layout from synthesis to GDS, both ECOs in turn and the views of the
newest layout (VIEWS PASS), and ran the project's checks on all three layouts (CHECKS PASS on
each). Releases 1.1 and 1.2 came out bit for bit as before (``make release_digest``:
``6_final.v`` cba070b4...a4ee and ``final.def`` 92cd1751...21bd for release 1.1,
``6_final.v`` c0cd47a2...668b and ``final.def`` 5a3dfb74...c9a5 for release 1.2). The
sign-off run of the release configuration passed (``SIGNOFF PASS offload_engine: 29
passed``). The runs of both ECO configurations were killed by the kernel for lack of memory
(``Out of memory: Killed process ... (python3)``, 07:47 and 07:54), because a sign-off run with
``--record`` of the new configuration ran beside them on the same build. So that ``make
signoff`` ended with ``SIGN-OFF FAIL: signoff_patch signoff_recovery``, and it did not sign
off release 1.3 as one command.

The recorded figures of the new configuration (``runs/signoff.csv``, 72bcb60) come from that
``--record`` run. Both ECO configurations were then run whole on the same build, one after
the other and alone on the machine, from the checkout moved to f8e7c81 (records and the place
of the checks' logs only; no input of a layout, bench or configuration changed), and then the
release run of the new configuration. A whole ``make signoff`` as one command that passes
every configuration is still owed for release 1.3.

Release configuration (``signoff/offload_engine.toml``)
-------------------------------------------------------

The layout of release 1.1 with the bench of release 1.1. Summary of the run in ``make
signoff``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 44 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  bench        18 of 18 items passed, 157 s
  PASS  crossings    9 of 9 items passed, 259 s
  PASS  coverage     3 of 3 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 264 s
  PASS  lvs          7 of 7 items passed, 543 s
  PASS  electrical   13 of 13 items passed, 641 s
  PASS  parasitics   3 of 3 items passed, 646 s
  PASS  slack        42 of 42 items passed, 652 s
  PASS  corners      11 of 11 items passed, 653 s
  PASS  macros       15 of 15 items passed, 675 s
  PASS  rtl          7 of 7 items passed, 1020 s
  PASS  gatesim      24 of 24 items passed, 1214 s
  PASS  drc          3 of 3 items passed, 1256 s
  PASS  mutants      2 of 2 items passed, 1339 s
  PASS  routing      5 of 5 items passed, 1363 s
  PASS  power        6 of 6 items passed, 1367 s
  PASS  ir           2 of 2 items passed, 1609 s
  PASS  exceptions   3 of 3 items passed, 2499 s
  PASS  constrained  19 of 19 items passed, 2500 s
  PASS  clocks       16 of 16 items passed, 2501 s
  PASS  sdc          23 of 23 items passed, 2501 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO configuration of release 1.2 (``signoff/offload_engine_patch.toml``)
-------------------------------------------------------------------------

The layout of release 1.2, run whole on its own after ``make signoff``::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 55 s
  PASS  size         2 of 2 items passed, 79 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  structure    7 of 7 items passed, 116 s
  PASS  design       14 of 14 items passed, 233 s
  PASS  bench        18 of 18 items passed, 280 s
  PASS  equiv        6 of 6 items passed, 346 s
  PASS  frozen       7 of 7 items passed, 415 s
  PASS  parasitics   3 of 3 items passed, 425 s
  PASS  electrical   13 of 13 items passed, 426 s
  PASS  slack        42 of 42 items passed, 438 s
  PASS  corners      11 of 11 items passed, 445 s
  PASS  macros       15 of 15 items passed, 445 s
  PASS  coverage     3 of 3 items passed, 451 s
  PASS  crossings    9 of 9 items passed, 476 s
  PASS  lvs          7 of 7 items passed, 643 s
  PASS  power        6 of 6 items passed, 1018 s
  PASS  gatesim      24 of 24 items passed, 1059 s
  PASS  routing      5 of 5 items passed, 1149 s
  PASS  rtl          7 of 7 items passed, 1195 s
  PASS  drc          3 of 3 items passed, 1229 s
  PASS  mutants      2 of 2 items passed, 1315 s
  PASS  ir           2 of 2 items passed, 1324 s
  PASS  clocks       16 of 16 items passed, 2118 s
  PASS  constrained  19 of 19 items passed, 2118 s
  PASS  exceptions   3 of 3 items passed, 2118 s
  PASS  sdc          23 of 23 items passed, 2118 s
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
Run whole on its own after ``make signoff``::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 67 s
  PASS  grid         7 of 7 items passed, 97 s
  PASS  size         2 of 2 items passed, 101 s
  PASS  structure    7 of 7 items passed, 133 s
  PASS  design       14 of 14 items passed, 296 s
  PASS  frozen       7 of 7 items passed, 423 s
  PASS  equiv        6 of 6 items passed, 424 s
  PASS  parasitics   3 of 3 items passed, 454 s
  PASS  electrical   13 of 13 items passed, 454 s
  PASS  coverage     3 of 3 items passed, 457 s
  PASS  slack        42 of 42 items passed, 465 s
  PASS  bench        18 of 18 items passed, 470 s
  PASS  corners      11 of 11 items passed, 473 s
  PASS  crossings    9 of 9 items passed, 571 s
  PASS  lvs          7 of 7 items passed, 688 s
  PASS  macros       15 of 15 items passed, 721 s
  PASS  rtl          7 of 7 items passed, 1082 s
  PASS  gatesim      24 of 24 items passed, 1154 s
  PASS  routing      5 of 5 items passed, 1285 s
  PASS  drc          3 of 3 items passed, 1361 s
  PASS  power        6 of 6 items passed, 1443 s
  PASS  mutants      2 of 2 items passed, 1454 s
  PASS  ir           2 of 2 items passed, 1709 s
  PASS  exceptions   3 of 3 items passed, 2178 s
  PASS  constrained  19 of 19 items passed, 2179 s
  PASS  clocks       16 of 16 items passed, 2179 s
  PASS  sdc          23 of 23 items passed, 2179 s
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

The release run of the new configuration ran on the same build and checkout (f8e7c81), alone
on the machine, with its own ``--out`` folder. A release run counts the design's own twelve runs
alone and allows nothing open. ``signoff run signoff/offload_engine_recovery.toml
--release``::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 56 s
  PASS  size         2 of 2 items passed, 79 s
  PASS  grid         7 of 7 items passed, 80 s
  PASS  structure    7 of 7 items passed, 116 s
  PASS  bench        18 of 18 items passed, 221 s
  PASS  design       14 of 14 items passed, 308 s
  PASS  equiv        6 of 6 items passed, 323 s
  PASS  frozen       7 of 7 items passed, 393 s
  PASS  parasitics   3 of 3 items passed, 416 s
  PASS  electrical   13 of 13 items passed, 417 s
  PASS  slack        42 of 42 items passed, 427 s
  PASS  corners      11 of 11 items passed, 432 s
  PASS  coverage     3 of 3 items passed, 444 s
  PASS  macros       15 of 15 items passed, 487 s
  PASS  crossings    9 of 9 items passed, 500 s
  PASS  lvs          7 of 7 items passed, 621 s
  PASS  gatesim      24 of 24 items passed, 1035 s
  PASS  power        6 of 6 items passed, 1134 s
  PASS  drc          3 of 3 items passed, 1275 s
  PASS  routing      5 of 5 items passed, 1300 s
  PASS  rtl          7 of 7 items passed, 1360 s
  PASS  mutants      2 of 2 items passed, 1385 s
  PASS  ir           2 of 2 items passed, 1449 s
  PASS  exceptions   3 of 3 items passed, 2125 s
  PASS  clocks       16 of 16 items passed, 2125 s
  PASS  constrained  19 of 19 items passed, 2125 s
  PASS  sdc          23 of 23 items passed, 2126 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release configuration and release 1.2's configuration were not run with ``--release``
again: none of their RTL, bench, cases, configuration or layout files changed (their layouts
rebuild bit for bit), and their release runs of e8ab2c6 and afa254c stand. The specification
and the interface document gained a sentence each on the rule Page recovery and on
``rx_page_recoveries``, which those layouts' listed misses (``caps_both``,
``recovery_reset_caps``, ``recovery_timeout``) do not meet.
