Diagnosis for ECO 1: the top's use of the frozen budgets (run 37)
=================================================================

Run 37 is the flat check on release 1.0's sign-off databases (runs 32 and
34, rebuilt equal in runs 35 and 36), made with ``make eco-diagnosis``
before the ECO script existed. It times both levels flat with extracted
parasitics in all four placed contexts, at SS and FF, in the func and shift
modes, and measures at each partition pin what the top uses of that pin's
budget, counted from the mean clock arrival at the instance's registers
(``doc/partition_budgets.rst``, "Revision from flat timing"). The per-pin
figures are committed as ``eco/voqd_timing_pins.csv``, which the ECO starts
from. The record was written before the ECO script existed, except for the
last sentence of the final section, which cites the gains of the ECO's
first sign-off run (run 38) and was added after it.

The revision gave the top a margin of at least 50 ps under each maximum and
30 ps over each minimum. The table lists every port, instance, mode and
corner where the top's use lies within those margins or beyond the budget,
worst bit of a bus. Left is the distance to the budget: negative is over
it.

============ ================= ===== ====== ===== ====== ====== =====
instance     port              mode  corner bound budget use    left
============ ================= ===== ====== ===== ====== ====== =====
``u_plane1`` ``desc_valid``    func  SS     max   940    947.4  -7.4
``u_plane2`` ``desc_valid``    func  SS     max   940    947.2  -7.2
``u_plane1`` ``desc_data``     func  SS     max   940    941.0  -1.0
``u_plane3`` ``credit_out``    func  SS     max   950    947.2  +2.8
``u_plane1`` ``credit_out``    func  SS     max   950    943.6  +6.4
``u_plane2`` ``desc_data``     func  SS     max   940    923.9  +16.1
``u_plane0`` ``scan_out``      func  SS     max   930    912.7  +17.3
``u_plane2`` ``desc_active``   func  SS     max   940    913.2  +26.8
``u_plane1`` ``desc_valid``    shift SS     max   2850   2822.3 +27.7
``u_plane2`` ``desc_valid``    shift SS     max   2850   2822.2 +27.8
``u_plane1`` ``desc_data``     shift SS     max   2850   2815.9 +34.1
``u_plane1`` ``dep_dest``      func  SS     max   875    836.1  +38.9
``u_plane2`` ``credit_out``    func  SS     max   950    910.5  +39.5
``u_plane2`` ``credit_in``     func  SS     max   855    815.1  +39.9
``u_plane2`` ``rst_n``         both  FF     min   15     36.1   +21.1
``u_plane2`` ``lookup_dest``   both  FF     min   40     64.7   +24.7
``u_plane0`` ``backlog_count`` both  SS     min   -65    -36.5  +28.5
``u_plane1`` ``assign_tag``    both  FF     min   10     38.9   +28.9
============ ================= ===== ====== ===== ====== ====== =====

Per bit, 26 pins lie within the margin of a maximum in func mode and 7
within that of a minimum (``eco/voqd_timing_pins.csv``). Flat timing itself
passes (+34 ps setup, +12 ps hold), because the partition's side of each of
these paths is shorter than its budget.

Paths and causes
----------------

Every cell that the top puts on these paths is RVT. Synthesis maps the top
to LVT and SLVT alone (``build/voqd/synth.v`` has no RVT cell), and the
layout's repair, which keeps to LVT and RVT, leaves 9,313 of the placed
top's cells in RVT after its placement stage. It spends a path's slack on
slower, smaller cells, and it stops at zero slack. The top's own timing
sees each of these paths whole, from the partition's register to the top's
register or port, and each has 110 to 190 ps of slack there, so the repair
had no reason to make the top's side faster. The budget at the partition
pin is not in the top's timing at all.

* ``desc_valid``, ``desc_data`` of ``u_plane1`` and ``u_plane2``, max. The
  partition's output buffer drives a chain of seven to nine RVT repeaters
  (``BUFx2`` and ``BUFx3``, named ``rebuffer*`` by the repair) and an RVT
  output buffer to the east port, for example ``u_plane1/desc_valid[1]``
  at (84.6, 119.5) um to ``p1_desc_valid[1]`` at (181.0, 117.7) um, down to
  y = 108 um across the column channel and back up: about 115 um of wire.
  Each repeater drives only 1.3 to 4.1 fF and takes 29 to 46 ps at SS; the
  chain takes 310 ps. Cause: repeater Vt (RVT) and stage count, left by the
  repair's threshold. In shift mode the same paths meet the 2850 ps budget
  with 28 to 34 ps, because the top's port delay there is 2500 ps.
* ``credit_out`` of ``u_plane1``, ``u_plane2``, ``u_plane3``, max. Two or
  three RVT repeaters up the spine from the partition pin to the credit
  counters, then 17 to 19 RVT cells of the counters' add and compare
  (``FAx1``, ``AO21``, ``AO331``, ``AO332``, ``OA331``) before the counter
  register: about 790 ps of the top's side. Cause: cell Vt (RVT) on the
  counter logic; the stage count is the counter's function.
* ``scan_out`` of ``u_plane0``, func max. The east instance's chain end runs
  to the west edge port ``scan_out[4]`` through seven buffers, four of them
  RVT (``max_length*``, ``load_slew*`` and ``rebuffer*`` from the repair),
  one ``BUFx10``. Cause: distance (about 180 um) and Vt.
* ``desc_active`` of ``u_plane2``, max: three RVT repeaters, the register
  block's read multiplexer (``AO332x1``, ``OR4x1``, ``AO32x1``, all RVT) into
  ``axi_rdata[6]``, and a second branch of five RVT buffers to the port
  ``p2_desc_active``. Cause: Vt.
* ``dep_dest`` of ``u_plane1``, ``credit_in`` of ``u_plane2``, max: four to
  six RVT repeaters from the east edge ports to the west instances. Cause:
  Vt over the long route.
* ``rst_n`` of ``u_plane2``, min at FF: the plane's reset register
  (``u_clock_reset.plane_reset_n[2]``) and one ``INVx1`` next to the pin,
  36 ps after the instance's mean clock arrival. Cause: a short path by
  placement; the top's hold repair aims at 20 ps of hold slack on its own
  registers, not at the budget's minimum and margin.
* ``lookup_dest[4]`` of ``u_plane2``, min at FF: the request stage's
  register, an inverter, a ``BUFx2`` and a ``BUFx6f`` that drives the spine
  bus, 65 ps. Cause: a strong spine driver close to the instance.
* ``assign_tag[7]`` of ``u_plane1``, min at FF: the selector's register and
  one inverter, 39 ps. Cause as for ``rst_n``.
* ``backlog_count`` of ``u_plane0``, min at SS: the partition pin drives the
  selector's register ``cycle6_backlog`` directly, with no cell between, so
  the top's register needs its hold just after the pin. Cause: placement of
  the capturing register beside the pin.

What the ECO may do
-------------------

From this, ECO 1 (``eco/voqd_timing.tcl``) changes only the top's own
combinational cells on the worst path through each pin that misses: RVT
cells go to LVT of the same size, which has the same footprint and pins and
leaves every wire as it is; SLVT follows only where a path still misses.
Each pin that needs more hold gets one RVT ``BUFx2`` next to it, on sites
that fillers held. Registers, partition instances, the clock tree, pins,
outline, keep-out and grid stay. Its goals in ``signoff/voqd_eco.toml``
follow from the paths above: the 33 pins' worst paths hold 208 distinct
cells of the top, and the pins on the hold side need at most one buffer
each.

What a re-implementation must do
--------------------------------

The cause is that the top's layout flow times each partition by its real
views, so the budgets at the partition pins are not in its timing, and its
repair spends on RVT and small repeaters the slack that the partition's
side leaves over. A full re-implementation of the top must time its layout
stages against the budgets: each partition's timing view in the top's
layout flow should be a budget model written from the frozen constraint
set, whose outputs arrive at the period less the uncertainty less the
maximum budget plus the 50 ps margin after the mean clock arrival, and
whose inputs need their data that long before it, with hold arcs at the
minimum plus 30 ps. The real views stay for sign-off and for the flat
check. The top's repair then closes each budget with its margin, as it
closes any path. Run 37 is the reason; the ECO (run 38) shows that on
these paths LVT alone recovers 56 to 76 ps, so a repair that keeps the top
in LVT on paths through partition pins would also have met them here, but
only the budget model guarantees it.
