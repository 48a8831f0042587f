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

![voqd layout, 900 MHz grade after ECO 5](runs/voqd_900_eco5_layout.png)

The design comes in two speed grades of the same function, macros, outlines
and pin edges: 800 MHz (releases 1.0 to 1.2) and 900 MHz (releases 1.3 to
1.5, [grade_900.rst](doc/grade_900.rst)). Release 1.4 added a register field
to the 900 MHz top in metal only, and release 1.5 puts a low-power partition
of the same footprint and pins into that routed top unchanged
([low_power.rst](doc/low_power.rst)). Release 1.6 makes one fix on both
grades' current tops by ECO 4: a write that the AXI4-Lite slave takes at an
AXI reset no longer acts ([interface.rst](doc/interface.rst), "Writes at
the assertion"). Release 1.7 makes another by ECO 5: nothing writes the
reach table before its sweep after an AXI reset
([interface.rst](doc/interface.rst), "AXI reset").

The specification, interface, integration notes, review findings, models and
checks are in [doc/](doc/), every release with its changes and figures in
[doc/release.rst](doc/release.rst), and every layout and sign-off run in
[runs/](runs/README.rst).

## Current release

Release 1.7, commit `8a38ebb`, tagged `v1.7` ([release.rst](doc/release.rst)). Both grades'
tops are release 1.6's after ECO 5: at 800 MHz with one gate added on
filler sites, at 900 MHz with one spare cell connected in metal only. Both
end SIGNOFF PASS (runs 136 and 137, [runs/eco5_signoff.rst](runs/eco5_signoff.rst)).
Every earlier release still builds and signs off as before, and `make
signoff` rebuilds all of them and then ECO 4 and ECO 5 of both grades. Run
from a clean clone of the release commit with an empty home folder, in one
run, it passed in 127 minutes with every database byte for byte the
working build's, and `make handoff` then passed its 13 checks
([runs/release.rst](runs/release.rst)).

Release 1.6 is commit `5406108`, tagged `v1.6`. Run from a clean clone of
that commit with an empty home folder, in one run, `make signoff` passed in
153 minutes (runs 115 to 127), with every database bit for bit the working
build's, and `make handoff` then passed its 11 checks
([runs/release.rst](runs/release.rst)).

For release 1.5, `make signoff` ran in a clean clone of commit `89f94bd`
(runs 91 to 101, 145 minutes) and ended failed on the order of the make
rules in `signoff-lp`, whose proofs ran before the partition's synthesis.
Its other steps passed, with every database bit for bit the working
build's. In the same clone at the release commit `3b5125b`, which moves the
proofs after the layout, `make signoff-lp` then passed on the layouts
already built (runs 102 to 105).

## Targets and current figures

Power is at TT. Figures that rest on the register files' typical-only
views are estimates. Partition figures are those of runs 91 (800 MHz) and 87
and 88 (900 MHz, the low-power partition); top figures are those of ECO 5's
runs 137 (800 MHz) and 136 (900 MHz) and the own checks on them.

| target | 800 MHz limit | 800 MHz, release 1.7 | 900 MHz limit | 900 MHz, release 1.7 |
|---|---|---|---|---|
| setup at SS, 5% OCV | 0 | partition +67.7 ps, top +62.5 ps (estimates) | 0 at 1.111 ns | partition +63.4 ps, top +52.7 ps (estimates) |
| hold, all corners | 0 | partition +17.1 ps, top +13.0 ps | 0 | partition +15.7 ps, top +16.0 ps |
| flat timing, four placed contexts, SS and FF, both modes | 0 | setup +34 ps (`axi_phase`, function mode, SS), hold +12 ps (FF) | 0 | setup +37 ps (`axi_phase`, function mode, SS), hold +17 ps (FF); every register clocked in both modes |
| power, steady window | -- | -- | goals of release 1.5: partition 23.570 mW, top 111.872 mW | release 1.5: partition 24.636 mW, top 116.134 mW: **missed, open** (runs 87, 89) |
| power, whole workload run | -- | 106.9 mW (top) | -- | partition 20.681 mW, top 99.604 mW |
| sustained rate | 3,980 cells per 1,000 cycles | 4,011 | 3,980 | 4,011 at both levels |
| request-to-descriptor latency | 12 cycles | 10 | 12 cycles | 10 |
| clock insertion, `clk`, both levels | 595 ps | 217.6 ps at SS | 528 ps | 232.6 ps at SS, latest sink |
| clock skew across both levels | 100 ps | 21.4 ps at SS | 88 ps | 34.3 ps at SS |
| static IR drop | 1% + 2%, 3% both | 0.92% + 1.65% | 1.07% + 1.93% | 1.03% + 1.49% (whole-run power) |
| SLVT share | 25% of cells | 1 of 29,756 cells | 25% | 205 of 31,895 cells (top 2.1%, partition 0%) |
| outlines | partition 3,138 um2 at 1.6:1, top 26,294 um2 at 1.25:1 | 3,137 and 26,293 um2 | the 800 MHz grade's | 3,137 and 26,293 um2, pins as release 1.3's |
| channels, PLL keep-out | 12 um; no cells or wires up to M7 | spine 11.98 um, column 11.66 um; empty | as at 800 MHz | as at 800 MHz (top unchanged) |
| DRC, LVS, routing | no class beyond a stock block's | clean at both levels | as at 800 MHz | clean at both levels |
| coverage | 90% of lines and branches | 100% / 100% partition, 98.6% / 99.1% top | 90% | 100% / 100% partition, 98.7% / 99.2% top |
| mutants caught | 26 of 30, 14 of 20 in control | 29 and 19 partition, 30 and 19 top | 26 of 30, 14 of 20 | 27 and 19 partition, 30 and 20 top |
| spare cells | -- | -- | about 1% of each level | partition 56, top 84 (34 used by ECO 3, 2 by ECO 4, 1 by ECO 5) |
| ECO 5 against its start (frozen check) | goals: at most 1 cell added, 0 removed, moved, resized; at most 8 nets rerouted | 1 cell added, 3 nets rerouted; placement, pins, outline and clock tree unchanged | goals: 0 cells added, removed, moved, resized; at most 13 nets rerouted | 0 cells, 7 nets rerouted; base layers, pins, outline and clock tree unchanged |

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
| `make ci` | the test command, which `.ci/run` calls: the benches, coverage and mutants, the AXI4-Lite read test and its one-line faults, the partitions through global placement with their proofs and early sign-off, the tops' early sign-off, and the checks' failing cases |
| `make signoff` | every release from a clean checkout to GDS with its sign-off runs and own checks, in order: 1.0, ECO 1, ECO 2, the 900 MHz grade, ECO 3, the low-power partition in ECO 3's top (`make signoff-lp`), ECO 4 on both grades (`make signoff-eco4 signoff-eco4-900`) and ECO 5 on both grades (`make signoff-eco5 signoff-eco5-900`) |
| `make handoff` | the hand-off views in `build/handoff`, with stand-alone constraints and their checks ([handoff.rst](doc/handoff.rst)) |
| `make own-checks-lp` | scan shift, four-state reset, clock tree, flat timing and targets on the low-power top |
| `make lp-lockstep` | the low-power partition against the grade partition, cycle for cycle |
| `make eco4-cases eco4-cases-released` | ECO 4's directed cases on the patched RTL of both grades, and on releases 1.2 and 1.5, where the cases of V-1 must fail |
| `make eco5-fwd6 eco5-fwd6-released` | the bench at `FWD_DEPTH` 6 on ECO 5's patched RTL of both grades, and on release 1.6, where the cases of `reach_reset_hold` that F-1 breaks must fail by name |
| `make axi-read` | the AXI4-Lite read test at the ports of `voqd` (`tests/axi_read`), seeds 1 to 3: every reach word and register read answers for the address taken at its handshake while the master drives noise on `axi_araddr` until the response |
| `make rtl-faults` | each one-line fault of the list in `tests/bench.mk` in a copy of the RTL, whose named runs of the AXI4-Lite read test must fail with the fault's message while the same runs pass on the RTL ([rtl_faults.rst](runs/rtl_faults.rst)) |
| `make rate-capacity` | the workload at transmitter buffers of 20 to 64 descriptors, seeds 1 to 30 and one window of 20,000 cycles, with the transmitters' departures and what they hold at the window's ends (outside CI) |
| `make model` | the Murphi models (outside CI) |

CI leaves out every layout past global placement, the sign-off runs that
need one, and the low-power partition's layout, whose pins come from the
grade partition's routed DEF. `make signoff` runs all of them.

`build/` may be a link to a cache folder; CI starts with it empty.

## Open items

* ECO 5's change shows only in a build with `FWD_DEPTH` below 8. Both tops
  are built and signed off at 8, where no sign-off simulation tells the fix
  from release 1.6, so in the netlists it rests on the gate plans' proofs,
  `make eco5-result` and the sign-off's equivalence and RTL checks, and in
  behaviour on the depth-6 runs of the RTL
  ([eco5_signoff.rst](runs/eco5_signoff.rst)). `reach_reset_hold` covers
  writes taken at A-1, resets of 2 and 30 cycles and the entries of
  destinations 0 to 15 at depths 6 and 8. A write taken at A0, other words,
  other depths and an assertion during a sweep are not run, and no held
  request reads as late as its word's sweep edge, so that edge rests on a
  probe of the reach table alone.
* The sustained-rate figure that sign-off reads, 4,011, is the count of
  descriptors sent in one window of 1,000 cycles at seed 1. That count moves
  with what the transmitters hold at the window's ends: with the bench's 64
  descriptors it runs from 3,966 to 4,038 over seeds 1 to 30, below 3,980 at
  8 of them, while every plane departs in every cycle of the window (4,000
  departures at every seed). Over 20,000 cycles the descriptors sent come to
  3,999.7 per 1,000 ([rate_capacity.rst](runs/rate_capacity.rst)).
* The testbench's scoreboard keeps every pair of destination and sequence
  number it has seen, so a run that sends more than 65,536 cells to one
  destination fails when the sequence number wraps (seen in a workload run
  of 20,000,000 cycles, at cycle 8,091,353). Every run of the bench stays
  far below it.

* The top's bench keeps a read's address on `axi_araddr` until the
  response, so it can't show a slave that acts on the address after the
  handshake. The AXI4-Lite read test (`make axi-read`) shows it at the
  ports, on the top at `FWD_DEPTH` 8 and 800 MHz only, with no reset while
  a read is open ([rtl_faults.rst](runs/rtl_faults.rst)).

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
* Near an AXI reset the port's handshake does not tell the master whether
  a write acted: the readies fall without a clock edge while `axi_run`
  samples the assertion at one, and nothing in the constraints bounds
  either path from below ([eco4_reset_race.rst](runs/eco4_reset_race.rst)).
  The specification says so and asks the master to write again.
* ECO 4's mutants that give a pending commit priority over the AXI reset
  are killed only through the bench's RTL peeks, since the value lasts one
  cycle and no port shows it, and its assertion `write_held_in_reset` runs
  in the simulator only ([eco4_bench.rst](runs/eco4_bench.rst)).
* The register that the top's port budgets are measured from is the one
  nearest the mean clock arrival, which a change of femtoseconds can swap:
  ECO 4 moved eight partition ports' flat figures by up to 13.6 ps without
  touching their paths, and ECO 2's budget table lists only the port it
  changed although the same swap moved others
  ([eco4_ports.rst](runs/eco4_ports.rst)).
* Mutants that no port shows survive within the limits: the sweep's address
  bit 4 inverted and the lookup's result valid stuck at 1 in each partition,
  the AXI write address register's extra loads at the top (which we
  believe no test can see, [eco4_signoff.rst](runs/eco4_signoff.rst)), and in the
  low-power partition a destination stage's hold path and a read gate's test
  enable ([low_power_verification.rst](doc/low_power_verification.rst)).
* At 900 MHz the worst flat path is `axi_phase`'s setup in function mode at
  SS: +19.1 ps after ECO 3 (release 1.4, with hold +12.1 ps in shift at FF),
  +31 ps with the low-power partition and +37 ps after ECO 4, whose pin
  move took one load off its net. In release 1.5 the path itself was unchanged:
  its output budget counts from the register clock pin nearest the mean
  arrival, and the low-power partition's later registers move that pin
  11.8 ps later ([runs/lp_signoff.rst](runs/lp_signoff.rst)). 359 of the top's 499 pins lie
  elsewhere along their edges than at 800 MHz, so the chip takes pin places
  from the grade's own LEF and DEF.
* The proofs of routed tops leave out the checker's glitch rule on clocks
  and resets, which the sign-off's rtl and crossing checks cover.
* The register files are the kit's placeholders, with typical-only timing
  and no layout, so the chip must place real macros in their outlines.
