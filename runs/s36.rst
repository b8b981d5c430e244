.. ==============================================================================
.. s36.rst                      Sign-off of release 3.0
.. ==============================================================================

===============================
s36: Sign-off of Release 3.0
===============================

1 Runs
======

The sign-off runs of release 3.0 are given in the following table. s36 to
s39 ran in a side folder on layouts r72 and r74 (flow record r71), s40 in
``build/release/2.2`` of the main build. The machine was shared with other
runs, so the times are long.

====  ======  ==========================================================  =========
Run   Layout  Command                                                     Verdict
====  ======  ==========================================================  =========
s36   r72     ``signoff run signoff/tfm_deep.toml --only`` 20 layout,     PARTIAL,
              logic and timing groups                                     20 passed
s37   r74     ``signoff run signoff/tfm.toml -j 4 --record``              PASS, 29
s38   r74     ``signoff run signoff/tfm135.toml -j 4 --record``           PASS, 29
s39   r72     ``signoff run signoff/tfm_deep.toml -j 4 --record``         PASS, 29
s40   r68     ``make release-2.2 THREADS=4`` (release 2.2's commit)       PASS, 29
                                                                          each
s41   r74,    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, clean    PASS, 30
      r72     clone of 7f28cf3 beside the lock                            each;
                                                                          make
                                                                          failed
s42   r74,    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, clean    PASS, 30
      r72     clone of c4738a2 beside the lock                            each
====  ======  ==========================================================  =========

s36 judged the derivative's first layout before the testbench of depth 512
had landed. Every group it ran passed, and the kit's DRC took 54 minutes
of it (3,246 s), against about 10 minutes at level ``tfm``. s40 rebuilt
release 2.2 from its own commit and signed off both of its levels with a
DEF equal to r68's, and its own checks, reports, study and hand-off
passed (exit 0 after 112 minutes). The lock check was not applicable in
that clone, as in s24.

s41 and s42 are release 3.0's runs, each from a clean clone beside the
lock with ``tfm`` and ``tfm_deep`` built side by side. Both rebuilt DEFs
equal to r74's (9375c70e) and r72's (4d34b2bd), and both gave SIGNOFF
PASS with the release bars at ``tfm``, ``tfm135`` and ``tfm_deep``, 30
passed each, with the figures of s37 to s39. s41 then stopped in the
repair-buffer report at ``tfm``, because the ECO round's input port
buffer ``port_buffer5471`` was not counted among the port cells, so its
``make signoff`` failed; commit c4738a2 counts it. s42 passed every own
check, bad input, report, speed study and hand-off and exited 0 in 31 min
57 s. Its own checks gave the following figures, beside sign-off's.

=================================  ==========================  ==========================
Own check (s42)                    tfm (r74, 135 MHz grade)    tfm_deep (r72)
=================================  ==========================  ==========================
Drop at 1.25 x, all-write peak     16.42 mV (1.37%)            22.38 mV (1.87%)
Drop at 1.25 x, imaging peak       15.35 mV (1.28%)            19.41 mV (1.62%)
Current density at 1.25 x, worst   48% of 70% of the LEF       61% of 70% of the LEF
                                   limit (Via1, VSS)           limit (Via1, VSS)
Scan chains                        16 of 317 to 318, 4         16 of 324, 4 lockup
                                   lockup latches, shifted     latches, shifted
MBIST on the final netlist         passes; macro 9 named       passes; macro 9 named
Speed study, func and mbist        144.7 MHz (6.907 ns)        130.5 MHz (7.660 ns)
Hand-off views against sign-off    0 of 4 over 10 ps; at       0 of 4 over 10 ps
                                   tfm135 1 of 4, the fast
                                   setup (130.3 ps in the
                                   log, 72.7 ps with port
                                   checks counted)
=================================  ==========================  ==========================

The hand-off difference at ``tfm135`` is a note of the comparison, not a
failure: the views read less setup slack than sign-off at the output
ports, because the hand-off SDC counts the output budget from another
reference register (Tundra-TFM Integration Notes, section 11).

2 Slack by Mode and Corner
==========================

The worst slack of each level by mode and corner is given in the following
table (s37 to s39; ns, setup / hold).

========  ============  =================  =================  =================
Level     Mode          Slow               Typical            Fast
========  ============  =================  =================  =================
tfm135    func, mbist   +0.485 / +0.196    +1.832 / +0.105    +2.383 / +0.045
tfm       func, mbist   +1.736 / +0.196    +3.007 / +0.105    +3.423 / +0.045
both      shift         +11.812 / +0.095   +14.732 / +0.105   +16.275 / +0.045
both      capture       +8.723 / +0.196    +13.094 / +0.105   +15.576 / +0.045
tfm_deep  func, mbist   +1.006 / +0.211    +2.749 / +0.108    +3.229 / +0.043
tfm_deep  shift         +11.948 / +0.205   +14.799 / +0.108   +16.360 / +0.043
tfm_deep  capture       +7.510 / +0.211    +12.345 / +0.108   +15.089 / +0.043
========  ============  =================  =================  =================

3 Figures
=========

The main figures of each run are given in the following table.

=================================  ===============  ===============  ===============
Figure                             s37, tfm         s38, tfm135      s39, tfm_deep
=================================  ===============  ===============  ===============
Power, all-write window            172.44 mW        202.17 mW        231.04 mW
Macro power in that window         147.28 mW        172.73 mW        204.26 mW
Static drop                        9.09 mV          10.66 mV         13.69 mV
                                   (0.758%)         (0.888%)         (1.141%)
Clock skew                         0.324 ns         0.324 ns         0.306 ns
Port skew                          0.166 ns         0.166 ns         0.164 ns
Clock latency                      3.729 ns         3.729 ns         4.085 ns
Cells synthesized, placed          18,039, 24,393   18,039, 24,393   17,666, 24,095
Cell area                          516,739 um2      516,739 um2      525,592 um2
Die area                           5.608 mm2        5.608 mm2        9.122 mm2
=================================  ===============  ===============  ===============

The derivative's drop of 1.141% stands under sign-off's bar of 1.6% at the
peak, where the plan estimated about 1.3%. r74's setup at 135 MHz is
+0.485 ns, 0.147 ns under r68's, and still over release 2.2's target of
+0.35 ns.
