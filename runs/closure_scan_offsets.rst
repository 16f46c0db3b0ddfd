Scan pins, macro clock offsets and the routed input margin
===========================================================

These runs took the layout from the fifth sign-off run (227fabf, one electrical miss) to the
layout of the sixth. Each was judged on the routed database with ``signoff run --only
slack,electrical`` (its own ``--out``) and ``make check_clock_tree``, since the flow reaches
GDS in about ten minutes at eight threads.

Scan inputs
-----------

The fifth run failed the slew limit at SS at the far ends of ``scan_in[0]``, ``[1]`` and
``[4]`` (344.8 ps against 320): the scan pins sat together east of the counter RAM, and the
western chains began up to 236 um away. The chains keep their stripes, but each chain's two
pins now go on the south edge below its end flops, or beside the staging banks and counter
RAM where these line the edge, and each scan input drives one buffer at its pin
(``flow/scan_stitch.tcl``). The floorplan check bounds the distance from each scan pin to its
chain's end flop at 155 um (136 um on the new placement) and failed on a copy of the placed
DEF with ``scan_in[0]`` moved to the east end (272 um). With the pins moved, the electrical
check passes at every corner in both modes. Its worst slew is now 303 ps at SS on another net
(``load_slew35777/A``), and the two pending rows are gone.

Macro clocks
------------

Three runs had missed or nearly missed setup at receive-bank write pins behind ``HB1xp67``
hold buffers that drive 11 to 14 fF of pin-channel wire. The hold need comes from the
macros' own hold time of 50 ps on every input pin at every corner: with the bank clocked with
its writers, a write path from a register next to the bank arrives about 30 ps too early at
FF. Clocking the capture edge earlier meets that hold without buffers, and the read paths
gain the same time. Every macro clock pin now hangs on a tap buffer that climbs its leaf's
branch until the pin arrives 50 ps before the median of its domain at SS
(``flow/post_cts.tcl``, groups in ``flow/offsets.tcl``).

.. list-table:: Macro input pins driven by a hold buffer
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - 227fabf (fifth run)
     - first trial with taps
     - release layout
   * - receive banks (``wd_in``, ``addr_in``, ``ce_in``, ``we_in``)
     - 143
     - 10
     - 0
   * - staging banks (``wd_in``, ``addr_in``)
     - 82
     - 0
     - 0
   * - receive crossing (``wdata_in``, ``waddr_in``)
     - 105
     - 7
     - 0
   * - transmit crossing (``wdata_in``, ``waddr_in``, ``raddr_in``)
     - 16
     - 3
     - 0
   * - context register files (``wdata_in``, ``waddr_in``, ``ren_in``)
     - 45
     - 2
     - 26
   * - counter RAM (``wd_in``)
     - 3
     - 0
     - 0
   * - all macro pins
     - 394
     - 22
     - 26

Counted from the final DEFs: a macro input pin whose net is driven by a buffer with the
repair's ``holdN`` name. The context register files' write clock came out only 4.1 ps early
on the release layout (the offset table), so their write-data pins kept 26 hold buffers; hold
there passes at FF with 16.3 ps. Hold buffers in all: 9,414 on 227fabf, 7,422 on the release
layout (``make checks``). A first count, quoted in the commit that brought the taps (46cbcff),
read 287 before and none after: it missed the pins of nets whose connections run over several
lines of the DEF.

Four things did not work and were changed:

- Moving the macro buffer itself up the tree loaded the upper nets with the wire to the macro
  and made the registers below later: core_clk's latest register rose to 398.6 ps, and setup
  at ``host_rx_tready`` read -20.0 ps in sign-off.
- Large taps (``BUFx12f``) on the root delay chain of host_clk made the host tree 12 ps later.
  The taps are now the smallest tree buffer, and never stand on a net that clocks registers.
- 50 ps early, the context read clock left the read address from the merge arbitration 81 ps
  short at global route. That clock stays with the registers.
- Sizing up the leaf buffers of late registers on estimated wires found only four leaves and
  made the routed tree worse (388.8 ps), so it was taken out.

A run without any offset on the same placement (``scan_pins_no_offsets``) gave core_clk
387.2 ps and 73.3 ps of skew, against 384.7 and 72.0 ps with the taps, so the taps were not
what made those trees late: the latest registers were one gated branch
(``u_rx_buffer.queue[1].row[7]``, 34 registers at 385 to 387 ps) that this placement's tree
happened to build late, with the next ones at 378.7 ps. The parser fix changed the netlist, and
its layout passed the clock check (below).

Parser-fix layout and the port reference
----------------------------------------

The RTL change for the failing bench run ``header_burst`` (91e9796) gave a new netlist of
103,935 cells. Its layout passed the clock tree check (core_clk 376.2 ps, skew 57.4 ps,
port registers 38.6 ps; host_clk 362.7, 4.2 and 3.6 ps) and the electrical check, but sign-off
read setup -49.1 ps at SS from ``host_rx_tready`` into the host stream registers (140
endpoints), where the router's timer read +0.5 ps.

Port budgets count from the clock arrival of a reference register near the mean of its
clock. The constraints choose that register when they are read, before the timer has any
wire, and in the routed repair their choice for host_clk sat at 297.8 ps against sign-off's
367.5 ps. The repair therefore saw the host inputs about 54 ps better than sign-off did, and
the same choice made before routing had padded ``host_rx_tready`` with three hold cells
(120 ps at SS). The routed repair now works to every input budget 55 ps later
(``ECO_PORT_MARGIN``), which left one endpoint at -0.6 ps in sign-off
(``host_rx_tready`` to ``host_rx_tdata[98]``, ``--only slack,electrical``), since the hold
cells stay. A margin of 70 ps left the same endpoint at -0.6 ps. A repair that instead read
the extracted wires through a SPEF and counted every port budget from the register nearest
the mean (host_clk reference at 365.9 ps) read -47.2 ps in sign-off at 140 endpoints, as
without any margin, so it was set aside. The miss stands in ``signoff/pending``. Taking the
three hold cells off ``host_rx_tready`` in the routed ECO, where the hold slack of its paths at
FF is 42 ps or more, is the next fix to try.

A trial that also kept the crossings' read clocks with the registers rebuilt a different tree
and missed setup by 39 ps at the merge (router), so it was set aside.
