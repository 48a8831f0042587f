ECO 1 on the routed top (runs 38 and 39)
=========================================

ECO 1 (``eco/voqd_timing.tcl``) starts from release 1.0's routed top
(``build/voqd/final.odb`` of ``make signoff``) and the per-pin figures of
the diagnosis, run 37 (``runs/eco_diagnosis.rst``,
``eco/voqd_timing_pins.csv``). Run 38 was its first whole sign-off with
``signoff/voqd_eco.toml`` before the goals were written into it; run 39 is
``make signoff-eco`` with the goals, which also checks that the release
build still gives the committed start figures, proves the ECO's netlist
against release 1.0's, and runs the project's own checks on the ECO. Both
runs gave the same figures.

What the script did
-------------------

Its own log (``build/voqd/reports/eco.rpt``) records each step. Before any
change, 27 pins lay beyond their setup goal (the budget less the 50 ps
margin and a 5 ps guard for what the top's own timing may differ from the
flat check's). The hold goal is the budget plus 30 ps and a 1 ps guard; the
script judges it after the swaps, which shorten early paths too.

* Setup side: 24 steps, each on the worst pin left, swapped the RVT cells
  of the worst path through it to LVT of the same size: 208 cells in all,
  all repeaters and the credit counters' logic. No path needed SLVT; the
  SLVT share of the top stays at 0.01%.
* Hold side: after the swaps, 14 pins lay short of their hold goal: the 7
  of the diagnosis and 7 that lay within 1 ps of it (``scan_in`` of
  ``u_plane1`` and ``u_plane2``, ``credit_in`` of ``u_plane0`` and
  ``u_plane3``, ``rst_n`` of ``u_plane0``, ``assign_tag[6]`` of
  ``u_plane1``). Each got one ``BUFx2_ASAP7_75t_R`` on filler sites within
  12 um of its pin, and none needed a second.
* The gaps left beside the buffers were filled again, the 28 nets that the
  buffers split were routed again with the rest of the wiring kept, and the
  router left no violation.

The frozen check's figures (run 39): ``cells_resized`` 208 (goal at most
250), ``cells_added`` 14 (at most 20), ``cells_removed`` 0 and
``cells_moved`` 0 (at most 0), ``nets_rerouted`` 28 (at most 40). The
logic, ports, pin shapes, pin order, outline and clock tree are unchanged.

Paths before and after
----------------------

Flat timing, SS for a maximum and FF for a minimum, func mode. The use
counts from the instance's mean register clock arrival.

===================================== ====== ======= ======= =========================================
pin                                   bound  before  after   what changed on the path
===================================== ====== ======= ======= =========================================
``u_plane1/desc_valid[1]``            max    947.4   871.2   nine repeaters RVT to LVT, 33 to 25 ps each
``u_plane2/desc_valid[0]``            max    947.2   871.6   eight repeaters RVT to LVT
``u_plane1/desc_data[20]``            max    941.0   879.2   seven repeaters RVT to LVT (worst bit now
                                                             another)
``u_plane3/credit_out[0]``            max    947.2   747.3   20 cells of spine repeaters and the
                                                             counter's logic RVT to LVT
``u_plane1/credit_out``               max    943.6   834.8   22 cells RVT to LVT; the worst path is now
                                                             another counter bit
``u_plane0/scan_out``                 max    912.7   872.7   five buffers RVT to LVT
``u_plane2/rst_n``                    min    36.1    47.8    hold buffer ``eco_hold5258`` (13.1 ps)
``u_plane2/lookup_dest``              min    64.7    72.8    hold buffer on bit 4; bit 3 now the worst
``u_plane1/assign_tag[7]``            min    38.9    51.2    hold buffer ``eco_hold5264`` (13.8 ps)
``u_plane0/backlog_count``            min    -36.5   -34.0   hold buffers on bits 2, 3, 8, 9; bit 10,
                                                             unbuffered, now the worst
===================================== ====== ======= ======= =========================================

Before and after, by port and instance
--------------------------------------

Every port whose use or flat slack moved by 0.5 ps or more, worst bit,
worst of SS and FF; func mode unless named. Budgets are minimum / maximum
in ps; slack is flat setup / hold.

============ ================= ============ ================= ================= ================
instance     port              budget       use before        use after         slack after
============ ================= ============ ================= ================= ================
``u_plane1`` ``desc_valid``    -15 / 940    +119 / +947       +100 / +871       +212 / +133
``u_plane2`` ``desc_valid``    -15 / 940    +20 / +947        +20 / +872        +210 / +93
``u_plane1`` ``desc_data``     -15 / 940    +20 / +941        +20 / +879        +202 / +93
``u_plane2`` ``desc_data``     -15 / 940    +20 / +924        +20 / +873        +204 / +93
``u_plane2`` ``desc_active``   -15 / 940    +57 / +913        +55 / +845        +212 / +98
``u_plane1`` ``credit_out``    20 / 950     +85 / +944        +77 / +835        +228 / +120
``u_plane2`` ``credit_out``    20 / 950     +71 / +911        +69 / +817        +235 / +113
``u_plane3`` ``credit_out``    20 / 950     +67 / +947        +61 / +747        +312 / +103
``u_plane1`` ``dep_dest``      -30 / 875    +3 / +836         +3 / +807         +163 / +119
``u_plane2`` ``credit_in``     -25 / 855    +56 / +815        +54 / +789        +216 / +105
``u_plane0`` ``credit_in``     -25 / 855    +6 / +687         +8 / +720         +292 / +61
``u_plane3`` ``credit_in``     -25 / 855    +5 / +687         +7 / +722         +285 / +59
``u_plane0`` ``scan_out``      -20 / 930    +11 / +913        +11 / +873        +170 / +111
``u_plane1`` ``scan_in``       -20 / 930    +10 / +688        +12 / +727        +278 / +56
``u_plane2`` ``scan_in``       -20 / 930    +10 / +691        +12 / +723        +282 / +56
``u_plane0`` ``rst_n``         15 / 300     +45 / +154        +56 / +179        +915 / +70
``u_plane2`` ``rst_n``         15 / 300     +36 / +126        +48 / +154        +940 / +62
``u_plane2`` ``lookup_dest``   40 / 600     +65 / +477        +73 / +477        +803 / +66
``u_plane1`` ``assign_tag``    10 / 550     +39 / +446        +51 / +446        +782 / +73
``u_plane2`` ``assign_tag``    10 / 550     +57 / +446        +55 / +446        +738 / +80
``u_plane0`` ``backlog_count`` -65 / 550    -37 / +28         -34 / +55         +489 / +70
``u_plane1`` ``desc_valid``    shift        +2822 of 2850     +2746             --
``u_plane2`` ``desc_valid``    shift        +2822 of 2850     +2747             --
============ ================= ============ ================= ================= ================

The hold buffers add 25 to 40 ps to the latest arrival at their pins as
well, the setup side of the same budgets, which all stay far inside their
maximum. ``doc/budget_table.rst`` gives every port of every instance before
and after the ECO.

Sign-off
--------

``signoff run signoff/voqd_eco.toml`` gave SIGNOFF PASS in both runs: run
38 with 30 checks passed and antenna, rebuilt, faults and record not
applicable (its first recording wrote the ``voqd_eco`` rows of
``runs/signoff.csv``), run 39 with 31 passed and antenna, rebuilt and faults
not applicable. The top's own figures are those of release 1.0, since its
worst paths lie wholly in the top and the ECO did not touch them: setup
+62.4 ps at SS, hold +13.0 ps at FF, IR drop 1.65%, power 106.9 mW
(workload at TT), die 26,293 um2. Excerpts of run 39's log::

    PASS  frozen       6 of 6 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  slack        48 of 48 items passed, 228 s
    PASS  routing      6 of 6 items passed, 367 s
    PASS  drc          3 of 3 items passed, 768 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS voqd_eco: 31 passed; not applicable: antenna, rebuilt, faults

and of the goals in its ``report.json``: ``cells_resized`` 208 (at most
250), ``cells_moved`` 0 (at most 0), ``cells_removed`` 0 (at most 0),
``cells_added`` 14 (at most 20), ``nets_rerouted`` 28 (at most 40).

The rtl check proves all 319 outputs, 1,315 registers' next states, their
clocks and resets, and 550 macro inputs of the ECO's netlist equal to the
frozen RTL, with ``scan_en`` low. ``make equiv-eco`` proves the ECO's
netlist equal to release 1.0's routed netlist register by register, scan
chains included, and reports the difference on a copy with one AND2 made an
OR2.

The project's own checks on run 39 (``make own-checks-eco``): 5 passed.
Flat timing with ``--hold-budgets`` passes in all four placed contexts at
SS and FF in both modes, with no pin of any instance over its budget or
within the margins, so the ECO's short list is empty. Flat worst setup and
hold stay +34 ps and +12 ps, on the same paths wholly in the top; through
partition ports the worst are now +157 ps setup and +49 ps hold. Scan shift
through all chains, four-state, clock tree (skew 21.4 ps at SS) and the
targets (SLVT 1 of the top's 8,582 cells, keep-out empty, IR drop 0.92% and
1.65%) pass.

.. image:: voqd_eco_layout.png
   :alt: layout of the top after ECO 1
