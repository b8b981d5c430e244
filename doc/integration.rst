.. ==============================================================================
.. integration.rst              Notes for chip integration
.. ==============================================================================

=============================
Tundra-TFM Integration Notes
=============================

1 Block
=======

Tundra-TFM is a flat hard block of 3,349.08 by 1,674.54 um with its signal
pins on Metal2 and Metal3 at the die edges and its supply on TopMetal1 taps
along the north edge. It uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its grid, so the chip can route over it on TopMetal2 only.
``make handoff`` builds the views of section 11 from the final layout, and
``make handoff-results`` adds the drop results and the netlist simulation
logs. The figures in these notes come from layout r22 and its whole sign-off
run s07 unless a figure names another run. The release run s08 rebuilt the
same layout from a clean clone and gave the same figures.

2 Pins
======

The pins are 0.20 um wide and 0.72 um deep. Their spans along each edge are
given in the following table, as pin centres in um from the south-west
corner of the die (x on the north and south edges, y on the west and east
edges). The bits of a bus are not in index order within its span, so the
chip's router must take each bit's place from the LEF.

=====  ======================  ======  =====  ====  =====================
Edge   Port                    Layer   Dir    Bits  Span (um)
=====  ======================  ======  =====  ====  =====================
West   ``s_data``              Metal3  in     128   748.02 to 924.42
West   ``s_valid``             Metal3  in     1     925.26
West   ``s_ready``             Metal3  out    1     926.10
West   ``s_first``             Metal3  in     1     926.94
North  ``ring_in_data``        Metal2  in     32    824.16 to 853.92
North  ``ring_in_valid``       Metal2  in     1     854.88
North  ``ring_rst_n``          Metal2  in     1     855.84
North  ``ring_clk``            Metal2  in     1     856.80
North  ``rst_n``               Metal2  in     1     1,670.88
North  ``clk``                 Metal2  in     1     1,677.60
North  ``ring_out_data``       Metal2  out    32    2,492.64 to 2,522.40
North  ``ring_out_valid``      Metal2  out    1     2,523.36
East   ``p_data``              Metal3  out    24    807.66 to 826.98
East   ``p_valid``             Metal3  out    1     857.22
East   ``p_first``             Metal3  out    1     866.46
South  ``scan_in``             Metal2  in     16    1,554.72 to 1,769.76
South  ``scan_out``            Metal2  out    16    1,665.12 to 1,685.28
South  ``scan_en``             Metal2  in     1     1,686.24
South  ``trst_n``              Metal2  in     1     1,779.36
South  ``tms``                 Metal2  in     1     1,782.24
South  ``tdi``                 Metal2  in     1     1,788.00
South  ``tck``                 Metal2  in     1     1,788.96
South  ``test_mode``           Metal2  in     1     1,792.80
South  ``tdo``                 Metal2  out    1     1,793.76
=====  ======================  ======  =====  ====  =====================

3 Clocks and Resets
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

Each clock's insertion delay from its pin to the register clock pins, and
the skew between those registers, are given in the following table, in ns,
from the own clock check on r22 (``make check-clocks``).

==========  =====  ========================  ========================
Clock       Sinks  Slow: min, mean, max      Fast: min, mean, max
                   (skew)                    (skew)
==========  =====  ========================  ========================
clk         4,725  2.032, 2.186, 2.315       0.873, 0.937, 0.980
                   (0.283)                   (0.107)
ring_clk    324    1.327, 1.386, 1.411       0.573, 0.590, 0.599
                   (0.084)                   (0.026)
tck         50     0.849, 0.853, 0.925       0.359, 0.362, 0.390
                   (0.076)                   (0.030)
==========  =====  ========================  ========================

The 32 macro clock pins are clocked ahead of the register mean by design,
0.457 to 0.573 ns at the slow corner and 0.199 to 0.232 ns at the fast
corner, so that the read data has the time that the macro's clock-to-output
takes. The Liberty views hold these latencies, and the port budgets count
from a register near each clock's mean arrival.

4 Streams and Configuration
===========================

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

Software writes the geometry registers over the ring, then writes COMMIT,
then reads STATUS until the generation count has advanced. A commit while
STATUS bit 14 (pending) is high is refused and sets bit 15, so software
should wait for bit 14 to clear before committing again. A configuration
committed during imaging takes effect with the next frame.

5 Timing at the Boundary
========================

The port budgets of the specification are held inside the block: 3.5 ns of
input delay on the west edge, 4.3 ns of output delay on the east edge, 45%
of the ring period on the ring ports and 50% of the test period on the test
ports, all counted from each clock's mean register arrival. The chip must
carry the exceptions of the following table, which the hand-off SDC of each
mode holds with its reason.

==============================  ================  ==========================================
Exception                       Value             Reason
==============================  ================  ==========================================
clk to and from ring_clk        8.696 ns max      Synchronized handshake and Gray counts,
                                delay, no hold    held set still while it is adopted
clk to and from tck             8.696 ns max      Synchronized MBIST start and qualified
                                delay, no hold    MBIST result
Crossings in capture            40 ns max delay,  As above, at the scan period
                                no hold
``tdo`` output                  50% of tck from   IEEE 1149.1 launches ``tdo`` on the
                                the falling edge  falling edge
``rst_n``                       8.696 ns max      Asserted asynchronously, released
                                delay, no hold    through a two-stage synchronizer
``ring_rst_n``                  25 ns max delay,  As ``rst_n``, in the ring domain
                                no hold
``trst_n``                      50 ns max delay,  Clears the TAP directly, released with
                                no hold           tms high
Resets in shift and capture     40 ns max delay,  The test-mode bypass drives every reset
                                no hold           pin at the scan period
==============================  ================  ==========================================

The maximum delays ignore clock latency. ``scan_en`` and ``test_mode`` are
held by case analysis in every mode but capture, where ``scan_en`` is timed
against the test budget from each of the three clocks.

The Liberty views are functional, with ``test_mode`` and ``scan_en`` held at
0, so the chip times the shift, capture and MBIST modes flat, on the
block's netlist with the corner's SPEF and the mode's SDC.

6 Supply and Drop
=================

Each rail has five TopMetal1 taps on the north edge, at y = 1,664.54 to
1,674.54 um, and the chip's grid must feed all ten. Each tap is two 19 um
straps with a 2 um slit, 40 um wide in all. Their places are given in the
following table.

=====  ======  ======================  =====  ======  ======================
Rail   Tap     x span (um)             Rail   Tap     x span (um)
=====  ======  ======================  =====  ======  ======================
VDD    1       147.45 to 187.45        VSS    1       482.36 to 522.36
VDD    2       771.28 to 811.28        VSS    2       1,152.18 to 1,192.18
VDD    3       1,487.09 to 1,527.09    VSS    3       1,821.99 to 1,861.99
VDD    4       2,156.90 to 2,196.90    VSS    4       2,536.40 to 2,576.40
VDD    5       2,826.72 to 2,866.72    VSS    5       3,161.63 to 3,201.63
=====  ======  ======================  =====  ======  ======================

The peak current of each rail and its share per tap are given in the
following table, at each workload's peak, from the own drop check on r22.
The memory test's peak is sign-off's power (run s07), which is above the
check's own 163.6 mW. The figures rest on the kit's typical macro energies,
so they are estimates.

=========  ====  ==========  ============  =====  =====  =====  =====  =====
Workload   Rail  Power (mW)  Current (mA)  Tap 1  Tap 2  Tap 3  Tap 4  Tap 5
=========  ====  ==========  ============  =====  =====  =====  =====  =====
Imaging    VDD   157.2       131.0         14.1%  17.8%  22.7%  22.5%  22.9%
Imaging    VSS   157.2       131.0         22.4%  22.0%  23.1%  18.0%  14.4%
MBIST      VDD   171.4       142.8         14.7%  18.2%  21.9%  21.9%  23.4%
MBIST      VSS   171.4       142.8         23.3%  21.8%  22.0%  18.1%  14.8%
=========  ====  ==========  ============  =====  =====  =====  =====  =====

The most that one tap carries is 33.4 mA (VDD tap 5 in the memory test), or
41.7 mA at 1.25 times the peak.

The block takes a drop budget of 1.6% of the supply at its peak, from the
taps to the cells, which is its limit of 2% at 1.25 times the peak. The
chip's drop up to the taps adds to the block's, so the chip must budget its
own grid to its total allowance less this 1.6%. The measured drops, which
use about half of the block's share, are given in the following table.

====================  ==========  ===============  ===============  ===============
Workload              Run         Power            VDD drop         VSS drop
====================  ==========  ===============  ===============  ===============
Memory test, peak     s07         171.4 mW         9.56 mV, 0.80%   9.49 mV, 0.79%
Memory test, 1.25 x   own, r22    214.2 mW         15.36 mV, 1.28%  15.12 mV, 1.26%
Imaging, 1.25 x       own, r22    196.5 mW         13.97 mV, 1.16%  13.32 mV, 1.11%
====================  ==========  ===============  ===============  ===============

The limits are 1.6% at the peak and 2% (24 mV) at 1.25 times the peak. The
own check feeds each tap at one point a strap and reads about 12.3 mV at
sign-off's 171.4 mW, against sign-off's 9.56 mV from the whole tap shapes,
so its figures are the more pessimistic ones.

Supply current density at 1.25 times each peak is at most 61% of the bar of
70% of the LEF limit, on Via1 of VSS in the memory test, and at most 55% on
any metal layer (Metal1), from the own check on r22.

7 Power by Mode
===============

The power of each mode is given in the following table at the typical
corner. The figures rest on the kit's typical macro energies, so they are
estimates.

=========================  ===========  ==============================================
Mode                       Power (mW)   Source
=========================  ===========  ==============================================
Imaging (func)             157.2        Own drop check, imaging window, r22
Memory test, all-write     171.4        Sign-off power, s07 (own check 163.6)
Scan shift at 25 MHz       18.9         Power analysis of a netlist shift of random
                                        chain data, r19, once; 31.0 as an upper bound
Idle, clocks running       16.4         The same analysis after reset, r19, once
=========================  ===========  ==============================================

In shift the macros' BIST control pins carry scan data while ``A_BIST_EN``
is low, and the macro view books clock energy on them regardless, so the
shift figure is given with those pins at rest and, as an upper bound, as the
view reads them.

8 Test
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

9 Spare Cells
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

10 Hand-off Timing
==================

The hand-off SPEFs come from one extraction of the final layout with the
kit's rules and the technology LEF's via resistance, with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast corner, as sign-off
times them. Each corner's Liberty view is written from its own SPEF. Read
back in a fresh timer session, one corner a session, the delivered netlist,
SPEF and func SDC give the slacks of the following table against those of
sign-off, in ns.

==========  =======  ==============  ==============  ==============
Corner      Check    Hand-off        Sign-off s07    Difference
==========  =======  ==============  ==============  ==============
Slow        Setup    +0.7741         +0.7737         0.4 ps
Slow        Hold     +0.2786         +0.2777         0.9 ps
Fast        Setup    +2.8875         +2.8862         1.3 ps
Fast        Hold     +0.0933         +0.0932         0.1 ps
==========  =======  ==============  ==============  ==============

11 Hand-off Contents
====================

The files of the hand-off and the make target that builds each are given in
the following table. ``results/MANIFEST.txt`` lists each file with the run
folder, time, commit and sha256 that made it.

=====================================  ==========================================  ======================
File                                   Contents                                    Made by
=====================================  ==========================================  ======================
``tfm_top.gds``                        Layout                                      ``make handoff``
``tfm_top.lef``                        Abstract                                    ``make handoff``
``tfm_top.v``                          Netlist of the final layout                 ``make handoff``
``tfm_top_slow.lib``, ``_fast.lib``    Timing views of the slow and fast corners   ``make handoff``
``tfm_top_slow.spef``, ``_fast.spef``  Parasitics of the slow and fast corners     ``make handoff``
``tfm_top_func.sdc`` and the shift,    Constraints of each mode                    ``make handoff``
capture and mbist SDC
``results/signoff_drop.txt``           Sign-off drop per rail and power            ``make handoff-results``
``results/ir_peak.log``                Own drop, current density and tap           ``make check-ir-peak``
                                       currents at both workloads
``results/ir_peak_imaging.log``        Grid solve of the imaging window            ``make check-ir-peak``
``results/ir_peak_mbist.log``          Grid solve of the memory test's all-write   ``make check-ir-peak``
                                       window
``results/drop_map.png``, ``.txt``     Drop map of the worse workload and rail     ``make handoff-results``
``results/scan_shift.log``             Netlist scan shift through all 16 chains    ``make check-scan-shift``
``results/mbist_0000.log``             Netlist MBIST, every macro passing          ``make check-mbist``
``results/mbist_0200.log``             Netlist MBIST, macro 9 corrupted and named  ``make check-mbist``
``results/MANIFEST.txt``               File list with run, commit and sha256       ``make handoff-results``
=====================================  ==========================================  ======================
