# Headland-VOQD

Headland-VOQD is a plane-aware virtual output queue request dispatcher for a
fabric interface chip, built in ASAP7. It takes one request a cycle (a
destination among 512, 1 to 8 cells and a source tag), gives each cell the
destination's next reorder sequence number, and sprays the cells over four
fabric planes by reachability, health, link credit and lowest backlog. The top
level `voqd` holds the request path, the AXI4-Lite register block and two
SRAMs, and places four copies (`u_plane0` to `u_plane3`) of the hardened
partition `plane_slice`, which keeps one plane's per-destination counters in
three SRAMs and drives that plane's transmitter.

![voqd layout, 900 MHz grade](runs/voqd_900_eco3_layout.png)

The design comes in two speed grades of the same function, macros, outlines
and pin edges: 800 MHz (releases 1.0 to 1.2) and 900 MHz (releases 1.3 to
1.5, [grade_900.rst](doc/grade_900.rst)). Release 1.4 added a register field
to the 900 MHz top in metal only, and release 1.5 puts a low-power partition
of the same footprint and pins into that routed top unchanged
([low_power.rst](doc/low_power.rst)).

The specification, interface, integration notes, review findings, models and
checks are in [doc/](doc/), every release with its changes and figures in
[doc/release.rst](doc/release.rst), and every layout and sign-off run in
[runs/](runs/README.rst).

## Current release

Release 1.5, commit `3b5125b`, tagged `v1.5`. The 800 MHz grade's current
release is 1.2 (commit `05a5f85`, top after ECO 2), and the 900 MHz grade's
is 1.5: release 1.4's top after ECO 3, with `plane_slice_900_lp` in its four
places. Release 1.3's grade partition stays signed off and buildable beside
it, as does every earlier release. For release 1.5, `make signoff` ran in a
clean clone of commit `89f94bd` (runs 91 to 101, 145 minutes) and ended
failed on the order of the make rules in `signoff-lp`, whose proofs ran
before the partition's synthesis. Its other steps passed, with every
database bit for bit the working build's. In the same clone at the release
commit `3b5125b`, which moves the proofs after the layout,
`make signoff-lp` then passed on the layouts already built (runs 102 to
105). The figures below are those of both runs as well
([runs/release.rst](runs/release.rst)).

## Targets and current figures

Power is at TT on the bench's steady window (the workload run's sustained
part). Figures that rest on the register files' typical-only views are
estimates. Runs 74 to 79 are release 1.4's rebuild from a clean clone; runs
87 to 90 and the own checks on them are release 1.5's.

| target | 800 MHz limit | 800 MHz, release 1.2 | 900 MHz limit | 900 MHz, release 1.5 |
|---|---|---|---|---|
| setup at SS, 5% OCV | 0 | partition +67.7 ps, top +62.5 ps (estimates; runs 74, 77) | 0 at 1.111 ns | partition +63.4 ps, top +51.8 ps (estimates; runs 87, 89) |
| hold, all corners | 0 | partition +17.1 ps, top +13.0 ps | 0 | partition +15.7 ps, top +16.1 ps |
| flat timing, four placed contexts, SS and FF, both modes | 0 | setup +34 ps, hold +12 ps (own check, run 34) | 0 | setup +31 ps (`axi_phase`, function mode, SS), hold +17 ps (FF); every register clocked in both modes (own check on run 89) |
| power, steady window | -- | -- | goals: partition 23.570 mW, top 111.872 mW | partition 24.636 mW, top 116.134 mW: **missed, open** (runs 87, 89) |
| power, whole workload run | -- | 106.9 mW (top) | -- | partition 20.681 mW, top 99.603 mW (runs 88, 90) |
| sustained rate | 3,980 cells per 1,000 cycles | 4,011 | 3,980 | 4,011 at both levels |
| request-to-descriptor latency | 12 cycles | 10 | 12 cycles | 10 |
| clock insertion, `clk`, both levels | 595 ps | 217.6 ps at SS | 528 ps | 232.6 ps at SS, latest sink |
| clock skew across both levels | 100 ps | 21.4 ps at SS | 88 ps | 34.3 ps at SS |
| static IR drop | 1% + 2%, 3% both | 0.92% + 1.65% | 1.07% + 1.93% | 1.03% + 1.77% |
| SLVT share | 25% of cells | 1 of 29,756 cells | 25% | 205 of 31,895 cells (top 2.1%, partition 0%) |
| outlines | partition 3,138 um2 at 1.6:1, top 26,294 um2 at 1.25:1 | 3,137 and 26,293 um2 | the 800 MHz grade's | 3,137 and 26,293 um2, pins as release 1.3's |
| channels, PLL keep-out | 12 um; no cells or wires up to M7 | spine 11.98 um, column 11.66 um; empty | as at 800 MHz | as at 800 MHz (top unchanged) |
| DRC, LVS, routing | no class beyond a stock block's | clean at both levels | as at 800 MHz | clean at both levels |
| coverage | 90% of lines and branches | 100% / 100% partition, 98.5% / 99.1% top | 90% | 100% / 100% partition, 98.7% / 99.2% top |
| mutants caught | 26 of 30, 14 of 20 in control | 29 and 19 partition, 30 and 19 top | 26 of 30, 14 of 20 | 27 and 19 partition, 30 and 19 top |
| spare cells | -- | -- | about 1% of each level | partition 56, top 84 (34 used by ECO 3) |
| top unchanged (frozen check) | -- | -- | goals: 0 cells added, removed, moved, resized; 0 nets rerouted | the top's DEF is ECO 3's byte for byte (`make lp-top-same`); the sign-off's frozen check cannot compare a layout equal to its start, open as a tool item (run 89) |

The design is far smaller than planned: 29,756 placed cells at 800 MHz
against the plan's "about 90,000", at the natural forwarding depth of 8. By
the plan's own rule the planned size was corrected rather than the function
padded ([specification.rst](doc/specification.rst), Sizes).

## Build and test

The project needs the sign-off command `signoff`, which judges every level,
and the design tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Open tools used beside them: Verilator,
Yosys, OpenROAD, KLayout, Python 3.11, and `rumur` for the models.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the benches, coverage and mutants, the partitions through global placement with their proofs and early sign-off, the tops' early sign-off, and the checks' failing cases |
| `make signoff` | every release from a clean checkout to GDS with its sign-off runs and own checks, in order: 1.0, ECO 1, ECO 2, the 900 MHz grade, ECO 3, and the low-power partition in ECO 3's top (`make signoff-lp`) |
| `make handoff` | the hand-off views in `build/handoff`, with stand-alone constraints and their checks ([handoff.rst](doc/handoff.rst)) |
| `make own-checks-lp` | scan shift, four-state reset, clock tree, flat timing and targets on the low-power top |
| `make lp-lockstep` | the low-power partition against the grade partition, cycle for cycle |
| `make model` | the Murphi models (outside CI) |

CI leaves out every layout past global placement, the sign-off runs that
need one, and the low-power partition's layout, whose pins come from the
grade partition's routed DEF. `make signoff` runs all of them.

`build/` may be a link to a cache folder; CI starts with it empty.

## Open items

* The power goals of release 1.5 are missed at both levels after three
  attempts ([lp_signoff.rst](runs/lp_signoff.rst)), and stay open in
  `signoff/pending`, so the two low-power configurations end SIGNOFF OPEN.
  The register files' clock pins draw 13.5 mW of the partition's 24.64 mW,
  and the write clocks and the departure array's read clock run in every
  cycle at the sustained rate.
* The sign-off's frozen check stops on the low-power top, because its DEF is
  ECO 3's unchanged and the check will not compare a layout with itself. It
  is open in `signoff/pending` as a tool item, with its five zero-change
  goals, and `make lp-top-same` stands in: the router reads ECO 3's DEF with
  the new partition's abstract and writes it again byte for byte.
* The low-power partition's ports equal the grade partition's only while
  the top assigns cells to passes that looked up on that plane, which the
  top does and the RTL asserts ([design_review.rst](doc/design_review.rst),
  LR-1).
* Its mean clock insertion is 18 ps later than the grade partition's, inside
  the top's 25 ps window, and its scan chains differ, so scan patterns must
  be made from its own chain record. ECO 3's four used spare flops already
  asked for new patterns at the top.
* V-1 ([design_review.rst](doc/design_review.rst)): an AXI write that the
  slave takes at the first `axi_clk` edge after `axi_rst_n` falls still acts
  one cycle before the reset values, though the master sees no handshake.
  The fix changes the released function and waits for a full release.
* Mutants that no port shows survive within the limits: the sweep's address
  bit 4 inverted and the lookup's result valid stuck at 1 in each partition,
  the AXI write address register's extra loads at the top, and in the
  low-power partition a destination stage's hold path and a read gate's test
  enable ([low_power_verification.rst](doc/low_power_verification.rst)).
* At 900 MHz the worst flat path is `axi_phase`'s setup in function mode at
  SS: +19.1 ps after ECO 3 (release 1.4, with hold +12.1 ps in shift at FF)
  and +31 ps with the low-power partition. The path itself is unchanged:
  its output budget counts from the register clock pin nearest the mean
  arrival, and the low-power partition's later registers move that pin
  11.8 ps later ([runs/lp_signoff.rst](runs/lp_signoff.rst)). 359 of the top's 499 pins lie
  elsewhere along their edges than at 800 MHz, so the chip takes pin places
  from the grade's own LEF and DEF.
* The proofs of routed tops leave out the checker's glitch rule on clocks
  and resets, which the sign-off's rtl and crossing checks cover.
* The register files are the kit's placeholders, with typical-only timing
  and no layout, so the chip must place real macros in their outlines.
