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
and pin edges: the 800 MHz grade of releases 1.0 to 1.2, and the 900 MHz
grade of release 1.3 ([grade_900.rst](doc/grade_900.rst)).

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

## Targets and results

Release 1.3 is commit `35d7200`, tagged `v1.3` ([release.rst](doc/release.rst)),
the 900 MHz grade of release 1.2:
release 1.2's function (the frozen RTL with ECO 2's patch) hardened again
with `clk` at 1.111 ns, with spare cells at both levels for a later
metal-only change. The grade has its own design files (release 1.2's with
only the clock periods changed), constraints, layout settings, locked limits
and sign-off configurations (`signoff/plane_slice_900.toml`,
`signoff/voqd_900.toml`), and the 800 MHz grade still builds and signs off
as before. We first timed the released layouts at 1.111 ns (run 50,
[grade_estimate.rst](runs/grade_estimate.rst)), derived the grade's
partition budgets from release 1.0's flow-built top, had the plan reviewed,
and built the top's layout flow against budget models of the partition
([budget_models.rst](doc/budget_models.rst)), so that its repair closes every
partition port's budget by itself, with LVT and SLVT cells where ECO 1 had
swapped them by hand. The partition set was revised once from flat timing
and frozen ([budget_table_900.rst](doc/budget_table_900.rst)). Both grade
levels gave SIGNOFF PASS (runs 64 and 65,
[grade_assembly.rst](runs/grade_assembly.rst)), and the project's own checks
pass on them with the grade's targets (`make own-checks-900`, 5 passed). A
fresh clone of the release commit with an empty home folder rebuilt both
grades with `make signoff` in 89 minutes, with SIGNOFF PASS for all six
configurations (runs 66 to 71), every database bit for bit the working
build's and every figure below ([runs/release.rst](runs/release.rst)).

Release 1.2 is commit `05a5f85`, tagged `v1.2` ([release.rst](doc/release.rst)):
release 1.1 with ECO 2, the first functional change to the released design.
A plane whose counter parity flag is set now counts as unhealthy in the
core, in both places where health is read, exactly as if software had
cleared its health bit
([interface.rst](doc/interface.rst), "Parity and plane health";
[eco2_signoff.rst](runs/eco2_signoff.rst)). The flag is registered in the
top, because a direct gate would have used 581 ps of the 550 ps budget of
`backlog_parity` on `u_plane0`. The change is a patch in `eco/` that make
applies to a copy of the RTL, model and bench, and a script that adds four
registers and four gates on filler sites of ECO 1's routed top, stitches
one register into each top chain and routes the 28 touched nets again.
`make signoff` runs it after ECO 1 and signs it off with
`signoff/voqd_eco2.toml`: the same locked limits, the patched copy as its
design, a `[frozen]` table that starts from ECO 1's DEF and keeps ports,
pins, pin order and outline, and goals committed before its first run. In
run 45 that gave SIGNOFF PASS with 8 cells added, none moved, resized or
removed, 32 nets rerouted, the routed netlist proved against the patched
RTL, and the project's own checks passing on it. A fresh clone of the
release commit with an empty home folder rebuilt it all with `make signoff`
in 52 minutes, with SIGNOFF PASS for `plane_slice`, `voqd`, `voqd_eco` and
`voqd_eco2` (runs 46 to 49) and every figure below
([runs/release.rst](runs/release.rst)).

Release 1.1 is commit `7d93aa6`, tagged `v1.1` ([release.rst](doc/release.rst)):
release 1.0's design with ECO 1 on its routed top, which brings the top's
use of every partition port's budget back within the frozen constraint set
with the margins that the set's revision gave the top
([eco_signoff.rst](runs/eco_signoff.rst)). `make signoff` builds and signs
off release 1.0's two levels as before (`signoff/plane_slice.toml`,
`signoff/voqd.toml`), then runs the ECO and signs off its top with
`signoff/voqd_eco.toml`: the same locked limits, a `[frozen]` table that
starts from release 1.0's routed top and keeps its logic, ports, pins, pin
order, outline and clock tree, and goals on what the ECO may change. In run
39 that gave SIGNOFF PASS with 208 cells swapped from RVT to LVT, 14 buffers
added, none moved or removed and 28 nets routed again, the ECO's netlist
proved against the RTL and against release 1.0's, and the project's own
checks passing on it with every pin within its budget and margins. A fresh
clone of its tree (as commit `c2c31f1`, the same tree before a reworded
commit message) rebuilt it all with `make signoff` in 35 minutes, with
SIGNOFF PASS for `plane_slice`, `voqd` and `voqd_eco` (runs 40 to 42) and
every figure below ([runs/release.rst](runs/release.rst)).

Release 1.0 is commit `cedfe17`. A fresh clone of it rebuilt both levels
with `make signoff` in 25 minutes and gave SIGNOFF PASS at both levels
(runs 35 and 36), with every figure below but the ECO's.

Both levels give SIGNOFF PASS with the frozen partition constraint set:
`plane_slice` in run 32 and `voqd` in run 34 of
[runs/README.rst](runs/README.rst), on the layouts built from commit
`b5c5d7b`, and the project's own checks pass on those runs
(`make own-checks`, 5 passed). The set was revised once from flat timing of
the first assembly and then frozen
([partition_budgets.rst](doc/partition_budgets.rst)), and
[budget_table.rst](doc/budget_table.rst) gives every port's budget and flat
slack in each instance before and after. Setup slack of paths that touch a
register file, and the IR drop, rest on the register files' typical-only
views and are estimates.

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

Size correction. The partition synthesizes to 4,011 cells at its natural
forwarding depth of 8, against an estimate of 19,000, and the top's own
logic to 5,103 with the partitions as blocks, against 14,000. Placed with
scan, the clock trees and repair, that is 29,756 cells in all (5,297 in each
partition and 8,568 in the top), against the plan's "about 90,000". By the
plan's own rule the depth stays at 8 and the planned size is corrected
rather than the function padded, and the outlines follow the synthesized
area ([specification.rst](doc/specification.rst), Sizes).

## Status

RTL freeze holds from runs 23 and 24, and the partition constraint set is
frozen at the figures of commit `b5c5d7b` from runs 32 and 34. Later changes
to either need a reason from a report, a review or a failing test, recorded
in [runs/](runs/README.rst). Release 1.0's scripts stay as they are, so
`make` still rebuilds its database; a change to the released design is an
ECO script on that database in [eco/](eco/eco.mk), with its own sign-off
configuration and targets. The 900 MHz grade's partition set is frozen at
the figures that runs 64 and 65 signed off, and its flow lives in
[grade/](grade/grade.mk), `flow/*_900` and the grade's own constraints.

Closed: the specification and its reviews, with a review of the signed-off
design; the Murphi models; the RTL of both levels; the testbench with its
reference model (12 sign-off runs, among them a parity run that corrupts
stored counter words through a test-only hook in the register-file model,
and a directed run at forwarding depth 6 in `make sim-fwd6`); coverage and
mutants; synthesis and equivalence; both floorplans, scan, clock trees,
routing and GDS; the one revision of the partition constraint set from flat
timing, the re-hardening and the freeze; sign-off of both levels; the
project's own checks; the budget table before and after the revision; the
hand-off views with stand-alone constraints ([handoff.rst](doc/handoff.rst))
and the integration notes ([integration.rst](doc/integration.rst)); ECO 1
on the routed top, with its diagnosis, its own sign-off configuration, its
proofs and its figures in the budget table, which takes back release 1.0's
descriptor budget overrun; ECO 2, the parity flag as plane health, with its
timing estimate, its reviewed specification, its RTL, model and bench patch
(a directed run that checks every edge of the new text), the proof that the
patch changes nothing else when its mask is held inactive, its own sign-off
configuration and its figures in the budget table; the 900 MHz grade, with
its timing estimate, its reviewed targets and budgets, the budget-model flow
of its top, spare cells at both levels, its one revision from flat timing,
sign-off of both its levels, its own checks, budget table and hand-off views.

Open, or known and kept:

* Three mutants survive, within the limits, because no port shows them:
  17 (the sweep's address bit 4 inverted, so it clears all 128 words in
  another order), 97 (the lookup's result valid stuck at 1, so the backlog
  output reloads every cycle, though the top samples it only in a pass's
  cycle 5, when it holds that pass's result either way) and, at the top,
  104 (the AXI write address register also loads at edges with no write,
  and is read only while a write it took is executed).
* The 800 MHz top's layout flow times the partitions by their real views,
  which is why its repair left release 1.0's top over two budgets, and ECO 1
  mends that layout. The budget-model flow is built for the 900 MHz grade's
  top; the 800 MHz grade keeps its released flow unchanged.
* In the 900 MHz grade, `axi_phase` keeps 19 ps of flat slack, 34 ps less
  than in the grade's first assembly, because the repair sized its port
  buffer down and shared the path's inverter once the path met its margin
  ([grade_assembly.rst](runs/grade_assembly.rst)). The IR drops keep 4% of
  each level's share (1.03% of 1.07%, 1.86% of 1.93%).
* The 900 MHz grade keeps the pin edges and regions, but 359 of the top's
  499 pins and 115 of the partition's 156 lie elsewhere along their edges,
  so the chip must take pin places from the grade's own LEF and DEF.
* The project's own equivalence proofs of a routed top against the RTL
  (`make equiv-eco2`, and the inactive-mask proof) leave out the checker's
  glitch rule on clocks and resets, because the top's own clock gate and
  reset synchronizers have no partner in the reference; with the rule, the
  proof ends without an answer. The sign-off's rtl and crossing checks
  cover those in full.
* The register files are the kit's placeholders, with typical-only timing
  and no layout, so the chip must place real macros in their outlines, and
  every figure that rests on them is an estimate.
* The top's routed database (`voqd.odb`) is in the router's own format, so
  the hand-off gives the DEF beside it.

## Use

The project needs the sign-off command `signoff`, which judges every level,
and the design tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Open tools used beside them: Verilator,
Yosys, OpenROAD, KLayout, Python 3.11, and `rumur` for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels and of ECO 2's patched design, the partition's flow through global placement with its proof and early sign-off, the top's early sign-off, the floorplan checks; for the 900 MHz grade its bench, its partition through global placement with the proof, early sign-off and spare check, and the top's early sign-off |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks; then ECO 1 on the routed top with its own sign-off and checks (`make signoff-eco`), ECO 2 after it (`make signoff-eco2`), and the 900 MHz grade's two levels with their own checks (`make signoff-900`) |
| `make grade-estimate` | the released layouts timed at 1.111 ns, by path class (run 50) |
| `make budget-models` | the grade partition's budget models for the grade top's layout, and `make budget-model-cases` their proofs and bad inputs |
| `make own-checks-900`, `make budget-table-900` | the project's own checks with the grade's targets, and the grade's budget table |
| `make spare-cases` | the spare-cell check failing on a DEF with a spare removed or moved |
| `make eco-diagnosis` | flat timing on release 1.0's sign-off runs, writing each partition pin's use of its budget (`eco/voqd_timing_pins.csv`) and the paths within the margins |
| `make eco-voqd`, `make equiv-eco` | ECO 1 alone (`build/voqd/eco.*`), and its proof against release 1.0's netlist |
| `make budget-table-eco` | the budget table with the ECO's figures |
| `make eco-parity-estimate` | the use of each `backlog_parity` budget if the flag gated health directly, on ECO 1's top |
| `make eco2-design`, `make eco2-bench` | ECO 2's patched copy and its design file, and the bench on it |
| `make eco2-voqd`, `make equiv-eco2`, `make equiv-eco2-inactive` | ECO 2 alone (`build/voqd/eco2.*`), its proof against the patched RTL, and the proof that the patch with its mask held inactive equals the frozen RTL |
| `make budget-table-eco2` | the budget table with ECO 2's figures |
| `make own-checks` | scan shift, four-state reset, clock tree, flat timing, targets |
| `make model` | the Murphi models (outside CI) |
| `make sim-fwd6` | the bench with the forwarding window at depth 6 |
| `make handoff` | the hand-off views in `build/handoff`, with stand-alone constraints and their checks ([handoff.rst](doc/handoff.rst)) |
| `make budget-table` | flat timing, writing the budget table |

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed.

`build/` may be a link to a cache folder; CI starts with it empty.
