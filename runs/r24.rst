.. ==============================================================================
.. r24.rst                      Release 2.0 layout from synthesis
.. ==============================================================================

===============================================================
r24: Release 2.0 Layout, Spares, Scan Enable Tree, Test Clocks
===============================================================

1 Start
=======

r24 is the RTL of revision 2.0 (the window compare with the near-field dead
zone, IDENT 0x7F33, IDCODE 0x30F31001) through release 1.0's flow, from
synthesis to the ECO round, at eight threads. Synthesis now applies the
bound on the TAP's SCAN select, and its log holds no unapplied constraint.
The whole sign-off of r24 (``build/signoff_r24``) failed on the record, as
expected for new figures, and on one electrical item::

    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_pair[7].u_pair._0500_/B 2.51 ns (at most 2.507)

Every other group passed, with setup +0.559 ns. Runs r25 to r38 then
changed the flow for the spare plan, the scan enable tree, the test clock
roots, the hold chains, the chain ends and stray clock pins, and r38
became the layout of release 2.0.

2 Changes
=========

The changes that each run made are given in the following table. r30 to
r33 ran in the main build folder, the others in a folder of their own.

====  ==========================================================================
Run   Change
====  ==========================================================================
r25   Spare sets at the placed centre of each lane's valid and enable
      registers, the accumulator's control, the ring's read data and the TAP's
      data register, and eight in the middle band. scan_en gets a buffer tree
      in placement, cut top-down into eight parts a level, trunks kept
r26   Trees of full clusters of eight, leaves first, for scan_en and the
      resets: 733 scan_en buffers (93 trunks kept) and 703 reset buffers, where
      r25 had 1,609 and 1,090
r27   A chain of buffers at the root of ring_clk and tck, sized once from the
      step of one buffer
r28   The chain sized again on its own measured step, up to three rounds
r29   The ECO round repairs slew and capacitance with 10% margin
r30   r29 in the main build folder at eight threads: every flow figure equal
r31   Shift-mode hold session at 0.05 ns, and a buffer ahead of a macro
      branch's leaf that no leaf size brings within 0.1 ns of the lead
r32   Spare groups take registers only (the ring's group had taken six tie
      cells named after its registers)
r33   The root chains aim at the clk registers that each clock's registers
      feed, the adopted configuration for ring_clk and all of clk for tck, at
      both corners
r34   Every buffer of the scan_en tree kept as built, not only the trunks;
      not kept
r35   The nets of the root chains and of a branch's delay buffer named apart
      from their buffers
r36   A flop whose D comes straight from a flop of another clock counts as a
      synchronizer stage when the chain ends are chosen
r37   The ECO round moves register clock pins more than 120 um from their
      leaf to the nearest leaf of the same tree with room
r38   The ECO round removes a leaf buffer that its moved pins left without
      load
====  ==========================================================================

3 Results
=========

The figures of each run are given in the following table. Setup is the slow
corner's and hold the fast corner's, both from the flow's own timing after
the ECO round, in ns. Hold cells counts the cells that hold repair inserted,
and the sign-off column the groups that a partial run checked.

====  ========  ========  ==========  =================================================
Run   Setup     Hold      Hold cells  Sign-off and own checks
====  ========  ========  ==========  =================================================
r24   +0.525    +0.099    1,395       whole run: electrical and record fail
r25   +0.538    +0.095    not kept
r26   +0.544    +0.097    1,591
r27   +0.576    +0.095    1,572
r28   +0.617    +0.100    1,371       electrical fails (2.613 ns on a pair 7 net),
                                      slack passes (+0.732, +0.091)
r29   +0.615    +0.100    not kept    electrical and slack pass
r30   +0.615    +0.100    1,371       own clock check fails: pair 3 leads by 0.660 ns
r31   +0.774    +0.096    not kept    electrical, slack and clocks pass, own clock
                                      check passes (0.428 to 0.547 ns)
r32   +0.652    +0.099    1,846       not run
r33   +0.635    +0.084    1,719       electrical, slack and clocks pass, own clock
                                      check passes (0.446 to 0.555 ns)
r34   +0.743    +0.084    2,322       scan_en insertion 6.57 ns at most, slow
r35   +0.635    +0.084    1,719       whole run s12: gate-level MBIST run, power and
                                      drop fail on a bench rule (R-33); own chain
                                      check fails, chain 3 ending on the adopted
                                      configuration (R-34)
r36   +0.822    +0.094    1,076       partial run: clock slew fails, 194.76 ps at a
                                      register 230 um from its leaf
r37   +0.821    +0.094    not kept    partial runs (s12d): every group passes, setup
                                      +0.914, hold +0.092; own macro access check
                                      fails on its own plan (R-36); speed study fails
                                      on an unloaded leaf buffer
r38   +0.821    +0.094    1,094       whole run s15
====  ========  ========  ==========  =================================================

4 Test Clock Roots
==================

In the shift and capture modes the three clocks are one, so a register of
ring_clk or tck that launches into a register of clk needs the trees to
agree. Release 1.0's ring_clk tree reached its registers 0.94 ns before the
capturing clk registers at the slow corner, and 129 chain ends with 258
cells padded the adopted configuration and its neighbours. r27 and r28 balanced
the roots to the mean of clk at the slow corner. The shift-mode session
still padded 97 of those paths at 0.1 ns (r30), none at 0.05 ns (r31), and
126 again in r32, where the ring_clk registers came 0.07 ns before the
adopted configuration at the fast corner. r33 takes both corners and the
registers that are captured, and the flow printed::

    Test clocks: ring_clk register mean 1.189 and 0.546 ns, 8 buffers at the root give 2.006 and 0.897 ns against 1.805 and 0.903 ns
    Test clocks: tck register mean 0.812 and 0.384 ns, 13 buffers at the root give 2.155 and 0.955 ns against 1.842 and 0.947 ns

No hold chain of r33 ends on the adopted configuration.

5 Sensitivity
=============

The count of hold cells moves by hundreds between runs that differ little.
r32 moved one spare set by 9 um, and the tree builder then made a clk tree
of different latency, with 1,846 hold cells against r31's. r34 kept the
scan_en leaves at sg13g2_buf_4, which changed the insertion delay by
0.16 ns only, since the long trunk wires set it, while the clk tree came
out 0.7 ns later and the hold cells rose to 2,322. r34 was therefore not
kept. The tree builder made 1,441 buffers for clk in r33 against 860 in
release 1.0, with a latency of 1.68 to 1.77 ns on placement against 2.13
to 2.24 ns. r36 changed only the last flop of one scan chain, and its hold
cells fell to 1,076.

The ECO round of r37 moved 35 register clock pins that repair had left
more than 120 um from their leaf. Each took the nearest leaf with room,
whatever its latency, so one read register of pair 5 is now clocked 0.67 ns
before the mean of clk, and sign-off's clock skew reads 0.83 ns against
0.28 ns in release 1.0. Setup and hold stay met. A choice of leaf by
latency as well as distance was not tried.

6 Not Checked
=============

Global routing of r38 ended with an overflow of 260 tracks on 260 gcell
edges, against 1 in release 1.0, after 30 extra iterations. The detailed
router finished with no violation and sign-off's DRC passes, so the layout
was kept, but the cause was not looked for. The clock tree of 1,441
buffers, the scan enable tree and the spare sets by the lanes add cells
to the pair channels, and any of them may be it.

The partial sign-off runs did not check DRC, LVS, drop or function. The
whole sign-off of r33 (s11) was stopped before DRC once its parasitics
check had found the 19 chain nets without parasitics: each took the name
of the buffer that drives it. r35 names them apart, and every figure of the
flow equals r33's. The hold cell counts of r25, r29 and
r31 were not taken before the next run replaced the layout.
