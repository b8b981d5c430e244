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
``eco/eco1/start.sha256`` records, which the ECO stage checks. The ECO's
files and the ``eco1`` targets named here are in release 1.1's commit
(086222d), which ``make release-1.1`` rebuilds, and not at the head.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-13
     - Synthesis drops the bound on ``u_tap.select_scan*`` with a warning,
       since the kept hierarchy names the register ``u_tap/select_scan``.
     - Low
     - The ECO's copy of ``constraints/flow.sdc`` finds the register by
       its leaf name in both netlists. Release 1.0 keeps its constraint,
       since the fix would change its synthesis: a known limit of 1.0.
       Closed at the head by R-23.
     - ``make eco1-synth`` in release 1.1's commit: no such warning.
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

4 Release 2.0 Review
====================

The findings behind revision 2.0 and the checks of its change are given in
the following table. Release 2.0 is a new layout, so the head no longer
keeps release 1.0's routed database, and both released layouts are rebuilt
from their own commits (R-31).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-20
     - Since the dead zone, both pairs of the extreme case that came near
       the window lay below sample 8, so every pixel of the case was zero,
       and a grid coordinate held to 16 bits changed no pixel.
     - Medium
     - The extreme case keeps SPEED 0 and PITCH 65535 and moves its grid
       (X0 32767, DX -32768, Z0 -500, DZ -32768), so that pair (8, 8)
       reaches pixel 0 and pair (7, 7) pixel 2 at D = 500, inside the
       window, with different samples. Pixel 2 lies at x = -32769 and
       pixel 8 at z = -66036.
     - Bench ``edges``; ``make bench-wrap-bad``: the run fails on an RTL
       whose x step wraps at 16 bits, pixel 2 reading 000001 for 000101.
       Model tests: a wrap of x or z changes a pixel.
   * - R-21
     - Revision 1.1 lived as patches applied to a copy, so the head's RTL,
       bench, model and cases were those of release 1.0, and the dead zone
       was cut after the macro read by spare gates on ``valid_1``, where a
       designer would not put it.
     - Medium
     - The lane's window compare excludes sample indices below 8 as it
       excludes those above 254, so a pair in the dead zone reads neither
       macro. Revision 1.1's bench, model and cases are ordinary sources,
       and the bench reads ``tests/cases``.
     - Bench ``window`` (D = 63, 64, 2039 and 2040 in every lane) and the
       surface sets of ``random``; sign-off goal on
       ``bench_dead_zone_pairs``, which read 156; model tests.
   * - R-22
     - Revision 2.0 images as revision 1.1 does, so only its marks tell the
       two kinds of silicon apart.
     - Medium
     - IDENT 0x7F33 and IDCODE 0x30F31001, revision 3 in IDENT bits 3 to 0
       and in the IDCODE's version field.
     - Benches ``ring`` and ``mbist``, sign-off goals on ``bench_ident`` and
       ``bench_idcode``; ``make bench-marks-bad``: the ring, MBIST, resets
       and power-up runs fail on revision 1.1's RTL (commit 086222d), on
       the marks alone.
   * - R-23
     - Synthesis reports a constraint that it cannot apply as a warning
       only, which is how R-13 passed unseen in release 1.0.
     - Low
     - The bound finds the SCAN select by its leaf name, as the ECO of
       R-13 did. The synthesis script reports the timing from that
       register, and the build fails on any unapplied constraint in the
       synthesis log or a report without a required time. R-13 is closed
       at the head.
     - Every ``make synth``; ``make check-synth-bad`` fails on two lines of
       release 1.0's synthesis log (``tools/checks_bad``).
   * - R-24
     - The mutants check was run on one draw, so survivors of other draws
       were not known.
     - Low
     - ``make mutants-seeds`` runs the default draw and seeds 1 and 2. Seed
       1 left mutant 16 (the bypass select of pair 0's reset stuck low),
       which the near_edge frame of the MBIST run now catches. The other
       survivors are named with their reasons in the Tundra-TFM Testbench,
       section 7 (Mutants).
     - ``make mutants-seeds``: 29 of 30 and 19 of 20 (default), 28 of 30
       and 19 of 20 (seed 1), 27 of 30 and 18 of 20 (seed 2), every draw
       passing.
   * - R-25
     - The new term of the window compare and the runs taken over from the
       patched bench had to reach every line and branch of revision 2.0's
       RTL.
     - Low
     - ``+test=window`` is a run of ``design.json``, and the MBIST run
       streams near_edge through a test-mode reset.
     - Sign-off coverage: 100% of 676 lines and 321 branches, with the
       sequencer's default state item excluded (Tundra-TFM Testbench,
       section 8).
   * - R-26
     - Release 1.0's spares stood on a fixed grid, away from the registers
       that a metal-only change touches, so ECO 1 drew each lane's gates
       from a set of column 1 or 2 and ran branches to the lane.
     - Medium
     - 162 spares in 19 sets: one at the placed centre of each lane's
       ``valid_0`` to ``valid_3`` and ``read_en``, of the accumulator's
       control, of the ring's read data and of the TAP's data register, and
       eight in two lines of four in the middle band.
     - ``make report-spares``: distance from each group to its nearest set,
       against release 1.0's layout (integration notes, section 14.2);
       flow log of 162 spares in 19 sets with 48 tie cells.
   * - R-27
     - Left to repair, ``scan_en`` became chains of up to twenty buffers,
       and its deepest pin switched 10 ns after the port (run r19).
     - Medium
     - A buffer tree of clusters of eight built in placement, trunk buffers
       kept as built and leaves sized by repair. The reset trees use the
       same builder, cut into full clusters (1,090 buffers down to 703).
     - ``make report-scan-enable``: insertion delay and slew for each
       corner and mode (integration notes, section 14.3); sign-off timing
       of the capture mode.
   * - R-28
     - In the scan modes the small trees of ``ring_clk`` and ``tck``
       clocked their registers well before those of ``clk``, so paths from
       them into ``clk`` took hold chains, and the shift-mode session
       padded to the 0.1 ns that only the SRAM inputs need.
     - Low
     - A chain of ``buf_2`` at the roots of ``ring_clk`` and ``tck`` brings
       their register mean, at both corners, to that of the ``clk``
       registers they feed: the adopted configuration for ``ring_clk`` and
       all of ``clk`` for ``tck``. The shift-mode session keeps
       0.05 ns (``TFM_SHIFT_HOLD_MARGIN``), and the SRAM inputs keep 0.1 ns
       (``HOLD_SLACK_MARGIN``).
     - ``make report-hold-buffers``: hold chains by class in every mode at
       both corners (integration notes, section 14.5); sign-off hold in all
       four modes.
   * - R-29
     - The ECO round ran no slew repair on the routed wires, so a two-pin
       net in a pair channel, stretched in routing, reached 2.61 ns against
       the slow library's 2.507 ns. A macro clock branch whose lead no leaf
       size brought within 0.1 ns of the target stayed off it.
     - Medium
     - The round always repairs slew and capacitance with a margin of 10%.
       Such a branch gets a buffer ahead of its leaf, with every size of
       both tried.
     - ``make signoff``: sign-off's slew and capacitance checks, and the
       macro lead window of ``make check-clocks``.
   * - R-30
     - No record said how far the clock period of the routed layout could
       shrink or which paths stop it, and the specification expects the
       macro read path to bind.
     - Low
     - A study on the routed database times func and mbist over a grid of
       periods, with every constraint that follows the period, and bisects
       to zero slack.
     - ``make speed-study``, record x01: zero slack at 7.755 ns in
       func and mbist on r38. The square-root steps, the scaling product
       and the accumulator's magnitude are limited by logic depth, the
       MBIST compare (``mismatch``) by wire across the macro strips, and
       every family meets 10% more speed. ``make
       speed-study-bad``.
   * - R-31
     - Once the head carried revision 2.0, neither released layout could
       be rebuilt from it, since release 1.1's ECO files and targets left
       the head.
     - Medium
     - ``make release-1.0`` and ``make release-1.1`` check out the release
       commit into ``build/release/<n>/src`` and run that commit's own
       ``make signoff``. Release 1.1's rebuilds release 1.0, then its ECO.
     - Records s13 (release 1.0) and s14 (release 1.1).
   * - R-32
     - The nets of the root chains and of a branch's delay buffer took the
       name of the buffer that drives them, and sign-off's parasitics check
       found 19 loaded nets without parasitics on r33 (s11).
     - Medium
     - Each such net is named apart from its buffer (``*_root_delay_net_*``,
       ``clk_macro_delay_net_*``). Every figure of the flow stayed as it
       was.
     - Sign-off parasitics on r35 (s12).
   * - R-33
     - The MBIST run now streams a case through a core reset in test mode,
       where a netlist's ``scan_out`` carries the chain ends. The bench's
       rule that ``scan_out`` stays low, which only the RTL's tie-off
       meets, failed sign-off's gate-level run, power and drop on r35
       (s12).
     - Medium
     - The rule rests while ``test_mode`` is high. The scan shift check
       covers the chains.
     - Sign-off gatesim, power and drop on r35 and later.
   * - R-34
     - Chain stitching knew synchronizer stages by name only, and chain 3
       of r35 ended on the adopted configuration, whose D comes straight
       from the ring's held set. The own chain check failed.
     - Medium
     - A flop fed straight from a flop of another clock counts as a
       synchronizer stage when the chain ends are chosen.
     - ``make check-chains`` on r36 and later, and its bad input.
   * - R-35
     - Repair moved a register 230 um from its leaf after the tree was
       built, and its clock pin reached 195 ps of slew at the typical
       corner against sign-off's 150 ps (r36).
     - Medium
     - The ECO round moves a register clock pin more than 120 um from its
       leaf to the nearest leaf of the same tree with room, when that is
       at most half as far, and removes a leaf buffer left without load
       (35 pins and one buffer on r38). The nearest leaf may differ in
       latency: one read register of pair 5 is now clocked 0.67 ns before
       the mean of clk, with its setup and hold met.
     - Sign-off clocks on r37 and r38; the speed study, which fails on an
       unloaded driver.
   * - R-36
     - The own macro access check read each pair at the sample index
       ``{0, chunk, 0000}``, which lies in the dead zone when the chunk is
       0, so pair 3's complement word was never read on r37.
     - Low
     - The planned index has bit 3 set, which keeps it inside the window
       and changes neither chunk.
     - ``make check-macro-access``: 16 of 16 macros; its three bad inputs.

5 Release 2.1 Review
====================

Release 2.1 is revision 2.0 at a 135 MHz grade, one layout signed off at
both grades. The findings of release 2.0 that its layout mends, and the
checks of the grade, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-37
     - Sign-off clock skew was 0.831 ns, because the ECO round moved a far
       register's clock pin to the nearest leaf whatever its latency, and
       one read register of pair 5 was clocked 0.67 ns early. The register
       had not moved after the tree: the tree builder clustered it with a
       leaf across a macro strip.
     - Medium
     - Leaves span 100 um at most and the tree is built from the placement
       alone. The ECO round moves a far clock pin only to a leaf whose
       driver's arrival is within 0.05 ns of its own leaf's.
     - ``make check-clocks``, which reports the skew of each tree at both
       corners; sign-off clocks of both grades (run r39 of the flow
       record, section 4).
   * - R-38
     - Global routing of release 2.0 left 260 tracks of overflow, and 597
       at 7.407 ns, in the middle opening. Soft blockages that the macro
       placement step leaves in the outer columns' channels kept four
       lanes and a third of four pairs in the inner columns, so their
       wiring crossed the macro rows at the middle.
     - Medium
     - The blockages in the channels go, and each pair and its lane take
       the part of the channel under their own column. The ring node and
       the configuration stay in the north strip by the ring pins. Metal4
       and Metal5 keep a smaller routing reserve, global routing goes by
       congestion alone, and the repairs after it are left to the ECO
       round.
     - Global routing of r54 ends with no overflow, and CI's floorplan
       check counts 57 crossing nets on 66 tracks in its busiest opening
       (flow record, r39).
   * - R-39
     - The clk tree's size swung by hundreds of buffers between near-equal
       runs, because the tree builder clustered by slack.
     - Low
     - The tree is built without reading the data paths, of buffers only,
       with no skew spent on purpose.
     - r45 and r46, which differ in one routing setting, build 1,039 and
       1,073 clk buffers, with 806 and 813 leaves (flow record, r39).
   * - R-40
     - 912 hold cells padded the SRAM inputs, with the macro clock 0.5 ns
       ahead of the registers by plan rather than by the macro's window.
     - Medium
     - The lead is 1.0 ns against the mean of the clk registers, from the
       macro's window at the slow corner. The registers that launch into
       the macros are clocked before that mean, so the macro inputs see
       about 0.68 ns at the slow corner and 0.35 ns at the fast one, and
       take 1,413 hold cells on r54. A lead of 1.2 ns could not be trimmed
       (r50, r51). Open: the lead should be set against each macro's
       launching registers.
     - ``make report-hold-buffers``; ``make check-clocks`` bounds the lead
       (0.867 to 1.018 ns at the slow corner on r54).
   * - R-41
     - The netlist harness fixed the core clock at 8.696 ns, so the own drop
       and current density of the grade would have been solved on 115 MHz
       windows.
     - Medium
     - The harness takes ``+period_ns``, with no default for the clk
       windows, and the drop check measures each window's clk period in its
       dump and holds it to the configuration's clock and to the sign-off
       report's.
     - ``make check-ir-peak`` at 7.407 ns; ``make check-ir-period-bad``
       fails on windows simulated at 8.696 ns.
   * - R-42
     - A shared design description would hold the grade's power check to
       115 MHz.
     - Medium
     - Level ``tfm135`` has its own description with ``clk`` at 7.407 ns
       and the same sources, and func and mbist mode files of its own.
     - Sign-off power and drop of ``tfm135``; ``tests/test_grades.py``
       holds both descriptions to one source list and each clock to its
       limits, and fails on a description with a file missing.
   * - R-43
     - New pipeline registers with a reset would give mutants that the
       locked bench cannot kill.
     - Low
     - The grade met its clock with revision 2.0's RTL, so no register was
       added. The draws were run on it and leave revision 2.0's survivors,
       each listed as a miss in the project's pending list.
     - ``make mutants-seeds``: 29 of 30 and 19 of 20 (default), 28 of 30
       and 19 of 20 (seed 1), 27 of 30 and 18 of 20 (seed 2).

6 Release 2.2 Review
====================

Release 2.2 adds clock gates by phase to release 2.1's part and recovers
ties, hold cells and repair buffers in its layout. The findings of the
plan's review (DR-22 to DR-26), the review of release 2.1, release 2.1's
open R-40 and the faults that release 2.2's own runs found (R-50 to R-53)
are given in the following table with their covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-40
     - 1,413 hold cells padded the SRAM inputs of release 2.1, because the
       lead was set against the mean of all clk registers.
     - Medium
     - The lead is set per pair against its launching registers at both
       corners (1.2 ns slow, 0.56 ns fast), with a delay chain at the clk
       root and repeaters on long branches.
     - ``make check-clocks`` on r68: 1.189 to 1.366 ns slow, 0.565 to
       0.666 ns fast; hold-cell report of r68: none at an SRAM input
       (flow record, r55).
   * - R-44
     - CI ran the early check of level ``tfm`` only, so the 135 MHz
       grade's constraints were judged first after routing.
     - Low
     - ``make ci-early`` runs the early check of both levels on the DEF
       that CI placed.
     - ``make test``.
   * - R-45
     - Gated port registers miss their reset clear (plan review DR-22).
     - High
     - ``s_ready``, ``p_valid``, ``p_first`` and ``p_data`` stay on the
       free-running clock.
     - Locked bench's reset cases on RTL and netlists in sign-off (s31,
       s32); lockstep bench, 24 of 24 runs equal to release 2.1 at every
       pin.
   * - R-46
     - A write-path gate opened only by an accepted beat blocks its own
       handshake (DR-23).
     - High
     - The handshake state stays ungated, and only the beat staging is
       gated, by the kept beat.
     - Locked bench's frame, MBIST-start and reset cases; lockstep bench.
   * - R-47
     - Gates at the root of each unit's tree cost hold and setup margin
       (DR-24).
     - Medium
     - 68 gates cloned per lane, pair channel, generator stage and tree
       stage; scan chains go one clock net at a time within segments of
       about 80 um.
     - r68: 232 hold cells, sign-off hold +0.042 ns (shift and func at the
       fast corner), setup +0.632 ns at 135 MHz (s31).
   * - R-48
     - Enable logic adds mutants that the locked bench cannot kill
       (DR-25).
     - Medium
     - Enables are existing signals where one covers the cycles; the
       shared enable adds the core reset as one term, which one survivor
       of seed 1 shows. Every survivor is in the pending list.
     - ``make mutants-seeds`` on the release's RTL: 28 of 30 and 19 of 20,
       27 of 30 and 18 of 20, 30 of 30 and 16 of 20.
   * - R-49
     - A clk tree of at most 600 buffers breaks the fanout bar (DR-26).
     - Medium
     - The target is 900 tree cells with leaves filled toward eight sinks.
       It is **not met**: 1,313 on r68 (1,173 tree-builder buffers, 46
       root chain and branch cells, 94 gates), each gate driving one
       buffer.
     - Sign-off clocks and electrical of r68; ``make check-clocks``, which
       counts each clock's tree cells; flow record, r55 (runs r65 to
       r67).
   * - R-50
     - The own clock check's per-macro input and read slacks took the
       first of the paths that came back one a path group, which is in no
       order of slack: it read 12.2 ns of input setup at 135 MHz.
     - Low
     - The least slack over every path group is taken.
     - ``make check-clocks`` on r68: worst input setup 2.664 ns slow,
       5.189 ns fast; its bad input fails.
   * - R-51
     - clk tree cells were counted with the tree builder's buffers of
       ``ring_clk`` and ``tck`` and all 105 gates (1,428 for r68).
     - Low
     - The own clock check walks each clock's tree from its port and
       counts its cells by kind.
     - ``make check-clocks`` on r68 (run s33): 1,313 clk tree cells.
   * - R-52
     - The speed study could not read a path that starts at an input
       port, and stopped in the release run.
     - Low
     - The header and the input-delay row of such a path are read.
     - Release run s33 (stopped); release run s35: zero slack at 6.755
       ns; ``make speed-study-bad``.
   * - R-53
     - The ECO round stopped when an output port was among its hold ends
       (r69).
     - Low
     - A port end is reported and left to the final timing report.
     - r69 after the fix; r68 rebuilt with it has the same DEF.

7 Release 3.0 Review
====================

Release 3.0 adds the deep-capture part Tundra-TFM-D (level ``tfm_deep``)
and keeps release 2.2's part at levels ``tfm`` and ``tfm135``. The
findings of the plan's review of the derivative (DR-27 to DR-31) and the
faults that the release's own runs found are given in the following table
with their covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-54
     - The 16-bit axis clamp puts wrong samples inside the deeper window:
       at 40 MHz a pixel at x = 0, z = 35,000 um gives the pair of elements
       7 and 8 D = 3,554 instead of 3,796 (DR-27). The released parts'
       specification claimed that the clamp saturates the leg at every
       rate a contact probe uses, which is false below about 46 MHz at
       5,900 m/s.
     - High
     - At depth 512 each axis clamps at 17 bits, the root has 18 bits, and
       the leg is forced to 4,095 while an axis still clamps. Depth 256
       keeps release 2.2's arithmetic, and the Tundra-TFM Block
       Specification, section 17, states the clamp's reach as an erratum
       of releases 1.0 to 2.2.
     - Model tests (D = 3,796 and 4,077 at depth 512, 3,554 and 3,960 with
       the release clamp, 1,980 in the erratum case); bench cases
       ``deep_25``, ``deep_40``, ``deep_50`` at depth 512 and
       ``erratum_25`` at depth 256; unit bench and equivalence of the
       generator at depth 256 against release 2.2's.
   * - R-55
     - A depth parameter on ``tfm_top`` stops the lockstep bench, and an
       added level of hierarchy breaks the flow's queries (DR-28).
     - Medium
     - ``tfm_top`` takes DEPTH, IDENT and IDCODE with release 2.2's values
       as defaults and ``tfm_deep_top`` holds it as ``u_tfm``. The lockstep
       bench accepts added parameters only at those values, the macros
       keep the path ``u_even.u_macro`` and ``u_odd.u_macro``, and the
       flow's patterns strip ``u_tfm``. One bench source serves both
       parts through the define ``TFM_DEEP``.
     - ``make bench-lockstep`` (24 of 24 runs equal) and
       ``bench-lockstep-param-bad``; r73 built from the same flow on
       release 2.2's RTL gave r68's DEF; r72 built and signed off at
       ``tfm_deep``.
   * - R-56
     - A 100 um pair channel repeats a channel height that overflowed, and
       the first cut summed to more than the die (DR-29).
     - Medium
     - The derivative keeps release 2.2's 90 um bands and 120 um channels,
       which leaves a middle band of 347.18 um, and the width beyond the
       columns goes into three equal openings of 356.69 um.
     - Global routing of r72: no overflow, 8.3% of the tracks (flow
       record, r71).
   * - R-57
     - The outline was derived from the wrong cell area (DR-30).
     - Low
     - The outline is derived from the derivative's first synthesis over
       the core: 4,271.40 by 2,135.70 um (9.122 mm2).
     - Own utilization check on r72 (52.90%) and sign-off's die-area goal
       of ``tfm_deep``.
   * - R-58
     - MBIST_STATUS names macros, not addresses, so a stuck address bit
       cannot be shown as planned (DR-31).
     - Low
     - Three cases with their expected status: word 700 of macro 9
       corrupted (0x240801), the engine's address bit 9 stuck at 0 in every
       macro (0x03FFFD) and macro 9's functional address bit 9 stuck, which
       MBIST passes and an imaging run with other data in transmits t and
       t + 8 shows.
     - Bench runs ``mbist_fail +sram_fail=0200 +sram_fail_word=700``,
       ``mbist_fail +sram_bist_low=9`` and ``alias +sram_addr_low=0200`` of
       ``tfm_deep``, on the RTL and both netlists (gatesim); the own
       netlist MBIST check on r72 names macro 9.
   * - R-59
     - Scan stitching stopped the derivative's placement when a chain's run
       of ``ring_clk`` registers held synchronizer stages alone before a
       domain change (r72).
     - Low
     - Such a stage trades places with a register of its clock in another
       chain, so that every chain keeps its length.
     - r72 (16 chains of 324); sign-off crossings of ``tfm_deep``; r73's
       chains unchanged.
   * - R-60
     - The own checks, reports, speed study and hand-off read release
       2.2's macro, top and depth.
     - Low
     - Each takes the level's top, macro, model, prefix and depth from the
       Makefile, with no default, and keeps its results in a folder named
       after level and release.
     - ``make checks checks-bad`` at both layouts, and their bad inputs.

8 Release 4.0 Review
====================

Release 4.0 is revision 4.0 of the base part, on layout r75 at levels
``tfm`` and ``tfm135``, beside release 3.0's derivative. A 135 MHz grade of
the derivative was planned, reviewed and withdrawn. The findings of that
review (DR-32 to DR-36), of the plan review of revision 4.0 (DR-37 to
DR-40) and of the review of the documents (R-61 to R-63) are given in the
following table with their covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-32
     - The 1024x64 macro cannot cycle at 135 MHz. Its data sheet gives a
       one-cycle data access and no shorter cycle time, and its Liberty
       view has no minimum-period arc, so no timing check sees the limit.
       The slow access is 7.35 ns in the data sheet and up to 7.58 ns in
       the Liberty view, 7.72 to 7.96 ns with the 5% derate, against
       7.407 ns. A larger lead only moves the read register's sample time.
       The 512x64 macro keeps +0.35 ns at 135 MHz (6.725 x 1.05 =
       7.06 ns), and the 1024x64 macro +0.74 ns at 115 MHz.
     - High
     - No 135 MHz grade of the derivative. Its fastest clock is about
       125 MHz.
     - No 135 MHz level of the derivative; integration notes, section
       17.2 (R-62).
   * - DR-33
     - The plan's speed recovery counted faster adders and moved steps
       that the derivative already has. The derivative's speed study on r72 puts its five worst families in
       the generator (``scaled``, ``depth_square``, ``radicand``, the root
       steps and ``root``, 33 to 38 gates) at +1.006 to +1.111 ns at
       8.696 ns.
     - Medium
     - Later speed work plans from the study's families and from the
       widened arithmetic.
     - Speed study of revision 4.0's layout r75 (flow record r75,
       section 5): the generator's three worst families at 7.407 ns are
       the scaled value (+0.720 ns), the root (+0.803 ns) and the root
       steps (+0.885 ns), all limited by logic depth, so the generator
       keeps 12 stages.
   * - DR-34
     - Current density was read against the wrong base. Release 3.0's
       61% is of the bar, which is 70% of the LEF limit, so it is 43% of
       the limit.
     - Low
     - Density is stated against the bar and against the LEF limit.
     - The own drop check's density line, which gives both.
   * - DR-35
     - A locked die-area goal leaves no room for an outline change, and
       the derivative's goal is narrowed to 9.12 to 9.13 mm2.
     - Low
     - An outline change needs new locked limits first.
     - The lock, whose die-area goal for the derivative is its frozen
       outline, 9.12 to 9.13 mm2.
   * - DR-36
     - Timings are equal in each domain's own cycles, not in time. March
       C- of the derivative takes 10,242 clk cycles, 89.06 us at 115 MHz
       and 75.86 us at 135 MHz (1,781 or 1,517 tck cycles).
     - Low
     - The data sheet gives the times at the TAP and the ring for each
       grade.
     - The specification's grade section (R-61), and its section 16.6
       for the derivative.
   * - DR-37
     - The lockstep bench and the base part's mark goals refuse revision
       4.0. The lockstep bench accepts only 0x7F33 and 0x30F31001, and
       sign-off's goals are 32,563 and 821,235,713. Putting the widened
       arithmetic behind a parameter with the old default would pass and
       compare the old arithmetic.
     - Medium
     - The widened arithmetic is unconditional. The lockstep bench accepts
       revision 4.0's defaults, and the goals are 32,564 and
       1,089,671,169.
     - ``make bench-lockstep`` (24 of 24 runs pass, 71 pixels accepted in
       each edges run, each listed by the model and equal to its value)
       and its bad inputs (``bench-lockstep-bad``); sign-off's goals
       ``bench_ident`` and ``bench_idcode`` at ``tfm`` and ``tfm135``
       (32,564 and 1,089,671,169, runs s45 and s46).
   * - DR-38
     - The low-rate limit of the forced leg depends on the pitch. A pair
       can be lost while ``K`` is at most about 2,040 x 2^18 / (2^18 - 30
       PITCH), which at 5,900 m/s is 11.9 MHz at PITCH 300 um, 12.3 MHz at
       600 um and 13.3 MHz at 1,200 um, and 11.5 MHz in depth at any
       pitch.
     - Low
     - The specification gives the limit with its formula and a case at
       PITCH 1,200 um (Tundra-TFM Block Specification, section 17.2).
     - The model's tests of the limit across, in depth and at the pixel
       x = 56,536 um, z = 2,000 um; the bench's case ``low_rate_1200`` at
       PITCH 1,200 in the edges run.
   * - DR-39
     - The derivative's speed study was misquoted. Only ranks 1 to 5, 10
       and 12 of r72's 16 families are in the generator. The divider
       remainder (+1.121 ns), the accumulator magnitude (+1.190 ns) and
       the MBIST compare (+1.207 ns) are not, and the 39 gates belong to
       ``lateral``.
     - Low
     - The families are quoted as the study ranks them.
     - Speed study of revision 4.0's layout r75 (flow record r75,
       section 5): the generator's three worst families at 7.407 ns are
       the scaled value (+0.720 ns), the root (+0.803 ns) and the root
       steps (+0.885 ns), all limited by logic depth, so the generator
       keeps 12 stages.
   * - DR-40
     - The testbench changes in more than the marks and one case. The
       edges run's clamp frame (RATE 4,000, ``K`` 2,776, X0 20,000, Z0
       32,767, 16 by 4 pixels) was written with every pair in the window.
       With the widened arithmetic 32 of its 64 pixels change and 72
       pairs leave the window, and pair (0, 0) at x = 32,000 um, z =
       32,767 um moves from ``D`` 1,962 to 2,078. The random run draws
       ``K`` down to 3,276 with grids to about 49 mm, so its sets can
       change. A low-rate case built from a generator that forces the same
       legs places no echo for the lost pairs.
     - Low
     - The clamp frame is restated, the random sets that change are
       listed, and the low-rate echoes are placed at the unclamped
       geometric delays.
     - Bench runs ``edges`` and ``random`` with the case
       ``low_rate_1200`` (no random set of the sign-off seed holds a pair
       that the clamp changes); the lockstep bench's list of changed
       pixels (9, 16, 30 and 16 in the edges run's four clamp frames).
   * - R-61
     - The specification's grade section said that the ring, TAP, MBIST
       and reset timings are unchanged in cycles. They are unchanged in
       each domain's own cycles, not in time. March C- at 135 MHz ends in
       fewer tck cycles than at 115 MHz, and the ring's commit handshake
       is shorter.
     - Low
     - The grade section gives the times at the TAP and the ring for each
       grade. A run ends within 893 tck cycles at 115 MHz and 760 at
       135 MHz. The commit handshake, derived from the specification's
       sections 5.1 and 5.2 and the synchronizer stages, holds pending for
       5 or 6 ring_clk cycles at 115 MHz and 5 at 135 MHz.
     - Tundra-TFM Block Specification, section 14 (DR-36).
   * - R-62
     - The integration notes, section 17.2, gave the read slack as the
       reason why the derivative has no 135 MHz grade. The reason is the
       macro's one-cycle data access, 7.35 to 7.58 ns at the slow corner
       and 7.72 to 7.96 ns derated, against 7.407 ns. The macro's Liberty
       view has no minimum-period arc, so no timing check compares the
       access with the macro's own next edge.
     - Low
     - Section 17.2 gives that reason and the highest clock at which the
       derated access fits one cycle, 125.6 MHz (7.96 ns).
     - Integration notes, section 17.2 (DR-32).
   * - R-63
     - The derivative's trunks were widened 1.5 times, and its own drop
       fell only from 23.8 to 22.38 mV, so most of the drop does not lie
       in the trunks.
     - Low
     - The grid record of each layout splits the drop by layer and
       region.
     - Flow record r75, section 6: the drop-split check on r75 and r72
       (trunks 39 to 43% of the worst drop, narrow straps 18 to 28%,
       Metal5 22 to 30%).

9 Release 5.0 Review
====================

Release 5.0 adds the square-outline part Tundra-TFM-S, revision 4.0 of the
base part on its own layout r76 at level ``tfm_square``, beside release
4.0's parts. The findings of the plan's review of the part (DR-41 to DR-45)
and the faults found since release 4.0 in the bench and the flow settings
(R-64 to R-66) are given in the following table with their covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-41
     - Stacked back to back, the four pair stacks of a column fill the
       height between the bands, so neighbouring stacks touch at their
       back edges. The macro's LEF ends 1,288 Metal2 obstruction shapes
       0.025 um inside the back edge, and the mirrored macro of the next
       stack keeps their x, so the shapes of two abutted stacks stand
       0.05 um apart against the Metal2 spacing of 0.21 um. DRC fails at
       every such boundary.
     - Medium
     - Stacks stand at least two macro halos (15.12 um) apart. With the
       pin edges on the router's 7.2 um grid the gap is 20.52 um, and the
       bands give up the height (north 140.40 um, south 121.32 um).
     - The floorplan check's back-edge rule (closest back edges 20.52 um
       apart, at least 15.12 um) and its bad input
       ``check-floorplan-columns-bad``, in which pair 1's even macro
       10 um nearer pair 0's odd one fails on the back edges; DRC of s51
       and of the record run s52 with no violation.
   * - DR-42
     - The grid script spaces the ten trunks at a tenth of the die width
       (236.69 um) and moves a trunk out of any opening between macro
       columns. In the square part the opening is the whole core column,
       so the four trunks over it would move out in pairs and put a VSS
       and a VDD trunk on one x at each edge of the column.
     - Low
     - With two macro columns the trunks keep one pitch over the whole
       width, the core column included, and shift together by the least
       offset that keeps each 5 um clear of a macro column's side edge,
       35.0 um. The first route of the part without the shift left 250
       TopVia1 markers where the core grid and the macro grid put cuts
       side by side over those edges.
     - The floorplan check's trunk rule (ten trunks alternating from the
       west at one pitch of 236.69 um) and its bad input
       ``check-floorplan-columns-bad``, in which the fourth trunk moved
       40 um east fails on the trunks; r76's route with no marker and DRC
       of s51 and s52; the own drop check on r76 (19.35 mV, 1.61%, at 1.25 times
       the all-write peak).
   * - DR-43
     - The plan staged the write bus up the core column, but the write
       path registers each beat once and every pair's write registers
       load from that register in the next cycle. The RTL stays revision
       4.0's, so no register holds the second stage. The path runs about
       1.6 mm north and 1.2 mm west to pair 0's channel, and each bit fans
       out to all eight channels.
     - Low
     - The beat register is the only stage, and the write bus must reach
       the farthest channel within one cycle (Tundra-TFM Block
       Specification, section 18.4).
     - The path-group report on r76: the write path from the beat
       register to all 1,104 write register ends keeps +2.917 ns of setup
       at the slow corner and +0.267 ns of hold at the fast one; sign-off
       runs s51 and s52 (+1.119 ns slow setup in func).
   * - DR-44
     - The plan gave the east edge 37 pins. The TAP's five pins, 16 scan
       inputs, 16 scan outputs, ``scan_en`` and ``test_mode`` make 39,
       which take 33 um of the edge at 0.84 um.
     - Low
     - The specification gives 39 pins on the east edge, within y = 30
       to 100 um (Tundra-TFM Block Specification, section 18.3).
     - The floorplan check's pin sides (266 pins, none on a wrong side or
       away from its span); the pin table of the integration
       notes, section 19.1 (y = 30.66 to 99.54 um).
   * - DR-45
     - The plan held each macro clock lead within 0.15 ns of its target
       on both sides. r75's slow leads run from 1.204 to 1.516 ns, so
       pairs 3, 5 and 6 (1.386, 1.516 and 1.484 ns) would fail, although
       a lead of 1.52 ns still leaves the inputs 8.696 - 1.52 - 0.97 -
       0.261 = 5.95 ns at 115 MHz.
     - Low
     - The lead is aimed at 1.2 ns at the slow corner and 0.56 ns at the
       fast one and must be at least 1.05 and 0.41 ns. The slow lead may
       run up to 0.5 ns over, to 1.70 ns, and the fast lead has no upper
       bound (Tundra-TFM Block Specification, section 11).
     - The own clock check's lead per pair on r76 at both corners (1.119
       to 1.611 ns slow and 0.529 to 0.635 ns fast, within 1.05 to
       1.70 ns and 0.41 ns or more; integration notes, section 19.3).
   * - R-64
     - No set of the random run reached the widened clamp at the sign-off
       seed. At depth 256 a pair with an axis past 32.767 mm lies inside
       the window only below ``K`` of about 4,700, and seeds 1 to 60 drew
       no such set, so only the edges run's frames imaged it.
     - Medium
     - The random run ends with three far sets, each with one pixel past
       32.767 mm from its nearest element, in depth or across, whose pair
       lies inside the window at any seed and depth. They are checked
       against the reference as the other sets are, and the run fails
       when no set holds such a pair.
     - Bench run ``random`` of sign-off's bench at ``tfm``, ``tfm135``,
       ``tfm_deep`` and ``tfm_square`` (509 to 6,144 such pairs in each
       far set at seed 7); bad input ``bench-random-clamp-bad``, in which
       release 3.0 fails at pixel 14 of far set 0 (000702 for 000301) and
       the bench without far sets fails on its own check; the lockstep
       against release 2.1 accepted 82 pixels of the random run at
       115 MHz and 74 at 135 MHz.
   * - R-65
     - The grade section's TAP and ring times were derived from cycle
       counts and not measured. Its 135 MHz MBIST edge was half a cycle
       short: edge ``n`` comes ``n - 0.5`` ``tck`` cycles after the
       Update-IR falling edge, so done shows from edge 763, not 762.
       Section 16.6 counted the deep part's edge in the same way and gave
       1,785, where done shows from 1,786.
     - Low
     - The mbist run times MBIST done at the TAP in capture, in imaging
       and from idle, and the commit run times the handshake at the ring
       over 24 commits. The grade section gives the measured times beside
       the derived ones, with the edges counted from the Update-IR falling
       edge, and section 16.6 gives edge 1,786.
     - Sign-off's bench runs into ``build/signoff_r64_tfm``,
       ``build/signoff_r64_tfm135``, ``build/signoff_r64_tfm_deep`` and
       ``build/signoff_r64_tfm_square``: done from edge 895 at 115 MHz
       and 763 at 135 MHz, none at 894 and 762, and at ``tfm_deep`` none
       at 1,785 and done at 1,787; new generation from ring edge 3 or 4
       and pending to edge 5 or 6 at 115 MHz, 3 and 5 at 135 MHz
       (specification, sections 14 and 16.6).
   * - R-66
     - The banner of ``flow/level_tfm.mk`` still named release 2.2's part
       at both grades, while the level builds revision 4.0 of the base
       part (layout r75).
     - Low
     - The banner names revision 4.0 of the base part.
     - ``flow/level_tfm.mk`` from commit d9f0317, whose rebuild of level
       ``tfm`` gave r75's DEF (sha256 b71f7dad).

10 Release 5.1 Review
=====================

Release 5.1 mends four faults of the RTL of every earlier release, which
all parts share, and lays out the three parts again (r77 at ``tfm`` and
``tfm135``, r78 at ``tfm_deep``, r79 at ``tfm_square``). The faults (R-67
to R-70) and the places where the specification left a reader to guess
(R-71) are given in the following table with their covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R-67
     - STATUS read 0x0000 in the first two reads after a ring reset alone,
       then the held counts again, because the ring node's synchronizer of
       the core's counts took the ring domain's reset. A host polling for a
       new generation saw a jump to 0.
     - Medium
     - The synchronizer of the counts is unreset, like that of the core
       reset, so a ring reset leaves the core's counts (specification,
       sections 3 and 5.3).
     - Bench run ``ring +seed=3``: STATUS 0x0302 in every read from the
       release on after two commits and two frames;
       ``bench-release-5.0-bad`` fails release 5.0 on STATUS 0000.
   * - R-68
     - The core cleared both Gray counts in one step at a core reset, so a
       ring edge at that instant could take a mixture of old and cleared
       bits (generation 4 could read 7), which the crossing's reason
       excludes.
     - Medium
     - A zero flag crosses beside the counts: the reset raises it, the
       counts clear at the second ``clk`` edge after the release and the
       flag falls at the fourth (specification, section 5.3). The crossing
       reasons of the constraints and sign-off settings say so.
     - ``make bench-count-check``: a check bound into the core takes every
       mixture of old and new bits at each ``clk`` edge in the commit,
       resets, powerup and mbist runs at both depths; with the flag tied
       low, release 5.0 fails it (generation 2 to 0 reads 3). Sign-off's
       crossing check passes on r77, r78 and r79.
   * - R-69
     - MBIST_STATUS captured 20 to 110 ns after ``rst_n`` fell read
       0x000003, a pass, after a failing run, because the fail mask
       cleared at the reset while the synchronized done still showed the
       old run.
     - High
     - The fail mask is kept through a core reset and cleared only at a
       run's start, so done alone withdraws the result (specification,
       section 8.3). The crossing reason of the mask says so.
     - Bench runs ``mbist_fail``: 13 capture points from 8 to 200 ns at
       ``+sram_fail=0200`` and three in the other runs, each reading the
       result or zero; ``bench-release-5.0-bad`` fails release 5.0 on
       MBIST_STATUS 000003.
   * - R-70
     - The TAP made a new instruction current at the rising edge of
       ``tck`` leaving Update-IR, and IDCODE at the edge leaving
       Test-Logic-Reset, so with ``tck`` stopped low in Update-IR no
       memory test started.
     - Medium
     - The decoded instruction register loads on the falling edge of
       ``tck`` in Update-IR and Test-Logic-Reset, as IEEE 1149.1 asks
       (specification, sections 8.2 and 8.3). The memory test's done
       edges are measured again (section 14 and 16.6).
     - Bench run ``mbist``: ``s_ready`` low from the fifth ``clk`` edge
       after the falling edge, a whole run with ``tck`` stopped and
       MBIST_STATUS 0x000003; run ``resets``: IDCODE current from the
       falling edge in Test-Logic-Reset; ``bench-release-5.0-bad`` fails
       release 5.0 on both.
   * - R-71
     - The specification did not give the first ``s_ready`` after a core
       reset, the held set's defaults at a core reset just after a ring
       reset, ``s_ready`` while discarding, the start of the memory test
       in ``clk`` edges, a core reset or ``trst_n`` against MBIST_RUN, or
       the deep part's wait before MBIST_STATUS, and its done field
       disagreed with section 8.2.
     - Low
     - Sections 3, 4.3, 8.2 and 8.3 of the specification, section 3 of
       the interface specification and section 9 of the integration notes
       state each case.
     - The testbench checks ``s_ready`` low in a reset and high while
       discarding in every run, and the MBIST start at the fifth edge in
       run ``mbist``. The first ``s_ready`` after a release, the defaults
       near a ring reset and the reset and ``trst_n`` cases against
       MBIST_RUN are stated as the RTL behaves and have no test of their
       own.
