.. ==============================================================================
.. integration.rst              Notes for chip integration
.. ==============================================================================

=============================
Tundra-TFM Integration Notes
=============================

1 Block
=======

Tundra-TFM is a flat hard block with its signal pins on Metal2 to Metal4 at
the die edges and its supply on TopMetal1 taps along the north edge. It uses
Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid, so the
chip can route over it on TopMetal2 only. The hand-off views are the GDS, the
LEF abstract, Liberty views at the slow and fast corners, the netlist, the
SPEF of each corner and the constraints of the four modes, all built by
``make handoff``.

2 Clocks and Resets
===================

The block needs three clocks, which may be mutually asynchronous. Their
periods and the minimum reset lengths are given in the following table.

==========  ==========  ======================  =================================
Clock       Period      Reset                   Minimum reset length
==========  ==========  ======================  =================================
clk         8.696 ns    rst_n                   12 clk cycles, ring_clk running
ring_clk    25 ns       ring_rst_n              4 ring_clk cycles
tck         50 ns       trst_n                  2 tck cycles, tms high at release
==========  ==========  ======================  =================================

Every clock must run while its reset is asserted, because the resets are
asserted and released synchronously. At power-up, ``rst_n`` and
``ring_rst_n`` must overlap for at least 4 ring_clk cycles so that the held
configuration loads its defaults. The resets may then be released in any
order.

3 Streams
=========

The acquisition block drives ``s_valid``, ``s_first`` and ``s_data`` from
registers clocked by ``clk`` and must mark beat 0 of every capture with
``s_first``. After a core reset or a memory test the block discards beats
until ``s_first`` arrives, so a sender that was cut off in mid-capture only
has to restart its capture from beat 0.

The scan converter receives ``p_valid``, ``p_first`` and ``p_data`` without
back-pressure. ``p_first`` marks pixel 0 of a frame and restarts the
converter's pixel count, so a frame abandoned by a reset or a memory test
never displaces the next one. A frame of ``(NX + 1) (NZ + 1)`` pixels lasts
32 cycles per pixel.

4 Configuration
===============

Software writes the geometry registers over the ring, then writes COMMIT,
then reads STATUS until the generation count has advanced. A commit while
STATUS bit 14 (pending) is high is refused and sets bit 15, so software
should wait for bit 14 to clear before committing again. A configuration
committed during imaging takes effect with the next frame.

5 Test
======

The memory test runs from the TAP: load MBIST_RUN, run at least 5,130 cycles
of ``clk``, then load MBIST_STATUS and shift out its 22 bits. The test
overwrites the sample store and abandons any frame.

Scan needs ``test_mode`` high and the SCAN instruction loaded, with ``tms``
held low so that the TAP rests in Run-Test/Idle while ``tck`` runs as a scan
clock. The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` at
25 MHz, with all three clocks in phase. The TAP controller, its instruction
register and the ``tdo`` register are not on any chain. Each ``scan_out``
pin is gated by ``test_mode``, so it stays low while ``test_mode`` is low.

6 Power
=======

Each rail has five TopMetal1 taps on the north edge, and the chip's grid
must feed all ten. The block holds its own static drop, from the taps to
the cells, to 1.6% of the supply at its peak draw, which is 2% at 1.25
times the peak. The chip's drop up to the taps adds to that figure and must
be budgeted at the chip level.

7 Spare Cells
=============

The block holds 170 spare cells for metal-only changes after release, in 20
sets spread along both pair channels and over the middle band. Every spare
is named ``spare_<set>_<kind>_<slot>`` and has its inputs tied low by its own
``sg13g2_tielo`` cells, and the gates are dont_touch. The spare flops are
``sg13g2_dfrbp_1`` with ``RESET_B`` tied high and ``CLK`` on the core clock
tree, so a change that uses one needs no new clock wire. No spare is on a
scan chain. The kinds of each set are given in the following table.

==================  ==================  ====================================
Kind                Cell                Count
==================  ==================  ====================================
NAND2               sg13g2_nand2_2      2 a set, 40
NOR2                sg13g2_nor2_2       2 a set, 40
Inverter            sg13g2_inv_2        1 a set, 20
Inverter            sg13g2_inv_4        1 a set, 20
Multiplexer         sg13g2_mux2_2       1 a set, 20
Buffer              sg13g2_buf_4        1 a set, 20
Reset flop          sg13g2_dfrbp_1      every other set, 10
==================  ==================  ====================================

Each column of macros has one set in each pair channel and three in the
middle band, 30 um west of the column's centre, so the openings between the
columns stay clear. The regions are those of the specification, section 9.2,
and are given in the following table.

==================  ======  ============================================
Region              Sets    Height
==================  ======  ============================================
Channel A           4       middle of the channel
Channel B           4       middle of the channel
Middle band         12      a quarter, a half and three quarters of it
==================  ======  ============================================
