Low-power partition sign-off
============================

Release 1.5 puts the low-power partition ``plane_slice_900_lp``
(``doc/low_power.rst``) into release 1.4's routed top. This record covers
the three power attempts and the final runs of both levels. Every power
figure is the sign-off's power check at TT on the bench's steady window
(2075 to 3187 ns of the workload run) unless the row says "whole run". The
goals come from the baseline (``runs/lp_baseline.rst``): the partition at
most 23.570 mW and the top at most 111.872 mW, with at least 3,980 cells
per 1,000 cycles at both levels.

.. image:: plane_slice_900_lp_layout.png

Attempts
--------

Each attempt is a layout of the partition to GDS and a whole sign-off run
of it with ``signoff/plane_slice_900_lp.toml``. The baseline is release
1.3's grade partition on the same window (run 81).

======= ===== ======= ============================================ ========= ======= ======= ===============
attempt run   commit  change                                       power mW  setup   hold    mean arrival
                                                                                             SS / FF
======= ===== ======= ============================================ ========= ======= ======= ===============
--      81    --      release 1.3's grade partition (P0)           26.242    +81.7   +14.0   111.6 / 65.1
1       83    a0dbc15 enqueue window as a ring, carry stages       24.914    +65.9   +11.4   126.5 / 74.4
                      gated by the pass's lookup, read clocks of
                      the arrays gated, tree built with each gate
                      as a sink
2       85    none    1, with power recovery after the tree's      24.902    +49.7   +14.1   --
                      repair
3       86    35db668 2, with the carried read data in five slots  24.666    +66.3   +16.0   131.4 / 77.3
                      written once and a carried slot index
final   87    a616769 3, with reads past the last slot written     24.636    +63.4   +15.7   129.7 / 76.0
                      out so that the netlist is proved equal
======= ===== ======= ============================================ ========= ======= ======= ===============

Slack is in ps, setup the worst at SS and hold the worst of all corners.
The commit is the one at which ``make gds-plane_slice_900_lp`` builds that
layout again, after the grade partition whose pins it copies. No attempt
changed the partition's sign-off configuration. Attempt 1's build inputs
stay as at ``a0dbc15`` up to ``c8d1a77``, which also builds release 1.4's
top with that partition (run 84) and holds the two configuration fixes that
run 84 found. Attempt 2 has no commit of its own, because its power
recovery was committed together with attempt 3's RTL in ``35db668``. It is
built at ``c8d1a77`` with the two flow files of ``35db668``, which set
``power_recovery_percent`` to 100 and run the recovery after the tree's
repair:

.. code-block:: text

   git diff c8d1a77 35db668 -- flow/plane_slice_900_lp | git apply

No other record gives the recovery setting of run 85. The final layout's
inputs are the same from ``a616769`` to the release commit ``3b5125b``.

The first attempt brought the three fixes of the baseline's plan and saved
1.33 mW of the 1.76 mW that the plan expected. Its breakdown was not kept,
so the shortfall is not split among the fixes here. The final layout's
breakdown against the baseline is in ``runs/lp_power_tables.rst``.

Power recovery in attempt 2 downsized cells on paths with slack. It cost
16 ps of setup and saved only 0.012 mW, because the standard cells draw
less than 3 mW of the partition's power and most of that is clock pins,
which recovery does not touch.

Attempt 3 went after the carry stages' clock pins. A pass's read word is
written once into one of five slots and copied out at the end of cycle 8,
so the 64-bit data of five stages no longer moves every cycle. That saved
0.236 mW. The final layout differs from attempt 3 only in the reads of slot
and ring indices past the last slot, which only an unreset start can hold.
They read zero and match nothing now, where the proof of the synthesized
netlist had ended without an answer on them.

Why the goal is missed
~~~~~~~~~~~~~~~~~~~~~~

The partition's goal asks 2.671 mW off P0, and the best layout saves
1.606 mW. The register files' clock pins are the cause. In Liberty power
they drew 14.5 mW of P0's 26.24 mW, and 13.5 mW of the final 24.64 mW,
because the three write clocks and the departure array's read clock still
run in every cycle on the window. At the sustained rate the departure array
reads and the departure and mirror arrays write on every departure, and the
bench's fault hook counts write-clock edges, so those clocks stay free. All
the standard cells together drew 2.89 mW in P0, so no change in the logic
alone could reach the goal. After three attempts the goal of each level
stays open in ``signoff/pending`` with the final figure.

Final runs
----------

===== ========================================== =================================== ======== ==================
run   configuration                              window                              power mW verdict
===== ========================================== =================================== ======== ==================
87    ``signoff/plane_slice_900_lp.toml``        steady                              24.636   OPEN (power goal)
88    ``signoff/plane_slice_900_lp_whole.toml``  whole run                           20.681   PASS              
89    ``signoff/voqd_900_lp.toml``               steady                              116.134  OPEN (see below) 
90    ``signoff/voqd_900_lp_whole.toml``         whole run, power check alone        99.603   PARTIAL
===== ========================================== =================================== ======== ==================

Runs 87 to 89 were recorded in ``runs/signoff.csv``. Every check of run 87
passed except the power goal, which is on the pending list, so its verdict
is SIGNOFF OPEN and not a pass. The partition's run, in short:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  power        3 of 3 items passed
           note: activity is counted from 2075 to 3187 ns of the run's 3382.71
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        2 of 3 items passed
           fail power_mw: 24.636 (at most 23.57)
   figures: bench_cells_per_kcycle=4011 synth_cells=3937 power_mw=24.636 setup_slack_ns=0.063401 hold_slack_ns=0.015731
   SIGNOFF OPEN plane_slice_900_lp (not signed off): 28 passed; open: goals

The top's run is release 1.4's database with the final partition's views in
its four places. Beside the power goal, two items are open. The frozen check
stops because the top's DEF is ECO 3's, byte for byte, and the check will
not compare a layout with itself, so its five zero-change goals have no
figure either. Those are listed in ``signoff/pending`` as tool items, and
``make lp-top-same`` stands in for them (the router reads ECO 3's DEF with
the new abstract, stops on any wired partition pin that the abstract lacks,
and writes the DEF back byte for byte, with two failing cases). The levels
check repeats the partition's open goal.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        48 of 48 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
           fail plane_slice: build/signoff/plane_slice_900_lp/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 8 items passed
           fail power_mw: 116.13 (at most 111.87) [open: ...]
   figures: bench_cells_per_kcycle=4011 synth_cells=5086 power_mw=116.13 setup_slack_ns=0.05182 hold_slack_ns=0.016075
   SIGNOFF OPEN voqd_900_lp (not signed off): 27 passed; open: frozen, levels, goals

The first run of this configuration (not numbered) failed on two faults of
the build, not of the design: ECO 3's synthesized netlist, which the proofs
read, had not been made in that build folder, and the top's DEF was a copy
of ECO 3's, which the frozen check refused as above. ``make signoff-lp`` now
makes the netlist, and the DEF is written by the assembly step.

Both levels against the grade
-----------------------------

=================================== ============= ============= ===========
figure                              release 1.4   release 1.5   goal or
                                    (runs 81, 82)               limit
=================================== ============= ============= ===========
partition power, steady window      26.242 mW     24.636 mW     23.570 mW
top power, steady window            122.555 mW    116.134 mW    111.872 mW
partition power, whole run          25.816 mW     20.681 mW     --
top power, whole run                120.141 mW    99.603 mW     --
cells per 1,000 cycles              4,011         4,011         3,980
partition setup at SS, hold         +81.7, +14.0  +63.4, +15.7  0
top setup at SS, hold               +51.8, +16.1  +51.8, +16.1  0
flat setup, hold (own check)        +19.1, +12.1  +31, +17      0
``clk`` insertion at SS, both       218.3 ps      232.6 ps      528 ps
levels, latest
skew across both levels, SS         28.0 ps       34.3 ps       88 ps
IR drop, partition + top            1.03% +       1.03% +       1.07% +
                                    1.86%         1.77%         1.93%
partition cells (synthesis)         4,028         3,937         --
partition registers                 1,383         1,432         --
partition placed area               1,700 um2     1,797 um2     --
=================================== ============= ============= ===========

Slack is in ps. The whole-run figures of release 1.4 are the releases' own
sign-off runs (runs 64 and 73). The partition holds 49 more registers (the
ring's tags and slot indices, the slot counter and the carried index, less
the carry stages' data) and 137 clock gates, and its placed area grew by
6%. The top's own slack is release 1.4's, since its database and its paths
are unchanged and the partition's views keep their budgets. Flat setup at
``axi_phase``, a path of the top, reads +31 ps against +19.1 ps in release
1.4 only because its output budget now counts from a later clock arrival
(see "Flat setup at axi_phase" below). The path itself is unchanged.

Clock tree
----------

The tree stage reports each gated group against the free registers (L-4).
In the final layout the 137 synthesis gates' groups lie from -12.5 to
+6.7 ps of the 387 free registers' mean of 150.9 ps at the tree stage, and
every array clock pin within 4.6 ps of that mean:

.. code-block:: text

   Clock gates 137, free registers 387 at 150.9 ps; gated groups from -12.5 to +6.7 ps of them, median -3.0 ps
   Clock u_enqueue_array.u_macro/wclk on BUFx12f_ASAP7_75t_L from clknet_leaf_6_clk, 4.6 ps from the registers' mean late arrival
   Clock u_enqueue_array.u_macro/rclk on ICGx3_ASAP7_75t_L from clknet_2_0__f_clk, 3.6 ps from the registers' mean late arrival

The partition's mean register arrival at SS is 129.7 ps by sign-off, 18.1 ps
later than the grade partition's 111.6 ps, because each gate adds its delay
where a leaf buffer stood. The top's tree is release 1.4's, balanced to the
grade partition, with a window of 25 ps each way. The own clock check on the assembled top
(``make own-checks-lp``) measures it across both levels:

.. code-block:: text

   SS clk: 7018 sinks (5784 in partitions), insertion 198.3 to 232.6 ps (limit 528), skew 34.3 ps (limit 88)
     gated       205.4 to 226.9 ps at 4679 sinks behind clock gates
     top       registers    201.4 ps over 1232
     u_plane0  mean    217.9 ps over 1446 sinks, registers 209.7 ps, +8.3 ps from the top's
     u_plane2  mean    219.1 ps over 1446 sinks, registers 211.0 ps, +9.6 ps from the top's
   FF clk: 7018 sinks (5784 in partitions), insertion 116.1 to 140.2 ps (limit 528), skew 24.2 ps (limit 88)

The partitions' registers now sit 8 to 10 ps after the top's at SS, where
release 1.4's sat 7.5 to 11 ps before them, so the 18 ps shift stays inside
the 25 ps window, and skew across both levels rose from 28.0 to 34.3 ps of
the 88 ps allowed.

Flat timing (L-3)
-----------------

The own flat check times every register in all four placed contexts at SS
and FF in both modes. Its shift sessions hold the scan flops' ``SE`` pins
and leave the 627 gates' test enables free, so every gated flop has an
arrival, and a register without one fails the check (its failing case is
``check_flat_unclocked``):

.. code-block:: text

   func  SS clocks      0 of 7105 register clock pins without a clock arrival
   func  SS setup worst     +31 ps at axi_phase
   func  FF hold  worst     +17 ps at u_dispatch.cycle4_cells[2]$_DFF_P_/D
   shift SS clocks      0 of 7105 register clock pins without a clock arrival, scan_en held at 7080 loads and 627 clock gate pins left free
   shift SS hold  worst     +45 ps at u_dispatch.u_request_stage.cycle2_seq[14]$_DFF_P_/SI
   u_plane0 inside: setup +70 ps, hold +18 ps
   0 port bounds of the instances and modes within the margins of 50 / 30 ps, 0 over budget

``doc/budget_table_900_lp.rst`` (``make budget-table-lp``) gives each port's
flat slack in each instance with the grade partition and with the new one,
and the top's use of each budget. No port comes within the margins.

Flat setup at axi_phase
~~~~~~~~~~~~~~~~~~~~~~~

The worst flat setup path is the same in both tops. It starts at the
divider's register ``u_clock_reset.divider_enable`` and ends at the output
``axi_phase``, and its launch clock, cells and wires all belong to the top,
which did not change. The data arrive at 348.46 ps in both, and the 11.8 ps
of difference comes from the capture side.

The constraints count the 889 ps output budget of ``axi_phase`` from the
register clock pin whose arrival lies nearest the mean arrival of the
rising-edge registers, each taken midway between early and late
(``at_mean_arrival clk``). In the flat session that mean takes in every
partition register, and those are 82% of the registers. The low-power
partition's registers arrive 17.9 ps later than the grade partition's,
because each clock gate adds its delay where a leaf buffer stood. That moves
the mean 14.7 ps later, and the reference moves from a register in
``u_plane3`` to one behind a clock gate in ``u_plane2``. The setup check
takes that pin's early arrival as the capture edge, and it is 11.8 ps later.

====================================================== ============= ===================
term, SS, function mode, ps                            ECO 3         low-power top
                                                       (release 1.4) (release 1.5)
====================================================== ============= ===================
launch: ``clk`` to ``divider_enable``, late            212.55        212.55
``divider_enable`` CLK to QN (``SDFHx1``, SLVT)        54.19         54.19
``_05515_`` (``INVx1``), wire and cell                 11.30         11.30
``rebuffer1369`` (``BUFx3``), wire and cell            28.71         28.71
``output4518`` (``BUFx3``), wire and cell              40.86         40.86
wire to the port                                       0.86          0.86
data arrival                                           348.46        348.46
mean arrival of all registers                          194.36        209.10
registers counted                                      6,808         7,004
mean arrival of the partitions' registers              192.73        210.67
mean arrival of the top's 1,232 registers              201.72        201.72
reference pin                                          ``u_plane3``  ``u_plane2``, gated
capture: ``clk`` to the partition's clock input, early 79.22         82.17
capture: partition's tree to the reference, early      98.80         107.66
capture clock arrival                                  178.02        189.83
clock uncertainty                                      -40.00        -40.00
reconvergence pessimism                                +7.58         +7.58
output budget                                          -889.00       -889.00
required time                                          367.60        379.41
slack                                                  +19.13        +30.94
====================================================== ============= ===================

The reference pins are ``u_enqueue.u_window.entry_word[370]$_DFF_P_/CLK``
and ``u_enqueue.slot_word[90]$_DFFE_PP_/CLK``, the latter behind
``clockgate$_100``. The path has gained nothing, and against release 1.4's
reference pin it keeps +19.1 ps. Every other port budget of the top that
counts from the mean moves with the reference. The request inputs' worst
setup slack fell from +412.0 to +394.4 ps, and the hold slack of
``axi_phase`` from +85.8 to +68.2 ps, because those checks take the
reference's late arrival, which moved 17.7 ps. Both stay far from their
limits.

Neither check had kept a path report, so both tops were timed again with the
flat check's own session and a report of the worst path to ``axi_phase``.
ECO 3's sign-off folder now holds a later power run of the whole workload,
with only its TT parasitics. The sign-off writes one extraction under each
corner's name (the low-power top's three files are equal, and ECO 3's TT
file differs from them in its date line alone), so ECO 3's top was read from
that file. The whole flat check on ECO 3's inputs gave +19.13 ps again, and
the path report on the low-power top gave the +30.94 ps of run 89's own
check.

Not checked, or open
--------------------

* The power goal of both levels, as above.
* The attempts' databases were kept in a scratch folder, which did not
  survive a change of machine, so only their figures above remain. Each
  attempt builds again at the commit in its row of the attempts table, and
  attempt 2 with the flow files of ``35db668``, but none has been built or
  judged again, so their figures are not reproduced. The final layout
  rebuilds from the committed files.
* Power is at TT from a run without cell delays, so glitch power is left
  out, and every figure that holds a register file is an estimate.
