ECO 2 on the routed top (runs 43 to 45)
=======================================

ECO 2 is the first functional change to the released design: from release
1.2 a plane whose counter parity flag is set counts as unhealthy in the
core (``doc/interface.rst``, "Parity and plane health"). The frozen RTL,
model and bench stay as they are. The change is the patch
``eco/voqd_parity.patch``, which make applies to a copy under
``build/eco2``, and the script ``eco/voqd_parity.tcl`` on ECO 1's routed top
(release 1.1, ``build/voqd/eco.odb``). Its sign-off configuration is
``signoff/voqd_eco2.toml``, with the same locked limits, the patched copy
as its design, a ``[frozen]`` table that starts from ECO 1's DEF, and goals
committed before its first sign-off run.

Register or gate
----------------

Before the specification was written, ``make eco-parity-estimate`` timed a
direct gate from each ``backlog_parity`` pin into the health reads on
ECO 1's database. The worst endpoint was the sequence table's bypass
register, loaded in cycle 2. A gate would have used 581 ps of the 550 ps
budget on ``u_plane0`` and 542 ps on ``u_plane3``, against the 500 ps that
the revision's margin leaves, so the flag is registered in the top
(``doc/specification.rst``, "Parity flag and plane health").

What the script did
-------------------

For each plane the script finds the inverter behind the health register
and the loads of the health bit, through their buffers. It sorts them by
what they reach: three loads a plane reach only the dispatch unit, and two
(the register block's read multiplexer and the register's own hold
multiplexer) keep the written value. It then places one ``AND2x2`` LVT
gate at the centre of the three core loads, on filler sites, and moves the
loads onto its output. The flag register (``u_parity_mask.parity_seen[p]``,
an ``SDFHx1`` like the health register) goes on the nearest free sites
beside the gate. Its D pin taps the nearest buffered copy of the flag, its
clock the nearest ungated leaf of the ``clk`` tree (``clknet_leaf_30_clk``
for all four), and its inverted output is the mask into the gate. Each
register goes into the ``clk`` section of top chain ``p``, between the two
neighbours that leave the shortest detour:

===== ========================= ================================================== ==========
plane register at (um)          chain position (before)                            detour
===== ========================= ================================================== ==========
0     41.12, 18.50              chain 0, 243 (``cont_drop_first_seq[1]``)          0.0 um
1     40.42, 18.77              chain 1, 5 (``cont_drop_first_seq[2]``)            4.6 um
2     41.55, 19.30              chain 2, 82 (``entry_cells[7][3]``)                31.4 um
3     42.47, 18.77              chain 3, 37 (``entry_cells[4][1]``)                41.0 um
===== ========================= ================================================== ==========

The gaps beside the new cells were filled again, the 28 nets that the
script touched were routed again with the rest of the wiring kept, and the
router left no violation. No cell was moved, resized or removed, and no
buffer was left without a load. The script also writes the chain record of
the ECO (``build/voqd/eco2_scan_chains.txt``), which the shift check reads.

.. image:: voqd_eco2_detail.png
   :width: 60%

The four registers and four gates (highlighted) sit in the south strip
beside the reach table, where the health logic is. The whole top is in
``voqd_eco2_layout.png``.

Runs
----

Run 43 was a sign-off of the layout, logic and timing groups of the first
layout. It failed ``parasitics``: 17 nets had no extracted wires, all on
the new registers. The database held their wires, but the registers had
been named with plain brackets, where every other register in the database
has escaped ones, and the DEF writer left those nets without their wiring.
With the database's own escaped names (run 44) the same groups passed, 20
of 20, with the same layout otherwise. Run 45 is the whole sign-off with
the bench patch, recorded with ``--record``: SIGNOFF PASS, 30 checks
passed, goals 7 of 7.

Frozen figures against the goals (run 45):

================= ====== ======= ===================================================
figure            goal   result  note
================= ====== ======= ===================================================
cells_added       8      8       four registers, four gates
cells_removed     0      0
cells_moved       0      0
cells_resized     0      0
nets_rerouted     40     32      28 routed again by the script, and 4 that the
                                 router's incremental pass touched beside them
================= ====== ======= ===================================================

Ports, pin shapes, pin order and outline are unchanged. The clock tree is
not kept, because the four registers hang on one leaf.

Paths through the new logic
---------------------------

From the script's own report (``build/voqd/reports/eco2.rpt``), in the
top's session with the partitions' timing views, slack in ps:

============================== ================ ================ ==================
path                           before (ECO 1)   after (ECO 2)    worst endpoint
============================== ================ ================ ==================
``u_plane0/backlog_parity``    +487.7 / +212.4  +485.2 / +157.6  read data / flag
``u_plane1/backlog_parity``    +680.0 / +146.6  +658.6 / +123.0  register (hold)
``u_plane2/backlog_parity``    +691.1 / +134.4  +673.9 / +114.9
``u_plane3/backlog_parity``    +584.7 / +190.7  +584.2 / +150.0
health bit 0 into the core     +693.2 / +50.3   +664.0 / +49.3   sequence bypass
                                                                 register / table
                                                                 write enable
health bit 1                   +725.0 / +38.0   +687.7 / +48.2
health bit 2                   +706.1 / +38.8   +675.6 / +59.2
health bit 3                   +722.9 / +37.1   +680.9 / +54.7
============================== ================ ================ ==================

Setup / hold. The setup side through each pin still ends in the register
block's read data; the hold side now ends on the new register's D pin.
Through the health bits, "after" is through the new gate. The flat check
(own checks on run 45) gives the top's use of the ``backlog_parity`` budget
(-65 / 550 ps) as minimum / maximum:

========== =============== ===============
instance   ECO 1 (run 39)  ECO 2 (run 45)
========== =============== ===============
u_plane0   +130 / +446     +74 / +449
u_plane1   +62 / +252      +39 / +273
u_plane2   +50 / +242      +30 / +259
u_plane3   +105 / +344     +64 / +343
========== =============== ===============

Every use keeps the revision's margins (at least -35 ps and at most 500 ps),
at SS and FF in both modes, in line with the estimate (29 to 68 ps for the
minimum). ``doc/budget_table.rst`` has them in its "After ECO 2" table.

Excerpts
--------

From the sign-off of run 45::

  PASS  frozen       4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        48 of 48 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  SIGNOFF PASS voqd_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

  registers pass 1319 of 1319 registers' next states proved equal to the RTL
  all pass 100 % (at least 85), 30 of 30 caught
  control pass 95 % (at least 70), 19 of 20 caught
  lines pass 98.551 % (at least 90), 612 of 621 covered
  drop/VDD pass 1.6534 % (at most 2), 11.6 mV at u_plane1

Figures against ECO 1's top (run 39): setup +62.5 ps (was +62.4, an
estimate through the register files), hold +13.0 ps (+13.0), IR drop 1.65%
(1.65%), workload 4,011 cells per 1,000 cycles (4,011). The surviving
mutant is release 1.1's 104, which no port shows.

Proofs and own checks
---------------------

* ``make equiv-eco2-inactive``: the patched RTL with its health mask held
  at all ones (``eco/voqd_parity_mask_inactive.sv``) is synthesized, and
  its netlist is proved equal to its own RTL and to the frozen RTL. The
  same proof finds a copy that also inverts the ``PARITY_ERROR`` read.
* ``make equiv-eco2``: ECO 2's routed netlist with its scan chains is
  proved equal to the patched RTL in functional mode, and the proof finds
  a flag gate made an OR.
* ``make eco2-chains``: every chain ends on its own output, and the top's
  four have 327, 327, 327 and 327 flops.
* ``make own-checks-eco2``: 5 of 5 passed on run 45. The shift check reads
  the ECO's chain record and shifts all 20 chains (the top's four now
  invert); on the release's record it fails with "327 flops where the
  record has 326". The four-state check runs on the patched design. Flat
  timing passes with ``--hold-budgets`` and an empty short list: worst
  setup +34 ps and hold +12 ps, through partition ports +157 ps and
  +49 ps, as after ECO 1.

Not checked here
----------------

Run 45 ran the bench of commit ``1c088b4``, which did not yet reach every
edge of the new text at its exact boundary. Commit ``2a309fc`` added those
cases to ``parity_health``: a lookup one cycle before the mirror copy and
the one at it, the pass whose cycle 2 starts at the flag's own rising edge
and the one after, the departure case's last pass that keeps the plane
eligible in cycle 6 and the first that does not, and a waiting
continuation that goes on with another healthy plane. Each check was seen
to fail on a copy of the design and model moved by one cycle. Coverage and
mutants did not change with them (98.55% of lines, 30 of 30 and 19 of 20
mutants). The release rebuild judges the bench with those cases.

Two of those checks are indirect. That the lookup one cycle before the
mirror copy finds nothing is read from where the pass two ahead of the
finder puts its cell, not from the flag itself, since the bench sees only
the ports. The continuation that goes on with another healthy plane gets
that plane's credit only at the flag's edge, so the case checks the rule
and not a one-cycle boundary.
