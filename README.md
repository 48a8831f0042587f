# Headland-VOQD

Headland-VOQD is a plane-aware virtual output queue request dispatcher for a
fabric interface chip, built in ASAP7 at 800 MHz. It takes one request a cycle
(a destination among 512, 1 to 8 cells and a source tag), gives each cell the
destination's next reorder sequence number, and sprays the cells over four
fabric planes by reachability, health, link credit and lowest backlog. The top
level `voqd` holds the request path, the AXI4-Lite register block and two
SRAMs, and places four copies (`u_plane0` to `u_plane3`) of the hardened
partition `plane_slice`, which keeps one plane's per-destination counters in
three SRAMs and drives that plane's transmitter.

![voqd layout, 900 MHz grade](runs/voqd_900_layout.png)

The design comes in two speed grades of the same function, macros, outlines
and pin edges: 800 MHz for releases 1.0 to 1.2 and 900 MHz from release 1.3
([grade_900.rst](doc/grade_900.rst)). Release 1.4 adds, to the 900 MHz grade
alone, a register field that keeps a flagged plane in service, made in metal
only from the grade top's spare cells.

The specification is in [doc/](doc/): the plan with its floorplan and
clocking ([specification.rst](doc/specification.rst),
[floorplan.rst](doc/floorplan.rst),
[partition_budgets.rst](doc/partition_budgets.rst)), the ports and registers
([interface.rst](doc/interface.rst)), the integration notes
([integration.rst](doc/integration.rst)), the review findings
([design_review.rst](doc/design_review.rst)), the Murphi models
([models.rst](doc/models.rst)), the project's own checks
([checks.rst](doc/checks.rst)) and the hand-off views
([handoff.rst](doc/handoff.rst)). Layout runs are recorded in
[runs/](runs/README.rst), and the ECO scripts and patches on the routed top
are in [eco/](eco/eco.mk).

## Release

The current release is 1.4, commit `370eab6`, tagged `v1.4`. It is release
1.3 (the 900 MHz grade of release 1.2, with spare cells at both levels) with
ECO 3 on the grade's routed top: the `parity_ignore` field of `PLANE_HEALTH`
([interface.rst](doc/interface.rst), "Keeping a flagged plane in service"),
built from 34 spare cells with every cell of release 1.3 in its place, so
that only the masks of M1 to M5 and V1 to V4 change
([eco3_gate_plan.rst](runs/eco3_gate_plan.rst),
[eco3_signoff.rst](runs/eco3_signoff.rst)). A fresh clone of it rebuilt
everything with `make signoff` in 98 minutes, with SIGNOFF PASS for all
seven configurations (runs 74 to 80, [runs/release.rst](runs/release.rst)).
Every release,
with its changes, runs and rebuild, is described in
[doc/release.rst](doc/release.rst). The ECOs and the grade's timing estimate
have their own run records ([eco_signoff.rst](runs/eco_signoff.rst),
[eco2_signoff.rst](runs/eco2_signoff.rst),
[grade_estimate.rst](runs/grade_estimate.rst)).

## Targets and results

Every figure below passed the sign-off command and the project's own checks
(`make own-checks`, `own-checks-900`, `own-checks-eco3`, 5 passed each).
The 800 MHz levels were built from commit `b5c5d7b` with the frozen partition
constraint set ([budget_table.rst](doc/budget_table.rst)), the 900 MHz
levels are recorded in [grade_assembly.rst](runs/grade_assembly.rst)
([budget_table_900.rst](doc/budget_table_900.rst)), and every run is in
[runs/README.rst](runs/README.rst).

| target | 800 MHz limit | 800 MHz measured | source | 900 MHz limit | 900 MHz measured, runs 64 and 65 (commit `35d7200`) |
|---|---|---|---|---|---|
| setup at SS, 5% OCV | 0 | plane_slice +67.7 ps, voqd +62.4 ps (estimates) | runs 32, 34 | 0 at 1.111 ns | plane_slice +81.7 ps, voqd +52.0 ps (estimates) |
| hold at SS and FF | 0 | plane_slice +17.1 ps, voqd +13.0 ps | runs 32, 34 | 0 | plane_slice +14.0 ps, voqd +16.1 ps |
| top after ECO 1: setup, hold | 0 | +62.4 ps (estimate), +13.0 ps | run 39 | -- | -- |
| top after ECO 2: setup, hold | 0 | +62.5 ps (estimate), +13.0 ps | run 45 | -- | -- |
| ECO 2's changes (frozen check) | goals: 8 added, 0 removed, moved or resized, 40 nets | 8 added, 0, 0, 0, 32 nets | run 45 | -- | -- |
| top's use of the `backlog_parity` budget after ECO 2 | -65 / 550 ps less the margins | +30 to +449 ps (u_plane0 +74 / +449) | own check on run 45 | -- | -- |
| top's use of each partition budget, with the revision's margins | 50 ps under each maximum, 30 ps over each minimum | release 1.0: 3 pin bounds over the budget (desc outputs 947 of 940 ps) and 12 within the margins; ECO 1: none, descriptor outputs 879 of 940 ps, `credit_out` 835 of 950 ps, closest minimum -34 of -65 ps | own check on runs 34 (37), 39 | 50 ps under each maximum, 30 ps over each minimum | no port within the margins; `credit_out` 736 of 825 ps, descriptor outputs 712 of 780 ps |
| ECO 1's changes (frozen check) | goals: 250 resized, 20 added, 0 moved or removed, 40 nets | 208 resized, 14 added, 0, 0, 28 nets | run 39 | -- | -- |
| flat timing, four placed contexts, SS and FF, both modes | 0 | setup +34 ps, hold +12 ps; through partition ports +112 ps, +49 ps (after ECO 1: +157 ps, +49 ps) | own check on runs 32, 34 (39) | 0 | setup +19 ps, hold +12 ps; no partition port within its margins |
| sustained rate | 3,980 cells per 1,000 cycles | 4,011 (also with ECO 2's patch) | bench `workload`, runs 32, 34, 45 | 3,980 cells per 1,000 cycles | 4,011 |
| request-to-descriptor latency | 12 cycles | 10 cycles | bench | 12 cycles | 10 cycles |
| clock insertion, `clk`, both levels | 595 ps | 217.6 ps at SS | own check on runs 32, 34 | 528 ps | 218.3 ps at SS |
| clock insertion, `axi_clk` | 714 ps | 216.8 ps at SS | own check on runs 32, 34 | 634 ps | 216.4 ps at SS |
| clock skew across both levels | 100 ps | 21.4 ps at SS | own check on runs 32, 34 | 88 ps | 28.0 ps at SS |
| static IR drop | 1% partition, 2% top, 3% both | 0.92%, 1.65%, 2.57% (estimates) | runs 32, 34 | 1.07% partition, 1.93% top, 3% both | 1.03%, 1.86%, 2.89% (estimates) |
| SLVT share | 25% of cells | 1 of 29,756 cells | own check on runs 32, 34 | 25% of cells | 205 of 30,871 cells (top 2.1%, partition 0%) |
| partition outline | 1.6:1 at 54%, frozen 3,138 um2 | 70.848 x 44.280 um, 3,137 um2, 54.1% at floorplan | run 32 | the 800 MHz grade's, 3,138 um2 | 70.848 x 44.280 um, 3,137 um2, 54.1% at floorplan, 58.4% routed |
| top outline | 1.25:1, frozen 26,294 um2 | 181.008 x 145.260 um, 26,293 um2 | run 34 | the 800 MHz grade's, 26,294 um2 | 181.008 x 145.260 um, 26,293 um2 |
| channels | 12 um | spine 11.98 um, column 11.66 um | run 34 | 12 um | spine 11.98 um, column 11.66 um |
| PLL keep-out | no cells or signal wires up to M7 | empty | own check on run 34 | no cells or signal wires up to M7 | empty |
| DRC, LVS, routing | no class beyond a stock block's, no marker | clean at both levels | runs 32, 34 | as at 800 MHz | clean at both levels |
| coverage | 90% of lines and branches | 100% and 100% (partition), 98.5% and 99.1% (top) | runs 35, 36 | 90% of lines and branches | 100% and 100% (partition), 98.6% and 99.1% (top) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (partition), 30 of 30 and 19 of 20 (top, and top with ECO 2's patch) | runs 35, 36, 45 | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (partition), 30 of 30 and 19 of 20 (top) |
| spare cells | -- | -- | -- | about 1% of each level's cells, flops on the chains | partition 56 (8 flops), top 84 (12 flops), chains 348, 348, 348, 347 and 330 x 4 |
| top after ECO 3 (release 1.4): setup, hold | -- | -- | -- | 0 | +51.8 ps (estimate), +16.1 ps, run 73 (commit `370eab6`) |
| ECO 3's changes (frozen check, base layers kept) | -- | -- | -- | goals: 0 added, removed, moved or resized, 80 nets | 0, 0, 0, 0, 67 nets; 34 of 84 spares used; 9 mask layers (M1 to M5, V1 to V4), run 73 |
| ECO 3's coverage and mutants | -- | -- | -- | 90% of lines and branches; 26 of 30, 14 of 20 | 98.6% and 99.1%; 30 of 30 and 19 of 20, run 73 |

The design is far smaller than planned: 29,756 placed cells at 800 MHz
against the plan's "about 90,000", at the natural forwarding depth of 8. By
the plan's own rule the planned size was corrected rather than the function
padded ([specification.rst](doc/specification.rst), Sizes).

## Status

The RTL has been frozen since runs 23 and 24, and the partition constraint
set at the figures of commit `b5c5d7b`. Changing either needs a reason from a
report, a review or a failing test, recorded in [runs/](runs/README.rst).
Release 1.0's scripts stay as they are, so `make` still rebuilds its
database, and a change to the released design is an ECO script on that
database in [eco/](eco/eco.mk) with its own sign-off configuration. The 900 MHz grade's partition set is frozen at the figures of
runs 64 and 65, and its flow lives in [grade/](grade/grade.mk), `flow/*_900`
and its own constraints. A change to the grade's released top is a
metal-only ECO on its spare cells, checked first against release 1.3's
placement ([eco/eco3.mk](eco/eco3.mk)). The rest of the plan is closed,
release by release as listed in [doc/release.rst](doc/release.rst).

Open, or known and kept:

* Three mutants survive within the limits, because no port shows them: 17
  (the sweep's address bit 4 inverted, so it clears all 128 words in
  another order), 97 (the lookup's result valid stuck at 1, so the backlog
  output reloads every cycle, but the top samples it only in a pass's
  cycle 5, when it holds that pass's result anyway) and, at the top, 104
  (the AXI write address register also loads at edges with no write, and is
  read only while a write it took is executed; numbered 105 in ECO 3's
  draw).
* The 800 MHz top's layout flow times the partitions by their real views,
  which is why its repair left release 1.0's top over two budgets, and ECO 1
  mends that layout. The budget-model flow is built for the 900 MHz grade's
  top, and the 800 MHz grade keeps its released flow unchanged.
* At 900 MHz, `axi_phase` keeps 19 ps of flat slack, 34 ps less than in the
  grade's first assembly, because the repair sized its port buffer down and
  shared the path's inverter once the path met its margin. The IR drops keep
  4% of each level's share (1.03% of 1.07%, 1.86% of 1.93%).
* The 900 MHz grade keeps the pin edges and regions, but 359 of the top's
  499 pins and 115 of the partition's 156 lie elsewhere along their edges,
  so the chip must take pin places from the grade's own LEF and DEF.
* The project's own proofs of a routed top against the RTL
  (`make equiv-eco2`, the inactive-mask proof and ECO 3's held-field proof)
  leave out the checker's
  glitch rule on clocks and resets, because the top's clock gate and reset
  synchronizers have no partner in the reference, and with the rule the
  proof ends without an answer. The sign-off's rtl and crossing checks
  cover those in full.
* ECO 3 (review finding V-1 in [design_review.rst](doc/design_review.rst)):
  an AXI write that the slave takes at the first `axi_clk` edge after
  `axi_rst_n` falls still acts one cycle before the reset values, though the
  master sees no handshake, so a flagged plane can be healthy for that
  cycle. The same holds for the health bits since release 1.0. The text
  states it; the RTL fix (gating the commit with the AXI run signal) changes
  the released function and waits for a full release, and no bench run
  drives a write into the assertion. The four spare flops that ECO 3 used
  now capture logic, so release 1.3's scan test patterns must be made again,
  and ECO 3's timing was read at SS and FF only, as the sign-off reads it.
* The register files are the kit's placeholders, with typical-only timing
  and no layout, so the chip must place real macros in their outlines. Every
  figure that rests on them is an estimate, among them the setup slack of
  paths that touch a register file and the IR drop.
* The top's routed database (`voqd.odb`) is in the router's own format, so
  the hand-off gives the DEF beside it.

## Use

The project needs the sign-off command `signoff`, which judges every level,
and the design tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Open tools used beside them: Verilator,
Yosys, OpenROAD, KLayout, Python 3.11, and `rumur` for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels and of ECO 2's patched design, the partition's flow through global placement with its proof and early sign-off, the top's early sign-off, the floorplan checks; for the 900 MHz grade its bench, its partition through global placement with the proof, early sign-off and spare check, and the top's early sign-off; ECO 3's bench and the proof that its patch changes nothing with the field at 0 |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks; then ECO 1 on the routed top with its own sign-off and checks (`make signoff-eco`), ECO 2 after it (`make signoff-eco2`), the 900 MHz grade's two levels with their own checks (`make signoff-900`), and ECO 3 on the grade's top (`make signoff-eco3`) |
| `make handoff` | the hand-off views in `build/handoff`, with stand-alone constraints and their checks ([handoff.rst](doc/handoff.rst)) |
| `make own-checks` | scan shift, four-state reset, clock tree, flat timing, targets |
| `make budget-table` | flat timing, writing the budget table |
| `make model` | the Murphi models (outside CI) |
| `make sim-fwd6` | the bench with the forwarding window at depth 6 |

The targets of each ECO and of the 900 MHz grade alone are listed with their
release in [doc/release.rst](doc/release.rst).

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed.

`build/` may be a link to a cache folder; CI starts with it empty.
