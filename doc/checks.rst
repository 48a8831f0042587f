Project checks
==============

The sign-off command judges each level of Headland-VOQD on its own. A few
targets of the specification fall outside it: the scan chains as a tester
sees them, unknown values after reset, the clock tree and timing across
both levels, and some floorplan, Vt and IR-drop figures. The scripts in
``checks/`` cover those. Each ends with one line that starts with ``PASS``
or ``FAIL`` and exits non-zero on a failure. A check that cannot run (a
missing netlist, report or tool, a crash, a time-out or a line that it
cannot parse) fails.

Running them
------------

``make own-checks`` runs every check in turn and prints one line for each,
then a count of passes and failures. The logs are in ``build/checks/``.

=================== ===========================================================
target              check
=================== ===========================================================
check-scan          scan shift simulation of both levels
check-four-state    four-state simulation of the RTL from reset
check-clock-tree    insertion delay and skew from ``clk`` across both levels
check-flat-timing   flat timing of both levels, with the budget table as CSV
check-targets       floorplan check, SLVT share, keep-out wires, IR-drop split
budget-table        flat timing, writing ``doc/budget_table.rst`` as well
own-checks          all five checks above, one line each
own-checks-900      the five checks on the 900 MHz grade
own-checks-eco3     the five checks on ECO 3's top, with the grade's targets
own-checks-lp       the five checks on the low-power top (release 1.5)
own-checks-eco4     the five checks on ECO 4's 800 MHz top (release 1.6)
own-checks-eco4-900 the five checks on ECO 4's 900 MHz top (release 1.6)
own-checks-eco5     the five checks on ECO 5's 800 MHz top (release 1.7)
own-checks-eco5-900 the five checks on ECO 5's 900 MHz top (release 1.7)
check-cases         each check on its bad input in ``tests/cases``
=================== ===========================================================

The checks read the layout of the last whole sign-off run of each level,
from its output folder ``build/signoff/BLOCK``. That is the final netlist
``layout/final.v`` and DEF ``layout/final.def``, the extracted parasitics
``parasitics/SS.spef`` and ``FF.spef``, and the report ``report.json``.
Until those exist the checks fail.

For a trial on a layout that is not yet signed off, ``CHECK_SOURCE`` can
name another source. A folder path (``build/signoff/plane_slice.timing``,
say) takes the output of a sign-off run made with ``--only`` and ``--out``,
which also holds the final netlist and the parasitics. A stage name such as
``5_cts`` or ``final`` takes ``build/BLOCK/STAGE.def``, from which the
layout tool writes the netlist and estimates the parasitics from the
placement, also for a routed stage, so the figures are estimates.
``CHECK_PARTITION_SOURCE`` gives the partition a source of its own, for
example::

  make own-checks CHECK_SOURCE=final CHECK_PARTITION_SOURCE=build/signoff/plane_slice.timing

Every run names its source in its first line. The IR-drop split reads the
sign-off reports in every case.

Scan shift
----------

``checks/scan_shift.py`` simulates the partition's netlist with its four
chains, then the top's netlist with the four partition netlists and its 20
chains (chains 0 to 3 the top's own, chains 4 + 4N to 7 + 4N those of
``u_planeN``). The testbench ``tests/scan/scan_shift_tb.sv`` holds
``test_mode`` and ``scan_en`` high and both resets inactive, and shifts
every chain at the scan clock of 10 ns with the kit's cell models at zero
delay. Flops start unknown. Each chain gets its own pseudo-random pattern,
so two chains that are swapped or joined do not match.

The platform ships RVT cell models only, so the script writes run-time
copies for the LVT and SLVT names into ``build/checks/scan/cells``, with the
UDP tables of all copies in one file. The SRAMs run on the models in
``models/sram``.

A chain of L flops must return each bit L cycles later, inverted when L is
odd, since every ASAP7 scan flop drives the inverse of ``SI`` on ``QN``. The
script looks for the one delay at which the output repeats the input for at
least 256 cycles without an unknown bit. It then requires:

* Every chain shows a delay, and it inverts exactly when its length is odd.
* The top's chains 4 to 19 are as long as the partition's chains 0 to 3.
* The chains of each level hold all of its own scan flops (the netlist's
  ``SDF*`` cells).
* Where the layout left a record of its chains
  (``build/BLOCK/scan_chains.txt``), each chain has the recorded number of
  flops. An ECO that stitches new flops gives its own record of the top's
  chains (``--top-record``, ``SCAN_RECORD``), as ECO 2 does with
  ``build/voqd/eco2_scan_chains.txt``.

A chain that is not stitched gives a constant ``scan_out`` and fails as
``no chain``. A lockup latch adds no flop to a chain, so it does not change
the length.

Four-state simulation
---------------------

``checks/four_state.py`` simulates the RTL that ``design.json`` lists (for an
ECO with a patch, the patched copy's design file, ``CHECK_DESIGN``), with
the SRAM models in ``models/sram`` and the clock gate model in
``models/cells``, in the simulator's four-state mode. The testbench
``tests/four_state/four_state_tb.sv`` holds every input at an idle value
(valids low, ``axi_bready`` and ``axi_rready`` high, ``test_mode`` and
``scan_en`` low, data at 0), asserts both resets for 8 cycles of ``clk`` and
releases them together.

From the 12th rising edge of ``clk`` after the release to the 400th, which
is past both reset sweeps, none of these outputs may be X or Z:

``req_ready``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rresp``, ``axi_phase``,
``pN_desc_valid`` and ``pN_desc_active`` of each plane.

The AXI registers reset only once ``axi_clk`` runs again after the release,
which sets the limit. The run is made twice: once with every SRAM cleared at
time 0 (``tests/four_state/sram_preset.sv``, by ``bind``), so that only the
logic's own reset is judged, and once with the SRAMs unknown, as after
power-up. The report gives the last cycle at which each output was unknown.
With the present RTL every output is known by cycle 6.

A change that adds registers can have them watched as well
(``FOUR_STATE_WATCH``, paths under the top such as
``u_register_block.parity_ignore_n``), with the same limit. The check writes
the list into an include of the testbench. ECO 3 watches its field register
and the health mask behind it, and ``make eco3-four-state-case`` shows the
check failing on a copy whose field register has no reset.
ECO 4 watches ``axi_run`` and the two enables it qualifies
(``write_commit`` and the reach table's ``axi_write_now``), and ``make
eco4-four-state-case`` shows the check failing on a copy whose run
synchronizer only holds its power-up value. ECO 5 adds the reach table's
``write_enable`` to ECO 4's list, with no failing case of its own.

Clock tree
----------

``checks/clock_tree.py`` links the top's netlist with the partition's, reads
each level's parasitics (the partition's once for each instance, under its
path) and the top's functional constraints, and propagates the clocks, in
one layout-tool session at SS and one at FF (``checks/hierarchy.tcl`` and
``checks/clock_tree.tcl``). It reads the arrival of the rising clock edge at
every sink: each register clock pin and each SRAM ``rclk`` and ``wclk`` of
both levels. A partition register is reached through the top's tree to the
instance's ``clk`` pin and then the partition's own tree, so its arrival
holds both.

========================= =========== =====================================
figure                    limit       taken over
========================= =========== =====================================
insertion delay, clk      595 ps      latest arrival of any ``clk`` sink
insertion delay, axi_clk  714 ps      latest arrival of any ``axi_clk`` sink
skew                      100 ps      latest less earliest arrival among
                                      all sinks of one clock
========================= =========== =====================================

Arrivals count from the ``clk`` port and leave out the 5% OCV derates of the
constraints, which belong to the timing checks. The skew is taken over all
sinks of a clock at once, which is stricter than the skew between registers
that share a path. The report also gives the mean arrival in each instance.

Every sink must see a rising edge of a clock, late and early, or the check
fails with the count and the first three pins (``clock pins without a clock
arrival``), as the flat timing check does for registers. The functional
constraints hold ``scan_en`` low, so a clock gate passes the edge whenever
its enable can rise, and the arrivals behind it include the gate's delay.
The report counts the sinks behind clock gates (those in the fanout of a
gate's output) and gives the range of their arrivals. It also sets the mean
register arrival of each partition, early and late averaged and without the
register files, against the mean of the top's own registers. That offset is
reported and not held. The top's layout reports it too, against the window
of 25 ps in ``flow/voqd_900/setup.tcl`` (``partition_window``), when the
top is built, which a partition placed into a finished top never sees.

Flat timing and the budget table
--------------------------------

``checks/flat_timing.py`` uses the same linked design as the clock tree
check, with the top's constraints for each mode (``constraints/voqd.func.sdc``
and ``voqd.shift.sdc``), at SS and FF. Clocks are propagated and the port
budgets count from the mean arrival of the built tree. Note that this mean
takes in the partitions' registers too, which the clock-arrival window of
the partition budgets keeps within 30 ps of the top's own. The worst setup and
hold slack of the flat design must not be negative in any of the four runs.
Since all four instances are in the one design, this covers all four placed
contexts.

Every register clock pin must see a rising edge of a clock, early and late,
in each of the four runs, or the check fails with the count and the first
three pins (``register clock pins without a clock arrival``). The design has
no register that is meant to be unclocked. In the shift runs the case
analysis of the shift constraints is moved off the ``scan_en`` port, because
OpenSTA passes no rising edge through a clock gate (``ICGx1_ASAP7_75t_L``)
whose SE is held at 1, and would leave every register behind a gate without
a clock (648 of the 6,909 clock pins of ECO 3's top, in a trial of the
check's session in OpenROAD). The check holds the loads at the ends of the
port's buffer tree instead, leaves the clock gates' pins free and cuts the
port, so ``scan_en`` stays untimed and the partitions' ``scan_en`` pins
still count as held. The layout tool passes the clock through a held gate
anyway, and there the move changes only the worst shift setup slack of ECO
3's top (``make own-checks-eco3``), by 0.3 ps, since the timer then takes
the later of the gate's two falling arcs. ``make check-cases`` shows the
failure on ``tests/cases/check_flat_gated_top.v``, whose gate
``u_test_gate`` has its test enable tied low and its enable off in test
mode, so that two registers lose their clock in shift.

For each partition port (a bus as one port) and instance, the script also
finds the worst setup and hold slack of the paths through its pins, and
measures what the top uses of its budget. For an input that is the latest
and earliest arrival at the pin, and for an output the time and the hold that
the top still needs after the pin, each counted from the mean clock arrival
at the instance's registers. It takes each port's budget from the first
``[[timing.port]]`` entry of ``signoff/plane_slice.toml`` that binds it in
the mode, and prints an ``over budget`` line where the top needs more than
the budget gives in either mode, and a ``short of margin`` line where it
leaves less than 50 ps under a maximum or 30 ps over a minimum (the margins
of the budget revision; ``--margins`` sets others). These lines do not fail
the check unless ``--hold-budgets`` is given, as for ECO 1's layout: then a
use beyond a budget fails, and so does a use within the margins unless the
short list (``--short-list``, ``eco/voqd_timing_short.toml``) names that
instance, port and bound with the figure it was left at and a reason. The
rows within the margins go to ``margins.csv``; ``--paths`` reports the flat
path that sets each of them, at the worst bit, and ``--pins`` writes every
pin's use and budgets, which ECO 1 starts from. The figures of every port
and instance are written to ``build/checks/flat_timing/budget_table.csv``.
``make budget-table BUDGET_RUNS=...`` also writes ``doc/budget_table.rst``,
which sets them beside those of the first assembly in
``doc/budget_table_first_assembly.csv``; ``make budget-table-eco`` keeps the
frozen set's figures from ``doc/budget_table_release.csv`` and adds the
ECO's in a table of their own, and ``make budget-table-eco2`` keeps ECO 1's
from ``doc/budget_table_eco1.csv`` and adds ECO 2's for the ports that it
touches. On the low-power top, ``make budget-table-eco4-900`` keeps release
1.5's figures from ``doc/budget_table_900_lp_release.csv`` (written by ``make
budget-figures-lp``) and adds ECO 4's for the ports that move by 0.3 ps or
more. A port without a timed path in an
instance fails the check, unless the top holds it by case analysis in every
mode or no cell inside reads it (``scan_en`` and ``test_mode``), which the
table marks as held or unread.

======================= ===================================================
group                   ports
======================= ===================================================
``lookup_*``            ``lookup_valid``, ``lookup_dest``
``backlog_*``           ``backlog_count``, ``backlog_parity``
``assign_*``            ``assign_count``, ``assign_dest``, ``assign_tag``,
                        ``assign_seq``
``credit_out``          ``credit_out``
``desc_*``              ``desc_valid``, ``desc_data``, ``desc_active``
``dep_*``               ``dep_valid``, ``dep_dest``
``credit_in``           ``credit_in``
``rst_n``               ``rst_n``
scan                    ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
======================= ===================================================

The SRAMs have a typical view only, so their figures are estimates with the
10% derate of the constraints.

A partition from another build takes its budgets from that build's
sign-off configuration (see `Low-power top`_).

Targets
-------

``checks/targets.py`` first runs ``scripts/check_floorplan.py`` on each
level's final DEF and counts each of its items. That check holds the
partition's utilization to 54% within 4 points, the channel widths at the
top to 12 um, the pin sides, the plane order on the east edge (plane 0 to 3
from north to south), no pin beside the keep-out, and no cell or wire
vertex in it. The script then adds what the floorplan check leaves out.

=================== =========== =============================================
item                limit       how it is counted
=================== =========== =============================================
SLVT share          25%         cells named ``*_ASAP7_75t_SL`` among the
                                standard cells of each level's DEF, without
                                taps, fillers and decaps, and for the whole
                                design with four partitions
keep-out wires      none        signal wire segments on M1 to M7 of the top
                                that cross the 40 x 40 um keep-out, ends
                                outside it included
IR drop, partition  1%          ``ir_drop_pct`` of the partition's report
IR drop, top        2%          ``ir_drop_pct`` of the top's report
IR drop, both       3%          sum of the two
=================== =========== =============================================

A missing report or figure fails the IR-drop items.

Speed grades
------------

The limits in the tables above are those of the 800 MHz grade, which the
checks read by default. The 900 MHz grade (``doc/grade_900.rst``) is laid
out as levels of its own, and every script takes ``--grade 900`` to read
that grade's files in place of the 800 MHz ones. The module names stay
``plane_slice`` and ``voqd`` in both grades, so the partition's abstract is
``plane_slice.lef`` in either build folder.

======================== ================================ ======================================
input                    800 MHz grade                    900 MHz grade
======================== ================================ ======================================
sign-off output          ``build/signoff/plane_slice``,   ``build/signoff/plane_slice_900``,
                         ``build/signoff/voqd``           ``build/signoff/voqd_900``
layout stages, chain     ``build/plane_slice``,           ``build/plane_slice_900``,
records, partition LEF   ``build/voqd``                   ``build/voqd_900``
top constraints          ``constraints/voqd.func.sdc``,   ``constraints/voqd_900.func.sdc``,
                         ``voqd.shift.sdc``               ``voqd_900.shift.sdc``
partition budgets        ``signoff/plane_slice.toml``     ``signoff/plane_slice_900.toml``
floorplan settings       ``flow/plane_slice``,            ``flow/plane_slice_900``,
                         ``flow/voqd``                    ``flow/voqd_900``
design file              ``design.json``                  ``build/grade/voqd/design.json``
======================== ================================ ======================================

The flat timing check takes the partition's budgets from the
``[[timing.port]]`` entries of its sign-off configuration, which carry the
figures of ``constraints/plane_slice_900.sdc``. With the grade's settings
the floorplan check also holds the spare cells and the utilization ceiling.
The grade's spare scan flops have their D input tied low and are stitched
into the chains like any other flop, so the scan check counts them as scan
flops and compares each chain with the grade's own chain record. No chain
length is fixed in the script.

After a metal-only ECO the floorplan check takes the ECO's list of used
spares (``USED_SPARES``, ``--used-spares``). A listed spare must be off its
tie and drive a load, every other spare must still be tied as before, and
the counts are given per kind as used and tied. ``make eco3-floorplan``
runs it on ECO 3's top, and ``make eco3-spare-cases`` shows it failing on
release 1.3's top with ECO 3's list, on a list that leaves out a used spare
and on a list that names a tie cell. ``make own-checks-eco3`` passes the
list to the targets check.

The figures that the checks hold come from ``checks/grade_targets.toml``,
one table for each grade:

=================================== ========================== ======== ========
figure                              key                        800 MHz  900 MHz
=================================== ========================== ======== ========
insertion delay, ``clk``            ``insertion_ps.clk``       595 ps   528 ps
insertion delay, ``axi_clk``        ``insertion_ps.axi_clk``   714 ps   634 ps
skew over both levels               ``skew_ps``                100 ps   88 ps
SLVT share                          ``slvt_pct``               25%      25%
IR drop, partition                  ``ir_drop_pct.partition``  1.0%     1.07%
IR drop, top                        ``ir_drop_pct.top``        2.0%     1.93%
IR drop, both levels                ``ir_drop_pct.total``      3%       3%
=================================== ========================== ======== ========

``--targets`` names another file. A grade or a figure that the file lacks
stops the check, which then fails as one that cannot run.

The grade's design file must be written first, then the checks are run in
their own folder, ``build/checks_900/``::

  make grade-design
  make own-checks-900

A single check runs on the grade with ``CHECK_GRADE=900``, for example
``make check-clock-tree CHECK_GRADE=900``. ``CHECKS_BUILD_900`` moves the
grade's logs. ``CHECK_SOURCE`` and ``CHECK_PARTITION_SOURCE`` work as for
the 800 MHz grade, and a stage name reads ``build/plane_slice_900/STAGE.def``
or ``build/voqd_900/STAGE.def``. Until the grade's whole sign-off runs exist
the checks that read the layout fail, and only the four-state run passes.

Low-power top
-------------

Release 1.5's top is ECO 3's database with the low-power partition
``plane_slice_900_lp`` in its four places, so its checks read the top from
ECO 3's build and the partition from its own. ``CHECK_PARTITION_FOLDER``
(``--partition-folder``) names the partition's build, so that a sign-off
source reads ``build/signoff/plane_slice_900_lp``, a stage name reads
``build/plane_slice_900_lp/STAGE.def`` and the budgets come from
``signoff/plane_slice_900_lp.toml``. Without it the grade's own partition is
read. ``make own-checks-lp`` runs all five checks this way with the grade's
targets, ECO 3's used spares, and the sign-off run of
``signoff/voqd_900_lp.toml``, in ``build/checks_lp/``.

The partition's clock gates change two checks. Its shift sessions would hold
``scan_en`` at 1, where the timer passes no edge through a gate, so the
flat timing check holds the scan flops' ``SE`` pins instead and leaves the
gates' test enables free. A register clock pin without an arrival then
fails the check (``register clock pins without a clock arrival``) instead of
leaving the mean to the rest. The four-state check also watches what the
low-power RTL adds in each plane: the pass valid bits, the read-data slot
counter, the ring's valid bits and age tags, and the read enables of the
three read-clock gates. The slot index carried with a pass and the carry
stages have no reset by design, and stay off the list.

============================= ==================================================
case                          expected failure
============================= ==================================================
``check_flat_unclocked``      a shift session that holds ``scan_en`` at a gate
                              leaves two registers without an arrival (``2
                              register clock pins without a clock arrival in
                              shift at SS``), in ``make check-cases``
``lp-four-state-case``        a ring whose slot indices have no reset
                              (``age_slot unknown until cycle``)
``lp-four-state-slot-case``   a slot counter with no reset and no range
                              assertion (``write_slot unknown until cycle``)
============================= ==================================================

Bad inputs
----------

``make check-cases`` runs each check on a bad input and passes only if the
check fails with the expected message.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - input in ``tests/cases``
     - check
     - expected failure
   * - ``check_scan_chains.v``
     - scan shift
     - Chain 1 has an inverter behind its last flop (``does not invert
       against the prediction``), and chain 2 is open (``no chain``).
   * - ``check_four_state_unknown.sv``
     - four-state
     - The divider's enable is held unknown (``axi_phase unknown``).
   * - ``check_hierarchy_top.v``, ``check_hierarchy_partition.v``, their
       ``.spef`` files and ``check_hierarchy.sdc``
     - clock tree
     - A partition register is clocked through 40 buffers (``clk insertion
       917.0 ps``).
   * - the same
     - flat timing
     - That register misses hold (``hold -777 ps``).
   * - the same, with ``--hold-budgets``
     - flat timing, budget mode
     - ``lookup_valid`` of ``u_plane0`` arrives 20 ps under its minimum
       (``over its minimum of 40 ps by 20 ps``).
   * - ``check_flat_short_list.toml``
     - flat timing, short list
     - An entry of the short list has an empty reason (``entry without a
       reason``).
   * - ``eco/voqd_timing_pins.csv`` with one figure changed
     - ECO start
     - The fresh figures differ from the committed ones (``FAIL eco
       start``).
   * - ECO 2's netlist with the release's chain record (run 45)
     - scan shift
     - Each top chain has one flop more than the record
       (``327 flops where the record has 326``). Run once by hand, since CI
       has no layout.
   * - ECO 2's patch with the ``PARITY_ERROR`` read also inverted
     - ECO 2 inactive-mask proof
     - The held copy differs from the frozen RTL (``PASS
       eco2_inactive_case``), in every ``make equiv-eco2-inactive``.
   * - ECO 2's netlist with its first flag gate made an OR
     - ECO 2 equivalence
     - The netlist differs from the patched RTL (``PASS eco2_equiv_case``),
       in every ``make equiv-eco2``.
   * - ``check_targets_top.def``
     - targets
     - Two of four cells are SLVT, and one wire runs straight through the
       keep-out.
   * - ``check_targets_partition_report.json``,
       ``check_targets_top_report.json``
     - targets
     - The top's drop is 2.4%, and in a second run the top's report is
       missing.
   * - the hierarchy case, with ``--grade 900``
     - clock tree, 900 MHz grade
     - The same register misses the grade's limit (``clk insertion 917.0 ps
       at SS over 528 ps``).
   * - ``checks/grade_targets.toml`` with the 900 MHz ``axi_clk`` figure
       removed
     - clock tree, 900 MHz grade
     - The figure is read from the file, and without it the check cannot
       run (``no figure insertion_ps.axi_clk for grade 900``).
   * - ``check_targets_top_report_900.json``
     - targets, 900 MHz grade
     - The top's drop of 1.95% is within the 800 MHz share and over the
       grade's (``FAIL voqd IR drop: 1.95% (share 1.93%``).
   * - the IR-drop reports with ``--grade 950``
     - targets
     - No such grade (``no grade 950``).

What is not checked
-------------------

The scan check shifts only. Capture is not a mode of this block, and no
test patterns are applied. The four-state run keeps its inputs idle, so it
does not show unknowns that only traffic would reach. The clock tree and
flat timing checks read the netlists as the sign-off run wrote them, with
the SRAMs by their typical Liberty view, and they do not check that every
net carries parasitics, which the sign-off command does at each level. On a
layout stage the parasitics are estimates from the placement, and a stage
before the clock tree gives insertion delays of several nanoseconds.
