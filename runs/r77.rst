.. ==============================================================================
.. r77.rst                      Layouts of release 5.1
.. ==============================================================================

=============================================================
r77: Layouts of Release 5.1, Levels tfm, tfm_deep, tfm_square
=============================================================

1 Start
=======

Release 5.1 changes four places of the RTL that every part shares: the
ring node's synchronizer of the STATUS counts loses its reset, the core
sends a zero flag beside the Gray counts and clears them two edges after a
core reset, the MBIST fail mask is kept through a core reset, and the TAP's
decoded instruction loads on the falling edge of ``tck`` (Tundra-TFM Block
Specification, sections 3, 5.3, 8.2 and 8.3). No flow script or setting
changed, so each part was laid out again from synthesis with release 5.0's
scripts: r77 at ``tfm`` (built at the 135 MHz grade's 7.407 ns), r78 at
``tfm_deep`` and r79 at ``tfm_square`` (both at 8.696 ns). Each ran in the
main build at four threads, side by side, in about five minutes.

A second build after a comment-only change of the core's RTL gave the same
DEFs, and so did the three layouts of the clean clone of commit ee90ac1
(run s60): r77 sha256 0a6e2ec2, r78 28214245 and r79 d2aad623.

2 Results
=========

The flow's figures after the ECO round are given in the following table
beside those of the layouts they replace (ns; slow corner setup at the
level's clock and the worse of func and shift hold at the fast corner, on
the flow's own extraction).

======  ==========  ======  ======  ========  ===  ============  =============
Run     Level       Setup   Hold    Overflow  DRC  Tightest GRT  Placed cells
                                                   cell
======  ==========  ======  ======  ========  ===  ============  =============
r75     tfm         +0.647  +0.043  0         0    -             24,754
r77     tfm         +0.629  +0.044  0         0    114%          23,549
r72     tfm_deep    +1.006  +0.043  0         0    -             24,095
r78     tfm_deep    +1.068  +0.061  0         0    104%          24,014
r76     tfm_square  +1.031  +0.042  0         0    115%          23,811
r79     tfm_square  +1.140  +0.050  0         0    116%          24,204
======  ==========  ======  ======  ========  ===  ============  =============

The stages of each new layout are given in the following table (slow setup
and fast hold, ns, on global-route estimates up to global route and on
extraction after it).

==========  ==============  ==============  ==============  ==============
Level       Clock tree      Global route    Detailed route  ECO round
==========  ==============  ==============  ==============  ==============
tfm         +0.406, +0.100  +0.103, -0.177  +0.570, -0.008  +0.629, +0.044
tfm_deep    +0.918, +0.100  +0.510, -0.173  +1.068, +0.010  +1.068, +0.061
tfm_square  +0.983, +0.100  +1.076, -0.224  +1.140, -0.020  +1.140, +0.050
==========  ==============  ==============  ==============  ==============

Global routing closed with no overflow at every level, the router left no
marker and the antenna check found no violation after the flow's diodes
(50 at ``tfm``, 40 at ``tfm_deep``, 8 at ``tfm_square``). The ECO round
put in 37, 60 and 56 delay cells for hold.

Sign-off's run s58 judged r77 at ``tfm135`` and r79 at ``tfm_square``
whole, on a bench that was being edited: every layout group passed, with
+0.594 ns of setup and +0.044 ns of hold at ``tfm135`` and +1.144 ns and
+0.043 ns at ``tfm_square``, no DRC marker and LVS clean (runs/s58.rst).
The record runs on the final bench had not ended when this record was
written.

3 Cells
=======

The placed cells by class (repair-buffer report on each layout) are given
in the following table beside the layouts they replace.

==================  ======  ======  ======  ======  ======  ======
Class               r77     r75     r78     r72     r79     r76
==================  ======  ======  ======  ======  ======  ======
logic               16,546  16,617  16,832  -       16,634  16,618
clock trees         1,339   1,392   1,433   -       1,396   1,320
hold cells          191     226     211     -       224     231
scan enable tree    612     655     651     -       524     525
reset trees         580     615     613     -       346     342
channel mouths      -       -       -       -       869     893
design repair       1,822   1,878   2,069   -       2,353   2,027
setup repair        1,611   2,536   1,366   -       1,057   1,056
placed              23,549  24,754  24,014  24,095  24,204  23,811
==================  ======  ======  ======  ======  ======  ======

The logic of the new RTL differs from release 5.0's by a few cells in the
configuration core, the ring node, the MBIST engine and the TAP. The
other classes move with the placement, as the repair steps see other
estimates.

4 Speed Study
=============

The speed study of each layout at the slow corner gives the shortest
``clk`` period and the worst path family in the following table (not
sign-off; parasitics as the study's report names them).

==========  ===================  ==============================================
Level       Shortest period      Worst families at the level's clock
==========  ===================  ==============================================
tfm         6.80 ns (147.1 MHz)  write data to pair 7's odd register +0.593 ns
                                 (wire across the macro strips), generator's
                                 radicand +0.600 ns at 7.407 ns
tfm_deep    7.66 ns (130.5 MHz)  MBIST address +1.008 ns, generator's
                                 radicand +1.055 ns at 8.696 ns
tfm_square  7.52 ns (133.0 MHz)  generator's scaled value +1.144 ns at
                                 8.696 ns
==========  ===================  ==============================================

5 Not Checked
=============

No flow setting was changed, so no congestion map or layout picture was
read for a cause, beyond the pictures of ``make picture``. The layouts of
release 5.0 were not built again in this record.
