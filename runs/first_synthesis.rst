First synthesis of the complete RTL
===================================

Synthesis ran at the slow corner with LVT, RVT and SLVT cells, registers kept by name, and the
functional constraints (``make synth``). With ``OPEN_FRAMES`` at the planned 64 the netlist came
to 125,236 cells, far over the 80,000 placed cells of the plan::

  Note: [FLOW-040] 125236 cells, 31072 of them registers, area 37042.2; the clock of 781 ps is missed by 316 ps, at core_clk, ring_clk by 282 ps

The register count explains most of it: the match array, the reader's completion queue and
the page tags all hold one row for each open frame, at about 800 cells a frame. We then
added the missing bound between ``host_clk`` and ``ring_clk`` (the first run timed that crossing
as a plain path) and synthesized again at 64 frames and at 16, the bottom of the range, the
second from a copy of the package in the build folder::

  Note: [FLOW-040] 125911 cells, 31072 of them registers, area 37102.6; the clock of 781 ps is missed by 323 ps, at core_clk
  Note: [FLOW-040] 87693 cells, 21276 of them registers, area 31141.6; the clock of 781 ps is missed by 226 ps, at core_clk

========================= =========== ===========
Figure                     64 frames   16 frames
========================= =========== ===========
Cells                      125,911     87,693
Registers                  31,072      21,276
Cell area (um2)            18,871      12,910
SLVT share                 3.9%        5.5%
========================= =========== ===========

Scan, the tree, repair and hold buffers add 8 to 24%, so 16 frames gives 95,000 to 109,000
placed cells, and every value in the range lands further from 80,000 than that. We therefore
set the outline for 16 frames. Reaching 80,000 would take some 69,000 synthesized cells, which
no value of the parameter gives: the receive buffer, the reader, the page allocator and the
fragmenters each synthesize at two to four times the size that the plan gives them.

The clock is missed by 226 to 323 ps in synthesis's own estimate, with the worst paths in the
host crossings' byte counts and the host transmit stream's byte count. The placed timing by unit is in the
placement record.
