Wimborne-SF protocol models
===========================

We check the coherence protocol of Wimborne-SF with two small Murphi models
before the bank RTL is written. The message model holds one filter set with
its cores and home node, and it checks ownership, data and progress. The
pipeline model holds one bank cycle by cycle with its array, recall slots and
pseudo-LRU bit, and it checks that no update is lost, that recall slots are
honoured and accounted for, and that responses keep their order. Both run at
the smallest size at which requests collide.

``make model`` runs both with the Debian package rumur. The generated C is
compiled with ``cc -O2 -mcx16 -pthread`` and each verifier runs on 2 threads
under a 300 s limit. The target fails when a verifier reports an error, leaves
a cover unhit or runs out of time. ``make model-mutants`` runs the mutants
listed under Checks. Neither target runs in CI.

Message model
-------------

The model contains two cores, one set of two ways and three lines, so that a
third line always needs a victim. A core holds each line in one of the MESI
states or waits for a read (``RD_SHARED``, ``RD_UNIQUE``, or ``RD_UNIQUE`` as an
upgrade from shared) or for an eviction (``CLEAN_EVICT``, or ``WRITE_BACK`` with
its write-back buffer). The filter keeps state and presence vector per line
and follows the next-state table of the interface specification. A miss in a
full set picks any tracked line as victim, which covers every outcome of the
cost and pseudo-LRU scoring, and moves it to the recall slot. Three lines
never need more than one slot. To reach the ``RETRY`` for a miss without a
free slot, such a miss may also be answered as if other sets held every slot.

The messages are the request (with its ``RETRY`` replay by the home node), the
LLC response, the fill, the final answer to an eviction, the home node's
downgrade and invalidation snoops, the recall snoop, the snoop responses with
dirty data, and ``rcl_ack``. Rumur has no multiset type, so each channel holds
one message per core and line, and any waiting message can be taken next. This
is the unordered network of the specification. A message that the receiving state does
not expect stops the run with an ``error`` statement.

Line data is a version number per line. A write increments it, and a ghost copy
of the last value written is compared with every fill and every valid copy.

Pipeline model
--------------

The model contains one bank with one set of two ways held in full, three lines
of that set, two cores and two recall slots. Requests to other sets are
abstracted as misses that need a victim there, so both sets compete for the
slots. Each rule firing is one clock cycle with a choice of arrival (nothing, a
request to another set, or any operation of any core to any line of the set)
and of acknowledge (nothing, or one slot whose recall has left the bank).

.. list-table::
   :header-rows: 1

   * - stage
     - cycle after issue
     - what the model does
   * - issue
     - 0 (even)
     - head of the bank queue reads the set, held by the same-set interlock
   * - RD
     - 1
     - holds the word as read
   * - CHK
     - 2
     - reads the slot table and the pseudo-LRU bit, decides hit, victim, slot
       and response
   * - SEL
     - 3
     - writes the recall slot
   * - OUT
     - 4
     - response and recall leave the bank
   * - WR
     - 5 (odd)
     - writes the set word and the pseudo-LRU bit

The interlock holds the head while a request to its set is in RD to WR. There
is no data bypass and no other stall. The pseudo-LRU bit names the older way
and is updated by performed reads only. The victim cost is the sharer count
plus the dirty-owner penalty, with ties broken by the pseudo-LRU bit. The
penalty is 1, so a modified line with one sharer ties a shared line with two.

What the models leave out
-------------------------

- Parity, the stored population count and its check, and error injection.
- Credits (bank queue, merge and snoop port), the top's recall queue and the
  mesh ready throttle. The acknowledge is taken whenever it arrives.
- More than one bank, more than one set in the message model, and resets.
- ``snp_dirty``. The cores return dirty data whatever the filter believes.
- In the message model a core has at most one request outstanding, and the
  LLC acts on a response in the step that produces it. Acceptance and answer
  are one step there, so answer order is checked in the pipeline model only.
- In the pipeline model the bank queue holds one request. A deeper in-order
  queue only delays issue.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - state
     - states
     - rules fired
     - time (2 threads)
   * - message
     - 2 cores, 1 set of 2 ways, 3 lines, 1 recall slot, 2 versions
     - 363 bits
     - 2,268,025
     - 9,284,972
     - 96 s to 141 s
   * - pipeline
     - 2 cores, 1 set of 2 ways, 3 lines, 2 recall slots, queue of 1
     - 353 bits
     - 3,609,380
     - 24,028,444
     - 128 s to 132 s

The times vary with the load on the machine. Both models pass with every
cover hit. Three versions of line data gave 8,447,787 states and 564 s, and
rumur's liveness proof of the pipeline model took a further 250 s after
exploration, so we use two versions and progress invariants instead.

Checks
------

Every named check was seen to fail on a mutant, a copy of the model with one
rule broken. ``make model-mutants`` applies each edit and expects the verifier
to stop with that check.

.. list-table::
   :header-rows: 1

   * - check
     - model
     - mutant that fails it
   * - filter is inclusive
     - message
     - a recall target with an answered read acknowledges before its fill
   * - at most one owner, and no other copy beside it
     - message
     - a ``RD_SHARED`` hit is granted exclusive
   * - exclusive or modified line has one sharer
     - message
     - a ``RD_SHARED`` hit keeps the owner's state
   * - read returns stale data
     - message
     - a ``WRITE_BACK`` answered ``MISS`` is dropped, or snoop responses are
       reordered
   * - every copy holds the latest data
     - message
     - a write leaves the old value in the cache
   * - a waiting request always has a way forward
     - message
     - a home snoop waits for its target's fill, or ``rcl_ack`` waits while
       a request is outstanding
   * - request reads the set before an earlier write
     - pipeline
     - interlock window ends at SEL
   * - pseudo-LRU bit misses an earlier request
     - pipeline
     - pseudo-LRU bit never written
   * - one line in one way
     - pipeline
     - tag compare never hits
   * - a set line is in the set or in a recall slot, never both
     - pipeline
     - the slot records the way that stays
   * - request to a line in a busy recall slot is performed
     - pipeline
     - CHK ignores the slot match
   * - recall slot allocated twice
     - pipeline
     - free-slot search ignores busy slots
   * - every busy slot has its recall on the way or sent
     - pipeline
     - recalls of other sets never leave
   * - recall slot freed twice
     - pipeline
     - duplicate acknowledges
   * - response overtakes an earlier request to its line
     - pipeline
     - queue of two that issues its youngest request first

The progress invariant of the message model says that while any message is in
flight, some step other than a new request or a ``RETRY`` answer can be taken.
No cycle of such steps exists, so it rules out deadlock and a recall or home
read that never completes. In the pipeline model every stage advances each
cycle and the interlock waits only on requests in flight. The slot invariant
ties each busy slot to a recall that leaves in the next cycle, so with the
top acknowledging every recall, every slot frees.

The ``error`` statements for unexpected messages and the internal assertions
are not each shown to fire.

Findings
--------

The models found two faults in the decided rules. Both are fixed in the
message model as described, and the interface specification must carry the
fixes among its rules for the mesh side. The traces are testbench cases MC-1
and MC-2 in ``tests/cases/model_counterexamples.txt``.

- ``WRITE_BACK`` answered ``MISS`` can carry live data (MC-1). Core c0's
  ``RD_UNIQUE`` hits and removes c1 from ``P``, but the home node's
  invalidation of c1 is still on its way. c1 writes back, is answered ``MISS``
  and frees its buffer. The invalidation then finds nothing, and c0 is filled
  with old data. The rule "a ``WRITE_BACK`` answered ``MISS`` carries no live
  data" holds only for a recall. Fix: while the home node still owes an
  invalidation of that core for that line, it takes the data of a
  ``WRITE_BACK`` answered ``MISS`` as that core's snoop data.
- Recall data can be overtaken (MC-2). c0 holds C modified and a downgrade
  for c1's read is on its way to c0 when C is chosen as victim. c0 answers
  the recall with its dirty data and then the downgrade without data. If the
  downgrade response reaches the home node first, c1 is filled from the LLC
  with old data. Fix: the snoop responses of one core for one line reach the
  home node in the order sent, so the recall data is written first.

MC-2 also shows that ``snp_dirty`` is a hint only. The filter holds C shared
after c1's ``RD_SHARED`` hit, so the recall says clean while c0 still holds
dirty data.

The first run also stopped on two messages that our first draft did not
expect. Neither is a fault of the rules, and both became cases.

- A recall snoop can find its target already invalid (MC-4). The target
  evicted the line after its fill, and its ``CLEAN_EVICT`` met the busy slot
  and was answered ``MISS``. The target answers the recall without data.
- A home node snoop can reach a core whose newer read of the same line is
  already answered (MC-5). The core must answer at once. Waiting for its fill
  deadlocks, because the home node fills it only after the older read has
  completed.

MC-3, MC-6 and MC-7 come from mutants and experiments. They show why the
fill-first rule for recalls, the slot write in SEL and the six-cycle interlock
are needed. Moving the slot write from SEL to OUT lets the next request's CHK
hand out the same slot again.

Decisions
---------

The models needed these choices, which the specifications do not make.

- The home node serves the reads of one line one at a time, in the order they
  were answered. It sends the snoops of the next read only after the fill of
  the previous one has landed.
- The mesh side knows which of its reads were answered ``HIT`` or ``MISS``.
  Only a recall snoop waits for such a fill. The home node's own snoops are
  answered at once.
- A recall snoop that finds the line gone (invalid, evicted, or a read still
  queued) is answered at once without data.
- Cores never drop a line silently. ``RD_SHARED`` answered ``HIT`` for a core
  already in ``P`` is therefore treated as an error, and it is not reached.
  The model builds the rule on repeated requests into the core, so it does
  not show the fault that the rule prevents.
- The inclusion check counts a copy as tracked while the filter has it in
  ``P``, while it is a target of a busy recall slot, or while the home node's
  invalidation of it is queued or in flight. Between a ``RD_UNIQUE`` hit and
  that invalidation the old holder is in none of the filter's tables. A
  recall of the line in that window is still safe, because its target, the
  new owner, acknowledges only after its fill, and the fill waits for the
  invalidation.
- A request whose line is in a busy recall slot sees the line as not tracked,
  so its response carries zero state and sharers.
- The recall slot is chosen in CHK and written at the end of SEL, and the
  recall leaves from OUT.
- The pseudo-LRU bit is read in CHK and written with the array in WR. It is
  changed by performed ``RD_SHARED`` and ``RD_UNIQUE`` only.
- The set word is written only when it changes.
- The bank queue issues in order, and a held head holds the queue.
- Two versions of line data are enough because every valid copy is compared
  in every state and every fill on arrival, so a stale value is caught one
  write after it goes stale.
