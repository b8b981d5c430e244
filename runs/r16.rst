.. ==============================================================================
.. r16.rst                      Kept reset bypass and the timing ECO
.. ==============================================================================

==========================================
r16: Kept Reset Bypass and the Timing ECO
==========================================

1 Cause
=======

The first whole sign-off run (record s01, on r15) failed the crossing check
in the functional and memory-test modes::

    fail unlisted/func: 589 crossings with no [[crossing]] entry: ring_rst_n
         (asynchronous) to u_ring_reset.stage1 (ring_clk), ...

Of these, 331 ran from the ring reset pin straight to ring-domain registers.
The netlist showed why. Synthesis, which optimises across unit borders, had
folded the test-mode bypass of the ring's reset synchronizer into the ring
node's logic, so that the reset of the staging registers became
``ring_rst_n AND stage3`` behind a term that the test-mode case could no
longer remove. The pin then cleared the domain asynchronously, ahead of the
port registers, which is the hazard of review finding DR-14.

2 Fix
=====

The bypass selects of the three reset synchronizers are kit multiplexers
(sg13g2_mux2_1), which synthesis keeps as they are. The flow was run again
from synthesis to GDS in a build of its own, and the ECO stage repaired the
one hold miss that the new placement left in the shift mode::

    ECO: ... shift_slow hold -0.034 (1), shift_fast hold -0.075 (1)
    ECO: ... shift_slow hold 0.196 (0), shift_fast hold 0.104 (0)

The miss was the path from the last TAP data register to ``scan_out[15]``.

3 Result
========

The figures before and after are given in the following table, from the
flow's extracted report and the ECO's own timing.

=======================  ============  ================
Figure                   r15           r16 (ECO)
=======================  ============  ================
Slow setup (ns)          +1.031        +1.057
Fast hold (ns)           +0.055        +0.104
Shift hold, fast (ns)    met           +0.104
Router violations        0             0
Crossings (sign-off)     589 unlisted  all listed, pass
=======================  ============  ================

The whole sign-off of this layout is record s02.
