Release 1.1 runs
================

The release layout was built in a clean checkout (``git clone`` of this repository, an empty
``build/``) with ``make final views`` at 5b20ebf, and brought to f6c0cfc by ``git pull``: the
stage keys reran the flow from the floorplan, since the outline comment changed, through the
ECO that puts the fillers back, and the views with their checks (VIEWS PASS). The flow is that
of f6c0cfc, and the later commits change records, documents and the testbench's extra runs
only. ``make signoff`` was not called as one command; its parts ran on that build.
``make checks`` ran there (CHECKS PASS), then the sign-off command with
``--only bench,size,placement,routing,slack,power,exceptions,constrained,goals --record``
(which wrote ``runs/signoff.csv``, committed in e8ab2c6), then once whole with ``--release``
on e8ab2c6, in 40 minutes. Its summary::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  structure    7 of 7 items passed, 84 s
  PASS  design       14 of 14 items passed, 105 s
  PASS  bench        18 of 18 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 251 s
  PASS  parasitics   3 of 3 items passed, 425 s
  PASS  electrical   13 of 13 items passed, 427 s
  PASS  slack        42 of 42 items passed, 438 s
  PASS  corners      11 of 11 items passed, 441 s
  PASS  crossings    9 of 9 items passed, 514 s
  PASS  lvs          7 of 7 items passed, 531 s
  PASS  macros       15 of 15 items passed, 621 s
  PASS  gatesim      24 of 24 items passed, 782 s
  PASS  power        6 of 6 items passed, 904 s
  PASS  rtl          7 of 7 items passed, 933 s
  PASS  drc          3 of 3 items passed, 1048 s
  PASS  mutants      2 of 2 items passed, 1147 s
  PASS  routing      5 of 5 items passed, 1189 s
  PASS  ir           2 of 2 items passed, 1211 s
  PASS  exceptions   3 of 3 items passed, 2182 s
  PASS  clocks       16 of 16 items passed, 2182 s
  PASS  constrained  19 of 19 items passed, 2182 s
  PASS  sdc          23 of 23 items passed, 2183 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS offload_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, and ``signoff/pending`` is empty: the block is signed off in both modes at
SS, TT and FF. Figures of the release run: setup +10.7 / +156.4 / +197.5 ps and hold +27.9 /
+16.2 / +9.9 ps at SS / TT / FF in func; shift setup +1,005.6 ps; worst slew 319.5 ps at SS
against 320 (``load_slew49827/A``), capacitance 14.1 fF against 23.0; static drop 1.88% on
VDD and 1.83% on VSS (13.1 mV); clock slew 27.6 ps at TT; port-register skew 16.3 ps
(core_clk) and 5.3 ps (host_clk) at SS; DRC clean on 258 rules and LVS clean; the routed
netlist proved equal to the synthesized one, and to the RTL for every output and for 24,606
of 24,622 registers' next states; coverage 98.9% of lines and 97.7% of branches; mutants 27 of 30 in
the ``all`` draw (one proved equivalent, two set aside) and 15 of 20 in control logic;
gate-level runs of the twelve bench runs on both netlists; power 184.8 mW on the workload at
TT. Power, drop and the paths at macro pins rest on the macros' typical-only views, so they
are estimates.

Two of the passes are not complete. The deck ran on 128 of the die's 638 windows (the
command's note; another ``--seed`` draws other windows). The comparison with the RTL rests
for 16 registers (``u_page_allocator.entry_budget[1]`` and 15 more) on 64 random runs of
20,000 cycles, not on a proof; the project's own equivalence check (``make equivalence``,
in CI) proves the routed netlist equal to the RTL. The worst slew is 0.5 ps under its limit
at SS, the narrowest margin of the run. The mutant
check of a release run counts the design's own twelve runs alone, so the control mutant that
``header_flood`` catches (``tb/README.rst``) survives here.

Project checks
--------------

``make checks`` on the same layout ended with CHECKS PASS::

  insertion_delay_core_clk_SS_ps 372.5 limit 380 pass
  skew_unscheduled_core_clk_SS_ps 47.3 limit 60 pass (23393 flops, 325.2 to 372.5)
  skew_port_registers_core_clk_SS_ps 28.7 limit 60 pass
  insertion_delay_host_clk_SS_ps 359.5 limit 380 pass
  insertion_delay_core_clk_FF_ps 243.0 limit 380 pass
  slvt_share_pct 12.1 limit 28.0 pass (15155 of 125160 cells)
  hold_buffer_area_pct 3.50 limit under 7 pass (8710 buffers, 654.4 of 18718.5 um2)
  utilization_pct 64.0 limit 60 to 66 pass (cells 18718, taps 127, macros 18619 of 58530 um2)
  aspect_ratio 1.347 limit 1.3 to 1.5 pass (core 280.80 x 208.44 um)
  scan_chains_passing 16 limit 16 pass
  scan_flops_in_chains 24612 limit 24612 pass
  xprop_unknown_controls 0 limit 0 pass

Cells: 103,916 after synthesis, 114,084 after placement and 125,160 after routing, with
4,347 taps and 114,733 fill and decap cells. The offset table gives eight groups at -51.7 to
-80.0 ps against the declared -50 ps, at most 316.9 ps of insertion at SS, hold at FF 23.0 ps
or more. One macro pin is driven by a hold buffer (a receive crossing write-data pin, counted
from the final DEF), against 26 in release 1.0.

Worst paths by class
--------------------

From ``make path_classes`` (part of ``make checks``), setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - Setup SS
     - Hold FF
     - Worst setup path at SS
   * - read mux (receive banks)
     - 286.1
     - 144.2
     - ``bank[3]`` ``rd_out[29]`` to ``rx_reader.mux_data[157]``
   * - match search
     - 44.0
     - 11.9
     - ``frame_match.last_valid[1]`` to ``entry[1].inflight[3]``
   * - merge loop
     - 30.0
     - 12.2
     - context ``rdata_out[57]`` to ``write_context[70]``
   * - staging read
     - 213.8
     - 185.8
     - staging ``bank[3]`` to ``tx_fragmenter0.word_data[1][17]``
   * - receive crossing, write / read
     - 273.0 / 386.3
     - 24.1 / 152.1
     -
   * - transmit crossing, write / read
     - 306.2 / 352.6
     - 36.6 / 159.8
     -
   * - host inputs, rx / tx
     - 79.5 / 56.6
     - 25.3 / 18.3
     - ``host_rx_tready`` to ``host_rx_tuser[5]``
   * - USB4 port 0 inputs
     - 134.1
     - 28.9
     - ``usb0_rx_data[21]`` to ``rx_parser0.beat_data[21]``

The worst setup path of the whole design at SS is ``u_rx_buffer.head_select[2]`` to
``u_rx_reader.pages[0][56]`` (+10.7 ps, sign-off), in none of these classes.
