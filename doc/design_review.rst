Design review findings
======================

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. The first round found nine serious
and five minor faults (R1 to R9, m1 to m5), and the plan was changed for
each. A second reading of the changed plan found six more cases (S1 to S6),
all of which held. Each row gives the failing case in short, its severity,
what was done, and the bench run, model or layout run that covers it. Bench
runs are named by their ``+test=`` value in ``design.json``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back requests both read the credit counter before either
       decision, so four cells leave on two credits, and a one-destination
       burst with equal backlogs goes to planes 0, 0, 1, 1.
     - serious
     - The partition's backlog holds the writes of passes six and more
       ahead. Selector stage 1 corrects for passes 2 to 5 ahead from
       registered history, stage 2 for the pass just ahead, and stage 2
       caps each plane by its counter after that pass's decrement.
     - ``selector`` (2 and 1 credits, equal-backlog bursts from tie
       pointers 0 and 2); the model's check that no counter goes below zero
       in every run
   * - R2
     - The AXI4-Lite port had no clock or phase at the boundary, and a core
       reset could stop or re-phase the divider.
     - serious
     - ``axi_phase`` output; the divider is reset only by the AXI reset.
     - ``core_reset`` (AXI transfers complete through a core reset, phase
       checked at every AXI edge)
   * - R3
     - ``req_ready`` ignored the AXI reset and the reach sweep, so requests
       read half-swept or unswept reach words.
     - serious
     - ``req_ready`` is low while either domain is in reset or sweeping.
     - ``axi_reset``; first-cycle requests in every reset run; the
       four-state simulation
   * - R4
     - A core reset alone left departures and credits of cells sent before
       it to act on cleared counters, wrapping backlogs for good.
     - serious
     - Transmitters are reset with the core domain, departures and credit
       returns are ignored until the sweep ends, credit counters restart at
       0.
     - ``core_reset`` with cells outstanding on every plane
   * - R5
     - Sequence numbers were spent before the drop decision, so a dropped
       request left a gap that the receiver waits on forever.
     - serious
     - First passes are dropped in cycle 2 before the sequence write; a
       continuation whose planes all turn unhealthy is dropped, counted and
       logged with its range.
     - ``errors`` (unreachable destination, next request reuses the
       number); ``health``
   * - R6
     - A single continuation slot overflowed when the request stage stalled
       with a short window.
     - serious
     - Eight-entry continuation queue, one entry per pass in flight.
     - pipeline model at window 3 with the stall (``make model``); the
       bench at ``FWD_DEPTH`` = 6 with eight continuations to one
       destination (``make sim-fwd6``)
   * - R7
     - Choosing ``FWD_DEPTH`` to reach a cell count pads or cuts function.
     - serious
     - The depth is the read-to-write distance (8), lowered toward 6 only
       if the partition exceeds its estimate.
     - first synthesis, recorded under Sizes in the specification
   * - R8
     - The partition constraint set took hold limits from the wrong
       instances, and the keep-out premise was wrong.
     - serious
     - Maximum delays from the longest instance, minimum from the shortest,
       a clock-arrival window at the four ``clk`` pins, and a hold margin
       for flat OCV.
     - flat timing in all four contexts at SS and FF in both modes, the
       first column of ``budget_table.rst``
   * - R9
     - A reset falling between edges with valid and ready high completed a
       handshake at the next edge while the request register reset.
     - serious
     - Each ready output is gated by its reset synchronizer's output,
       without a clock edge, with a bounded maximum delay.
     - ``reset_edges``
   * - m1
     - A backlog near 32,767 plus its correction wrapped and won the choice.
     - minor
     - The corrected backlog is formed in 16 bits.
     - ``backlog_limit``
   * - m2
     - A credit return beyond the counter and a departure with no matching
       cell changed counters silently.
     - minor
     - Credit overflow and a return value of 3 are counted and ignored. The
       departure check was removed (see S3).
     - ``errors``
   * - m3
     - Reach writes on ``axi_clk`` and reads on ``clk`` met on one edge,
       which the macro does not define.
     - minor
     - Both ports on ``clk``, writes qualified by the phase, a read meeting
       a write returns the old word.
     - ``axi_traffic`` (write and request on one word in one cycle)
   * - m4
     - A continuation to a plane that is healthy but out of credit blocks
       all traffic.
     - minor
     - None: head-of-line blocking is the specified behaviour, and clearing
       the plane's health drops the continuation and logs it.
     - ``health``
   * - m5
     - The east half of the spine carries the west instances' plane wires
       and the east instances' buses, up to 78% of the tracks.
     - minor
     - Lookup pin group at the partition's west end, M2 counted in the
       channel.
     - the top's global route, with no overflow (run 20 in ``runs/``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Initial credits returned during the 128-cycle sweep were ignored, and
       no port showed when the sweep ended, so a transmitter that returned
       all 64 credits early left the dispatcher without credit for good.
     - serious
     - Each plane port has ``pN_desc_active``. The transmitter returns its
       first credit only after it rises.
     - ``selector`` (credits returned in the first active cycle all count);
       every run's transmitters wait for it
   * - S2
     - A waiting continuation was passed by newer requests that took each
       returning credit first, so older requests starved.
     - serious
     - ``req_ready`` stays low while any continuation waits in the queue or
       is in the pipeline, so an unused credit stays for it.
     - ``selector`` (plane 0 with one credit every 8 cycles)
   * - S3
     - The zero-backlog check on departures needed an enqueue read port
       that lookups use every cycle.
     - serious
     - The check was removed. The interface requires a transmitter to send
       departures only for descriptors it holds, and the bench's
       transmitters assert it.
     - every run (transmitter model assertion)
   * - S4
     - An AXI reset falling just before a ``clk`` edge reached
       ``req_ready`` and the divider without a register, so the source and
       the dispatcher could disagree on a handshake.
     - serious
     - Both resets reach core logic only through a second two-flop
       synchronizer on ``clk``. Only the ready outputs (and the AXI valids)
       are gated without a clock edge, and the dispatch takes a request only
       when the gated ``req_ready`` shows it.
     - ``reset_edges``; the crossings check
   * - S5
     - The AXI reset stopped ``axi_clk``, so the AXI registers' synchronous
       resets never acted and an old response survived.
     - serious
     - The divider restarts first, the AXI registers stay in reset for two
       more ``axi_clk`` edges, and the AXI outputs are gated by a reset
       synchronizer on ``axi_clk`` that opens only after those edges, so no
       response from before the reset reappears.
     - ``axi_reset`` (reset while a read response waits on ``rready``),
       ``reset_edges``
   * - S6
     - A plane that takes credits faster than it departs let a backlog pass
       32,767 and wrap to 0 in the partition.
     - serious
     - A plane whose corrected backlog is above 32,765 takes no cells.
     - ``backlog_limit``

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Under sustained load with random destinations almost every backlog
       is equal, and ties always went to the lower plane. Plane 3 got too
       few cells while planes 0 to 2 ran out of credit, and the workload
       gave 3,936 cells per 1,000 cycles against the limit of 3,980.
     - serious
     - Ties go to the first tied plane at or after a tie pointer, the count
       of requests taken since the core reset modulo 4. The workload gives
       4,011, with the four planes within 0.5% of each other.
     - ``workload``; ``selector`` (bursts from pointers 0 and 2)

The changes C1, S4 and S5 were reviewed again in the same way, and the
review found five more cases. All held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A core reset pulse shorter than a cycle released the first
       synchronizer before the core's registers saw the reset, so
       ``req_ready`` rose for one cycle and the request taken then was
       cleared by the reset.
     - serious
     - ``req_ready``, and the offer that the dispatch sees, are also gated
       by the core's own synchronizer output.
     - ``reset_edges`` (short pulse)
   * - V2
     - Descriptors of passes in flight still leave for up to five cycles
       after ``rst_n`` falls, with ``pN_desc_active`` high. A transmitter out
       of its own reset takes them and later departs them against cleared
       counters.
     - serious
     - The transmitter takes descriptors only while ``pN_desc_active`` is
       high and discards all it holds when it falls.
     - ``core_reset`` (the bench's transmitters follow the rule)
   * - V3
     - A pass dropped within two cycles of a core reset's assertion was
       still counted, against the rule that passes in flight are lost
       without a count.
     - minor
     - The specification now says such a pass may be counted.
     - none needed
   * - V4
     - What the core saw of ``PLANE_HEALTH`` during an AXI reset seemed to
       depend on the ``axi_clk`` phase.
     - minor
     - ``PLANE_HEALTH`` is a ``clk`` register reset by the ``clk``-side AXI
       reset, so it reads 0xF to the core from the fourth edge after the
       assertion, whatever the phase. The specification says so.
     - ``axi_reset``
   * - V5
     - It was unclear whether a request counts itself in its own tie
       pointer.
     - minor
     - The pointer counts requests taken before the pass's cycle 0, so the
       first request after a reset has pointer 0.
     - ``selector``

Review of the signed-off design
-------------------------------

The design as first signed off (runs 27 and 28) was reviewed once more for
what its tests and figures leave unshown. The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Four mutants in the partition's parity checks survived, because no
       port can corrupt a stored counter word, so a parity check that never
       fires looked the same as a working one.
     - serious
     - The register-file model takes a test-only plusarg that inverts one
       stored bit after a given write-clock edge. The ``parity`` test
       corrupts a word of the enqueue, departure and mirror arrays and a
       parity bit, one plane each, and checks ``PARITY_ERROR`` before and
       after each first read, through an AXI reset and after a core reset,
       and the counts used as read. The four parity mutants and one lookup
       enable mutant are now killed. Three survivors remain, none visible at
       a port (README).
     - ``parity,counters``
   * - L2
     - At a forwarding depth of 6 a request can wait in the port register
       while an AXI4-Lite write changes its reach entry, and no run placed
       a write there. The specification did not say which entry a held pass
       reads.
     - serious
     - A held pass's cycle 0 is the last cycle it spends in the port
       register, so it reads reach in the cycle after it leaves
       (specification, ``FWD_DEPTH``). The RTL already did so.
     - ``reach_hold`` in ``make sim-fwd6`` (the entry changed under a held
       request in 4 of 8 cases)
   * - L3
     - The worst flat hold slack, +12 ps at FF, was not named. It runs from
       ``scan_in[1]`` to the first flop of top scan chain 1
       (``u_dispatch.u_request_stage.cont_drop_first_seq[4]``), wholly in the
       top, with its input delay counted from a register in ``u_plane1``.
     - minor
     - None needed. The budget revision does not touch it, and after the
       top's re-route the worst hold path is ``scan_in[2]`` to
       ``u_dispatch.u_continuation_queue.entry_dest[3][3]`` at +12.0 ps.
     - flat timing check; ``runs/budget_revision.rst``
   * - L4
     - Margins that rest on the register files' typical-only views were
       quoted without saying so in some documents.
     - minor
     - Every such figure in the README, the budget documents, the hand-off
       and integration notes and the run records is marked as an estimate.
     - none needed
   * - L5
     - The specification did not say what happens to the other lanes of a
       counter word whose one lane fails parity.
     - minor
     - Only the lane in use is checked and rewritten. The others keep what
       they hold (interface, Parity).
     - ``parity``

Review of release 1.0
---------------------

Release 1.0 was reviewed for what its hand-off promises. The findings and
what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flow had no ECO stage, though the requirements list ECO scripts
       among the deliverables, so a change to the released layout would
       have meant a new run of the frozen flow.
     - serious
     - ``eco/`` holds ECO scripts on the routed top with their make rules;
       ``make signoff`` runs them after the release's levels, and each has
       its own sign-off configuration with the locked limits, a
       ``[frozen]`` table that starts from the release database, and goals
       on what it changes. Release 1.0's database still builds and signs
       off as before.
     - ``signoff/voqd_eco.toml`` (runs 38, 39)
   * - E2
     - The top used more than the frozen budget of the west instances'
       descriptor outputs (947 of 940 ps) and came within 3 ps of
       ``credit_out``'s, the one place where the hand-off contradicted its
       own budget table; 12 more port bounds lay within the revision's
       margins.
     - serious
     - ECO 1 swapped the top's RVT cells on those paths to LVT and added
       14 hold buffers; every port of every instance now keeps the margins
       (``runs/eco_signoff.rst``). A full re-implementation of the top must
       time its layout against budget models of the partitions
       (``doc/partition_budgets.rst``).
     - flat check with ``--hold-budgets`` on run 39; run 37 for the
       diagnosis

ECO 2: parity flag gates plane health
-------------------------------------

The change of release 1.2 (``interface.rst``, "Parity and plane health")
was reviewed twice. A review of the plan for it found P1 to P4 before the
specification was written. A reviewer who had no part in the change then
worked cases through the requirements, the changed specification, the
budgets of ``backlog_parity`` and the frozen layout, and found P5 to P8.
Every edge that the new text states was also checked against the frozen
RTL, and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The specification never timed ``backlog_parity``, so a model written
       from it could not split a flagged destination's drops between
       ``DROP_COUNT`` and ``CONT_DROP_COUNT``: the pass that found the error
       and the passes around it have already passed cycle 2.
     - serious
     - The interface gives the cycle at which the flag rises after a lookup
       and after a departure, the edge from which a pass sees the plane
       unhealthy in cycles 2 and 6, and a table of the passes around the
       finder.
     - bench run ``parity_health,health`` of ECO 2's patched design, which
       checks both counters, the log and the last descriptor on the plane
   * - P2
     - The choice between gating health with the flag directly and
       registering it moves every edge by a cycle. Made after the
       specification, it would invalidate the model, the bench and the
       goals.
     - serious
     - The choice was timed first on ECO 1's database
       (``make eco-parity-estimate``): a gate would use 581 ps of the 550 ps
       budget on ``u_plane0``, so the flag is registered, and the
       specification was written from that.
     - ``specification.rst`` ("Parity flag and plane health"), ECO 2's run
       record
   * - P3
     - A proof that ties the ``backlog_parity`` outputs to 0 fails on a
       correct patch, because ``PARITY_ERROR`` still reads them.
     - moderate
     - The proof holds the health mask that the patch adds at all ones and
       leaves the flags as they are.
     - ``make equiv-eco2-inactive``, which also fails on a copy that inverts
       the ``PARITY_ERROR`` read
   * - P4
     - Four new registers in one chain would leave the chains four flops
       apart, beyond the chain check's limit of one.
     - moderate
     - One register a chain, in the chain's ``clk`` section, so every top
       chain has 327 flops.
     - shift simulation and chain check on ECO 2's layout
   * - P5
     - The interface said that an update leaves the other three lanes of a
       word as they are, but a departure writes its whole word into the
       mirror array too. A bad departure lane of destination 21 is copied
       into the mirror by a departure for destination 20 and found by the
       next lookup of 21, which a model written from the text would miss.
     - serious
     - The interface says that a departure writes its whole word to both
       arrays at the end of cycle ``c + 3``, so a bad departure lane reaches
       lookups and a bad mirror lane is repaired.
     - bench run ``parity_health,health``: a bad departure lane is found
       only once a departure has copied it, and a bad mirror lane mended by a
       departure raises no flag
   * - P6
     - Nothing said that a request with a bad cell count makes no lookup, so
       a model would raise the flag for a zero-cell request to a corrupted
       lane.
     - minor
     - The interface says that such a request never sets the flag.
     - bench run ``parity_health,health``: requests of 0 and 9 cells to a
       corrupted lane raise no flag, and the next real request does
   * - P7
     - The register's minimum use of the budget was never timed, though a
       path from the pin straight to a register has no logic to delay it.
     - minor
     - The estimate times the register beside the health logic at both
       bounds: minimum use 29 to 68 ps against the floor of -35 ps.
     - flat check with ``--hold-budgets`` on ECO 2's sign-off run
   * - P8
     - With one register a chain every top chain has odd length and
       inverts end to end, which the chain tables did not say, and a
       register ahead of the lockup latch would shift on the wrong branch.
     - minor
     - The registers go behind the lockup latch, in the ``clk`` section,
       and the chain tables give 327 flops, inverting.
     - shift simulation on ECO 2's layout with its chain record

900 MHz grade
-------------

The plan of the 900 MHz grade (``grade_900.rst``) was reviewed twice. A
review of the plan found G-1 to G-8 before any design work. A reviewer who
had no part in the grade then worked cases through the requirements, the
grade's targets and budget derivation, run 50's estimate and the frozen
layouts' figures, before the grade's partition was hardened, and found R-1
to R-12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The top's side of ``credit_out`` and the descriptor outputs does not
       shrink with the period. Release 1.0's flow-built top used 947 ps of
       ``credit_out``, about -27 ps flat at 1.111 ns, and the revision rule
       would leave the partition 74 ps. Release 1.2 hides it, since ECO 1
       swapped those paths.
     - serious
     - The estimate times both released tops, the split is written per
       port, and the top is repaired against budget models.
     - run 50; the split in ``grade_900.rst``; flat check with
       ``--hold-budgets`` on the grade's sign-off runs
   * - G-2
     - Spare flops with tied inputs fail the chain check if they are off
       the chains, or break full scan once used if they are plain flops.
     - serious
     - Spare flops are scan flops, created before the chains are stitched
       and stitched by location.
     - floorplan check of the grade partition in CI; shift simulation on
       both grade levels
   * - G-3
     - The partition's floorplan derives the outline from cell area, and
       0.45% more cells give 3,156 um2, over the locked 3,138 um2.
     - serious
     - Both grade outlines are fixed in the grade's settings.
     - floorplan check and the sign-off's die-area goal on both grade levels
   * - G-4
     - A 30 ps window with the partition's 30 ps skew allows 90 ps, over
       the grade's 88 ps.
     - minor
     - The grade's window is 25 ps.
     - ``own-checks-900``, clock tree
   * - G-5
     - A split of 1.1% + 1.9% left the top 2.4% of headroom and the
       partition 6.3%, though both drops follow the partitions' current.
     - minor
     - The locked split is 1.07% + 1.93%.
     - the grade's sign-off ``ir`` check at both levels
   * - G-6
     - A bench and power run at 1.25 ns would not match the grade's
       constraints, and 1/900 MHz is 0.1 ps over the limit.
     - minor
     - The grade's design file has ``clk`` at 1.111 ns, and the
       constraints write 1111 ps.
     - the grade's sign-off ``power``, ``sdc`` and ``bench`` checks
   * - G-7
     - ``axi_phase`` keeps 889 ps on ``clk`` and was the worst flat path at
       800 MHz.
     - minor
     - Estimated first (+5.7 ps), and the grade's top repair takes no RVT.
     - run 50; flat check on the grade's sign-off runs
   * - G-8
     - CI does not place the top, so the top's spares are not checked there.
     - minor
     - The top's floorplan check runs in ``make signoff``.
     - ``check-final-voqd_900`` and ``own-checks-900``
   * - R-1
     - The first split gave ``credit_out`` 890 ps: the partition kept
       181 ps for a side of 129 to 145 ps, and the top had to reach 840 ps
       from 947 ps.
     - serious
     - ``credit_out`` at 905 ps (partition 166 ps, top at most 855 ps), and
       the three maxima under the 50 ps rule are named as such.
     - flat check with ``--hold-budgets`` on the grade's sign-off runs
   * - R-2
     - ``scan_en`` had a functional budget of 870 ps, so the layout
       repaired 1,391 scan enable pins to reach them in 201 ps (-8 ps at the
       clock tree on a trial), a path that sign-off never times.
     - serious
     - The grade's layout drops the setup checks from ``scan_en`` and
       ``test_mode`` to the functional clocks; shift-mode paths stay.
     - the grade partition's clock-tree stage report, with no scan enable
       endpoint on ``clk``
   * - R-3
     - Power scaled by 900 / 800 leaves the IR shares 3% and 4% of headroom,
       before spares and faster cells.
     - serious
     - The expected drops are written down, and the grid is made denser if
       a share is missed.
     - the grade's sign-off ``ir`` checks and ``own-checks-900``, targets
   * - R-4
     - Nothing held the 25% SLVT share through layout once the top's
       repair may use SLVT, and the share's cells were not defined.
     - serious
     - A cell is a standard cell other than a tap, filler or decap, per
       level. SLVT buffers stay out of repair, and every grade stage fails
       above 25%.
     - the layout log of every grade stage; ``own-checks-900``, targets
   * - R-5
     - ``axi_clk`` runs at 450 MHz in the grade, which no document said.
     - serious
     - ``grade_900.rst`` and the integration notes state it.
     - flat check at FF on the grade top; bench run ``axi_traffic``
   * - R-6
     - The grade's window and clock targets were not enforced, and the
       window's derivation left out the top's own spread.
     - serious
     - The targets come from ``checks/grade_targets.toml``, and the
       derivation includes the top's spread.
     - ``own-checks-900``, clock tree; check case at 528 ps
   * - R-7
     - Four minimums kept less than 30 ps under the top's earliest use
       (``rst_n`` 21 ps, ``lookup_*`` 25 ps).
     - minor
     - Each is the earliest use less 30 ps: 5, 30, 5 and -70 ps.
     - flat check with ``--hold-budgets`` at FF in both modes
   * - R-8
     - The utilization ceilings were not derived, and the top's 140 spares
       were 1.6% of its cells.
     - minor
     - The ceilings are derived in ``floorplan.rst``, and the top has 84
       spares.
     - ``check-final-plane_slice_900`` and ``check-final-voqd_900``
   * - R-9
     - The shift row gave the first assembly's 2,764 ps, not run 50's
       2,822 ps.
     - minor
     - Corrected, with the reason the functional budgets bound it.
     - flat check with ``--hold-budgets`` in shift mode
   * - R-10
     - Spare flops change the chain lengths that the tester's patterns
       depend on.
     - minor
     - The chain tables give the grade's lengths.
     - shift simulation on both grade levels
   * - R-11
     - CI did not prove the grade partition's placed netlist, spares
       included, against the RTL.
     - minor
     - CI runs that proof.
     - ``make ci``
   * - R-12
     - Run 50 and the trials behind figures in the grade page had no rows
       or records.
     - minor
     - Rows and records for runs 50 to 54.
     - ``runs/README.rst``

ECO 3: parity ignore field on spare cells
-----------------------------------------

The change of release 1.4 (``interface.rst``, "Keeping a flagged plane in
service") is a metal-only ECO on the 900 MHz grade's routed top. A review
of its plan found M-1 to M-8 before the plan was filed, and the plan was
fixed for them. After the gate plan (run 72, ``runs/eco3_gate_plan.rst``)
and the specification text were written, a reviewer who had no part in
them worked cases through the requirements, the text, the patched RTL and
the gate plan, composed the plan's gates into the next state of each new
register and into each mask and read data output, and found V-1 to V-7.
The plan's logic equals the RTL in that review, and in the sign-off's
``rtl`` and ``equiv`` checks of the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - With the mask in front of the flag register, a write of health 1 and
       field 0 at edge ``W`` leaves the registered flag at 0 until
       ``W + 1``, so a pass whose cycle 6 starts at ``W`` may send cells to
       a flagged plane; an AXI reset with the field set does the same.
     - serious
     - The field acts behind the flag register (``health_mask =
       ~parity_seen | parity_ignore``).
     - bench run ``parity_ignore``: clearing the field with the flag set,
       and an AXI reset with the field set, at their exact edges
   * - M-2
     - ``SDFHx1`` has only ``QN``, so the cheapest mapping stores the
       field's complement, which the ``rtl`` check may not match to a
       register that holds the true value.
     - serious
     - The RTL register holds the complement (``parity_ignore_n``, reset
       to 1), chosen in the gate plan.
     - sign-off ``rtl`` and ``equiv`` checks; ``make equiv-eco3-held``
   * - M-3
     - The register block's two clusters hold 2 flops and 2 AOI22s, so
       spares come from other clusters and the read data may detour, and
       a decode without a usable net would need about 22 more gates.
     - serious
     - The plan is written from the database by cone query, by cluster and
       wire, with its stop rule and a timing estimate of every new and
       touched path.
     - run 72 (``make eco3-plan``, ``make eco3-estimate``)
   * - M-4
     - With the field writable by any write, a driver that writes all ones
       to ``PLANE_HEALTH`` turns release 1.2's rule off.
     - serious
     - Only a write with byte strobe 1 set and byte strobe 0 clear writes
       the field.
     - bench run ``parity_ignore``: every strobe pair, a full-word write of
       all ones among them
   * - M-5
     - The frozen check compares with the rebuilt grade, not with release
       1.3's layout, so a rebuild that moved a few cells would pass.
     - serious
     - The rebuilt top's placed components must hash to release 1.3's
       record before the ECO runs.
     - ``make eco3-base`` and ``make eco3-base-case``
   * - M-6
     - The spare plan's table is not the layout; repair may have resized
       spare flops.
     - minor
     - The plan reads the spares from run 65's database (all 12 flops are
       still ``SDFHx1``).
     - run 72
   * - M-7
     - A write, not only a read, is needed in the first cycle after each
       reset.
     - minor
     - The text and the bench cover both.
     - bench run ``parity_ignore``
   * - M-8
     - The stop rule must be the three-attempts rule, with the README
       saying ECO 3 is not signed off, and the reroute allowance must cover
       the largest fallback.
     - minor
     - Fixed in the plan; the goal allows 80 nets against the plan's 65.
     - ``signoff/voqd_900_eco3.toml`` goals
   * - V-1
     - An AXI write that the slave takes at the first ``axi_clk`` edge after
       ``axi_rst_n`` falls (the readies fall at once, so the master sees no
       handshake) still acts at the third ``clk`` edge, one cycle before the
       reset values. With the field, a flagged plane can be healthy for that
       one cycle. The same holds for the health bits since release 1.0.
     - serious
     - Releases 1.4 and 1.5 stated it ("AXI reset"). Closed in release
       1.6 by ECO 4 on both grades: the commit and the reach write are
       qualified by ``axi_run`` (see "ECO 4" below).
     - bench test ``axi_reset_write`` (ECO 4): every ``phase1.after`` case
       fails on releases 1.2 and 1.5 and passes on release 1.6's RTL and
       netlists
   * - V-2
     - Health bit 0 and field 1 on a flagged plane, both to change: writing
       the health bit first puts the faulty plane in service between the
       two writes.
     - serious
     - The text gives the order: first the write that takes the plane out
       of service.
     - bench run ``parity_ignore``: the two writes in the safe order
   * - V-3
     - Release 1.2's text ("until a core reset", "writing its health bit
       changes nothing", the table of edges) is false once the field is set.
     - minor
     - Each is qualified for the field.
     - text
   * - V-4
     - Rules given twice (the write edge, the reset edges, the strobe rule).
     - minor
     - Each is given once, the rest refer to it.
     - text
   * - V-5
     - "It reads 0" for the first access after an AXI reset, though a write
       does not read and the word reads 0x0F.
     - minor
     - "Bits 11:8 then read 0".
     - text
   * - V-6
     - The plan record listed one reset net where the plan uses two,
       ordered the read data taps so that bit 11 looked inverted, mixed word
       and byte addresses, and gave a wrong reason for bit 9's form.
     - minor
     - Corrected in ``runs/eco3_gate_plan.rst``.
     - text
   * - V-7
     - The estimate's hold sentence held only at FF, it timed no TT corner,
       and the used spare flops now capture logic, so release 1.3's test
       patterns no longer fit.
     - minor
     - Stated in the record and in ``integration.rst``.
     - text



Low-power partition (release 1.5)
---------------------------------

The low-power build of the grade partition (``low_power.rst``) was
reviewed as a plan before work started, which found L-1 to L-5, and the
plan was fixed for them. Once the RTL was written (commit ``c577257``), a
reviewer who had no part in it read the change against the released RTL,
the requirements and the released text, and worked cases through it by hand
and in a lockstep simulation against the released partition (starts from
zeros, all ones and random state, resets in traffic and in the sweep, window
depths 4 to 8, the synthesized netlist as well). That review found no port
difference for any input the top can produce, and LR-1 to LR-5 below. The
review also found L-1 and L-5 answered by the RTL.

The third power attempt then replaced the carry stages' read data with five
slots written once and a carried slot index (commit ``35db668``), and the
proof's fix wrote out the reads past the last slot (commit ``a616769``). A
second reviewer, with no part in either, read the RTL at ``a616769`` the
same way: passes in every cycle with the slot counter wrapping while five
words are in flight, gaps of 1 to 9 cycles, core resets in traffic and in
the sweep, starts from all ones and random state, depths 4 to 8, and
mutants of the slots in a copy (four slots, a counter modulo 8, a wrong
index enable, a write-first copy, all found). It found no port difference
for any input the top can produce, and LR-6 to LR-10 below. The commit
messages of release 1.5 call these rows G-1 to G-10, which are also the
names of the grade plan's findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - Gating the departure window by its stage's valid breaks the compare
       made one cycle ahead, which assumes entry 0 becomes entry 1. A
       departure to word 10 merges in cycle 11 (entry 0 word 10, entry 1
       word 33); with no departure in cycle 12 a gated window does not
       shift, and a departure to word 10 in cycle 12 writes word 33's counts
       plus one into word 10. A core reset in a departure gap leaves
       ``entry_valid[0]`` set, and the stale word is written back after the
       sweep.
     - serious
     - The departure window stays ungated. In the enqueue ring, each compare
       made one cycle ahead checks the valid bit that loads that entry at
       the edge.
     - the bench's random and core reset runs on both netlists (sign-off
       ``gatesim``); ``make lp-lockstep``, whose runs must reach departures
       with single and longer gaps and a core reset in a departure gap
   * - L-2
     - The power figure averages the whole workload run, 54% idle, so idle
       gating could meet a whole-run goal with no saving at the sustained
       rate.
     - serious
     - Power is measured on the bench's steady window
       (``steady_from_ns`` to ``steady_to_ns``), and the goals follow from
       baseline runs on that window.
     - ``runs/lp_baseline.rst`` and ``runs/lp_signoff.rst``: both windows,
       before and after
   * - L-3
     - The flat check's shift sessions hold ``scan_en`` at 1, so the timer
       passes no edge through a clock gate, about 1,095 gated flops an
       instance have no arrival, and chains that end on gated flops go
       untimed.
     - serious
     - The shift sessions hold the scan flops' ``SE`` pins and leave the
       gates' free, and a register clock pin without an arrival fails the
       check. The partition's chains end on ungated flops.
     - own flat timing check on the low-power top (``make own-checks-lp``),
       and its failing case ``check_flat_unclocked``
   * - L-4
     - The tree builder balances gated against free branches only coarsely,
       against 88 ps of skew with 28 ps used.
     - serious
     - Each synthesis gate drives ten registers at most, so it is a sink of
       the partition's one tree, which balances the registers behind it;
       the stage stops if a gated group lies more than 20 ps from the free
       registers' mean. The read gates and write pins of the arrays are
       sized to that mean.
     - the clock tree stage's report (``runs/lp_signoff.rst``) and the own
       clock check across both levels (``make own-checks-lp``)
   * - L-5
     - A ring's slot indices need a reset, or a netlist started from all
       ones puts every write into one slot.
     - minor
     - The slot indices reset to a permutation with the valid bits.
     - sign-off ``gatesim`` from all ones; ``make lp-lockstep`` from all
       ones and random state; ring model fault ``fault-ring-tags-unreset``
   * - LR-1
     - A pass that assigns cells without having looked up: the released
       partition adds them to the assigned destination, while the gated
       carry stages hold the last pass that looked up, so the cells land on
       that pass's destination.
     - minor
     - Not reachable: the top assigns cells only to a pass that looked up
       on that plane, and a core reset clears both. The partition page
       states the rule, and the RTL asserts it.
     - the RTL's assertion on every bench run; ``make lp-lockstep``
       follows the top's rule; ``make lp-lockstep-unseen`` (mutant 14
       lives only because of the rule)
   * - LR-2
     - The write-back register and entry 1 now take their clock through
       gates, so the increment loop and the write port depend on the tree
       balancing them.
     - note
     - No logic was added in front of their outputs, and their gates are
       balanced like every other.
     - sign-off ``slack`` of the partition; clock tree stage report
   * - LR-3
     - A read and a write of one word at one edge now use two clock nets,
       and the register file's timing views have no check between them.
     - note
     - Forwarding replaces the data of every colliding read, so counts are
       right either way; both pins are sized to the registers' mean
       arrival (within 10 ps).
     - clock tree stage report; ``make lp-lockstep``
   * - LR-4
     - The partition allowed window depths of 2 to 8, the ring at least 3,
       and depth 3 gave reversed ranges.
     - note
     - Both allow 4 to 8 (the specification asks 6 to 8).
     - the RTL's initial assertions
   * - LR-5
     - In four-state simulation the carry stages stay unknown until the
       first lookup. From ``35db668`` these are the destination stages, the
       five read-data slots, the carried slot index and the copy register.
     - note
     - Nothing reaches a port; none of them is on the four-state watch
       list, since none has a reset.
     - four-state check (``make own-checks-lp``)
   * - LR-6
     - The slot counter ``write_slot`` is not on the four-state watch list.
       Started at 5 with no reset, passes 140 to 160 to destination 21 get
       slots 5 to 7, which name no slot, so their read words read as zero
       and the backlog is 1 against 2 in cycle 164. The lockstep runs and a
       start from all ones miss it, because the first edge steps the
       counter from 7 to 0 before the reset acts; only the counter's range
       assertion stopped the four-state run, with no register named.
     - minor
     - ``u_enqueue.write_slot`` is watched in every plane. The carried slot
       index stays off the list, because it has no reset by design.
     - ``make own-checks-lp`` (four-state); ``make
       lp-four-state-slot-case``, a copy without the counter's reset or its
       range assertion, must fail naming ``write_slot``
   * - LR-7
     - The lockstep bench's forwarding coverage asks for distances up to 8
       at every depth, so at depths 5 to 7 every run ends on a missed case,
       and at depth 4 it reads past the select vector and passes on
       repeated counts.
     - note
     - The coverage counts distances up to ``FWD_DEPTH`` only.
     - ``make lp-lockstep`` and ``make lp-lockstep-depths`` (depths 4 to 7)
   * - LR-8
     - A lockstep mutant that stops on an RTL assertion before any port
       differs (four slots, a counter modulo 8) was reported as passed,
       because the verdict looked only for a port difference.
     - note
     - The verdict counts an assertion stop as found and names it.
     - ``make lp-lockstep-mutants``
   * - LR-9
     - This record described the RTL of ``c577257`` after ``35db668``
       changed the carry stages.
     - note
     - Each review names the commit it read, and LR-5 names the new
       registers.
     - this page
   * - LR-10
     - No bench count shows that a write takes a slot at the edge where
       that slot's word is copied out, which passes in every cycle reach.
       Every run reaches it now (the write-first mutant differs at cycle 181
       of seed 1), but a change of stimulus could drop it unseen.
     - note
     - The lockstep bench counts that edge and fails if the count is zero.
     - ``make lp-lockstep`` coverage


ECO 4: a write taken at an AXI reset never acts
-----------------------------------------------

The change of release 1.6 (``interface.rst``, "Writes at the assertion")
closes V-1 on both grades: a metal-only ECO on the 900 MHz grade's top of
release 1.5 and a functional ECO with one new cell on the 800 MHz grade's
top of release 1.2. A review of its plan found A-1 to A-6 before the plan
was filed, counting edges through the RTL, and the plan was fixed for them.
After the edge table (``runs/eco4_edge_table.rst``), the gate plans
(``runs/eco4_800_gate_plan.rst``, ``runs/eco4_900_gate_plan.rst``) and the
specification text were written, a reviewer who had no part in them worked
cases through the requirements, the text, the RTL patch and both gate
plans, by edge counts, a block simulation of patched copies and cone
checks of both routed netlists, and found E-1 to E-7. Both routed netlists
build the patched RTL's two functions in that review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A-1
     - Qualifying only the commit with ``axi_run`` misses the reach write.
       With ``axi_phase`` 1 before A1 the slave takes a REACH write at A1
       and the table writes it at A2, while ``axi_run`` is still 1;
       requests taken at A2 and A3 read the new entry until the sweep.
     - serious
     - The reach entry is written from the same qualified commit.
     - bench case ``reach.phase1.after`` (fails on releases 1.2 and 1.5)
   * - A-2
     - With ``axi_phase`` 0 the released design never commits a register
       write, so those cases cannot fail on release 1.5; a counter cleared
       at A3 is cleared again at A4 and no port shows it; the locked
       bench's reset case offers a REACH write at the assertion and never
       checks the word.
     - serious
     - A case table with the expected result on both designs; counters
       read by RTL peeks in the project's runs only, which the record
       says; every case seen failing or passing on the released RTL as
       expected; each qualifier's mutant killed by a named case.
     - ``make eco4-cases-released`` (8 of 34 and 9 of 39 cases differ
       from the fix as expected), ``make eco4-mutants``,
       ``runs/eco4_bench.rst``
   * - A-3
     - Both SDCs let the readies take a whole ``axi_clk`` period from
       ``axi_rst_n``, output budget included, so a master may see a
       handshake after the assertion was captured.
     - minor
     - The outcome is stated by the slave's take edge.
     - text; ``runs/eco4_reset_race.rst``
   * - A-4
     - The 800 MHz ECO needs ``cells_resized`` 0, a rerouted-net ceiling
       and the clock tree frozen.
     - minor
     - In ``signoff/voqd_eco4.toml``.
     - sign-off's ``frozen`` and ``goals`` checks
   * - A-5
     - ECO 3's route left seven places where new wires ran beside held
       clock wires at plain spacing.
     - minor
     - A spacing check of every new wire piece against the clock nets'
       non-default rule.
     - ``make eco4-900-spacing eco4-spacing`` (both pass), failing case
       ``eco4-900-spacing-case`` on ECO 3's route (2 places)
   * - A-6
     - Near the register block only an XOR2 and a flop remain per cluster.
     - minor
     - The 900 MHz plan chose spares by cluster and wire length, with a
       fallback for each gate.
     - ``runs/eco4_900_gate_plan.rst``
   * - E-1
     - A read and a write of one REACH word taken at the same edge: the
       read returns the old word when idle (it reads at the commit edge)
       and the new one when it waits for the port; releases 1.0 to 1.5
       always returned the new word. No rule covered an AXI read and write
       on one address.
     - serious
     - A rule "An AXI4-Lite read and write on one address": the order is
       free until ``axi_bvalid``, with both outcomes and the change named.
     - bench cases ``reach_read_write.idle``, ``reach_read_write.busy``,
       ``reach_read_write.after_bvalid`` and ``health_read_write.idle``
   * - E-2
     - The text gave the wrong reason why a late write never acts and
       missed the A3 take (``axi_phase`` 1). A write taken at A2 or A3
       keeps ``write_execute`` high while ``axi_clk`` is stopped and
       commits after the release with ``axi_run`` high; only the AXI
       reset's priority and the sweep hold it off.
     - minor
     - Text and the patch's comment give both reasons; an RTL assertion
       ``write_held_in_reset`` in the reach table.
     - A3 rows of the edge table; bench cases ``TARGET.phase1.a3`` and the
       post-release watch of every case; mutants ``health_over_reset`` and
       ``ignore_over_reset``, killed through the RTL watch only, since no
       port shows the one-cycle value; ``make eco4-assertion-case``
   * - E-3
     - A1 was defined by a synchronizer that samples nothing; the readies
       and the sampler see the assertion by different paths, so near the
       assertion a master can miss the handshake of a write that acts.
     - minor
     - A1 defined at the port by the run synchronizer's first flop; the
       text says the handshake does not tell the master whether a write
       acted.
     - ``runs/eco4_reset_race.rst`` (path delays of both tops)
   * - E-4
     - With ``axi_phase`` 0 a handshake at A2 is within the readies' bound;
       "taken at A1" and the ``axi_bvalid`` wording were inexact.
     - minor
     - Table and text corrected.
     - text; ``runs/eco4_reset_race.rst``
   * - E-5
     - "Reset values from A4" was also said of the reach word, which keeps
       an early write until the sweep; "Resets" did not name that word.
     - minor
     - Text corrected.
     - bench cases ``reach.phase0.before`` and ``reach.phase1.before``
       (requests at A2 and A3 read the new entry, kept until the sweep)
   * - E-6
     - The field's bullet and the specification's reset text timed writes
       by the assertion, missed the A3 take and overstated the old
       behaviour.
     - minor
     - Both refer to A1 and to the table.
     - text
   * - E-7
     - The 900 MHz plan record said ``rebuffer1268`` was left with no
       load; its net keeps four other loads.
     - minor
     - Record corrected.
     - text


ECO 5: no reach table write during an AXI reset
-----------------------------------------------

Release 1.6's reach table swept word 0 through the whole AXI reset, so a
pass held in the port register below ``FWD_DEPTH`` 8 that read the entries
of destinations 0 to 7 after A4 was dropped, and a write to them taken
before A1 was lost (F-1). ECO 5 (release 1.7) gates the table's write
enable with ``!axi_reset`` on both grades (``runs/eco5_gate_plans.rst``,
``runs/eco5_signoff.rst``). A reviewer who had no part in it then worked
cases through the RTL patch, both routed netlists, the bench and the text,
by edge counts, simulations of their own of the released and patched RTL
(every take edge from A-1 to A3, one-cycle resets, 20,000 random resets)
and cone checks, and found R-1 to R-10. The fix itself held in every case,
with ``req_ready`` first high at R+73, the first access at R+77 and the
sweep's 64 writes at R+9 to R+72 on both versions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - Requests to 5, 424, 6, 416, 4, 408 and 404 and then B to 5 with 3
       cells, taken back to back at ``FWD_DEPTH`` 6, with ``axi_rst_n``
       falling in the second cycle after B's handshake: B waits six cycles,
       reads word 0 in the cycle that starts at A5 and is dropped, without
       a count. A write to destination 5 taken at A-1 is lost the same way.
     - serious
     - ECO 5: ``(sweep_active || axi_write_now) && !axi_reset``.
     - bench test ``reach_reset_hold`` in ``make eco5-fwd6`` (passes on
       both grades) and ``make eco5-fwd6-released`` (fails by name on
       release 1.6)
   * - R-1
     - The bench's model cleared the whole table at the release, where the
       RTL clears word k at R+9+k. With a two-cycle reset, B reads before
       the sweep and sends its cells, and the model expected a drop.
     - serious
     - The model clears each word at its own edge; step 4 of "AXI reset"
       gives the edges.
     - short-reset case of ``reach_reset_hold``
   * - R-2
     - Nothing pinned ``req_ready`` at R+73 or the first access at R+77 on
       the ECO 5 RTL, so a sweep one cycle longer passed every run.
     - minor
     - ``reach_reset_hold`` checks both edges exactly.
     - ``reach_reset_hold``, seen failing at depths 6 and 8 on scratch
       copies whose sweep runs one cycle longer
   * - R-3
     - The 800 MHz estimate in the plan record was the rejected plan's.
     - minor
     - The committed plan timed on global routes; record corrected.
     - run 128, ``runs/eco5_gate_plans.rst``
   * - R-4
     - Both sign-off configurations named plan records that do not exist.
     - minor
     - Corrected.
     - text
   * - R-5
     - Step 4 said a request reads an entry "as it stood at the assertion",
       but writes taken at A-1 and A0 land at A1 and A2.
     - minor
     - "as the writes taken before A1 left it", also in the patch's
       comment.
     - written case of ``reach_reset_hold`` (taken at A-1)
   * - R-6
     - The history named "reach word 0" (``REACH`` words 0 and 1), "to the
       release" (to R+8), and the sentence on releases 1.0 to 1.5 missed
       destinations 0 to 7.
     - minor
     - Text corrected.
     - text
   * - R-7
     - The rule was stated in six places, some saying the sweep starts at
       the release (its first write is at R+9).
     - minor
     - Stated once, in step 4, with its edges; the rest refer to it.
     - text
   * - R-8
     - At ``FWD_DEPTH`` 8, as built and signed off, no port shows the
       change, so no sign-off simulation tells the fix from release 1.6;
       a mutant that reverts it would survive.
     - note
     - Stated in the sign-off record and the README; the netlists rest on
       the cone proofs and the equivalence check.
     - ``make eco5-result``, sign-off ``equiv`` and ``rtl``
   * - R-9
     - The released check stopped at the first case, so it could not show
       the control passing and the written case failing.
     - note
     - Each case runs alone on the released copies.
     - ``make eco5-fwd6-released``
   * - R-10
     - The interface's table of writes at the assertion cited an edge table
       of releases 1.5 and 1.6 only.
     - note
     - The table is generated again on release 1.7's RTL and must come out
       the same.
     - ``make eco5-edge-table-same``
