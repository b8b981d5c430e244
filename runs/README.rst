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
covers. Up to r09 the slacks are at the slow corner (1.08 V, 125 C) on
placement parasitics with ideal clocks, so hold is not yet meaningful. From
r10 on, WNS and TNS are the slow corner's setup and Hold is the fast corner's
(1.32 V, -40 C), with propagated clocks, on the parasitics of the last stage
reached: global-route estimates at global route, extraction once routed.
Area is the standard-cell area without the macros and fill. Runs r01 and r02
used a stand-in netlist of the right ports and macros, before the RTL
existed.

====  ==========  ============  ==========  =========  ==========  ========  ========  ===========
Run   Date        Stage         WNS (ns)    TNS (ns)   Hold (ns)   Overflow  DRC       Area (um2)
====  ==========  ============  ==========  =========  ==========  ========  ========  ===========
r01   2026-12-23  placement     -1.445      -101.040   -0.442      not run   not run   438,325
r02   2026-12-23  placement     +0.058      0.000      -0.503      not run   not run   436,733
r03   2026-12-23  placement     +0.412      0.000      -0.693      not run   not run   507,568
r04   2026-12-23  placement     -3.916      not kept   -0.693      not run   not run   542,159
r05   2026-12-23  placement     -0.049      -0.049     -0.693      not run   not run   507,816
r06   2026-12-23  placement     -1.009      -43.021    -0.680      not run   not run   509,870
r07   2026-12-23  placement     -1.426      -53.032    -0.687      not run   not run   510,028
r08   2026-12-23  placement     -1.427      -52.389    -0.687      not run   not run   508,888
r09   2026-12-23  placement     -1.095      -36.835    -0.706      not run   not run   513,731
r10   2026-12-23  global route  not kept    not kept   not kept    25,880    not run   not kept
r11   2026-12-23  global route  +0.421      0.000      -0.149      11,544    not run   not kept
r12   2026-12-23  global route  +0.884      0.000      +0.065      0         not run   not kept
r13   2026-12-23  GDS           +0.584      0.000      -0.448      0         0         not kept
r14   2026-12-23  GDS           +0.888      0.000      +0.042      0         0         not kept
r15   2026-12-23  GDS           +0.766      0.000      +0.048      0         0         534,647
r16   2026-12-23  GDS, ECO      +1.057      0.000      +0.104      0         0         not kept
r17   2026-12-23  GDS, ECO      +0.855      0.000      +0.051      0         0         535,068
r18   2026-12-23  GDS, ECO      +0.855      0.000      +0.098      0         0         535,068
r19   2026-12-23  GDS, ECO      +0.879      0.000      +0.043      6         0         540,847
r20   2026-12-23  GDS, ECO      +0.332      0.000      +0.059      0         0         538,485
r21   2026-12-23  GDS, ECO      +0.664      0.000      +0.073      0         0         not kept
r22   2026-12-23  GDS, ECO      +0.774      0.000      +0.093      0         0         539,140
r23   2026-12-23  GDS, ECO      +0.840      0.000      +0.108      0         0         539,140
e01   2026-12-23  metal ECO     +0.765      0.000      +0.093      0         0         539,140
r24   2026-12-23  GDS, ECO      +0.525      0.000      +0.099      not kept  not kept  not kept
r25   2026-12-23  GDS, ECO      +0.538      0.000      +0.095      not kept  not kept  not kept
r26   2026-12-23  GDS, ECO      +0.544      0.000      +0.097      not kept  not kept  not kept
r27   2026-12-23  GDS, ECO      +0.576      0.000      +0.095      not kept  not kept  not kept
r28   2026-12-23  GDS, ECO      +0.617      0.000      +0.100      not kept  not kept  not kept
r29   2026-12-23  GDS, ECO      +0.615      0.000      +0.100      not kept  not kept  not kept
r30   2026-12-23  GDS, ECO      +0.615      0.000      +0.100      not kept  not kept  not kept
r31   2026-12-23  GDS, ECO      +0.774      0.000      +0.096      not kept  not kept  not kept
r32   2026-12-23  GDS, ECO      +0.652      0.000      +0.099      not kept  not kept  not kept
r33   2026-12-23  GDS, ECO      +0.635      0.000      +0.084      not kept  not kept  not kept
r34   2026-12-23  GDS, ECO      +0.743      0.000      +0.084      not kept  not kept  not kept
r35   2026-12-23  GDS, ECO      +0.635      0.000      +0.084      not kept  not kept  not kept
r36   2026-12-23  GDS, ECO      +0.822      0.000      +0.094      not kept  not kept  not kept
r37   2026-12-23  GDS, ECO      +0.914      0.000      +0.092      not kept  0         527,383
r38   2026-12-24  GDS, ECO      +0.914      0.000      +0.092      260       0         527,308
r39   2026-12-24  GDS, ECO      +0.416      0.000      +0.092      466       not kept  not kept
r40   2026-12-24  GDS, ECO      +0.334      0.000      +0.094      62        not kept  not kept
r41   2026-12-24  global route  -0.268      not kept   not kept    2,424     not run   not kept
r42   2026-12-24  GDS, ECO      +0.501      0.000      +0.093      18        not kept  not kept
r43   2026-12-24  GDS, ECO      +0.177      0.000      +0.018      23        not kept  not kept
r44   2026-12-24  GDS, ECO      +0.055      0.000      -0.030      0         not kept  not kept
r45   2026-12-24  GDS, ECO      +0.268      0.000      +0.019      1         not kept  not kept
r46   2026-12-24  GDS, ECO      +0.303      0.000      +0.034      0         not kept  not kept
r47   2026-12-24  GDS, ECO      +0.296      0.000      +0.053      0         not kept  not kept
r48   2026-12-24  GDS, ECO      +0.225      0.000      +0.020      1         not kept  not kept
r49   2026-12-24  GDS, ECO      +0.274      0.000      +0.045      0         0         535,669
r50   2026-12-24  GDS, ECO      +0.053      0.000      -0.057      0         not kept  not kept
r51   2026-12-24  GDS, ECO      +0.053      0.000      -0.057      0         not kept  not kept
r52   2026-12-24  placement     not run     not run    not run     not run   not run   not kept
r53   2026-12-24  GDS, ECO      +0.152      0.000      +0.026      0         not kept  not kept
r54   2026-12-24  GDS, ECO      +0.409      0.000      +0.011      0         0         545,405
r55   2026-12-24  GDS, ECO      -0.394      not kept   -0.053      not kept  not kept  not kept
r56   2026-12-24  ECO, stopped  not run     not run    not run     not kept  not kept  not kept
r57   2026-12-24  GDS, ECO      -1.006      not kept   -0.031      not kept  not kept  not kept
r58   2026-12-24  GDS, ECO      +0.593      0.000      +0.091      not kept  0         not kept
r59   2026-12-24  GDS, ECO      not kept    not kept   not kept    0         0         not kept
r60   2026-12-24  GDS, ECO      not kept    not kept   not kept    0         0         not kept
r61   2026-12-24  GDS, ECO      not kept    not kept   not kept    0         0         not kept
r62   2026-12-24  GDS, ECO      +0.582      0.000      +0.093      not kept  0         not kept
r63   2026-12-24  GDS, ECO      +0.584      0.000      +0.048      not kept  0         not kept
r64   2026-12-24  GDS, ECO      +0.653      0.000      +0.040      0         0         not kept
r65   2026-12-24  GDS, ECO      +0.596      0.000      +0.044      0         0         514,079
r66   2026-12-24  GDS, ECO      +0.638      0.000      +0.049      0         0         not kept
r67   2026-12-24  GDS, ECO      +0.585      0.000      +0.056      0         0         not kept
r68   2026-12-24  GDS, ECO      +0.632      0.000      +0.042      0         0         516,396
r69   2026-12-24  GDS, ECO      +0.502      0.000      +0.034      0         0         not kept
r70   2026-12-24  GDS, ECO      +0.528      0.000      +0.040      0         0         not kept
r71   2026-12-24  GDS, ECO      +0.079      0.000      +0.040      0         0         not kept
r72   2026-12-24  GDS, ECO      +1.006      0.000      +0.043      0         0         525,592
r73   2026-12-24  GDS, ECO      +0.396      0.000      +0.041      0         0         516,694
r74   2026-12-24  GDS, ECO      +0.485      0.000      +0.045      0         0         516,739
r75   2026-12-25  GDS, ECO      +0.721      0.000      +0.054      0         0         522,796
r76   2026-12-25  GDS, ECO      +1.119      0.000      +0.041      0         0         514,243
r77   2026-12-25  GDS, ECO      +0.629      0.000      +0.044      0         0         not kept
r78   2026-12-25  GDS, ECO      +1.068      0.000      +0.061      0         0         not kept
r79   2026-12-25  GDS, ECO      +1.140      0.000      +0.050      0         0         not kept
====  ==========  ============  ==========  =========  ==========  ========  ========  ===========

Runs r13 to r15, r20, r22, e01, r37, r38, r49, r54, r58, r64, r65 and r68 give the sign-off
command's slack over all modes and corners (r20 from s06, r22 from s07, e01 from s09, r37 from
s12, r38 from s15, r49 from s18, r54 from s23, r58 from s26, r64 from s27, r65 from s28 and
r68 from s29, all from r49 on at the 135 MHz grade), r19, r21, r23, r24 to r36, r39 to r48,
r50 to r53, r55, r57, r62 to r67, r69 and r70 the flow's own after the ECO stage (r13's hold is that of the shift mode at
the slow corner, its worst; from r39 on the worse of the func and shift modes at the fast
corner), and DRC counts the router's markers. Runs r24 to r38 build release 2.0 from
synthesis, r39 to r54 release 2.1 at the 135 MHz grade's clock (7.407 ns), and r55 to r70
release 2.2 at the same clock. r72, r74, r75 and r76 give sign-off's slack (s39 at
115 MHz for tfm_deep, s38 and s46 at 135 MHz for tfm, s51 at 115 MHz for
tfm_square), r71, r73 and r77 to r79 the flow's own after the ECO stage;
r72, r76, r78 and r79 are built at 115 MHz and r71, r73, r74, r75 and r77
at 135 MHz. From r39 on,
overflow is the total of the router's final congestion report after global routing. The change
that each run made and its record are given in the following table.

====  ======  ====================================================================
Run   Record  Change
====  ======  ====================================================================
r01   r01     stand-in netlist, first placement
r02   r01     test controls bounded, placement growth counted
r03   r03     first RTL, four columns
r04   r04     fence regions for the channels and middle band
r05   r05     placement growth 15%, abutted column pairs
r06   r05     read registers fixed at the macro pins
r07   r05     resets bounded by the scan period in the flow
r08   r05     tie cells at the flow's default spacing
r09   r09     grid from Metal1 to TopMetal1, scan chains stitched
r10   r10     clock trees with the macro branches, first global route
r11   r11     pair logic held in its channel during global placement
r12   r11     four columns, lanes in the channels, gcell-aligned macros
r13   r13     detailed route, fill and GDS, first sign-off timing
r14   r13     hold repair in the shift mode
r15   r13     scan outputs gated, reset trees
r16   r16     reset bypass as kept cells, ECO for shift-mode hold
r17   r17     eight narrow TopMetal1 straps per rail between trunks
r18   r18     ECO trims the macro clock branch of pair 3
r19   r19     scan_en timed in capture, test_mode scan-out gates, spares, frozen outline
r20   r19     spare sets amid the macro columns
r21   r19     own scan enable tree, not kept
r22   s06     ECO on sign-off's RC corners, setup repaired to 0.5 ns
r23   r23     final extraction on the LEF's vias (DEF of r22), power by mode
e01   e01     metal-only ECO 1 of revision 1.1 on r22, spare cells and held routing
r24   r24     revision 2.0 RTL through release 1.0's flow
r25   r24     spare sets by the ECO-prone registers, scan_en tree cut top-down
r26   r24     scan_en and reset trees of full clusters of eight
r27   r24     buffer chains at the roots of ring_clk and tck
r28   r24     root chains sized on their measured step
r29   r24     ECO round repairs slew and capacitance with margin
r30   r24     r29 in the main build at eight threads, own clock check fails
r31   r24     shift-mode hold at 0.05 ns, delay buffer ahead of a branch's leaf
r32   r24     spare groups of registers only
r33   r24     root chains aimed at the captured registers at both corners
r34   r24     every scan_en tree buffer kept, not kept
r35   r24     chain nets named apart from their buffers
r36   r24     chain ends kept off flops fed straight from another clock
r37   r24     ECO round moves stray register clock pins to a nearer leaf
r38   r24     ECO round removes a leaf buffer left without load; release 2.0
x01   x01     speed study of the routed layout, not sign-off
r39   r39     release 2.0's flow at 7.407 ns
r40   r39     pair logic by column, channel blockages gone, bounded leaves, lead 1.0 ns
r41   r39     configuration registers fenced in the middle band, not kept
r42   r39     trunk stacks of 16 cuts, opening capacity regions (dropped)
r43   r39     tree built from the placement alone
r44   r39     Metal5 straps over the top rows, trunk stacks of 12 cuts
r45   r39     chains of one domain start nearer their scan input
r46   r39     smaller routing reserve on Metal4 and Metal5
r47   r39     no repair after global routing
r48   r39     a late macro branch counts four times
r49   r39     tap buffers on the macro branches, routing by congestion
r50   r39     macro lead 1.2 ns, not kept
r51   r39     r50 with a larger delay cell in the ECO round, not kept
r52   r39     configuration fenced in the middle band, not kept
r53   r39     ring node fenced in the north strip
r54   r39     ring node and configuration fenced in the north strip; release 2.1
r55   r55     macro lead per pair at both corners, clk root chain, shared ties
r56   r55     repeaters on the macro branches
r57   r55     scan inputs into ring_clk and tck left to the shift scenes in the flow
r58   r55     every chain starts on a clk register, chains by clock net
r59   r55     clock leaves up to 200 um
r60   r55     r59 with tree cells up to 1,000 um apart
r61   r55     r59 with a skew bound of 0.08 ns, not kept
r62   r55     ECO round recovers hold cells and repairs hold to 0.04 ns
r63   r55     ECO round pads hold only after extraction
r64   r55     read nets kept from repair
r65   r55     release 2.2's gated RTL
r66   r55     clock leaves up to 300 um
r67   r55     clock leaves up to 500 um, not kept
r68   r55     no domain change behind a synchronizer stage; release 2.2
r69   r55     leaves aim at a slew of 160 ps, side folder, not kept
r70   r55     repair buffers recovered after repair on the tree, side folder,
              not kept
r71   r71     tfm_deep on a stand-in netlist with the 1024x64 macros, side
              folder, not kept
r72   r71     tfm_deep on the derivative's RTL, outline frozen; release 3.0
r73   r71     tfm on the head's RTL, side folder, not kept
r74   r71     tfm with the ECO round's port buffer; release 3.0
r75   r75     revision 4.0 of the base part, widened generator at 12
              stages; release 4.0
r76   r76     Tundra-TFM-S, revision 4.0 in a square outline at 115 MHz,
              two columns of pair stacks, channel mouth buffers, trunks
              clear of the column edges; release 5.0
r77   r77     release 5.1's RTL at tfm (four mends), release 5.0's flow
r78   r77     release 5.1's RTL at tfm_deep
r79   r77     release 5.1's RTL at tfm_square
x02   s18     speed study of release 2.1's layout, not sign-off
====  ======  ====================================================================

2 Sign-off Runs
===============

Each whole sign-off run is recorded on its own, as the following table
shows. r16 and r17 give the flow's own extracted slack, and the sign-off
command's figures are in the records.

====  ======  ======  ==========================================================
Run   Layout  Record  Verdict
====  ======  ======  ==========================================================
s01   r15     s01     FAIL: structure, crossings and record, 27 groups passed
s03   r17     s03     PASS, 29 groups passed; own clock check open
s04   r18     s04     PASS, 29 groups passed; every own check passes
s05   r18     s05     PASS from a clean checkout (make signoff), own checks pass
s06   r20     s06     FAIL: record, 29 groups passed; setup margin lost
s07   r22     s07     FAIL: record only, from the capture mode's new paths;
                      timing figures then recorded
s08   r22     s08     PASS with the release bars from a clean clone (make
                      signoff), own checks and hand-off pass; release 1.0
s09   e01     s09     ECO configuration tfm-eco1 whole, with its record
s10   r22,    s10     PASS for both configurations with the release bars from
      e01             a clean clone (make signoff), own checks and hand-offs
                      pass; release 1.1
s11   r33     r24     stopped before DRC: parasitics failed on 19 chain nets
s12   r35,    s12     FAIL on r35: gatesim, power and drop on a bench rule;
      r37             partial runs on r37 pass every group they ran and
                      record its figures
s13   r22     s13     PASS from release 1.0's commit (make release-1.0)
s14   r22,    s13     PASS for both configurations from release 1.1's
      e01             commit (make release-1.1)
s15   r38     s15     PASS with the release bars from a clean clone (make
                      signoff), own checks, bad inputs and hand-off pass;
                      release 2.0
s16   r38     s15     PASS whole with --record in the main build (29 passed,
                      record written, 47 minutes); runs/signoff.csv of r38
s17   r38     s18     PASS from release 2.0's commit (make release-2.0), 29
                      passed, DEF equal to r38's
s18   r49     s18     PASS whole with --record at 135 MHz (tfm135), 29 passed
s19   r49     s18     PASS whole with --record at 115 MHz (tfm), 29 passed
s20   r54     s18     both levels with --record over the checks that record
                      figures (bench, size, placement, slack, exceptions,
                      power, routing, drop); every group passed
s21   r54     s18     PASS whole with --record at 135 MHz (tfm135), 29 passed
s22   r54     s18     PASS whole with --record at 115 MHz (tfm), 29 passed
s23   r54     s18     PASS for both levels with the release bars from a clean
                      clone (make signoff), 30 passed each; own checks, bad
                      inputs, study and hand-off pass; release 2.1
s24   r54     s24     PASS from release 2.1's commit (make release-2.1), 29
                      passed each, DEF equal to r54's
s25   r57     s24     FAIL: slack only, func -2.247 at 135 MHz
s26   r58     s24     PASS over slack, clocks and electrical at 135 MHz
s27   r64     s24     PASS over slack, clocks and electrical at 135 MHz
s28   r65     s24     FAIL: lock and crossings, whole at 135 MHz
s29   r68     s24     whole at 135 MHz, 29 passed, record of r54 failed
s30   r68     s24     whole at 115 MHz, 29 passed, record of r54 failed
s31   r68     s24     PASS whole with --record at 135 MHz (tfm135), 29 passed
s32   r68     s24     PASS whole with --record at 115 MHz (tfm), 29 passed
s33   r68     s24     PASS for both levels with the release bars from a clean
                      clone (make signoff), 30 passed each; own checks, bad
                      inputs, reports and hand-off pass; the speed study
                      stopped, so make signoff failed
s34   r69     s24     PASS over slack, clocks and electrical at 135 MHz; clock
                      skew 0.352 ns
s35   r68     s24     PASS for both levels with the release bars from a clean
                      clone (make signoff), 30 passed each; own checks, bad
                      inputs, reports, study and hand-off pass; release 2.2
s36   r72     s36     PASS over 20 groups of tfm_deep (no bench, power or
                      record), DRC 54 minutes
s37   r74     s36     PASS whole with --record at 115 MHz (tfm), 29 passed
s38   r74     s36     PASS whole with --record at 135 MHz (tfm135), 29 passed;
                      r73 failed electrical here before the port buffer
s39   r72     s36     PASS whole with --record (tfm_deep), 29 passed
s40   r68     s36     PASS for both levels from release 2.2's commit (make
                      release-2.2), 29 passed each, DEF equal to r68's
s41   r74,    s36     PASS at tfm, tfm135 and tfm_deep with the release bars
      r72             from a clean clone (make signoff), 30 passed each; the
                      repair-buffer report stopped, so make signoff failed
s42   r74,    s36     PASS at tfm, tfm135 and tfm_deep with the release bars
      r72             from a clean clone (make signoff), 30 passed each; own
                      checks, bad inputs, reports, study and hand-off pass;
                      release 3.0
s43   r75     s43     PARTIAL over logic, layout, timing and decks at 135 MHz,
                      20 groups passed; power and drop failed on the bench of
                      release 3.0, which expects the old IDCODE
s44   r72     s43     PASS whole with --record (tfm_deep), 29 passed
s45   r75     s43     PASS whole with --record at 115 MHz (tfm), 29 passed
s46   r75     s43     PASS whole with --record at 135 MHz (tfm135), 29 passed
s47   r74,    s43     PASS at tfm, tfm135 and tfm_deep from release 3.0's
      r72             commit (make release-3.0), 29 passed each, DEFs equal
                      to r74's and r72's
s48   r75,    s43     PASS at tfm, tfm135 and tfm_deep with the release bars
      r72             from a clean clone (make signoff), 30 passed each; own
                      checks, bad inputs, reports, study and hand-off pass
s49   r75,    s43     PASS at all three levels with the release bars from a
      r72             clean clone, 30 passed each; the repair-buffer report
                      stopped at tfm_deep, so make signoff failed
s50   r75,    s43     PASS at tfm, tfm135 and tfm_deep with the release bars
      r72             from a clean clone (make signoff), 30 passed each; own
                      checks, bad inputs, reports, study and hand-off pass;
                      release 4.0
s51   r76     s51     PASS over 29 groups of tfm_square; record failed, no
                      row yet
s52   r76     s51     PASS whole with --record (tfm_square), 29 passed
s53   r72     s51     PASS whole with --record (tfm_deep) on the new bench,
                      29 passed
s54   r75     s51     PASS whole with --record at 115 MHz (tfm) on the new
                      bench, 29 passed
s55   r75     s51     PASS whole with --record at 135 MHz (tfm135) on the new
                      bench, 29 passed
s56   r75,    s51     PASS at tfm, tfm135 and tfm_deep from release 4.0's
      r72             commit (make release-4.0), 29 passed each, DEFs equal
                      to r75's and r72's
s57   r75,    s51     PASS at tfm, tfm135, tfm_deep and tfm_square with the
      r72,            release bars from a clean clone (make signoff), 30
      r76             passed each; own checks, bad inputs, reports, study and
                      hand-off pass; release 5.0
s58   r77,    s58     stopped; on a bench being edited, every layout group
      r78,            passed where judged, whole at tfm135 and tfm_square
      r79             (FAIL on the bench's step and the record)
s59   r77,    s58     stopped when the bench gained a check
      r78,
      r79
s60   r77,    s58     refused: the release bars and the record in one run;
      r78,            the clean clone's layouts equal the main build's
      r79
s61   r77     s58     stopped at the end of a session (tfm, --record)
s62   r77     s58     stopped at the end of a session (tfm135, --record)
s63   r78     s58     stopped at the end of a session (tfm_deep, --record)
s64   r79     s58     stopped at the end of a session (tfm_square,
                      --record); a first start was stopped by the
                      out-of-memory handler
s65   r77     s58     PASS whole with --record at 115 MHz (tfm), 29 passed
s66   r77     s58     PASS whole with --record at 135 MHz (tfm135), 29
                      passed
s67   r78     s58     PASS whole with --record (tfm_deep), 29 passed
s68   r79     s58     PASS whole with --record (tfm_square), 29 passed
s69   r77,    s58     PASS at tfm, tfm135, tfm_deep and tfm_square with the
      r78,            release bars from a clean clone (make signoff), 30
      r79             passed each; own checks, bad inputs, reports, study and
                      hand-off pass; release 5.1
====  ======  ======  ==========================================================

A second whole run (s02, on r16) was stopped in DRC once r17 had replaced
its layout.
