Release 2.0 runs
================

Release 2.0 is the layout of ``runs/receive_repair_layout.rst``: the sources of release 1.3
with the repair of fourteen receive-path, crossing and register defects, laid out anew. Its
sign-off is ``make signoff`` run as one command from a clean checkout of 311e80b (``git
clone`` of this repository, an empty ``build/``), in 101.5 minutes: the layout from synthesis
to GDS with its views and their checks (VIEWS PASS, about 20 minutes), then the whole
sign-off command with ``make checks`` beside it. The first 42 minutes of the sign-off command
shared the machine with a CI run of the same commit. Before it, the same steps ran one by one
from a clean checkout of 8107ca2, with ``--record`` on the sign-off command, which wrote
``runs/signoff.csv``. Both builds came out bit for bit as the build of the trials (``make
release_digest``: ``6_final.v`` 4b09b672...cc11, ``final.def`` f31c5256...b0f2). 311e80b
differs from 8107ca2 in the bench (a check of ``STATUS.config_busy`` in ``registers``) and in
documents, no input of the layout.

make signoff as one command
---------------------------

The sign-off command in ``make signoff`` at 311e80b (81 minutes) ends::

  OPEN  goals        3 of 5 items passed, 0 s
          fail bench_rx_throughput_pct: 99.7 (at least 100) [open: ...]
          fail bench_rx_latency_cycles: 14 (at most 11) [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN offload_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the goals passes, and the goals fail only on the two listed misses. The
record check compared its figures with ``runs/signoff.csv`` of the run at 8107ca2, and all 18
agree: setup, hold, power, drop, area and the bench figures are those below. The mutant
check caught 28 of 30 in the ``all`` draw (two set aside) and 19 of 20 in control logic, by
the twelve runs alone: mutant 20 is now caught by ``registers`` (``tb/README.rst``), and 0,
24 and 95 survive. The bench runs took 53.7 s together (``rtl_simulation_s``; the machine ran
CI beside it). ``make checks`` beside it ended ``CHECKS PASS`` with the figures of the
project checks below.

The recipe then printed ``SIGN-OFF PASS``, since it read only the command's exit status, which
is 0 when the open items are rows of ``signoff/pending``. The recipe now takes the verdict
line: ``SIGN-OFF PASS`` only after ``SIGNOFF PASS``, ``SIGN-OFF OPEN (not signed off)`` with
exit 1 after ``SIGNOFF OPEN``, and ``SIGN-OFF FAIL`` where the command fails or prints no
verdict. That was tried with a stand-in command on each kind of verdict, not by another whole
run; on this release it gives ``SIGN-OFF OPEN``.

CI (``.ci/run`` on a clean clone with an empty home) passed on 311e80b in 41.8 minutes,
beside that ``make signoff``, and on 4d6f8ea, after the recipe's change, in 31.2 minutes
alone.

Recorded sign-off run at 8107ca2
--------------------------------

The whole sign-off command (``signoff run signoff/offload_engine.toml --record``, 73 minutes
with ``make checks`` beside it) ends ``SIGNOFF OPEN``: every check passes but the goals, whose
two failing items are the listed misses. Its summary (the goals line shortened)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 68 s
  PASS  size         2 of 2 items passed, 81 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  grid         7 of 7 items passed, 118 s
  PASS  structure    7 of 7 items passed, 119 s
  PASS  crossings    9 of 9 items passed, 399 s
  PASS  equiv        6 of 6 items passed, 564 s
  PASS  lvs          7 of 7 items passed, 878 s
  PASS  bench        18 of 18 items passed, 1383 s
  PASS  electrical   13 of 13 items passed, 1564 s
  PASS  parasitics   3 of 3 items passed, 1571 s
  PASS  slack        42 of 42 items passed, 1580 s
  PASS  corners      11 of 11 items passed, 1582 s
  PASS  coverage     3 of 3 items passed, 1592 s
  PASS  rtl          7 of 7 items passed, 1992 s
  PASS  macros       15 of 15 items passed, 2050 s
  PASS  gatesim      24 of 24 items passed, 2315 s
  PASS  drc          3 of 3 items passed, 2351 s
  PASS  power        6 of 6 items passed, 2444 s
  PASS  routing      5 of 5 items passed, 2447 s
  PASS  mutants      2 of 2 items passed, 2608 s
  PASS  ir           2 of 2 items passed, 2865 s
  PASS  exceptions   3 of 3 items passed, 4319 s
  PASS  constrained  19 of 19 items passed, 4320 s
  PASS  clocks       16 of 16 items passed, 4320 s
  PASS  sdc          23 of 23 items passed, 4321 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        (the two rows of signoff/pending)
          fail bench_rx_throughput_pct: 99.7 (at least 100) [open: ...]
          fail bench_rx_latency_cycles: 14 (at most 11) [open: ...]
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN offload_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +5.7 / +157.4 / +197.7 ps at SS / TT / FF in ``func`` and +1,113.2 ps at SS
in ``shift``, hold +24.4 / +15.7 / +9.5 ps, worst slew 311.1 ps at SS (320) on
``load_slew42232/A``, static drop 1.83% (12.8 mV) on the worst rail, 186.2 mW for the workload
at TT, 19,249 um2 of cells, 106,187 synthesized cells, clock slew 35.0 ps at TT at the
register pins, port skew 18.9 ps on ``core_clk``, coverage 99.0% of lines and 97.7% of
branches, mutants 27 of 30 and 19 of 20 by the twelve runs alone (survivors 0, 20, 24 and 95,
``tb/README.rst``; 28 of 30 at 311e80b), 0 router and 0 deck DRC violations on the 128 of 638 windows that the
command samples, LVS clean, the RTL check with 25,010 of 25,038 registers proved and the rest
matched over 64 random runs, and the bench runs 50.3 s together (``rtl_simulation_s``). The
bench gives ``rx_latency_cycles`` 14, ``rx_throughput_pct`` 99.7 and ``tx_throughput_pct``
100. These are the figures that ``runs/signoff.csv`` recorded at 311e80b; ``make signoff`` on
the later layout ``register_vt`` renewed the file (``runs/receive_timing_rounds.rst``).

Project checks
--------------

``make checks`` ends ``CHECKS PASS``::

  insertion_delay_core_clk_SS_ps 368.9 limit 380 pass (23805 sinks, least 265.0, worst u_rx_buffer.queue[0].row[3].stored[4]$_DFF_P_/CLK)
  skew_unscheduled_core_clk_SS_ps 50.6 limit 60 pass (23784 flops, 318.3 to 368.9)
  insertion_delay_host_clk_SS_ps 345.7 limit 380 pass (896 sinks, least 291.0, worst u_host_tx_stream.in_data[100]$_DFF_P_/CLK)
  skew_unscheduled_host_clk_SS_ps 7.0 limit 60 pass (892 flops, 338.7 to 345.7)
  slvt_share_pct 14.2 limit 28.0 pass (18392 of 129558 cells, LVT 17621, RVT 93545)
  hold_buffer_area_pct 4.03 limit under 7 pass (10098 buffers, 775.1 of 19248.6 um2, taps and fill left out)
  utilization_pct 64.9 limit 60 to 66 pass (cells 19249, taps 127, macros 18619 of 58530 um2)
  scan_chains_passing 16 limit 16 pass
  xprop_unknown_controls 0 limit 0 pass
  CHECKS PASS

Its cell counts are 106,187 standard cells after synthesis, 117,484 after placement and
129,558 after routing, and the shift simulation passes 25,028 flops in the sixteen chains
(1,698 to 1,699 in each chain of core_clk). The core is 280.80 x 208.44 um, an aspect ratio
of 1.347.

The eight offset groups lie 9.2 to 51.3 ps before their domain's median at SS, the latest
pin of a group at 349.4 ps. The context write group was declared 50 ps early and came out
9.2 ps early, and hold buffers drive 107 macro pins, against one in release 1.1; the clock
tree check passes both (README, known weaknesses). ``make equivalence`` on the trial build
of the same layout proved the routed netlist equal to the RTL.

What failed or went unchecked
-----------------------------

The goals check fails on the two missed targets, ``bench_rx_latency_cycles`` (14 against 11)
and ``bench_rx_throughput_pct`` (99.7 against 100), which ``signoff/pending`` lists with their
attempts (``runs/receive_repair_layout.rst``). The bench's runs take 50.3 s together in the sign-off
command's bench check at 8107ca2 and 53.7 s at 311e80b (beside CI), against the 40 s it asks
for. ``id_return`` (about 50 s) runs outside the sign-off list.
