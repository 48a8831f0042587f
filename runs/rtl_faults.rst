One-line faults that the tests must find
========================================

``make rtl-faults`` (``tests/bench.mk``) puts each one-line fault of its
list into a copy of the RTL, builds the AXI4-Lite read test
(``tests/axi_read/voqd_axi_read_tb.sv``) on the copy with Verilator at the
design's clock, and runs the fault's named runs. Each must end with AXI
READ FAIL and a message that matches the fault's pattern. The same runs on
a build of the unchanged RTL by the same command must end with AXI READ
PASS, and the edit must change exactly one line of its file. CI runs it
after the top's bench.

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

The top's bench can't show it. Its master keeps a read's address on
``axi_araddr`` from ``axi_arvalid`` until the response, so the register
reloads the same address, and every run of the bench passes on the fault.

The AXI4-Lite read test drives a fresh value on ``axi_araddr`` in every
``clk`` cycle from the edge at which the slave takes a read until the edge
at which its response is accepted. Its seeds 1, 2 and 3 are the fault's
runs.

The runs
--------

On 2026-12-23, in the working tree, on builds of the sources of commit
``3bd6b8d`` (the last line of each run; ``2`` is SLVERR, ``0`` OKAY):

============ ============== ================ ==================================================
seed         master         RTL              fault
============ ============== ================ ==================================================
1            noise          PASS, 4,352      FAIL, cycle 1212: read of 0x988 (address taken in
             after taking   cycles           cycle 1205) returned 0x00000000 with 2, expected
                                             0x8a361c16 with 0
2            noise          PASS, 4,300      FAIL, cycle 1204: read of 0x82c (taken in cycle
                                             1197) returned 0x00000000 with 2, expected
                                             0x4dbe96b2 with 0
3            noise          PASS, 4,348      FAIL, cycle 1176: read of 0x9b4 (taken in cycle
                                             1169) returned 0x00000000 with 2, expected
                                             0x88403016 with 0
1            holds          PASS, 4,342      PASS, 4,342 cycles
             (+hold_araddr)
2            holds          PASS, 4,326      PASS, 4,326 cycles
3            holds          PASS, 4,298      PASS, 4,298 cycles
============ ============== ================ ==================================================

Each passing run answered 128 writes and 304 reads, 256 of them of reach
words. Each failing read is of a reach word (0x800 to 0x9FC) and returned
SLVERR with 0: the address had moved to the noise, which named no mapped
register. The runs with ``+hold_araddr`` show that a master that keeps the
address until the response leaves the fault unseen, as the top's bench does.

In the clean clone of commit ``3bd6b8d`` that ``.ci/run`` ran with an
empty home folder, 2026-12-23, which passed 37 of 37 steps in 15 minutes,
with the lock check passing in each of the 14 configurations that CI runs
(step ``rtl-faults``)::

  PASS rtl_fault_read_address_load_design: seed=1 passed: AXI READ PASS: 128 writes and 304 reads (256 of reach words) answered rightly in 4352 cycles
  PASS rtl_fault_read_address_load_design: seed=2 passed: AXI READ PASS: 128 writes and 304 reads (256 of reach words) answered rightly in 4300 cycles
  PASS rtl_fault_read_address_load_design: seed=3 passed: AXI READ PASS: 128 writes and 304 reads (256 of reach words) answered rightly in 4348 cycles
  PASS rtl_fault_read_address_load: seed=1 failed: AXI READ FAIL: cycle 1212: read of 0x988 (address taken in cycle 1205) returned 0x00000000 with 2, expected 0x8a361c16 with 0
  PASS rtl_fault_read_address_load: seed=2 failed: AXI READ FAIL: cycle 1204: read of 0x82c (address taken in cycle 1197) returned 0x00000000 with 2, expected 0x4dbe96b2 with 0
  PASS rtl_fault_read_address_load: seed=3 failed: AXI READ FAIL: cycle 1176: read of 0x9b4 (address taken in cycle 1169) returned 0x00000000 with 2, expected 0x88403016 with 0

The check on bad input
----------------------

``make rtl-faults`` was seen to fail, on 2026-12-23 in the working tree:

* with the fault's runs given as ``seed=1,hold_araddr``: ``FAIL
  rtl_fault_read_address_load: seed=1,hold_araddr passed, where the fault
  should fail it``;
* with a message that the runs do not print (``AXI READ FAIL: write to``):
  ``failed without the fault's message``, for each run;
* with the fault's build in place of the unchanged RTL's: ``did not pass``,
  for each run;
* with an edit that changed no line, and one that changed four: ``the edit
  changed 0 lines, not one`` and ``the edit changed 4 lines, not one``.

What was not run
----------------

The test and the fault were run on the top's RTL at ``FWD_DEPTH`` 8 and
800 MHz alone; the patched copies of the later releases carry the same
slave, and neither was run on them. The test makes no reset while a read
is open and sends no requests. No layout or sign-off run was made with it:
the figures of every release are those of its own runs, at its own commit.
