.. ==============================================================================
.. s18.rst                      Sign-off of release 2.1 at both grades
.. ==============================================================================

==============================================
s18: Sign-off of Release 2.1 at Both Grades
==============================================

1 Runs
======

Release 2.1 is signed off at two levels on one layout: ``tfm`` with ``clk``
at 8.696 ns and ``tfm135`` with ``clk`` at 7.407 ns. The runs of this
record are given in the following table.

====  ======  ============================================================  ==============
Run   Layout  Command                                                       Verdict
====  ======  ============================================================  ==============
s17   r38     ``make release-2.0``: release 2.0's commit, its own           PASS, 29
              ``make signoff`` in ``build/release/2.0``
s18   r49     ``signoff run signoff/tfm135.toml --record``, main build      PASS, 29
s19   r49     ``signoff run signoff/tfm.toml --record``, main build         PASS, 29
s20   r54     both levels with ``--record --only bench,size,placement,      every group
              slack,exceptions,constrained,power,routing,ir``               passed
s21   r54     ``signoff run signoff/tfm135.toml --record``, main build      PASS, 29
s22   r54     ``signoff run signoff/tfm.toml --record``, main build         PASS, 29
s23   r54     ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a      PASS, 30 each
              clean clone of commit 63d092b beside the lock
====  ======  ============================================================  ==============

s17 rebuilt release 2.0 from commit 516abf1 in 44 minutes, with its DEF
equal to r38's (sha256 d1c4d4f5...) and every own check and bad input as
released. Its lock check had nothing to compare, since the clone does not
stand beside the lock. s18 and s19 signed off r49, which CI's floorplan
check then failed (flow record r39), so r54 replaced it. s20 wrote r54's
record in 4 minutes a level, so that the release run could start while
s21 and s22, the whole runs, went on beside it.

s23 ran from a clean clone of 63d092b in ``/work/release`` beside the lock,
with an empty build folder, and ended with exit 0 after 34 minutes::

    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm135: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs compared their figures with the record of s20 and passed, with
the pending list's ten mutant rows, which are the project's own. Every own
check passed and all 30 bad inputs failed with their faults. The hand-off
SDC of all six modes read back with every endpoint slack equal, and the
func views of each grade read back against that grade's report with none
of the four figures more than 10 ps off. Its layout's DEF has the sha256 of
the main build's r54.

s21 and s22 then passed whole in the main build, 29 checks each (the record
check does not apply to a run that writes the record), and rewrote the
record with figures equal to s20's. ``make checks checks-bad`` on r54 in
the main build passed every check, and 19 bad inputs failed with their
faults.

2 Figures
=========

The figures of r54 at both grades are given in the following table, from
the release run s23, in ns where no unit is given. Hold, skew, cells and
wire length are the same at both levels, since the clocks of the scan
modes and the hold checks do not depend on the grade.

==================================  ==================  ==================
Figure                              tfm                 tfm135
==================================  ==================  ==================
Setup, func and mbist, slow         +1.053              +0.409
Setup, func and mbist, fast         +3.000              +2.355
Setup, capture, slow                +9.506              +9.506
Setup, shift, slow                  +9.506              +9.506
Hold, func, mbist, capture, fast    +0.084              +0.084
Hold, shift, fast                   +0.011              +0.011
Hold, every mode, slow              +0.124              +0.124
Clock skew                          0.312               0.312
Port register skew                  0.126               0.126
Clock latency                       2.475               2.475
Power, all-write window             173.0 mW            202.9 mW
Static drop                         9.17 mV (0.765%)    10.76 mV (0.897%)
Cells synthesized, placed           17,802, 28,498      17,802, 28,498
Wire length                         3.064 m             3.064 m
==================================  ==================  ==================

3 Speed Study (x02)
===================

``make speed-study`` in s23 timed r54 at the slow corner on the parasitics
of sign-off run ``tfm135``, not as sign-off. func and mbist reach zero
setup slack at 6.787 ns (147.3 MHz), and the crossing and reset bounds
keep +0.076 ns at 6.734 ns, 10% above the grade. The worst families are
given in the following table, in ns.

====  ======================================  ========  =========  ===================
Rank  Family                                  7.407 ns  6.734 ns   Limit
====  ======================================  ========  =========  ===================
1     ``g_pair[*].u_pair.read_odd[*]``        +0.601    -0.052     macro access, 6.78
2     ``g_pair[*].u_pair.read_even[*]``       +0.617    -0.036     macro access, 6.78
3     ``u_tof.depth_square[*]``               +0.683    +0.030     logic depth, 30
4     ``u_tof...remainder_in[*]``             +0.690    +0.037     logic depth, 26
5     ``u_accumulator.magnitude[*]``          +0.703    +0.050     logic depth, 28
====  ======================================  ========  =========  ===================

The square-root steps, the scaling product and the accumulator magnitude,
which release 2.0's study estimated at -0.34, -0.32 and -0.26 ns at 7.407
ns, keep +0.69 to +0.80 ns after synthesis at the grade's period. The
macro reads now bind, with the macro clock's lead of 0.57 ns over their
read registers.

4 Not Run
=========

The record option can't be given with the release bars, so s21 and s22 ran
without them, and s23 applied them. The own drop check was run at the 135
MHz grade only, whose windows draw the most power. s23's own checks,
reports, speed study and hand-off ran on its clean clone, and their
figures in this record are s23's; the main build's copies were not
compared with them, except the DEF, whose sha256 is the same
(9535d49873628dbb).
