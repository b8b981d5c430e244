.. ==============================================================================
.. r04.rst                      Fence regions for channels and middle band
.. ==============================================================================

==========================
r04: Regions for the Units
==========================

1 Run
=====

To keep each pair's registers and lane in its channel and the ring node in
the middle band, as the floorplan plans, the units were given placement
regions after macro placement: one per pair channel and one for the middle
band.

2 Findings
==========

Regions of the channel's width only (one per pair) stopped global placement,
since their rows run on past them: the placer found no free row area in
region pair0 for its instances.

Regions of whole rows placed, but acted as fences. The cells outside every
region, among them all buffers that placement and repair add, were pushed
into the north and south bands, so wires crossed the macro strips far more
than before. With units named in the netlist the result is given in the
following table.

=======================  =========  ==========
Figure                   r03        r04
=======================  =========  ==========
clk setup slack          +0.412     -1.357 ns
Worst setup slack        +0.412     -3.916 ns
Busiest opening          229 nets   1,102 nets
Cell area                507,568    542,159 um2
=======================  =========  ==========

Regions were dropped. The netlist keeps the unit names, which the unit count
and the reports use.
