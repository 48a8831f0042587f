Power baseline of the 900 MHz grade
===================================

The low-power partition of release 1.5 is judged against release 1.3's grade
partition (``plane_slice_900``) and release 1.4's top after ECO 3
(``voqd_900_eco3``) as they stand, measured on the bench's steady window.
That window runs from 2075 to 3187 ns of the workload run (``test=workload``,
3382.7 ns), as the run prints it in ``steady_from_ns`` and ``steady_to_ns``.
Outside the window traffic is sparser (``lookup_valid`` is high in 0.37 of
the whole run against 0.78 of the window), so gating saves more there and
the window is the harder case. Both are given here. Power is the sign-off's
power check at TT, with activity from a run without cell delays, so
glitches are left out. Each register file counts at its Liberty power plus
``power.macro_mw`` (2.8125 mW for each ``fakeregfile_128x64``, 1.6875 mW for
the top's ``fakeregfile_64x64``), and every figure that holds one is an
estimate.

Runs
----

========= ====== ================================ ============================================ ======== ========
level     window output folder (build/signoff/)   configuration                                power_mw verdict
========= ====== ================================ ============================================ ======== ========
partition steady ``plane_slice_900_steady`` (P0)  ``signoff/plane_slice_900_steady.toml``      26.2415  PASS
partition whole  ``plane_slice_900``              ``signoff/plane_slice_900.toml``             25.8162  PASS
top       steady ``voqd_900_eco3_steady`` (T0)    ``signoff/voqd_900_eco3_steady.toml``        122.5554 PASS
top       whole  ``voqd_900_eco3``                ``signoff/voqd_900_eco3.toml``               120.1407 PASS
========= ====== ================================ ============================================ ======== ========

``make lp-baseline`` reruns P0 and then T0, each a whole sign-off, and writes the tables of all four runs with
``scripts/power_breakdown.py`` to ``build/low_power/baseline/``. T0 counts
each partition at P0's figure, so P0 must come first. ``make
lp-baseline-tables`` writes the tables alone from the runs in place. The two
whole runs are the releases' own sign-offs, which ``make signoff-900`` and
``make signoff-eco3`` rebuild. The steady configurations are the released
ones plus ``[power] from_ns = "steady_from_ns"`` and ``to_ns =
"steady_to_ns"``, and T0's takes each partition's power from P0's report.

P0 and T0 as given here are whole sign-offs with SIGNOFF PASS, and their
figures are recorded in ``runs/signoff.csv`` under ``plane_slice_900_steady``
and ``voqd_900_eco3_steady``. The power check of every run passed:

.. code-block:: text

   plane_slice_900_steady  annotated  100 % (at least 95), of 19819 pins
                           total      26.24 mW on the run test=workload, mode func, corner TT
                           note       activity is counted from 2075 to 3187 ns of the run's 3382.71
   voqd_900_eco3_steady    annotated  100 % (at least 95), of 32548 pins
                           note       each plane_slice counts with the 26.24 mW of its own run

Activity on the window
----------------------

The figures below come from ``activity/activity.tcl`` of P0 and of
``plane_slice_900``. Duty is the share of time a pin is high, and a free
clock toggles twice a cycle.

================================== ============ =============== ============
pin                                steady duty  steady toggles  whole duty
                                                a cycle
================================== ============ =============== ============
``lookup_valid``                   0.7820       0.104           0.3685
``dep_valid``                      1.0000       0               0.4790
``desc_valid[0]``                  0.7195       0.091           0.3402
``desc_valid[1]``                  0.2800       0.292           0.1387
``desc_active``                    1.0000       0               0.9525
``ren_in`` of enqueue and mirror   0.7820       0.104           0.3685
``ren_in`` of departure            1.0000       0               0.4790
``wen_in`` of enqueue              0.7195       0.091           0.3872
``wen_in`` of departure, mirror    1.0000       0               0.5260
``rclk``, ``wclk`` of every array  0.5000       2               0.5000
================================== ============ =============== ============

On the window ``dep_valid`` is 1 in every cycle and ``lookup_valid`` has a
duty of 0.782, as expected. ``desc_valid[0]`` is ``assign_count != 0`` one
cycle late, so cells are assigned to the plane in 0.7195 of the cycles. Per
pass that is higher: assignments come only from passes that looked up, so
0.7195 / 0.782 = 0.92 of the passes assign cells. The ring's enables follow
the writes per cycle, and 0.7195 is the rate used below. The partition's run
measures plane 0 (its figures are those of ``u_plane0`` in T0). In T0
planes 1 to 3 assign in 0.7375, 0.7085 and 0.6975 of the cycles, yet the top
counts every partition at P0.

Partition
---------

By group, as report.json gives it:

====================== ========================== ========= ======= =========
group                  figure                     steady mW share   whole mW
====================== ========================== ========= ======= =========
clock network          ``clock_power_mw``         0.6746    2.6 %   0.6675
registers              ``sequential_power_mw``    1.7834    6.8 %   1.6081
combinational logic    ``combinational_power_mw`` 0.4323    1.6 %   0.1968
macros                 ``macro_power_mw``         23.3512   89.0 %  23.3438
total                  ``power_mw``               26.2415   100 %   25.8162
====================== ========================== ========= ======= =========

The macros are the three register files at their Liberty power (14.9137 mW
on the window) plus 3 x 2.8125 = 8.4375 mW of ``power.macro_mw``. Of the
rest, internal power is 16.5337 mW (16.3324 on the whole run), switching
0.8826 mW (0.6587) and leakage 0.3877 mW (0.3877), nearly all of it the
register files' 0.1289 mW each.

By module. Named cells go by their names. Unnamed gates (``_NNNN_``) and
repair buffers (``rebufferNN``, ``holdNN``) go to the module of the registers
that their outputs reach through other unnamed cells, if that is one module.
Otherwise they go to the module of what drives them, if that is one module.
Port buffers (``inputNN``, ``outputNN``) are passed through both ways, and a
port counts as port logic. Scan inputs (SI, SE) do not count. The registers
of the enqueue window's entry 0 load the write-back value, so the logic in
front of them counts as merge and increment. Register-file pins count as
register-file port logic, and clock-gate enables as clock tree. On the
window 2704 unnamed cells (0.2534 mW) went by what they drive, 555
(0.0770 mW) by what drives them, and 87 (0.0044 mW, 0.02 % of P0) stayed
unassigned. These are the lookup path's lane and parity logic, which feeds
both the lookup registers and the parity flag.

================================================ ====== ========= ======== ========= ======= ========= ====== =========
module                                           cells  registers internal switching leakage steady mW share  whole mW
================================================ ====== ========= ======== ========= ======= ========= ====== =========
enqueue window (``u_enqueue.u_window``)          1140   568       0.6936   0.0535    0.0002  0.7473    2.8 %  0.6716
carry pipeline (``u_enqueue.carry``, ``dest``)   902    447       0.5505   0.0407    0.0001  0.5914    2.3 %  0.5276
enqueue merge and increment                      590    9         0.0366   0.0349    0.0001  0.0716    0.3 %  0.0391
departure window and update (``u_departure``)    573    157       0.2097   0.0557    0.0001  0.2655    1.0 %  0.2128
lookup path (``u_lookup``)                       429    66        0.0906   0.0327    0.0001  0.1234    0.5 %  0.0858
descriptor stage (``u_descriptor``)              140    68        0.0894   0.0088    0.0000  0.0982    0.4 %  0.0837
edge registers and port logic                    500    58        0.1034   0.0319    0.0001  0.1353    0.5 %  0.0947
reset and sweep (``reset_n``, ``u_sweep``)       53     10        0.0022   0.0000    0.0000  0.0022    0.0 %  0.0029
clock tree (``clkbuf_*``, clock gates)           93     0         0.1951   0.4794    0.0001  0.6747    2.6 %  0.6675
repair and port buffers                          154    0         0.0185   0.0789    0.0000  0.0974    0.4 %  0.0441
spare cells                                      71     8         0.0087   0.0000    0.0000  0.0087    0.0 %  0.0087
register-file port logic                         306    0         0.0162   0.0538    0.0000  0.0701    0.3 %  0.0321
unassigned                                       87     0         0.0013   0.0030    0.0000  0.0044    0.0 %  0.0017
register files, clock pins                       3                14.5143  0         0       14.5143   55.3 % 14.5143
register files, other pins and leakage                            0.0035   0.0091    0.3867  0.3994    1.5 %  0.3919
register files, ``power.macro_mw``                                                           8.4375    32.2 % 8.4375
total                                            35807  1391                                 26.2415   100 %  25.8162
================================================ ====== ========= ======== ========= ======= ========= ====== =========

The total counts 30,766 tie, tap and fill cells with no power. Each array's
``rclk`` and ``wclk`` take 1.345 pJ on every edge in its Liberty, which is
2.4190 mW a pin at the bench's 1.112 ns and 4.8381 mW an array, whether or
not it reads or writes. The partition's standard cells draw 2.8903 mW in
all.

The registers' clock pins and the clock tree on the window, by module. A
register's clock pins are counted at what the least active register of its
cell draws for each clock edge, which is about 1.0 uW for an ``SDFHx1`` on
the free clock. The tree is split over the clock pins below each buffer and
clock gate by pin capacitance.

============================== ========= =========== ============ ============== ==========
module                         registers register mW clock pins   clocked share  clock tree
                                                     mW           of cycles      mW
============================== ========= =========== ============ ============== ==========
enqueue window                 568       0.7240      0.5666       1.000          0.2302
carry pipeline                 447       0.5682      0.4444       1.000          0.1797
departure window and update    157       0.2026      0.1562       1.000          0.0663
lookup path                    66        0.0880      0.0629       0.950          0.0376
descriptor stage               68        0.0915      0.0676       1.000          0.0273
edge registers and port logic  58        0.0861      0.0580       1.000          0.0250
enqueue merge and increment    9         0.0122      0.0113       1.000          0.0042
spare cells                    8         0.0087      0.0080       1.000          0.0033
reset and sweep                10        0.0022      0.0020       0.200          0.0016
register files (6 clock pins)                                                    0.0994
============================== ========= =========== ============ ============== ==========

Synthesis already gated two groups: the 15 ``backlog_count`` registers
behind ``clockgate$_1`` and ``$_2`` on ``result_valid``, and the sweep
behind ``clockgate$_3``.

Top
---

============================= ============================== ========== ==========
group                         figure                         steady mW  whole mW
============================= ============================== ========== ==========
clock network                 ``clock_power_mw``             0.8288     0.8191
registers                     ``sequential_power_mw``        1.1860     1.0656
combinational logic           ``combinational_power_mw``     1.1370     0.5546
register files                ``macro_power_mw``, less the   14.4375    14.4365
                              partitions
partitions, 4 x               ``macro_power_mw``, the rest   104.9661   103.2650
total                         ``power_mw``                   122.5554   120.1407
============================= ============================== ========== ==========

The top's register files are its two arrays at their Liberty power (9.9374
mW on the window) plus 4.5 mW of ``power.macro_mw``. Each partition counts
at its own run's figure, 26.2415 mW from P0 on the window and 25.8162 mW
from ``plane_slice_900`` on the whole run. By module, with the same rule for
unnamed cells. On the window 105 of them (0.0105 mW) stayed unassigned,
and the 8 repair buffers among them count with the repair buffers:

============================================ ========== ==========
module                                       steady mW  whole mW
============================================ ========== ==========
``u_dispatch``                               1.4438     1.0789
``u_register_block``                         0.0956     0.0959
``u_axi_slave``                              0.0616     0.0642
``u_clock_reset``                            0.0299     0.0299
``u_reach_table``                            0.0115     0.0117
``u_parity_mask``                            0.0045     0.0045
top-level registers                          0.0016     0.0015
port logic                                   0.2081     0.0963
register-file and partition port logic       0.2391     0.1179
clock tree                                   0.8280     0.8178
repair and port buffers                      0.2060     0.1031
spare cells                                  0.0137     0.0137
unassigned                                   0.0084     0.0038
register files, clock pins                   9.6762     9.6762
register files, other pins and leakage       0.2612     0.2602
register files, ``power.macro_mw``           4.5000     4.5000
top's own logic and arrays                   17.5893    16.8757
``u_plane0`` to ``u_plane3``, 4 x            104.9661   103.2650
total                                        122.5554   120.1407
============================================ ========== ==========

Goals
-----

The goals take 15 % off the part of the partition that is not fixed
register-file power, and the same saving in each of the four partitions off
the top:

* partition: ``power_mw`` at most P0 - 0.15 x (P0 - 8.4375) = 26.2415 -
  0.15 x 17.8040 = 26.2415 - 2.6706 = 23.571 mW
  (``signoff/plane_slice_900_lp.toml`` rounds it down to 23.570);
* top: ``power_mw`` at most T0 - 4 x 2.6706 = 122.5554 - 10.6824 =
  111.873 mW;
* ``bench_cells_per_kcycle`` at least 3,980 at both levels. The baseline has
  4,011 at both (P0 and T0).

Fixes and their savings
-----------------------

Each saving is worked out from the tables above on the window, at 0.9975 uW
for a clocked register of the window and 0.9942 uW for one of the carry
pipeline. Each new clock gate costs 1.9 uW, which is what ``clockgate$_1``
and ``$_2`` draw on the window.

The enqueue window becomes a ring. Entries 0 and 1 (2 x 71 registers) load
only on the write that enters them, 0.7195 of the cycles. One of the six
71-bit slots loads per write, 0.7195 x 71 register loads a cycle. The valid
bits and the six 4-bit tags (26 registers) stay on the free clock. That is
142 x 0.7195 + 71 x 0.7195 + 26 = 179.3 clocked registers a cycle against
568, or 31.6 %, so the clock pins fall from 0.5666 to 0.1788 mW. In the
shifting window each write moves through all eight entries. The ring writes
it three times (entry 0, entry 1, one slot), so about 3/8 of the data part
(0.7240 - 0.5666 = 0.1574 mW) is left, and 0.0984 mW is saved. Eight gates
cost 0.0152 mW.

The carry pipeline is gated by the lookup valid of the pass entering each
stage. Its 6 x 64 read data bits and 7 x 9 destination bits load in 0.782 of
the cycles, and six pass valid bits stay on the free clock: 447 x 0.782 x
0.9942 + 6 x 0.9975 uW = 0.3535 mW against 0.4444 mW. Seven gates, one for
each enable, cost 0.0133 mW. A stage that holds when the pass made no
lookup also toggles less, which is not counted.

The register files' read clocks are gated by their read enables. The
enqueue and mirror arrays read only on lookups, so each ``rclk`` stops in
0.218 of the cycles and saves 0.218 x 2.4190 = 0.5274 mW. The departure
array reads on every departure, and ``dep_valid`` is 1 in every cycle of the
window, so its gate saves nothing there (on the whole run it would idle in
0.52 of the cycles).

The clock tree's share falls with the gated leaves. The window's 0.2302 mW
drops with its clocked registers to 31.6 %, less the eight gates' clock pins
(2.27 fF each against 271 fF of window clock pins, 6.7 %), which saves
0.1421 mW. The carry pipeline's 0.1797 mW drops to 79.5 %, less seven gates
(7.5 %), which saves 0.0233 mW. The arrays' 0.0994 mW comes from buffers
that drive both clocks of an array. A gate's clock pin there takes the place
of part of the load, so it is counted as no saving.

======================================== ========== ============ ==========
fix                                      before mW  after mW     saving mW
                                                    (estimate)
======================================== ========== ============ ==========
enqueue window as a ring                 0.7240     0.2530       0.4710
carry pipeline gated by lookup valid     0.4444     0.3668       0.0776
read clocks of enqueue and mirror        4.8381     3.7872       1.0509
arrays
clock tree under gated leaves            0.4099     0.2445       0.1654
sum                                      6.4164     4.6515       1.7649
======================================== ========== ============ ==========

The before column is what each fix touches: the window's registers, the
carry pipeline's clock pins, two read clock pins and two tree shares. The
after column includes the new gates.

Left out, and why:

* The departure window and update (0.2655 mW). ``dep_valid`` is 1 in every
  cycle of the window, so a gate on it would never close there.
* The register files' write clocks (7.2571 mW of pins on the window). The
  bench's fault-injection hook ``+regfile_flip``
  (``models/sram/fakeregfile_128x64.sv``) counts rising edges of ``wclk``,
  so a gated write clock would move each injected fault to a later edge.
  The locked bench's parity runs would then corrupt other words. On the
  window only the enqueue array's would idle (``wen_in`` duty 0.7195, worth
  0.679 mW), since the departure and mirror arrays write on every departure.
* The descriptor stage (0.0982 mW) and the edge registers (0.1353 mW). Their
  outputs are ports, and the partition must keep their values cycle for
  cycle, as release 1.3's partition does. ``desc_data``, for one, loads in
  every cycle whatever ``assign_count`` is.
* Operand isolation. The combinational figure is 0.4323 mW (1.6 % of P0).
  Even if isolation silenced all of it in the 21.8 % of cycles without a
  pass, it would save at most 0.218 x 0.4323 = 0.094 mW, so the figure does
  not support it.

The carry pipeline was built otherwise in the end. The third attempt
replaced this plan's per-stage gating of the read data with five slots,
each written once (``runs/lp_signoff.rst`` records the attempts).

The sum falls short of the goal
-------------------------------

The four fixes save about 1.765 mW of the 2.671 mW that the goal asks, which
is 66 %. The partition is expected at about 24.48 mW against the goal of
23.57 mW, 0.91 mW short. The top is expected at 122.555 - 4 x 1.765 =
115.50 mW against 111.87 mW, 3.62 mW short.

The cause is the register files' clock pins. They draw 14.514 mW of the
partition's 26.242 mW in Liberty power (55 %, and 82 % of the 17.804 mW that
the goal is taken from), and that power is fixed for as long as they clock
every cycle. On the window only the two read clocks that idle in 21.8 % of
the cycles can stop. The departure array's read clock runs because
``dep_valid`` is always 1, and the three write clocks are left free for the
hook. All the standard cells together draw 2.890 mW, so the logic alone
would have to lose 92 % of its power to reach the goal. Even with the enqueue array's write clock gated as
well, the sum would be 2.443 mW, still 0.227 mW short.

Not checked
-----------

* The savings are estimates from the baseline's tables, not a run of the
  low-power partition. Its own steady run
  (``signoff/plane_slice_900_lp.toml``) gives the figure that counts.
* The ring's tag and slot select logic adds combinational power that is not
  estimated. The whole merge and increment module draws 0.0716 mW today.
* Glitch power is not in any figure, and the register files are Liberty
  estimates plus a fixed figure.
* The top counts all four partitions at plane 0's run.
