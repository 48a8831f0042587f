Releases
========

Release 1.7
-----------

Release 1.7 of Headland-VOQD, commit ``8a38ebb``, tagged ``v1.7``, fixes design review row F-1
on both speed grades' tops of release 1.6 by ECO 5. Nothing writes the reach
table before its sweep after an AXI reset, so a request still in the
pipeline reads an entry as the writes taken before A1 left it
(``interface.rst``, "AXI reset", step 4). Releases 1.0 to 1.6 wrote zeros to
the entries of destinations 0 to 7 from A5 on, which a build with
``FWD_DEPTH`` below 8 shows as a dropped request. The sweep's length and
every edge at which the ports reopen are unchanged, and the frozen RTL,
bench and scripts of every release stay as they are.

============== ============================== ==============================
               800 MHz grade                  900 MHz grade
============== ============================== ==============================
start          release 1.6's top (ECO 4)      release 1.6's top (ECO 4)
change         one AND2 on three filler       one spare (an OAI22 as
               sites at the reach macro's     NAND2), two pins moved, metal
               write enable                   only
frozen         1 cell added, 3 nets           0 cells changed, 7 nets
               rerouted (goals 1, 8)          rerouted (goal 13)
sign-off       SIGNOFF PASS, run 137,         SIGNOFF PASS, run 136,
               +62.5 ps, +13.0 ps             +52.7 ps, +16.0 ps
masks          M1 to M5, V1 to V4 and the     M1 to M5, V1 to V4
               new cell's base layers
============== ============================== ==============================

``make signoff`` in a fresh clone of the release commit with an empty home
folder passed in one run of 127 minutes, every database byte for byte the
working build's, ``make handoff`` passed its 13 checks with 134 files, and
``.ci/run`` passed 36 of 36 steps in 14 minutes (``runs/release.rst``).

What it adds
~~~~~~~~~~~~

* The RTL patch ``eco/reach_sweep_reset.patch`` and gate plans of both
  tops from their routed databases, proved over every value of the write
  enable's leaves (``runs/eco5_gate_plans.rst``, runs 128 to 131).
* The bench test ``reach_reset_hold`` (``eco/reach_sweep_reset_bench.patch``)
  in depth-6 runs of both grades' patched copies, where it passes, and of
  release 1.6, where each of its failing cases fails by name (``make
  eco5-fwd6``, ``make eco5-fwd6-released``), with exact checks of the edges
  at which the ports reopen. The bench's model clears each reach word at
  its own sweep edge.
* A review of the change by a reviewer with no part in it
  (``design_review.rst``, F-1 and R-1 to R-10), and ECO 4's edge table
  generated again on release 1.7's RTL (``make eco5-edge-table-same``).
* Both ECO 5 tops in the hand-off (``eco5`` and ``grade_900/eco5``) with
  their mask lists, and ``make signoff`` running ECO 5 of both grades after
  ECO 4.
* The interface's rules that a reader had to guess: the held pass and
  ``req_ready`` below ``FWD_DEPTH`` 8, bad cell counts, the sustained rate's
  workload, the address after a response, register read timing, unnamed
  bits, the health strobe, the edges after each reset, the cycle at which
  each counter counts against a clear, withdrawn requests and credit errors
  at a core reset.
* ``make rate-capacity``: the workload's sustained rate against the
  transmitters' buffer (``runs/rate_capacity.rst``).

Release 1.6
-----------

Release 1.6 of Headland-VOQD is commit ``5406108``, tagged ``v1.6``. It
fixes design review row V-1
on both speed grades' current tops by ECO 4, as a chip team fixes parts
that are already taped out. A write that the AXI4-Lite slave takes at an
AXI reset no longer acts: every AXI write effect, the register commit and
the reach table's write alike, now acts at the commit edge and only while
``axi_run`` is high (``interface.rst``, "Writes at the assertion"). Reach
writes land one ``clk`` edge later than in releases 1.0 to 1.5, at the
edge at which ``axi_bvalid`` rises, and an AXI read and write of one reach
word taken together may return either word (``interface.rst``, "Where
requests meet"). The frozen RTL, bench and scripts of every release stay
as they are, and every released build rebuilds bit for bit.

============== ============================== ==============================
               800 MHz grade                  900 MHz grade
============== ============================== ==============================
start          release 1.2's top (ECO 2)      release 1.5's top (ECO 3's
                                              database, low-power partition)
change         one AND2 on three filler       two spares (an OAI22 as NOR2,
               sites, three pins moved        an inverter), two pins moved,
                                              metal only
frozen         1 cell added, 6 nets           0 cells changed, 12 nets
               rerouted (goals 1, 12)         rerouted (goal 16)
sign-off       SIGNOFF PASS, run 114,         SIGNOFF PASS, run 113,
               +62.5 ps, +13.0 ps             +52.7 ps, +16.0 ps
masks          M1 to M4, V1 to V3 and the     M1 to M5, V1 to V4
               new cell's base layers
============== ============================== ==============================

Release 1.5's power goals stay missed and open in ``signoff/pending`` under
release 1.5's configurations, and ECO 4's 900 MHz configuration reads the
low-power partition's whole run at the grade's limits. The project's own
checks pass on both ECO 4 tops. ``make signoff`` in a fresh clone of the
release commit with an empty home folder passed in one run of 153 minutes
(runs 115 to 127), every database bit for bit the working build's, and
``make handoff`` passed its 11 checks with 108 files. ``.ci/run`` failed one
step at the release commit, fixed in ``cbd0b61`` without a change to what
``make signoff`` reads, and passed 32 of 32 steps in 17 minutes at
``20c3aab`` (``runs/release.rst``).

What it adds
~~~~~~~~~~~~

* The edge table of an AXI reset against a write on releases 1.2 and 1.5
  and on the fix (``make eco4-edge-table``, ``runs/eco4_edge_table.rst``),
  and the gate plans of both tops from their routed databases, written
  before the specification's text (runs 106 and 107).
* The specification of the behaviour at an AXI reset by the slave's take
  edge, the restated reach-word rule and a rule for an AXI read and write
  on one address, reviewed by a reviewer with no part in them
  (``design_review.rst``, A-1 to A-6 and E-1 to E-7; V-1 closed).
* The RTL patch ``eco/axi_reset_write.patch`` with the assertion
  ``write_held_in_reset``, and bench patches with the directed cases of
  ``axi_reset_write``, seen failing on releases 1.2 and 1.5 and passing on
  the patched RTL and in the sign-off's runs of both routed netlists, with
  each qualifier's mutant killed by a named case (``runs/eco4_bench.rst``).
* The ECO scripts ``eco/axi_reset_write.tcl`` and
  ``eco/axi_reset_write_900.tcl`` on the routed databases, with the base
  hash checks, clock wires held and a new check of the clock nets'
  spacing against new wires (``scripts/clock_spacing.py``), each with its
  failing case.
* The timing of ``axi_rst_n`` to the run synchronizer against the port
  readies (``runs/eco4_reset_race.rst``), the trace of the partition port
  figures that ECO 4 moved without touching their paths and the ECO 4
  section of the low-power budget page (``runs/eco4_ports.rst``).
* Both ECO 4 tops in the hand-off (``eco4`` and ``grade_900/eco4``) with
  their mask lists, integration notes for software and test
  (``integration.rst``), and ``make signoff`` running ECO 4 of both grades
  after release 1.5.
* Release 1.5's records corrected: its rebuild is described as it ran, the
  ``axi_phase`` figure's move is traced, the low-power review rows are
  LR-1 to LR-10, and each low-power attempt names its commit.
* The top's synthesis waits for its partition's slow view, which a build
  from an empty folder had missed.

Release 1.5
-----------

Release 1.5 of Headland-VOQD is commit ``3b5125b``, tagged ``v1.5``. It is
release 1.4 with a low-power build of the 900 MHz grade's partition,
``plane_slice_900_lp`` (``low_power.rst``), in the four places of release
1.4's routed top, whose database is used unchanged. The partition keeps the
grade partition's module name, outline, pins, power pins, straps and
blockages, and its ports behave as the grade partition's cycle for cycle for
every input the top gives. Inside, the enqueue forwarding window is a ring
with shifting age tags, the carried read data waits in five slots written
once, the carry stages load only behind a pass that looked up, and the
register files' read clocks are gated by their read enables. Releases 1.0
to 1.4 still build and sign off as before.

On the bench's steady window the partition draws 24.636 mW against 26.242
mW for release 1.3's grade partition (run 87 against run 81), and the top
116.134 mW against 122.555 mW (run 89 against run 82). The goals, 23.570
and 111.872 mW, are missed after three attempts (``runs/lp_signoff.rst``),
because the register files' clock pins still draw 13.5 mW of the
partition's figure, and stay open in ``signoff/pending``. Both
configurations therefore end SIGNOFF OPEN, with every other check passed:
the grade's locked limits, its frozen partition constraint set, the
partition's frozen pins and the top's frozen database (0 cells added,
removed, moved or resized, 0 nets rerouted). The project's own checks pass
on the assembled top with the grade's targets (``make own-checks-lp``).
``make signoff`` in a fresh clone of commit ``89f94bd`` with an empty home
folder (runs 91 to 101, 145 minutes) ended failed on the order of the make
rules in ``signoff-lp``, whose proofs ran before the partition's synthesis.
Its other steps passed, with every database bit for bit the working build's
and every figure as above. The release commit ``3b5125b`` moves the proofs
after the layout, and ``make signoff-lp`` at that commit then passed in the
same clone on the layouts already built (runs 102 to 105). ``make
handoff`` passed its 9 checks, and ``.ci/run`` passed 27 of 27 steps in 14
minutes (``runs/release.rst``).

What it adds
~~~~~~~~~~~~

* The baseline and breakdown before any change (runs 81 and 82,
  ``runs/lp_baseline.rst``, ``scripts/power_breakdown.py``), and the goals
  from it, committed before the first run of the new partition.
* The low-power RTL in ``rtl/plane_slice_lp/``, with its own design file,
  reviewed twice by reviewers with no part in it (``design_review.rst``,
  L-1 to L-5 and LR-1 to LR-10).
* The lockstep bench against the grade partition on the simulator and in
  Verilator, with its failing case and mutants
  (``low_power_verification.rst``).
* The partition's flow ``flow/plane_slice_900_lp``: pins from the grade
  partition's routed DEF, chains that end on ungated flops, a clock tree
  built with every gate as a sink and the gated groups checked against the
  free registers, and power recovery.
* ``signoff/plane_slice_900_lp.toml`` and ``signoff/voqd_900_lp.toml``
  with their whole-run twins, the own checks on the assembled top with the
  shift sessions timed through the gates (``make own-checks-lp``), the
  power tables before and after (``runs/lp_power_tables.rst``), and the
  partition in ``grade_900/low_power`` of the hand-off.
* The top's assembly with the new abstract and its byte compare against
  ECO 3's DEF (``make lp-top-same``, with its failing cases), which stands
  in for the sign-off's frozen check, listed as a tool item because that
  check does not compare a layout equal to its start.
* ``make signoff`` runs the release after ECO 3 (``make signoff-lp``).

Release 1.4
-----------

Release 1.4 of Headland-VOQD is commit ``370eab6``, tagged ``v1.4``. It is
release 1.3 with ECO 3 on the 900 MHz grade's routed top: the
``parity_ignore`` field of ``PLANE_HEALTH``, which lets software keep a
flagged plane in service on its health bit alone (``interface.rst``,
"Keeping a flagged plane in service"), built from 34 of the top's spare
cells in metal only. Every cell of release 1.3's grade top, fill included,
keeps its master and place, and the ECO's GDS differs from release 1.3's in
M1 to M5 and V1 to V4 alone. The 800 MHz grade, its ECOs and release 1.3's
grade still build and sign off as before, and the field exists in the
900 MHz grade only. ECO 3 gave SIGNOFF PASS with
``signoff/voqd_900_eco3.toml`` in run 73 (``runs/eco3_signoff.rst``), its
``rtl`` check against the patched RTL included, and the project's own
checks pass on it with the grade's targets (``make own-checks-eco3``, 5
passed).
``make signoff`` in a fresh clone of the release commit with an empty home
folder and no environment but ``PATH`` gave SIGNOFF PASS for all seven
configurations (runs 74 to 80) in 98 minutes, with every database bit for
bit the working build's, and ``make handoff`` then passed its 8 checks
(``runs/release.rst``). The commits after it add that record, the release's
commit in the documents and the hand-off checksums; none of them touches the
design, its constraints, its flow or the tests.

What it adds
~~~~~~~~~~~~

* A gate plan written from release 1.3's routed database by cone query
  (``eco/gate_plan.py``, ``make eco3-plan``), with its timing estimate from
  global routes (run 72, ``runs/eco3_gate_plan.rst``), before the
  specification's text. The field is stored inverted, since the spare flops
  give only ``QN``, and the patched RTL holds it so.
* The specification's text, reviewed by a reviewer who had no part in it
  (``design_review.rst``, M-1 to M-8 and V-1 to V-7).
* The patch ``eco/parity_ignore.patch``, applied after ECO 2's to a copy:
  the RTL, the model and the directed bench test ``parity_ignore`` of every
  case in the text, and a proof that with the field held at 0 the patched
  RTL equals the grade's (``make equiv-eco3-held``, in CI with the bench).
* A base check that the rebuilt grade top is release 1.3's, cell for cell
  (``scripts/placement_hash.py``, ``make eco3-base``, with its failing
  case).
* The ECO script ``eco/parity_ignore.tcl``, which connects the planned
  spares, routes the 65 touched nets on M2 to M5 and writes the views beside
  the grade's, ``signoff/voqd_900_eco3.toml`` with its frozen table and
  goals, the floorplan check with the used spares (``make eco3-floorplan``),
  the four-state check watching the new registers, the mask list
  (``make eco3-masks``, ``scripts/mask_layers.py``), ECO 3's section of
  ``budget_table_900.rst`` (``make budget-table-eco3``), and ECO 3's top in
  ``grade_900/eco3`` of the hand-off.
* ``make signoff`` runs ECO 3 after the grade (``make signoff-eco3``).

For the chip, the four spare flops that ECO 3 used now capture logic, so
release 1.3's scan test patterns must be made again (``integration.rst``,
"ECO 3").

Release 1.3
-----------

Release 1.3 of Headland-VOQD is commit ``35d7200``, tagged ``v1.3``. It is
the 900 MHz grade of
release 1.2: release 1.2's function (the frozen RTL with ECO 2's patch) and
its macros, outlines and pin edges, hardened and assembled again with
``clk`` at 1.111 ns, and with spare cells at both levels for a later
metal-only change (``grade_900.rst``). The 800 MHz grade is unchanged:
releases 1.0 to 1.2 keep their RTL, constraints, settings and
configurations, and ``make`` still builds and signs them off. The grade's
levels are layout blocks of their own (``plane_slice_900``, ``voqd_900``)
with their own design files (release 1.2's with only the clock periods
changed), constraints, settings, build folders and sign-off configurations,
whose included limits are locked. Both levels gave SIGNOFF PASS (runs 64 and
65, ``runs/grade_assembly.rst``), and the project's own checks pass on them
with the grade's targets (``make own-checks-900``, 5 passed). ``make
signoff`` in a fresh clone of the release commit with an empty home folder
gave SIGNOFF PASS for ``plane_slice``, ``voqd``, ``voqd_eco``,
``voqd_eco2``, ``plane_slice_900`` and ``voqd_900`` (runs 66 to 71) in 89
minutes, with every database bit for bit the working
build's, and ``make handoff`` then passed its 7 checks
(``runs/release.rst``). The commits after it add that record, the hand-off
checksums and the release's commit in the documents; none of them touches
the design, its constraints, its flow or the tests.

What it adds
~~~~~~~~~~~~

* The grade's targets, derived from the 800 MHz figures, and its partition
  budgets, split from the frozen set and release 1.0's flow-built top at
  1.111 ns, reviewed before hardening (``design_review.rst``, G-1 to G-8 and
  R-1 to R-12) and revised once from flat timing, then frozen
  (``grade_900.rst``, ``budget_table_900.rst``, written by ``make
  budget-table-900``).
* A timing estimate of the released layouts at 1.111 ns by path class
  (``make grade-estimate``, run 50, ``runs/grade_estimate.rst``).
* Budget models of the partition (``scripts/budget_model.py``,
  ``make budget-models``, ``budget_models.rst``), against which the grade
  top's layout places, builds its tree and repairs, so the repair closes
  every partition port's budget by itself. ``make budget-model-cases`` runs
  the models' proofs and bad inputs. The repair takes LVT and SLVT logic but
  no RVT, which is ECO 1's choice made part of the flow, and every grade
  stage fails above 25% SLVT. The top used 736 ps of ``credit_out``, where
  release 1.0's flow used 947 ps.
* Spare cells at both levels (``flow/common/spares.tcl``, ``floorplan.rst``):
  56 in the partition and 84 at the top, among them 8 and 12 scan flops on
  the chains, tied, placed among the logic most likely to change and held
  by the floorplan check, in CI for the partition. ``make spare-cases``
  shows the check failing on a DEF with a spare removed or moved.
* ``signoff/plane_slice_900.toml`` and ``signoff/voqd_900.toml``, ``make
  signoff-900`` run by ``make signoff`` after the 800 MHz chain, ``make
  own-checks-900`` with each grade's targets in ``checks/grade_targets.toml``,
  the grade's views in the hand-off (``handoff.rst``) and what differs for
  the chip (``integration.rst``, "900 MHz grade").

For the chip, the grade runs ``axi_clk`` at 450 MHz, so the AXI4-Lite
master must run at that rate, and the grade's pins lie elsewhere along the
same edges, so its own LEF and DEF give their places.

What is open
~~~~~~~~~~~~

Nothing fails, and ``signoff/pending`` is empty. No RTL was restructured
for speed. Known and kept, as in release 1.2: the surviving mutants, the
register files as placeholders with typical-only views, and the top's
database in the router's own format. In the grade, ``axi_phase`` keeps
19 ps of flat slack, 34 ps less than in its first assembly, since the
repair sized its port buffer down once the path met its margin, and each
level's IR drop keeps 4% of its share.

Release 1.2
-----------

Release 1.2 of Headland-VOQD is commit ``05a5f85``, tagged ``v1.2``. It
is release 1.1 with ECO 2 on its routed top, the first functional change
to the released design. A plane whose counter parity flag is set counts as
unhealthy in the core, just as if its health bit had been cleared, in the
cycle 2 drop decision and in cycle 6 eligibility, from the edge after the
top's copy of the flag rises (``interface.rst``, "Parity and plane
health"). ``PLANE_HEALTH`` still reads what was written, and
``PARITY_ERROR`` the flags. Releases 1.0 and 1.1 are unchanged: their RTL,
model, bench, constraints and scripts stay as they were, ``make`` rebuilds
their databases, and their own configurations sign them off. ``make
signoff`` in a fresh clone of the release commit with an empty home folder
gave SIGNOFF PASS for ``plane_slice`` (run 46), ``voqd`` (run 47),
``voqd_eco`` (run 48) and ``voqd_eco2`` (run 49) in 52 minutes, with bit-equal
databases and every figure equal to runs 32, 34, 39 and 45
(``runs/release.rst``). The commits after it add that record, the hand-off
checksums and wording fixes; none of them touches the design, its
constraints, its flow, the ECOs or the tests.

What it adds
~~~~~~~~~~~~

* The timing estimate that chose a register over a direct gate
  (``make eco-parity-estimate``, ``specification.rst``). On ECO 1's top a
  direct gate would have used 581 ps of the 550 ps budget of
  ``backlog_parity`` on ``u_plane0``, so the flag is registered in the top.
* The specification of the flag's timing and its use as health, reviewed
  before the patch was written (``design_review.rst``, P1 to P8).
* ``eco/voqd_parity.patch``: the RTL change (``voqd_parity_mask``, one
  register a plane, and the mask on the health that the core reads), the
  reference model and the bench, whose ``parity_health`` test checks the
  drops, the log, the last descriptor and every edge of the new text. make
  applies it to a copy (``make eco2-design``), which the ECO's synthesis,
  bench (``make eco2-bench``), coverage and mutants use, in CI too.
* ``make equiv-eco2-inactive``: with the mask held at all ones the patched
  RTL equals the frozen RTL, and the proof fails on a copy that also
  changes the ``PARITY_ERROR`` read.
* ECO 2 (``eco/voqd_parity.tcl``, ``eco/eco2.mk``): four registers and four
  gates on filler sites beside the health logic of ECO 1's routed top, one
  register in the ``clk`` section of each top chain (327 flops each), the
  28 touched nets routed again. ``make eco2-voqd`` runs it alone into
  ``build/voqd/eco2.*``, and ``make equiv-eco2`` proves the routed netlist
  against the patched RTL.
* ``signoff/voqd_eco2.toml``: the same locked limits, the patched copy as
  its design, a ``[frozen]`` table from ECO 1's DEF keeping ports, pins,
  pin order and outline, and goals on the frozen figures, committed before
  its first run. Run 45 gave SIGNOFF PASS with 8 cells added, none moved,
  resized or removed, and 32 nets routed again, and the project's own checks
  pass on it (``runs/eco2_signoff.rst``).
* ``make signoff`` runs ECO 2 after ECO 1 (``make signoff-eco2``). The
  hand-off's top is ECO 2's, the partition's views are release 1.0's, and
  ``doc/budget_table.rst`` adds ECO 2's figures for ``backlog_parity``
  (``make budget-table-eco2``).

For the chip's software, a parity error now stops cells to its plane by
itself, and only a core reset brings the plane back (``integration.rst``,
"ECO 2").

What is open
~~~~~~~~~~~~

Nothing fails, and ``signoff/pending`` is empty. Known and kept, as in
release 1.1: the surviving mutants (the top's 104 also with the patch), the
register files as placeholders with typical-only views, and the top's
database in the router's own format with the DEF beside it. The project's
own proofs of the routed top against RTL leave out the checker's glitch
rule on clocks and resets.

Release 1.1
-----------

Release 1.1 of Headland-VOQD is commit ``7d93aa6``, tagged ``v1.1``. It
is release 1.0's design with ECO 1 on its routed top. Release 1.0's RTL,
constraints and layout stage scripts are unchanged, ``make`` still rebuilds
release 1.0's databases bit for bit, and ``signoff/plane_slice.toml`` and
``signoff/voqd.toml`` still sign them off. Beside the ECO itself, the
``signoff`` target of ``flow/flow.mk`` gained a hook that runs the ECOs
after the levels, the flat check a budget mode and the equivalence wrapper
a netlist-to-netlist mode. ``make signoff`` in a fresh clone of its tree
(as commit ``c2c31f1``, the same tree before its commit message was
reworded) with an empty home folder gave SIGNOFF PASS for ``plane_slice``
(run 40), ``voqd`` (run 41) and ``voqd_eco`` (run 42) in 35 minutes, with
every figure equal to those of runs 32, 34 and 39 (``runs/release.rst``).
The commits after it add that record, the hand-off checksums, the review
rows of release 1.0's findings and wording fixes; none of them touches the
design, its constraints, its flow, the ECO or the tests.

What it adds
~~~~~~~~~~~~

* ECO 1 (``eco/voqd_timing.tcl``, ``eco/eco.mk``): a script on release
  1.0's routed top that brings the top's use of every partition port's
  budget back within the frozen set with the revision's margins (50 ps
  under each maximum, 30 ps over each minimum). It swapped 208 RVT cells on
  the worst paths through the pins beyond their goals to LVT of the same
  footprint and put 14 hold buffers on filler sites beside partition pins;
  no cell moved, 28 nets were routed again. ``make eco-voqd`` runs it alone
  into ``build/voqd/eco.*``. Its diagnosis is run 37
  (``runs/eco_diagnosis.rst``), and its sign-off runs are 38 and 39
  (``runs/eco_signoff.rst``).
* ``make eco-diagnosis``, flat timing on release 1.0's sign-off runs that
  writes each partition pin's use of its budget
  (``eco/voqd_timing_pins.csv``) and the paths within the margins.
* ``signoff/voqd_eco.toml``: the same locked ``voqd`` limits, a
  ``[frozen]`` table that starts from release 1.0's routed top and keeps its
  logic, ports, pins, pin order, outline and clock tree, and goals on the
  cells and nets that the ECO may change. Run 39 gave SIGNOFF PASS, with the
  ECO's netlist proved against the RTL and against release 1.0's, and the
  project's own checks found every pin within its budget and margins.
* The flat check's budget mode (``--hold-budgets``), which fails where the
  top uses a budget beyond its figure in either mode, or within the
  margins unless the ECO's short list names the pin with its reason; the
  list is empty.
* ``make signoff`` runs the ECO after the two levels, then its sign-off, its
  proof against release 1.0's netlist (``make equiv-eco``) and the project's
  own checks on it (``make signoff-eco``).
* The hand-off's top is the ECO's (GDS, database, DEF, netlist, SPEF and the
  stand-alone constraints checked on it); the partition's views are release
  1.0's. ``doc/budget_table.rst`` adds the ECO's figures (``make
  budget-table-eco``).

What is open
~~~~~~~~~~~~

Nothing fails, and ``signoff/pending`` is empty. Release 1.0's descriptor
budget overrun is closed. Still known and kept:

* Three mutants survive within the limits, none of them visible at a port
  (README).
* The register files are the kit's placeholders, with typical-only timing
  views and empty layouts. Every figure that rests on them is an estimate,
  and the chip must place real macros in their outlines.
* The top's routed database is in the router's own format, so the DEF is
  delivered beside it.
* The top's layout flow still times the partitions by their real views; a
  full re-implementation must time its layout stages against budget models
  of the partitions (``doc/partition_budgets.rst``). That is recorded, not
  built.

Rebuilding it
~~~~~~~~~~~~~

From a clean checkout of ``v1.1`` with the tools of ``tools/README.rst``
and the sign-off command installed:

.. code-block:: text

    make signoff     # both levels, their sign-off and own checks, then ECO 1 and its sign-off
    make handoff     # hand-off views with the ECO's top, and their checks
    make ci          # the test command

Release 1.0
-----------

Release 1.0 of Headland-VOQD is commit ``cedfe17``, tagged ``v1.0``. It
holds the frozen RTL and the frozen partition constraint set, and signs off
at both levels: ``make signoff`` in a fresh clone of that commit gave
SIGNOFF PASS for ``plane_slice`` (run 35) and ``voqd`` (run 36), and the
project's own checks passed, with every figure equal to those of runs 32
and 34 on which the README's table rests (``runs/release.rst``). The commits
after it add the record of that rebuild, this note, the hand-off checksums
and markup fixes to two document tables. None of them touches the design,
its constraints, its flow or its tests.

What it contains
~~~~~~~~~~~~~~~~

* The specification and its reviews, among them a review of the signed-off
  design (``doc/design_review.rst``), and the Murphi models.
* The RTL of both levels and its testbench with the reference model and 12
  sign-off runs. Among them a parity run corrupts stored counter words
  through a test-only hook in the register-file model, and ``make sim-fwd6``
  holds a directed run at forwarding depth 6. Coverage and mutants are
  measured at both levels.
* Constraints for the functional and scan shift modes at both levels, with
  the partition's set revised once from flat timing and frozen after the
  design was hardened again (``doc/partition_budgets.rst``).
* The synthesis, scan, floorplan, power grid, placement, clock tree and
  routing scripts of both levels to GDS, driven by make, and the
  equivalence proofs.
* Sign-off of both levels and the project's own checks (``make
  own-checks``).
* The hand-off views that ``make handoff`` builds (``doc/handoff.rst``),
  with stand-alone constraints, the budget table before and after the
  revision (``doc/budget_table.rst``, ``make budget-table``) and the
  integration notes (``doc/integration.rst``).

Rebuilding it
~~~~~~~~~~~~~

From a clean checkout of ``v1.0`` with the tools of ``tools/README.rst``
and the sign-off command installed:

.. code-block:: text

    make signoff     # both levels to GDS, sign-off of each, own checks (25 min on 4 threads)
    make handoff     # hand-off views and their checks (2 min)
    make ci          # the test command

What is open
~~~~~~~~~~~~

Nothing fails, and ``signoff/pending`` is empty. What is known and kept:

* Three mutants survive within the limits, none of them visible at a port
  (README).
* The west instances' descriptor outputs use 947 ps of their frozen 940 ps
  budget after the top's re-route. Flat timing passes with +134 ps. (Closed
  in release 1.1 by ECO 1.)
* The register files are the kit's placeholders, with typical-only timing
  views and empty layouts. Every figure that rests on them is an estimate,
  and the chip must place real macros in their outlines.
* The top's routed database is in the router's own format, so the DEF is
  delivered beside it.

Figures of each ECO
-------------------

The ECOs on the routed tops were judged by their own sign-off runs and the
project's own checks. Their figures, once in the README's table, are kept
here with the runs that made them (``runs/README.rst``).

======================================== ======================================== ============================================ ====================
figure                                   goal or limit                            measured                                     source
======================================== ======================================== ============================================ ====================
top after ECO 1 (release 1.1), setup     0 at SS, 5% OCV                          +62.4 ps (estimate)                          run 39
and hold                                                                          +13.0 ps
ECO 1's changes (frozen check)           250 resized, 20 added, 0 moved or        208 resized, 14 added, 0, 0, 28 nets         run 39
                                         removed, 40 nets
top's use of each partition budget       50 ps under each maximum, 30 ps over     release 1.0: 3 pin bounds over the budget    own check on runs
                                         each minimum                             (descriptor outputs 947 of 940 ps) and 12    34 (37) and 39
                                                                                  within the margins; after ECO 1 none,
                                                                                  descriptor outputs 879 of 940 ps,
                                                                                  ``credit_out`` 835 of 950 ps, closest
                                                                                  minimum -34 of -65 ps
flat timing after ECO 1, through         0                                        +157 ps setup, +49 ps hold                   own check on run 39
partition ports
top after ECO 2 (release 1.2), setup     0 at SS, 5% OCV                          +62.5 ps (estimate)                          run 45
and hold                                                                          +13.0 ps
ECO 2's changes (frozen check)           8 added, 0 removed, moved or resized,    8 added, 0, 0, 0, 32 nets                    run 45
                                         40 nets
use of the ``backlog_parity`` budget     -65 / 550 ps less the margins            +30 to +449 ps (``u_plane0`` +74 / +449)     own check on run 45
after ECO 2
top after ECO 3 (release 1.4), setup     0 at SS, 5% OCV                          +51.8 ps (estimate)                          run 73
and hold                                                                          +16.1 ps
ECO 3's changes (frozen check, base      0 added, removed, moved or resized,      0, 0, 0, 0, 67 nets; 34 of 84 spares         run 73
layers kept)                             80 nets                                  used; 9 mask layers (M1 to M5, V1 to V4)
flat timing after ECO 3                  0                                        setup +19.1 ps (``axi_phase``, func SS),     own check on run 73
                                                                                  hold +12.1 ps (shift FF)
ECO 3's coverage and mutants             90% of lines and branches; 26 of 30,     98.6% and 99.1%; 30 of 30 and 19 of 20       run 73
                                         14 of 20
======================================== ======================================== ============================================ ====================
