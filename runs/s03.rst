.. ==============================================================================
.. s03.rst                      Whole sign-off run on r17
.. ==============================================================================

==============================
s03: Whole Sign-off Run on r17
==============================

1 Run
=====

``signoff run signoff/tfm.toml -j 8 --record`` ran every check on the ECO
variant of run r17 (commit be1cfc7 and the configuration of 259b0a9), with
the power window in the memory test's all-write element. It took 45
minutes, 37 of them in DRC with the extra rules, and ended::

    SIGNOFF PASS tfm: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The record check wrote its 18 figures to ``runs/signoff.csv`` and compared
none. Excerpts of the report follow::

    PASS  crossings    15 of 15 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2236 s

2 Figures
=========

The slack of each mode at the slow and fast corners is given in the
following table, in ns, with extracted parasitics and 5% derates.

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.830        +3.104        +0.239        +0.071
mbist    +0.830        +3.104        +0.239        +0.071
shift    +10.975       +16.060       +0.239        +0.071
capture  +10.975       +16.060       +0.239        +0.071
=======  ============  ============  ============  ============

The other main figures are given in the following table.

==================================  ==========================================
Figure                              s03
==================================  ==========================================
Power in the all-write window       171.1 mW (macros 147.3 mW)
Static drop in that window          0.795% (9.54 mV), limit 1.6%
Utilization                         53.45%
Cells                               16,411 logic cells synthesized,
                                    27,047 placed
clk insertion, skew, port skew      2.094 ns, 0.345 ns, 0.169 ns
DRC markers, LVS faults             0, 0
Bench                               32 cycles per pixel, MBIST 5,125 cycles
==================================  ==========================================

3 Not Checked Here
==================

Sign-off does not judge the drop at the imaging peak, current density, the
scan chains, MBIST on the netlist, the macro clock lead or the four-state
reset. The project's own checks cover them (``make checks`` on r17): all
pass but the macro clock lead of pair 3, 0.652 ns against a window of 0.35
to 0.65 ns, which stands in ``signoff/pending``. The design is therefore not
signed off.
