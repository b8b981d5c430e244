.. ==============================================================================
.. r01.rst                      Stand-in netlist, first placements
.. ==============================================================================

=============================
r01 and r02: Stand-in Netlist
=============================

1 Run
=====

Before the RTL existed, the flow was brought up on a stand-in netlist with the
block's ports, the sixteen macros under the final instance names and about
16,800 cells of pair, generator, tree, ring and TAP logic. It was synthesized
and placed exactly as the block is, at full size.

2 Findings
==========

The power grid stopped at the first attempt. pdngen cannot join the Metal1
rails to Metal5 straps that run the same way, and it reported every row as an
unconnected channel on Metal1, the first from (11.52, 11.12) to
(3254.40, 19.12) um for VSS, and stopped because it could not repair them.

Thin Metal4 straps (1.6 um, 100.8 um apart) between the macros now carry the
rails to the Metal5 straps, and pdngen inserts the grid cleanly.

The first placement missed by 1.445 ns on a recovery path from test_mode,
through the reset bypass, to every core register, and by 0.425 ns from
scan_en to the SCE pins, both timed against clk at half its period::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: g_pair[7].u_pair.odd_q[41]$_DFF_PP0_ (recovery check against rising-edge clock clk)
    -1.445   slack (VIOLATED)

Both pins are constant in every sign-off mode and change only between scan
loads, so the flow's constraints now bound them by half the 40 ns scan
period instead.

Utilization came out at 54.51% against 53%, because the derivation counted
the synthesized cells and the scan swap but not the ties and repair buffers
of placement (21% of the cells here). The derivation now adds that share
(``TFM_PLACE_GROWTH``).

3 Result
========

The figures before and after the changes are given in the following table.

=====================  ==========  ====================
Figure                 r01         r02
=====================  ==========  ====================
Worst setup slack      -1.445 ns   +0.058 ns
clk setup slack        -0.552 ns   +0.058 ns
Utilization            54.51%      52.99%
Macro columns          paired      four, 30 um channels
=====================  ==========  ====================

The floorplan check failed on column-channel demand in both runs. The
stand-in's placement, not the design, decided that figure, so it was not
pursued here.
