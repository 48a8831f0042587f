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

The figures below come from run 87, the partition's whole sign-off, which
``make signoff-lp`` starts as::

  signoff run signoff/plane_slice_900_lp.toml -j 4 --out build/signoff/plane_slice_900_lp

========== ======= ==============================================================
check      result  figures
========== ======= ==============================================================
lock       PASS    2 of 2 items
design     PASS    14 of 14 items
bench      PASS    12 runs of the top's bench, each ``BENCH PASS``, and 4,011
                   cells per 1,000 cycles on the workload run
coverage   PASS    lines 100 % (196 of 196), branches 100 % (78 of 78), limit 90 %
mutants    PASS    27 of 30 caught in the whole draw (limit 26) and 19 of 20 in
                   the control draw (limit 14), with 2 more proved equivalent
                   in the whole draw
========== ======= ==============================================================

Every other check of run 87 passed as well. Its verdict is ``SIGNOFF OPEN``
because of the power goal alone (``runs/lp_signoff.rst``). The bench reaches
the partition through the top, as ``voqd_tb.dut.u_plane0`` to ``u_plane3``.

Surviving mutants
~~~~~~~~~~~~~~~~~

Four mutants of run 87's draw survived
(``build/signoff/plane_slice_900_lp/mutants/mutants.csv``). Each was written
as a patch in ``tests/low_power/mutants/``, named by its number in the draw,
and applied to a copy of the low-power RTL under ``build/lp_lockstep/``, and
the lockstep bench below was run on the copy.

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
   * - 27
     - ``u_sweep.sweep_address[4]`` inverted
     - the sweep still clears all 128 words in 128 cycles, in another order
       (16, 1, 18, 3, ..., 127), and the top makes no lookup during a sweep
     - caught by seed 9, which also looks up during sweeps:
       ``backlog_count`` 108 against 0 in cycle 3026
   * - 14
     - ``u_enqueue.dest[5][4]`` inverted on the hold path of its
       destination stage
     - the stage holds it only for a pass that did not look up, and such a
       pass writes nothing
     - not caught: equal at the ports while every assignment follows a
       lookup
   * - 1
     - ``scan_en`` stuck at 0 on the SE pin of the enqueue array's read
       clock gate
     - the top holds ``scan_en`` low in function mode
     - not caught: equal at the ports for every ``scan_en``, because the
       register file reads only with its enable high

``make lp-lockstep-unseen`` runs all ten runs on mutants 14 and 1, which
pass. Mutant 14 would only differ if the top gave cells to a pass without a
lookup. The low-power partition depends on that never happening, and
``slice_enqueue_gated.sv`` asserts it. Mutant 1 would only matter for a test
that needs the read clock during scan shift.

``make lp-lockstep-mutants`` repeats the two catches. It also runs two
mutants of the read-data slots from the RTL's second review, four slots
instead of five and a slot counter that counts modulo 8. Both break an
assertion of ``slice_enqueue_gated.sv`` some 30 cycles before any port
differs, and Verilator's build stops at that assertion, so a verdict that
looks only for a port difference reports them as passed. A run therefore
finds a mutant by a port difference or by a failed assertion, whichever
comes first, and the target names it:

======================================== ==================================================
patch                                    first finding
======================================== ==================================================
``caught_103_result_valid.patch``        seed 1, ``backlog_count`` unknown against 0 in
                                         cycle 6
``caught_27_sweep_address.patch``        seed 9, ``backlog_count`` 108 against 0 in cycle
                                         3026
``caught_four_slots.patch``              seed 1, the slot assertion ``g_slot_check[4]``
                                         (line 153) at 176,875 ps, in cycle 141
``caught_slot_counter_modulo_8.patch``   seed 1, the counter's range assertion (line 148)
                                         at 178,125 ps, in cycle 142
======================================== ==================================================

Both runners report a failed assertion in Verilator's words, which the
simulator is asked for with ``SIM_VERILATOR_MESSAGES`` from
``tools/tools.mk``. The bench's own ``$fatal`` on a missed case is not a
finding.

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
credit returns, resets in traffic, in a departure gap and in a sweep,
forwarding by the released enqueue window at each distance from 1 to the
window depth (``FWD_DEPTH``) and by the departure window at distances 1 and
2, and slot writes at the edge that copies the slot out. Seed 1's run, for
example, forwards the enqueue word 20,982 times at distance 1 and 549 times
at distance 8, and asserts the core reset 20 times in traffic, 13 times in a
departure gap and 10 times in a sweep.

The last count covers the closest reuse of a read-data slot. With passes in
six cycles in a row, pass P+5 writes its word into P's slot at the edge
where P's word is copied from that slot into ``carried_word``. The bench
counts it inside the low-power instance, as a write (``pass_valid[0]``)
whose ``write_slot`` equals ``slot_index[5]`` of the copy
(``pass_valid[5]``), 57,328 times in seed 1's run. A netlist has no such
names, so the netlist runs leave the count out, and their file list
defines ``LOCKSTEP_NETLIST`` for that. A copy of the bench whose lookup
bursts stop at five passes with a gap after each ended on the missed case
with the count at 0, and so did a copy of the RTL with six slots, whose
ports stay equal.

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
they must still agree, and this is how mutant 27 is caught.

The design's window depth is 8. ``make lp-lockstep-depths`` also runs seeds
1, 2, 6, 8 and 9 at depths 4, 5, 6 and 7, the range that the low-power RTL
allows. Each depth gets a copy of ``rtl/common/voqd_config_pkg.sv`` with its
``FWD_DEPTH`` in ``build/lp_lockstep/depth_N/``, the same way a build of the
top at another depth swaps that file. Both partitions and the bench take the
depth from the package, and the bench stops if either partition has another
one. At depth 6, a bench that still asked for distances 7 and 8 ended every
run on a missed case, and at depth 4 Verilator's build read past the
released window's 4-bit select vector and counted distances 5 to 8 as
repeats of 1 to 4.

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
                           difference or a failed assertion, which it names
lp-lockstep-mutants        the same for each ``caught_*`` mutant patch
lp-lockstep-unseen         the ten runs on each ``unseen_*`` mutant patch, which must
                           pass
lp-lockstep-depths         five runs at each window depth 4 to 7, which must pass
lp-lockstep-verilator      the ten runs in Verilator's build of the bench
lp-lockstep-verilator-case the ring case in Verilator's build
========================== ==========================================================

All but the two Verilator targets run in the simulator. Run logs are
written to ``build/lp_lockstep/rtl/`` (Verilator's to its ``verilator/``
folder), the depth runs' to ``build/lp_lockstep/depth_N/``, and each
patched copy gets a folder of its own.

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
   * - low-power RTL at depths 4 to 7 (``make lp-lockstep-depths``)
     - 5 of 5 runs pass at each depth, in the simulator only
     - 6 s
   * - synthesized netlist (``synth.v``, SHA-256 ``f39911e4e1ae``)
     - 10 of 10 runs pass in both
     - 2 min 40 s, 21 s with the build
   * - routed netlist (``final.v``, SHA-256 ``4db3d091fff4``)
     - 10 of 10 runs pass in both, ``scan_out`` not compared
     - 4 min 54 s, 31 s with the build
   * - ring fault (``make lp-lockstep-case``, ``make lp-lockstep-verilator-case``)
     - found by seed 1 in both: ``backlog_count`` 2 against 0 in cycle 158
     - 1 s, 6 s with the build
   * - mutants (``make lp-lockstep-mutants``, ``make lp-lockstep-unseen``)
     - the four ``caught_*`` patches found as listed above, and 10 of 10
       runs pass on each ``unseen_*`` patch, in the simulator only
     - 4 s and 7 s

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
