.. ==============================================================================
.. r13.rst                      Routed layout and sign-off timing
.. ==============================================================================

=============================================
r13 to r15: Routed Layout and Sign-off Timing
=============================================

1 Runs
======

From r13 on the flow runs to the GDS: detailed routing with antenna repair,
plain fill cells (sg13g2_fill_1 to 8), extraction and the final report, and
the merge of the cells' and the macro's GDS. Each layout was judged with
``signoff run signoff/tfm.toml --only slack,electrical,clocks`` (power and
ir as well on r15), which reads the flow's results where
``signoff/tfm.toml`` names them. The flow from synthesis to GDS takes about
a minute at 8 threads, and the router leaves no violation.

2 First Layout (r13)
====================

Electrical rules and clocks passed. Slack passed 80 of 84 items, all four
misses being hold in the shift mode::

    fail hold/shift/slow_1p08V_125C: -0.44806 ns (at least 0), u_tap.mbist_run$_DFFE_PN0P_/Q
         to u_mbist.u_run_sync.stage1$_DFF_PP1_/D; 1 of 12632 endpoints miss
    fail hold/shift/typ_1p20V_25C: -0.33796 ns ...
    fail hold/shift/fast_1p32V_m40C: -0.2779 ns ...
    fail output_hold/shift/fast_1p32V_m40C: -0.034701 ns (at least 0), u_tap_data.dr[6]$_DFF_PP0_/Q
         to scan_out[15]; 1 of 77 endpoints miss

The flow's constraints leave the crossings between clk, ring_clk and tck
without hold checks, as they are in function. In the shift mode the three
clocks share one waveform, and the tck tree (0.66 ns at the slow corner)
launches well ahead of the clk registers (1.58 ns). Chain 15 ends in the tck
domain, and its scan output is timed against clk.

3 Shift-Mode Hold (r14)
=======================

``flow/shift_hold.tcl`` runs after the tree in a session of its own that
times the flow's constraints and ``constraints/shift.sdc`` as two modes at
both corners, and repairs hold in all four scenes to the flow's margin of
0.1 ns. On r14 it found 97 endpoints under 0 in the shift mode at the fast
corner and left none:

::

    Hold before: slow 0.171 (0), fast 0.100 (0), shift_slow -0.348 (44), shift_fast -0.283 (97)
    Hold after: slow 0.171 (0), fast 0.100 (0), shift_slow 0.171 (0), shift_fast 0.100 (0)

Sign-off then passed all 84 slack items.

4 Scan Outputs and Reset Trees (r15)
====================================

The power check runs the workload on the final netlist, and the testbench
failed on it::

    BENCH FAIL scan_out changed to 0200 between clock edges

The last flop of a chain drives its scan output, and its asynchronous reset
moved the pin between clock edges. Each scan output now passes an AND gate
with scan_en and a buffer, so it is low in function as the RTL drives it.
Without the buffer, the electrical check failed the 16 ports (logic at a
port).

On the same layout the core reset's release missed by 1.153 ns once
extracted, where global route had shown it met. Repair had driven each reset
copy's 363 reset pins through a chain of up to 40 buffers along the channel.
``flow/reset_trees.tcl`` now builds a tree of clusters of eight for every
net with more than 64 reset pins (10 nets, 1,090 buffers). The release then
met with 2.20 ns to spare, and on two further placement seeds the extracted
setup slack was +1.014 and +0.690 ns.

5 IR Drop
=========

Sign-off's IR check gave 0.65% (7.85 mV) on each rail at the imaging
workload (95.7 mW, of which 60.9 mW are the macros and 4.8 mW combinational
logic). Judged in the all-write window of the memory test, as the sign-off
configuration now asks, the power is 171.6 mW (147.3 mW in the macros) and
the drop 1.04% (12.5 mV) on VDD and 1.02% on VSS, against the limit of 1.6%.
The worst points lie in channel B beside the central opening.

A stress estimate of the flow's own, with an input activity of 0.2 on
placement parasitics (97 mW, 34 mW combinational), averaged 8.8 mV but
reached 89 mV on VDD and 113 mV on VSS in the dense datapath of the
time-of-flight generator near (1770, 755) um. Denser straps bring that down,
as the following table shows for the same estimate.

==============================  ==============  ==============
TopMetal1 straps per space      VDD worst (mV)  VSS worst (mV)
==============================  ==============  ==============
2 (in use, 223 um per rail)     89              113
4 (134 um per rail)             45              76
8 (74 um per rail)              43              28
==============================  ==============  ==============

The grid stays at two straps per space, since it meets the limit at both
workloads and every further strap takes tracks from the channel rows. The
imaging peak is left to the project's own IR check, which was not run here.

6 ECO
=====

``make eco`` times the routed database in the flow and shift modes at both
corners and repairs what misses, with incremental routing. On r15 nothing
missed and the variant equals the base layout. Its first version timed the
scenes straight after extraction and read hold 0.3 ns worse than sign-off
(924 endpoints), so it now writes the SPEF and reads it back, which agrees
with the final report.

7 Result
========

The sign-off figures of the three layouts are given in the following table.

=========================  ==========  ==========  ==========
Figure                     r13         r14         r15
=========================  ==========  ==========  ==========
Slack items passed         80 of 84    84 of 84    84 of 84
Setup slack (ns)           +0.584      +0.888      +0.766
Hold slack (ns)            -0.448      +0.042      +0.048
Electrical items passed    37 of 37    37 of 37    37 of 37
Clock items passed         44 of 44    44 of 44    44 of 44
clk latency, slow (ns)     not kept    1.584       1.508
Clock skew (ns)            not kept    0.333       0.245
Port register skew (ns)    not kept    0.194       0.109
Power (mW), IR drop        not run     not run     171.6, 1.04%
=========================  ==========  ==========  ==========

On r15 the macro clock pins lead the mean of the clk registers by 0.44 to
0.55 ns (mean 0.50 ns) at the slow corner and by 0.20 to 0.23 ns at the
fast corner, on extracted wires. The design holds 27,378 cells, 534,647 um2,
at 53.57% utilization, with 159,478 fill cells.

Not run on these layouts: DRC and LVS, the equivalence and RTL checks of the
final netlist, crossings, the bench on the final netlist beyond the workload
of the power check, and the project's own checks of the routed results.
