.. ==============================================================================
.. r75.rst                      Layout of revision 4.0
.. ==============================================================================

=======================================================
r75: Layout of Revision 4.0 of the Base Part, Level tfm
=======================================================

1 Start
=======

Revision 4.0 gives the base part the deep-capture part's generator: each
axis clamps at 17 bits, the root has 18 bits, the product 34 and the scaled
value 17, and the leg is forced to 2,047 while an axis clamps (Tundra-TFM
Block Specification, section 6.3). At depth 512 the RTL elaborates as in
release 3.0, and the derivative's synthesized netlist is byte for byte
release 3.0's, so its layout r72 stays. The base part's layout is rebuilt
from synthesis at the 135 MHz grade's clock (7.407 ns) with release 3.0's
floorplan, grid, clock and scan plans, and signs off at both grades.

The derivative's speed study on r72 put the widened generator's worst path
(divider to the scaled value) at about -0.245 ns if timed at 7.407 ns as
built for 115 MHz, so a further stage was expected to be needed. It was not
added before synthesis and placement at 7.407 ns had been read.

2 Runs
======

The runs of this record are given in the following table. Both ran at 8
threads in the main build, from synthesis to the ECO round.

=====  ===========  ===========================================================
Run    Commit       Change
=====  ===========  ===========================================================
trial  e6ac9ee      the widened generator with release 3.0's marks, before
       with the     the marks were changed; not kept
       marks of
       release 3.0
r75    e6ac9ee      revision 4.0's RTL: widened generator at 12 stages, new
                    marks
=====  ===========  ===========================================================

The flow's figures after the ECO round are given in the following table
(ns, slow corner setup at 7.407 ns, and the worse of func and shift hold at
the fast corner, on the flow's own extraction).

=====  ======  ======  ========  ===  ===========  ==================
Run    Setup   Hold    Overflow  DRC  clk cells    Speed study (MHz)
=====  ======  ======  ========  ===  ===========  ==================
r74    +0.426  +0.041  0         0    1,238        144.7 (6.907 ns)
trial  +0.503  +0.040  not kept  0    not kept     145.3 (6.879 ns)
r75    +0.647  +0.043  0         0    1,329        149.9 (6.664 ns)
=====  ======  ======  ========  ===  ===========  ==================

The trial's worst families at 7.407 ns were the write data to the pairs
(+0.512 ns, wire across the macro strips) and the generator's root
(+0.584 ns) and root steps (+0.586 ns). Synthesis at 7.407 ns had already
recovered the 0.25 ns that the derivative's figures called for, so the
generator keeps 12 stages and no pin event moves. The trial and r75 differ
only in the marks, and the two layouts place the generator differently.

3 Synthesis and Cells
=====================

Synthesis gives 17,491 cells and 5,122 registers (release 3.0's RTL in the
same synthesis: 18,055 and 5,089). The generator ``u_tof`` grows from
58,773 to 60,462 um2 (2.9%) and takes 33 more registers (the clamp flag's
pipe and the wider stages), while its cell count falls from 4,274 to 4,239.
The other units come out 529 cells smaller in all, because synthesis picked
a different build of equal rating for the design (flow log FLOW-047).
Sign-off counts 17,475 synthesized cells.

The placed cells by class are given in the following table (repair-buffer
report of r75).

===================  ======
Class                Cells
===================  ======
logic                16,954
spares               210
ties                 300
antenna diodes       44
clock trees          1,361
hold repair          173
ECO delay cells      53
setup repair         2,536
other flow buffers   3,123
placed cells         24,754
===================  ======

Utilization is 53.23% of the core (own check, target 53% within 1 point).

4 Clocks, Macros and Scan
=========================

The own clock check on r75 under the flow's constraints gives the figures
below (ns).

========  =======================  =======================
Clock     Slow, min / mean / max   Fast, min / mean / max
========  =======================  =======================
clk       3.401 / 3.532 / 3.630    1.513 / 1.605 / 1.702
ring_clk  3.994 / 4.035 / 4.146    1.709 / 1.753 / 1.859
tck       3.665 / 3.667 / 3.688    1.596 / 1.598 / 1.606
========  =======================  =======================

The clk tree holds 1,329 cells: 1,183 from the tree builder, 52 root chain
and branch cells and 94 gates (r74: 1,238). The macro clock lead over each
pair's launching registers and the worst slacks of each pair's two macros
are given in the following table (ns, flow's constraints at 135 MHz).

====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
Pair  Slow corner                              Fast corner
----  ---------------------------------------  ---------------------------------------
\     Lead    Input setup  Input hold  Read    Lead    Input setup  Input hold  Read
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
0     1.296   3.349        0.344       1.155   0.616   5.453        0.215       5.080
1     1.243   3.251        0.330       1.091   0.645   5.358        0.245       5.095
2     1.252   4.263        0.350       1.095   0.606   5.841        0.217       5.088
3     1.386   4.055        0.380       1.174   0.657   5.766        0.233       5.130
4     1.204   3.788        0.205       1.011   0.550   5.726        0.119       4.992
5     1.516   4.099        0.491       1.297   0.640   5.873        0.208       5.082
6     1.484   3.726        0.452       1.321   0.627   5.618        0.186       5.098
7     1.335   3.923        0.310       1.103   0.571   5.828        0.132       4.998
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======

No hold cell stands on a macro input: the 173 chains of the hold-cell
report sit on port inputs, scan paths and the clock crossings. The scan
chains hold 5,109 flops in 16 chains of 319 to 320 with 4 lockup latches
(own scan check).

5 Speed Study
=============

The speed study of r75 (own extraction, slow corner, not sign-off) reaches
6.664 ns (149.9 MHz) in func and in mbist. Its three worst families at
7.407 ns are all in the generator, as given in the following table.

====  ===========================  =====  ======  =====  ============================
Rank  Family                       Ends   Slack   Depth  Limit
====  ===========================  =====  ======  =====  ============================
1     ``u_tof.scaled``             34     +0.720  31     logic depth, from the divider
                                                         quotient to the scaled value
2     ``u_tof.root``               36     +0.803  32     logic depth, last root steps
3     ``u_tof.g_step.remainder``   154    +0.885  31     logic depth, root steps
====  ===========================  =====  ======  =====  ============================

6 Not Run Here
==============

Sign-off and the own checks that need sign-off's report (drop, power by
window) are recorded with the release runs (runs/s43.rst).
