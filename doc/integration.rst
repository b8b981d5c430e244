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

These are the notes of release 2.1. ``make handoff`` builds the views of
section 12 from its final layout in ``build/handoff/2.1``, and ``make
handoff-results`` adds the drop results and the netlist simulation logs.
Release 2.0 is a new layout within the floorplan of release 1.0. Unless a
figure names another run, the figures of sections 2 to 9 and 11 come from
layout r22 of release 1.0 and its whole sign-off run s07, and the release
run s08 rebuilt that layout from a clean clone with the same figures.
Section 14 gives what release 2.0 changes and the figures of its own layout,
which replace them, and section 15 the 135 MHz grade of release 2.1 and its
layout. Section 13 records release 1.1, a metal-only change of release
1.0's layout. Sections 16 to 18 give release 2.2, the deep-capture part of
release 3.0 and revision 4.0 of the base part, which is release 4.0, and
section 19 the square-outline part of release 5.0.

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
the skew between those registers, are given in the following table, in ns.
They come from the own clock check (``make check-clocks``) on layout r22 as
rebuilt in run r23, whose final extraction takes the technology LEF's via
resistance as the hand-off SPEFs do.

==========  =====  ========================  ========================
Clock       Sinks  Slow: min, mean, max      Fast: min, mean, max
                   (skew)                    (skew)
==========  =====  ========================  ========================
clk         4,725  2.086, 2.243, 2.353       0.938, 1.007, 1.075
                   (0.266)                   (0.137)
ring_clk    324    1.367, 1.414, 1.435       0.603, 0.624, 0.649
                   (0.068)                   (0.046)
tck         50     0.858, 0.864, 0.935       0.369, 0.374, 0.400
                   (0.076)                   (0.031)
==========  =====  ========================  ========================

The 32 macro clock pins are clocked ahead of the register mean by design,
0.481 to 0.576 ns at the slow corner and 0.188 to 0.242 ns at the fast
corner, so that the read data has the time that the macro's clock-to-output
takes. The Liberty views hold these latencies, and the port budgets count
from a register near each clock's mean arrival. In release 2.0 a chain of
buffers at the roots of ``ring_clk`` and ``tck`` brings their register mean
to that of ``clk`` (section 14.4).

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
``rst_n``                       8.696 ns max      Sampled by two-stage synchronizers,
                                delay, no hold    so asserted and released at clk edges
``ring_rst_n``                  25 ns max delay,  As ``rst_n``, in the ring domain
                                no hold
``trst_n``                      50 ns max delay,  Clears the TAP controller directly,
                                no hold           released with tms high
Resets in shift and capture     40 ns max delay,  The test-mode bypass drives every reset
                                no hold           pin at the scan period
==============================  ================  ==========================================

The maximum delays ignore clock latency. ``scan_en`` and ``test_mode`` are
held by case analysis in every mode but capture, where ``scan_en`` is timed
against the test budget from each of the three clocks.

The Liberty views are functional, with ``test_mode`` and ``scan_en`` held at
0, so the chip times the shift, capture and MBIST modes flat, on the
block's netlist with the corner's SPEF and the mode's SDC.

6 Timing Exceptions by Mode
===========================

Every exception of the four sign-off modes is listed below with the
endpoints that it covers on the final layout and the reason written above it
in the constraints. An endpoint is covered where a path that the exception's
``-from``, ``-through`` and ``-to`` select ends, early or late, which is how
sign-off counts it. A case analysis covers the endpoints of the paths
through the arcs that its constant disables, counted with the constant
lifted. The paths that start at the held port itself (own) are counted
apart from those that the constant blocks for every other start (blocked).
The tables were written by ``make exception-table`` on layout r22, from the
final database, each mode's SDC and the SPEF. ``make release-1.1`` writes
them again with that target of release 1.1's commit, to
``build/checks/1.0/exceptions`` of its folder. On the head the target writes
those of release 2.0 to ``build/checks/2.0/exceptions``. The check fails on
an exception that matches nothing or has no reason, and on endpoints inside
one clock that no cover accounts for.

The path exceptions cover 400 endpoints in func, 10,176 in shift, 39,704 in
capture and 400 in mbist, 50,680 in all, from 21 distinct exceptions with the
seven case analyses. Both totals agree exactly with the figures
``excepted_endpoints`` and ``exceptions`` of sign-off's report (run s08).
Sign-off adds up each exception's endpoints over the modes, so an endpoint
that a bound and its hold false path both cover counts twice, and case
analysis is not in its endpoint count.

The figure rose from 30,904 to 50,680 when ``scan_en`` was freed in capture,
because its input delays against ring_clk and tck bring its paths into the
crossing bounds. On r22 the capture mode as it stood before covers 19,932
endpoints and the present one 39,704. ring_clk to clk grew from 131 to 4,888
endpoints and tck to clk from 4,708 to 9,465, mostly the scan enables of the
clk registers (4,741). clk to ring_clk grew from 16 to 350 and clk to tck
from 23 to 61. Each bound and its hold false path count once each, which
gives the rise of 19,772. The scan enables keep their full check against
the delay of ``scan_en`` that counts from their own clock. With the other
modes as now, the run that recorded 30,904 had 19,928 in capture, 4 fewer
than the earlier capture mode gives on r22. That run's layout was not timed
again here.

The ``-hold`` false paths on the reset pins match late paths only, since the
reset pins have no input delay. They cut no hold check in these modes and
are kept because sign-off asks for them beside each bound.

From release 2.1 the func and mbist modes of both grades share one file,
``constraints/core_modes.tcl``, whose lines 11 and 12 hold the two case
analyses that the tables below give as lines 8 and 9 of ``func.sdc`` and
``mbist.sdc``. Sign-off therefore counts 19 distinct exceptions where it
counted 21, over the same 50,680 endpoints. ``make exception-table``
writes the tables of release 2.1 to ``build/checks/2.1/exceptions``, with
the 135 MHz grade's func and mbist files.

6.1 func
--------

The exceptions of the func mode are given in the following table.

====  ========================================  =========  ======================  ============================================
No.   Constraint                                Endpoints  Clocks                  Reason
====  ========================================  =========  ======================  ============================================
1     constraints/func.sdc:8 set_case_analysis      5,104  (port) to (port),       Functional mode: scan and test configuration
      0 [get_ports test_mode]                              (port) to clk, clk to   off
                                                           clk and 4 more
2     constraints/func.sdc:9 set_case_analysis      5,114  (port) to (port)        Functional mode: scan and test configuration
      0 [get_ports scan_en]                                                        off
3     constraints/crossings.tcl:15                     16  clk to ring_clk         The configuration handshake and status
      set_max_delay -ignore_clock_latency                                          counters cross through two-stage
      $core_ring_bound -from [get_clocks clk]                                      synchronizers, and the held set stays still
      -to [get_clocks ring_clk]                                                    while the core adopts it, so one period of
                                                                                   the faster clock bounds every path
4     constraints/crossings.tcl:16                    130  ring_clk to clk         The configuration handshake and status
      set_max_delay -ignore_clock_latency                                          counters cross through two-stage
      $core_ring_bound -from [get_clocks                                           synchronizers, and the held set stays still
      ring_clk] -to [get_clocks clk]                                               while the core adopts it, so one period of
                                                                                   the faster clock bounds every path
5     constraints/crossings.tcl:18                     16  clk to ring_clk         Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and ring clocks
      clk] -to [get_clocks ring_clk]
6     constraints/crossings.tcl:19                    130  ring_clk to clk         Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and ring clocks
      ring_clk] -to [get_clocks clk]
7     constraints/crossings.tcl:27                     23  clk to tck              MBIST start and the qualified MBIST result
      set_max_delay -ignore_clock_latency                                          cross through synchronizers, so the bound is
      $core_tap_bound -from [get_clocks clk]                                       one period of the faster clock
      -to [get_clocks tck]
8     constraints/crossings.tcl:28                      1  tck to clk              MBIST start and the qualified MBIST result
      set_max_delay -ignore_clock_latency                                          cross through synchronizers, so the bound is
      $core_tap_bound -from [get_clocks tck]                                       one period of the faster clock
      -to [get_clocks clk]
9     constraints/crossings.tcl:30                     23  clk to tck              Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and TAP clocks
      clk] -to [get_clocks tck]
10    constraints/crossings.tcl:31                      1  tck to clk              Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and TAP clocks
      tck] -to [get_clocks clk]
11    constraints/resets.tcl:9 set_max_delay           12  (port) to (port),       rst_n is sampled as data by two-stage
      -ignore_clock_latency $clk_period -from              (port) to clk, (port)   synchronizers, so it is asserted and
      [get_ports rst_n]                                    to ring_clk             released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
12    constraints/resets.tcl:10 set_false_path         12  (port) to (port),       rst_n is sampled as data by two-stage
      -hold -from [get_ports rst_n]                        (port) to clk, (port)   synchronizers, so it is asserted and
                                                           to ring_clk             released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
13    constraints/resets.tcl:13 set_max_delay           3  (port) to (port),       ring_rst_n is synchronized in the same way,
      -ignore_clock_latency $ring_clk_period               (port) to ring_clk      bounded to one ring_clk period
      -from [get_ports ring_rst_n]
14    constraints/resets.tcl:14 set_false_path          3  (port) to (port),       ring_rst_n is synchronized in the same way,
      -hold -from [get_ports ring_rst_n]                   (port) to ring_clk      bounded to one ring_clk period
15    constraints/resets.tcl:20 set_max_delay          15  (port) to (port),       trst_n clears the TAP controller and
      -ignore_clock_latency $tck_period -from              (port) to tck           instruction register directly, as IEEE
      [get_ports trst_n]                                                           1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
16    constraints/resets.tcl:21 set_false_path         15  (port) to (port),       trst_n clears the TAP controller and
      -hold -from [get_ports trst_n]                       (port) to tck           instruction register directly, as IEEE
                                                                                   1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
====  ========================================  =========  ======================  ============================================

6.2 shift
---------

The exceptions of the shift mode are given in the following table. The crossings file is not read in shift, since the three scan clocks share one waveform.

====  ========================================  =========  ======================  ============================================
No.   Constraint                                Endpoints  Clocks                  Reason
====  ========================================  =========  ======================  ============================================
1     constraints/shift.sdc:8                       5,103  clk to clk, clk to      Scan shift: test configuration on, chains
      set_case_analysis 1 [get_ports                       ring_clk, clk to tck    shifting
      test_mode]
2     constraints/shift.sdc:9                       5,129  clk to clk, clk to      Scan shift: test configuration on, chains
      set_case_analysis 1 [get_ports scan_en]              ring_clk, clk to tck    shifting
                                                           and 3 more
3     constraints/resets.tcl:9 set_max_delay        4,708  (port) to clk, (port)   rst_n is sampled as data by two-stage
      -ignore_clock_latency $clk_period -from              to ring_clk             synchronizers, so it is asserted and
      [get_ports rst_n]                                                            released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
4     constraints/resets.tcl:10 set_false_path      4,708  (port) to clk, (port)   rst_n is sampled as data by two-stage
      -hold -from [get_ports rst_n]                        to ring_clk             synchronizers, so it is asserted and
                                                                                   released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
5     constraints/resets.tcl:13 set_max_delay         332  (port) to ring_clk      ring_rst_n is synchronized in the same way,
      -ignore_clock_latency $ring_clk_period                                       bounded to one ring_clk period
      -from [get_ports ring_rst_n]
6     constraints/resets.tcl:14 set_false_path        332  (port) to ring_clk      ring_rst_n is synchronized in the same way,
      -hold -from [get_ports ring_rst_n]                                           bounded to one ring_clk period
7     constraints/resets.tcl:20 set_max_delay          48  (port) to tck           trst_n clears the TAP controller and
      -ignore_clock_latency $tck_period -from                                      instruction register directly, as IEEE
      [get_ports trst_n]                                                           1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
8     constraints/resets.tcl:21 set_false_path         48  (port) to tck           trst_n clears the TAP controller and
      -hold -from [get_ports trst_n]                                               instruction register directly, as IEEE
                                                                                   1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
====  ========================================  =========  ======================  ============================================

6.3 capture
-----------

The exceptions of the capture mode are given in the following table.

====  ========================================  =========  ======================  ============================================
No.   Constraint                                Endpoints  Clocks                  Reason
====  ========================================  =========  ======================  ============================================
1     constraints/capture.sdc:10                    5,103  clk to clk, clk to      Stuck-at capture: test configuration on.
      set_case_analysis 1 [get_ports                       ring_clk, clk to tck    scan_en stays free, so that its tree, the
      test_mode]                                                                   macro enable hold-off and the shift paths
                                                                                   are all timed here against the test port
                                                                                   budget
2     constraints/crossings.tcl:15                    350  clk to ring_clk         The configuration handshake and status
      set_max_delay -ignore_clock_latency                                          counters cross through two-stage
      $core_ring_bound -from [get_clocks clk]                                      synchronizers, and the held set stays still
      -to [get_clocks ring_clk]                                                    while the core adopts it, so one period of
                                                                                   the faster clock bounds every path
3     constraints/crossings.tcl:16                  4,888  ring_clk to clk         The configuration handshake and status
      set_max_delay -ignore_clock_latency                                          counters cross through two-stage
      $core_ring_bound -from [get_clocks                                           synchronizers, and the held set stays still
      ring_clk] -to [get_clocks clk]                                               while the core adopts it, so one period of
                                                                                   the faster clock bounds every path
4     constraints/crossings.tcl:18                    350  clk to ring_clk         Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and ring clocks
      clk] -to [get_clocks ring_clk]
5     constraints/crossings.tcl:19                  4,888  ring_clk to clk         Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and ring clocks
      ring_clk] -to [get_clocks clk]
6     constraints/crossings.tcl:27                     61  clk to tck              MBIST start and the qualified MBIST result
      set_max_delay -ignore_clock_latency                                          cross through synchronizers, so the bound is
      $core_tap_bound -from [get_clocks clk]                                       one period of the faster clock
      -to [get_clocks tck]
7     constraints/crossings.tcl:28                  9,465  tck to clk              MBIST start and the qualified MBIST result
      set_max_delay -ignore_clock_latency                                          cross through synchronizers, so the bound is
      $core_tap_bound -from [get_clocks tck]                                       one period of the faster clock
      -to [get_clocks clk]
8     constraints/crossings.tcl:30                     61  clk to tck              Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and TAP clocks
      clk] -to [get_clocks tck]
9     constraints/crossings.tcl:31                  9,465  tck to clk              Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and TAP clocks
      tck] -to [get_clocks clk]
10    constraints/resets.tcl:9 set_max_delay        4,708  (port) to clk, (port)   rst_n is sampled as data by two-stage
      -ignore_clock_latency $clk_period -from              to ring_clk             synchronizers, so it is asserted and
      [get_ports rst_n]                                                            released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
11    constraints/resets.tcl:10 set_false_path      4,708  (port) to clk, (port)   rst_n is sampled as data by two-stage
      -hold -from [get_ports rst_n]                        to ring_clk             synchronizers, so it is asserted and
                                                                                   released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
12    constraints/resets.tcl:13 set_max_delay         332  (port) to ring_clk      ring_rst_n is synchronized in the same way,
      -ignore_clock_latency $ring_clk_period                                       bounded to one ring_clk period
      -from [get_ports ring_rst_n]
13    constraints/resets.tcl:14 set_false_path        332  (port) to ring_clk      ring_rst_n is synchronized in the same way,
      -hold -from [get_ports ring_rst_n]                                           bounded to one ring_clk period
14    constraints/resets.tcl:20 set_max_delay          48  (port) to tck           trst_n clears the TAP controller and
      -ignore_clock_latency $tck_period -from                                      instruction register directly, as IEEE
      [get_ports trst_n]                                                           1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
15    constraints/resets.tcl:21 set_false_path         48  (port) to tck           trst_n clears the TAP controller and
      -hold -from [get_ports trst_n]                                               instruction register directly, as IEEE
                                                                                   1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
====  ========================================  =========  ======================  ============================================

6.4 mbist
---------

The exceptions of the mbist mode are given in the following table. They are those of func, read from mbist.sdc.

====  ========================================  =========  ======================  ============================================
No.   Constraint                                Endpoints  Clocks                  Reason
====  ========================================  =========  ======================  ============================================
1     constraints/mbist.sdc:8                       5,104  (port) to (port),       MBIST runs in functional configuration,
      set_case_analysis 0 [get_ports                       (port) to clk, clk to   started from the TAP
      test_mode]                                           clk and 4 more
2     constraints/mbist.sdc:9                       5,114  (port) to (port)        MBIST runs in functional configuration,
      set_case_analysis 0 [get_ports scan_en]                                      started from the TAP
3     constraints/crossings.tcl:15                     16  clk to ring_clk         The configuration handshake and status
      set_max_delay -ignore_clock_latency                                          counters cross through two-stage
      $core_ring_bound -from [get_clocks clk]                                      synchronizers, and the held set stays still
      -to [get_clocks ring_clk]                                                    while the core adopts it, so one period of
                                                                                   the faster clock bounds every path
4     constraints/crossings.tcl:16                    130  ring_clk to clk         The configuration handshake and status
      set_max_delay -ignore_clock_latency                                          counters cross through two-stage
      $core_ring_bound -from [get_clocks                                           synchronizers, and the held set stays still
      ring_clk] -to [get_clocks clk]                                               while the core adopts it, so one period of
                                                                                   the faster clock bounds every path
5     constraints/crossings.tcl:18                     16  clk to ring_clk         Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and ring clocks
      clk] -to [get_clocks ring_clk]
6     constraints/crossings.tcl:19                    130  ring_clk to clk         Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and ring clocks
      ring_clk] -to [get_clocks clk]
7     constraints/crossings.tcl:27                     23  clk to tck              MBIST start and the qualified MBIST result
      set_max_delay -ignore_clock_latency                                          cross through synchronizers, so the bound is
      $core_tap_bound -from [get_clocks clk]                                       one period of the faster clock
      -to [get_clocks tck]
8     constraints/crossings.tcl:28                      1  tck to clk              MBIST start and the qualified MBIST result
      set_max_delay -ignore_clock_latency                                          cross through synchronizers, so the bound is
      $core_tap_bound -from [get_clocks tck]                                       one period of the faster clock
      -to [get_clocks clk]
9     constraints/crossings.tcl:30                     23  clk to tck              Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and TAP clocks
      clk] -to [get_clocks tck]
10    constraints/crossings.tcl:31                      1  tck to clk              Hold has no meaning between the asynchronous
      set_false_path -hold -from [get_clocks                                       core and TAP clocks
      tck] -to [get_clocks clk]
11    constraints/resets.tcl:9 set_max_delay           12  (port) to (port),       rst_n is sampled as data by two-stage
      -ignore_clock_latency $clk_period -from              (port) to clk, (port)   synchronizers, so it is asserted and
      [get_ports rst_n]                                    to ring_clk             released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
12    constraints/resets.tcl:10 set_false_path         12  (port) to (port),       rst_n is sampled as data by two-stage
      -hold -from [get_ports rst_n]                        (port) to clk, (port)   synchronizers, so it is asserted and
                                                           to ring_clk             released at clock edges only. The pin is
                                                                                   asynchronous to clk, so its paths to the
                                                                                   first stages are bounded to one clk period
                                                                                   without hold. In test mode the bypass takes
                                                                                   it to the whole domain at the scan period.
13    constraints/resets.tcl:13 set_max_delay           3  (port) to (port),       ring_rst_n is synchronized in the same way,
      -ignore_clock_latency $ring_clk_period               (port) to ring_clk      bounded to one ring_clk period
      -from [get_ports ring_rst_n]
14    constraints/resets.tcl:14 set_false_path          3  (port) to (port),       ring_rst_n is synchronized in the same way,
      -hold -from [get_ports ring_rst_n]                   (port) to ring_clk      bounded to one ring_clk period
15    constraints/resets.tcl:20 set_max_delay          15  (port) to (port),       trst_n clears the TAP controller and
      -ignore_clock_latency $tck_period -from              (port) to tck           instruction register directly, as IEEE
      [get_ports trst_n]                                                           1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
16    constraints/resets.tcl:21 set_false_path         15  (port) to (port),       trst_n clears the TAP controller and
      -hold -from [get_ports trst_n]                       (port) to tck           instruction register directly, as IEEE
                                                                                   1149.1 requires, and reaches the TAP data
                                                                                   registers through a synchronizer. It is
                                                                                   released with tms high, so one tck period
                                                                                   bounds it and hold is not checked.
====  ========================================  =========  ======================  ============================================

6.5 Exceptions inside One Clock
-------------------------------

Only case analyses take away paths inside one clock, and each is covered as
the following table shows. A cover names the constraint sets that time every
endpoint concerned, and the check confirms it on the same layout. For own
paths it takes the endpoints timed from the held port itself. No path
exception excepts a path inside one clock, so none needs a proof or a bench
check.

========  ====  ========================================  ========  =========  ====================================
Mode      No.   Constraint                                Paths     Endpoints  Cover
========  ====  ========================================  ========  =========  ====================================
func      1     constraints/func.sdc:8 set_case_analysis  blocked          48  timed in shift and capture, 48 of 48
                0 [get_ports test_mode]
shift     1     constraints/shift.sdc:8                   own           4,738  timed in flow, 4,738 of 4,738
                set_case_analysis 1 [get_ports
                test_mode]
shift     2     constraints/shift.sdc:9                   own           4,795  timed in capture, 4,795 of 4,795
                set_case_analysis 1 [get_ports scan_en]
capture   1     constraints/capture.sdc:10                own           4,738  timed in flow, 4,738 of 4,738
                set_case_analysis 1 [get_ports
                test_mode]
mbist     1     constraints/mbist.sdc:8                   blocked          48  timed in shift and capture, 48 of 48
                set_case_analysis 0 [get_ports
                test_mode]
========  ====  ========================================  ========  =========  ====================================

``test_mode`` is held in all four sign-off modes, so its own paths are timed
only against the flow's constraints, which bound them to 20 ns and which the
layout was repaired against. These paths matter only where ``test_mode``
changes, between scan sessions.

7 Supply and Drop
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
following table, at each workload's peak, from the own drop check
(``make check-ir-peak``) on r22 as rebuilt in r23. The memory test's peak is
sign-off's power (run s07). The check's own power engine books a flop's
clock-pin energy at half and reads 163.5 mW on the same window, so the
imaging power of that engine (157.2 mW) is multiplied by the ratio of the
two, 1.0478. The figures rest on the kit's typical macro energies, so they
are estimates.

=========  ====  ==========  ============  =====  =====  =====  =====  =====
Workload   Rail  Power (mW)  Current (mA)  Tap 1  Tap 2  Tap 3  Tap 4  Tap 5
=========  ====  ==========  ============  =====  =====  =====  =====  =====
Imaging    VDD   164.7       137.3         14.1%  17.8%  22.7%  22.5%  22.9%
Imaging    VSS   164.7       137.3         22.4%  22.0%  23.1%  18.0%  14.4%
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
Memory test, 1.25 x   own, r23    214.2 mW         15.36 mV, 1.28%  15.12 mV, 1.26%
Imaging, 1.25 x       own, r23    205.9 mW         14.64 mV, 1.22%  13.96 mV, 1.16%
====================  ==========  ===============  ===============  ===============

The limits are 1.6% at the peak and 2% (24 mV) at 1.25 times the peak. The
own check feeds each tap at one point a strap and reads about 12.3 mV at
sign-off's 171.4 mW, against sign-off's 9.56 mV from the whole tap shapes,
so its figures are the more pessimistic ones.

Supply current density at 1.25 times each peak is at most 61% of the bar of
70% of the LEF limit, on Via1 of VSS in the memory test, and at most 55% on
any metal layer (Metal1), from the own check on r23. Imaging reaches 56% on
Via1 and 51% on Metal1.

8 Power by Mode
===============

The power of each mode of release 2.0 is given in the following table at
the typical corner. The figures rest on the kit's typical macro energies,
so they are estimates. Section 16.2 gives release 2.1's and release 2.2's
power in five windows at both grades.

=========================  ===========  ==============================================
Mode                       Power (mW)   Source
=========================  ===========  ==============================================
Imaging (func)             164.7        Own drop check, imaging window, r23, times
                                        the engine ratio of section 7
Memory test, all-write     171.4        Sign-off power, s07 (own mode power check
                                        171.7)
Scan shift at 25 MHz       20.2         Own mode power check, netlist shift of
                                        pattern data through every chain, r23;
                                        34.5 as an upper bound
Idle, clocks running       24.3         Own mode power check, 64 clk periods
                                        starting 16 after the power-up reset, r23
=========================  ===========  ==============================================

The mode power check (``make check-mode-power``) simulates each window on
the final netlist and analyses it with the SPEF in the mode that the window
runs in. Its engine must also give sign-off's memory-test power within 2%,
and it read 171.7 mW against 171.4 mW. Most of the idle power is the clock
tree (7.8 mW) and the registers (16.2 mW), which switch almost only at their
clock pins. The earlier analysis of r19 gave 16.4 mW. Its engine is not
recorded, and that figure is what an engine that books the clock-pin energy
at half would read.

In shift the macros' BIST control pins carry scan data while ``A_BIST_EN``
is low, and the macro view books a write on every ``A_BIST_CLK`` edge that
finds ``A_BIST_MEN`` and ``A_BIST_WEN`` high. The shift figure is therefore
given with those pins held low and, as an upper bound, as the view reads
them.

9 Test
======

The memory test runs from the TAP: load MBIST_RUN, run at least 5,130 cycles
of ``clk`` (10,250 for Tundra-TFM-D), then load MBIST_STATUS and shift out
its 22 bits. The test
overwrites the sample store and abandons any frame.

Scan needs ``test_mode`` high and the SCAN instruction loaded, with ``tms``
held low so that the TAP rests in Run-Test/Idle while ``tck`` runs as a scan
clock. The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` at
25 MHz, with all three clocks in phase. The TAP controller, its instruction
register and the ``tdo`` register are not on any chain. Each ``scan_out``
pin is gated by ``test_mode``, so it stays low while ``test_mode`` is low.

10 Spare Cells
==============

The block holds 162 spare cells for metal-only changes after release, in 19
sets, with 48 tie cells for their inputs. Every spare is named
``spare_<set>_<kind>_<slot>`` and has its inputs tied low by its own
``sg13g2_tielo`` cells, and the gates are dont_touch. The spare flops are
``sg13g2_dfrbp_1`` with ``RESET_B`` tied high and ``CLK`` on the core clock
tree, so a change that uses one needs no new clock wire. No spare is on a
scan chain. The kinds of each set are given in the following table.

==================  ==================  ====================================
Kind                Cell                Count
==================  ==================  ====================================
NAND2               sg13g2_nand2_2      2 a set, 38
NOR2                sg13g2_nor2_2       2 a set, 38
Inverter            sg13g2_inv_2        1 a set, 19
Inverter            sg13g2_inv_4        1 a set, 19
Multiplexer         sg13g2_mux2_2       1 a set, 19
Buffer              sg13g2_buf_4        1 a set, 19
Reset flop          sg13g2_dfrbp_1      every even set, 10
==================  ==================  ====================================

Eleven sets stand at the centre of a group of registers that a metal-only
change is most likely to touch, as global placement left those registers.
The other eight form two lines of four across the middle band, at a third
and two thirds of its height and 30 um west of each column's centre, so the
openings between the columns stay clear. The sets and the distance from
each group to its nearest set are given in section 14.2.

11 Hand-off Timing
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

The read-back of release 3.0 (release run s42, commit c4738a2) counts,
as sign-off does, every check of a kind: register, port and asynchronous
checks. Its worst func slacks against sign-off's are given in the
following table, in ns, computed from the run's slack files by the head's
comparison script.

==========  ======  ==================  ==================  ==================
Level       Corner  Setup, hand-off     Hold, hand-off      Largest
                    and sign-off        and sign-off        difference
==========  ======  ==================  ==================  ==================
tfm         Slow    +1.7355, +1.7360    +0.1963, +0.1961    0.5 ps
tfm         Fast    +3.4240, +3.4234    +0.0450, +0.0451    0.6 ps
tfm135      Slow    +0.4845, +0.4850    +0.1963, +0.1961    0.5 ps
tfm135      Fast    +2.3105, +2.3832    +0.0450, +0.0451    72.7 ps
tfm_deep    Slow    +1.0055, +1.0059    +0.2149, +0.2111    3.8 ps
tfm_deep    Fast    +3.2292, +3.2290    +0.0422, +0.0430    0.8 ps
==========  ======  ==================  ==================  ==================

The one difference over 10 ps is the output setup of ``p_data`` at the
fast corner and 135 MHz. The hand-off SDC counts the output budget from
the register nearest the mean arrival at both corners together (pair 4's
``read_odd[1]``), while sign-off takes the register nearest the mean at
the fast corner alone (lane 5's ``fraction_1[2]``, 1.427 ns). The views
then read 72.7 ps less slack than sign-off, which errs on the safe side
for the chip. The comparison script of s42 counted register checks only,
so its log shows 130.3 ps against a register path at that figure (+2.5135
against +2.3832 ns); the head counts the port and asynchronous checks too.

The read-back of release 4.0 (release run s48, layouts r75 and r72) is
given in the following table in the same form.

==========  ======  ==================  ==================  ==================
Level       Corner  Setup, hand-off     Hold, hand-off      Largest
                    and sign-off        and sign-off        difference
==========  ======  ==================  ==================  ==================
tfm         Slow    +1.9712, +1.9717    +0.1900, +0.1896    0.5 ps
tfm         Fast    +3.3606, +3.3589    +0.0579, +0.0602    2.2 ps
tfm135      Slow    +0.7202, +0.7207    +0.1900, +0.1896    0.5 ps
tfm135      Fast    +2.2368, +2.3014    +0.0579, +0.0602    64.7 ps
tfm_deep    Slow    +1.0055, +1.0059    +0.2149, +0.2111    3.8 ps
tfm_deep    Fast    +3.2292, +3.2290    +0.0422, +0.0430    0.8 ps
==========  ======  ==================  ==================  ==================

The one difference over 10 ps is again the output setup at the fast
corner and 135 MHz, for the reason given above, and the views err on the
safe side by 64.7 ps.

12 Hand-off Contents
====================

The files of the hand-off and the make target that builds each are given in
the following table. ``results/MANIFEST.txt`` lists each file with the run
folder, time, commit and sha256 that made it, and from release 2.2 on its
first line names the release.

=====================================  ==========================================  ======================
File                                   Contents                                    Made by
=====================================  ==========================================  ======================
``tfm_top.gds``                        Layout                                      ``make handoff``
``tfm_top.lef``                        Abstract                                    ``make handoff``
``tfm_top.v``                          Netlist of the final layout                 ``make handoff``
``tfm_top_slow.lib``, ``_fast.lib``    Timing views of the slow and fast corners   ``make handoff``
``tfm_top_slow.spef``, ``_fast.spef``  Parasitics of the slow and fast corners     ``make handoff``
``tfm_top_func.sdc`` and the shift,    Constraints of each mode, func and mbist    ``make handoff``
capture and mbist SDC                  at 115 MHz
``tfm_top_func135.sdc``,               Constraints of func and mbist at 135 MHz    ``make handoff``
``tfm_top_mbist135.sdc``               (release 2.1)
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

13 Revision 1.1
===============

Release 1.1 implemented revision 1.1 of the Tundra-TFM Block Specification
as a metal-only change of release 1.0's layout (layout e01, sign-off runs s09
and s10). Pins, outline, cells and their places, fill cells and the grid
were those of release 1.0, so the LEF and the floorplan of the chip did not
change. The behaviour changed as the following table gives.

=================  ======================  ======================
Item               Release 1.0             Release 1.1
=================  ======================  ======================
Window             samples 0 to 254        samples 8 to 254
IDENT              0x7F31                  0x7F32
IDCODE             0x10F31001              0x20F31001
=================  ======================  ======================

A pair below sample 8 still read its macros, and its samples were not used.
The change took 59 of the 170 spare cells (16 NAND2, 17 NOR2, 17
inverters and 9 multiplexers, no buffer or flop), routed 133 nets again, and
added, removed, moved or resized no cell (sign-off check ``frozen``, run
s09). Its worst slacks were those of release 1.0, +0.765 ns setup at the
slow corner and +0.093 ns hold at the fast corner, and the sign-off drop in
the all-write window stayed at 9.56 mV (0.797%).

The ECO's patches, scripts, sign-off configuration and spare report are in
release 1.1's commit (086222d, tag ``v1.1``) and not at the head. ``make
release-1.1`` checks that commit out into ``build/release/1.1/src`` and runs
its own ``make signoff``, which rebuilds release 1.0, then the ECO, and
leaves the views of both in ``build/handoff/1.0`` and ``build/handoff/1.1``
of that folder. ``make release-1.0`` does the same for release 1.0 alone
(commit d2208ad, tag ``v1.0``).

14 Revision 2.0
===============

Release 2.0 implements revision 2.0 of the Tundra-TFM Block Specification
in a new layout, built from synthesis on within the frozen floorplan of
release 1.0. The outline, the supply grid and the taps are those of release
1.0. The pins keep their edges, layers and spans, but the pin placer sets
each bit within its span again, so the chip must take the pins from release
2.0's LEF. ``make handoff`` builds the views of release 2.0 in
``build/handoff/2.0``.

The layout changes from release 1.0 in the following points.

- Spare sets stand by the registers that a metal-only change is most likely
  to touch (section 14.2).
- ``scan_en`` drives its 5,113 pins through a buffer tree built in placement
  (section 14.3). The reset trees are cut into full clusters of eight, which
  takes 703 buffers where release 1.0 had 1,090.
- Chains of buffers at the roots of ``ring_clk`` and ``tck`` align their
  registers with those of ``clk`` in the scan modes (section 14.4).
- The hold repair of the shift mode keeps a margin of 0.05 ns in place of
  0.1 ns (section 14.5).
- The ECO round on the routed database always repairs slew and capacitance
  with a margin of 10%, since a two-pin net in a pair channel reached a
  slew of 2.61 ns in routing against the slow library's 2.507 ns. A macro
  clock branch whose lead no leaf size brings within 0.1 ns of the target
  gets a buffer ahead of its leaf.
- Synthesis applies the bound on the TAP's SCAN select, which release 1.0's
  synthesis dropped (Tundra-TFM Design Review Record, R-13).

14.1 Ports and Registers
------------------------

The ports are those of release 1.1. What the chip and its software see
changes as the following table gives.

==================================  ======================  ======================
Item                                Release 1.1             Release 2.0
==================================  ======================  ======================
Window                              samples 8 to 254        samples 8 to 254
Pair below sample 8 (dead zone)     reads both macros,      reads neither macro
                                    samples not used
IDENT                               0x7F32                  0x7F33
IDCODE                              0x20F31001              0x30F31001
==================================  ======================  ======================

The pixels of every frame are those of release 1.1. The dead zone is now
part of each lane's window compare, which excludes sample indices below 8
as it excludes those above 254, so a pair in the dead zone reads neither
macro. Software tells release 2.0 from release 1.1 by IDENT bits 3 to 0 or
by the IDCODE's version field, which read 3 against 2. The other registers
are unchanged.

14.2 Spare Cells
----------------

The 19 spare sets of release 2.0 are given in the following table. The even
sets also hold the reset flop.

========  ======================  ==================================================
Sets      Group                   Registers at whose centre the set stands
========  ======================  ==================================================
0 to 3    Lanes 0 to 3            ``valid_0`` to ``valid_3`` and ``read_en`` of
                                  each lane, in channel A
4 to 7    Lanes 4 to 7            As for lanes 0 to 3, in channel B
8         Accumulator             The stage flags ``first``, ``last``, ``closed``
                                  and ``valid``, and ``pixel_first``,
                                  ``pixel_last`` and ``pixel_valid``
9         Ring read data          ``ring_out_data`` and ``ring_out_valid``
10        TAP data register       ``dr``
11 to 18  Middle band             None. Two lines of four, at a third and two
                                  thirds of the band's height, 30 um west of each
                                  column's centre
========  ======================  ==================================================

Release 1.0 had 170 spare cells in 20 sets on a fixed grid: one amid each
column in each pair channel, and three a column in the middle band. The
distance from the centre of each group to its nearest spare set in release
2.0 and in release 1.0 is given in the following table, in um, from ``make
report-spares``, which reads release 1.0's layout as ``make release-1.0``
leaves it.

=============  =========  ==================  ==================
Group          Registers  Release 2.0, set    Release 1.0, set
                          and distance (um)   and distance (um)
=============  =========  ==================  ==================
Lane 0         5          0, 19.3             5, 199.7
Lane 1         5          1, 20.4             5, 348.3
Lane 2         5          2, 16.2             10, 284.3
Lane 3         5          3, 18.7             10, 66.5
Lane 4         5          4, 10.5             6, 225.3
Lane 5         5          5, 11.6             6, 308.4
Lane 6         5          6, 18.7             11, 354.3
Lane 7         5          7, 13.5             11, 66.3
Accumulator    9          8, 18.6             14, 222.0
Ring read      33         9, 33.6             10, 620.1
TAP data       32         10, 22.1            12, 369.9
=============  =========  ==================  ==================

The farthest register of a group lies within 110 um of a set in every lane,
78 um in the TAP's data register, 303 um in the ring's read data and
378 um in the accumulator, whose control registers lie far apart. In release
1.0 the farthest lay 82 to 385 um away in the lanes and up to 752 um in the
ring's read data. The 162 spare cells are 0.99% of the 16,419 logic cells
(release 1.0: 170, 1.04%), from run s12.

14.3 Scan Enable
----------------

The 5,113 scan enable pins are driven through a buffer tree that placement
builds in clusters of eight, with the builder of the reset trees. Its trunk
buffers are kept as built (dont_touch), and repair only sizes the leaf
buffers. Release 1.0 left ``scan_en`` to repair, which built chains of up to
twenty buffers and reached the deepest pin 10 ns after the port (run r19).
The insertion delay from the port to the scan enable pins and the slew at
those pins are given in the following table for each corner and scan mode,
in ns, from ``make report-scan-enable``.

========  ======  ===========  ===========  =====  ==========  ===========
Release   Corner  Insertion,   Insertion,   Slew   Capture     Capture
                  first pin    last pin            setup       hold
========  ======  ===========  ===========  =====  ==========  ===========
2.0       slow    0.851        6.434        1.489  +10.187     +1.567
2.0       fast    0.288        2.309        0.532  +15.897     +0.544
1.0       slow    0.838        9.006        0.847  +9.152      +0.857
1.0       fast    0.328        3.285        0.310  +15.280     +0.258
========  ======  ===========  ===========  =====  ==========  ===========

Insertion delay and slew are the same in shift and capture, since both
modes see the same tree. Shift holds ``scan_en`` at 1 by case analysis, so
its tree was timed with the case released. The tree of release 2.0 has 939
buffers and inverters in 12 levels (release 1.0: 1,277 in 42 levels), with
the mean pin reached 3.38 ns after the port at the slow corner (4.10 ns).
Its insertion is set by the trunk wires, which span up to half the core: a
run that kept every leaf buffer at ``sg13g2_buf_4`` as well reached the last
pin only 0.16 ns earlier (run r24 record, r34).

14.4 Test Clock Roots
---------------------

In shift and capture the tester drives ``clk``, ``ring_clk`` and ``tck`` as
one clock (section 9). The trees of ``ring_clk`` and ``tck`` are small, so
in release 1.0 their register means came 0.83 and 1.38 ns before that of
``clk`` at the slow corner (section 3), and paths from them into ``clk``
needed hold buffers for that skew alone. A chain of ``sg13g2_buf_2`` cells at the root of each now brings the
mean clock arrival at its registers, at both corners, to that of the
``clk`` registers it feeds: the adopted configuration for ``ring_clk`` (8
buffers) and every ``clk`` register for ``tck`` (13 buffers), so the paths between
the domains in the scan modes need no hold padding from tree skew. In the
functional modes the three clocks are asynchronous and the port budgets
count from each clock's own register mean, so the later arrival costs
nothing there. The insertion delays of ``ring_clk`` and ``tck`` are
therefore longer than section 3 gives for release 1.0.

14.5 Hold Buffers
-----------------

The flow's hold repair keeps a margin of 0.1 ns at the fast corner, which
the SRAM inputs need. The session that repairs hold in the shift mode after
the clock trees now keeps 0.05 ns, the margin that the ECO round keeps on
the extracted design, since the SRAM inputs are already padded by then. The
hold buffers of the final layout, grouped by class of launching register,
capturing pin and clocks, are given in the following table, from ``make
report-hold-buffers``.

=================================  ===================================  ============  ============
Class                              Cause                                Release 1.0   Release 2.0
=================================  ===================================  ============  ============
Register to SRAM input             The macro's own hold time (1.05 ns   837 / 1,150   796 / 912
                                   slow, 0.41 ns fast) over a clock to
                                   output of 0.3 and 0.15 ns, which
                                   the macro clock's lead offsets in
                                   part
Scan path to the next scan input   The capturing flop's clock up to     128 / 140     34 / 43
                                   0.31 ns later than the launching
                                   one's, where a chain crosses leaf
                                   clusters of the tree
Input port to register             Minimum input delay of 0 against a   74 / 168      50 / 53
                                   capture latency above the mean
ring_clk or tck into clk, scan     Tree skew between the domains,       131 / 264     0 / 0
modes                              0.94 ns on ring_clk in release 1.0
clk into ring_clk or tck, scan     The later roots of ring_clk and      0 / 0         11 / 17
modes                              tck
Register to register, clk          Capture clock later than launch      80 / 86       12 / 15
Register to output port            Minimum output delay of 0            2 / 3         0 / 0
Not needed on the final design     Padding to the margin on estimated   222 / 224     90 / 92
                                   parasitics
All hold cells                                                          1,949         1,094
=================================  ===================================  ============  ============

Each entry gives the chain ends and the hold cells of the class. A cell
whose chain ends in two classes counts in each, so the classes add up to
more than the total. The SRAM inputs come from the kit's views and stay.
The crossings between the clock domains in the scan modes came from the
design, and the balanced roots removed them. The scan-path class comes from
the stitching order, which follows placement and not the clock tree. It
fell from 140 to 43 cells with the smaller skew of release 2.0's tree, but
its cause remains. The count of hold cells moves by hundreds between
layouts that differ little (run r24 record), so the figures are those of
the release layout, r38. The report's own table,
``build/reports/hold_buffers/head-eco``, splits each class by the mode and
corner that needs it.

14.6 Figures
------------

The figures of release 2.0's layout and of its sign-off run are given in the
following table, beside those of release 1.0 that sections 3, 6, 7, 8 and 11
give.

==================================  ==================  ==================
Figure                              Release 1.0 (s13)   Release 2.0 (s15)
==================================  ==================  ==================
Setup, func and mbist, slow         +0.774 ns           +0.914 ns
Setup, capture, slow                +9.154 ns           +10.185 ns
Setup, shift, slow                  +11.169 ns          +10.896 ns
Hold, every mode, fast              +0.093 ns           +0.092 ns
Clock latency, sign-off             2.210 ns            1.960 ns
Clock skew, sign-off                0.277 ns            0.831 ns
Port register skew, sign-off        0.153 ns            0.670 ns
Macro clock lead, slow              0.481 to 0.576 ns   0.519 to 0.574 ns
Static drop, all-write window       9.56 mV (0.797%)    9.63 mV (0.802%)
Power, all-write window             171.4 mW            171.5 mW
Shift and idle power                20.3 and 24.4 mW    20.2 and 24.5 mW
Own drop at 1.25 x, worst           15.36 mV (1.28%)    15.36 mV (1.28%)
Current density at 1.25 x, worst    61% of the bar      61% of the bar
Cells synthesized, placed           17,192, 27,227      17,186, 26,193
Logic cells, utilization            16,411, 53.5%       16,407, 53.3%
Wire length                         2.907 m             2.893 m
Global-route overflow, tracks       1                   260
Hold cells                          1,949               1,094
Endpoints under exceptions          50,680              50,680
==================================  ==================  ==================

Sign-off's clock latency is the largest mean arrival of a clock at its
registers, which in release 2.0 is that of tck behind its root chain. Its
clock skew and port register skew are larger in release 2.0, because the
ECO round moves stray clock pins to the nearest leaf with room, whatever
its latency: ``g_pair[5].u_pair.read_even[0]`` is now clocked 0.67 ns
before the mean of clk. The setup and hold of those registers are met, and
both figures lie within sign-off's bars. Global routing of release 2.0
left 260 tracks of overflow, which the detailed router resolved with no
violation. The figures of release 2.0 come from run s15, the release run
of layout r38 from a clean clone.

15 Release 2.1, the 135 MHz Grade
=================================

Release 2.1 is revision 2.0's part with a second speed grade. One layout,
r54, is signed off as level ``tfm`` with ``clk`` at 8.696 ns and as level
``tfm135`` with ``clk`` at 7.407 ns. Its pins, registers, marks and cycle
timing are those of release 2.0, so the grade is told apart by its part
number and data sheet only. ``make handoff`` builds its views in
``build/handoff/2.1``.

15.1 Clocks and Constraints
---------------------------

The periods of both grades are given in the following table. The port
budgets keep their values in ns, and the ring and test ports their shares
of their own periods.

=========  =====================  =====================  ===================
Clock      115 MHz grade          135 MHz grade          shift and capture
=========  =====================  =====================  ===================
clk        8.696 ns, 0.261 ns     7.407 ns, 0.223 ns     40 ns
           setup uncertainty      setup uncertainty
ring_clk   25 ns                  25 ns                  40 ns
tck        50 ns                  50 ns                  40 ns
=========  =====================  =====================  ===================

The hand-off holds the SDC of func and mbist for each grade
(``tfm_top_func.sdc`` and ``tfm_top_mbist.sdc`` at 115 MHz,
``tfm_top_func135.sdc`` and ``tfm_top_mbist135.sdc`` at 135 MHz) and one
SDC of shift and of capture, which both grades share. The Liberty views
are written with the 135 MHz clocks. The 115 MHz grade's SDC reads back
within 10 ps of its own sign-off run, and the 135 MHz grade's of its own.

15.2 Layout
-----------

The layout is built from synthesis at 7.407 ns within release 2.0's
outline, macro placement, pins and floorplan, and changes from release 2.0
in the following points.

- Each pair and its lane stand in the part of their row's channel under
  their own column, and the ring node and configuration stand in the north
  strip by the ring pins. Release 2.0 kept four lanes in the inner columns
  and split the configuration between the north strip and the middle band,
  so their wiring crowded the middle opening, and global routing left 260
  tracks of overflow there (597 at 7.407 ns). Release 2.1's global routing
  ends with none.
- The clock tree is built from the placement alone, with leaves of 100 um
  at most, so no register is clocked from across a macro strip, and the ECO
  round moves a far clock pin only to a leaf of like latency. Sign-off's
  clock skew is 0.312 ns against release 2.0's 0.831 ns.
- The macro clock branches lead the mean of the clk registers by 1.0 ns at
  the slow corner, where release 2.0 used 0.5 ns. Each branch hangs on its
  tree net through a tap buffer.
- Metal5 straps of both rails fill the gaps between the rails of the top
  sixteen rows, so that the narrow TopMetal1 straps draw on the trunks near
  the north taps through Metal5. The taps and trunks are unchanged.

15.3 Hold Buffers
-----------------

The hold buffers of release 2.1 are given by class in the following table,
as in section 14.5, from ``make report-hold-buffers`` on r54.

=================================  ============  ============
Class                              Release 2.0   Release 2.1
=================================  ============  ============
Register to SRAM input             796 / 912     750 / 1,413
Scan path to the next scan input   34 / 43       88 / 120
Input port to register             50 / 53       134 / 351
clk into ring_clk or tck, scan     11 / 17       12 / 31
modes
Register to register, clk          12 / 15       11 / 15
Register to output port            0 / 0         10 / 22
Not needed on the final design     90 / 92       159 / 182
All hold cells                     1,094         2,127
=================================  ============  ============

The lead did not remove the SRAM input cells; they rose. It is set against
the mean of all clk registers. On the extracted layout, the hold report
times the launching registers of the padded macro inputs at a median of
2.11 ns and the macro clock pins at 1.43 ns at the slow corner, a lead of
0.68 ns under the macro's hold of 0.85 to 1.05 ns, and at 0.87 and 0.51 ns
at the fast corner, a lead of 0.35 ns against its 0.41 ns. The chains of the slow corner, which release
2.0 did not need, make the difference. Setting the lead against the
registers that launch into each macro is the next step. A lead of 1.2 ns
left branches too early for the ECO round to trim (flow record, r39). The
input port class follows the later capture clock of release 2.1's tree.
The count of hold cells stays an open point of the layout.

15.4 Figures
------------

The figures of release 2.1's layout at both grades are given in the
following table, beside release 2.0's (run s15). Those of release 2.1 come
from its release run s23, which signed off r54 at both levels from a clean
clone and ran the own checks there, and the tree's size from the flow run
r54.

==================================  ===================  ===================  ===================
Figure                              Release 2.0, 115     Release 2.1, 115     Release 2.1, 135
==================================  ===================  ===================  ===================
Setup, func and mbist, slow         +0.914 ns            +1.053 ns            +0.409 ns
Setup, capture, slow                +10.185 ns           +9.506 ns            +9.506 ns
Setup, shift, slow                  +10.896 ns           +9.506 ns            +9.506 ns
Hold, every mode, fast              +0.092 ns            +0.011 ns            +0.011 ns
Clock skew, sign-off                0.831 ns             0.312 ns             0.312 ns
Port register skew, sign-off        0.670 ns             0.126 ns             0.126 ns
Macro clock lead, slow              0.519 to 0.574 ns    0.867 to 1.018 ns    0.867 to 1.018 ns
Macro clock lead, fast              not reported         0.416 to 0.459 ns    0.416 to 0.459 ns
Static drop, all-write window       9.63 mV (0.802%)     9.17 mV (0.765%)     10.76 mV (0.897%)
Power, all-write window             171.5 mW             173.0 mW             202.9 mW
Own drop at 1.25 x, worst           15.36 mV (1.28%)     not run              16.68 mV (1.39%)
Current density at 1.25 x, worst    61% of the bar       not run              57% of the bar
Cells synthesized, placed           17,186, 26,193       17,802, 28,498       17,802, 28,498
Utilization                         53.3%                53.6%                53.6%
Global-route overflow, tracks       260                  0                    0
Hold cells                          1,094                2,127                2,127
clk tree buffers, tree builder      1,260                1,273                1,273
==================================  ===================  ===================  ===================

16 Release 2.2, Power and Area Recovery
=======================================

Release 2.2 is release 2.1's part with less power and fewer cells. One
layout, r68, built from new RTL with clock gates by phase, is signed off as
level ``tfm`` with ``clk`` at 8.696 ns and as level ``tfm135`` with ``clk``
at 7.407 ns. Its pins, registers, marks (IDENT 0x7F33, IDCODE 0x30F31001)
and behaviour at the pins are those of release 2.1 in every cycle, so
neither software nor the TAP can tell it from releases 2.0 and 2.1. The
release number does: it stands in the first line of the hand-off's
``results/MANIFEST.txt`` and belongs on the data sheet. ``make handoff``
builds its views in ``build/handoff/2.2``, with the files of section 12.
The pins keep their edges, layers and positions, the outline, macro
placement and supply grid are release 2.1's, and the chip can keep its
floorplan.

16.1 Clock Gates
----------------

105 latch-based gates (``tfm_clock_gate``) clock the registers that hold
through a phase: 94 on ``clk``, 10 on ``ring_clk`` and one on ``tck``. The
Tundra-TFM Block Specification, section 15, lists each gate, its registers
and its enable. The port registers, the write path's handshake and the
other registers that the specification lists there stay on the
free-running clock, 140 ``clk`` registers in all, and are the only ones
clocked in the idle state. The chip sees the following.

- Nothing changes at the pins in any cycle. The lockstep bench runs every
  case of the testbench on release 2.1's RTL and on release 2.2's side by
  side and compares every output in every cycle: 24 of 24 runs were equal
  (``make bench-lockstep``).
- Every gate is open while ``scan_en`` is high, so the 16 chains shift as
  in release 2.1 and stay equal within one flop. In capture the gates
  follow their enables, whose paths sign-off times in its capture mode.
- The ``clk`` tree is deeper: a delay chain at its root sets the macro
  clock lead (section 16.3). The mean insertion of ``clk`` at its
  registers is 3.503 ns at the slow corner and 1.586 ns at the fast
  corner, against 2.209 ns and 0.992 ns in release 2.1 (own clock check,
  run s33). The Liberty views hold it in every arc, and the port budgets
  of section 5 still count from the mean clock arrival at the port
  registers, so the SDC is unchanged. A chip that balances its own tree
  against the block's must take the new insertion from the views.

16.2 Power by Mode and Grade
----------------------------

The power of each window is given in the following table at both grades,
for release 2.1 (layout r54) and release 2.2 (layout r68), from the own
mode power check on each final netlist with its SPEF at the typical
corner. The macro figures rest on the kit's typical macro energies, so
every figure is an estimate. Logic is the window's total less the macros.
Scan shift runs at 25 MHz at both grades.

=================================  ==========  ==========  ==========  ==========
Window (mW)                        2.1, 115    2.2, 115    2.1, 135    2.2, 135
=================================  ==========  ==========  ==========  ==========
Imaging, total                     162.76      161.87      191.01      189.97
Imaging, logic                     35.96       35.06       42.15       41.10
Acquisition, a beat a cycle        41.51       21.40       48.66       25.06
Acquisition, logic                 37.85       17.76       44.36       20.79
Memory test, all-write             173.35      173.69      203.45      203.84
Scan shift, BIST controls at rest  20.94       21.18       20.94       21.18
Idle, clocks running               25.82       4.64        30.24       5.38
=================================  ==========  ==========  ==========  ==========

Idle power fell to 18% of release 2.1's at both grades, and the
acquisition window's logic by 53%. Imaging logic fell by 2.5% only: in
imaging every macro is read in every cycle and every datapath register
loads, so its gates stay open, and the registers' share fell from 26.16 to
23.97 mW at 135 MHz while the clock tree's rose from 11.23 to 12.34 mW
with the gates and the root chain. A tree whose leaves aim at a slew of
160 ps in place of 83.6 ps (flow run r69, not kept) brought the imaging
window's logic to 38.14 mW at 135 MHz, with 9.42 mW in the clock tree,
but sign-off's clock skew rose to 0.352 ns, over the release's target of
0.35 ns. The memory test's all-write window is
unchanged within 0.4 mW, and sign-off gives 203.31 mW at 135 MHz and
173.40 mW at 115 MHz for it.

The acquisition window's macro figure is under-booked by the power engine:
it gives 4.27 mW at 135 MHz where the two writes a cycle that the
simulation counts come to 21.60 mW at the kit's write energy, so the
window's total is better taken as 42.39 mW at 135 MHz.

16.3 Layout
-----------

The layout is built from synthesis at 7.407 ns within release 2.1's
outline, macro placement, pins and grid, and changes from release 2.1 in
the following points.

- The macro clock lead is set per pair against the registers that launch
  into its macros, at both corners: at least 1.05 ns at the slow corner
  and 0.41 ns at the fast one around targets of 1.2 and 0.56 ns. A chain
  of eight buffers at the ``clk`` root delays the registers' tree, and the
  macro branches take repeaters every 500 um. No hold cell stands at an
  SRAM input (release 2.1: 1,413).
- One tie cell holds up to eight neighbouring pins at the macro edges, and
  other constant pins share ties by distance: 300 tie cells in all
  (release 2.1: 2,114).
- The nets from the macro outputs to the read registers are kept from
  repair, which release 2.1 had buffered.
- Clock leaves may span 300 um, and the scan chains start on ``clk``
  registers, go one clock net at a time within segments of about 80 um,
  and change domain nowhere behind a synchronizer stage.
- The ECO round on the routed database removes hold cells that the
  extracted design does not need and pads hold only after extraction, with
  one delay cell a pin, to 0.04 ns.

The lead and the worst slacks of each pair's two macros are given in the
following table, from the own clock check under the flow's constraints at
135 MHz (run s33; ns).

====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
Pair  Slow corner                              Fast corner
----  ---------------------------------------  ---------------------------------------
\     Lead    Input setup  Input hold  Read    Lead    Input setup  Input hold  Read
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
0     1.324   3.700        0.446       1.210   0.587   5.699        0.218       5.063
1     1.319   2.664        0.371       1.262   0.638   5.189        0.244       5.123
2     1.343   3.739        0.407       1.173   0.666   5.539        0.266       5.119
3     1.366   4.212        0.410       1.196   0.663   5.834        0.260       5.128
4     1.216   4.025        0.211       0.952   0.565   5.793        0.132       4.997
5     1.189   4.191        0.236       1.028   0.581   5.781        0.175       5.049
6     1.258   4.091        0.289       0.991   0.579   5.773        0.165       5.004
7     1.241   4.104        0.270       1.001   0.587   5.806        0.173       5.004
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======

No pair has a hold cell at its macro inputs. The inputs keep 2.664 ns of
setup slack or more at the slow corner, and the read path 0.952 ns or
more.

16.4 Hold Cells and Repair Buffers
----------------------------------

The 232 hold cells of r68 are 159 from hold repair and 73 delay cells of
the ECO round. The repair cells are given by class in the following table,
from ``make report-hold-buffers`` on r68. The hold report classes the
chains of hold repair only, so the 73 delay cells are not in it. A cell
whose chain has ends in two classes counts in each, so the classes add up
to 161 cells.

=========================================  ======  =====  ====================================
Class                                      Ends    Cells  Cause
=========================================  ======  =====  ====================================
Input port to register, needed in func     104     104    the port's minimum input delay of 0
fast                                                      against the capture latency
Input port to register, margin only        35      32     as above, slack under 0.10 ns
                                                          without the cell
Register to ring_clk register, shift fast  12      12     clk to ring_clk crossing, timed for
                                                          hold only in shift
Scan path to the next scan input           8       8      capture clock 0.22 ns later
Register to register, clk                  1       1      capture clock 0.14 ns later
Not needed on the final design             4       4      slack stays above the margin
                                                          without the cell
All                                        164     159
=========================================  ======  =====  ====================================

The placed cells of both releases are given by class in the following
table, from ``make report-repair-buffers`` on r54 and r68.

=======================================  ===========  ===========  ===========
Class                                    Release 2.1  Release 2.2  Saved
=======================================  ===========  ===========  ===========
Logic, synthesized                       16,714       16,720       -6
Spare cells and their ties               209          210          -1
Tie cells                                2,114        300          1,814
Antenna diodes                           48           46           2
Clock trees, all clocks                  1,477        1,378        99
Hold cells                               2,128        232          1,896
Port and scan port cells                 274          277          -3
Lockup latches                           2            4            -2
Scan enable tree                         594          598          -4
Reset trees                              577          579          -2
Design repair (slew, fanout, cap.)       1,891        1,980        -89
Setup repair                             2,470        1,702        768
All placed cells                         28,498       24,026       4,472
=======================================  ===========  ===========  ===========

Release 2.1's 2,128 hold cells are 2,127 of hold repair and one ECO delay
cell. Setup repair saved most at the macro outputs, whose read nets are now kept
from repair (release 2.1: 1,011 buffers there). Design repair rose by 89
cells, on slew (1,232 to 1,375). A flow run that took out again, after
repair on the tree, each repair buffer that no bar or path needed (r70)
removed 1,841, of which later repair put about 1,060 back: 778 fewer
placed cells for 0.1 ns less setup slack and the same power, so release
2.2 keeps r68.

16.5 Figures
------------

The figures of release 2.2's layout at both grades are given in the
following table beside release 2.1's (run s23, and the own clock skew from
s24, whose DEF equals r54's). Those of release 2.2 come from run s33,
which signed off r68 at both levels from a clean clone with the release
bars and ran the own checks there. The release run s35 of release 2.2's
commit gave the same figures and passed whole.

==================================  ===================  ===================  ===================  ===================
Figure                              Release 2.1, 115     Release 2.1, 135     Release 2.2, 115     Release 2.2, 135
==================================  ===================  ===================  ===================  ===================
Setup, func and mbist, slow         +1.053 ns            +0.409 ns            +1.883 ns            +0.632 ns
Hold, every mode, fast              +0.011 ns            +0.011 ns            +0.042 ns            +0.042 ns
Power, all-write window             173.0 mW             202.9 mW             173.40 mW            203.31 mW
Cells synthesized, placed           17,802, 28,498       17,802, 28,498       18,207, 24,026       18,207, 24,026
Utilization                         53.6%                53.6%                53.1%                53.1%
Global-route overflow, tracks       0                    0                    0                    0
Hold cells                          2,127                2,127                232                  232
Tie cells                           2,114                2,114                300                  300
clk tree cells, with gates          1,273 buffers        1,273 buffers        1,313                1,313
Clock skew, sign-off                0.312 ns             0.312 ns             0.321 ns             0.321 ns
Own clk skew, slow and fast         0.242, 0.173 ns      0.242, 0.173 ns      0.326, 0.178 ns      0.326, 0.178 ns
Static drop, all-write window       9.17 mV (0.765%)     10.76 mV (0.897%)    9.12 mV (0.760%)     10.70 mV (0.891%)
Own drop at 1.25 x, worst           not run              16.68 mV (1.39%)     not run              16.46 mV (1.37%)
Current density at 1.25 x, worst    not run              57% of the bar       not run              49% of the bar
==================================  ===================  ===================  ===================  ===================

The clk tree target of 900 cells is not met: 1,173 buffers from the tree
builder, 46 cells of the root chain and macro branches and 94 gates. Each
gate drives a single buffer, and the leaves at the edges of the gate
groups are part-filled. The gate groups need at least 643 leaves of eight
sinks, so the target leaves almost no room above the leaves.

The path exceptions cover 51,348 endpoints over the four modes of the 135
MHz grade on r68, from 19 distinct exceptions, equal to sign-off's count
(``make exception-table``, run s33; release 2.1: 50,680).

17 Release 3.0, the Deep-Capture Part
=====================================

Release 3.0 adds Tundra-TFM-D, a part for thick sections that holds 512
samples an A-scan instead of 256, so that the depth range doubles at a
given sample rate. It is built from the same RTL with a depth parameter
(top ``tfm_deep_top``, which holds ``tfm_top`` as ``u_tfm``), stores the
capture in sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist macros, runs at
115 MHz only and is signed off as level ``tfm_deep`` on its own layout,
r72. Its marks are IDENT 0x7F41 and IDCODE 0x10F32001. The Tundra-TFM
Block Specification, section 16, gives its beat order, memory map,
arithmetic, window, frame timing, MBIST length and status. Release 2.2's
part keeps its pins, registers and behaviour at levels ``tfm`` and
``tfm135``, on a layout rebuilt at the head (r74, flow record r71).
``make handoff LEVEL=tfm_deep`` builds the derivative's views in
``build/handoff/3.0/tfm_deep``, with the files of section 12 named after
``tfm_deep_top`` and the SDC of func, shift, capture and mbist at 115 MHz.

17.1 Pins and Outline
---------------------

The derivative has release 2.2's ports with their names, widths, layers
and edges. The die is 4,271.40 by 2,135.70 um (9.122 mm2), 2:1 with the
long side west to east, and the core 4,248.00 by 2,113.02 um at 52.9%
utilization. The pin spans are given in the following table, as pin
centres in um from the south-west corner of the die, as in section 2.

=====  ======================  ======  =====  ====  =====================
Edge   Port                    Layer   Dir    Bits  Span (um)
=====  ======================  ======  =====  ====  =====================
West   ``s_data``              Metal3  in     128   1,047.06 to 1,156.26
West   ``s_valid``             Metal3  in     1     1,079.82
West   ``s_ready``             Metal3  out    1     1,083.18
West   ``s_first``             Metal3  in     1     1,094.94
North  ``ring_clk``            Metal2  in     1     1,054.56
North  ``ring_rst_n``          Metal2  in     1     1,055.52
North  ``ring_in_valid``       Metal2  in     1     1,056.48
North  ``ring_in_data``        Metal2  in     32    1,057.44 to 1,087.20
North  ``rst_n``               Metal2  in     1     2,132.64
North  ``clk``                 Metal2  in     1     2,139.36
North  ``ring_out_data``       Metal2  out    32    3,183.84 to 3,213.60
North  ``ring_out_valid``      Metal2  out    1     3,214.56
East   ``p_data``              Metal3  out    24    1,038.66 to 1,067.22
East   ``p_valid``             Metal3  out    1     1,054.62
East   ``p_first``             Metal3  out    1     1,068.06
South  ``tdi``                 Metal2  in     1     2,016.48
South  ``tms``                 Metal2  in     1     2,017.44
South  ``trst_n``              Metal2  in     1     2,018.40
South  ``tck``                 Metal2  in     1     2,019.36
South  ``test_mode``           Metal2  in     1     2,020.32
South  ``tdo``                 Metal2  out    1     2,021.28
South  ``scan_out``            Metal2  out    16    2,125.92 to 2,147.04
South  ``scan_en``             Metal2  in     1     2,144.16
South  ``scan_in``             Metal2  in     16    2,237.28 to 2,255.52
=====  ======================  ======  =====  ====  =====================

The supply enters at five TopMetal1 taps a rail on the north edge, as in
release 2.2. Each trunk is three straps of 19 um, 2 um apart, in place of
two, because the all-write peak is 1.33 times release 2.2's at 115 MHz
and the trunks run 27% further south. The macros stand in four columns
and two rows of pairs, even macros in R0 above their pair channel and odd
ones in MX below it, with three openings of 356.69 um between the columns.

17.2 Clocks
-----------

The clocks, modes and port budgets are those of level ``tfm``. The clock
insertion of each clock at its registers is given in the following table,
from the own clock check on r72 under the flow's constraints (ns).

==========  =======================  =======================
Clock       Slow, min / mean / max   Fast, min / mean / max
==========  =======================  =======================
clk         3.659 / 3.836 / 3.965    1.627 / 1.715 / 1.792
ring_clk    4.103 / 4.211 / 4.287    1.802 / 1.857 / 1.918
tck         4.297 / 4.307 / 4.340    1.843 / 1.850 / 1.861
==========  =======================  =======================

The ``clk`` insertion is 0.42 ns longer at the slow corner than release
2.2's r74 (3.412 ns), because the die is wider. The Liberty views hold it
in every arc, and a chip that balances its own tree against the block's
must take it from the views. The macro clock leads each pair's own
launching registers and its read registers, as in section 16.3. The lead
and the worst slacks of each pair's two macros are given in the following
table (own clock check on r72, flow's constraints at 115 MHz, ns).

====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
Pair  Slow corner                              Fast corner
----  ---------------------------------------  ---------------------------------------
\     Lead    Input setup  Input hold  Read    Lead    Input setup  Input hold  Read
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
0     1.197   4.801        0.279       1.461   0.589   6.865        0.193       5.987
1     1.194   4.133        0.317       1.432   0.665   6.496        0.293       6.064
2     1.331   5.165        0.486       1.594   0.674   6.869        0.308       6.060
3     1.222   3.980        0.305       1.495   0.605   6.417        0.212       6.008
4     1.458   4.379        0.447       1.635   0.636   6.651        0.200       5.998
5     1.437   5.240        0.463       1.599   0.650   6.984        0.236       6.015
6     1.488   5.088        0.538       1.695   0.620   6.984        0.216       6.003
7     1.352   4.867        0.334       1.492   0.591   6.913        0.155       5.946
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======

The read path keeps 1.432 ns or more at 115 MHz. That slack does not
decide the grade. The 1024x64 macro's data sheet gives a one-cycle data
access and no cycle time shorter than it. The access is 7.35 ns at the slow
corner in the data sheet and up to 7.58 ns in the Liberty view, or 7.72 to
7.96 ns with the 5% derate, which is longer than the 7.407 ns period of the
135 MHz grade. The Liberty view has no minimum-period arc, so no timing
check compares the access with the macro's own next clock edge, and a
larger macro clock lead would only move the time at which the read
register samples. The derivative therefore has no 135 MHz grade. The
derated access of 7.96 ns fits one cycle up to 125.6 MHz, so about
125 MHz is the fastest clock for the derivative. At 115 MHz the access
leaves 0.74 ns of the cycle. The 512x64 macro of the base part, whose
data sheet gives 6.725 ns (7.06 ns derated), leaves 0.35 ns at 135 MHz.

17.3 Power by Window
--------------------

The power of each window is given in the following table at 115 MHz,
split into macros, clock tree, registers and the rest, from the own mode
power check on r72's final netlist with its SPEF at the typical corner.
The macro figures rest on the kit's typical macro energies (91.8 pJ a
read, 110.9 pJ a write), so every figure is an estimate. Logic is the
window's total less the macros.

=================================  ========  ==========  =========  ======  ========  ========
Window (mW)                        Macros    Clock tree  Registers  Rest    Total     Logic
=================================  ========  ==========  =========  ======  ========  ========
Imaging                            169.00    10.78       20.68      4.28    204.75    35.75
Acquisition, a beat a cycle        4.53      5.12        5.32       10.44   25.40     20.88
Memory test, all-write             204.09    11.35       15.43      0.45    231.32    27.23
Scan shift, BIST controls at rest  2.46      3.93        11.14      4.73    22.26     19.80
Idle, clocks running               0.01      4.36        0.92       0.00    5.29      5.28
=================================  ========  ==========  =========  ======  ========  ========

The all-write window of the memory test is the peak, 231.32 mW against
sign-off's 231.04 mW (run s39), 1.33 times release 2.2's 173.40 mW at
115 MHz, almost all of it in the macros. Imaging draws 204.75 mW. As in
section 16.2, the acquisition window's macro figure is under-booked by
the power engine: the two writes a cycle that the simulation counts come
to 25.51 mW, so the window's total is better taken as 46.38 mW.

Sign-off's static drop in the all-write window is 13.69 mV (1.141%) on
the worse rail, under its bar of 1.6%. At 1.25 times each workload's
peak the own drop check gives 22.38 mV (1.87%) in the all-write window
and 19.41 mV (1.62%) in imaging, under the limit of 24 mV (2%), with the
current density at most 61% of the bar (Via1 of VSS, imaging).

17.4 What Differs for Chip Integration
--------------------------------------

Against release 2.2's part, the chip sees the following.

- The block is 1.64 times the area (9.122 against 5.608 mm2) and 2:1 as
  before, so the floorplan of the chip changes. The pins keep their edges
  and layers, and their spans move with the die (section 17.1).
- A capture takes 8,192 beats (b = 512 t + 32 r + c), twice as long at
  the same stream rate. The first pixel still leaves 80 cycles after the
  frame start, one pixel every 32 cycles.
- A March C- run takes 10,242 cycles of operations and guard cycles, and
  ``s_ready`` stays low for about 10,245 cycles.
- IDENT reads 0x7F41 over the ring and IDCODE 0x10F32001 through the TAP.
  The register map is unchanged.
- The supply peak is 231 mW at 115 MHz in the memory test, against
  173 mW for release 2.2's part, and the five taps a rail carry it.
- The clock insertion is about 0.4 ns longer (section 17.2).

18 Release 4.0, Revision 4.0 of the Base Part
=============================================

Release 4.0 implements revision 4.0 of the Tundra-TFM Block Specification
in the base part, with 256 samples an A-scan in sixteen
RM_IHPSG13_1P_512x64_c2_bm_bist macros. Its generator takes the arithmetic
of Tundra-TFM-D, which fixes the erratum of the axis clamp that releases
1.0 to 3.0 carry (Tundra-TFM Block Specification, section 17.1). It is a
full-layer revision. One new layout, r75, built at 7.407 ns within the
frozen floorplan, is signed off as level ``tfm`` at 115 MHz and as level
``tfm135`` at 135 MHz. ``make handoff`` builds its views in
``build/handoff/4.0/tfm``, with the files of section 12. Tundra-TFM-D stays
release 3.0's part pin for pin, on layout r72 and with release 3.0's
netlist byte for byte, so its integration does not change.

18.1 Marks and Pins
-------------------

The marks and the arithmetic change against release 3.0's base part as the
following table gives.

===============================  ==========================  ==========================
Item                             Release 3.0                 Release 4.0
===============================  ==========================  ==========================
IDENT (ring, 0x000)              0x7F33, revision 3          0x7F34, revision 4
IDCODE (TAP)                     0x30F31001, version 3       0x40F31001, version 4
Axis clamp                       65,535 half-um              131,071 half-um
Leg while an axis clamps         from the clamped radius     forced to 2,047
===============================  ==========================  ==========================

The part number in the IDCODE stays 0x0F31. The ports, register map, port
budgets, outline of 3,349.08 by 1,674.54 um, macro placement and frame
timing are those of release 3.0's base part. The first pixel leaves at
``E`` + 80, one pixel follows every 32 cycles, and a pixel leaves 11 cycles
after its last pair is addressed. The memory test, the ring and
the TAP keep their cycles in each clock domain. The chip takes each pin's
place from release 4.0's LEF, as section 2 requires.

18.2 Pixels
-----------

A pixel changes only where one of its pairs has an axis beyond 32.767 mm
from an element and ``K`` is below 8,187 (46.07 MHz at 5,900 m/s). Every
other pixel is release 3.0's. The pairs that change are the following.

- A pair with an axis between 32.767 and 65.535 mm reads its geometric
  sample, where release 3.0 could read one too early. Where its geometric
  ``D`` passes 2,039 it now reads nothing.
- A pair with an axis beyond 65.535 mm is left out of the pixel, as a pair
  beyond the capture is. At a low rate its geometric ``D`` can still lie in
  the window, and the pixel then loses the pair. That can happen only while
  ``K`` is at most about 2,040 x 2^18 / (2^18 - 30 PITCH), which at
  5,900 m/s is 11.9 MHz at PITCH 300 um, 12.3 MHz at 600 um and 13.3 MHz at
  1,200 um, and 11.5 MHz for an axis in depth at any pitch.

Above that limit and below 46.07 MHz at 5,900 m/s, every pair that release
3.0 read early reads its geometric sample or, where its ``D`` passes 2,039,
none. The cases of the following table show both kinds, for the pair of
elements 0 and 15 at 5,900 m/s, with ``D`` and its sample index. In
``low_rate_1200`` 14 pairs whose geometric ``D`` lies inside the window are
left out.

===============  ======  =====  ======  ===================  ===========  ===========  ============
Case             RATE    ``K``  PITCH   Pixel (um)           Geometric    Release 3.0  Release 4.0
===============  ======  =====  ======  ===================  ===========  ===========  ============
erratum_25       6400    4,443  600     x 30,000, z 2,000    2,038 (254)  1,980 (247)  2,038 (254)
low_rate_1200    3200    2,221  1,200   x 56,536, z 2,000    1,917 (239)  1,112 (139)  left out
===============  ======  =====  ======  ===================  ===========  ===========  ============

18.3 What Changes for Chip Integration
--------------------------------------

Against release 3.0's base part, the chip and its software change in the
following points.

- Software that tells the parts apart by IDENT or IDCODE must take 0x7F34
  and 0x40F31001 as the base part. A check of IDENT bits 3 to 0 or of the
  IDCODE's version field reads 4, and a check of the part number alone
  passes as before. Releases 2.0 to 3.0 of the base part share 0x7F33 and
  0x30F31001, and Tundra-TFM-D reads 0x7F41 and 0x10F32001.
- Host logic that compensates for the erratum must act only on parts that
  read IDENT 0x7F31 to 0x7F33. That covers a grid held within 32.767 mm of
  every element, a sample rate held at 46.07 MHz or above, and any
  correction of the early samples, which would move release 4.0's
  geometric samples.
- A system that images with an axis beyond 65.535 mm below the limit of
  section 18.2 loses those pairs. It keeps each axis within 65.535 mm of
  every element, or runs above the limit of its pitch.
- The grades are equal in cycles but not in time. The Tundra-TFM Block
  Specification, section 14, gives the times at the TAP and the ring for
  each grade. A host that times the memory test in ``tck`` cycles, from
  Update-IR of MBIST_RUN to Capture-DR of MBIST_STATUS, needs 895 at
  115 MHz and 763 at 135 MHz. A second COMMIT is always accepted 7
  ``ring_clk`` edges after the first at 115 MHz and 6 at 135 MHz, so a host
  that commits again without reading STATUS bit 14 must wait that long.
  These times held for releases 2.1 to 3.0 as well.

18.4 Layout Figures
-------------------

The figures of release 4.0's layout come from layout r75 and its sign-off
at levels ``tfm`` and ``tfm135`` (runs s45 and s46), and from the own checks
on r75 at the 135 MHz grade. The outline, pins, macro placement and grid are
release 3.0's. The main figures are given in the following table beside
release 3.0's r74.

=================================  ========================  ========================
Figure                             Release 3.0 (r74)         Release 4.0 (r75)
=================================  ========================  ========================
Setup, func and mbist, slow        +0.485 ns at 135 MHz,     +0.721 ns at 135 MHz,
                                   +1.736 ns at 115 MHz      +1.972 ns at 115 MHz
Hold, every mode and corner        +0.045 ns                 +0.054 ns
Cells synthesized, placed          18,039, 24,393            17,475, 24,754
Cell area, utilization             516,739 um2, 53.1%        522,796 um2, 53.2%
clk tree cells                     1,238                     1,329
Clock skew, latency (sign-off)     0.324 ns, 3.729 ns        0.245 ns, 3.879 ns
Sign-off power, all-write          172.44 mW, 202.17 mW      173.69 mW, 203.65 mW
(115 MHz, 135 MHz)
Sign-off drop (115 MHz, 135 MHz)   0.758%, 0.888%            0.759%, 0.890%
=================================  ========================  ========================

The ``clk`` insertion at each clock's registers is given in the following
table, from the own clock check on r75 under the flow's constraints (ns).

==========  =======================  =======================
Clock       Slow, min / mean / max   Fast, min / mean / max
==========  =======================  =======================
clk         3.401 / 3.532 / 3.630    1.513 / 1.605 / 1.702
ring_clk    3.994 / 4.035 / 4.146    1.709 / 1.753 / 1.859
tck         3.665 / 3.667 / 3.688    1.596 / 1.598 / 1.606
==========  =======================  =======================

The macro clock leads each pair's launching registers as in section 16.3.
The lead and the worst slacks of each pair's two macros are given in the
following table (own clock check on r75, flow's constraints at 135 MHz,
ns). No hold cell stands on a macro input.

====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
Pair  Slow corner                              Fast corner
----  ---------------------------------------  ---------------------------------------
\     Lead    Input setup  Input hold  Read    Lead    Input setup  Input hold  Read
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
0     1.296   3.349        0.344       1.155   0.616   5.453        0.215       5.080
1     1.243   3.251        0.330       1.091   0.645   5.358        0.245       5.095
2     1.252   4.263        0.350       1.095   0.606   5.841        0.217       5.088
3     1.386   4.055        0.380       1.174   0.657   5.766        0.233       5.130
4     1.204   3.788        0.205       1.011   0.550   5.726        0.119       4.992
5     1.516   4.099        0.491       1.297   0.640   5.873        0.208       5.082
6     1.484   3.726        0.452       1.321   0.627   5.618        0.186       5.098
7     1.335   3.923        0.310       1.103   0.571   5.828        0.132       4.998
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======

The power of each window at the 135 MHz grade is given in the following
table (own mode-power check on r75, typical corner, estimates on the kit's
typical macro energies, mW). The generator's own cells take 3.89 mW of the
imaging window's logic power (r74: 3.76 mW), and the larger clk tree takes
12.57 mW (r74: 11.35 mW).

====================================  ======  ==========  =========  =====  ======  =====
Window                                Macros  Clock tree  Registers  Rest   Total   Logic
====================================  ======  ==========  =========  =====  ======  =====
Imaging                               148.87  12.57       24.24      4.78   190.46  41.59
Acquisition, a beat a cycle           4.27    5.59        6.43       9.11   25.41   21.14
Memory test, all-write                172.81  13.06       17.89      0.50   204.25  31.44
Scan shift, BIST controls at rest     2.44    3.80        11.02      4.07   21.33   18.88
Idle, clocks running                  0.01    4.82        1.04       0.00   5.87    5.86
====================================  ======  ==========  =========  =====  ======  =====

The acquisition window's macro figure is under-booked by the power engine,
as in section 16.2. With the writes counted at the kit's energy its total is
42.74 mW.

The drop and current density at 1.25 times each workload's peak at the
135 MHz grade are given in the following table (own drop check on r75). The
density is given against the bar of 70% of the LEF limit.

=================  =========  =============  ==============  ======================
Workload           Power      Drop, VDD      Drop, VSS       Worst density
=================  =========  =============  ==============  ======================
All-write (MBIST)  254.6 mW   16.45 mV       16.44 mV        49% of the bar (Via1,
                              (1.37%)        (1.37%)         VDD), 34% of the limit
Imaging            241.9 mW   15.47 mV       15.08 mV        51% of the bar (Via1,
                              (1.29%)        (1.26%)         VSS), 36% of the limit
=================  =========  =============  ==============  ======================

About 43% of the worst drop lies in the TopMetal1 trunks, 24 to 28% in the
narrow TopMetal1 straps and 22 to 24% in the Metal5 straps, and the
split of both layouts by region is given in the flow record r75,
section 6.

19 Release 5.0, the Square-Outline Part
=======================================

Release 5.0 adds Tundra-TFM-S, revision 4.0 of the base part laid out for
the square slot of a second instrument ASIC, with the acquisition block to
its south and the scan converter to its north. Its top ``tfm_square_top``
holds ``tfm_top`` as ``u_tfm`` at depth 256 with IDENT 0x7F51 and IDCODE
0x10F33001, and nothing else. The part runs at 115 MHz only and is signed
off as level ``tfm_square`` on its own layout, r76. Its ports, registers,
clocks, modes, port budgets, frame timing, memory test and TAP are those of
revision 4.0 at 115 MHz, and only the outline, the pin edges, the
floorplan, the grid, the clock and scan layout and the marks differ. The
Tundra-TFM Block Specification, section 18, gives the part. The parts of
release 4.0 keep their layouts, r75 at levels ``tfm`` and ``tfm135`` and
r72 at ``tfm_deep``.

``make handoff LEVEL=tfm_square`` builds the part's views in
``build/handoff/5.0/tfm_square``, with the files of section 12 named after
``tfm_square_top`` and the SDC of func, shift, capture and mbist at
115 MHz. Unless a figure names another run, the figures of this section
come from layout r76 (DEF sha256 487797d5), its record run s52
(``signoff run signoff/tfm_square.toml --record``, passed whole) and the
own checks of ``make checks LEVEL=tfm_square`` in
``build/checks/tfm_square/5.0``. The earlier run s51 without the record
gave the same slacks, power and drop, with every group passing but the
record row. Both runs read the same DEF. Run s52 read the GDS that the flow
wrote again after s51 had begun (sha256 b3a9f3e1 against e4bdecaf), and
DRC and LVS passed on both. The
flow record r76 gives the runs that led to the layout.

19.1 Pins and Outline
---------------------

The die is 2,366.88 by 2,366.28 um (5.601 mm2) and the core 2,343.84 by
2,343.60 um, at 53.08% utilization (own utilization check). The pin spans
are given in the following table, as pin centres in um from the south-west
corner of the die, as in section 2. The pins on the north and south edges
are on Metal2 and those on the west and east edges on Metal3, 0.20 um wide
and 0.72 um deep, and the chip takes each pin's place from the part's LEF.

=====  ======================  ======  =====  ====  =====================
Edge   Port                    Layer   Dir    Bits  Span (um)
=====  ======================  ======  =====  ====  =====================
West   ``ring_out_valid``      Metal3  out    1     2,259.18
West   ``ring_out_data``       Metal3  out    32    2,260.02 to 2,286.06
West   ``ring_clk``            Metal3  in     1     2,291.94
West   ``ring_rst_n``          Metal3  in     1     2,292.78
West   ``ring_in_valid``       Metal3  in     1     2,293.62
West   ``ring_in_data``        Metal3  in     32    2,294.46 to 2,320.50
North  ``clk``                 Metal2  in     1     1,180.32
North  ``rst_n``               Metal2  in     1     1,187.04
North  ``p_first``             Metal2  out    1     1,198.56
North  ``p_valid``             Metal2  out    1     1,199.52
North  ``p_data``              Metal2  out    24    1,200.48 to 1,222.56
East   ``scan_in``             Metal3  in     16    30.66 to 43.26
East   ``scan_out``            Metal3  out    16    78.54 to 93.66
East   ``trst_n``              Metal3  in     1     94.50
East   ``tms``                 Metal3  in     1     95.34
East   ``test_mode``           Metal3  in     1     96.18
East   ``tdo``                 Metal3  out    1     97.02
East   ``tdi``                 Metal3  in     1     97.86
East   ``tck``                 Metal3  in     1     98.70
East   ``scan_en``             Metal3  in     1     99.54
South  ``s_data``              Metal2  in     128   1,093.92 to 1,217.76
South  ``s_first``             Metal2  in     1     1,209.12
South  ``s_ready``             Metal2  out    1     1,212.96
South  ``s_valid``             Metal2  in     1     1,218.72
=====  ======================  ======  =====  ====  =====================

The 39 test pins on the east edge and both ring groups on the west edge
stand beside the south and north bands, clear of the macro columns. The
supply enters at five TopMetal1 taps a rail on the north edge, at y =
2,356.28 to 2,366.28 um, each two 19 um straps with a 2 um slit. Their
places are given in the following table.

=====  ======  ======================  =====  ======  ======================
Rail   Tap     x span (um)             Rail   Tap     x span (um)
=====  ======  ======================  =====  ======  ======================
VDD    1       133.34 to 173.34        VSS    1       370.03 to 410.03
VDD    2       606.72 to 646.72        VSS    2       843.41 to 883.41
VDD    3       1,080.10 to 1,120.10    VSS    3       1,316.78 to 1,356.78
VDD    4       1,553.47 to 1,593.47    VSS    4       1,790.16 to 1,830.16
VDD    5       2,026.85 to 2,066.85    VSS    5       2,263.54 to 2,303.54
=====  ======  ======================  =====  ======  ======================

19.2 Floorplan and Grid
-----------------------

The macros stand in two columns of four pair stacks, pairs 0 to 3 west (x
= 28.80 to 813.28 um) and pairs 4 to 7 east (x = 1,548.00 to 2,332.48 um),
from north to south. Each stack holds its even macro in R0 above and its
odd macro in MX below a pair channel of 122.4 um between the pin edges, and
the stacks stand 20.52 um apart. The core column between the macro columns
is 734.72 um wide, the north band 140.40 um and the south band 121.32 um.
The macro places, which the floorplan stage's log prints, are given in the
following table. The east column holds its pairs at the same y.

====  ====================  ====================
Pair  Even macro (R0), y    Odd macro (MX), y
====  ====================  ====================
0, 4  2,023.20 um           1,709.46 um
1, 5  1,497.60 um           1,183.86 um
2, 6  972.00 um             658.26 um
3, 7  446.40 um             132.66 um
====  ====================  ====================

Every net that enters a pair channel from outside it enters through a
buffer at the channel's mouth in the core column. Global placement put in
2,215 of them, and design repair's buffer removal left 893 (repair-buffer
report). Without them the floorplan check of the first placement found 98
crossing nets on 66 tracks in the 17 um margin west of the west column,
because placement estimates ran the write bus and the BIST controls
straight over the macro stacks. With them the busiest margin held 15
crossing nets on 88 tracks on the first placement, and on r76 the busiest
opening is the core column itself with 463 crossing nets on 2,831 tracks
(16%). Global routing ends with no overflow (flow record r76).

The ten trunks, two 19 um TopMetal1 straps each, stand at a uniform pitch
of 236.69 um, a tenth of the die width, over the whole width, the core
column included. They are shifted together by 35.0 um, so that no trunk
stands over a side edge of a macro column. The first route without the
shift left 250 TopVia1 markers there (64 cut shorts, 178 cut spacings and
8 minimum cuts), where the core grid and the macro grid put cuts side by
side, and the route of r76 has none. Between the trunks stand 79 narrow
TopMetal1 straps of 4 um. Metal5 straps cross the core every 12 rows, 13
Metal5 straps fill the top rows, and the macro grids lay Metal5 over each
macro's Metal4 stripes. Each trunk keeps two straps, because the first solve of the grid
stayed under 20 mV at 1.25 times the all-write peak (19.35 mV, section
19.5).

19.3 Clocks
-----------

The clocks, modes and port budgets are those of level ``tfm``. The
insertion of each clock at its registers and their skew are given in the
following table, from the own clock check on r76 under the flow's
constraints (ns).

==========  =====  ===========================  ===========================
Clock       Sinks  Slow: min / mean / max       Fast: min / mean / max
                   (skew)                       (skew)
==========  =====  ===========================  ===========================
clk         4,758  3.514 / 3.679 / 3.807        1.589 / 1.667 / 1.753
                   (0.293)                      (0.164)
ring_clk    324    4.362 / 4.386 / 4.481        1.986 / 2.001 / 2.105
                   (0.119)                      (0.120)
tck         50     3.969 / 3.989 / 3.993        1.752 / 1.761 / 1.764
                   (0.025)                      (0.013)
==========  =====  ===========================  ===========================

The ``clk`` insertion is 0.15 ns longer at the slow corner than r75's
(3.532 ns mean, section 18.4). The Liberty views hold it in every arc, so a
chip that balances its own tree against the block's takes it from the
views. The ``clk`` tree holds 1,240 cells: 1,088 from the tree builder, 58
in the root chain and the macro branches and 94 gates (r75: 1,329). Sign-off
gives a clock skew of 0.274 ns and a latency of 4.188 ns (run s52; r75:
0.245 and 3.879 ns).

The macro clock leads each pair's launching registers as in section 16.3,
and it must be at least 1.05 ns at the slow corner and 0.41 ns at the fast
one. The lead and the worst slacks of each pair's two macros are given in
the following table (own clock check on r76, flow's constraints at
115 MHz, ns). Every lead lies within the check's bounds of 1.05 to 1.70 ns
at the slow corner and 0.41 ns or more at the fast one.

====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
Pair  Slow corner                              Fast corner
----  ---------------------------------------  ---------------------------------------
\     Lead    Input setup  Input hold  Read    Lead    Input setup  Input hold  Read
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======
0     1.161   5.065        0.254       2.285   0.595   6.876        0.208       6.321
1     1.119   4.721        0.174       2.200   0.529   6.783        0.126       6.236
2     1.353   4.459        0.364       2.465   0.562   6.773        0.140       6.277
3     1.405   4.955        0.363       2.394   0.563   6.954        0.119       6.232
4     1.189   5.589        0.332       2.340   0.635   7.045        0.261       6.362
5     1.286   5.173        0.362       2.405   0.622   6.995        0.222       6.338
6     1.475   4.653        0.484       2.513   0.592   6.852        0.175       6.282
7     1.611   4.301        0.583       2.615   0.629   6.710        0.193       6.295
====  ======  ===========  ==========  ======  ======  ===========  ==========  ======

The pixel port registers stand by the ``clk`` root at the middle of the
north band and are clocked up to 0.44 ns ahead of the mean arrival from
which the pixel port budget counts. The ECO round therefore puts a port's
hold delay cell ahead of the port's output buffer, and it takes up to five
hold rounds.

19.4 Power by Window
--------------------

The power of each window is given in the following table at 115 MHz, from
the own mode power check on r76's final netlist with its SPEF at the
typical corner. The macro figures rest on the kit's typical macro energies,
so every figure is an estimate. Logic is the window's total less the
macros.

=================================  ========  ==========  =========  ======  ========  ========
Window (mW)                        Macros    Clock tree  Registers  Rest    Total     Logic
=================================  ========  ==========  =========  ======  ========  ========
Imaging                            126.80    10.56       20.86      3.80    162.02    35.22
Acquisition, a beat a cycle        3.64      4.60        5.70       7.38    21.33     17.69
Memory test, all-write             147.19    10.98       15.27      0.46    173.89    26.70
Scan shift, BIST controls at rest  2.44      3.71        11.04      3.89    21.08     18.64
Idle, clocks running               0.01      3.91        0.91       0.00    4.83      4.83
=================================  ========  ==========  =========  ======  ========  ========

The memory test's all-write window is the peak, and sign-off gives
173.54 mW for it (run s52; r75 at 115 MHz, run s45: 173.69 mW). The
generator's own cells take 3.34 mW of the imaging window's logic power
(9.5%). As in section 16.2, the acquisition window's macro figure is
under-booked by the power engine, and with its two writes a cycle counted
at the kit's energy the window's total is 36.09 mW.

19.5 Drop and Density
---------------------

Sign-off's static drop in the all-write window is 12.46 mV (1.038%) on the
worse rail (run s52), under its bar of 1.6%, against r75's 0.759% at
115 MHz, because the trunks run 2.34 mm from the north taps where the 2:1
part's run 1.65 mm. The drop and current density at 1.25 times each
workload's peak are given in the following table (own drop check on r76).
The density is given against the bar of 70% of the LEF limit and against
the limit.

=================  =========  =============  ==============  ======================
Workload           Power      Drop, VDD      Drop, VSS       Worst density
=================  =========  =============  ==============  ======================
All-write (MBIST)  216.9 mW   18.05 mV       19.35 mV        44% of the bar (Via1,
                              (1.50%)        (1.61%)         VSS), 31% of the limit
Imaging            206.0 mW   16.78 mV       17.86 mV        41% of the bar (Via1,
                              (1.40%)        (1.49%)         VSS), 29% of the limit
=================  =========  =============  ==============  ======================

The limit is 24 mV (2%). The worst node of VSS lies at pair 3's odd macro
in the south-west corner in both windows, and that of VDD at pair 7's odd
macro in the south-east corner in the all-write window, farthest from the
north taps. Metal1 of VSS reaches 41% of the bar in the all-write window.
The busiest tap is VSS tap 1, with 30.3% of its rail's current in the
all-write window, 54.7 mA at 1.25 times the peak.

The drop-split check splits the worst drop of each all-write solve by
region. The shares are given in the following table beside r75's, whose
own checks ran at the 135 MHz grade, so r75's drop is that of 1.25 times
its 135 MHz peak (254.6 mW, section 18.4; flow record r75, section 6).
The figures are in mV with their share of the worst drop.

===========================  ===============  ===============  ===============  ===============
Region                       r76, VDD         r76, VSS         r75, VDD         r75, VSS
===========================  ===============  ===============  ===============  ===============
Worst drop                   18.05            19.35            16.45            16.44
TopMetal1 trunks             8.45 (46.8%)     7.39 (38.2%)     7.05 (42.8%)     7.01 (42.6%)
TopMetal1 narrow straps      5.31 (29.4%)     5.95 (30.8%)     4.59 (27.9%)     4.00 (24.3%)
Metal5 over the macros       1.55 (8.6%)      1.87 (9.7%)      1.35 (8.2%)      1.58 (9.6%)
Metal5 over the rows         1.59 (8.8%)      2.27 (11.7%)     2.24 (13.6%)     2.30 (14.0%)
Metal4 stripes of macros     0.14 (0.8%)      0.39 (2.0%)      0.12 (0.7%)      0.25 (1.5%)
Metal1 rails                 0.65 (3.6%)      0.93 (4.8%)      0.77 (4.7%)      0.87 (5.3%)
Via cuts, all layers         0.37 (2.0%)      0.54 (2.8%)      0.33 (2.0%)      0.42 (2.6%)
===========================  ===============  ===============  ===============  ===============

The trunks and the narrow straps, which grow with the part's height, hold
69 to 76% of the square part's worst drop, against 67 to 71% on r75. In
the imaging window the shares are alike: the trunks take 47.2% of VDD's
16.78 mV and 38.8% of VSS's 17.86 mV, and the narrow straps 29.3 and
31.1%.

19.6 Timing
-----------

The worst slacks of each mode at each corner are given in the following
table, from sign-off run s52 (ns).

=========  ==============  ==============  ==============  ==============  ==============  ==============
Mode       Slow setup      Slow hold       Typical setup   Typical hold    Fast setup      Fast hold
=========  ==============  ==============  ==============  ==============  ==============  ==============
func       +1.119          +0.162          +2.886          +0.108          +3.324          +0.055
mbist      +1.119          +0.162          +2.886          +0.108          +3.324          +0.055
shift      +12.509         +0.162          +15.091         +0.108          +16.522         +0.041
capture    +8.786          +0.162          +13.109         +0.108          +15.512         +0.055
=========  ==============  ==============  ==============  ==============  ==============  ==============

The slow setup of func and mbist is +1.119 ns against r75's +1.972 ns at
115 MHz (run s45). The part is synthesized and laid out at 8.696 ns, where
r75 was built at 7.407 ns for both grades, so repair sizes its paths only
to 115 MHz. The ECO round's own extraction gave +1.031 ns of slow setup,
+0.043 ns of fast hold and +0.042 ns of fast hold in shift.

The speed study of r76 at the slow corner (not sign-off) reaches 7.544 ns
(132.5 MHz) in func and in mbist. Its three worst families at 8.696 ns are
all in the generator and all limited by logic depth, as the following
table gives.

====  ============================================  ====  ======  =====
Rank  Family                                        Ends  Slack   Gates
====  ============================================  ====  ======  =====
1     ``u_tfm.u_tof.radicand``                      70    +1.118  36
2     ``u_tfm.u_tof.g_step.g_next.remainder_in``    154   +1.240  35
3     ``u_tfm.u_tof.root``                          36    +1.258  37
====  ============================================  ====  ======  =====

The paths that the square floorplan makes long, and the shift mode, are
given in the following table, from the path-group report and the scan-enable report on r76 (own
extraction, ns). The write path runs from the beat register at the south
end of the core column to the write registers of all eight pair channels,
1,104 ends, and its worst end lies in pair 0's channel at the north-west
corner, about 1.6 mm north and 1.2 mm west of the beat register. The
adopted configuration stands in the west half of the north band by the
ring node, and its 237 ends include the sequencer's grid registers in the
core column, which hold its worst setup end.

=============================  ======================  ===========================
Path                           Setup, slow             Hold
=============================  ======================  ===========================
Write path                     +2.917                  +0.267 fast
Adopted configuration          +1.338                  +0.157 fast
Shift mode, every path         +12.509                 +0.042 fast
``scan_en`` in capture         +8.787                  +1.230 slow, +0.429 fast
=============================  ======================  ===========================

The ``scan_en`` tree has 964 buffers and inverters in 14 levels and
reaches its last load 6.425 ns after the port at the slow corner.

19.7 Cells by Class
-------------------

Synthesis gives 17,485 cells (sign-off's count, run s52) against r75's
17,475. The generator ``u_tof`` comes out at 4,183 cells and 59,796 um2
against r75's 4,239 cells and 60,462 um2, since the part is synthesized at
8.696 ns and r75 at 7.407 ns. The placed cells are given by class in the
following table, from ``make report-repair-buffers`` on r76 and on r75.

=======================================  ===========  ===========
Class                                    r76          r75
=======================================  ===========  ===========
Logic, synthesized                       16,618       16,617
Spare cells and their ties               210          210
Tie cells                                300          300
Antenna diodes                           12           44
Clock trees, all clocks                  1,320        1,392
Hold cells                               231          226
Port and scan port cells                 273          277
Lockup latches                           4            4
Scan enable tree                         525          655
Reset trees                              342          615
Channel mouth buffers                    893          0
Design repair (slew, fanout, cap.)       2,027        1,878
Setup repair                             1,056        2,536
All placed cells                         23,811       24,754
=======================================  ===========  ===========

The hold cells are 156 from hold repair and 75 delay cells of the ECO round
(r75: 173 and 53). Setup repair puts in 1,480 fewer cells than r75's,
which was built at 7.407 ns. The scan enable tree's figure counts the
cells that its builder placed, and the 964 cells of section 19.6 include
the buffers that repair added to it.

19.8 What Differs for Chip Integration
--------------------------------------

Against the 2:1 part of release 4.0, the chip sees the following.

- The block is square, 2,366.88 by 2,366.28 um (5.601 mm2, against
  5.608 mm2), for a square slot with the acquisition block to the south
  and the scan converter to the north. The floorplan of the chip changes.
- The pins stand on other edges (section 19.1). The sample stream enters
  at the middle of the south edge, and the pixel stream leaves at the
  middle of the north edge beside ``clk`` and ``rst_n``. The ring enters
  and leaves on the west edge by the north corner, ``ring_in`` above
  ``ring_out``, and the TAP and scan ports stand on the east edge by the
  south corner. Each pin takes the layer of its edge, so the ring, TAP
  and scan pins are now on Metal3 and the stream and pixel pins on
  Metal2.
- The supply still enters only at five TopMetal1 taps a rail on the north
  edge, at the places of section 19.1, and the chip's grid must feed all
  ten. The block's drop budget of 1.6% at the peak (section 7) holds, and
  sign-off's 1.038% uses about two thirds of it, where r75's 0.759% used
  about half. The busiest tap carries about 44 mA at the all-write
  peak.
- The part runs at 115 MHz only. The hand-off holds the SDC of func,
  shift, capture and mbist at 115 MHz and no 135 MHz file, and its Liberty
  views are written with the 115 MHz clocks. ``make handoff
  LEVEL=tfm_square`` builds them in ``build/handoff/5.0/tfm_square``,
  named after ``tfm_square_top`` (``tfm_square_top.gds``,
  ``tfm_square_top.lef`` and so on).
- IDENT reads 0x7F51 over the ring and IDCODE 0x10F33001 through the TAP,
  part number 0x0F33. Software that tells the parts apart by their marks
  must take these as Tundra-TFM-S. The register map, the frame timing and
  the times at the TAP and the ring of the 115 MHz grade are unchanged.
- The ``clk`` insertion is about 0.15 ns longer at the slow corner than
  r75's (section 19.3).

19.9 Hand-off Read-back
-----------------------

The release run of release 5.0 built the part's views from a clean clone
(``make handoff LEVEL=tfm_square``, run s57) and read each corner's
Liberty view, SPEF and func SDC back in a session of its own against the
figures of its sign-off run, as section 11 describes. The figures are
given in the following table.

=======  ======  =============  =============  ===============
Corner   Check   Hand-off (ns)  Sign-off (ns)  Difference (ps)
=======  ======  =============  =============  ===============
Slow     Setup   1.1183         1.1193         -1.1
Slow     Hold    0.1622         0.1623         -0.1
Fast     Setup   3.3243         3.3241         +0.2
Fast     Hold    0.0514         0.0553         -3.9
=======  ======  =============  =============  ===============

No figure differs by more than 10 ps, and each difference leaves the view
on the safe side but the fast-corner setup, which reads 0.2 ps more
slack. The manifest of ``build/handoff/5.0/tfm_square/results`` names the
part Tundra-TFM-S, revision 4.0, release 5.0 and the marks 0x7F51 and
0x10F33001, and lists each file with its sha256.

20 Release 5.1, Four Mends in Every Part
========================================

Release 5.1 changes four behaviours of the RTL that all three parts share
and lays each part out again: r77 at levels ``tfm`` and ``tfm135``, r78 at
``tfm_deep`` and r79 at ``tfm_square`` (flow record r77). Pins, outlines,
floorplans, grids, marks, registers, frame timing and port budgets are
those of release 5.0, so the chip's floorplan and wiring stay. ``make
handoff`` builds each part's views in ``build/handoff/5.1/LEVEL``. Unless
a figure names another run, the figures of this section come from the
record runs s65 (``tfm``), s66 (``tfm135``), s67 (``tfm_deep``) and s68
(``tfm_square``), each SIGNOFF PASS, and the own checks on the same
layouts.

20.1 What Differs for Chip Integration
--------------------------------------

Against release 5.0, the chip sees the following.

- A new TAP instruction becomes current on the falling edge of ``tck`` in
  Update-IR, and IDCODE on the falling edge in Test-Logic-Reset, as IEEE
  1149.1 asks. A tester that stops ``tck`` low in Update-IR after loading
  MBIST_RUN now starts the memory test. ``s_ready`` falls at the fifth
  ``clk`` edge after that falling edge (Tundra-TFM Block Specification,
  section 8.2), about half a ``tck`` cycle earlier than before.
- MBIST_STATUS shows done from ``tck`` edge 895 at 115 MHz and 763 at
  135 MHz as before, and from edge 1,785 at Tundra-TFM-D, one or two
  edges earlier. A wait of 1,786 edges (section 16.6) still serves, and so do the
  waits of section 9.
- MBIST_STATUS captured in the few ``tck`` cycles after ``rst_n`` falls
  reads the last run's result or zero, never a pass that no run gave
  (section 8.3).
- STATUS keeps the core's generation and frame counts through a ring reset
  alone, and after a core reset the first generation shows one ``clk``
  cycle later, behind the counts' zero flag (section 5.3).
- The clk to ``ring_clk`` crossing carries one more bit, the zero flag,
  under the same bound and reason (section 5). The hand-off SDC of every
  mode keeps its exceptions.

20.2 Layout Figures
-------------------

The figures of the new layouts that sign-off and the own checks gave are
given in the following table (ns unless marked). The own drop is that of
the worst rail at 1.25 times the peak of the all-write window, against the
limit of 24 mV (2%).

============================  ==============  ==============  ==============
Figure                        r77, tfm135     r78, tfm_deep   r79, tfm_square
============================  ==============  ==============  ==============
Setup, slow, func             +0.594          +1.008          +1.144
Setup, slow, shift            +6.772          +8.131          +8.771
Hold, fast, worst mode        +0.044          +0.048          +0.043
Setup and hold (flow, ECO)    +0.629, +0.044  +1.068, +0.061  +1.140, +0.050
Static drop at the peak       0.906% at       1.159% at       1.044% at
                              203.28 mW       230.40 mW       173.91 mW
Own drop, 1.25 times peak     16.46 mV, VDD   22.42 mV, VSS   19.39 mV, VSS
Port skew                     0.129           0.198           0.162
Macro clock lead, slow        1.190 to 1.461  1.319 to 1.504  1.263 to 1.512
Macro clock lead, fast        0.591 to 0.673  0.565 to 0.623  0.531 to 0.599
clk skew, slow (own)          0.255           0.353           0.335
clk tree cells (own)          1,263           1,362           1,333
Placed cells                  23,549          24,014          24,204
============================  ==============  ==============  ==============

At 115 MHz, ``tfm`` has +1.845 ns of slow setup on r77 (s65) and a static
drop of 0.773% at 173.38 mW. The imaging window's logic power at 135 MHz
is 40.99 mW on r77 (own mode-power check), of which the clk tree takes
12.20 mW, against 41.59 mW on r75.

20.3 Hand-off Read-back
-----------------------

``make handoff`` and ``make handoff-results`` built each part's views from
the main build's layouts and read each corner's Liberty view, SPEF and
func SDC back in a session of its own against the record runs' figures,
as section 11 describes. The figures are given in the following table (ns
for the slacks).

==========  ======  ==================  ==================  ==================
Level       Corner  Setup, hand-off     Hold, hand-off      Largest
                    and sign-off        and sign-off        difference
==========  ======  ==================  ==================  ==================
tfm         Slow    +1.8442, +1.8452    +0.2181, +0.2178    1.0 ps
tfm         Fast    +3.3174, +3.3152    +0.0557, +0.0576    2.3 ps
tfm135      Slow    +0.5932, +0.5942    +0.2181, +0.2178    1.0 ps
tfm135      Fast    +2.3909, +2.4164    +0.0557, +0.0576    25.5 ps
tfm_deep    Slow    +1.0077, +1.0083    +0.2203, +0.2242    4.0 ps
tfm_deep    Fast    +3.3478, +3.3468    +0.0594, +0.0600    1.1 ps
tfm_square  Slow    +1.1437, +1.1441    +0.1580, +0.1646    6.6 ps
tfm_square  Fast    +3.2547, +3.2561    +0.0411, +0.0426    1.5 ps
==========  ======  ==================  ==================  ==================

The one difference over 10 ps is again the output setup at the fast
corner and 135 MHz (section 11), and the views err on the safe side by
25.5 ps. Every SDC of the hand-off gives the same endpoint slacks as the
project's own constraints in each mode.

The release run of release 5.1 (s69) built the views again from a clean
clone of commit 08285e4 against its own sign-off reports, with the same
figures at every level.
