Receive repairs: short last fragments and timing rounds
=======================================================

This record follows "Receive latency and frame pairs: the repair and its first layouts". It
covers the mend for a credit wait after a short last fragment, and the layout rounds that
took the sources of both receive repairs from -110.1 ps of setup at SS towards closure. The
layout is not closed.

Short last fragments
--------------------

With the ports a few cycles out of step, back-to-back 8 KB frame pairs that fill the pool
made port 1 wait for a credit before index 0 of a frame, right after the short last fragment
of the frame before. Traces of the page allocator showed why. When a pair fills the pool, the
last pages became page credits by turns, so the port that was ahead could take a page of the
other port's frame for its next frame. Port 1 was then left with its queue credit alone and
sent its short last fragment on it. Every credit that can follow leaves at least 2 cycles
after that fragment's header, and a fragment of 16 bytes or less takes only 2 or 3 cycles at
the port. A faster credit cannot close that gap, since the credit would have to be decided
before the header is registered, and the 25-word queue cannot back a second outstanding
queue credit.

The mend is in how the last pages are shared (specification, sections Pages and credits and
Page pool and staging). When both ports qualify for one free page, the port holding fewer
pages plus unused page credits takes it, and equal counts still go by turns. The pair then
ends with 64 pages a port, the pages of its own frames, and each frame's last fragment leaves
on a page credit. The change adds no flop and no queue word.

``frame_pairs`` gained three groups with port 1 late (129-byte fragments with an 8-byte last
at 9 cycles, 128 with a 16-byte last at 15, 130 with a 2-byte last at 27). On the RTL of
df7ee38 each failed::

  BENCH FAIL at 42064.3 ns: 129-byte fragments, last 8, port 1 9 cycles late, port 1: beats in 99.82% of the window, below 100%, waiting before frame 3 index 0
  BENCH FAIL at 45399.5 ns: 128-byte fragments, last 16, port 1 15 cycles late, port 1: beats in 99.72% of the window, below 100%, waiting before frame 3 index 0, frame 4 index 0
  BENCH FAIL at 48970.1 ns: 130-byte fragments, last 2, port 1 27 cycles late, port 1: beats in 99.74% of the window, below 100%, waiting before frame 4 index 0

On the mended RTL every run of ``design.json`` and ``header_only`` and ``header_burst`` pass,
with ``FIGURE rx_throughput_pct 100.0``, ``tx_throughput_pct 100.0`` and
``rx_latency_cycles 8``, and ``frame_pairs`` counts no wait in any of its six groups
(two-state build, commit 27c06d5). A scratch copy of the bench with a port-1 delay, run
outside the repository, counted these wait cycles before and after the mend:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Before
     - After
   * - 8,192 bytes, 130-byte fragments, 2-byte last, port 1 late by 0 to 41 cycles
     - 110
     - 0
   * - 8,128 and 8,135 bytes, 129-byte fragments, 1 and 8-byte last, late by 9, 15, 22
     - 28
     - 0
   * - 8,080 bytes, 128-byte fragments, 16-byte last, late by 14 to 16
     - 5
     - 0

The split is exact only while both ports qualify for each of the last pages. Three cases are
reasoned and not reproduced, and the specification lists them: a page that only the port
ahead qualifies for, a page freed while a fragment of the port ahead waits, and a count taken
in the two cycles in which a freed page still counts for its port. In each, port 1 can end a
page short and wait 1 or 2 cycles.

Timing rounds
-------------

Each round was laid out from synthesis to the routed ECO with the flow's pinned 8 threads and
judged by the sign-off command's slack and electrical checks (``--only slack,electrical``).
The run ``both_repairs_now`` is where this record starts.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 14 18

   * - Run
     - Change
     - Setup SS (sign-off)
     - Router after ECO
     - core_clk latest, skew
   * - both_repairs_now
     - start (eec53ee, flow 5c0a9f8)
     - -110.1 ps, 486 ends
     - -76.0 ps
     - 447.7, 74.0 ps
   * - gates_32
     - a clock gate for each 32-bit slice of a queue row; receive banks 25 ps early
     - not run
     - -94.4 ps
     - 405.5, 66.1 ps
   * - gates_16
     - 16-bit slices; the configuration block's local reset
     - -93.8 ps, 466 ends
     - -113.2 ps
     - not run
   * - retimed
     - registered read banks, window state and picked-row copies (e8fd2f2)
     - -55.1 ps, 263 ends
     - -64.3 ps
     - 430.0, 84.7 ps
   * - mended
     - the page allocator's share rule (f913773)
     - -71.7 ps, 223 ends
     - -49.6 ps
     - 389.8, 48.5 ps
   * - head_flag
     - registered head frame flag; test mode select buffers; port buffers held (27c06d5)
     - not run
     - -137.5 ps
     - not run
   * - mended_buffers
     - the sources of ``mended`` with the port buffers held and the test mode select buffers
       (3396dda)
     - -86.2 ps, 50 ends
     - -28.2 ps
     - 399.0, 70.7 ps

Sliced row gates. Each queue row had one clock gate for 128 registers, and synthesis and the
placer spread a row along the write data's bit slices, so the gate's own subtree ran long
wires and the rows were core_clk's latest registers (447.7 ps against 380). A gate for each
16-bit slice of a row drives its registers without a subtree. The tree's median came down
from 402.9 ps to about 360 ps with 32-bit slices. The host outputs' shift hold at FF, which
is measured from the mean arrival, passed in ``gates_16``, ``mended`` and
``mended_buffers`` and missed by 6.1 ps in ``retimed``.

The configuration block's reset. The worst path of ``both_repairs_now`` ran from the core reset
synchronizer into ``control_crossing.core_config`` through a hold buffer on a 25 fF wire that
the shift-mode round had put at the register's input. The block now takes a local copy of the
reset a cycle later, and the path left the worst list.

Read issue and write data. The reader's read banks were an adder behind ``head_word`` and the
head page, and the queues' window slots were AND-ORs of 25 ring rows behind ``head_select``.
Both are now registers formed a cycle ahead, with the late grant only picking. The picked-row
select drives the write data's AND-OR in four copies of 32 bits, and the receive banks are
clocked 25 ps early instead of 50, since their read data had 239 ps to spare. The write data
paths left the worst list, and the arbiter's paths fell from -71.5 and -55.7 ps to -43.8 ps
or better in every later round.

What the rounds left. The worst ends change from run to run: the reader's tag compare
(``fetch_tag`` to the page records, -55.1 ps in ``retimed``), the parser's record head into
the merge (-71.7 ps in ``mended``) and the reader's page search into the allocator (-347.9 ps
after the tree in ``head_flag``, where the merge's completion feeds the search key through
the idle reader's bypass and fans out to 128 tag compares). Each netlist change moves the
placement, and these paths lie within 50 to 100 ps of one another, so no single round
closes them. The registered head frame flag shortens the tag compare, but its layout came out
worse (``head_flag``).

Electrical. ``mended`` failed the electrical check twice. The flow's port buffers were never
held, because insert_buffer numbers the new cell's name and the lookup by the plain name found
nothing: host_rst_n lost its buffer to a later repair. The port buffers are now found as their
port's one load. The inverted test mode net drives the three root muxes, which are held, and
repair left that net alone; its pins reached 0.329 ns against 0.32. The root muxes and the
reset bypass muxes now get buffers of their own on it.

make signoff
------------

``make signoff`` ran as one command on a clean checkout of 7068b63 (run
``make_signoff_timing_rounds``), whose layout sources are those of 3396dda. The layout came
out as ``mended_buffers`` did, to the picosecond in the router's log (-28.300 ps after the
third round). The command ended ``SIGN-OFF FAIL: checks`` after 90 minutes, and the sign-off command ``SIGNOFF OPEN offload_engine (not signed off): 26 passed; open: mutants, slack,
record; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - setup at SS (func)
     - -86.2 ps, 50 of 64,323 endpoints, 0.749 ns in all (open under its row)
   * - hold, electrical, parasitics, corners, clocks, crossings, equivalence, goals
     - pass; hold +7.8 ps, electrical 13 of 13, clocks 16 of 16, goals 5 of 5
   * - record
     - open under its row: 8 of 18 figures differ from release 2.0's in ``runs/signoff.csv``
   * - DRC, LVS, IR drop, routing, power
     - pass; the deck on 128 of 638 windows; power 193.9 mW at SS (an estimate)
   * - bench, coverage, gate-level simulation
     - pass; 18 of 18, lines 99.0% and branches 97.8%, 24 of 24; the bench runs took 110 s
   * - mutants
     - open under its 'tool:' row (the base run fails on the simulator's fault)
   * - ``make checks``
     - fails on the clock tree (core_clk 291.5 to 399.0 ps at SS against 380, skew 70.7 ps
       against 60) and on the utilization after routing (69.3% against 60 to 66%); SLVT
       15.3%, hold buffers 1.07% of cell area, 16 of 16 chains shift, no unknown control
       output
   * - views
     - VIEWS PASS; the hand-off constraints read within 0.7 ps of the project's in both modes at
       both corners

Trials not kept
---------------

- Both modes in one routed repair (the shift constraints as a second mode with two scenes
  beside the functional ones): setup went from -76.0 to -116.0 ps in the router's view, since
  the shift hold buffers now counted against functional setup, and the repair could not
  recover it. The first attempt read the shift constraints before their scenes existed, so the
  port budgets were taken without a clock arrival and hold read -391.6 ps. The flow keeps the
  second round in shift mode alone.
- The router's own setting that aims every step at a sign-off reading, given to the flow as an
  environment variable: the flow's stage scripts never pass it to the router, every figure
  repeated ``both_repairs_now`` to the picosecond, and the run was stopped at the routed
  repair.

What failed or went unchecked
-----------------------------

- Setup at SS is not closed in any round; see the table.
- The mutant check still fails its base run on signoff 1.6d, with the fault of the simulator
  it builds with ("frame 2 byte 72 is ff, expected da"), so the row in ``signoff/pending``
  stays a 'tool:' row.
- Only slack and electrical were judged by the sign-off command on the rounds before
  ``mended_buffers``; gate-level simulation, equivalence, DRC, LVS and the project's other
  checks ran only in ``make signoff`` on the last sources. The clock tree figures of the
  earlier rounds come from the project's clock tree check at SS alone.
- The clock tree check fails on core_clk at SS (latest register 399.0 ps against 380, skew
  70.7 ps against 60), and the utilization is over its target at placement (68.2%) and after
  routing (69.3%).
- The false path through the reset bypass mux's consensus term is not yet in the constraints,
  and the page allocator's place far from the reader is not yet addressed by a unit region.
- The four-state simulation of the bench was not run on the present RTL.
