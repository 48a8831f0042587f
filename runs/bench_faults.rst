One-line faults that the bench must find
========================================

``make bench-faults`` (``tests/bench.mk``) puts each one-line fault of its
list into a copy of the RTL, builds the top's bench on the copy with
Verilator at the design's forwarding depth and clock, and runs the fault's
named runs. Each must end with BENCH FAIL and a message that matches the
fault's pattern. The same runs on a build of the unchanged RTL by the same
command must end with BENCH PASS, and the edit must change exactly one
line of its file. CI runs it after the top's bench.

``read_address_load``
---------------------

The fault inverts the condition under which the AXI4-Lite slave loads the
read address (``rtl/voqd/voqd_axi_slave.sv``, line 112)::

    old: if (read_taken) begin
    new: if (!(read_taken)) begin

The register then loads ``axi_araddr`` in every cycle but the one in which
the slave takes a read. At the taking edge it holds the address of the
cycle before, which is the read's own, since ``axi_arready`` rises only one
cycle after ``axi_arvalid``, and the address holds while its valid waits.
A read of a register other than a reach word is done in its first execute
cycle, so it answers rightly. A read of a reach word waits for the reach
table's read port, and from the second edge of its execution it acts on
what the master drives on ``axi_araddr`` after the handshake.

The bench's master drives noise on ``axi_araddr`` from the edge at which
the slave takes a read until the response, from a generator of its own
that no other line uses, so such a read acts on another address.

The runs
--------

In the clean clone of commit ``9ff87f1`` that ``.ci/run`` ran with an
empty home folder, 2026-12-23, which passed 37 of 37 steps in 22 minutes
(step ``bench-faults``)::

  PASS bench_fault_read_address_load_design: test=axi_traffic passed
  PASS bench_fault_read_address_load_design: test=random,seed=1 passed
  PASS bench_fault_read_address_load_design: test=axi_reset passed
  PASS bench_fault_read_address_load: test=axi_traffic failed: BENCH FAIL: cycle 777: read of 0x8a0 (address taken in cycle 771) returned 0x00000000 with 10, expected OKAY
  PASS bench_fault_read_address_load: test=random,seed=1 failed: BENCH FAIL: cycle 2427: read of 0x820 (address taken in cycle 2421) returned 0x00000000 with 10, expected OKAY
  PASS bench_fault_read_address_load: test=axi_reset failed: BENCH FAIL: cycle 615: read of 0x800 (address taken in cycle 609) returned 0x00000000 with 10, expected OKAY

Each failing read is of a reach word (0x800 to 0x9FC) and returned SLVERR
(``10``): the address had moved to the noise, which named no register.

In the working tree on 2026-12-23, on builds of the same sources, all
twelve runs of the top's bench (the design file's plusargs) were run on
each:

============================== ================= ===========================
run                            unchanged RTL     fault
============================== ================= ===========================
``workload``                   BENCH PASS        BENCH PASS
``random`` seed 1              BENCH PASS        FAIL, cycle 2427, 0x820
``random`` seed 2              BENCH PASS        FAIL, cycle 2153, 0x874
``core_reset``                 BENCH PASS        FAIL, cycle 705, 0x850
``axi_reset``                  BENCH PASS        FAIL, cycle 615, 0x800
``reset_edges``                BENCH PASS        BENCH PASS
``axi_traffic``                BENCH PASS        FAIL, cycle 777, 0x8a0
``errors``                     BENCH PASS        BENCH PASS
``selector``                   BENCH PASS        BENCH PASS
``health``                     BENCH PASS        BENCH PASS
``backlog_limit``              BENCH PASS        BENCH PASS
``parity,counters``            BENCH PASS        BENCH PASS
============================== ================= ===========================

Which reads the six runs that pass on the fault make was not traced.

The check on bad input
----------------------

``make bench-faults`` was seen to fail, on 2026-12-23 in the working tree:

* with the master of commit ``d7e87e1``, which kept the address until the
  response: the fault's three runs passed, and the target failed with
  ``FAIL bench_fault_read_address_load: test=axi_traffic passed, where the
  fault should fail it`` and the same line for the other two runs;
* with a message that the runs do not print (``returned 0x12345678``):
  ``failed without the fault's message``, for each run;
* with the fault's build in place of the unchanged RTL's: ``did not pass``,
  for each run;
* with an edit that changed no line, and one that changed four: ``the edit
  changed 0 lines, not one`` and ``the edit changed 4 lines, not one``.

What was not run
----------------

The fault was run on the top's RTL at ``FWD_DEPTH`` 8 and 800 MHz alone.
The patched copies of the later releases carry the same slave and the same
bench, and CI runs their bench checks with the new master, but the fault
was not put into them. No layout or sign-off run was made with this bench:
the figures of every release are those of its own runs, at its own commit.
