.. ==============================================================================
.. r55.rst                      Layout of release 2.2
.. ==============================================================================

==================================================================
r55: Layout of Release 2.2, Macro Lead per Pair, Ties and Gates
==================================================================

1 Start
=======

r55 to r64 changed the flow on release 2.1's RTL, and r65 to r68 built
release 2.2's gated RTL with it, all at the 135 MHz grade's clock. Release
2.1's layout (r54) had three faults that this release set out to remove:

- 1,413 hold cells at the SRAM inputs. The lead was set at 1.0 ns against
  the mean of all clk registers, and over each pair's own launching
  registers it came to 0.835 to 1.160 ns at the slow corner and 0.357 to
  0.521 ns at the fast one (own clock check with the new per-pair bounds
  on r54), under the macro's hold of 1.05 and 0.41 ns. The branches of
  the far pairs already hung at the clk port and came 0.35 ns late.
- 2,114 tie cells, 2,048 of them one for each bit-mask pin.
- 1,011 setup buffers on the macros' read nets, which repair put there
  because it reads A_DOUT's capacitance limit of 6.4e-14 in the library's
  unit of pF. Sign-off reads 64 fF, and a read net carries about 7 fF.

2 Changes
=========

The changes that each run made are given in the following table. r55 to
r58 and r62 to r64 ran in one side folder one after the other, r59 to r61
and r65 to r67 in folders of their own, and r68 in the main build folder.

====  ==========================================================================
Run   Change
====  ==========================================================================
r55   Lead set per pair over its launching registers, 1.2 ns slow and 0.56 ns
      fast, with a chain of buffers at the clk root long enough that every
      branch hung at the port reaches both; ties shared by up to eight pins
r56   Repeaters every 500 um on a macro branch, and its tap at the port where
      it hangs there; the chain fell from 11 to 8 buffers
r57   Scan inputs into ring_clk and tck registers left to the shift scenes in
      the flow's constraints
r58   Every chain starts on a clk register; chains go one clock net at a time
      within segments of about 80 um
r59   Clock leaves up to 200 um (from 100 um)
r60   r59 with cells up to 1,000 um apart above the leaves
r61   r59 with a skew bound of 0.08 ns; the same tree as r59
r62   ECO round: hold cells that the extracted design does not need go, and
      hold is repaired to 0.04 ns
r63   ECO round: hold is padded only after extraction
r64   Read nets kept from repair
r65   Release 2.2's gated RTL, leaves up to 200 um
r66   Leaves up to 300 um
r67   Leaves up to 500 um
r68   No domain change in a chain behind a synchronizer stage; leaves up to
      300 um; release 2.2
r69   r68 with the tree's leaves aiming at a slew of 160 ps (from 83.6 ps);
      side folder
r70   r68 with the repair buffers that no bar or path needs taken out after
      repair on the tree; side folder
====  ==========================================================================

3 Causes and Fixes
==================

**Lead.** The lead over the launching registers needs the registers'
tree to start later than the macro branches can arrive, and at the fast
corner a buffer chain gains only 0.04 ns of lead for every 0.1 ns at the
slow corner. Hanging the far pairs' branches at the port left them 0.34 ns
short at the fast corner (r55), and 0.23 ns short once the branches had
repeaters (r56). The flow therefore sizes a chain of buffers between the
clk port and the tree, measured at both corners, until every branch hung
at the port is 0.1 ns ahead of both leads, and then hangs each branch on
the tree net that comes nearest its pair's targets. r68 took eight buffers::

    Macro clocks: 7 buffers at the clk root leave the leads -0.073 ns short from the port
    Macro clocks: 8 buffers at the clk root leave the leads -0.116 ns short from the port

The chain is common to every register of clk, so it moves no register to
register path. It made clk's insertion about 3.5 ns at the slow corner,
and the port budgets follow the tree. Two exceptions came from it. The
flow's constraints timed the scan inputs into the ring's registers as a
clk to ring_clk crossing with clk's insertion in the input delay, which
missed by 1.0 ns (r55); the shift scenes time those links, so the flow
leaves them to them (r57). Sign-off times the same link in func and
mbist, where it missed by 2.25 ns (s25): chain 0 held only ring registers
and started on one. From r58 every chain starts on the clk register
nearest its scan input, which the scan input's budget counts against.

**Hold cells.** r58 built 1,196 hold cells, 813 of them in the ECO round.
Hold repair after the tree works on placement estimates, and the ECO round
first removed what the extracted design did not need and then repaired to
0.05 ns, on nets that had lost a cell and had no parasitics until the
next extraction. Before that repair only 30 endpoints stood under 0.06 ns.
From r63 the ECO round pads hold only after extraction, to 0.04 ns, with
one delay cell a pin, which left 181 hold cells.

**Tree.** At a leaf span of 100 um release 2.1's leaves held five sinks
on average. With the gates of release 2.2, spans of 200, 300 and 500 um
built 1,262, 1,119 and 1,180 clk buffers (r65 to r67), and r68 1,173. In
r66 every one of the 105 gates drives a single buffer, 173 leaves hold
fewer than five sinks at the edges of gate groups, and 131 buffers above
the leaves drive one load, which balance the gated branches against the
rest. The target of 900 tree cells is not met (section 4).

**Crossings.** r65's order put the ring's count synchronizer ahead of a
domain change, so its first stage fed a lockup latch as well as its second
stage, and sign-off's crossing check failed (s28). The flow now keeps
synchronizer stages off every domain change, as it did at chain ends.

4 Figures
=========

The flow's own figures after the ECO round, and sign-off's where a run was
signed off, are given in the following table (ns; hold is the worse of
the func and shift modes at the fast corner).

====  ==========  ==========  ===========  =========  =======================
Run   Setup       Hold        Hold cells   clk bufs   Note
====  ==========  ==========  ===========  =========  =======================
r54   +0.409      +0.011      2,127        1,273      release 2.1, s23
r55   -0.394      -0.053      not kept     1,087      scan inputs into ring
r57   -1.006      -0.031      751          not kept   s25: func -2.247
r58   +0.608      +0.098      1,196        not kept   s26: +0.593, +0.091
r62   +0.582      +0.093      609          946
r63   +0.584      +0.048      181          946
r64   +0.673      +0.047      183          946        s27: +0.653, +0.040
r65   +0.594      +0.041      182          1,262      s28: crossings, lock
r66   +0.638      +0.049      163          1,119
r67   +0.585      +0.056      172          1,180
r68   +0.632      +0.038      232          1,173      s29: +0.632, +0.042
r69   +0.502      +0.034      not kept     1,014      tree skew 182 ps
r70   +0.528      +0.040      235          1,173      23,248 placed cells
====  ==========  ==========  ===========  =========  =======================

r68's 232 hold cells are 159 from repair and 73 delay cells of the ECO
round, none of them at the SRAM inputs. Its macro lead over the launching
registers is 1.189 to 1.366 ns at the slow corner and 0.565 to 0.666 ns at
the fast one (own clock check). Global routing ended with no overflow in
the final congestion report, and the router with no marker.

The column of clk buffers gives the tree builder's count for ``clk`` from
its log. An earlier version of this record gave r68 1,277, which counted the
builder's buffers of ``ring_clk`` (88) and ``tck`` (16) too. A walk of r68's
final database from the ``clk`` port finds 1,173 builder buffers, 46 cells
of the root chain and macro branches and 94 of the 105 gates, 1,313 clk
tree cells in all; the other 11 gates are on ``ring_clk`` and ``tck``.

Two runs that differ by one change outside the tree built trees within 5%
of each other: r66 and r68 differ only in the chain rule and built 1,119
and 1,173 clk buffers (4.8% apart), and r62 to r64, which changed the ECO
round and the read nets' repair, built 946 each, as r60 did.

**Leaf slew (r69).** The tree builder reports that its leaves aim at a
slew of 83.6 ps at the registers, from the libraries, and r68's tree has
15 levels. With an aim of 160 ps (typical sign-off allows 150 ps at the
clock pins, and r68 read 56 ps there) r69 built 1,014 clk buffers in 8 to
11 levels, 1,161 clk tree cells with the gates and the lead's cells, but
the tree's own skew rose from 113 to 182 ps, the own clock check read
0.359 ns of skew at the slow corner against the target of 0.35 ns, and
setup fell to +0.502 ns. It is not kept. Even with every leaf full, the 94
gate groups and 182 ungated sinks need 643 leaves, which with the gates
and the 46 cells of the root chain and macro branches make 783 tree cells
before any level above the leaves or any repeater across the 3.35 mm
die, so the target of 900 leaves the tree almost no upper levels (walk
of r68's final database). r69's ECO round also stopped once on an output
port among its hold ends, which the ECO script now reports and leaves to
the final timing report.

**Repair buffers (r70).** r68 keeps 1,980 buffers of design repair and
1,248 of setup buffering, put in on the placements that each repair saw.
r70 takes each out again after repair on the tree, one trial at a time,
where the driver then keeps a fanout of 8 at most, no slew or capacitance
limit breaks that held before, and the paths through the driver keep the
setup margin of 0.5 ns and the hold margin (``flow/recover_buffers.tcl``).
It took out 1,841 of 3,228, but repair after global routing and in the ECO
round put about 1,060 back: r70 has 23,248 placed cells against r68's
24,026, setup +0.528 ns against +0.632 ns in the flow, 235 hold cells and
the same tree. The own mode power check gives 40.97 mW of imaging logic
against 41.10 mW. It is not kept, and the option stays off
(``TFM_RECOVER_BUFFERS``). r68 rebuilt from the floorplan with the option
present and off has the same DEF (ee30d87c).

What was not checked: r59 to r61 were judged by their trees only, and
their slacks were not kept.
