.. ==============================================================================
.. s24.rst                      Sign-off runs of release 2.2
.. ==============================================================================

=======================================
s24: Sign-off Runs of Release 2.2
=======================================

The sign-off runs of this release are given in the following table.

====  ======  =============================================================  ==================
Run   Layout  Command                                                        Result
====  ======  =============================================================  ==================
s24   r54     ``make release-2.1`` (commit 63d092b's own ``make signoff``)   PASS, 29 each
s25   r57     ``--only slack`` at 135 MHz, side folder                       FAIL, func -2.247
s26   r58     ``--only slack,clocks,electrical`` at 135 MHz                  PASS, +0.593
s27   r64     ``--only slack,clocks,electrical`` at 135 MHz                  PASS, +0.653
s28   r65     whole at 135 MHz, side folder                                  FAIL, lock, crossings
s29   r68     whole at 135 MHz, main build                                   29 passed, record
s30   r68     whole at 115 MHz, main build                                   29 passed, record
s31   r68     whole at 135 MHz with ``--record``                             PASS, 29
s32   r68     whole at 115 MHz with ``--record``                             PASS, 29
s33   r68     ``make signoff`` with ``--release``, clean clone of 763bb81    PASS, 30 each;
                                                                             study stopped
s34   r69     ``--only slack,clocks,electrical`` at 135 MHz, side folder     PASS, +0.597
s35   r68     ``make signoff`` with ``--release``, clean clone of ab74ce0    PASS, 30 each
====  ======  =============================================================  ==================

s24 rebuilt release 2.1 from its commit in ``build/release/2.1`` at four
threads beside the other runs, in 104 minutes. Both levels passed with 29
checks, and the lock was not applicable, as the clone is not beside the
lock. Its DEF (9535d4987362) equals r54's.

s25 failed on the link from ``scan_in[0]`` into the ring's registers,
which the clk root chain of the macro lead made unmeetable in func and
mbist. s28 failed its lock, because the lockstep bench had been added to
the locked ``tb/bench.mk`` and ``tb/README.rst`` (it now stands in files
of its own), and its crossing check, on the ring's count synchronizer
ahead of a domain change in a scan chain (flow record, r55). s29 and s30
passed every check but the record, which held r54's figures, and s31 and
s32 wrote r68's. Their figures are in the following table (ns).

=======  ==========  ==========  ========  ===========
Level    Setup       Hold        Power     Cells
=======  ==========  ==========  ========  ===========
tfm135   +0.632      +0.042      203.31    24,026
tfm      +1.883      +0.042      173.40    24,026
=======  ==========  ==========  ========  ===========

s33 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of commit 763bb81 beside the lock, in 34 minutes. Both levels gave SIGNOFF
PASS with the release bars, 30 passed each with the lock. The own checks,
their bad inputs, the bad benches, the reports and their bad inputs, the
hand-off and its results passed, and its DEF (ee30d87c4ae1) equals r68's.
The speed study stopped on the first path that starts at an input port
(``s_valid`` at 8 ns), whose header it could not read, so the run's ``make
signoff`` failed. The study now reads such paths, and on r68 in the main
build gives zero slack at 6.755 ns in func and mbist. Its slacks per mode
and corner are given in the following table (ns, setup and hold; both
levels agree except in func and mbist).

=========  ==========  ===========  ===========  ===========  ===========  ===========
Level      Mode        Setup slow   Setup typ.   Setup fast   Hold slow    Hold fast
=========  ==========  ===========  ===========  ===========  ===========  ===========
tfm135     func        +0.632       +1.941       +2.395       +0.164       +0.047
tfm135     mbist       +0.632       +1.941       +2.395       +0.164       +0.047
tfm        func        +1.883       +2.889       +3.337       +0.164       +0.047
tfm        mbist       +1.883       +2.889       +3.337       +0.164       +0.047
both       shift       +11.393      +14.516      +16.227      +0.164       +0.042
both       capture     +9.836       +13.830      +16.054      +0.164       +0.047
=========  ==========  ===========  ===========  ===========  ===========  ===========

Hold at the typical corner is +0.101 ns in every mode. s34 signed off the
slack, clock and electrical checks of r69, whose leaves aim at a slew of
160 ps: setup +0.597 ns, hold +0.044 ns, and a clock skew of 0.352 ns
over the target of 0.35 ns (flow record, r55).

s35 repeated the release run on commit ab74ce0, with the mended speed
study, in a clean clone beside the lock: SIGNOFF PASS for both levels with
the release bars, 30 passed each, every own check, bad input, bad bench,
report, the speed study (zero slack at 6.755 ns in func and mbist) and the
hand-off passed, and ``make signoff`` exited 0 in 28 minutes. Its DEF
equals r68's, and its slacks, power, cells and own figures equal s33's.
Release 2.2 is that commit.
