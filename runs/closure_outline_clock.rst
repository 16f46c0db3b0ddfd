Taller outline and the routed clock ECO
=======================================

The release layout of 1.0 left two misses: setup at SS of -0.6 ps from ``host_rx_tready``
(sign-off) and a routed utilization of 66.5% against the 60 to 66% tolerance (``make
checks``). These runs took the outline to the locked die-area goal and then closed the clock
tree limit that the larger outline broke. Each layout went through the whole flow (about ten
minutes at eight threads from synthesis), ``make check_clock_tree``, and, where the tree
passed or nearly passed, ``signoff run --only slack,electrical`` with its own ``--out``. All
trials are on 9d63468 with the changes named.

Outline
-------

The parser fix for ``header_burst`` had added about 1,000 flops after the first outline was
set. The core is now 28 rows taller (280.80 x 208.44 um, die 282.96 x 210.60 um = 59,591 um2,
under the 59,700 um2 of the die-area goal), and the merge region's top edge follows the
context register files, which sit under the receive row. The extra height goes to the band
between the receive and staging rows.

On that layout (``outline_taller``) the router's last setup slack was +5.9 ps and sign-off read
setup +9.3 ps at SS and hold +9.9 ps at FF, with the electrical check passing. The old miss
at ``host_rx_tready`` is gone: the worst host input path at SS is now ``host_tx_tdata[48]``
at +55.5 ps. Utilization is 64.0% (``make check_outline``). The clock check failed by 1 ps::

    insertion_delay_core_clk_SS_ps 381.0 limit 380 FAIL (23414 sinks, least 216.6,
      worst u_rx_buffer.queue[0].row[6].stored[47]$_DFF_P_/CLK)
    skew_unscheduled_core_clk_SS_ps 55.8 limit 60 pass (23393 flops, 325.2 to 381.0)

Late gated rows
---------------

The latest 61 registers (376.6 to 381.0 ps) were all in two receive queue rows, each a clock
gate with 128 registers. The clock path of the latest one, read on the routed database with extracted
wires:

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - Cell output
     - Cell
     - Arrival (ps)
     - Place (um)
   * - core_clock_trunk_2
     - BUFx12f
     - 146.0
     - (118, 103)
   * - clkbuf_leaf_2_core_clock_trunk_2_clock
     - BUFx12f
     - 223.9
     - (144, 124)
   * - queue[0].row[6] gate (GCLK)
     - ICGx3
     - 246.2
     - (148, 124)
   * - clkbuf_0_u_rx_buffer__04827_
     - BUFx8
     - 280.3
     - (149, 123)
   * - clkbuf_2_1__f_u_rx_buffer__04827_
     - BUFx8
     - 332.2
     - (186, 95)
   * - clkbuf_leaf_8_u_rx_buffer__04827_
     - BUFx4f
     - 386.2
     - (264, 120)

The gate stands at the middle of its registers, but these lie up to 160 um apart, most
likely because the placer pulls each bit of a row toward the logic that writes and reads it. The gate's own subtree of small
buffers then takes 140 ps over long wires. The tree builder reads the gate as one sink and
cannot see that from its estimate: at the end of the tree step the estimated median was
371.2 ps against 357.5 ps once routed, while the gated rows read the same in both, so they
looked only 17 ps late where they came out 30 ps late.

Five changes at the tree step did not close it:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Trial
     - Router setup (ps)
     - core_clk latest / skew (ps)
     - Result
   * - ``outline_taller`` (outline only)
     - +5.9
     - 381.0 / 55.8
     - insertion 1 ps over
   * - gates more than 15 ps late hung on taps up the tree, port references read again
       before the repair
     - +11.5
     - 381.1 / 60.0
     - two gates tapped; the tail moved to ``u_page_allocator.tag``
   * - as above, with BUFx16f among the tree cells
     - +2.6
     - 405.1 / 72.1
     - tree deeper at the gated rows
   * - each clock gate moved to the middle of its registers (192 gates, 31 um on average)
     - +1.9
     - 390.5 / 75.3
     - the row gates were there already
   * - gate copies allowed to the tree builder
     - not run to the end
     - not run to the end
     - no copy was made and the tree equalled ``outline_taller``, so the run was stopped
   * - port references read again before the repair after the tree
     - -7.4
     - 386.3 / 60.6
     - set aside

Routed clock ECO
----------------

The fix is made where the wires are known. The routed ECO (``flow/eco.tcl``), after the
functional repair, reads every register clock arrival of core_clk and host_clk on extracted
wires and sizes up each buffer on the way to a register later than 378 ps (the router's
reading, about 7 ps over the clock check's) to ``BUFx12f``. The change is placed, routed and
timed again as a trial that stays only if the latest arrival falls with no router violation
and with setup and hold no worse than before or at least zero. The shift-mode hold round
follows as before.

.. code-block:: text

   clock ECO round 1: 30 buffers, latest register 388.1 -> 379.7 ps, setup 5.92 -> 4.34,
     hold 10.23 -> 7.01, router violations 0: kept
   clock ECO round 2: latest register 379.7 ps, nothing to size up

.. list-table:: ``outline_taller`` before and after the clock ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - core_clk insertion, SS (clock check)
     - 381.0 ps (FAIL)
     - 372.5 ps
   * - core_clk unscheduled skew, SS
     - 55.8 ps
     - 47.3 ps
   * - core_clk insertion, FF
     - 244.8 ps
     - 243.0 ps
   * - Setup, func SS (sign-off)
     - +9.3 ps
     - +10.7 ps (``u_rx_buffer.head_select[2]`` to ``u_rx_reader.pages[0][56]``)
   * - Hold, FF (sign-off)
     - +9.9 ps
     - +9.9 ps
   * - Router setup / hold after the ECO
     - +5.9 / +10.2 ps
     - +4.3 / +7.0 ps (functional; the shift round ends at +10.2 ps)
   * - Electrical (sign-off)
     - pass
     - pass
   * - Routed utilization
     - 64.0%
     - 64.0%

Sign-off's ``--only slack,electrical`` on this layout failed only on the stale pending row of
the old setup miss, which is removed with the utilization row.

Fillers
-------

The router's edit session of the clock ECO takes every filler out when it opens (``The
fillers are out. filler_placement puts them back once the design is routed.`` in the ECO log),
and nothing placed them again: the final DEF of 5b20ebf held no filler or decap cell, against
94,366 in release 1.0 (``make checks``, cell counts). Neither the clock check nor sign-off's
slack and electrical checks look at fillers, so this was found by reading the cell counts of
that layout. The ECO now runs filler placement after the clock rounds (f6c0cfc): 114,738
fillers, router DRC 0, the same clock figures (core_clk 372.5 ps, skew 47.3 ps) and the same
router slacks (+4.3 ps setup, +7.0 ps hold in the functional mode, +10.2 ps hold after the
shift round). The release layout is built by the
flow of f6c0cfc from a clean checkout (``runs/release_1_1.rst``).

Not done here: the gated rows stay widely spread, so the next netlist or placement change can
make other rows late again; the clock ECO then sizes their buffers, but a row whose buffers are
all ``BUFx12f`` already is left as it is (round 2 above found none to size).
