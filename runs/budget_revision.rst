Budget revision and re-hardening, runs 29 to 34
===============================================

The partition's constraint set was revised once from flat timing of the
first assembly (runs 27 and 28), as derived in
``doc/partition_budgets.rst``. The flat run showed that the top used up to
484 ps of the 300 ps spine budget and 900 ps of the 400 ps ``credit_out``
budget, while the old minimum delays made the partition pad inputs for hold
that the top does not need.

Run 29, the functional set alone
--------------------------------

The first try revised the functional budgets and kept the shift mode's
-40 ps minimum on every port. The partition routed with +16.1 ps of setup,
down from +86.7 ps, on a descriptor output:

.. code-block:: text

    Startpoint: u_descriptor.desc_data[10]$_DFF_P_
    Endpoint: desc_data[10] (output port clocked by clk)
       89.2  212.9 v u_descriptor.desc_data[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       38.8  251.6 v hold1553/Y (BUFx2_ASAP7_75t_R)
       94.1  359.5 ^ output567/Y (BUFx2_ASAP7_75t_R)
     -940.0  377.6   output external delay
               16.1   slack (MET)

The hold buffer came from the shift mode, whose -40 ps minimum asked for
more hold than the functional -15 ps. Flat timing had measured the same hold
needs in both modes (earliest use +3 ps on ``dep_*``, +17 ps on ``desc_*``),
so the shift mode took the functional minimums, and its maximum rose to
2850 ps because the top's shift budget and route reach 2764 ps at the
partition's descriptor pins.

Runs 30 to 34
-------------

With both modes revised (run 30), the partition routed at +48.0 ps, with 23
fewer um2 of cells than run 29. The top was placed and routed again on the
new views (run 31) at +47.2 ps. Run 33 signed off the top while the
partition's own sign-off was still running, so the ``levels`` check found
no partition run and the top's power left out the partitions (15.0 mW against
106.9 mW). The top needs the partition's whole run first, as ``make signoff``
orders it, and run 34 repeated it that way.

.. code-block:: text

    SIGNOFF PASS plane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS voqd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS scan shift: 26 items on both levels shift as predicted
    PASS clock tree: insertion and skew within limits at SS and FF
    PASS flat timing: setup and hold met in 4 mode and corner runs
    PASS targets: 9 items met
    over budget: u_plane1/desc_valid needs 947 ps of its maximum 940 ps
    over budget: u_plane2/desc_valid needs 947 ps of its maximum 940 ps

Both runs were made with ``--record``, so ``runs/signoff.csv`` holds their
figures and their ``record`` check is not applicable. Setup figures that
touch the register files are estimates, since their view is typical only.

==================================== ============== ==============
figure                               runs 27, 28    runs 32, 34
==================================== ============== ==============
partition setup, SS                  +86.7 ps       +67.7 ps
partition hold                       +15.3 ps       +17.1 ps
partition placed cells               5,472          5,297
top setup, SS                        +64.8 ps       +62.4 ps
top hold                             +14.9 ps       +13.0 ps
flat setup, worst                    +51 ps         +34 ps
flat hold, worst                     +12 ps         +12 ps
worst port setup, flat               +92 ps         +112 ps
worst port hold, flat                +35 ps         +49 ps
clk skew across both levels, SS      35.1 ps        21.4 ps
static drop, partition + top         0.92% + 1.66%  0.92% + 1.65%
==================================== ============== ==============

The worst flat hold path is the same kind before and after, and the
revision does not move it. It runs wholly in the top, from the scan input
port to the first flop of a top scan chain at FF in both modes. Before, it
was ``scan_in[1]`` to ``u_dispatch.u_request_stage.cont_drop_first_seq[4]``
(+11.7 ps), and after the top's re-route ``scan_in[2]`` to
``u_dispatch.u_continuation_queue.entry_dest[3][3]`` (+12.0 ps). Its input
delay counts from the register that ``at_mean_arrival`` picks in the flat
design, which lies in a partition (108 to 110 ps at FF) rather than in the
top, so flat timing reads it 1 to 3 ps worse than the top's own sign-off.
The worst flat setup path is the ``axi_phase`` output at SS (+34 ps),
against the same kind of reference.

The budget overrun of 7 ps on the west instances' descriptor outputs is
explained in ``doc/partition_budgets.rst``. The partition's side of those
paths is well inside its budget, so flat timing passes.

Not run here: ``make signoff`` from a clean checkout with the frozen set,
which follows with the release.
