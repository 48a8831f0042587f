Timing estimate of the routed databases at 1.111 ns (run 50)
=============================================================

Run 50 times the routed databases of the 800 MHz releases at the 900 MHz
grade's period, to show what the grade's layout must win and where. Nothing
was placed or routed again. Both tops were timed flat with the grade's top
constraints, and the partition was timed alone with its frozen set shortened
by the period's cut. ``make grade-estimate`` runs all of it in about two
minutes, at 4 threads a session, and writes its outputs to
``build/grade/estimate``.

Method
------

The flat check of the project (``checks/flat_timing.py``) links both levels
with their extracted parasitics in all four placed contexts and times them
at SS and FF in the func and shift modes. We ran it with
``constraints/voqd_900.{mode}.sdc`` on two tops:

* release 1.0's flow-built top, from the sign-off runs of release 1.0 (the
  databases of runs 32 and 34), and
* release 1.2's top (ECO 1 and ECO 2 on that routed top), from ECO 2's
  sign-off run, with the same partition.

The check took the grade's constraints as they are, so it needed no new
option. The same check at the released constraints ran beside it on both
tops, as the 800 MHz reference, and gave the recorded +34 ps setup
(``axi_phase``) and +12 ps hold again.

The partition alone was timed from its sign-off netlist and parasitics, one
corner a session in OpenROAD, with the libraries that the flow's own setup
reads for that corner. ``grade/estimate_sdc.py`` writes its constraints at
run time from the frozen set: ``clk`` at 1111 ps, and 69 ps off the
functional maximum of every port whose budget stands on the top's external
budget. The spine ports keep their maxima, because the top's side of those
paths is route and counter logic that does not shrink with the period.
Shift mode keeps 2850 ps and 10 ns, and every minimum stays.

============================= ============== ============
ports                         frozen max     estimate max
============================= ============== ============
``dep_*``                     875 ps         806 ps
``credit_in``                 855 ps         786 ps
``desc_*``                    940 ps         871 ps
``scan_*``, ``test_mode``     930 ps         861 ps
``rst_n``, ``lookup_*``,      300, 600,      unchanged
``assign_*``, ``backlog_*``,  550, 550,
``credit_out``                950 ps
============================= ============== ============

``grade/estimate.py`` then lists every endpoint whose worst path fails or
lies within 20 ps, at every corner and mode of each top and of the partition
(12 sessions), and puts each in one class. A path that crosses a partition
pin is classed by that pin's group. Otherwise a path at a register file is
an SRAM path, a path on ``scan_clk``, into a scan input or at a scan or
test port is a scan path, a path on ``axi_clk`` or at an AXI port or
``axi_phase`` is an AXI path, and the rest lie inside one partition
instance or in the top. In all, 171 endpoints fail and 922 more lie within
20 ps (``build/grade/estimate/paths/endpoints.csv``).

Results by class
----------------

Every failure is a setup path at SS in func mode. Hold does not depend on
the period, and its figures are those of the 800 MHz sign-off. Slack is the
worst in ps over both corners and modes. A class with no endpoint within
20 ps shows "> +20" unless its worst path was timed on its own, as every
port group's was. Where the top and the partition both miss, the need is
given as top / partition.

===================== ========== ========== ========== ======== ==============================================
class                 release    release    partition  need     fix in the grade's flow
                      1.0 top    1.2 top    alone
===================== ========== ========== ========== ======== ==============================================
partition internal    -60.7      -60.7      -60.6      61 ps    partition synthesis and repair at 1.111 ns,
                                                                with SLVT on the worst cells
top internal          -40.6      -40.6      n/a        41 ps    LVT in place of RVT on the repair's cells
``credit_out``        -26.5      +70.4      -66.5      27 / 67  top: budget-model timing and LVT on the
                                                                counter logic; partition: a stronger
                                                                output buffer and a lower maximum
``desc_*``            +64.3      +131.6     +9.1       none     budget-model timing of the top (release 1.0's
                                                                top uses 7 ps over the estimate's maximum)
``dep_*``             +67.6      +86.7      +14.2      none     none
``credit_in``         +117.8     +133.7     +75.5      none     none (hold +18.7 alone, as at 800 MHz)
``scan_out``, func    +71.8      +87.9      -2.3       2 ps     partition: a stronger output buffer; top:
                                                                LVT on the chain end's route buffers
spine inputs and      +350.5     +347.7     +193.2     none     none
``backlog_*``
AXI and ``axi_phase`` +5.7       +5.7       n/a        none     LVT for the two RVT buffers before the port
SRAM, setup           -1.4       -1.4       > +20      2 ps     LVT on the repair's RVT cells, hold buffers
                                                                off the shared segment (estimate)
SRAM, hold            +17.7      +17.7      +17.6      none     none
scan, hold            +12.0      +12.1      +17.8      none     none
===================== ========== ========== ========== ======== ==============================================

The worst path of each failing class, with its cells counted from the
launching register on:

* Partition internal, in every instance: ``u_enqueue.u_window.entry_address[3]``
  to ``u_lookup.backlog_count[14]``, 27 cells (26 LVT, 1 RVT), 961 ps of data
  path with 10 ps of wire, 11 endpoints in each instance. It is a compare,
  a select and a ripple of 13 ``FAx1`` carries, already in LVT, so only
  SLVT or a new synthesis at the grade's period shortens it. The 61 ps are
  6% of the path.
* Top internal: ``u_plane_selector.cycle6_backlog[19]`` to
  ``cycle7_difference[18]``, 31 cells (14 LVT, 17 RVT), 990 ps with 4 ps of
  wire. Of the 29 endpoints, 27 lie in the plane selector and 2 in the
  credit counters. The repair put a ``BUFx2`` between every pair of carries
  and left half the ripple in RVT. ECO 1 recovered 56 to 76 ps on paths of
  this length with LVT alone.
* ``credit_out``, release 1.0: ``u_plane3/credit_out[0]`` to
  ``u_credit_counters.credit_count[24]``, 3 LVT cells in the partition and
  20 RVT cells in the top (the route up the spine and the counter's add and
  compare), 997 ps with 9 ps of wire. ECO 1 swapped these cells to LVT, so
  release 1.2's top passes by 70 ps or more in every instance.
* ``credit_out``, partition alone: the register, an ``INVx1`` and the
  ``BUFx2`` output buffer, which takes 81 ps into the 20 fF load. The
  maximum of 950 ps leaves the partition 121 ps after its clock, and it
  needs about 187 ps.
* ``scan_out``, partition alone: ``u_enqueue.u_window.entry_word[49]`` to
  ``scan_out[1]`` through two inverters and a ``BUFx2`` output buffer (74 ps
  into 20 fF), 4 LVT cells.
* SRAM: ``u_sequence_table.pass_dest[1]`` to the sequence table's
  ``wdata_in[62]``, 30 cells (21 LVT, 9 RVT), 930 ps with 9 ps of wire. Three
  of the RVT cells are hold buffers right after the register, 113 ps on the
  segment that the setup path shares. The figure rests on the register
  file's typical-only view.

Port groups and the coming budgets
----------------------------------

The top's use of each budget is counted from the mean clock arrival at the
instance's registers, as in the budget revision (Partition budgets,
"Revision from flat timing"). The table gives the worst instance's maximum
in func mode, at the released period and at 1.111 ns, from the same run.

================== ====== =========================== =========== ========= =========================== =========== =========
ports              frozen release 1.0: worst          at 800 MHz  at        release 1.2: worst          at 800 MHz  at
                   max    instance and port                       1.111 ns  instance and port                       1.111 ns
================== ====== =========================== =========== ========= =========================== =========== =========
``lookup_*``       600    ``u_plane0/lookup_dest``    476.9       476.9     ``u_plane0/lookup_dest``    476.9       476.9
``backlog_*``      550    ``u_plane0/backlog_parity`` 446.4       446.4     ``u_plane0/backlog_parity`` 449.2       449.2
``assign_*``       550    ``u_plane0/assign_dest``    445.9       445.9     ``u_plane0/assign_dest``    445.9       445.9
``credit_out``     950    ``u_plane3/credit_out``     947.2       947.2     ``u_plane0/credit_out``     838.2       838.2
``desc_*``         940    ``u_plane1/desc_valid``     947.4       878.4     ``u_plane1/desc_data``      879.2       810.2
``dep_*``          875    ``u_plane1/dep_dest``       836.1       767.1     ``u_plane2/dep_dest``       807.9       738.9
``credit_in``      855    ``u_plane2/credit_in``      815.1       746.1     ``u_plane1/credit_in``      798.9       729.9
``rst_n``          300    ``u_plane1/rst_n``          184.3       184.3     ``u_plane1/rst_n``          184.3       184.3
``scan_*``         930    ``u_plane0/scan_out``       912.7       843.7     ``u_plane3/scan_out``       875.4       806.4
================== ====== =========================== =========== ========= =========================== =========== =========

Each plane-edge and test use falls by exactly the 69 ps of the external
budget, and each spine use stays, because the top's own side of those
paths is timed against the mean arrival and does not move with the period.
The minima do not move either. Against the estimate's maxima, release 1.0's
top uses 7 ps over the descriptor outputs' 871 ps and leaves 17 ps under
``scan_out``'s 861 ps. Release 1.2's top keeps 61 ps and 55 ps there.

``credit_out`` decides the grade's budget. The partition meets its side
only with a maximum of at most 883 ps (950 ps less the 66.5 ps it misses),
and release 1.2's top uses 838 ps, which leaves 45 ps, short of the
revision's 50 ps margin. A stronger output buffer in the partition (the
``BUFx2`` now takes 81 ps) buys the rest: at a maximum of 900 ps the
partition must win 17 ps and the top keeps 62 ps. The top reaches such a
figure only where its repair sees the budget, so the grade's top must be
laid out against budget models of the partition, as the Diagnosis for
ECO 1 ("What a re-implementation must do") asked. Release 1.0's flow-built
top shows what the flow does without them (947 ps).

The per-pin figures of release 1.0's top at 1.111 ns are in
``grade/estimate_pins.csv``, written by ``make grade-estimate`` through the
flat check's ``--pins``. They are the start of the grade's budget
derivation. Their budget columns are the frozen set's, not the estimate's.

From the reports
----------------

::

  func  SS setup worst     -61 ps at u_plane1/u_lookup.backlog_count[14]$_DFFE_PP_/D
  func  FF setup worst     +91 ps at axi_phase
  func  FF hold  worst     +12 ps at u_dispatch.u_continuation_queue.entry_dest[3][3]$_DFFE_PP_/SI
  credit_out         20 / 950                +60 /  +947     +60 /  +947     +70/  +106     -23/  +128      +3/  +115     -27/  +108

  partition, partition ports: credit_out, setup, func SS, slack -66.5 ps
     195.4   +0.0  SDFHx1_ASAP7_75t_L       credit_out[0]$_DFF_P_/QN
     227.5  +31.9  INVx1_ASAP7_75t_L        _4155_/Y
     309.4  +80.7  BUFx2_ASAP7_75t_L        output563/Y
     311.8   +2.4  port                     credit_out[0]

  release10, AXI and axi_phase, setup, func SS, slack +5.7 ps
     287.0   +0.0  SDFHx4_ASAP7_75t_L       u_clock_reset.divider_enable$_DFF_P_/QN
     297.3   +9.9  INVx3_ASAP7_75t_L        _05490_/Y
     328.4  +30.7  BUFx2_ASAP7_75t_R        hold5249/Y
     363.8  +35.3  BUFx6f_ASAP7_75t_R       output3510/Y
     365.1   +1.3  port                     axi_phase

The first lines come from release 1.0's flat check (the ``credit_out`` row
gives the use and the setup / hold slack of each instance), the rest from
``build/grade/estimate/paths/worst_paths.txt``. ``axi_phase``, the worst
flat path at 800 MHz (+34 ps), keeps +5.7 ps, because its output budget
falls by only 28 ps of the period's 139 ps.

Not run
-------

Nothing was laid out again, so every fix above is a forecast from the
paths and the ECO 1 experience, not a measured gain. Sign-off was not run
at 1.111 ns, and neither IR drop, clock insertion nor the electrical limits
were checked at the grade's period. The partition was timed with the
estimate's cut alone, not with a derived grade set, and the top's use was
not checked against any budget with margins. Setup figures of SRAM paths
rest on the register files' typical-only views. Wire is given as the net
delay on each path, because the flat netlists carry no placement.
