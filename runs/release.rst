Release rebuilds
================

Release 1.7, make signoff at ``8a38ebb``
----------------------------------------

``make signoff`` was run in a fresh clone of the release commit ``8a38ebb``
(tag ``v1.7``) with an empty build folder, an empty home folder and no
environment but ``PATH``, in one uninterrupted run. It built and signed off
releases 1.0 to 1.6 as before and then ECO 5 of both grades, and ended with
exit status 0 after 7,647 s (127 min) on 4 threads. Lines from its log:

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF OPEN plane_slice_900_lp (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS plane_slice_900_lp_whole: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN voqd_900_lp (not signed off): 27 passed; open: frozen, levels, goals; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco4: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS voqd_900_eco4: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco5: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS voqd_900_eco5: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff exit 0 after 7647 s

These ECO 5 runs are the first on the final bench (the model's sweep
edges, the fourth case and the edge checks of ``reach_reset_hold``), and
their ``record`` checks passed against ``signoff.csv``. The three ``FAIL
base`` lines of the log are the base checks' failing cases, each followed
by its PASS. The low-power configurations end SIGNOFF OPEN on the items of
``signoff/pending`` alone. The DEFs of both partitions, of release 1.0's,
ECO 1's, ECO 2's, the grade's, ECO 3's and ECO 4's tops, and ECO 5's DEF,
netlist, GDS, mask lists and used-spare list of both grades are byte for
byte those of the working build. ``make handoff`` then passed its 13
checks and wrote 134 files. ``.ci/run`` in a clean clone of the release
commit with an empty home passed 36 of 36 steps in 13 min 54 s, while this
rebuild ran beside it.

Not run here: the Murphi models, ``make sim-fwd6`` (it passed in the
working build on this machine), ``make rate-capacity`` (run once, in the
working build), the lockstep bench on netlists and the power tables.

Release 1.6, runs 115 to 127
----------------------------

``make signoff`` was run as a new user would, in a fresh clone of the
release commit ``5406108`` with an empty build folder, an empty home folder
and no environment but ``PATH``, in one uninterrupted run. It built and
signed off releases 1.0 to 1.5 as before (runs 115 to 125) and then ECO 4
of both grades (runs 126 and 127), and ended with exit status 0 after
153 min 24 s on 4 threads. Lines from its log:

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS plane_slice_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_900_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF OPEN plane_slice_900_lp (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS plane_slice_900_lp_whole: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN voqd_900_lp (not signed off): 27 passed; open: frozen, levels, goals; not applicable: lock, antenna, rebuilt, faults
    PASS eco4_released_900 (verilator): 9 of 39 cases fail as the released RTL gives, the other 30 as the fix
    PASS eco4_plan: the rebuilt top gives the committed gate plan
    SIGNOFF PASS voqd_eco4: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS eco4_900_plan: the start gives the committed gate plan
    SIGNOFF PASS voqd_900_eco4: 30 passed; not applicable: lock, antenna, rebuilt, faults
    make signoff rc=0 in 9204 s

The lock check is not applicable in the clone, which sits outside the
folder that holds the locked limits. Every ``record`` check passed against
``signoff.csv``, the own checks passed 5 of 5 on each of the eight tops
that have them, and every failing case failed as it should. The two
low-power configurations of release 1.5 end SIGNOFF OPEN on the items of
``signoff/pending`` alone, as in runs 87 and 89. Every database compared is
bit for bit the working build's: ``final.def`` of both partitions and of
release 1.0's and the grade's tops, ECO 1's, ECO 2's and ECO 3's DEFs, the
low-power partition's and top's DEFs, and ECO 4's DEF, netlist, GDS, mask
lists, used-spare list and reference netlists of both grades. Every
recorded figure equals ``signoff.csv``'s, and with it the README's and
``eco4_signoff.rst``'s (setup and hold slack, power, cell and wire
figures).

``make handoff`` then passed 11 checks in 212 s, among them the stand-alone
constraints of both ECO 4 tops against the sign-off's slack, and wrote 108
files (``doc/handoff_manifest.rst``). ``.ci/run`` failed one step at the
release commit, ``held-proof-eco3``: its synthesis read the grade
partition's timing view, which CI does not build, since the view had become
a named prerequisite of the tops' synthesis. Commit ``cbd0b61`` gives CI
the empty view list it had before, and ``20c3aab`` runs ECO 4's cases in
the simulator alone in CI. Neither changes what ``make signoff`` reads.
``.ci/run`` in a clean clone of ``20c3aab`` with an empty home passed 32 of
32 steps in 16 min 57 s.

Not run here: the Murphi models (``make model``), ``make sim-fwd6``, the
lockstep bench on netlists and the power tables, which stay outside
``make signoff``.

Release 1.5, runs 91 to 105
---------------------------

``make signoff`` was run as a new user would, in a fresh clone of commit
``89f94bd`` with an empty build folder, an empty home folder and no
environment but ``PATH``. It built and signed off releases 1.0 to 1.4 as
before (runs 91 to 97), then release 1.5's low-power partition and the top
holding it (runs 98 to 101). It took 145 min 11 s on 4 threads and ended
with one failed step, ``signoff-lp``'s proofs of the partition's netlists.
That step ran before the partition's synthesis, and with no synthesized
netlist make took the synthesis stamp's pattern rule for the proof's stamp
(``no RTL for equiv/plane_slice_900_lp``). It is a fault of the make rules,
not of the design. Commit ``3b5125b`` moves the proofs after the layout and
changes nothing else that a build reads. Every other step passed:

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS plane_slice_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS base: the 278073 placed components of build/voqd_900/final.def equal the record
    SIGNOFF PASS voqd_900_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS lp_budgets_same: signoff/plane_slice_900_lp.toml holds the grade's port budgets
    SIGNOFF OPEN plane_slice_900_lp (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS plane_slice_900_lp_whole: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS lp_top_same: the assembled top is ECO 3's DEF byte for byte, partition pins wired 624, open 0
    SIGNOFF OPEN voqd_900_lp (not signed off): 27 passed; open: frozen, levels, goals; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PARTIAL voqd_900_lp_whole (not signed off): 1 passed; not run: ...
    lp-lockstep: seed=7,start=ones,compare_after_sweep passed, 99867 cycles compared
    PASS lp_four_state_slot_case: the check finds the slot counter unknown
    signoff-lp: failed proofs

The lock check is not applicable in the clone, because it sits outside the
folder that holds the locked limits. The own checks passed 5 of 5 on each
of the five tops, every ``record`` check passed against ``signoff.csv``,
and each failing case failed as it should. The two low-power configurations
end SIGNOFF OPEN on the items of ``signoff/pending`` alone, as in runs 87
and 89. Every database is bit for bit the working build's, among them the
grade's ``final.def`` and ``final.v``, ECO 3's ``eco3.def``, ``eco3.v`` and
used-spare list, and the low-power partition's ``synth.v``, ``final.def``,
``final.v``, LEF, Liberty views and chain record, and the low-power top's
``final.def``. Every figure equals the README's:

===================================== ================ ================
figure                                README           runs 91 to 101
===================================== ================ ================
grade partition setup / hold          +81.7 / +14.0 ps +81.7 / +14.0 ps
ECO 3 top setup / hold                +51.8 / +16.1 ps +51.8 / +16.1 ps
low-power partition setup / hold      +63.4 / +15.7 ps +63.4 / +15.7 ps
low-power partition, steady window    24.636 mW        24.636 mW
low-power partition, whole run        20.681 mW        20.681 mW
low-power top, steady window          116.134 mW       116.134 mW
low-power top, whole run              99.603 mW        99.603 mW
static drop, low-power top            1.03% + 1.77%    1.03% + 1.77%
workload, cells per 1,000 cycles      4,011            4,011
===================================== ================ ================

``make handoff`` then ran in the same clone for 3 min 31 s and passed its 9
checks (82 files, ``doc/handoff_manifest.rst``). The low-power partition's
resolved constraints gave the same slack as the source on all 156 ports in
both modes and all four corner sets (largest difference 0.000000 ps), with
a worst setup slack of +63.2 ps at SS and a worst hold slack of +14.3 ps.
``.ci/run`` passed in another fresh clone of ``89f94bd`` with an empty home
folder in 14 min 22 s (27 passed, 0 failed), beside the rebuild.

In the same clone, checked out at the release commit ``3b5125b``, ``make
signoff-lp`` then ran with the same empty home folder and passed in 43 min
50 s (runs 102 to 105). The layouts were not built again, since their
inputs' content had not changed. Both proofs passed after the layout, the
four configurations gave the verdicts and figures of runs 98 to 101, the
lockstep bench passed every run on both runners, at each window depth and
on its mutants, and the own checks passed 5 of 5 with every failing case:

.. code-block:: text

    equiv.sh: plane_slice exit 0 (0 is a proof)
    SIGNOFF OPEN plane_slice_900_lp (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS plane_slice_900_lp_whole: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN voqd_900_lp (not signed off): 27 passed; open: frozen, levels, goals; not applicable: lock, antenna, rebuilt, faults
    lp-lockstep: seed=7,start=ones,compare_after_sweep passed, 99867 cycles compared
    5 passed, 0 failed
    PASS breakdown_no_own_run: power_breakdown: build/low_power/breakdown_cases/no_own_run/report.json: missing
    make signoff-lp rc=0

Not run here: the Murphi models (``make model``), ``make sim-fwd6``, the
lockstep bench on netlists and ``make lp-power-tables``, which needs the
baseline's steady runs (``make lp-baseline``), all outside ``make signoff``.

Release 1.4, runs 74 to 80
--------------------------

``make signoff`` was run as a new user would, in a fresh clone of the
release commit ``370eab6`` (tag ``v1.4``) with an empty build folder, an
empty home folder and no environment but ``PATH``. It built and signed off
the 800 MHz chain and the 900 MHz grade as for release 1.3 (runs 74 to 79),
then ECO 3: the patched copy and its synthesis, the base check of the
rebuilt grade top against release 1.3's record with its failing case, the
gate plan against the committed one, the ECO on the grade's routed top, its
GDS, pictures and mask list, the floorplan check with the used spares and
its cases, the four-state case, the held-field proof with its case, the
sign-off (run 80) and the project's own checks. It took 98 min 6 s on 4
threads. ``make handoff`` then ran in the same clone for 3 min 32 s and
passed its 8 checks (65 files), and ``.ci/run`` passed in another fresh
clone of the same commit with an empty home folder in 13 min 25 s (23
passed, 0 failed), beside the rebuild.

.. code-block:: text

    SIGNOFF PASS plane_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plane_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS base: the 278073 placed components of build/voqd_900/final.def equal the record
    PASS eco3_base_case: the base check finds the moved cell
    PASS eco3_plan: the rebuilt top gives the committed gate plan
    PASS eco3_held: with the field held at 0 the patched RTL equals the grade's RTL
    PASS eco3_held_case: the proof finds the inverted PARITY_ERROR read
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS voqd_900_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    5 passed, 0 failed

The log also holds the base case's own ``FAIL base`` line, which is the
check failing on the copy with a filler moved, as it must. The own checks
ran five times (release 1.0's top, ECO 1, ECO 2, the grade and ECO 3), 5
of 5 each, and all seven ``record`` checks passed against ``signoff.csv``.
Every database is bit for bit the working build's: ``final.def`` of every
level, ``eco.def``, ``eco2.def`` and ``eco2.v``, the grade's ``final.def``
and ``final.v``, and ECO 3's ``eco3.def``, ``eco3.v`` and used-spare list.
Every figure equals the README's:

===================================== ================ ================
figure                                README           runs 74 to 80
===================================== ================ ================
partition setup / hold, 800 MHz       +67.7 / +17.1 ps +67.7 / +17.1 ps
top setup / hold after ECO 2          +62.5 / +13.0 ps +62.5 / +13.0 ps
grade partition setup / hold          +81.7 / +14.0 ps +81.7 / +14.0 ps
grade top setup / hold                +52.0 / +16.1 ps +52.0 / +16.1 ps
ECO 3 top setup / hold                +51.8 / +16.1 ps +51.8 / +16.1 ps
ECO 3 nets rerouted (goal 80)         67               67
static drop, grade (ECO 3)            1.03% + 1.86%    1.03% + 1.86%
power, top with partitions, grade     120.1 mW         120.1 mW
workload, cells per 1,000 cycles      4,011            4,011
===================================== ================ ================

In the hand-off, all 499 ports of ECO 3's top gave the same slack from the
resolved and the source constraints in both modes and all four corner sets
(largest difference 0.000000 ps), with a worst setup slack of +30.6 ps at SS
and a worst hold slack of +16.0 ps, against +30.8 ps and +16.0 ps for
release 1.3's grade top.

Release 1.3, runs 66 to 71
--------------------------

``make signoff`` was run as a new user would, in a fresh clone of the
release commit (tag ``v1.3``) with an empty build folder, an empty home
folder and no environment but ``PATH``. It built and signed off the 800 MHz
chain as for release 1.2, the partition (run 66), release 1.0's top (run
67), ECO 1's (run 68) and ECO 2's (run 69), each with its own checks, and
then the 900 MHz grade: the grade's design files, its partition to GDS with
its views, the partition's floorplan check with its spares and its sign-off
(run 70), the budget models, the grade's top to GDS against them, its
floorplan check and its sign-off on the partition's grade views (run 71),
and the project's own checks with the grade's targets. It took 89 min 21 s
on 4 threads. ``make handoff`` then ran in the same clone and passed its 7
checks, and ``.ci/run`` passed in another fresh clone with an empty home
folder in 14 min 37 s (20 passed, 0 failed), the grade's steps included.

.. code-block:: text

    SIGNOFF PASS plane_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS spare count: 56 spares of 56 planned
    SIGNOFF PASS plane_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS spare count: 84 spares of 84 planned
    SIGNOFF PASS voqd_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 26 items on both levels shift as predicted
    PASS clock tree: insertion and skew within limits at SS and FF
    PASS flat timing: setup and hold met in 4 mode and corner runs
    PASS targets: 9 items met

The own checks ran four times, on release 1.0's top, on ECO 1's, on ECO 2's
and on the grade, 5 of 5 each time, and all six ``record`` checks passed
against ``signoff.csv``. Every database is bit for bit that of the working
build: ``final.def`` and ``final.v`` of both 800 MHz levels, ``eco.def``,
``eco2.def`` and ``eco2.v``, so the flow's changes for the grade left the
800 MHz grade exactly as released, and ``final.def`` and ``final.v`` of both
grade levels. Every figure equals the README's:

===================================== ================ ================
figure                                README           runs 66 to 71
===================================== ================ ================
partition setup / hold, 800 MHz       +67.7 / +17.1 ps +67.7 / +17.1 ps
top setup / hold, release 1.0         +62.4 / +13.0 ps +62.4 / +13.0 ps
top setup / hold after ECO 1          +62.4 / +13.0 ps +62.4 / +13.0 ps
top setup / hold after ECO 2          +62.5 / +13.0 ps +62.5 / +13.0 ps
grade partition setup / hold          +81.7 / +14.0 ps +81.7 / +14.0 ps
grade top setup / hold                +52.0 / +16.1 ps +52.0 / +16.1 ps
static drop, 800 MHz                  0.92% + 1.65%    0.92% + 1.65%
static drop, grade                    1.03% + 1.86%    1.03% + 1.86%
power, top with partitions, grade     120.1 mW         120.1 mW
workload, cells per 1,000 cycles      4,011            4,011
===================================== ================ ================

Release 1.2, runs 46 to 49
--------------------------

``make signoff`` was run as a new user would, in a fresh clone of the
release commit ``05a5f85`` (tag ``v1.2``) with an empty build folder, an
empty home folder and no environment but ``PATH``. It synthesized both
levels, ran the layout flow to GDS, wrote the partition's views, signed off
the partition (run 46) and release 1.0's top (run 47) and ran the own
checks, then ran ECO 1 with its start check and proof and signed off its
top (run 48), then applied ECO 2's patch to a copy, synthesized it, ran
ECO 2 on ECO 1's database, checked its chains, ran the inactive-mask proof
and the proof against the patched RTL with their failing cases, signed off
its top (run 49) and ran the own checks on it. It took 51 min 52 s on 4
threads. ``make handoff`` then took 1 min 12 s in the same clone and passed
its 5 checks, and ``.ci/run`` passed in another fresh clone of the same
commit with an empty home folder in 9 min 18 s (11 passed, 0 failed),
beside the rebuild.

.. code-block:: text

    SIGNOFF PASS plane_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voqd_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS scan balance: lengths 327, 327, 327, 327
    PASS eco2_inactive: with the mask held at ones the patched RTL equals the frozen RTL
    PASS eco2_inactive_case: the proof finds the inverted PARITY_ERROR read
    PASS eco2_equiv: ECO 2's netlist equals the patched RTL
    PASS eco2_equiv_case: the proof finds the OR for the flag gate
    SIGNOFF PASS voqd_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS scan shift: 26 items on both levels shift as predicted
    PASS flat timing: setup and hold met in 4 mode and corner runs
    PASS targets: 9 items met

The own checks ran three times, on release 1.0's top, on ECO 1's and on
ECO 2's, 5 of 5 each time; on both ECOs flat timing ran with
``--hold-budgets`` and found no pin over its budget or within the margins.
All four ``record`` checks passed against ``signoff.csv``. The databases
are bit for bit those of the working build (``final.def`` of both levels,
``eco.def``, ``eco2.def`` and ``eco2.v``), and every figure equals the
README's:

===================================== ================ ================
figure                                runs 32, 34,     runs 46 to 49
                                      39, 45
===================================== ================ ================
partition setup / hold                +67.7 / +17.1 ps +67.7 / +17.1 ps
top setup / hold, release 1.0         +62.4 / +13.0 ps +62.4 / +13.0 ps
top setup / hold after ECO 1          +62.4 / +13.0 ps +62.4 / +13.0 ps
top setup / hold after ECO 2          +62.5 / +13.0 ps +62.5 / +13.0 ps
ECO 2: added, removed, moved,         8, 0, 0, 0, 32   8, 0, 0, 0, 32
resized, nets rerouted
``backlog_parity`` use after ECO 2    +30 to +449 ps   +30 to +449 ps
flat setup / hold, worst              +34 / +12 ps     +34 / +12 ps
static drop, partition + top          0.92% + 1.65%    0.92% + 1.65%
power, top with partitions, ECO 2     106.9 mW         106.9 mW
mutants caught, top with ECO 2        30/30, 19/20     30/30, 19/20
workload, cells per 1,000 cycles      4,011            4,011
===================================== ================ ================

Run 49 judged the bench of the release commit, with the boundary cases of
``parity_health`` that run 45 did not yet have. The hand-off's top views
are ECO 2's, its partition views release 1.0's; the resolved constraints
gave the same worst and per-port slack as their sources on all 499 ports of
the top and 156 of the partition, and ``doc/handoff_manifest.rst`` lists
the checksums of this hand-off.

Release 1.1, runs 40 to 42
--------------------------

``make signoff`` was run as a new user would, in a fresh clone of commit
``c2c31f1`` with an empty build folder and an empty home folder. The
release commit ``7d93aa6`` (tag ``v1.1``) holds the same tree (``git diff``
finds nothing); only its commit message was reworded afterwards, to name a
step rather than a tool. It synthesized both levels, ran the layout flow to GDS, wrote the
partition's views, signed off the partition (run 40) and release 1.0's top
(run 41), ran the project's own checks, then checked that the release build
gives the committed start figures of the ECO, ran ECO 1, proved its netlist
against release 1.0's, signed off the ECO's top (run 42) and ran the own
checks on it. It took 34 min 46 s on 4 threads. ``make handoff`` then took
1 min 22 s in the same clone and passed its 5 checks, and ``.ci/run`` passed
in another fresh clone of the same commit with an empty home folder in
5 min 58 s (10 passed, 0 failed).

.. code-block:: text

    SIGNOFF PASS plane_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS eco start: the release build gives the committed start figures
    equiv.sh: voqd exit 0 (0 is a proof)
    PASS eco_equiv: the proof finds the OR for an AND
    SIGNOFF PASS voqd_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS scan shift: 26 items on both levels shift as predicted
    PASS four-state: every control output known by cycle 6 after the resets' release (limit 12), with the SRAMs cleared and unknown
    PASS clock tree: insertion and skew within limits at SS and FF
    PASS flat timing: setup and hold met in 4 mode and corner runs
    PASS targets: 9 items met

The own checks ran twice, on release 1.0's top and on the ECO's, with the
same verdicts; on the ECO's, flat timing ran with ``--hold-budgets`` and
found no pin of any instance over its budget or within the margins. All
three ``record`` checks passed against ``signoff.csv``. The databases are
bit for bit those of the working build (``final.def`` of both levels,
``eco.def`` and ``eco.v``), and every figure equals the README's:

===================================== ============== ==============
figure                                runs 32, 34,   runs 40, 41,
                                      39             42
===================================== ============== ==============
partition setup, SS (estimate)        +67.7 ps       +67.7 ps
partition hold                        +17.1 ps       +17.1 ps
top setup, SS (estimate), release 1.0 +62.4 ps       +62.4 ps
top hold, release 1.0                 +13.0 ps       +13.0 ps
top setup / hold after ECO 1          +62.4 / +13.0  +62.4 / +13.0
ECO 1: resized, added, moved,         208, 14, 0,    208, 14, 0,
removed, nets routed again            0, 28          0, 28
top's use within budget and margins   every pin      every pin
flat setup / hold, worst              +34 / +12 ps   +34 / +12 ps
static drop, partition + top          0.92% + 1.65%  0.92% + 1.65%
power, top with partitions            106.9 mW       106.9 mW
mutants caught, top after ECO 1       30/30, 19/20   30/30, 19/20
===================================== ============== ==============

The hand-off files are bit for bit those of the working build, except the
parasitics, whose header carries the date of extraction, and the resolved
constraint files, whose headers name the parasitics' checksums.
``doc/handoff_manifest.rst`` lists this rebuild's checksums.

Not run here: the Murphi models (``make model``) and ``make sim-fwd6``,
which stay outside ``make signoff``.

Release 1.0, runs 35 and 36
---------------------------

``make signoff`` was run as a new user would, in a fresh clone of commit
``cedfe17`` with an empty build folder and an empty home folder. It
synthesized both levels, ran the layout flow to GDS, wrote the partition's
views, signed off the partition (run 35) and then the top (run 36), and ran
the project's own checks. It took 25 minutes (24 min 59 s) on 4 threads.
``make handoff`` then took 1 min 21 s in the same clone, and ``.ci/run``
passed in another fresh clone with an empty home folder in 6 min 29 s
(10 passed, 0 failed).

.. code-block:: text

    SIGNOFF PASS plane_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 26 items on both levels shift as predicted
    PASS four-state: every control output known by cycle 6 after the resets' release (limit 12), with the SRAMs cleared and unknown
    PASS clock tree: insertion and skew within limits at SS and FF
    PASS flat timing: setup and hold met in 4 mode and corner runs
    PASS targets: 9 items met
    PASS resolved SDC of plane_slice: same worst and port slack as the source in every session (tolerance 0.0 ps)
    PASS resolved SDC of voqd: same worst and port slack as the source in every session (tolerance 0.0 ps)

Both levels' ``record`` checks passed against ``signoff.csv``, which runs 32
and 34 wrote. Every figure equals the README's, which come from those runs,
because every stage runs at a fixed thread count:

===================================== ============== ==============
figure                                runs 32, 34    runs 35, 36
===================================== ============== ==============
partition setup, SS (estimate)        +67.7 ps       +67.7 ps
partition hold                        +17.1 ps       +17.1 ps
top setup, SS (estimate)              +62.4 ps       +62.4 ps
top hold                              +13.0 ps       +13.0 ps
flat setup / hold, worst              +34 / +12 ps   +34 / +12 ps
static drop, partition + top          0.92% + 1.65%  0.92% + 1.65%
power, top with partitions            106.9 mW       106.9 mW
synthesized cells, partition / top    4,011 / 5,103  4,011 / 5,103
mutants caught, partition             29/30, 19/20   29/30, 19/20
mutants caught, top                   30/30, 19/20   30/30, 19/20
===================================== ============== ==============

The hand-off files are bit for bit those of the working build, except the
parasitics, whose header carries the date of extraction, and the resolved
constraint files, whose headers name the parasitics' checksums.
``doc/handoff_manifest.rst`` lists the rebuild's checksums.

Not run here: the Murphi models (``make model``) and ``make sim-fwd6``,
which stay outside ``make signoff``. The mutant figures of the README now
come from this rebuild.
