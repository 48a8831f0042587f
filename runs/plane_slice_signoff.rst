Partition sign-off, runs 11 to 23
=================================

Five whole sign-off runs were made of the routed ``plane_slice``, the first
three on run 7's layout with run 9's views, the last two on the layout
rebuilt in run 19. Every layout check passed each time. What failed came
from the files around the layout and from the testbench, and run 21 passed
whole.

================ ======== ======== ======== ======== ========
check            run 11   run 12   run 15   run 19   run 21
================ ======== ======== ======== ======== ========
slack            pass     pass     pass     pass     pass
clocks           pass     pass     pass     pass     pass
routing          pass     pass     pass     pass     pass
drc, lvs         pass     pass     pass     pass     pass
ir               pass     fail (a) pass     pass     pass
power            pass     fail (a) pass     pass     pass
coverage         pass     fail (a) pass     pass     pass
design           fail (b) pass     pass     pass     pass
mutants          fail (c) open (c) open (c) open (e) pass
record           fail (d) recorded recorded recorded recorded
verdict          FAIL     FAIL     OPEN     OPEN     PASS
================ ======== ======== ======== ======== ========

(a) The top's RTL and testbench changed while run 12 was going on, and the
workload failed on both (``BENCH FAIL: cycle 1484: plane 0 shows 2
descriptors``), which also stopped the power and drop checks.

(b) ``designs/plane_slice.json`` names ``flow/plane_slice/config.mk``, which
did not exist. It now holds the block's make settings, and
``flow/voqd/config.mk`` the top's.

(c) The testbench's workload fails on the RTL as Yosys reads it, so no
mutant is scored. This stands in ``signoff/pending``.

(d) ``runs/signoff.csv`` had no row for the partition. Runs 12, 15 and 19
were made with ``--record``.

(e) With the testbench mended, 25 of 30 mutants over all modules were
caught, 83.3% against the 85% asked. The survivors lay in the lookup merge
and its parity check, the reset sweep and the departure merge. The
testbench caught them by run 21, on the same layout.

Figures
-------

.. code-block:: text

    setup_slack_ns=0.086686 hold_slack_ns=0.015273 period_ns=1.25
    die_area_um2=3137.1 core_area_um2=2911.3 cell_area_um2=845.29
    wire_length_um=29337 power_mw=23.062 synth_cells=4009
    SIGNOFF PASS plane_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ ========== ==========
figure                       run 15     run 19, 21
============================ ========== ==========
mean clock arrival, SS       117.6 ps   111.4 ps
register skew                19 ps      13 ps
clock slew at registers      30 ps      25 ps
setup slack, SS              +82.0 ps   +86.7 ps
hold slack, FF               +14.0 ps   +15.3 ps
hold slack, SS               +52.1 ps   +53.7 ps
============================ ========== ==========

Run 23 repeated run 21 without ``--record`` and passed all 28 checks,
``record`` among them:

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The drc check ran on 36 of the die's 40 windows, and 9,690 markers in 12
rules that stock blocks break too were not judged. Timing through the
counter arrays rests on their typical view and is an estimate.
