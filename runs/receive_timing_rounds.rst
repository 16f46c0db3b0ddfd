Receive repairs: short last fragments and timing rounds
=======================================================

This record follows "Receive latency and frame pairs: the repair and its first layouts". It
covers the mend for a credit wait after a short last fragment, and the layout rounds that
took the sources of both receive repairs from -110.1 ps of setup at SS to closure. Setup and
hold close at sign-off on run ``register_vt``; utilization stays over its target.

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
   * - read_ahead
     - the reset bypass as one AND-OR cell; the transmit crossing's last flag looked up a cycle
       ahead (2057119)
     - -0.8 ps, 2 ends
     - -9.0 ps
     - 373.7, 42.7 ps
   * - late_leaves
     - ``read_ahead`` with tree buffers whose latest register trails the median by over 15 ps
       one size up after the tree (not kept)
     - -11.8 ps, 1 end
     - +0.5 ps
     - 370.7, 43.2 ps
   * - eco_margin
     - ``read_ahead`` with the routed repair aiming 10 ps above zero (not kept)
     - -4.7 ps, 2 ends
     - -12.8 ps
     - not run
   * - register_vt
     - ``read_ahead`` with the registers of the latest ends on SLVT after the routed repair
       (3e96ef3)
     - +0.6 ps, none
     - -4.6 ps
     - 373.8, 42.7 ps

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

Closing rounds
--------------

The reset bypass. The worst path of ``mended_buffers`` (-86.2 ps, and 12 of its 50 ends) ran
from ``core_rst_n`` through the bypass select of the core reset synchronizer into the reset's
loads. Synthesis had built the select as an OR-AND cell with a consensus term (port OR
stage), which ``test_mode`` at 0 does not switch off, so the timer followed the port through
it. The bypass is now one AND-OR cell, as the clock muxes at the roots are: the port's term has
``test_mode`` as its other input, and case analysis in ``func`` disables the arc. The ports
then reach only their synchronizers in ``func``, so the crossings entry that took them
through the bypass to the reset's loads matched nothing and failed ("ring_rst_n: matches no
crossing that an earlier entry has not taken"); without it the crossings check passes 8 of
8, and equivalence 6 of 6 (``--only crossings,equiv`` on ``read_ahead``).

The transmit crossing's last flag. The second worst path (-54.4 ps) ran from
``host_tx_crossing``'s read pointer through the 64-way lookup of the flop column to the pop
of the request queue. The flag is now looked up a cycle ahead, at the pointer that the next
cycle holds, and registered. A beat is read only once the synchronized write pointer shows
it, three core edges after the host's write, so the flag is stable a cycle before the read;
the host writes the slot again only after it sees the read. An assertion in the RTL holds
the registered flag equal to the slot's at every read. With the lookup at the present
pointer instead of the next, the assertion stops four of the fourteen runs ("host_tx_crossing:
last flag looked up ahead is 0, slot 63 holds 1", two-state build, runs ``workload``,
``errors``, ``credits`` and ``registers``); with the right lookup all fourteen pass, with
``rx_throughput_pct 100.0``, ``tx_throughput_pct 100.0`` and ``rx_latency_cycles 8``.

``read_ahead`` took both changes (118,478 synthesized cells). The placement came out with the
reader's and the staging buffer's tree branches shorter, and core_clk at SS ran from 272.1 to
373.7 ps with 42.7 ps of skew among unscheduled flops, inside both limits for the first time
in these rounds. Sign-off read -0.8 and -0.7 ps at two ends: ``rx_reader.fetch_tag`` into the
page records and the context register file's read into ``frame_merge.write_context``. Both
capture registers were RVT behind SLVT logic, which the routed repair does not touch.

Late leaves (not kept). The latest registers of ``mended_buffers`` hung on leaves of the
smallest tree buffer that drove 21 to 27 registers over long wires (40 to 48 ps a leaf,
against about 28 ps for most). A step after the tree put each tree buffer whose latest
register trailed the median by over 15 ps one size up (98, 94 and 6 buffers in three rounds).
On ``read_ahead``'s placement it moved the latest register from 373.7 to 370.7 ps, which the
tree no longer needed, and the shift-mode hold round then put buffers on a ``control_crossing``
counter path that left it -11.8 ps short of its bound in ``func``. The step is not in the flow.

A setup margin for the routed repair (not kept). Aiming 10 ps above zero, the repair ended at
-12.8 ps in its own reading and left the same end at -4.7 ps in sign-off's.

Registers on SLVT (``register_vt``, kept). After the routed repair, each scan register whose
data input has less than 10 ps of setup slack in the router's reading goes to its SLVT twin,
which has the same footprint and pins, so no wire changes; it goes back where hold at its
input or on the paths it launches falls under the hold margin. 142 of the 154 ends under 10
ps were such registers; 98 stayed on SLVT and 44 went back. The router's reading went from
-9.0 to -4.6 ps, and sign-off reads +0.6 ps of setup at SS and +8.0 ps of hold, with
electrical 13 of 13 and the clock tree at SS from 272.1 to 373.8 ps, skew 42.7 ps. The router's
timer still reads up to 9 ps lower than sign-off's on these paths, so the routed gate keeps its
row in ``signoff/pending``.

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

make signoff on register_vt
---------------------------

A first ``make signoff`` at 3e96ef3 rebuilt ``register_vt`` to the picosecond and then ended
with ``VIEWS FAIL: check_views_sdc``: the hand-off constraints read the worst func setup at FF
1.322 ps apart from the project's (limit 1 ps), because their reference registers were picked
at SS alone. The sign-off command did not run in it, since its output folder held files of an
aborted start ("holds files that signoff did not write"). c9f9df1 picks the reference
registers with both corners loaded.

``make signoff SIGNOFF_ARGS=--record`` then ran as one command on a clean checkout of c9f9df1
(run ``make_signoff_register_vt``, 82 min). The layout came out as ``register_vt`` did
(router -4.62 ps after the register step, 98 registers kept on SLVT). The command ended
``SIGN-OFF FAIL: checks``, and the sign-off command ``SIGNOFF OPEN offload_engine (not signed
off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. CI (``.ci/run`` on a clean checkout with an empty HOME) passed on c9f9df1 in 29 min.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - slack (both modes, SS and FF)
     - pass, 42 of 42; setup +0.56 ps at SS in func, hold +8.0 ps
   * - electrical, parasitics, corners, clocks, crossings, equivalence, rtl, sdc, goals
     - pass; electrical 13 of 13, crossings 8 of 8, clocks 16 of 16, goals 5 of 5
   * - DRC, LVS, IR drop, routing, power
     - pass; no violation with the deck on 128 of 638 windows; IR drop 1.94% (VDD) and 2.12%
       (VSS); power 193.4 mW at TT on the ``workload`` run (an estimate)
   * - bench, coverage, gate-level simulation
     - pass; 18 of 18 (rx_latency_cycles 8, throughput 100 and 100), lines 99.0% and
       branches 97.8%, 24 of 24; the bench runs took 132 s
   * - mutants
     - open under its 'tool:' row (the base run fails on the simulator's fault)
   * - record
     - not applicable: the run wrote its 16 figures to ``runs/signoff.csv``
   * - ``make checks``
     - fails on the utilization after routing (69.7% against 60 to 66%); the clock tree
       (core_clk 272.1 to 373.8 ps at SS, skew 42.7 ps; 31.9 ps at FF), SLVT 14.2%, hold
       buffers 1.29% of cell area, 16 of 16 chains shift and no unknown control output pass
   * - views
     - VIEWS PASS; the hand-off constraints read within 0.363 ps of the project's in both
       modes at both corners

The same command on a clean checkout of 45ea641 (run ``make_signoff_zero_udp_tail``, 71 min
on a fresh machine beside a CI run), which adds the bench test ``zero_udp_tail`` to the
``errors`` run and changes no design file, rebuilt the same layout and gave the same verdicts
and figures: slack 42 of 42 (setup +0.56 ps, hold +8.0 ps), IR drop 2.12%, power 193.4 mW,
bench 18 of 18, gate-level simulation 24 of 24, coverage 99.0% and 97.8%, ``runs/signoff.csv``
unchanged, ``VIEWS PASS`` and ``make checks`` failing only on the utilization after routing
(69.7%). The bench runs took 110 s. The mutant check failed its base run as before ("frame 2
byte 72 is ff, expected da").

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

- Setup at SS closes at sign-off by 0.6 ps on ``register_vt``; the router's own reading stays
  -4.6 ps, so the routed gate keeps its row.
- Utilization is over its targets at placement (68.3%) and after routing (69.7%).
- The mutant check still fails its base run on signoff 1.6d ("frame 2 byte 72 is ff, expected
  da", now reported as a run that "does not pass on the RTL as Yosys reads it"), so the row in
  ``signoff/pending`` stays a 'tool:' row.
- Only slack and electrical were judged by the sign-off command on the rounds before
  ``register_vt``, and crossings and equivalence also on ``read_ahead``; the whole sign-off
  ran only in the two ``make signoff`` runs. The clock tree figures of the rounds come from the
  project's clock tree check at SS alone.
- ``late_leaves`` and ``eco_margin`` were judged by sign-off's slack and electrical checks
  and the clock tree check at SS alone.
- The page allocator's place far from the reader is not addressed by a unit region.
- The transmit crossing's early lookup was checked by its assertion in the two-state bench;
  the flag's settling is argued, not simulated. The four-state simulation of the bench was
  not run on the present RTL.
