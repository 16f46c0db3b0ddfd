First placement of the complete RTL
===================================

``make ci`` took the complete RTL at 16 open frames through synthesis, the floorplan and
placement with setup repair on a 275.0 x 196.6 um core, then the placed timing report, the
early sign-off check and the floorplan check. The whole run took 6 minutes on 4 threads.

Floorplan and placement
-----------------------

All 19 macros were placed by unit, 21,274 flops were swapped for scan flops, both supplies
were connected, and the floorplan check passed every item::

  PASS utilization: 62.6% (15224 um2 of cells and taps, 18619 um2 of macros, target 59 to 67%)
  PASS keep-outs: 0 cells on a macro or in its 8.0 um pin channel []
  PASS pins: 701 signal pins, 0 off plan []

A clock-tree trial on the same RTL earlier in the day (with the hooks of ``flow/cts.mk``) took
utilization from 62.9% to 63.9% and gave core_clk an insertion delay of 419.5 to 486.6 ps over
20,069 sinks, above the 380 ps limit, so the plain tree is not the answer there.

Placed timing
-------------

At the slow corner with derates and uncertainty, after setup repair on the placement::

  core_clk   wns   -310.1 ps  tns  -138698.1 ps  failing endpoints 2347
  host_clk   wns    131.5 ps  tns        0.0 ps  failing endpoints 0
  ring_clk   wns   2293.4 ps  tns        0.0 ps  failing endpoints 0

The target is about -39 ps on core_clk. The failing endpoints by unit, worst first:

================================== ========= ====== =====================================================
Start -> end                        Worst     Ends   Worst path
================================== ========= ====== =====================================================
tx_fragmenter0 -> tx_ingest         -310 ps   20     page_free_page -> next_free
tx_ingest -> tx_ingest              -209 ps   29     abort_pending -> next_free
host_tx_crossing -> tx_ingest       -174 ps   1236   out_bytes -> entry_count
host_tx_crossing (internal)         -170 ps   88     descriptor_read_pointer -> out_request
tx_fragmenter0 -> staging_buffer    -144 ps   402    words_held -> bank write data
tx_fragmenter1 (internal)           -135 ps   10     ring_timed_out -> taken_ring
rx_reader -> page_allocator         -128 ps   16     fetch_searched -> search_page
rx_reader (internal)                -123 ps   26     next_valid -> search_record
page_allocator (internal)           -112 ps   34     sweep_found -> held
rx_buffer -> rx_reader              -102 ps   400    retire_sequence -> next_valid
frame_merge (internal)              -92 ps    14     context read data -> write_context
================================== ========= ====== =====================================================

These are paths of logic depth that synthesis already reported as missed, mostly between
units (free-page returns into ``tx_ingest``, the transmit crossing's byte counts, the page
search), so they go back to the RTL. An hour earlier, on RTL that has changed since, the same
flow reached -98.5 ps, with ``tx_fragmenter0 -> staging_buffer`` worst.

What failed or went unchecked
-----------------------------

The early check failed ``sdc`` only because the sign-off configuration does not yet give a
driver for the clock, reset and test inputs, nor budgets for the functional ports in ``shift``;
with those entries added to a copy of the configuration the same check passed 23 of 23.
The bench failed on a test case made for 64 entries. Hold was not repaired before the tree,
and nothing was routed.
