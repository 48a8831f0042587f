Grade assembly at 1.111 ns
==========================

The grade's partition was hardened on the set that its review left
(``credit_out`` at 905 ps), the top assembled on its views against the
budget models, and both levels timed flat. The set was then revised once
from that flat timing, the partition hardened again, the top assembled
again and both levels signed off. Runs 55 to 58 are the first assembly,
runs 59 to 61 the revision's first try, and runs 62 to 65 the result.

First assembly
--------------

==== ============ ============================================= ======== ======== ===============================
run  level        what                                          setup    hold     note
==== ============ ============================================= ======== ======== ===============================
55   plane_slice  hardening with spares, set of the review      +3.1 ps  +12.0 ps flow's final report
56   plane_slice  whole sign-off of run 55                      +1.7 ps  +12.8 ps every check passed but record,
                                                                                  which had no row yet
57   voqd         top on run 55's views and budget models       +55.5 ps +11.5 ps flow's view, against the models
58   voqd         timing sign-off of run 57 (``--only timing``) +78.7 ps +15.6 ps real partition views
==== ============ ============================================= ======== ======== ===============================

The partition's worst path in run 56 was ``scan_in[0]`` to the scan input
of the ``credit_out[0]`` register, the first flop of chain 0, against the
test inputs' 870 ps maximum. Run 57's top used the budget models and the
grade's repair policy (no RVT, SLVT logic where LVT does not close) and met
every model with its margins. Its repair left 29 SLVT cells of 9,954, and
each instance's mean register arrival within 5.3 ps of the top's.

Flat timing of runs 56 and 58 in all four placed contexts, at SS and FF in
both modes, met setup by 53 ps (``axi_phase``) and hold by 16 ps
(``u_dispatch.u_request_stage.port_valid``), and every port of every
instance kept the margins of 50 ps under its maximum and 30 ps over its
minimum. The top's use at the worst instance, against the budget:

================== ============ ========= ==============
ports              budget (ps)  top uses  partition side
================== ============ ========= ==============
``lookup_*``       30 / 600     79 / 376  471
``assign_*``       5 / 550      47 / 341  521
``backlog_*``      -70 / 550    0 / 284   521
``credit_out``     20 / 905     85 / 772  166
``desc_*``         -15 / 880    42 / 730  191
``dep_*``          -30 / 820    31 / 688  251
``credit_in``      -25 / 800    22 / 694  271
``rst_n``          5 / 300      55 / 169  771
``scan_*``         -20 / 870    31 / 704  201
================== ============ ========= ==============

The budget models did what run 50 asked of them. The top used 772 ps of
``credit_out`` where release 1.0's flow used 947 ps and ECO 1 reached
838 ps, 730 ps of the descriptor outputs (878 ps and 810 ps) and 704 ps of
``scan_out`` (844 ps and 806 ps). The per-port figures are in
``doc/budget_table_900_first_assembly.csv``.

Revision
--------

Each maximum that left the partition under 300 ps moved to the top's use
plus at least 50 ps: ``credit_out`` 825 ps, ``desc_*`` 780 ps, ``dep_*``
740 ps, ``credit_in`` 745 ps, ``scan_*`` and ``test_mode`` 755 ps. The
partition's side of these paths grew by 75 to 115 ps. The spine maxima
leave the partition over 470 ps and stayed. We also raised each minimum to
the top's earliest use less 30 ps.

==== ============ ============================================= ======== ======== ===============================
run  level        what                                          setup    hold     note
==== ============ ============================================= ======== ======== ===============================
59   plane_slice  hardening on the revised set                  +64.9 ps +17.8 ps flow's final report
60   plane_slice  whole sign-off of run 59                      --       --       stopped after run 61
61   voqd         top on run 59's views and budget models       -27.1 ps -5.4 ps  flow's view, against the models
==== ============ ============================================= ======== ======== ===============================

Run 61 showed that the raised minimums do not fit the top. The east
instances' departure inputs come 7 um from their ports, whose external
minimum is 0 ps, so the top must delay them to reach the model's hold
arc. The top's flow adds its own 20 ps hold margin on top of the model's
30 ps, and it put six hold buffers on ``p3_dep_dest[2]``, 142 ps at SS,
which then missed the 740 ps maximum by 27 ps:

::

   p3_dep_dest[2] (in)                       1.2  767.8
   hold5839/Y (BUFx2_ASAP7_75t_L)           22.7  790.5
   hold5840/Y (BUFx2_ASAP7_75t_L)           21.4  811.9
   hold5841/Y (BUFx4_ASAP7_75t_L)           31.1  843.1
   hold9464/Y (BUFx2_ASAP7_75t_L)           23.2  866.2
   hold9465/Y (BUFx2_ASAP7_75t_L)           20.9  887.2
   hold9466/Y (BUFx2_ASAP7_75t_L)           21.9  909.0
   library setup time                     -268.4  882.0
   slack (VIOLATED)                                -27.1

The partition can take that hold padding inside, behind its input
register, where it costs no top path. So the minimums went back to their
values before the revision, and the revised maxima stayed. That is the
grade's set, frozen at the figures of the commit that runs 62 to 65 built.

Result
------

==== ============ ============================================= ======== ======== ===============================
run  level        what                                          setup    hold     note
==== ============ ============================================= ======== ======== ===============================
62   plane_slice  hardening on the grade's set                  +75.6 ps +14.7 ps flow's final report
63   voqd         top on run 62's views and budget models       +6.8 ps  +11.3 ps flow's view, against the models
64   plane_slice  whole sign-off of run 62, recorded            +81.7 ps +14.0 ps SIGNOFF PASS
65   voqd         whole sign-off of run 63, recorded            +52.0 ps +16.1 ps SIGNOFF PASS
==== ============ ============================================= ======== ======== ===============================

Run 63's closest path against the models is ``scan_out[10]``, a partition's
chain output routed to the west edge, 6.8 ps beyond its 50 ps margin. Its
repair left 205 SLVT cells of 9,955 (2.1%), and the instances' mean
register arrivals 1.8 to 5.7 ps before the top's mean. The partition's
cells take 58.4% of its core after routing against the ceiling of 62%, and
the top's 56.3% against 60%.

Sign-off and the project's own checks
-------------------------------------

Both grade levels gave SIGNOFF PASS with their own configurations, the
partition first (run 64) and the top on the partition's grade views with
``levels`` reading run 64's report (run 65). Each run's figures are in
``runs/signoff.csv``.

::

   plane_slice_900  setup/func/SS   +81.7 ps  dep_dest[5] to dep_dest_q[5]$_DFF_P_/D
   plane_slice_900  hold/func/FF    +14.0 ps  credit_in[0] to credit_out[0]$_DFF_P_/D
   plane_slice_900  ir              1.03% (share 1.07%)
   voqd_900  output_setup/func/SS   +52.0 ps  u_clock_reset.divider_enable$_DFF_P_/QN to axi_phase
   voqd_900  setup/func/SS          +64.8 ps  ...assign_count[6] to ...credit_count[24]
   voqd_900  hold/shift/FF          +16.1 ps  axi_wdata[9] to u_axi_slave.write_data[9]
   voqd_900  ir                     1.86% (share 1.93%)
   SIGNOFF PASS voqd_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks-900`` then passed its five checks on runs 64 and 65: the
shift simulation through all 20 chains with the spare flops, the four-state
reset, the clock tree (``clk`` insertion 190.3 to 218.3 ps at SS against
528 ps, skew 28.0 ps against 88 ps; ``axi_clk`` 216.4 ps against 634 ps),
flat timing in all four placed contexts at SS and FF in both modes, and the
targets (SLVT 0 of 5,229 partition cells and 205 of 9,955 top cells, IR
1.03% + 1.86% = 2.89%, both floorplans with their spares). Flat timing met
setup by 19 ps (``axi_phase`` at SS) and hold by 12 ps (``axi_wdata[9]`` in
shift at FF), and no port of any instance came within the margins of its
budget. The top's use at the worst instance:

================== ============ ==========
ports              budget (ps)  top uses
================== ============ ==========
``lookup_*``       30 / 600     82 / 376
``assign_*``       5 / 550      46 / 348
``backlog_*``      -70 / 550    -5 / 248
``credit_out``     20 / 825     86 / 736
``desc_*``         -15 / 780    43 / 712
``dep_*``          -30 / 740    23 / 663
``credit_in``      -25 / 745    24 / 672
``rst_n``          5 / 300      55 / 171
``scan_*``         -20 / 755    28 / 680
================== ============ ==========

``axi_phase`` keeps 19 ps of flat slack, against 53 ps in the first
assembly, and 52 ps in run 65's own timing against 79 ps in run 58. The
path is the divider's enable register, an inverter and the output buffer.
In run 63 the repair shared the inverter's output with five other loads
through a ``BUFx3`` and put a ``BUFx3`` at the port where run 57 had a
``BUFx6f``, because the path then met its margin, and that cost 30 ps at
SS (arrival 348.3 ps against 318.2 ps in the sign-off reports):

::

   run 58  _05583_/Y (INVx3_ASAP7_75t_L)        13.3  289.4
           output4339/Y (BUFx6f_ASAP7_75t_L)    27.7  317.0
   run 65  _05515_/Y (INVx1_ASAP7_75t_SL)       11.3  277.9
           rebuffer1369/Y (BUFx3_ASAP7_75t_L)   28.7  306.6
           output4518/Y (BUFx3_ASAP7_75t_L)     40.8  347.4

``doc/budget_table_900.rst`` gives every port in every instance before and
after the revision.

Not run here: the hand-off on these layouts is recorded in
``doc/handoff.rst``, and the rebuild from a clean clone in ``release.rst``.
