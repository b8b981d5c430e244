.. ==============================================================================
.. r03.rst                      First placement of the RTL
.. ==============================================================================

===============================
r03: First Placement of the RTL
===============================

1 Run
=====

The RTL at LANES = 8 was synthesized and placed through detailed placement
with scan flops and the RTL's 37 clock gates in. A flat build gave 16,792
cells. The build that keeps the units as groups, optimised across their
borders, gives 17,298 cells (17,282 standard cells and 16 macros) and 5,089
registers, and names every cell by its unit.

2 Cells by Unit
===============

The count of the kept-unit build by unit, before scan and placement, is
given in the following table.

=================  =========  =======  ======  ===========
Unit               Instances  Cells    Flops   Area (um2)
=================  =========  =======  ======  ===========
tfm_pair           8          4,185    2,256   128,415.7
tfm_tof            1          3,876    460     55,644.1
tfm_lane           8          3,425    656     59,604.1
tfm_sequencer      1          1,514    205     22,941.4
tfm_accumulator    1          1,003    97      13,444.9
tfm_ring_node      1          770      321     19,971.5
tfm_sum_tree       1          725      278     18,032.9
tfm_legs           1          433      352     18,296.4
tfm_divider        1          264      39      3,986.8
tfm_config_core    1          250      145     7,934.0
tfm_write_path     1          208      155     8,070.1
top-level glue     1          180      0       1,366.2
tfm_mbist          1          176      42      3,238.2
tfm_tap_data       1          144      34      2,617.6
tfm_pixel_out      1          60       27      1,611.2
tfm_tap            1          60       13      1,026.7
tfm_reset_sync     3          9        9       440.9
Total                         17,282   5,089   366,643.0
=================  =========  =======  ======  ===========

The block is about 17,300 cells at synthesis, not the 31,000 of the plan, and
5,076 flops take the scan swap (13 stay plain in the TAP).

3 Timing
========

Setup met at the slow corner with 0.412 ns to spare on clk. The worst paths
were the generator's scaling product and the macro reads::

    Startpoint: u_tof.root[1]$_DFF_PP0_          Endpoint: u_tof.scaled[15]$_DFF_PP0_        0.412
    Startpoint: g_pair[0].u_pair.u_even.u_macro  Endpoint: g_pair[0].u_pair.read_even[30]     0.458

4 Channel Demand
================

The floorplan check failed on column-channel demand. 746 signal nets cross
the odd macro strip of row A, against 85 tracks in each 34 um channel::

    FAIL  channels  busiest strip 1096-1288 um, opening 1665-1699 um: 229 crossing nets on 85 tracks

Most of them carry read data. tfm_lane sits at the top level and takes all
128 read bits of its pair, and the placer puts the lanes in the middle band,
so each pair's read data leaves its channel through the column channels. With
the byte select inside the channel, only about 15 bits a lane would cross.
This is open, and it is the main routing risk of the block.
