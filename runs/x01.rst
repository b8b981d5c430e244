.. ==============================================================================
.. x01.rst                      Speed study of the routed layout
.. ==============================================================================

======================================
x01: Speed Study of the Routed Layout
======================================

1 Study
=======

The core clock ``clk`` runs at 8.696 ns (115 MHz). This study asks how far
the period of the routed layout of run r38, the layout of release 2.0,
could shrink at the slow corner (1.08 V, 125 C), and which paths stop it.
It is a study on the routed database and not sign-off. No layout was made
and neither the design nor the constraints were changed, and none of its
figures stands for a sign-off result.

The study read ``6_final.odb`` of the ECO variant
(``build/flow/results/ihp-sg13g2/tfm/eco``) and the slow Liberty of the
cells and of the SRAM macro. It takes sign-off's slow-corner SPEF where the
sign-off run exported the layout's own DEF, and otherwise extracts the DEF
with sign-off's rules and cut resistances, as it did here. Every driver has
parasitics except the outputs of spare cells, which drive no net. At
8.696 ns the study's worst setup slack is +0.913 ns. Sign-off gave
+0.914 ns on r37, whose timing the flow found equal to r38's.

2 Constraints at a Period
=========================

Each mode's SDC is read as it stands, with ``::clock_tree_built`` set and
the clocks propagated as built. Only the line that sets ``clk_period`` in
the clock file is replaced by the period P under study, so every value that
the constraints derive from it follows. The values that follow and those
that stay are given in the following table, in ns.

=============================  ==========================  ========  ========
Value                          Rule                        8.696     7.906
=============================  ==========================  ========  ========
Setup uncertainty of clk       3% of P, up to the ps       0.261     0.238
Scan port budgets              50% of P                    4.348     3.953
Crossing and rst_n bounds      P                           8.696     7.906
West inputs (``s_*``)          absolute, stays             3.5       3.5
``s_ready`` and ``p_*``        absolute, stays             4.3       4.3
Ring ports                     45% of ring_clk, stays      11.25     11.25
TAP ports                      50% of tck, stays           25.0      25.0
Hold uncertainty               stays                       0.05      0.05
Derates, early and late        stays                       5%        5%
=============================  ==========================  ========  ========

The port budgets count from the mean clock arrival at the port registers,
as sign-off counts them.

3 Shortest Period
=================

The worst setup slack of the paths captured by ``clk`` was timed on a grid
from 6.5 to 9.5 ns in steps of 0.25 ns, and the period was then bisected on
a 10 ps grid between the two grid points that bracket zero. The shortest
period that meets is the same in both modes, 7.76 ns (128.9 MHz), with zero
slack at 7.755 ns. func and mbist give the same slack at every period,
because the two mode files hold the same commands.

The slack of func at each period timed is given in the following table, in
ns. Recovery is the reset release into ``clk``, and bounds the worst of the
``set_max_delay`` paths. The worst setup endpoint is
``u_tof.g_step[1].g_next.remainder_in[1]`` at every period.

==========  ========  ========  =========  ========
Period      Kind      Setup     Recovery   Bounds
==========  ========  ========  =========  ========
6.500       grid      -1.217    +0.750     +0.299
7.000       grid      -0.732    +1.235     +0.549
7.500       grid      -0.247    +1.720     +0.799
7.750       grid      -0.005    +1.962     +0.924
7.760       search    +0.005    +1.972     +0.929
7.906       target    +0.146    +2.113     +1.002
8.000       grid      +0.238    +2.205     +1.049
8.250       grid      +0.480    +2.447     +1.174
8.500       grid      +0.723    +2.690     +1.299
8.696       nominal   +0.913    +2.880     +1.397
9.000       grid      +1.208    +3.175     +1.549
9.500       grid      +1.693    +3.660     +1.799
==========  ========  ========  =========  ========

Setup slack falls by 0.97 ns for each ns that the period shrinks, since 3%
of the period goes to uncertainty. Recovery and the bounds stay positive
down to 6.5 ns, so neither limits before setup does.

4 Path Families
===============

Endpoints of ``clk`` were grouped by register bus, with bit indices and the
synthesis suffix taken off. The three worst families at 8.696 ns are given
in the following table. Depth counts the logic gates of the worst path, and
wire share adds the repeaters and the gates that drive nets of 200 um or
more to the net delay. Skew is the capture minus the launch clock latency.
Slacks are in ns, at the nominal period and at 10% more speed (7.906 ns).

============================================  ====  ======  ======  =====  =====  ======  ===========
Family                                        Ends  8.696   7.906   Depth  Wire   Skew    Limit
============================================  ====  ======  ======  =====  =====  ======  ===========
``u_tof.g_step[*].g_next.remainder_in[*]``    140   +0.913  +0.146  37     6%     -0.186  logic depth
``u_tof.scaled[*]``                           32    +0.928  +0.161  34     2%     -0.228  logic depth
``u_accumulator.magnitude[*]``                32    +0.989  +0.222  33     6%     -0.170  logic depth
============================================  ====  ======  ======  =====  =====  ======  ===========

All three are bound by logic depth, with almost no wire, and each meets
7.906 ns, so 10% more speed needs no change in any of them. The square
root's restoring steps (``u_tof``, 37 gates from ``root_in`` of step 3 to
``remainder_in`` of step 1, 6.25 ns of gates) limit first, at 7.755 ns. A
register after every step would halve their depth, for six cycles more of
latency in ``u_tof``. The scaling product (``root`` times ``k``, 34 gates,
6.42 ns) would need its multiply split over two cycles, for one cycle of
latency. The accumulator's magnitude (33 gates from the coherence count,
6.08 ns) would need the magnitude and its scaling in separate stages. Each
of these gives well over 1 ns, so the next limit would be the MBIST
comparators (``g_pair[*].u_pair.mismatch``, +1.067 ns, 76% wire), whose
compare data crosses the macro rows from the middle band, and then the
macro reads (``read_even``, +1.155 ns with 6.79 ns of macro access time).

In the layout of r35, before the ECO round of r37 moved the stray clock
pins and repaired setup again, the comparators limited at 8.026 ns with
+0.650 ns, and 10% more speed missed by 0.117 ns on them. The comparators'
paths are the ones that routing and repair move most, since 76 to 95% of
their delay lies in the buffers that carry the compare data over up to
3.3 mm.

5 Run
=====

The study is ``scripts/speed_study.py`` with ``scripts/speed_study.tcl``,
run by ``make speed-study`` (``flow/study.mk``), which ``make signoff`` also
runs. On r38 it took 34 seconds at four threads, of which the extraction
took 11. Lines of the report::

    func: shortest clk period 7.76 ns (128.9 MHz); 7.75 ns misses; zero slack at 7.755 ns
       1  u_tof.g_step[*].g_next.remainder_in[*]         140  +0.913    +0.146     0    37    0%    6%       -  -0.186  logic depth

The study fails on a missing input, a SPEF that leaves a non-spare driver
without parasitics, a grid that does not bracket zero slack, a report line
that it cannot read, and a path report whose stages, slack or uncertainty
disagree with the search. ``make speed-study-bad`` gives it a SPEF that is
not there and then a grid from 9.0 to 9.5 ns, and passes only when both runs
fail with their messages. On r37 the study failed, as it must, on a leaf
clock buffer that drove an unloaded net, which r38 removes.

6 Not Checked
=============

Hold was not studied, nor the fast and typical corners, and ``ring_clk`` and
``tck`` kept their periods. No change of section 4 was tried, so what they
would gain is an estimate from the same path reports. The limit of each
family is the largest share of its worst path by the study's own rule, not
a judgement of every path in it.
