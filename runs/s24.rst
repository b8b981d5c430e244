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

Not run: the release run from a clean clone beside the lock.
