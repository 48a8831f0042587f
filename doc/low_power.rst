Low-power partition
===================

Release 1.5 puts a re-hardened grade partition, ``plane_slice_900_lp``,
into release 1.4's routed top. The partition keeps the module name
``plane_slice``, the outline, every pin's shape, layer and place, the power
pins and the straps that the top connects to, so its abstract drops into
the top's routing as it stands, and the top's database is used unchanged.
For every input the top gives, its ports behave as release 1.3's grade
partition's, cycle for cycle, so the bench, the reference model, the
interface text and the top's RTL are those of release 1.4. It is signed off
against the grade's locked limits and the grade's frozen partition
constraint set (``signoff/plane_slice_900_lp.toml``), and the top with it in
its four places against the grade top's limits
(``signoff/voqd_900_lp.toml``).

Where the power goes
--------------------

We measure power on the bench's steady window, the part of the workload run
at the sustained rate (2075 to 3187 ns, printed by the run as
``steady_from_ns`` and ``steady_to_ns``). There every plane departs in every
cycle, a lookup comes in 78% of cycles and a plane is given cells in 72%.
The baseline (``runs/lp_baseline.rst``) shows the register files' clock
pins as the largest load: each ``rclk`` and ``wclk`` edge costs 1.345 pJ in
the register file's Liberty view, so the three arrays draw 14.5 mW of the
partition's 26.24 mW by their clocks alone, on top of the fixed 8.44 mW that
the limits give them. The standard cells draw 2.89 mW, of which the enqueue
window takes 0.75 mW, the carry pipeline 0.59 mW and the clock tree
0.68 mW. About 1,170 of the 1,383 registers loaded new data in every cycle.

What changed
------------

============================ ========================================= ==========================================
unit                         release 1.3's grade partition              low-power build
============================ ========================================= ==========================================
enqueue forwarding window    8 entries shifted every cycle (576 flops)  entries 0 and 1 as registers, ages 2 to 7
                                                                        in a ring of 6 slots behind age tags;
                                                                        each entry loads only when a write
                                                                        enters it
carried read data            6 stages of 64 bits and 7 of 9 bits        5 slots written once, a 3-bit slot index
                             shifted every cycle                        carried with the pass, one copy register
                                                                        loaded in cycle 8; every stage loads only
                                                                        behind a pass that looked up
register files' read clocks  free                                       gated by the read enable
departure window             ungated                                    ungated, unchanged
============================ ========================================= ==========================================

The synthesis turns every enable of 8 bits or more into clock gates
(``ICGx1``, up to ten registers each, sized to ``ICGx2`` before the tree),
137 in all. Every valid bit, age tag and pass valid bit, and their reset,
stays on the free clock.

Enqueue window
~~~~~~~~~~~~~~

The window holds the eight newest counter writes, so that a pass merging in
cycle 9 takes the newest write to its word instead of the array's stale
read. Entry 0 is the write-back register that drives the array's write
port, and entries 0 and 1 also forward into lookups, so both stay plain
registers and keep their timing. Entry 0 loads when a pass writes, and
entry 1 takes entry 0 when entry 0 is valid. The older writes, ages 2 to 7,
stand in six slots. A tag for each age (valid bit and slot index) shifts
every cycle, and the slot of age 7 is handed to age 2: it is the slot that
the window's oldest write leaves, and entry 1 is written into it at the same
edge. So the tags always hold a permutation of the six slots, and only one
slot's clock runs in a cycle. The slot indices reset to 0 to 5 with the
valid bits, because a start from all ones would otherwise put every write
into one slot.

The newest matching entry is found one cycle ahead, against the window as
it will stand after the edge, as before. For example, a pass that merges in
cycle 9 compares its word in cycle 8 with the write of cycle 8 (age 0 after
the edge), entries 0 and 1 (ages 1 and 2) and the slots of ages 2 to 6
(ages 3 to 7). The slot of age 7 is left out, since the write of entry 1
takes it at that edge. The registered choice is kept as one bit for each
entry and each slot, so the merge in cycle 9 is the same AND-OR of nine
words as before.

Carried read data
~~~~~~~~~~~~~~~~~

A pass's enqueue word arrives in cycle 3 and is merged in cycle 9. Instead
of shifting it through six 64-bit stages, we write it once into the slot
that a counter names, carry the 3-bit index with the pass's destination,
and copy the slot into one register at the end of cycle 8. A word waits in
its slot from cycle 4 to cycle 8, so five slots are enough: the counter
steps with each write, and the fifth later write takes a slot at the edge
where its word is copied out. Assertions check that no write takes the slot
of a word still in flight.

Every stage loads only behind a pass that looked up on this plane, which
relies on a rule of the top: cells are assigned only to a pass that looked
up on that plane (``design_review.rst``, LR-1). The released partition did
not need the rule. The RTL asserts it, and the bench runs would stop on it.

Read clocks of the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each array's read port loads only at an edge with its read enable high, so
an edge that a gate stops would have left the read data as it was. Each
array's ``rclk`` therefore comes through its own clock gate, whose enable is
the read enable itself, and whose test enable is ``scan_en``. The enqueue
and mirror arrays are read by lookups, 78% of cycles on the steady window,
and the departure array by departures, every cycle.

What stays free, and why
~~~~~~~~~~~~~~~~~~~~~~~~

* The departure window: on the steady window every plane departs in every
  cycle, so a gate would save nothing, and the compare made one cycle ahead
  assumes that entry 0 becomes entry 1 at every edge (L-1).
* The register files' write clocks: the bench's fault hook
  (``+regfile_flip``) counts rising edges of ``wclk`` to place its injected
  faults, so a gated write clock would move the faults of the locked bench's
  parity runs.
* The descriptor stage and the edge registers: their outputs are ports or
  feed ports, whose values must stay cycle for cycle.

Layout
------

The flow is the grade partition's (``flow/plane_slice_900_lp``) with three
additions of its own.

* The floorplan moves every signal pin to its shape in release 1.3's grade
  partition's routed DEF, and the sign-off's frozen check compares ports,
  pins, pin order and outline with that DEF.
* The chains are stitched by location as before, and a chain that would end
  on a gated flop ends instead on the last ungated flop of its walk, so that
  every scan output is launched from the free clock.
* The clock tree is built on the free clock net alone. Each synthesis gate
  is a sink of it, and the tree builder balances the registers behind a gate
  against the free ones; the stage stops if a gated group lies more than
  20 ps from the free registers' mean. Each array's write pin and read gate
  get a buffer or a direct tap, and the read gate a size, chosen to bring
  the array's pin to the registers' mean arrival. Power recovery then sizes
  down cells on paths with slack.

The partition's mean register arrival is later than the grade partition's,
because each gate adds its delay where a leaf buffer stood. The top's tree
was balanced to the grade partition's, with a window of 25 ps for each
instance, and the own clock check measures insertion and skew across both
levels on the assembled top (``runs/lp_signoff.rst``).

Results
-------

The power goals follow from the baseline by the rule of
``runs/lp_baseline.rst``, and were committed before the partition's first
sign-off run. Three attempts were made, each measured by the partition's
whole sign-off run (``runs/lp_signoff.rst``), and none reaches the goal, so
the goal of each level stays open in ``signoff/pending``.

=================================== ============= ============ ============
figure                              release 1.4   release 1.5  goal
=================================== ============= ============ ============
partition power, steady window      26.242 mW     24.636 mW    23.570 mW
top power, steady window            122.555 mW    116.134 mW   111.872 mW
partition power, whole run          25.816 mW     20.681 mW    --
top power, whole run                120.141 mW    99.603 mW    --
cells per 1,000 cycles, both levels 4,011         4,011        3,980
partition setup at SS, hold         +81.7, +14.0  +63.4, +15.7 0
mean register arrival, SS / FF      111.6 / 65.1  129.7 / 76.0 --
=================================== ============= ============ ============

Release 1.4's figures are runs 81 and 82 and the releases' own whole runs,
and release 1.5's are runs 87 to 90. The saving is 6.1% on the steady window
and 20% on the whole run, where the idle cycles let the gates close. On the
window the standard cells lost 0.55 mW and the enqueue and mirror arrays'
read clocks 1.05 mW (``runs/lp_power_tables.rst``). The register files'
clock pins still draw 13.5 mW of the partition's 24.64 mW, because the write
clocks and the departure array's read clock run in every cycle at the
sustained rate, and that is why the goal is missed.
