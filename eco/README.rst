ECOs on the routed top
======================

A released top is changed after sign-off by an ECO script in this folder,
run by the layout tool on the released database. ECO 3 (``eco3.mk``,
script ``parity_ignore.tcl``) connects spare cells in metal only: it
destroys the wires of the nets it touches and routes those nets again with
an incremental route. Every other wire should come out as it went in, and
the sign-off's ``frozen`` check counts the nets whose wiring changed.

ECO 4 (release 1.6) made the same fix on both grades' current tops:
``axi_reset_write.tcl`` (``eco4.mk``) puts new gates on filler sites of
release 1.2's top, and ``axi_reset_write_900.tcl`` (``eco4_900.mk``)
connects spares of release 1.5's top in metal only. The RTL and bench
patches and the cases are in ``eco4_design.mk``, the edge table in
``eco4_edges.mk``, and the sign-off runs and own checks of both tops in
``eco4_signoff.mk``. Both scripts hold the clock wires as described below,
and ``scripts/clock_spacing.py`` then checks every new wire piece against
the clock nets' non-default spacing.

Both scripts do only what their gate plan's table says, so the latest, ECO
5 (release 1.7), runs them again on ECO 4's databases with plans of its
own, written by ``reach_sweep_reset_plan.py`` (``eco5.mk``). Its patches
and depth-6 bench runs are in ``eco5_design.mk`` and its sign-off runs in
``eco5_signoff.mk``.

Clock nets
----------

A metal-only change must leave clock nets alone. Their wires set the tree's
insertion and skew, which the ECO's path reports do not show, and the
``frozen`` check's ``clock_tree`` key passed ECO 3 with a leaf's wires
moved. Two things are needed:

* The script's list of nets to destroy and route again holds no net whose
  use is ``CLOCK``.
* The router is kept from moving clock wires to make way for the new
  routes. ECO 3 did not do this, and the router moved the wires of the
  ``axi_clk`` leaf ``clknet_leaf_4__01519_``, so that its 15 registers are
  clocked 0.2 to 0.4 ps later (``runs/eco3_signoff.rst``, "The axi_clk
  leaf and flat timing").

The router hook (``ROUTE_LAYERS_HOOK``, ``tools/route_layers.tcl``) does both
when the script sets ``::route_hold_clocks`` to 1 before it sources the
hook:

.. code-block:: tcl

   set ::route_nets $touched
   set ::route_layers $min_routing_layer-$eco_top_routing_layer
   set ::route_hold_clocks 1
   source $::env(ROUTE_LAYERS_HOOK)

The hook then stops with an error if ``::route_nets`` holds a clock net,
and marks every clock net special for the detailed route, which leaves
special nets where they lie. The mark is cleared when the route returns, so
the database is saved as it would be without it. ``dont_touch`` on the
clock nets did not hold them (the leaf still moved), and FIXED wires are
known to stall the router, so they were not tried.

``make eco3-hold-clocks`` (``eco3_record.mk``, hook of commit ``2365be7``)
runs ECO 3's script on two copies of run 65's database. Without the
variable the result is release 1.4's database, DEF, netlist and parasitics
bit for bit. With it, 66 nets are routed again instead of 67 (the 65
touched nets and the neighbour ``_01307_``), no clock net's wiring changes,
the leaf keeps all 88 of its wire pieces, and the route ends with no
violation. The router's log (``build/eco3_hold_on/eco3.log``) does report
7 places where a new wire runs beside a held clock wire at the layer's
spacing rather than the wider spacing of the clocks' non-default rule.
Those places were not examined further.

After the route, ``scripts/clock_net_compare.py --expect-clocks-held`` on
the start and result DEFs fails if the wiring of any clock net differs.
``make eco3-hold-clocks-case`` shows it failing on ECO 3's result.

The hook file is an input of ECO 3's stage hash, so the first build of
``eco3-voqd`` after commit ``2365be7`` runs ECO 3 again. It gives the same
files, as ``make eco3-hold-clocks`` checks.
