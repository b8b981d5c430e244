.. ==============================================================================
.. s06.rst                      Whole sign-off run on r20
.. ==============================================================================

==============================
s06: Whole Sign-off Run on r20
==============================

1 Run
=====

``signoff run signoff/tfm.toml -j 8`` ran every check on the ECO variant of
r20, with the capture mode timing ``scan_en`` and 170 spare cells in the
layout. Every check but the record passed::

    PASS  crossings    16 of 16 items passed
    PASS  slack        84 of 84 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2056 s
    FAIL  record       16 of 20 items passed
            fail excepted_endpoints: 50680, recorded as 30904 (within 0.02)
            fail exceptions: 21, recorded as 22 (within 0.02)
            fail setup_slack_ns: 0.33221, recorded as 0.83105 (within 0.174)
            fail timed_endpoints: 75487, recorded as 70358 (within 1.41e+03)

2 Diagnosis
===========

Three of the four record items follow from the capture mode, which now
times ``scan_en``: one case analysis fewer, and the shift paths and enable
pins timed in capture too. They are renewed by the next recording run.

The fourth is a real loss of 0.5 ns of setup margin. The worst path runs
from the MBIST engine's compare pipeline in the middle band into pair 7's
mismatch register, through two single-drive gates on long wires in the
channel::

    g_pair[7].u_pair._0686_/Y (sg13g2_o21ai_1)   113.7 fF   1.711 slew   1.497
    load_slew4302/X (sg13g2_buf_1)               147.4 fF   0.761 slew   0.744
    g_pair[7].u_pair._0700_/Y (sg13g2_o21ai_1)    74.9 fF   1.179 slew   1.332
    slack (MET)                                                          0.332

The flow's own timing of the same path, on its nominal extraction, read
+1.001 ns, so neither the repairs after the tree nor the ECO stage saw it.
Sign-off times the slow corner with the extracted capacitance scaled by
1.12 and with the LEF's via resistance, which is ten times the platform's
(20 ohm against 2 ohm on Via1). With both in the ECO's own timing the path
read within 50 ps of sign-off.

3 Fix
=====

The ECO stage now times each scene on its own corner's parasitics and
repairs setup up to 0.5 ns at the slow corner. On the routed r20 this is
run r22, whose ECO log reads::

    ECO: 1 endpoints under the setup margin of 0.50 ns
    ECO: slow setup 0.282 (0), slow hold 0.192 (0), fast setup 2.777 (0), fast hold 0.023 (0), ...
    ECO: slow setup 0.687 (0), slow hold 0.290 (0), fast setup 2.777 (0), fast hold 0.097 (0), ...

Between the two lines, repair resized one cell and inserted 285 hold
buffers.

The same scaled parasitics show fast-corner hold at +0.023 ns where the
nominal ones had read +0.102 ns, so the ECO also lifts hold to its 0.05 ns
margin with 285 delay buffers, routed again with no violation. The whole
sign-off of r22 is record s07.
