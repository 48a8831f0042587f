Partition port figures after ECO 4
==================================

ECO 4 changed 12 nets of release 1.5's routed 900 MHz top in metal only and
held every clock wire, yet the flat check moved the figures of the output
ports of ``u_plane1`` and ``u_plane2`` by up to 13.6 ps. No wire or cell on
any path through a partition port changed. The top's port budgets count
from a reference register that the constraints pick anew in each session,
the register whose clock arrival lies nearest the mean, and the coupling of
the ECO's new wires moved the clock arrivals by about 2 fs, which made
another register the nearest in every mode and corner. A path to or from a
top port then counts from another clock pin and gets another common-path
credit (CRPR) against its launch clock.

We compared the flat check (``make check-flat-timing CHECK_GRADE=900
CHECK_PARTITION_SOURCE=signoff CHECK_PARTITION_FOLDER=plane_slice_900_lp``)
on release 1.5's sign-off run (``build/signoff/voqd_900_lp``) and on ECO 4's
(``build/signoff/voqd_900_eco4``), both with the low-power partition's
sign-off run.

What moved
----------

Change of the worst flat slack through each port, ECO 4 minus release 1.5
in ps, over both corners and both modes, and of the top's use of the shift
budget (maximum):

=================================================== ============= ============= ============== =============
ports                                               ``u_plane0``  ``u_plane1``  ``u_plane2``   ``u_plane3``
=================================================== ============= ============= ============== =============
``desc_*``, setup / hold                            +0.35 / +0.01 -4.26 / -2.29 -8.37 / +2.32  +0.35 / +0.01
``scan_out``, setup / hold                          +0.35 / +0.01 -4.26 / -2.29 -13.59 / +2.32 +0.35 / +0.01
``desc_*``, shift use                               +4.78         +0.62         +0.62          +9.29
``scan_out``, shift use                             +4.78         +0.62         +0.62          +11.60
``dep_*``, ``credit_in``, ``scan_in``, setup / hold +0.35 / +0.03 +0.35 / +0.03 +0.35 / +0.03  +0.35 / +0.03
every other port                                    0.17 at most  0.17 at most  0.17 at most   0.17 at most
=================================================== ============= ============= ============== =============

Both runs keep every use within the budget margins (``0 port bounds of the
instances and modes within the margins of 50 / 30 ps, 0 over budget``).

The paths
---------

We rebuilt the flat check's session for both runs as ``checks/flat_timing.py``
builds it: both levels' final netlists, the top's SS parasitics and the
partition's read once for each instance with ``-path``, and
``constraints/voqd_900.func.sdc`` with propagated clocks. The router's timer
(``PNR_RUN``, 4 threads) reported the worst setup path through each port with
the clock paths expanded (``build/eco4_ports/trace``). In the table below,
the launch clock latency is that of the partition register's clock pin, and
the step from register to partition pin is the clock-to-output delay with
the partition's own cells and nets. The worst path through
``u_plane2/scan_out`` ends at the top port ``scan_out[14]``, and that through
``u_plane1/desc_active`` at ``p1_desc_active``:

=========================================== ============ ============ ============ ============
term (func, SS, ps)                         ``u_plane2/scan_out``     ``u_plane1/desc_active``
------------------------------------------- ------------------------- -------------------------
\                                           release 1.5  ECO 4        release 1.5  ECO 4
=========================================== ============ ============ ============ ============
launch clock latency                        228.899      228.899      233.309      233.309
register to partition pin                   170.328      170.328      166.247      166.247
top cells and nets to the port              114.095      114.095      113.648      113.648
data arrival                                513.322      513.322      513.204      513.204
capture edge                                1111.000     1111.000     1111.000     1111.000
reference clock arrival, early              189.829      190.184      189.829      190.184
clock uncertainty                           -40.000      -40.000      -40.000      -40.000
CRPR                                        21.518       7.577        12.191       7.577
output budget                               -556.000     -556.000     -556.000     -556.000
required time                               726.348      712.761      717.020      712.761
slack                                       213.026      199.439      203.817      199.557
=========================================== ============ ============ ============ ============

Every line of the data path, down to each net and cell delay, is the same in
both reports. Only the capture side differs:

.. code-block:: text

   release 1.5
     26.518    0.209 1300.829 ^ u_plane2/u_enqueue.slot_word[90]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              -40.000 1260.829   clock uncertainty
               21.518 1282.348   clock reconvergence pessimism
             -556.000  726.348   output external delay
   ECO 4
     10.425    0.298 1301.184 ^ u_dispatch.u_continuation_queue.entry_seq[5][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
              -40.000 1261.184   clock uncertainty
                7.577 1268.761   clock reconvergence pessimism
             -556.000  712.761   output external delay

In release 1.5 the reference register sat in ``u_plane2``, behind
``u_plane2/clkbuf_2_0__f_clk``, so a path launched in ``u_plane2`` shared the
clock path down to that buffer and got 21.5 ps of credit (16.3 ps for
``desc_*``, launched from another branch of the partition's tree). A path
from ``u_plane1`` shared it down to the top's ``clkbuf_leaf_0_clk``, which
feeds both partitions, and got 12.2 ps. ECO 4's reference register is in
``u_dispatch``, and every partition shares its clock path only down to
``clkbuf_1_0__f_clk`` (7.6 ps). The credit of ``u_plane0`` and ``u_plane3``
was 7.6 ps before as well, so they gain only the reference's 0.35 ps later
early arrival. A path from a top input into a partition (``p0_dep_valid``
into ``u_plane0``) starts from the reference's late arrival, which is 0.35 ps
earlier, and has no common clock path, so it gains 0.35 ps.

The reference register
----------------------

The top's constraints set each budget of ``clk``, ``axi_clk`` and
``scan_clk`` with ``at_mean_arrival``, which names as reference pin the
register whose clock arrival (the mean of early and late) lies nearest the
mean arrival of the clock's registers. The choice rests on femtoseconds. In
func at SS, over the 7004 registers on ``clk``, in ps:

=================================================== ========= ========= ========= =========
register (clock pin)                                arrival,  from the  arrival,  from the
                                                    1.5       mean      ECO 4     mean
=================================================== ========= ========= ========= =========
``u_plane2/u_enqueue.slot_word[90]``                209.0956  0.0015    209.0956  0.0034
``u_dispatch.u_continuation_queue.entry_seq[5][2]`` 209.0953  0.0018    209.0976  0.0014
mean of all registers                               209.0972            209.0990
=================================================== ========= ========= ========= =========

The SS parasitics of the two runs differ on 440 nets, 338 of them by
0.001 fF or more. Outside the rerouted nets a net can change only through
its neighbours, and 27 of these nets are clock nets, whose own wires the ECO
held. The largest is
``clknet_leaf_17_clk`` (+0.19 fF), and ``clknet_2_0__f_clk`` (+0.002 fF) lies
on the clock path of ``entry_seq[5][2]``, whose arrival moved 2.3 fs later.
Nothing changed on the clock path of ``slot_word[90]``. The mean moved 1.8 fs
later, and the two registers, 0.3 fs apart in release 1.5, swapped places.

The reference register of ``clk`` or ``scan_clk`` changed in every session
of the check, and so did that of ``axi_clk`` at SS:

=================== =================================================== ===================================================
session             reference register, release 1.5                     reference register, ECO 4
=================== =================================================== ===================================================
func, SS, clk       ``u_plane2/u_enqueue.slot_word[90]``                ``u_dispatch.u_continuation_queue.entry_seq[5][2]``
func, FF, clk       ``u_plane1/u_enqueue.u_window.slot_word[245]``      ``u_plane2/u_enqueue.slot_word[274]``
shift, SS           ``u_plane3/spare_enqueue_3_7``                      ``u_dispatch.u_continuation_queue.entry_tag[4][5]``
shift, FF           ``u_plane1/u_enqueue.slot_word[140]``               ``u_plane2/u_enqueue.u_window.slot_word[117]``
func, SS, axi_clk   ``u_axi_slave.write_response_valid``                ``u_axi_slave.axi_bresp[0]``
=================== =================================================== ===================================================

This explains the other columns. At FF the reference moved from ``u_plane1``
to ``u_plane2``, so the hold paths of ``u_plane1`` lost credit (-2.29 ps) and
those of ``u_plane2`` gained it (+2.32 ps). In shift at SS the reference left
a spare flop of ``u_plane3``, whose tree ``u_plane0`` shares in part, so the
shift use of ``u_plane3`` grew by 9.3 to 11.6 ps and that of ``u_plane0`` by
4.8 ps.

The other ports move by 0.17 ps at most, through coupling onto their own
nets. For example the hold slack of ``lookup_dest`` in ``u_plane0`` and
``u_plane3`` grew by 0.15 ps, because the net ``_00916_`` from
``u_dispatch.u_request_stage.port_dest[8]`` gained 0.036 fF.

Touched ports
-------------

ECO 4 touches the figures of the eight partition ports whose paths end or
start at a top port with a budget on ``clk`` or ``scan_clk``: the outputs
``desc_active``, ``desc_data``, ``desc_valid`` and ``scan_out``, and the
inputs ``dep_valid``, ``dep_dest``, ``credit_in`` and ``scan_in``. It touches
none of their wires or cells. Each of them moves by 0.35 ps or more in some
instance, and every other port by 0.17 ps at most, so a threshold of 0.3 ps
selects exactly these eight.

The 800 MHz top
---------------

ECO 4 on the 800 MHz top rerouted 6 nets of release 1.2's top. Neither
release 1.2's sign-off run nor the 800 MHz partition's own run was on the
machine when we started, so we first ran the flat check with explicit views
(``--top-netlist``, ``--top-spef`` and the partition's) on ECO 2's and ECO 4's
tops as the ECO scripts extracted them (``build/voqd/eco2.{v,spef}`` and
``build/voqd/eco4.{v,spef}``), both with the partition's final layout views.
The two extractions differ on 69 nets, four of them clock nets by 0.008 fF
at most. The reference registers stayed the same in all four sessions, and
no port figure moved by more than 0.009 ps (``backlog_parity`` setup in
``u_plane1``).

ECO 4's sign-off run (``build/signoff/voqd_eco4``) then finished, and a new
run of the partition wrote its views to ``build/signoff/plane_slice``. The
flat check on the sign-off views of both levels, as ``make own-checks-eco4``
reads them, gives ``backlog_parity`` the figures of ECO 2's table in
``doc/budget_table.rst`` in every instance:

============ ================ ================ ================ ================
figure       ``u_plane0``     ``u_plane1``     ``u_plane2``     ``u_plane3``
============ ================ ================ ================ ================
use, ECO 2   +74 / +449       +39 / +273       +30 / +259       +64 / +343
use, ECO 4   +74 / +449       +39 / +273       +30 / +259       +64 / +343
slack, ECO 2 +487 / +158      +662 / +123      +676 / +114      +586 / +150
slack, ECO 4 +487 / +158      +662 / +123      +676 / +114      +586 / +150
============ ================ ================ ================ ================

ECO 4 touches no partition port's figures on the 800 MHz top, so
``doc/budget_table.rst`` gets no ECO 4 table and there is no
``budget-table-eco4`` target.

The same comparison found something older. Against ECO 1's figures
(``doc/budget_table_eco1.csv``), those of ECO 4's run differ by up to 5.6 ps
on ``desc_*`` and 10.5 ps on ``scan_out`` in ``u_plane0``, though ECO 4 moved
nothing. The move came with ECO 2.
On the scripts' extractions, ECO 1's top (``build/voqd/eco.{v,spef}``) and
ECO 2's have other reference registers in all four sessions, and ``desc_*``
and ``scan_out`` move by 8 to 14 ps between them. ECO 2's table lists
``backlog_parity`` alone, so it does not show these moves. We left the
released page as it is.

Tables
------

``make budget-figures-lp`` writes release 1.5's figures on the low-power top
to ``doc/budget_table_900_lp_release.csv`` (runs 87 and 89). ``make
budget-table-eco4-900`` runs the flat check on ECO 4's sign-off run and
writes ``doc/budget_table_900_lp.rst`` with release 1.5's table, read from
that file, and the section "After ECO 4". That section lists the eight
touched ports with the use before and after and the slack after in each
instance (``ECO4_900_MOVE_PS`` is 0.3). The main table is unchanged by the
ECO, and only the page's first line now names the new target. ``make
budget-table-lp`` still writes the page without the ECO's section, as
``make budget-table-900`` does for ECO 3's page.

``checks/flat_timing.py`` adds the ECO's section when ``--release`` comes
with ``--grade-figures``, and stops if ``--eco-threshold`` is missing then.
A release file without its run label stops it too, and we saw both fail.
Without ``--release`` its output is the same as before. ``make
budget-table-lp`` in a scratch copy of the work tree wrote a page identical
to the committed one, byte for byte.

Not checked
-----------

* ``make budget-table-eco3`` could not run here, because
  ``build/signoff/voqd_900_eco3`` has no parasitics. The code that it uses
  did not change.
* The sign-off's own timing reads the same constraints. We did not check
  whether its reported slacks of ECO 4 moved with the reference registers.
* The reference register is picked by differences of about 1 fs. Any later
  change of the wiring can again move port figures by about 14 ps with no
  path changed, and an ECO table with a threshold will then list ports that
  the ECO never reached.
