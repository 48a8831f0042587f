Top sign-off, runs 13 to 24
===========================

The top ``voqd`` had five whole sign-off runs. The layout checks (placement,
grid, routing, drc, lvs, macros) passed in all of them. Timing, drop and the
sdc check failed on the way and were mended, as the table shows. The other
failures concerned the RTL, the testbench and the configuration, and were
mended by their owners, so that in run 22 only a pending row that no longer
matched a failure was left. With the row removed, run 24 passed whole.

================ ======== ======== ======== ======== ======== ========
check            run 13   run 16   run 18   run 20   run 22   run 24
================ ======== ======== ======== ======== ======== ========
slack            open (a) pass     pass     pass     pass     pass
ir               fail (b) fail (b) pass     pass     pass     pass
sdc              pass     fail (c) pass     pass     pass     pass
levels           fail (d) open     open     fail (h) pass     pass
structure        fail (e) fail (e) fail (e) open (e) pass     pass
gatesim          fail (f) fail (f) fail (f) open (f) fail (i) pass
mutants          fail (g) fail (g) fail (g) fail (i) pass     pass
drc, lvs,        pass     pass     pass     pass     pass     pass
routing
record           --       --       --       --       --       pass
verdict          FAIL     FAIL     FAIL     FAIL     FAIL     PASS
================ ======== ======== ======== ======== ======== ========

(a) The AXI outputs through the port synchronizer's clear
(``voqd_axi_outputs.rst``), listed as pending then.

(b) Static drop over 2%, first at the reach table, then at the partitions
(``voqd_power_grid.rst``).

(c) ``constraints/voqd.sdc`` named ``clk`` in the shift mode, where only
``scan_clk`` exists. The exception is now read in the functional mode
alone.

(d) The partition's last run had failed, and the top's RTL had changed since.
Once the partition's run is OPEN, the top's ``levels`` is open too.

(e) ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are unread and not listed
under ``[[allow]]``.

(f) Every run stops at the assertion in ``slice_enqueue_update.sv`` line 96
from random start states.

(g) The testbench's workload fails on the RTL as Yosys reads it.

(h) The partition's RTL changed after its run 19, without a change of its
netlist.

(i) The check itself passed, and only its pending row, which nothing failed
under any more, failed. The row was removed.

Figures
-------

.. code-block:: text

    setup_slack_ns=0.06484 hold_slack_ns=0.014886 period_ns=1.25
    die_area_um2=26293 core_area_um2=25655 cell_area_um2=1193.8
    wire_length_um=80109 power_mw=107.22 synth_cells=5113
    SIGNOFF PASS voqd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================== ========== ==========
figure                              run 24     limit
=================================== ========== ==========
largest clk latency, SS late        240.6 ps   595 ps
largest axi_clk latency, SS late    223.7 ps   714 ps
mean register arrival, clk, SS      204.0 ps   --
register skew                       21.5 ps    100 ps
clock slew at registers             29.0 ps    60 ps
static drop, VDD                    1.66%      2%
setup slack, SS                     +64.8 ps   0
hold slack                          +14.9 ps   0
=================================== ========== ==========

The largest latencies are the flow's, on its own extraction, and fall on the
reach table's read clock. The rest are sign-off's.

The drc check ran on 57 of the die's 285 windows, and the markers in rules
that stock blocks break too were not judged. The partitions are timed by
their Liberty models, not flat, and the top's ``clock_latency_ns`` and
``clock_skew_ns`` count its own registers alone. The clock-arrival window at
the partitions is checked by the flow (``clock_arrival.rpt`` of the top's
stages), where every partition lay within 6 ps of the top's mean at SS.
