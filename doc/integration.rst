Offload engine integration notes
================================

The offload engine is delivered as one hard block, ``offload_engine``, on ASAP7. It is a
rectangle of 282.96 x 210.60 um with 19 SRAM macros inside, four clock inputs, two timing
modes (``func`` and ``shift``) and signal pins on its west, east and south edges. The
parent sees it through its LEF abstract, its Liberty models at the slow and fast corners and
its constraints. What the block does at its ports is specified in the interface document
(Offload engine interface), and the design behind it in the specification (Offload engine
specification).

Every figure below comes from the layout of release 2.0 unless another run is named, built
from a clean checkout of 8107ca2 (``runs/release_2_0.rst``); the commits after it change no
input of the layout, and ``make signoff`` from a clean checkout of 311e80b rebuilt it bit for
bit and repeated every recorded figure. The clock, cell, scan, path and simulation figures
come from ``make checks`` on that layout, which ends with ``CHECKS PASS``, the view figures
from ``make views``, which ends with ``VIEWS PASS``, and the sign-off figures from the whole
sign-off run on the same build (``SIGNOFF OPEN``, 27 checks passing and the goals open on the
two missed targets; 28 passing at 311e80b, where the record check ran too). Timing figures on paths that start or end at a macro rest on
the macros' typical-only views with a 10% derate, so they are estimates. The same holds for
the power figure, since the macros' power comes from the same views.


Release 2.0
-----------

Release 2.0 is a new layout of the sources, not an ECO. The sources hold the RTL of release
1.3, with the patches of both earlier ECOs, and a repair of fourteen defects of the receive
path, the crossings and the registers. The table lists what changes for the parent.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - Layout and pins
     - The layout is new, so every view must be replaced. The outline (282.96 x 210.60 um),
       the 701 signal pins and two supply pins, their names, layers, shapes and pitch, the
       order within each group and the supply straps are as before, since the same
       floorplan and pin scripts place them. The pin placer chooses each group's place
       within its half of the edge, though, and ``usb0_rx``, ``usb1_rx``, ``usb1_tx``,
       ``host_rx``, the clock and reset group and most scan pins moved. ``usb1_rx`` now lies
       north of ``usb0_rx``, and the clock ports now run ``ring_clk``, ``core_clk``,
       ``host_clk``, ``scan_clk`` from west to east. ``usb0_tx``, ``host_tx`` and the ring
       pins kept their places. Section Outline and pins gives the new places.
   * - Liberty models
     - Both models are characterized again from this layout, with new clock tree paths
       (section Clocks and insertion delay). The parent must time against the new models
       and latency files.
   * - Clock insertion delay
     - ``core_clk`` reaches 368.9 ps at SS at its latest flop and ``host_clk`` 345.7 ps,
       within the 380 ps cap. The host root delay chain is two stages shorter, which lowers
       the host tree. The parent's clocks balance against the new figures.
   * - Minimum reset lengths
     - 29 ``core_clk`` cycles for ``core_rst_n`` and 8 ``host_clk`` cycles for
       ``host_rst_n``, longer than before, because every pointer and toggle between domains
       now passes three synchronizer stages (section Resets).
   * - ``RX_TIMEOUT``
     - Used as 1 to 63 ticks (0 acts as 1, values above 63 as 63), so an entry lives at most
       63 ticks (50.4 us), less than one-byte frames take to bring its frame ID back.
   * - Page caps
     - The queue credit lies outside ``RX_PAGE_CAP``. A port holds at most its cap plus one
       page, an idle port holds min(64, cap) + 1 unused credits, and at a cap of 0 a port
       takes one packet at a time, each placed and delivered. A frame with more fragments
       than its port's cap plus one (an 8 KB frame of 128-byte fragments under a cap below
       63) cannot complete on that port alone and ends by page recovery.
   * - Sign-off
     - Two targets are missed, so the block is not signed off (README). A first beat
       gathered from fragments shorter than 16 bytes reaches the host crossing in up to 26
       core cycles against 11 (specification, section Latency), and back-to-back 8 KB frame
       pairs of 128-byte fragments on both ports are received at 99.7% against 100%, since
       one port waits 5 cycles for a credit at every pair (specification, section Page pool
       and staging). The sources after release 2.0 meet both in the bench, and their
       layout closes setup and hold in both modes at SS and FF and the clock tree limits
       (run ``cts_no_bufx8`` of 256329b, on a die of 303.804 x 217.62 um set for 63%
       utilization). ``make signoff`` on a clean checkout of 84b26e4 rebuilt it (run
       ``make_signoff_cts_no_bufx8``): ``VIEWS PASS``, ``CHECKS PASS``, and ``SIGNOFF OPEN``
       with 27 checks passing and only the mutant check open, on a fault of the tool. It is
       no release, and no view of it is handed over, since the block is not signed off
       (README).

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
taken from the die height, so a group can move between layouts of one outline. In this
layout ``usb1_rx`` lies north of ``usb0_rx`` and ``usb0_tx`` north of ``usb1_tx``. The spans
below are the pin centres read from the LEF abstract of release 2.0, and every group is on
the layer given.

.. list-table:: Signal pins of release 2.0 (positions in um from the die's south-west corner)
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
     - y 200.17 to 206.51
     - ``core_clk``
   * - west
     - ``usb0_rx_*``
     - 67
     - M4
     - y 124.43 to 130.76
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
     - y 53.10 to 60.20
     - ``core_clk``
   * - east
     - ``host_rx_*``
     - 155
     - M4
     - y 55.50 to 70.28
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
     - x 204.49 to 209.48
     -
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - M5
     - x 1.74 to 281.20, by chain (below)
     - ``scan_clk`` in ``shift``

That is 701 signal pins and the two supply pins. The clock ports lie at x 208.62
(``ring_clk``), 208.72 (``core_clk``), 208.81 (``host_clk``) and 208.91 um (``scan_clk``).
Each clock port drives one buffer, which feeds the root mux of its domain (all three muxes for
``scan_clk``). The buffers and the muxes stand together about 30 um north of the pins.

The scan pins of each chain sit on the south edge below the chain's two end flops, because
every chain starts and ends at the south end of its stripe. Where the staging banks and the
counter RAM line the edge (x 56.07 to 182.69 um with their pin channels), the pins move to the
nearest free place beside them. The pins of chains 5 to 7 therefore sit at x 55.26 to
56.03 um, and the pins of chain 8 and the input of chain 9 at x 182.70 to 183.08 um.
The flow gives each ``scan_in`` one buffer at its pin, which drives the wire to the chain.
Placement and repair may move or replace that cell. In this layout each ``scan_in`` still
drives one cell, within 5 um of the pin for eleven chains and about 24 um north, just past the
north-east corner of the counter RAM, for chains 8, 9 and 15. The pins of chains 6 and 7
drive hold cells (``HB2xp67``, ``HB3xp67``) that repair put in place of their buffers about
90 um north. Those of chains 0, 8 and 10 drive a hold buffer of the repair. The chains take
their domains in the order of the flow's chain plan (14 chains on ``core_clk``, then one on
``host_clk`` and one on ``ring_clk``).

.. list-table:: Scan pins of release 2.0 (x in um along the south edge)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - ``scan_in`` x
     - ``scan_out`` x
     - Domain
   * - 0
     - 1.74
     - 5.92
     - ``core_clk``
   * - 1
     - 11.44
     - 16.96
     - ``core_clk``
   * - 2
     - 21.71
     - 26.94
     - ``core_clk``
   * - 3
     - 32.94
     - 40.57
     - ``core_clk``
   * - 4
     - 44.89
     - 48.78
     - ``core_clk``
   * - 5
     - 55.07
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
     - 196.33
     - ``core_clk``
   * - 10
     - 197.05
     - 209.77
     - ``core_clk``
   * - 11
     - 210.54
     - 227.82
     - ``core_clk``
   * - 12
     - 228.44
     - 238.00
     - ``core_clk``
   * - 13
     - 246.97
     - 265.02
     - ``core_clk``
   * - 14
     - 247.21
     - 281.20
     - ``host_clk``
   * - 15
     - 186.20
     - 204.88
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

The sign-off workload draws 186.2 mW at the typical corner (estimate, the release's whole
sign-off run). The block's static drop is measured with that power and 3 mW for each 256x128
macro and 1.5 mW for each smaller one, fed at its M8 pins with ideal supplies, against its own
limit of 3% per rail. The same run gives 1.83% (12.8 mV) on the worst rail (estimate). The parent's drop
adds to the block's, so the parent's grid must deliver the supply to the M8 pins within what
the chip's budget leaves after the block's share.


Cells
-----

The standard cells below leave out taps, fill and decaps, which are counted apart (``make
checks`` on the layout of release 2.0).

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
     - 106,187
     -
     - 19
     - 0
     - 0
   * - placement
     - 117,484
     - +10.6%
     - 19
     - 4,347
     - 0
   * - routing
     - 129,558
     - +22.0%
     - 19
     - 4,347
     - 111,613

The routed clock ECO (section Clocks and insertion delay) takes the fillers out to route its
change, and the flow places them again after it. The 10,098 hold buffers take 775.1 of the
19,248.6 um2 of standard-cell area (4.03%, against a limit of under 7%). SLVT cells are
18,392 of the 129,558 (14.2%, against 28%). Cells, taps and macros fill 64.9% of the core
(58,530 um2), inside the outline check's tolerance of 60 to 66% around the 63% target.
The core is 280.80 x 208.44 um, an aspect ratio of 1.347 (tolerance 1.3 to 1.5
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
ring roots carry a chain of delay buffers after their muxes (10 and 19 stages), so that in
``shift`` their trees launch at about the time the core tree does.

The tree is finished after routing. The routed ECO reads every register clock arrival of
``core_clk`` and ``host_clk`` on the extracted wires and sizes up to ``BUFx12f`` each buffer on
the way to a register later than 378 ps, by the router's reading, which runs about 12 ps
above the clock check's on this layout. The change is placed, routed and timed again, and it
stays only if the latest arrival falls by more than 0.5 ps with no router violation and with
setup and hold no worse than before or at least zero. On the layout of release 2.0 its first
round sized up 2 buffers on the way to the latest ``core_clk`` registers and moved the
router's latest arrival only from 381.0 to 380.9 ps, so the round was taken back and the tree
is the one that the clock tree step built. The clock check reads 368.9 ps at SS for
``core_clk`` (table below). The latest registers are the receive buffer's write-queue rows
(``u_rx_buffer.queue[0].row[3]``).

The transport layer and the host DMA balance their clocks to the block's insertion delay,
which the specification caps at 380 ps at every flop and macro clock pin of ``core_clk`` and
``host_clk`` at the slow corner. The port budgets below count from the mean clock arrival at
the block's registers, so the parent's clock must reach its own port registers at about that
time.

Insertion delay at the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is the late rising arrival in ps from the clock pin of the block, under the
constraints' port driver and 5% late derate, on the layout of release 2.0 with its
extracted wires (the clock tree check of ``make checks``, one session at SS and one at FF).
The unscheduled flops are all flops outside the offset groups (section Clock offsets). The
figure in parentheses counts the sinks.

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
     - 265.0 to 368.9 (23,805)
     - 318.3 to 368.9 (23,784)
     - 335.5 to 354.9 (284)
     - 345.6
   * - ``core_clk``
     - FF
     - 166.3 to 233.8
     - 199.5 to 233.8
     - 209.9 to 224.2
     - 216.1
   * - ``host_clk``
     - SS
     - 291.0 to 345.7 (896)
     - 338.7 to 345.7 (892)
     - 338.7 to 345.7 (461)
     - 343.9
   * - ``host_clk``
     - FF
     - 174.3 to 211.7
     - 206.3 to 211.7
     - 206.3 to 211.7
     - 209.7

The least figures over every pin belong to the macro clocks that are scheduled early. The
skew among unscheduled flops is 50.6 ps on ``core_clk`` and 7.0 ps on ``host_clk`` at SS
(34.4 and 5.4 ps at FF), and among port registers 19.4 and 7.0 ps (14.3 and 5.4 ps at FF),
against 60 ps. The latest ``core_clk`` flops are write-queue registers of the receive buffer
(``u_rx_buffer.queue[0].row[3]``), 11.1 ps inside the cap, and the latest ``host_clk`` flop
is an input register of the host transmit stream. The check does not read
``ring_clk``, whose figures come from the views below.

Clock tree paths in the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes each corner's model with the extracted wires read into the timer, and
then sets its ``min_clock_tree_path`` and ``max_clock_tree_path`` to the earliest and latest
rising arrival over every register and macro clock pin of the clock, read in the same
session without derate and without a port driver (the ``.latency`` files beside the models).
The figures below are the rising entries at an ideal input edge. The tables also rise with
the input transition (up to about 317 ps, where the latest ``core_clk`` path at SS reaches
356.69 ps). The view check of ``make views`` on the layout of release 2.0 found every entry
equal to the layout's reading, against a limit of 5 ps.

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
     - 23,805
     - 228.07
     - 338.76
     - 148.02
     - 229.07
   * - ``host_clk``
     - 896
     - 245.85
     - 309.01
     - 154.35
     - 196.53
   * - ``ring_clk``
     - 358
     - 356.28
     - 375.71
     - 223.77
     - 234.73

The models carry no derate, so a parent applies its own 5% to these paths as to any cell,
and its own driver takes the place of the port driver. That is why the latest ``core_clk``
path of 338.76 ps at SS lies below the 368.9 ps of the table above. The ring's budget of
2.0 ns leaves room for the coarser balance of ``ring_clk``.


Clock offsets
-------------

The macros' clocks are scheduled early on purpose. Every macro clock pin except the context
read clock hangs on a tap buffer that climbs its leaf's branch until the pin arrives about
50 ps before the median of its domain at SS, by the tree step's estimate from placement. The
routed offsets differ from that aim (table below). The read data then has that much more time to
reach its registers, and the macros' hold time of 50 ps at their write, address and enable
pins is to be met by the early capture edge instead of by hold buffers on the pin-channel
wires (run record "Scan pins, macro clock offsets and the routed input margin", section Macro
clocks). The flow lists every group with its reason, and the clock tree check fails on any
sink further than 60 ps from the median that no group lists.

The figures come from the clock tree check of ``make checks`` on the layout of release 2.0.
The measured offset is the group's mean latency at SS less the median of the unscheduled
flops of its clock (345.6 ps on ``core_clk``, 343.9 ps on ``host_clk``). Setup counts the paths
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
     - -39.0 / -50
     - 341.1
     - 44.7
     - 23.0
     - read mux toward the host crossing, hold at the write pins without buffers
   * - ``staging_banks``
     - ``core_clk``
     - ``clk`` of the 4 staging banks
     - -38.1 / -50
     - 321.7
     - 63.3
     - 34.3
     - staging read into the fragmenters, hold at the write pins without buffers
   * - ``context_write``
     - ``core_clk``
     - ``wclk`` of both context register files
     - -9.2 / -50
     - 349.4
     - 113.8
     - 25.2
     - hold at the write-back pins of the context register files without buffers
   * - ``receive_crossing_write``
     - ``core_clk``
     - ``wclk`` of both receive crossing register files
     - -39.9 / -50
     - 307.3
     - 323.5
     - 14.3
     - hold at the write pins of the receive crossing without buffers
   * - ``transmit_crossing_read``
     - ``core_clk``
     - ``rclk`` of both transmit crossing register files
     - -42.8 / -50
     - 305.3
     - 162.3
     - 21.6
     - crossing read into the ingest registers
   * - ``statistics``
     - ``core_clk``
     - ``clk`` of the counter RAM
     - -48.3 / -50
     - 297.3
     - 77.7
     - 38.9
     - counter read ahead of the accumulate stage, hold at the write pins
   * - ``receive_crossing_read``
     - ``host_clk``
     - ``rclk`` of both receive crossing register files
     - -51.3 / -50
     - 294.3
     - 265.8
     - 37.3
     - crossing read into the host stream registers
   * - ``transmit_crossing_write``
     - ``host_clk``
     - ``wclk`` of both transmit crossing register files
     - -49.4 / -50
     - 296.9
     - 312.7
     - 32.0
     - hold at the write pins of the transmit crossing without buffers

No group takes a pin over the 380 ps cap, and the highest pin of any group is at 349.4 ps.
The measured offsets run from 9.2 to 51.3 ps early, against the 50 ps aimed at. Within the
receive banks the clock pins spread from 265.0 to 341.1 ps, so the earliest bank is clocked
80.6 ps before the median, and the two context write clocks arrive at 323.4 and 349.4 ps.
Hold at FF passes in every group.

Hold buffers drive 107 macro input pins on this layout, most of them in the groups whose
clocks landed furthest behind their aim: 45 write pins of the lower context register file
(``u_frame_merge.context_low``, its write enable and a write address bit among them), 41
write data pins of the receive crossing's register files (31 on ``data_high``, 10 on
``data_low``), 19 write, address and enable pins of the receive banks (18 of them on
``bank[3]``) and 2 read address pins of the transmit crossing's upper register file. We counted a macro input pin whose net is driven by a cell with the repair's
``holdN`` name, read from the final DEF of release 2.0. These buffers sit on the pin-channel
wires that the early clocks were meant to keep free, and the hold and setup figures above
include them.

The context read clock is in no group and is not early, because its read address comes from
the merge arbitration in the same cycle, and 50 ps early left that path 81 ps short at global
route. Its arrival at the two register files is not among the figures that the checks of
release 2.0 print, so it is not given here. The merge loop's worst path on this layout runs
within ``frame_merge`` from ``add_descriptor[81]`` to ``write_error`` with 22.1 ps of setup
slack at SS (worst paths by class, ``make checks``).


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

The sign-off run with ``--only`` on the layout of release 2.0 found the following worst slack
over the whole block, port paths included (estimates, since some paths end at macros). The
worst setup path in ``func`` at SS lies inside the block, on the match search from the
merge's entry register (``u_frame_merge.match_entry[1]``) to an in-flight count of the match
array (``u_frame_match.entry[10].inflight[3]``). At TT and FF it runs from
``host_rx_tready`` into the host receive stream's registers. The worst hold paths end at the
scan input of a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +5.7
     - +157.4
     - +197.7
   * - hold, ``func``
     - +24.4
     - +15.7
     - +9.5
   * - setup, ``shift``
     - +1,113.2
     - +1,408.5
     - +1,569.9
   * - hold, ``shift``
     - +24.4
     - +15.7
     - +9.5

The worst path of each interface, from the worst paths by class of ``make checks`` on the
layout of release 2.0 (``func``, setup at SS and hold at FF, in ps), shows the room that each
budget leaves. The ``host_rx`` input (``host_rx_tready``), whose setup depends most on the
delay of the host tree, reads +82.8 ps here.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interface
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - ``usb0_rx``
     - +176.6
     - +26.1
     - +236.2
     - +68.2
   * - ``usb1_rx``
     - +156.5
     - +29.1
     - +215.6
     - +86.0
   * - ``usb0_tx``
     - +145.2
     - +28.9
     - +190.1
     - +56.0
   * - ``usb1_tx``
     - +201.2
     - +29.7
     - +160.0
     - +66.2
   * - ``host_rx``
     - +82.8
     - +19.7
     - +118.8
     - +58.6
   * - ``host_tx``
     - +95.6
     - +15.3
     - +196.9
     - +59.6
   * - ``ring_in``, ``ring_out``
     - +1,858.3
     - +80.4
     - +2,591.6
     - +63.6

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
sent as 0x8001000C, 0x00000040 and comes back as 0xC001000C with the data unchanged. The core
uses ``RX_TIMEOUT`` as 1 to 63 ticks, so that write gives a timeout of 63 ticks (50.4 us). The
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

.. list-table:: Chains of release 2.0 (``make checks``, scan shift)
   :header-rows: 1
   :widths: 22 18 22 38

   * - Chains
     - Domain
     - Flops each
     - Output
   * - 0, 3, 7, 10
     - ``core_clk``
     - 1,698
     - as shifted in
   * - 1, 2, 4 to 6, 8, 9, 11 to 13
     - ``core_clk``
     - 1,699
     - inverted
   * - 14
     - ``host_clk``
     - 890
     - as shifted in
   * - 15
     - ``ring_clk``
     - 356
     - as shifted in

That is 25,028 scan flops. A full load takes 1,699 ``scan_clk`` cycles, 17.0 us at 100 MHz.

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and holds the three resets
inactive (high). ``test_mode`` switches every root mux to ``scan_clk`` and passes the reset
ports straight through the synchronizers, and ``scan_en`` opens every clock gate and selects
each flop's scan input. The functional clocks are then not used. The root muxes are plain
logic muxes, so ``test_mode`` should change only while the resets are asserted or the clocks
are stopped, to avoid a short clock pulse. In ``func`` both ports are 0.

Only shift is a timing mode. No capture mode is constrained, and no test patterns are made
here. The shift simulation of ``make checks`` on the layout of release 2.0 shifts random bits
through all sixteen chains of the routed netlist and passes, with every flop of the netlist
but the reset synchronizers' in a chain.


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
``build/offload_engine/views_check``. On the layout of release 2.0 ``make views`` wrote every
file in the table and ended with ``VIEWS PASS``. Its checks hold each model's clock tree
paths to the layout's own arrivals within 5 ps, make sure that the hand-off constraints stand
alone and time the netlist to the same worst setup and hold slack as the project's, within
1 ps, in both modes at SS and FF, and compare a few ports of every interface in a parent
session against the flat block.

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

``signoff/pending`` lists the misses of the present sources, which are not a release. The
items below stay open for release 2.0, each with its figure and the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Sign-off
     - Open. Two targets are missed (rows below), so release 2.0 is not signed off
       (README). The release's whole sign-off run is recorded in the run record of release
       2.0. Its DRC check gives no violation (0 from the router, 0 from the deck on the 128 of 638 windows that the command samples), its LVS check a pass, and its electrical check a worst
       slew of 311.1 ps at SS against 320 (``load_slew42232/A``).
   * - Receive latency of first beats from short fragments
     - A first beat gathered from fragments shorter than 16 bytes needs one page search a
       page, and the allocator answers one a cycle, so it takes up to 26 core cycles against
       11 (12 for fragments of 8 to 15 bytes, 14 for 4, 18 for 2 and 26 for 1, specification,
       section Latency). 14 is the worst frame of the ``latency`` run of release 2.0, whose
       fragments are 4 bytes or longer. Every first beat from one page takes 9 to 11. The
       sources after release 2.0 send every first beat from head rows in at most 8 cycles
       (``latency`` run). Their layout closes (run ``cts_no_bufx8`` of 256329b), but no view
       of it is handed over (section Release 2.0, row Sign-off).
   * - Receive throughput of back-to-back 8 KB frame pairs
     - With 8 KB frames of 128-byte fragments sent back to back on both ports, the pool is
       full at every pair, and one port waits 5 cycles for a credit each time, so the
       ``workload`` run gives 99.7% against 100% (specification, section Page pool and
       staging). Transmit runs at 100%. The sources after release 2.0 give a port a second
       queue credit while its waiting fragment needs 9 words or fewer, so a port can hold its
       cap plus two pages, and the entry rule counts the other port's unused credits only up
       to 2 (specification, section Pages and credits). When a pair of frames fills the pool,
       a port whose count of pages plus unused page credits leads the other's by 1 gets no
       page credit while 2 pages or fewer are unreserved, and a port that leads by 2 none
       while 3 or fewer are, so the last pages go to the other port until the counts are
       equal (specification, section Page pool and staging). ``frame_pairs`` counts no credit
       wait at 128, 129 and 130-byte fragments, ``mixed_pairs`` none with other fragment
       lengths on the two ports, and ``short_last_phases`` none with port 1 16 to 24 cycles
       late after a 1-byte last fragment (sign-off bench check of run
       ``make_signoff_outline_63``, on the RTL of the present sources). Their layout closes
       (run ``cts_no_bufx8`` of 256329b), but no view of it is handed over (section Release
       2.0, row Sign-off).
   * - Context write clock
     - Declared 50 ps early but measured 9.2 ps early at SS (4.2 ps at FF), with its two
       pins at 323.4 and 349.4 ps (``make checks``). Hold into the context register files
       passes at FF with 25.2 ps, with hold buffers on 45 pins of the lower one. The clock
       tree check does not hold a group's measured offset to its declared one, so it passes
       a group that lands far from its aim on either side.
   * - Clock-path slew
     - The constraints set no clock-path slew limit, so the project's clock slew check prints
       the worst slew on the clock trees without judging it: 101.0 ps at SS on ``core_clk``
       (the same on ``scan_clk`` in ``shift``), at the input of a leaf buffer below a clock
       gate of the receive buffer, 61.9 ps on ``host_clk``, at a macro clock buffer, and
       47.4 ps on ``ring_clk`` (``make checks``). Sign-off's clock check judges the slew at
       the register clock pins (35.0 ps at TT against 60, at ``u_rx_parser0.gather_low[33]``).
   * - Testbench gaps
     - Under the project's four-state simulator seven bench runs were seen to fail while
       sign-off's two-state runs pass: six on the checksum bytes of the first transmit
       frame, from the simulator's pessimism in ``tx_ingest``, and ``reset_all``, whose
       random phase starts before any reset. No four-state run of the present RTL is
       recorded. Mutants of this RTL: 28 of 30 in the ``all`` draw and 19 of 20 in control logic, by the twelve runs alone (``make signoff`` at 311e80b, ``tb/README.rst``).
   * - Macro models
     - Every macro is timed from a typical-only view with a 10% derate. Slack, power and drop
       figures that rest on them are estimates. LVS takes the macros as black boxes at their
       LEF pins, since the GDS holds them empty.
