.. ==============================================================================
.. s15.rst                      Release 2.0 from a clean clone
.. ==============================================================================

===================================
s15: Release 2.0 from a Clean Clone
===================================

1 Run
=====

Commit 516abf1 was cloned afresh beside the shared lock, with ``build/`` a
link to an empty cache folder, and built with
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. The target synthesized
the RTL of revision 2.0, built layout r38 through the ECO round, signed it
off with the release bars, ran every own check with its bad input, the bad
benches, the layout reports, the speed study with its bad input, and the
hand-off with its results. It ended with exit 0 after 15 minutes 47
seconds::

    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed
    PASS  record       23 of 23 items passed

The lock check passed. Every own check passed, and each of the 29 bad
inputs failed with its fault. The hand-off's SDC of each mode gave every
endpoint the slack of the project's SDC, and its views of func came within
0.7 ps of sign-off at both corners. CI (``.ci/run`` in a fresh clone with an
empty HOME) passed on the same commit in 3 minutes 57 seconds.

2 Figures
=========

The slack of each mode is given in the following table, in ns.

=======  ============  ============  ============  ============
Mode     Setup, slow   Setup, fast   Hold, slow    Hold, fast
=======  ============  ============  ============  ============
func     +0.914        +3.136        +0.271        +0.092
mbist    +0.914        +3.136        +0.271        +0.092
shift    +10.896       +16.005       +0.271        +0.092
capture  +10.185       +15.896       +0.271        +0.092
=======  ============  ============  ============  ============

The other main figures are given in the following table. The drop,
current-density and power figures rest on the kit's typical macro
energies, so they are estimates.

==================================  ==========================================
Figure                              s15, release 2.0
==================================  ==========================================
Bench figures                       IDENT 32563 (0x7F33), IDCODE 821235713
                                    (0x30F31001), 156 dead-zone pairs
Cells                               17,186 synthesized, 26,193 placed, 16,407
                                    logic cells, utilization 53.3%
Sign-off drop, all-write window     9.63 mV (0.802%) at 171.5 mW
Own drop at 1.25 x                  MBIST VDD 15.36 mV (1.28%), imaging VDD
                                    14.64 mV (1.22%)
Current density at 1.25 x           61% of the bar (Via1, VSS, MBIST)
Macro clock lead, slow              0.519 to 0.573 ns
Scan chains                         16 of 317 to 318 flops, shifted bit by bit
Spare cells                         162 in 19 sets (0.99% of logic cells)
scan_en tree                        939 cells in 12 levels, 0.85 to 6.43 ns
                                    at the slow corner
Hold cells                          1,094
Speed study                         zero slack at 7.755 ns, func and mbist
==================================  ==========================================

3 Record
========

The record check of s15 compared with the figures that the partial runs
of r37 had written. A whole run of r38 with ``--record`` in the main build
(s16, 47 minutes at eight threads) then passed 29 groups and wrote the
figures of r38 to ``runs/signoff.csv``, each within 0.1% of r37's.

4 Not Checked
=============

The spare report of this run has no column for release 1.0, since the
clean clone did not rebuild it, and the comparison in the integration
notes comes from the main build beside s13. The speed study is a study, not
a sign-off result.
