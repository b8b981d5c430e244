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
       high. Capture-mode tests write a word and its complement into each
       macro through its functional port, at an address and its
       complement, and read both back, so every functional pin is driven
       or observed at 0 and at 1.
     - ``make check-macro-access`` on the final netlist: 140 of 140 pins
       of every macro at both values. Its bad inputs (A_MEN of macro 5
       tied low, A_DIN[5] of macro 5 stuck at 0, A_ADDR[3] of macro 11
       stuck at 1) each fail naming the macro.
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

2 Closure Review
================

The signed-off block was reviewed again as a production block for hand-off.
Its findings are given in the following table, in the same form. R-4, R-5,
R-6, R-9 and R-10 concern the hand-off views and notes, and were closed with
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-1
     - Every sign-off mode held ``scan_en`` by case analysis, so its tree
       to about 5,100 enable pins, the ``A_MEN`` hold-off and the scan
       output gates were timed only by the flow's 20 ns bound, against the
       50% test port budget.
     - Medium
     - The capture mode leaves ``scan_en`` free with the budget from each
       scan clock. The scan outputs are gated by ``test_mode``, since a
       path from port to port could not meet two budgets; chain ends in
       the ring and TAP domains are listed crossings of the capture mode.
     - Sign-off timing of the capture mode at both corners, worst
       ``scan_en`` path +9.154 ns slow and +15.28 ns fast (run
       s07).
   * - R-2
     - The macro access check wrote one random word per macro, so each
       data and address pin was tried at one value and the case of DR-15
       was caught with a chance of one half.
     - Medium
     - Two loads write a word and its complement at an address and its
       complement, and a probe counts every functional pin at 0 and 1.
     - ``make check-macro-access``: 140 of 140 pins on all 16 macros;
       bad inputs ``A_DIN[5]`` of macro 5 stuck at 0 and ``A_ADDR[3]`` of
       macro 11 stuck at 1 each named.
   * - R-3
     - The own imaging drop and sign-off's MBIST drop came from different
       models without a comparison, and current density was measured only
       at 1.25 times the lower, imaging draw.
     - Medium
     - The own check also solves the MBIST all-write window, at 1.25 times
       the higher of its own power and sign-off's, on the technology LEF's
       resistances, with current density per layer and via and the
       current of each tap.
     - ``make check-ir-peak`` and sign-off's drop, compared in record s07.
   * - R-4
     - The hand-off constraints source the sign-off helper by its absolute
       path and each other by project paths, so an integrator's timer
       cannot read them.
     - High
     - ``make handoff`` writes one SDC per mode with the port budgets on
       reference pins of the netlist, no sources or variables, and every
       exception with its reason.
     - ``make handoff``: every endpoint slack of the four modes at both
       corners equal to that of the project's SDC, and a copy without
       reference pins refused.
   * - R-5
     - The hand-off holds one SPEF of the flow's nominal extraction, while
       sign-off times each corner on its own RC corner.
     - Medium
     - One extraction by the extractor that sign-off uses, with the LEF's
       via resistance, scaled to a slow and a fast SPEF as sign-off scales
       them.
     - ``make handoff``: func read back one corner a session within 1.3 ps
       of sign-off run s07 (integration notes, section 11).
   * - R-6
     - Both Liberty views come from that one SPEF and are functional only,
       with nothing said on how the chip times the test modes.
     - Medium
     - Each corner's Liberty view is written from its own SPEF in a session
       of its own. The integration notes state that the chip times the
       test modes flat with the netlist, SPEF and the mode's SDC.
     - ``make handoff``; integration notes, sections 5 and 11.
   * - R-7
     - The two surviving mutants are not named anywhere.
     - Low
     - The testbench README names both, with module, mutation and why no
       port shows them.
     - Mutants check: 29 of 30 and 19 of 20 (run s07).
   * - R-8
     - The make target of the equivalence check and record r11 named
       tools outside the tool layer.
     - Low
     - Target renamed ``equivalence``, record reworded.
     - CI runs ``make test`` with the new target.
   * - R-9
     - The hand-off lacks the IR results and the netlist MBIST and scan
       simulations that the requirements list.
     - Medium
     - ``make handoff-results`` adds sign-off's drop, the own drop and
       current-density reports of both workloads with a drop map, the scan
       shift log and both netlist MBIST logs, with a manifest.
     - ``make signoff`` of the release (record s08); ``make
       check-drop-map-bad``.
   * - R-10
     - The integration notes give no pin positions, taps, currents, clock
       latencies, power by mode or exceptions for the chip.
     - Medium
     - The notes give pins by edge, taps, peak current per tap, clock
       latencies and macro lead, exceptions, drop budget, power by mode,
       spare cells and the hand-off manifest in tables.
     - Integration notes, figures from r22, s07 and the own checks.
   * - R-11
     - The block has no spare cells, so a metal-only change after release
       has nothing to connect.
     - Medium
     - 170 spare cells in 20 sets along both pair channels and the middle
       band, inputs tied, off the chains (``flow/spares.tcl``).
     - Flow log of r22 and sign-off structure check (run s07); integration
       notes, section on spare cells.
   * - R-12
     - The floorplan derived the die from each synthesis, so a later
       netlist would move the frozen outline.
     - Medium
     - Frozen die and core are flow settings; the floorplan stage prints
       the derivation beside them and stops beyond the placement growth.
     - ``make check-outline-bad``, and the goal on the die area (run
       s07).

3 Release 1.1 Review
====================

The loose ends of release 1.0 and the checks of the change request of
revision 1.1 are given in the following table. None of the fixes changes
release 1.0's routed database: its DEF keeps the hash that
``eco/eco1/start.sha256`` records, which the ECO stage checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-13
     - Synthesis drops the bound on ``u_tap.select_scan*`` (SDC-002),
       since the kept hierarchy names the register ``u_tap/select_scan``.
     - Low
     - The ECO's copy of ``constraints/flow.sdc`` finds the register by
       its leaf name in both netlists. Release 1.0 keeps its constraint,
       since the fix would change its synthesis: a known limit of 1.0.
     - ``make eco1-synth``: no SDC-002.
   * - R-14
     - The reset constraints said that ``rst_n`` is asserted
       asynchronously, where the RTL synchronizes assertion too.
     - Low
     - Comments in ``constraints/resets.tcl`` and the integration notes
       corrected.
     - Reading; DEF hash unchanged.
   * - R-15
     - No record said which exception covers which endpoints after
       ``scan_en`` was freed in capture.
     - Medium
     - A table per mode of each exception, its endpoints and reason, with
       a cover for every endpoint inside one clock.
     - ``make exception-table``: 50,680 endpoints, equal to sign-off's;
       integration notes, section 6.
   * - R-16
     - The tap-sum rule and the sign-off comparison's missing inputs had
       failed only by hand, and the macro-access cases shared one log.
     - Low
     - A bad input and a target of its own for each.
     - ``make checks-bad``.
   * - R-17
     - Shift and idle power came from one scratch analysis.
     - Low
     - ``make check-mode-power`` simulates both windows on the final
       netlist and checks its engine against sign-off's MBIST power.
     - Run r23: 20.2 mW shift, 24.3 mW idle.
   * - R-18
     - The flow's final extraction kept the platform's via resistance.
     - Low
     - A hook before the final report restores the LEF's values.
     - Run r23: clk insertion 2.243 ns mean, skew 0.266 ns (slow).
   * - R-19
     - The imaging power read about 5 mW low.
     - Low
     - The imaging window is scaled by sign-off's MBIST power over the
       own engine's (1.0478).
     - Run r23: 164.8 mW, drop 1.22% at 1.25 times.
   * - CR-1
     - Revision 1.1 excludes samples 0 to 7 from the window.
     - High
     - ``valid_1`` of each lane is cleared from the registered index bits
       7 to 3, mapped on one spare set a lane.
     - Bench ``window`` (D = 63, 64, 2039, 2040 in every lane) and the
       surface sets of ``random``, each seen to fail on release 1.0's RTL
       (``make eco1-bench-bad``); equivalence of the ECO netlist with the
       patched RTL (sign-off s09).
   * - CR-2
     - IDENT 0x7F32 and IDCODE 0x20F31001.
     - Medium
     - IDENT bit 0 by a re-tie and bit 1 by one spare set, IDCODE bits 28
       and 29 by two gates that trade registers.
     - Benches ``ring`` and ``mbist`` (figures ``bench_ident`` and
       ``bench_idcode``), each seen to fail on release 1.0's RTL.
   * - CR-3
     - A metal-only change must add, remove, move or resize no cell, and
       must leave the grid as it is.
     - High
     - Spare cells and existing gates only, every unchanged net held
       while the changed ones are routed.
     - Sign-off ``frozen`` and its goals (s09); ``make eco1-grid``, whose
       bad input widens the Metal5 straps.
