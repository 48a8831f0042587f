ECO 5 sign-off, both grades
===========================

ECO 5 keeps the reach table from any write while ``axi_reset`` is high, so
that a request still in the pipeline at an AXI reset reads the table as it
stood, with any write taken before A1, until the sweep after the release
(``doc/interface.rst``, "AXI reset"). It was made on both grades' tops of
release 1.6 and judged by ``signoff/voqd_eco5.toml`` (800 MHz) and
``signoff/voqd_900_eco5.toml`` (900 MHz), whose goals were committed in
``84c3f3d`` before the first run. Both ended SIGNOFF PASS in runs 136 and
137, with ``rtl`` and ``equiv`` against the patched RTL. The plans are in
``eco5_gate_plans.rst``.

The cause
---------

In release 1.6 the sweep register sets ``sweep_active`` and holds
``sweep_word`` at 0 while ``axi_reset`` is high, and the write port gives
the sweep the port with its enable at 1. Reach word 0 (destinations 0 to
7) was therefore written with zeros at every ``clk`` edge from A5 until the
release. At ``FWD_DEPTH`` 8 no request reads the table after A4, so no port
of the released tops showed it. Below 8 a pass held in the port register
does: with requests to 5, 424, 6, 416, 4, 408 and 404 and then B to 5 with
3 cells taken back to back, B waits six cycles, reads word 0 in the cycle
that starts at A5 and is dropped, and a write to word 0 taken before A1 is
lost in the same way. The bench test ``reach_reset_hold`` shows both on
release 1.6 of each grade, each of its cases run alone (``make
eco5-fwd6-released``)::

  PASS eco5_fwd6_released_800: reach_reset_hold case 1 fails on release 1.6: BENCH FAIL:
    reach_reset_hold: held request to destination 5 taken in cycle 1547 and held 6 cycles:
    3 cells expected in cycle 1563 on reach 1111, 0 seen (0 in that cycle); ...
  PASS eco5_fwd6_released_800: reach_reset_hold case 3 fails on release 1.6: BENCH FAIL:
    reach_reset_hold: held request to destination 5 taken in cycle 1557 and held 6 cycles,
    its entry written at A1: 3 cells expected in cycle 1573 on reach 0011, ...
  PASS eco5_fwd6_released_800: reach_reset_hold case 4 fails on release 1.6: BENCH FAIL:
    reach_reset_hold: held request to destination 5 taken in cycle 1547 and held 6 cycles,
    axi_rst_n low 2 cycles: 3 cells expected in cycle 1563 on reach 1111, ...

Case 2, the same requests on reach word 1 (destinations 13, 14 and 12),
passes there with the other depth-6 runs. Case 4 holds ``axi_rst_n`` low
for two cycles, so B reads at R+3, after the release and before the sweep
reaches its word. Every case also checks that ``req_ready`` is first high
in the cycle that starts at R+73 and that the slave takes its first access
at R+77. A copy whose sweep runs one cycle longer fails that check
(``req_ready was first high in the cycle that starts at R+74, not R+73``)
at depths 6 and 8, where the first version of the test let it pass. On the
patched RTL of both grades every depth-6 run passes (``make eco5-fwd6``),
and the test passes at depth 8 on the patched and the released copies in
both simulators.

The bench's model had cleared the whole table when ``axi_rst_n`` rose. It
now clears word k after the reads of the cycle that ends at R+9+k, as the
RTL does, which case 4 needs. A probe of the reach table alone fixed that
rule: a read whose address is sampled at an edge returns the word as the
writes at earlier edges left it.

Runs
----

The machine had been replaced since release 1.6, so every layout was
rebuilt from the committed files first. The base checks found the
placement records of releases 1.2 and 1.5 in the rebuilt starts of ECO 4,
both ECO 4 plans equal to the committed ones, and the plans of ECO 5 were
written from those rebuilt databases. Runs 132 and 133 signed off release
1.0's partition (+67.7 ps, +17.1 ps, as run 112) and the low-power
partition's whole run (+63.4 ps, +15.7 ps, 20.681 mW), which the tops'
``levels`` check reads. The low-power partition's steady-window run ended
SIGNOFF OPEN on release 1.5's power goal, as before.

The first whole runs (134 and 135) passed every check of the layout and
stopped on two items. The bench patch gave ``reach_reset_hold`` a run of
its own, so ``design`` failed with ``bench/runs: 13 runs (at most 12)``,
and ``record`` found no row for either configuration. The test now runs
after ``reset_edges`` in one run, and runs 136 and 137 were recorded with
``--record``. The review's bench changes (the model's sweep edges, the
fourth case and the edge checks) came after runs 136 and 137, so the
sign-off runs of ``make signoff`` in the release's rebuild are the first
on the final bench (``release.rst``).

Lines from run 136 (900 MHz)::

  PASS  frozen       6 of 6 items passed, 33 s
  PASS  bench        15 of 15 items passed, 320 s
  PASS  equiv        6 of 6 items passed, 345 s
  PASS  rtl          6 of 6 items passed, 368 s
  PASS  gatesim      24 of 24 items passed, 439 s
  PASS  drc          3 of 3 items passed, 540 s
  PASS  mutants      2 of 2 items passed, 547 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS voqd_900_eco5: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines from run 137 (800 MHz)::

  PASS  frozen       6 of 6 items passed, 32 s
  PASS  mutants      2 of 2 items passed, 467 s
          note: survivor 105 (control): rtl/voqd/voqd_axi_slave.sv:75: u_axi_slave.write_taken stuck
          at 1 as the condition of 'if (write_taken) begin', in the logic of u_axi_slave.write_address
  SIGNOFF PASS voqd_eco5: 30 passed; not applicable: antenna, rebuilt, faults, record

The survivor is the one listed since ECO 4 (``eco4_signoff.rst``).

Figures
-------

================================ ================= ================= ================= =================
figure                           800 MHz, ECO 4    800 MHz, ECO 5    900 MHz, ECO 4    900 MHz, ECO 5
                                 (run 114)         (run 137)         (run 113)         (run 136)
================================ ================= ================= ================= =================
cells added, frozen check        1                 1 (goal 1)        0                 0 (goal 0)
nets rerouted, frozen check      6                 3 (goal 8)        12                7 (goal 13)
setup, SS                        +62.5 ps          +62.5 ps          +52.7 ps          +52.7 ps
hold, all corners                +13.0 ps          +13.0 ps          +16.0 ps          +16.0 ps
power, whole workload run, TT    106.9 mW          106.9 mW          99.604 mW         99.604 mW
static IR drop, VDD / VSS        not listed        1.65 / 1.41%      not listed        1.49 / 1.27%
mutants, all / control           30, 19 of 20      30, 19 of 20      30, 20 of 20      30, 20 of 20
coverage, lines / branches       98.6 / 99.1%      98.6 / 99.1%      98.7 / 99.2%      98.7 / 99.2%
masks changed                    M1-M4, V1-V3,     M1-M5, V1-V4,     M1-M5, V1-V4      M1-M5, V1-V4
                                 base layers       base layers
================================ ================= ================= ================= =================

The project's own checks pass on both tops (``make own-checks-eco5``,
``make own-checks-eco5-900``): scan shift, four-state with the reach
table's ``write_enable`` watched, clock tree, targets, and flat timing in
four contexts, +34 / +12 ps at 800 MHz and +37 / +17 ps at 900 MHz, the
same worst paths as after ECO 4. The spare check counts 37 used spares and
47 still tied. For the eight ports of the low-power budget page's ECO 4
section, every flat figure after ECO 5 equals ECO 4's at the page's 1 ps
resolution, so the page gains no section. The changed paths themselves
keep over 56 ps of hold and 466 ps of setup, extracted:

===================================== ======= ======= ======= =======
path (function mode, extracted)       SS max  SS min  FF max  FF min
===================================== ======= ======= ======= =======
800 MHz, ``eco5_reach_gate/Y``        +707.3  +195.0  +938.2  +60.0
900 MHz, ``spare_request_stage_0_5``  +466.8  +283.9  +729.1  +120.4
900 MHz, ``_06092_/A2``               +704.2  +160.3  +859.3  +56.8
===================================== ======= ======= ======= =======

Layout checks of the ECO itself, each run by ``make eco5-800`` and ``make
eco5-900``: the routed write enable equals the start's with ``!axi_reset``
over every value of its 8 leaves (the start's own netlist fails it), no
clock net's wiring changed, every new wire keeps the clocks' non-default
spacing, and the mask lists are ``build/voqd/eco5_mask_layers.txt`` and
``build/voqd_900/eco5_mask_layers.txt`` (in the hand-off as ``eco5`` and
``grade_900/eco5``).

.. image:: voqd_eco5_detail.png

The new AND2 at 800 MHz with 5 um around it.

.. image:: voqd_900_eco5_spares.png

The used spare at 900 MHz, ``spare_request_stage_0_5``, and its new nets.

What the sign-off does not show
-------------------------------

Both tops are built at ``FWD_DEPTH`` 8, where no request reads the reach
table between A5 and the end of the sweep and the AXI port is closed, so
no sign-off simulation, at RTL or on the netlists, tells the fix from
release 1.6, and a mutant that reverts it would survive there. The change
in the netlists rests on the plan's proof, ``make eco5-result`` on each
routed netlist, and the sign-off's ``equiv`` and ``rtl`` checks against the
patched RTL, and the behaviour on the depth-6 runs of the RTL. No delay
simulation was run, and no mutants of the patch apart from the released
RTL, which is its inverse.
