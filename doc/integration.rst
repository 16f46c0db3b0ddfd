Offload engine integration notes
================================

The offload engine is delivered as one hard block, ``offload_engine``, on ASAP7. It is a
rectangle of 282.96 x 203.04 um with 19 SRAM macros inside, four clock inputs, two timing
modes (``func`` and ``shift``) and signal pins on its west, east and south edges. The
parent sees it through its LEF abstract, its Liberty models at the slow and fast corners and
its constraints. What the block does at its ports is specified in the interface document
(Offload engine interface), and the design behind it in the specification (Offload engine
specification).

The block is not signed off yet. Unless another run is named, every figure below comes from
the routed layout of commit 227fabf, the database of the fifth whole sign-off run (record
"Fifth whole sign-off run"), and from ``make checks`` on that layout. The figures of the
signed-off database will replace them. Timing figures on paths that start or end at a macro
rest on the macros' typical-only views with a 10% derate, so they are estimates. The same
holds for the power and static drop figures, which count each macro at a fixed power.


Outline and pins
----------------

The die is 282.96 x 203.04 um (57,452 um2), with the core 1.08 um inside it on every side.
Positions below are given in orientation N, from the south-west corner of the die. Inside, signals route on M2 to M7, the supply grid reaches M8, and the
abstract obstructs M1 to M8 over the whole outline, so the parent can route over the block on
M9 only.

Every signal pin is a rectangle at the die edge, 0.084 um deep and 0.024 um wide, on M4 at
the west and east edges and on M5 at the south edge. Pins of one group stand at a pitch of
0.096 um (two M4 or M5 tracks). Each USB4 and host group runs in name order from south to
north, ``usb0_rx_credit`` first, then ``usb0_rx_data[0]`` to ``usb0_rx_data[63]``,
``usb0_rx_last`` and ``usb0_rx_valid``, for example. The south pins keep no particular order
within their span, so the abstract gives their places.

.. list-table:: Signal pins of the layout of 227fabf (positions in um from the die's south-west corner)
   :header-rows: 1
   :widths: 10 32 8 8 20 22

   * - Edge
     - Group
     - Pins
     - Layer
     - Span along the edge
     - Clock
   * - west
     - ``usb1_rx_*``
     - 67
     - M4
     - y 112.04 to 118.38
     - ``core_clk``
   * - west
     - ``usb0_rx_*``
     - 67
     - M4
     - y 105.61 to 111.95
     - ``core_clk``
   * - west
     - ``usb1_tx_*``
     - 75
     - M4
     - y 76.52 to 83.63
     - ``core_clk``
   * - west
     - ``usb0_tx_*``
     - 75
     - M4
     - y 5.58 to 12.68
     - ``core_clk``
   * - east
     - ``host_rx_*``
     - 155
     - M4
     - y 47.05 to 61.84
     - ``host_clk``
   * - east
     - ``host_tx_*``
     - 155
     - M4
     - y 4.04 to 18.83
     - ``host_clk``
   * - south
     - ``ring_in_*``, ``ring_out_*``
     - 66
     - M5
     - x 198.16 to 204.40
     - ``ring_clk``
   * - south
     - ``scan_out[15:0]``
     - 16
     - M5
     - x 204.49 to 205.93
     - ``scan_clk`` in ``shift``
   * - south
     - clocks, resets, ``scan_en``, ``test_mode``
     - 9
     - M5
     - x 208.14 to 209.87
     -
   * - south
     - ``scan_in[15:0]``
     - 16
     - M5
     - x 277.07 to 278.89
     - ``scan_clk`` in ``shift``

That is 701 signal pins and the two supply pins. The clock ports lie side by side at x 209.29
(``ring_clk``), 209.39 (``core_clk``), 209.48 (``host_clk``) and 209.58 um (``scan_clk``).
Each clock port drives one buffer beside its pin, which feeds the root mux of its domain
(all three muxes for ``scan_clk``).


Power
-----

``VDD`` and ``VSS`` are pins on M8, made of horizontal straps 1.6 um wide that run the full
width of the die and reach both its west and east edges. The straps repeat every 21.6 um.

.. list-table:: Supply pins (M8, x 0 to 282.96 um)
   :header-rows: 1
   :widths: 12 12 76

   * - Net
     - Straps
     - Lower edges (um)
   * - ``VSS``
     - 10
     - y = 4.28 + 21.6 k, k = 0 to 9 (4.28 to 198.68)
   * - ``VDD``
     - 9
     - y = 6.88 + 21.6 k, k = 0 to 8 (6.88 to 179.68)

The parent connects each strap, either by vertical M9 straps with M8 to M9 vias over the
block or by its own M8 at the west and east edges. The block has no M9. Inside, the grid runs
as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Layer
     - Width and pitch (um)
     - Role
   * - M1, M2
     - 0.018, on the rows
     - cell rails
   * - M5
     - 0.12, pitch 5.4
     - vertical, over rows and macros, onto the macros' M4 supply pins
   * - M6
     - 0.288, pitch 5.4
     - horizontal
   * - M7
     - 0.544, pitch 21.6
     - vertical, onto the M8 straps
   * - M5 to M7 over each register file
     - pitch 1.08, 2.7 and 4.32
     - a mesh of its own from the register file's M4 pins to the M8 straps
   * - M8
     - 1.6, pitch 21.6
     - the supply pins above

We placed the M6 to M7 and M7 to M8 vias at a cut pitch of 0.078 um, because the grid
generator's default via arrays on these layers break the DRC deck's 45 nm spacing between cuts. A parent
grid on M8 and M9 will meet the same rule.

The block's static drop, fed at its M8 pins with the sign-off workload's power at the typical
corner (182.6 mW, estimate) and 3 mW for each 256x128 macro and 1.5 mW for each smaller one,
is 1.62% on ``VDD`` and 2.07% on ``VSS`` against its own limit of 3% per rail (sign-off
``ir``, fifth whole run). The parent's drop adds to these, so the parent's grid must deliver
the supply to the M8 pins within what the chip's budget leaves after the block's share.


Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 781.25 ps (1.28 GHz)
     - USB4 ports and every unit between them and the host crossings
   * - ``host_clk``
     - 769.2 ps (1.3 GHz)
     - host streams, asynchronous to the others
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - register ring, asynchronous
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - every flop in ``shift``

Each domain's root is a mux at the south edge that passes the functional clock in ``func``
and ``scan_clk`` when ``test_mode`` is 1. A buffered trunk on M6 and M7 carries ``core_clk``
and ``host_clk`` to the middle of their registers, with a balanced tree below. The host and
ring roots carry a chain of delay buffers after their muxes (12 and 19 stages), so that in
``shift`` their trees launch at about the time the core tree does.

The transport layer and the host DMA balance their clocks to the block's insertion delay,
which the specification caps at 380 ps at every flop and macro clock pin of ``core_clk`` and
``host_clk`` at the slow corner. The port budgets below count from the mean clock arrival at
the block's registers, so the parent's clock must reach its own port registers at about that
time.

Signed-off insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

**To be filled from the signed-off database.** Every figure is the late arrival in ps from the
clock pin of the block, under the constraints' port driver and 5% late derate, on the routed
layout with its extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 20 20 12 12

   * - Clock
     - Corner
     - Most at any flop or macro pin
     - Unscheduled flops, least to most
     - Port registers, least to most
     - Median of unscheduled flops
     - Run
   * - ``core_clk``
     - SS
     -
     -
     -
     -
     -
   * - ``core_clk``
     - FF
     -
     -
     -
     -
     -
   * - ``host_clk``
     - SS
     -
     -
     -
     -
     -
   * - ``host_clk``
     - FF
     -
     -
     -
     -
     -
   * - ``ring_clk``
     - SS
     -
     -
     -
     -
     -
   * - ``ring_clk``
     - FF
     -
     -
     -
     -
     -

Current figures
~~~~~~~~~~~~~~~

These are the figures of the layout of 227fabf, to be replaced by the table above. The slow
corner comes from ``make checks`` (the clock tree check). That check reads the slow corner
only, so the fast corner comes from the same check's script run once by hand at the fast
corner on the same database, outside ``make checks``. Neither reads ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 20 20 12 12

   * - Clock
     - Corner
     - Most at any flop or macro pin
     - Unscheduled flops, least to most
     - Port registers, least to most
     - Median of unscheduled flops
     - Run
   * - ``core_clk``
     - SS
     - 378.1
     - 323.4 to 378.1
     - 324.2 to 359.6 (284)
     - 341.2
     - ``make checks``
   * - ``core_clk``
     - FF
     - 245.0 (a context register file's read clock)
     - 200.5 to 235.7
     - 206.4 to 229.5 (284)
     - 216.4
     - by hand
   * - ``host_clk``
     - SS
     - 368.4
     - 351.5 to 368.4
     - 351.6 to 363.4 (461)
     - 357.4
     - ``make checks``
   * - ``host_clk``
     - FF
     - 224.8 (a transmit crossing register file's write clock)
     - 213.3 to 224.5
     - 214.1 to 222.5 (461)
     - 217.8
     - by hand

The skew among unscheduled flops is 54.7 ps on ``core_clk`` and 16.9 ps on ``host_clk`` at
the slow corner, and among port registers 35.4 and 11.8 ps, against 60 ps. No clock offset is
scheduled, so no register is clocked early or late on purpose.

Read from the clock pin without the port driver, the same layout gives ``ring_clk`` 386 to
390 ps at SS and 237 to 241 ps at FF (a reading by hand). The ring's budget of 2.0 ns leaves
room for a coarser balance there.

Note that the Liberty models of 227fabf's views give far less (section Open items).


Port budgets
------------

Each budget is the external input or output delay against the mean clock arrival at the
block's registers, with a minimum of 0 for hold. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load. The time left inside is the period
less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Budget, in and out (ps)
     - Left inside (ps)
     - Mode
   * - ``usb0_*``, ``usb1_*``
     - ``core_clk``
     - 310
     - 448
     - ``func``
   * - ``host_rx_*``, ``host_tx_*``
     - ``host_clk``
     - 385
     - 361
     - ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2,000
     - 2,850
     - ``func``
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2,000
     - 7,850
     - ``shift``
   * - every functional port
     - ``scan_clk``
     - 2,000
     - 7,850
     - ``shift``, held still by the tester

For example, a USB4 input launched by a transport-layer register whose clock arrives with the
block's register clock may take up to 310 ps from that edge to the pin, and must not change
before the edge. The uncertainty is 23 ps for setup on ``core_clk`` and ``host_clk``, 150 ps
on ``ring_clk`` and ``scan_clk``, and 8 ps for hold.

In ``func`` the scan data ports carry nothing, but each is timed on its chain's clock with a
token budget of 100 ps, so that every port is constrained. The resets are asynchronous inputs,
each bounded to one period of its own domain from the pin to its synchronizer, with no hold
check. ``test_mode`` and ``scan_en`` are static in both modes.

At the slow corner the fifth whole sign-off run found setup slack of +9.5 ps and hold slack
of +27.2 ps (+9.5 ps at FF) over the whole block, port paths included (estimates, since some
paths end at macros).


Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``host_rst_n``, ``ring_rst_n``),
asserted asynchronously and released through a two-stage synchronizer. The resets may overlap
and may be released in any order. A reset of one domain alone leaves the others consistent,
and every interface resumes at a frame boundary (specification, section Resets, which gives
the effect of each reset on the other domains).

A reset must stay asserted for four periods of the slowest clock that acts on it, and those
clocks must run meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Clocks that act on it
     - Minimum assertion
   * - ``core_rst_n``
     - ``host_clk``, ``ring_clk``
     - 26 ``core_clk`` cycles (20.3 ns)
   * - ``host_rst_n``
     - ``core_clk``
     - 5 ``host_clk`` cycles (3.85 ns)
   * - ``ring_rst_n``
     - ``core_clk``
     - 1 ``ring_clk`` cycle (5 ns)

Counting edges E1, E2, E3 of the domain's clock from the release (E1 being the first edge that
meets recovery), the domain's logic leaves reset at E3, and each interface takes its first
transfer as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Interface
     - First transfer
   * - core
     - ``usbN_rx_*``
     - the first ``usbN_rx_credit`` pulse comes after the context clear, no later than E3
       plus 32 cycles, and a packet may start in the cycle after it. Beats before the first
       pulse are dropped.
   * - core
     - ``usbN_tx_credit_*``
     - a credit sampled at E3 or later counts, earlier ones can be lost
   * - core
     - ``host_tx_*``
     - ``tready`` rises at most four ``host_clk`` edges after the core's E2
   * - host
     - ``host_tx_*``
     - ``tready`` is set at E3, so the first beat is taken at E4
   * - host
     - ``host_rx_*``
     - ``tready`` is sampled from E3, and the first frame is whole
   * - ring
     - ``ring_in_*``
     - a command beat sampled at E3, after an idle beat at E2, is taken

``core_rst_n`` is the core-domain reset of the chip, so it must also clear the transport
layer's credit counters and packet state on the far side of the USB4 ports. A core reset
closes an open receive frame on the host stream with one extra ``tlast`` beat that has the
aborted flag, and the host must discard that frame.


Register ring
-------------

The block is node 0x01 of the daisy-chained register ring, in ``ring_clk``. The ring carries
packets of two beats in consecutive cycles, a command beat and a data beat, with at least one
idle cycle between packets. Every beat leaves the node two ``ring_clk`` cycles after it
enters, and a packet for another node passes unchanged.

.. list-table:: Command beat
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Use
   * - 31
     - ``write``
     - 1 for a write, 0 for a read
   * - 30
     - ``done``
     - sent as 0, set by the node that answers
   * - 29
     - ``error``
     - set with ``done`` for an unmapped address or a write to a read-only register
   * - 23:16
     - ``node``
     - 0x01 for this block
   * - 15:0
     - ``address``
     - byte address of the register

For example, a read of ``ID`` is sent as 0x00010000 with any data beat and comes back two
cycles later as 0x40010000 with the data beat 0x4F450001. A write of 64 to ``RX_TIMEOUT`` is
sent as 0x8001000C, 0x00000040 and comes back as 0xC001000C with the data unchanged. The
register map and the counter read sequence are in the interface document (Offload engine
interface, section Register ring).

After a ring reset, the first command beat taken is one sampled at E3 that follows an idle
beat at E2, and the registers and the core's configuration are back at their reset values.
During a core reset the ring keeps working: register reads and writes are answered,
configuration writes are kept and sent to the core after its release, and a counter read
ends with ``COUNTER_STATUS.failed``. After either reset ``STATUS.config_busy`` reads 1 until
the configuration has reached the core, so software should poll it before it relies on a
setting.


Scan
----

The block holds sixteen scan chains, each inside one clock domain and balanced within it,
stitched by location after placement. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The flops are ASAP7 scan flops with an inverting output, so a chain of an odd number of flops
delivers the complement of what was shifted in. Reset synchronizers stay out of the chains.

.. list-table:: Chains of the layout of 227fabf (``make checks``, scan shift)
   :header-rows: 1
   :widths: 22 18 22 38

   * - Chains
     - Domain
     - Flops each
     - Output
   * - 0, 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 1,600
     - as shifted in
   * - 1, 3, 5, 7, 9, 11, 13
     - ``core_clk``
     - 1,601
     - inverted
   * - 14
     - ``host_clk``
     - 883
     - inverted
   * - 15
     - ``ring_clk``
     - 338
     - as shifted in

That is 23,628 scan flops. A full load takes 1,601 ``scan_clk`` cycles, 16.0 us at 100 MHz.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and holds the three resets
inactive (high). ``test_mode`` switches every root mux to ``scan_clk`` and passes the reset
ports straight through the synchronizers, and ``scan_en`` opens every clock gate and selects
each flop's scan input. The functional clocks are then not used. The root muxes are plain
logic muxes, so ``test_mode`` should change only while the resets are asserted or the clocks
are stopped, to avoid a short clock pulse. In ``func`` both ports are 0.

Only shift is a timing mode. No capture mode is constrained, and no test patterns are made
here. The shift simulation (``make checks``) shifts random bits through all sixteen chains of
the routed netlist and passes.


Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/offload_engine/views``. It
needs the routed layout (``make final``, which it runs when the layout is out of date) and
writes the timing model and parasitics of one corner per session. ``make signoff`` runs it as
part of the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - View
     - File
     - Corner or mode
   * - merged GDS
     - ``final.gds``
     -
   * - LEF abstract
     - ``offload_engine.lef``
     -
   * - Liberty model, with clock insertion delays
     - ``offload_engine_slow.lib``
     - SS, 0.63 V, 100 C
   * - Liberty model, with clock insertion delays
     - ``offload_engine_fast.lib``
     - FF
   * - netlist, without taps and fill
     - ``offload_engine.v``
     -
   * - parasitics (SPEF)
     - ``offload_engine_slow.spef``
     - SS
   * - parasitics (SPEF)
     - ``offload_engine_fast.spef``
     - FF
   * - constraints (SDC)
     - ``func.sdc``
     - ``func``
   * - constraints (SDC)
     - ``shift.sdc``
     - ``shift``
   * - placed and routed DEF
     - ``final.def``
     -

The kit ships no layout for its SRAMs and register files, so the merged GDS holds each of the
19 macros as an empty cell of its name, to be filled where the chip's GDS is assembled. The
Liberty models leave the port driver out, since the parent's own driver takes its place. Times
are in ps and capacitances in fF, in the models and in the constraints.


Open items
----------

Each item stands with its figure, and those that fail a sign-off check are listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Sign-off
     - Not signed off. The fifth whole run passed 27 checks and failed ``electrical``.
   * - Slew on three scan inputs
     - The far ends of ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[4]`` reach 344.8 ps at
       SS against 320 ps, in both modes (TT and FF pass). Each runs up to 236 um along the
       south edge to its chain's first flop. The parent sees no change at the pins.
   * - Clock insertion in the Liberty models
     - The models of 227fabf give ``core_clk`` a maximum clock tree path of 233 to 252 ps at
       SS and 148 to 151 ps at FF, against 323 to 378 ps measured at SS (section Clocks and
       insertion delay). A model written from the same layout with its extracted wires read
       back gives 335 to 349 ps and 223 to 235 ps, so the views' timing models were written
       without the wires. Until the views are rebuilt with the wires, the parent must balance
       against the tables above, not against the models.
   * - Hold buffers at the receive banks
     - Weak hold buffers drive the long pin-channel wires of the receive banks. The third whole
       run missed setup by 36.1 ps at one such end before the routed repair priced every net
       exactly, so a later layout can miss there again.
   * - Scheduled clock offsets
     - None in place, so the offset table is empty. The SRAM read paths and the merge loop meet
       setup without one.
   * - Testbench gaps
     - Three or more header-only packets back to back on one port, and a merge discard drop in
       the same cycle as the parser's own on that port, are not tested. Under the project's
       four-state simulator six bench runs fail on transmit data while the two-state runs of
       sign-off pass, and the cause has not been found.
   * - Macro models
     - Every macro is timed from a typical-only view with a 10% derate. Slack, power and drop
       figures that rest on them are estimates.
