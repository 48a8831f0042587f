ECO 4 gate plan and timing estimate, 800 MHz top
================================================

ECO 4 holds every AXI write effect to the commit edge (``axi_phase`` high)
and to cycles in which ``axi_run`` is high. On the 800 MHz grade it is a
functional ECO on release 1.2's routed top, ECO 2's ``build/voqd/eco2.*``,
with new cells on filler sites as ECO 2 was made. Before the layout was
touched we worked out from that database which nets carry the two enables,
how few cells can build the change and what it does to timing.

The start is the top as ``make eco2-voqd`` rebuilds it. Its DEF has the
sha256 that the release 1.2 hand-off lists for ``voqd.def`` (``7da081f3``),
and its 279,905 placed components, fill included, hash to the record in
``eco/axi_reset_write_base.txt``. ``make eco4-base`` compares the rebuilt
start with that record, and ``make eco4-base-case`` shows it failing on a
copy with one filler moved by one site.

The plan is written by ``eco/axi_reset_write_plan.py`` from the routed
netlist and DEF, with each cell's function taken from the kit's Liberty
views (``eco/netlist_cones.py``, as for ECO 3). ``make eco4-plan`` writes
it again from the rebuilt start and stops if it differs from the committed
``eco/axi_reset_write_plan.csv``.

Cone findings
-------------

The queries start from the registers, found by their synthesized names, and
follow the logic between them.

============================== ===================================================
signal                         in release 1.2's top
============================== ===================================================
``write_execute``              ``u_axi_slave.write_execute`` (QN ``_00860_``), true
                               value on ``_01928_`` behind a buffer and an inverter
``axi_phase``                  ``u_clock_reset.divider_enable`` (QN ``_00867_``),
                               true value on ``net1058`` and its buffered copy
                               ``net3510``
``!axi_phase``                 the QN itself, and ``net4462``, a hold buffer
                               (``hold4536``) on the QN whose only load is the scan
                               input of ``release_count[0]``
``axi_run``                    ``u_clock_reset.u_axi_run_sync.data_out``, a plain
                               ``DFFHQNx1`` (QN ``_00883_`` is ``!axi_run``), true
                               value on ``_03591_`` behind ``_07397_``
``!axi_reset``                 QN of ``u_clock_reset.axi_reset`` (``_00859_``)
commit                         ``_02104_``, the AND5 ``_05998_``: ``write_execute``,
                               ``axi_phase`` and three address bits
reach write enable             ``wen_in`` of ``u_reach_table.u_reach_memory.u_macro``
                               on ``net4533``, two buffers behind the AO21 ``_08068_``
============================== ===================================================

Synthesis folded ``write_commit`` into one AND5 whose output ``_02104_``
feeds three gates of the decode. The search walks forward from
``write_execute`` and stops at the first nets that imply
``write_execute && axi_phase`` and reach nothing but commit registers. It
finds ``_02104_`` alone, which reaches 84 register inputs of
``PLANE_HEALTH`` and the four write-to-clear counters (``DROP_COUNT``,
``CONT_DROP_COUNT``, ``CREDIT_ERROR``, ``REQ_ERROR_COUNT``). No other path
from ``write_execute`` reaches any of them. Its other loads go to the
write response (``axi_bresp``, ``write_response_valid``), ``write_ready``
and the reach enable.

The reach enable is built as ``sweep_active || (!axi_reset && T)``, where
``T`` is the inverse of the OR5 ``_05826_`` of ``!write_execute``, three
address bits and ``axi_phase`` on its pin E. So ``T`` is
``axi_write_request && !axi_phase``. ``axi_phase`` enters the enable's cone
at that one pin, and ``axi_reset`` only at ``_08068_/A1``.

The ``axi_phase`` output path is ``_00867_``, ``net1058``, ``net5151`` and
the port buffer. The plan puts no load on it: the commit gate and the OR5
take ``axi_phase`` and ``!axi_phase`` from ``net3510`` and ``net4462``,
which lie behind buffers of their own.

The change
----------

Both functions need one new cell and three moved pins:

* Commit. An ``AND2x2`` (LVT, as synthesis maps the top) takes
  ``write_execute`` and ``axi_run``, and its output replaces
  ``write_execute`` on the AND5's pin A. The AND5 then gives
  ``write_execute && axi_phase && axi_run`` with the same address terms,
  so every commit register sees ``write_commit`` qualified as the patch
  writes it.
* Reach enable. The OR5's pin E moves from ``axi_phase`` to
  ``!axi_phase``, which turns ``T`` into ``axi_write_request && axi_phase``,
  and the AO21's pin A1 moves from ``!axi_reset`` to ``axi_run``. The
  enable becomes ``sweep_active || (axi_write_request && axi_phase &&
  axi_run)``, so the entry is written from the same qualified commit as the
  registers, one ``clk`` edge later than before. This also covers review
  finding A-1: a REACH write taken at A1 now reaches the table in the cycle
  with ``axi_phase`` high, where ``axi_run`` is already low.

The sweep keeps the write address, data and mask multiplexers, which the
change does not touch. The generator proves the result over every input of
the two cones (6 registers for the commit net, 8 for the reach enable).
The AND5's output must equal release 1.2's with ``write_execute`` replaced
by ``write_execute && axi_run``, and since nothing else from
``write_execute`` reaches the commit registers, their next states follow.
The reach enable must equal ``sweep_active || (request && axi_phase &&
axi_run)``, with the request read from the old enable. As a second look,
each of the 84 register inputs is simulated with 4,096 random vectors
against the same rule. ``make eco4-plan-case`` builds the plan with an
OR2 for the commit gate, and the proof fails it ("the commit net
``_02104_`` differs from write_execute && axi_run").

Two places were tried for the commit gate, and the shorter one was taken:

============================ ========== ============ ====================
form                         loads      gate at (um) wire, star estimate
============================ ========== ============ ====================
ahead of the AND5's pin A    1 moved    6.43, 19.17  6.5 um
behind ``_02104_``           3 moved    10.48, 18.90 12.3 um
============================ ========== ============ ====================

The plan (``eco/axi_reset_write_plan.csv``):

====================== ============== ==== ============== ====================== ======
cell                   master         pin  from           to                     wire
====================== ============== ==== ============== ====================== ======
``eco4_commit_gate``   AND2x2 (LVT)   A, B                ``_01928_``,           5.4 um
                                                          ``_03591_``
``_05998_``            AND5x1 (LVT)   A    ``_01928_``    ``eco4_write_commit``  1.1 um
``_05826_``            OR5x1 (RVT)    E    ``net3510``    ``net4462``            5.0 um
``_08068_``            AO21x2 (RVT)   A1   ``_00859_``    ``_03591_``            4.1 um
====================== ============== ==== ============== ====================== ======

The gate goes on the three fillers ``FILLER_67_103``, ``FILLER_67_105`` and
``FILLER_67_107`` in row 67 at (6.426, 19.170) um, which cover its 0.324 um
exactly, so nothing is filled again and the only added cell is the gate.
The whole change lies within 10 um of the AND5, in the slave's corner of
the south strip. Six nets are routed again: ``_01928_``,
``eco4_write_commit``, ``_03591_``, ``net3510``, ``net4462`` and
``_00859_``, 15.6 um of wire by the star estimate.

Fallbacks, if the route or timing had asked for them: the gate behind
``_02104_`` (same nets, 12.3 um), and an inverter of its own on
``net3510`` in place of the tap on ``hold4536``, which adds a cell and one
net. Neither was needed.

Timing estimate
---------------

``make eco4-estimate`` makes the plan's edits on the database, routes the
touched nets globally on M2 to M5 with every clock net held, and times
every moved pin, every driver of a net that gains or loses a load and the
new gate, at SS and FF with the partitions' own views, once with each
mode's constraints. The "after" figures come from global routes
(``estimate_parasitics -global_routing``), so the whole design's
parasitics change with them. Slack in ps, worst path through each pin,
functional mode:

======================= =============== ================ ============== ==============
pin                     setup SS        setup FF         hold SS        hold FF
======================= =============== ================ ============== ==============
``_05998_/A`` (commit)  614.7 -> 568.6  922.2 -> 900.4   231.0 -> 261.8 107.0 -> 123.2
``eco4_commit_gate/Y``  568.6           900.4            261.8          123.2
``_05826_/E`` (reach)   784.5 -> 801.0  978.6 -> 990.7   188.1 -> 173.8 59.7 -> 54.2
``_08068_/A1`` (reach)  883.4 -> 846.2  1030.6 -> 1010.3 122.9 -> 165.6 26.8 -> 43.7
``_07397_/Y`` (axi_run) 962.7 -> 568.6  1092.0 -> 900.4  127.1 -> 142.8 54.4 -> 43.7
``hold4536/Y``          1095.9 -> 801.0 1150.4 -> 990.7  59.6 -> 67.0   23.8 -> 27.6
axi_reset flop QN       488.2 -> 498.7  837.7 -> 843.3   62.9 -> 56.1   21.9 -> 18.9
port ``axi_phase``      47.2 -> 45.1    127.2 -> 125.6   88.2 -> 97.7   39.4 -> 46.0
======================= =============== ================ ============== ==============

In shift mode every setup slack is above 9 ns and the hold figures are the
same as in the table, since the flow's constraints leave the scan
inputs' hold checks in both modes. The commit paths now start at the
``axi_run`` flop on ``clk`` as well as at ``write_execute`` on
``axi_clk``, with over 560 ps to spare. The smallest hold is still the
existing scan shift from ``axi_reset`` into ``axi_read_valid``'s scan input
(18.9 ps at FF), which only lost the AO21's load. The reach enable gains
hold margin, since ``axi_run`` comes from a flop further away than
``axi_reset``'s. The port ``axi_phase`` moves by the estimate's own change
of method (its path is untouched), and no new path has less than 43 ps of
hold. The plan needs no fallback.

Report lines (``build/eco4_layout/estimate_func.txt``)::

  eco4_commit_gate/Y           max SS slack   568.6 ps from u_clock_reset.u_axi_run_sync.data_out$_DFF_P_/QN to u_register_block.credit_error_count[27]$_DFFE_PP_/D
  eco4_commit_gate/Y           min FF slack   123.2 ps from u_clock_reset.u_axi_run_sync.data_out$_DFF_P_/QN to u_register_block.drop_count[2]$_DFFE_PP_/D
  _08068_/A1                   min FF slack    43.7 ps from u_clock_reset.u_axi_run_sync.data_out$_DFF_P_/QN to u_reach_table.u_reach_memory.u_macro/wen_in
  Global routes of the touched nets, guides by layer: M1 19 M2 24 M3 34 M4 24
