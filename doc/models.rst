Protocol and pipeline models
============================

Each plane slice keeps an enqueue count and a departure count for every
destination, and a pass writes its destination's enqueue count eight cycles
after it reads it. In between, the count travels to the top and back, other
passes read and write the same counter word, and the top may send the rest of
the pass round again as a continuation. We check this part of the design with
two Murphi models. The message model follows the lookups, backlogs,
assignments, descriptors, departures and credits between the top, one slice
and that plane's transmitter, through core resets. The pipeline model follows
the slice's counter arrays, forwarding windows and the top's continuation
queue cycle by cycle.

The models are in ``model/``. ``make model`` (or ``make -C model``) runs the
six checks of the intended design, and ``make -C model faults`` runs nine
copies that are wrong on purpose and passes only when each one stops with its
expected counterexample. The checker is rumur from the Debian package
``rumur``. Each model becomes C, which is compiled with ``cc -O2 -mcx16`` and
run on one thread. ``model/check.sh`` sets the model's constants for a run,
and its copy of the model, the C, the verifier and the log go to
``build/model/``. A run that cannot build or run fails, and a failing run
leaves its shortest counterexample in its log.

Message model
-------------

``model/slice_messages.m`` has the top's request port, sequence numbers,
passes, selector for one plane, credit counter and continuation queue, the
slice's per-destination count (enqueue minus departure), and a transmitter
that holds descriptors, sends departures and returns credits. The lookups and
assignments share one ordered link to the slice, as they do in the
fixed-timing design. Backlogs, descriptors, departures, credit returns and
forwarded credits each have a link of their own. Nothing is timed, so any
message can wait on its link while other rules fire.

The core reset is asserted once, at any point. The assertion stops new
requests and resets the transmitter at once. The top's logic resets some
edges later, and the slice after it, when ``desc_active`` falls and the
transmitter drops every descriptor it holds. In between, passes still run,
the slice still takes what is on its link, and a backlog or a credit can reach
a top in reset. After the release both sweep, the slice raises
``desc_active`` at the end of its sweep, and the transmitter then returns its
credits. The top takes requests again once both sweeps have ended. The
plane's health changes up to three times, at any point.

A message that its receiver does not expect in its present state stops the
run with an error. These are the checks:

======================================================== ======================
check                                                    kind
======================================================== ======================
message reaches a slice in reset or sweep                error in the rule
backlog without a lookup waiting for it                  error in the rule
backlog reaches the top during its sweep                 error in the rule
departure for a descriptor the slice never sent          error in the rule
descriptor reaches the transmitter, ``desc_active`` low  error in the rule
descriptor without a free slot                           assertion
credit goes negative, or above the plane's slots         assertion
sequence number sent twice or never reserved             assertion
continuation queue overflows                             assertion
slice count matches the cells on the plane               invariant
top credit matches the transmitter's free slots          invariant
no sequence number lost                                  invariant
every pass can finish                                    liveness
no state whose only moves lead back to itself            checker's own deadlock
======================================================== ======================

The slice count of a destination must equal its descriptors on the way to the
transmitter, held by it, and departed but not yet counted. The top's credit
plus the credits on the way, the credits the transmitter still owes, the
descriptors it holds and the cells on their way to it must equal its slots.
Whenever no pass, continuation or assignment is left, no reserved sequence
number may be missing from the plane. A number that a dropped continuation
held is logged and freed, and a core reset frees them all, as
``doc/interface.rst`` allows. The liveness check asks that from every reached
state the checker can reach one with no pass in flight and no continuation
queued. It is the deadlock check. A state in which cells wait for a credit
that can never come back fails it.

============================================== ========
size                                           value
============================================== ========
destinations                                   2
cells per request                              1 or 2
transmitter slots                              2
passes between lookup and assignment           2
messages on the link to the slice              3
departures on the way, for each destination    2
sequence numbers                               8
core resets                                    1
health changes                                 3
============================================== ========

Two reductions keep the run short. Sequence numbers are kept relative to the
destination's next number, which removes states that differ only in where the
numbers stand. The span of 8 stands in for 2\ :sup:`16`, so a request whose
range would wrap onto a number still in flight waits in the model, as it never
meets one in the design. Requests of up to 3 cells also pass (10,967,564
states, 270 s), but we keep 2 in ``make model`` to stay well inside five
minutes.

The model leaves out timing, so the margin in cycles between a partition's
sweep end and the first lookup it can receive is not checked here. It also
leaves out the other three planes and the choice between planes, backlog
values (with one plane the choice does not depend on them), the AXI4-Lite
reach-table reads that take the slot, the AXI reset, the error counters,
requests with a bad cell count, the 32,765 backlog bound, parity, and
departures that a faulty transmitter might send.

Pipeline model
--------------

``model/counter_pipeline.m`` is the slice's counter pipeline at half length,
with the top's request stage, continuation queue and ``req_ready`` rule. One
rule firing is one clock cycle, and its parameters are the cycle's inputs: a
new request (or none), the selector's count and continuation for the pass in
cycle 3, and a departure (or none).

===== ==================================================== ============
cycle model                                                full length
===== ==================================================== ============
1     request register, destination sent to the slice      1
2     enqueue and mirror arrays read at the end of the     2
      cycle
3     both windows merged, backlog, top's correction for   3 to 7
      the two passes ahead, selector's count and
      continuation
4     assignment captured at the slice                     8
5     enqueue window merged into the word read in cycle    9
      2, lane incremented
6     write-back register writes the enqueue array         10
===== ==================================================== ============

A pass reads its word at the end of cycle 2 and writes it at the end of
cycle 6. The four passes ahead of it write at the same edge as its read or
later, so the read-to-write distance is 4 (8 at full length), and at its
increment window entry ``j`` holds the write from ``j`` cycles before. The
lookup in cycle 3 counts the writes of passes three and more ahead, and the
top adds the counts of the two passes just ahead from its own registers (at
full length, six and more ahead in the count and five in the top). A
continuation enters the queue at the end of cycle 3 and is in the request
register two cycles later. It therefore reads its word at the same edge at
which its parent writes it, exactly one distance behind, as at full length,
and depends on the oldest window entry.

Departures have their own loop. A departure on the port in cycle ``t`` is in
the edge register in ``t + 1``, where the departure array is read. In
``t + 2`` the word is merged with the two-entry departure window and
incremented, and the result goes into the write-back register, which writes
the departure and mirror arrays at the end of ``t + 3``. The lookup merges
the departure window in its cycle 3, so it counts every departure from its
cycle 0 or earlier and none later, as ``doc/interface.rst`` requires.

The model holds these tables: the enqueue, departure and mirror arrays (two
words of two lanes, three lanes in use), the enqueue window of ``FWD_DEPTH``
entries and the departure window of two, each entry with its word address
and the whole new word, the departure edge and read registers, the pass
registers of cycles 1 to 5, and a continuation queue of four entries, one for
each pass between the request register and the selector. A read takes the
newest matching window entry, else the array data, and an array read at the
edge of a write returns the old word.

With the stall, a pass in the request register whose word is written by a
pass in cycle ``FWD_DEPTH + 2`` to 5 stays there, since the window will have
lost that write by its increment. A bubble goes on and ``req_ready`` is low.
A pass in cycle 4 or 5 counts only if it writes. A continuation takes the
slot ahead of a new request, and ``req_ready`` is low while a continuation
waits in the queue or is in cycles 1 to 3.

========================================= ==================================
check                                     what it compares
========================================= ==================================
backlog misses or repeats an update       the corrected backlog in cycle 3
                                          against the cells of every
                                          earlier pass less the departures
                                          up to the pass's cycle 0
enqueue increment reads a stale count     every lane of the merged word in
                                          cycle 5 against the reference
departure increment reads a stale count   every lane of the merged
                                          departure word against the
                                          reference
continuation queue overflows              a continuation finds the queue
                                          full
mirror array equals departure array       invariant
request port opens                        liveness, ``req_ready`` can
                                          always become high again
checker's own deadlock                    no state whose only moves lead
                                          back to itself
========================================= ==================================

The reference takes every update in pass order, so a read that misses an
earlier update, or sees a later one, fails its check. That is also the order
check. Every count is stored relative to the reference count of its lane plus
a fixed tag for the lane. A correct read returns the tag, and a read of the
wrong lane or word returns another lane's tag. Counts never steer the control,
so this removes only states that differ by a constant per lane. Idle fields
are undefined.

The enqueue side and the departure side run separately. No control depends
on a departure, and the lookup only subtracts the two merged counts, so a
run with departures off checks the enqueue side and a run with assignments
off checks the departure side. An early run with both sides together and up
to two cells a pass was stopped after 15 minutes with 13.9 million states
explored and 12.3 million still queued. The full window runs with one cell a
pass, because with two cells it had passed 28 million states without
finishing.

=================== ======================================= ========= ======
run                 configuration                           states    time
=================== ======================================= ========= ======
pipeline            ``FWD_DEPTH`` 4, no stall, up to 1      931,360   102 s
                    cell, continuations, no departures
pipeline-stall      ``FWD_DEPTH`` 3 with the stall, up to   781,590   110 s
                    2 cells, continuations, no departures
pipeline-departures ``FWD_DEPTH`` 4, departures to three    15,360    2 s
                    lanes, lookups every cycle, no cells
messages            message model as in its size table      5,029,030 111 s
=================== ======================================= ========= ======

Times are for one thread on the build machine with other work running. These
runs were made by hand and are not in ``make model``: a window of 5, one
more than the distance, passes (3,013,440 states, 348 s), a window of 2 with
the stall passes (20,780 states), and a queue of one entry is enough without
the stall.

The model leaves out parity, the reset sweep, the sequence table and its
bypass, the descriptor stage, credits and the choice between planes (the
selector's count is free), the AXI4-Lite slot, the 16-bit correction and the
32,765 bound. No run has both sides together. At full length the lookup
merges over cycles 3 and 4, which the model folds into its cycle 3.

Faults
------

Each fault target builds a model that breaks one rule and expects a given
counterexample. All six stop as expected.

============================ ============================== ===================
target                       what is wrong                  counterexample
============================ ============================== ===================
fault-early-requests         the top ends its sweep before  message reaches a
                             the slice                      slice in reset or
                                                            sweep (40 states)
fault-early-credits          the transmitter returns its    top credit matches
                             credits before ``desc_active`` the transmitter's
                             rises                          free slots (106)
fault-kept-continuation      a continuation whose plane is  liveness, every
                             unhealthy is kept, not         pass can finish
                             dropped                        (3,749,308)
fault-short-window           window of 3 without the stall  enqueue increment
                                                            reads a stale count
                                                            (541,280)
fault-short-queue            window of 3 with the stall,    continuation queue
                             queue of 2                     overflows (12,764)
fault-short-departure-window departure window of 1          backlog misses or
                                                            repeats an update
                                                            (12,032)
============================ ============================== ===================

What the models found
---------------------

Neither model gives a counterexample in the intended configurations. The
faults show where the margins are.

The window must reach back the whole read-to-write distance. With one entry
too few and no stall, the shortest trace is a request to one destination in
every cycle in which the first and the fifth pass each place a cell on the
plane (the first and ninth at full length). The fifth pass's increment misses
the first pass's write, which went into the array at the edge of its own
read. A continuation re-enters exactly that distance behind its parent, so
at the natural depth every continuation that finds its parent's word still in
flight depends on the oldest entry.

Without the stall the continuation queue never holds more than one entry,
because the head takes the next slot. With the stall the request register can
hold a pass while the passes ahead keep leaving continuations. The stand-in
needs three entries then, and two overflow. The planned queue has one entry
for each pass in flight, which bounds it in every configuration.

The top must not take requests before every slice has ended its sweep, or a
lookup reaches a slice that is still sweeping. The slice's reset comes
registers later than the top's, so its sweep also ends later.
``doc/interface.rst`` keeps ``req_ready`` low until every sweep has ended,
which the model confirms.

A transmitter that returns its credits before ``desc_active`` rises loses
them in the slice, which forwards none while ``desc_active`` is low, and the
top's counter then stays below the plane's slots until the next core reset.

A continuation whose plane has become unhealthy must be dropped. If it is
kept, it re-enters forever once health stays low, and ``req_ready`` never
rises again.

A departure window of one entry misses the departure written at the edge of
the lookup's mirror read, so the departure loop needs two entries.

Decisions
---------

``doc/interface.rst`` does not fix these points. The models take the choices
below, and the RTL must keep to them.

The enqueue array is written from the write-back register, at the edge after
the increment. This gives the distance of 8 in ``specification.rst``. If the
array were written at the end of cycle 9 itself, the distance would be 7, and
an eighth entry would do no harm.

The departure loop is the one above (edge register, array read, merge and
increment, write-back register), and the lookup takes the departure window in
its cycle 3 only. At full length the lookup also needs the enqueue write-back
register in cycle 4, to count the pass six ahead. Taking the departure
write-back register in cycle 4 as well would count a departure from cycle 1,
which the specification excludes.

A continuation is in flight, for ``req_ready``, from its entry until its
selector decision in cycle 7. After that it cannot leave another
continuation.

The top's correction history is kept by cycle. An empty slot or a stall
bubble takes a place in it as a pass with no cells, so a stall does not shift
which passes the count already holds.

With ``FWD_DEPTH`` below 8, the pass about to enter the pipeline stalls
while its counter word is held by a pass in cycles ``FWD_DEPTH + 1`` to 8,
and ``req_ready`` is low meanwhile. At a depth of 6 or 7 those passes are past
the selector, so a stall is needed only for a pass that writes the word, but
stalling for every pass to the word is also safe. A stall delays the
descriptors beyond cycle 10, which ``doc/interface.rst`` does not yet allow
for.

The top ignores backlogs and forwarded credits while its logic is in reset.
This covers the cycles between the top's reset and the slice's registered
reset, in which the slice still runs.

Bench cases
-----------

Each case below comes from a counterexample or a boundary that the models
reach, given at full length for the top-level testbench.

1. Requests to one destination in every cycle for at least twelve cycles,
   with two planes eligible and in credit, so that passes eight apart place
   cells on the same plane and each choice depends on the exact counts.
   Every plane choice must match the reference model. Repeat with the
   destinations of one counter word (``4w`` to ``4w + 3``) in turn.
2. A request for ``D`` that leaves a continuation (8 cells while the eligible
   planes hold too few credits), followed by seven back-to-back requests to
   ``D``'s counter word. The continuation re-enters eight passes behind its
   parent, and its own and later plane choices must count the parent's
   cells.
3. Departures for ``D`` on one plane in the cycle of a request's handshake
   and in the next cycle, then for ``D`` and another destination of its word
   in consecutive cycles, with a lookup of ``D`` in every cycle. The first
   departure must be counted and the second not, and each lookup must count
   every departure up to its cycle 0.
4. Several back-to-back requests to one destination, each leaving a
   continuation, run at ``FWD_DEPTH`` = 6. No cell or sequence number may be
   lost, the continuations must leave in order, and ``req_ready`` must stay
   low until the last one has passed its selector.
5. A core reset with cells, credits and departures in flight, and a request
   in the first cycle in which ``req_ready`` is high again. The request's
   lookup must see cleared counts, and no credit or departure from before the
   reset may count.
6. Credit returns driven on ``pN_credit`` while ``pN_desc_active`` is low.
   ``CREDIT_Pp`` must stay 0. The testbench's transmitter must return its
   credits only after ``pN_desc_active`` rises.
7. A continuation whose only plane is made unhealthy while it waits. It must
   be dropped and logged in ``CONT_DROP_DEST`` and ``CONT_DROP_SEQ``, and
   ``req_ready`` must rise afterwards.

Low-power partition
-------------------

The low-power partition ``plane_slice_900_lp`` (``rtl/plane_slice_lp/``)
keeps release 1.3's ports and timing and changes three things inside the
slice. The enqueue window (``slice_enqueue_ring``) keeps entries 0 and 1 as
registers and holds the writes of ages 2 to 7 in a ring of six slots. Each of
these ages has a tag (valid and slot index) that shifts every cycle, and the
write that ages out of entry 1 takes the slot that the oldest write leaves,
so a cycle loads at most one slot. The carry pipeline (``slice_enqueue_gated``)
no longer shifts the read word. A pass that looked up writes its word once,
at the end of cycle 3, into one of five slots named by a counter
(``write_slot``), carries the 3-bit slot index with its destination and
copies the slot into ``carried_word`` at the end of cycle 8. The destination
and index stages load only when the pass entering them looked up, so they
keep their old contents under a pass that made no lookup. The read clock of
every counter array stops in cycles whose read enable is low
(``sram_128x64_read_gated``). The departure side still has its two-entry
shift window.

The message model sees only the slice's ports, so it applies unchanged. The
pipeline model still describes the partition at its level of abstraction,
but several of its abstractions now stand for more logic than before:

============================= ============================ =====================
pipeline model                low-power partition          still holds
============================= ============================ =====================
window of ``FWD_DEPTH``       entries 0 and 1, a ring of   yes, by the ring
entries by age, newest match  ``FWD_DEPTH - 2`` slots      model below
first                         named by tags
the read word travels with    written once into one of     yes, while no write
the pass to the merge         five slots, the slot index   takes the slot of a
                              travels with the pass        word in flight
idle pass registers are       destination and index        yes, for passes that
undefined                     stages keep stale contents   made no lookup
arrays read only for a pass   read clock gated by the      yes
in cycle 2 or a departure,    read enable
old word at a write edge
entries 0 and 1 forward into  same, loaded only when a     yes, the lookup
the lookup                    write enters them            merge tests valid
                                                           first
departure window of two       unchanged                    yes
no reset, starts after the    tags reset to slots 0 to 5,  for the tags, by the
sweep                         slot counter to 0            ring model only
============================= ============================ =====================

Rumur stops a run at any read of an undefined value, so the pipeline model
already shows that nothing a pass leaves in an idle register is used. A
destination or index stage that keeps stale contents under a pass that made
no lookup is this case. The model clears a pass without cells at the
assignment, while the partition carries every pass that looked up to cycle
9. Those passes write nothing, so the model does not need them. The array
data of a cycle without a read is never used either, which is what a read
port behind a stopped clock provides.

The pipeline model leaves out the ring's slots and tags, the reuse of the
oldest write's slot, the one-cycle-ahead compare with its registered
selection (both partitions have it, the model folds it into the merge), the
read-data slots of the carry pipeline with their counter and their reuse,
the stage enables and the ``pass_valid`` chain that drives them, the clock
gates with their test enable, and every reset. The ring model covers the
first three and the reset of the tags. The model keeps the read word as
part of the pass, and the slots that hold it in the partition are a detail
of the data path that no model holds. Their reuse is covered instead by the
RTL assertions that no write takes the slot of a word still in flight
(``g_slot_check``) and that the counter stays below five, and by the
lockstep bench against the released partition
(``low_power_verification.rst``). The stage enables are checked only by the
partition's assertion that a pass with cells looked up
(``first_cell |-> $past(pass_valid[5])``), in simulation. A model of them
would shift the destination, the slot index and ``pass_valid`` through their
stages with the gated loads, next to an ungated copy, and compare the two at
every write. The read-clock gates are in no model.

Ring model
~~~~~~~~~~

``model/enqueue_ring.m`` is ``slice_enqueue_ring`` cycle by cycle: entries 0
and 1, the slots, the tags, the compare one cycle ahead and the registered
selection. Its reference is release 1.3's window, which shifts every entry
one age each cycle. One rule firing is one clock cycle, and its parameters
are the cycle's inputs: the reset, a write and its word address, and the
word that the next cycle's pass probes. The model starts at power-up with
every register undefined and takes a reset first. After that a reset can
come in any cycle.

A register that is not loaded keeps its old contents in the design. The
model makes its address undefined as soon as no valid age names it, so a
stale register that the merge or a check reads stops the run. Words are left
out, because each one loads under the same enable as its address. Two word
addresses are enough, because an address is only compared with the probe.
The merge of the cycle right after a reset is not checked, since its
selection was computed in the reset cycle. In the design no pass there has
cells.

============================================ ================================
check                                        what it compares
============================================ ================================
merge takes another entry than the newest    the registered selection against
write to the probe                           the newest valid match in the
                                             reference, or the fallback if
                                             none, in every cycle after one
                                             out of reset
valid bits follow the window                 entry and tag valid bits against
                                             the reference, invariant
tags name every slot once                    the slot indices are a
                                             permutation, invariant
no valid age names a stale register          invariant
every valid age holds its own write          the address in the named
                                             register against the reference,
                                             invariant
============================================ ================================

``make model`` runs the ring at the design's depth of 8 (``ring``) and at
the pipeline model's depth of 4 (``ring-4``). Depths 5 to 7 pass by hand as
well. The model does not take a depth of 3, and neither does the RTL, whose
tag shift then selects ``age_valid[1:2]`` (a reversed range, reported by
lint), although ``plane_slice`` accepts ``FWD_DEPTH`` from 2.

========================== ============================== =====================
target                     what is wrong                  counterexample
========================== ============================== =====================
fault-ring-leaving-compare the oldest write, which leaves merge takes another
                           at the edge, stays in the      entry than the newest
                           compare                        write to the probe
                                                          (46,710 states)
fault-ring-slot-reuse      the write from entry 1 loads   no valid age names a
                           the slot of age 2, which is    stale register (44)
                           still in use
fault-ring-tags-unreset    the tags are not reset         read of undefined
                                                          value in
                                                          ``age_slot`` (1)
========================== ============================== =====================

The shortest trace of ``fault-ring-leaving-compare`` is a reset, one write to
word 0 and nine cycles that probe word 0 without writing. When the write has
reached age 7, the compare still matches its slot, and the next merge takes
that slot where the shift window has no match and takes the array word. In
this trace the slot still holds the write that left, which the array read
already contains. Had entry 1 held a write at that edge, the slot would have
been overwritten and the merge would take a word of another address. Tags
left without a reset need not form a permutation at power-up, and two ages
that name one slot lose a write.

The checks and faults were run with ``make -C model all faults`` at commit
``f4d5b5c``, three at a time. Every check passed with the state counts of the
tables above, and all nine faults stopped with their expected
counterexample.

=================== ================================== ========= ======
run                 configuration                      states    time
=================== ================================== ========= ======
messages            as in release 1.3                  5,029,030 118 s
pipeline            as in release 1.3                  931,360   106 s
pipeline-stall      as in release 1.3                  781,590   110 s
pipeline-departures as in release 1.3                  15,360    2 s
ring                depth 8, ring of 6                 78,734    11 s
ring-4              depth 4, ring of 2                 326       0 s
(by hand)           depths 5, 6 and 7                  1,460 to  0 to 3 s
                                                       21,872
=================== ================================== ========= ======

The ring model answers only for the ring. Together with the pipeline model,
whose window it refines, it covers the enqueue side of the low-power
partition up to the read-data slots, the stage enables and the read-clock
gates, which no model holds.
