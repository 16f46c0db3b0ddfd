First sign-off run
==================

The whole sign-off command ran once (``signoff run signoff/offload_engine.toml``, 36
minutes) on the routed layout of 3458cec: the RTL of 2a9b1c1 with the unit regions, the
trunked clock tree and the routed ECO. It ended SIGNOFF FAIL with 16 checks passed. Note
that the flow wrote a newer layout into the build folder while the run was at work, so the
last checks to read the layout (clocks, sdc, constrained, exceptions, after about 37 minutes)
may have read that one; their figures below are marked.

Passed: lock, size, placement, grid, design, macros, bench (18 of 18 items), coverage, lvs,
corners, drc, routing, constrained, exceptions, sdc and goals::

  PASS  bench        18 of 18 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 160 s
  PASS  lvs          7 of 7 items passed, 341 s
  PASS  drc          3 of 3 items passed, 938 s
  PASS  routing      5 of 5 items passed, 1094 s

============================= ===================== ===================================
Figure                         Value                 Limit
============================= ===================== ===================================
synthesized cells              99,967                160,000
placed cells                   123,725
utilization                    65.7%                 63% planned
line and branch coverage       98.9%, 97.4%          90%
receive and transmit rate      100.0%, 100.0%        100%
receive latency                11 cycles             11
setup slack, func SS           -36.0 ps (144 ends)   0
hold slack, func FF            -5.4 ps (6 ends)      0
hold slack, shift SS           -180.6 ps (114 ends)  0
mutants caught                 20 of 30              26 of 30
clock slew at TT               144.2 ps (marked)     60 ps
router and deck DRC            0 and 0
============================= ===================== ===================================

Failures and causes
-------------------

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and the final netlist's
``gatesim`` could not read the netlist: the trunk script gave each buffer and its output net
one name (``core_clock_branch_0_0_0``), which a netlist cannot hold. The same clash left 31
clock nets without parasitics (``parasitics``). The nets now take a ``_clock`` suffix.

``electrical`` found ports that meet logic with no buffer: ``host_rst_n`` and ``scan_clk``
(their loads are dont_touch, so the port buffering of placement passes them by). The
placement hook now puts a buffer at each clock port and at ``host_rst_n``.

``slack``: setup misses by 36 ps in func at SS from ``u_rx_reader.next_valid`` to
``u_page_allocator.search_page``. In shift mode, hold misses by up to 181 ps on paths from
ring and host registers into core registers, and output hold by up to 94 ps at 190 of 346
outputs (``scan_out[15]``, the host outputs). Both come from the trees: in shift mode
``scan_clk`` reaches the host tree at about 160 ps and the ring tree at about 100 ps, against
354 ps at the core's registers. The flow now puts delay buffers after the host and ring root
muxes.

``mutants``: 20 of 30 caught in the draw over all modules (the control draw passed). The
survivors get better tests.

``clocks``: slew at registers' clock pins up to 144 ps at TT against 60 ps, at 2,301 pins
(this check may have read the newer layout). The project's own slew check read at most
67.1 ps at SS on that newer layout, so the two disagree and the cause is not yet found.

``record``: the command asks for a run with ``--record`` and its ``runs/signoff.csv``.

What went unchecked
-------------------

Power and IR drop were not judged (netlist error above). No fault is listed for the run.
