Partition budget models
=======================

The 900 MHz grade's top is laid out against the partition's port budgets,
not its real timing views (``doc/partition_budgets.rst``, last section).
``make budget-models`` writes ``build/voqd_900/budget/plane_slice_{SS,FF}.lib``
from the real views in ``build/plane_slice_900``, the func budgets of
``signoff/plane_slice_900.toml`` and the period of 1111 ps.
``flow/voqd_900/setup.tcl`` puts these in ``macro_libs`` for every layout
stage of the top, which depends on them, so a changed budget reruns it.
Sign-off and the flat check keep reading the real views.

Budget models
-------------

A model is its real view with the data arcs rewritten by
``scripts/budget_model.py``. The pins, their direction, capacitance and
buses, the area, the pg pins and the ``clk`` pin with its clock-tree-path
arcs are left as they are, so placement and the tree builder see the same
block. ``test_mode`` has no arc in the real view and gets none.

With the mean register arrival L from ``clock_arrival.txt``, the period P,
the uncertainties U\ :sub:`s` = 40 ps and U\ :sub:`h` = 8 ps (the same at
both levels) and a port budget B\ :sub:`min` / B\ :sub:`max`, the arcs are:

=================== ============================================= ==========================
arc                 value                                         at SS, 1250 ps
=================== ============================================= ==========================
output, late        L + P - U\ :sub:`s` - B\ :sub:`max` + 50      ``credit_out`` 425.1 ps
output, early       L + U\ :sub:`h` - B\ :sub:`min` - 30          ``credit_out`` 73.1 ps
input, setup        P - U\ :sub:`s` - L - B\ :sub:`max` + 50      ``lookup_*`` 544.9 ps
input, hold         L + B\ :sub:`min` + 30 - U\ :sub:`h`          ``lookup_*`` 177.1 ps
=================== ============================================= ==========================

The top's timer adds the arrival at the ``clk`` pin to each arc and its own
uncertainty to each check, so an output's data leaves 50 ps later than the
budget allows and must be held 30 ps longer, and an input's data must come
50 ps earlier and stay 30 ps longer. The top's constraints derate every
cell by 5%, the models too, so the output arcs are written divided by 1.05
(late) and 0.95 (early). Late arcs carry the slow corner's slowest output
transition of the pin at 8 fF, above the largest load that the 800 MHz top
puts on a partition output (7.5 fF), and early arcs the corner's own
fastest. One transition at the sign-off load of 20 fF (155 ps) made setup
out of the partition 13 to 25 ps worse and hold 10 to 22 ps better.

``make budget-model-cases`` (in CI) times a small view's model in OpenSTA
with a register into it and one out of it. With and without the derates,
all four slacks equal the budget less the top's use and the margin to
0.01 ps. The script is seen to refuse a pin without a budget, a budget that
names no pin and a missing clock arrival.

Comparison on the 800 MHz top
-----------------------------

``make budget-model-compare`` times the 800 MHz top's sign-off netlist and
parasitics (``build/signoff/voqd``) at SS and FF, func mode, with models of
the 800 MHz partition at 1250 ps. The flat check on the same run gives each
pin's use of its budget, the same as run 37's (``eco/voqd_timing_pins.csv``),
and the flat columns are that use against the budget less the margin.
Slacks are the worst over the four instances and both corners, in ps.

=============== === =========== =========== ============ ========== ===========
ports           dir budget (ps) setup, flat setup, model hold, flat hold, model
=============== === =========== =========== ============ ========== ===========
``rst_n``       in  15 / 300    +66         +72          -9         -12
``lookup_*``    in  40 / 600    +73         +82          -5         -8
``assign_*``    in  10 / 550    +54         +63          -1         -4
``backlog_*``   out -65 / 550   +54         +22          -2         -2
``credit_out*`` out 20 / 950    -47         -68          +10        +9
``dep_*``       in  -30 / 875   -11         -13          +3         -3
``credit_in*``  in  -25 / 855   -10         -13          +0         -5
``desc_*``      out -15 / 940   -57         -56          +5         +14
``scan_*``      in  -20 / 930   +34         +33          +0         -5
``scan_*``      out -20 / 930   -33         -35          +37        +49
=============== === =========== =========== ============ ========== ===========

The models flag the two budgets that release 1.0's top overran: ``desc_*``
at -56 ps and ``credit_out`` at -68 ps. Inputs agree within 9 ps. Setup out
of the partition is up to 32 ps worse in the model, because L (115.1 ps at
SS) lies about 7 ps above the partition's mean insertion in the top, the
timer launches from the late arrival at the pin (about 6 ps above the
mean), and the late transition is read at 8 fF. Hold through ``desc_*``
and ``scan_out`` is 9 and 12 ps better in the model, inside the 30 ps
margin, for a reason not traced. The grade's own models have not been
built, since its partition views do not exist yet. On scratch copies of
the 800 MHz views, the top's floorplan, placement and clock tree stages
read the models and kept every partition inside its clock window.
