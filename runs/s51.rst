.. ==============================================================================
.. s51.rst                      Sign-off of release 5.0
.. ==============================================================================

============================
s51: Sign-off of Release 5.0
============================

1 Runs
======

The sign-off runs of release 5.0 are given in the following table. s51 to
s55 ran in the main build on layouts r76 (flow record r76), r75 and r72.
The machine was shared by up to four sign-off runs and the mutant draws,
so the times are long.

====  ======  ==========================================================  =========
Run   Layout  Command                                                     Verdict
====  ======  ==========================================================  =========
s51   r76     ``signoff run signoff/tfm_square.toml -j 4``                FAIL, 29
                                                                          passed
s52   r76     ``signoff run signoff/tfm_square.toml -j 3 --record``       PASS, 29
s53   r72     ``signoff run signoff/tfm_deep.toml -j 3 --record``         PASS, 29
s54   r75     ``signoff run signoff/tfm.toml -j 3 --record``              PASS, 29
s55   r75     ``signoff run signoff/tfm135.toml -j 3 --record``           PASS, 29
s56   r75,    ``make release-4.0 THREADS=4 SIGNOFF_ARGS=--release``       PASS, 29
      r72     (release 4.0's commit)                                      each
s57   r75,    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, clean    PASS, 30
      r72,    clone of 293e2be beside the lock                            each
      r76
====  ======  ==========================================================  =========

s51 was the first whole run of the square part. Every group passed but the
record, because runs/signoff.csv had no row for the level yet::

    error run: runs/signoff.csv has no row for tfm_square: run once with --record, and commit it

The flow rebuilt r76's GDS while s51 ran, from the same DEF (sha256
487797d5), so s52 read another GDS file of the same layout. Both passed DRC
and LVS. s52 to s55 ran whole with the record option on the committed
testbench, whose random run now ends with three sets that reach the
widened clamp and whose mbist and commit runs measure the TAP and ring
times, and wrote the rows of runs/signoff.csv. The layouts of ``tfm``,
``tfm135`` and ``tfm_deep`` are release 4.0's, and their slacks, power and
drop equal s44 to s46; only the bench's figures differ.

2 Slack of tfm_square
=====================

The worst setup and hold of each mode and corner of s52 are given in the
following table (ns).

=======  ===============  ===============  ===============
Mode     Slow             Typical          Fast
=======  ===============  ===============  ===============
func     +1.119 / +0.162  +2.886 / +0.108  +3.324 / +0.055
mbist    +1.119 / +0.162  +2.886 / +0.108  +3.324 / +0.055
shift    +12.509 / +0.162 +15.091 / +0.108 +16.522 / +0.041
capture  +8.786 / +0.162  +13.109 / +0.108 +15.512 / +0.055
=======  ===============  ===============  ===============

The worst setup path runs inside the generator, from the clamped lateral
axis to the radicand::

    setup/func/slow_1p08V_125C: 1.1193 ns (at least 0), u_tfm.u_tof.lateral_clamped[0]$_DFF_PN0_/Q to u_tfm.u_tof.radicand[34]$_DFF_PN0_/D

The worst hold is the shift mode's at the fast corner, from the memory
test's fail mask into the TAP's data register, +0.041 ns against the
target of +0.03 ns. Output hold at the pixel ports keeps +0.116 ns at the
fast corner.

3 Figures
=========

The main figures of each run are given in the following table.

=================================  ===============  ===============  ===============  ===============
Figure                             s52, tfm_square  s53, tfm_deep    s54, tfm         s55, tfm135
=================================  ===============  ===============  ===============  ===============
Power, all-write window            173.54 mW        231.04 mW        173.69 mW        203.65 mW
Static drop, worse rail            12.46 mV         13.69 mV         9.11 mV          10.68 mV
                                   (1.038%)         (1.141%)         (0.759%)         (0.890%)
Port skew of clk, func, slow       0.149 ns         0.135 ns         0.124 ns         0.124 ns
Cells synthesized                  17,485           17,666           17,475           17,475
Cell area                          514,243 um2      525,592 um2      522,796 um2      522,796 um2
Die area                           5.601 mm2        9.122 mm2        5.608 mm2        5.608 mm2
MBIST done at the TAP              tck edge 895,    tck edge 1,787,  tck edge 895,    tck edge 763,
                                   44.725 us        89.325 us        44.725 us        38.125 us
Commit: generation, pending        ring edges 4, 6  ring edges 4, 6  ring edges 4, 6  ring edges 3, 5
Coverage, lines and branches       100%, 100%       100%, 100%       100%, 100%       100%, 100%
Mutants, default draw              29/30, 17/20     29/30, 17/20     29/30, 18/20     29/30, 18/20
=================================  ===============  ===============  ===============  ===============

The MBIST and commit figures are the bench's own measurements (Tundra-TFM
Testbench, section 3.2): the first ``tck`` edge from which MBIST_STATUS
captures done, counted from the Update-IR falling edge, and the latest over
24 commits of the first ring edge whose STATUS read holds the new
generation and of the last whose read holds pending. At ``tfm_deep`` the
three MBIST runs leave that edge at 1,786 or 1,787, and the bench prints
the later. The square part's setup of +1.119 ns at 8.696 ns is above
its target of +0.50 ns, and its sign-off drop of 1.038% is above r75's at
the same clock because its trunks run 2.34 mm from the north taps.

4 Release 4.0 Rebuilt
=====================

s56 rebuilt release 4.0 from commit 3f4eea2 in ``build/release/4.0`` with
that commit's own ``make signoff``. It gave SIGNOFF PASS at ``tfm``,
``tfm135`` and ``tfm_deep`` with the release bars, 29 passed each, DEFs
equal to r75's (b71f7dad) and r72's (4d34b2bd), and every own check, bad
input, report, speed study and hand-off of release 4.0 passing, exit 0 in
67 min 24 s. The lock check was not applicable in that clone, which has no
lock beside it. A first start of the same command stopped when the system
ran out of memory beside the four record runs, and was abandoned; s56 ran
after the record runs had ended.

5 Release Run
=============

s57 is release 5.0's run, from a clean clone of 293e2be beside the lock
with ``tfm``, ``tfm_deep`` and ``tfm_square`` built side by side and their
sign-off runs at three jobs each. It rebuilt DEFs equal to r75's
(b71f7dad), r72's (4d34b2bd) and r76's (487797d5) and gave SIGNOFF PASS
with the release bars at ``tfm``, ``tfm135``, ``tfm_deep`` and
``tfm_square``, 30 passed each, with the figures of s52 to s55. Every own
check passed, all 104 bad inputs, those of the three layouts' checks,
reports and studies and the bad benches, failed on their faults, and the reports, the speed studies and the
hand-offs of the three parts passed, with the 5.0 hand-off of
Tundra-TFM-S read back within 3.9 ps of s57's sign-off figures. The run
exited 0 in 82 min 39 s, while CI ran beside it for 18 minutes.
