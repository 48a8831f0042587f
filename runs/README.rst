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
50  voqd         900 MHz estimate: both released tops  estimate   -60.7  --     +12.0 --       --   --     ``grade_estimate.rst``
                 and the partition at 1.111 ns
51  plane_slice  900 MHz trial, shortened frozen set   GDS        -18.8  -37.3  +15.8 0        0    1719   ``grade_trials.rst``
52  voqd         900 MHz trial top on run 51's views   GDS        +33.9  0      +16.2 0        0    14325  ``grade_trials.rst``
53  plane_slice  900 MHz trial, grade set and spares   GDS        -11.7  -1987  +11.1 0        0    1736   ``grade_trials.rst``
54  plane_slice  900 MHz trial, setup margin, scan     GDS        +19.9  0      +0.6  0        0    1708   ``grade_trials.rst``
                 enable untimed on ``clk``
55  plane_slice  900 MHz hardening, set of the review  GDS        +3.1   0      +12.0 0        0    1708   ``grade_assembly.rst``
56  plane_slice  900 MHz whole sign-off of run 55      sign-off   +1.7   0      +12.8 0        0    1708   ``grade_assembly.rst``
                 (record failed: no row yet)
57  voqd         900 MHz top on budget models, run     GDS        +55.5  0      +11.5 4        0    14443  ``grade_assembly.rst``
                 55's views
58  voqd         900 MHz timing sign-off of run 57     timing     +78.7  --     +15.6 --       --   14443  ``grade_assembly.rst``
59  plane_slice  900 MHz revised set, raised minimums  GDS        +64.9  0      +17.8 0        0    1690   ``grade_assembly.rst``
60  plane_slice  900 MHz sign-off of run 59, stopped   --         --     --     --    --       --   --     ``grade_assembly.rst``
61  voqd         900 MHz top on run 59's views         GDS        -27.1  -761   -5.4  4        0    14542  ``grade_assembly.rst``
62  plane_slice  900 MHz grade's set, minimums back    GDS        +75.6  0      +14.7 0        0    1700   ``grade_assembly.rst``
63  voqd         900 MHz top on run 62's views         GDS        +6.8   0      +11.3 4        0    14443  ``grade_assembly.rst``
64  plane_slice  900 MHz whole sign-off, recorded      sign-off   +81.7  0      +14.0 0        0    1700   ``grade_assembly.rst``
65  voqd         900 MHz whole sign-off, recorded      sign-off   +52.0  0      +16.1 4        0    14443  ``grade_assembly.rst``
66  plane_slice  make signoff, clean clone of v1.3     sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
67  voqd         make signoff, clean clone of v1.3     sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
68  voqd         ECO 1 in the same ``make signoff``    sign-off   +62.4  0      +13.0 0        0    14347  ``release.rst``
69  voqd         ECO 2 in the same ``make signoff``    sign-off   +62.5  0      +13.0 0        0    14349  ``release.rst``
70  plane_slice  900 MHz grade in the same ``make      sign-off   +81.7  0      +14.0 0        0    1700   ``release.rst``
                 signoff``
71  voqd         900 MHz grade in the same ``make      sign-off   +52.0  0      +16.1 4        0    14443  ``release.rst``
                 signoff``
72  voqd         ECO 3 gate plan and timing estimate   global     --     --     --    --       --   14443  ``eco3_gate_plan.rst``
                 on the 900 MHz top                    route
73  voqd         ECO 3 on spare cells, whole           sign-off   +51.8  0      +16.1 --       0    14443  ``eco3_signoff.rst``
                 sign-off, recorded
74  plane_slice  make signoff, clean clone of v1.4     sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
75  voqd         make signoff, clean clone of v1.4     sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
76  voqd         ECO 1 in the same ``make signoff``    sign-off   +62.4  0      +13.0 0        0    14347  ``release.rst``
77  voqd         ECO 2 in the same ``make signoff``    sign-off   +62.5  0      +13.0 0        0    14349  ``release.rst``
78  plane_slice  900 MHz grade in the same ``make      sign-off   +81.7  0      +14.0 0        0    1700   ``release.rst``
                 signoff``
79  voqd         900 MHz grade in the same ``make      sign-off   +52.0  0      +16.1 4        0    14443  ``release.rst``
                 signoff``
80  voqd         ECO 3 in the same ``make signoff``    sign-off   +51.8  0      +16.1 --       0    14443  ``release.rst``
81  plane_slice  baseline P0: release 1.3's grade      sign-off   +81.7  0      +14.0 0        0    1700   ``lp_baseline.rst``
                 partition on the steady window
82  voqd         baseline T0: release 1.4's top on     sign-off   +51.8  0      +16.1 --       0    14443  ``lp_baseline.rst``
                 the steady window
83  plane_slice  low-power attempt 1 (a0dbc15): ring,  sign-off   +65.9  0      +11.4 --       0    --     ``lp_signoff.rst``
                 gated carry stages and read clocks
84  voqd         release 1.4's top with attempt 1      sign-off   --     --     --    --       --   14443  ``lp_signoff.rst``
                 (c8d1a77)
85  plane_slice  low-power attempt 2: power recovery   sign-off   +49.7  0      +14.1 --       0    --     ``lp_signoff.rst``
                 (c8d1a77 with 35db668's flow files)
86  plane_slice  low-power attempt 3 (35db668): read   sign-off   +66.3  0      +16.0 --       0    --     ``lp_signoff.rst``
                 data in five slots
87  plane_slice  low-power final (a616769), steady     sign-off   +63.4  0      +15.7 0        0    1797   ``lp_signoff.rst``
                 window, recorded
88  plane_slice  the same on the whole run, recorded   sign-off   +63.4  0      +15.7 0        0    1797   ``lp_signoff.rst``
89  voqd         release 1.4's top with the final      sign-off   +51.8  0      +16.1 --       0    14443  ``lp_signoff.rst``
                 partition, steady window, recorded
90  voqd         the same on the whole run, power      sign-off   --     --     --    --       --   14443  ``lp_signoff.rst``
                 alone
91  plane_slice  make signoff, clean clone of 89f94bd  sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
92  voqd         make signoff, clean clone of 89f94bd  sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
93  voqd         ECO 1 in the same ``make signoff``    sign-off   +62.4  0      +13.0 0        0    14347  ``release.rst``
94  voqd         ECO 2 in the same ``make signoff``    sign-off   +62.5  0      +13.0 0        0    14349  ``release.rst``
95  plane_slice  900 MHz grade in the same ``make      sign-off   +81.7  0      +14.0 0        0    1700   ``release.rst``
                 signoff``
96  voqd         900 MHz grade in the same ``make      sign-off   +52.0  0      +16.1 4        0    14443  ``release.rst``
                 signoff``
97  voqd         ECO 3 in the same ``make signoff``    sign-off   +51.8  0      +16.1 --       0    14443  ``release.rst``
98  plane_slice  low-power partition in the same       sign-off   +63.4  0      +15.7 0        0    1797   ``release.rst``
                 ``make signoff``, steady window
99  plane_slice  the same on the whole run             sign-off   +63.4  0      +15.7 0        0    1797   ``release.rst``
100 voqd         low-power top in the same ``make      sign-off   +51.8  0      +16.1 --       0    14443  ``release.rst``
                 signoff``
101 voqd         the same on the whole run, power      sign-off   --     --     --    --       --   14443  ``release.rst``
                 alone
102 plane_slice  ``make signoff-lp`` after 3b5125b     sign-off   +63.4  0      +15.7 0        0    1797   ``release.rst``
                 in the same clone, steady window
103 plane_slice  the same on the whole run             sign-off   +63.4  0      +15.7 0        0    1797   ``release.rst``
104 voqd         low-power top in the same             sign-off   +51.8  0      +16.1 --       0    14443  ``release.rst``
                 ``make signoff-lp``
105 voqd         the same on the whole run, power      sign-off   --     --     --    --       --   14443  ``release.rst``
                 alone
106 voqd         ECO 4 gate plan and timing estimate   global     --     --     --    --       --   14349  ``eco4_800_gate_plan.rst``
                 on the 800 MHz top of release 1.2     route
107 voqd         ECO 4 gate plan and timing estimate   global     --     --     --    --       --   14443  ``eco4_900_gate_plan.rst``
                 on the 900 MHz top of release 1.5     route
108 voqd         ECO 4 on spares, 900 MHz: frozen,     sign-off   +52.7  0      +16.0 --       0    14443  ``eco4_900_layout.rst``
                 routing, electrical, slack alone
109 voqd         ECO 4 on fillers, 800 MHz: frozen,    sign-off   +62.5  0      +13.0 --       0    14349  ``eco4_800_layout.rst``
                 routing, electrical, slack alone
110 voqd         ECO 4, 900 MHz, first whole run:      sign-off   +52.7  0      +16.0 --       0    14443  ``eco4_signoff.rst``
                 levels open, not recorded
111 voqd         ECO 4, 800 MHz, first whole run: no   sign-off   +62.5  0      +13.0 --       0    14349  ``eco4_signoff.rst``
                 partition run here, not recorded
112 plane_slice  release 1.0's partition, rebuilt      sign-off   +67.7  0      +17.1 0        0    1697   ``eco4_signoff.rst``
                 here for run 114's levels check
113 voqd         ECO 4, 900 MHz, whole sign-off,       sign-off   +52.7  0      +16.0 --       0    14443  ``eco4_signoff.rst``
                 recorded
114 voqd         ECO 4, 800 MHz, whole sign-off,       sign-off   +62.5  0      +13.0 --       0    14349  ``eco4_signoff.rst``
                 recorded
115 plane_slice  make signoff, clean clone of 5406108  sign-off   +67.7  0      +17.1 0        0    1697   ``release.rst``
116 voqd         the same ``make signoff``, release    sign-off   +62.4  0      +13.0 0        0    14346  ``release.rst``
                 1.0's top
117 voqd         ECO 1 in the same ``make signoff``    sign-off   +62.4  0      +13.0 0        0    14347  ``release.rst``
118 voqd         ECO 2 in the same ``make signoff``    sign-off   +62.5  0      +13.0 0        0    14349  ``release.rst``
119 plane_slice  900 MHz grade in the same ``make      sign-off   +81.7  0      +14.0 0        0    1700   ``release.rst``
                 signoff``
120 voqd         900 MHz grade in the same ``make      sign-off   +52.0  0      +16.1 4        0    14443  ``release.rst``
                 signoff``
121 voqd         ECO 3 in the same ``make signoff``    sign-off   +51.8  0      +16.1 --       0    14443  ``release.rst``
122 plane_slice  low-power partition in the same       sign-off   +63.4  0      +15.7 0        0    1797   ``release.rst``
                 ``make signoff``, steady window
123 plane_slice  the same on the whole run             sign-off   +63.4  0      +15.7 0        0    1797   ``release.rst``
124 voqd         low-power top in the same ``make      sign-off   +51.8  0      +16.1 --       0    14443  ``release.rst``
                 signoff``
125 voqd         the same on the whole run, power      sign-off   --     --     --    --       --   14443  ``release.rst``
                 alone
126 voqd         ECO 4, 800 MHz, in the same ``make    sign-off   +62.5  0      +13.0 --       0    14349  ``release.rst``
                 signoff``
127 voqd         ECO 4, 900 MHz, in the same ``make    sign-off   +52.7  0      +16.0 --       0    14443  ``release.rst``
                 signoff``
128 voqd         ECO 5 gate plan and timing estimate   global     --     --     --    --       --   14349  ``eco5_gate_plans.rst``
                 on the 800 MHz top of release 1.6     route
129 voqd         ECO 5 gate plan and timing estimate   global     --     --     --    --       --   14443  ``eco5_gate_plans.rst``
                 on the 900 MHz top of release 1.6     route
130 voqd         ECO 5, 800 MHz, gate behind the       route      --     --     --    --       0    14349  ``eco5_gate_plans.rst``
                 AO21: M5, V5 and M6 changed
131 voqd         ECO 5, 800 MHz, gate at the macro     route      --     --     --    --       0    14349  ``eco5_gate_plans.rst``
                 pin on ``net4006``: clock spacing
                 failed at one place
132 plane_slice  release 1.0's partition on a new      sign-off   +67.7  0      +17.1 0        0    1697   ``eco5_signoff.rst``
                 machine
133 plane_slice  low-power partition, whole run, on    sign-off   +63.4  0      +15.7 0        0    1797   ``eco5_signoff.rst``
                 the same machine
134 voqd         ECO 5, 900 MHz, first whole run:      sign-off   +52.7  0      +16.0 --       0    14443  ``eco5_signoff.rst``
                 13 bench runs, no record row
135 voqd         ECO 5, 800 MHz, first whole run:      sign-off   +62.5  0      +13.0 --       0    14349  ``eco5_signoff.rst``
                 13 bench runs, no record row
136 voqd         ECO 5, 900 MHz, whole sign-off,       sign-off   +52.7  0      +16.0 --       0    14443  ``eco5_signoff.rst``
                 recorded
137 voqd         ECO 5, 800 MHz, whole sign-off,       sign-off   +62.5  0      +13.0 --       0    14349  ``eco5_signoff.rst``
                 recorded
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

900 MHz grade
-------------

Runs 50 to 65 build the 900 MHz grade of release 1.2 as layout blocks of
their own (``plane_slice_900``, ``voqd_900``; ``doc/grade_900.rst``). Runs
51 to 54 are trials in a scratch build folder. The top's layout figures of
runs 57, 61 and 63 are the flow's own, against the partition's budget
models, so they count each partition-port path against its budget less the
margins, and sign-off's figures with the real views follow in the next
sign-off row. The top's global route left 4 tracks of overflow on 2 gcell
edges in runs 57 to 63, which detailed routing cleared with no violation.
The grade's partition set is frozen at the figures that runs 62 to 65
signed off.

Low-power partition
-------------------

Runs 81 to 90 build and judge release 1.5's low-power partition
(``doc/low_power.rst``). Runs 81 and 82 are the power baseline on the
bench's steady window, recorded and committed with the goals before run 83.
Runs 83, 85 and 86 are the three power attempts, each a whole sign-off of
the partition, and run 84 put attempt 1 into release 1.4's top, where timing
passed and two configuration faults (a design file without the common
register-file wrapper, and a frozen start that named the judged file) were
found and fixed before run 89. Runs 87 and 89 are the final partition and
the top holding it, both SIGNOFF OPEN on the power goal alone, and runs 88
and 90 give the same layouts' power on the whole workload run. The attempts'
databases were not kept beyond their figures, and each row names the commit
at which make builds that layout again. Attempt 2 has no commit of its own,
since its power recovery came with attempt 3's RTL, so it is built at
``c8d1a77`` with the flow files of ``35db668`` (``lp_signoff.rst``). Runs 91
to 101 are release 1.5's rebuild from a clean clone, and runs 102 to 105
repeat its low-power part after the fix of the proofs' order
(``release.rst``).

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

ECO 3
-----

Runs 72 and 73 judge ECO 3 (``eco/parity_ignore.tcl`` with the patch
``eco/parity_ignore.patch`` on top of ECO 2's), a metal-only change on the
900 MHz grade's routed top that builds the ``parity_ignore`` field from 34
spare cells. Run 72 wrote the gate plan from the database and timed it on
global routes, before the specification's text; its row gives no design
slack, since only the paths through the change were timed, all with over
430 ps of setup and 21 ps of hold. Run 73 is the ECO and its first whole
sign-off with ``signoff/voqd_900_eco3.toml``, whose goals (no cell added,
removed, moved or resized, at most 80 nets rerouted) were committed before
it. The 800 MHz grade, its ECOs and the 900 MHz grade of release 1.3 still
build and are signed off by their own configurations.

ECO 4
-----

Runs 106 to 114 judge ECO 4 (release 1.6), the same fix on both grades'
current tops: ``eco/axi_reset_write.tcl`` adds one gate on filler sites of
release 1.2's top, and ``eco/axi_reset_write_900.tcl`` connects two spares
of release 1.5's top in metal only. Runs 106 and 107 wrote the gate plans
before the specification's text and timed them on global routes; their
rows give no design slack, since only the paths through the change were
timed (over 428 ps of setup and 43 ps of hold). The goals of both
configurations were committed before runs 108 and 109. Runs 110 and 111 ran
before the review's bench cases and read no partition run that passes at
the grade's limits (110 read the low-power partition's steady-window run,
which is open on release 1.5's power goal, and 111 found no run of release
1.0's partition on this machine), so run 112 signed off that partition and
runs 113 and 114 are the recorded whole sign-offs of ECO 4
(``eco4_signoff.rst``).
Runs 115 to 127 are release 1.6's rebuild: ``make signoff`` in one run from
a clean clone of the release commit ``5406108`` (``release.rst``).

ECO 5
-----

Runs 128 to 137 judge ECO 5 (release 1.7), which keeps the reach table
from any write while ``axi_reset`` is high, on both grades' tops of
release 1.6: one AND2 on filler sites at 800 MHz and one spare in metal
only at 900 MHz, each placed by its gate plan and run by the plan-driven
script of ECO 4. Runs 128 and 129 wrote and timed the plans on global
routes; their rows give no design slack, since only the paths through the
change were timed. Runs 130 and 131 were routes of earlier 800 MHz plans
that the plan script then ruled out. The machine had been replaced, so
every layout was rebuilt from the committed files before these runs, and
runs 132 and 133 signed off the partitions that the tops' ``levels`` check
reads. The goals of both configurations were committed before runs 134
and 135 (``eco5_signoff.rst``).
