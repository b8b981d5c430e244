.. ==============================================================================
.. r23.rst                      Final extraction vias, power by mode
.. ==============================================================================

=======================================================
r23: Final Extraction on the LEF's Vias, Power by Mode
=======================================================

1 Cause
=======

The flow's final report stage loads the design through the platform's
``setRC.tcl``, which leaves every cut layer at a tenth of the technology
LEF's resistance (2 ohm for 20 on Via1). Its extraction wrote
``6_final.spef`` with those values, so the own clock check read the
insertion delays low. The ECO and the hand-off extraction already restored
the LEF's values.

The drop check's power engine books a flop's clock-pin energy at half. On
the MBIST all-write window, where sign-off measured the same workload, the
whole gap between the two engines lies in the sequential group, as the
check now prints::

    engine ratio 1.0478: sign-off's 171.4 mW over this engine's 163.5 mW, for the other windows
    group           this engine     sign-off   ratio
    Sequential          8.09 mW     15.95 mW   1.971
    Clock               7.75 mW      7.64 mW   0.985
    Combinational       0.50 mW      0.50 mW   0.990

The shift and idle power of the integration notes came from one analysis of
r19, outside any check.

2 Changes
=========

``flow/final_vias.tcl`` is the final report stage's ``PRE_FINAL_REPORT_TCL``.
It restores the LEF's via resistance after the stage has loaded the design
and before it writes the database and extracts::

    Via resistance: Via1       2.00 ohm, LEF  20.00 ohm
    Via resistance: TopVia1    0.40 ohm, LEF   4.00 ohm
    Via resistance: TopVia2    0.22 ohm, LEF   2.20 ohm

The drop check solves the MBIST window first and multiplies every instance
of the other windows by the ratio of sign-off's power to its own on that
window. The ratio also scales the macros, whose figures agree, so it reads
the imaging window high. OpenROAD's power engine, run once by hand on the
same imaging dump and SPEF, read 162.0 mW against 164.7 mW from the ratio,
so the check keeps 1.7% as margin.

``make check-mode-power`` simulates a scan shift of pattern data (256 test
clock periods once every chain has filled) and an idle window (64 clk
periods, 16 after the power-up reset) on the final netlist, and analyses
each in its own mode with OpenROAD's power engine. The same engine must give
sign-off's MBIST power within 2%, and ``make check-mode-power-bad`` must fail
on a missing idle dump.

3 Run
=====

The layout was rebuilt from synthesis in build folders of its own with
``make eco THREADS=4``, in 1 minute 28 seconds. The final DEF of both flow
variants is byte for byte that of r22 (sha256 of the ECO variant's DEF
``3efa44ce...6eef3e``), since only resistances changed. The figures before
and after are given in the following table. Clock figures are in ns, at the
slow corner unless marked fast.

=================================  ==================  ==================
Figure                             r22                 r23
=================================  ==================  ==================
clk insertion, mean                2.186               2.243
clk skew                           0.283               0.266
clk insertion, mean, fast          0.937               1.007
clk skew, fast                     0.107               0.137
ring_clk skew                      0.084               0.068
Macro clock lead                   0.457 to 0.573      0.481 to 0.576
Macro clock lead, fast             0.199 to 0.232      0.188 to 0.242
Flow's setup, slow / hold, fast    +0.875 / +0.101     +0.840 / +0.108
Imaging power for the drop         157.2 mW            164.7 mW
Imaging drop at 1.25 x, VDD        13.97 mV            14.64 mV
Shift power, BIST controls low     18.9 mW (r19)       20.2 mW
Shift power, as the view reads     31.0 mW (r19)       34.5 mW
Idle power                         16.4 mW (r19)       24.3 mW
=================================  ==================  ==================

The clock arrivals of the new final SPEF equal those of the ECO's own
extraction after its repair (``6_0_eco_after.spef``) to the picosecond.
``make check-clocks``, ``check-ir-peak``, ``check-mode-power`` and the bad
cases ``check-clocks-bad``, ``check-ir-peak-bad`` and
``check-mode-power-bad`` passed on the rebuilt layout.

4 Not Checked
=============

No sign-off run was made, because sign-off extracts the DEF itself and the
DEF is unchanged. The hand-off and the other own checks were not run again.
The stamps of the final and ECO stages do not list ``flow/final_vias.tcl``,
so an edit to that file alone does not redo them.
