ECO 4 bench: AXI writes on offer at an AXI reset
================================================

ECO 4 closes design review row V-1. A write that the AXI4-Lite slave takes
from A1 on must never act, and one taken before A1 must always act. We test
it with a new bench test, ``axi_reset_write``, which ECO 4's bench patches
add to each grade's copy. ``eco/axi_reset_write_bench.patch`` goes on ECO
2's copy (release 1.2, 800 MHz), and ``eco/axi_reset_write_bench_900.patch``
goes on top of it in the copy with ECO 2's and ECO 3's patches (release 1.5,
900 MHz). The second patch adds the ``parity_ignore`` field's cases and the
parity flip they need. The RTL patch ``eco/axi_reset_write.patch`` is
unchanged, including its assertion ``write_held_in_reset``.

The test also holds the cases of the ECO 4 review: the A3 take, what a
pending write leaves after the release, the early reach write read by
requests, and reads taken at the same edge as a write of the same address.

``eco/eco4_design.mk`` writes the copies (``make eco4-design``, ``make
eco4-900-design``), the reference netlists (``make synth-eco4``, ``make
synth-eco4-900``) and runs the cases through ``eco/eco4_cases.py``.

Writes at the assertion
-----------------------

We call the cycle whose ending edge is A1 cycle ``t``. The slave takes a
write on offer at A1 when ``axi_phase`` is 1 in cycle ``t`` and at A2 when
it is 0. With ``axi_phase`` 1 it can also take one at A3, when the valids
arrive in cycle ``t - 1`` and its ready rises at A1. The port shows no
handshake in any of these. A write "before" is taken at the axi_clk edge
before the assertion (the edge ending ``t - 2`` or ``t - 1``) with a normal
handshake. Each target gets both phases taken late and early, and the A3
take, so there are five cases a target.

A write taken at A2 or A3 stays in the slave while ``axi_clk`` is stopped.
Its commit cycle is the first one with ``axi_phase`` high after the release,
while ``axi_reset`` still holds the registers and the sweep owns the reach
table's write port. With the RTL peeks the case checks that the slave holds
the write in cycle ``t + 3`` (and holds none in the other cases).

Each case records one digit for each observation, 1 where the write
showed. The digits before the colon are taken during the reset:

* ``PLANE_HEALTH`` (``'hD`` in byte 0) and ``parity_ignore`` (``'h100`` in
  byte 1, with plane 0 flagged): the planes of three one-cell passes whose
  cycle 6 is in ``t + 2``, ``t + 3`` and ``t + 4``. Their destinations reach
  planes 1 and 2 (0 and 2 for the field), and plane 2 holds three cells of
  each, so the other plane takes the cell whenever it is eligible.
* A reach word (lanes 1 and 2 written to plane 1): requests to the two lanes
  taken in ``t + 1`` and ``t + 2``, that is at A2 and A3. With the old entry
  0 they drop.
* ``DROP_COUNT``, ``CONT_DROP_COUNT``, ``CREDIT_ERROR`` and
  ``REQ_ERROR_COUNT``: the counter by name in cycle ``t``, where it must not
  be 0, and in ``t + 3``, a cycle before the AXI reset clears it.

The two digits after the colon are taken after the release. The first
watches the target by its RTL name in every cycle from the release until
``req_ready`` rises, and is 1 where the register holds the written value,
the reach word holds the written lanes, or a counter's clear strobe is high
while ``axi_reset`` is low. The second is a read of the target once the
port is open, 1 for the written value and 0 for the reset value.

The results are the same on both grades, given as released RTL / fix:

============= =============== =============== =============== ===============
target        after, P 1      after, P 0      A3, P 1         before
============= =============== =============== =============== ===============
PLANE_HEALTH  010:00 / 000:00 000:00 / 000:00 000:00 / 000:00 110:00 / 110:00
parity_ignore 010:00 / 000:00 000:00 / 000:00 000:00 / 000:00 110:00 / 110:00
reach word    11:10 / 00:00   01:10 / 00:00   00:00 / 00:00   11:10 / 11:10
each counter  1:00 / 0:00     0:00 / 0:00     0:00 / 0:00     1:00 / 1:00
============= =============== =============== =============== ===============

The cases are named ``TARGET.phaseP.after``, ``TARGET.phaseP.before`` and
``TARGET.phase1.a3``, for example ``reach.phase0.after``. The released RTL
differs from the fix in every ``phase1.after`` case and in
``reach.phase0.after``. The A3 cases and the register cases with
``axi_phase`` 0 give the same result on both designs, because the released
RTL holds such a write until the release too. They are kept because they
must hold on the fix, and the mutants below show that they can fail.

The reach cases taken before the assertion are the early reach write with
requests at A2 and A3. The write lands at its commit edge (A1 with
``axi_phase`` 1, A2 with 0), so both requests read the new entry, the word
keeps it until the sweep after the release reaches it (the watch sees it
for 55 cycles after the release), and the read after the sweep returns 0.

No port shows a counter clear in these cases, since the AXI reset clears the
counters one edge later. A pending write's clear after the release comes
while ``axi_reset`` holds the counter, so only the strobe can show it. The
same holds for ``PLANE_HEALTH`` and the field. A pending write that beat
``axi_reset`` would set them for one cycle before the reset value returns,
which no request and no read can see.

Reads taken with a write
------------------------

These cases take a read and a write of one address at the same axi_clk
edge T, or a read after the write's ``axi_bvalid``. They give one digit,
1 where the read returned the new value.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - what happens
     - released / fix
   * - ``reach_read_write.idle``
     - no requests, so the read has the read port at T + 2, the write's
       commit edge
     - 1 / 0
   * - ``reach_read_write.busy``
     - a request taken at T + 1 holds the slot, so the read has the port
       at T + 3
     - 1 / 1
   * - ``reach_read_write.after_bvalid``
     - the read is taken after the master saw ``axi_bvalid``
     - 1 / 1
   * - ``health_read_write.idle``
     - ``PLANE_HEALTH`` written from ``'hF`` to ``'hB``, and the slave
       takes the read data at T + 2
     - 0 / 0

Each case checks that both were taken at one edge, and the reach cases
check when the read had the read port (by the model, which follows the
requests in the slot) and whether a request was taken at T + 1. So a read
that returns the other value fails by name. The busy case runs requests to
64 destinations of reach words 100 to 115 while word 120 is written and
read.

In the project's runs the bench reads the counters, the registers and the
reach memory by their RTL names, and those peeks are built only with
``VOQD_RTL_PEEKS``. The make targets here define it. Sign-off's runs don't,
because a netlist has no such names and its bench rules forbid them. There
the counters' first digit and every watch digit read ``-`` and are not
compared, and a case with no digit left prints "not observed". The case's
own reads after the release and of the same-edge pairs are judged by the
case, not by the model, so that a wrong value is reported by name before
the model would end the run.

While a dispatch or reach group runs, the scoreboard and model are set aside
(``board.check_from``). On the released RTL they would stop the run at the
first cell that differs, before each case can report. A core reset after
each group brings them back in step. In the counter groups and the
same-edge cases they judge every cycle.

The bench patch also moves the reach write's expectation one clk edge later
in the model (``axi_write``), in the scoreboard's reach check and in the
``reach_hold`` test. The reach word is now written at the next axi_clk edge,
together with the register commit and the rise of ``axi_bvalid``. A request
whose cycle 1 ends at that edge still reads the old entry. Releases 1.0 to
1.5 wrote it in the cycle before, with ``axi_phase`` low. The watchdog of
``axi_reset_write`` is 20000 cycles, as for ``backlog_limit``, and the test
ends in cycle 5294 (800 MHz) and 6512 (900 MHz). The new test runs first
in the run ``+test=axi_reset_write,axi_reset``, so the parity flip of the
900 MHz run (edge 260, bit 15 of word 110 of plane 0's enqueue array) falls
at a fixed cycle. The design file still holds 12 runs.

Released RTL
------------

``make eco4-cases-released`` runs the test on ECO 2's copy and on release
1.5's copy (ECO 2 and ECO 3 with the low-power partition), each with the
bench patches and without the RTL patch, in the simulator and in Verilator.
It passes only when the run fails and the cases that fail are exactly those
whose released result differs from the fix, each matching the released
result. Besides the V-1 cases, ``reach_read_write.idle`` now fails as the
released RTL gives, since release 1.2 and 1.5 write the word at T + 1. Both
runners give the same lines. From the 900 MHz run in the simulator::

  PASS eco4_released_900 (simulator) parity_ignore.phase1.after fails as the released RTL gives: passes with cycle 6 in cycles 541 to 543 placed their cell on planes 2, 0, 2 (2 with the old value, 0 with the written one); after the release in cycle 552 the target showed the write in 0 cycles, and a read when req_ready rose in cycle 636 returned 'hf
  PASS eco4_released_900 (simulator) reach.phase0.after fails as the released RTL gives: requests to 353 and 354 taken in cycles 2699 and 2700 sent 0 and 1 cells on plane 1 (none with the old entry); after the release in cycle 2711 the target showed the write in 54 cycles, and a read when req_ready rose in cycle 2797 returned 'h0
  PASS eco4_released_900 (simulator) reach_read_write.idle fails as the released RTL gives: a write of 'h22222222 over 'h11111111 and a read of 0x9e0 both taken at the edge ending cycle 6259, the read returned 'h22222222 after it had the read port in cycle 6261
  PASS eco4_released_900 (simulator): 9 of 39 cases fail as the released RTL gives, the other 30 as the fix

The bench's own line for the last of them reads::

  CASE FAIL reach_read_write.idle: a write of 'h22222222 over 'h11111111 and a read of 0x9e0 both taken at the edge ending cycle 6259, the read returned 'h22222222 after it had the read port in cycle 6261: seen as 1 (a digit an observation, 1 where the write showed), where the fix gives 0 and releases 1.2 and 1.5 give 1, as released

On ECO 2's copy the same cases fail, without the field's (8 of 34).
``make eco4-cases-released-case`` runs the released verdict on the fix and
sees it fail, naming the 8 cases that should have differed.

Patched RTL
-----------

============================================ ============================== ==============================
run                                          simulator                      Verilator
============================================ ============================== ==============================
``make eco4-cases``, 800 MHz                 34 of 34 cases, BENCH PASS     34 of 34 cases, BENCH PASS
``make eco4-cases``, 900 MHz (release 1.5)   39 of 39 cases, BENCH PASS     39 of 39 cases, BENCH PASS
``make eco4-runs``, 800 MHz, 12 runs         12 BENCH PASS                  12 BENCH PASS
``make eco4-runs``, 900 MHz, 12 runs         12 BENCH PASS                  12 BENCH PASS
============================================ ============================== ==============================

``eco4-runs`` builds without the peeks, as sign-off does. ``make
eco4-cases`` took 104 s, ``make eco4-cases-released`` 101 s and ``make
eco4-runs`` 140 s, most of it in the Verilator builds, and ``make
eco4-mutants`` 13 s.

``signoff run signoff/voqd_eco4.toml -j 4 --only lock,design,bench`` and the
same for ``signoff/voqd_900_eco4.toml`` (``build/signoff/*_eco4.bench2``)
passed lock, design and bench, with no place where the bench reaches inside
the design, all 12 runs at BENCH PASS and 0.99 s and 1.20 s of RTL
simulation in all. In those runs the watch digits read ``-``, for example
``reach.phase0.after`` is "seen as 00:-0".

Mutants
-------

``make eco4-mutants`` edits one line in a fresh copy of each grade and runs
the test in the simulator. A mutant counts as killed when a case fails, and
each must be killed by the cases listed for it in the make include
(``--killed-by``). The two ``*_over_reset`` mutants let the commit win over
``axi_reset`` in ``plane_health`` and in ``parity_ignore_n``, so that a
write pending at the release acts.

=============================================== ============ =====================================================
mutant                                          grade        killed by
=============================================== ============ =====================================================
``write_commit`` without ``axi_run``            800          ``plane_health.phase1.after`` and the four counters'
                                                             ``phase1.after``
                                                900          the same and ``parity_ignore.phase1.after``
``axi_write_now`` without ``axi_run``           800, 900     ``reach.phase1.after`` (the word is written at A3,
                                                             and the request taken at A3 reads it)
``axi_write_now`` with ``!axi_phase``           800, 900     ``reach.phase1.after`` (written at A2),
                                                             ``reach_read_write.idle``
``write_commit`` without ``axi_phase``          800          ``plane_health.phase1.after``,
                                                             ``drop_count.phase1.after``,
                                                             ``drop_count.phase1.before``
                                                900          the same and ``parity_ignore.phase1.after``
``plane_health`` write over ``axi_reset``       800, 900     ``plane_health.phase0.after``,
                                                             ``plane_health.phase1.a3``
``parity_ignore_n`` write over ``axi_reset``    900          ``parity_ignore.phase0.after``,
                                                             ``parity_ignore.phase1.a3``
=============================================== ============ =====================================================

All eleven are killed. The ``write_commit`` mutant without ``axi_phase``
commits every register write a cycle early, so the model also stops the run
at the ``CONT_DROP_COUNT`` group's first health write, and the cases after
it did not run. The ``*_over_reset`` mutants show the write in one cycle of
the watch (``000:10``), and their reads after the release return the reset
value, as said above.

``make eco4-assertion-case``, also run by ``eco4-mutants``, checks the reach
table's assertion ``write_held_in_reset``. Its copy of the 800 MHz fix lets
the sweep give the write port to a pending reach write once ``axi_run`` is
high (``sweep_active <= !(axi_run && axi_write_request)`` under
``axi_reset``). The simulator runs it with Verilator's message words and
stops at the first error, and the verdict requires that the first failure is
that assertion::

  PASS eco4_assertion_case (simulator): the run stopped at voqd_tb.dut.u_reach_table.write_held_in_reset (voqd_reach_table.sv:62, time 1873125), after case reach.phase1.after

It stops in ``reach.phase0.after``, the first case that leaves a write
pending. The same verdict on the fix fails ("the run reached 'BENCH PASS'
before write_held_in_reset failed"). Verilator's builds here have no
``--assert``, so the assertion is checked in the simulator only.

Reference netlists
------------------

``make synth-eco4`` gave 5,108 cells with 1,318 flops (+59.2 ps by
synthesis's ideal clocks). ``make synth-eco4-900`` gave 5,118 cells with 1,322
flops (-64.5 ps, where ECO 3's netlist shows -38.4 ps). Neither netlist was
proved or laid out here. The bench patches change no RTL, so they stand.

Not run
-------

The mutants and the assertion case were not run in Verilator, and no run
used a netlist. Coverage, sign-off's mutants and the gate-level runs were
not run. The window around A1 in which the port's handshake and the
sampler disagree has no bench case, since the bench has no delays.
