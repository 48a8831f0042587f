Headland-VOQD specification
===========================

Headland-VOQD is a plane-aware virtual output queue request dispatcher. It
takes one request a cycle from an ingress core, each for 1 to 8 cells to one
of 512 destination devices, and sprays the cells over four fabric planes.
Each cell gets the destination's next reorder sequence number and goes to the
plane with the lowest backlog for that destination among those that reach it,
are healthy and have link credit. The block is built in ASAP7 at 800 MHz.

The design is one top level, ``voqd``, and one hardened partition,
``plane_slice``, placed four times as ``u_plane0`` to ``u_plane3``. Instance
``N`` serves plane ``N`` and keeps that plane's per-destination enqueue and
departure counters. The ports and every behaviour seen at them are given in
``interface.rst``. This document explains how the design meets them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - unit
     - job
   * - voqd
     - request stage
     - request port register, slot choice between the continuation queue, an
       AXI reach read and a new request, drop decision, ``req_ready``
   * - voqd
     - continuation queue
     - eight entries, one for each pass in flight
   * - voqd
     - sequence table
     - 128x64 SRAM with four 16-bit sequence numbers a word, read in cycle 1
       and written in cycle 2, with a one-deep bypass for the pass just
       behind
   * - voqd
     - reach table
     - 64x64 SRAM with one byte a destination, written over AXI4-Lite
   * - voqd
     - plane selector
     - eligibility, backlog correction, cell-to-plane assignment in two
       stages
   * - voqd
     - credit counters
     - one 7-bit counter a plane
   * - voqd
     - AXI4-Lite slave and register block
     - the port on ``axi_clk``, control and status registers, event counters
   * - voqd
     - clock and reset
     - divider with its clock gate and ``axi_phase``, reset synchronizers
       and sequencing
   * - plane_slice
     - counter arrays
     - enqueue, departure and departure-mirror 128x64 SRAMs, four lanes of a
       15-bit count and a parity bit a word
   * - plane_slice
     - forwarding network
     - the last ``FWD_DEPTH`` updates of each array, merged into every read
   * - plane_slice
     - lookup path
     - merged enqueue minus departure count of the destination's lane
   * - plane_slice
     - update paths
     - enqueue and departure read-modify-write loops, reset sweep
   * - plane_slice
     - descriptor stage
     - two 33-bit descriptors a cycle, credit forwarding, ``desc_active``

Memories
--------

All fourteen memories are the platform's two-port register files, with one
synchronous read port and one write port with a per-bit mask, every pin on the
left edge on M4. Each partition holds three ``fakeregfile_128x64`` and the top
holds one ``fakeregfile_64x64`` (reach) and one ``fakeregfile_128x64``
(sequence). Both ports of each run on ``clk``. Each sits behind a wrapper
(``sram_128x64``, ``sram_64x64``) with a behavioural model of our own, since
the shipped model does not have the LEF's pins. The macros have typical
Liberty only, so every timing figure through them is an estimate and carries
a 10% derate.

Pipeline
--------

The pipeline of a pass is given cycle by cycle in ``interface.rst``. Here we
explain the two loops that set its shape.

The enqueue counter word that a partition reads in cycle 2 is the base of the
increment it writes at the end of cycle 9. Between the two, up to seven more
passes can write the same word, and the SRAM returns none of them. The
forwarding window therefore holds the last ``FWD_DEPTH`` write-backs, each as
a whole 64-bit word with its address, and every read takes the newest matching
entry, else the SRAM data. A write-back must reach the increment of the next
pass to the same word one cycle later, so the path from the write-back
register through the window compare and merge into the next increment is a
one-cycle loop. The departure loop has the same form with a shorter distance:
the departure register, a read of the departure array, the merge and the
increment, written to both the departure array and its mirror. The mirror
exists only to give lookups a read port of their own every cycle.

The plane selector needs every earlier assignment to the same destination.
The partition's backlog, registered at the end of cycle 4, holds every
enqueue write-back registered by the end of cycle 3, which covers passes six
and more ahead. Selector stage 1 adds the per-plane cell counts of passes 2 to
5 ahead from its own registered history, and stage 2 adds the pass just
ahead, whose decision is registered only at the end of cycle 6. Stage 2 also
takes each plane's credit counter after that pass's decrement. In this way
each choice sees every earlier assignment and credit exactly, as the first
review required (finding R1).

``FWD_DEPTH``
~~~~~~~~~~~~~

The natural depth is the enqueue read-to-write distance, 8, and the depth is
never set above it, because older entries only repeat what the SRAM returns.
It may be lowered toward 6 only if the partition comes out above its estimate
of 19,000 cells. Below 8 the request stage holds a pass in its port register
while its counter word (``dest[8:2]``) matched, in the cycle before, the word
of a pass in cycles ``FWD_DEPTH`` + 1 to 8 that can still write it. A pass
past stage 2 can write only if it placed cells, and a request with a bad cell
count writes nothing, so it is never held. A held pass keeps the tie pointer
of its handshake, and its cycle 0 is the last cycle that it spends in the
port register, so it reads the reach table and the counters in the cycle
after it leaves. ``req_ready`` is low while a pass is held, and the held
pass enters the pipeline ahead of any waiting continuation. The
continuation queue keeps one entry for each pass in flight, so it never
overflows while passes are held. The first synthesis and the decision are
recorded below under Sizes.

Continuations
~~~~~~~~~~~~~

A pass that cannot place all its cells is never held at the selector. Its
remaining cells go to the continuation queue with their sequence numbers
already reserved, and the queue's head takes the next slot. Keeping every pass
moving keeps every read-to-write distance fixed, so the window never runs
short. While any continuation waits or is in flight ``req_ready`` is low,
which keeps a newer request from taking the credit that an older
continuation waits for (second review, S2). The transmitters keep draining
while the request port is held, so the hold costs no throughput as long as
each transmitter buffers at least 32 descriptors (``interface.rst``, "Plane
transmitters").

Clocking
--------

================ ====================================== ========= ======
clock            source                                 period    mode
================ ====================================== ========= ======
``clk``          port ``clk``                           1.25 ns   func
``axi_clk``      clock gate on ``clk``, enabled every   2.5 ns    func
                 other cycle (edges 1, 2, 5 of ``clk``)
``scan_clk``     port ``clk``                           10 ns     shift
================ ====================================== ========= ======

The clocks are related and none is asynchronous. Paths between ``clk`` and
``axi_clk`` are ordinary synchronous paths. The reach table's two ports are
both on ``clk``, and AXI writes reach it qualified by the phase (finding m3).
Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 40 ps of uncertainty
(80 ps on ``axi_clk``), hold at SS and FF with 8 ps. Clock insertion delay is
at most 595 ps on ``clk`` and 714 ps on ``axi_clk``, and skew at most 100 ps
across both levels.

The divider's enable flop is reset only by the AXI reset, through a ``clk``
register, so a core reset alone never stops or moves ``axi_clk``. During an
AXI reset the divider stops, and it restarts before the AXI registers leave
reset, so that their synchronous resets see two ``axi_clk`` edges (S5).

Modes and scan
--------------

``func`` has ``test_mode`` and ``scan_en`` at 0, ``shift`` has both at 1. Scan
is full: every flop except the reset synchronizers' is a scan flop
(``SDFHx*``), swapped in after the floorplan, and every clock gate is an ICG
cell with its test enable on ``scan_en``. In shift the divider's gate is held
open, so every scan flop shifts on ``scan_clk``. ASAP7 scan flops have no
asynchronous reset, so the RTL uses synchronous resets behind the
synchronizers. Each level has four chains of its own, and the top's ports
carry the partitions' chains as well (20 in all). Chains are stitched by
location after a first global placement, with a lockup latch where a chain
changes clock branch, and no chain ends on a synchronizer.

======== ======================= ============ ==============================
level    chain lengths           scan flops   notes
======== ======================= ============ ==============================
plane    346, 346, 346, 345      1,383        chain 3 inverts end to end
slice
voqd     326, 326, 326, 326      1,304        one lockup latch in chain 0,
                                              after its 98 ``axi_clk`` flops
voqd     327, 327, 327, 327      1,308        from release 1.2 (ECO 2): one
                                              flag register in each chain's
                                              ``clk`` section, every chain
                                              inverts
plane    348, 348, 348, 347      1,391        900 MHz grade: 8 spare flops
slice                                         among them, chain 3 inverts
voqd     330, 330, 330, 330      1,320        900 MHz grade: the flag
                                              registers and 12 spare flops
                                              among them, one lockup latch
                                              in chain 0, no chain inverts
======== ======================= ============ ==============================

The top's ten synchronizer flops stay out of the chains. Top chain ``k``
(``k`` = 0 to 3) is the top's own, and top chains 4 + 4N to 7 + 4N are the
chains of ``u_planeN``.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on ``clk``. Core logic sees only synchronous resets. The ready
outputs are gated by the synchronizer outputs without a clock edge, so no
transfer completes at the first edge of a reset (R9). That gate is a path
from the reset pin to an output, and it is constrained by a bounded maximum
delay. The AXI reset reaches ``req_ready``, the divider and the reach table
only through a further ``clk`` register (S4), so an AXI reset can never make
the dispatcher and the request source disagree about a handshake.

The slave's own readies are not gated, so it can still take a write after
the assertion that the master never sees. From release 1.6 (ECO 4) the
register block's commit and the reach table's AXI write are both qualified
by that further register, ``axi_run``, and the AXI reset holds the
registers when a write that was pending while ``axi_clk`` stopped commits
after the release. From release 1.7 (ECO 5) nothing writes the reach
table before its sweep (``interface.rst``, "AXI reset", step 4). A
write taken before A1, the first edge that samples the assertion, acts,
and one taken from A1 on never does (``interface.rst``, "Writes at the
assertion", which also gives the edges of releases 1.0 to 1.5).

The partition takes the top's registered core reset as its synchronous
``rst_n`` and registers it again at its edge.

Floorplan
---------

The floorplan and its derivation are in ``floorplan.rst``. In short, the
partition is a 1.6:1 outline at 54% utilization with its lookup pins on the
south edge at the west end and its plane pins on the east edge. The top is
1.25:1 with the four partitions in a 2 x 2 cluster in the north, the south
row mirrored about the x axis, a 12 um spine between the rows and a 12 um
column channel, the top's own logic and SRAMs in the strip to the south, and
the PLL keep-out in the south-east corner.

Sizes
-----

The first synthesis of the partition at the natural depth of 8 gave 3,434
cells and 1,348 flops, and 3,154 cells at a depth of 6. With scan-ready flops
and every register kept by name for the equivalence checks it gives 4,012
cells, 1,383 flops and 1,456 um\ :sup:`2` including the three register files.
That is far below the estimate of 19,000 cells, so the depth stays at 8, the
read-to-write distance, and the planned size is corrected instead: the
forwarding window holds 8 x 72 bits on the enqueue loop and 2 x 72 on the
departure loop, and the merges are 64-bit multiplexers, which in ASAP7 come
to a few thousand cells, not the planned 19,000.

The top's own logic synthesizes to about 5,100 cells including its two
register files, against an estimate of 14,000. Both levels together hold
about 30,700 placed cells with the four partitions (sign-off runs 20 and 21).

========================= ==================== ============================
figure                    plane_slice          voqd
========================= ==================== ============================
synthesized cells         4,012                5,119 (partitions as blocks)
die                       70.848 x 44.280 um   181.008 x 145.260 um
die area                  3,137 um\ :sup:`2`   26,293 um\ :sup:`2`
utilization at floorplan  54.1%                --
========================= ==================== ============================

The outlines are computed from the synthesized area by the floorplan scripts,
so they follow the netlist (``floorplan.rst``).

Partition budgets
-----------------

One constraint set serves all four instances. Its derivation is in
``partition_budgets.rst``.

Speed grades
------------

Release 1.2's design also comes as a 900 MHz grade, with ``clk`` at
1.111 ns and the same function, macros, outlines and pin edges. Its targets,
budgets and their derivation are in ``grade_900.rst``.

Parity flag and plane health
----------------------------

Up to release 1.1 a counter parity error only sets the partition's sticky
``backlog_parity``, which software reads in ``PARITY_ERROR``. The selector
keeps giving cells to that plane by backlogs that can no longer be trusted,
until software clears the plane's health bit. From release 1.2 the core
treats the plane as unhealthy while its flag is set, in both places where it
reads health (the drop decision in cycle 2 and eligibility in cycle 6). The
change is made as an ECO on the routed top (ECO 2), so the partition, its
pins and its frozen budgets stay as they are.

``backlog_parity`` comes from a partition register, and its frozen output
budget is -65 / 550 ps. The revision's margins leave the top at most 500 ps
of it. We had to decide whether the flag can gate health directly, as a
combinational input of both health reads, or needs a register of its own in
the top. We timed the gate on ECO 1's routed database
(``eco/voqd_parity_estimate.tcl``, ``make eco-parity-estimate``): the gate
takes the place of the inverter behind each health register, and the flag's
route is timed at the delay per micron of its present, buffered route. The
worst endpoint is the same for all four instances, the sequence table's
bypass register, loaded in cycle 2 through the drop decision. The register
file's write enable, with its larger setup, has more slack.

========== ========= ============ ============ ================= =================
instance   use now   route to the use with a   use with a        minimum use with
                     gate         gate         register          a register
========== ========= ============ ============ ================= =================
u_plane0   446 ps    153 um       581 ps       446 ps            68 ps
u_plane1   252 ps    100 um       490 ps       252 ps            35 ps
u_plane2   242 ps    88 um        478 ps       242 ps            29 ps
u_plane3   344 ps    138 um       542 ps       344 ps            61 ps
========== ========= ============ ============ ================= =================

With a gate, ``u_plane0`` would use 581 ps, over the budget itself, and
``u_plane3`` 542 ps, over the margin. Even at the LVT repeater delay of
``partition_budgets.rst`` (0.76 ps a micron) ``u_plane0`` would need about
505 ps. The two west instances would stay within 10 to 22 ps of the margin.
The register is timed beside the health register, with that register's
setup and hold at its data pin and the same route, at SS for the maximum
and at FF for the minimum. Its path is shorter than the present path into
the register block's read multiplexer, so the maximum use stays as it is
now, and its minimum use stays at least 63 ps above the margin's floor of
-35 ps. So the flag is registered in the top, one register per plane placed
beside the health logic that it joins, and the gate reads that register.

Each new register goes into one of the top's four chains, in the chain's
``clk`` section, so every chain grows from 326 to 327 flops and, being of
odd length, inverts end to end. One register a chain keeps the chains
within one flop of each other, as the chain check requires.

The register moves every edge below by one cycle against a gate. A lookup
that reads a bad lane sets the flag at the end of its cycle 3, and the top's
register takes it at the end of cycle 4, so the first pass that sees the
plane unhealthy in cycle 2 is the third behind the pass that found the
error. The finder, the two passes behind it and the pass just ahead of it
all reach cycle 6 after the register has risen, so the plane is not
eligible for any of them. ``interface.rst`` gives these edges exactly.

Verification
------------

The reference model and the top-level testbench are written from
``interface.rst`` alone. The bench checks every descriptor and register read
against the model and checks the invariants of the interface on its own. The
counter pipeline and the messages between the top and a partition were
model-checked in Murphi before the partition's counter logic was written
(``models.rst``). The findings of both design reviews and the runs that cover
them are in ``design_review.rst``.

Bench runs
~~~~~~~~~~

================== =========================================================
run                what it does
================== =========================================================
``workload``       sustained traffic above four cells a cycle, prints
                   ``FIGURE cells_per_kcycle``, gives the activity for power
``random``         random traffic with same-destination and same-word bursts
                   (two seeds)
``core_reset``     core reset alone in mid-traffic, first-cycle request
``axi_reset``      AXI reset alone in mid-traffic, first-cycle access
``reset_edges``    each reset between clock edges with valid and ready high
``axi_traffic``    AXI4-Lite accesses meeting traffic
``errors``         credit overflow, bad cell counts, unreachable destinations
``selector``       review cases R1, S1 and S2
``health``         continuation drops and head-of-line blocking
``backlog_limit``  the 32,765 backlog bound
``counters``       counter sweeps across a core reset, departures above 256
                   on one lane, stray departures while a plane is inactive
================== =========================================================

From release 1.2 the bench is patched with the design (ECO 2). The
``health`` run becomes ``parity_health,health``, and ``parity`` expects a
flagged plane to take no cells until the core reset.

================== =========================================================
run                what it adds in release 1.2
================== =========================================================
``parity_health``  a parity error found in traffic, with both drop counters,
                   the log and the last descriptor on the plane checked
                   exactly; a plane that is a destination's only healthy
                   reachable one; a continuation waiting for the flagged
                   plane's credit; a core reset and an AXI reset with a
                   flag set; a plane flagged and written healthy; a bad
                   departure lane copied into the mirror, a bad mirror lane
                   mended, and requests with bad cell counts that raise no
                   flag
================== =========================================================

The bench's AXI4-Lite master drives noise on every address and data line
while that line's valid is low, and keeps a read's address on
``axi_araddr`` from ``axi_arvalid`` until the read's response. The bench
therefore can't show a slave that acts on ``axi_araddr`` after the
handshake.

AXI4-Lite read test
~~~~~~~~~~~~~~~~~~~

``tests/axi_read/voqd_axi_read_tb.sv`` is a directed test at the ports of
``voqd``, run by ``make axi-read`` with seeds 1 to 3. Its master writes
every reach word with a value drawn from the seed and then reads each reach
word twice, with 16 reads each of ``ID``, ``PLANE_HEALTH`` and an unmapped
address among them, in an order drawn from the seed; ``axi_bready`` and
``axi_rready`` are low in a quarter of the cycles. From the ``axi_clk`` edge
at which the slave takes a read until the edge at which its response is
accepted, the master drives a fresh value on ``axi_araddr`` in every ``clk``
cycle. Every read must answer for the address taken at its handshake. A
read of a reach word lasts more than one cycle, since it waits for the
reach table's read port, so a slave that acts on the address lines after
the handshake answers it wrongly. With ``+hold_araddr`` the master keeps the
address until the response, as the bench's master does.

Faults the tests must find
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rtl-faults`` (in CI) puts each one-line fault of its list into a
copy of the RTL, builds the AXI4-Lite read test on the copy, and requires
each of the fault's runs to end with AXI READ FAIL and the fault's message;
the same runs on the unchanged RTL, built by the same command, must pass.
The edit must change exactly one line. ``runs/rtl_faults.rst`` records its
runs.

===================== ============================================ =====================
fault                 change                                       runs that must fail
===================== ============================================ =====================
``read_address_load`` ``voqd_axi_slave.sv``: the read address      AXI4-Lite read test,
                      loads in every cycle but the one in which    seeds 1, 2 and 3
                      the slave takes a read
===================== ============================================ =====================
