.. ==============================================================================
.. s10.rst                      Release 1.1 from a clean clone
.. ==============================================================================

===================================
s10: Release 1.1 from a Clean Clone
===================================

1 Run
=====

Commit ba82ebf was cloned afresh beside the shared lock, with ``build/`` a
link to an empty cache folder, and built with
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. The target rebuilt
release 1.0's layout from synthesis (r22, DEF sha256 3efa44ce...6eef3e, the
hash that the ECO stage checks), synthesized the patched RTL, ran ECO 1
(e01 again, DEF sha256 a16aa585...f25bab4, equal to that of s09), and then
for each release its sign-off with the release bars, the own checks with
their bad inputs and the hand-off with its results. It ended with exit 0
after 32 minutes 17 seconds at 8 threads::

    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        12 of 12 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tfm-eco1: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed in both configurations. The commit that follows
(086222d, tagged v1.1) moves the CI rule of the patched bench after the
variables that it needs, and changes nothing that ``make signoff`` runs. CI
(``.ci/run`` in a fresh clone with an empty HOME) passed on it in 7 minutes
36 seconds.

2 Figures
=========

Release 1.0 gave the figures of s08 again. The slack of release 1.1 in each
mode is given in the following table, in ns.

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.765        +2.884        +0.273        +0.093
mbist    +0.765        +2.884        +0.273        +0.093
shift    +10.010       +15.745       +0.273        +0.093
capture  +9.112        +15.266       +0.273        +0.093
=======  ============  ============  ============  ============

The other main figures of release 1.1 are given in the following table.
The drop, current-density and power figures rest on the kit's typical macro
energies, so they are estimates.

==================================  ==========================================
Figure                              s10, release 1.1
==================================  ==========================================
Frozen check                        0 cells added, removed, resized or moved;
                                    133 nets rerouted
Bench figures                       IDENT 32562 (0x7F32), IDCODE 552800257
                                    (0x20F31001), 156 dead-zone pairs
Sign-off drop, all-write window     9.56 mV (0.797%) at 171.4 mW
Own drop at 1.25 x                  MBIST VDD 15.36 mV (1.28%), imaging VDD
                                    14.64 mV (1.22%)
Current density at 1.25 x           61% of the bar (Via1, VSS, MBIST)
Macro clock lead, slow              0.481 to 0.576 ns
Power by mode                       shift 20.3 mW, idle 24.4 mW
Spare cells                         59 used, 111 left
Hand-off read-back of func          within 1.0 ps of sign-off at both corners
==================================  ==========================================
