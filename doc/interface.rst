Headland-VOQD interface
=======================

Headland-VOQD takes one request a cycle from an ingress core and spreads its
cells over four fabric planes. Each cell leaves on one plane port as a 33-bit
descriptor. This document gives everything that can be seen at the ports and
registers of the top level ``voqd`` and of its partition ``plane_slice``. The
testbench and the reference model are written from it.

Conventions
-----------

All ports are synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``axi_clk``, and the two reset inputs. A transfer on a
valid/ready pair completes at a rising edge of its clock when both are high.
Cycle numbers count ``clk`` cycles. For a request, cycle 0 is the cycle in
which ``req_valid`` and ``req_ready`` are both high, so the request is taken at
the rising edge that ends cycle 0. Bit 0 is the least significant bit. A
destination ``D`` is a 9-bit number from 0 to 511.

Top-level ports
---------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== =================================================
port           dir   width  function
============== ===== ====== =================================================
``clk``        in    1      core clock, 800 MHz (1.25 ns)
``rst_n``      in    1      core reset, active low, asynchronous assertion
``axi_rst_n``  in    1      AXI domain reset, active low, asynchronous assertion
``axi_phase``  out   1      high in each ``clk`` cycle that ends with a rising
                            edge of ``axi_clk``
``test_mode``  in    1      0 in functional mode, 1 in scan shift mode
``scan_en``    in    1      scan shift enable
``scan_in``    in    20     scan chain inputs
``scan_out``   out   20     scan chain outputs
============== ===== ====== =================================================

Request port
~~~~~~~~~~~~

============== ===== ====== =================================================
port           dir   width  function
============== ===== ====== =================================================
``req_valid``  in    1      a request is offered
``req_ready``  out   1      the dispatcher takes a request at this edge
``req_dest``   in    9      destination device
``req_cells``  in    4      number of cells, 1 to 8
``req_tag``    in    8      source tag, copied into every descriptor
============== ===== ====== =================================================

A request that has not been taken may be withdrawn or changed.

AXI4-Lite port
~~~~~~~~~~~~~~

The port has 12-bit byte addresses and 32-bit data. There are no protection
signals; the register block treats every access alike.

================ ===== ====== ================================================
port             dir   width  function
================ ===== ====== ================================================
``axi_awvalid``  in    1      write address valid
``axi_awready``  out   1      write address ready
``axi_awaddr``   in    12     write byte address (bits 1:0 ignored)
``axi_wvalid``   in    1      write data valid
``axi_wready``   out   1      write data ready
``axi_wdata``    in    32     write data
``axi_wstrb``    in    4      write byte strobes
``axi_bvalid``   out   1      write response valid
``axi_bready``   in    1      write response ready
``axi_bresp``    out   2      ``00`` OKAY, ``10`` SLVERR
``axi_arvalid``  in    1      read address valid
``axi_arready``  out   1      read address ready
``axi_araddr``   in    12     read byte address (bits 1:0 ignored)
``axi_rvalid``   out   1      read data valid
``axi_rready``   in    1      read data ready
``axi_rdata``    out   32     read data
``axi_rresp``    out   2      ``00`` OKAY, ``10`` SLVERR
================ ===== ====== ================================================

Plane ports
~~~~~~~~~~~

Each plane ``N`` (0 to 3) has the following group. The groups leave the east
edge from north to south in plane order.

===================== ===== ====== ===========================================
port                  dir   width  function
===================== ===== ====== ===========================================
``pN_desc_valid``     out   2      bit 0: descriptor 0 valid, bit 1:
                                   descriptor 1 valid (only with bit 0)
``pN_desc_data``      out   66     descriptor 0 in bits 32:0, descriptor 1 in
                                   bits 65:33
``pN_desc_active``    out   1      the plane counts credit returns and
                                   departures
``pN_dep_valid``      in    1      one cell of this plane has departed
``pN_dep_dest``       in    9      destination of the departed cell
``pN_credit``         in    2      credits returned in this cycle, 0 to 2
===================== ===== ====== ===========================================

A descriptor is 33 bits: ``{dest[8:0], tag[7:0], seq[15:0]}``, with the
destination in bits 32:24, the tag in bits 23:16 and the sequence number in
bits 15:0. Descriptor 1, when present, has the next sequence number after
descriptor 0 and the same destination and tag. Data bits of a descriptor
whose valid bit is low are not specified.

Partition ports
---------------

``plane_slice`` instance ``u_planeN`` serves plane ``N``. Its plane-edge ports
connect straight to the top-level ports of plane ``N``, and its other ports to
the top's own logic.

===================== ===== ====== ===========================================
port                  dir   width  function
===================== ===== ====== ===========================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronous core reset, active low, from a
                                   register of the top's core reset
``test_mode``         in    1      test mode
``scan_en``           in    1      scan shift enable
``scan_in``           in    4      scan chain inputs
``scan_out``          out   4      scan chain outputs
``lookup_valid``      in    1      a pass looks up its destination
``lookup_dest``       in    9      destination of the pass
``backlog_count``     out   15     backlog of that destination on this plane,
                                   in cycle 5 of the pass
``backlog_parity``    out   1      sticky parity error of this plane's
                                   counter words
``assign_count``      in    2      cells assigned to this plane, 0 to 2
``assign_dest``       in    9      destination of the assigned cells
``assign_tag``        in    8      tag of the assigned cells
``assign_seq``        in    16     sequence number of the first assigned cell
``credit_out``        out   2      credits forwarded to the top
``desc_valid``        out   2      to ``pN_desc_valid``
``desc_data``         out   66     to ``pN_desc_data``
``desc_active``       out   1      to ``pN_desc_active``
``dep_valid``         in    1      from ``pN_dep_valid``
``dep_dest``          in    9      from ``pN_dep_dest``
``credit_in``         in    2      from ``pN_credit``
===================== ===== ====== ===========================================

Every partition input is captured in a register at the partition edge, and
every output comes from a register, so each port has one register-to-register
path through the top.

Timing of a partition, in the cycles of the top's pipeline:

* ``lookup_valid`` and ``lookup_dest`` are driven in cycle 1 and captured at
  the end of cycle 1.
* ``backlog_count`` is valid in cycle 5, from a register loaded at the end of
  cycle 4. It counts every assignment that was captured at the partition
  edge by the end of cycle 2 of this pass (passes six and more ahead), and
  every departure that was on the plane port in cycle 0 of this pass or
  earlier.
* ``assign_*`` are driven in cycle 8 and captured at the end of cycle 8.
  ``assign_count`` = 0 means no cells, and the other fields are then ignored.
* ``desc_*`` carry the descriptors in cycle 10.
* ``credit_out`` is ``credit_in`` delayed by one register, and reads 0 while
  ``desc_active`` is low.

Clocks and modes
----------------

============ ================================= ========= ======
clock        source                            period    mode
============ ================================= ========= ======
``clk``      port ``clk``                      1.25 ns   func
``axi_clk``  clock gate on ``clk``, enabled    2.5 ns    func
             every other cycle
``scan_clk`` port ``clk``                      10 ns     shift
============ ================================= ========= ======

``axi_clk`` rises with every second rising edge of ``clk`` and is high for
half a ``clk`` period. ``axi_phase`` is high in the ``clk`` cycle that ends
with a rising edge of ``axi_clk``, so an AXI4-Lite master clocked by ``clk``
samples and launches on the ``clk`` edges that end a cycle in which
``axi_phase`` is high. While the AXI domain is in reset, ``axi_clk`` is
stopped and ``axi_phase`` is low.

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1, the divider's clock gate is held open, and every scan flop shifts on
``clk`` at 100 MHz. Top chain ``k`` for ``k`` from 0 to 3 covers the top's own
logic, and top chains 4 + 4N to 7 + 4N are chains 0 to 3 of ``u_planeN``. A
chain's length is given in the integration notes for each netlist. ASAP7
scan flops give the inverse of their data on the scan path, so a chain of odd
length inverts.

Resets
------

Each reset input is asserted asynchronously and released through a
synchronizer on ``clk``. No port accepts a transfer while the logic behind it
is in reset: ``req_ready`` is gated by the core reset's synchronizer output,
and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` by the AXI reset's synchronizer output, without a clock edge.
A reset that falls between two clock edges while ``req_valid`` and
``req_ready`` are high therefore completes no transfer at the next edge.
Edges after a release are counted from R, the first ``clk`` edge that
samples it.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The core reset reaches the core logic through a second synchronizer, within
three ``clk`` edges of its assertion, while ``req_ready`` falls at once. It
clears the request stage, the continuation queue, the selector's history and
the credit counters, and starts a 128-cycle sweep that clears the sequence
table and every counter array. ``req_ready`` is low from the reset's
assertion until every sweep has ended, and first high in the cycle that
starts at R+135. Each ``pN_desc_active`` falls within five ``clk`` edges of
the assertion, because it comes from a partition register behind the core
reset's registers, and rises when that partition's sweep has ended, so that
it is first high in the cycle that starts at R+134. Credit returns and
departures are ignored while ``pN_desc_active`` is low. The AXI4-Lite port,
the registers and the reach table are not affected, and ``axi_clk`` keeps
running. Requests in flight are lost, and their sequence numbers are cleared
with the table. A pass that reaches its drop decision within two cycles of
the assertion may still be counted. A credit return in the cycle in which
``rst_n`` falls may still be counted in ``CREDIT_ERROR``, and later returns
are ignored and not counted. No descriptor is sent while ``pN_desc_active``
is low. The status counters keep their values.

AXI reset (``axi_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI reset returns the AXI4-Lite slave and every register to its reset
value (the core sees ``PLANE_HEALTH`` as it stands up to the third ``clk``
edge after the assertion and its reset value from the fourth) and clears
the reach table with a sweep of 64 ``clk`` cycles after the release. Its
assertion reaches the core logic only through a second synchronizer on
``clk``, so it can't change ``req_ready`` between edges. The sequence:

1. The AXI readies, ``axi_bvalid`` and ``axi_rvalid`` fall at once.
2. Within three ``clk`` edges, ``req_ready`` falls, the divider stops
   ``axi_clk`` and ``axi_phase`` stays low.
3. At release, the divider restarts first. The AXI4-Lite slave and the
   register block are held in reset for two more ``axi_clk`` edges, so their
   synchronous resets act, and only then released. The AXI outputs stay
   gated until then, so no value from before the reset is seen.
4. The reach table is swept after the release. Nothing writes it while the
   AXI reset holds it, before R+9, and the sweep then clears the entries of
   destinations ``8k`` to ``8k+7`` at the edge R+9+k, for k from 0 to 63.
   Until its edge, a request reads an entry as the writes taken before A1
   ("Writes at the assertion") left it, and a read in the cycle that ends
   at that edge still returns that entry. An assertion during a sweep
   stops it after its write at A3.

``req_ready`` is low from step 2 to the end of the sweep, and the AXI readies
stay low until the sweep has ended. With no continuation left,
``req_ready`` is first high in the cycle that starts at R+73, and the slave
can take its first access at R+77. A request taken before step 2 completes
with the reach bits that its read returns (step 4). A pass held in the port
register below ``FWD_DEPTH`` 8 can read several cycles into the reset. An
AXI4-Lite transfer in flight at the assertion gets no response, and the
master must start again after the reset. The core keeps running, and credit
counters, sequence numbers and counter arrays are unchanged.

Writes at the assertion
^^^^^^^^^^^^^^^^^^^^^^^

Edges are counted from A1, the first ``clk`` edge after ``axi_rst_n``
falls, or the next one when the assertion comes within the setup and hold
window of the run synchronizer's first flop, which samples it at ``clk``
edges. With the spread of its input path that window is at most 145 ps
wide in the routed tops (``runs/eco4_reset_race.rst``).
A0, A2 and so on are the edges before and after A1. Whether a write acts depends only
on the ``axi_clk`` edge at which the slave takes it, with both valids high
and its own ready high:

* A write taken at an ``axi_clk`` edge before A1 acts as at any other time.
  Its registers, field and counters change at its commit edge, the next
  ``axi_clk`` edge, which is A1 or A2, and take their reset values from A4.
  A reach word written then keeps its new value until the sweep after the
  release clears it.
* A write taken from A1 until the port reopens never acts. No register,
  field or counter changes and no reach word is written. The slave can
  take such a write at A1 or A3 if ``axi_phase`` was high in the cycle
  before A1, and at A2 if it was low.

The commit and the reach table's AXI write are both qualified by
``axi_run``, the run synchronizer's output, which is low in every cycle
from A2 to R+3. A write taken at A1 reaches its commit cycle while
``axi_run`` is low. A write taken at A2 or A3, the last ``axi_clk`` edge
before the divider stops, keeps the slave's ``write_execute`` high while
``axi_clk`` is stopped, and its commit strobe rises in the first cycle
after the release in which ``axi_phase`` is high, ending at R+5. The AXI
reset holds every register until R+8, and the reach table takes no write
before R+9 (step 4), so that late commit changes nothing either.

The readies fall without a clock edge, within one ``axi_clk`` period of
the assertion with the output budget included, while the run
synchronizer samples the assertion at a ``clk`` edge. Near the assertion
the handshake at the port therefore doesn't tell the master whether a write
acted. A master can see a handshake at A1 or A2 for a write that never
acts, and, for an assertion just before A0, none for a write taken at A0
that acts. It never gets a response, because the port's ``axi_bvalid`` is
low by the first ``axi_clk`` edge at which the response could be seen. The
master must write again after the reset.

In the table, ``axi_phase`` is its value in the cycle before A1. A write
offered early is taken at the last ``axi_clk`` edge before A1, and one
offered late at a take edge from A1 on.

============================== ======== ============= =============== ===============
case                           taken at from release  releases 1.0    master sees
                                        1.6           to 1.5
============================== ======== ============= =============== ===============
``axi_phase`` 1, offered early A-1      acts at A1    acts at A1;     handshake, or
                                                      reach word at   none near the
                                                      A0              assertion; no
                                                                      response
``axi_phase`` 0, offered early A0       acts at A2    acts at A2;     as above
                                                      reach word at
                                                      A1
``axi_phase`` 1, offered late  A1       never acts    registers at    no handshake,
                                                      A3, reset       or one within
                                                      values at A4;   an ``axi_clk``
                                                      reach word at   period of the
                                                      A2              assertion; no
                                                                      response
``axi_phase`` 1, offered late  A3       never acts    never acts      no handshake,
                                                                      no response
``axi_phase`` 0, offered late  A2       never acts    registers       as for A1
                                                      never; reach
                                                      word at A3
============================== ======== ============= =============== ===============

Releases 1.0 to 1.5 differ as the last column but one shows. Their commit
was not qualified by the reset, so a register write taken at A1 acted at
A3, one cycle before the reset values (``PLANE_HEALTH``, the
``parity_ignore`` field of the 900 MHz grade, and a counter clear that the
reset repeats at A4). Their reach table took an AXI write one edge before
the commit edge and was not qualified either, so a reach write taken at A1
or A2 was written, and requests read it until the sweep cleared it, or
from A5 on, for destinations 0 to 7, read 0 (next paragraph). Every edge above was simulated on both releases' RTL
(``runs/eco4_edge_table.rst``), and release 1.7's RTL gives the same
table (``make eco5-edge-table-same``).

Releases 1.0 to 1.6 also wrote zeros to the entries of destinations 0 to
7 (``REACH`` words 0 and 1) at every ``clk`` edge from A5 to R+8, since
their sweep held the write port through the whole reset. A write to those
entries taken before A1 was lost, and a request that read them in that
time, which only a pass held in the port register below ``FWD_DEPTH`` 8
can do, was dropped without being counted.

Requests and descriptors
------------------------

A request of ``n`` cells for destination ``D`` with tag ``T`` reserves the
sequence numbers ``s`` to ``s + n - 1``, where ``s`` is ``D``'s next sequence
number, and makes one descriptor for each. Sequence numbers are 16 bits wide,
start at 0 after a core reset and wrap. Without contention, the descriptors of
a request taken in cycle 0 are on the plane ports in cycle 10.

``req_ready`` is high when all of these hold at the start of the cycle:

* neither domain is in reset, and neither sweep is running;
* no continuation is waiting in the queue or on its way through the pipeline;
* no AXI4-Lite read of the reach table is waiting for its slot;
* no pass is held in the port register, which happens only with
  ``FWD_DEPTH`` below 8 (specification, section ``FWD_DEPTH``).

A reach-table read waits from the second ``clk`` cycle after the slave takes
its address until the end of the first cycle whose slot holds no first pass.
With requests flowing it waits, and holds ``req_ready`` low, for two cycles.

A request with ``req_cells`` of 0 or above 8 is taken, reserves no sequence
number, and is counted in ``REQ_ERROR_COUNT``. It makes no pass, so it
reads no table, a waiting reach-table read takes its slot, and it is never
counted in ``DROP_COUNT``.

The pipeline
~~~~~~~~~~~~

=====  ====================================================================
cycle  step
=====  ====================================================================
0      handshake; the request is taken at the end of the cycle
1      reach and sequence table reads; destination sent to the partitions
2      drop decision; sequence number written back unless dropped
3-4    partitions read and merge their counters
5      backlog received from all four partitions
6      selector stage 1: eligibility, backlog corrected for passes 2 to 5
       ahead
7      selector stage 2: correction for the pass just ahead, credit cap,
       assignment; remaining cells go to the continuation queue
8      assignment sent to the partitions
9      partitions stage the descriptors and update the enqueue counters
10     descriptors on the plane ports
=====  ====================================================================

Every cycle one pass may enter the pipeline: the head of the continuation
queue if it holds one, else a waiting AXI4-Lite reach-table read (which uses
the reach table's read port and nothing else), else a new request.

Plane selection
~~~~~~~~~~~~~~~

For each pass the selector knows, for each plane ``p``:

* ``eligible[p]``: bit ``p`` of ``D``'s reach entry and bit ``p`` of
  ``PLANE_HEALTH``, both as read for this pass (health as it stands in
  cycle 6);
* ``backlog[p]``: the corrected backlog, a 16-bit sum of the partition's
  15-bit ``backlog_count`` and the cells that earlier passes for ``D`` have
  assigned to ``p`` but that the count does not yet hold;
* ``credit[p]``: the plane's credit counter after the previous pass's
  assignment and every return that has reached it.

The cap of plane ``p`` is 0 if it is not eligible or its corrected backlog
is above 32,765, else the smaller of 2 and ``credit[p]``. The 32,765 bound
keeps a destination's backlog below 2\ :sup:`15`, so the partition's 15-bit
count never wraps. Cells are then given out one at a time. Each goes to the
plane with the smallest ``backlog[p] + assigned[p]`` among the planes whose
``assigned[p]`` is below their cap, until all cells of the pass are placed
or no plane has room. Ties go to the first tied plane at or after the pass's
tie pointer, counting upward from the pointer and wrapping from plane 3 to
plane 0. A pass takes its tie pointer in its cycle 0: it is the number of
requests taken before that cycle since the last core reset, modulo 4, so the
first request after a reset has pointer 0. Requests that are dropped or have
a bad cell count are counted too, and continuations are not. With random
destinations most backlogs are equal, and a fixed preference for the lower
plane would leave plane 3 short of cells while the lower planes run out of
credit, so the pointer rotates the preference from request to request. The
pass's sequence numbers go to the planes in plane order: plane 0's cells
take the first, then plane 1's, and so on. Each assigned cell takes one
credit.

For example, a 4-cell request for D with backlogs 5, 3, 3, 9 and tie
pointer 0, every plane eligible and with credit, gives one cell each to
planes 1 and 2 (backlog 3, tie to plane 1 first), then planes 1 and 2 again
(now 4 each, ahead of plane 0 at 5). With tie pointer 2 the first cell goes
to plane 2, and the result is the same. Plane 1 gets sequence numbers ``s`` and ``s + 1``, plane 2 ``s + 2``
and ``s + 3``.

Drops and continuations
~~~~~~~~~~~~~~~~~~~~~~~

A first pass whose destination has no plane that is both reachable and
healthy in cycle 2 is dropped in cycle 2. It reserves no sequence number and
is counted in ``DROP_COUNT``.

A pass that cannot place all its cells leaves the rest as a continuation.
It enters the continuation queue at the end of cycle 7 with its destination,
tag, reach entry, remaining count and next sequence number, and enters the
pipeline again from the queue's head in the next free slot, without reading
the sequence table again. A continuation keeps the reach entry of its first
pass and reads health afresh. A continuation whose reachable planes are all
unhealthy in cycle 2 is dropped, counted in ``CONT_DROP_COUNT``, and its
destination and sequence range are logged in ``CONT_DROP_DEST`` and
``CONT_DROP_SEQ``, which hold the latest drop. A continuation's cycle 0 is
the cycle after the cycle 7 of the pass that left it, unless an earlier
continuation still waits in the queue. A dropped continuation stops holding
``req_ready`` low in the cycle after its cycle 2.

Continuations keep ``req_ready`` low, so a waiting continuation is never
passed by a newer request, and a credit that a continuation could use stays in
the counter for it. A destination that only a healthy plane without credit
reaches holds ``req_ready`` low until that plane returns credit. This
head-of-line blocking is the intended behaviour. Clearing the plane's health
bit drops the continuation and logs its range.

Credits
~~~~~~~

Each plane has a 7-bit credit counter in the top, 0 after a core reset. An
assignment takes one credit a cell. A return of ``pN_credit`` in cycle ``c``,
while ``pN_desc_active`` is high, can be spent by a selector stage 2 in cycle
``c + 2`` or later. A return that would take the counter above 127, after
that cycle's assignment is taken off, and a return value of 3, is ignored and counted in that plane's field of
``CREDIT_ERROR``.

Departures
~~~~~~~~~~

A departure on ``pN_dep_valid`` and ``pN_dep_dest`` adds one to the
destination's departure count in partition ``N``. It is counted in the
backlog of every pass whose cycle 0 is the departure's cycle or later.
A departure must name a destination for which this plane has sent a
descriptor that has not yet departed; the dispatcher does not check this,
and a departure without such a descriptor corrupts that destination's
backlog on that plane until the next core reset.

Where requests meet
-------------------

Back-to-back requests to one destination
  Each request sees the sequence number written by the one just ahead
  (a bypass on the sequence table), so the numbers are consecutive.
  The selector sees every earlier assignment to that destination, including
  the pass just ahead, and every credit it took.

Requests to one counter word
  Destinations ``4w`` to ``4w + 3`` share counter word ``w``. Each partition
  merges every update still in flight into each read, so requests to
  different lanes of one word never disturb each other.

A departure and a lookup on one word
  The rule under Departures applies. A departure in the same cycle as the
  lookup pass's cycle 0 is counted; one a cycle later is not.

An AXI4-Lite write and a request on one reach word
  The reach table is written at the commit edge, the ``axi_clk`` edge
  after the one at which the slave took the write, so at the ``clk`` edge
  that ends the next cycle in which ``axi_phase`` is high. ``axi_bvalid``
  rises at that same edge. A request reads the table in its cycle 1, and a
  read and a write of the same word at the same edge return the old word.
  So a request whose cycle 1 ends at or before the commit edge reads the
  old entry, and one whose cycle 1 ends after it sees the new entry.
  Releases 1.0 to 1.5 wrote the table one ``clk`` edge earlier, at the end
  of the cycle in which ``axi_phase`` is low, before ``axi_bvalid`` rose.

An AXI4-Lite read and write on one address
  The slave takes reads and writes on channels of their own, and their
  order is free until ``axi_bvalid``. A register read taken at the same
  ``axi_clk`` edge as a write of that register returns the old value. A
  reach read taken with a write of the same word returns the old word when
  it gets the read port at the write's commit edge, which it does when no
  request holds the port then, and the new word when it waits for the
  port. A read taken after ``axi_bvalid`` was seen returns the new value.
  In releases 1.0 to 1.5, which wrote the reach word one edge earlier,
  such a reach read always returned the new word.

A credit return and an assignment on one plane
  Both act on the counter in the same update. A credit returned in cycle
  ``c`` can be spent by a stage 2 in cycle ``c + 2``.

A continuation and a new request
  The continuation takes the slot, and ``req_ready`` stays low until no
  continuation remains.

AXI4-Lite behaviour
-------------------

The slave takes a write when ``axi_awvalid`` and ``axi_wvalid`` are both
high, with ``axi_awready`` and ``axi_wready`` high together, and answers on
``axi_b*``. It takes a read on ``axi_ar*`` and answers on ``axi_r*``. It holds
one write and one read at a time, and a new address is taken only at an
``axi_clk`` edge after the one at which the previous response was accepted.
A register read returns the register as it stands in the ``clk`` cycle that
ends at the next ``axi_clk`` edge after the one that takes it, and
``axi_rvalid`` rises at that edge. A read of the reach table completes a
few cycles later than a register read, since it waits for its slot. Writes
to read-only registers are ignored with OKAY. Accesses to unmapped addresses
answer SLVERR, and reads of them return 0.

Registers
---------

Bits that the table does not name read 0, and writes to them are ignored.

================= =================== ======== =========== ================================
offset            name                access   reset       contents
================= =================== ======== =========== ================================
``0x000``         ``ID``              RO       0x564F5144  block identifier
``0x004``         ``PLANE_HEALTH``    RW       0x0000000F  bit ``p``: plane ``p`` is healthy;
                                                           bit ``8 + p``: ``parity_ignore``
                                                           of plane ``p``, 900 MHz grade
                                                           only (see text)
``0x008``         ``STATUS``          RO       see text    bit 0: core ready (out of reset,
                                                           sweep ended); bits 7:4:
                                                           ``pN_desc_active`` of each plane
``0x00C``         ``PARITY_ERROR``    RO       0           bit ``p``: ``backlog_parity``
                                                           of plane ``p``
``0x010``         ``DROP_COUNT``      RC       0           first passes dropped, 16 bits,
                                                           saturating
``0x014``         ``CONT_DROP_COUNT`` RC       0           continuations dropped, 16
                                                           bits, saturating
``0x018``         ``CONT_DROP_DEST``  RO       0           bit 31: a drop is logged; bits
                                                           8:0: its destination
``0x01C``         ``CONT_DROP_SEQ``   RO       0           bits 15:0: first sequence
                                                           number dropped, bits 31:16: last
``0x020``         ``CREDIT_ERROR``    RC       0           byte ``p``: credit returns
                                                           ignored on plane ``p``, 8 bits,
                                                           saturating
``0x024``         ``REQ_ERROR_COUNT`` RC       0           requests with a cell count of 0
                                                           or above 8, 16 bits, saturating
``0x030`` +4p     ``CREDIT_Pp``       RO       0           bits 6:0: credit counter of
                                                           plane ``p``
``0x800`` +4w     ``REACH``           RW       0           entry of destinations ``4w`` to
                                                           ``4w + 3``, one byte each
================= =================== ======== =========== ================================

An RC register clears on any write to its address, whatever the strobes,
at the write's commit edge, at which ``axi_bvalid`` rises. A drop or
continuation drop counts at the end of cycle 3 of its pass, a bad cell
count at the end of cycle 1, and a credit return of cycle ``c`` at the end
of cycle ``c + 2``. A count that lands at the clear's edge is lost. A write
to ``PLANE_HEALTH`` changes the health bits only with byte strobe 0 set,
and takes effect at the ``clk`` edge at which ``axi_bvalid`` rises, so
every pass whose cycle 2 or cycle 6 starts at that edge or later sees the
new value. The counters and the log are in the AXI domain's reset and are
kept across a core reset. Events during an AXI reset are not counted.

Each reach entry byte holds the plane reach of one destination in bits 3:0.
Bits 7:4 are stored and read back but not used. The table is 0 after an AXI
reset, so every destination is unreachable, and requests are dropped, until
software writes it. Byte strobes select the bytes written.

Plane transmitters
------------------

The transmitter of each plane must follow these rules:

* It is reset with the core domain. It takes descriptors only while
  ``pN_desc_active`` is high, and when ``pN_desc_active`` falls it discards
  every descriptor it holds, including any taken after its own reset began.
  While ``pN_desc_active`` is low it sends no credit and no departure.
* After each rise of ``pN_desc_active`` it returns one credit for each
  descriptor it can hold, at most 127 and at most 2 a cycle, and then one for
  each slot it frees.
* It takes both descriptors of a cycle, and sends at most one departure a
  cycle, each for a descriptor it holds.

The sustained rate of four cells a cycle needs a buffer of at least 32
descriptors on each plane, since a continuation holds ``req_ready`` low for
up to eight cycles while the transmitters keep draining. The testbench
measures the rate as the descriptors sent in 1,000 cycles, after 400 cycles
of traffic, and sign-off requires at least 3,980. The count of one window
moves by up to about 60 cells either way with what the transmitters hold
at its ends, while every plane departs in every cycle. Over a long run the
descriptors sent come to four a cycle (``runs/rate_capacity.rst``). The
testbench's workload offers a request of 4 to 8 cells to a random
destination in every cycle, with every plane reachable and healthy, and its
transmitters send one departure in every cycle in which they hold one, and
return credits as soon as the rules above allow.

Parity
------

Each counter lane holds a 15-bit count and an even parity bit over it. Parity
is written with every update and checked on every SRAM read that a lookup or
an update uses. A mismatch sets the partition's ``backlog_parity`` output,
which stays set until a core reset and is read in ``PARITY_ERROR``. The count is used as read.
Only the lane that the lookup or update uses is checked and written with new
parity. In the enqueue array the other three lanes of the word keep what
they hold, so a corrupted lane stays corrupted until its own destination is
updated. A departure in cycle ``c`` writes its whole departure word, with
new parity in its own lane, to both the departure and the mirror array at
the end of cycle ``c + 3``, so every mirror lane of that word then equals
its departure lane. A bad departure lane is thereby copied into the mirror,
where lookups check it, and a bad mirror lane is repaired. A lookup whose
cycle 0 is in cycle ``c + 2`` or later reads the copy. A request with a bad
cell count makes no lookup, so it never sets the flag.

The flag rises at a fixed edge after the read that finds the error:

* A lookup checks the enqueue and mirror lanes of its destination when
  ``pN_desc_active`` is high in its cycle 2. If either is bad, the flag is
  high from cycle 4 of that pass, first pass or continuation.
* A departure on the plane port in cycle ``c`` checks its departure lane.
  If it is bad, the flag is high from cycle ``c + 3``.

A core reset clears the flag. It falls in the same cycle as
``pN_desc_active``, within five ``clk`` edges of the assertion. An AXI reset
does not touch it.

Parity and plane health
~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 the flag only reads in ``PARITY_ERROR``, and the core goes
on using the plane as ``PLANE_HEALTH`` says, until software clears the
plane's health bit. From release 1.2 the core also treats plane ``p`` as
unhealthy while its flag is set, exactly as if bit ``p`` of ``PLANE_HEALTH``
were 0. The drop, continuation-drop and logging rules above apply
unchanged. ``PLANE_HEALTH`` still reads what was written, and
``PARITY_ERROR`` still reads the flags.

The core reads the flag through a register of its own, loaded at every
``clk`` edge. If the flag of plane ``p`` rises at edge ``E`` (it is first
high in the cycle that starts at ``E``), every pass whose cycle 2 or cycle 6
starts at edge ``E + 1`` or later sees plane ``p`` unhealthy there. So the
health that a pass sees in a cycle is ``PLANE_HEALTH`` as the core sees it
in that cycle, with bit ``p`` cleared if the flag was high in the cycle
before.

For a lookup that finds the error in the pass with cycle 0 in cycle ``T``,
the flag rises at the start of cycle ``T + 4`` and the core sees it from
cycle ``T + 5``. The table and the cases below hold while the plane's
``parity_ignore`` bit is 0, as it always is in the 800 MHz grade:

================================ =============== ===============================
pass, by its cycle 0             cycle 2         cycle 6
================================ =============== ===============================
``T - 2`` or earlier             plane healthy   plane eligible, if reachable
                                                 and in ``PLANE_HEALTH``
``T - 1``                        plane healthy   plane not eligible
``T`` (the pass that finds it)   plane healthy   plane not eligible
``T + 1``, ``T + 2``             plane healthy   plane not eligible
``T + 3`` or later               plane unhealthy plane not eligible
================================ =============== ===============================

For a departure in cycle ``c`` that finds the error, the flag rises at the
start of cycle ``c + 3``, and the passes with cycle 0 in cycle ``c + 2`` or
later see the plane unhealthy in cycle 2, those with cycle 0 in cycle
``c - 2`` or later not eligible in cycle 6.

A pass that has passed cycle 6 keeps its assignment, so the last cells on
plane ``p`` come from the pass with cycle 0 in ``T - 2``, in its cycle 10
(``T + 8``). From cycle ``T + 9`` on, until a core reset or a write of its
``parity_ignore`` bit (below), plane ``p`` sends
no descriptor.

A pass that counted the plane healthy in cycle 2 but finds it not eligible in
cycle 6 goes on with the other eligible planes. Cells that it can't place
there become a continuation, as for any pass short of credit. That
continuation reads health afresh in its own cycle 2, so if the flagged plane
was its destination's only healthy reachable plane, it is dropped there,
counted in ``CONT_DROP_COUNT``, and logged. A first pass that counted the
plane healthy in cycle 2 has reserved its sequence numbers, so its cells
can only leave as a continuation drop, never as a first-pass drop. A first
pass that sees the plane unhealthy in cycle 2, with no other healthy
reachable plane, is dropped there and counted in ``DROP_COUNT``.

For example, take destination ``D`` whose only reachable plane is plane 1,
with requests for ``D`` in every cycle, and a lookup of the pass ``P``
(cycle 0 in ``T``) that finds a bad lane on plane 1. The passes with cycle 0
in ``T - 1``, ``T``, ``T + 1`` and ``T + 2`` place no cell and each leaves
its whole request as a continuation, which is dropped in its own cycle 2
and counted in ``CONT_DROP_COUNT`` (four drops, the last one logged). Any
first pass that reaches cycle 2 from cycle ``T + 5`` on is dropped there and
counted in ``DROP_COUNT``. ``req_ready`` is held low from the first of
these continuations until the cycle after the last one's cycle 2, as for any
continuation.

Other cases:

* A continuation that waits for the credit of plane ``p``, its only
  healthy reachable plane, is dropped at its next cycle 2 that starts at
  ``E + 1`` or later, counted and logged. If other healthy reachable planes
  remain, it goes on with them.
* A plane that is flagged and written healthy stays unhealthy for the core.
  Writing its health bit, to 1 or to 0, changes nothing until the flag is
  cleared, unless its ``parity_ignore`` bit is 1. ``PLANE_HEALTH`` reads
  back the health bits written.
* A core reset clears the flag, and the core's register follows one cycle
  later, long before the 128-cycle sweep ends. The first request taken
  after the sweep sees every plane as ``PLANE_HEALTH`` gives it, and the
  sweep has rewritten every counter word with good parity.
* An AXI reset alone returns ``PLANE_HEALTH`` to 0xF but leaves the flags,
  so a flagged plane stays unhealthy for the core, and ``PARITY_ERROR``
  still reads it. The reach table is also cleared, so until software
  writes it every request is dropped anyway.

Keeping a flagged plane in service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the 900 MHz grade lets software keep a flagged plane in
service on its health bit alone, as in release 1.1, while the fault is
looked into. Bit ``8 + p`` of ``PLANE_HEALTH`` is ``parity_ignore`` of plane
``p``. The core counts plane ``p`` healthy in a cycle when bit ``p`` of
``PLANE_HEALTH`` is 1 and either the core's register of the plane's flag is
0 or ``parity_ignore`` of the plane is 1, each as the core sees it in that
cycle:

============== ================== ================== ======================
health bit     flag, registered   ``parity_ignore``  plane for the core
============== ================== ================== ======================
0              any                any                unhealthy
1              0                  any                healthy
1              1                  0                  unhealthy (release 1.2)
1              1                  1                  healthy
============== ================== ================== ======================

``PARITY_ERROR`` reads the flags whatever the field holds, and bits 3:0 of
``PLANE_HEALTH`` keep their meaning. The 800 MHz grade has no field.

The field is 0 after an AXI reset, with the timing of the health bits given
under "AXI reset". A core reset alone does not change it. The field is
written from ``axi_wdata[11:8]`` by a write to ``PLANE_HEALTH`` with byte
strobe 1 set and byte strobe 0 clear, such as a byte write to byte address
0x005. Any write with byte strobe 0 set leaves it as it is, so a driver
written for release 1.2 can't turn the rule off, not even with a full-word
write of all ones:

============= ============================ ============================
strobes 1, 0  health bits (3:0)            ``parity_ignore`` (11:8)
============= ============================ ============================
0, 0          kept                         kept
0, 1          written                      kept
1, 0          kept                         written
1, 1          written                      kept
============= ============================ ============================

A write of the field takes effect at the same edge (``W``) as a health
write would. The field is applied behind the core's flag register, so this
holds whatever the flag does in that cycle.

Cases, for plane ``p`` with its health bit 1 unless said otherwise:

* Setting the field while the flag is set makes the plane healthy for
  every pass whose cycle 2 or cycle 6 starts at ``W`` or later. A pass whose
  cycle 2 started before ``W`` but whose cycle 6 starts at ``W`` or later
  counted the plane unhealthy in cycle 2 and finds it eligible in cycle 6,
  so it may place cells there.
* Clearing the field while the flag is set makes the plane unhealthy from
  ``W`` exactly, as the release 1.2 table above gives for a flag seen from
  ``W``.
* One write can't change both the health bits and the field, and passes
  between two writes see the state that the first leaves. To change both
  with the flag set, software must first write the one that takes the
  plane out of service: the field to 0 before the health bit to 1, and the
  health bit to 0 before the field to 1. For example, with health bit 0 and
  the field 1 on a flagged plane, writing the health bit 1 first would put
  the faulty plane in service between the writes.
* A flag that rises while the field is set changes nothing for the core.
  ``PARITY_ERROR`` reads the flag from the cycle it rises.
* An AXI reset alone in mid-traffic with the field set returns the health
  bits to 0xF and the field to 0 at the same edge. A flagged plane is then
  unhealthy from that edge, whatever its health bit was. A write taken
  before A1 changes the field or the health bits before that edge, and
  one taken from A1 on never does (see "Writes at the assertion"). In
  releases 1.4 and 1.5 a write that the slave took at A1 still changed
  them at A3, one cycle before.
* A core reset alone keeps the field. The flag clears with the core reset,
  and the core's register follows one cycle later, as before.
* The register block is in the AXI domain's reset only, so a read or a
  write of the field in the first cycle in which the AXI4-Lite port takes
  an access after a reset acts as at any other time. After an AXI reset that
  is the first access after the AXI readies rise, and bits 11:8 then read
  0. During and after a core reset accesses go on, and the field keeps its
  value.
