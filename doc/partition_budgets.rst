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

Revision from flat timing
-------------------------

The figures above were first estimates. After the first assembly (runs 27
and 28) we timed both levels flat, with extracted parasitics in all four
placed contexts at SS and FF in both modes (``make budget-table``). Beside the
slack through each port, that run measures what the top actually uses of each
budget: for an input, the latest and earliest arrival at the partition pin,
and for an output, the time the top still needs after the pin and the hold it
needs there. Each is counted from the mean clock arrival at the instance's
own registers, as ``at_mean_arrival`` counts it, so it reads directly as the
delay that the partition's constraints would need to describe that placement.
The table gives the worst figure over the four instances, both corners and
both modes.

================== ============ =========== ============ ============ ===========================================
ports              old (ps)     flat slack  top uses     new (ps)     reason
================== ============ =========== ============ ============ ===========================================
``lookup_*``       0 / 300      +473 / +149 +74 / +484   40 / 600     top's spine route needs more than 300 ps
``assign_*``       0 / 300      +518 / +110 +43 / +452   10 / 550     as lookup, from the selector
``backlog_*``      -30 / 400    +551 / +35  -33 / +440   -65 / 550    top needs more hold than budgeted
``credit_out``     -30 / 400    +92 / +117  +53 / +900   20 / 950     top's counter logic after the route
``desc_*``         -40 / 800    +109 / +61  +16 / +887   -15 / 940    west instances to the east edge
``dep_*``          -40 / 800    +125 / +68  +4 / +824    -30 / 875    east edge to the west instances
``credit_in``      -40 / 800    +173 / +66  +6 / +805    -25 / 855    east edge to the west instances
``rst_n``          0 / 300      +800 / +118 +48 / +168   15 / 300     maximum kept
``scan_*``,        -40 / 850    +127 / +75  +11 / +878   -20 / 930    west edge to the east instances
``test_mode``
every port, shift  -40 / 2700   +4801 / +12 +4 / +2764   as func /    top's shift budget and route
                                                         2850
================== ============ =========== ============ ============ ===========================================

Each new maximum is the top's worst use plus a margin of at least 50 ps for
the re-routed top, and each new minimum is the top's earliest use less 30 ps.
The flat slack of a path is the sum of the top's margin and the partition's,
so where it is large the time goes to the side that needs it, and where it is
small we say which side gets what.

* ``lookup_*``, ``assign_*`` and ``backlog_*`` have 470 to 720 ps of flat
  slack, and the partition's side of each is a register and a buffer. The
  spine route is the design's known risk, so the top gets the time, with
  100 to 116 ps of margin over its present use. The partition keeps 610 to
  660 ps for paths that take about 250 ps.
* ``credit_out`` has only 92 ps of flat slack, because the top adds and
  compares the returned credits before its register. The partition's side is
  a register and an output buffer (about 220 ps at SS), which the partition
  cannot shorten much, so the top gets 50 ps of margin and the partition
  keeps the rest, about 40 ps.
* ``desc_*``, ``dep_*`` and ``credit_in`` have 109 to 173 ps on the west
  instances, whose routes cross the top to the east edge. The top gets 53,
  51 and 50 ps of margin, and the partition keeps 56 to 123 ps over its
  present side.
* ``backlog_*`` hold has 35 ps of flat slack, and the top already needs
  3 ps more hold than the old minimum of -30 ps asked for. The new minimum of
  -65 ps makes the partition provide that hold with 30 ps of margin, which
  its clock-to-output delay covers.
* Every other minimum rises, since the top's earliest arrivals are 4 to 74 ps
  after the partition's mean clock arrival. The old figures made the
  partition pad these inputs and outputs for hold that flat timing shows is
  not needed (five buffers on ``lookup_valid`` alone).
* In shift mode the top puts 2500 ps of external delay on its own ports, so
  the partition's plane-edge ports see up to 2764 ps, above the old 2700 ps.
  Every port gets 2850 ps, which leaves the partition over 7 ns. The minimum
  delays are the functional ones, because flat timing measured the same
  hold needs in both modes.

The clock-arrival window of plus or minus 30 ps stays. Flat timing measured
the top's mean register arrival 7 to 10 ps after the instances' means at SS
(204.0 ps against 193.5 to 196.9 ps) and 4 to 6 ps after them at FF, well
inside the window. The re-hardened partition changes its own insertion delay
and the top's tree is balanced again to the new views, so the window remains
the top's target. The separate hold margin for flat OCV (35 ps at SS, 20 ps
at FF) is no longer added, because the measured figures already carry the 5%
derates on both trees. The 30 ps hold margin covers the re-routed top and a
move of the offset within the window.

Every input is still driven by ``BUFx4_ASAP7_75t_L`` and every output still
carries 20 fF. The revised set is in ``constraints/plane_slice.sdc`` and as
port limits in ``signoff/plane_slice.toml``. ``doc/budget_table.rst`` shows
each port's budget and flat slack before and after the revision.

Result and freeze
-----------------

We re-hardened the partition with the revised set (run 30), assembled the
top again on its new views (run 31) and signed off both levels (runs 32 and
34). Flat timing then passed in all four placed contexts at SS and FF in
both modes, with a worst setup slack through a partition port of +112 ps
(``credit_out`` of ``u_plane3``) and a worst hold slack of +49 ps
(``desc_valid`` of ``u_plane3``). Setup figures through the register files
are estimates, since their timing view is typical only.

=========================== ============== ==============
figure                      runs 27, 28    runs 32, 34
=========================== ============== ==============
partition setup, sign-off   +86.7 ps       +67.7 ps
partition hold, sign-off    +15.3 ps       +17.1 ps
partition placed cells      5,472          5,297
top setup, sign-off         +64.8 ps       +62.4 ps
top hold, sign-off          +14.9 ps       +13.0 ps
flat setup, worst           +51 ps         +34 ps
flat hold, worst            +12 ps         +12 ps
=========================== ============== ==============

The partition lost 19 ps of setup because its outputs now have the time that
the top needs and no more (``desc_data``, ``credit_out``), and it dropped 175
cells, most of them hold buffers that the old minimum delays asked for. The
worst flat setup and hold paths lie wholly in the top (the ``axi_phase``
output and the first flop of top scan chain 2), so the revision does not move
them.

The top's re-route took more of two budgets than before. The plane-edge
descriptor outputs of the west instances (``u_plane1`` and ``u_plane2``)
needed 947 ps against the frozen 940 ps, and ``credit_out`` 947 ps against
950 ps. Flat timing covered the 7 ps, since the partition's side of the path
is well inside its budget, but the top broke the set's contract there and
left 12 more port bounds of the four instances within the revision's
margins (run 37).

ECO 1 takes this back without reopening the set (``runs/eco_diagnosis.rst``,
run 37; ``runs/eco_signoff.rst``, runs 38 and 39). The cause was the top's
repair, which left every cell on those paths in RVT (the ``desc_valid``
route of ``u_plane1`` is nine RVT repeaters, 310 ps over about 115 um of
wire) because it sees each path whole, with 110 to 190 ps of slack, and no
budget at the partition pin. The ECO swapped the 208 RVT cells on the worst
paths through 24 pins to LVT of the same footprint and put 14 hold buffers
beside pins that needed them. On the ECO's layout every port of every
instance keeps the margins, at SS and FF in both modes: the descriptor
outputs need at most 879 ps of 940 ps, ``credit_out`` 835 ps of 950 ps, and
the closest minimum is ``backlog_count`` of ``u_plane0`` at -34 ps against
-65 ps. Nothing of this remains open.

A full re-implementation of the top must time its layout stages against
the budgets, not only the partitions' real views: the top's layout flow
should read, for each partition, a timing model written from this
constraint set whose outputs arrive at the period less the uncertainty
less the maximum budget, plus the 50 ps margin, after the mean clock
arrival, whose inputs need their data that long before it, and whose hold
arcs stand at the minimum plus 30 ps. Its repair then closes each budget
with its margin as it closes any path; the real views stay for sign-off and
the flat check. Run 37 is the reason.

The set is frozen at the figures of commit ``b5c5d7b``, which runs 32 and
34 signed off. It changes only with a reason from a report, recorded in
``runs/`` with the run that showed it.
