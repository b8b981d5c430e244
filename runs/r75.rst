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

6 Grid: Drop by Region
======================

The own drop check solves each rail at 1.25 times each workload's peak, and
the drop-split check (``make check-drop-split``) splits the worst node's
drop of each solve by region. A region's share is its pieces' current times
the current they carry when one ampere is drawn at the worst node alone, so
the shares add up to the drop, and each is what the node gains per unit of
that region's resistance. The solve holds each tap's pin at the supply, so
the taps show no drop, and the package is not modelled. The shares at the
MBIST all-write peak are given in the following table for both layouts of
release 4.0 (own checks after s44 and s46, r75 at the 135 MHz grade; mV and
share of the worst drop).

===========================  ===============  ===============  ===============  ===============
Region                       r75, VDD         r75, VSS         r72, VDD         r72, VSS
===========================  ===============  ===============  ===============  ===============
Worst drop                   16.45            16.44            22.18            22.38
TopMetal1 trunks             7.05 (42.8%)     7.01 (42.6%)     8.99 (40.5%)     8.74 (39.0%)
TopMetal1 narrow straps      4.59 (27.9%)     4.00 (24.3%)     4.38 (19.8%)     4.06 (18.1%)
Metal5 over the macros       1.35 (8.2%)      1.58 (9.6%)      3.55 (16.0%)     3.65 (16.3%)
Metal5 over the rows         2.24 (13.6%)     2.30 (14.0%)     2.70 (12.2%)     3.12 (13.9%)
Metal4 stripes of macros     0.12 (0.7%)      0.25 (1.5%)      0.80 (3.6%)      0.86 (3.8%)
Metal1 rails                 0.77 (4.7%)      0.87 (5.3%)      1.33 (6.0%)      1.49 (6.7%)
Via cuts, all layers         0.33 (2.0%)      0.42 (2.6%)      0.43 (1.9%)      0.46 (2.1%)
===========================  ===============  ===============  ===============  ===============

In the imaging window the shares are alike: on r75 the trunks take 42.3 to
42.6% of 15.08 and 15.47 mV, the narrow straps 21.8 to 26.8% and Metal5
20.1 to 22.3%, and on r72 the trunks take 39.7 to 41.3% of 19.32 and
19.41 mV and Metal5 27.6 to 29.7%. The worst nodes of the all-write peak
lie at macro stripe ends at the south edge (pair 7's odd macro on VDD,
pair 4's on VSS), farthest from the north taps.

The derivative's trunks were widened to three straps, and they still carry
39 to 41% of its worst drop, so they are the largest single region but not
most of it. The rest lies in the narrow TopMetal1 straps (18 to 20%), the
Metal5 straps (28 to 30%, of which over the macros 16%), the Metal1 rails
(6 to 7%), the macro stripes (4%) and the cuts (2%). The plan's 23.8 mV was
an estimate scaled from release 2.2, not a solve of r72's outline with two
straps a trunk, so the step to 22.38 mV does not measure what the widening
bought. To first order a region gains its share times the fraction by which
its resistance falls: a fourth trunk strap would take about 2.2 mV off
r72's worst drop, narrow straps 1.5 times as wide about 1.3 to 1.4 mV, and
Metal5 over the macros 1.5 times as wide about 1.1 to 1.2 mV. These are
first-order estimates from the shares, and no layout with those changes
was solved.

7 Not Run Here
==============

The sign-off runs of r75 and r72 are recorded in runs/s43.rst.
