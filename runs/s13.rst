.. ==============================================================================
.. s13.rst                      Releases 1.0 and 1.1 rebuilt from their commits
.. ==============================================================================

====================================================
s13 and s14: Releases 1.0 and 1.1 from Their Commits
====================================================

1 Runs
======

Once the head carried revision 2.0, ``make release-1.0`` and ``make
release-1.1`` were run once each, side by side at four threads
(``THREADS=4``), without the release bars. Each target checked its release
commit out into ``build/release/<n>/src`` (d2208ad for release 1.0, 086222d
for release 1.1) and ran that commit's own ``make signoff``. Both ran on a
machine loaded with the layout runs of release 2.0, release 1.0 for 77
minutes and release 1.1 for 128 minutes, and both ended without a failed
step. The checkouts do not stand beside the shared lock, so the lock check
had nothing to compare and was not applicable::

    s13, release 1.0:  SIGNOFF PASS tfm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    s14, release 1.1:  SIGNOFF PASS tfm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
                       SIGNOFF PASS tfm-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed, and every bad input failed as it must (13 in s13,
44 in s14, which also runs the checks of the ECO). Both hand-offs were
built, and their read-back of func stayed within 10 ps of sign-off.

2 Figures
=========

The rebuilt layouts are those that were released, byte for byte, as the
DEF hashes in the following table show. Slacks are sign-off's worst over
the four modes, in ns.

=======  ================================  ==========  =========  ==============
Release  Final DEF, sha256                 Setup       Hold       Drop
=======  ================================  ==========  =========  ==============
1.0      ``3efa44ce...`` (as r22, s08)     +0.774      +0.093     0.797%
1.1      ``a16aa585...`` (as e01, s10)     +0.765      +0.093     0.797%
=======  ================================  ==========  =========  ==============

The first run of ``make release-1.0`` ended in its hand-off results, which
read the commit through git, because the target then unpacked the commit
without its history. The target now clones the repository and checks the
commit out, and the runs above are those of the corrected target.

3 Not Checked
=============

The runs did not apply the release bars (``SIGNOFF_ARGS=--release``), and
the lock was not compared, since the checkouts lie under ``build/``.
