ECO 4 sign-off, both grades
===========================

ECO 4 holds every AXI write effect to the commit edge and to cycles in
which ``axi_run`` is high, so that a write the slave takes at an AXI reset
never acts (``doc/interface.rst``, "Writes at the assertion"). It was made
on both grades' current tops and judged by ``signoff/voqd_eco4.toml``
(release 1.2's top, 800 MHz) and ``signoff/voqd_900_eco4.toml`` (release
1.5's top, 900 MHz), whose goals were committed before the first run. Both
ended SIGNOFF PASS in runs 113 and 114, with ``rtl`` and ``equiv`` against
the patched RTL. The gate plans are in ``eco4_800_gate_plan.rst`` and
``eco4_900_gate_plan.rst``, the layouts in ``eco4_800_layout.rst`` and
``eco4_900_layout.rst``, the bench in ``eco4_bench.rst`` and the edge table
in ``eco4_edge_table.rst``.

Runs
----

The first whole runs (110 and 111) passed every check of the layout and the
design and stopped on two items of the configuration. Run 110 read the
low-power partition's run on the bench's steady window, which stays open on
release 1.5's power goal, so ``levels`` was open. That goal belongs to
release 1.5's configurations and stays listed in ``signoff/pending`` under
them, and ECO 4's configuration now reads the partition's whole run at the
grade's limits (``plane_slice_900_lp_whole``), which passes. Run 111 found
no run of release 1.0's partition on this machine, so run 112 signed it off
again (SIGNOFF PASS, +67.7 ps, as run 91). Neither run was recorded in
``runs/signoff.csv`` yet. Between them and the recorded runs the bench
gained the review's cases (``doc/design_review.rst``, E-1 to E-7), and the
RTL patch an assertion and a corrected comment.

Lines from run 113 (900 MHz)::

  PASS  frozen       6 of 6 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 392 s
  PASS  rtl          6 of 6 items passed, 494 s
  PASS  bench        15 of 15 items passed, 550 s
  PASS  gatesim      24 of 24 items passed, 740 s
  PASS  mutants      2 of 2 items passed, 961 s
          note: survivor 109 (control): rtl/voqd/voqd_axi_slave.sv:75: u_axi_slave.write_taken stuck at 1 as the condition of 'if (write_taken) begin', in the logic of u_axi_slave.write_address
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS voqd_900_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines from run 114 (800 MHz)::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed, 436 s
  PASS  gatesim      24 of 24 items passed, 794 s
  PASS  mutants      2 of 2 items passed, 931 s
          note: survivor 104 (control): rtl/voqd/voqd_axi_slave.sv:75: u_axi_slave.write_taken stuck at 1 as the condition of 'if (write_taken) begin', in the logic of u_axi_slave.write_address
  PASS  drc          3 of 3 items passed, 940 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS voqd_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

============================== ============= ============= ============= =============
figure                         800 MHz,      800 MHz,      900 MHz,      900 MHz,
                               release 1.2   ECO 4         release 1.5   ECO 4
                               (run 94)      (run 114)     (runs 89, 90) (run 113)
============================== ============= ============= ============= =============
setup slack, SS                +62.5 ps      +62.5 ps      +51.8 ps      +52.7 ps
hold slack, all corners        +13.0 ps      +13.0 ps      +16.1 ps      +16.0 ps
power, TT, whole workload      106.9 mW      106.9 mW      99.603 mW     99.604 mW
static IR drop, top            1.65%         1.65%         1.77%         1.49%
coverage, lines and branches   98.5%, 99.1%  98.6%, 99.1%  98.7%, 99.2%  98.7%, 99.2%
mutants, all and control       30, 19        30, 19        30, 19        30, 19
cells added, removed, moved,   --            1, 0, 0, 0    --            0, 0, 0, 0
resized
nets routed again              --            6 (goal 12)   --            12 (goal 16)
wire length                    --            80,698 um     78,799 um     78,925 um
============================== ============= ============= ============= =============

The worst paths are those of the released tops, and no path through the
change is among them: the new paths keep over 441 ps of setup at SS and
44 ps of hold at FF on both tops (``eco4_800_layout.rst``,
``eco4_900_layout.rst``). The top's IR drop at 900 MHz reads lower than
release 1.5's steady-window figure because this run's power is the whole
workload run's. The 900 MHz run counts each partition with its whole run
(20.68 mW).

Release 1.5's top gave +51.8 ps of setup against +52.7 ps here. Release
1.5 times ECO 3's layout with the new partition's views, and its worst
setup path, the ``axi_phase`` output, is the one path whose net lost a
load in ECO 4 (``net4518``, the OR5's pin), which the port's flat figure
shows as well (+31 ps in release 1.5, +37 ps here).

Own checks
----------

``make own-checks-eco4-900`` and ``make own-checks-eco4`` read runs 113 and
114, with ``axi_run``, ``write_commit`` and ``axi_write_now`` on the
four-state watch list. Every check passed on both tops.

==================== ========================================= =========================================
check                800 MHz (run 114)                         900 MHz (run 113)
==================== ========================================= =========================================
scan shift           26 items on both levels shift as          26 items on both levels shift as
                     predicted (ECO 2's chain record)          predicted
four-state           every control output and the 3 watched    every control output and the 35 watched
                     signals known by cycle 6 (limit 12)       registers and signals known by cycle 6
clock tree, SS       insertion 196.2 to 217.6 ps, skew 21.4 ps insertion 198.3 to 232.6 ps, skew 34.3 ps
flat timing          setup +34 ps (``axi_phase``, SS), hold    setup +37 ps (``axi_phase``, SS), hold
                     +12 ps (FF), four placed contexts, both   +17 ps (FF), four placed contexts, both
                     modes                                     modes
targets              9 items met                               9 items met; floorplan check of the 36
                                                               used spares (``make eco4-900-floorplan``)
==================== ========================================= =========================================

``make eco4-four-state-case`` shows the check failing on a copy whose run
synchronizer holds its power-up value. The partition port figures and the
budget tables' ECO 4 section are in ``eco4_ports.rst``.

The surviving mutant
--------------------

Both runs leave one control mutant alive, the same one that release 1.4's
ECO 3 run left (``eco3_signoff.rst``): the AXI slave's write address
register loads at every ``axi_clk`` edge instead of only when it takes a
write. We believe no test can kill it. Every reader of ``write_address``
(the register block's decode and commit, the write response's error and
the reach table's word) acts only while ``write_execute`` is high, which is
the one ``axi_clk`` cycle after the take edge, and the register then holds
the taken address in both designs. A write left pending by a stopped
``axi_clk`` keeps it too, since no ``axi_clk`` edge comes before its late
commit. This rests on reasoning over the RTL. No proof of it was run, and
the sign-off counts it as not proved equivalent.

Pictures
--------

.. image:: voqd_eco4_layout.png

The 800 MHz top after ECO 4. The new gate is in the slave's corner of the
south strip (``voqd_eco4_detail.png``).

.. image:: voqd_900_eco4_layout.png

The 900 MHz top after ECO 4. The two spares and their new wires are shown
in ``voqd_900_eco4_spares.png``.

Not run
-------

* Gate-level simulation with delays of the cases near the assertion: the
  windows of ``eco4_reset_race.rst`` come from static timing alone.
* The counter cases on the routed netlists: the sign-off's gate-level runs
  build without the RTL peeks and print "not observed" for them, and the
  mutants that give a pending commit priority over the AXI reset are seen
  only through those peeks.
* The assertion ``write_held_in_reset`` in Verilator, whose builds here
  have no assertions: it runs in the simulator only.
