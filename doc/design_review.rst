Offload engine design review
============================

The plan was reviewed before design work by readers who had no part in it and who had
only the requirements and the plan. Findings R1 to R19 come from that review. R20 to R25
come from a second reading of the plan, R26 to R29 were found while deriving the
specification's margins, and R30 comes from the protocol models. R31 to R38 come from a
review of the rules that release 2.0 changed, by a reader who had no part in them and who
had the requirements, the plan and the changed text only. Their last column gives the
state on the RTL of release 2.0. R39 to R45 come from a review of the frame head rows, by a
reader who had no part in them and who had the requirements and the plan only. R46 to R53
come from a review of the second queue credit, the 25-word write queues and the reader's
pipeline (page records, registered write check, six-word window), by a reader who had no
part in them and who had the requirements, the plan and the changed sections only; their
last column gives the state on the RTL of eec53ee. Every fix below is in the
specification (Offload engine specification) or the interface document (Offload engine
interface).

The last column names what covers each finding and its state as of the last bench run.
Testbench runs are given by name. In that run ``latency``, ``registers``, ``reset_core``,
``reset_host`` and ``reset_ring`` pass, and ``workload`` (receive 95.2%, transmit 79.1%),
``errors``, ``timeout``, ``pages``, ``backlog``, ``credits`` and ``reset_all`` fail. The
protocol models are the message model and the pipeline model of the reassembly protocol
(specification, section Verification). They pass, except that the drain of the message
model with two partial frames is not proved, because that pass runs past five minutes.
Flow findings are covered by the records "First
synthesis of the complete RTL" and "First placement of the complete RTL". No layout has
been routed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A frame completes while the reader is busy, its entry is reused, and two pages
       carry the same tag.
     - serious
     - A complete frame keeps its entry until the reader has finished it, and pages are
       freed as read.
     - ``backlog`` (fails), ``errors`` late duplicates (fails), protocol models (pass)
   * - R2
     - Fragments of one entry two cycles apart. The second reads the context during the
       first one's write and loses it.
     - serious
     - Forward from the add stage (1 cycle) and the write stage (2 cycles).
     - ``latency`` merge distances 0 to 3 (passes), pipeline model (passes)
   * - R3
     - Frames on one ring on both ports get the same ID and collide at the receiver.
     - serious
     - One ID counter per ring in ``tx_ingest``.
     - ``workload`` one ring on both ports, frame IDs checked (fails)
   * - R4
     - A 1,500-byte frame is 94 beats and the transmit crossing holds 64, so waiting for
       the frame's end deadlocks.
     - serious
     - A flop column carries each beat's last flag and byte count under the same
       pointers.
     - ``backlog`` transmit frames longer than the crossing (fails)
   * - R5
     - With 136-byte fragments on both ports the reader must read every cycle, and each
       lost cycle grows the backlog.
     - serious
     - Page search one page ahead and up to two reads a cycle.
     - ``workload`` 136-byte fragments and the receive figure (fails, 95.2%)
   * - R6
     - A carry into the high half between two 32-bit reads is off by 2^32.
     - minor
     - One 64-bit snapshot per counter select, read in two halves.
     - not covered, since a carry into bit 32 needs 2^32 events
   * - R7
     - The host leaves the pseudo-header sum in the field, or a UDP sum comes out 0.
     - minor
     - The field is left out by position, and 0 is sent as 0xFFFF.
     - ``errors`` transmit requests, IPv4 and IPv6 (fails)
   * - R8
     - After a core reset alone the transport layer still holds credits that the
       allocator does not know, and a cut packet has no ``last``.
     - serious
     - The core reset also clears the transport layer, credits start after the release
       and the context clear, and beats before a port's first credit are dropped, with a
       packet begun before it up to its ``last``.
     - ``reset_core`` (passes), ``reset_all`` (fails)
   * - R9
     - A host or core reset alone in mid-frame delivers a tail as a good frame or joins
       two frames.
     - serious
     - Every side resumes at a frame boundary: an aborted closing beat, a drop to the next
       ``tlast``, a freed partial frame. ``tready`` falls within four host edges.
     - ``reset_core``, ``reset_host`` (pass), ``reset_all`` (fails)
   * - R10
     - After a ring reset alone the toggles disagree and the core makes a false write.
     - serious
     - Tracking flops reload from the synchronized peer toggle during the peer's reset,
       a cut read reports failed, and the first accepting cycle is specified.
     - ``reset_ring``, ``registers`` (pass), ``reset_all`` (fails)
   * - R11
     - Three interleaved 8 KB frames of 128-byte fragments hold every page and nothing
       completes, and a miss with every entry busy has no defined action.
     - serious
     - Page recovery discards the oldest open frame, discarded frames drop later
       fragments without a page, and a miss with no entry drops the fragment. Admitting a
       frame only with all its pages free was not taken, since it refuses normal traffic.
     - ``pages`` (fails), ``errors`` every entry busy (fails), message model with one
       entry (passes)
   * - R12
     - The sweep retires an entry in the cycle a late header hits it, and the fragment
       updates a free entry and leaks its page.
     - serious
     - A header in the compare stage counts as in flight.
     - ``timeout`` last fragments around the expiry (fails), pipeline model (passes)
   * - R13
     - One ring without credits blocks the port's other rings, then fills staging and
       stops the other port.
     - serious
     - The oldest frame whose ring holds a credit goes next, and each port has a staging
       share.
     - ``credits`` (fails)
   * - R14
     - Eight banks with their pin channels need 198 um, more than the 160 um given.
     - serious
     - The row runs from the east edge of the core 198 um westward (x 77 to 275 um on the
       present core), and the merge moves below its middle.
     - first placement: the floorplan check passes (62.6% utilization, no cell in a pin
       channel). Channel congestion is not yet known, because nothing is routed.
   * - R15
     - 8 KB frames of 128-byte fragments hold 64 pages, so a fixed pool idles a port after
       each frame, and a shared one needs 130 pages for two at once.
     - serious
     - One pool with a cap per port, and a 16-word write queue whose room counts as a
       credit. Storing payload at its frame offset was not taken, since the macros have
       no byte mask.
     - ``workload`` two 8 KB frames together (fails), ``pages`` back to back (fails)
   * - R16
     - M6 straps never cross the macros' M4 pins and nothing joins M6 to M8.
     - serious
     - M5 straps over macros and rows, M6, M7 to an M8 mesh, with the deck's cut pitch and
       a resistance for M8.
     - grid and drop checks (not yet run, no routed layout). The first placement
       connected both supplies.
   * - R17
     - The units add to about 91,000 synthesized cells at 64 entries, above 80,000 placed.
     - minor
     - ``OPEN_FRAMES`` is set to 16, the bottom of its range, and the outline follows the
       synthesized area. No setting reaches 80,000 placed cells.
     - first synthesis: 125,911 cells at 64 frames, 87,693 at 16, so 95,000 to 109,000
       placed. The 80,000 estimate is missed.
   * - R18
     - Consecutive words can share a bank where one page ends and the next begins.
     - minor
     - The write queues consider more words. R26 corrects the count.
     - not covered by the bench, which needs a queue-depth assertion inside the buffers.
       The buffers' unit tests exercise bank conflicts at page boundaries.
   * - R19
     - A plain tree from the south edge reaches the far corner in about 340 to 360 ps.
     - minor
     - A trunk to a central point, aimed at 300 ps.
     - clock-tree trial on the first placement: 419.5 to 486.6 ps with a plain tree
       (fails the 380 ps cap). No tree within the cap has been built yet.
   * - R20
     - An open frame that lost a fragment never expires and holds its entry for good.
     - serious
     - The age timeout moves open frames to discard too, and an entry retires within
       T ticks of its allocation, T held to 63 (50.4 us), below the 51.2 us in which
       one-byte frames bring a frame ID back.
     - ``timeout`` (fails), pipeline model (passes)
   * - R21
     - A late duplicate of a complete frame that is being read frees its pages.
     - serious
     - Once reading has begun only the duplicate is dropped. A frame still queued is
       discarded, and the reader skips it.
     - ``errors`` late duplicates (fails), protocol models (pass)
   * - R22
     - One transmit ring without credits stops the other rings and the other port.
     - serious
     - The fragmenter changes rings between fragments, and frames of a ring without
       credit for the programmed time are discarded and counted.
     - ``credits`` (fails)
   * - R23
     - Recovery waits for the whole pool to be empty, but a port can be stuck at its cap
       with pages still free, and the oldest frame overall may hold only the other port's
       pages.
     - serious
     - Recovery is per port, and the oldest open frame holding that port's pages goes.
     - ``pages`` (fails)
   * - R24
     - After a core reset a new frame can inherit an old context whose generation
       matches.
     - serious
     - Every context entry is written to zero before the first receive credit.
     - ``reset_core`` (passes), ``reset_all`` (fails), pipeline model with a core reset
       (passes)
   * - R25
     - Ethernet padding enters the receive sum, so every padded TCP ACK is marked bad.
     - serious
     - The IP end from index 0 bounds the sum, in the parser for index 0 and in the
       reader for later fragments, and the verdict comes with ``tlast``.
     - ``errors`` padded TCP ACK (fails)
   * - R26
     - Four queued words can span only two banks (page 0 ends in banks 6 and 7, page 6
       starts there), and fragments of 32 bytes or less can line up in one bank that the
       reader takes every cycle, so a receive queue can overflow.
     - serious
     - Both buffers' queues consider five words, and a receive queue with 8 or more words
       to write goes ahead of the reader in the cycle after one in which it wrote none.
     - ``workload`` (fails). No queue-depth assertion exists in the bench, so the queue
       bound itself is not covered.
   * - R27
     - 8,192-byte transmit frames back to back on one port with a share of 32 pages wait
       about 20 cycles each for the last staging page (about 98%).
     - serious
     - None yet. The strict 32 and 32 split stays at reset, and a share of 33 removes the
       gap. A share below 32 acts as 32, so one 8 KB frame always fits.
     - ``workload`` transmit groups with 8 KB frames (fails, 79.1%, more than this gap
       explains)
   * - R28
     - With pages returned only to the port that filled them, two 8 KB frames completing
       together leave the second port idle for about 500 cycles while the first frame is
       read.
     - serious
     - A freed page goes first to a waiting fragment of either port, by turns when both
       wait, and credits go to any port below its cap with fewer than 64 unused.
     - ``workload`` two 8 KB frames together (fails)
   * - R29
     - A context that is never written after an allocation could match a later generation
       of the same entry after 16 allocations.
     - minor
     - The merge writes a context back for every descriptor it takes, whatever the
       frame's state.
     - pipeline model (passes). Not covered by the bench, since the ports cannot force 16
       allocations of one entry without a context write.
   * - R30
     - A copy of a one-fragment frame arrives after that frame was delivered and its
       entry retired. It opens a new frame and is delivered again.
     - minor
     - None. The engine cannot tell the copy from a frame that reuses the frame ID, and
       the case is stated in the specification and the interface document.
     - message model (found there, and the model then sends no copy after delivery).
       No bench test.
   * - R31
     - A far end stalls a frame halfway while its ring has no credit, for up to its own
       ring timeout (64 ticks at reset). With ``RX_TIMEOUT`` at 50 the entry retires after
       50 ticks, the late index 1 opens a new entry that lives another 50, and the frame ID
       comes back while it is open, so the returning frame can merge with a stale fragment.
     - serious
     - The specification states the premise as a system rule: the far end's ring timeout
       must be below the receiver's T. A bound on the sender's frame span would be a new
       function and is not added.
     - specification, Reassembly. No bench test.
   * - R32
     - A first beat gathered from fragments shorter than 16 bytes needs one page search a
       page, so it reaches the crossing after 12 to 26 cycles against the 11 of
       requirement 8.
     - serious
     - The first 16 bytes of every open frame are kept in ``frame_head``, and the first
       beat is sent from its row whatever the number of pages behind it.
     - ``latency`` (5 to 8 cycles, figure 8)
   * - R33
     - A duplicate in the cycle its frame completes is delivered "if the reader starts it
       in that cycle", while reading was defined by the first read, two cycles later.
     - minor
     - Reading begins when the reader takes the completion record, which an idle reader
       does in the completion cycle. Both documents say so.
     - ``discard_complete`` (passes)
   * - R34
     - At a cap of 0 a frame whose index 0 came on that port and whose index 1 would come
       on the other port 40 cycles later is ended by page recovery, since the port is over
       its cap with no credit.
     - minor
     - Kept: a port over its cap with no credit cannot complete a frame of its own without
       recovery. The specification states the case.
     - ``caps_both`` (passes)
   * - R35
     - After a core reset credits are granted under the reset caps until the ring's
       configuration copy arrives, so a cap of 0 in the ring does not hold at once.
     - minor
     - Stated in the specification (Pages and credits).
     - none
   * - R36
     - A host reset of the minimum length (6.15 ns) is longer than one ring period, so
       the ring cannot miss it altogether, as the text said.
     - minor
     - Reworded: the bit is 1 for only one or two ring cycles, and a poll can miss it.
     - none
   * - R37
     - The beats taken before ``host_tx_tready`` falls at a core reset can close earlier
       frames or form whole ones, so one reset can add more than one to ``TX_HOST_DROPS``,
       and no bound is stated.
     - minor
     - Open. The interface states that such frames may be lost uncounted or counted.
     - none
   * - R38
     - The interface does not say whether a packet that starts before a port's first credit
       pulse and ends after it counts in ``rx0_fragments`` or ``rx1_fragments``.
     - minor
     - Open.
     - none
   * - R39
     - The head write rule took every byte of a fragment's first word below frame offset
       16, so index 0's bytes past its payload (a 40-byte frame in 8-byte fragments, index
       1 arriving first) would overwrite index 1's.
     - serious
     - The text was wrong, the RTL was not: only the payload bytes of the word are
       written. The specification says so.
     - ``rx_parser_tb`` head write checks, ``latency`` short-fragment frames
   * - R40
     - The count check must compare with the allocating header's count when a header joins
       an entry allocated in the same or the previous cycle, or a frame's second fragment
       writes no head bytes.
     - serious
     - The RTL takes the allocating header's count in both cases. The specification
       states the check.
     - ``frame_match_tb`` (same-cycle and previous-cycle joins, and a count that differs)
   * - R41
     - One row register held by a one-beat frame sent the next frame's first beat through
       the realigner, 26 cycles for 16 one-byte fragments one merge cycle later.
     - serious
     - The register now serves frames in output order and reads a later frame's row as
       soon as it is free, from the entry and length that its frame slot keeps.
     - ``rx_reader_tb`` short-fragment batches. No bench case of the two frames.
   * - R42
     - The plan did not say what a host reset does between a frame's take and its row
       beat.
     - serious
     - The row beat is held while the host side is in reset and no frame is open, like the
       realigner's beats, and once written it opens the frame, so a reset then drops the
       rest of it. No stray or missing first beat results.
     - ``reset_host`` (passes). No case at each cycle between take and row beat.
   * - R43
     - ``frame_head`` had no area in the plan, and the outline dates from before it.
     - serious
     - Closed. With the second queue credit's 25-word write queues and the timing rounds'
       registers as well, the placement filled 68.3% of the old core. The outline now
       follows the cell area: the core is 301.644 x 215.46 um, 62.0% full at placement and
       63.4% once routed (record "Receive credit rules and the 63% outline").
     - ``make check_floorplan`` and the outline check of ``make checks`` (pass)
   * - R44
     - The latency table assumed the merge reads in cycle 3, which a completing fragment
       of one or two payload beats reaches up to two cycles later.
     - minor
     - The specification gives 6 to 8 cycles, at most 9 for a one-beat frame.
     - ``latency`` (1-byte and 16-byte frames)
   * - R45
     - A skipped frame must not load the row register, and the check of a row beat against
       the realigner's beat 0 must skip bytes past the frame length.
     - minor
     - A skipped frame takes no frame slot, so its row is never read, and the check
       compares bytes below the beat's byte count only.
     - ``rx_reader_tb`` (+corrupt_head fails it)
   * - R46
     - The reader's check waits for every word pushed before the take, which includes the
       words of a fragment waiting for a page. With the pool full of two partial frames, a
       one-fragment frame on a page credit completes and is taken while the other port's
       fragment waits, and only that frame's read can free a page: no read, no free.
     - serious
     - The RTL already counts a waiting fragment's words as written (the retire sequence
       jumps to the next push sequence when the oldest word left waits for a page). The
       specification now states it.
     - No bench case of the state worked.
   * - R47
     - The same wording in the rule for reusing a page freed by the merge or a sweep stops
       page recovery: the waiting fragment's words would have to be written before the
       pages they need are reused.
     - serious
     - As R46: the waiting words count as issued, in the RTL and now in the text.
     - ``recovery_reset_caps`` (partial frames of both ports take the whole pool, both
       ports wait, and one recovery ends a frame); no case of exactly this order.
   * - R48
     - A retire sequence that counts writes can pass a check while an older word is still
       blocked in its bank, since a queue writes out of order.
     - serious
     - The RTL takes the push sequence of the oldest unwritten word. The specification now
       says so.
     - No bench case aims at a blocked oldest word.
   * - R49
     - A frame checked against a word that is still queued is read three cycles after that
       word's issue at the earliest, not one.
     - minor
     - Text corrected (section Reader).
     - none needed
   * - R50
     - A staging share of 33 a port lets one port hold 33 pages on a ring without credit, so
       an 8 KB frame for the other port gets 31 of its 32 pages and the host queue stops
       behind it.
     - minor
     - Open. The specification already states that a frame waiting at admission holds back
       the other port's frames. The shares are not limited to 64 together.
     - none
   * - R51
     - The latency text gave 6 to 8 cycles where the run gives 5 to 7, and said the run can
       only exceed the design.
     - minor
     - The table counts the cycle of the last beat as cycle 1. The text now gives 5 to 7
       cycles after the last beat arrives (8 for one beat), which the run measures.
     - ``latency``
   * - R52
     - "First beats from 1 to 17 pages" cannot happen, since a 16-byte beat comes from at most
       16 fragments.
     - minor
     - Text corrected.
     - none needed
   * - R53
     - The first plan still gives write queues of 16 words, a fragment that never waits for a
       page, and a latency of nine steps with a page search.
     - minor
     - The specification states the 25-word queues, the queue credits and the head rows,
       and supersedes the first plan in these points.
     - none needed
