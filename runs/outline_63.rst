Receive credit rules and the 63% outline
========================================

This record follows "Receive repairs: short last fragments and timing rounds". It covers two
mends of the page allocator's credit rules, the larger outline that the receive repairs had
made necessary, and the layout of both, run ``cts_no_bufx8``.

A port starved at mixed fragment lengths
----------------------------------------

With ten back-to-back 8 KB frames a port, 128-byte fragments on port 0 and 256-byte ones on
port 1, port 0 waited 2,023 cycles for a credit between the end of its second frame and the
start of its last (79.0% of the window) on the RTL of 61a9008. The entry rule was the cause.
While the reader held entries of complete frames, a port got a credit only while both ports
held fewer than 16 unused credits and all of them fitted in the free entries. At full rate a
complete frame waits for the host almost always. Port 1, with the longer fragments, spends
its credits at half the rate and still held credits that it had been given while no frame
waited, so port 0 got none until the reader had emptied every complete frame.

The rule now counts the other port's unused credits only up to the 2 that it lets a port
hold, and the test for 16 is gone (specification, section Pages and credits). A host that
stops reading still stops both ports through their credits. Credits held from before the
frames began to wait can now meet no-entry drops for all but about 3 of them, as the
interface states.

A short last fragment still cost a cycle
----------------------------------------

``short_last_phases`` (ten 8,191-byte frames a port, 63 fragments of 130 bytes and a 1-byte
last, port 1 16 to 24 cycles late, each group at a fixed ``host_clk`` phase) made port 1 wait
one cycle before index 0 of its sixth frame at 19 cycles late, both on 61a9008 and with only
the entry rule mended. A trace of the allocator on a scratch copy showed the pair ending at
65 and 63 pages plus unused page credits. Port 0 led by 2 with 2 pages unreserved, and each
port took one, so port 1 sent its last fragment on its queue credit. Only a single last page
went to the port with the smaller count.

A port that leads by 1 or 2 now leaves the last 2 or 3 pages to the other, while that port
qualifies for a credit or is held back by the entry rule alone. A page freed by the reader is
offered to rule 2 only from the cycle in which its port is known, with that port's count
taken one lower. A first version formed the lead from the counts in the credit loop and read
-297 ps at ``u_page_allocator.held[7]`` after the tree, so the lead is now a register of its
own, held equal to the counts' difference by an assertion.

Giving a page freed while the port ahead's fragment waits to the other port was tried too.
In the back-to-back groups of a scratch run it left port 1 with two waiting fragments and no
credit for 4 cycles (17 cycles late, before frame 4 index 2), because the counts hold the
pages of older frames that the reader frees one port at a time. That rule is not in the RTL,
and the case stays open in the specification.

.. list-table:: Credit waits in the window (two-state build without optimization)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 61a9008
     - entry rule only
     - present RTL
   * - 128 and 256 bytes, port 0
     - 2,023 (79.01%)
     - 0
     - 0
   * - 136 and 249 bytes, port 0
     - 983 (88.54%)
     - 0
     - 0
   * - 155 and 252 bytes, port 0
     - 888 (89.74%)
     - 0
     - 0
   * - lengths drawn per frame, ports 0 and 1
     - 17 and 71
     - 0
     - 0
   * - 130 bytes, last 1, port 1 19 cycles late
     - 1
     - 1
     - 0

The first two columns come from the bench's new tests on those RTLs and the third from all 14
runs on the present RTL, which pass. ``short_last_phases`` alone on the present RTL passes at
every ``+pair_phase_ns`` from 0 to 0.75 ns in steps of 0.05 ns, where 61a9008 failed at 0 to
0.15 and 0.60 to 0.75 ns. A scratch sweep of the same frames from an idle engine with port 1
0 to 40 cycles late, each delay alone, counted no wait on the present allocator.

Outline
-------

The receive repairs had grown cells, taps and macros to about 40,800 um2 after routing, on a
die that the old die-area goal held at 59,591 um2 (68.3% at placement, 69.7% routed). The
locked limits now hold the outline goal as ``utilisation_pct`` from 60 to 66. The core is
301.644 x 215.46 um (64,992 um2, 1.40:1) and the die 303.804 x 217.62 um. The receive row
and the host crossings keep their east anchors, and the context register files and the
merge, reader and ingest regions now count from the east edge as well.

Layouts
-------

Every run below is the whole flow at 8 threads on the new outline, about 15 to 20 minutes,
judged by the sign-off command's slack and electrical checks (``--only``) where it got that
far. Each ran on 61a9008 with the named RTL and the new outline in its working
tree.

``outline_first`` (entry rule only) read -32.7 ps of setup at SS at sign-off, 31 endpoints
from ``u_rx_buffer.command_source[1]`` into bank 1's write data, and one pin 20 ps over the
slew limit. The router read +1.4 ps for the same layout. The path ran through a hold buffer
and a chain of about 35 buffers, since the one register fanned out to all 128 muxes of the
bank. Each bank now has a copy of its write source for every 32-bit slice.

``allocator_sums`` (both mends with the lead formed from the counts, and the copies) came
out at -369 ps after the tree and -136 ps after the routed repair in the router's reading,
worst on the receive buffer's backlog into the reader's ``queue_behind`` and on the
reader's page search into the allocator, and was not judged further.
``allocator_sums_alone`` (the same without the copies) was stopped in the repair after the
tree at -297 ps at ``u_page_allocator.held[7]``, in the allocator's own credit loop.
``lead_register`` (the lead as a register, no copies) read one endpoint
at -34.5 ps (the transmit crossing's last flag) and passed electrical. ``entry_rule_copies``
(entry rule only, with the copies) passed slack and electrical with +3.9 ps of setup and
+9.5 ps of hold.

``outline_63`` holds the present RTL. It passed slack (+2.3 ps of setup, +9.8 ps of hold)
and electrical, and ``make signoff`` rebuilt it from a clean checkout of 9b9a0c8 (run
``make_signoff_outline_63``, stopped once its checks had failed). Its ``make checks`` failed on the clock tree::

   insertion_delay_core_clk_SS_ps 383.4 limit 380 FAIL (29475 sinks, least 294.1, worst u_frame_merge.context_low.memory/rclk)
   skew_unscheduled_core_clk_SS_ps 48.2 limit 60 pass (29454 flops, 333.7 to 381.9)

The tree builder had put a BUFx8 at ``clkbuf_1_1_0``, a branch of the first level, and that
half of the tree, with the page allocator's tags and the context register files, ran about
8 ps late. The routed clock ECO sized it up and moved the router's latest arrival from 392.5
to 384.7 ps, but the half's earlier capture cost 12.9 ps of setup at SS, and the round was
taken back at a threshold of 378 ps and again at 381 ps. The run was stopped after its
checks, and the tree now leaves BUFx8 out. ``cts_no_bufx8`` is the same placement with the
tree built again from BUFx12f and BUFx4f (commit 256329b), and holds the present sources.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``register_vt`` (old outline)
     - ``outline_63``
     - ``cts_no_bufx8``
   * - Utilization, placement / routed
     - 68.3% / 69.7%
     - 62.0% / 63.4%
     - 62.0% / 63.4%
   * - Setup, func, SS (sign-off / router)
     - +0.6 ps / -4.6 ps
     - +2.3 ps / +1.4 ps
     - +6.0 ps / +3.2 ps
   * - Hold (sign-off / router)
     - +8.0 ps / +9.1 ps
     - +9.8 ps / +10.1 ps
     - +9.5 ps / +10.2 ps
   * - Electrical
     - 13 of 13
     - 13 of 13
     - 13 of 13
   * - core_clk at SS, least to latest
     - 272.1 to 373.8 ps
     - 294.1 to 383.4 ps
     - 252.0 to 363.3 ps
   * - Skew among unscheduled flops, core_clk SS
     - 42.7 ps
     - 48.2 ps
     - 48.8 ps

The router's reading after the routed repair and the SLVT step on ``cts_no_bufx8``
(``5_4_eco.log``)::

   clock ECO round 1: latest register 370.4 ps, nothing to size up
   registers to SLVT: 13 of 16 ends under 10 ps, 12 kept, 1 taken back
   worst slack max 3.21
   worst slack min 10.17
   shift mode hold slack before repair -97.97

Sign-off of the present sources
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of 84b26e4, whose layout
inputs are those of 256329b (run ``make_signoff_cts_no_bufx8``, 105 minutes at 8 threads).
It laid the sources out to GDS again, and ``make image`` on its build drew
``runs/cts_no_bufx8.png`` bit for bit. The views ended ``VIEWS PASS`` and the project's
checks ``CHECKS PASS``. The sign-off command ended::

   SIGNOFF OPEN offload_engine (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

so ``make signoff`` ended ``SIGN-OFF OPEN (not signed off)``. The record check had nothing
to compare, since the run wrote its 16 figures to ``runs/signoff.csv``. Excerpts of its
report:

   * slack 42 of 42: setup +6.013 ps at SS (``u_frame_merge.context_low.memory/rdata_out[58]``
     to ``u_frame_merge.write_context[71]``), hold +9.499 ps at FF in both modes
     (``u_frame_match.entry[11].key[6]`` to ``entry[9].key[6]``, the scan input)
   * electrical 13 of 13: worst slew 316.1 ps at SS against 320 (``load_slew39765/A``)
   * drc: 0 violations by the deck on 137 of the die's 682 windows; lvs 7 of 7 (metal and
     vias traced to the cells' pins, no devices extracted, macros as black boxes)
   * ir: drop 1.61% on VDD and 1.59% on VSS; power 193.4 mW at TT on the ``workload`` run
   * bench 18 of 18 (the 12 runs took 83 s), coverage 99.0% of lines and 97.8% of branches,
     gatesim 24 of 24, equiv 6 of 6, crossings 8 of 8
   * goals 5 of 5: ``bench_rx_latency_cycles`` 8, both throughputs 100,
     ``utilisation_pct`` 63.449
   * mutants open: with no mutant on, ``test=workload,seed=1`` fails on the netlist that the
     check simulates ("frame 2 byte 72 is ff, expected da"), the fault of the tool that
     ``signoff/pending`` lists, on signoff 1.6d as before

``make checks`` gave core_clk 252.0 to 363.3 ps at SS (worst
``u_frame_merge.context_low.memory/rclk``) and 164.3 to 239.9 ps at FF, host_clk 278.4 to
352.3 ps and 170.0 to 221.1 ps, skew among unscheduled flops 48.8 and 11.8 ps at SS, 13.8%
SLVT cells, hold buffers 2.16% of cell area, utilization 63.4% routed at an aspect ratio of
1.400, 16 scan chains passing the shift simulation and no unknown control output after
reset. ``make check_floorplan`` on the same build gave 62.0% at placement.

What failed or went unchecked
-----------------------------

- A page freed while a fragment of the port ahead waits still goes to that fragment, and no
  test aims at that case.
- The sign-off command's mutant check stays open on its fault of the tool, so the block is
  not signed off.
- Setup closes by 6.0 ps at sign-off, a thin margin, and the trial layouts above show how
  far the worst end moves with each netlist change.
- The trial layouts were judged by slack and electrical alone, and ``allocator_sums`` and
  ``allocator_sums_alone`` only by the router's log.
- The router's timer and sign-off's differ by up to 63 ps on the write-data path of
  ``outline_first``, where the clock latencies differ by about 130 ps between the two.
