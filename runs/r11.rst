.. ==============================================================================
.. r11.rst                      Routing through the macro strips
.. ==============================================================================

======================================
r11 and r12: Wiring Through the Strips
======================================

1 Runs
======

The north-south wiring between the middle band and the pair channels can
cross a macro strip only on Metal2 and Metal4, in the openings between
columns. Runs r11 and r12 brought the crossing demand down to what the
netlist needs and gave it the tracks. Each change was judged at global
route, most of them over two to four placement seeds, because single seeds
moved the overflow by up to a factor of twenty.

2 Pair Logic in Its Channel (r11)
=================================

Each row of pairs got its channel as a placement region, with the cells of
its four pairs as members, for the global placement only
(``flow/channels.tcl``). The placer treats a region as a fence for everything
outside it, so that repair's buffers on the A_DOUT nets landed in the middle
band, and the regions are removed again before repair
(``flow/global_place.tcl``). With timing-driven global placement, its own
buffers were fenced out too (512 crossing nets), so the placement is now
driven by wire length and routability alone, and timing is repaired after
the tree.

3 Openings and Channels (r12)
=============================

The overflow left was at the mouths of the openings and in the channels
beside them. The changes that cleared it are given in the following table,
with the total overflow at the end of global routing.

==========================================================  ================
Change                                                      Overflow
==========================================================  ================
r11: regions, placement without timing                      11,544
reductions 0.15, 0.15, 0.1, 0.1 in place of 0.65 to 0.15    804
abutted pairs with 20 um margins (134.6 um central)         749
four columns, 49.33 um openings, 20 um margins              30 and 520
ring ports over the outer openings                          53 and 747
lanes in their channels' regions, channels 120 um           4 to 9
reduction 0.1 on every layer                                3 and 6
macro west and pin edges on the 7.2 um gcell grid           3 and 7
trunks and straps clear of the openings                     0 and 0
no non-default rule on the clock tree                       0 (four seeds)
==========================================================  ================

The abutted pairs had left two openings of 6.7 um, which the router filled
first, and side margins of 50 um that stayed half empty. Four columns with
20 um margins spread the crossings over three openings of 49.33 um. The plan
places the lanes in the channels, and there the pair-to-lane wiring (about
150 nets per channel) no longer crosses a strip. A gcell that a macro corner
cuts kept 4 to 6 of its tracks, and the wires to the first pins of an edge
overflowed there until the macros' west and pin edges were put on the grid.
A trunk over an opening placed its stacks to the channel rails in the
opening's mouth. The last tracks went to the doubled spacing of the clock
tree's upper levels.

Two changes were tried and undone: channels of 110 um (447 overflow on the
seed that gave 30) and a soft density limit of 33% at the mouths, which made
it worse (73 and 114) and clashed with the fixed read registers.

4 Result
========

The figures before and after are given in the following table, at global
route.

=======================  ==========  ==========
Figure                   r11         r12
=======================  ==========  ==========
Overflow                 11,544      0
Crossing nets, row A     377         not kept
Slow setup WNS (ns)      +0.421      +0.884
Fast hold WNS (ns)       -0.149      +0.065
=======================  ==========  ==========

The trunks and straps clear of the openings also held at 0 with the
reductions of 0.15 on one seed of two (495 on the other), so the 0.1 stays.
The first layout after the shift-mode hold repair (record r13) overflowed by
1 track with the tree's non-default rule, and the rule went. The floorplan
check passes on channel demand for r15, with 160 crossing nets on 190 tracks
in the busiest opening. The ring ports stand a quarter of the way in
from each end of the north edge, over the outer openings, while clk and
rst_n keep the middle.
