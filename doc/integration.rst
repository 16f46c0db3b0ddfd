Offload engine integration notes
================================

The offload engine is delivered as one hard block, ``offload_engine``, on ASAP7. It is a
rectangle of 282.96 x 210.60 um with 19 SRAM macros inside, four clock inputs, two timing
modes (``func`` and ``shift``) and signal pins on its west, east and south edges. The
parent sees it through its LEF abstract, its Liberty models at the slow and fast corners and
its constraints. What the block does at its ports is specified in the interface document
(Offload engine interface), and the design behind it in the specification (Offload engine
specification).

Every figure below comes from the layout of commit f6c0cfc, the layout of release 1.1,
built in a clean checkout, unless another run is named. Its flow is that of 5b20ebf with the
fillers placed again after the routed clock ECO, and the commits after it change no input of
the layout. Sign-off figures come from the sign-off run with ``--record`` on f6c0cfc
(``signoff run --only bench,size,placement,routing,slack,power,exceptions,constrained,goals
--record``), which passes all nine checks that it runs. The clock, cell, scan and simulation
figures come from ``make checks`` on the layout of f6c0cfc, which ends with ``CHECKS PASS``,
and the view figures from ``make views`` on the same layout, which ends with ``VIEWS PASS``.
The checks that only the whole sign-off runs (among them static drop, electrical, clocks,
antennas, DRC and LVS) were not part of that run. The release run on this layout (on
e8ab2c6) ends with ``SIGNOFF PASS``, 29 checks passing, and its figures are in the run record
of release 1.1. Timing figures on paths that start or end at a macro rest on the macros'
typical-only views with a 10% derate, so they are estimates. The same holds for the power
figure, since the macros' power comes from the same views.


Release 1.2
-----------

Release 1.2 is release 1.1 with one functional ECO: the merge's count of owed discard drops is
three bits a port instead of two, so ``rx0_discard_drops`` and ``rx1_discard_drops`` no
longer lose counts on long runs of header-only fragments (specification, Reassembly). The
change was made on the routed database of release 1.1 (``runs/functional_eco.rst``): 23 cells
added in ``frame_merge`` and ``statistics``, 9 removed, three repair buffers on the new scan
connections, no cell of the release moved or resized, 64 nets routed again. The views of
release 1.2 come from that layout (``make patch_views``, into
``build/offload_engine_patch/views``).

For the parent nothing changes at the pins. The ports, pin shapes, pin order and outline are
those of release 1.1 (sign-off's ``frozen`` check), and the LEF abstract is the same file
byte for byte. The Liberty models agree with release 1.1's within 0.1 ps on every arc but
those of ``core_rst_n``, which moved by up to 6.0 ps at SS (2.9 ps at FF), because the new
owed-drop bits load the core reset tree, and the block's area grows by 2.6 um2. The clock tree keeps its insertion delays (``core_clk`` 372.5 ps at
SS, skew 47.3 ps) with two more sinks, and every figure below still holds for release 1.2
unless the ECO's run record names another.

Release 1.3
-----------

Release 1.3 is release 1.2 with a second functional ECO, made on the routed database of
release 1.2 (``runs/page_recovery_eco.rst``). Page recovery now starts whenever a port's
fragment waits for a page and the other port's parser is between packets, even while that
parser holds the record of its own waiting fragment, so the two receive ports no longer stop
when both wait for a page with no frame complete. ``rx_page_recoveries`` now counts only a
recovery that discards a frame, so a frame whose age runs out during the recovery's scan
counts in ``rx_timeouts`` alone, as the interface document says. The views of release 1.3
come from that layout (``make recovery_views``, into ``build/offload_engine_recovery/views``).

For the parent nothing changes at the pins: the ports, pin shapes, pin order and outline are
those of release 1.2 (sign-off's ``frozen`` check). The LEF abstract is the same file as release
1.2's, byte for byte. The Liberty models agree with release 1.2's within 2.4 ps on every arc
but the hold requirement of ``usb1_rx_last``, which falls by up to 15.5 ps at SS (6.4 ps at
FF), and the block's area grows by 12.7 um2 of cells (190 added, 36 removed, among them 110 tap
buffers). The clock tree keeps its insertion delays (``core_clk`` 372.9 ps at SS, skew
47.6 ps) with one more sink, and every figure below still holds for release 1.3 unless its
ECO's run record names another.

For software, the page caps (``rx_page_cap0``, ``rx_page_cap1``) may again take any value the
interface document allows. A cap below 64 still leaves a port unable to complete an 8 KB frame
of 128-byte fragments on its own, and such a frame then ends by page recovery (specification,
section Reassembly), but both ports no longer stop when both wait. On releases 1.1 and 1.2
software should keep the caps at their reset values and still meets the stop of both ports
when partial frames on both fill the pool (``recovery_reset_caps``), which lasts until the
age timeout ends the oldest open frame (32 ticks at reset, about 26 us).

Outline and pins
----------------

The die is 282.96 x 210.60 um (59,591 um2), with the core 1.08 um inside it on every side.
Positions below are given in orientation N, from the south-west corner of the die. Inside,
signals route on M2 to M7, the supply grid reaches M8, and the abstract obstructs M1 to M8
over the whole outline, so the parent can route over the block on M9 only.

Every signal pin is a rectangle at the die edge, 0.024 um wide, on M4 at the west and east
edges and on M5 at the south edge. The scan pins reach 0.096 um into the die and the others
0.084 um. Pins of one group stand at a pitch of 0.096 um (two M4 or M5 tracks). Each USB4
and host group runs in name order from south to north, ``usb0_rx_credit`` first, then
``usb0_rx_data[0]`` to ``usb0_rx_data[63]``, ``usb0_rx_last`` and ``usb0_rx_valid``, for
example. The ring pins run from west to east in the character order of their names
(``ring_in_data[0]``, ``ring_in_data[10]``, ``ring_in_data[11]`` and so on), so the
abstract is the reference for their places.

The pin placer puts each USB4 and host group within its half of the edge, and the halves are
taken from the die height, so the west-edge groups and ``host_rx`` moved when the core grew
28 rows. In this layout ``usb0_tx`` lies north of ``usb1_tx``. The spans below are the pin centres read from
the final DEF of f6c0cfc, and every group is on the layer given.

.. list-table:: Signal pins of the layout of f6c0cfc (positions in um from the die's south-west corner)
   :header-rows: 1
   :widths: 10 32 8 8 20 22

   * - Edge
     - Group
     - Pins
     - Layer
     - Span along the edge
     - Clock
   * - west
     - ``usb0_rx_*``
     - 67
     - M4
     - y 180.88 to 187.21
     - ``core_clk``
   * - west
     - ``usb1_rx_*``
     - 67
     - M4
     - y 125.10 to 131.44
     - ``core_clk``
   * - west
     - ``usb0_tx_*``
     - 75
     - M4
     - y 78.92 to 86.03
     - ``core_clk``
   * - west
     - ``usb1_tx_*``
     - 75
     - M4
     - y 10.76 to 17.87
     - ``core_clk``
   * - east
     - ``host_rx_*``
     - 155
     - M4
     - y 46.38 to 61.16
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
     - clocks, resets, ``scan_en``, ``test_mode``
     - 9
     - M5
     - x 208.14 to 219.95
     -
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - M5
     - x 1.74 to 267.04, by chain (below)
     - ``scan_clk`` in ``shift``

That is 701 signal pins and the two supply pins. The clock ports lie at x 209.87
(``ring_clk``), 210.83 (``scan_clk``), 210.92 (``host_clk``) and 211.02 um (``core_clk``).
Each clock port drives one buffer, which feeds the root mux of its domain (all three muxes for
``scan_clk``). The buffers and the muxes stand together about 30 um north of the pins.

The scan pins of each chain sit on the south edge below the chain's two end flops, because
every chain starts and ends at the south end of its stripe. Where the staging banks and the
counter RAM line the edge (x 56.07 to 182.69 um with their pin channels), the pins move to the
nearest free place beside them. The pins of chains 5 to 7 therefore sit at x 54.25 to
56.03 um, and the pins of chain 8 and the inputs of chains 9 and 15 at x 182.70 to 183.28 um.
The flow gives each ``scan_in`` one buffer at its pin, which drives the wire to the chain.
Placement and repair may move or replace that cell. In this layout each ``scan_in`` still
drives one cell, within 5 um of the pin for eleven chains, about 24 um north (above the counter
RAM) for chains 8, 9 and 15, and about 95 um north for chains 6 and 7, whose pins drive a
repair inverter there. The chains take their domains in the order of the flow's chain plan
(14 chains on ``core_clk``, then one on ``host_clk`` and one on ``ring_clk``).

.. list-table:: Scan pins of the layout of f6c0cfc (x in um along the south edge)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - ``scan_in`` x
     - ``scan_out`` x
     - Domain
   * - 0
     - 1.74
     - 5.82
     - ``core_clk``
   * - 1
     - 11.72
     - 16.57
     - ``core_clk``
   * - 2
     - 22.09
     - 27.18
     - ``core_clk``
   * - 3
     - 32.27
     - 38.22
     - ``core_clk``
   * - 4
     - 43.36
     - 49.07
     - ``core_clk``
   * - 5
     - 54.25
     - 56.03
     - ``core_clk``
   * - 6
     - 55.84
     - 55.64
     - ``core_clk``
   * - 7
     - 55.45
     - 55.26
     - ``core_clk``
   * - 8
     - 182.70
     - 182.89
     - ``core_clk``
   * - 9
     - 183.08
     - 187.74
     - ``core_clk``
   * - 10
     - 194.70
     - 204.59
     - ``core_clk``
   * - 11
     - 208.43
     - 217.07
     - ``core_clk``
   * - 12
     - 226.86
     - 236.65
     - ``core_clk``
   * - 13
     - 246.59
     - 267.04
     - ``core_clk``
   * - 14
     - 248.51
     - 264.30
     - ``host_clk``
   * - 15
     - 183.28
     - 189.95
     - ``ring_clk``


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
     - 10
     - y = 6.88 + 21.6 k, k = 0 to 9 (6.88 to 201.28)

Each pin also holds one short strap, 0.8 um wide, near the east edge between the transmit
and receive crossing register files (x 240.41 to 281.88 um, lower edge at y 43.00 um for
``VDD`` and 44.36 um for ``VSS``). The parent connects each full strap, either by vertical M9 straps with M8 to M9 vias over the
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

The sign-off workload draws 184.8 mW at the typical corner (estimate, sign-off run with
``--record`` on f6c0cfc). The block's static drop is measured with that power and 3 mW for
each 256x128 macro and 1.5 mW for each smaller one, fed at its M8 pins with ideal supplies,
against its own limit of 3% per rail. That run leaves the static drop check out, so this
document gives no drop figure for the layout of f6c0cfc. The parent's drop adds to the
block's, so the parent's grid must deliver the supply to the M8 pins within what the chip's
budget leaves after the block's share.


Cells
-----

The standard cells below leave out taps, fill and decaps, which are counted apart (``make
checks`` on the layout of f6c0cfc).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 14 12 14

   * - Stage
     - Standard cells
     - Against synthesis
     - Macros
     - Taps
     - Fill and decaps
   * - synthesis
     - 103,916
     -
     - 19
     - 0
     - 0
   * - placement
     - 114,084
     - +9.8%
     - 19
     - 4,347
     - 0
   * - routing
     - 125,160
     - +20.4%
     - 19
     - 4,347
     - 114,733

The routed clock ECO (section Clocks and insertion delay) takes the fillers out to route its
change, and the flow places them again after it. The 8,710 hold buffers take 654.4 of the
18,718.5 um2 of standard-cell area (3.50%, against a limit of under 7%). SLVT cells are
15,155 of the 125,160 (12.1%, against 28%). Cells, taps and macros fill 64.0%
of the core (58,530 um2), inside the outline check's tolerance of 60 to 66% around the 63%
target. The core is 280.80 x 208.44 um, an aspect ratio of 1.347 (tolerance 1.3 to 1.5
around 1.4).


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

The tree is finished after routing. The routed ECO reads every register clock arrival of
``core_clk`` and ``host_clk`` on the extracted wires and sizes up to ``BUFx12f`` each buffer on
the way to a register later than 378 ps, by the router's reading, which runs about 7 ps above
the clock check's. The change is placed, routed and timed again, and it stays only if the
latest arrival falls with no router violation and with setup and hold no worse than before or
at least zero. On the layout of f6c0cfc it sized up 30 buffers on the way to the latest
``core_clk`` registers in one kept round, and the router's latest arrival fell from 388.1 to
379.7 ps. The clock check then reads 372.5 ps at SS for ``core_clk`` (table below). These
registers are the receive buffer's write-queue rows, each behind one clock gate with its
registers spread up to 160 um apart (run record "Taller outline and the routed clock ECO").

The transport layer and the host DMA balance their clocks to the block's insertion delay,
which the specification caps at 380 ps at every flop and macro clock pin of ``core_clk`` and
``host_clk`` at the slow corner. The port budgets below count from the mean clock arrival at
the block's registers, so the parent's clock must reach its own port registers at about that
time.

Insertion delay at the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is the late rising arrival in ps from the clock pin of the block, under the
constraints' port driver and 5% late derate, on the layout of f6c0cfc with its extracted
wires (the clock tree check of ``make checks`` on the layout of f6c0cfc, one session at SS and
one at FF). The unscheduled flops are all flops outside the offset groups (section Clock offsets).
The figure in parentheses counts the sinks.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 20 22 16

   * - Clock
     - Corner
     - Every flop and macro clock pin, least to most
     - Unscheduled flops, least to most
     - Port registers, least to most
     - Median of unscheduled flops
   * - ``core_clk``
     - SS
     - 216.6 to 372.5 (23,414)
     - 325.2 to 372.5 (23,393)
     - 338.5 to 367.2 (284)
     - 351.1
   * - ``core_clk``
     - FF
     - 138.6 to 243.0
     - 205.9 to 243.0
     - 210.4 to 231.0
     - 219.4
   * - ``host_clk``
     - SS
     - 292.4 to 359.5 (889)
     - 351.9 to 359.5 (885)
     - 351.9 to 359.5 (461)
     - 358.0
   * - ``host_clk``
     - FF
     - 174.1 to 219.0
     - 212.4 to 219.0
     - 212.4 to 219.0
     - 217.5

The least figures over every pin belong to the macro clocks that are scheduled early. The
skew among unscheduled flops is 47.3 ps on ``core_clk`` and 7.6 ps on ``host_clk`` at SS
(37.1 and 6.6 ps at FF), and among port registers 28.7 and 7.6 ps (20.6 and 6.6 ps at FF),
against 60 ps. The latest ``core_clk`` flops are write-queue registers of the receive buffer
(``u_rx_buffer.queue[0].row[4]``), 7.5 ps inside the cap. The check does not read
``ring_clk``, whose figures come from the views below.

Clock tree paths in the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes each corner's model with the extracted wires read into the timer, and
then sets its ``min_clock_tree_path`` and ``max_clock_tree_path`` to the earliest and latest
rising arrival over every register and macro clock pin of the clock, read in the same
session without derate and without a port driver (the ``.latency`` files beside the models).
The figures below are the rising entries at an ideal input edge. The tables also rise with
the input transition (up to about 317 ps, where the latest ``core_clk`` path at SS reaches
357.93 ps). The view check of ``make views`` on the layout of f6c0cfc found every entry equal
to the layout's reading, against a limit of 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Sinks
     - SS, min
     - SS, max
     - FF, min
     - FF, max
   * - ``core_clk``
     - 23,414
     - 181.38
     - 339.86
     - 124.67
     - 235.90
   * - ``host_clk``
     - 889
     - 247.58
     - 323.22
     - 154.51
     - 204.29
   * - ``ring_clk``
     - 340
     - 361.73
     - 379.49
     - 226.34
     - 236.20

The models carry no derate, so a parent applies its own 5% to these paths as to any cell,
and its own driver takes the place of the port driver. That is why the latest ``core_clk``
path of 339.86 ps at SS lies below the 372.5 ps of the table above. The ring's budget of
2.0 ns leaves room for the coarser balance of ``ring_clk``.


Clock offsets
-------------

The macros' clocks are scheduled early on purpose. Every macro clock pin except the context
read clock hangs on a tap buffer that climbs its leaf's branch until the pin arrives about
50 ps before the median of its domain at SS, by the tree step's estimate from placement. The
routed offsets differ from that aim (table below). The read data then has that much more time to
reach its registers, and the macros' hold time of 50 ps at their write, address and enable
pins is met by the early capture edge instead of by hold buffers on the pin-channel wires
(run record "Scan pins, macro clock offsets and the routed input margin", section Macro
clocks). The flow lists every group with its reason, and the clock tree check fails on any
sink further than 60 ps from the median that no group lists.

The figures come from the clock tree check of ``make checks`` on the layout of f6c0cfc. The
measured offset is the group's mean latency at SS less the median of the unscheduled flops
of its clock (351.1 ps on ``core_clk``, 358.0 ps on ``host_clk``). Setup counts the paths
that the group's clock pins launch and those that its macros capture, and hold the captured
ones. Every slack here rests on the macros' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 9 19 10 9 9 9 21

   * - Group
     - Clock
     - Clock pins
     - Offset measured / declared (ps)
     - Most insertion at SS (ps)
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
     - Reason
   * - ``receive_banks``
     - ``core_clk``
     - ``clk`` of the 8 receive banks
     - -72.3 / -50
     - 316.9
     - 30.3
     - 23.0
     - read mux toward the host crossing, hold at the write pins without buffers
   * - ``staging_banks``
     - ``core_clk``
     - ``clk`` of the 4 staging banks
     - -51.7 / -50
     - 311.8
     - 78.8
     - 48.2
     - staging read into the fragmenters, hold at the write pins without buffers
   * - ``context_write``
     - ``core_clk``
     - ``wclk`` of both context register files
     - -80.0 / -50
     - 311.6
     - 56.0
     - 30.8
     - hold at the write-back pins of the context register files without buffers
   * - ``receive_crossing_write``
     - ``core_clk``
     - ``wclk`` of both receive crossing register files
     - -64.6 / -50
     - 288.2
     - 273.0
     - 24.1
     - hold at the write pins of the receive crossing without buffers
   * - ``transmit_crossing_read``
     - ``core_clk``
     - ``rclk`` of both transmit crossing register files
     - -59.9 / -50
     - 294.0
     - 209.8
     - 31.0
     - crossing read into the ingest registers
   * - ``statistics``
     - ``core_clk``
     - ``clk`` of the counter RAM
     - -63.4 / -50
     - 287.7
     - 94.2
     - 47.6
     - counter read ahead of the accumulate stage, hold at the write pins
   * - ``receive_crossing_read``
     - ``host_clk``
     - ``rclk`` of both receive crossing register files
     - -54.4 / -50
     - 304.9
     - 133.0
     - 62.3
     - crossing read into the host stream registers
   * - ``transmit_crossing_write``
     - ``host_clk``
     - ``wclk`` of both transmit crossing register files
     - -63.2 / -50
     - 297.0
     - 306.2
     - 36.6
     - hold at the write pins of the transmit crossing without buffers

No group takes a pin over the 380 ps cap, and the highest pin of any group is at 316.9 ps.
The measured offsets run from 51.7 to 80.0 ps early, against the 50 ps aimed at. Within the
receive banks the clock pins spread from 216.6 to 316.9 ps, so the earliest bank is clocked
134.5 ps before the median, and the two context write clocks arrive at 230.5 and 311.6 ps.
Hold at FF passes in every group. One macro pin in the whole layout is driven by a hold
buffer, ``wdata_in[0]`` of the receive crossing's upper register file
(``u_host_rx_crossing.data_high``). We counted it as a macro input pin whose net is driven by
a cell with the repair's ``holdN`` name, read from the final DEF of f6c0cfc.

The context read clock is in no group and is not early, because its read address comes from
the merge arbitration in the same cycle, and 50 ps early left that path 81 ps short at global
route. On the layout of f6c0cfc it arrives at 359.8 ps at SS at the lower register file
(``u_frame_merge.context_low``), 8.7 ps after the median, and at 365.6 ps at the upper one.
We read these two arrivals at their pins in a timing session loaded as for the clock tree
check. The merge loop's worst path starts at the lower one with 30.0 ps of setup slack (worst
paths by class, ``make checks`` on the layout of f6c0cfc).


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

The sign-off run with ``--record`` on f6c0cfc found the following worst slack over the whole
block, port paths included (estimates, since some paths end at macros). The worst setup path
in ``func`` at SS lies inside the block, from the receive buffer's head select
(``u_rx_buffer.head_select[2]``) to a page register of the reader
(``u_rx_reader.pages[0][56]``). At TT and FF it runs from ``host_rx_tready`` into the host
receive stream's registers. The worst hold paths end at the scan input of a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +10.7
     - +156.4
     - +197.5
   * - hold, ``func``
     - +27.9
     - +16.2
     - +9.9
   * - setup, ``shift``
     - +1,005.6
     - +1,337.0
     - +1,519.6
   * - hold, ``shift``
     - +27.9
     - +16.2
     - +9.9

The worst path of each interface, from the worst paths by class of ``make checks`` on the
layout of f6c0cfc (``func``, setup at SS and hold at FF, in ps), shows the room that each
budget leaves. The ``host_rx`` input (``host_rx_tready``), which missed setup at SS by 0.6 ps
in the release run of c36b17e, reads +79.5 ps here.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - ``usb0_rx``
     - +134.1
     - +28.9
     - +201.5
     - +87.9
   * - ``usb1_rx``
     - +171.0
     - +27.9
     - +243.7
     - +70.0
   * - ``usb0_tx``
     - +91.8
     - +34.5
     - +203.1
     - +47.9
   * - ``usb1_tx``
     - +135.7
     - +36.8
     - +188.2
     - +79.6
   * - ``host_rx``
     - +79.5
     - +25.3
     - +157.2
     - +56.2
   * - ``host_tx``
     - +55.3
     - +18.3
     - +210.0
     - +54.8
   * - ``ring_in``, ``ring_out``
     - +1,909.8
     - +66.2
     - +2,588.1
     - +63.3


Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``host_rst_n``, ``ring_rst_n``),
asserted asynchronously and released through a two-stage synchronizer. The resets may overlap
and may be released in any order. A reset of one domain alone leaves the others consistent,
and every interface resumes at a frame boundary (specification, section Resets, which gives
the effect of each reset on the other domains).

A reset must stay asserted for four periods of each clock that acts on it, plus three periods
of its own clock where that action must come back before release, and those clocks must run
meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Clocks that act on it
     - Minimum assertion
   * - ``core_rst_n``
     - ``host_clk``, ``ring_clk``
     - 29 ``core_clk`` cycles (22.66 ns)
   * - ``host_rst_n``
     - ``core_clk``
     - 8 ``host_clk`` cycles (6.15 ns)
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
stitched by location after placement. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``
(section Outline and pins gives their places). The flops are ASAP7 scan flops with an
inverting output, so a chain of an odd number of flops delivers the complement of what was
shifted in. Reset synchronizers stay out of the chains.

.. list-table:: Chains of the layout of f6c0cfc (``make checks`` on the layout of f6c0cfc, scan shift)
   :header-rows: 1
   :widths: 22 18 22 38

   * - Chains
     - Domain
     - Flops each
     - Output
   * - 0, 4, 9
     - ``core_clk``
     - 1,670
     - as shifted in
   * - 1 to 3, 5 to 8, 10 to 13
     - ``core_clk``
     - 1,671
     - inverted
   * - 14
     - ``host_clk``
     - 883
     - inverted
   * - 15
     - ``ring_clk``
     - 338
     - as shifted in

That is 24,612 scan flops. A full load takes 1,671 ``scan_clk`` cycles, 16.7 us at 100 MHz.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and holds the three resets
inactive (high). ``test_mode`` switches every root mux to ``scan_clk`` and passes the reset
ports straight through the synchronizers, and ``scan_en`` opens every clock gate and selects
each flop's scan input. The functional clocks are then not used. The root muxes are plain
logic muxes, so ``test_mode`` should change only while the resets are asserted or the clocks
are stopped, to avoid a short clock pulse. In ``func`` both ports are 0.

Only shift is a timing mode. No capture mode is constrained, and no test patterns are made
here. The shift simulation of ``make checks`` on the layout of f6c0cfc shifts random bits
through all sixteen chains of the routed netlist and passes, with every scan flop of the
netlist in a chain.


Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/offload_engine/views`` and
then checks them (``make check_views``). It needs the routed layout and GDS, and rebuilds them
first when they are out of date. Each corner's timing model, parasitics and clock arrivals are
written in a session of their own, with only that corner loaded, and the constraints of each
mode in another. ``make signoff`` runs it as part of the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - View
     - File
     - Corner or mode
   * - merged GDS
     - ``final.gds``
     -
   * - placed and routed DEF
     - ``final.def``
     -
   * - LEF abstract
     - ``offload_engine.lef``
     -
   * - netlist, without taps, fill and antenna cells
     - ``offload_engine.v``
     -
   * - Liberty model, with the clock tree paths
     - ``offload_engine_slow.lib``
     - SS, 0.63 V, 100 C
   * - Liberty model, with the clock tree paths
     - ``offload_engine_fast.lib``
     - FF
   * - parasitics (SPEF)
     - ``offload_engine_slow.spef``
     - SS
   * - parasitics (SPEF)
     - ``offload_engine_fast.spef``
     - FF
   * - clock arrivals that the models carry (sinks, earliest, latest)
     - ``offload_engine_slow.latency``, ``offload_engine_fast.latency``
     - SS, FF
   * - constraints (SDC)
     - ``offload_engine_func.sdc``
     - ``func``
   * - constraints (SDC)
     - ``offload_engine_shift.sdc``
     - ``shift``

The folder also keeps the log of each session (``views_slow.log``, ``views_fast.log``,
``views_func.log``, ``views_shift.log``), and the checks leave theirs in
``build/offload_engine/views_check``. On the layout of f6c0cfc ``make views`` wrote every
file in the table and ended with ``VIEWS PASS``. Its checks hold each model's clock tree paths to the layout's own arrivals
within 5 ps, make sure that the hand-off constraints stand alone and time the netlist to the
same worst setup and hold slack as the project's, within 1 ps, in both modes at SS and FF,
and compare a few ports of every interface in a parent session against the flat block.

The timing models are written with the extracted wires and without port drivers, since the
parent's own driver takes their place. They carry no on-chip variation derate on their delay
arcs, while their setup and hold constraints hold the block's derates inside. The hand-off
constraints count every port delay from a named reference register near the clock's mean
arrival, and hold their drivers, loads, case analysis, derates and crossing bounds with
nothing sourced. Times are in ps and capacitances in fF, in the models and in the
constraints.

The kit ships no layout for its SRAMs and register files, so the merged GDS holds each of the
19 macros (12 ``fakeram_256x128``, 6 ``fakeregfile_64x64`` and 1 ``fakeram7_128x64``) as an
empty cell of its name, with its placement but no shapes. The memories' own layouts must be
merged under those cell names where the chip's GDS is assembled.


Open items
----------

``signoff/pending`` lists nothing on this layout. The two misses of release 1.0, setup of
-0.6 ps at ``host_rx_tready`` and a routed utilization of 66.5%, are closed by the taller
outline and the routed clock ECO (run record "Taller outline and the routed clock ECO"). The
items below stay open, each with its figure and the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Sign-off
     - Closed. The release run on this layout (on e8ab2c6) passes every check (run record of
       release 1.1). Two passes are not complete: the DRC deck ran on 128 of the die's 638
       windows, and 16 of the registers' next states were compared with the RTL on random
       runs, not proved (the project's own equivalence check proves the routed netlist).
   * - Context write clock
     - Declared 50 ps early but measured 80.0 ps early at SS (50.0 ps at FF), with its two
       pins at 230.5 and 311.6 ps (``make checks`` on the layout of f6c0cfc). Hold into the
       context register files passes at FF with 30.8 ps, and no hold buffer drives their
       pins. The clock tree check does not hold a group's measured offset to its declared
       one, so it passes a group that lands far from its aim on either side.
   * - Clock-path slew
     - The constraints set no clock-path slew limit, so the project's clock slew check prints
       the worst slew on the clock trees without judging it: 105.3 ps at SS on ``core_clk``
       (``scan_clk`` in ``shift``), at the input of a macro's clock buffer, 55.4 ps on
       ``host_clk`` and 44.8 ps on ``ring_clk`` (``make checks`` on the layout of f6c0cfc).
       The taps that feed the early macro clocks are small buffers on long wires, and the
       earliest receive bank is clocked 134.5 ps before the median. Sign-off's clock check,
       which judges the slew at the register clock pins, was not part of the sign-off run
       with ``--record`` on f6c0cfc.
   * - Bench miss ``frame_flood`` (release 1.1)
     - On the layout of release 1.1, a frame of header-only fragments on both ports, behind
       earlier frames on one of them, can wrap the merge's two-bit count of owed discard
       drops, and ``rx0_discard_drops`` or ``rx1_discard_drops`` then lose four drops.
       ``frame_flood`` fails there (on the merge's assertion in two-state simulation, and on
       the counts of groups 7 and 8 in four-state simulation). Release 1.2 fixes it by the
       functional ECO above, and ``frame_flood`` is among the sign-off runs of release 1.2.
   * - Both receive ports waiting for a page (releases 1.1 and 1.2)
     - In releases 1.1 and 1.2, when each port has a fragment waiting for a page and no
       frame is complete, neither page recovery starts. At page caps of 8 both ports stop for
       good (``caps_both``), and at the reset caps partial frames on both ports that fill
       the pool stop both until the age timeout ends the oldest open frame
       (``recovery_reset_caps``). Both runs are listed misses on those releases and pass on
       release 1.3, which fixes the cause.
   * - Testbench gaps
     - Under the project's four-state simulator seven bench runs fail while sign-off's
       two-state runs pass: six on the checksum bytes of the first transmit frame, from the
       simulator's pessimism in ``tx_ingest``, and ``reset_all``, whose random phase starts
       before any reset. The mutant check of the sign-off command at 9c89f37, with
       ``header_flood`` among the runs, catches 27 of the 30 mutants of the ``all`` draw and
       16 of 20 control mutants, against bars of 26 and 14. The RTL of f6c0cfc is the same
       as at 9c89f37, and the sign-off run with ``--record`` on f6c0cfc runs no mutants.
   * - Macro models
     - Every macro is timed from a typical-only view with a 10% derate. Slack, power and drop
       figures that rest on them are estimates. LVS takes the macros as black boxes at their
       LEF pins, since the GDS holds them empty.
