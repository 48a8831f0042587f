Headland-VOQD floorplan
=======================

The floorplan follows the data flow. Each ``plane_slice`` partition keeps its
lookup port on one long edge and its plane port on a short edge, and the top
stacks four copies so that every lookup edge faces one horizontal channel, the
spine. The top's own logic sits in a strip south of the partitions, with the
request and AXI4-Lite ports on the west edge and the four plane ports on the
east edge. Every size below is computed by the flow scripts from the netlist
and the partition's abstract, so the figures given here are examples from the
present netlists, not settings. Unless another run is named, they are those
of the layouts built in run 19 (``runs/README.rst``), which runs 19 to 24
signed off.

Partition
---------

Outline
~~~~~~~

The outline is 1.6:1 and wide, at 54% utilization of the core. We count the
standard cells of the synthesized netlist with every plain flop at the size
of the scan flop that replaces it, and add the three arrays. The core is
inset from the die by 0.864 um (16 sites) in x and 1.08 um (4 rows) in y,
which leaves room for the pins and for the end caps of the rows. The die
height is rounded to a pair of rows (0.54 um), and the width is then chosen
to keep the utilization, in steps of 0.432 um (8 sites, 9 M5 tracks).

For the present netlist the cells take 731.1 um\ :sup:`2` after the swap and
the arrays 3 x 8.36 x 33.6 = 842.7 um\ :sup:`2`. The core must then be
(731.1 + 842.7) / 0.54 = 2,914 um\ :sup:`2`, which gives a die of
70.848 x 44.280 um (1.600:1) around a core of 69.12 x 42.12 um, at 54.1%.
The planning estimate of 19,000 cells gave about 102 x 64 um. The netlist at
the natural window depth has about 4,000 cells, so the outline is smaller,
and it follows the netlist without any change to the scripts.

Counter arrays
~~~~~~~~~~~~~~

The three ``fakeregfile_128x64`` arrays (8.36 x 33.6 um, all pins on the left
edge on M4) stand upright, since a turned array would put its M4 pins
across the M4 tracks. Only R0 and MY are used, which points the pins west or
east.

================ ============= ============ ===================================
array            orientation   place        logic on its pin side
================ ============= ============ ===================================
enqueue          R0            south edge   lookup and enqueue update (west)
mirror           R0            south edge   lookup merge (channel)
departure        MY            north edge   departure update and descriptor
                                            stage (east strip)
================ ============= ============ ===================================

The enqueue and mirror arrays stand on the south edge, next to the lookup
pins, both facing west. The departure array stands on the north edge with
its back to the mirror's, mirrored so that its pins face the plane pins.
Every array sits on the site grid in x and on the 0.048 um M4 pitch in y, so
its pins are on tracks.

The departure array is placed at least one site (0.054 um) clear of the
mirror array. Its origin is the mirror's east edge plus a site, rounded up to
the site grid. The arrays' obstructions on M1 to M3 reach their edges, and a
gap narrower than the spacing rule between two of them is a violation on
each of those layers. That is what the router reported in run 3, where the
departure array stood 10 nm off the mirror after rounding. In the present
outline the gap is 0.064 um.

The width that the arrays and their 2 um halos leave free is divided, 40% to
the west logic, 25% to the channel between the south arrays and the rest to
the east strip. In the present outline that is 14.4 um, 9.0 um and 12.5 um.
The east strip gives up the gap behind the mirror.

Pin column blockage
~~~~~~~~~~~~~~~~~~~

Behind each array's pin column, M5 is blocked over the whole height of the
array, from 0.024 um to 0.1 um in from its pin edge (17.304 to 17.380 um for
the enqueue array here). The pins are 0.024 um squares on M4 at the array's
edge. The array's M4 obstruction starts only 0.1 um in, while its M4 supply
rails start 0.048 um in, level with some of the pins. Without the blockage
the router dropped a via from an M5 track into that strip and ran M4 from it
to the pin across a VDD rail, which shorted ``_1456_`` to ``VDD`` at the
mirror's ``rdata_out[8]`` (run 4). With M5 blocked, the pins are reached from
the M5 tracks outside the array.

=== ============================================ ==========================
run floorplan                                    violations left
=== ============================================ ==========================
4   arrays on the site grid                      3 (one short)
5   arrays on the 0.432 um grid, pins centred    363 (96 shorts)
    on M5 tracks
6   M4 blocked over the strip                    756 (262 shorts)
7   M5 blocked over the strip                    0
=== ============================================ ==========================

Blocking M4 instead left the router no room for the pins' minimum area. The
top's two tables get the same blockage.

Pins
~~~~

=========== ====== ============================ ==============================
group       edge   place                        ports
=========== ====== ============================ ==============================
lookup      south  west part, up to the         ``lookup_*``, ``backlog_*``,
                   enqueue array (0.86 to       ``assign_*``, ``credit_out``,
                   15.28 um here)               ``rst_n``, ``test_mode``,
                                                ``scan_*``
clock       south  middle of the channel        ``clk``
                   between the south arrays
plane       east   whole core height            ``desc_*``, ``dep_*``,
                                                ``credit_in``
=========== ====== ============================ ==============================

South-edge pins are on M5 and east-edge pins on M4. Because every partition
edge register is next to its pin, the pin order within a group is left to
the pin placer. The clock pin faces the spine, where the top's tree arrives.
A port that no group names stops the floorplan.

Power grid
~~~~~~~~~~

============ ========= ========= =========================================
layer        width     pitch     purpose
============ ========= ========= =========================================
M1, M2       0.018 um  0.54 um   rails on the row boundaries
M5           0.12 um   5.4 um    vertical straps, one VDD and one VSS
M6           0.288 um  5.4 um    horizontal straps, the partition's pins
============ ========= ========= =========================================

The arrays' supply rails run across them on M4 every 0.768 um and are joined
only where an M5 strap crosses them. With a 5.4 um pitch under an array
8.36 um wide, at least one strap of each net crosses every array. The M6
straps are the partition's supply pins, which the top reaches through M7.
The partition routes signals on M2 to M6.

Rows and taps
~~~~~~~~~~~~~

Rows are cut 2 um around the arrays. Every row piece starts and ends with a
tap cell, and long pieces get more at a 25 um step, so no placed cell is more
than 25 um from a tap in its own row, within the kit's 30 um.

Top
---

Outline and cluster
~~~~~~~~~~~~~~~~~~~

The top is 1.25:1. The four partitions form a 2 x 2 cluster in the north,
with the spine between the rows and the column channel between the columns,
each at most 12 um. The strip south of the cluster must clear the 40 um
keep-out with 2 um to spare, and 2 um are kept along the north edge. The die
width is the larger of the cluster with 7 um at each side and 1.25 times the
least height, rounded up to 0.432 um. The height follows from the aspect
ratio, rounded up to a pair of rows.

With the present partition of 70.848 x 44.280 um, the cluster is 153.70 um
wide and 100.56 um tall, the least height is 100.56 + 42 + 2 = 144.56 um, and
the die comes out at 181.008 x 145.260 um. The strip is then 42.72 um tall,
with 13.8 um beside the cluster on each side.

============ ========== ============ ==========================================
instance     place      orientation  lookup edge
============ ========== ============ ==========================================
``u_plane0`` north-east R0           south, onto the spine
``u_plane1`` north-west R0           south, onto the spine
``u_plane2`` south-west MX           north, onto the spine
``u_plane3`` south-east MX           north, onto the spine
============ ========== ============ ==========================================

The partitions sit on the 0.432 um grid in x. In y the north row is on the M4
pitch and the south row is offset so that its mirrored pins land on the top's
M4 tracks too. Snapping only narrows the channels, to 11.98 um for the spine
and 11.66 um for the column channel here.

The spine carries the lookup, backlog and assignment buses of all four
partitions and the plane wires of the two west partitions. Its horizontal
layers give about 330 tracks on M2, 250 on M4 and 187 on M6. The east half
is the busiest, with the 162 plane wires of the west partitions and the
buses of the two east partitions (74 wires each), about 310 wires in all, or
40% of those tracks.

Strip and tables
~~~~~~~~~~~~~~~~

The reach table (``fakeregfile_64x64``, 8.36 x 28.0 um) and the sequence
table (``fakeregfile_128x64``) stand back to back on the south edge, a
quarter of the way across. The reach table is R0 and faces west, onto the
request stage and the register block behind the west pins. The sequence
table is MY and faces east, onto the dispatch logic and the selector, which
global placement puts under the column channel, where the buses leave for
the spine. The sequence table abuts the reach table (45.684 and 54.044 um
here), so no gap is left between their obstructions. Both tables get the
pin column blockage of the partition's arrays and dedicated M5 straps
(see the power grid below).

Keep-out
~~~~~~~~

The fabric SerDes reference PLL takes a 40 x 40 um square in the south-east
corner. It has no rows, a placement blockage, and routing blockages on M1 to
M7, which also keep the M5 to M7 supply straps out. Only the M8 and M9
straps cross it. ``u_plane3`` stands 2.72 um above it, and no east-edge pin
is placed below 42 um. The placement blockage binds legal placement only,
which is why the global placement stage ends legal (see the flow below).

Pins
~~~~

=========== ====== ============================ ==============================
group       edge   place                        ports
=========== ====== ============================ ==============================
control     west   beside the strip (1.08 to    ``rst_n``, ``axi_rst_n``,
                   42.72 um here)               ``axi_phase``, ``req_*``,
                                                ``axi_*``, ``scan_*``,
                                                ``test_mode``
clock       west   middle of the spine          ``clk``
plane 0     east   top quarter above the        ``p0_*``
                   keep-out
plane 1, 2  east   second and third quarters    ``p1_*``, ``p2_*``
plane 3     east   lowest quarter, from 42 um   ``p3_*``
=========== ====== ============================ ==============================

The east edge from 42 um to the top of the core is split into four equal
regions, taken in plane order from north to south. The split falls close to
the middle of the spine, so the plane wires of the west partitions leave
between those of planes 0 and 3, as the plane order needs. The clock enters
at the spine so that its trunk runs straight to the four partition clock pins.

Power grid
~~~~~~~~~~

============ ============= ========= ======================================
layer        width         pitch     purpose
============ ============= ========= ======================================
M1, M2       0.018 um      0.54 um   rails for the top's own rows
M5, M6       0.12, 0.288   5.4 um    straps over the strip and channels, as
             um                      in the partition
M5, tables   0.12 um       1.35 um   vertical straps over each table
M7           0.544 um      5.4 um    vertical straps over everything
M8           1.6 um        10.8 um   horizontal straps
M9           1.6 um        10.8 um   vertical straps, the top's pins
============ ============= ========= ======================================

Each partition is crossed by 13 M7 strap pairs, whose vias reach its M6
pins. The vias from M6 to M7 are drawn at a cut pitch of 0.078 um and those
from M8 to M9 at 0.114 um, because the default arrays break the cut spacing
rules there. The top routes signals on M2 to M7, so M8 and M9 carry the grid
alone. The M7 straps take 29% of the M7 tracks, where the top's signals use
under 2%. The kit gives M8 and M9 no resistance, which stops the supply
analysis, so the flow gives them the values of the extraction rules.

The grid was sized by sign-off's static drop check, whose limit at the top is
2%. Two changes came out of it (``voqd_power_grid.rst``).

The tables' straps came first. A table is 8.36 um wide, so the core's M5
straps cross it once or twice, and its 96 nm M4 rails carried the table's
whole current sideways to them. In run 13 the reach table, which has half as
many rails as the sequence table, showed 17.2 mV while the cells around it
saw about 6 mV. The tables now have M5 straps at a quarter of the core's
pitch, which meet their M4 rails below and the core's M6 straps above. The
first strap is 0.6 um inside the west edge, which keeps the straps clear of
the pin column in either orientation. On the old upper grid this alone gave
1.53% (10.7 mV, run 14).

The upper grid came second. Once the top counted each partition at its
sign-off power of 23 mW, the total rose from 15 to 107 mW. Each partition
then draws 33 mA through its M6 pins from the M7 straps, which were at
10.8 um with M8 and M9 at 21.6 um. At about 0.74 ohm a micron, an M7 strap
that carries 5 mA over 10 um from the nearest M8 strap drops most of the
24 mV seen in run 16. We halved the pitch of M7, M8 and M9 and kept their
widths.

=========================== ============ ============ ============
figure                      run 13       run 16       run 17
=========================== ============ ============ ============
grid                        old          table        table
                                         straps       straps,
                                                      upper grid
                                                      halved
power counted               15 mW        107 mW       107 mW
VDD drop                    2.46%        3.47%        1.65%
                            (17.2 mV)    (24.3 mV)    (11.6 mV)
worst point                 reach table  ``u_plane1`` ``u_plane1``
standard cells, worst       6.2 mV       6.9 mV       4.6 mV
reach table                 17.2 mV      not given    5.1 mV
=========================== ============ ============ ============

The present layout reads 1.66% in run 24. The tables are counted at 1.5 and
2.5 mW from ``signoff/voqd.limits.toml``, so the drop figures stay estimates
until the register files have a real power view.

Clock trees
-----------

Both levels build their tree with the same settings: a ``BUFx12f`` root,
``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers, a 30 ps skew target, and sinks
clustered 20 at a time within 30 um. Clock wires are estimated on M5 until
global route.

The register files hang on the register tree. The tree builder would put
their clock pins on a macro tree of their own, which clocks them far from
their registers, so their clock pins are taken off the net before the tree
is built. Afterwards each file gets a buffer beside its clock pins, driven
from the net one level above the leaf of the nearest register on its old
clock net. The buffer is sized from ``BUFx4``, ``BUFx6f``, ``BUFx8``,
``BUFx12f`` and ``BUFx16f``, taking the one that brings the file's late
arrival closest to the registers' mean. A file's clock pin loads a net with
25 fF, as much as 40 register clock pins. In run 1 the files were joined
straight to a leaf, which slowed it to a 159 ps slew and clocked the arrays
55 to 70 ps behind their registers at SS. With their buffers the arrays came
within 5 ps of the registers' mean (run 2). The top's reach and sequence
tables are handled the same way.

At the top the four partitions stay on the tree as sinks, and the tree
builder balances each ``clk`` pin with the insertion delay of the
partition's timing model. A partition's registers are then clocked at its
``clk`` pin arrival plus the partition's mean insertion, which the
partition's stages write to ``build/plane_slice/clock_arrival.txt``. From
the clock tree stage on, the top's ``clock_arrival.rpt`` compares that sum
for each instance, at SS and FF, with the mean arrival at the top's
registers, and marks it within or outside a 30 ps window. The report is
read, not enforced. In run 19 all four partitions lay within 6 ps of the
top's mean at SS.

From the clock tree stage on, the constraints are read against the built
tree, so the port budgets count from the registers' mean arrival, and setup
is repaired at SS and hold at SS and FF in one session. Hold repair aims
20 ps past zero to cover the 5% derate that flat timing puts on the top's
tree ahead of each partition. The flow drops the hold checks that start at
``scan_en`` and ``test_mode``, which sign-off holds constant in both modes.
In run 1 the scan enable pins were most of the 1,879 hold endpoints below
the margin, and repair stopped at its limit of 1,096 buffers.

Scan chains
-----------

Each level stitches four chains, on bits 0 to 3 of ``scan_in`` and
``scan_out``. They are stitched by location in the global placement stage,
once each scan flop has a place. The flops are grouped by clock domain, and
each domain is walked in bands 3.24 um (six rows) tall, west to east and
back, so that neighbours on a chain are neighbours on the die. The domains
follow each other on the walk, the smallest first, and the walk is cut into
four equal chains, the first ones a flop longer where the count does not
divide.

Where a chain passes from one domain to the next, a lockup latch
(``DLLx1``) goes between the two flops, on the clock net of the launching
flop. It holds the launching flop's bit for half a cycle, which covers any
skew between the two branches in shift. Ordering the domains smallest first
keeps the latches few.

================ ============ ======================= ========================
level            scan flops   chain lengths           lockup latches
================ ============ ======================= ========================
``plane_slice``  1,383        346, 346, 346, 345      none
``voqd``         1,304        326, 326, 326, 326      one in chain 0, after
                                                      its 98 ``axi_clk`` flops
================ ============ ======================= ========================

At the top the ``axi_clk`` domain is the smaller, so chain 0 holds its 98
flops, then the latch, then 228 ``clk`` flops. The top's ports also carry
the partitions' chains on bits 4 to 19, four to an instance from
``u_plane0`` upwards, and the stitcher leaves those alone.

The RTL ties each ``scan_out`` low through a buffer. The stitcher removes
those cells and joins the port to the last flop's output. ASAP7 scan flops
drive ``QN`` alone, so each flop inverts what it passes on, and
``build/BLOCK/scan_chains.txt`` records each flop's chain, position,
domain and parity.

Flow
----

The flow runs in the stages below at each level, and each stage saves a
database, a DEF and a netlist under ``build/BLOCK``, with its log in
``logs`` and its reports in ``reports``. A stage runs again only when the
content of one of its inputs changes. Those are its scripts, the block's
settings, the constraints and the layout tool's version, and at the top also
the partition's abstract and SS and FF models. A changed script therefore
reruns its stage and those after it, and new partition views rerun the
whole top.

=============== ===========================================================
stage           what it does
=============== ===========================================================
1_floorplan     outline, rows, tracks, macros, pin column blockages, taps,
                pins, grid
2_scan          each plain flop becomes its scan flop
3_gpl           timing-driven global placement, scan stitching, incremental
                global placement, legal placement, gate checks
4_place         port buffers, repair, legal placement
5_cts           clock tree, register file buffers, setup and hold repair
6_grt           global route, repair on the routes
7_route         detailed route
final           fill, checks, extraction, timing on the extracted wires
final.gds       GDS from the final DEF
views           partition abstract and timing models (``plane_slice``)
=============== ===========================================================

Scan swap
~~~~~~~~~

The scan stage replaces each plain flop by the scan flop of the same edge
and the nearest drive, with ``SE`` on ``scan_en``. ASAP7 scan flops have only
a ``QN`` output, so a flop with a ``Q`` output gets an inverter behind the
new flop, and the register keeps its value. Flops with an asynchronous reset
keep their cells, and so do the top's synchronizers (the reset synchronizers
and those that retime the released resets). ``SI`` stays open until the
chains are stitched.

Global placement
~~~~~~~~~~~~~~~~

Global placement is timing driven, at a target density of 0.62 in the
partition and 0.45 at the top. Once the flops have their places, the stage
sources the stitching script named by ``SCAN_STITCH_TCL``, places again
incrementally, and then legalizes all cells. Timing-driven placement leaves
the buffers that it adds where it made them, and the keep-out's placement
blockage does not hold them back. Before the stage ended legal, the
floorplan check of the top failed on ``3_gpl`` with ``rebuffer302`` at
(170.8, 39.8) um, on the edge of the keep-out. Both levels were rebuilt from
this stage in run 19.

Every stage that reads the constraints stops on an SDC line that names
nothing. The floorplan and global placement stages stop on a macro off the
grid, outside the core, turned or overlapping another. The floorplan,
global placement, placement, clock tree and final stages stop on a supply
pin that is not on its net or a grid that is not whole. Global placement
also stops on an endpoint that no constraint times. If it runs without the
stitching script, the open ``SI`` pins and the tied scan outputs are counted
apart.

Placement, clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage buffers the ports, repairs slew, load and fanout,
repairs setup and legalizes. Up to here the clocks are ideal and timing is
at SS alone. The clock tree stage is described above.

Global routing stops on overflow and writes its congestion map to
``reports/congestion.rpt``. Repair then runs again on the routed wires, with
the same hold margin, and the routes are updated incrementally. The
partition has had no overflow since its first route. Its tightest spot is
the mirror array's pin column, at 110% of what detailed routing can fill
over 0.4% of the die (runs 3 to 7).

Detailed routing uses M2 up to the block's top layer and writes the
violations that it leaves to ``reports/7_route_drc.rpt``. The final stage
counts them and sign-off judges them. In run 19 the router left none at
either level.

Final stage and GDS
~~~~~~~~~~~~~~~~~~~

The final stage places fillers, repeats the placement and supply checks and
counts the router's violations. It saves the database and the DEF before
extraction, because extraction drops the router's patches. It then extracts
the wires with the kit's rules into ``final.spef``, reads that file back,
and reports timing and clock arrival on the extracted wires.

``final.gds`` is streamed by KLayout from the final DEF, with the kit's cell
layouts placed as instances. The register files are placeholders whose kit
layout is empty, and they are allowed to stay empty. Any other cell without
a layout stops the stream. The top takes in the partition's ``final.gds``.
No time stamps are written, so the same layout gives the same file.

Partition views
~~~~~~~~~~~~~~~

The partition's LEF abstract and its timing models are written from the
final database into ``build/plane_slice``, one corner (SS, TT and FF) a
session. Each session reads ``final.spef``, so the models hold the extracted
wires. The model is written from the constraint set without its
``set_driving_cell`` lines, since a driver on the clock port would be
counted into every arc. The SS session also writes the abstract. The top's
stages read the abstract and the SS and FF models.

Run 8 used views written without the extracted wires. Their clock tree
paths at SS were 30 to 35 ps short, and the flow put the partition's mean
register arrival at 82.9 ps where sign-off read 117.6 ps. With the wires
read, the flow gave 118.8 ps in run 9 (``partition_views.rst``), and in
run 19 its final stage gave 112.5 ps against sign-off's 111.4 ps.

Make targets
~~~~~~~~~~~~

================================ ==============================================
target                           result
================================ ==============================================
``floorplan-BLOCK``              stage 1
``scan-BLOCK``                   stages 1 and 2
``gpl-BLOCK``                    up to global placement, with the gate checks
``place-BLOCK``                  up to placement
``cts-BLOCK``                    up to the clock tree
``grt-BLOCK``                    up to global route
``route-BLOCK``                  up to detailed route
``final-BLOCK``                  up to the final stage
``gds-BLOCK``                    ``final.gds``
``abstract-plane_slice``         partition abstract and SS, TT and FF models
``images-BLOCK``                 ``floorplan.png`` with the grid,
                                 ``placement.png`` and ``layout.png``
``check-floorplan-BLOCK``        the floorplan check on ``CHECK_STAGE``
                                 (``3_gpl`` unless set)
``check-final-BLOCK``            the floorplan check on the routed final DEF
``signoff``                      both levels to GDS with their pictures, the
                                 partition views, the routed floorplan check
                                 and sign-off, then the project's checks
``flow-cases``                   each gate check and the floorplan check on
                                 its bad input in ``tests/cases``
``images-spares-BLOCK``          ``spares.png``, the spare cells on the placed
                                 layout of a 900 MHz level
``spare-cases``                  the floorplan check on the grade partition's
                                 DEF with a spare removed and with one moved
================================ ==============================================

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads a placed or routed DEF and the block's
settings. It holds the partition to 54 +- 4% utilization, since taps, port
buffers and repair add about two points after the floorplan. On a routed DEF
the utilization is only noted, because the clock tree and hold repair add
more. At both levels it checks the aspect ratio within 3%, the top routing
layer in the settings (M6 and M7), the pin edges and the array and
partition orientations. It checks the scan flops before stitching, and once
stitched it traces each chain from its ``scan_in`` bit. The four chains of
the block must hold all of its scan flops, differ in length by one flop at
most, and each chain must end on the matching ``scan_out`` bit, through the
partitions where they carry it. At the top it also checks the quadrants,
both channel widths, the keep-out (no cells, no pins beside it, no signal
wires, and all its blockages) and the plane order on the east edge.

Spare cells
-----------

The 900 MHz grade is built with spare cells at both levels, so that a later
functional change can be made on its base layouts in the metal layers alone.
The 800 MHz grade has none. About 1% of each level's cells are spares: the
few gate kinds that a small change needs, and scan flops. They stand in
small clusters among the cells of the logic most likely to change, with
their inputs tied low and their outputs open. The plan is in the block
headed ``# Spare cells`` in ``flow/plane_slice_900/setup.tcl`` and
``flow/voqd_900/setup.tcl``, and ``flow/common/spares.tcl`` builds it in the
global placement stage when a level's settings hold ``spare_cells``.

Kinds and counts
~~~~~~~~~~~~~~~~

======================= ========= ===
cell                    partition top
======================= ========= ===
``NAND2x1_ASAP7_75t_L`` 10        14
``NOR2x1_ASAP7_75t_L``  10        14
``INVx2_ASAP7_75t_L``   8         12
``AOI22x1_ASAP7_75t_L`` 6         10
``OAI22x1_ASAP7_75t_L`` 6         10
``XOR2x1_ASAP7_75t_L``  4         6
``BUFx2_ASAP7_75t_L``   4         6
``SDFHx1_ASAP7_75t_L``  8         12
spares                  56        84
``TIELOx1_ASAP7_75t_L`` 8         12
======================= ========= ===

All are LVT cells of x1 drive or more, since repair may not use the ``xp``
and ``x1p`` sizes. The kit's 7.5-track library has no two-input mux, so
``AOI22``, ``OAI22`` and ``XOR2`` cover the data path. The partition has
about 5,300 placed cells (5,301 at ``3_gpl`` before the spares, taps
included), so 56 spares are 1.1%, and ``make gpl-plane_slice_900`` placed
all 56 with their 8 tie cells at ``3_gpl``. The top was first planned with
140 spares for the 14,000 cells of its own that the plan expected, 1.6% of
the 8,582 it had at the clock tree, so its plan was cut to 84, which are
0.8% of the 9,955 cells that it has after routing (run 63). Flop counts are
multiples of four, so the chains stay balanced.

Placement
~~~~~~~~~

========= ================== ================================ ===== ========
level     group              instances                        cells clusters
========= ================== ================================ ===== ========
partition ``enqueue``        ``u_enqueue.*``                  1,024 5
partition ``departure``      ``u_departure.*``                157   2
partition ``descriptor``     ``u_descriptor.*``               68    1
top       ``register_block`` ``u_register_block.*``           126   2
top       ``request_stage``  ``u_dispatch.u_request_stage.*`` 185   2
top       ``dispatch``       the rest of ``u_dispatch.*``     842   8
========= ================== ================================ ===== ========

The netlist is flat, so the cells that keep a group's name are its
registers, and those are what the script counts and places by. A cell
belongs to the first group whose pattern matches, which is why the request
stage comes before the dispatch core that holds it. A level gets one
cluster for every seven spares (8 in the partition, 12 at the top). Every
group gets one cluster and the rest go by the groups' cell counts, largest
remainder first. After the first global placement, each group's cells are
walked in 3.24 um bands as the chains are, the walk is cut into equal runs,
and each cluster is put on the middle cell of its run. The spares are then
dealt to the clusters in turn, kind after kind, so that a kind with no more
cells than there are clusters has at most one in each cluster.

The spares and their tie cells are held ``FIRM`` through the incremental
placement after stitching and are then released for legalization. Left
free in a first trial, whole clusters drifted up to 9 um off their groups
at the top. Held, every spare of the partition lies within 1.9 um of a cell
of its own group at ``3_gpl``, and every spare of the top within 2.9 um.
The picture shows the partition's clusters (green gates, yellow flops) over
the enqueue, departure and descriptor cells (dark magenta, blue and green).

.. image:: ../runs/plane_slice_900_spares.png

Names give the group and the cluster. ``spare_enqueue_2_5`` is the fifth
spare of the enqueue group's third cluster, ``spare_enqueue_2_tie`` its tie
cell, and ``spare_enqueue_2_low`` the tie net.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Each cluster has one ``TIELOx1``, whose net takes every input of the
cluster's gates and the ``D`` pin of its flop. Gate outputs are left open.
The gates, the tie cells and the tie nets are ``dont_touch``, so repair
never sizes, buffers or removes them. The flops are not ``dont_touch``,
because the tree builder stops on such a flop (ODB-0370), so repair may
size them and swap their threshold voltage like any register. Run on a
scratch copy of the grade partition, placement repair, the clock tree stage
and filler placement kept all 48 gates and 8 tie cells with their masters
and tie nets, and legalization moved none by more than 1.3 um. Seven spare
flops became ``SDFHx1_ASAP7_75t_R`` and one
``SDFHx3_ASAP7_75t_L``, all still on their chains and within 0.9 um of
their groups.

Scan
~~~~

A spare flop gets ``SE`` on the ``scan_en`` net and ``CLK`` on the net of
the level's ``clk`` port, so it is in the same domain as the registers of
its group, and the tree builder takes it like any other register. Its
``SI`` stays open. The spares are made before the stitching script runs,
which takes every scan flop with a clock, so the spare flops are stitched
by location with the rest and appear in ``build/BLOCK/scan_chains.txt``.
None is on a synchronizer, since the top's synchronizers keep their plain
flops and join no chain.

============================= ============ ===================== ==================
level                         scan flops   chain lengths         spare flops by
                                                                 chain
============================= ============ ===================== ==================
``plane_slice_900``           1,391        348, 348, 348, 347    3, 1, 2, 2
``voqd_900``                  1,320        330, 330, 330, 330    12 in all
============================= ============ ===================== ==================

The figures are those of runs 62 and 63. The top's 1,320 scan flops are
ECO 2's four flag registers, which the grade has in its RTL, the 12 spares
and the 1,304 registers of release 1.0. Its one lockup latch is the one that
the 800 MHz top has between the ``axi_clk`` and ``clk`` domains.

The shift simulation of ``make own-checks-900`` ran through all 20 chains of
runs 64 and 65, against each level's own chain record, with the spare flops
shifting like any other (26 items on both levels as predicted).

Checks
~~~~~~

For a level whose settings hold ``spare_cells``, the floorplan check adds
these items.

======================= ====================================================
item                    what must hold
======================= ====================================================
``spare count``         at least the planned number of each gate kind,
                        and of scan flops in all
``spare ties``          every gate input and flop ``D`` on a tie cell's
                        net, every gate output open, each flop's ``SE``
                        and ``CLK`` traced through buffers and inverter
                        pairs to ``scan_en`` and ``clk``
``spare flops``         a multiple of four, each on a traced chain
``spare spread``        each group holds its share by the rule above, and
                        each spare lies within ``spare_reach`` (5 um) of a
                        cell of its group
``utilization ceiling`` cells, arrays and partitions over the core area at
                        most ``utilization_ceiling``
======================= ====================================================

The grade keeps the 800 MHz outlines, so its utilization can only grow.
Each ceiling is the 800 MHz level's routed figure plus about four points,
the growth that the tree and repair added between floorplan and routing at
800 MHz (54.1% to 58.3% in the partition): 62% in the partition and 60% at
the top, whose 800 MHz figure is 55.9%. Beyond it the grade would need a
larger outline than the locked goal allows. Both figures count the arrays
and partitions with the cells over the whole core, which is what the
outline fixes. The routed grade gave 58.4% in the partition and 56.3% at the
top (runs 62 and 63). The grade partition gave
56.5% at ``3_gpl`` (and 57.2% after placement and 59.0% after the clock tree
in the scratch trial), and the top's trial 55.5% at ``3_gpl``.

``make check-floorplan-plane_slice_900 CHECK_STAGE=3_gpl`` gave 18 passed,
0 failed. ``make spare-cases`` makes two bad copies of that DEF and expects
each to fail. With ``spare_enqueue_0_1`` removed, the check gave ``FAIL
spare count: short of the plan: NAND2x1_ASAP7_75t_L 9 of 10``, and with
``spare_descriptor_0_1`` moved to the south-west corner, ``FAIL spare
spread: a spare of descriptor lies 59.2 um from the group's cells``. On the
grade's ``3_gpl`` DEF from before the spares, the check failed on count,
flops and spread.

Equivalence
~~~~~~~~~~~

``make equiv-placed-plane_slice_900 EQUIV_STAGE=3_gpl`` proved the placed
netlist with its spares equal to the grade's RTL (exit code 0, in 1.6 s). The
proof holds ``scan_en`` at 0, takes the scan outputs off both designs and
leaves the registers unpaired, comparing the outputs and the array pins
over reachable states. A register that the RTL lacks therefore needs no
partner, and it passes only if no compared point depends on it. With
``scan_en`` at 0 a spare flop loads its tied ``D`` and drives only the next
flop's ``SI`` or a scan output, neither of which is compared, and the spare
gates drive nothing. A spare wired into the logic would make the proof
fail. On the scratch partition after the clock tree and fill, sign-off's
``structure``, ``equiv``, ``rtl`` and ``crossings`` checks also passed with
the spares, comparing with ``scan_en`` at 0 and without the scan outputs.

Using a spare
~~~~~~~~~~~~~

A metal-only change takes spares of the kinds it needs from the cluster
nearest the logic it changes, and keeps every cell where it is. For each
spare gate it clears ``dont_touch`` on the gate and on its cluster's tie
net (a ``dont_touch`` net takes no connection), disconnects the inputs it
uses from the tie net, connects them and the output to the changed nets,
and sets ``dont_touch`` on the tie net again. Unused inputs stay tied, and a
tie cell whose net loses its last load stays in place, since removing it
would change the base layers. A spare flop keeps ``CLK``, ``SE``, ``SI`` and
its chain, so the chain record and the shift test stay valid. Only ``D``
moves to the new logic, and its register value is read inverted from
``QN``, which also feeds the next flop's ``SI``, so a new load goes on
``QN`` beside it, through a spare inverter where the true value is needed.
The touched nets are then routed again as in the ECOs on the 800 MHz top,
and the new netlist is proved against the changed RTL.

Both grade levels were routed and signed off with their spares in release
1.3 (runs 64 and 65), and CI runs the grade partition's floorplan check and
``make spare-cases``.

ECO 3
~~~~~

ECO 3 (release 1.4) built the ``parity_ignore`` field of ``PLANE_HEALTH``
from 34 of the top's 84 spares, as above, with ``dont_touch`` set again on
every used gate. The plan (``runs/eco3_gate_plan.rst``) took 4 flops, 7
AOI22s, 9 NOR2s, 7 NAND2s (two of them as inverters) and 7 inverters from
nine of the twelve clusters, none from ``dispatch_3``, ``dispatch_6`` and
``dispatch_7``, the three farthest from the register block. Left for a later change are 8 flops, 3 AOI22s, 5 NOR2s, 7
NAND2s, 5 inverters and every OAI22, XOR2 and buffer. The 65 touched nets
were routed again on M2 to M5 only, so the change needs new masks for M1 to
M5 and V1 to V4 alone (M1 and V1 for the vias into the spares' pins).
