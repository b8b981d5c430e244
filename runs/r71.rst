.. ==============================================================================
.. r71.rst                      Layouts of release 3.0
.. ==============================================================================

==============================================================
r71: Layouts of Release 3.0, the Deep-Capture Part and tfm
==============================================================

1 Start
=======

Release 3.0 adds the deep-capture part Tundra-TFM-D as level ``tfm_deep``
with a layout of its own: sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist macros
of 784.48 by 336.46 um, 115 MHz only, built by the same flow scripts as
level ``tfm``. What differs by level is set in ``flow/level_tfm.mk`` and
``flow/level_tfm_deep.mk``: top, macro, flow constraints (``tfm`` at the
135 MHz grade's clock, ``tfm_deep`` at 115 MHz), frozen outline and the
number of TopMetal1 straps in a supply trunk. The flow's unit patterns
match names with and without the derivative's wrapper ``u_tfm``.

2 Runs
======

The runs of this record are given in the following table. All ran at 6 to
8 threads, r71 to r73 in a side folder and r74 in the main build, at the
commit named. r72 and r74 are the layouts of the release.

====  ===========  ===========================================================
Run   Commit       Change
====  ===========  ===========================================================
r71   d91fbd7      tfm_deep on a stand-in netlist: release 2.2's RTL with the
                   1024x64 macros and their address bit 9 tied low, built at
                   the 135 MHz grade's clock before the flow constraints took
                   the level
r72   c3b2a36      tfm_deep on the derivative's RTL (b045e1e, bee0843) at
                   115 MHz, outline frozen from its first synthesis
r73   c3b2a36      tfm on the head's RTL at 135 MHz
r74   96c8cff      r73 with the ECO round giving an unbuffered input port a
                   buffer of its own; tfm_deep's DEF is unchanged by it
====  ===========  ===========================================================

3 Floorplan of tfm_deep
=======================

**Outline.** The first synthesis of the derivative gave 376,016 um2 of
cells, 75,247 um2 of scan growth (5,184 flops) and, at the 15% placement
growth, a placed area of 4.742 mm2 with the macros. At 53% over the core
and 2:1 this froze a die of 4,271.40 by 2,135.70 um (9.122 mm2) and a core
of 4,248.00 by 2,113.02 um, with release 2.2's margins of 11.52 and
11.34 um. The routed layout r72 holds 24,095 cells of 525,592 um2 beside
4.223 mm2 of macros, 52.90% of the core (own utilization check).

**Bands and channels.** The rows keep release 2.2's 90 um bands and 120 um
pair channels, which left a middle band of 347.18 um::

    Macro placement: four columns, 356.69 um channels, 20.00 um margins, middle band 347.18 um

**Width.** The four columns take 3,137.92 um of the 4,248 um core. The
rest went into three equal openings of 356.69 um between the columns,
beside 20 um side margins, as ``flow/macros.tcl`` derives it. The read
data of each pair is reduced to its lane result inside its channel, so
what crosses a macro row toward the middle band (lane results, legs,
sequencer delays, the write data, the BIST bus) leaves each channel
through the openings at its two ends. Equal openings give each pair the
same reach and spread that wiring evenly, and r72 routed globally with no
overflow at 8.3% of the tracks, its tightest cell at 99% of what detailed
routing can fill. Wide side margins instead would only hold the west
input staging and the east output, a few hundred cells.

4 Figures
=========

The flow's figures after the ECO round are given in the following table
(ns, slow corner setup and the worse of func and shift hold at the fast
corner).

====  ==============  ==========  ==========  ========  =====  ===========
Run   Clock (ns)      Setup       Hold        Overflow  DRC    clk bufs
====  ==============  ==========  ==========  ========  =====  ===========
r71   7.407           +0.079      +0.040      0         0      1,148
r72   8.696           +0.915      +0.040      0         0      1,148
r73   7.407           +0.396      +0.041      0         0      1,095
r74   7.407           +0.426      +0.041      0         0      1,095
====  ==============  ==========  ==========  ========  =====  ===========

r72 on extracted wires: setup +1.038 ns slow, hold +0.051 ns fast. Its
macro lead over each pair's launching registers is 1.194 to 1.489 ns at the
slow corner and 0.589 to 0.674 ns at the fast one, and over the read
registers 1.197 to 1.524 and 0.601 to 0.675 ns. The ECO round kept 200
hold cells. The scan chains hold 5,184 flops in 16 chains of 324 with 4
lockup latches.

**Scan.** r72 first stopped in placement: a chain ended a run of ring_clk
registers on the ring reset synchronizer's third stage, and no other
ring_clk register stood in that chain to take its place::

    Error: global_place.tcl, 78 chain 1 changes domain after synchronizer stage u_tfm.u_ring_reset.stage3$_DFF_P_

The stitching now trades such a stage with a register of its clock in
another chain, which keeps every chain's length::

    Scan chains: chain 1 trades synchronizer stage u_tfm.u_ring_reset.stage3$_DFF_P_ for u_tfm.u_ring.ring_out_data[14]$_SDFF_PP0_ of chain 0

5 Level tfm at the Head
=======================

The head's RTL is release 2.2's at depth 256 pin for pin (lockstep bench,
24 of 24 runs equal), but r73's DEF differs from r68's (729bf987 against
ee30d87c). The macros moved from the wrapper ``tfm_sram`` into generate
blocks of ``tfm_pair`` that carry the halves' names, so that the macro
paths stay ``u_even.u_macro`` and ``u_odd.u_macro`` at both depths.
Synthesis keeps units as groups and optimizes across their borders, and
without the wrapper the pairs' logic synthesized to 18,055 cells in all,
against 18,223 for r68's netlist. Every other unit came out with the
same cell count. The same flow on release 2.2's RTL at d91fbd7 gave
r68's DEF exactly (ee30d87c), so the flow changes of this release move
nothing at level tfm.

**Port buffer.** Sign-off's electrical check failed r73 at both grades
because ``s_valid`` met a NAND gate with no buffer between::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_valid

The port's buffer from the flow's port buffering stood in the placed
database and was gone after repair on the tree, which may remove a buffer
where that gains slack (r68 kept its ``s_valid`` buffer only because
repair had put a new one there). The ECO round now gives such a port a
buffer that repair may not remove, and routes its net again (r74)::

    ECO: input s_valid meets 1 pins without a buffer, and takes port_buffer5471

No port of r72 needed one, and its DEF stayed the same (4d34b2bd).

r73 holds 24,392 placed cells of 516,694 um2 (r68: 24,026 and 516,396 um2),
53.12% of the core, and its clk tree took 1,095 tree-builder buffers
(r68: 1,173). Setup at the 135 MHz grade on extracted wires is +0.522 ns,
under r68's +0.632 ns and above the release 2.2 target of +0.35 ns.

6 Not Run Here
==============

Sign-off and the own checks of r72 and r73 are recorded with the release
runs (runs/s36.rst).
