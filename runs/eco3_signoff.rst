ECO 3 on the 900 MHz top (run 73)
=================================

ECO 3 builds the ``parity_ignore`` field of ``PLANE_HEALTH``
(``doc/interface.rst``, "Keeping a flagged plane in service") from spare
cells of the grade top that release 1.3 signed off in run 65, in metal
only. ``make signoff`` runs it after the grade (``make signoff-eco3``): it
checks that the rebuilt top is release 1.3's cell for cell, that the gate
plan written from it is the committed one, then runs
``eco/parity_ignore.tcl``, streams the GDS, runs the floorplan check with
the used spares, the proof that the patch changes nothing with the field at
0, the sign-off with ``signoff/voqd_900_eco3.toml`` and the project's own
checks. Run 73 is the first whole sign-off, written to ``runs/signoff.csv``.

What was built
--------------

The script found every planned spare in the database with its master and
its inputs on its tie net, connected the 34 spares as the plan
(``runs/eco3_gate_plan.rst``) gives, moved the four health masks' eight core
loads and the four read data taps onto the new gates, and checked that no
cell had been added, removed, moved, resized or turned. It then routed the
65 touched nets again (30 new spare outputs, 4 spare flop outputs, 22
tapped nets and 9 tie nets). The global routes used M1 to M5 only. The
router routes every net with wire above its top layer anew, so it kept the
whole stack and a hook of its own held the touched nets to M2 to M5; in a
first route without the hook 12 of the nets went up to M7. The router left
no violation, and it moved the wires of two untouched neighbours
(``_01307_`` and the ``axi_clk`` leaf ``clknet_leaf_4__01519_``) to make
way, so the frozen check counts 67 nets.

=========================== ============ ==========
figure (frozen check)       goal         run 73
=========================== ============ ==========
cells added                 0            0
cells removed               0            0
cells moved                 0            0
cells resized               0            0
nets rerouted               80 at most   67
base layers, clock tree,    unchanged    unchanged
ports, pins, pin order,
outline
=========================== ============ ==========

The ECO's GDS differs from release 1.3's in nine layers, all in the top
cell's own wiring, with no instance changed (``scripts/mask_layers.py``,
``make eco3-masks``):

====== ====== ========= ======== ====== ====== ========= ========
layer  number shapes    shapes   layer  number shapes    shapes
              removed   added                  removed   added
====== ====== ========= ======== ====== ====== ========= ========
M1     19/0   94        123      V1     21/0   94        123
M2     20/0   388       603      V2     25/0   120       233
M3     30/0   271       610      V3     35/0   34        143
M4     40/0   69        433      V4     45/0   10        135
M5     50/0   15        204
====== ====== ========= ======== ====== ====== ========= ========

M1 and V1 change with the vias into the spares' pins, so nine masks is the
least a change through M5 can take. The sign-off's ``frozen`` check with
``base_layers`` is what judges that every cell and fill stayed.

Paths before and after
----------------------

The script times every path through the new gates, the tapped nets and the
moved loads at SS and FF, before the change with run 65's parasitics and
after it on the ECO's own extraction. Worst figures in ps:

=========================================== ========== ========= ========= =========
paths                                       setup SS   setup FF  hold SS   hold FF
=========================================== ========== ========= ========= =========
tapped nets and moved loads, before         459.6      747.9     47.6      21.1
new gates, after (estimate of run 72)       501.2      766.7     72.7      33.0
                                            (490.2)    (759.7)   (75.7)    (34.0)
tapped nets and moved loads, after          435.3      737.0     51.3      21.1
(estimate of run 72)                        (432.1)    (735.4)   (54.6)    (22.5)
=========================================== ========== ========= ========= =========

The extracted figures lie within 11 ps of the estimate from global routes.
The read data paths of bits 8 to 11 lose 34 to 80 ps of setup at SS (bit
10 most, 675.8 to 596.2 ps) and the core's health loads up to 105 ps
(plane 3, 672.5 to 567.5 ps). The smallest hold slacks are still the scan
shifts out of ``parity_seen`` into the next chain flop, unchanged by the
ECO at FF.

Sign-off
--------

Run 73 gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt, faults and
record not applicable), the ``levels`` check reading the grade partition's
run 64. Lines from the run::

  PASS  frozen       6 of 6 items passed, 78 s
  PASS  rtl          6 of 6 items passed, 325 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  mutants      2 of 2 items passed
          note: survivor 105 (control): rtl/voqd/voqd_axi_slave.sv:75: u_axi_slave.write_taken stuck at 1
  PASS  drc          3 of 3 items passed, 492 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS voqd_900_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ================== ==================
figure                           run 65 (grade top) run 73 (ECO 3)
================================ ================== ==================
setup slack, SS                  +52.0 ps           +51.8 ps
hold slack, FF                   +16.1 ps           +16.1 ps
static IR drop, top              1.86%              1.86%
power at TT, workload            120.1 mW           120.1 mW
wire length                      78,024 um          78,799 um
coverage, lines and branches     98.6%, 99.1%       98.6%, 99.1%
mutants                          30 of 30, 19 of 20 30 of 30, 19 of 20
registers in the netlist         1,318              1,322
================================ ================== ==================

The ``rtl`` check proves the routed netlist against the patched RTL,
matching each spare flop to ``parity_ignore_n`` by behaviour, and
``equiv`` proves it against the patched RTL's own synthesis. The bench
runs its directed test ``parity_ignore`` within the ``parity_health`` run.
The mutant that survives is the AXI slave's, as in the grade and ECO 2: a
write address register that also loads at edges with no write is read only
while a write it took is executed.

Other checks of the ECO, all passing:

* ``make eco3-base`` on the rebuilt top, and its case with one filler moved
  by a site, which fails.
* ``make eco3-plan``: the rebuilt top gives the committed plan.
* ``make eco3-floorplan`` (30 passed, 34 spares used and 50 still tied), and
  ``make eco3-spare-cases`` (3 cases fail as they should).
* ``make equiv-eco3-held``: with the field held at 0 the patched RTL equals
  the grade's RTL, and the proof fails on a copy that also inverts the
  ``PARITY_ERROR`` read.
* ``make own-checks-eco3``: scan shift, four-state with the field register
  and the health mask watched, clock tree, flat timing and targets, 5
  passed; ``make eco3-four-state-case`` fails on a field register with no
  reset.

.. image:: voqd_900_eco3_spares.png
   :alt: The used spares (green), the spares left (yellow), the tie cells
         (cyan) and the ECO's new nets (magenta) in the south-west of the
         grade top

Not done: the ECO's timing was read at SS and FF only, as the sign-off
reads it, and release 1.3's scan test patterns must be made again, since
the four used spare flops now capture logic. No bench run drives an AXI
write into the assertion of ``axi_rst_n`` (finding V-1 in
``doc/design_review.rst``).

The ``axi_clk`` leaf and flat timing
------------------------------------

Of the two untouched nets that the router moved, one is a clock net:
``clknet_leaf_4__01519_``, the ``axi_clk`` leaf of 15 registers of
``u_axi_slave`` (``read_address`` bits 0, 1, 2, 4, 6 and 9,
``read_execute`` and ``axi_rdata`` bits 0 to 3, 5, 9, 11 and 12). A jog near
x = 21.1 um, y = 19.8 um was routed again with two more M2 to M3 vias, and
80 of the leaf's 88 wire pieces are as in run 65. ``make eco3-clock-leaf``
(``eco/eco3_record.mk``, ``scripts/clock_net_compare.py``) reads the leaf
from both DEFs and times both sign-off runs flat with the grade
partition's run 64, in the functional mode:

=========== ========= =========
leaf wire   run 65    run 73
=========== ========= =========
M2          10.773 um 10.899 um
M3          9.120 um  9.186 um
M4          5.040 um  4.896 um
total       24.933 um 24.981 um
vias        42        44
=========== ========= =========

Insertion and skew are read without derates, as the clock tree check reads
them, with late arrivals unless marked early. Figures in ps:

=================================== ============ ============ ============ ============
figure                              SS, run 65   SS, run 73   FF, run 65   FF, run 73
=================================== ============ ============ ============ ============
leaf buffer output                  214.19       214.38       125.65       125.73
insertion at the 15 sinks           214.5-215.5  214.7-215.8  126.0-127.1  126.1-127.3
insertion at the 15 sinks, early    201.3-202.1  201.5-202.5  120.1-121.0  120.2-121.2
skew among the 15 sinks             0.98         1.09         1.08         1.20
skew to the other 86 registers      5.87         6.12         3.46         3.63
``axi_clk`` skew, 101 registers     6.79         6.78         3.95         3.95
=================================== ============ ============ ============ ============

Each sink is clocked 0.20 to 0.36 ps later at SS and 0.08 to 0.25 ps later
at FF, ``axi_rdata`` bits 0 to 3 most. About 0.19 ps of it at SS is the leaf
buffer's, which drives the longer wire, and the rest lies in the wire. The
skew of ``axi_clk`` as a whole is unchanged, against its 88 ps limit, since
``scan_lockup_0_98`` and ``u_axi_slave.write_data[22]`` still set it.
Later metal-only changes hold clock nets out of their route
(``eco/README.rst``).

The project's flat check on run 73 (``make check-flat-timing
CHECK_GRADE=900 CHECK_SOURCE=build/signoff/voqd_900_eco3
CHECK_PARTITION_SOURCE=signoff CHECKS_BUILD=build/checks_eco3_record``, the
check as of commit ``9f3f007``) passed with these worst slacks:

========== ================================================== ======================================================
run        worst setup                                        worst hold
========== ================================================== ======================================================
func, SS   +19.1 ps, ``axi_phase``                            +43.6 ps, ``u_dispatch.u_request_stage.port_cells[2]``
func, FF   +93.7 ps, ``axi_phase``                            +16.8 ps, ``u_dispatch.cycle4_cells[2]``
shift, SS  +4845.4 ps, ``u_reach_table.axi_read_result[21]``  +38.9 ps, ``u_axi_slave.read_address[0]``
shift, FF  +4898.9 ps, ``u_reach_table.axi_read_result[21]``  +12.1 ps, ``u_axi_slave.write_data[9]``
========== ================================================== ======================================================

The worst setup slack is at the ``axi_phase`` output, +19.1 ps at SS, and
the worst hold slack +12.1 ps into ``u_axi_slave.write_data[9]`` in shift
at FF. ``make eco3-clock-leaf`` gives ``axi_phase`` before and after, in
ps:

=================== ========== ========== ========== ==========
``axi_phase``       SS, run 65 SS, run 73 FF, run 65 FF, run 73
=================== ========== ========== ========== ==========
setup, func         +19.3      +19.1      +93.8      +93.7
hold, func          +85.6      +85.8      +43.0      +43.1
setup, shift        +7297.6    +7297.5    +7371.9    +7371.8
hold, shift         +85.5      +85.7      +42.9      +43.0
=================== ========== ========== ========== ==========
