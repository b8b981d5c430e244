.. ==============================================================================
.. r19.rst                      Scan enable timing, spares, frozen outline
.. ==============================================================================

==================================================
r19: Scan Enable Timed, Spare Cells, Fixed Outline
==================================================

1 Cause
=======

Every sign-off mode held ``scan_en`` by case analysis, so its tree to about
5,100 scan enable pins, the macro enable hold-off and the scan output gates
were timed only by the flow's 20 ns bound. The block had no spare cells for
a metal-only change, and the floorplan derived the die from each synthesis,
so a later netlist would have moved the frozen outline.

2 Changes
=========

The capture mode now leaves ``scan_en`` free, with the 20 ns test port
budget from each of the three scan clocks. Timed so on r18, the path from
``scan_en`` through the scan output gate to ``scan_out[15]`` missed by
3.04 ns, since a path from port to port must fit both 20 ns budgets into
one 40 ns period::

    scan_en (in)                           22.264
    scan_out_gate_15/X (sg13g2_and2_1)     22.413
    scan_out[15] (out)                     23.830   required 20.787
    slack (VIOLATED)                       -3.042

The scan output gates now take ``test_mode`` in place of ``scan_en``. The
port stays low in function as before, and no path leads from ``scan_en`` to
a port. A chain that ends on a ring or TAP register then reaches its
clk-budgeted port in capture, and sign-off's crossing check listed the two
such ends (``u_ring.ring_out_data[27]`` and ``u_tap_data.dr[25]``). They are
listed with the reason that the tester reads the scan outputs only while
shifting.

170 spare cells in 20 sets are added after global placement
(``flow/spares.tcl``), and the frozen die and core are flow settings that
the floorplan stage checks against the derivation.

3 Runs
======

r19 spread six sets evenly along each channel and eight over the middle
band. One set of channel A fell at the mouth of the first opening, and the
final global route overflowed there by 6 tracks on Metal5, whose usage
was 9.91%, the tightest area lying from (849.6, 1267.2) to
(878.4, 1296.0) um.

r20 puts one set amid each column in each channel and three in the middle
band, 30 um west of the column's centre, and global routing has no
overflow. Its whole sign-off is record s06.

r21 tried a buffer tree of the flow's own for the scan enable pins, built
from the leaves up in the style of the reset trees, because repair had left
a chain of about twenty buffers that reached the deepest pin 10 ns after the
port. Repair then shrank the tree to 636 single-drive buffers, the deepest
pin came only 1.7 ns earlier, and the placement moved enough to lose
0.21 ns of func setup. r21 was not kept, and the repaired tree of r20 meets
the budget with 9.15 ns to spare.

The figures of the three runs are given in the following table, from the
flow's own extraction after the ECO stage.

==========================  ============  ============  ============
Figure                      r19           r20           r21
==========================  ============  ============  ============
Slow setup (ns)             +0.879        +0.875        +0.664
Fast hold (ns)              +0.043        +0.102        +0.073
Global-route overflow       6             0             0
Router violations           0             0             0
Spare cells                 170           170           170
Cell area (um2)             540,847       538,485       not kept
Worst scan_en slack (ns)    +8.911        +9.155        +10.75
==========================  ============  ============  ============

The scan_en slack of r19 and r20 is sign-off's, in the capture mode at the
slow corner. That of r21 is the flow's extraction.

4 Scan Enable Paths of r20
==========================

The worst ``scan_en`` path into the registers of each clock, timed in the
capture mode on sign-off's parasitics of r20, is given in the following
table, in ns.

========  =====================================  ===========  ===========
Clock     Endpoint at the slow corner            Setup, slow  Setup, fast
========  =====================================  ===========  ===========
clk       ``g_pair[0].u_pair.read_even[30]``     +9.155       +15.98
ring_clk  ``u_ring_reset.stage2``                +12.90       +16.92
tck       ``u_tck_reset.stage2``                 +15.22       +17.93
A_MEN     ``g_pair[0].u_pair.u_even.u_macro``    +13.24       +16.75
========  =====================================  ===========  ===========

Hold on the same paths is +0.86 ns at the slow corner and +0.26 ns at the
fast corner (``u_sequencer.pair_delay[64]``).
