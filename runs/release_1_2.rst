Release 1.2 runs
================

Release 1.2 is the layout of release 1.1 with the functional ECO of ``runs/functional_eco.rst``.
A clean checkout of 9b9e646 (``git clone`` of this repository, an empty ``build/``) ran
``make signoff`` once, as one command, in 94 minutes. It built the release 1.1 layout from
synthesis to GDS and its views (VIEWS PASS), applied the ECO to it and wrote the views of the
ECO's layout (VIEWS PASS), then ran the whole sign-off command on the release configuration
and on the ECO's configuration in turn, with ``make checks`` and ``make patch_checks`` beside
them. Before its second sign-off run began, the record of the ECO's figures (``runs/signoff.csv``
of decb04e, written by an ``--only ... --record`` run on the same layout built in a working
copy) was checked out into the clean checkout. No other file changed during the run.

Both sign-off runs ended with ``SIGNOFF PASS`` and both checks with ``CHECKS PASS`` (their
status files read 0). The recipe then stopped on its own ``tail -3`` line, which refuses two
files, so ``make signoff`` exited 1 without printing its final verdict::

  tail: option used in invalid context -- 3
  make: *** [Makefile:280: signoff] Error 1

The line is fixed (``tail -n 3``) in the commit after 9b9e646. ``make signoff`` has not been
run again since, and the release runs (``--release``) of the two configurations were not
run in this round.

Release configuration (``signoff/offload_engine.toml``)
-------------------------------------------------------

The layout of release 1.1, rebuilt bit for bit (``make release_digest`` gives the digests of
release 1.1), with the bench of 7db4d89: ``header_flood`` among the twelve runs and the new
groups of ``pages``, ``credits`` and ``reset_core``. Summary::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 45 s
  PASS  placement    4 of 4 items passed, 45 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  crossings    9 of 9 items passed, 173 s
  PASS  bench        18 of 18 items passed, 223 s
  PASS  equiv        6 of 6 items passed, 223 s
  PASS  coverage     3 of 3 items passed, 224 s
  PASS  electrical   13 of 13 items passed, 431 s
  PASS  parasitics   3 of 3 items passed, 433 s
  PASS  slack        42 of 42 items passed, 440 s
  PASS  corners      11 of 11 items passed, 441 s
  PASS  lvs          7 of 7 items passed, 477 s
  PASS  macros       15 of 15 items passed, 816 s
  PASS  gatesim      24 of 24 items passed, 879 s
  PASS  rtl          7 of 7 items passed, 957 s
  PASS  power        6 of 6 items passed, 980 s
  PASS  drc          3 of 3 items passed, 1051 s
  PASS  routing      5 of 5 items passed, 1158 s
  PASS  mutants      2 of 2 items passed, 1168 s
  PASS  ir           2 of 2 items passed, 1219 s
  PASS  exceptions   3 of 3 items passed, 2129 s
  PASS  constrained  19 of 19 items passed, 2129 s
  PASS  clocks       16 of 16 items passed, 2129 s
  PASS  sdc          23 of 23 items passed, 2130 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants: 27 of 30 in the ``all`` draw (survivors 0, 4 and 24) and 19 of 20 in control logic
by the design's own twelve runs, against 27 and 15 in release 1.1. Coverage 98.9% of lines
and 97.7% of branches. Setup +10.7 / +156.4 / +197.5 ps and hold +27.9 / +16.2 / +9.9 ps at SS /
TT / FF, static drop 1.88%, clock slew 27.6 ps at TT, power 184.8 mW, DRC clean on 128 of 638
windows (the command samples them), LVS clean: the figures of release 1.1.

ECO configuration (``signoff/offload_engine_patch.toml``)
---------------------------------------------------------

The ECO's layout (release 1.2). Summary::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 61 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  size         2 of 2 items passed, 84 s
  PASS  structure    7 of 7 items passed, 111 s
  PASS  design       14 of 14 items passed, 223 s
  PASS  bench        18 of 18 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 321 s
  PASS  frozen       7 of 7 items passed, 367 s
  PASS  electrical   13 of 13 items passed, 385 s
  PASS  parasitics   3 of 3 items passed, 387 s
  PASS  slack        42 of 42 items passed, 396 s
  PASS  corners      11 of 11 items passed, 402 s
  PASS  coverage     3 of 3 items passed, 417 s
  PASS  crossings    9 of 9 items passed, 469 s
  PASS  lvs          7 of 7 items passed, 613 s
  PASS  macros       15 of 15 items passed, 721 s
  PASS  gatesim      24 of 24 items passed, 1033 s
  PASS  rtl          7 of 7 items passed, 1116 s
  PASS  power        6 of 6 items passed, 1199 s
  PASS  mutants      2 of 2 items passed, 1223 s
  PASS  drc          3 of 3 items passed, 1229 s
  PASS  routing      5 of 5 items passed, 1246 s
  PASS  ir           2 of 2 items passed, 1446 s
  PASS  exceptions   3 of 3 items passed, 2046 s
  PASS  clocks       16 of 16 items passed, 2047 s
  PASS  constrained  19 of 19 items passed, 2047 s
  PASS  sdc          23 of 23 items passed, 2047 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine-patch: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check passes with the new sinks and the nine swept gates as its only exceptions,
and the goals give cells added 26 (35), removed 9 (12), resized 0 (0), moved 0 (0) and nets
rerouted 64 (90). Setup +10.7 / +156.4 / +197.5 ps and hold +27.9 / +16.2 / +9.9 ps at SS /
TT / FF, shift setup +1,005.6 ps, worst slew 319.5 ps at SS (320) on the pin of release 1.1,
static drop 1.88% (13.1 mV), clock slew 27.6 ps at TT, power 184.8 mW, DRC clean on 128 of
638 windows, LVS clean, the routed netlist proved equal to the patched RTL's synthesis, and
to the patched RTL for every output and all but 16 registers' next states (random runs),
coverage 98.9% / 97.7%, mutants 27 of 30 and 19 of 20 by the twelve runs alone, among them
``frame_flood`` after ``timeout``.

``make patch_checks`` beside it: core_clk insertion 372.5 ps at SS (limit 380), unscheduled
skew 47.3 ps, port skew 28.7 ps; host_clk 359.5 / 7.6 / 7.6 ps; 8 offset groups, -51.7 to
-80.0 ps; SLVT 12.1%; hold buffers 3.50% (8,710); utilization 64.0%; cells 103,860 / 114,084
/ 125,177; 16 chains shift clean with 24,614 flops; 0 unknown control outputs after reset.
``make checks`` on the release layout gives the figures of release 1.1.
