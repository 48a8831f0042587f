Partition clock tree, runs 1 and 2
==================================

The first clock tree of ``plane_slice`` left the three counter arrays 55 to
70 ps behind their registers, and hold repair ran into its buffer limit with
12 ps still missing.

What failed
-----------

The arrays' clock pins were taken off the clock net before the tree and
joined to the leaf net of the nearest register afterwards. Each array clock
pin loads its net with 25 fF, as much as 40 register clock pins, so the leaf
that took both pins of an array slowed to a 159 ps slew. At SS the arrays
were clocked at 198 ps against 125 to 145 ps at the registers.

Hold repair then found 1,879 endpoints below its 20 ps margin and stopped at
its limit of 1,096 buffers, with the worst at -12.2 ps. Most of them were the
scan enable pins of all 1,383 scan flops, which ``scan_en`` reaches with the
-40 ps minimum input delay of the plane-edge budget.

Fix
---

Each array now gets a clock buffer of its own, driven from the net one level
above the leaf of its nearest register and sized from five buffers to bring
the array's late arrival to the registers' mean. The departure and mirror
arrays took ``BUFx16f`` and the enqueue array ``BUFx12f``, which put all three
within 5 ps of the mean.

Sign-off holds ``scan_en`` and ``test_mode`` by case analysis in both of its
modes, so no path from them is ever timed there. The flow still times the
shift paths, with both inputs free, and from the clock tree on it drops the
hold checks that start at these two ports.

Result
------

=============================== =========== ===========
figure                          run 1       run 2
=============================== =========== ===========
array clock arrival, SS late    198 ps      within 5 ps
                                            of the mean
hold endpoints below margin     1,879       317
hold buffers added              1,096       609
worst hold after repair         -12.2 ps    +20.0 ps
worst setup                     +7.9 ps     +76.6 ps
standard cell area              1,738 um2   1,688 um2
=============================== =========== ===========

The routed partition's sign-off (run 12) reads a mean register arrival of
117.6 ps at SS, 19 ps of skew at the registers and 30 ps of clock slew. The
flow's estimate at this stage, with clock wires taken on M5, was 129 ps.
