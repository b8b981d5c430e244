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
s60, which ran in a clean clone. The machine was shared by up to four
sign-off runs, the bench work and mutant draws, so the times are long.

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
s61   r77     ``signoff run signoff/tfm.toml -j 3 --record``              running
s62   r77     ``signoff run signoff/tfm135.toml -j 3 --record``           running
s63   r78     ``signoff run signoff/tfm_deep.toml -j 3 --record``         running
s64   r79     ``signoff run signoff/tfm_square.toml -j 3 --record``,      running
              stopped by the out-of-memory handler after 15 groups, then
              ``-j 4`` again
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

s61 to s64 started on commit ee90ac1 with the final bench. When this
record was written every group that each had judged had passed: 17 groups
at ``tfm`` and ``tfm_deep`` (the bench and coverage among them at
``tfm_deep``), 15 at ``tfm135`` and 15 at ``tfm_square`` before its stop.
Their verdicts are open.
