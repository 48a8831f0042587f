Low-power partition verification
================================

The low-power partition (release 1.5, ``rtl/plane_slice_lp/``) is the
grade's ``plane_slice`` with three changes that save clock power. The
enqueue update writes the read word of a pass once into one of five slots
and carries only the slot's 3-bit index with the pass down to cycle 8,
where the slot is copied out for the merge. Its destination and index
stages load only behind a pass that looked up, and assertions check that no
write takes the slot of a word still in flight. The enqueue forwarding
window is a ring whose older entries (ages 2 to 7) sit in six slots
addressed by shifting age tags, and each counter array's read clock is
gated by its read enable. The departure window is unchanged.
None of this may show at the ports. The partition must answer exactly as
the released partition (``rtl/plane_slice/``) does, cycle for cycle, in
release 1.4's top.

We check that in two ways. Sign-off's bench runs the partition in the top
with its coverage and mutant checks, and a lockstep bench of our own runs
the low-power and the released partition side by side and compares every
output port in every cycle.

Sign-off's bench
----------------

Command, after ``make lp-design``::

  signoff run signoff/plane_slice_900_lp.toml -j 4 --only lock,design,bench,coverage,mutants \
    --out build/signoff/lp_function

========== ======= ==============================================================
check      result  figures
========== ======= ==============================================================
lock       PASS    2 of 2 items
design     PASS    14 of 14 items
bench      PASS    12 runs of the top's bench, each ``BENCH PASS``, and 4,011
                   cells per 1,000 cycles on the workload run
coverage   PASS    lines 100 % (176 of 176), branches 100 % (65 of 65), limit 90 %
mutants    PASS    27 of 30 caught in the whole draw (limit 26) and 19 of 20 in
                   the control draw (limit 14), with 2 and 1 more proved
                   equivalent
========== ======= ==============================================================

The verdict is ``SIGNOFF PARTIAL``, because only these five checks were
asked for. The bench reaches the partition through the top, as
``voqd_tb.dut.u_plane0`` to ``u_plane3``.

Surviving mutants
~~~~~~~~~~~~~~~~~

Four mutants survived (``build/signoff/lp_function/mutants/mutants.csv``).
Each was written as a patch in ``tests/low_power/mutants/`` and applied to a
copy of the low-power RTL under ``build/lp_lockstep/``, and the lockstep
bench below was run on the copy.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - mutant
     - change
     - why the top's bench misses it
     - lockstep bench
   * - 103 (control)
     - ``u_lookup.result_valid`` stuck at 1
     - ``backlog_count`` then changes in cycles without a lookup, which the
       top never reads
     - caught by seed 1: ``backlog_count`` unknown against 0 in cycle 6,
       since it now loads from the arrays' outputs before any lookup has
       read them (8 against 0 in cycle 179 in Verilator, which starts them
       at zero)
   * - 26
     - ``u_sweep.sweep_address[4]`` inverted
     - the sweep still clears all 128 words in 128 cycles, in another order
       (16, 1, 18, 3, ..., 127), and the top makes no lookup during a sweep
     - caught by seed 9, which also looks up during sweeps:
       ``backlog_count`` 108 against 0 in cycle 3026
   * - 15
     - ``u_enqueue.dest[5][4]`` inverted on the hold path of its
       destination stage
     - the stage holds it only for a pass that did not look up, and such a
       pass writes nothing
     - not caught: equal at the ports while every assignment follows a
       lookup
   * - 2
     - ``scan_en`` stuck at 0 on the SE pin of the enqueue array's read
       clock gate
     - the top holds ``scan_en`` low in function mode
     - not caught: equal at the ports for every ``scan_en``, because the
       register file reads only with its enable high

``make lp-lockstep-mutants`` repeats the two catches and fails unless each
ends in a port difference. ``make lp-lockstep-unseen`` runs all ten runs on
mutants 15 and 2, which pass. Mutant 15 would only differ if the top gave
cells to a pass without a lookup. The low-power partition depends on that
never happening, and ``slice_enqueue_gated.sv`` asserts it. Mutant 2 would
only matter for a test that needs the read clock during scan shift.

Lockstep bench
--------------

``tests/low_power/lockstep_tb.sv`` holds one instance of each partition.
The released partition is renamed at build time by
``tests/low_power/rename_released.py``, which prefixes every module of
``rtl/plane_slice/*.sv`` and of ``rtl/common/sram_128x64.sv`` with
``released_`` and writes the copies to ``build/lp_lockstep/released/``. Both
use the register-file model ``models/sram/fakeregfile_128x64.sv``, and the
low-power RTL uses ``models/cells/ICGx1_ASAP7_75t_L.sv`` for its clock gates.

The simulator runs every run of the bench, in four states and with the
assertions of both RTL sets. A register that no reset reaches starts
unknown there, so an unknown that gets to a port counts as a difference.
Verilator builds the same bench as a second runner (``--timing --assert``),
because sign-off runs its benches in Verilator. Both runners take the same
file list and the same runs, and no run is left to Verilator alone, since
the simulator gives both start states that the runs need.

Stimulus
~~~~~~~~

Both partitions get the same inputs, drawn from a generator of the bench's
own so that a seed always gives the same run. The inputs follow the top:

* A pass looks up in cycle 1 only while ``desc_active`` is high. Its
  assignment (0, 1 or 2 cells, ``assign_dest`` the looked-up destination)
  comes 7 cycles later. Passes without a lookup assign nothing, and the
  fields that are ignored with ``assign_count`` = 0 are often random.
* Lookups come in bursts and gaps, in phases of 150 to 1,500 cycles. The
  destinations of a phase are random, or drawn from one to three hot counter
  words, so that passes to one word meet at every distance.
* Departures name only destinations with a descriptor on the port that has
  not yet departed, and stop while ``desc_active`` is low, which also drops
  every descriptor held. A phase departs every cycle, every other cycle, with
  short gaps or with gaps of up to 16 cycles.
* Credits of 1 or 2 (rarely 3) are returned while ``desc_active`` is high.
* Core resets of 1 to 8 cycles are asserted during traffic, at least once in
  a departure gap, and again during the following sweep.

Each run counts what it reached and fails if any of these stayed at zero:
lookups with 0, 1 and 2 cells, lookup bursts of 8 or more and gaps of 4 or
more, departure runs of 8 or more, departure gaps of one cycle and of five or more,
credit returns, resets in traffic, in a departure gap and in a sweep, and
forwarding by the released enqueue window at each distance 1 to 8 and by the
departure window at distances 1 and 2. Seed 1's run, for example, forwards
the enqueue word 20,982 times at distance 1 and 549 times at distance 8, and
asserts the core reset 20 times in traffic, 13 times in a departure gap and
10 times in a sweep.

Compare
~~~~~~~

Every output port (``scan_out``, ``backlog_count``, ``backlog_parity``,
``credit_out``, ``desc_valid``, ``desc_data``, ``desc_active``) is compared
at each falling clock edge from the release of the first reset on. A
difference prints the cycle, the port and both values, then the inputs of
the last 24 cycles, and ends the run with ``LOCKSTEP FAIL``.

Runs
~~~~

Each run is 100,000 cycles.

====== =================================================================
seed   variation
====== =================================================================
1 to 5 the top's traffic as above
6      every register and SRAM word of both partitions random at the
       start (``start=random``), compared from the end of the first sweep
7      the same from all ones (``start=ones``)
8      one stored bit of word 37 inverted in every array of both partitions
       at edge 1,000, with lookups of that word, so ``backlog_parity`` must
       rise
9      lookups during every sweep after the first, ``scan_en`` and
       ``test_mode`` random
10     lookups during every sweep after the first
====== =================================================================

Seeds 9 and 10 go beyond the top's traffic. Both partitions sweep alike, so
they must still agree, and this is how mutant 26 is caught.

A run's words are the bench's plusargs, except ``start=``, which each runner
turns into its own start state for the modules ``plane_slice`` and
``released_plane_slice``. In the simulator these are ``SIM_RANDOM_START``,
seeded with the run's seed, and ``SIM_ONES_START`` from ``tools/tools.mk``.
Both run the two partitions in two states from there on, as Verilator does,
and the random start gives each instance values of its own. Verilator takes
``+verilator+rand+reset+2 +verilator+seed+6`` and
``+verilator+rand+reset+1``. The other runs start from unknowns in the
simulator and from zeros in Verilator.

Targets
~~~~~~~

The targets are in ``low_power/lockstep.mk``, which ``low_power/low_power.mk``
includes.

========================== ==========================================================
target                     what it does
========================== ==========================================================
lp-lockstep                the ten runs on the low-power RTL, each ending in
                           ``LOCKSTEP PASS`` with exit code 0
lp-lockstep-case           the runs on a copy whose ring also compares the slot that
                           the next write takes, passing only if a run finds a port
                           difference
lp-lockstep-mutants        the same for each ``caught_*`` mutant patch
lp-lockstep-unseen         the ten runs on each ``unseen_*`` mutant patch, which must
                           pass
lp-lockstep-verilator      the ten runs in Verilator's build of the bench
lp-lockstep-verilator-case the ring case in Verilator's build
========================== ==========================================================

All but the two Verilator targets run in the simulator. Run logs are
written to ``build/lp_lockstep/rtl/`` (Verilator's to its ``verilator/``
folder), and each patched copy gets a folder of its own.

``LOCKSTEP_NETLIST`` replaces the low-power RTL with one or more netlist
files, in either runner, for example::

  make lp-lockstep LOCKSTEP_NETLIST=build/plane_slice_900_lp/synth.v
  make lp-lockstep-verilator LOCKSTEP_NETLIST=build/plane_slice_900_lp/synth.v

A netlist run holds ``scan_en`` low, because the inferred clock gates of a
netlist load every register while it is high. For a ``final.v`` the bench
skips ``scan_out``, whose chains are stitched after placement.

Netlist cell models
~~~~~~~~~~~~~~~~~~~

``tests/low_power/cell_models.py`` writes the kit's cell models at run
time. It copies the kit's combinational files from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` for each Vt flavour. For the
simulator (``--kit-sequential``, into ``build/lp_lockstep/kit_cells/``) it
copies the kit's sequential file as well, whose flops are UDP tables, and
the simulator reads every file as a cell library without specify blocks.

For Verilator (``build/lp_lockstep/cells/``) it writes its own models of the
sequential cells (flops, scan flops, latches and clock gates) with
nonblocking updates instead. With the kit's UDP flops, Verilator let a flop
take the new value of the flop ahead of it at the same edge, and
``desc_data`` of the synthesized netlist came out one cycle early (cycle 6
of every run).

Results
-------

The RTL figures are from the low-power files whose SHA-256 begin
``2506a17d5b61`` (``plane_slice.sv``), ``e7c0105149c7``
(``slice_enqueue_gated.sv``), ``eb4f51928c6e`` (``slice_enqueue_ring.sv``)
and ``36ee15eb86be`` (``sram_128x64_read_gated.sv``). Each row gives the
simulator's result first, then Verilator's.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - design under test
     - result
     - time (simulator, Verilator)
   * - low-power RTL (``make lp-lockstep``)
     - 10 of 10 runs pass in both, no port difference in 999,702 cycles
     - 3 s, 8 s with the build
   * - synthesized netlist (``synth.v``, SHA-256 ``f39911e4e1ae``)
     - 10 of 10 runs pass in both
     - 3 min 15 s, 19 s with the build
   * - routed netlist (``final.v``, SHA-256 ``4db3d091fff4``)
     - 10 of 10 runs pass in both, ``scan_out`` not compared
     - 3 min 56 s, 26 s with the build
   * - ring fault (``make lp-lockstep-case``, ``make lp-lockstep-verilator-case``)
     - found by seed 1 in both: ``backlog_count`` 2 against 0 in cycle 158
     -

The simulator spends most of a netlist's time on seeds 6 and 7, which take
1.5 to 2 minutes each from a start state, against about 2 s for every other
run. A copy of the RTL whose ring slot indices have no reset (item L-5 of
``design_review.rst``) was found by seed 1 in the simulator
(``backlog_count`` unknown against 1 in cycle 151), by seed 6 (2 against 4
in cycle 198) and by seed 7 (1 against 2 in cycle 155), so both start states
reach the partitions.

No difference between the two partitions was found. The bench was also seen
to pass release 1.3's routed grade partition (``build/plane_slice_900/final.v``)
against the released RTL, which exercises the routed-netlist path with its
scan chains.

Not covered
-----------

Scan shift and test mode are not compared, since the released RTL has no scan
logic and the chains exist only in the routed netlist. The low-power
partition also assumes that the top never assigns cells to a pass that did
not look up, which the released partition did not need. The top's traffic
never does it, and the partition's own assertion checks it in every RTL run.
