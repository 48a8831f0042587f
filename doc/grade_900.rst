900 MHz grade
=============

The 900 MHz grade is release 1.2's design hardened again with ``clk`` at
1.111 ns. Its function is the frozen RTL with ECO 2's patch
(``eco/voqd_parity.patch``), so every port keeps release 1.2's cycle
behaviour and the locked testbench runs on it unchanged. The macros, both
outlines, the floorplans and the pin edges are those of the 800 MHz grade.
What changes is the period, the budgets that follow from it, the top's
layout flow, which now repairs against the partition's port budgets, and
spare cells at both levels for a later metal-only change.

The grade is built beside the 800 MHz grade, which stays as it is. Its
design files are written by ``grade/grade_design.py`` from release 1.2's
patched design file with only the clock periods changed, so the bench and
its power run at the grade's period. Its constraints
(``constraints/plane_slice_900*.sdc``, ``constraints/voqd_900*.sdc``),
layout settings (``flow/plane_slice_900``, ``flow/voqd_900``), sign-off
configurations (``signoff/plane_slice_900.toml``,
``signoff/voqd_900.toml``) and build folders are its own.

Targets
-------

Each figure is derived from the 800 MHz figure in the same way, and the
last column says how.

======================== ================ ================ ===================================
target                   800 MHz grade    900 MHz grade    derivation
======================== ================ ================ ===================================
``clk`` period           1.25 ns          1.111 ns         written as 1111 ps, since 1/900 MHz
                                                           is 0.1 ps longer
``axi_clk`` period       2.5 ns           2.222 ns         ``clk`` divided by two
``scan_clk`` period      10 ns            10 ns            the tester's, unchanged
uncertainty, setup       40 ps            40 ps            absolute, unchanged
(80 ps on ``axi_clk``)
uncertainty, hold        8 ps             8 ps             absolute, unchanged
request ports            450 ps           400 ps           36% of the period
descriptor, departure    625 ps           556 ps           50% of the period
and credit ports
AXI4-Lite ports          1,000 ps         889 ps           40% of ``axi_clk``
``axi_phase``            1,000 ps         889 ps           80% of ``clk``
scan ports, func mode    625 ps           556 ps           50% of the period
every port, shift mode   2,500 ps         2,500 ps         25% of ``scan_clk``, unchanged
clock insertion, ``clk`` 595 ps           528 ps           scaled with the period
insertion, ``axi_clk``   714 ps           634 ps           scaled with the period
skew, both levels        100 ps           88 ps            scaled with the period
SLVT share               25% of cells     25% of cells     unchanged
static IR drop           1% + 2%          1.07% + 1.93%    3% split in the measured ratio
                                                           0.92 : 1.65
macro power, 128x64      2.5 mW           2.8125 mW        scaled with the clock
macro power, 64x64       1.5 mW           1.6875 mW        scaled with the clock
outline, partition       3,138 um2        3,138 um2        the same die and core
outline, top             26,294 um2       26,294 um2       the same die and core
sustained rate           3,980 cells per  3,980 cells per  the same bench
                         1,000 cycles     1,000 cycles
latency                  12 cycles        12 cycles        the same RTL
======================== ================ ================ ===================================

Scaling a figure with the period multiplies it by 1.111 / 1.25 = 0.8888 and
rounds down: 595 ps gives 528 ps, 714 ps gives 634 ps and 100 ps gives 88 ps.
The static IR drop of release 1.0 was 0.92% in the partition and 1.65% at
the top (runs 32 and 34). Both drops scale with the partitions' current, so
the 3% is split in that ratio: 3% x 0.92 / 2.57 = 1.07% for the partition and
1.93% for the top. The register files' power is given to sign-off per
macro, and it rises with the clock by 900 / 800.

The clock targets are the project's own and are checked by
``checks/clock_tree.py`` from ``checks/grade_targets.toml``, which holds each
grade's insertion and skew figures. The locked limits hold the periods,
budgets, IR shares, macro power and outlines.

Outline and utilization
-----------------------

The partition's floorplan script derives the core from the netlist's cell
area at 54% utilization, in steps of eight sites. The grade's netlist is
larger, and 0.45% more cell area would already step the die to 3,156 um2,
over the locked 3,138 um2. So the grade's settings fix both dies at the
800 MHz grade's (``fixed_outline``, 70.848 x 44.280 um and
181.008 x 145.260 um), and the floorplan scripts place the macros, pins and
grid on them exactly as before. The floorplan check holds the grade's
utilization within its ceiling.

Partition budgets
-----------------

The grade's partition has one constraint set for all four instances, as the
800 MHz grade does, and it is derived the same way (``doc/partition_budgets.rst``):
each budget counts from the mean clock arrival at the partition's own
registers, each maximum is the top's worst use plus a margin of at least
50 ps, and each minimum the top's earliest use less 30 ps. The route delays
of the top do not change with the period. What changes is the external
budget on the plane-edge and test ports (625 ps to 556 ps) and the
partition's own side of every path, which is the period less the 40 ps of
uncertainty and the maximum.

We started from the frozen 800 MHz set and the top's use of each port at
1.111 ns on release 1.0's flow-built top (run 50,
``grade/estimate_pins.csv``), not on release 1.2's, because ECO 1 had
shortened the ``credit_out`` and descriptor paths by hand and the grade's
top is built by the flow. Run 50 measured the spine ports (``lookup_*``,
``assign_*``, ``backlog_*``, ``credit_out``, ``rst_n``) exactly as at
800 MHz, and the plane-edge and test ports exactly 69 ps lower. No minimum
moved.

========================= ============ ====================== ============ =========== ============ ==============
ports                     800 MHz set  top's use, best /      grade set    top's room  partition's  partition's
                          (ps)         worst (run 50)         (ps)         worst inst. side, 800    side, grade
========================= ============ ====================== ============ =========== ============ ==============
``lookup_*``              40 / 600     297 / 477 (u_plane0)   30 / 600     +123        610          471
``assign_*``              10 / 550     294 / 446 (u_plane0)   5 / 550      +104        660          521
``backlog_*``             -65 / 550    242 / 446 (u_plane0)   -70 / 550    +104        660          521
``credit_out``            20 / 950     838 / 947 (u_plane3)   20 / 905     -42         260          166
``desc_*``                -15 / 940    640 / 878 (u_plane1)   -15 / 880    +2          270          191
``dep_*``                 -30 / 875    610 / 767 (u_plane1)   -30 / 820    +53         335          251
``credit_in``             -25 / 855    618 / 746 (u_plane2)   -25 / 800    +54         355          271
``rst_n``                 15 / 300     126 / 184 (u_plane1)   5 / 300      +116        910          771
``scan_*``, ``test_mode`` -20 / 930    699 / 844 (u_plane0)   -20 / 870    +26         280          201
every port, shift mode    as func /    as func / 2,822        as func /    +28         7,110        7,110
                          2,850                               2,850
========================= ============ ====================== ============ =========== ============ ==============

The top's room is the grade's maximum less the worst instance's use on
release 1.0's top, and the partition's side is what the maximum leaves it.
The earliest uses did not move with the period, so each minimum is the
earliest use less 30 ps, rounded down to 5 ps: ``rst_n`` 5 ps (36.1 ps used
at ``u_plane2``), ``lookup_*`` 30 ps (64.7 ps), ``assign_*`` 5 ps (38.9 ps)
and ``backlog_*`` -70 ps (-36.5 ps at ``u_plane0``). The other minimums
already kept 30 ps and stay as they were.

Three maximums break the rule of 50 ps over the top's present use, on
purpose: ``credit_out``, ``desc_*`` and ``scan_*``. The top's use of each
came from a flow that saw no budget at the partition pin and left its
repair cells in RVT. The grade's top is repaired against the budget models
(``doc/budget_models.rst``) with LVT and SLVT cells, so it must reach these
figures in its own flow, as ECO 1 reached them by hand on release 1.0's top.

* The spine inputs and ``backlog_*`` keep their maxima. The top's use does
  not shrink with the period, and the partition's side of each path is a
  register and a buffer, well inside the 471 to 521 ps it keeps.
* ``credit_out`` is where the split binds. The partition's side is a
  register, an inverter and an output buffer, 119 ps at SS after the
  register's clock on a trial hardening at 1.111 ns (run 51), and up to
  26 ps more where that register's clock comes after the mean. With 905 ps
  the partition keeps 166 ps, 21 ps over that. The top must then use at
  most 855 ps, against 947 ps on release 1.0's flow-built top and 838 ps
  after ECO 1's swaps. Giving the top the 947 ps that it used would leave
  the partition 74 ps, which no buffer reaches. The first split, 890 ps,
  left the partition 36 ps it does not need and the top 15 ps less, so the
  review moved it (``doc/design_review.rst``, R-1).
* ``desc_*`` goes from 940 ps to 880 ps, 9 ps more than the external
  budget's cut, so that the partition keeps 191 ps for its output register
  and buffer. The top must use at most 830 ps, against 878 ps on release
  1.0's top and 810 ps after ECO 1.
* ``dep_*`` and ``credit_in`` follow the external cut with 50 ps and more
  of margin over the top's use (820 ps and 800 ps). The partition keeps over
  250 ps for an input register, and fewer hold buffers than before once its
  repair sees these figures.
* ``scan_out`` in functional mode reaches the west edge from ``u_plane0``
  over about 230 um of the top. The top used 844 ps of it at 1.111 ns, and
  the partition's own side was 212 ps on release 1.2's layout (run 50, 2 ps
  short of the shortened set). We split the path at 870 ps: the partition
  keeps 201 ps, and its repair must size the chain's output buffer, while
  the top must use at most 820 ps, 24 ps less than its flow gave before and
  14 ps more than ECO 1 reached.
* In shift mode every port keeps 2,850 ps. The top's shift budget is still
  2,500 ps and its routes did not change. The worst use is 2,822 ps
  (``desc_valid`` of ``u_plane1``), which leaves 28 ps. The budget models
  carry the functional budgets only, and they bound the shift use as well:
  a descriptor route that meets 830 ps in the functional mode with the
  556 ps external budget takes 274 ps, so 2,774 ps with the shift mode's
  2,500 ps.

Compared with the 800 MHz set, the partition's side of every spine path is
139 ps shorter, the period's cut, because the top's side keeps its budget.
On the plane-edge and test ports the partition's side is 79 to 84 ps
shorter and the top's budget 55 to 60 ps shorter, of which 69 ps is the
external cut. The top gets 9 to 14 ps more for its own routes there.

Revision from flat timing
-------------------------

We hardened the partition on this set (run 55), assembled the top on its
views against the budget models (run 57), and timed both levels flat in all
four placed contexts at SS and FF in both modes (runs 56 and 58,
``runs/grade_assembly.rst``). Every port of every instance kept the margins,
and the top's repair used far less of the three tight budgets than the
800 MHz flow had: 772 ps of ``credit_out``, 730 ps of ``desc_*`` and 704 ps
of ``scan_*``. So the revision gave the time back to the partition. Each
maximum that left the partition under 300 ps moved to the top's worst use
plus at least 50 ps, and the spine maxima stayed.

================== ============ ========= ============ ==================
ports              before (ps)  top uses  grade's set  partition's side
================== ============ ========= ============ ==================
``credit_out``     20 / 905     85 / 772  20 / 825     166 to 246 ps
``desc_*``         -15 / 880    42 / 730  -15 / 780    191 to 291 ps
``dep_*``          -30 / 820    31 / 688  -30 / 740    251 to 331 ps
``credit_in``      -25 / 800    22 / 694  -25 / 745    271 to 326 ps
``scan_*``,        -20 / 870    31 / 704  -20 / 755    201 to 316 ps
``test_mode``
================== ============ ========= ============ ==================

We also tried raising each minimum to the top's earliest use less 30 ps.
The top assembled on that set (run 61) then missed the east instances'
departure inputs by 27 ps of setup and 5 ps of hold against its models,
because its repair padded the 7 um routes from their ports past the raised
minimum and then past the maximum. The partition can take that padding
behind its input registers at no cost to any top path, so the minimums
stayed where the review left them. The set is frozen at these figures,
which runs 62 to 65 signed off, and ``doc/budget_table_900.rst`` gives each
port's budget against its flat slack in each instance before and after.

Room on both sides
~~~~~~~~~~~~~~~~~~

On the signed-off grade (runs 64 and 65) every port class keeps room on
both sides of its budget. The top's room is the budget less its use in the
best and the worst instance, from the flat check. The partition's room is
its own slack against the same budget, one figure for all four instances,
timed on run 64's database and sign-off parasitics in a session of the
layout tool (setup at SS, hold at FF; within 3 ps of the sign-off's own
worst figures).

=================== ============ =============== =============== ========== ==========
ports               budget (ps)  top's setup     top's hold      partition  partition
                                 room, best /    room, best /    setup      hold
                                 worst (ps)      worst (ps)      room (ps)  room (ps)
=================== ============ =============== =============== ========== ==========
``lookup_*``        30 / 600     358 / 224       92 / 52         353        23
``assign_*``        5 / 550      306 / 202       51 / 41         348        20
``backlog_*``       -70 / 550    309 / 302       85 / 65         154        46
``credit_out``      20 / 825     223 / 89        72 / 66         93         58
``desc_*``          -15 / 780    89 / 68         72 / 58         84         37
``dep_*``           -30 / 740    80 / 77         58 / 53         79         22
``credit_in``       -25 / 745    106 / 73        58 / 49         133        16
``rst_n``           5 / 300      150 / 129       61 / 50         628        24
``scan_in*``        -20 / 755    94 / 75         51 / 48         114        19
``scan_out*``       -20 / 755    94 / 75         51 / 48         77         47
=================== ============ =============== =============== ========== ==========

The top's figures for ``scan_*`` cover inputs and outputs together.

Clock window and hold margin
----------------------------

The top's tree must bring each instance's mean register arrival within
25 ps of the top's own mean, against 30 ps at 800 MHz. With the partition's
own skew of about 30 ps, two instances at opposite ends of the window then
spread over at most 2 x 25 + 30 = 80 ps, inside the grade's 88 ps. A 30 ps
window would allow 90 ps. The top's own registers lie around its mean, and
their spread (21.4 ps at SS on release 1.0) stays inside the same 80 ps as
long as it is less than the window on each side. At 800 MHz the top's tree
placed the instances 4 to 10 ps from its mean (run 37), and a trial
assembly at 1.111 ns placed them within 2.4 ps (run 52). The layout flow
reports each instance's offset against the window at every stage, and the
clock-tree check measures the skew across both levels.

The grade's insertion target is 528 ps on ``clk``. The separate hold margin
for the 5% derates on the top's tree ahead of each instance, which the first
800 MHz set added, would be 10% of up to 413 ps (528 ps less the
partition's own 115 ps), so 41 ps at SS. As at 800 MHz it is not added,
because the measured uses already carry the derates of both trees, and the
30 ps margin under each minimum covers a move of the offset within the
window. The measured insertion is far below the target (about 215 ps at SS
on the trial assembly), so the derates' share is about 10 ps.

The AXI4-Lite clock
-------------------

The divider is fixed at two in the RTL, so ``axi_clk`` runs at 450 MHz in
the grade, against 400 MHz, and the AXI4-Lite budget falls from 1,000 ps to
889 ps. The chip's AXI master and its interconnect must run the bus at that
rate. ``axi_phase`` keeps 80% of ``clk`` and had 5.7 ps of flat slack left
on the released top at 1.111 ns (run 50), through two RVT buffers ahead of
the port, which the grade's top flow no longer uses.

Power and IR drop
-----------------

The 800 MHz drops were 0.92% in the partition and 1.65% at the top. Power
rises with the clock by 900 / 800, so the same layouts would drop 1.035%
and 1.856%, with 3% and 4% of each share to spare. The grade adds spare
cells, more repair and faster cells, which draw more current, so each
level's drop is read from its own sign-off run and the grid made denser if
a share is missed.

Result
------

Both grade levels are signed off at 1.111 ns with their own configurations:
``plane_slice_900`` in run 64 and ``voqd_900`` in run 65, each SIGNOFF PASS
and recorded in ``runs/signoff.csv``, and the project's own checks pass on
them with the grade's targets (``make own-checks-900``, 5 of 5). The runs
are in ``runs/grade_assembly.rst``. Setup figures through the register files
rest on their typical-only views and are estimates.

============================== ================ ==================================
target                         900 MHz limit    measured (runs 64 and 65)
============================== ================ ==================================
setup at SS                    0                partition +81.7 ps, top +52.0 ps
hold at SS and FF              0                partition +14.0 ps, top +16.1 ps
flat timing, four contexts,    0                setup +19 ps (``axi_phase``), hold
SS and FF, both modes                           +12 ps; no port within its margins
``clk`` insertion              528 ps           218.3 ps at SS
``axi_clk`` insertion          634 ps           216.4 ps at SS
skew across both levels        88 ps            28.0 ps at SS
instance clock window          25 ps            1.8 to 5.7 ps from the top's mean
SLVT share                     25% a level      partition 0 of 5,229, top 205 of
                                                9,955 (2.1%)
static IR drop                 1.07% + 1.93%    1.03% + 1.86% = 2.89%
partition utilization          ceiling 62%      58.4% after routing
top utilization                ceiling 60%      56.3% after routing
outlines                       3,138 / 26,294   3,137 / 26,293 um2
                               um2
sustained rate                 3,980 cells per  4,011
                               1,000 cycles
spare cells                    about 1% a level partition 56 (8 flops), top 84
                                                (12 flops)
============================== ================ ==================================

The partition has 5,229 placed cells and 1,391 scan flops, the top 9,955
cells of its own and 1,320 scan flops, so the grade holds 30,871 cells in
all. Power on the bench's workload is 25.8 mW a partition and 120.1 mW for
the top with its four partitions.

Release 1.4 made the grade's first metal-only change on these spares, ECO
3, which adds the ``parity_ignore`` field of ``PLANE_HEALTH`` from 34 of the
top's 84 spares (``runs/eco3_signoff.rst``). The top then gave SIGNOFF PASS
in run 73 with +51.8 ps of setup and +16.1 ps of hold, and every other
figure of the table above stands.
