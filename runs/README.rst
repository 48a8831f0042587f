Layout runs
===========

Each row is one run of the layout flow, or a sign-off run on the layout of
the row above it. Slack is in ps, setup at the slow corner (SS) and hold the
worst of all corners. Overflow is the global route's after its repair, DRC
the count that the router left, and area the standard cells' without fill,
taps included. Figures that touch the register files rest on their typical
view and are estimates.

=== ============ ===================================== ========== ====== ====== ===== ======== ==== ====== ==============================
run block        change                                reached    WNS    TNS    hold  overflow DRC  area   record
=== ============ ===================================== ========== ====== ====== ===== ======== ==== ====== ==============================
1   plane_slice  first clock tree                      clock tree +7.9   0      -12.2 --       --   1738   ``plane_slice_clock_tree.rst``
2   plane_slice  SRAM clock buffers, no hold padding   clock tree +76.6  0      +20.0 --       --   1688   ``plane_slice_clock_tree.rst``
                 on static test inputs
3   plane_slice  first route                           route      +87.4  0      +20.0 0        6    1697   ``plane_slice_routing.rst``
4   plane_slice  departure array a site clear          route      +44.6  0      +20.1 0        3    1706   ``plane_slice_routing.rst``
5   plane_slice  arrays on the M5 track grid           route      +70.0  0      +20.0 0        363  1704   ``plane_slice_routing.rst``
6   plane_slice  M4 blocked behind the pins            route      +45.3  0      +20.0 0        756  1706   ``plane_slice_routing.rst``
7   plane_slice  M5 blocked behind the pins            GDS        +44.5  0      +20.0 0        0    1706   ``plane_slice_routing.rst``
8   voqd         top on views without wires            sign-off   -102.7 --     +16.0 0        0    14330  ``partition_views.rst``
9   plane_slice  views from extracted wires            GDS        +70.3  0      +16.3 0        0    1706   ``partition_views.rst``
10  voqd         top on the new views                  GDS        -113.4 -556.4 +14.0 0        0    14316  ``voqd_axi_outputs.rst``
11  plane_slice  whole sign-off of run 7               sign-off   +82.0  0      +14.0 0        0    1706   ``plane_slice_signoff.rst``
12  plane_slice  whole sign-off, recorded              sign-off   +82.0  0      +14.0 0        0    1706   ``plane_slice_signoff.rst``
13  voqd         whole sign-off of run 10              sign-off   -113.6 --     +16.9 0        0    14316  ``voqd_power_grid.rst``
14  voqd         table straps, register block change   sign-off   -119.6 --     +18.4 0        0    --     ``voqd_power_grid.rst``
15  plane_slice  whole sign-off, recorded              sign-off   +82.0  0      +14.0 0        0    1706   ``plane_slice_signoff.rst``
16  voqd         AXI gate exception, whole sign-off    sign-off   +75.9  0      +17.6 0        0    --     ``voqd_power_grid.rst``
17  voqd         upper grid at twice the density       sign-off   +70.4  0      +17.7 0        0    14359  ``voqd_power_grid.rst``
18  voqd         whole sign-off of run 17              sign-off   +70.4  0      +17.7 0        0    14359  ``voqd_signoff.rst``
19  plane_slice  placement stage ends legal, whole     sign-off   +86.7  0      +15.3 0        0    1714   ``global_placement_legal.rst``
                 sign-off
20  voqd         whole sign-off of run 19              sign-off   +64.8  0      +14.9 0        0    14350  ``voqd_signoff.rst``
21  plane_slice  whole sign-off, partition RTL change  sign-off   +86.7  0      +15.3 0        0    1714   ``plane_slice_signoff.rst``
22  voqd         whole sign-off of run 19              sign-off   +64.8  0      +14.9 0        0    14350  ``voqd_signoff.rst``
23  plane_slice  whole sign-off against the record     sign-off   +86.7  0      +15.3 0        0    1714   ``plane_slice_signoff.rst``
24  voqd         whole sign-off against the record     sign-off   +64.8  0      +14.9 0        0    14350  ``voqd_signoff.rst``
25  plane_slice  make signoff, clean checkout          sign-off   +86.7  0      +15.3 0        0    1714   ``clean_rebuild.rst``
26  voqd         make signoff, clean checkout          sign-off   +64.8  0      +14.9 0        0    14350  ``clean_rebuild.rst``
27  plane_slice  whole sign-off with the final bench   sign-off   +86.7  0      +15.3 0        0    1714   ``clean_rebuild.rst``
28  voqd         whole sign-off with the final bench   sign-off   +64.8  0      +14.9 0        0    14350  ``clean_rebuild.rst``
29  plane_slice  revised set, functional mode only     GDS        +16.1  0      +17.3 0        0    1720   ``budget_revision.rst``
30  plane_slice  revised set in both modes             GDS        +48.0  0      +17.1 0        0    1697   ``budget_revision.rst``
31  voqd         top on the views of run 30            GDS        +47.2  0      +18.2 0        0    14346  ``budget_revision.rst``
32  plane_slice  whole sign-off of run 30              sign-off   +67.7  0      +17.1 0        0    1697   ``budget_revision.rst``
33  voqd         whole sign-off beside run 32          sign-off   +62.4  0      +13.0 0        0    14346  ``budget_revision.rst``
                 (levels failed)
34  voqd         whole sign-off after run 32           sign-off   +62.4  0      +13.0 0        0    14346  ``budget_revision.rst``
35  plane_slice  make signoff, clean clone of cedfe17  sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
36  voqd         make signoff, clean clone of cedfe17  sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
37  voqd         flat check of runs 34 and 32 for the  diagnosis  +62.4  0      +13.0 0        0    14346  ``eco_diagnosis.rst``
                 top's use of each budget
38  voqd         ECO 1 on release 1.0's top, whole     sign-off   +62.4  0      +13.0 0        0    14347  ``eco_signoff.rst``
                 sign-off, recorded
39  voqd         ECO 1, ``make signoff-eco`` with the  sign-off   +62.4  0      +13.0 0        0    14347  ``eco_signoff.rst``
                 goals
40  plane_slice  make signoff, clean clone of c2c31f1  sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
41  voqd         make signoff, clean clone of c2c31f1  sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
42  voqd         ECO 1 in the same ``make signoff``    sign-off   +62.4  0      +13.0 0        0    14347  ``release.rst``
43  voqd         ECO 2 on release 1.1's top, layout,   sign-off   +62.5  0      +13.0 0        0    14349  ``eco2_signoff.rst``
                 logic and timing (parasitics failed)
44  voqd         ECO 2, registers named as in the      sign-off   +62.5  0      +13.0 0        0    14349  ``eco2_signoff.rst``
                 database, same groups
45  voqd         ECO 2, whole sign-off, recorded       sign-off   +62.5  0      +13.0 0        0    14349  ``eco2_signoff.rst``
46  plane_slice  make signoff, clean clone of 05a5f85  sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
47  voqd         make signoff, clean clone of 05a5f85  sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
48  voqd         ECO 1 in the same ``make signoff``    sign-off   +62.4  0      +13.0 0        0    14347  ``release.rst``
49  voqd         ECO 2 in the same ``make signoff``    sign-off   +62.5  0      +13.0 0        0    14349  ``release.rst``
=== ============ ===================================== ========== ====== ====== ===== ======== ==== ====== ==============================

Runs 1 to 7 used the partition netlist synthesized after the package change.
Runs 3 to 7 differ in the floorplan alone, and their slack is the flow's at
global route, before any wire was extracted. Runs 9 and 10 give the flow's
slack on extracted wires, and the sign-off rows sign-off's slack.

``signoff.csv`` holds the figures that the ``record`` check compares against.
It is written by ``signoff run ... --record`` and changes only with such a
run.

ECO 1
-----

Runs 38 and 39 judge ECO 1 (``eco/voqd_timing.tcl``), a script on release
1.0's routed top that brings the top's use of every partition pin's budget
back within the frozen set with the revision's margins, by threshold swaps
and hold buffers in the top alone. Its sign-off configuration is
``signoff/voqd_eco.toml``, with the same locked limits, a ``[frozen]``
table that starts from release 1.0's DEF, and goals on the frozen check's
figures. Release 1.0's database still builds with ``make final-voqd`` and
is signed off by ``signoff/voqd.toml``.

ECO 2
-----

Runs 43 to 45 judge ECO 2 (``eco/voqd_parity.tcl`` with the patch
``eco/voqd_parity.patch``), a functional change on ECO 1's routed top: a
plane whose counter parity flag is set counts as unhealthy in the core.
Its sign-off configuration is ``signoff/voqd_eco2.toml``, whose design is
the patched copy that make writes, with the same locked limits, a
``[frozen]`` table that starts from ECO 1's DEF, and goals committed before
run 43. Releases 1.0 and 1.1 still build and are signed off by their own
configurations.

Frozen constraint set
---------------------

The partition's constraint set was revised once from flat timing and is
frozen at the figures of commit ``b5c5d7b``, which runs 32 and 34 signed off
(``doc/partition_budgets.rst``). A later change needs a reason from a
report, recorded here with its run.

RTL freeze
----------

The RTL is frozen from runs 23 and 24 on. At freeze the partition
synthesizes to 4,012 cells (1,456 um\ :sup:`2` with its three register files),
its die is 70.848 x 44.280 um (3,137 um\ :sup:`2`) and the top's die is
181.008 x 145.260 um (26,293 um\ :sup:`2`). A later RTL change needs a reason
from a report, a review or a failing test, recorded here with its run.
