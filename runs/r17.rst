.. ==============================================================================
.. r17.rst                      Grid for the imaging drop
.. ==============================================================================

===============================
r17: Grid for the Imaging Drop
===============================

1 Cause
=======

The project's own drop check measures the peak that sign-off does not, the
imaging workload, with the activity of a netlist simulation over 16 steady
pixel slots (``make check-ir-peak``). On r16 it failed at 1.25 times the
peak::

    workload imaging: 16 macros 127.0 mW, cells 30.3 mW, x1.25 = 196.6 mW
    VDD      32.68 mV  24.0 mV  clkbuf_leaf_212_clk (1823.0, 619.4)
    VSS      30.51 mV  24.0 mV  g_pair[6].u_pair.read_even[57] (2404.7, 396.6)

The worst points lay in the south half, farthest from the north taps, where
the Metal1 rails reached a stack to TopMetal1 only every 223 um per rail.

2 Fix
=====

The narrow TopMetal1 straps between the trunks became flow settings
(``TFM_GRID_STRAPS``, ``TFM_GRID_STRAP_WIDTH``). Two trials were judged on
the own check and at global and detailed route, each in a build of its own,
and the second was taken, as the following table shows.

=====================  ============  ============  ============
Figure                 r16 (2 x 6)   6 x 4 um      r17 (8 x 4)
=====================  ============  ============  ============
Drop VDD, 1.25x (mV)   32.68         22.24         18.39
Drop VSS, 1.25x (mV)   30.51         21.47         17.29
Global route overflow  0             7, then 0     1, then 0
Router violations      0             0             0
Slow setup (ns)        +1.057        +0.669        +0.855
=====================  ============  ============  ============

The worst current density at 1.25 times the peak is 72% of the bar of 70%
of the LEF limit, on Via4. The imaging drop at the peak itself is 14.7 mV
(1.23%), and sign-off's drop in the memory test's window is record s03.
