ECO 4 gate plan and timing estimate, 900 MHz grade
==================================================

ECO 4 makes every AXI write effect wait for ``axi_run`` (``eco/axi_reset_write.patch``):

* ``write_commit = write_execute && axi_phase && axi_run``, which drives ``PLANE_HEALTH``, ECO 3's
  ``parity_ignore`` field and the four write-to-clear counters
* ``axi_write_now = axi_write_request && axi_phase && axi_run``, the reach table's write enable,
  which now acts with the commit and no longer in the cycle with ``axi_phase`` low

On the 900 MHz grade the change is made in metal only on release 1.5's top.
That top is ECO 3's routed database (``build/voqd_900/eco3.*``). Its DEF
also holds the low-power partition, whose abstract matches the grade
partition's line for line. The plan was worked out from that database
before anything was built. ``eco/reset_gate_plan.py`` writes it, and ``make
eco4-900-plan`` writes it again and stops if the result differs from the
committed ``eco/axi_reset_write_900_plan.csv``. ``eco/gate_plan.py`` is left
alone, so it still gives ECO 3's plan.

Cone query
----------

The script reads the routed netlist and DEF and works out each net's
function from the cells' Liberty functions. The registers it needs are
found by name: ``write_execute`` (QN ``_00864_``), ``divider_enable``, which
is ``axi_phase`` (QN ``_00871_``), ``u_axi_run_sync.data_out`` (a
``DFFHQNx1`` outside the chains, QN ``_00887_`` = ``~axi_run``), ``axi_reset``,
``sweep_active`` and the write address.

Every net in the fan-out of both ``write_execute`` and ``axi_phase`` is
simulated with the two registers set to 00, 01, 10 and 11. A net that gives
the same value for 00, 01 and 10 depends on them only through their AND, so
it carries the commit. Small cones are simulated exhaustively. In large ones
the ten write address bits go through all their values, 16 times, and the
other leaves are random. From ``gate_plan.txt``::

  183 nets carry write_execute && axi_phase (each equal for 00, 01 and 10 of the two); 6 others,
  all on the reach write enable net8810 <- net8700 <- net1617 <- net8624 <- _02183_
  registers behind the commit: CONT_DROP_COUNT 16, CREDIT_ERROR 32, DROP_COUNT 16, PLANE_HEALTH 4,
  REQ_ERROR_COUNT 16, parity_ignore (ECO 3's spare flops) 4
  commit enters at _05914_ (AND5x1_ASAP7_75t_L) -> _02003_: _05914_/A takes write_execute (_02002_),
  the other pin axi_phase
  reach write enable: _06090_ (OR5x1_ASAP7_75t_L) -> _02181_ = ~(write_execute && reach address &&
  !axi_phase), _06092_/A2 axi_reset (net1268), _06092_/B ~sweep_active (net5963)

Synthesis did not spread the commit over several gates. One AND5 (``_05914_``) takes ``write_execute`` and
``axi_phase`` with three address bits, and all 183 carriers lie behind it.
Those carriers include ECO 3's decode term ``_02578_`` and its spares. The
script stops if a carrier reaches a register that the change does not name,
or if some named group is reached by none.

The reach table's write enable is a separate cone. It runs into the SRAM's
``wen_in`` through three hold buffers and a rebuffer and ends in the OAI21
``_06092_``, ``(~A1 & ~A2) | ~B``. Its A1 input comes from the OR5 ``_06090_``,
which ORs the inverted reach decode (address bits 9 to 7), ``~write_execute``
and ``axi_phase``. Its A2 input is ``axi_reset``.

========================= ====================================================
signal                    nets in release 1.5's top
========================= ====================================================
``write_execute``         ``_02002_``, and inverted ``_00864_`` and ``net7942``
``axi_run``               ``_05144_``, and inverted ``_00887_``
``axi_phase`` inverted    ``net6255``, ``net6256`` (hold buffers on a scan path)
``axi_phase`` port path   ``_00871_``, ``net1369``, ``net4518``
commit gate               ``_05914_`` (AND5), input A on ``_02002_``
reach enable              ``_06090_`` (OR5) into ``_06092_`` (OAI21), then
                          ``net8624``, ``net1617``, ``net8700``, ``net8810``
========================= ====================================================

Change
------

The commit needs ``axi_run`` at one pin. The AND5 takes ``write_execute &&
axi_run`` on its A input instead of ``write_execute``. That is a NOR2 of the
two QN nets.

For the reach write, the OR5 must become ``~(write_execute && axi_run && axi_phase && reach)``.
Its B input (``~write_execute``) moves to ``~(write_execute && axi_run)``,
which is an inverter on the NOR2's output. Its E input moves from
``axi_phase`` to an existing copy of ``~axi_phase``. The ``~axi_reset`` term of
the OAI21 then has to go, or the enable would not be the RTL's function, so
A2 moves onto A1's net and the gate computes ``~A1 | sweep_active``. While
``axi_reset`` is high the sweep owns the write port, so dropping the term
costs nothing.

The script checks the changed netlist against the patched RTL before it
writes the plan. It tries the SRAM's enable over all 256 values of its
eight leaves. It tries the 88 register inputs behind the commit with
``write_execute`` read as ``write_execute && axi_run``::

  reach write enable net8810: equal to the patched RTL's over all 256 values of its 8 leaves
  88 register inputs behind the commit: each equal to its released function with write_execute &&
  axi_run for write_execute

The E input is the one place where the plan touches the ``axi_phase`` output
path. ``net4518`` loses a load and is routed again. Nothing is added to the
path, and the script stops on any plan that adds a load there. The nearest
copy of ``~axi_phase`` is ``net6256``, which a hold buffer drives off ``_00871_``.
That buffer sits beside the port path, not on it.

Gates
-----

Both forms of ``~(write_execute && axi_run)`` were placed, a NAND2 of the
true nets and an inverter on the NOR2. Each gate went to the free spares
(not in ``build/voqd_900/eco3_spares.txt``) by least star wire, and a
substitute cell counted 5 um extra. An OAI22 with each input on both of its
pins serves as a NOR2 (``~((a|b)&(a|b))``) or a NAND2
(``~((a|a)&(b|b))``).

=================== ====== ========================= ============= ==========================================
gate                form   spare                     wire um       connections
=================== ====== ========================= ============= ==========================================
``commit_run``      NOR2   ``spare_dispatch_2_5``    90.0          OAI22 with A1, B1 on ``_00864_``, A2, B2
                                                                   on ``_00887_``, takes ``_05914_/A``
``reach_run_n``     INV    ``spare_dispatch_2_3``    33.2          on ``eco4_commit_run``, takes
                                                                   ``_06090_/B``
``reach_phase``     net    \-                        6.4           ``net6256`` takes ``_06090_/E``
``reach_enable``    net    \-                        0.0           ``_02181_`` takes ``_06092_/A2``
=================== ====== ========================= ============= ==========================================

The commit gates sit at x 5 to 17 um, y 19 to 21 um, with the ECO 3 clusters
nearby mostly used up (A-6). The free spares by cluster, with the distance
from the changed gates, are as follows.

================== ======== ==========================================
cluster            um       free kinds
================== ======== ==========================================
register_block_1   18.6     SDFH, XOR2
request_stage_0    31.6     OAI22, XOR2
dispatch_2         32.5     BUF, INV, NAND2, OAI22
dispatch_0         33.3     OAI22, XOR2
register_block_0   36.8     SDFH, XOR2
dispatch_4         37.2     BUF, NAND2, OAI22, SDFH
request_stage_1    56.8     NAND2, NOR2, OAI22, SDFH, XOR2
dispatch_5         61.1     BUF, INV, NAND2, NOR2, OAI22
================== ======== ==========================================

An XOR2 or a flop cannot build either gate, so the nearest cluster is no
use. ``dispatch_2`` has both an OAI22 and an inverter, so the two gates
share one tie net. The fallback for each gate is the best spare in another
cluster: ``spare_dispatch_4_5`` (OAI22, 103.9 um) for ``commit_run`` and
``spare_dispatch_4_1`` (NAND2, 41.9 um) for ``reach_run_n``. Either one adds
one tie net. Two of the 50 free spares are used, with 129.6 um of star
wire.

The plan routes 10 nets again, or 11 with either fallback: the two new
outputs, the four tapped nets (``_00864_``, ``_00887_``, ``_02181_``,
``net6256``), the three nets that lose a pin (``_02002_``, ``net4518``,
``net1268``) and ``spare_dispatch_2_low``. ``net1268`` (``axi_reset``, driven by
``rebuffer1268``) keeps its four other loads.

Timing estimate
---------------

``make eco4-900-estimate`` makes the plan's edits on the database, routes the
10 nets globally on M2 to M5 with the clock wires held, and times the paths
through the new gates, the tapped nets' drivers and the moved pins. It uses
SS and FF, the low-power partition's views, and the grade's period of
1.111 ns. It runs once with the functional SDC and once with the shift SDC.
The figures before are from ECO 3's extracted parasitics. Worst slacks in
ps, functional mode:

=========================================== ========= ========= ========= =========
paths                                       setup SS  setup FF  hold SS   hold FF
=========================================== ========= ========= ========= =========
tapped nets and moved pins, before          509.8     771.9     50.8      21.4
new gates, global routes                    428.6     729.5     216.2     83.8
tapped nets and moved pins, global routes   428.6     729.5     60.7      28.1
``axi_phase`` port, before                  26.9      98.1      87.3      44.2
``axi_phase`` port, global routes           35.3      103.2     85.1      43.2
=========================================== ========= ========= ========= =========

The least setup slack is the credit error counters' clear path, now through
the OAI22 and its 70 um of wire. It drops by 81 ps and keeps 428.6 ps. The
smallest hold slacks are scan shifts that the plan only loads. These are
``write_execute`` into ``write_strobe[1]/SI`` (21.4 to 28.1 ps at FF) and the hold
buffer ``hold6340`` into ``release_count[0]/SI`` (25.8 to 28.1 ps). In shift
mode, setup has over 9 ns everywhere and hold gives the same figures. The
port's figures are the top's budget check, and they move with the estimate's
wire model more than with the lost load. Every path meets, so there was no
reason to use filler sites.
