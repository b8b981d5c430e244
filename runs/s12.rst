.. ==============================================================================
.. s12.rst                      Sign-off runs of the release 2.0 layouts
.. ==============================================================================

==========================================
s12: Sign-off Runs of Release 2.0 Layouts
==========================================

1 Runs
======

The layouts of release 2.0 were signed off in the main build folder at
eight threads, with ``--record``, in the runs of the following table.

=====  ======  ===========================================  ===================================
Run    Layout  Groups                                       Result
=====  ======  ===========================================  ===================================
s11    r33     whole, stopped before DRC                    parasitics fail on 19 nets
s12    r35     whole                                        gatesim, power and drop fail
s12b   r35     gatesim, power, drop                         pass, power recorded
s12c   r36     every group but DRC, LVS, mutants, coverage  clocks fail (slew 194.76 ps)
s12d   r37     every group but DRC, LVS, mutants, coverage  pass, figures recorded
=====  ======  ===========================================  ===================================

2 Faults Found
==============

s11 found 19 loaded nets without parasitics on r33::

    fail slow_1p08V_125C: 19 of 27532 loaded nets have no or partial parasitics (unrouted or open?): ring_clk_root_delay_0, ...

Each net of the root chains and of a branch's delay buffer bore the name of
the buffer that drives it, and the run was stopped. r35 names them apart.

s12 on r35 failed three groups on one cause::

    fail final/test=mbist: ... BENCH FAIL scan_out changed to 0001 between clock edges

The MBIST run streams a case through a core reset in test mode, and on the
netlist ``scan_out`` then carries the chain ends, which the RTL ties low.
The bench's rule on ``scan_out`` now rests while ``test_mode`` is high, and
s12b passed the gate-level runs, power and drop on the same layout. The own
checks that followed found chain 3 ending on the adopted configuration,
which r36 mends. s12c then found one register clock pin 230 um from its
leaf with 194.76 ps of slew at the typical corner, which r37 mends.

3 Figures
=========

s12d passed every group that it ran on r37 and wrote the figures of
``runs/signoff.csv``: setup +0.914 ns (func and mbist, slow), hold +0.092 ns
(fast), capture +10.185 ns, power 171.5 mW on the all-write window and a
drop of 9.63 mV (0.802%). r38 differs from r37 by one leaf buffer without
load, and run s15 signs it off whole from a clean clone.

4 Not Checked
=============

DRC, LVS, mutants and coverage ran on r35 (s12), where they passed, and not
on r37. The whole run of r38 is s15.
