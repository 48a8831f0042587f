Partition views without wires, runs 8 and 9
===========================================

The partition's timing models were first written from the routed database
with its wires extracted but never handed to the timer, so every arc in them
was timed on pin loads alone. The top (run 8) was placed, routed and timed
against those models.

Diagnosis
---------

The partition's final stage reported a mean register arrival of 82.9 ps at
SS, while sign-off read 117.6 ps from the same layout::

    clock_arrival_clk_func_SS_ns=0.1175540643528561
    clock_latency_ns=0.1175540643528561

The extraction in the final stage and in the view sessions wrote its
results nowhere the timer reads. The clock tree paths in the SS model
(``max_clock_tree_path`` of ``clk``) were 30 to 35 ps short, and every
clock-to-output arc was short by that and by its own wire.

Fix
---

The final stage writes the extracted parasitics to ``final.spef`` and reads
them back before it reports, and each view session reads that file before
it writes its model. The abstract and the models are written from the final
database only.

Result
------

======================================== =========== ===========
figure                                   run 8       run 9 and 10
======================================== =========== ===========
partition mean arrival, SS, flow         82.9 ps     118.8 ps
partition mean arrival, SS, sign-off     117.6 ps    117.6 ps
clock tree path in the SS model          90 to 122   119 to 150
                                         ps          ps
top output setup at SS, sign-off         -102.7 ps   -113.6 ps
top hold, sign-off                       +16.0 ps    +16.9 ps
======================================== =========== ===========

The top's setup slack is set by the AXI output paths in both runs
(``voqd_axi_outputs.rst``). The top's own final stage had the same fault as
the partition's, so only sign-off's figures are given for run 8.
