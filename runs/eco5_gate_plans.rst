ECO 5 gate plans (runs 128 to 131)
==================================

The reach table's write port must take no write while ``axi_reset`` is
high. In release 1.6 the enable at the macro pin ``wen_in`` is
``sweep_active || axi_write_now``, and the sweep register holds
``sweep_active`` high through the whole AXI reset, so reach word 0 was
written with zeros at every ``clk`` edge from A5 to the release. The patched
RTL (``eco/reach_sweep_reset.patch``) gives the port
``(sweep_active || axi_write_now) && !axi_reset``. The address and data
multiplexer, the sweep's length and both readies are unchanged.

``eco/reach_sweep_reset_plan.py`` reads each grade's routed netlist and DEF
of release 1.6, finds the enable's gate behind its buffers, builds the
change on a copy of the netlist and proves, over every value of the
enable's eight register leaves, that the new enable equals the start's with
``!axi_reset``. ``make eco5-plan`` and ``make eco5-900-plan`` write the plan
again from the rebuilt start and stop if it differs from the committed one.
``make eco5-plan-case`` puts an OR2 in place of the AND2, and the proof
fails on it.

800 MHz (run 128)
-----------------

The enable is an AO21 (``_08068_``) and two buffers. The plan places one
AND2 on three fillers between the last buffer (``hold4607``) and the macro
pin, with ``!axi_reset`` from a buffer of the reset tree. Of the three nets
in the chain the gate goes on the one whose wire stays lowest, so that no
mask above M5 changes::

  top metal of each net of the chain in the start: net4533 M4, net1407 M5, _04266_ M6
  the gate goes on net4533, taking its loads u_reach_table.u_reach_memory.u_macro/wen_in
  gate eco5_reach_gate (AND2x2_ASAP7_75t_L) at (38.502, 22.140) on the fillers FILLER_78_697 FILLER_78_699 FILLER_78_701
  1 cell added on filler sites, 3 nets routed again: eco5_reach_enable net4010 net4533

A first plan put the gate behind the AO21 on ``_04266_``. Its route took
that net's M6 piece away and changed M5, V5 and M6 as well, so the plan
now picks the chain net by its top layer. The next route tapped ``net4006``
and ran a new M3 wire 0.018 um from the ``clk`` leaf ``clknet_5_4__f_clk``,
inside the clocks' non-default spacing of 0.036 um (``make eco5-spacing``
failed at that one place). The plan leaves that net out
(``ECO5_800_LEAVE_OUT`` in ``eco/eco5.mk``) and taps ``net4010``, and the
check then passed.

900 MHz (run 129)
-----------------

The enable is an OAI21 (``_06092_``) whose A1 and A2 both read the request's
OR5, and whose B reads ``!sweep_active``. In metal only, A2 moves to an
``axi_reset`` net and B to a spare OAI22 wired as NAND2 of ``sweep_active``
and ``!axi_reset``, so the gate gives ``(request && !axi_reset) ||
(sweep_active && !axi_reset)``::

  free spares that can build the NAND2, least wire first: spare_request_stage_0_5 (OAI22, 37.5),
    spare_dispatch_0_5 (OAI22, 42.4), spare_dispatch_2_1 (NAND2, 57.1), spare_dispatch_1_5 (OAI22, 64.4)
  0 cells added, 1 spare connected, 7 nets routed again: _02181_ eco5_sweep_held net1268 net1271
    net1434 net5963 spare_request_stage_0_low

The fallback is the next spare, in cluster ``dispatch_0``, which adds its
own tie net. 47 free spares remain after this one.

Timing on global routes
-----------------------

Each plan was timed from global routes in both modes (``make
eco5-estimate``, ``make eco5-900-estimate``). The 900 MHz plan and the
first 800 MHz plan were timed before any text changed. The committed 800
MHz plan, at the macro pin with ``net4010``, was timed only after its
route, and its row below is that later estimate. The paths through the
change keep hundreds of picoseconds of setup, since the reset and sweep
registers change rarely and the enable has most of a cycle:

========================== ======= ======== ======= ========
path (function mode)       SS max  SS min   FF max  FF min
========================== ======= ======== ======= ========
800 MHz, new AND2          +712.8  +195.1   +941.4  +59.6
800 MHz, ``axi_phase`` out +45.1   +97.7    +125.6  +46.0
900 MHz, spare NAND2       +464.6  +289.9   +729.4  +123.0
900 MHz, ``axi_phase`` out +35.3   +85.1    +103.2  +43.2
========================== ======= ======== ======= ========

The extracted figures after the route are within 6 ps of these
(``eco5_signoff.rst``). The ``axi_phase`` output is on neither plan.
