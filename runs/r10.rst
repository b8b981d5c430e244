.. ==============================================================================
.. r10.rst                      Clock trees and first global route
.. ==============================================================================

===========================================
r10: Clock Trees and the First Global Route
===========================================

1 Run
=====

The flow reached the clock trees and global routing for the first time, on
the floorplan of r05 to r09 (abutted column pairs, 74.6 um central channel,
100 um pair channels).

2 Clock Trees
=============

The trees of clk, ring_clk and tck keep to the fanout limit of 8. At 100 um
between cells the tree of clk was 22 to 32 cells deep. The tree builder
takes 600 um as well, which halves the depth, as the following table shows
for the tree as built (placement parasitics, slow corner).

======================  ================  ================
Figure                  100 um            600 um
======================  ================  ================
clk tree depth          22 to 32          11 to 13
clk tree cells          1,590             989
clk latency             2.47 to 2.58 ns   2.07 to 2.20 ns
clk skew                110 ps            136 ps
======================  ================  ================

``flow/clock_prepare.tcl`` takes the 32 macro clock pins off the net before
the tree is built. ``flow/clock_macros.tcl`` then hangs each pair's four pins
on a buffer amid them, fed from a net of the built tree. The target is the
registers' mean arrival less 0.5 ns at the slow corner. Of the tree nets that
lie behind buffers alone (not behind a gate or an odd count of inverters)
and have a free input, the five nearest the target by arrival and distance
are tried with three sizes of buffer, and each branch keeps the best. At
first only the leaf size was trimmed, and the branches missed the target by
up to 0.111 ns. With the joint search they miss by 0.022 to 0.056 ns on
placement parasitics, and the leaves are kept from later repairs.

3 Global Route
==============

Global routing failed. The pair logic had been drawn into the middle band
beside the lanes, so that all 128 read bits of most pairs crossed a macro
strip, and 1,943 nets had to cross the edge of the area from (0.0, 396.0)
to (3349.1, 1094.4) um, where the router counted 1,108 tracks. Global
routing ended with congestion.

Traced back through the buffers of repair, the nets that crossed the odd
strip of row A came from 160 write registers, 259 read registers and 96 bits
of the write bus, among others. The netlist itself
needs about 344 crossing nets per strip: the 128 bits of the write bus, 84
lane addresses and enables, 64 sample bits, 11 beat indices and the MBIST
address and results.

4 Result
========

The figures of the run are given in the following table.

=======================  =========================
Figure                   r10
=======================  =========================
Overflow, first routes   56,459 tracks
Overflow, final          25,880 tracks
Crossing nets, row A     1,045 (odd strip)
Crossing nets, row B     788 (even strip)
=======================  =========================

Slack was not kept, since global routing failed before repair. The fix is
record r11.
