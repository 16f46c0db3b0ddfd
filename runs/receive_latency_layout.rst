Receive latency and frame pairs: the repair and its first layouts
=================================================================

Two targets of release 2.0 were missed: a first beat gathered from fragments shorter than 16
bytes reached the host crossing up to 26 core cycles after the completing fragment's last
beat (11 allowed), and back-to-back 8 KB frame pairs of 128-byte fragments ran at 99.7%
(100% required). This record covers the repair of both in the RTL, the bench tests that hold
them, and the layouts of the repaired sources. Both repairs are in the sources and every
bench target is met, but no layout of them is closed yet.

Latency
-------

A first beat gathered from k pages needed k page searches, one a cycle, and then the page
reads. The sources now keep the first 16 payload bytes of every open frame in
``frame_head``, written by the parsers with each fragment's first word, and the reader sends
a frame's first beat from its row while the realigner drops its own beat 0 (specification,
sections Reader and Latency). A fragment whose count differs from its frame's writes no
head bytes, since its merge can come after the frame completes. The row register serves
frames in output order, so a frame taken behind another still sends its first beat from its
row.

The ``latency`` run now holds every frame to 11 cycles and has the five shapes of first
beats from short fragments. On the RTL of release 2.0 it fails ("latency of 16 bytes in 16
fragments of 1: 26 cycles, above 11"); on the repaired RTL every frame takes 5 to 8 cycles::

  latency of 16 bytes in 16 fragments of 1: 8 cycles
  latency of 32 bytes in 16 fragments of 2: 7 cycles
  latency of 65 bytes in 17 fragments of 4: 7 cycles
  latency of 1 bytes in 1 fragment of 1: 8 cycles
  FIGURE rx_latency_cycles 8

(the sign-off command's bench check, ``--only lock,design,bench``, at f49e63d).

A review of the head rows by a reader who had only the requirements and the specification
found seven faults in the plan (design review, R39 to R45). One was a fault of the RTL too:
a frame taken while the row register was held sent its first beat through the realigner, so
the register now serves frames in output order. The others were mended in the text, and R43
(the head rows' area) stays open.

Frame pairs
-----------

The new run ``frame_pairs`` sends ten back-to-back 8 KB frames on each port at 128, 129 and
130-byte fragments and fails on any credit wait from the end of a port's second frame to the
start of its tenth. Each port's write queue was grown from 16 to 25 words, and a port got a
second queue credit while its waiting fragment needed 9 words or fewer, so that a port whose
fragment waits for a page can still send the next one. At 129 and 130 bytes that first made
things worse (115 to 236 waits a port against 0 to 44 on release 2.0): every fragment then
got its page in one grant, its 9 words became writable together, and the reader's rule for a
queue 8 or more words behind stopped the reads that free pages for 2 cycles at every grant.
With the rule limited to a queue that wrote nothing in the cycle before, ``frame_pairs`` had
no wait at any of the three lengths and ``workload`` printed ``FIGURE rx_throughput_pct
100.0`` (eebbfb9). A review of its credit rules found two cases of the cap and entry rules
and of page credits racing a queue credit that the text did not cover; the RTL already held
them, and unit cases and the text were added there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - 128 bytes (waits, port 0 / 1)
     - 129 bytes
     - 130 bytes
   * - release 2.0
     - 24 / 24
     - 43 / 44
     - 0 / 10
   * - second queue credit, old reader rule
     - 0 / 0
     - 115 / 127
     - 236 / 226
   * - second queue credit, new reader rule (eebbfb9)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - sources now (f49e63d)
     - 24 / 24
     - 37 / 33
     - 12 / 23

The first layout of both changes did not close (below), so the second queue credit and the
reader rule were taken out again (eb9ccea). They came back (307c933) with the pipeline
changes of the next section, and ``frame_pairs`` now runs in the sign-off command's list
(with ``reset_ring``): the bench check on eec53ee passes 18 of 18 items, with
``FIGURE rx_throughput_pct 100.0``, ``tx_throughput_pct 100.0``, ``rx_latency_cycles 8``
and no credit wait in ``frame_pairs`` at any of the three lengths. The bench runs took 65 s together
(``rtl_simulation_s``), against the 40 s that the command asks for.

Layouts
-------

Each layout ran the whole flow from synthesis at eight threads, with the unchanged
floorplan, clock tree and repair scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 22 18

   * - Sources
     - Clock tree, core_clk at SS (ps)
     - Router setup / hold after the routed repair (ps)
     - Sign-off setup at SS (``--only slack``)
     - Outcome
   * - head rows (1a98da6)
     - not kept
     - not kept
     - -177.0, 841 endpoints
     - not closed
   * - head rows and second queue credit (f74dcdf)
     - 362.6 to 445.6, slew 275 at a register
     - -196.6 / -17.9
     - not run
     - repair stopped after 35 minutes
   * - sources now, head rows (f49e63d)
     - 339.0 to 401.4, slew 165 at a register
     - -47.5 / +10.1
     - -44.6, 274 endpoints; host outputs -98.3
     - not closed

The first layout's worst path at SS ran from the write queues' retire sequence through the
reader's take and read issue to the buffer's bank commands, launched at 398 ps of clock
insertion and captured at 299 ps::

  u_rx_buffer.retire_sequence[2]$_SDFF_PP0_/CLK ... u_rx_buffer.command_address[58]$_DFF_P_/D
  -0.1769 slack (VIOLATED)

The tree builder reports core_clk from 339 to 401 ps with 448 clock gates (256 of them the
head rows' byte gates), where release 2.0 held every pin at 368.9 ps or less, so the
insertion cap of 380 ps and the skew the schedule assumed are both lost. With the second
queue credit added, the 25-row queue windows put the write queues' issue path about 130 ps
further out in synthesis, global routing left an overflow of 6,318 tracks after the
repair's incremental routing, and the routed repair kept about -196 ps for more than 35
minutes, so the run was stopped. A commit that registered the retire-sequence compare in
the reader was taken back (f49e63d), because it cost a cycle at each frame start and frame
pairs 36 waits a port instead of 24.

Synthesis gave 112,520 cells for the sources of f49e63d and 116,865 with both changes,
against 106,206 for release 2.0 and the plan's 80,000 or so. The whole sign-off of the
later layout at 118,320 cells in the command's count ran to its end in ``make signoff``
(section make signoff below).

Both repairs together
---------------------

With the second queue credit back and the retire-sequence compare registered, the first
tree of both repairs (run ``both_repairs_tree``, stopped after global routing) missed setup
by 103 ps after its repair on paths that crossed from the reader and the allocator into the
bank arbiter and the queues' ring heads::

  u_rx_reader -> u_rx_buffer       -103.3 ps  183  rx_reader.page_count -> rx_buffer.command_address
  u_page_allocator -> u_rx_reader  -102.1 ps  119  page_allocator.search_page -> rx_reader.pages
  u_rx_reader -> u_rx_reader        -94.8 ps   38  rx_reader.search_record -> rx_reader.pages
  u_rx_buffer -> u_rx_buffer        -91.1 ps  248  rx_buffer.word_bank -> rx_buffer.head_sequence

and global routing then overflowed by 5,682 tracks during its repair, which was stopped.
Three pipeline changes followed (eec53ee): the reader reads only from its two page records,
so a page found in one cycle is read from the next; the frame-pass compare is registered
and passes at once when the queues hold nothing from before the take; and a queue's head
passes a written word a cycle late, with a window of six words so that it still holds the
five oldest unwritten ones. The bench figures stayed as above.

The second layout (run ``both_repairs_now``, RTL of eec53ee, flow of 5c0a9f8) routed with no
DRC error. Its picture was drawn from its final DEF by ``make image
IMAGE_FILE=runs/both_repairs_now.png``:

.. image:: both_repairs_now.png
   :width: 600

The receive buffer's cells (blue) spread from the parsers to the reader, under the receive
banks.

The flow change of 5c0a9f8 keeps hold buffers off the functional outputs in the
routed repair's shift round and gives the host root chain 11 stages: on f49e63d that round
had put two hold buffers (about 300 ps at SS) behind ``host_rx_tdata``, which sign-off then
read 98.3 ps late in func.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - head rows (f49e63d)
     - both, first tree
     - both, now (eec53ee)
   * - synthesized cells / registers
     - 112,520 / 27,663
     - 117,331 / 30,459
     - 117,331 / 30,459
   * - placement utilization
     - 66.0%
     - 68.2%
     - 68.0%
   * - setup after the tree's repair (router)
     - -147.3 ps
     - -103.3 ps, 1,136 endpoints
     - -97.2 ps, 476 endpoints
   * - setup after global routing's repair (router)
     - -78.5 ps
     - -195 ps, stopped
     - -84.8 ps, overflow 531
   * - setup / hold after the routed repair (router)
     - -47.5 / +10.1 ps
     - not reached
     - -76.0 / +2.4 ps, 0 DRC
   * - sign-off setup, func, SS
     - -44.6 ps, 274 endpoints
     - not run
     - -110.1 ps, 486 endpoints
   * - sign-off host outputs
     - -98.3 ps setup (func, SS)
     - not run
     - -9.3 ps hold (shift, FF), 9 outputs
   * - core_clk insertion at SS (``make checks``)
     - not run (tree builder 339.0 to 401.4)
     - not run
     - 317.6 to 447.7 ps, median 402.9, skew 74.0

Sign-off (``--only slack,electrical,clocks``) on the second layout passes electrical (13 of
13 items) and output setup, and misses setup at SS by 110.1 ps over 486 endpoints. Its
failing endpoints, grouped by unit from a timing session on the same extracted parasitics::

  u_clock_reset -> u_control_crossing  -110.1 ps    4  core_reset_sync.stage[1] -> core_config[29]
  u_rx_buffer -> u_rx_buffer            -71.8 ps  169  queue[1].row[20].stored[47] -> bank[5] wd_in[47]
  u_rx_reader -> u_rx_buffer            -71.5 ps   80  head_word[1] -> command_address[62]
  u_rx_buffer -> u_rx_reader            -55.7 ps  132  head_select[33] -> pages[1][12]
  u_host_rx_crossing (internal)         -69.1 ps    1  frame_read_gray[4] -> its synchronizer

The first group runs through a hold buffer that the routed repair put on a 25 fF wire. The
next three are the 25-row queues: the write data is a 25:1 selection of ring rows after the
registered row select, then the per-bank source mux and the wires to the eight banks, which
are clocked 36 to 50 ps early for their read paths; and the queue windows, the oldest picks
of both queues and the second read's grant lie between the reader's registers and the bank
commands. The routed repair could not shorten them (six rounds from -76.2 to -76.0 ps). The
clock tree misses the cap at SS by 67.7 ps: the whole core tree is late (median 402.9 ps,
against 372.9 ps at most in release 2.0), with the gated queue rows last. Wider leaf
clusters and a looser leaf slew aim (``-sink_clustering_size 64``, ``-load_ratio 1.0``) and
gate clones gave 426.7, 437.9 and 422.1 ps at the tree builder against 422.1, so none was
kept. Placement utilization is 68.0% against the 59 to 67% of the floorplan check, on the
outline that the locked die area fixes.

A third layout (run ``both_repairs_slots``, d074815) tried the write queues as six issue
slots in front of a 19-word FIFO, so that the write data would be a 6:1 choice of slot
registers and the window a set of registers. Synthesis promised much (the worst estimate
into the bank commands went from -150 to -31 ps), and the tree stage came out at -8 ps but
for one full-adder output on a 29 fF wire into ``rx_reader.queue_behind``. After routing,
though, the router read -131.8 ps and sign-off -123.0 ps over 288 endpoints (total -19.55
ns, against -12.52 ns for the ring), with the worst paths moved to the allocator's search
and ``unreserved`` count::

  u_rx_buffer.retire_sequence[8] -> u_page_allocator.unreserved[7]   -123.0 ps
  u_rx_reader.fetch_valid -> page search                               -100 ps

The slots were taken out again (8dd2c4b) and can be brought back by reverting that commit.

make signoff
------------

``make signoff`` ran as one command from a clean checkout of 74fff77 (sources of
``both_repairs_now``) in 101.7 minutes (6,101 s). The layout came out with the same figures
(setup at SS -110.1 ps over 486 endpoints, core_clk 317.6 to 447.7 ps, 69.7% after routing).
Its last lines::

  SIGNOFF FAIL offload_engine (not signed off): 26 passed; failed: record; open: mutants, slack;
    not applicable: frozen, antenna, rebuilt, levels, faults
  CHECKS FAIL: check_clock_tree check_outline
  SIGN-OFF FAIL: views signoff checks signoff(SIGNOFF FAIL ...)

Every other check of the command passes, among them DRC (the deck on 128 of the die's 638
windows), LVS (metal and vias traced to the cells' pins, as asap7 has no device deck), IR
drop, routing, gate-level simulation (24 of 24 runs on the synthesized and final netlists
from random starts), coverage, equivalence, crossings, clocks, electrical and the goals (5
of 5, with ``bench_rx_throughput_pct`` 100 and ``bench_rx_latency_cycles`` 8). The record
check compares the figures with ``runs/signoff.csv``, which holds release 2.0's::

  fail setup_slack_ns: -0.11006, recorded as 0.005674 (within 0.0156)
  fail synth_cells: 1.1832e+05, recorded as 1.0619e+05 (within 2.12e+03)
  fail power_mw: 191.66, recorded as 186.22 (within 3.72)

and six more of its 18 figures. The views check fails on one comparison of the hand-off
constraints with the project's::

  shift fast worst hold: project -4.645 ps, hand-off 9.770 ps, apart 14.415 (limit 1) FAIL

The project's worst there is the host outputs' shift hold, which the hand-off constraints
do not time the same way, so the two agree again once those outputs pass.

What failed or went unchecked
-----------------------------

- No layout of the repaired sources meets timing. ``make signoff`` ran on the sources of
  ``both_repairs_now`` (above). Release 2.0 (311e80b) stays the latest layout whose sign-off
  figures are recorded.
- The sign-off command's mutant check fails before it draws a mutant: with no mutant on,
  every run fails on the netlist that its mutation step writes (bytes at frame offsets
  16k + 8 to 16k + 10 read as ones), while every run passes on the RTL. The cause is in the
  simulator that the check builds with, not in the RTL. With each unit in turn taken from
  that step's netlist into the reader's unit bench, only ``rx_reader`` fails ("entry 0 byte
  25: ff, expected cb"). The realigner's bytes and the wires that read them are right, but
  the 142-bit ``out_beat`` word built from them is not: the netlist keeps ``buffer`` as a
  memory of bytes, and Verilator 5.046 writes the word as ``((buffer[7U] << 0x18) | ...) >>
  0x14`` with no cast, so a byte of 0x80 or more shifts in ones (a four-line C++ test prints
  ``fffff9d2`` for ``000009d2``). The same expression stands in the check's own generated
  code. It matches the fault that Verilator's tracker reports as "No IData cast
  when shift items of array". The head rows brought the mux that gives that packing. ``signoff/pending`` lists
  the check as a fault of the tool, and no own check stands in for it. A bench on the
  synthesized netlist with the kit's cell models was tried and failed early on transmit data
  ("port 1 ring 4 frame 6 byte 70 is 2f, expected 75"), which was not diagnosed.
- ``make checks`` ran on the layout of both repairs (``both_repairs_now``) and ends ``CHECKS
  FAIL: check_clock_tree check_outline``: core_clk insertion and skew at SS, as above, and
  69.7% utilization after routing against 60 to 66%. host_clk reaches 268.4 to 346.4 ps at
  SS, within the cap. The scan shift simulation (16 of 16
  chains, 30,447 flops), the four-state check of control outputs after reset (0 unknown),
  the SLVT share (15.1%) and the hold-buffer share (2.18%) pass. Gate-level simulation was
  not run on these sources.
- CI (``.ci/run`` on a clean clone, empty home) passed on fa2b697 in 46.1 minutes and on
  c6ed3bb in 42.8 minutes, with the rows of ``signoff/pending`` open. Its layout came out with the same routed figures as
  ``both_repairs_now``.
