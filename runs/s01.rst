.. ==============================================================================
.. s01.rst                      First whole sign-off run
.. ==============================================================================

=============================
s01: First Whole Sign-off Run
=============================

1 Run
=====

``signoff run signoff/tfm.toml -j 8`` ran every check on the layout of run
r15 (commit ad8c0ff), with the power window in the memory test's all-write
element. It took 45 minutes, most of it in DRC with the extra rules. The
verdict was SIGNOFF FAIL, with 27 groups passed and three failed::

    FAIL  structure    5 of 6 items passed
          fail latch: 2 latches not listed under [[allow]] what = "latch":
          scan_lockup_15_280, scan_lockup_1_6
    FAIL  crossings    3 of 6 items passed
          fail unlisted/func: 589 crossings with no [[crossing]] entry ...
          fail unlisted/capture: 10366 crossings with no [[crossing]] entry ...
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  lvs          10 of 10 items passed
    FAIL  record       (no runs/signoff.csv yet)

2 Diagnosis and Fix
===================

The two lockup latches are the scan chains' own and are now allowed by
name. Most unlisted crossings were ones that the configuration had not yet
named (the handshake synchronizers, the qualified held set and MBIST result,
the test modes' bypassed resets). The rest, 331 paths from the ring reset
pin straight to ring-domain registers, were a fault of the netlist, which
run r16 records and mends.

3 Figures
=========

The main figures of this run are given in the following table.

===============================  ==========================
Figure                           s01 (r15)
===============================  ==========================
Setup slack, worst (ns)          +0.766 (func, slow)
Hold slack, worst (ns)           +0.048 (func, fast)
Power in the window (mW)         171.6 (macros 147.3)
Static drop                      1.04% (12.5 mV)
Utilization                      53.45%
Placed cells                     27,378
DRC markers, LVS faults          0, 0
===============================  ==========================
