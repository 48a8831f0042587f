Clean rebuild, runs 25 and 26
=============================

``make signoff`` was run in a fresh clone of commit ``c368afd`` with an
empty build folder and an empty home folder. It synthesized both levels,
ran the layout flow to GDS, wrote the partition's views, ran the sign-off
command on the partition and then on the top, and ran the project's own
checks. It took 21 minutes on 4 threads.

Both levels reproduced the figures of runs 23 and 24 to the last digit,
since every stage runs at a fixed thread count, and the ``record`` check
passed against ``signoff.csv``.

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 26 items on both levels shift as predicted
    PASS four-state: every control output known by cycle 6 after the resets' release (limit 12), with the SRAMs cleared and unknown
    PASS clock tree: insertion and skew within limits at SS and FF
    PASS flat timing: setup and hold met in 4 mode and corner runs
    PASS targets: 9 items met

=================== ============ ============
figure              run 25       run 26
=================== ============ ============
setup slack, SS     +86.7 ps     +64.8 ps
hold slack          +15.3 ps     +14.9 ps
static drop         0.92%        1.66%
die area            3,137 um2    26,293 um2
power               23.1 mW      107.2 mW
=================== ============ ============

Not run here: the hand-off target, and the Murphi models, which stay
outside CI and ``make signoff``.

Final bench, runs 27 and 28
---------------------------

The bench changed after this rebuild (the reach check of a held pass, commit
``5633c71``), and the RTL did not. Both levels were signed off again on the
same layouts with the final bench, so that bench, gate simulation, coverage
and mutants are judged with it:

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

