Top AXI outputs, runs 8 to 17
=============================

.. image:: voqd_layout.png

Up to run 14 every top-level path met setup but five, the AXI ready and
valid outputs (``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid``).

Failing path
------------

The outputs are gated by ``u_clock_reset.u_axi_port_sync``, a reset
synchronizer on ``axi_clk``, whose clear pin is driven by the clk register
``u_clock_reset.u_axi_reset_sync.sync_reset_n``. The timer follows the clear
to the synchronizer's output, so a clk edge launches a path that ends at an
output timed on ``axi_clk``. The worst launch is the clk edge half an
``axi_clk`` period before the capture, which leaves 1250 ps less the
1000 ps output budget and 80 ps of uncertainty. From sign-off's SS report of
run 10 (times in ns)::

    1.4766 ^ u_clock_reset.u_axi_reset_sync.sync_reset_n$_DFF_PN0_/CLK
    1.5396 ^ u_clock_reset.u_axi_reset_sync.sync_reset_n$_DFF_PN0_/QN
    1.6175 ^ hold4394/Y (BUFx2_ASAP7_75t_R)
    1.6902 ^ u_clock_reset.u_axi_port_sync.sync_reset_n$_DFF_PN0_/QN
    1.7524 v output3717/Y (BUFx6f_ASAP7_75t_L)
    1.7534   data arrival time
    1.6398   data required time

Three of the 277 ps from the clock pin to the port are hold buffers (78 ps),
which repair put in for the removal check of the same synchronizer's clear
pin against ``axi_clk``, at its 20 ps hold margin. Without them the path
would still miss by about 36 ps at SS, because the two flops, an inverter,
the gate and the port buffer need more than the 170 ps left. The flow could
not close it.

Resolution
----------

The gate's output falls only through its clear, from ``axi_rst_n``, and
rises only at a release, so a path launched by clk through the clear carries
no event to the outputs. The constraints now declare it false, with the
reason beside it, and an assertion in ``voqd_clock_reset`` checks that the
gate is closed whenever the AXI reset's synchronizer releases. The bound
from ``axi_rst_n`` to the outputs stays. Sign-off then failed its sdc check
in the shift mode (run 16), where ``clk`` does not exist, so the exception is
read in the functional mode alone.

Figures
-------

============================= ========== ========== ========== ==========
figure                        run 8      run 10     run 14     run 17
============================= ========== ========== ========== ==========
output setup at SS, worst     -102.7 ps  -113.6 ps  -119.6 ps  met
output setup at TT, worst     -23.8 ps   -31.9 ps   -34.5 ps   met
setup slack, worst            -102.7 ps  -113.6 ps  -119.6 ps  +70.4 ps
hold slack, worst             +16.0 ps   +16.9 ps   +18.4 ps   +17.7 ps
============================= ========== ========== ========== ==========

All figures are sign-off's. Run 8 was timed against partition models
without wires (``partition_views.rst``), and run 14 took a change of the
register block.
