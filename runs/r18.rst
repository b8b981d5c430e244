.. ==============================================================================
.. r18.rst                      Macro clock lead trimmed by the ECO
.. ==============================================================================

=====================================
r18: Macro Clock Lead Trimmed by ECO
=====================================

1 Cause
=======

On r17 every own check passed but the clock check (``make check-clocks``)::

    macro clock pins 32, advance on the register mean 0.458 to 0.652 ns,
    bounds 0.350 to 0.650 ns
      g_pair[3].u_pair.u_even.u_macro/A_CLK advance 0.652 ns

The tree sets each pair's macro branch to the 0.5 ns lead on placement
estimates, and pair 3's branch moved by 0.152 ns in routing. A trial on the
extracted r17 database gave pair 3's lead with each leaf size: 0.652 ns
with sg13g2_buf_8, 0.601 with buf_2 and 0.549 with buf_1.

2 Fix
=====

The ECO stage now measures each branch on the extracted design. A branch
more than 0.1 ns off the lead gets the leaf size nearest the lead whose
macro clock pins keep a slew of 0.15 ns or less at the slow corner, and the
leaf's nets are routed again with the ECO's other edits::

    ECO: pair 3 macro clock lead 0.652 ns, leaf sg13g2_buf_8 to sg13g2_buf_4, 0.605 ns

3 Result
========

The figures before and after are given in the following table, from the
own clock check and the ECO's timing.

==========================  ============  ============
Figure                      r17           r18
==========================  ============  ============
Macro lead, slow (ns)       0.458-0.652   0.458-0.602
Macro lead, fast (ns)       0.193-0.266   0.192-0.245
Slow setup (ns)             +0.855        +0.855
Fast hold (ns)              +0.051        +0.098
Router violations           0             0
Own checks                  clock failed  all pass
==========================  ============  ============

The whole sign-off of this layout is record s04.
