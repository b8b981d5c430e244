.. ==============================================================================
.. README.rst                   Record of flow runs
.. ==============================================================================

====================
Tundra-TFM Flow Runs
====================

1 Runs
======

Every run of the flow that decided something is listed in the following
table, newest last. Each record is named after the first run that it
covers. Slacks are at the slow corner (1.08 V, 125 C) on placement
parasitics with ideal clocks, so hold is not yet meaningful. Area is the standard-cell area of the placed
design, without the macros. Runs r01 and r02 used a stand-in netlist of the
right ports and macros, before the RTL existed.

====  ==========  =========  ==========  =========  ==========  ========  ========  ===========
Run   Date        Stage      WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC       Area (um2)
====  ==========  =========  ==========  =========  ==========  ========  ========  ===========
r01   2026-12-23  placement  -1.445      -101.040   -0.442      not run   not run   438,325
r02   2026-12-23  placement  +0.058      0.000      -0.503      not run   not run   436,733
r03   2026-12-23  placement  +0.412      0.000      -0.693      not run   not run   507,568
r04   2026-12-23  placement  -3.916      not kept   -0.693      not run   not run   542,159
r05   2026-12-23  placement  -0.049      -0.049     -0.693      not run   not run   507,816
r06   2026-12-23  placement  -1.009      -43.021    -0.680      not run   not run   509,870
r07   2026-12-23  placement  -1.426      -53.032    -0.687      not run   not run   510,028
r08   2026-12-23  placement  -1.427      -52.389    -0.687      not run   not run   508,888
====  ==========  =========  ==========  =========  ==========  ========  ========  ===========

The worst setup slack of clk alone, which the placement target (no worse than
-0.43 ns) is about, is given in the following table for the same runs.

====  ===========  ======  ==============================================
Run   clk WNS      Record  Change
====  ===========  ======  ==============================================
r01   -0.552       r01     stand-in netlist, first placement
r02   +0.058       r01     test controls bounded, placement growth counted
r03   +0.412       r03     first RTL, four columns
r04   -1.357       r04     fence regions for the channels and middle band
r05   -0.049       r05     placement growth 15%, abutted column pairs
r06   +0.446       r05     read registers fixed at the macro pins
r07   +0.056       r05     resets bounded by the scan period in the flow
r08   +0.124       r05     tie cells at the flow's default spacing
====  ===========  ======  ==============================================

2 Not Yet Run
=============

No run has reached the clock tree, global routing or detailed routing, so
overflow, DRC, propagated-clock slack and hold are not measured. The early
sign-off (constraints and taps) passes on r07 and r08, and the floorplan check fails
on column-channel track demand in every run (record r03).
