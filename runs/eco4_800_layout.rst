ECO 4 on the 800 MHz top: layout
================================

ECO 4's layout on the 800 MHz grade is ``eco/axi_reset_write.tcl`` on ECO
2's routed top (release 1.2), run by ``make eco4-voqd``. It writes
``build/voqd/eco4.odb``, ``.def``, ``.v`` and ``.spef`` beside the released
views, and ``make gds-eco4`` streams ``eco4.gds``. Before it runs, the
stage checks the start against the committed placement hash
(``eco4-base``) and writes the gate plan again from the start
(``eco4-plan``), so it stops on any other database. The plan is in
``runs/eco4_800_gate_plan.rst``.

What was built
--------------

The script checks that each moved pin sits on its planned net and that the
planned fillers cover exactly the new cell's sites. It then removes the
three fillers, places the AND2 on their sites, moves the three pins and
routes the six touched nets again, globally and then in detail, on M2 to
M5 with all 221 clock nets held by the router hook. Every start cell keeps
its master, place and orientation, which the script checks before the
route. The router left no violation.

=============================== ======================================= ===============================
item                            plan                                    built
=============================== ======================================= ===============================
new cell                        ``eco4_commit_gate`` AND2x2 (LVT) at    the same, orientation FS (row
                                (6.426, 19.170) um                      67), ``check_placement`` clean
fillers taken                   ``FILLER_67_103``, ``_105``, ``_107``   the same, nothing filled again
pins moved                      ``_05998_/A``, ``_05826_/E``,           the same
                                ``_08068_/A1``
nets routed again               6                                       6, no neighbour moved
wire                            15.6 um (star estimate)                 about 12 um more than the start
                                                                        on the six nets
=============================== ======================================= ===============================

.. image:: voqd_eco4_detail.png
   :width: 50%

The new gate (highlighted) sits beside the AND5 that gives the commit, in
the slave's corner of the south strip (``make images-eco4``).

Clock wires and spacing
-----------------------

``make eco4-clocks`` compares the start and the result with
``scripts/clock_net_compare.py --expect-clocks-held``: 6 nets have other
wiring or connections, none of them a clock net. ``make eco4-clocks-case``
shows the comparison failing on ECO 2's own route against ECO 1's, where
four registers joined a ``clk`` leaf.

``make eco4-spacing`` runs ``scripts/clock_spacing.py`` on the same pair.
The 53 new wire pieces of the six nets keep the non-default spacing of the
98 clock nets that carry one. The script's failing case is the 900 MHz
ECO's (``eco4-900-spacing-case``, on ECO 3's route). On this grade ECO 2's
route passes it as well, so there is no case of our own.

Mask layers
-----------

``make eco4-masks`` (``scripts/mask_layers.py`` against ``eco2.gds``) finds
M1 to M4 and V1 to V3 changed, and one cell added where three fillers were,
so the base layers change at that site. M5 to M7 and their vias are as in
release 1.2.

Paths before and after
----------------------

Worst slack in ps through each pin in functional mode, at release 1.2,
from the estimate on global routes and from the extracted route
(``make eco4-estimate``, ``make eco4-timing``). Shift-mode setup is above
9 ns everywhere, and shift-mode hold equals the functional figures.

====================== ====================== ======================== ===================== =====================
pin                    setup SS               setup FF                 hold SS               hold FF
                       start / est. / routed  start / est. / routed    start / est. / routed start / est. / routed
====================== ====================== ======================== ===================== =====================
``eco4_commit_gate/Y`` \- / 568.6 / 578.8     \- / 900.4 / 904.0       \- / 261.8 / 253.5    \- / 123.2 / 118.8
``_05998_/A``          614.7 / 568.6 / 578.8  922.2 / 900.4 / 904.0    231.0 / 261.8 / 253.5 107.0 / 123.2 / 118.8
``_05826_/E``          784.5 / 801.0 / 796.4  978.6 / 990.7 / 986.9    188.1 / 173.8 / 172.7 59.7 / 54.2 / 54.0
``_08068_/A1``         883.4 / 846.2 / 839.2  1030.6 / 1010.3 / 1005.8 122.9 / 165.6 / 165.8 26.8 / 43.7 / 44.4
``hold4536/Y``         1095.9 / 801.0 / 796.4 1150.4 / 990.7 / 986.9   59.6 / 67.0 / 63.7    23.8 / 27.6 / 25.8
axi_reset flop QN      488.2 / 498.7 / 498.1  837.7 / 843.3 / 842.4    62.9 / 56.1 / 56.3    21.9 / 18.9 / 18.7
port ``axi_phase``     47.2 / 45.1 / 47.1     127.2 / 125.6 / 127.1    88.2 / 97.7 / 88.3    39.4 / 46.0 / 39.4
====================== ====================== ======================== ===================== =====================

The routed figures are within 10 ps of the estimate. The new commit paths
start at the ``axi_run`` flop (setup) and at ``write_execute`` (hold), with
over 570 ps and 118 ps to spare. The ``axi_phase`` port's path was not
touched, and it moved by 0.1 ps with the re-extracted neighbours. No
timing fix was needed.

Sign-off
--------

``make eco4-partial`` ran ``signoff run signoff/voqd_eco4.toml --only
frozen,slack,electrical,routing`` (``build/signoff/voqd_eco4.partial``).
The layout stages make the partition's SS and FF views only, and the
typical view comes with ``make signoff``. Until it exists, the target
writes it from the partition's final database into
``build/eco4_layout/plane_slice``, beside links to the released views, and
points the run there with ``-D plane_slice_views``. All four groups
passed::

  PASS  frozen       6 of 6 items passed, 65 s
  PASS  routing      6 of 6 items passed, 100 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  electrical   13 of 13 items passed, 111 s
  PASS  slack        48 of 48 items passed, 111 s
  figures: wire_length_um=80698 period_ns=1.25 setup_slack_ns=0.062474 hold_slack_ns=0.013003
  SIGNOFF PARTIAL voqd_eco4 (not signed off): 4 passed

The routing check holds non-default nets to the LEF's spacing only, which
is why ``eco4-spacing`` runs beside it.

================= ====== ======= ==============================================
figure            goal   result  note
================= ====== ======= ==============================================
cells_added       1      1       ``eco4_commit_gate``
cells_removed     0      0       the three fillers are physical cells, which
                                 the figures leave out
cells_moved       0      0
cells_resized     0      0
nets_rerouted     12     6       the planned nets, no neighbour
================= ====== ======= ==============================================

Placement, ports, pin shapes, pin order, outline and clock tree are
unchanged. Worst slack by mode and corner, ns, against ECO 2's run 45:

====== ====== ============ ============
mode   corner setup        hold
====== ====== ============ ============
func   SS     0.0625       0.0446
func   TT     0.1083       0.0251
func   FF     0.1353       0.0130
shift  SS     4.8127       0.0420
shift  TT     4.8661       0.0233
shift  FF     4.8911       0.0137
====== ====== ============ ============

The worst setup is still the ``axi_phase`` output (62.474 ps, 62.486 in
run 45) and the worst hold the scan input into
``entry_dest[3][3]`` (13.003 ps, 12.999), neither of which the ECO
touches.

Not checked here
----------------

The partial run leaves out the design, bench, equivalence, RTL, DRC, LVS,
parasitics and goals checks, which come with the whole sign-off of ECO 4
against ``build/eco4/design.json`` and ``build/eco4/synth.v``. The routed
netlist was not proved against the patched RTL by the equivalence checker
here. The gate plan's proof covers the two changed functions over their
cones, on the start's netlist.
