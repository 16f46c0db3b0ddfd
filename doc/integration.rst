Offload engine integration notes
================================

The offload engine is delivered as one hard block, ``offload_engine``, on ASAP7. It is a
rectangle of 282.96 x 203.04 um with 19 SRAM macros inside, four clock inputs, two timing
modes (``func`` and ``shift``) and signal pins on its west, east and south edges. The
parent sees it through its LEF abstract, its Liberty models at the slow and fast corners and
its constraints. What the block does at its ports is specified in the interface document
(Offload engine interface), and the design behind it in the specification (Offload engine
specification).

The block is not signed off. The release run of commit c36b17e (``signoff run --release``)
ends with ``SIGNOFF FAIL``: 28 checks pass, five have nothing to judge, and the slack check
fails on one setup miss of -0.6 ps at SS at one endpoint. That miss is listed in
``signoff/pending`` and stays open, and because the release bars admit no open item the run
fails instead of ending open. ``make checks`` on the release layout ends with ``CHECKS FAIL``,
on the routed utilization alone. Both are described in section Open items.

Every figure below comes from the release layout, the routed layout of commit c36b17e, unless
another run is named. The commits after it change no input of the layout. Sign-off figures
come from the release run of commit c36b17e, and the clock, cell, scan and simulation figures
from ``make checks`` on the release layout. Timing figures on paths that start or end at a
macro rest on the macros' typical-only views with a 10% derate, so they are estimates. The
same holds for the power and static drop figures, which count each macro at a fixed power.


Outline and pins
----------------

The die is 282.96 x 203.04 um (57,452 um2), with the core 1.08 um inside it on every side.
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

.. list-table:: Signal pins of the release layout (positions in um from the die's south-west corner)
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
     - y 192.68 to 199.02
     - ``core_clk``
   * - west
     - ``usb1_rx_*``
     - 67
     - M4
     - y 112.52 to 118.86
     - ``core_clk``
   * - west
     - ``usb1_tx_*``
     - 75
     - M4
     - y 79.88 to 86.99
     - ``core_clk``
   * - west
     - ``usb0_tx_*``
     - 75
     - M4
     - y 15.76 to 22.86
     - ``core_clk``
   * - east
     - ``host_rx_*``
     - 155
     - M4
     - y 48.49 to 63.28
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
     - x 207.37 to 208.14
     -
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - M5
     - x 1.74 to 281.20, by chain (below)
     - ``scan_clk`` in ``shift``

That is 701 signal pins and the two supply pins. The clock ports lie side by side at x 207.37
(``ring_clk``), 207.66 (``core_clk``), 207.76 (``host_clk``) and 207.85 um (``scan_clk``).
Each clock port drives one buffer beside its pin, which feeds the root mux of its domain
(all three muxes for ``scan_clk``).

The scan pins of each chain sit on the south edge below the chain's two end flops, because
every chain starts and ends at the south end of its stripe. Where the staging banks and the
counter RAM line the edge (x 56.07 to 182.69 um with their pin channels), the pins move to the
nearest free place beside them. The pins of chains 5 to 7 and the input of chain 8 therefore
sit at x 53.96 to 56.03 um, and the output of chain 8 and the pins of chains 9 and 15 at
x 182.70 to 197.96 um. Each ``scan_in`` drives one buffer at its pin,
which drives the wire to the chain. The chains take their domains in the order of the flow's
chain plan (14 chains on ``core_clk``, then one on ``host_clk`` and one on ``ring_clk``).

.. list-table:: Scan pins of the release layout (x in um along the south edge)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - ``scan_in`` x
     - ``scan_out`` x
     - Domain
   * - 0
     - 1.74
     - 5.39
     - ``core_clk``
   * - 1
     - 11.29
     - 16.33
     - ``core_clk``
   * - 2
     - 21.28
     - 26.65
     - ``core_clk``
   * - 3
     - 31.55
     - 36.92
     - ``core_clk``
   * - 4
     - 42.40
     - 48.30
     - ``core_clk``
   * - 5
     - 53.96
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
     - 55.07
     - 182.70
     - ``core_clk``
   * - 9
     - 182.89
     - 189.47
     - ``core_clk``
   * - 10
     - 194.94
     - 209.82
     - ``core_clk``
   * - 11
     - 210.54
     - 219.08
     - ``core_clk``
   * - 12
     - 229.60
     - 237.66
     - ``core_clk``
   * - 13
     - 247.12
     - 267.23
     - ``core_clk``
   * - 14
     - 249.56
     - 281.20
     - ``host_clk``
   * - 15
     - 183.08
     - 197.96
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
     - 9
     - y = 6.88 + 21.6 k, k = 0 to 8 (6.88 to 179.68)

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

The block's static drop, fed at its M8 pins with the sign-off workload's power at the typical
corner (185.4 mW, estimate) and 3 mW for each 256x128 macro and 1.5 mW for each smaller one,
is 1.81% on ``VDD`` and 1.82% on ``VSS`` against its own limit of 3% per rail (release run of
commit c36b17e, with ideal supplies at the pins). The parent's drop adds to the block's, so
the parent's grid must deliver the supply to the M8 pins within what the chip's budget leaves
after the block's share.


Cells
-----

The standard cells below leave out taps, fill and decaps, which are counted apart (``make
checks`` on the release layout).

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
     - 116,857
     - +12.5%
     - 19
     - 4,137
     - 0
   * - routing
     - 126,290
     - +21.5%
     - 19
     - 4,137
     - 94,366

The 7,422 hold buffers take 520.9 of the 18,751.2 um2 of standard-cell area (2.78%, against a
limit of under 7%). SLVT cells are 16,315 of the 126,290 (12.9%, against 28%). Cells, taps and
macros fill 66.5% of the core (56,407 um2), over the outline check's tolerance of 60 to 66%
around the 63% target (section Open items). The core is 280.80 x 200.88 um, an aspect ratio
of 1.398.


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

Insertion delay at the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is the late rising arrival in ps from the clock pin of the block, under the
constraints' port driver and 5% late derate, on the release layout with its extracted wires
(the clock tree check of ``make checks`` on the release layout, one session at SS and one at
FF). The unscheduled flops are all flops outside the offset groups (section Clock offsets).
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
     - 250.6 to 376.2 (23,414)
     - 318.7 to 376.2 (23,393)
     - 324.9 to 363.5 (284)
     - 346.7
   * - ``core_clk``
     - FF
     - 160.1 to 235.1
     - 197.4 to 235.1
     - 206.5 to 224.5
     - 217.0
   * - ``host_clk``
     - SS
     - 293.0 to 362.7 (889)
     - 358.5 to 362.7 (885)
     - 359.1 to 362.7 (461)
     - 361.1
   * - ``host_clk``
     - FF
     - 174.6 to 221.6
     - 218.4 to 221.6
     - 218.8 to 221.5
     - 220.3

The least figures over every pin belong to the macro clocks that are scheduled early. The
skew among unscheduled flops is 57.4 ps on ``core_clk`` and 4.2 ps on ``host_clk`` at SS
(37.7 and 3.2 ps at FF), and among port registers 38.6 and 3.6 ps (18.0 and 2.7 ps at FF),
against 60 ps. The latest ``core_clk`` flops are write-queue registers of the receive buffer
(``u_rx_buffer.queue[1].row[4]``), 3.8 ps inside the cap. The check does not read
``ring_clk``, whose figures come from the views below.

Clock tree paths in the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes each corner's model with the extracted wires read into the timer, and
then sets its ``min_clock_tree_path`` and ``max_clock_tree_path`` to the earliest and latest
rising arrival over every register and macro clock pin of the clock, read in the same
session without derate and without a port driver (the ``.latency`` files beside the models).
The figures below are the rising entries at an ideal input edge. The tables also rise with
the input transition (up to about 317 ps, where the latest ``core_clk`` path at SS reaches
362.6 ps). The view check of ``make views`` on the release layout found every entry equal to
the layout's reading, against a limit of 5 ps.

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
     - 215.89
     - 344.65
     - 146.45
     - 226.04
   * - ``host_clk``
     - 889
     - 250.29
     - 327.89
     - 156.19
     - 207.46
   * - ``ring_clk``
     - 340
     - 364.06
     - 382.15
     - 227.54
     - 237.79

The models carry no derate, so a parent applies its own 5% to these paths as to any cell,
and its own driver takes the place of the port driver. That is why the latest ``core_clk``
path of 344.65 ps at SS lies below the 376.2 ps of the table above. The ring's budget of
2.0 ns leaves room for the coarser balance of ``ring_clk``.


Clock offsets
-------------

The macros' clocks are scheduled early on purpose. Every macro clock pin except the context
read clock hangs on a tap buffer that climbs its leaf's branch until the pin arrives about
50 ps before the median of its domain at SS. The read data then has that much more time to
reach its registers, and the macros' hold time of 50 ps at their write, address and enable
pins is met by the early capture edge instead of by hold buffers on the pin-channel wires
(run record "Scan pins, macro clock offsets and the routed input margin", section Macro
clocks). The flow lists every group with its reason, and the clock tree check fails on any
sink further than 60 ps from the median that no group lists.

The figures come from the clock tree check of ``make checks`` on the release layout. The
measured offset is the group's mean latency at SS less the median of the unscheduled flops
of its clock (346.7 ps on ``core_clk``, 361.1 ps on ``host_clk``). Setup counts the paths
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
     - -47.3 / -50
     - 336.2
     - 20.8
     - 18.2
     - read mux toward the host crossing, hold at the write pins without buffers
   * - ``staging_banks``
     - ``core_clk``
     - ``clk`` of the 4 staging banks
     - -36.9 / -50
     - 338.2
     - 114.6
     - 38.9
     - staging read into the fragmenters, hold at the write pins without buffers
   * - ``context_write``
     - ``core_clk``
     - ``wclk`` of both context register files
     - -4.1 / -50
     - 347.2
     - 107.9
     - 16.3
     - hold at the write-back pins of the context register files without buffers
   * - ``receive_crossing_write``
     - ``core_clk``
     - ``wclk`` of both receive crossing register files
     - -61.1 / -50
     - 288.0
     - 287.4
     - 21.3
     - hold at the write pins of the receive crossing without buffers
   * - ``transmit_crossing_read``
     - ``core_clk``
     - ``rclk`` of both transmit crossing register files
     - -53.3 / -50
     - 296.5
     - 171.8
     - 42.2
     - crossing read into the ingest registers
   * - ``statistics``
     - ``core_clk``
     - ``clk`` of the counter RAM
     - -57.3 / -50
     - 289.4
     - 94.0
     - 44.4
     - counter read ahead of the accumulate stage, hold at the write pins
   * - ``receive_crossing_read``
     - ``host_clk``
     - ``rclk`` of both receive crossing register files
     - -56.8 / -50
     - 306.0
     - 291.9
     - 40.7
     - crossing read into the host stream registers
   * - ``transmit_crossing_write``
     - ``host_clk``
     - ``wclk`` of both transmit crossing register files
     - -65.3 / -50
     - 298.6
     - 274.6
     - 36.9
     - hold at the write pins of the transmit crossing without buffers

No group takes a pin over the 380 ps cap, and the highest pin of any group is at 347.2 ps.
Within the receive banks the clock pins spread from 250.6 to 336.2 ps. The context write
clock came out only 4.1 ps ahead of the median (0.9 ps at FF), so its hold is met by hold
buffers instead, and 26 of them drive the context register files' write data pins. No hold
buffer drives a pin of any other macro (counted by the repair's ``holdN`` names in the
release layout's DEF).

The context read clock is in no group and is not early, because its read address comes from
the merge arbitration in the same cycle, and 50 ps early left that path 81 ps short at global
route. On the release layout it arrives at 363.2 ps at SS, 16.5 ps after the median, and the
merge loop's worst path starts there with 11.3 ps of setup slack (worst paths by class,
``make checks`` on the release layout).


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

The release run of commit c36b17e found the following worst slack over the whole block, port
paths included (estimates, since some paths end at macros). The worst setup path in ``func``
runs from ``host_rx_tready`` into the host receive stream's registers at every corner, and
misses by 0.6 ps at SS (section Open items).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - -0.6
     - +110.2
     - +167.9
   * - hold, ``func``
     - +21.6
     - +14.7
     - +7.9
   * - setup, ``shift``
     - +1,090.8
     - +1,398.2
     - +1,565.8
   * - hold, ``shift``
     - +21.6
     - +14.7
     - +7.9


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
stitched by location after placement. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``
(section Outline and pins gives their places). The flops are ASAP7 scan flops with an
inverting output, so a chain of an odd number of flops delivers the complement of what was
shifted in. Reset synchronizers stay out of the chains.

.. list-table:: Chains of the release layout (``make checks`` on the release layout, scan shift)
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
here. The shift simulation of ``make checks`` on the release layout shifts random bits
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
``build/offload_engine/views_check``. On the release layout ``make views`` ended with
``VIEWS PASS``. Its checks hold each model's clock tree paths to the layout's own arrivals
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

Each item stands with its figure and the run that gave it. The sign-off miss is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Sign-off
     - Not signed off. The release run of commit c36b17e ends with ``SIGNOFF FAIL``. It passes
       28 checks, among them electrical, clocks, static drop, DRC and LVS, and fails only the
       slack check, on the setup miss below. Every other item of that check passes, hold and
       ``shift`` included.
   * - Setup at ``host_rx_tready``
     - -0.6 ps at SS at one endpoint, ``host_rx_tready`` to
       ``u_host_rx_stream.host_rx_tdata[98]`` (release run of commit c36b17e). TT and FF pass.
       The router reads port paths about 55 ps better than sign-off, and the three hold cells
       (120 ps at SS) that the repair put on ``host_rx_tready`` before routing stay. Input
       margins of 55 and 70 ps in the routed repair, and a reference register chosen on
       extracted wires, left it open (run record "Scan pins, macro clock offsets and the
       routed input margin", section Parser-fix layout and the port reference). The project's
       own path classes read +3.4 ps on the same path (``make checks`` on the release layout).
       Until it is closed, ``host_rx_tready`` must reach the pin 0.6 ps earlier than its
       385 ps budget allows. The next fix to try is to take the three hold cells off in the
       routed ECO, since the path classes give the host receive inputs at least 43.7 ps of
       hold slack at FF.
   * - Routed utilization
     - 66.5% of the core (``make checks`` on the release layout), over the outline check's
       tolerance of 60 to 66% around the 63% target, so ``make checks`` ends with ``CHECKS
       FAIL`` (``check_outline``). The sign-off placement check passes. The parser fix for
       ``header_burst`` added about 1,000 flops (23,628 to 24,612 scan flops) after the outline
       of 57,452 um2 was set. The die-area goal allows up to 59,700 um2 (about 64%).
   * - Context write clock
     - Declared 50 ps early but measured 4.1 ps early at SS and 0.9 ps at FF (``make checks``
       on the release layout), so 26 hold buffers drive the context register files' write data
       pins. Hold into the context register files is met with 16.3 ps at FF. The clock tree
       check does not hold a group's measured offset to its declared one.
   * - Clock-path slew
     - The constraints set no clock-path slew limit, so the project's clock slew check prints
       the worst slew on the clock trees without judging it: 125.6 ps at SS on ``core_clk``
       (``scan_clk`` in ``shift``), at the input of a macro's clock buffer, 55.4 ps on
       ``host_clk`` and 44.3 ps on ``ring_clk`` (``make checks`` on the release layout).
       Sign-off's clock check passes the slew at the register clock pins, 28.8 ps at TT
       against 60 ps (release run of commit c36b17e).
   * - Testbench gaps
     - While both ports send header-only packets one a cycle, the twelfth in a row on a port
       can find all eight parser records taken. This is found by reasoning and not run, since
       no run sends more than four in a row. Under the project's four-state simulator seven
       bench runs fail while sign-off's two-state runs pass: six on the checksum bytes of the
       first transmit frame, from the simulator's pessimism in ``tx_ingest``, and
       ``reset_all``, whose random phase starts before any reset. The release run of commit
       c36b17e leaves 3 of 30 mutants of the ``all`` draw and 5 of 20 control mutants alive,
       against bars of 85% and 70% caught.
   * - Macro models
     - Every macro is timed from a typical-only view with a 10% derate. Slack, power and drop
       figures that rest on them are estimates. LVS takes the macros as black boxes at their
       LEF pins, since the GDS holds them empty.
