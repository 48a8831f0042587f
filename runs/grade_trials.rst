Grade trials at 1.111 ns
========================

Before the grade's partition was hardened for the record, we ran its flow
four times in a scratch build folder to judge the settings. Each run used
the committed scripts of its time, and figures are the flow's own final
report at SS (setup) and FF (hold) unless stated.

==== ============ ============================================ ========= ======== =====================================
run  level        what changed                                 setup     hold     finding
==== ============ ============================================ ========= ======== =====================================
51   plane_slice  first hardening at 1.111 ns, frozen set      -18.8 ps  +15.8 ps internal paths met after synthesis
                  shortened by the period's cut, no spares                        at 1.111 ns; ``credit_out`` short
52   voqd         top on run 51's views, 800 MHz top settings  +33.9 ps  +16.2 ps flow's view met; instances within
                                                                                  2.4 ps of the top's mean arrival
53   plane_slice  grade set (``credit_out`` 890 ps) and spares -11.7 ps  +11.1 ps scan enable pins timed on ``clk``
54   plane_slice  setup margin 20 ps, scan enable untimed on   +19.9 ps  +0.6 ps  hold repair under the setup margin
                  ``clk``                                                         left 40 endpoints short of margin
==== ============ ============================================ ========= ======== =====================================

Run 51 answered the estimate's largest class. Run 50 had timed release
1.0's partition netlist at 1.111 ns and found 11 internal endpoints 61 ps
short, at the end of a ripple of 13 full adders into ``backlog_count``.
Synthesized and repaired at 1.111 ns, the same RTL met every internal path
(the worst internal endpoint +6.8 ps, a scan enable pin). What failed was
``credit_out`` against the shortened 950 ps maximum: the partition's side is
the register, an inverter and a ``BUFx6f`` output buffer, 119 ps after the
register's clock, and that clock came 26 ps after the mean.

::

   credit_out[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   67.0  194.1
   _4162_/Y (INVx3_ASAP7_75t_L)                     13.9  208.0
   output654/Y (BUFx6f_ASAP7_75t_L)                 36.0  244.0
   output external delay                          -950.0  227.3
   slack (VIOLATED)                                        -18.8

Run 52 assembled a top at 1.111 ns on run 51's views with the 800 MHz top
settings and real partition views. The flow's own view met setup by 33.9 ps
and hold by 16.2 ps, and placed each instance's mean register arrival within
2.4 ps of the top's own (-1.6 to +0.3 ps at SS, -2.4 to -0.6 ps at FF). It
did not time the top against the partition's budgets, which is the point of
the budget models.

Run 53 hardened the partition with the grade's first set and its spare
cells. Its 11 failing endpoints were all scan enable pins: the layout times
both modes together and left ``scan_en`` free with the test inputs'
functional maximum of 870 ps, so the repair had to reach 1,391 scan enable
pins within 201 ps. Sign-off holds ``scan_en`` constant in the functional
mode and never times these paths. Timed as sign-off times it, the functional
mode was 3 ps short on one scan input pin (``u_lookup.merge_valid``), with
``credit_out`` at +12.3 ps and ``scan_out`` at +17.1 ps.

Run 54 set ``static_test_clocks`` (no setup check from ``scan_en`` and
``test_mode`` to the functional clocks in the layout) and a setup margin of
20 ps. Setup came out at +19.9 ps. Hold fell to +0.6 ps, because the one
repair call that closed setup and hold under the setup margin left 40
endpoints short of the hold margin (RSZ-0064). The flow now repairs setup
with the margin first and hold after it, in a call of its own.

The trials were not signed off, and their databases were not kept.
