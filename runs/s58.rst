.. ==============================================================================
.. s58.rst                      Sign-off of release 5.1
.. ==============================================================================

============================
s58: Sign-off of Release 5.1
============================

1 Runs
======

The sign-off runs of release 5.1 are given in the following table. All ran
on layouts r77, r78 and r79 (flow record r77) in the main build, except
s60 and s69, which ran in a clean clone. The machine was shared by up to four
sign-off runs, the bench work and mutant draws, so the times are long.
s65 to s68 ran side by side on commit 3e2f671, beside one mutant draw at a
time.

====  ======  ==========================================================  ==========
Run   Layout  Command                                                     Verdict
====  ======  ==========================================================  ==========
s58   r77,    ``signoff run signoff/LEVEL.toml -j 3`` at each level, on   stopped
      r78,    a bench that was being edited
      r79
s59   r77,    ``signoff run signoff/LEVEL.toml -j 3 --record`` on the     stopped
      r78,    bench of commit f88473e
      r79
s60   r77,    ``make signoff THREADS=12 SIGNOFF_ARGS="--release           refused
      r78,    --record"``, clean clone of ee90ac1
      r79
s61   r77     ``signoff run signoff/tfm.toml -j 3 --record``              stopped
s62   r77     ``signoff run signoff/tfm135.toml -j 3 --record``           stopped
s63   r78     ``signoff run signoff/tfm_deep.toml -j 3 --record``         stopped
s64   r79     ``signoff run signoff/tfm_square.toml -j 3 --record``,      stopped
              stopped by the out-of-memory handler after 15 groups, then
              ``-j 4`` again
s65   r77     ``signoff run signoff/tfm.toml -j 3 --record``              PASS
s66   r77     ``signoff run signoff/tfm135.toml -j 3 --record``           PASS
s67   r78     ``signoff run signoff/tfm_deep.toml -j 3 --record``         PASS
s68   r79     ``signoff run signoff/tfm_square.toml -j 3 --record``       PASS
s69   r77,    ``make signoff THREADS=12 SIGNOFF_ARGS=--release``, clean   PASS
      r78,    clone of 08285e4
      r79
====  ======  ==========================================================  ==========

s58 judged the new layouts before the bench was final. At ``tfm_square``
it ran whole: every group passed but mutants and record. The mutants and
power groups failed at every level in a step of the mbist run that the
bench had at that time and that its final form does not keep, and the
record failed on 51,452 excepted endpoints against release 5.0's 51,678.
The layout groups passed at every level they reached (DRC, LVS, antennas,
routing, slack and the rest at ``tfm_square``). The runs at the other levels
were stopped once the layouts had been judged.

s59 was stopped when the bench gained the check of STATUS late in a long
core reset (commit cef6e48), so that the records are those of the final
bench.

s60 was refused by the sign-off command, which writes a record only in a
run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Before the stop, the clean clone rebuilt the three layouts with DEFs equal
to the main build's (r77 sha256 0a6e2ec2, r78 28214245, r79 d2aad623), and
its scan, MBIST, reset, macro access, utilization, reports and speed study
passed, with every bad input of the reports and the study failing as it
must. The release run with the release bars needs the record committed
first, so it follows the record runs.

s58's figures at ``tfm135`` and ``tfm_square`` are given in the following
table (ns).

==========  ======================  ======================  ==================
Level       Setup, slow, func       Hold, fast, worst       Static drop
            and shift               mode                    at the peak
==========  ======================  ======================  ==================
tfm135      +0.594, +6.772          +0.044 (shift)          not judged
tfm_square  +1.144, +8.771          +0.043                  1.044% at
                                                            173.91 mW
==========  ======================  ======================  ==================

At ``tfm135`` the power and drop groups failed on the bench's mid-edit
step, as above. Shift setup is smaller than release 5.0's (+12.509 ns at
``tfm_square``) because the TAP's SCAN select now launches on the falling
edge of ``tck``, half a scan period before the registers it bypasses.

s61 to s64 started on commit ee90ac1 with the final bench of that commit
and were stopped at the end of the session, each before its verdict. Every
group that each had judged had passed.

s65 to s68 ran the same commands again on commit 3e2f671, whose RTL, flow
and bench are those of ee90ac1, and each ended in SIGNOFF PASS with 29
groups passed and record, levels, faults, frozen and rebuilt not
applicable. Their figures, written to ``runs/signoff.csv``, are given in
the following table (ns unless marked; the default mutant draw as caught
of drawn in all modules and in the control logic).

==========  ===============  ==============  ============  ==========  ===========
Level       Setup, slow:     Hold, fast,     Static drop   Port skew   Mutants
            func, shift,     worst mode      at the peak
            capture
==========  ===============  ==============  ============  ==========  ===========
tfm         +1.845, +6.772,  +0.044 (shift)  0.773% at     0.129       28/30,
            +6.772                           173.38 mW                 19/20
tfm135      +0.594, +6.772,  +0.044 (shift)  0.906% at     0.129       28/30,
            +6.772                           203.28 mW                 19/20
tfm_deep    +1.008, +8.131,  +0.048 (shift)  1.159% at     0.198       29/30,
            +8.131                           230.40 mW                 17/20
tfm_square  +1.144, +8.771,  +0.043 (all     1.044% at     0.162       29/30,
            +8.989           four)           173.91 mW                 17/20
==========  ===============  ==============  ============  ==========  ===========

Coverage is 100% of lines and branches at every level, and the bench's
MBIST done edge is ``tck`` 895 at 115 MHz, 763 at 135 MHz and 1,785 at
``tfm_deep``. Against release 5.0's record (s51 to s55), the square part's
setup is 25 ps better (+1.144 against +1.119 ns) and its excepted endpoints
are 51,452 against 51,678.

The default draw at ``tfm`` left a new survivor in the logic of the mend of
the counts' clear (``clear_count == 2'd1`` with a constant bit inverted),
which clears the counts in reset behind the zero flag, where no port shows
it. The other survivors are release 5.0's, renumbered. Each is listed in
``signoff/pending``.

The seed draws of release 5.1 (``signoff run signoff/LEVEL.toml -j 2
--only lock,design,bench,coverage,mutants --seed N``) are given in the
following table, as caught of drawn in all modules and in the control
logic. The bench of each is named by a commit that holds it. The bench of
commit cef6e48 is the same through commit 95db6de and that of the record
runs, and commit 488b028 adds the ring reset's bypass check.

==========  ====  ========  ===========  ============================
Level       Seed  Bench     Caught       Survivors
==========  ====  ========  ===========  ============================
tfm         1     cef6e48   27/30 19/20  7, 25, 26, 107
tfm         2     cef6e48   27/30 16/20  16, 23, 30, 92, 96, 97, 99
tfm_deep    1     cef6e48   26/30 18/20  8, 17, 25, 28, 96, 97
tfm_deep    2     cef6e48   27/30 18/20  5, 8, 22, 90, 101
tfm_deep    2     488b028   28/30 18/20  8, 22, 90, 101
tfm_square  1     cef6e48   25/30 18/20  8, 17, 25, 26, 28, 96, 97
tfm_square  2     cef6e48   27/30 18/20  5, 8, 22, 90, 101
tfm_square  2     488b028   28/30 18/20  8, 22, 90, 101
==========  ====  ========  ===========  ============================

Survivor 5 of the seed 2 draws on bench cef6e48 ties the select of the
ring reset's test-mode bypass low, so that the ring node takes the
synchronized reset in test mode. The resets run now reads PITCH at the
edge that first samples ``ring_rst_n`` high with SCAN and ``test_mode``
high, and ``make bench-ring-bypass-bad`` shows the mutant failing it.
Survivor 19 of the default draw at ``tfm`` moves the counts' clear into
the core reset, behind the zero flag, and the status count check now
judges the clk edges of the clear and the flag
(``make bench-count-clear-bad``). The seed 1 draw at ``tfm_square`` misses
the bar of 85% with 25 of 30, as in release 5.0. Every other survivor is
listed in ``signoff/pending`` with its reason.

The own checks that read a sign-off report ran on the record runs' reports
in the main build: drop at 1.25 times each peak, the drop split, mode
power and the exception table at ``tfm``, ``tfm_deep`` and ``tfm_square``
passed, and so did the hand-off and its read-back (Tundra-TFM Integration
Notes, section 20.3). The drop split first failed at ``tfm_square``:

    drop split: FAIL, the rail of the worst imaging VDD pin u_tfm.g_pair[7].u_pair.read_odd[62]$_DFF_PN0_/VDD holds one pin, so its stack's drop cannot be checked against the solve

The worst pin there sits alone on a piece of Metal1 rail past the last
stack, so the check now takes the two pins nearest the same stack on any
piece of rail that it feeds, and passed.

s69 is the release run of release 5.1. A clean clone of commit 08285e4
beside the lock rebuilt the three layouts with DEFs equal to the main
build's (r77 sha256 0a6e2ec2, r78 28214245, r79 d2aad623) and signed off
every level with the release bars, the record compared::

    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tfm_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks, their 113 bad inputs, the layout reports, the speed study
and the hand-off with its read-back passed at every layout, with the
hand-off's figures equal to those of the main build (Tundra-TFM Integration
Notes, section 20.3), and ``make signoff`` ended with exit 0 after 109 min
16 s at twelve threads, beside CI on the same commit.
