.. ==============================================================================
.. README.rst                   Patches and bench cases of ECO 1
.. ==============================================================================

================
Tundra-TFM ECO 1
================

1 Design
========

ECO 1 takes the engine to revision 1.1 of the Tundra-TFM Block Specification
as a metal-only change. Revision 1.1 adds a near-field dead zone to the
window of section 6.4. A pair whose sample index ``i = D div 8`` is below 8
is outside the window, as one above 254 is, so it adds nothing to ``S`` and
counts in neither ``P`` nor ``Q``. The first eight samples hold the transmit
ring-down and the wear-face echo of the contact probe. IDENT reads 0x7F32
and IDCODE 0x20F31001, both with revision 2.

Release 1.0's sources stay as they are, and every change for revision 1.1 is
a patch in this folder. ``make eco1-source`` copies ``rtl``, ``tb``,
``model``, ``tests``, ``constraints`` and ``design.json`` to
``build/eco1/src``, applies every patch there in sorted file-name order and
rewrites the copy's ``design.json`` so that its paths point into the copy.
The copy is made again whenever a patch or a copied file changes, and it is
never edited by hand.

2 Patches
=========

The patches and what each changes in the copy are given in the following
table.

=====================  ==========================================================
Patch                  Change
=====================  ==========================================================
``bench.patch``        ``tb/tfm_tb_pkg.sv``: window from sample 8 to 254 in the
                       imaging reference, IDENT 0x7F32, and a count of the
                       checked pairs of each lane on each side of both window
                       edges. ``tb/tfm_tb.sv``: IDCODE 0x20F31001, cases read
                       from ``build/eco1/src/tests/cases``, the window run, the
                       surface sets of the random run, IDENT checks, the case
                       or set named in a pixel fault, and the figures of
                       section 3. ``design.json``: the window run.
                       ``tb/README.rst``: the same, with the survivors of the
                       patched RTL.
``cases.patch``        Case files from the patched generator: the new
                       ``near_edge`` and ``far_edge`` cases, ``extreme``, whose
                       nine pixels are now zero, and ``cases.txt``.
``constraints.patch``  The bound on the TAP's SCAN select in
                       ``constraints/flow.sdc`` finds the register by its leaf
                       name, so that it holds in the hierarchical netlist and
                       in the flat layout.
``model.patch``        ``model/tfm_model.py``: the dead zone, IDENT and IDCODE.
                       ``model/make_cases.py``: the two edge cases and the notes
                       ``i 7`` and ``i 8``. ``tests/test_model.py``: the new
                       values, and tests that each edge case reaches every lane,
                       that the samples give each side of an edge its own sign,
                       and that ``near_edge`` differs under release 1.0's window.
``rtl.patch``          A lane clears ``valid_1`` for a pair below sample 8, from
                       the registered index, and the package carries the new
                       IDENT and IDCODE.
=====================  ==========================================================

The case files of ``cases.patch`` are written in the copy by the patched
generator, and the patch is their difference from release 1.0's
``tests/cases``::

    cd build/eco1/src && python3 model/make_cases.py

In the copy, ``python3 -m pytest tests/test_model.py`` compares the case
files with a fresh run of the generator (82 tests pass). A change to
``model.patch`` therefore needs ``cases.patch`` to be written again.

3 Bench Cases and Runs
======================

The new and changed stimuli are given in the following table. Both edge cases
use the register-default probe (PITCH 600, SPEED 5900, RATE 12800, K 8886).

===============  ===================================  ============================================
Stimulus         Grid                                 Samples and reach
===============  ===================================  ============================================
``near_edge``    96 pixels: X0 -4700, DX 200,         Samples 0 to 7 are 40 to 100, sample 8 is
                 NX 47, Z0 340, DZ 20, NZ 1, so two   -1 to -4, samples 9 to 12 are -1 to -60,
                 rows 0.34 mm and 0.36 mm below the   the rest zero. Every pair below sample 8
                 wear face                            comes out positive, D = 63 included, and
                                                      every pair at samples 8 to 12 negative, so
                                                      the coherence counts each side. Each lane
                                                      has 6 to 8 pairs at D = 63 and at D = 64.
``far_edge``     16 pixels: X0 -2250, DX 300,         Samples 250 to 253 are 1 to 60, sample 254
                 NX 15, Z0 14840, NZ 0                is 40 to 100, sample 255 is -1 to -4. Pairs
                                                      from sample 250 to 254 come out positive and
                                                      a pair at 255 would come out negative. Each
                                                      lane has 7 to 12 pairs at D = 2039 and at
                                                      D = 2040.
``extreme``      Unchanged                            Pairs (8, 8) of pixel 3 and (7, 7) of pixel
                                                      5, its only pairs near the window, lie in
                                                      the dead zone, so every pixel is zero.
Surface sets     Four random probes in the random     Random captures. RATE is capped so that a
                 run, columns at most one leg of 30   leg of 30 reaches a sixth of the pitch, so
                 apart across the aperture, first     the own pair of every element falls in the
                 row within half of that from the     dead zone at some pixel. At seed 7 each
                 surface                              lane has 31 to 39 pairs below sample 8.
===============  ===================================  ============================================

The runs that revision 1.1 alters are given in the following table, with the
figure that each prints and the first fault that each reports on release
1.0's RTL. Sign-off takes ``bench_ident``, ``bench_idcode`` and
``bench_dead_zone_pairs`` from the only run that prints each.

=========================  ===============================  ========================  =============================================
Run                        Change                           Figure                    Fault on release 1.0
=========================  ===============================  ========================  =============================================
``+test=window`` (new)     ``near_edge`` and ``far_edge``,  ``dead_zone_pairs 156``   ``frame 1 (case near_edge) pixel 0``,
                           and every lane must have pairs                             ``p_data 000001, expected 000002``
                           at D = 63, 64, 2039 and 2040
``+test=random +seed=7``   Four surface sets, and every                               ``frame 14 (surface set 0) pixel 3``,
                           lane must have pairs below                                 ``p_data 005c11, expected 004d10``
                           sample 8 and inside the window
``+test=edges``            ``extreme`` pixels zero                                    ``frame 7 (case extreme) pixel 3``,
                                                                                      ``p_data 000001, expected 000000``
``+test=ring +seed=3``     IDENT 0x7F32, read before and    ``ident 32562``           ``IDENT 7f31, expected 7f32``
                           after a write to it
``+test=mbist``            IDCODE 0x20F31001                ``idcode 552800257``      ``IDCODE 10f31001 after trst_n``
``+test=resets +seed=5``   IDCODE after ``trst_n``                                    ``IDCODE 10f31001 after trst_n``
``+test=powerup +seed=2``  IDCODE after ``trst_n``                                    ``IDCODE 10f31001 after trst_n``
=========================  ===============================  ========================  =============================================

The other five runs are unchanged and pass on both releases.

4 Checks
========

``make eco1-bench-bad`` builds the copy's bench against release 1.0's RTL
(``rtl/`` of the checkout) in the simulator, runs each run of the table in
section 3, and passes only when each fails with its fault. ``make
eco1-bench`` runs the same seven on the copy's RTL, where each must end with
``BENCH PASS``. Both start from the project root and take about 10 s.

Sign-off of the copy's function is run as follows::

    make eco1-source
    signoff run signoff/tfm_eco1.toml -j 4 --only lock,design,bench,coverage,mutants \
        --out build/signoff_eco1_bench

Its results on the patched RTL are given in the following table.

=========  ======================================================================
Check      Result
=========  ======================================================================
lock       Pass
design     Pass, twelve runs (at most 12)
bench      Pass, every run ends with ``BENCH PASS``, 8.5 s of simulation in all
coverage   Pass, lines 676 of 676 and branches 321 of 321
mutants    Pass, 29 of 30 over all modules and 19 of 20 in control logic
=========  ======================================================================

The two survivors are those of release 1.0, and neither lies in the new
logic. Mutant 19 holds ``bist_ren_q`` of pair 3 at 1 (``tfm_sram.sv``, line
23), and mutant 111 holds ``issue_active`` of the sequencer high when the
last pixel is issued (``tfm_sequencer.sv``, line 177). Section 6 of the
Tundra-TFM Testbench gives why no port shows either. The one mutant of the
new logic in this draw, number 108, holds the dead-zone compare of lane 5 at
1 and is caught by the window run.

Two further draws (``--only mutants --seed 1`` and ``--seed 2``) were run to
reach more of the new logic, with the results in the following table. They
ran on the same RTL with a bench whose surface sets drew RATE under a
slightly higher cap, and were not repeated on the final bench. Every
mutant of the window compare that they drew was caught by the window run,
and no survivor lies in the new logic. No draw reached the IDENT or IDCODE
constants, whose every bit the ring and MBIST runs compare.

====  ===========  =========  ======================================  ==============================================
Seed  All modules  Control    Window compare drawn, all caught        Survivors (number, file and line)
====  ===========  =========  ======================================  ==============================================
1     27 of 30     19 of 20   93, ``!index[8] && (index[7:0] !=       5 ``tfm_tof.sv`` 195, 16 ``tfm_reset_sync.sv``
                              8'd255)`` inverted in lane 2            39, 24 ``tfm_lane.sv`` 71 (``swap_0`` never
                                                                      reset), 109 ``tfm_reset_sync.sv`` 22
2     27 of 30     18 of 20   29, dead-zone compare of lane 0 at 1.   0 ``tfm_pair.sv`` 204, 1 ``tfm_divider.sv`` 38,
                              106, ``index[7:0] != 8'd255`` of lane   5 ``tfm_mbist.sv`` 78, 95 ``tfm_write_path.sv``
                              3 at 1                                  38, 97 ``tfm_sequencer.sv`` 223
====  ===========  =========  ======================================  ==============================================

The survivors of these two draws were not given better tests, since none
lies in the logic that the change touches.

5 Limits
========

The ``extreme`` case no longer shows that pixel 5, at x = -32769, is kept
apart from pixel 3, because both of its pairs near the window now lie in the
dead zone. No case stands in for it at revision 1.1.

In ``near_edge`` the magnitude reaches only 18, so ``S`` is seen coarsely,
while the coherence counts every pair on each side of the edge exactly.
