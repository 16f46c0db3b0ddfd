Release 2.0: layout of the repaired sources
===========================================

Release 2.0 is a new layout of the sources, not an ECO. The sources now hold the RTL and bench
of release 1.3 (the patches of both earlier ECOs folded into ``rtl/``, ``tb/`` and
``tests/``) and a repair of fourteen defects of the receive path, the crossings and the
registers, each with its own bench test (``tb/README.rst``). Many of the mends sit in
``frame_match``, ``frame_merge``, ``rx_parser``, ``rx_reader`` and the crossings at once, and
several add flops and change synchronizer depths, so a functional ECO on release 1.3's routed
database would have rebuilt most of those units. Each trial went through the whole flow from
synthesis (6 to 9 minutes at eight threads), ``make check_clock_tree`` and ``signoff run
--only slack,electrical`` with its own ``--out``.

Layouts
-------

The first layout took the sources of release 1.3 alone. It reproduced the timing of release
1.3 exactly (sign-off setup +10.7 ps at SS, hold +9.9 ps at FF), so the flow itself carried
over unchanged to a fresh synthesis.

The second layout added the mends of the crossings, the parser and allocator and the reader.
Its ECO stage stopped at once::

  [ERROR ODB-0368] Attempt to change master of dont_touch instance host_clock_delay_11

The routed clock ECO walks from every late register up the tree and sizes up each buffer on
the way, and on this layout the walk reached the shift-mode root delay chain of the host
tree, whose buffers are ``dont_touch``. The walk now passes through such buffers without
sizing them (``flow/eco.tcl``). The layout then routed, but sign-off failed setup at SS by
54 ps from ``host_rx_tready``, and the project's clock check found the host tree over the
insertion cap::

  fail setup/func/SS: -0.054027 ns (at least 0), host_rx_tready to u_host_rx_stream.host_rx_tuser[5]$_SDFFE_PP0P_/D; 309 of 51760 endpoints miss
  insertion_delay_host_clk_SS_ps 384.6 limit 380 FAIL (896 sinks, least 310.0, worst u_host_tx_crossing.column_last[46]$_DFFE_PP_/CLK)

Both come from the host tree's delay. In shift mode ``scan_clk`` reaches the host registers
through the twelve-stage root delay chain, and the input budget of ``host_rx_tready`` is taken
against the mean arrival of all registers, which the core dominates. With the host median at
378 ps against the core's 336 ps, hold repair in shift mode padded the input with about
160 ps of hold cells (``hold32931`` and the input buffer ``input749``, a hold cell of 99.5 ps),
which the functional path at SS could not carry. The third layout, with every mend, showed the
same setup miss (-46.4 ps, 178 endpoints) with the host tree at 376.8 ps.

The host chain had 12 stages since the first routed layouts, at about 15 ps a stage. The
fourth layout takes 10 (``flow/cts.mk``), the same sources as the third. The host tree
then reaches 345.7 ps at most, and sign-off passes setup and hold.

A fifth layout carried three changes of the allocator and reader for the throughput of
back-to-back 8 KB frame pairs (below). Its routed clock ECO sized 372 buffers to bring the
latest register from 417.4 to 396.5 ps in the router's view and left hold at +3.5 ps, and the
change did not bring the bench's figure to 100%, so it was taken back and the fourth layout
is the release.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Layout
     - Cells (synthesis log)
     - Router setup / hold (ps)
     - Sign-off setup SS / hold FF (ps)
     - core_clk / host_clk insertion at SS (ps)
     - Outcome
   * - sources of release 1.3
     - 104,130
     - +1.2 / +10.0
     - +10.7 / +9.9
     - not run
     - reference
   * - crossings, parser, reader
     - 103,936
     - +20.4 / +10.0
     - -54.0 / +9.6
     - 367.1 / 384.6
     - host tree over the cap
   * - every mend, host chain 12
     - 106,206
     - +2.6 / +10.0
     - -46.4 / +9.8
     - 375.8 / 376.8
     - setup miss at ``host_rx_tready``
   * - every mend, host chain 10
     - 106,206
     - +0.8 / +10.0
     - +5.7 / +9.5
     - 368.9 / 345.7
     - release 2.0
   * - full-pool credit changes
     - 105,694
     - +7.5 / +3.5
     - not run
     - not run
     - taken back

Throughput of back-to-back 8 KB frame pairs
-------------------------------------------

With 8 KB frames of 128-byte fragments sent back to back on both ports, every frame pair
completes with the pool of 128 pages full, and one port waits 5 cycles for a credit at every
pair (specification, Page pool and staging): 99.7% against the 100% of requirement 3. Counting
from the last beats of both completing fragments, the reader frees its first page in cycle 12
and its second in cycle 20, a freed page becomes a credit 3 cycles later, and both ports need
their next credit by cycle 18. Three attempts were measured on a scratch case of ten such
pairs a port, from the third pair:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Attempt
     - Scratch case
     - Outcome
   * - the fragment that has waited longest takes a single free page, and the queue credit
       returns in the cycle its waiter is granted (free to credit in 2 cycles)
     - 99.99%
     - short of 100%
   * - and a page that the reader frees while none is unreserved goes straight to a waiter
     - 100% on the case, 99.99% at 5 of 8 start offsets
     - short of 100%
   * - and the reader frees a page in its issue cycle (free to credit in 1 cycle)
     - 100% at 8 of 8 start offsets
     - the bench's ``workload``, whose pairs start in step, still under 100% (the run
       prints 100.0 and fails); ``discard_complete`` one discard drop over its case;
       a new path of about 20 levels between the reader and the allocator
   
With the ports in step, full rate needs the second page to become a credit 5 cycles after
completion, while the reader, at most its 128-byte realigner ahead of a crossing that takes
one beat a cycle, frees it near cycle 20 whatever the allocator does. The target is missed
with 99.7% and listed in ``signoff/pending``.

Latency of first beats from short fragments
-------------------------------------------

The reader now searches a page every cycle, and a one-beat frame takes its verdict from the
frame sum before its word is read, which brought a 1-byte frame from 13 to 11 cycles and a
16-byte frame from 12 to 10. A first beat gathered from k pages shorter than 16 bytes still
needs k searches, one a cycle from the allocator, so the ``latency`` run gives 12 for
fragments of 8 and 15 bytes and 14 for 4 bytes (17 before), against 11. Two further attempts
were judged and not built: two reads from different pages in one cycle gain nothing while the
searches come one a cycle, and writing the first beat from the realigner straight into the
crossing saves one cycle but puts the fill adders on the 1,152-bit buffer's shift select,
with 4-byte fragments still at 13. Page numbers kept in the context for the first indices,
or a second search port in the allocator (about 128 more 12-bit compares), were not tried.
The target is missed for such frames and listed in ``signoff/pending``.

What failed or went unchecked
-----------------------------

The routed clock ECO stopped on a ``dont_touch`` buffer on the second layout (above). The
trial layouts were judged by ``--only`` runs; the whole sign-off command ran only on the
release build (``runs/release_2_0.rst``).
