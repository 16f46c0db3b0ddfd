Release 1.0 runs
================

The release layout was built in a clean checkout of c36b17e (``git clone`` of this
repository, an empty ``build/``) with ``make final views``: the flow from synthesis to GDS
in about ten minutes at eight threads, then the views with their checks. Its flow is that of
8b8f27d, and the layout is the same as the one judged in ``runs/closure_scan_offsets.rst``
(the router's last setup slack +0.541 ps and sign-off's -0.576 ps at the same endpoint, in
both builds). The views check first failed there: the host_clk minimum clock tree path in the
Liberty models was 9.2 ps (SS) and 6.3 ps (FF) later than the layout's earliest host_clk pin,
a register file's early clock. ``make views`` now moves each model's clock tree paths to the
layout's figures (c36b17e), and the views check passed on the rerun.

``make signoff`` was not called as one command. Its parts ran on that build: the views as
above, ``make checks``, and the sign-off command, first with ``--only
bench,size,placement,routing,slack,power,exceptions,constrained,goals --record`` (which
wrote ``runs/signoff.csv``, since a release run compares its figures with the record and may
not write it), then once whole with ``--release`` on 9b1e0c4, which holds that record. The
release run's summary follows.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 41 s
  PASS  bench        18 of 18 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 204 s
  PASS  electrical   13 of 13 items passed, 417 s
  FAIL  slack        41 of 42 items passed, 431 s
        fail setup/func/SS: -0.000576 ns (at least 0), host_rx_tready to
        u_host_rx_stream.host_rx_tdata[98]$_DFFE_PP_/D; 1 of 51588 endpoints miss [open: ...]
  PASS  lvs          7 of 7 items passed, 551 s
  PASS  gatesim      24 of 24 items passed, 769 s
  PASS  drc          3 of 3 items passed, 1043 s
  PASS  mutants      2 of 2 items passed, 1139 s
  PASS  ir           2 of 2 items passed, 1197 s
  PASS  clocks       16 of 16 items passed, 2096 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL offload_engine (not signed off): 28 passed; failed: slack; not applicable:
  frozen, antenna, rebuilt, levels, faults

Under ``--release`` an open item fails, so the one setup miss in ``signoff/pending`` ends the
run as SIGNOFF FAIL, and the block is not signed off. Every other check passed: timing in
shift mode and at TT and FF in func (setup +110.2 and +167.9 ps, hold +21.6, +14.7 and +7.9 ps
at SS, TT and FF), slew and capacitance, static drop 1.81% on VDD and 1.82% on VSS, clock slew
28.8 ps at TT and port-register skew within its bars, DRC (258 rules) and LVS clean, coverage
98.9% of lines and 97.7% of branches, 27 of 30 mutants caught (one more proved equivalent) and
15 of 20 in control, gate-level runs of all twelve bench runs on both netlists, power 185.4 mW
on the workload at TT. Power, drop and the paths at macro pins rest on the macros'
typical-only views, so they are estimates. The run took 35 minutes.

Project checks
--------------

``make checks`` on the same layout ended with ``CHECKS FAIL: check_outline``, every other
check passing::

  insertion_delay_core_clk_SS_ps 376.2 limit 380 pass
  skew_unscheduled_core_clk_SS_ps 57.4 limit 60 pass (23393 flops, 318.7 to 376.2)
  skew_port_registers_core_clk_SS_ps 38.6 limit 60 pass
  insertion_delay_host_clk_SS_ps 362.7 limit 380 pass
  offset_unlisted_core_clk_SS 0 limit 0 pass (median of unscheduled flops 346.7 ps)
  slvt_share_pct 12.9 limit 28.0 pass
  hold_buffer_area_pct 2.78 limit under 7 pass (7422 buffers, 520.9 of 18751.2 um2)
  cell_count 103916 after synthesis, 116857 after placement, 126290 after routing
  utilization_pct 66.5 limit 60 to 66 FAIL (cells 18751, taps 121, macros 18619 of 56407 um2)
  aspect_ratio 1.398 limit 1.3 to 1.5 pass
  scan_chains_passing 16 limit 16 pass
  scan_flops_in_chains 24612 limit 24612 pass
  xprop_unknown_controls 0 limit 0 pass

The offset table (eight groups) gives measured offsets of -36.9 to -65.3 ps against the
declared -50 ps, but for the context register files' write clock, which came out 4.1 ps
early: its tap climbed three levels in the flow's estimate, and the routed tree puts it back
near the median. Hold at FF passes in every group (16.3 ps at worst, at the context
register files). The highest insertion delay of a group is 338.2 ps.

Worst paths by class
--------------------

From ``make path_classes`` (part of ``make checks``), setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Class
     - Setup SS
     - Hold FF
     - Worst setup path at SS
   * - read mux (receive banks)
     - 266.7
     - 162.7
     - ``bank[2]`` ``rd_out[12]`` to ``rx_reader.mux_data[140]``
   * - match search
     - 14.6
     - 10.3
     - ``frame_match.discard_q[3]`` to ``spare_valid[0]``
   * - merge loop
     - 11.3
     - 11.1
     - context ``rdata_out[57]`` to ``write_context[69]``
   * - staging read
     - 222.9
     - 187.3
     - staging ``bank[0]`` to ``tx_fragmenter0.word_data``
   * - receive crossing, write / read
     - 287.4 / 342.8
     - 21.3 / 150.7
     -
   * - transmit crossing, write / read
     - 274.6 / 372.8
     - 36.9 / 167.9
     -
   * - host inputs, rx / tx
     - 3.4 / 45.8
     - 43.7 / 17.2
     - ``host_rx_tready`` to ``host_rx_tdata[98]``
   * - USB4 inputs, worst port
     - 89.5
     - 23.5
     - ``usb0_tx_credit_ring[2]`` to ``tx_fragmenter0``
   * - USB4 outputs, worst port
     - 192.4
     - 52.6
     -
   * - ring in / out
     - 1931.0 / 2600.5
     - 71.6 / 63.6
     -
   * - whole design
     - 3.4
     - 8.6
     -

The project's timer reads ``host_rx_tready`` at +3.4 ps where sign-off reads -0.6 ps. The
margin behind the sign-off figure is therefore in the match search (14.6 ps) and the merge
loop (11.3 ps), and the read paths from the macros keep 160 ps and more.
