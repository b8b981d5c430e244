.. ==============================================================================
.. s43.rst                      Sign-off of release 4.0
.. ==============================================================================

===============================
s43: Sign-off of Release 4.0
===============================

1 Runs
======

The sign-off runs of release 4.0 are given in the following table. s43 to
s46 ran in the main build on layouts r75 (flow record r75) and r72, s47 in
``build/release/3.0`` of the main build. The machine was shared by up to
four runs, so the times are long.

====  ======  ==========================================================  =========
Run   Layout  Command                                                     Verdict
====  ======  ==========================================================  =========
s43   r75     ``signoff run signoff/tfm135.toml -j 4 --only logic,``      FAIL, 20
              ``layout,timing,decks``                                     passed
s44   r72     ``signoff run signoff/tfm_deep.toml -j 4 --record``         PASS, 29
s45   r75     ``signoff run signoff/tfm.toml -j 4 --record``              PASS, 29
s46   r75     ``signoff run signoff/tfm135.toml -j 4 --record``           PASS, 29
s47   r74,    ``make release-3.0 THREADS=4 SIGNOFF_ARGS=--release``       PASS, 29
      r72     (release 3.0's commit)                                      each
s48   r75,    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, clean    PASS, 30
      r72     clone of 8400808 beside the lock                            each
s49   r75,    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, clean    PASS, 30
      r72     clone of 3a97677 beside the lock                            each;
                                                                          make
                                                                          failed
s50   r75,    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, clean    PASS, 30
      r72     clone of 3f4eea2 beside the lock                            each
====  ======  ==========================================================  =========

s43 judged r75 before revision 4.0's testbench had landed. Every group it
ran passed but power and drop, whose workload ran release 3.0's bench on
the final netlist and stopped where it read the new IDCODE::

    error run: the workload test=mbist fails on the final netlist: BENCH FAIL IDCODE 40f31001 after trst_n, expected 30f31001

s44 to s46 ran whole with the record option on the committed bench and
wrote the figures of runs/signoff.csv. The derivative's figures are those
of release 3.0 (s39) to the last digit, since its netlist and DEF are
release 3.0's. s47 rebuilt release 3.0 from commit c4738a2 with that
commit's own ``make signoff``: SIGNOFF PASS at ``tfm``, ``tfm135`` and
``tfm_deep`` with the release bars, 29 passed each, DEFs equal to r74's
(9375c70e) and r72's (4d34b2bd), and every own check, bad input, report,
speed study and hand-off of release 3.0 passing (exit 0 in 45 min 19 s).
The lock check was not applicable in that clone, which has no lock beside
it.

s48 to s50 are release 4.0's runs, each from a clean clone beside the lock
with ``tfm`` and ``tfm_deep`` built side by side. Each rebuilt DEFs equal to
r75's (b71f7dad) and r72's (4d34b2bd) and gave SIGNOFF PASS with the release
bars at ``tfm``, ``tfm135`` and ``tfm_deep``, 30 passed each, with the
figures of s44 to s46. s48 ran on commit 8400808, before the mode-power
check gave the generator's share, and exited 0 in 38 min 48 s. s49 then
stopped in the repair-buffer report at ``tfm_deep``, which looked for the
setup repair's command in r72's ECO log::

    repair buffers: FAIL: build/flow_deep/logs/ihp-sg13g2/tfm_deep/eco/6_0_eco.log shows no repair_timing

The repair had found no setup violation and ended quickly, and the tool
leaves out a command's run-time line, the only one that named it, for a
command that ends quickly. s48's log held it. Commit 3f4eea2 takes the
repair's own findings as proof too, with a bad input of an ECO log that
holds neither. s50 on 3f4eea2 passed every own check, bad input, report,
speed study and hand-off, with 31 bad inputs failing as they must at each
layout, and exited 0 in 34 min 35 s. Commit 3f4eea2 is release 4.0. Its
hand-off read-back is that of s48 (Tundra-TFM Integration Notes, section
11), with one difference over 10 ps, 64.7 ps of output setup at the fast
corner and 135 MHz, on the safe side.

2 Slack by Mode and Corner
==========================

The worst slack of each level by mode and corner is given in the following
table (s44 to s46; ns, setup / hold, over the register, port and
asynchronous checks).

========  ============  =================  =================  =================
Level     Mode          Slow               Typical            Fast
========  ============  =================  =================  =================
tfm135    func, mbist   +0.721 / +0.190    +1.996 / +0.119    +2.301 / +0.060
tfm       func, mbist   +1.972 / +0.190    +2.898 / +0.119    +3.359 / +0.060
both      shift         +10.908 / +0.190   +14.230 / +0.119   +16.028 / +0.054
both      capture       +9.722 / +0.190    +13.583 / +0.119   +15.794 / +0.060
tfm_deep  func, mbist   +1.006 / +0.211    +2.748 / +0.108    +3.229 / +0.043
tfm_deep  shift         +11.948 / +0.205   +14.799 / +0.108   +16.360 / +0.043
tfm_deep  capture       +7.510 / +0.211    +12.345 / +0.108   +15.089 / +0.043
========  ============  =================  =================  =================

The worst setup path at both grades runs from the divider's quotient to the
generator's scaled value, the family that the widened arithmetic was
expected to make critical::

    setup/func/slow_1p08V_125C: 0.72066 ns (at least 0), u_divider.quotient[3]$_DFF_PN0_/Q to u_tof.scaled[16]$_DFF_PN0_/D

3 Figures
=========

The main figures of each run are given in the following table.

=================================  ===============  ===============  ===============
Figure                             s45, tfm         s46, tfm135      s44, tfm_deep
=================================  ===============  ===============  ===============
Power, all-write window            173.69 mW        203.65 mW        231.04 mW
Macro power in that window         147.28 mW        172.73 mW        204.26 mW
Static drop                        9.11 mV          10.68 mV         13.69 mV
                                   (0.759%)         (0.890%)         (1.141%)
Clock skew                         0.245 ns         0.245 ns         0.305 ns
Port skew                          0.134 ns         0.134 ns         0.164 ns
Clock latency                      3.879 ns         3.879 ns         4.085 ns
Cells synthesized, placed          17,475, 24,754   17,475, 24,754   17,666, 24,095
Cell area                          522,796 um2      522,796 um2      525,592 um2
Die area, utilization              5.608 mm2,       5.608 mm2,       9.122 mm2,
                                   53.23%           53.23%           52.90%
Coverage, lines and branches       100%, 100%       100%, 100%       100%, 100%
=================================  ===============  ===============  ===============

r75's setup at 135 MHz is +0.721 ns, 0.236 ns more than r74's with the
narrower generator, and above revision 4.0's target of +0.35 ns. Hold is
+0.054 ns at every level of the base part, above the target of +0.03 ns.
The clock skew fell from r74's 0.324 ns to 0.245 ns.
