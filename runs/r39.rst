.. ==============================================================================
.. r39.rst                      Layout of the 135 MHz grade
.. ==============================================================================

====================================================================
r39: Layout of the 135 MHz Grade, Channels, Clock Tree and Top Rows
====================================================================

1 Start
=======

r39 is release 2.0's RTL and flow with the flow's constraints at the 135
MHz grade's clock (7.407 ns, 0.223 ns of setup uncertainty), from synthesis
to the ECO round, at eight threads. Synthesis at the grade's period gives
17,818 cells, 632 more than at 8.696 ns, and its estimate of the layout
meets 7.407 ns with 0.04 ns to spare. The routed layout met the grade
without a change of RTL, so the study's three logic-depth families needed
no new stage::

    ECO: slow setup 0.416 (0), slow hold 0.288 (0), fast setup 2.212 (0), fast hold 0.092 (0)

Three faults of release 2.0 came back at the grade, and runs r40 to r50
went after their causes.

- Global routing left 597 tracks of overflow, nearly all vertical, in the
  middle opening beside row B's even and row A's odd macros. The route
  guides show 190 nets crossing row B through the middle opening, 147
  through the west one and 35 through the east one. The placement shows
  why: the macro placement step leaves 28 soft blockages, among them the
  pair channels of the outer columns, and the global placer keeps region
  members out of them. Lanes 0, 3, 4 and 7 and a third of pairs 0, 3, 4
  and 7 therefore sat in the inner columns, and their sums, the
  sequencer's words and the write data crossed the macro rows at the
  middle.
- The clock tree read the data paths while it clustered, so its size
  followed the timing: 992 clk buffers in r39, 1,260 in r38. The ECO round
  moved 15 register clock pins that sat 121 to 343 um from their leaves.
  None of them had moved after the tree was built: the registers stand
  where global placement put them, and the tree builder had clustered them
  with leaves across a macro strip.
- 972 hold cells at the tree stage, mostly at the SRAM inputs, with the
  macro clock 0.5 ns ahead.

2 Changes
=========

The changes that each run made are given in the following table. r39 to
r44 and r51 to r53 ran in folders of their own, r45 to r50 and r54 in the
main build folder.

====  ==========================================================================
Run   Change
====  ==========================================================================
r39   Release 2.0's flow with the constraints at 7.407 ns
r40   Each pair and its lane take the part of their row's channel under their
      own column, and the soft blockages in the channels go. Leaves span
      100 um at most, skew 0.15 ns, no skew spent on purpose. Macro lead
      1.0 ns. Trunk stacks of 20 cuts a rail for the top rows' density
r41   Staging, held and adopted configuration fenced in the middle band; not
      kept
r42   Trunk stacks of 16 cuts; full global-routing capacity in the openings
      (not kept, see section 3)
r43   Tree built from the placement alone (no timing, no inverters); the
      opening capacities dropped
r44   Metal5 straps in every rail gap of the top 16 rows, trunk stacks back
      to 12 cuts; ECO round puts a cell ahead of a hold end that repair left
      short
r45   A scan chain of one domain starts at its end nearer its scan input;
      the ECO round may delay a macro branch with a delay cell
r46   Metal4 and Metal5, which carry no pins, keep 5% of their tracks in
      global routing instead of 10%
r47   No repair after global routing; the ECO round repairs hold on the
      extracted routes
r48   A late macro branch counts four times when its tree net is chosen
r49   A tap buffer beside the tree net's driver drives each macro branch;
      global routing by congestion alone, up to 100 rounds; the ECO round
      moves a far clock pin only to a leaf of like latency
r50   Macro lead 1.2 ns; not kept
r51   r50 with a larger delay cell among the ECO round's trims; not kept
r52   Staging, held and adopted configuration fenced in the middle band; not
      kept
r53   The ring node fenced in the north strip for the global placement, at
      seven threads
r54   The ring node and the configuration fenced in the north strip. Release
      2.1
====  ==========================================================================

3 Results
=========

The figures of each run are given in the following table. Setup and hold
are the flow's own after the ECO round (slow setup, fast hold, shift-mode
hold at the fast corner), in ns. Overflow is the total of the router's
final congestion report after global routing. Tree is the count of clk
buffers that the tree builder made.

====  ========  ========  ========  ========  =====  ==================================
Run   Setup     Hold      Shift     Overflow  Tree   Notes
====  ========  ========  ========  ========  =====  ==================================
r39   +0.416    +0.092    +0.092    466       992    15 clock pins moved by the ECO
r40   +0.334    +0.094    +0.094    62        1,059  1 pin moved; 398 hold cells at the
                                                     tree against 972
r41   not run   not run   not run   2,424     not    placement -0.268 ns; the opening
                                                     and the south crowded more
r42   +0.501    +0.093    +0.093    18        1,254  with full opening capacity; 1
                                                     without it, 2,488 with it on
                                                     whole gcells
r43   +0.177    +0.091    +0.018    23        1,151  edges under the trunks short
r44   +0.055    +0.087    -0.030    0         1,057  chain 0's first link short of
                                                     hold; a delay cell broke its
                                                     func setup by 0.145 ns
r45   +0.268    +0.094    +0.019    1         1,039
r46   +0.303    +0.089    +0.034    0         1,073  2 edges over after the repairs
r47   +0.296    +0.090    +0.053    0         1,073  leads of pairs 0 and 5 at 0.84
                                                     and 0.70 ns
r48   +0.225    +0.073    +0.020    1         1,073  1,652 hold cells in the ECO
r49   +0.378    +0.102    +0.070    0         1,073  leads 0.960 to 1.076 ns
r50   +0.053    +0.091    -0.057    0         1,073  leads up to 1.455 ns
r51   +0.053    +0.091    -0.057    0         1,073  leads 1.059 to 1.354 ns
r52   not run   not run   not run   not run   not    floorplan check: 297 crossing nets
                                                     on 195 tracks
r53   +0.152    +0.092    +0.026    0         not    floorplan check passes
r54   +0.469    +0.094    +0.022    0         1,273  floorplan check passes; leads
                                                     0.867 to 1.018 ns
====  ========  ========  ========  ========  =====  ==================================

r49 met every figure of the flow, but CI's floorplan check, which counts
the nets that must cross each macro strip against the tracks of the
openings within their reach, failed on its placement::

    FAIL  channels         strip 1069-1260 um, opening 1648-1699 um: 199 crossing nets on 195 tracks

Of the 199, 49 were nets of the ring node itself: the placer had split the
ring node and the configuration between the north strip and the middle
band. A fence of the configuration in the middle band (r52) made every
other cell of the middle band leave it, since a fence keeps its region to
its members, and failed the check on every opening. Fenced in the north
strip, where they sit by the ring pins anyway, the ring node alone (r53) or
with the configuration (r54) passed the check with the busiest opening at
57 of 66 tracks, and global routing ended with no overflow. r54 gave the
better setup and became release 2.1's layout.

The region adjustment of r42 did not act as its name says. On the r42
placement, global routing with no opening regions ended with 1 track of
overflow, with regions that ended inside gcells with 18, and with regions
on whole gcells with 2,488. The regions were dropped, and the capacity
figures of the openings were left to the router.

The trunk stacks trade density against tracks. With 20 cuts a rail the
pair channels lost their vertical tracks under the trunks (r40), with 16
still one track (r43). The Metal5 straps of the top rows of r44 carry the
narrow straps' current from the trunks near the taps instead, and the own
check on r44's layout, both workloads at 7.407 ns, gave:

=========  ========================  ========================
Workload   r38's grid, 12 cuts       r44's grid
=========  ========================  ========================
imaging    Via1 66%, 16.88 mV        Via1 49%, 15.28 mV
mbist      Via1 71%, 17.82 mV        Via1 48%, 16.55 mV
=========  ========================  ========================

The first column is r38's layout solved at 7.407 ns with a sign-off power
scaled from 115 MHz, the second r44's with a partial sign-off run's power
(201.2 mW), both at 1.25 times the peak.

4 The Tree
==========

The tree builder reads the data paths unless told not to. On one placement
(r40's), the builder with timing gave 1,059 clk buffers and without it
1,062; on r42's placement, 1,254 and 1,151. Without timing the leaves were
791 and 802 on the two placements, within 1.4%, and the rest of the tree
made the difference. Runs r45 and r46 differ only in the routing reserve of
Metal4 and Metal5, which moves the placement through the router's
estimates, and their trees have 1,039 and 1,073 clk buffers (3.3% apart)
with 806 and 813 leaves (0.9%).

r49's tree spans 2.291 to 2.687 ns at the slow corner (0.396 ns) and 0.994
to 1.171 ns at the fast corner, by the own clock check. The ECO round moved
one clock pin, ``u_ring.ring_out_data[17]``, from a ring_clk leaf 148 um
away to one 21 um away with a driver arrival within 0.05 ns. r54's fence
changed the placement, and its tree has 1,273 clk buffers with 996 leaves.
It spans 2.077 to 2.319 ns at the slow corner (0.242 ns) and 0.917 to
1.090 ns at the fast corner, and the ECO round moved one clock pin to a
leaf of like latency.

5 Not Done
==========

A macro lead of 1.2 ns (r50) was meant to clear the SRAM input hold cells
at the fast corner, where the tree shrinks a lead of 1.0 ns to 0.42 to
0.46 ns against the macro's hold of 0.41 ns. It left the branches of pairs
3, 4 and 7 up to 0.3 ns earlier than the ECO round's largest delay cell
could trim. With a larger delay cell (r51, at four threads) pair 4 still
stood at 1.354 ns, outside the window of 1.05 to 1.35 ns. Both left two
scan links into ring registers (``ring_out_data[17]`` and
``u_count_sync.stage1[9]``) 0.057 ns short of hold in the shift mode, with
0.05 ns of setup slack in the flow's constraints, too little for a cell.
r49 and then r54 kept the lead of 1.0 ns. On r54 the SRAM inputs take
1,413 hold cells against release 2.0's 912, and all hold cells number
2,127 against 1,094 (Tundra-TFM Integration Notes, section 15.3): the lead
is set against the mean of all clk registers, and the registers that
launch into the macros are clocked earlier than that mean in r54's tree.
