.. ==============================================================================
.. s09.rst                      Sign-off of ECO 1 with its record
.. ==============================================================================

======================================
s09: Sign-off of ECO 1 with its Record
======================================

1 Run
=====

``signoff run signoff/tfm_eco1.toml -j 8 --record`` judged layout e01
against the patched RTL and bench of ``build/eco1/src``, with the start
layout of release 1.0 for the frozen check, and wrote the configuration's
first rows of ``runs/signoff.csv``. It took 46 minutes at 8 threads, most
of it in the extra rules of the DRC deck (2,734 s). Its main lines are
given below::

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  bench        17 of 17 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        12 of 12 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfm-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

2 Figures
=========

The frozen check's figures are given in the following table.

===============  =====
Figure           s09
===============  =====
cells_added      0
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    133
===============  =====

The slack of each mode is that of the integration notes, section 13: +0.765
ns of setup (func, slow corner, on a path of release 1.0 that the change
does not touch) and +0.093 ns of hold (fast corner). The drop in the
all-write window is 9.56 mV (0.797%) at 171.4 mW, as for release 1.0. The
electrical check passes: the changed registers' nets carry at most tens of
femtofarads more, where the first mappings of run e01 broke the 300 fF
limit of the delay registers.

Two earlier partial runs on the cycle-1 mapping failed only on figures that
need the bench or the record (goals and record), and one on the delay-bit
mapping failed the electrical check, as run e01 describes.
