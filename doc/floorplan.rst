Headland-VOQD floorplan
=======================

The floorplan follows the data flow. Each ``plane_slice`` partition keeps its
lookup port on one long edge and its plane port on a short edge, and the top
stacks four copies so that every lookup edge faces one horizontal channel, the
spine. The top's own logic sits in a strip south of the partitions, with the
request and AXI4-Lite ports on the west edge and the four plane ports on the
east edge. Every size below is computed by the flow scripts from the netlist
and the partition's abstract, so the figures given here are examples from the
present netlists, not settings.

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
pins, both facing west. The departure array stands on the north edge back to
back with the mirror, mirrored so that its pins face the plane pins. The
width that the arrays and their 2 um halos leave free is divided, 40% to
the west logic, 25% to the channel between the south arrays and the rest to
the east strip. In the present outline that is 14.4 um, 9.0 um and 14.6 um.
Every array sits on the site grid in x and on the 0.048 um M4 pitch in y, so
its pins are on tracks.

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
the pin placer. The clock pin faces the spine, where the top's tree arrives,
and the partition's own tree starts from the middle of its outline. A port
that no group names stops the floorplan.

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
the spine.

Keep-out
~~~~~~~~

The fabric SerDes reference PLL takes a 40 x 40 um square in the south-east
corner. It has no rows, a placement blockage, and routing blockages on M1 to
M7, which also keep the M5 to M7 supply straps out. Only the M8 and M9
straps cross it. ``u_plane3`` stands 2.72 um above it, and no east-edge pin
is placed below 42 um.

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
M7           0.544 um      10.8 um   vertical straps over everything
M8           1.6 um        21.6 um   horizontal straps
M9           1.6 um        21.6 um   vertical straps, the top's pins
============ ============= ========= ======================================

Each partition is crossed by six or seven M7 strap pairs, whose vias reach
its M6 pins. The vias from M6 to M7 are drawn at a cut pitch of 0.078 um and
those from M8 to M9 at 0.114 um, because the default arrays break the cut
spacing rules there. The top routes signals on M2 to M7.

Flow
----

The flow runs in four stages at each level, and each saves a database and a
DEF under ``build/BLOCK``. A stage runs again only when the content of one of
its inputs changes, so a changed script reruns its own stage and those after
it.

============== ====================================================
stage          what it does
============== ====================================================
1 floorplan    outline, rows, tracks, macros, taps, pins, grid
2 scan         every plain flop becomes its scan flop
3 global       timing-driven global placement, gate checks
4 place        port buffers, repair, legal placement
============== ====================================================

The scan stage replaces each plain flop by the scan flop of the same edge
and drive, with ``SE`` on ``scan_en``. ASAP7 scan flops have only a ``QN``
output, so a flop with a ``Q`` output gets an inverter behind the new flop,
and the register keeps its value. Flops with an asynchronous reset (the reset
synchronizers) keep their own cells. ``SI`` stays open until the chains are
stitched by location after global placement. The global placement stage
sources the stitching script named by ``SCAN_STITCH_TCL`` at that point and
then places again incrementally.

The global placement stage stops on an endpoint that no constraint times, an
SDC line that names nothing, a macro off the grid, outside the core, turned
or overlapping another, and a supply pin that is not on its net or a grid
that is not whole. Until the chains are stitched, the open ``SI`` pins and
the tied scan outputs are counted apart.

After placement, the partition's LEF abstract and its timing models are
written into ``build/plane_slice``, one corner a session, from the constraint
set without its ``set_driving_cell`` lines. The top reads those views.

Make targets
~~~~~~~~~~~~

================================ ==============================================
target                           result
================================ ==============================================
``floorplan-BLOCK``              stage 1
``gpl-BLOCK``                    stages 1 to 3, with the gate checks
``place-BLOCK``                  stages 1 to 4
``abstract-plane_slice``         partition abstract and SS and FF models
``images-BLOCK``                 ``floorplan.png`` and ``placement.png``
``check-floorplan-BLOCK``        the floorplan check on ``CHECK_STAGE``
                                 (``3_gpl`` unless set)
``flow-cases``                   each gate check and the floorplan check on
                                 its bad input in ``tests/cases``
================================ ==============================================

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads a placed DEF and the block's settings.
It holds the partition to 54 +- 4% utilization, since taps, port buffers and
repair add about two points after the floorplan. At both levels it checks
the aspect ratio within 3%, the top routing layer in the settings (M6 and
M7), the pin edges, the array and partition orientations, and the scan flops
or, once stitched, the chains. At the top it also checks the quadrants, both
channel widths, the keep-out (no cells, no pins beside it, no signal wires,
and all its blockages) and the plane order on the east edge.
