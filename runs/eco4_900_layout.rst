ECO 4 layout on the 900 MHz top
===============================

ECO 4 was built on release 1.5's routed top (ECO 3's database), in metal
only, exactly as ``runs/eco4_900_gate_plan.rst`` planned it. ``make
eco4-900-voqd`` runs ``eco/axi_reset_write_900.tcl`` on
``build/voqd_900/eco3.odb`` and writes ``build/voqd_900/eco4.{odb,def,v,spef}``
beside the released views. ``make gds-eco4-900`` streams ``eco4.gds`` with
the low-power partition's GDS, as release 1.5's top GDS was streamed. ``make
eco4-900`` runs the base check, the layout and every check below, and
``make signoff-eco4-900-partial`` runs the sign-off's layout checks.

Before the script runs, the stage checks two things. The start's placed
components must hash to ``eco/axi_reset_write_900_base.txt`` (278,073
components). That hash is the same one that ``eco/parity_ignore_base.txt``
records for release 1.3, because ECO 3 moved no cell. The plan written from
the start must also equal the committed one. ``make eco4-900-base-case``
turns one used spare (``spare_dispatch_1_3``, FS to FN) in a copy, and the
base check fails on it.

Plan and result
---------------

=========================== ============================== ==============================
item                        plan                           built
=========================== ============================== ==============================
``commit_run`` (NOR2)       OAI22 ``spare_dispatch_2_5``   as planned, takes ``_05914_/A``
``reach_run_n`` (INV)       INV ``spare_dispatch_2_3``     as planned, takes ``_06090_/B``
``_06090_/E``               to ``net6256``                 as planned
``_06092_/A2``              to ``_02181_``                 as planned
nets routed again           10                             12 (``net1499`` and ``net1632``
                                                           moved by the router)
spares used                 2 (36 with ECO 3's)            2 (36)
=========================== ============================== ==============================

The router's log::

  Routing 10 touched nets again, 2 of them new: _00864_ _00887_ _02002_ _02181_ eco4_commit_run
  eco4_reach_run_n net1268 net4518 net6256 spare_dispatch_2_low
  route_layers: 246 clock nets held
  Global routes of the touched nets, guides by layer: M1 38 M2 53 M3 78 M4 42 M5 14
  Routing: 0 violations left by the router

``make eco4-900-result`` reads the routed netlist ``eco4.v`` and checks it
against the patched RTL's two functions with the gate plan's cone check,
and it passes. The SRAM's write enable is
``sweep_active || (write_execute && reach && axi_phase && axi_run)`` over
all 256 values of its leaves. The 88 register inputs behind the commit take
``write_execute && axi_run`` where they took ``write_execute``.
``eco4-900-result-case`` gives the check the start's netlist, which fails on
the released reach enable. This is a check of the two cones only. The
sign-off's ``equiv`` and ``rtl`` checks against ``build/eco4_900/synth.v``
were not run (see below).

Clock wires and spacing
-----------------------

The route held every clock net's wires (``::route_hold_clocks``).
``make eco4-900-clocks`` (``scripts/clock_net_compare.py
--expect-clocks-held``) finds 12 nets with other wiring, none of them a clock.

Review item A-5 asked for a check of new wires beside held clock wires.
``scripts/clock_spacing.py`` takes every wire piece and via that a non-clock
net has in the result but not in the start. It measures each against the
wires and vias of the clock nets that carry a non-default rule (97 nets,
``CTS_NDR_0``: 36 nm on M2 and M3, 48 nm on M4 and M5). A piece nearer than
the rule fails::

  12 nets with new wire pieces (221 pieces) against 97 clock nets with a non-default rule
  PASS clock_spacing: every new wire piece keeps the clock nets' non-default spacing

``make eco4-900-spacing-case`` runs it on ECO 3's own route (release 1.3 to
1.4), which it fails::

  M2 _02578_ beside clknet_leaf_12_clk: 0.018 um, rule 0.036 um, at (33.372, 10.674)
  M2 eco3_mask0 beside clknet_leaf_9_clk: 0.018 um, rule 0.036 um, at (35.280, 21.744)
  FAIL clock_spacing: 2 places where a new wire is nearer a clock wire than its rule

The seven places in ECO 3's notes came from another route, the trial with
the clock wires held (``make eco3-hold-clocks``), whose DEF was not kept.
They were not recounted here. The sign-off's routing check adds a note that
nets with a non-default rule are held only to the LEF's spacing, so this
check is the only one that measures the rule.

New paths
---------

Worst slacks in ps of the paths through the new gates, the tapped nets'
drivers and the moved pins. The estimate is from global routes. Routed is
after extraction of ``eco4.spef``. Both use the functional SDC and the
low-power partition's views.

=========================================== ========= ========= ========= =========
paths                                       setup SS  setup FF  hold SS   hold FF
=========================================== ========= ========= ========= =========
tapped nets and moved pins, start           509.8     771.9     50.8      21.4
new gates, estimate                         428.6     729.5     216.2     83.8
new gates, routed                           441.8     734.8     202.5     76.0
tapped nets and moved pins, estimate        428.6     729.5     60.7      28.1
tapped nets and moved pins, routed          441.8     734.8     60.4      26.6
``axi_phase`` port, start                   26.9      98.1      87.3      44.2
``axi_phase`` port, routed                  27.6      98.3      87.0      44.0
=========================================== ========= ========= ========= =========

The routed figures come within 14 ps of the estimate. ``net4518`` is on the
``axi_phase`` output path, lost the OR5's pin and was routed again. Its port
figures moved by less than 1 ps. The flat check of that port across the
partitions was not run again.

Sign-off
--------

``signoff run signoff/voqd_900_eco4.toml -j 4 --only frozen,slack,electrical,routing``
(``build/signoff/voqd_900_eco4.partial``) passed all four checks: frozen 6 of
6, routing 6 of 6, electrical 13 of 13, slack 48 of 48. The frozen figures
against the goals committed before the run:

================== ====== ======
figure             goal   ECO 4
================== ====== ======
cells_added        0      0
cells_removed      0      0
cells_moved        0      0
cells_resized      0      0
nets_rerouted      16     12
================== ====== ======

Base layers, ports, pins, pin order, outline and clock tree show 0 changes.
Worst slack in ps, against release 1.5's run of the same top
(``build/signoff/voqd_900_lp``):

====== ====== =============== ============= =============== =============
mode   corner setup, 1.5      setup, ECO 4  hold, 1.5       hold, ECO 4
====== ====== =============== ============= =============== =============
func   SS     51.8            52.7          45.3            45.3
func   TT     90.4            90.9          27.6            27.6
func   FF     110.5           110.9         16.8            16.8
shift  SS     4849.5          4849.5        45.3            45.3
shift  TT     4882.0          4882.0        26.4            26.3
shift  FF     4900.8          4900.8        16.1            16.0
====== ====== =============== ============= =============== =============

No worst path is one of the ECO's. The shift-mode hold at FF ends at a
dispatch register (``cycle6_dest[5]``), and it moved by 0.06 ps. No timing
step of the ECO was needed.

Masks and spares
----------------

``make eco4-900-masks`` compares ``eco4.gds`` with release 1.5's
``build/voqd_900_lp/final.gds``::

  # layer  number   only_base  only_eco  cells
  M1       19/0            19        21  voqd
  M2       20/0            81       100  voqd
  V1       21/0            19        21  voqd
  V2       25/0            26        39  voqd
  M3       30/0            67       101  voqd
  V3       35/0            12        22  voqd
  M4       40/0            20        67  voqd
  V4       45/0             0        20  voqd
  M5       50/0             0        30  voqd
  changed layers: 9, instances changed: 0

Nine masks change, M1 to M5 and V1 to V4. No base layer and no layer above
M5 changes. ``make eco4-900-floorplan`` passes the grade's floorplan check in
routed mode, with ECO 3's and ECO 4's used spares listed together
(``build/voqd_900/eco4_spares.txt``). The spare count line reads 84 spares
of 84 planned, 36 used and 48 still tied. 30 checks passed.

.. image:: voqd_900_eco4_spares.png

``runs/voqd_900_eco4_spares.png`` shows the two spares (green), the cells
whose pins moved (yellow), the new nets (cyan) and the nets that take a
moved pin (magenta).

Open
----

* ``equiv`` and ``rtl`` against the patched RTL's netlist, and the rest of
  a whole sign-off, were not run. ``build/eco4_900/synth.v`` was not built
  by the time of this run.
* The flat timing of the ``axi_phase`` port with the partitions, the
  gate-level simulation and the bench's directed cases were not run on this
  layout.
* ``net1268`` (``axi_reset``, from ``rebuffer1268``) lost the OAI21's pin and
  keeps its four other loads (``_06086_``, ``_07411_``, ``_07423_``,
  ``_07625_``). An earlier version of the plan record said the buffer was
  left with no load (review finding E-7).
* No spare flop is used, so the scan chains stay the same. The logic that
  the chains test did change, though, so release 1.5's test patterns must
  be generated again.
