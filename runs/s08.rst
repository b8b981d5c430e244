.. ==============================================================================
.. s08.rst                      Release 1.0 from a clean clone
.. ==============================================================================

===================================
s08: Release 1.0 from a Clean Clone
===================================

1 Run
=====

The release commit d2208ad was cloned afresh beside the shared lock, with
``build/`` a link to an empty cache folder, and built with
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. The target rebuilt the
layout from synthesis through the ECO (r22 again: DEF and netlist equal to
those of s07), ran the whole sign-off with the release bars and the record
compared against ``runs/signoff.csv``, then the own checks and their bad
inputs, then the hand-off and its results. It ended with exit 0::

    PASS  lock         2 of 2 items passed
    PASS  crossings    16 of 16 items passed
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 11 minutes 20 seconds at 8 threads. A first clone of the same
commit, in a folder without the shared lock beside it, gave the same
figures and DEF and SIGNOFF PASS with the lock check not applicable.

2 Figures
=========

The slack of each mode at the slow and fast corners is given in the
following table, in ns.

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.774        +2.886        +0.278        +0.093
mbist    +0.774        +2.886        +0.278        +0.093
shift    +11.169       +16.125       +0.278        +0.093
capture  +9.154        +15.280       +0.278        +0.093
=======  ============  ============  ============  ============

The other main figures are given in the following table. The drop,
current-density and power figures rest on the kit's typical macro energies,
so they are estimates.

==================================  ==========================================
Figure                              s08
==================================  ==========================================
Power in the all-write window       171.4 mW
Sign-off drop in that window        VDD 9.56 mV (0.797%), VSS 9.49 mV
                                    (0.791%), limit 1.6%
Own drop at 1.25 x, MBIST           VDD 15.36 mV (1.28%), VSS 15.12 mV (1.26%)
(214.2 mW)
Own drop at 1.25 x, imaging         VDD 13.97 mV (1.16%), VSS 13.32 mV (1.11%)
(196.5 mW)
Current density at 1.25 x           MBIST: Metal1 55%, Via1 61% (VSS);
                                    imaging: Metal1 49%, Via1 54% (VSS);
                                    of 70% of the LEF limit
DRC markers, LVS faults             0, 0
Utilization                         53.53%
Die area                            5,608,168 um2
Cells                               16,411 logic cells synthesized,
                                    27,227 placed, 170 of them spares
clk insertion, skew, port skew      2.210 ns, 0.277 ns, 0.153 ns
Hand-off read-back of func          within 1.3 ps of sign-off at both corners
==================================  ==========================================

3 Own Checks and Hand-off
=========================

Every own check passed: 16 chains of 317 to 318 flops shifted bit by bit,
MBIST status 000003 and 240801 with macro 9 corrupted, no control output
unknown after any reset, 140 of 140 functional pins of every macro at 0 and
at 1, utilization within one point of 53%, the drop and current density
above and the macro clock lead 0.457 to 0.573 ns at the slow corner. Each
bad input failed its check. The hand-off holds the views, the SDC of each
mode (all endpoint slacks equal to those of the project's SDC) and the
results with their manifest.
