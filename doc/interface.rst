Offload engine interface
========================

This document gives what is seen at the ports and registers of ``offload_engine``: the
signals, the packet and stream formats, the credit rules, the register map, the
statistics counters and the outcome wherever two requests meet on one address or
resource. The design and the reasons behind the rules are in the specification (Offload
engine specification). All signals are active high except the resets.


Ports
-----

Budgets are the external input and output delays against the mean clock arrival at the
registers, with a minimum of 0. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output is loaded with 5 fF. Inside, the period less the budget and the setup uncertainty
is left, which gives 781.25 - 310 - 23 = 448 ps at the USB4 ports, 769.2 - 385 - 23 = 361 ps
at the host streams and 5,000 - 2,000 - 150 = 2,850 ps at the ring.

.. list-table:: Clocks, resets and test (south edge)
   :header-rows: 1
   :widths: 24 8 8 20 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget and use
   * - ``core_clk``
     - in
     - 1
     - 781.25 ps
     - core domain
   * - ``host_clk``
     - in
     - 1
     - 769.2 ps
     - host domain
   * - ``ring_clk``
     - in
     - 1
     - 5 ns
     - ring domain
   * - ``scan_clk``
     - in
     - 1
     - 10 ns
     - every flop in ``shift``
   * - ``core_rst_n``, ``host_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous
     - domain resets, low active, minimum lengths in the specification, section Resets
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - 2.0 ns, ``shift`` only
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 2.0 ns, ``shift`` only, 0 until the chains are stitched

.. list-table:: USB4 ports, N = 0 or 1 (west edge, ``core_clk``, 310 ps)
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``usbN_rx_valid``
     - in
     - 1
     - a receive beat is present
   * - ``usbN_rx_data``
     - in
     - 64
     - header or payload beat
   * - ``usbN_rx_last``
     - in
     - 1
     - last beat of the packet
   * - ``usbN_rx_credit``
     - out
     - 1
     - one pulse returns one packet credit
   * - ``usbN_tx_valid``
     - out
     - 1
     - a transmit beat is present
   * - ``usbN_tx_data``
     - out
     - 64
     - header or payload beat
   * - ``usbN_tx_last``
     - out
     - 1
     - last beat of the packet
   * - ``usbN_tx_ring``
     - out
     - 4
     - ring of the packet, valid with every beat
   * - ``usbN_tx_credit_valid``
     - in
     - 1
     - one credit for the ring below
   * - ``usbN_tx_credit_ring``
     - in
     - 4
     - ring of the credit

Receive pins lie in the upper half of the west edge and transmit pins in the lower half.

.. list-table:: Host streams (east edge, lower half, ``host_clk``, 385 ps)
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``host_rx_tdata``
     - out
     - 128
     - frame bytes, byte k of a beat in bits 8k+7 to 8k
   * - ``host_rx_tkeep``
     - out
     - 16
     - bytes kept
   * - ``host_rx_tlast``
     - out
     - 1
     - last beat of a frame
   * - ``host_rx_tuser``
     - out
     - 8
     - status, valid with ``tlast``
   * - ``host_rx_tvalid``
     - out
     - 1
     - beat present
   * - ``host_rx_tready``
     - in
     - 1
     - host takes the beat
   * - ``host_tx_tdata``
     - in
     - 128
     - frame bytes
   * - ``host_tx_tkeep``
     - in
     - 16
     - bytes kept on the last beat
   * - ``host_tx_tlast``
     - in
     - 1
     - last beat of a frame
   * - ``host_tx_tuser``
     - in
     - 8
     - request, taken from the first beat
   * - ``host_tx_tvalid``
     - in
     - 1
     - beat present
   * - ``host_tx_tready``
     - out
     - 1
     - engine takes the beat

.. list-table:: Register ring (south edge, ``ring_clk``, 2.0 ns)
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - beats from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - beats to the next node

That is 701 pins: 41 for clocks, resets and test, 284 at the USB4 ports, 310 at the host
streams and 66 at the ring.


USB4 receive
------------

A packet is one header beat followed by ceil(payload length / 8) payload beats, with
``usbN_rx_last`` on the final beat. Payload byte k of a fragment lies in bits
8(k mod 8) + 7 to 8(k mod 8) of payload beat k / 8, and the unused bytes of the final beat
are ignored. ``usbN_rx_valid`` may be low between the beats of a packet, and a new packet
may start in the cycle after a ``last``.

.. list-table:: Fragment header beat
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Rule
   * - 15:0
     - ``frame_id``
     - with the ring, the key of the frame
   * - 19:16
     - ``ring``
     - 0 to 15
   * - 25:20
     - ``index``
     - below ``count``
   * - 32:26
     - ``count``
     - 1 to 64
   * - 41:33
     - ``payload_length``
     - 1 to 256, at most ``frame_length``
   * - 55:42
     - ``frame_length``
     - 1 to 8,192
   * - 63:56
     - reserved
     - 0

A fragment that is not last carries the frame's common payload length L and lies at
byte index x L of the frame. The last one lies at the frame length minus its own length.
The reassembly rules (exactly once, lengths agree, discard, timeout, recovery) are in the
specification, section Receive rules.

Receive credits
~~~~~~~~~~~~~~~

Each ``usbN_rx_credit`` pulse allows the transport layer one packet on that port, and the
transport layer must not send a packet without a credit. A pulse lasts one cycle, and
pulses can come in consecutive cycles. After a core reset each port receives 64 page
credits and one queue credit, 65 pulses, once the context clear of 16 entries is done.
From then on the engine returns credits as pages are freed. A port collects page credits
only while it holds fewer than 64 unused ones and while its pages and unused credits
together are below its ``RX_PAGE_CAP`` field. Queue credits lie outside the cap. A port
gets a second queue credit while a packet of 144 payload bytes or less waits for its page,
and a queue credit comes back once its packet has a page, in both cases only while the
port's pages and unused page credits do not exceed the field. A packet sent on a queue
credit takes a free page whatever the cap, the oldest waiting packet first. An idle port therefore holds
min(64, field) + 1 unused credits, never more than 65, and at a field of 0 it takes one
packet at a time on its queue credit, or two while the waiting one is 144 bytes or less. Every packet sent
within its credits is taken, whatever the cycle in which it starts. The
exception is a long run of header-only packets, which are malformed. Each port takes at
least 11 of them in a row, and a longer run while the other port's fragments also wait for
the merge can drop a header as a header error (specification, section Header checks).
While complete frames wait for the host, a port also gets a credit only while it holds
fewer than 2 unused ones and while its own unused credits, plus those of the other port
counted up to 2, plus 2, do not exceed the free entries (specification, section Pages and
credits). A host that holds ``host_rx_tready`` low therefore stops both ports through their
credits.

After a core reset, beats that arrive before the port's first credit pulse are dropped,
and a packet that began before it is dropped up to its ``last``. A beat in the cycle of the
pulse counts as before it. The first beat after the pulse, or after that ``last``, is
taken as a header.

At most 16 frames can be open or waiting for the host at one time, over both ports and all
rings. A fragment that would open a 17th frame is dropped and counted as a no-entry drop,
so a far end should not interleave frames on more than 16 keys. Frames waiting for the
host do not cause such drops on their own, because credits are held back while they wait.
Credits that a port held before they began to wait are kept, though, and the other port can
open frames meanwhile until about 3 entries are left. A far end that spends such held
credits on new frames while the host does not read can meet no-entry drops for all but
about 3 of them.


USB4 transmit
-------------

Transmit packets use the header and payload layout above, with the reserved bits 0.
``usbN_tx_ring`` gives the packet's ring on every beat. ``usbN_tx_valid`` may be low between
the beats of a packet. A frame of F bytes is cut into ceil(F / S) fragments of S bytes with
the remainder last, where S is the fragment size in force when the frame was admitted
(``TX_FRAGMENT_SIZE`` held to 128 to 256 and rounded down to a multiple of 8). Frame IDs
come from one counter per ring, shared by both ports and set to 0 by a core reset.

Transmit credits
~~~~~~~~~~~~~~~~

A cycle with ``usbN_tx_credit_valid`` high returns one packet credit for ring
``usbN_tx_credit_ring`` of that port, and credits can come in consecutive cycles. Each port
counts up to 255 credits per ring, and a credit beyond 255 is lost. Every packet takes one
credit of its ring, and the engine never sends a packet on a ring that has none. At each
fragment boundary the oldest frame whose ring holds a credit goes next, so fragments of
frames on different rings can interleave, while frames of one ring leave in order. Each
port holds up to eight staged frames, so frames of a ring without credits do not stop the
other rings while the port has a free slot and a page within its share. A ring that has
had a frame waiting and no credit for between T - 1 and T ticks of 1,024 core cycles
(T = ``TX_RING_TIMEOUT``, 0 for never) is timed out until its next credit. Its waiting
frames are discarded and frames for it arriving meanwhile are dropped, each counted as
``tx_ring_timeouts``. Admission sees a ring's timeout one cycle late. A frame admitted in
the cycle the timeout starts is discarded from its slot, and one that arrives in the cycle
the timeout ends is still dropped. Either way it counts once.


Host receive stream
-------------------

The stream follows AXI4-Stream. A beat moves in a cycle with ``tvalid`` and ``tready``
both high, and a beat on offer stays unchanged until it moves. Frame byte k lies in lane
k mod 16 of beat k / 16. Every beat of a frame but the last keeps all 16 bytes, and the
last keeps bytes 0 to n - 1 (n from 1 to 16). ``host_rx_tuser`` is 0 on beats without
``tlast``.

.. list-table:: ``host_rx_tuser`` on the ``tlast`` beat
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Values
   * - 1:0
     - ``verdict``
     - 0 not checked, 1 good, 2 bad (3 is not used)
   * - 2
     - ``aborted``
     - 1 on the closing beat of a frame cut by a core reset
   * - 3
     - reserved
     - 0
   * - 7:4
     - ``ring``
     - ring of the frame, 0 on an aborted frame

A frame that a core reset cuts after its first beat has left is closed by one extra beat
with ``tlast``, ``tkeep`` 0, ``tdata`` 0 and ``tuser`` with ``aborted`` set and verdict 0.
That beat is sent however long ``host_rx_tready`` stays low, and no beat of a later frame
comes before it. The host must discard such a frame.


Host transmit stream
--------------------

The request in ``host_tx_tuser`` is taken from the first beat of a frame. ``tkeep`` is
taken only on the ``tlast`` beat, where it must keep bytes 0 to n - 1, and every other beat
counts as 16 bytes.

.. list-table:: ``host_tx_tuser`` on the first beat
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Values
   * - 0
     - ``port``
     - USB4 port of the frame
   * - 4:1
     - ``ring``
     - ring of the frame
   * - 5
     - ``checksum_request``
     - 1 to insert the TCP or UDP checksum
   * - 7:6
     - reserved
     - ignored

A frame longer than 8,192 bytes, or one whose ``tlast`` beat keeps no byte, is cut and
dropped, and so is a frame that a core reset cuts. Each such frame counts once in
``TX_HOST_DROPS``. Frames that are whole in the transmit crossing at a core reset are lost
uncounted, and a frame whose ``tlast`` beat was taken before ``host_tx_tready`` fell may be
either lost uncounted or counted. A checksum request on a frame that carries no TCP or UDP segment as the
specification defines it (section Checksums) is sent unchanged and counts
``tx_bad_requests``. The segment may follow one 802.1Q tag (TPID 0x8100), with IPv4 or
IPv6 behind it. ``host_tx_tready`` can stay low for as long as the frame at the head waits
for a frame slot (eight a port) or a staging page of its port, and frames behind it wait
too, whichever port they are for.


Register ring
-------------

The ring carries packets of two beats on consecutive cycles, a command beat and a data
beat, and a packet must follow at least one idle cycle. Every beat leaves the node two
``ring_clk`` cycles after it enters. A packet for another node, or one already done, passes
unchanged. A command beat without a data beat in the next cycle is dropped, and so is any
beat that is neither, such as the tail of a packet cut by a ring reset.

.. list-table:: Command beat
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Use
   * - 31
     - ``write``
     - 1 for a write, 0 for a read
   * - 30
     - ``done``
     - 0 when sent, set by the node that answers
   * - 29
     - ``error``
     - set with ``done`` for an unmapped address or a write to a read-only register
   * - 28:24
     - reserved
     - passed unchanged
   * - 23:16
     - ``node``
     - node number, 0x01 for this engine
   * - 15:0
     - ``address``
     - byte address of the register

The data beat carries the write data, or for a read any value, which the node replaces
by the register's value (0 on an error). A write's data beat leaves unchanged, with or
without ``error``. A write takes effect in the ring domain in the
cycle in which the data beat leaves the node's input stage.

Register map
~~~~~~~~~~~~

Bits not listed read 0 and are ignored on write. The fields sent to the core (``CONTROL``
to ``TX_RING_TIMEOUT``) reach it together in one core cycle, and ``STATUS.config_busy`` is
1 until they have. With both domains out of reset, no transfer pending and the clocks at
their nominal rates, a ``STATUS`` read whose data beat enters the node up to four
``ring_clk`` cycles after a write's data beat reads ``config_busy`` 1, and one five or more
cycles after it reads 0: the acknowledge comes back through three ``ring_clk`` stages. Ticks
are 1,024 core cycles (0.8 us).

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 26 10 30

   * - Address
     - Register
     - Access
     - Fields
     - Reset
     - Use
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x4F450001
     - "OE", revision 1
   * - 0x04
     - ``CONTROL``
     - RW
     - 0 ``rx_enable``, 1 ``tx_enable``
     - 1, 1
     - receive credits are granted while bit 0 is set, and fragments start while bit 1
       is set
   * - 0x08
     - ``RX_PAGE_CAP``
     - RW
     - 7:0 port 0, 15:8 port 1
     - 96, 96
     - pages plus unused page credits a port may hold, and the packets of its two queue
       credits can take two pages more (values above 128 act as 128)
   * - 0x0C
     - ``RX_TIMEOUT``
     - RW
     - 7:0
     - 32
     - receive age timeout in ticks, used as 1 to 63 (0 acts as 1, values above 63 as
       63)
   * - 0x10
     - ``TX_FRAGMENT_SIZE``
     - RW
     - 8:0
     - 256
     - bytes, reads back bits 8:0 of the write held to 128 to 256, and is rounded down to
       a multiple of 8 only when used
   * - 0x14
     - ``TX_STAGE_SHARE``
     - RW
     - 6:0 port 0, 14:8 port 1
     - 32, 32
     - staging pages a port may hold (values below 33 act as 33, so one 8 KB frame always
       fits and the next one can be staged behind it)
   * - 0x18
     - ``TX_RING_TIMEOUT``
     - RW
     - 7:0
     - 64
     - ticks that a ring may have a frame waiting and no credit before it times out (it
       times out after T - 1 to T ticks), 0 for never
   * - 0x1C
     - ``STATUS``
     - RO
     - 0 ``core_in_reset``, 1 ``host_in_reset``, 2 ``config_busy``, 3 ``counter_busy``
     - 0, 0, 1, 0
     - levels seen in the ring domain. ``counter_busy`` is 1 from a ``COUNTER_SELECT``
       write until ``ready`` or ``failed`` is set
   * - 0x20
     - ``COUNTER_SELECT``
     - RW
     - 6:0
     - 0
     - a write starts a snapshot read of that counter
   * - 0x24
     - ``COUNTER_STATUS``
     - RO
     - 0 ``ready``, 1 ``failed``
     - 0, 0
     - snapshot state
   * - 0x28
     - ``COUNTER_LOW``
     - RO
     - 31:0
     - 0
     - snapshot bits 31 to 0
   * - 0x2C
     - ``COUNTER_HIGH``
     - RO
     - 31:0
     - 0
     - snapshot bits 63 to 32
   * - 0x30
     - ``TX_HOST_DROPS``
     - RO
     - 15:0
     - 0
     - transmit frames cut in the host domain, wraps, cleared by a host reset

Any other address answers with ``error``. ``STATUS.config_busy`` reads 1 after a ring or
core reset until the configuration has been sent again.

To read a counter, write its number to ``COUNTER_SELECT`` and poll ``COUNTER_STATUS``.
When ``ready`` is 1, ``COUNTER_LOW`` and ``COUNTER_HIGH`` hold one 64-bit value taken in a
single core cycle, so a carry between the two reads cannot mix halves. When ``failed`` is
1 a core reset cut the read, and it must be started again.

``TX_HOST_DROPS`` takes the host count only when two ``ring_clk`` samples of it in a row
agree, so after a host reset it reads the count before the reset or 0 and never a mix of
the two. It shows a change of the count three to four ``ring_clk`` cycles after it (one
more when a synchronizer stage resolves late). While frames are cut more often than once a
``ring_clk`` cycle it can keep an older count until the rate falls.


Statistics counters
-------------------

Counter n counts event n, 64 bits wide, and counters 24 to 127 read 0. The numbers are
those of the event constants in the RTL package (``offload_pkg``). A core reset clears
every counter, and events during the clear are kept. Events that both parsers can report
have a counter for each port.

.. list-table::
   :header-rows: 1
   :widths: 9 26 65

   * - Event
     - Name
     - Counts once for each
   * - 0
     - ``rx0_fragments``
     - packet received on port 0, whatever its fate (beats dropped before the port's first
       credit pulse are not counted)
   * - 1
     - ``rx1_fragments``
     - packet received on port 1, whatever its fate (beats dropped before the port's first
       credit pulse are not counted)
   * - 2
     - ``rx_frames``
     - frame written whole into the host crossing
   * - 3
     - ``rx_checksum_bad``
     - frame written whole into the host crossing with verdict bad
   * - 4
     - ``rx0_duplicates``
     - fragment on port 0 whose index had already arrived in its frame (open or
       complete)
   * - 5
     - ``rx_length_errors``
     - fragment whose lengths disagree with its frame, or malformed
   * - 6
     - ``rx0_header_errors``
     - fragment on port 0 failing the header checks
   * - 7
     - ``rx0_no_entry``
     - fragment on port 0 dropped on a miss with no free entry
   * - 8
     - ``rx_timeouts``
     - open frame moved to discard by its age
   * - 9
     - ``rx_page_recoveries``
     - open frame discarded by page recovery (a frame whose age runs out during the
       recovery's scan counts in ``rx_timeouts`` alone)
   * - 10
     - ``rx0_discard_drops``
     - fragment on port 0 dropped because its frame is discarding
   * - 11
     - ``rx_aborted``
     - frame closed with the aborted flag after a core reset, counted once the core is
       back. A close that a host reset follows before the core leaves reset is not counted
   * - 12
     - ``tx_frames``
     - frame staged and passed to its port
   * - 13
     - ``tx0_frames``
     - frame whose last fragment was sent on port 0
   * - 14
     - ``tx1_frames``
     - frame whose last fragment was sent on port 1
   * - 15
     - ``tx0_fragments``
     - fragment sent on port 0
   * - 16
     - ``tx1_fragments``
     - fragment sent on port 1
   * - 17
     - ``tx_ring_timeouts``
     - frame discarded or dropped because its ring timed out
   * - 18
     - ``tx_bad_requests``
     - checksum request on a frame without a TCP or UDP segment
   * - 19
     - ``rx1_duplicates``
     - as event 4, on port 1
   * - 20
     - ``rx1_header_errors``
     - as event 6, on port 1
   * - 21
     - ``rx1_no_entry``
     - as event 7, on port 1
   * - 22
     - ``rx1_discard_drops``
     - as event 10, on port 1
   * - 23
     - ``rx_host_reset_drops``
     - frame whose rest the reader dropped at a host reset

A frame lost in the receive path is counted once, by its cause. A discarding entry that
later retires by age is not counted again.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both ports' headers for one new key in one cycle
     - One entry. Port 0's header allocates and port 1's header joins that entry. With the
       same index, port 1's fragment is a duplicate (``rx1_duplicates``) and the frame is
       discarded.
   * - Headers for one new key in consecutive cycles, either port
     - One entry. The second header's compare stage sees the allocation still in the
       update stage and hits it.
   * - Merges of one entry 1, 2 or 3 cycles apart
     - Every fragment is merged once. At 1 cycle the add stage's result is forwarded, at 2
       the write stage's data (the read returns the old context), at 3 the read sees the
       written context. The outcome equals that of any larger distance.
   * - Both ports' descriptors ready in one cycle
     - The merge takes one a cycle, alternating between the ports.
   * - Timeout sweep against a late header
     - A discarding entry does not retire while a header for it is in the compare or
       update stage or a fragment of it is in flight. The late fragment is dropped as a
       discard drop, and the entry retires afterwards.
   * - Open frame reaching its timeout in the cycle of a header's update
     - The fragment is accepted. The sweep passes over an open frame while a header for
       it is in the update stage or a fragment of it is in flight, and times the frame out
       at a later visit if it is still open. A frame is never delivered in part, and no
       page is lost.
   * - Late duplicate against the reader's take of that frame
     - The reader begins a frame when it takes the frame's completion record. A take in the
       same cycle as the duplicate's update counts as begun, so the frame is delivered
       whole and only the duplicate is dropped. Otherwise the frame is discarded and
       skipped.
   * - Duplicate whose update falls in the cycle its frame completes
     - A late duplicate, as above. An idle reader takes the frame in that cycle, so it is
       delivered whole, and a reader busy with earlier frames leaves it queued, so it is
       discarded and skipped. Every page is freed once.
   * - Page recovery in the cycle a frame completes
     - The frame completes and is delivered. Only open frames are chosen, and a chosen
       frame that completes or times out before or in the cycle of the decision ends
       that scan with nothing discarded and nothing counted.
   * - One freed page, both ports' queued fragments waiting
     - The ports take such pages by turns. The turn passes only when one port has lost a
       page to the other.
   * - One free page, both ports qualifying for a page credit
     - The port whose pages plus unused page credits are fewer takes it. With equal counts
       the ports take such pages by turns in the same way. A port holding 64 unused
       credits does not qualify.
   * - Header for a new key with all 16 entries in use
     - The fragment is dropped, its page freed, and ``rx0_no_entry`` or ``rx1_no_entry``
       counts it. The entries in use are unchanged.
   * - Copy of a one-fragment frame after that frame was delivered and its entry retired
     - The copy opens a new frame, which completes and is delivered again. The engine
       cannot tell it from a frame that reuses the frame ID.
   * - Reader and write queues on one bank
     - Priority: the reader's first read, the two write queues in alternating order, the
       reader's second read. When a write queue holds 8 or more words with a page not yet
       written and writes none in a cycle, the reader issues no read in the next cycle. The loser waits a cycle, and a word is never read before it is
       written.
   * - Two fragmenters and the ingest on one staging bank
     - The fragmenters go first, alternating, and the ingest write waits.
   * - Transmit credit for a ring in the cycle its last credit is taken
     - Both count, and the ring keeps one credit.
   * - Transmit credit for a timed-out ring
     - The ring is no longer timed out from the next cycle. A frame discarded in the same
       cycle stays discarded.
   * - Ring write to a configuration register during a copy to the core
     - The copy in flight completes with the old values, and the new values are sent
       after it, so the core ends with the last value written.
   * - ``COUNTER_SELECT`` written during a counter read
     - The read in flight completes and its value is discarded, and the new counter is
       read. ``ready`` is 0 until the value of the last select written is in.
   * - ``COUNTER_LOW`` or ``COUNTER_HIGH`` read during a counter read
     - Both return the previous snapshot, which changes only when ``ready`` rises.
   * - Counter read during its counter's update
     - The read is one more slot of the statistics scan and cannot overlap an update of
       the same counter. It returns every event taken up to the cycle before its slot
       starts, and an event in that cycle is counted afterwards.
   * - Ring access while the core is in reset
     - Register reads and writes work. Configuration writes are kept and sent after the
       core's release, and a counter read ends with ``failed``.
   * - Core reset alone
     - The host sees an open receive frame closed with ``aborted``, ``host_tx_tready``
       low within four ``host_clk`` edges and the cut transmit frame dropped. The USB4
       ports restart from no credits, and beats before each port's first credit pulse are
       dropped as above. Minimum lengths (29 ``core_clk``, 8 ``host_clk`` and 1
       ``ring_clk`` cycles) and the first transfer after release are in the
       specification, section Resets.
   * - Host reset alone
     - Frames in the receive crossing and the frame being written into it are lost (only
       the latter counts, as ``rx_host_reset_drops``), and the next frame delivered is
       whole. A
       partial transmit frame is freed.
   * - Ring reset alone
     - The packet in progress is dropped, the registers and the core's configuration
       return to reset values, and traffic goes on.
