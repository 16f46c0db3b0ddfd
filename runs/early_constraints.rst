Early constraint checks on the first placed layout
==================================================

We ran sign-off's early check (``signoff run ... --early`` on the placed DEF) against
``constraints/func.sdc`` and ``constraints/shift.sdc`` before the units were wired into the
top. The placed design was a development netlist of the top with the 19 memory macros and
the wrappers, built only to exercise the flow, so these runs judged the constraints and the
taps, not the design.

First run
---------

The first version gave every input a driver and every output a load, false-pathed the scan
outputs in ``func``, and false-pathed the functional ports in ``shift``::

  FAIL  exceptions   7 of 27 exceptions match no path in any mode: set_false_path at constraints/func.sdc:66, set_false_path at constraints/shift.sdc:43 ...
  FAIL  sdc          driver/func: core_clk, core_rst_n, host_clk and 4 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
  FAIL  constrained  input_delay/shift: 328 inputs have no set_input_delay

The scan outputs are tied low until the chains are stitched, so a false path to them matches
nothing. In ``shift`` the scan enable holds every flop on its scan input, so the functional
inputs reach no timed pin and their false paths match nothing either, while the check still
wants a delay on each port.

Fix
---

A second run, with drivers and loads only on the ports that the limits name, failed ``sdc``
on the other side (``no set_driving_cell for both edges, min and max``), so every port needs
a driver in the SDC and an entry in the configuration that gives it.

The false path to ``scan_out`` went, to return with the chains. In ``shift`` the functional
ports now carry the scan budget (2.0 ns against ``scan_clk``), since the tester holds them
still and ignores them while shifting. Every input keeps the locked driver and every output
the 5 fF load in both modes, and sign-off's configuration has to name a driver for the clock,
reset and test inputs and a budget for the functional ports in ``shift``, because the locked
limits cover only the interface ports in their own modes.

========================= ============= ===========
Check                      First run     After fix
========================= ============= ===========
sdc                        20 of 23      23 of 23
constrained                17 of 19      19 of 19
exceptions                 2 of 3        3 of 3
placement (taps)           2 of 2        2 of 2
========================= ============= ===========

The early check took about three minutes on 63,000 placed cells. What it leaves out (slack,
clock latencies, reference pins) waits for the routed run.
