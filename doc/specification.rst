Offload engine specification
============================

The offload engine is the inter-domain networking block of the USB4 host-to-host
controller. It takes fragments from both USB4 ports, reassembles them into Ethernet
frames and hands each frame to the host on one 128-bit AXI4-Stream, with the TCP or UDP
checksum verdict in its status. In the other direction it takes Ethernet frames from the
host, inserts the TCP or UDP checksum where the host asks for it, and cuts each frame
into fragments for one of the two ports. A frame leaves only when each of its fragments
arrived exactly once and their lengths agree.

The engine is one flat hardened level, ``offload_engine``, on ASAP7. It holds 19 SRAM
macros and is built with 16 open frames (``OPEN_FRAMES``), which gives 87,693 synthesized
cells in the first synthesis (section Sizing).
Ports, registers, statistics and the outcome wherever two requests meet on one resource
are given in the interface document (Offload engine interface).


Data flow
---------

A received fragment is one transport packet: a 64-bit header beat (frame ID, ring, index,
count, payload length and frame length) and up to 256 payload bytes. A frame is keyed by
its ring and frame ID, and its fragments can arrive on either port in any order.

Each port has its own ``rx_parser``. It checks the header, counts the payload beats
against the length, forms the 16-bit ones-complement partial sum of the payload and, on
index 0, parses the Ethernet, IP and TCP or UDP headers. ``frame_match`` looks the key up
among the open frames and allocates an entry on a miss. The payload is written into a
256-byte page that ``page_allocator`` reserved when it granted the credit for the packet.
After the last beat the parser passes a descriptor to ``frame_merge``, which reads the
frame's 128-bit context, adds the fragment and writes the context back. When the last
missing fragment has been merged, the frame is complete and ``rx_reader`` reads its pages
in index order, packs the bytes into 16-byte beats and writes them into
``host_rx_crossing``. The first beat is sent from ``frame_head``, which the parsers fill
with the first 16 bytes of every open frame. ``host_rx_stream`` puts the beats on the
AXI4-Stream in ``host_clk``.

On transmit, ``host_tx_stream`` registers the host's AXI4-Stream and counts each frame's
bytes. The beats cross to ``core_clk`` in ``host_tx_crossing``, where a flop column beside
the data carries each beat's last flag and byte count. The core side looks the last flag up
a cycle ahead, at the pointer that its next read will use, so that the end of a frame reaches
the request queue from a flop; a beat is read only once the synchronized write pointer shows
it, so its flag is stable when it is looked up. The core side also backs the register
file output with one skid entry and carries each frame's request beside its beats, so no
read and no flop of the crossing waits for the ingest's ready in the same cycle, and that
handshake is no longer a timing path through both units. ``tx_ingest`` gives the frame the
next frame ID of its ring, writes it into linked pages of the staging buffer and sums the
TCP or UDP segment with its pseudo-header on the way. Once the frame's last word is
written, it goes to the ``tx_fragmenter`` of its port, which cuts fragments of the
programmed size, puts the header beat in front, patches the checksum into the first
fragment and sends each fragment when its ring holds a credit.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 52 16

   * - Unit
     - Clock
     - Function
     - Cells (plan estimate)
   * - ``rx_parser`` (two)
     - core
     - header checks, beat count, partial sum, L2 to L4 parse and header and
       pseudo-header sums on index 0, offset parity
     - 2 x 4,000
   * - ``frame_match``
     - core
     - open-frame array in flops (key, arrival bitmap, count, state, generation,
       in-flight count, age), two searches and up to two allocations a cycle
     - 30,000 at 64 entries
   * - ``frame_merge``
     - core
     - context read, forwarding, byte swap, end-around-carry add, write-back,
       completion and error decision
     - 4,000
   * - ``page_allocator``
     - core
     - free-page bitmap, per-port credits, page tags (entry, index, port, length),
       pages per entry
     - 8,000
   * - ``rx_buffer``
     - core
     - per-port write queues of 25 words, bank arbiter, 8 banks
     - 8,000
   * - ``rx_reader``
     - core
     - completion queue, page search one page ahead, two 8-bank read muxes,
       realigner, trailer sum and verdict, first beat from the head row
     - 7,000
   * - ``frame_head``
     - core
     - first 16 bytes of each open frame in flops with a clock gate a byte, one write
       port for both parsers, one registered row read
     - none planned (with the parser and reader parts, 6,314 more cells in synthesis)
   * - ``host_rx_crossing``, ``host_tx_crossing``
     - core, host
     - dual-clock FIFOs on the register files, Gray pointers, per-beat flop column,
       per-frame descriptors, a skid entry on the transmit core side
     - 2 x 2,500
   * - ``host_rx_stream``, ``host_tx_stream``
     - host
     - AXI4-Stream registers, ``tkeep`` and ``tlast``, frame cuts at resets
     - 1,000
   * - ``tx_ingest``
     - core
     - frame parse, L4 sum, frame ID per ring, staging page allocation and write
     - 5,000
   * - ``staging_buffer``
     - core
     - write queue, bank arbiter, 4 banks, page links
     - 2,000
   * - ``tx_fragmenter`` (two)
     - core
     - eight frame slots, frame choice by ring credit, cutting, header beat, checksum
       patch, ring timeouts
     - 2 x 3,000
   * - ``statistics``
     - core
     - event accumulators flushed into the counter RAM
     - 3,000
   * - ``register_ring``, ``control_registers``
     - ring
     - ring node, configuration and status
     - 3,000
   * - ``control_crossing``
     - ring, core
     - toggle handshakes for configuration and counter reads
     - 1,000
   * - ``clock_reset``
     - all
     - clock muxes at the roots, reset synchronizers
     - small

The cell column gives the plan's estimates. The first synthesis found the receive buffer,
the reader, the page allocator and the fragmenters two to four times larger than these
(section Sizing).

SRAMs, register files, clock gates, clock muxes and synchronizers are used only through
their wrappers (``sram_256x128``, ``sram_128x64``, ``regfile_64x64``, ``clock_gate``,
``clock_mux``, ``synchronizer``, ``reset_synchronizer``).


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 781.25 ps (1.28 GHz)
     - both USB4 ports and every unit between them and the host crossings. It is the
       PHY's 25.6 GBd symbol clock divided by 20 and is shared with the transport layer.
   * - ``host_clk``
     - 769.2 ps (1.3 GHz)
     - the host streams and the host side of the crossings, asynchronous to the others
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - register ring node and control registers, asynchronous
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - every flop in scan shift

There are two modes. In ``func`` the ports ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, a clock mux at each functional root (``clock_reset``) replaces the
clock by ``scan_clk``, the reset synchronizers pass their port straight through so that
reset stays controllable, and clock gates are held open by ``scan_en``. That bypass is one
AND-OR cell, like the clock muxes, so that in ``func`` ``test_mode`` switches the port's
term off and the port reaches nothing but its synchronizer. Each domain has
its own active-low reset, asserted asynchronously at its synchronizer and released after
two edges of its clock. Everything else uses synchronous reset, because no ASAP7 scan
flop has an asynchronous reset.


Receive rules
-------------

Header checks
~~~~~~~~~~~~~

The parser takes the first beat after a ``last`` as the header. After a core reset it
starts with the port's first credit pulse (section Resets). A header passes when the reserved bits are 0, the count is 1 to 64,
the index is below the count, the payload length is 1 to 256, the frame length is 1 to
8,192 and the payload length is not above the frame length. A failing header drops the
fragment, frees its page and counts a header error for its port. A fragment whose payload beats
disagree with its payload length (``last`` early or late) is malformed. The parser writes
at most ``ceil(payload length / 8)`` beats into the page, and the frame of a malformed
fragment is discarded as a length error.

A header-only packet (a header beat with ``last``) is always malformed, or fails the header
checks, because the payload length is at least 1. It has nothing to write, so it takes no
page. Its credit gives the page reserved behind it back to the pool, or gives the port a
queue credit back if it came on one. The fragment still goes through ``frame_match``
and the merge like any other, so a header that passes the checks discards its frame.

Each parser keeps up to eight fragments from the header until the merge takes them or they
are dropped, and a fragment stays there at least five cycles. The request for the match
goes out a cycle after the header, the response comes two cycles later, it is registered in
the next cycle and the merge can take the fragment in the one after. A fragment with
payload takes two cycles or more at the port, so such traffic never fills the eight.
Header-only packets can come one a cycle. While the merge takes the port's fragments in
every cycle, the parser keeps up with any number of them. When the other port's fragments
wait at the merge too, the merge takes the two ports by turns, and each parser then takes
at least 11 header-only packets in a row. A longer run can fill it, and the next header is
then dropped and counted as a header error, although it was sent within the credits. Its
credit comes back as a header-only packet's does, whether or not the packet had payload.
A packet that arrives while as many fragments wait for pages as the port holds queue
credits was sent without a credit, so it is dropped the same way and gives nothing back. The
bench run ``header_flood`` sends runs of 11, 12, 16 and 24 on both ports at once (and 40 on
one port alone): the 12th of a run on both ports is the first header dropped, and none is
dropped on one port alone (Top-level testbench, section Runs). A run sent as one frame of
seven or more header-only fragments on one port brings the merge's count of owed discard
drops to 3, which its 3-bit count holds with the assertion that it stays below 7 (section
Reassembly).

Reassembly
~~~~~~~~~~

``frame_match`` holds ``OPEN_FRAMES`` entries (16), each free, open, complete or discarding.
Its search runs in two stages (compare, then update), and the response to a header comes
two cycles after it. The compare stage checks the other port's header of the same cycle
and the allocation still in the update stage, so one key never gets two entries. In one
cycle, port 0's header goes first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Statement
   * - Allocation
     - A header that misses takes a free entry, opens a frame and advances the entry's
       4-bit generation. A miss with no free entry drops the fragment, frees its page and
       counts a no-entry drop for its port.
   * - Exactly once
     - Every index from 0 to count minus 1 must arrive once. A second arrival of an index
       of an open frame moves the frame to discard and counts a duplicate for the port it came
       on.
   * - Lengths agree
     - Every fragment carries the frame's count and frame length as first seen. Every
       fragment but the last carries the same payload length L, L x (count - 1) is below
       the frame length, and the last fragment carries the frame length minus
       L x (count - 1). A fragment that contradicts what its frame has merged so far is a
       length error, found at that fragment, whether the last fragment merges before or
       after the others. A fragment is a length error by itself, even as the first of its
       frame, when its count and frame length leave no room for it. A fragment that is not
       last must leave the last 1 to 256 bytes, and the last must leave the others from
       count - 1 to 256 x (count - 1) bytes in all (the last of count 2 as long as the
       frame fails, and so does index 0 of count 3 with L 100 and frame length 200). A
       last fragment whose remainder is not a multiple of count - 1 (101 bytes of 300 at
       count 3) passes alone and is found at the first other fragment of its frame. The
       frame goes to discard, and
       ``rx_length_errors`` counts it.
   * - Offsets
     - A fragment that is not last starts at index x L, and the last one at the frame
       length minus its own length. The parser alone knows the start's parity (index and
       L both odd, or frame length and last length of different parity).
   * - Completion
     - A frame is complete when its merged count equals its count with no error. Its entry
       stays complete until the reader has finished it, so page tags stay unique.
   * - Generation
     - A context whose stored generation differs from the descriptor's is empty, which
       opens a new frame without a clearing write. A context of all zeros is empty too.
       The merge writes a context back for every descriptor it takes, whatever the
       frame's state, so every allocation writes its generation before the entry can be
       allocated again and an old context never aliases a new frame.
   * - Discard
     - A discarded frame never leaves. ``page_allocator`` frees every page tagged with
       its entry, and later fragments of the frame are dropped without a page and counted
       as discard drops for their port. A fragment that was accepted before its frame went
       to discard (one right behind a header-only fragment, say) finds the entry closed at
       the merge's write stage, frees its page there and is counted as a discard drop too.
   * - Age timeout
     - An entry's age counts ticks of 1,024 core cycles (0.8 us) from its allocation,
       and it keeps counting when the entry enters discard. An open frame whose age
       reaches T moves to discard and counts ``rx_timeouts``. A discarding entry retires
       when every index has been seen or its age reaches T. T is ``rx_timeout`` held to
       1 to 63, a bound derived below.
       The sweep passes over an open frame that has a fragment in flight or a header in
       the update stage, and times it out at a later visit. An accepted fragment
       therefore always merges into an open frame, and the delay is bounded because a
       frame accepts at most 64 fragments.
   * - Retirement
     - A complete entry retires when the reader reports it done, and a discarding one as
       above. No entry retires while its in-flight count is above zero or while a header
       for it is in the compare or update stage.
   * - Late duplicate
     - A fragment of a complete frame whose reading has begun is dropped alone and
       counted as a duplicate for its port. If the frame is still queued for the reader,
       it moves to discard instead, its pages are freed and the reader skips it. Reading
       begins when the reader takes the frame's completion record, which an idle reader
       does in the cycle the merge completes the frame, and a take in the same cycle as
       the duplicate's update stage counts as begun. A duplicate whose update stage falls
       in the cycle that the merge completes its frame is therefore a late duplicate too:
       the frame is delivered when the reader is idle, and discarded when it is queued
       behind other frames.
   * - Page recovery
     - When a port's queued fragment waits for a page, or the port holds more pages than
       its cap and no credit, the merge is empty, no frame is complete, the reader is idle, the other port's parser is between packets and no
       freed page is still on its way back, all for 16 cycles in a row, the oldest open
       frame holding pages filled by that port moves to discard and counts
       ``rx_page_recoveries``. Oldest means the greatest age in ticks, and the choice among
       equal ages is free. The next recovery waits until the pages of the previous one
       are free. A parser is between packets from the last beat of one packet to the
       header of the next, even while the record of its own fragment waits for a page. A
       frame that leaves the open state by another rule while the scan looks for the oldest,
       up to and including the cycle of its decision (its age runs out, or it completes),
       is not discarded by the recovery, and the scan then discards and counts nothing.

A fragment that finds its frame discarding at the write stage and a later fragment of the
same port that ``frame_match`` drops can bring their discard drops in the same cycle, while
``statistics`` takes one event of a kind a cycle. The merge keeps the surplus in a count
for each port (``owed_drops``), which drains one a cycle. The count grows in a cycle that
brings both drops, holds in a cycle with one and falls by one in a cycle with none. A
header reaches the update stage, where its entry's state is read, two cycles after the port
register, and its parser drop is counted two cycles later. An accepted header gives no
parser drop. Its fragment is written four cycles after the update stage at the earliest
(response registered, merge read, add, write), and the merge drop is counted in the next
cycle. While the count stays above zero, each merge drop of a fragment whose header came in
that time is offset by the parser drop that its own header did not give. The count can
therefore reach only the number of accepted fragments of the port that had not reached the
write stage when it left zero. With the merge taking the port every cycle, at most three
fragments lie between the update and write stages, and a frame of seven or more header-only
fragments on one port brings the count to 3.

When the other port's fragments wait at the merge too, the merge takes the ports by turns
and accepted fragments also wait among the parser's eight records. When the count leaves
zero, the records of the port's last three headers are still held, because their fate is
not known yet. Each of them is a discarded header, whose drop the count needs, or a header
that gave no parser drop, which takes one off the count. A header that finds the records
full takes one off as well. That leaves five records for accepted fragments, and when all
five are used the next header finds the records full, so the records add at most four.
With the two fragments in the merge's add and write stages, the count never exceeds 6. It
reaches 6 when index 0 of a frame of header-only fragments, sent one a cycle, waits seven
cycles for the merge behind earlier fragments of its port (three one-fragment frames, say,
while the other port's fragments take every second merge cycle), and the merge then takes
the port every cycle. Indices 1 to 6 are accepted behind index 0, and their six merge drops
meet the parser drops of indices 7 to 12. The count has 3 bits, and the merge asserts that
it stays below 7. A count of 7 would still be exact, but an eighth drop would wrap it and
lose eight. Every record added to the parser raises the bound by one, so a ninth record
would need a fourth bit.

The timeout must retire every entry before its frame ID can come back. Frame IDs are 16
bits for each ring, and the sender takes them from one counter per ring for both ports,
as ``tx_ingest`` does. A one-fragment frame of L bytes takes 1 + ceil(L / 8) beats, so with
every frame of one ring on both ports at once an ID returns after
65,536 x (1 + ceil(L / 8)) / 2 core cycles. The shortest return comes with frames of 1 to 8
bytes, two beats each: 65,536 cycles, which is 64 ticks or 51.2 us (64-byte frames take
230.4 us). An entry's age runs from its allocation whatever its state, so an entry lives
at most T ticks, plus up to two visits of the sweep pointer (32 cycles), the merge of its
fragments still in flight and the page sweep of a discarded frame (together under 200
cycles, within the 0.8 us left below). T is therefore held to 63 ticks, 50.4 us, which leaves 0.8 us to the first return.
The reset value of 32 gives 25.6 us. The bound takes the fragments of a frame to arrive
within its timeout. The far end's fragmenter can stall a frame halfway while its ring has
no credit, for up to its own ring timeout (``TX_RING_TIMEOUT``, 64 ticks at reset, or
without end at 0), so the system must set that timeout below the receiver's T. A fragment
that comes later than T ticks after its frame opened finds the entry retired, opens a new
one that times out in turn, and can meet the frame's ID when it comes back. A fragment still arriving after
T ticks defers its open frame's timeout until it has merged. Note that transmit frame IDs
restart at 0 after a core reset, so a far end that still holds a partial frame with an
early ID will discard the first frame of that ring, until its own timeout clears it.

A complete entry is retired once the reader has finished it, so the same key can open a new
frame at once. A late copy of a one-fragment frame that arrives after its frame has been
delivered and retired therefore opens a new frame, which completes with that one fragment
and is delivered a second time. The engine cannot tell such a copy from a frame that reuses
the ID, so the case stays a known limit of the design. The message
model of the reassembly protocol found this case (section Verification). Copies of
fragments of larger frames open a frame that never completes and ends by its timeout.

With 16 entries, at most 16 frames can be open or waiting for the reader at one time, on
both ports and all rings together. A far end that interleaves frames on more than 16 keys
(one frame on each of the 16 rings of both ports is 32) gets no-entry drops for the
fragments that find no free entry. Their frames can no longer complete and end by the age
timeout.

Merge pipeline
~~~~~~~~~~~~~~

The merge takes one descriptor a cycle from the two ports, alternating when both wait.
The context of 128 bits lies in two ``regfile_64x64`` side by side.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - read
     - arbitration, context read address, forwarding selects for the next stage
   * - add
     - context data, forwarding, byte swap for an odd start, end-around-carry add of the
       partial sum, merged count and length checks, registered as two flags (counted,
       error)
   * - write
     - context write-back, completion or error decision from the two flags and the
       entry's open state, page tag write, completion record to the reader

Fragments of one entry can reach the merge on consecutive cycles. At a distance of one
cycle the second fragment's read returns the context before the first one's add, so the
add stage forwards its own result. At two cycles the read and the write fall on the same
edge and the register file returns the old data, so the write stage's data is forwarded.
At three cycles and more the read sees the written context. Forwarding applies only when
entry and generation both match.

At completion, the header sum is removed and the pseudo-header sum added, and the
completion record carries the frame sum, the L4 kind and the IP end to the reader.

Pages and credits
~~~~~~~~~~~~~~~~~

The receive buffer holds 128 pages of 256 bytes (8 banks x 256 rows x 16 bytes = 32 KB),
and every fragment with payload takes one page whatever its length (a header-only packet
takes none, section Header checks). The pages form one pool. A credit pulse on
``usbN_rx_credit`` reserves either a page for the port's next packet or room in the port's
write queue, where the fragment waits until a page frees (a queue credit). Each write queue
holds 25 words, which is a waiting fragment of up to 9 words (144 bytes) with a whole
fragment of 16 words behind it.

The allocator reserves queue room for every fragment without a page. A waiting fragment
whose header is in reserves its own word count, which the parser sends with its page
request, and a queue credit whose packet has not arrived or whose header is not parsed yet
reserves 16 words. A port gets a further queue credit while the reserved room plus 16 is
at most 25, and it holds at most two. Every queue credit, the second included, also needs
the port's pages plus unused page credits at or below its cap and is subject to the entry
rule at the end of this section. A port with no fragment waiting therefore gets one queue
credit, and a port whose waiting fragment has 9 words or less gets a second one as soon as
that fragment's header is in, so it can send its next fragment without a gap.
The allocator decides from registered requests, so the second queue credit leaves 2 cycles
after the header, well inside the 17 cycles of a 128-byte fragment. A last fragment of 16
bytes or less takes only 2 or 3 cycles, so it must not go out on a port's last credit while
that credit is a queue credit (section Page pool and staging).

A page request takes one of the port's unused page credits whenever the port holds one,
whichever credit its packet came on, and waits only when the port holds none. The
allocator issues no page credit to either port while a fragment waits (rule 1 comes
before rule 2), so a port never holds an unused page credit while one of its fragments
waits. If a page becomes a page credit just before a fragment on a queue credit asks, that
fragment takes the page, and the packet sent on the page credit waits in its place on the
same queue slot. The parser asks for pages in packet order, one fragment at a time, so a
fragment with a page never sits behind a waiting one in the write queue.

The allocator hands out pages by these rules, in this order:

#. A freed page goes first to a fragment waiting in a write queue, whatever the port's
   cap. When both ports wait and only one page is free, the ports take it by turns. The
   turn passes only when one port has lost a page to the other, because pages often free
   at a fixed even period, and a turn that changed every cycle would hand each page to the
   same port. Within a port the oldest waiting fragment comes first. A queue credit is
   granted again once its fragment has a page, by the room rule above and while the port's
   pages plus unused credits do not exceed its cap.
#. Otherwise it becomes a credit for a port whose pages (reserved, written or waiting for
   the reader) plus unused credits are below its cap (``rx_page_cap0``, ``rx_page_cap1``)
   and which holds fewer than 64 unused credits. When both ports qualify for one page, the
   port whose pages plus unused page credits are fewer takes it, and with equal counts
   they take it by turns in the same way. A port whose count leads by 1 or 2 leaves the
   last 2 or 3 pages to the other (section Page pool and staging).
#. Otherwise it stays free.

A page freed by the merge or a discard sweep is reused only once both write queues have
issued every word pushed before the free, because such a word may belong to it. The words of
a fragment that waits for a page count as issued here, because they can only belong to a page
granted later (section Bank conflicts and queue depth). A page
freed by the reader is free at once, but it leaves the page count of its port and of its
entry two cycles after the free, because the allocator looks its tag up from a local copy
of the page number. Until then the port and the entry count the page as held, which can
delay a credit by up to two cycles. At most one credit pulse leaves each port per cycle, and after reset each port gets 64 page
credits and then one queue credit, 65 pulses in the first 65 cycles of granting. A port
collects page credits only while it holds fewer than 64 unused ones. That limit keeps an
idle port from holding more than half the pool.

Queue credits lie outside the cap. The cap bounds a port's pages plus unused page credits,
and the fragments of the two queue credits may take two pages more, so a busy port holds at
most its cap plus two pages. With the reset caps of 96 the other port keeps at least 30
pages. An idle port holds min(64, cap) + 1 unused credits, because the second queue credit
needs a waiting fragment. At cap 0 that is one queue credit, so the port takes one packet
at a time, or two while the waiting one is 144 bytes or less. Every one-fragment frame is
placed and delivered.
A port above its cap with no credit counts for page recovery, so at a cap below a frame's
fragment count recovery can end a frame whose remaining fragments would have come on the
other port, if that port stays between packets for 16 cycles. After a core reset the caps
and ``rx_enable`` hold their reset values until the ring's configuration copy arrives
(``STATUS.config_busy``), and credits granted until then follow those values.
A port that reaches its cap while the pool has a free page holds at most its cap plus one
pages, because the fragment on its queue credit takes that page at once and brings no
second queue credit. A frame with more fragments than its port's cap plus one therefore
completes on that port alone only if the fragment on the first queue credit is 144 bytes
or less and finds the pool full, and a frame with more than its cap plus two never does (an
8 KB frame of 128-byte fragments under a cap below 62, for example). Such frames end by
page recovery. At cap 0 with a free page, for example, a frame of two fragments gets one
page and is ended by page recovery. The same happens to an 8 KB frame of 128-byte
fragments on a port with a larger cap while the other port holds its 64 unused credits and the pages of a
partial frame. The frame needs 64 pages, which the pool cannot give, and page recovery ends
it although the far end kept within its credits.

Credits also need free entries while the reader holds some. The allocator counts the
tagged pages of every entry, and an entry is in use while it is open or still holds a
page. An entry that holds pages without being open belongs to a complete frame waiting for
the reader, or to a discarded one whose sweep has not begun. While such an entry exists,
a port gets a page credit (rule 2) or any queue credit only if it holds fewer than 2 unused
credits, and if its own unused credits plus those of the other port, counted up to 2, fit in
the free entries less 2 for the grants of one cycle and less the headers whose credit is
spent but whose entry ``frame_match`` does not show yet. For example, with 10 complete
frames waiting, 2 open and no header in transit, 4 entries are free. A port without an
unused credit then gets one whatever the other port holds, and a port with one unused
credit gets a second only while the other holds one at most.

A host that stops reading therefore stops the link through the credits. The other port's
credits count only up to 2, because at full rate a complete frame waits for the host almost
all the time, and a port with longer fragments spends its credits more slowly and holds
many that it was given while no frame waited. Counted in full, they would keep the port
with the shorter fragments from any credit until the reader had emptied every complete
frame. Credits that a port held before the frames began to wait are not taken back, and
the other port may open frames meanwhile until about 3 entries are left. A far end that
spends such held credits on new frames can therefore meet no-entry drops for all but about
3 of them. A discarding entry counts as free once its sweep has begun, although it retires
later.

Reader
~~~~~~

``rx_reader`` takes completed frames in completion order from a queue of completion
records, one for each open frame (16). Each parser hands its fragments to the merge in
arrival order, so frames whose fragments all came on one port leave in the order of their
completing fragments. For each index it finds the
page whose tag holds the entry and index, one page ahead of the reads, so neither a
fragment nor a frame change costs a cycle with pages of three words or more. The reader keeps two page
records, and a search goes out in every cycle in which a record will be free for its answer.
A page found in one cycle is read from its record in the next, so the search result never
reaches the bank arbiter in the cycle it arrives. Pages of one word are therefore read two
in three cycles, and the first read of a frame comes two cycles after its first search.
The page of index count - 1 is the frame's last, and its length is the frame length less
the offset of that index, because the last fragment can be longer than the others. The
reader issues up to two reads a cycle, the next two words of the page, which lie in
different banks, and the realigner packs the bytes into 16-byte beats. A fragment's last words can still sit in a write queue when its frame
completes, so the reads of a frame wait until both write queues have issued every word
pushed before the reader took the frame, and a word is never read before it is written.
The comparison with the queues' retire sequences is registered. A frame whose words have all
been written when it is taken may be read at once. Otherwise its first read comes three
cycles after its queue issues the last of those words at the earliest: the queue's retire
sequence counts the word a cycle after the issue, and the reader registers the comparison.
The reader frees each page once read and reports the frame done, or skipped if the frame
went to discard before its first read. A skip waits while the last page of the frame being
read may end in that cycle, because both reports share one port. The reader's second read
is granted late in the cycle by the buffer's arbiter, so everything that it decides (page
end, next word, the banks of the next reads, reserved room) is formed for both answers first
and the grant only picks. The banks of both reads are registers beside the head word, so the
arbiter compares them straight from flops.

The realigner holds 128 bytes. The reader counts as reserved every byte that it has read
and not yet sent, with the pad that rounds each frame up to a whole beat, and it issues
reads only while the count is at most 81. One cycle adds at most two words and one pad
(16 + 16 + 15 bytes), so the count and the realigner's fill never exceed 128, which their
8-bit counters hold.

The page search of a complete frame always finds its page, because every tag of the frame
is written before the frame completes. The allocator therefore answers each search with
its registered request and the page, and an assertion holds the rule in simulation.

The trailer sum (section Checksums) is formed in two registered halves after the read mux,
the eight 16-bit words of each read reduced to four and then to two, so the verdict is
ready three cycles after the frame's last word enters the read mux register. A frame
without trailer bytes (not checked, a single fragment, or an IP end at or beyond the
frame's end) does not wait for it, because its verdict follows from the frame sum alone and
is set a cycle after the reader takes the frame. A frame with trailer bytes has a second
fragment behind an index 0 that holds all its headers, so it spans at least three beats.
Only its last beat can wait for the verdict, and only when the reader is not ahead of the
crossing.

The first beat of every frame comes from ``frame_head``, which holds the first 16
payload bytes of each open frame in a 128-bit row of flops, one row for each entry. When a
parser pushes the first word of an accepted fragment whose frame offset is below 16, the
payload bytes of that word (those below the fragment's payload length) that fall below frame
offset 16 are written into the entry's row at their frame offsets. The offset follows the rule of section Reassembly, so the fragments of one frame
write disjoint bytes. The rows have one write port. When both parsers push a first word in
one cycle, port 1 waits a cycle in a pending register, which is always free then, because a
parser pushes a first word at most every other cycle. Each byte of a row has its own clock
gate. For example, a
frame of 40 bytes in 8-byte fragments gets bytes 0 to 7 from index 0 and bytes 8 to 15
from index 1, and its other fragments write nothing.

The row register serves the frames in their output order. An idle reader copies a frame's
row in the cycle it takes the frame, and a frame taken behind another has its row copied as
soon as the register is free, from the entry and length that its frame slot keeps. The
reader writes the first beat from the register as soon as every beat of earlier frames has
been written. The beat carries the row's bytes up to the frame length and zeros above it, a
byte count of min(16, frame length), and last and the status when the frame has 16 bytes or
fewer, so a one-beat frame waits for its verdict. The realigner still packs beat 0 from the
pages, so the reserved count, the page frees and the trailer sum work as above, but it drops
that beat instead of writing it, once the frame's row beat has been written. A frame's entry
stays its own until the reader has finished the frame, so its row is still whole when the
register copies it late.

The row must be whole when the reader copies it and must not change until then. A fragment
pushes its first word no later than its last word, and the completing fragment's last word
is pushed in cycle 3 of the table in section Latency, two cycles before the merge completes
the frame, so even a write that waited for port 0 lands a cycle before completion. After completion every index of the frame is set in its arrival bitmap, so a
later copy of a fragment is a duplicate, which is never pushed. An assertion in
``frame_head`` flags a write to an entry from its completion cycle until the reader takes
or skips the frame, and an assertion in the reader compares every row beat with the
realigner beat that it replaces.

A fragment whose count differs from its frame's (index 5 of count 8, sent to a frame of
count 4) is a new index for the match, so it is accepted, and its merge can come after the
frame has completed, when the fragment is dropped alone and the frame is delivered.
``frame_match`` therefore tells the parser with each response whether the header's count
equals the frame's, and the parser writes no head bytes of a fragment whose count differs.
A fragment whose count agrees and whose index the frame has not seen must merge before the
frame can complete, so its bytes belong to the frame, or its merge finds a length error and
the frame is discarded.

Checksums
~~~~~~~~~

A frame is checked when it is Ethernet II with at most one 802.1Q tag, carrying IPv4
(version 4, header length at least 20 bytes, not an IP fragment, total length at least
the header length) or IPv6 (next header directly TCP or UDP), with a TCP segment of at
least 20 bytes or a UDP datagram of at least 8 bytes, and the IP end (L2 header length
plus IP total length, or plus 40 plus the IPv6 payload length) not beyond the frame. Any
other frame is delivered as not checked. So is a UDP datagram over IPv4 whose checksum
field is 0, and a frame whose L2 and L3 headers and first 8 bytes of the L4 header do not
all lie within index 0, because index 0 may arrive after the others. The IPv4 header
checksum is not checked.

The verdict is good when the ones-complement sum of the pseudo-header and the bytes from
the L4 start to the IP end, checksum field included, is 0xFFFF, and bad otherwise. The
merge adds every byte of the frame. The parser of index 0 removes the sum of the bytes
before the L4 start and adds the pseudo-header sum (``header_adjust``). Bytes beyond the IP
end, such as Ethernet padding, are left out by the parser for index 0 and by the reader
for later fragments, since the IP end is only known once index 0 has arrived. The reader
therefore gives the verdict with ``tlast``. For example, a 60-byte TCP ACK over IPv4 has its
IP end at 54, and the 6 padding bytes must not enter the sum.

On transmit, ``tx_ingest`` applies the same parse. The checksum field (at L4 offset 16
for TCP, 6 for UDP) is left out of the sum by its position, so whatever the host put
there has no effect, and the value written is the complement of the sum, with a UDP
result of 0 sent as 0xFFFF. The field lies at byte 94 at most (18-byte tagged Ethernet
header, 60-byte IPv4 header, offset 16), so it is always inside the first fragment. A
request on a frame that does not parse sends the frame unchanged and counts
``tx_bad_requests``.


Transmit rules
--------------

A frame is admitted on its first beat when its port has one of its eight frame slots
(``TX_FRAME_SLOTS``) free and a staging page within its share. It takes the next ID of its
ring (IDs start at 0 after a core reset) and keeps the fragment size in force at that
moment, held to 128 to 256 and rounded down to a multiple of 8. Fragments of 128 bytes or
more keep the count within 64 for frames of up to 8,192 bytes.

At each fragment boundary the fragmenter sends the next fragment of the oldest frame whose
ring holds a credit. Frames of one ring leave in order, but a frame whose ring runs out of
credits mid-frame waits while others pass, so the fragments of frames on different rings
can interleave. The fragmenter schedules up to two fragments ahead of the one on the port
and takes their credits when it schedules them. A ring that has had a frame waiting
and no credit for between T - 1 and T ticks, with T the ``tx_ring_timeout``, is timed out
until its next credit. Its waiting frames are discarded, new frames for it are dropped at
admission, and each such frame counts ``tx_ring_timeouts``. A value of 0 turns the timeout
off, and a ring without credits then keeps its frames in staging. A frame discarded after
some of its fragments were sent is left for the far end's timeout.

A ring without credits holds its frames in their slots and pages, and the other rings of
the port go on around them. The host stream is one queue, though, so this holds only while
the port has a free slot and a page within its share for the next frame. For example, six
256-byte frames on a ring without credits take six of the eight slots and six pages, and
frames on the other rings keep leaving through the remaining two slots. A seventh and an
eighth such frame stop the stream at admission, with every frame behind them, until the
ring timeout discards them. The slots, not the pages, set this bound for frames below
1,024 bytes.

Each port may hold at most its share of the 64 staging pages (``tx_stage_share0``,
``tx_stage_share1``), so a port that has stopped holds at most its share. A share below 33
pages acts as 33. An 8 KB frame takes 32 pages and leaves only once all of them are staged,
so a share below 32 would stop the port for good, and the 33rd page lets the next 8 KB frame
of a port finish staging while the last page of the frame before it is still being sent
(section Page pool and staging). Two ports at 33 pages can ask for 66 pages, so a port may
wait for a page that the other holds. This cannot deadlock, because only the frame being
staged is incomplete and every staged frame leaves once its ring has credits.

Statistics and control
----------------------

Every unit pulses its events in ``core_clk``, and ``statistics`` adds each pulse to a
small accumulator that a scan flushes into the event's 64-bit counter in the RAM by a
read, an add and a write. A counter read from the ring runs as one more such slot, so
its value includes every event taken up to the cycle before the slot. After a core reset
the RAM is cleared in 128 cycles while the accumulators keep counting.

``control_registers`` holds the configuration in ``ring_clk``. ``control_crossing`` copies
the whole configuration to the core in one toggle handshake, so every field of a write
takes effect in one core cycle, and a write made during a copy is sent after it. After a
reset of either side the ring copy is sent again, so both copies agree. Each unit applies
a field at its own point: credits and page caps at the next grant (the page allocator
keeps its own copy of the caps and ``rx_enable``, one cycle behind), timeouts at the next
tick, the fragment size at the next admitted frame, ``tx_enable`` at the next fragment
boundary and ``rx_enable`` at the next credit (credits already granted stay valid).


Resets
------

A reset of one domain alone leaves the other domains consistent, and every side resumes
at a frame boundary. Each crossing carries the peer's reset level through a two-stage
synchronizer, and a crossing FIFO is held empty on both sides while either domain is in
reset. The resets may overlap and be released in any order.

A reset moves a Gray pointer or a handshake toggle to zero in one step, which is not a
Gray step, and a peer that sampled the jump before the reset level would act on a mixed or
stale value. Every pointer and toggle between domains therefore passes through three
stages, one more than the reset level, so the peer sees the reset no later than the jump.
The transmit drop count toward the ring is the one exception, because a host reset of the
minimum length is seen in the ring domain for only one or two ``ring_clk`` cycles. Its ring side takes a code only when two samples in a
row agree.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - In its own domain
     - Seen from the other domains
   * - ``core_rst_n``
     - Every core unit returns to idle. All pages and staging pages are free, frame IDs
       restart at 0, transmit credits are 0 and the configuration is at its reset values
       until the ring copy arrives. After release, every context entry is written to
       zero (``OPEN_FRAMES`` writes) before the first receive credit, so no frame
       inherits an old context, and the counter RAM is cleared. ``core_rst_n`` is the
       core-domain reset of the chip, so it also clears the transport layer's credit
       counters and packet state. A parser drops every beat that arrives before its
       port's first credit pulse, and a packet that began before that pulse up to its
       ``last``. A beat in the cycle of the pulse was sent without it and counts as
       before. The first beat after the pulse, or after that ``last``, is a header.
     - ``host_rx_stream`` ends a frame that it has begun with one beat that has
       ``tlast``, no byte kept and the aborted flag, counted as ``rx_aborted`` once the
       core is back. ``host_tx_tready`` falls within four ``host_clk`` edges, and the
       frame that the reset cut is dropped up to its ``tlast`` and counted in
       ``TX_HOST_DROPS``. Frames whole in the transmit crossing are lost uncounted, and a
       frame whose ``tlast`` beat was taken before ``host_tx_tready`` fell may be either
       lost uncounted or counted. On the ring side ``STATUS.core_in_reset`` is set, a counter read
       in progress ends with ``COUNTER_STATUS.failed`` and configuration writes are kept
       and sent after release.
   * - ``host_rst_n``
     - ``host_rx_stream`` and ``host_tx_stream`` return to idle with ``tvalid`` and
       ``tready`` low, and both crossings are emptied.
     - ``rx_reader`` drops the rest of the frame it was writing, frees its pages, counts
       it as ``rx_host_reset_drops`` and goes on with the next frame. Frames already whole
       in the crossing are lost uncounted. ``tx_ingest`` frees the staging pages of a
       partial frame.
   * - ``ring_rst_n``
     - The ring node drops a packet in progress, and the registers take their reset
       values.
     - The core keeps running. The reset configuration is sent to the core after release,
       so the core's configuration returns to reset values too. A counter read that the
       reset cut is drained in the core. The core's acknowledge flops follow the
       synchronized ring toggles while either domain is in reset, and the ring holds its
       toggles while it sees the core in reset, so no false request appears at release.
       The ring starts a new request only when the acknowledge matches its toggle.

Minimum lengths
~~~~~~~~~~~~~~~

Inside its own domain a reset of any length works, because the synchronizer holds the
domain's reset for at least two edges after the port rises, every flop resets at each of
them, and no pipeline of the domain needs more than one edge to clear. The peers set the
minimum. A peer that must act on the reset (empty a crossing, reload its handshake tracking
flops, close or drop a frame) samples the level in one period for the asynchronous arrival
and two synchronizer stages, and then acts at least once in one more period.

Some of these actions must also come back before the reset ends. When the core sees a host
reset it clears its write pointer of the receive crossing, and the host side must see that
zero through its three pointer stages before it leaves reset at E3, or it would read a stale
beat. In the same way a core reset reloads the core's acknowledge flops from the toggles,
which the ring holds only once it sees the reset. The return takes one period for the
arrival and three stages of the reset's own clock, and it must be complete by E2, which
comes one period after the release at the earliest.

The rule is therefore that a reset stays asserted for four periods of each clock that must
act on it, plus three periods of its own clock where that action comes back, rounded up to
whole cycles of the reset's own clock. The testbench applies exactly these lengths in its
reset runs.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Clocks that must act on it
     - Minimum assertion
   * - ``core_rst_n``
     - ``host_clk``, ``ring_clk``
     - 4 x 5 ns + 3 x 781.25 ps = 22.34 ns, so 29 ``core_clk`` cycles (22.66 ns)
   * - ``host_rst_n``
     - ``core_clk``
     - 4 x 781.25 ps + 3 x 769.2 ps = 5.43 ns, so 8 ``host_clk`` cycles (6.15 ns)
   * - ``ring_rst_n``
     - ``core_clk``
     - 4 x 781.25 ps = 3.125 ns, so 1 ``ring_clk`` cycle (5 ns)

The ring domain takes no action on a host reset and only shows it in
``STATUS.host_in_reset``. A host reset of the minimum length is shorter than two
``ring_clk`` periods, so that bit is 1 for only one or two ``ring_clk`` cycles and a poll
can miss it. Software must not rely on the bit to see a
short host reset.

First transfer after release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count edges E1, E2, E3 of the domain's clock from the release of its reset port, with
recovery met at E1 (one edge later if it is not). The synchronizer's output rises after E2,
and the domain's logic leaves reset at E3. No port takes a transfer while the logic behind
it is in reset. The only beats taken during a reset are up to three on ``host_tx`` in the
host cycles before ``tready`` falls after a core reset, and they belong to the frame that
the reset cuts.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Interface
     - First transfer taken
   * - core
     - ``usbN_tx_credit_valid``
     - a pulse sampled at E3 or later is counted. Earlier pulses can be lost.
   * - core
     - ``usbN_rx_*``
     - the first credit pulse comes after the context clear, no later than E3 plus
       ``OPEN_FRAMES`` plus 16 cycles (32 at 16 entries), and a packet may start in the
       cycle after it.
   * - core
     - ``host_tx_*``
     - ``tready`` rises at most four ``host_clk`` edges after the core's E2, and the beat
       in that cycle is taken (dropped if it continues the cut frame).
   * - host
     - ``host_tx_*``
     - ``tready`` is set at E3, so the first beat is taken at E4.
   * - host
     - ``host_rx_*``
     - ``tready`` is sampled from E3. The first frame is a whole frame.
   * - ring
     - ``ring_in_*``
     - a command beat sampled at E3, after an idle beat at E2, is taken.


Sizes and margins
-----------------

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path
     - Load
     - Capacity
   * - each USB4 port
     - at most 80 Gb/s from the link
     - 64 bits x 1.28 GHz = 81.92 Gb/s, one beat every cycle (2.4% above the link)
   * - both ports
     - 2 x 80 = 160 Gb/s
     - 163.84 Gb/s
   * - host streams
     - at most 163.84 Gb/s, one 16-byte beat per core cycle
     - 128 bits x 1.3 GHz = 166.4 Gb/s (1.6% above the core side)
   * - merge
     - one fragment every 2 cycles per port (a header and at least one beat)
     - one fragment a cycle
   * - receive reader
     - at most one word a cycle (below)
     - two reads a cycle, one beat a cycle into the crossing
   * - receive banks
     - one write a cycle (each queue one word per two beats), two reads
     - 8 banks
   * - staging banks
     - one write a cycle, one read a cycle (each fragmenter one word every two cycles)
     - 4 banks

A fragment of L bytes takes 1 + ceil(L/8) cycles on its port and fills ceil(L/16) words,
and 1 + ceil(L/8) is never below 2 x ceil(L/16). The two ports together therefore bring at
most one word a cycle, and the reader never needs more than one read a cycle on average.
For L = 16k + 1 to 16k + 8 (129 to 136 bytes, for example) the two are equal and the reader
has no spare cycle at one read a cycle. The second read a cycle gives back what frame and
page changes cost. The realigner packs a frame into ceil(N/16) beats, never more than its
words, so the crossing also needs at most one beat a cycle, and the host side drains it
1.6% faster.

On transmit, a port needs one word every two cycles while it sends payload and none during
the header beat. The ingest brings up to 16 bytes a cycle, more than the
2 x 8 x F / (F + 8) bytes a cycle that two ports send at fragment size F (15.1 at 128 bytes,
so the margin is 6%). Each fragmenter reads its words into a three-word buffer and keeps up
to three fragments scheduled, so a fragment that ends on a half word (136 bytes) or a short
last fragment costs no port cycle, and the first word of the next fragment can lose a bank
conflict to the other fragmenter and still arrive in time.

Page pool and staging
~~~~~~~~~~~~~~~~~~~~~

An 8 KB frame of 128-byte fragments holds 64 pages. When two such frames complete together
on the two ports, the pool is full, and each port sends its next fragment (A) on a queue
credit, which takes 17 cycles. Counting from the cycle of both completing fragments' last
beats (cycle 0), one frame completes in cycle 5 and the other in cycle 6, because the merge
takes one fragment a cycle and alternates between the ports. The reader reads a page from
the cycle after its search and checks the write queues from a register (section Reader), so
it frees its first page in cycle 12 to 14 and then about one page every 8 cycles, the pace at
which the crossing takes the bytes. It runs at most its 128-byte realigner ahead of the
crossing, so the second page is freed in cycle 20 to 22.

Fragment A fills 8 words, so its header gives the port a second queue credit about cycle 3,
and the port sends its next fragment (B) in cycle 18 without waiting. The first freed page
goes to port 0's A and the second, by cycle 22, to port 1's A. Once a port's A has its page
and B's header is in, B is the waiting fragment and gives the port a queue credit again, so
each port has the credit for the fragment after B (cycle 35) at least 8 cycles early. From
then on each port gets a page every 16 cycles and uses one every 17, and both run at full
rate until the next pair completes. With a single queue credit a port, the second page
would reach port 1 as a credit in cycle 23 to 25, 5 to 7 cycles after it needed one, at
every pair.

Fragments of 129 and 130 bytes take 18 beats and fill 9 words, and an 8 KB frame of them is
63 such fragments and a last one of 65 or 2 bytes, so it also holds 64 pages and a pair
fills the pool. The ports use a page every 9 cycles between them, and the reader, paced by
the crossing at 129 or 130 bytes a page, frees one about every 8 cycles, as long as it is
not stopped for the queues (section Bank conflicts and queue depth). The frees therefore
catch up slowly. After a pair, many fragments of the next frames wait for a page, and a
waiting fragment of 9 words keeps the second queue credit open, while a grant makes its 9
words writable together. Once the frees run ahead of the ports, they become page credits
again for the rest of the frame. Two 8 KB frames of fragments longer than 130 bytes hold
fewer than 128 pages, so they never fill the pool alone. Had freed pages gone back only to
the port that filled it, the second port would wait until the reader reached its frame,
about 500 cycles.

A short last fragment needs its successor's credit sooner than any credit can follow it.
A fragment of 16 bytes or less takes 2 or 3 cycles at the port, while the second queue
credit, or a page credit from a page freed after the fragment's header, leaves 2 cycles or
more after that header. A short last fragment must therefore never go out on a port's last
credit while that credit is a queue credit, and the pages are shared to avoid it. When the
two frames of a pair fill the pool, the ports reach its last pages as page credits (rule 2
of section Pages and credits), and these go so that both ports end with equal counts of
pages plus unused page credits. A port whose count leads the other's by 1 gets no page
credit while 2 pages or fewer are unreserved, and a port that leads by 2 none while 3 or
fewer are, so the last pages go to the other port until the counts are equal. The port
ahead gives way while the other port qualifies for a credit, or is kept from one by the
entry rule alone (it holds 2 unused credits while frames wait for the reader). In that case
the page stays unreserved until the other port has spent a credit. With equal counts a
single last page goes by turns. A lead of 3 or more is no pair of frames, and a single
last page then goes to the port with the smaller count. A page freed by the reader leaves
its port's count two cycles after the free, so rule 2 offers it only from the second cycle,
in which its port is known and that port's count is taken one lower. A waiting fragment
takes it at once.

The two ports then end with 64 pages each, which are the pages of their own frames whatever
the phase between them, and the port that is ahead cannot take a page of the other port's
frame for its next one. Each frame's last fragment, short or not, leaves on a page credit,
and the fragment on the queue credit is index 0 of the next frame, whose second queue credit
comes well inside its 17 cycles or more. For example, with port 1 nineteen cycles behind
port 0 and 130-byte fragments with a 1-byte last one, port 0 counts 64 pages and port 1
62 when 2 pages are left, and both go to port 1. Had each port taken one, port 1 would have
sent its last fragment on its queue credit and waited a cycle before the next frame.

A page freed while a fragment of the port ahead waits still goes to that fragment (rule 1),
because a waiting fragment holds its port's queue and the counts include the pages of older
frames that the reader has not freed yet. A waiting fragment that gave its page way could
leave its port with two waiting fragments and no credit while the reader frees the other
port's older pages. A port ahead that spends every credit while it gives way can therefore
still take a page that the other port's frame needs. No bench case has shown it.

The staging buffer holds 64 pages (4 banks x 256 rows x 16 bytes = 16 KB), and an 8 KB
frame takes 32 of them. A frame is sent only once its last word is staged, because its
checksum lies in its first fragment. With a share of S pages, a frame of P pages behind a
frame of P pages on the same port gets S - P pages at once and the rest as the first frame
frees them, one every 33 or 34 cycles. Its last page is free when the first frame has freed
2P - S pages, and the frame then needs 16 cycles to write that page and about 12 more to
reach the port. With S = 32, an 8,192-byte frame behind another waits for the first frame's
last page, which left the port idle for 26 to 27 cycles. With the floor of 33, its last page
is free when the first frame starts its last page, which takes 32 or more cycles to send,
so the port does not wait.

Because the host stream is one queue, a frame that waits at admission for its port also
holds back the frames of the other port. The ``workload`` run at the first RTL gave a
transmit figure of 79.1%, and its causes were these, in order of weight:

#. Four frame slots a port. After an 8 KB frame, a few small frames filled a port's slots,
   the next frame for that port waited at admission, and the other port ran dry behind it.
   More slots removed most of this.
#. The share of 32 pages, as above (26 to 27 idle cycles on each port once a group).
#. The fetcher's two-word buffer. A 136-byte fragment ends on a half word, so the first word
   of the next fragment had no slack, and each bank conflict with the other fragmenter cost
   a port cycle. The fetcher now keeps three words.
#. The command queue of two fragments. After a short last fragment, the first fragment of
   the next frame was scheduled only when the fragment before ended, one to three cycles
   late. The queue now holds three fragments.

.. list-table:: Transmit figure of the ``workload`` run (lower port, percent)
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - 128 bytes
     - 136 bytes
     - 256 bytes
   * - first RTL
     - 86.6
     - 98.1
     - 79.1
   * - sixteen slots
     - 98.7
     - 98.1
     - 98.6
   * - and a share floor of 33, three words
     - 99.9
     - 99.7
     - 99.9
   * - and three commands
     - 100.0
     - 100.0
     - 100.0

These figures come from the testbench's ``workload`` run with seed 1, built apart from
sign-off with a temporary probe in the RTL that told the causes apart. The second to fourth
rows were taken with sixteen slots. With the eight slots of the design, the sign-off bench
run (``--only design,bench``) prints ``FIGURE tx_throughput_pct 100.0``, and ``credits``
and ``errors`` pass. The transmit unit test holds both ports busy in every cycle of a
window with equal frames on the two ports, two 8 KB frames a port among them, at 136 and
256-byte fragments. A synthesis of the whole engine at the slow corner went from 89,737
cells before these changes to 96,131 with eight slots, and a trial with sixteen slots gave
106,068.

Frame mixes exist that no store-and-forward port with one host queue can serve at full
rate. When a small frame sits between two 8 KB frames of one port, the second 8 KB frame
cannot finish staging before the port has sent the small frame, and when both ports carry
such a pattern in step, the second port's frame is staged only after the first port's. A
trial of the unit test with 8 KB, 700-byte and 8 KB frames in turn on each port found 10
and 40 idle cycles at 136 and 256-byte fragments. The requirement is therefore met for the
``workload`` run's mix and not for every mix.

Bank conflicts and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w of receive page p lies in bank (p + w) mod 8 at row 2p + w/8, and word w of staging
page p in bank (p + w) mod 4 at row 4p + w/4. Consecutive words of one page therefore change
bank. In the receive buffer the reader's first read goes first, then the two write queues in
alternating order, then the reader's second read. In the staging buffer the
two fragmenters go first, alternating when they meet, then the ingest write queue. A queue
issues any queued word whose bank is free.

Each write queue is a ring in push order, and its six oldest words form the window from
which it issues. A written word leaves the window in the cycle after its write, so the
window always holds the five oldest unwritten words. The queue's retire sequence is the push
sequence of its oldest word not yet issued, taken a cycle after the issue, so every word
pushed before it has been written whatever order the queue issued them in. While the oldest
word left is one of a fragment that waits for a page, the retire sequence is the push
sequence of the next word to be pushed: such words sit behind every paged word and belong to
no page that is being freed or read, so they count as written for the reader's check and for
the reuse of freed pages (section Pages and credits). The words of fragments that wait for pages sit at the tail, and a page
granted to the port goes to the words of the older waiting fragment only. A write queue is
blocked by at most two other accesses, so it issues whenever the words in its window span
three banks. Four words are not enough at a page change. For example, a receive fragment of
eight words on page 0 ends in banks 6 and 7, and when the next page is page 6 its first two
words go to banks 6 and 7 again. Five consecutive words span three banks whenever every page
holds at least three words, so both buffers' queues consider five unwritten words. Fragments of 32
bytes or less fill one or two words a page, and such pages can line up in one bank, which
the reader's first read could then take every cycle. When a receive write queue holds 8 or
more words that have a page and are not yet written, and it writes none of them in a cycle,
the reader therefore issues no read in the next cycle, and the queues have the banks. Words
that wait for a page are not counted, because only the reader's frees can give them their
page. A queue that writes a word is not counted either. A grant makes a waiting fragment of
up to 9 words writable at once, and such a queue writes a word every cycle without help,
while stopping the reads for it would slow the frees that both ports wait for. The reader
takes the decision from a register, so a queue at 8 or more words writes at least every
other cycle, which is at least its own input rate of one word every two cycles, and it never
overflows. With fragments of 128 bytes or more only a frame's short last fragment gives a
page of fewer than three words, so a queue issues every cycle from five words on except next
to such a page, and it stays below 8 words except while a fragment that waited for a page
drains. The paged words ahead of a waiting fragment leave at one a cycle while the port
brings one word every two cycles, so they are gone before the fragment behind a waiting one
fills the queue.

The receive arbiter starts from registers. The bank of each window slot and whether the slot
can issue or was issued are formed a cycle ahead from the next head and the rows' next
values. The picked row is registered one-hot in four copies, one for each 32-bit slice of the
write data, and each copy selects its slice of the row for the banks.

Latency
~~~~~~~

The target is 11 core cycles from the last beat of the completing fragment at the port to
the frame's first beat written into ``host_rx_crossing``, without contention. The table
below numbers the cycle in which the port register takes the last beat as cycle 1, and the
first beat is written in cycle 6 to 8 (9 for a frame of one beat), so it comes 5 to 7 cycles
after the last beat arrives (8 for a frame of one beat), whatever the number of pages that
it comes from.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - the port register takes the last beat
   * - 2
     - the parser folds its last partial sum. The write queue forms the last word.
   * - 3
     - merge arbitration and context read. The last word is pushed, and the first word
       has reached ``frame_head`` by now.
   * - 4
     - forwarding, swap and add
   * - 5
     - write-back and completion. The completion record reaches the reader, which takes
       the frame and copies its head row into the row register.
   * - 6
     - the reader writes the first beat from the row register into the crossing
   * - 7
     - for a one-beat frame only, the beat waits a cycle for the verdict that is set
       from the frame sum a cycle after the take (section Reader)

The table holds for a completing fragment of three or more payload beats. A shorter one
reaches the merge up to two cycles later, because the merge takes a fragment no earlier than
five cycles after its header (section Header checks). An idle reader takes the completion
record straight from the merge rather than from its queue, which saves a cycle. The reader's unit test holds it to 1 cycle from the completion
to the first beat, and 2 for a one-beat frame, for first beats from 1 to 16 pages. The
page search, the bank reads and the realigner still take six cycles from the completion
to beat 0 in the realigner, and one more when a write queue still holds words pushed before
the take (section Reader). Beat 1 follows beat 0, so the row beat does not make the frame
leave faster, only start earlier.

The ``latency`` run measures the figure from the ports. Run as ``+test=latency,long_last``
on the two-state build, it gives 5 to 7 for its frames, with first beats from 1 to 16 pages,
and 8 for a one-byte frame, whose single beat waits for its verdict. It cannot see the
crossing write, so it counts core edges from the one that takes the completing fragment's
last beat to the last core edge before the ``host_clk`` edge that first samples the write
pointer, which it finds four host edges before ``host_rx_tvalid`` rises (three synchronizer
stages, the read and the output register). Because the two clocks are asynchronous, that
sampling edge can fall up to a cycle after the write, so the run's count can exceed the
cycles after arrival by one. The run's figure, the worst of its frames, is the one held to 11. From the crossing write to
``host_rx_tvalid`` the pointer takes 4 to 5 ``host_clk`` cycles (6 when a synchronizer
stage resolves late), which neither figure counts.

Context read and add
~~~~~~~~~~~~~~~~~~~~

The add stage starts at the register files' output, so the whole of the context read, the
forwarding and the add must fit one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - ``core_clk`` period
     - 781.25
   * - setup uncertainty
     - -23
   * - register file clock to output, 218 ps with the 10% derate
     - -240
   * - capture setup, clock variation under OCV and the wire from the files (estimate)
     - about -70
   * - left for the logic
     - about 450

The forwarding mux has its selects registered in the read stage (2 levels), the byte swap
takes 1 level and a 16-bit prefix adder with end-around carry about 8, so the path is
about 11 gate levels, roughly 330 ps at the 20 to 25 levels that a cycle holds. That leaves
about 120 ps before any scheduled skew. The adder is written out as a Kogge-Stone tree
whose carry out re-enters every bit in one level, because synthesis built the plain form
as two carry chains. The merged count and the length checks run beside the add, and none
of them waits for an adder. The count check compares the stored merged count with the
descriptor's count less one. Every descriptor carries the last length that its fragment
implies (its own length for the last, the frame length less L x (count - 1) for the
others) and a flag for a fragment that is a length error by itself (section Reassembly).
The parser forms both from the header in the two cycles after its request to
``frame_match``, with the multiplication alone in the first, so the merge only compares the
implied last length with the one stored in the context, in 9 of the context's spare bits.
The new total is the stored total plus the fragment's length,
kept to 15 bits, so the length checks compare the stored total with the frame length less
the fragment's length (the room), or with the room plus 2^15 where the sum would wrap. The
room and the wrap limit come from the descriptor alone, so only the compares (log-depth
trees) follow the register file. The write stage then decides from two registered flags
and the entry's open state. ``frame_merge`` sends its error and completion pulses to
``frame_match`` without the open state, and ``frame_match`` applies its own, so these
pulses leave from registers. These figures rest on the register file's typical-only timing
view and are estimates. The first placement misses this path by 92 ps (``frame_merge``,
context read data to ``write_context``), before any scheduled skew and without a clock
tree.


Transmit handshake and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the skid entry, the ingest's ready drove the register file read of
``host_tx_crossing`` and its request queue in the same cycle, so one path ran from the
crossing's output flops through the admission decision and back. The first placement
with the transmit changes above (``make place`` and ``make timing`` of the checkout, placed
timing at the slow corner) still failed by 150.0 ps in the request queue. With the request carried
beside each beat, the second placement has no failing path in the crossing, and the core
clock's worst slack of -100.5 ps lies in the receive path.

The fragmenter picks among eight slots from a flop for each slot that says whether its
ring holds a credit. The flop is loaded from both outcomes of the pick, so the pick drives
one mux and not the credit counts. Two transmit paths still fail in the second placement:
the staging bank read into a fragmenter's word buffer (-96.4 ps, 11 endpoints), which the
scheduled skew of the staging banks is meant to close, and the slot credit flag (-10.5 ps,
18 endpoints over both fragmenters).


Sizing
------

The sizing parameter is ``OPEN_FRAMES``, accepted from 16 to 80 and set to 16. The match
array, the generation and in-flight state, the reader's completion records and the page
tags follow it, and so does the context depth. Up to 64 entries use two ``regfile_64x64``,
and above 64 two ``regfile_128x64``.

The plan put the units at about 91,000 synthesized cells at 64 entries. The first synthesis
of the complete RTL (record "First synthesis of the complete RTL") gave far more:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 64 frames
     - 16 frames
   * - Cells
     - 125,911
     - 87,693
   * - Registers
     - 31,072
     - 21,276
   * - Cell area (um2)
     - 18,871
     - 12,910

Each open frame costs about 800 cells, in the match array, the completion records and the
page tags. Scan, the clock tree, repair and hold buffers typically add 8 to 24% on ASAP7,
so 16 frames gives 95,000 to 109,000 placed cells, and every other value in the range lands
further from the planned 80,000. We therefore set ``OPEN_FRAMES`` to 16, the bottom of the
range. Reaching 80,000 placed cells would take about 69,000 synthesized, which no value of
the parameter gives, because the receive buffer, the reader, the page allocator and the
fragmenters synthesize at two to four times their plan estimates. The present sources
synthesize to 118,795 cells, 19 of them macros (run ``cts_no_bufx8`` of 256329b, record
"Receive credit rules and the 63% outline").

The open-frame count has consequences at the ports. Sixteen frames can be open or waiting
for the reader at one time, so the reader keeps 16 completion records, and a far end that
interleaves frames on more than 16 keys gets no-entry drops (section Reassembly). A
backlog at the reader holds entries too, since a complete frame keeps its entry until it
has been read, and credits are then held back (section Pages and credits).


Floorplan
---------

Utilization counts standard-cell area (taps included, fill excluded) and macro area over
the core.

.. list-table:: Macros (sizes from the kit's LEF)
   :header-rows: 1
   :widths: 26 22 18 10 24

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.48
     - 12
     - 16,853.76
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.08
     - 6
     - 1,404.48
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.15
     - 1
     - 361.15
   * - all
     -
     -
     - 19
     - 18,619.39

The first outline came from the first synthesis at 16 open frames: 12,840 um2 of cells, 16%
more after scan, the tree and repair, the taps and 18,620 um2 of macros at 63% gave a core of
275.0 x 196.6 um. The outline grows with the cell area. The receive repairs (head rows,
25-word write queues, sliced row clock gates and retimed registers) brought cells and taps
to about 22,600 um2 after routing, so 63% of the core now needs about 64,800 um2. The core is
301.644 x 215.46 um (5,586 sites by 798 rows, 64,992 um2), an aspect ratio of 1.40:1, with
1.08 um to the die edge on every side, so the die is 303.804 x 217.62 um (66,113 um2). Cells,
taps and macros fill 62.0% of the core after placement and 63.4% once routed (the project's
outline check on run ``outline_63``), inside the tolerance of 60 to 66% around 63%.

The data flow sets the plan. The receive path runs west to east along the north half and
the transmit path east to west along the south half. The wide units sit in placement
regions beside the macros that they serve, so that the placer cannot split one across a
macro row. Positions in the table are in um from the core's south-west corner (1.08 um in
from the die's), as placed in the final DEF of run ``outline_63``. The receive row, the
context register files and the regions ``match``, ``merge`` and ``reader`` are set from the
core's height, and the receive row, the context register files, the host crossings and the
regions ``merge``, ``reader`` and ``ingest`` from its width, counted from the east edge.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Region
     - Contents
   * - west edge, upper half
     - ``usb*_rx_*`` pins, both parsers
   * - west strip, x 0 to 72 um, y 169.0 to 215.5 um, from the north edge down (region
       ``match``)
     - ``frame_match``, beside the parsers that search it
   * - north edge, x 103.9 to 301.6 um, y 131.2 to 215.2 um
     - the 8 receive banks in one row, pins facing west, an 8 um channel at each pin
       edge, 8 x (16.72 + 8) = 197.76 um in all
   * - band under the receive row, x 178.8 to 203.6 um, y 102.9 to 130.9 um
     - the two context register files, with ``frame_merge`` right below them (region
       ``merge``, x 176.8 to 206.8 um, y 80.3 to 98.6 um)
   * - under the east end of the receive row, x 206.8 to 262.8 um, y 57.1 to 131.2 um
       (region ``reader``)
     - read muxes and realigner
   * - east edge, lower half
     - ``host_*`` pins, the four crossing register files in two columns (x 276.9 to
       301.6 um, y 12 to 74 um), host-side logic
   * - south edge, x 206.8 to 262.8 um (region ``ingest``)
     - ``tx_ingest``, beside the host crossing
   * - south edge, x 56 to 154.9 um, y 0 to 84 um
     - the 4 staging banks in one row, pins facing west, 4 x 24.72 = 98.88 um in all, with
       the staging logic in the band above them (region ``staging``)
   * - south-west corner, x 0 to 56 um (region ``fragmenters``)
     - both fragmenters, ``usb*_tx_*`` pins on the west edge, lower half
   * - south edge, east of staging
     - ``statistics`` and its RAM (x 164 um), and in the east 30% of the edge the ring,
       clock and reset pins, ``scan_en`` and ``test_mode``
   * - south edge, below each scan chain's ends
     - ``scan_in[n]`` and ``scan_out[n]``, placed once the chains are stitched, below the
       chain's first and last flops or beside the macros that line the edge

The regions are made after the scan flops replace the plain ones in the floorplan hook,
because the swap makes new instances that would otherwise belong to no region. Each region
is cut to its unit's cell area at a fill of 50 to 60%. The receive row ends at the east edge
of the core. At 16 entries the match array and the parsers need about 45% of the west strip.

Every macro keeps its pins, which lie on M4 along its west edge, on the west side. The
receive row is mirrored top to bottom (FS), because a bank's clock pin sits at its top corner,
which in that row meets the core's edge with no cells near it. Mirrored, the pin faces the rows
under the banks, where its clock buffer can stand.
Rows are cut 8 um from each macro's sides, which keeps cells out of the pin channel. A
receive bank's channel carries 267 signals (128 read data, 128 write data, 8 address,
enable, write and clock), about what the M5 and M7 tracks of 8 um hold (166 and 125 less
the straps). The routed layout of 5b20ebf has no router DRC violation (sign-off run with
``--record`` on 5b20ebf), so the 8 um channels are wide enough.

The west edge carries 284 USB4 pins, 134 in the upper half and 150 in the lower half, and
the east edge 310 host pins in the lower half (about 88 um, 0.28 um a pin on M4 at a
0.048 um pitch). The south edge carries 107 pins (ring, clocks, resets, ``test_mode``,
``scan_en`` and the scan data). Signals route on M1 to M7.


Clock tree
----------

Every flop and macro clock pin on ``core_clk`` and ``host_clk`` must see at most 380 ps of
insertion delay at the slow corner, because the transport layer and the host DMA balance
to that figure.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - insertion delay cap at every pin
     - 380
   * - aim for the mean
     - 300
   * - skew among unscheduled flops and among port registers
     - 60, so 270 to 330
   * - room left for later offsets
     - 50
   * - estimate of a plain tree from the south edge to the north-west corner
     - 340 to 360

The clock muxes sit at the south edge, and a buffered trunk on M6 and M7, in stages of about
90 um, carries ``core_clk`` and ``host_clk`` each to the middle of its registers. The tree
builder balances one tree below each trunk from BUFx12f and BUFx4f cells, and the trees are
evened out below 40 ps of skew before timing repair. BUFx8 is left out, since one at a branch
of the first level slowed half the core tree by about 8 ps. Clock gates sit directly above the register groups that they gate.
The tree's buffers join the unit region of their loads, so the leaves of fenced units stand
beside their registers. A trunk that branched to six regions was tried first, and the tree
builder then put seven levels of delay at the trunk's end to match the branches, which took
the flops to 450 to 511 ps. The insertion delays of the routed layout are given in the
integration notes (Offload engine integration notes, section Clocks and insertion delay).

Every macro clock pin but the context read clock is clocked early, by a tap buffer that
climbs its leaf's branch until the pin arrives 50 ps before the median of its domain's
registers at the slow corner (25 ps for the receive banks, whose write data comes through the
write queues' 25-row AND-OR). The macros ask 50 ps of hold on every input pin at every
corner, and with the macros clocked with their writers the write, address and enable pins
at FF were met only by hold buffers on the pin-channel wires, whose slow edges then took
setup time. Clocked early, the macros meet that hold without buffers, and their read data
gains the same time on the way to the capturing registers. The context read clock stays
with the registers, because its read address comes from the merge arbitration in the same
cycle. The groups, their reasons and their measured offsets, slacks and insertion delays
stand in the offset table that ``make checks`` writes from the routed layout. A tap never
stands on a net that also clocks registers, and the taps are the smallest tree buffer, so
that the tree above them hardly slows.


Power grid and scan
-------------------

M4, M6 and M8 run horizontally and M5, M7 and M9 vertically. The cell rails run on M1 and
M2.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Layer
     - Width and pitch (um)
     - Role
   * - M1, M2
     - 0.018, on the rows
     - cell rails
   * - M5
     - 0.12, pitch 5.4
     - vertical straps over rows and macros, crossing the macros' M4 supply pins
   * - M6
     - 0.288, pitch 5.4
     - horizontal straps joining M5
   * - M7
     - 0.544, pitch 21.6
     - vertical straps joining M6 to M8. A pair takes 1.184 um, 5.5% of the M7 tracks
       that signals and the clock trunk also use
   * - M8
     - 1.6, pitch 21.6
     - horizontal mesh carrying the block's supply pins
   * - M5 to M7 over each register file
     - as above, pitch 1.08, 2.7 and 4.32
     - a mesh of the register file's own, from its M4 pins to the M8 straps above it

The M6 to M7 and M7 to M8 vias are placed at a cut pitch of 0.078 um, because the DRC deck
asks for 45 nm between cuts. The platform gives M8 no resistance, so the flow sets it from
the extraction rules. Static drop is held to 3% on each rail (18.9 mV at 0.63 V), counting
3 mW for each 256x128 macro and 1.5 mW for each smaller one, 46.5 mW in all. A register
file is 8.4 um wide, so the core's M5 straps cross it once or not at all, and with the core
grid alone its current entered through one strap: sign-off read 8.4% at the east-edge
register files. With their own mesh it reads 1.62% on VDD and 2.07% on VSS (third whole
sign-off run).

Sixteen scan chains, each inside one clock domain and balanced within it, are stitched by
location after global placement. No chain ends on a synchronizer's first stage, and reset
synchronizers stay out of the chains. ``scan_out`` is tied low until the chains are
stitched.


Verification
------------

The reference model and the self-checking testbench are written from this specification.
The testbench drives the engine at its ports only and compares every delivered frame and
every transmit fragment with what the model expects. The sign-off command takes twelve
runs, most of which chain several tests (Top-level testbench, section Runs), and the design
review (Offload engine design review) lists the findings that each test covers. The
``workload`` run prints ``FIGURE rx_throughput_pct`` and ``FIGURE tx_throughput_pct`` (beats
per port per core cycle in a steady-state window, the lower port, as a percentage), and the
``latency`` run prints ``FIGURE rx_latency_cycles``, counted as in section Latency. The
specification's limits hold them at 100, 100 and 11, and the README gives the figures of the
last sign-off run with the commit they come from.

Two Murphi models checked the reassembly protocol before the match and merge RTL was
written. The message model covers the match array, the merge, the page allocator and the
reader with two frames, two entries and three pages, and the pipeline model follows the
compare and update stages of ``frame_match`` and the read, add and write stages of
``frame_merge`` cycle by cycle. They check one entry per key, one frame and index per page,
no page freed twice, that a completed frame carries exactly its own fragments, that no
entry is reused before the reader has finished, and that the engine can always drain. Each
rule the design depends on (cross-port compare, update-stage compare, both forwarding
paths, no retirement under a header, the context clear, the late-duplicate rule, the open
timeout, retirement after the sweep, the context write for every descriptor) was removed
once, and its check failed. The models found the redelivered one-fragment copy (section
Reassembly). They leave out payload bytes, checksums and length fields, wrap of the 4-bit
generation, frame ID reuse and malformed fragments in the pipeline model, and the drain of
the message model with two partial frames is not proved, because that pass runs past five
minutes.

The layout is routed to GDS, and its routed netlist is proven equal to the RTL with the
scan enable held at 0. The first whole sign-off run and what it left open are in the
record "First sign-off run". Every macro timing figure rests on a typical-only view and is an
estimate.
