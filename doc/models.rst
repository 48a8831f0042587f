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
four checks of the intended design, and ``make -C model faults`` runs six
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
