.. ==============================================================================
.. s04.rst                      Whole sign-off run on r18
.. ==============================================================================

==============================
s04: Whole Sign-off Run on r18
==============================

1 Run
=====

``signoff run signoff/tfm.toml -j 8 --record`` ran every check on the ECO
variant of run r18 (commit d8b6bc5), with the power window in the memory
test's all-write element, and ended::

    SIGNOFF PASS tfm: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

DRC with the extra rules took 36 minutes of the run::

    PASS  crossings    15 of 15 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2183 s

The same commit, cloned afresh and built with ``make signoff`` (record s05),
gave a netlist and DEF equal to this run's, so the signed-off layout
rebuilds from the repository.

2 Figures
=========

The slack of each mode at the slow and fast corners is given in the
following table, in ns, with extracted parasitics and 5% derates.

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.831        +3.104        +0.253        +0.074
mbist    +0.831        +3.104        +0.253        +0.074
shift    +10.975       +16.060       +0.253        +0.074
capture  +10.975       +16.060       +0.253        +0.074
=======  ============  ============  ============  ============

The other main figures are given in the following table.

==================================  ==========================================
Figure                              s04
==================================  ==========================================
Power in the all-write window       171.1 mW (macros 147.3 mW)
Static drop in that window          0.795% (9.54 mV), limit 1.6%
Utilization                         53.48%
Cells                               16,411 logic cells synthesized,
                                    27,251 placed
clk insertion, skew, port skew      2.094 ns, 0.348 ns, 0.172 ns
DRC markers, LVS faults             0, 0
Bench                               32 cycles per pixel, MBIST 5,125 cycles
==================================  ==========================================

3 Own Checks
============

``make checks`` on r18 passes every check: 16 chains of 317 to 318 flops
shifted bit by bit, MBIST passing and naming a corrupted macro on the final
netlist, no control output unknown after any reset, all 16 macros written
and read back in capture, utilization 53.4%, the imaging drop at 1.25 times
the peak 18.39 mV (VDD) and 17.29 mV (VSS) against 24 mV, and the macro
clock lead 0.458 to 0.602 ns at the slow corner. ``make checks-bad`` shows
each check failing on its bad input.
