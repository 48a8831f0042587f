ECO 4 bench: AXI writes on offer at an AXI reset
================================================

ECO 4 closes design review row V-1. A write that the AXI4-Lite slave takes
after ``axi_rst_n`` falls must never act, and one taken before must always
act. We test it with a new bench test, ``axi_reset_write``, which ECO 4's
bench patches add to each grade's copy. ``eco/axi_reset_write_bench.patch``
goes on ECO 2's copy (release 1.2, 800 MHz), and
``eco/axi_reset_write_bench_900.patch`` goes on top of it in the copy with
ECO 2's and ECO 3's patches (release 1.5, 900 MHz). The second patch adds the
``parity_ignore`` field's cases and the parity flip they need. The RTL patch
``eco/axi_reset_write.patch`` is unchanged.

``eco/eco4_design.mk`` writes the copies (``make eco4-design``, ``make
eco4-900-design``), the reference netlists (``make synth-eco4``, ``make
synth-eco4-900``) and runs the cases through ``eco/eco4_cases.py``.

The cases
---------

We call the cycle whose ending edge is A1 cycle ``t``. The slave takes a
write on offer at A1 when ``axi_phase`` is 1 in cycle ``t`` and at A2 when it
is 0. The port shows no handshake in either case. A write "before" is taken
at the axi_clk edge before the assertion (the edge ending ``t - 2`` or
``t - 1``) with a normal handshake. Each target gets all four combinations of
phase and take edge, so the 800 MHz copy runs 24 cases and the 900 MHz copy
28.

Each case records one digit for each observation, 1 where the write acted:

* ``PLANE_HEALTH`` (``'hD`` in byte 0) and ``parity_ignore`` (``'h100`` in
  byte 1, with plane 0 flagged): the planes of three one-cell passes whose
  cycle 6 is in ``t + 2``, ``t + 3`` and ``t + 4``. Their destinations reach
  planes 1 and 2 (0 and 2 for the field), and plane 2 holds three cells of
  each, so the other plane takes the cell whenever it is eligible.
* A reach word (lanes 1 and 2 written to plane 1): requests to the two lanes
  taken in ``t + 1`` and ``t + 2``. With the old entry 0 they drop.
* ``DROP_COUNT``, ``CONT_DROP_COUNT``, ``CREDIT_ERROR`` and
  ``REQ_ERROR_COUNT``: the counter by name in cycle ``t``, where it must not
  be 0, and in ``t + 3``, a cycle before the AXI reset clears it.

The results are the same on both grades, given as released RTL / fix:

================ ============ ============ ============ ============
target           after, P 1   after, P 0   before, P 1  before, P 0
================ ============ ============ ============ ============
PLANE_HEALTH     010 / 000    000 / 000    110 / 110    110 / 110
parity_ignore    010 / 000    000 / 000    110 / 110    110 / 110
reach word       11 / 00      01 / 00      11 / 11      11 / 11
each counter     1 / 0        0 / 0        1 / 1        1 / 1
================ ============ ============ ============ ============

The cases are named ``TARGET.phaseP.after`` or ``TARGET.phaseP.before``, for
example ``reach.phase0.after``. The released RTL differs from the fix in
every ``phase1.after`` case and in ``reach.phase0.after``. With ``axi_phase``
0 the released RTL never commits a register write taken at A2, so those
register cases can't fail there. They are kept because they must also hold
on the fix.

No port shows a counter clear in these cases, since the AXI reset clears the
counters one edge later. The bench reads the four counters by their RTL
names, and those peeks are built only with ``VOQD_RTL_PEEKS``. The make
targets here define it. Sign-off's runs don't, because a netlist has no such
names and its bench rules forbid them. In those runs the counter cases print
"not observed". The dispatch and reach cases are seen at the ports in every
build.

While a dispatch or reach group runs, the scoreboard and model are set aside
(``board.check_from``). On the released RTL they would stop the run at the
first cell that differs, before each case can report. A core reset after
each group brings them back in step. In the counter groups they judge every
cycle.

The bench patch also moves the reach write's expectation one clk edge later
in the model (``axi_write``), in the scoreboard's reach check and in the
``reach_hold`` test. The reach word is now written at the next axi_clk edge,
together with the register commit and the rise of ``axi_bvalid``. A request
whose cycle 1 ends at that edge still reads the old entry. Releases 1.0 to
1.5 wrote it in the cycle before, with ``axi_phase`` low. The watchdog of
``axi_reset_write`` is 20000 cycles, as for ``backlog_limit``. The new test
runs first in the run ``+test=axi_reset_write,axi_reset``, so the parity flip
of the 900 MHz run (edge 260, bit 15 of word 110 of plane 0's enqueue array)
falls at a fixed cycle. The design file still holds 12 runs.

Released RTL
------------

``make eco4-cases-released`` runs the test on ECO 2's copy and on release
1.5's copy (ECO 2 and ECO 3 with the low-power partition), each with the
bench patches and without the RTL patch, in the simulator and in Verilator.
It passes only when the run fails and the cases that fail are exactly those
whose released result differs from the fix, each matching the released
result. Both runners give the same lines. From the 900 MHz run in the
simulator::

  PASS eco4_released_900 (simulator) parity_ignore.phase1.after fails as V-1 gives: passes with cycle 6 in cycles 505 to 507 placed their cell on planes 2, 0, 2 (2 with the old value, 0 with the written one)
  PASS eco4_released_900 (simulator) plane_health.phase1.after fails as V-1 gives: passes with cycle 6 in cycles 1401 to 1403 placed their cell on planes 1, 2, 1 (1 with the old value, 2 with the written one)
  PASS eco4_released_900 (simulator) reach.phase1.after fails as V-1 gives: requests to 357 and 358 taken in cycles 2108 and 2109 sent 1 and 1 cells on plane 1 (none with the old entry)
  PASS eco4_released_900 (simulator) reach.phase0.after fails as V-1 gives: requests to 353 and 354 taken in cycles 2223 and 2224 sent 0 and 1 cells on plane 1 (none with the old entry)
  PASS eco4_released_900 (simulator) drop_count.phase1.after fails as V-1 gives: drop_count held 'h1 in cycle 2731 and 'h0 in cycle 2734
  PASS eco4_released_900 (simulator) cont_drop_count.phase1.after fails as V-1 gives: cont_drop_count held 'h1 in cycle 3239 and 'h0 in cycle 3242
  PASS eco4_released_900 (simulator) credit_error.phase1.after fails as V-1 gives: credit_error held 'h1000000 in cycle 3785 and 'h0 in cycle 3788
  PASS eco4_released_900 (simulator) req_error_count.phase1.after fails as V-1 gives: req_error_count held 'h1 in cycle 4281 and 'h0 in cycle 4284
  PASS eco4_released_900 (simulator): 8 of 28 cases fail as V-1 gives, the other 20 as the fix

The bench's own line for the first of them reads::

  CASE FAIL parity_ignore.phase1.after: passes with cycle 6 in cycles 505 to 507 placed their cell on planes 2, 0, 2 (2 with the old value, 0 with the written one): the write acted as 010 (a digit an observation), where the fix gives 000 and releases 1.2 and 1.5 give 010, so this is V-1 as released

On ECO 2's copy the same seven cases fail, without the field's (7 of 24).
``make eco4-cases-released-case`` runs the released verdict on the fix and
sees it fail, naming the 7 cases that should have differed. By hand, the fix
verdict failed on the released copy and the mutant verdict on the fix
("survived, every case passed").

Patched RTL
-----------

============================================ ============================== ==============================
run                                          simulator                      Verilator
============================================ ============================== ==============================
``make eco4-cases``, 800 MHz                 24 of 24 cases, BENCH PASS     24 of 24 cases, BENCH PASS
``make eco4-cases``, 900 MHz (release 1.5)   28 of 28 cases, BENCH PASS     28 of 28 cases, BENCH PASS
``make eco4-runs``, 800 MHz, 12 runs         12 BENCH PASS                  12 BENCH PASS
``make eco4-runs``, 900 MHz, 12 runs         12 BENCH PASS                  12 BENCH PASS
============================================ ============================== ==============================

``eco4-runs`` builds without the peeks, as sign-off does. On the released
800 MHz copy it fails ``axi_traffic`` (a request read the reach word after
the edge at which release 1.2 writes it, where the bench now expects the old
entry) and three of the new cases, which shows the moved expectation at work.

``signoff run signoff/voqd_eco4.toml -j 4 --only lock,design,bench`` and the
same for ``signoff/voqd_900_eco4.toml`` (``build/signoff/*_eco4.bench``)
passed lock, design and bench, with no place where the bench reaches inside
the design, all 12 runs at BENCH PASS and 1.03 s and 1.18 s of RTL simulation
in all. By hand, the
800 MHz copy at forwarding depth 6 (the package of ``make sim-fwd6``) passed
the random runs, ``selector``, ``reach_hold`` (4 requests held in the port
register while their reach entry changed), ``axi_traffic`` and
``axi_reset_write,axi_reset`` in the simulator.

Mutants
-------

``make eco4-mutants`` edits one qualifier in a fresh copy of each grade and
runs the test in the simulator. A mutant counts as killed when a case fails,
and the cases that fail are named.

=============================================== ============ =====================================================
mutant                                          grade        killed by
=============================================== ============ =====================================================
``write_commit`` without ``axi_run``            800          ``plane_health.phase1.after`` and the four counters'
                                                             ``phase1.after``
                                                900          the same and ``parity_ignore.phase1.after``
``axi_write_now`` without ``axi_run``           800, 900     ``reach.phase1.after`` (the word is written at A3,
                                                             and the request taken at A3 reads it)
``axi_write_now`` with ``!axi_phase``           800, 900     ``reach.phase1.after`` (written at A2)
``write_commit`` without ``axi_phase``          800          ``plane_health.phase1.after``,
                                                             ``drop_count.phase1.after``,
                                                             ``drop_count.phase1.before``
                                                900          the same and ``parity_ignore.phase1.after``
=============================================== ============ =====================================================

All eight are killed. The last mutant commits every register write a cycle
early, so the model also stops the run at the ``CONT_DROP_COUNT`` group's
first health write, and the counter cases after it did not run.

Reference netlists
------------------

``make synth-eco4`` gave 5,108 cells with 1,318 flops (+59.2 ps by
synthesis's ideal clocks). ``make synth-eco4-900`` gave 5,118 cells with 1,322
flops (-64.5 ps, where ECO 3's netlist shows -38.4 ps). Neither netlist was
proved or laid out here.

Not run
-------

The mutants were not run in Verilator, and no run used a netlist. Coverage,
sign-off's mutants and the gate-level runs were not run.
