ECO 3 gate plan and timing estimate (run 72)
============================================

ECO 3 adds the ``parity_ignore`` field to ``PLANE_HEALTH`` on the 900 MHz
grade's routed top, in metal only, from the top's spare cells. Before the
specification was written we worked out from the layout whether the spares
can build it, which nets it taps and what it does to timing. The start is
the grade top of release 1.3 (run 65) as ``make`` rebuilds it: the rebuilt
database is bit for bit the one of run 71, the clean rebuild of release 1.3,
and its placed components hash to the record in
``eco/parity_ignore_base.txt``.

The plan comes from the database, not from the spare plan's table, because
that table gives kinds and clusters only. ``eco/gate_plan.py`` reads the
routed netlist and DEF, works out each output's function from the cells'
Liberty functions, and finds the tapped nets by cone query. ``make
eco3-plan`` writes the plan again from the rebuilt top and stops if it
differs from the committed ``eco/parity_ignore_plan.csv``. All 84 top spares
were found with their inputs on their clusters' tie nets, and the 12 spare
flops are still ``SDFHx1_ASAP7_75t_L`` (no repair resized them in this top).

Tapped nets
-----------

====================================== ==================================================
signal                                 net in run 65's top
====================================== ==================================================
health write enable                    ``_03070_``, the AND5 ``_06929_``, which holds byte
                                       strobe 0, so it can't be used
decode without byte strobe 0           the AND5's other inputs ``_00594_``, ``net3584``,
                                       ``_02001_`` and ``_02578_``, whose AND is
                                       ``write_commit`` with address 0x001 (proved over
                                       every input)
byte strobes                           ``_00804_`` (strobe 1 inverted), ``net1459``
                                       (strobe 0)
``axi_reset``                          ``net5475`` (one load) and ``_02176_``
``write_data[11:8]``                   ``net8715``, ``net8709``, ``_02244_``, ``_02246_``
read select of word 0x001              ``_03267_``, and ``_03271_`` inverted
``parity_seen`` (inverted, the mask)   ``_00791_`` to ``_00794_``, each with two core
                                       loads that move and a scan load that stays
``read_data[11:8]``                    ``_03423_`` (bit 8), ``_03431_`` (bit 9),
                                       ``_03439_`` (bit 10, inverted and held at 1 in
                                       an AXI reset), ``_03457_`` (bit 11)
====================================== ==================================================

Each tap was checked by simulation of its cone: exhaustively for the decode
and strobe nets, and with random values for the other registers of the read
mux, with the read address held at word 0x001, ``PLANE_HEALTH`` (the tap
must read 0), and at word 0x004, ``DROP_COUNT`` (it must follow the
counter). Bit 10's tap folds the AXI reset into the
read data, so its new term is gated by a read select that is low in reset
(``read_select_live``). The ``axi_phase`` output path (``_00871_``,
``net1369``, ``net4518``) is not tapped. ``_02578_`` is behind it, so only
that AND2's own delay grows.

Polarity
--------

``SDFHx1`` has only ``QN``. We store the field inverted, so that ``QN`` is
the field itself and one AOI22 a plane builds the next state from the load
and hold enables, the write data and ``QN``. The patched RTL writes the
register in that polarity (``parity_ignore_n``, reset to 1), so that the
sign-off's ``rtl`` check matches it register for register. Storing the true
value would need OAI22s for the next state and a second gate on every read
and mask term, since the inverted field would then be missing.

Gates
-----

Each read bit can be built with an AOI22 and an inverter, or with three
NAND2s and inverters. The plan tries every choice and places it on the
spares with the least wire (star estimate from each spare to the nearest pin
of each net it joins), a substitute cell or a tapped net with many loads
counting a little extra. The least-wire choice builds bit 9 with NAND2s and
the other bits with AOI22s. Gates marked (*) use a NAND2 as an inverter.

==================== ========== ============================== ================= =======
gate                 function   spare                          cluster           wire um
==================== ========== ============================== ================= =======
``select_low``       NAND2      ``spare_register_block_0_2``   register_block_0     57.6
``select_high``      NAND2      ``spare_register_block_0_1``   register_block_0     56.4
``strobe_one``       NOR2       ``spare_dispatch_2_2``         dispatch_2           72.9
``health_select``    NOR2       ``spare_register_block_0_3``   register_block_0     24.1
``ignore_write_n``   NAND2      ``spare_dispatch_1_1``         dispatch_1           40.0
``ignore_write``     INV        ``spare_dispatch_1_3``         dispatch_1            8.6
``ignore_hold``      NOR2       ``spare_dispatch_0_2``         dispatch_0           79.1
``ignore_load``      NOR2       ``spare_dispatch_1_2``         dispatch_1           65.0
``field0``           SDFH       ``spare_request_stage_0_7``    request_stage_0      18.8
``next0``            AOI22      ``spare_dispatch_0_4``         dispatch_0           33.3
``mask_n0``          NOR2       ``spare_request_stage_0_2``    request_stage_0       2.9
``mask0``            INV        ``spare_request_stage_0_4``    request_stage_0       7.4
``read_n0``          AOI22      ``spare_register_block_1_5``   register_block_1     24.5
``read0``            INV        ``spare_register_block_1_4``   register_block_1     12.5
``field1``           SDFH       ``spare_dispatch_0_7``         dispatch_0           20.5
``next1``            AOI22      ``spare_dispatch_1_4``         dispatch_1           51.0
``mask_n1``          NOR2       ``spare_request_stage_0_3``    request_stage_0       4.2
``mask1``            INV (*)    ``spare_request_stage_0_1``    request_stage_0       5.1
``read_term_n1``     NAND2      ``spare_dispatch_0_1``         dispatch_0           25.7
``read_inverted1``   INV (*)    ``spare_register_block_1_2``   register_block_1      5.8
``read1``            NAND2      ``spare_register_block_1_1``   register_block_1     27.9
``field2``           SDFH       ``spare_dispatch_2_7``         dispatch_2            9.3
``next2``            AOI22      ``spare_dispatch_2_4``         dispatch_2           67.6
``mask_n2``          NOR2       ``spare_dispatch_4_2``         dispatch_4           38.2
``mask2``            INV        ``spare_dispatch_0_3``         dispatch_0           24.0
``read_select_live`` NOR2       ``spare_register_block_1_3``   register_block_1     29.8
``read_true2``       INV        ``spare_dispatch_4_3``         dispatch_4           25.5
``read_n2``          AOI22      ``spare_dispatch_4_4``         dispatch_4           59.2
``field3``           SDFH       ``spare_dispatch_5_7``         dispatch_5           55.4
``next3``            AOI22      ``spare_dispatch_5_4``         dispatch_5          111.5
``mask_n3``          NOR2       ``spare_request_stage_1_2``    request_stage_1      31.8
``mask3``            INV        ``spare_request_stage_1_4``    request_stage_1      47.0
``read_n3``          AOI22      ``spare_register_block_0_5``   register_block_0     76.8
``read3``            INV        ``spare_register_block_0_4``   register_block_0     22.1
==================== ========== ============================== ================= =======

========= ==== ====== ================== ==== ======
kind      used spares cluster            used spares
========= ==== ====== ================== ==== ======
SDFH      4    12     register_block 0-1 10   14
AOI22     7    10     request_stage 0-1  7    14
NOR2      9    14     dispatch 0         5    7
NAND2     7    14     dispatch 1         4    7
INV       7    12     dispatch 2         3    7
OAI22     0    10     dispatch 3         0    7
XOR2      0    6      dispatch 4         3    7
BUF       0    6      dispatch 5         2    7
\                     dispatch 6-7       0    14
========= ==== ====== ================== ==== ======

34 of the 84 spares are used, with 1,241 um of wire by the star estimate.
Left for a later change: 8 flops, 3 AOI22, 5 NOR2, 7 NAND2, 5 INV and every
OAI22, XOR2 and BUF.

Timing estimate
---------------

``make eco3-estimate`` makes the plan's edits on the database, routes the
65 touched nets globally on M2 to M5 and times the paths through every new
gate and every tapped net and moved load at SS and FF, with the partitions'
own views. Worst figures, in ps:

=========================================== ========== ========= ========= =========
paths                                       setup SS   setup FF  hold SS   hold FF
=========================================== ========== ========= ========= =========
through the tapped nets and moved loads,    459.6      747.9     47.6      21.1
before
through the new gates                       490.2      759.7     75.7      34.0
through the tapped nets and moved loads,    432.1      735.4     54.6      22.5
after
=========================================== ========== ========= ========= =========

The smallest setup slack is the existing ``_06462_`` (``_02578_``) path to
the error counters, 27.5 ps less with its extra load. The read data paths
lose at most 87 ps (bit 10, 675.8 to 588.8 ps at SS) and the core's health
loads at most 125 ps (plane 3, 672.5 to 547.5 ps). At FF the smallest hold
slacks are scan shifts out of ``parity_seen`` into the next chain flop, which
the ECO leaves as they are, and at SS a scan shift out of the spare flop
``spare_dispatch_2_7``. The estimate times SS and FF only, on global routes. Every path meets with hundreds of ps of setup, so
the plan needs no fallback and the stop rule (the free spares cannot build
the change with timing met) does not apply.

The four spare flops used now capture functional values instead of their
tie's 0, so test patterns made for release 1.3 must be generated again.
