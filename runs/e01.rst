.. ==============================================================================
.. e01.rst                      Metal-only ECO 1 on release 1.0
.. ==============================================================================

=====================================
e01: Metal-only ECO 1 on Release 1.0
=====================================

1 Run
=====

``make eco1`` takes release 1.0's final layout (r22, whose DEF hash the
stage checks against ``eco/eco1/start.sha256``) to revision 1.1. The
netlist edits use spare sets and existing gates, the 133 changed nets are
routed with every other net held as special wiring, and their wiring is
spliced into the edited DEF. The stage takes about 25 s at 8 threads. The
equivalence of its netlist with the patched RTL was proved by the
equivalence tool before each sign-off run, and by sign-off in s09. Three
mappings of the dead zone were tried, as the following sections describe.

2 Dead Zone on the Hit, AND at the Registers
============================================

The first mapping gated the lane's hit, which feeds ``read_en`` and
``valid_0``, by the OR of delay bits 10 to 6, with the AND as a spare MUX2
in the lane's set. The old hit gate, a NOR3 of drive 1 beside the
registers, then drove a branch to the set, 600 um away for lane 1::

    4  0.360  1.849  1.627  3.910 v u_sequencer.pair_delay[20]$_DFF_PN0_/Q
    1  0.180  3.468  2.737  7.941 ^ g_lane[1].u_lane._452_/Y (sg13g2_nor3_1)
    2  0.193  0.631  1.336  9.276 ^ spare_13_mux2_6/X (sg13g2_mux2_2)
                                  0.783   slack (MET)

Lane 1 fell from +4.20 ns (release 1.0 on sign-off's parasitics) to
+0.78 ns in the stage's timing at the slow corner, and lane 7 to +0.78 ns.

3 Dead Zone on the Delay Bit, Two Routings
==========================================

The second mapping moved the change onto the hit gate's input from delay
bit 11, so that the old gate kept driving the registers: that input took
``d10 ? d11 : d11 | !(d6 | d7 | d8 | d9)``. Every lane then read +3.55 to
+4.90 ns at its hit registers. Sign-off's electrical check failed:

- Routed on Metal2 to Metal4, seven delay registers drove more than their
  300 fF (``pair_delay[22]`` 381 fF), and 46 rerouted delay nets lost their
  Metal5 wiring, which the frozen Metal5 and Via4 layers reported.
- Routed up to Metal5, with the sets matched to the lanes for the least
  added wire, seven registers were still over (``pair_delay[10]`` 383 fF,
  ``pair_delay[6]`` 323 fF).

The delay nets run from the generator in the middle band to the lanes in
the pair channels and carried 116 to 241 fF before the change. A lane whose
set lies in its channel added about 50 fF, and a lane sent to the middle
band about 100 fF on each of six nets. Only four channel sets lie near
lanes, and an estimate at 0.3 fF per um put the best matching of all eight
lanes at 327 fF on one net at least, so no choice of sets meets the limit.

4 Dead Zone at Cycle 1, Kept
============================

The change request lets a pair in the dead zone read its macros, so the
patched RTL clears ``valid_1`` instead, from the index bits that the lane
has already registered: bits 7 to 4 in ``chunk_odd`` and bit 3 in
``byte_odd_0``. These registers sit in the lane and drive 5 to 23 fF, so
each lane's set is chosen by the wire that it adds and no net comes near
its limit. IDENT bit 0 loses its term by tying one input of an OAI21 high,
bit 1 gains the decode through three cells of a spare set, and IDCODE bits
28 and 29 swap their load gates. The stage's own timing of the changed
paths, on sign-off's RC corners, is given in the following table, in ns.

=============================  ========  ========  ========  ========
Endpoint                       Setup,    Setup,    Hold,     Hold,
                               slow      fast      slow      fast
=============================  ========  ========  ========  ========
``valid_1`` of lanes 0 to 7    +5.159    +7.262    +0.858    +0.300
                               (lane 7)  (lane 7)  (lane 0)  (lane 0)
``ring_out_data[0]``           +4.616    +10.175   +2.244    +0.715
``ring_out_data[1]``           +4.162    +9.932    +2.045    +0.693
``dr[28]``                     +46.252   +47.623   +0.637    +0.228
``dr[29]``                     +46.059   +47.544   +0.647    +0.227
=============================  ========  ========  ========  ========

Over the whole block the stage read +0.668 ns of setup, on a path that the
change does not touch, and +0.097 ns of hold.
The spare cells used and left are given in the integration notes, section
13, and the picture of the changed nets is ``doc/eco1_nets.png``.
