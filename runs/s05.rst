.. ==============================================================================
.. s05.rst                      make signoff from a clean checkout
.. ==============================================================================

=======================================
s05: make signoff from a Clean Checkout
=======================================

1 Run
=====

Commit d8b6bc5 was cloned into an empty folder, with an empty HOME, and
``make signoff THREADS=6`` rebuilt every result: synthesis, the flow to GDS,
the ECO stage, the hand-off views, the whole sign-off run and the own
checks with their bad inputs. The flow took about two minutes and the
sign-off run 45. The netlist and DEF of the ECO variant are equal to those
of run r18 in the working build. The sign-off run ended::

    SIGNOFF PASS tfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Here the record check compared the run's main figures with
``runs/signoff.csv`` as committed with s03, and passed. Every own check
passed, and every bad input failed its check::

    scan chains: PASS, 16 chains of 317 to 318 flops
    scan shift: PASS, 16 chains of 317 to 318 flops
    mbist (0200 faulty, 0200 expected): PASS
    macro access: PASS, 16 macros written and read back through their functional ports
    ir peak: PASS
    clock skew: PASS
    check-clocks-bad: the check failed on its bad input, as it must

The block is signed off on this run.
