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

![voqd layout](runs/voqd_layout.png)

The specification is in [doc/](doc/): the plan with its floorplan and
clocking ([specification.rst](doc/specification.rst),
[floorplan.rst](doc/floorplan.rst),
[partition_budgets.rst](doc/partition_budgets.rst)), the ports and registers
([interface.rst](doc/interface.rst)), the integration notes
([integration.rst](doc/integration.rst)), the review findings
([design_review.rst](doc/design_review.rst)), the Murphi models
([models.rst](doc/models.rst)) and the project's own checks
([checks.rst](doc/checks.rst)). Layout runs are recorded in
[runs/](runs/README.rst).

## Targets and results

Both levels give SIGNOFF PASS: `plane_slice` in run 23 and `voqd` in run 24
of [runs/README.rst](runs/README.rst), and the project's own checks pass on
those runs (`make own-checks`, 5 passed). `make signoff` from a clean
checkout of commit `c368afd` reproduced every figure (runs 25 and 26), and
both levels pass again with the final bench of commit `5633c71` (runs 27 and
28).
Timing through the register files rests on their typical-only view and is
an estimate.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 5% OCV, 800 MHz | 0 | plane_slice +86.7 ps, voqd +64.8 ps | runs 23, 24 |
| hold at SS and FF | 0 | plane_slice +15.3 ps, voqd +14.9 ps | runs 23, 24 |
| flat timing, four placed contexts | 0 | setup +51 ps, hold +12 ps | own check on runs 23, 24 |
| sustained rate | 3,980 cells per 1,000 cycles | 4,011 | bench `workload` |
| request-to-descriptor latency | 12 cycles | 10 cycles | bench |
| clock insertion, `clk`, both levels | 595 ps | 229.6 ps at SS | own check |
| clock insertion, `axi_clk` | 714 ps | 213.6 ps at SS | own check |
| clock skew across both levels | 100 ps | 35.1 ps at SS | own check |
| static IR drop | 2% top, 1% partition | 1.66%, 0.92% | runs 24, 23 |
| SLVT share | 25% of cells | 1 of 30,691 cells | own check |
| partition outline | 1.6:1 at 54% | 70.848 x 44.280 um, 54.1% at floorplan | run 23 |
| top outline | 1.25:1 | 181.008 x 145.260 um | run 24 |
| channels | 12 um | spine 11.98 um, column 11.66 um | run 24 |
| PLL keep-out | no cells or signal wires up to M7 | empty | own check |
| DRC, LVS, routing | no class beyond a stock block's, no marker | clean at both levels | runs 23, 24 |
| coverage | 90% of lines and branches | met at both levels | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | met at both levels | `make ci` |

The cell counts are far below the plan's estimates: 4,012 cells a partition
at its natural forwarding depth of 8, against 19,000, and 5,119 at the top
with the partitions as blocks, against 14,000. By the plan's own rule the
planned size is corrected rather than the function padded, and the outlines
follow the synthesized area ([specification.rst](doc/specification.rst),
Sizes).

## Status

RTL freeze is declared at the commit that adds this line. At freeze the
partition synthesizes to 4,012 cells (1,456 um2 with its three register
files, 845 um2 of placed standard cells), its die is 3,137 um2 and the top's
die is 26,293 um2. Later RTL changes need a reason from a report, a review
or a failing test.

Closed: the specification and both design reviews with a review of the later
changes, the Murphi models, the RTL of both levels, the testbench with its
reference model (12 runs), coverage and mutants, synthesis and equivalence,
both floorplans, scan, clock trees, routing and GDS, sign-off of both levels,
the project's own checks, the first column of the budget table
([budget_table.rst](doc/budget_table.rst)) and the hand-off target.

Open: the one revision of the partition constraint set from flat timing,
with the partition hardened again and the set frozen, and the second column
of the budget table. Eight mutants survive, within the limits: four in the
parity check and two in lookup enables, which no port can reach because no
counter word can be corrupted from outside and an extra lookup changes only
a value that nobody reads, and two that change no port (a sweep that visits
the words in another order, and an address register loaded while unused).

## Use

The project needs the sign-off command `signoff`, which judges every level,
and the design tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Open tools used beside them: Verilator,
Yosys, OpenROAD, KLayout, Python 3.11, and `rumur` for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the partition's flow through global placement with its proof and early sign-off, the top's early sign-off, the floorplan checks |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make own-checks` | scan shift, four-state reset, clock tree, flat timing, targets |
| `make model` | the Murphi models (outside CI) |
| `make sim-fwd6` | the bench with the forwarding window at depth 6 |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff` |

The test command is `make ci`, which `.ci/run` calls after checking that the
tools are installed.

`build/` may be a link to a cache folder; CI starts with it empty.
