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
