.. ==============================================================================
.. design_review.rst            Review findings and their cover
.. ==============================================================================

===============================
Tundra-TFM Design Review Record
===============================

1 Findings
==========

The plan was reviewed against the requirements before design work, and a
second time later. Each finding below is a failing case worked through the
plan, with its severity, the change made, and the test or run that covers
it. Bench runs are named as in the testbench's run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Ring writes to origin, step and count straddle frame start, so one
       frame mixes old and new values; a multi-bit word sampled in its
       changing cycle reads torn; a toggle qualifier turns a ring reset into
       a transfer depending on the transfer count.
     - High
     - Staging registers, COMMIT into a held set, four-phase level
       handshake, held set frozen and further commits refused until it
       completes, adoption on a synchronized rising request outside imaging,
       held set kept through a ring reset, resend after a core reset.
     - Bench ``commit``: commit in every cycle around frame start, two
       commits in one frame, each reset in each handshake phase at odd and
       even transfer counts.
   * - DR-2
     - After an abort at beat 1,000 the sender's held beat is stored as beat
       0, and every later frame stays shifted.
     - High
     - ``s_first`` marks beat 0; after a core reset or MBIST run the write
       path discards beats until ``s_first``.
     - Bench ``resets`` and ``mbist``: abort in mid-capture, then a full
       frame checked against the model.
   * - DR-3
     - An asynchronously cleared output register changes between edges, so
       a neighbour samples a half-cleared flit or pixel.
     - Medium
     - Output port registers are cleared through their data input by a reset
       synchronized on both edges.
     - Bench ``resets``: each reset at several points of a port transfer, no
       partial flit or pixel.
   * - DR-4
     - A pixel count of zero never ends imaging, so no corrected count can be
       adopted.
     - Medium
     - NX and NZ hold the count minus one (1 to 256).
     - Model rows and bench ``edges``: 1 and 256 pixels on each axis.
   * - DR-5
     - An 11-bit leg wraps at 2,048 eighths and reads a ghost sample.
     - Medium
     - Legs saturate at 2,047, D is 12 bits, so a saturated leg always
       leaves the window; the square-root input covers the clamped extremes.
     - Model rows and bench ``edges``: legs at 2,046, 2,047 and beyond, i at
       254 and 255.
   * - DR-6
     - The requirements set the sound speed by register, the plan had only
       samples per length.
     - Medium
     - SPEED and RATE registers and a serial divider for K after each
       adoption.
     - Model rows and bench ``edges``: two sound speeds.
   * - DR-7
     - A clamp of the magnitude at 65,535 can never act, and its mutants
       cannot be killed.
     - Low
     - No clamp; the bound of 65,280 is stated.
     - Mutant run; model row that reaches 65,280.
   * - DR-8
     - A second generator for the transmit leg doubles the generator and can
       round differently from the receive leg.
     - Low
     - One generator fills a double-buffered leg table for both legs.
     - Model row D(t, r) = D(r, t); first synthesis record.
   * - DR-9
     - A smaller cell count shrinks the outline at 53% and starves the
       north-south channels, crossed by about 420 signals per macro row.
     - Medium
     - Ring node and configuration in the middle band, outline derived from
       the synthesized area, channels narrowed first, columns paired if
       needed.
     - Floorplan run after the first synthesis; channel track demand in the
       floorplan check in CI.
   * - DR-10
     - The all-write element of March C- draws 147 mW of macro power, above
       the average, and one IR workload would never show it.
     - Medium
     - Peak taken as the higher of imaging and the w0 window; the other
       measured by the project's own script; Metal5 straps over each macro
       at 6% or more per rail.
     - Power and IR runs at both workloads.
   * - DR-11
     - tdo launched on the falling edge cannot meet a 50% budget counted to
       the next rising edge.
     - High
     - The tdo budget counts from its launching falling edge, stated in the
       constraints with its reason.
     - Sign-off timing of tdo in all four modes at both corners.
   * - DR-12
     - A TopMetal1 trunk wider than 30 um needs slits that the grid
       generator does not draw.
     - Medium
     - Each trunk is two 19 um straps 2 um apart; no supply shape over
       30 um.
     - Sign-off DRC with the extra rules on the first routed layout.
   * - DR-13
     - A falling-edge flop in a rising-edge chain passes its bit in the same
       cycle, so the chain is one shift short.
     - Low
     - The tdo register stays out of scan with the TAP controller; chains
       are balanced in shift cycles.
     - Scan shift simulation through every chain.
   * - DR-14
     - Port registers that clear two edges after the logic behind them
       sample half-cleared data, and s_ready stays high for a beat that the
       write path, already in reset, loses.
     - High
     - Each reset is asserted synchronously; the port registers clear first
       and the rest of the domain one cycle later, with the test-mode bypass
       kept.
     - Bench ``resets``: no beat accepted while the write path is in reset,
       every pixel and flit whole.
   * - DR-15
     - A stuck write-data net to one macro pin escapes both production
       tests: MBIST uses the BIST pins, scan cannot observe the macro, and
       shifting writes the store at random.
     - High
     - A_BIST_EN is held low in test mode and A_MEN low while scan_en is
       high. A capture-mode test writes a word into each macro through its
       functional port in one capture cycle and reads it back in the next.
     - ``make check-macro-access`` on the final netlist, and its bad input
       with one A_MEN tied low.
   * - DR-16
     - At power-up the held set is never initialized, and the core adopts
       random bits after its reset asks for a resend.
     - High
     - The held set loads the defaults while both the core and ring resets
       are asserted, and is kept through a ring reset alone.
     - Bench ``powerup``: a capture before any commit is imaged with the
       defaults.
   * - DR-17
     - A release synchronizer on trst_n makes the TAP miss the first two
       tck edges, so a chain of TAPs falls out of step.
     - High
     - trst_n clears the controller and instruction register directly; tms
       is specified high while trst_n rises.
     - Bench ``mbist``: IDCODE read with TMS = 0, 1, 0, 0 from the first edge
       after release.
   * - DR-18
     - The pixel stream has no frame marker, so a receiver that counts
       pixels stays displaced after an aborted frame.
     - Medium
     - A registered ``p_first`` output marks pixel 0 of every frame.
     - Bench ``workload`` and ``mbist``: p_first with pixel 0 only, and after
       an abort.
