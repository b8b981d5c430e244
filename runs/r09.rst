.. ==============================================================================
.. r09.rst                      Power grid and scan chains
.. ==============================================================================

===============================
r09: Power Grid and Scan Chains
===============================

1 Run
=====

The grid was rebuilt without the Metal4 straps, and the scan chains were
stitched after the first global placement. The run placed the netlist of the
RTL with the byte select in the pair channel (17,168 cells, 5,089
registers), before the floorplan changes of r11.

2 Grid
======

The Metal1 rails now meet TopMetal1 directly. The grid holds, per rail, the
five north trunks (two 19 um straps 2 um apart), two 6 um TopMetal1 straps
in each of the eleven spaces between trunks and at the ends, and Metal5
straps of 2.4 um every twelve rows across the core. The macro grids are as
before.

The strap pitch follows from the drop budget of 19.2 mV. A trunk drops about
13 mV over the full height at the peak, and the Metal5 straps carry the
current sideways from the trunks for up to 335 um, about 2.9 mV at the plan's
27 mA/mm2. That leaves some 3.3 mV for the rails and their stacks. A rail of
0.44 um (0.307 ohm/um) fed every P um, with a local load of 0.18 uA/um (the
logic at 70% of the rows), drops i P (R_stack + r P / 8). The trunk spacing
alone (P = 670 um) gives 3.4 mV. Two straps per space give conductors of a
rail every 223 um and 0.8 mV, with 10.5 ohm stacks, which leaves margin for
denser logic. The stacks are held to twelve cuts across, so that they block
no more than 6 um of the Metal2 and Metal4 tracks under each strap.

Three faults of pdngen decided the script, and the third was in the grid of
r01 to r08 as well:

- A Metal5 strap within 0.2 um of the Metal5 pads of a rail's stacks left
  that rail without a via along the whole core (PDN-0178 on Metal1, then
  PDN-0179). The straps now stand centred between two rails, 2.4 um wide.
- ``-offset`` places a strap's centre line, not its edge.
- A second ``add_pdn_stripe`` call dropped, without a message, each strap
  that stood 3 um or less from a strap of the same net. Every trunk of the
  earlier grid was therefore a single 19 um strap. Both straps of a trunk
  now come from one call (``-nets {VDD VDD} -spacing 2``), as this check of
  the TopMetal1 shapes shows::

      before  VDD: 137.95-156.95 807.77-826.77 1477.59-1496.59 ...
      after   VDD: 147.45-166.45 168.45-187.45 817.27-836.27 838.27-857.27 ...

Row pieces under 100 um are now dropped, among them those of the central
channel between the abutted columns, which no strap crossed and which
pdngen left floating.

3 Scan Chains
=============

``flow/scan_chains.tcl`` runs after the first global placement. It orders
the 5,076 scan flops by domain (ring_clk, clk, tck) and, within a domain,
along a Hilbert curve over each square half of the die, and cuts sixteen
chains of 317 and 318 flops. The order puts the domain changes where the
flow's constraints already bound the crossing (ring_clk to clk, clk to tck),
so two lockup latches (sg13g2_dllrq_1, RESET_B tied high) suffice. A chain
that would end on a synchronizer's first stage or a reset synchronizer stage
ends on the nearest other flop of its domain instead. The list goes to
``build/tfm/scan/chains.txt``.

The links of the chains are 27 um long on average and 139 mm in all. Their
longest are those from the scan ports at the south edge.

4 Result
========

The placement's figures are given in the following table.

=======================  ============
Figure                   r09
=======================  ============
Worst setup slack        -1.095 ns
clk setup slack          -0.191 ns
Setup TNS                -36.835 ns
Lockup latches           2
scan_en fanout           8 at most
=======================  ============

The worst path ran from the TAP's SCAN select (u_tap.select_scan) into the
reset bypass of every core register, timed against clk. The select changes
only before a scan load, as test_mode does, so the flow's constraints now
bound it by the same 20 ns. The IR drop was not measured here (record r13).
