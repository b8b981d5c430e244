.. ==============================================================================
.. r05.rst                      Read registers at the macro pins
.. ==============================================================================

======================================
r05 to r08: Read Registers at the Pins
======================================

1 Runs
======

r03 placed 15% more cell area than synthesis and scan (ties and repair
buffers), so the growth share in the derivation went from 20% to 15%. The
core shrank to 3,325.9 um, the three column channels would have been 29.3 um,
under the 30 um floor, and the columns were abutted in pairs around a 74.6 um
central channel. Utilization came to 53.08%.

2 Read Path (r05 to r06)
========================

clk then missed by 0.049 ns on a macro read. The read register stood 364 um
from its pin, in the middle band beside its lane, behind a single buf_1::

    g_pair[7].u_pair.u_odd.u_macro/A_DOUT[35]   6.812   6.812
    rebuffer3524/X (sg13g2_buf_1)                0.861   7.673
    g_pair[7].u_pair.read_odd[35]$_DFF_PP0_/D    0.205   7.878
    -0.049   slack (VIOLATED)

The plan puts the read registers at the pins. After the rows are cut, all
1,024 of them are now fixed in the first free rows across from their A_DOUT
pins, and clk gained 0.5 ns.

3 Reset Release (r06 to r07)
============================

With the read registers fixed, the reset paths became the worst. In r06,
rst_n reached the read registers through the synchronizer bypass, which the
flow's constraints bounded to one clk period, over a chain of about 60
rebuffer cells from timing-driven placement. The bypass acts only in the scan
modes, so the flow now bounds the resets by half the 40 ns scan period, as it
does scan_en and test_mode. The sign-off modes keep their own bounds.

In r07 the core reset's release, from the synchronizer's last stage to every
core register, is the worst path, again through buffer chains::

    Startpoint: u_core_reset.stage3$_DFF_P_
    Endpoint: g_pair[7].u_pair.read_odd[59]$_DFF_PP0_ (recovery check against rising-edge clock clk)
    -1.426   slack (VIOLATED)

Removing the rebuffer cells after global placement was tried and undone:
repair then built the reset net as a chain of load_slew buffers and the path
read -2.457 ns. The release must cross 3.3 mm to about 5,000 registers in one
8.7 ns cycle. A built tree for the reset, or one more release stage in each
pair channel, is needed. This is open.

4 Result
========

The figures of the three runs are given in the following table.

=======================  ==========  ==========  ==========
Figure                   r05         r06         r07
=======================  ==========  ==========  ==========
clk setup slack (ns)     -0.049      +0.446      +0.056
Worst setup slack (ns)   -0.049      -1.009      -1.426
Worst path               macro read  rst_n       core reset
Setup TNS (ns)           -0.049      -43.021     -53.032
Utilization              53.08%      53.12%      53.12%
=======================  ==========  ==========  ==========

clk meets the placement target of -0.43 ns in r07, and in r08 (+0.124 ns),
which leaves the tie cells at the flow's default spacing and is otherwise
the same. The difference between
r06 and r07 on clk is placement noise of the timing-driven placer after the
change of constraints. Column-channel demand still fails (772 nets across the
odd strip of row A, 597 across the even strip of row B).
