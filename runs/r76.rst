.. ==============================================================================
.. r76.rst                      Layout of the square-outline part
.. ==============================================================================

==========================================================
r76: Layout of Tundra-TFM-S, the Square Outline, tfm_square
==========================================================

1 Start
=======

Tundra-TFM-S is revision 4.0 of the base part in a square slot of a second
instrument ASIC, with the acquisition block to its south and the scan
converter to its north. Its top ``tfm_square_top`` holds ``tfm_top`` at depth
256 with its own marks, so the RTL is revision 4.0's, and only the outline,
the pin edges, the floorplan, grid, clock and scan layout differ. The level
``tfm_square`` runs at 115 MHz (8.696 ns) only. The layout scripts are those
of the other levels: the arrangement (two columns of pair stacks) and the
port edges (samples south, pixels and ``clk`` north, ring west, test east)
are settings of the level in ``flow/level_tfm_square.mk``.

Synthesis of ``tfm_square`` gives 17,501 cells with the macros (sign-off
counts 17,485), against r75's 17,491 at 7.407 ns. By unit the netlists
differ by a few cells each, since synthesis runs at the derivative's
8.696 ns, and the generator ``u_tof`` comes out at 4,183 cells and
59,796 um2 against r75's 4,239 and 60,462 um2. The floorplan stage derived
a core of 2,346.72 by 2,347.38 um at 53% from that netlist. The outline was
frozen at the base part's core area as a square: core 2,343.84 by
2,343.60 um (4,883 sites by 620 rows), die 2,366.88 by 2,366.28 um
(5.601 mm2), 53.05% in the frozen core at the floorplan stage.

2 Floorplan
===========

Pairs 0 to 3 stand in the west column and pairs 4 to 7 in the east column,
north to south, each pair a stack of its even macro in R0 above and its odd
macro in MX below a pair channel. The pin edges lie on the router's 7.2 um
grid, which makes each channel 122.4 um between pin edges and puts the
stacks 20.52 um apart, back edge to back edge, against the two halos
(15.12 um) that the Metal2 obstructions inside the back edges need. The
columns stand 17.28 um (west) and 22.88 um (east) from the core edges, the
core column between them is 734.72 um wide, the south band 121.32 um and
the north band 140.40 um. The floorplan stage's log gives every macro's
position.

Each pair and its lane are a region of the pair's channel from the core
edge to the core column, the ring node and the configuration a region of
the north band's west half, and the eight spare sets without a group of
their own stand in the core column at the channels' heights.

3 Runs
======

The runs of this record are given in the following table. All ran at 8
threads in the main build, and the first three were trials in the working
tree before commit d9f0317, which holds r76's scripts.

=====  ==================================================================
Run    Change
=====  ==================================================================
r76a   first layout of the square outline from the shared scripts
r76b   a buffer at the mouth of every pair channel for each net that
       enters it from outside
r76c   the trunks shifted together off the macro columns' side edges, the
       ECO's hold delay at a port placed ahead of its output buffer
r76    up to five hold rounds in the ECO instead of three
=====  ==================================================================

The flow's figures are given in the following table (ns, slow-corner setup
at 8.696 ns and the worse of func and shift hold at the fast corner, on
global-route estimates for r76a and on the ECO's extraction after it).

=====  ============  ======  ======  ========  ===  ==========================
Run    Stage         Setup   Hold    Overflow  DRC  Busiest opening at
                                                    placement
=====  ============  ======  ======  ========  ===  ==========================
r76a   global route  +0.384  -0.245  0         -    98 nets on 66 tracks
r76b   ECO           +1.245  +0.012  0         250  15 nets on 88 tracks
r76c   ECO           +1.031  +0.021  0         0    463 nets on 2,831 tracks
r76    ECO           +1.031  +0.042  0         0    463 nets on 2,831 tracks
=====  ============  ======  ======  ========  ===  ==========================

r76 signs off with +1.119 ns of setup and +0.041 ns of hold (run s51,
runs/s51.rst).

4 Congestion
============

The floorplan check on r76a's placement failed at the 17 um margins beside
both macro columns, up to 98 crossing nets on 66 tracks west and 99 on 88
east. Global routing closed with no overflow, but its tightest cell was
the west margin at the west end of pair 2's channel, at 117% of what detailed
routing can fill, and 1.2% of the die stood above 100%. The nets were the
write bus bits and the BIST controls: each reaches a register at the same
x in every channel of a column, and placement and repair estimate a net as
a Steiner tree that runs straight over the macros, so the repair buffers of
those nets stood in one channel and drove the next across a stack. A
channel opens only onto the core column, so each such wire would detour
there by up to 0.8 mm each way.

``flow/channel_mouths.tcl`` gives every net that enters a pair channel a
buffer of its own at the channel's mouth, 10 um into the core column. It
put in 2,215 buffers on 1,064 nets; design repair then took out those it
found without need, and 893 remain. The busiest opening of r76b was the
east margin with 15 crossing nets on 88 tracks, and that of r76 is the core
column itself with 463 on 2,831 (16%), and global routing's tightest cell is
on the core column's east edge beside pair 6's odd macro, at 106% (r76b)
and 115% (r76), with 0.0% and 0.4% of the die above 100%.

5 Grid
======

The ten trunks keep one pitch (236.69 um) over the whole width, the core
column included. At the released offsets two trunks stood over the macro
columns' side edges (x 813.28 and 1,548.00 um), and r76b's route left 250
TopVia1 markers there (64 cut shorts, 178 cut spacings and 8 minimum cuts),
where the core grid and the macro grid put cuts side by side. From r76c the
grid script shifts all trunks by the least offset that clears every side
edge by 5 um, 35.0 um here, and the narrow straps follow. The router then
reports no marker.

The own drop check on r76 at 1.25 times each workload's peak and the split
of the all-write worst drop by region are given in the following table,
beside r75's at its 135 MHz peak (mV, own checks after s51 and s46).

===========================  ===============  ===============  ===============
Region                       r76, VDD         r76, VSS         r75, VSS
===========================  ===============  ===============  ===============
Worst drop                   18.05            19.35            16.44
TopMetal1 trunks             8.45 (46.8%)     7.39 (38.2%)     7.01 (42.6%)
TopMetal1 narrow straps      5.31 (29.4%)     5.95 (30.8%)     4.00 (24.3%)
Metal5 over the macros       1.55 (8.6%)      1.87 (9.7%)      1.58 (9.6%)
Metal5 over the rows         1.59 (8.8%)      2.27 (11.7%)     2.30 (14.0%)
Metal4 stripes of macros     0.14 (0.8%)      0.39 (2.0%)      0.25 (1.5%)
Metal1 rails                 0.65 (3.6%)      0.93 (4.8%)      0.87 (5.3%)
Via cuts, all layers         0.37 (2.0%)      0.54 (2.8%)      0.42 (2.6%)
===========================  ===============  ===============  ===============

The imaging window drops 16.78 mV on VDD and 17.86 mV on VSS. The worst
nodes of the all-write peak are the odd macros of the south stacks, pair 7's
at the south-east corner on VDD and pair 3's at the south-west corner on
VSS, farthest from the north taps. The trunks and narrow straps, which grow
with the 2.34 mm height, take 69 to 76% of those drops. The first solve
stays under 20 mV, so each trunk keeps two straps. The plan's uniform-load
estimate was 18.4 mV at the south-east macro.

6 Clocks and Scan
=================

The own clock check on r76 gives the insertion below (ns, flow's
constraints).

========  =======================  =======================
Clock     Slow, min / mean / max   Fast, min / mean / max
========  =======================  =======================
clk       3.514 / 3.679 / 3.807    1.589 / 1.667 / 1.753
ring_clk  4.362 / 4.386 / 4.481    1.986 / 2.001 / 2.105
tck       3.969 / 3.989 / 3.993    1.752 / 1.761 / 1.764
========  =======================  =======================

The clk tree holds 1,240 cells: 1,088 from the tree builder, 58 root chain
and branch cells and 94 gates (r75: 1,329). The macro clock lead over each
pair's launching registers and the worst slacks of each pair's two macros
are given in the following table (ns, flow's constraints at 115 MHz). Every
lead stays above its lower bound of 1.05 ns slow and 0.41 ns fast.

====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
Pair  Slow corner                              Fast corner
----  ---------------------------------------  ---------------------------------------
\     Lead    Input setup  Input hold  Read    Lead    Input setup  Input hold  Read
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
0     1.161   5.065        0.254       2.285   0.595   6.876        0.208       6.321
1     1.119   4.721        0.174       2.200   0.529   6.783        0.126       6.236
2     1.353   4.459        0.364       2.465   0.562   6.773        0.140       6.277
3     1.405   4.955        0.363       2.394   0.563   6.954        0.119       6.232
4     1.189   5.589        0.332       2.340   0.635   7.045        0.261       6.362
5     1.286   5.173        0.362       2.405   0.622   6.995        0.222       6.338
6     1.475   4.653        0.484       2.513   0.592   6.852        0.175       6.282
7     1.611   4.301        0.583       2.615   0.629   6.710        0.193       6.295
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======

The pixel output registers stand by the clk root at the north middle and are
clocked up to 0.44 ns ahead of the mean that the pixel port budget counts
from, so r76b's ECO left hold at ``p_data`` ports at +0.014 ns. From
r76c the ECO puts a port's delay cell ahead of its output buffer. The scan
chains hold 5,109 flops in 16 chains of 319 to 320 with 4 lockup latches,
and the scan enable tree 964 buffers and inverters in 14 levels (own scan
check and scan-enable report).

7 Timing
========

The speed study of r76 on s51's slow-corner SPEF (not sign-off) reaches
7.544 ns (132.5 MHz) in func and in mbist. Its three worst families at
8.696 ns are given in the following table.

====  =======================================  =====  ======  =====  ===========
Rank  Family                                   Ends   Slack   Depth  Limit
====  =======================================  =====  ======  =====  ===========
1     ``u_tof.radicand``                       70     +1.118  36     logic depth
2     ``u_tof.g_step.g_next.remainder_in``     154    +1.240  35     logic depth
3     ``u_tof.root``                           36     +1.258  37     logic depth
====  =======================================  =====  ======  =====  ===========

The path-group report on r76 (own extraction) gives the write path from the
beat register to all 1,104 write register ends +2.917 ns of setup at the
slow corner and +0.267 ns of hold at the fast one, the adopted configuration
at the north band's west end +1.338 ns and +0.157 ns, and the shift mode's
worst hold +0.042 ns at the fast corner. In capture, ``scan_en`` keeps
+8.787 ns of setup and +1.230 ns of hold at the slow corner and +0.429 ns of
hold at the fast one (scan-enable report).

8 Cells
=======

The placed cells by class are given in the following table (repair-buffer
reports of r76 and r75).

===================  ======  ======
Class                r76     r75
===================  ======  ======
logic                16,618  16,617
spares               210     210
ties                 300     300
antenna diodes       12      44
clock trees          1,320   1,392
hold cells           231     226
port buffers         273     277
scan enable tree     525     655
reset trees          342     615
channel mouths       893     -
design repair        2,027   1,878
setup repair         1,056   2,536
lockup latches       4       4
placed cells         23,811  24,754
===================  ======  ======

Setup repair puts in 1,480 fewer cells than at r75's 7.407 ns. Utilization
is 53.08% of the core (own check, target 53% within 1 point).

9 Not Run Here
==============

The layout picture is ``doc/layout_tfm_square.png``. The sign-off runs of
r76 are recorded in runs/s51.rst.
