Partition budgets
=================

The top level ``voqd`` holds four copies of the hardened partition
``plane_slice``. Every partition input is captured in a register at the
partition edge, and every output comes from a register, so each port lies on
exactly one register-to-register path that crosses the top. We harden the
partition once, with one set of constraints for all four instances, so each
port budget must hold in the best and the worst of the four placements. This
page derives that set. The constraints are in ``constraints/plane_slice.sdc``,
and the same figures stand as port limits in ``signoff/plane_slice.toml``.

How a budget is counted
-----------------------

A budget counts from the mean clock arrival at the partition's own
registers, as the sign-off timer measures it. The top's registers are timed
from their own mean arrival. The two references differ by the offset that the
top's clock tree leaves between its registers and each partition, so we
bound that offset with a clock-arrival window (below) and fold the window
into every budget.

For an input, the maximum delay is the latest arrival at the partition pin,
taken from the instance with the longest route in the top. The minimum delay
is the earliest arrival, taken from the instance with the shortest route, and
lowered by the window and by a hold margin for on-chip variation on the top's
tree. For an output, the maximum delay is what the top still needs after the
pin (its route, its logic and the setup of its register), and the minimum
delay is the negative of the hold time that the top needs at the pin.

Delays of the top's routes
--------------------------

The route delays below were measured with OpenSTA on a flop, a chain of
``BUFx4_ASAP7_75t_L`` repeaters and a flop, with the wire split into ten RC
segments at the platform's M4 values (20.3 ohm and 0.189 fF a micron). Cells
are LVT, setup is read at SS (0.63 V, 100 C) and hold at FF. Each figure
includes the launching flop's clock-to-output delay (49 ps at SS, 24 ps at FF).

==================== ========== ============ ============
route                repeaters  arrival, SS  arrival, FF
==================== ========== ============ ============
7 um (east plane)    1          78 ps        41 ps
100 um               1          114 ps       63 ps
180 um (west plane)  2          185 ps       106 ps
200 um (spine)       2          195 ps       115 ps
==================== ========== ============ ============

A route from a port rather than a register lacks the clock-to-output delay,
so the 180 um route from the east edge to a west instance takes 136 ps at SS
and the 7 um route to an east instance 17 ps at FF and 29 ps at SS. The
shortest spine route, from the selector up the column channel to an east
instance, is about 70 um, which arrives 57 ps after the top's clock edge at FF
and 103 ps at SS, between the figures for 7 um and 100 um.

Clock arrival and hold margin
-----------------------------

The top's tree must bring ``clk`` to the ``clk`` pin of every instance so that
the mean arrival at that instance's registers lies within 30 ps of the mean
arrival at the top's own registers. Put at the pin, the target is the top's
mean register arrival less the partition's own mean insertion delay, which
the partition's flow reports at SS, and the window is plus or minus 30 ps
around it. With the partition's own skew of about 30 ps this keeps the skew
across both levels within 100 ps.

Flat timing puts 5% early and late derates on the part of the top's tree
that leads to each instance. With at most 595 ps of insertion in all and
about 250 ps inside the partition, that part is about 350 ps at SS and 200 ps
at FF. Launch and capture then part by 10% of it, which gives a hold margin
of 35 ps at SS and 20 ps at FF. The minimum delays below subtract this margin
and the 30 ps window at the corner where the result is lower.

Budgets
-------

Spine ports run between the selector in the south strip and the partition's
lookup edge on the spine. Plane-edge ports carry the top's external budget of
625 ps to or from the east edge, over 180 um of the top's wire for the west
instances and 7 um for the east ones. The scan and test ports reach the west
edge, up to 230 um away.

================================ ====== ========= ========= ================
ports                            dir    min (ps)  max (ps)  longest route
================================ ====== ========= ========= ================
``rst_n``, ``lookup_*``,         in     0         300       spine, 200 um
``assign_*``
``backlog_*``, ``credit_out``    out    -30       400       spine, 200 um
``dep_*``, ``credit_in``         in     -40       800       west, 180 um
``desc_*``                       out    -40       800       west, 180 um
``scan_*``, ``test_mode``        both   -40       850       west edge, 230 um
every port, shift mode           both   -40       2700      west edge, 230 um
================================ ====== ========= ========= ================

The figures follow from the routes above.

* Spine inputs. The latest arrival is 195 ps from the top's register over
  200 um, with 40 ps more for the fan-out of each bus to four instances and
  to the top's own tables, and the 30 ps window. That is 265 ps, and we give
  300 ps. The earliest arrival is 57 ps at FF, less 30 ps and 20 ps, so the
  minimum is 7 ps, and we give 0 ps.
* Spine outputs. The top needs 146 ps of route, an allowance of 150 ps for
  the credit counter's addition and compare ahead of its register, 24 ps of setup and
  the 30 ps window, 350 ps in all, and we give 400 ps. For hold, the top's
  register needs 8 ps after the edge, plus 30 ps and 20 ps, less the shortest
  route without the clock-to-output delay (33 ps), so data must leave the pin
  no earlier than 25 ps after the edge. The minimum is -30 ps.
* Plane-edge inputs. The external 625 ps, 136 ps of route and the 30 ps
  window give 791 ps, and we give 800 ps. The earliest arrival is 29 ps at SS
  over the east instances' 7 um, less 30 ps and 35 ps, which is -36 ps, and
  we give -40 ps.
* Plane-edge outputs. The external 625 ps, 136 ps of route and 30 ps give
  791 ps, and we give 800 ps. The top's port needs data no earlier than its
  edge, so the partition must hold its output for the 30 ps window and the
  35 ps margin less the 29 ps route, 36 ps, and we give -40 ps.
* Scan and test ports. The external 625 ps and about 165 ps over 230 um with
  the 30 ps window give 820 ps, and we give 850 ps. In shift mode the
  external budget is 2500 ps, so we give 2700 ps.

Every input is driven by ``BUFx4_ASAP7_75t_L``, the clock port too, since the
top drives the pins through repeaters of that size. Every output carries
20 fF, which is 100 um of M4 and the input of a repeater, because the top
puts a repeater within 100 um of each partition pin.

Each maximum leaves the partition at least 360 ps for its own side of a path
(1250 ps less 40 ps of uncertainty and the budget). The partition's own side
is a register and an edge buffer, about 100 ps at SS, so the setup budgets are
easy to meet inside. The minimum delays are the binding ones, and they ask
the partition's hold repair for up to 40 ps at the plane-edge ports.

What is not yet checked
-----------------------

The route delays are estimates on ideal wires of one layer. After the first
assembly the set is revised once from flat timing in all four placed
contexts, and the worst flat slack of each port is recorded beside its budget
before and after that revision. The top's clock-arrival window is checked
only by flat timing, since the top's own sign-off does not see the
partition's registers.
