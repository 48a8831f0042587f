Integration notes
=================

Headland-VOQD sits between one ingress core and the four plane transmitters
of a fabric interface chip. The chip carries two of them, one per ingress
core. The block is delivered hardened. Its top level ``voqd`` holds the
request pipeline, the AXI4-Lite register block, the reach and sequence
tables and four placed instances of the partition ``plane_slice``, each of
which keeps the counters of one plane. This note lists what the chip around
it must provide. The ports and their behaviour are specified in
``interface.rst`` and the floorplan is derived in ``floorplan.rst``.

Measured figures come from the signed-off layouts of run 32
(``plane_slice``) and run 34 (``voqd``) in ``runs/README.rst``, built on the
frozen partition constraint set, and from the project's own checks on those
layouts. Timing, power and drop figures that
involve the register files rest on their typical-only view and are
estimates.

From release 1.1 the top is delivered as ECO 1 left it (script
``eco/voqd_timing.tcl`` from commit ``ca11aa6``, signed off in run 39; see
"ECO 1" below). The ECO changed no placement, pin, clock tree, supply or
floorplan figure of this note, and the project's own checks on run 39 gave
the same clock, skew, drop, keep-out and scan figures as on run 34, so the
figures below hold for both releases.

From release 1.2 (commit ``05a5f85``) the top is delivered as ECO 2 left
it, on top of ECO 1 (script ``eco/voqd_parity.tcl`` with the patch
``eco/voqd_parity.patch``, signed off in runs 45 and 49; see "ECO 2"
below). ECO 2 changes what software sees of a parity error,
adds one flop to each of the top's four scan chains and four sinks to one
leaf of the ``clk`` tree, and leaves every other figure of this note as it
is.

The 900 MHz grade, built beside release 1.2 with ``clk`` at 1.111 ns, has
the same ports and floorplan, and what changes for the chip is given in
"900 MHz grade" below.

Placement
---------

The top is 181.008 x 145.260 um and the partition 70.848 x 44.280 um. The
four instances form a 2 x 2 cluster in the north of the top, and the top's
own logic and its two tables fill the strip to the south. In the sketch,
which is not to scale, ``L`` marks the lookup pins, ``c`` the partition's
``clk`` pin and ``>`` the plane pins.

::

              x = 0   13.824       84.672   96.336      167.184   181.008
                  |   |                 |   |                 |   |
   y = 145.260 -  +-----------------------------------------------+
       143.256 -  |   +-----------------+   +-----------------+   |
                  |   |  u_plane1  R0   |>  |  u_plane0  R0   |>  |  p0
                  |   |                 |>  |                 |>  |  p1
        98.976 -  |   +LLLL---c---------+   +LLLL---c---------+   |
   clk ->         |                     spine                     |
        87.000 -  |   +LLLL---c---------+   +LLLL---c---------+   |
                  |   |                 |>  |                 |>  |  p2
                  |   |  u_plane2  MX   |>  |  u_plane3  MX   |>  |  p3
        42.720 -  |   +-----------------+   +-----------------+   |
   control ->     |                                +--------------+
   pins           |   strip: top's own logic       | PLL keep-out |
                  |   and the two tables           | 40 x 40 um   |
         0.000 -  +--------------------------------+--------------+
                                               x = 141.008

The partition has its lookup pins on a long edge and its plane pins on a
short edge. The south row is mirrored about the x axis (MX), which turns its
lookup edge north, so all four lookup edges face the channel between the
rows, the spine. No instance is mirrored about the y axis, and every plane
edge faces east. The instances are fixed, with their origins on the
0.432 um grid in x. In y the north row is on the 0.048 um M4 pitch and the
south row is offset so that its mirrored pins land on M4 tracks too.

========== ========== ================ ====== ========== =========================
instance   quadrant   origin (um)      orient lookup     plane pins (um, run 34)
========== ========== ================ ====== ========== =========================
u_plane0   north-east 96.336, 98.976   R0     south      x 167.184, y 100.1-129.2
u_plane1   north-west 13.824, 98.976   R0     south      x 84.672, y 100.1-129.2
u_plane2   south-west 13.824, 42.720   MX     north      x 84.672, y 56.7-85.9
u_plane3   south-east 96.336, 42.720   MX     north      x 167.184, y 56.7-85.9
========== ========== ================ ====== ========== =========================

The origin is the outline's lower-left corner. On the lookup edge the
``lookup_*``, ``backlog_*``, ``assign_*``, ``credit_out``, ``rst_n``,
``test_mode`` and ``scan_*`` pins take the western 14 um on M5 (x 15.0 to
29.1 um in the west instances, 97.5 to 111.6 um in the east ones), and
``clk`` is at x 45.04 and 127.55 um. The plane pins (``desc_*``,
``dep_*``, ``credit_in``) are on M4. The plane edges of ``u_plane0`` and
``u_plane3`` face the top's east edge 13.8 um away. Those of ``u_plane1`` and
``u_plane2`` open into the column channel, and their wires run east along
the spine.

In run 34 the spine (y 87.000 to 98.976 um) is 11.976 um wide and the
column channel (x 84.672 to 96.336 um) 11.664 um, both within their 12 um.
The cluster leaves 13.824 um at each side and 2.004 um at the north edge. The partition
routes signals on M2 to M6 and its abstract blocks M1 to M6 over its whole
outline. The top routes signals on M2 to M7, so it crosses a partition on M7
alone, and M8 and M9 carry supply only.

Every signal pin of the top is on M4. A new layout can move a pin within its
region below but not out of it.

========= ====== ======================= =======================================
group     edge   place (um, run 34)      ports
========= ====== ======================= =======================================
control   west   y 1.55 to 42.64         ``rst_n``, ``axi_rst_n``, ``axi_*``,
                                         ``req_*``, ``scan_*``, ``test_mode``
clock     west   y 92.08, at the spine   ``clk``
plane 0   east   y 118.67 to 129.23      ``p0_*``
plane 1   east   y 100.14 to 118.57      ``p1_*``
plane 2   east   y 67.60 to 85.84        ``p2_*``
plane 3   east   y 47.82 to 67.50        ``p3_*``
========= ====== ======================= =======================================

Clocks
------

``clk`` is the only clock input. It runs at 800 MHz in functional mode and at
100 MHz in scan shift. The AXI4-Lite port runs on ``axi_clk``, a 400 MHz clock
made inside the block by gating ``clk`` every other cycle. The master must
sample and launch on the ``clk`` edges that end a cycle with ``axi_phase``
high. A master that runs from its own 400 MHz clock must be phase-locked to
those edges.

The top's tree starts at the ``clk`` pin level with the spine, so its trunk
runs straight to the four partition ``clk`` pins. Those pins stay on the tree
as sinks, and the tree builder balances each with the clock tree delay of the
partition's timing model. The partition's own mean insertion, from its
``clk`` pin to its registers, is 113.6 ps at SS and 66.3 ps at FF (run 32).
The two tables are taken off the net while the tree is built and then get a
buffer each, sized to bring them closest to the registers' mean arrival.

The partition's constraints assume that the mean clock arrival at an
instance's registers lies within 30 ps of the mean arrival at the top's own
registers (``partition_budgets.rst``). At the instance's ``clk`` pin that is
plus or minus 30 ps around the top's mean less the partition's insertion,
or 95.4 ps at SS and 57.0 ps at FF in runs 32 and 34. The layout flow reports
the comparison but does not enforce it. The table gives late arrivals from
the ``clk`` port in runs 32 and 34, without OCV derates, as the project's
clock tree check reads them across both levels. The offset is the
instance's register mean less the top's, which is 209.0 ps at SS and
123.3 ps at FF.

========== ======== ========= ======== ======== ========= ========
instance   pin, SS  regs, SS  offset   pin, FF  regs, FF  offset
========== ======== ========= ======== ======== ========= ========
u_plane0   90.7     202.0     -7.0     57.3     122.4     -0.9
u_plane1   92.0     204.6     -4.4     54.5     120.0     -3.3
u_plane2   92.0     204.6     -4.4     54.5     120.0     -3.3
u_plane3   90.7     202.1     -6.9     57.4     122.5     -0.8
========== ======== ========= ======== ======== ========= ========

Insertion delay from the ``clk`` port is limited to 595 ps on ``clk`` and
714 ps on ``axi_clk``, and skew to 100 ps over every sink of both levels.
The figures are those of runs 32 and 34.

=========== ======= ================ ==========
clock       corner  insertion (ps)   skew (ps)
=========== ======= ================ ==========
``clk``     SS      196.1 to 217.6   21.4
``clk``     FF      114.0 to 130.5   16.4
``axi_clk`` SS      199.5 to 216.8   17.4
``axi_clk`` FF      118.1 to 128.0   9.9
=========== ======= ================ ==========

The latest ``clk`` sink at SS is the sequence table's read clock, whose
load comes from the typical-only view, so that upper end and the ``clk`` skew
at SS are estimates.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of
the clock at the block's registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 10 fF. The resets are
asynchronous and have no budget.

=============================================== ===== ======== ======== ========
ports                                           dir   clock    max (ps) min (ps)
=============================================== ===== ======== ======== ========
``req_valid``, ``req_dest``, ``req_cells``,     both  clk      450      0
``req_tag``, ``req_ready``
``axi_phase``                                   out   clk      1000     0
other ``axi_*``                                 both  axi_clk  1000     0
``pN_desc_*``, ``pN_dep_*``, ``pN_credit``      both  clk      625      0
``scan_*``, ``test_mode``                       both  clk      625      0
every port but the resets, shift mode           both  scan_clk 2500     0
=============================================== ===== ======== ======== ========

Run 34 signs off the top at +62.4 ps of setup slack at SS and +13.0 ps of
hold slack, and run 32 the partition at +67.7 ps and +17.1 ps. Run 39 signs
off the top after ECO 1 with the same +62.4 ps and +13.0 ps, whose paths lie
wholly in the top. Setup slack of paths that touch a register file rests on
its typical-only view and is an estimate.

ECO 1
-----

Release 1.0's top used more than the frozen budget of two port groups: the
west instances' descriptor outputs needed 947 ps of 940 ps and
``credit_out`` 947 ps of 950 ps, and 12 more port bounds lay within the
margins that the budget revision left the top (run 37,
``runs/eco_diagnosis.rst``). ECO 1 swapped 208 RVT cells of the top on the
worst paths through those pins to LVT of the same footprint, and put 14 RVT
``BUFx2`` hold buffers on filler sites within 12 um of partition pins
(``rst_n`` of ``u_plane0`` and ``u_plane2``, ``lookup_dest[4]`` of
``u_plane2``, ``assign_tag[6]`` and ``[7]`` of ``u_plane1``, ``scan_in[0]``
of ``u_plane1`` and ``u_plane2`` and ``scan_in[1]`` of ``u_plane1``,
``backlog_count`` bits 2, 3, 8 and 9 of ``u_plane0``, ``credit_in[0]`` of
``u_plane0`` and ``credit_in[1]`` of ``u_plane3``). It moved no cell and
rerouted only the
28 nets that the buffers split. On run 39 every port of every instance uses
its budget with at least 50 ps to spare under the maximum and 30 ps over
the minimum, at SS and FF in both modes: the descriptor outputs at most
879 ps, ``credit_out`` at most 835 ps, and the closest minimum
``backlog_count`` of ``u_plane0`` at -34 ps against -65 ps. Flat timing
through partition ports is +157 ps setup and +49 ps hold at worst
(``doc/budget_table.rst``). A chip that re-places or re-hardens a partition
against the frozen set can rely on the top's side of every budget.

ECO 2
-----

Up to release 1.1 a counter parity error only sets the plane's bit in
``PARITY_ERROR``, and the core keeps giving cells to that plane until
software clears its bit in ``PLANE_HEALTH``. From release 1.2 the core
treats a plane whose parity flag is set as unhealthy by itself, from cycle
5 of the pass whose lookup found the error, and software sees the effect in
the drop counters (``interface.rst``, "Parity and plane health"). For the
chip's software this means:

* A parity error now stops cells to its plane without software. Requests
  whose destinations that plane alone reached are dropped and counted in
  ``DROP_COUNT``, and the few passes already in flight at the edge become
  continuation drops, counted in ``CONT_DROP_COUNT`` and logged in
  ``CONT_DROP_DEST`` and ``CONT_DROP_SEQ``. The egress reorder logic sees
  these sequence ranges go missing.
* Writing the plane's health bit back to 1 does not bring it back, and
  ``PLANE_HEALTH`` still reads what was written. Only a core reset clears
  the flag, and the reset's sweep rewrites every counter word with good
  parity. An AXI reset alone returns ``PLANE_HEALTH`` to 0xF but leaves the
  flag and its effect.
* ``PARITY_ERROR`` is read as before. Software that polled it to clear the
  health bit may go on doing so, and it does no harm.

ECO 2 adds four registers (``u_parity_mask.parity_seen[0]`` to ``[3]``) and
four gates on filler sites in the top's south strip, beside the health
logic, on one leaf of the ``clk`` tree, and routes again only the 28 nets
that they touch. It moves and removes no cell. Each register is stitched
into one top chain between two ``clk`` flops, behind the lockup latch in
chain 0, so every top chain now has 327 flops and inverts (see "Test"). The
top's use of the ``backlog_parity`` budget stays within the margins in
every instance (``doc/budget_table.rst``, "After ECO 2").

Power
-----

The partition's grid stops at M6, with M1 and M2 rails along its rows and
M5 and M6 straps at a 5.4 um pitch. Its eight M6 straps of each net,
0.288 um wide across the whole core, are its supply pins. The top has the
same lower grid over its own rows, and above it a grid that also covers the
partitions.

====== ======== ======== ========== ==========================================
layer  width    pitch    direction  purpose
====== ======== ======== ========== ==========================================
M7     0.544 um 5.4 um   vertical   13 pairs across each instance, with vias
                                    to its M6 pins
M8     1.6 um   10.8 um  horizontal across the whole core
M9     1.6 um   10.8 um  vertical   the top's supply pins, 17 of each net
====== ======== ======== ========== ==========================================

The supply enters through the M9 straps. Sign-off's static analysis feeds
each level with ideal supplies on its own pins, the top on its M9 straps and
the partition on its M6 straps. No bump or package is modelled, so the chip's
own drop down to M9 comes on top of the figures below. The top's drop ends at
the partition's M6 pins, where the partition's begins, so the two add. The
3% static drop allowed on each rail is split 1.0% to the partition and 2.0%
to the top.

The top draws 106.9 mW in all (run 34, workload test at TT), counting each
partition at the 23.0 mW of run 32. The register files are counted at a
fixed 2.5 mW (``fakeregfile_128x64``) and 1.5 mW (``fakeregfile_64x64``), so
the drops below, given as a share of the 0.7 V supply, are estimates.

================ ====== ================ ================ =======================
level            share  VDD              VSS              worst point, VDD / VSS
================ ====== ================ ================ =======================
``plane_slice``  1.0%   0.92% (6.44 mV)  0.87% (6.08 mV)  departure / enqueue
(run 32)                                                  array
``voqd``         2.0%   1.65% (11.6 mV)  1.41% (9.86 mV)  ``u_plane1`` /
(run 34)                                                  ``u_plane2``
both             3.0%   2.57%            2.28%
================ ====== ================ ================ =======================

PLL keep-out
------------

The fabric SerDes reference PLL takes a 40 x 40 um square in the south-east
corner of the top, from x 141.008 um to the east edge and from the south
edge to y 40 um. The block has no rows there and puts a placement blockage
and routing blockages on M1 to M7 over it, which keep out every cell, signal
wire and M5 to M7 strap. Only the M8 and M9 straps cross the square (four of
each net on each layer in run 34), so the PLL has M1 to M7 to itself and must allow for
supply straps above it. ``u_plane3`` stands 2.72 um above the square, and no
east-edge pin lies below 42 um. On the layout of run 34 the project's targets
check found no signal wire across the square up to M7, and the floorplan
check no cell or pin in it.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite port, the
registers and the reach table. Either can be applied alone. Each is asserted
asynchronously, at any time and without a clock, and released through a
two-flop synchronizer on ``clk``, so the release needs no timing against the
clock. The logic behind the synchronizers has synchronous resets, and
``clk`` must run for a reset to act.

A core reset drops ``req_ready`` at once and reaches the core logic within
three ``clk`` edges, and each ``pN_desc_active`` falls within five. After the
release a 128-cycle sweep clears the sequence table and the counter arrays.
``req_ready`` stays low until it has ended, and each ``pN_desc_active`` rises
when its partition's sweep has ended. The AXI side and ``axi_clk`` are not
affected. Cells in flight are lost and sequence numbers restart at 0, so the
egress reorder logic must be reset with the core.

An AXI reset drops the AXI readies, ``axi_bvalid`` and ``axi_rvalid`` at
once. Within three ``clk`` edges ``req_ready`` falls and ``axi_clk`` stops
with ``axi_phase`` low. After the release the divider restarts, the AXI logic
leaves reset two ``axi_clk`` edges later, and a 64-cycle sweep clears the
reach table. The AXI readies and ``req_ready`` stay low until the sweep has
ended. A transfer in flight at the assertion is lost and must be started
again. Software must then write the reach entry of every destination in
use, since requests to unreachable destinations are dropped and counted.

Plane transmitters
------------------

Each transmitter must follow these rules:

* It is reset with the core. It takes descriptors only while
  ``pN_desc_active`` is high. When ``pN_desc_active`` falls it discards every
  descriptor it holds, including any taken after its own reset began, and
  while it is low it sends no credit and no departure.
* After each rise of ``pN_desc_active`` it returns one credit for each
  descriptor it can hold, at most 127 and at most 2 a cycle, and then one for
  each slot it frees.
* It takes both descriptors of a cycle, without back-pressure, since its
  credits are its buffer space.
* It sends at most one departure a cycle, each for a descriptor it holds.
  The dispatcher does not check departures, and one for a destination with
  no descriptor outstanding on that plane corrupts that destination's
  backlog on that plane until the next core reset.

A credit return of 3, or one that would take the plane's counter above 127,
is ignored and counted in ``CREDIT_ERROR``. For the rate of four cells a
cycle each transmitter needs at least 32 descriptors of buffer, because a
continuation can hold the request port for eight cycles while the
transmitters keep draining.

Test
----

Sign-off times two modes. In ``func`` both ``test_mode`` and ``scan_en`` are
0. In ``shift`` both are 1, the divider's clock gate is held open and every
scan flop of both levels shifts on ``clk`` at 100 MHz. ``scan_en`` drives the
scan enable of every flop and the test enable of every clock gate.
``test_mode`` reaches no logic in either level, so capture with ``scan_en``
low is timed as the functional mode and is not a separate mode. Both resets
must be held inactive while the chains shift.

The top's ``scan_in`` and ``scan_out`` carry 20 chains. Bits 0 to 3 are the
top's own, and bits 4 + 4N to 7 + 4N are chains 0 to 3 of ``u_planeN``,
which use the partition's own ``scan_in[3:0]`` and ``scan_out[3:0]`` on its
lookup edge.

================ ===================== ================== ======== ================================
top bits         chain                 flops              inverts  lockup latch
================ ===================== ================== ======== ================================
0                top chain 0           327 (326 before    yes (no  ``scan_lockup_0_98``, after the
                                       release 1.2)       before)  98 ``axi_clk`` flops
1 to 3           top chains 1 to 3     327 each (326)     yes (no) none
4 + 4N to 6 + 4N ``u_planeN`` 0 to 2   346 each           no       none
7 + 4N           ``u_planeN`` 3        345                yes      none
================ ===================== ================== ======== ================================

The lengths are those of the netlists of runs 32 and 34 (1,304 scan flops
in the top, 1,383 in each partition), and from release 1.2 of ECO 2's
netlist (1,308 in the top), on which the project's scan shift check
shifted every chain. ASAP7 scan flops pass the inverse of their data on the
scan path, so a chain of odd length inverts. The lockup latch holds the last
``axi_clk`` bit for half a cycle to cover the skew between the two branches
in shift. The top's ten synchronizer flops are on no chain.

900 MHz grade
-------------

The 900 MHz grade (``grade_900.rst``) is release 1.2's design hardened
again with ``clk`` at 1.111 ns, as two layout blocks of its own: the
partition ``plane_slice_900`` and the top ``voqd_900``. For the chip it is
the same block at a faster clock. The ports, their cycle behaviour and ECO
2's parity handling are those of release 1.2, and the views are in
``grade_900`` of the hand-off (``handoff.rst``). This section lists what
changes for the chip. Its figures come from the grade's sign-off runs 64 and 65
(``runs/grade_assembly.rst``), from the top's layout report
``build/voqd_900/reports/clock_arrival.rpt`` and from the chain records
``build/plane_slice_900/scan_chains.txt`` and
``build/voqd_900/scan_chains.txt``.

What stays the same
~~~~~~~~~~~~~~~~~~~

Both outlines, the register files and their places, the four instances'
origins and orientations, the PLL keep-out and the supply hookup are those
of the 800 MHz grade, so "Placement", "Power" (apart from the drops) and
"PLL keep-out" above hold for the grade as written. The final DEFs of the
two grades have the same die, rows, blockages, macro and instance
placement and supply straps on every layer, and the top's 17 M9 straps of
each net are still its supply pins.

Every pin keeps its edge, its layer and its group's region, and the ``clk``
pins of both levels are where they were. Most pins sit at other places
along their edge, though: 359 of the top's 499 signal pins moved, by at
most 16.1 um (``p1_desc_active``), and 115 of the partition's 156, by at
most 8.7 um (``dep_dest[0]``). The chip must take the grade's pin places
from its own DEF and LEF.

Clocks
~~~~~~

============ ======== ======== ===================================
clock        800 MHz  900 MHz  source
============ ======== ======== ===================================
``clk``      1.25 ns  1.111 ns the ``clk`` port
``axi_clk``  2.5 ns   2.222 ns ``clk`` divided by two in the block
``scan_clk`` 10 ns    10 ns    the ``clk`` port in shift mode
============ ======== ======== ===================================

The divider is fixed at two in the RTL, so the AXI4-Lite port runs at
450 MHz in the grade against 400 MHz. The chip's AXI master and its
interconnect must run the bus at 450 MHz, and sample and launch on the
``clk`` edges that ``axi_phase`` marks, as before. The clock uncertainty
is unchanged.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, as
in "Port budgets" above. Every minimum stays 0 ps.

=============================================== ===== ======== ======== ========
ports                                           dir   clock    800 MHz  900 MHz
                                                               max (ps) max (ps)
=============================================== ===== ======== ======== ========
``req_valid``, ``req_dest``, ``req_cells``,     both  clk      450      400
``req_tag``, ``req_ready``
``axi_phase``                                   out   clk      1000     889
other ``axi_*``                                 both  axi_clk  1000     889
``pN_desc_*``, ``pN_dep_*``, ``pN_credit``      both  clk      625      556
``scan_*``, ``test_mode``                       both  clk      625      556
every port but the resets, shift mode           both  scan_clk 2500     2500
=============================================== ===== ======== ======== ========

Sign-off run 65 gives the top +52.0 ps of setup slack at SS and +16.1 ps
of hold slack at FF (shift mode), and run 64 gives the partition +81.7 ps
and +14.0 ps
(at FF, functional mode). Setup slack of paths that touch a register file
is an estimate, as at 800 MHz.

Clock targets
~~~~~~~~~~~~~

Insertion delay from the ``clk`` port is limited to 528 ps on ``clk`` and
634 ps on ``axi_clk``, and skew to 88 ps over every sink of both levels.
The top's tree must bring the mean register arrival of each instance within
25 ps of the top's own mean, against 30 ps at 800 MHz. With the partition's
own spread that keeps two instances at opposite ends of the window inside
the 88 ps.

Sign-off measured the mean register arrival from each level's ``clk``
port and the skew within each level as below. The partition's figures
count from its own ``clk`` pin.

=========== ======= ================= ======================
clock       corner  ``voqd_900``      ``plane_slice_900``
=========== ======= ================= ======================
``clk``     SS      201.7 ps          111.6 ps
``clk``     FF      119.0 ps          65.1 ps
``axi_clk`` SS      208.9 ps          --
``axi_clk`` FF      123.7 ps          --
skew        worst   17.3 ps           13.9 ps
=========== ======= ================= ======================

The instances' register means lie 3.9 to 5.7 ps before the top's mean at
SS and 1.8 to 3.9 ps before it at FF, well within the 25 ps window, as the
top's layout reported them at its final stage
(``build/voqd_900/reports/clock_arrival.rpt``).

========== ============= ============= ============= =============
instance   regs, SS (ps) offset, SS    regs, FF (ps) offset, FF
========== ============= ============= ============= =============
u_plane0   196.9         -5.5          117.5         -1.8
u_plane1   198.5         -3.9          115.4         -3.9
u_plane2   198.5         -3.9          115.4         -3.9
u_plane3   196.8         -5.7          117.3         -2.0
========== ============= ============= ============= =============

The project's clock-tree check across both levels (``make
own-checks-900`` on runs 64 and 65) compares the latest sink and the skew
over every sink of both levels with these limits: ``clk`` reaches its
latest sink at 218.3 ps at SS with 28.0 ps of skew, and ``axi_clk`` at
216.4 ps with 6.8 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The register files' power is given to sign-off scaled by 900 / 800, so
2.8125 mW for ``fakeregfile_128x64`` and 1.6875 mW for
``fakeregfile_64x64``. The 3% static drop on each rail is split in the
ratio of the 800 MHz drops, 1.07% to the partition and 1.93% to the top,
and the two levels' drops still add.

=================== ========= ===== =============== ===============
level               power, TT share VDD             VSS
=================== ========= ===== =============== ===============
``plane_slice_900`` 25.8 mW   1.07% 1.03% (7.22 mV) 0.98% (6.83 mV)
``voqd_900``        120.1 mW  1.93% 1.86% (13.0 mV) 1.58% (11.1 mV)
both                          3.0%  2.89%           2.56%
=================== ========= ===== =============== ===============

The power figures are those of the workload test at TT, and the top's
counts each partition at the 25.8 mW of the partition's run. The worst
points are the departure array (VDD) and the enqueue array (VSS) in the
partition, and ``u_plane1`` (VDD) and ``u_plane2`` (VSS) at the top, as at
800 MHz. Like the 800 MHz figures, they rest on the register files' fixed
power and are estimates.

Scan chains
~~~~~~~~~~~

The chains are wired to the ports as in "Test" above: bits 0 to 3 of the
top's ``scan_in`` and ``scan_out`` are the top's own chains and bits 4 + 4N
to 7 + 4N are chains 0 to 3 of ``u_planeN``. The grade adds spare scan
flops, 8 in the partition and 12 in the top, which are stitched with the
other flops by location, so every chain has another length. The top's
chain 0 keeps the lockup latch ``scan_lockup_0_98`` after its 98
``axi_clk`` flops.

================ ===================== ====== =========== ========
top bits         chain                 flops  spare flops inverts
================ ===================== ====== =========== ========
0                top chain 0           330    2           no
1                top chain 1           330    4           no
2                top chain 2           330    3           no
3                top chain 3           330    3           no
4 + 4N           ``u_planeN`` 0        348    3           no
5 + 4N           ``u_planeN`` 1        348    1           no
6 + 4N           ``u_planeN`` 2        348    2           no
7 + 4N           ``u_planeN`` 3        347    2           yes
================ ===================== ====== =========== ========

That is 1,320 scan flops in the top (release 1.2's 1,308 and 12 spares) and
1,391 in each partition (1,383 and 8 spares). A chain of odd length
inverts, as at 800 MHz, so the top's chains no longer invert while the
partition's chain 3 still does.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for a later metal-only change, about 1% of
their cells: 56 in the partition and 84 in the top, of simple gate kinds
(``NAND2``, ``NOR2``, ``INV``, ``AOI22``, ``OAI22``, ``XOR2``, ``BUF``) and
the scan flops above. They stand in clusters of seven beside the logic most
likely to change, each cluster with its own tie cell holding every input
low and its outputs open.

========= ================== ========
level     group              clusters
========= ================== ========
partition ``enqueue``        5
partition ``departure``      2
partition ``descriptor``     1
top       ``register_block`` 2
top       ``request_stage``  2
top       ``dispatch``       8
========= ================== ========

A metal-only change on the grade's layouts may take these spares, and
needs no new cell in the base layers. How one is connected, and which
cells must keep their ``dont_touch``, is described in ``floorplan.rst``
("Spare cells"). The spare gates drive nothing and the spare flops load a
tied input, so until such a change they add nothing to the block's
function.

ECO 3 (release 1.4)
~~~~~~~~~~~~~~~~~~~

Release 1.4 is the 900 MHz grade with ECO 3, which adds the
``parity_ignore`` field of ``PLANE_HEALTH`` (``interface.rst``, "Keeping a
flagged plane in service"). The 800 MHz grade and release 1.3's grade top
are unchanged and do not have the field.

============================ ========= ========= =========
release                      800 MHz   900 MHz   field
============================ ========= ========= =========
1.0, 1.1                     yes       --        no
1.2                          yes       --        no
1.3                          yes       yes       no
1.4                          yes       yes       900 MHz only
============================ ========= ========= =========

The ECO was made in metal only on release 1.3's grade top from 34 of its
84 spare cells. Every cell, fill included, and every pin, port and clock
tree cell is where release 1.3 has it, so a chip that has release 1.3's
base masks takes release 1.4 with new masks for M1 to M5 and V1 to V4 alone
(``grade_900/eco3/mask_layers.txt`` in the hand-off). The partition and
its views are the grade's, and the ports, budgets, clock targets and
figures of this section hold as written. ECO 3's sign-off, run 73
(``runs/eco3_signoff.rst``), gives the top +51.8 ps of setup slack at SS
and +16.1 ps of hold slack at FF, and the same IR drop and power as run 65.

The four spare flops that ECO 3 used stay on their chains in their places,
so the chain lengths and order above hold, but they now capture logic
instead of a tied 0. Test patterns made for release 1.3 must be generated
again for release 1.4. 50 spares are left for a later change (8 flops, 3
AOI22s, 5 NOR2s, 7 NAND2s, 5 inverters and every OAI22, XOR2 and buffer).

Low-power partition (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``plane_slice_900_lp`` (``low_power.rst``), the grade
partition hardened again to draw less clock power. It is a drop-in for
release 1.3's grade partition. The module name ``plane_slice``, the outline
of 70.848 x 44.280 um, the place, layer, width and order of every pin, the
power pins and straps and the blockages are the grade partition's, so
release 1.4's routed top (ECO 3's database) takes it in its four places
unchanged. Its views are in ``grade_900/low_power`` of the hand-off
(``handoff.rst``): the LEF, the Liberty views at SS, TT and FF, the
netlist, the parasitics, the GDS and the scan chain record, with the top's
GDS streamed with the new partition and the top's DEF beside them. It is
timed with the grade's frozen constraint set, whose files keep the name
``plane_slice_900``.

For every input the top gives, the partition's ports behave as the grade
partition's, cycle for cycle. This rests on one rule that the top keeps,
that cells are assigned only to a pass that looked up on that plane
(``design_review.rst``, LR-1). The grade partition did not need the rule,
and the low-power RTL asserts it.

Inside, synthesis infers 137 clock gates, and three more gate the register
files' read clocks. All of them are ICG cells whose test enable is
``scan_en``, so every flop shifts as described in "Test" above. The chains
use the same four ports, and bits 4 + 4N to 7 + 4N of the top's chains are
still those of ``u_planeN``. Their lengths and order differ from the grade
partition's, though, so scan patterns must be generated from the new chain
record (``grade_900/low_power/plane_slice_scan_chains.txt``) and not from
the table in "Scan chains".

The clock tree inserts later than the grade partition's, because each
clock gate adds its delay where a leaf buffer stood. The top's tree was
balanced to the grade partition's arrival, which the frozen set assumes,
and its window allows 25 ps each way around it, so the later arrival, 18 ps
at SS by the sign-off runs, takes up most of that window on one side. On the bench's steady window the partition misses
its power goal, which stays open in ``signoff/pending``. Every other limit
of the grade holds. The sign-off figures of the partition and of the top
holding it are in ``runs/lp_signoff.rst``.

=============================== ================= ===================
figure                          grade partition   low-power partition
=============================== ================= ===================
mean register arrival, SS       111.6 ps          129.7 ps
power, steady window, TT        26.24 mW          24.64 mW
power goal                      --                at most 23.57 mW
=============================== ================= ===================


ECO 4 (release 1.6)
~~~~~~~~~~~~~~~~~~~

Release 1.6 fixes one behaviour at an AXI reset on both grades' current
tops: a write that the slave takes at the assertion no longer acts
(``interface.rst``, "Writes at the assertion"). The 800 MHz grade's top is
release 1.2's with ECO 4, and the 900 MHz grade's is release 1.5's with
ECO 4. Partitions, views, ports, pins, budgets and clock targets are
unchanged.

For software and for the AXI4-Lite master, two things change:

* A reach table write lands at the ``axi_clk`` edge at which ``axi_bvalid``
  rises, one ``clk`` edge later than in releases 1.0 to 1.5. A request
  whose cycle 1 ends at that edge still reads the old entry. Driver code
  that waits for the write response before it relies on a new entry, as
  AXI4-Lite asks, sees no difference.
* An AXI read and write of one reach word taken at the same edge may return
  the old or the new word. A read issued after the write response returns
  the new word. Near an AXI reset the handshake does not tell whether a
  write acted, and the master must write again after the reset.

For layout and test:

================= ============================ ===========================
item              800 MHz top (release 1.2)    900 MHz top (release 1.5)
================= ============================ ===========================
kind              functional ECO               metal only
cells             one AND2 on three filler     two spares (an OAI22 as
                  sites, no cell moved         NOR2, an inverter), no
                                               cell added or moved
nets routed again 6                            12
masks changed     M1 to M4, V1 to V3 and the   M1 to M5, V1 to V4
                  base layers of the new cell
                  and the three fillers
scan chains       unchanged                    unchanged
================= ============================ ===========================

The mask lists are ``eco4/mask_layers.txt`` and
``grade_900/eco4/mask_layers.txt`` in the hand-off. No flop was added or
moved, so the chain records of the released tops still hold. The logic
that the chains test did change on both tops, since ``axi_run`` now reaches
the commit and the reach table's write enable, so test patterns must be
generated again from the ECO 4 netlists. The 900 MHz top keeps 48 free
spares (``runs/eco4_900_layout.rst``).

ECO 5 (release 1.7)
~~~~~~~~~~~~~~~~~~~

Release 1.7 fixes one more behaviour at an AXI reset on both grades' tops
of release 1.6: nothing writes the reach table before its sweep
(``interface.rst``, "AXI reset", step 4). Releases 1.0 to 1.6 wrote zeros
to the entries of destinations 0 to 7 from A5 on, which only a build with
``FWD_DEPTH`` below 8 can see. Software sees no difference at ``FWD_DEPTH`` 8, and must still write
the reach entry of every destination in use after an AXI reset.

================= ============================ ===========================
item              800 MHz top (release 1.6)    900 MHz top (release 1.6)
================= ============================ ===========================
kind              functional ECO               metal only
cells             one AND2 on three filler     one spare (an OAI22 as
                  sites at the reach macro's   NAND2), no cell added or
                  write enable, no cell moved  moved
nets routed again 3                            7
masks changed     M1 to M5, V1 to V4 and the   M1 to M5, V1 to V4
                  base layers of the new cell
                  and the three fillers
scan chains       unchanged                    unchanged
================= ============================ ===========================

The mask lists are ``eco5/mask_layers.txt`` and
``grade_900/eco5/mask_layers.txt`` in the hand-off. No flop was added or
moved, so the chain records still hold, but the reach table's write
enable now reads ``axi_reset``, so test patterns must be generated again
from the ECO 5 netlists. The 900 MHz top keeps 47 free spares
(``runs/eco5_signoff.rst``).

Views and budgets
-----------------

The views handed to the chip are listed in ``handoff.rst``. The partition's
port budgets are derived, revised once from flat timing and frozen in
``partition_budgets.rst``, and ``budget_table.rst`` gives each port's budget
and flat slack in each instance before and after that revision.
