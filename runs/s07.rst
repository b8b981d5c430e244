.. ==============================================================================
.. s07.rst                      Whole sign-off run on r22
.. ==============================================================================

==============================
s07: Whole Sign-off Run on r22
==============================

1 Run
=====

``signoff run signoff/tfm.toml -j 8`` ran every check on the ECO variant of
r22 and compared its figures with ``runs/signoff.csv`` of s04. Every check
passed but the record::

    PASS  crossings    16 of 16 items passed
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       17 of 20 items passed
            fail excepted_endpoints: 50680, recorded as 30904 (within 0.02)
            fail exceptions: 21, recorded as 22 (within 0.02)
            fail timed_endpoints: 75487, recorded as 70358 (within 1.41e+03)

The three figures follow from the capture mode, which now times
``scan_en``: one case analysis fewer, and the scan paths and enable pins
timed in capture as well. Setup slack came back to within the record's
bar. ``signoff run signoff/tfm.toml --only timing --record`` on the same
layout (out folder ``build/signoff_record2``) then renewed the timing
figures of ``runs/signoff.csv``; the others lie within 2% of s04's.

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

The worst capture setup path is the ``scan_en`` path, to
``g_pair[0].u_pair.read_even[30]`` at the slow corner and to
``g_pair[3].u_pair.read_odd[60]`` at the fast corner, both at the scan
enable pin. The worst ``scan_en`` path into each clock's registers is given
in record r19.

The other main figures are given in the following table. The drop and
current-density figures of the own check rest on the kit's typical macro
energies, so they are estimates.

==================================  ==========================================
Figure                              s07 and own checks on r22
==================================  ==========================================
Power in the all-write window       171.4 mW
Sign-off drop in that window        VDD 9.56 mV (0.797%), VSS 9.49 mV
                                    (0.791%), limit 1.6%
Own drop, MBIST at 1.25 x 171.4 mW  VDD 15.36 mV (1.28%), VSS 15.12 mV (1.26%)
Own drop, imaging at 1.25 x         VDD 13.97 mV (1.16%), VSS 13.32 mV (1.11%)
157.2 mW
Current density at 1.25 x, MBIST    worst Metal1 55%, Via1 55% (VDD) and
                                    61% (VSS) of 70% of the LEF limit
Current density at 1.25 x, imaging  worst Metal1 49%, Via1 54% (VSS)
Spare cells                         170 in 20 sets, with 50 ties
Utilization                         53.5%
Die area                            5,608,170 um2 (goal 5,600,000 to
                                    5,610,000)
clk insertion and skew, slow        2.186 ns mean, 0.283 ns
DRC markers, LVS faults             0, 0
==================================  ==========================================

3 Drop against Sign-off
=======================

The own check reads more than sign-off for three reasons. It is taken at
1.25 times the peak, where sign-off's limit of 1.6% is set at the peak.
Scaled back to sign-off's 171.4 mW, its MBIST figure is about 12.3 mV
against 9.56 mV. It feeds each tap at one 10 um square on each strap, where
sign-off feeds the whole 19 by 10 um tap shapes, and its grid network is
coarser. Until the check took the technology LEF's resistances it also used
the flow's signal-wire fit, with Metal1 ten times the LEF's value and the
vias a tenth of it (18.0 mV at 204.1 mW on r18). The macros are modelled
alike in both, at 9.2 mW each in the all-write window, shared between each
macro's supply pins. The check's own cell power in that window is 7.8 mW
below sign-off's, almost all in the registers, whose clock-pin energy the
place-and-route tool's power engine counts at half of OpenSTA's; the check
therefore takes sign-off's power as its floor.

4 Own Checks
============

On r22 every own check passes: chains of 317 to 318 flops shifted bit by
bit, MBIST passing and naming macro 9 when it is corrupted, no control
output unknown after any reset, every macro pin seen at 0 and at 1 (140 of
140 on all 16 macros), utilization 53.5%, the macro clock lead 0.457 to
0.573 ns at the slow corner and the drop figures above. Each bad input
fails its check.
