Wimborne-SF verification notes
==============================

The testbench ``wsf_tb`` checks ``wsf_top`` at its ports and registers
against the Wimborne-SF interface specification. It is written from that
specification, with the line hashes and victim rules of the Wimborne-SF
design specification, and not from the RTL. It drives both clocks and both
resets itself. Sign-off builds it with Verilator and runs it once for each
plusargs entry of the bench in ``design.json``, on the RTL and on the
netlists, and runs it again for coverage and mutants.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/wsf_tb.sv``
     - clocks, port drivers, request generators, the checks made in every
       cycle, the register master and one task per run
   * - ``tb/wsf_ref_model.sv``
     - the reference model of the filter, the line hashes and a seeded
       random generator
   * - ``tb/wsf_mesh_model.sv``
     - the mesh stop and the 32 cores, as the rules for the mesh side
       describe them

The reference model holds every way of every set (tag, state, presence
vector, stored count and a parity flag), the pseudo-LRU bits of each set and
a list of recalls with the cycles in which each was chosen, sent and
acknowledged. It performs the requests in the order of their responses and
compares every response in full. Where the interface leaves two outcomes
open, it accepts either and holds to the one seen afterwards. This happens
when the acknowledge of a recall falls between a request's acceptance and
its response, for the recall of its own line or for the last busy slot of
its bank.

The mesh model keeps, for each line and core, whether the core holds the
line, owns it, has written it, has a request pending and has live data in
its write-back buffer. Fills land after a random delay, and a recall target
with a granted fill acknowledges only after it has landed. A dirty line's
buffer lives until the eviction's final answer, and a core does not request a
line again before that answer. Acknowledges and credits return after random
delays. A test can hold them, release a number of them, or let through the
acknowledge of one tag. The home node's own snoops act at once when the
response that causes them is seen. The model is reset with ``core_rst_n``.

Checks in every cycle
---------------------

The bench samples the core ports at the falling edge of ``core_clk`` and
the register port at the falling edge of ``reg_clk``.

- ``mesh_req_ready``, ``llc_rsp_valid`` and ``snp_valid`` are never unknown,
  nor are the fields of a valid response or snoop.
- While ``core_rst_n`` is low, ready, ``llc_rsp_valid`` and ``snp_valid``
  stay low. Ready stays low for 259 cycles after the release and rises
  within 400.
- Every response carries the tag of an outstanding request, no earlier
  request of its line is still unanswered, and it matches the reference
  model. The mesh model also rejects a read answered ``MISS`` while another
  core holds the line, a holder missing from ``sharers``, and a
  ``WRITE_BACK`` answered ``MISS`` while its live data was never taken.
- A request that is alone in the block, with no other request outstanding
  from its acceptance to its response, is answered exactly as the pipeline
  of the Wimborne-SF design specification gives: 10 cycles after acceptance
  when it reaches issue on a read slot of its bank, and 11 when it meets a
  write slot and waits one. The first such request of a bank after a core
  reset gives that bank's slot phase, and every later one must match it. A
  later request to a lower bank can reach the merge in the same cycle and
  win it, so a request with company is held only to the bounds below.
- A request that has had no response after 4,000 cycles fails the run.
- Every snoop has a credit (8 after reset, and a returned credit counts from
  two cycles after it was on ``snp_credit``). It matches a recall chosen and
  not yet sent, leaves no earlier than that recall's response, carries the
  victim's presence vector and modified state, carries its own bank in
  ``snp_tag[6:5]``, and reuses no tag of an unacknowledged recall. No core
  outside its targets holds the line.
- Every acknowledge from the mesh model must count in the reference model.
  Injected ones (duplicates, tags never sent, recalls still waiting) are
  expected to be dropped and counted in ``DROPS``.
- Ready is low whenever the previous cycle's occupancy is above
  ``THRESHOLD``, and high whenever it is not and no bank has more than 4
  requests in flight.
- While ready is low the bench offers a request with a tag that has nothing
  outstanding, so a transfer taken without ready fails on its response.
- On the register port, ``reg_ack`` and ``reg_rdata`` are zero while
  ``reg_rst_n`` is low. ``reg_ack`` rises only for a request and never while
  the core side is in reset or initialization. ``reg_rdata`` changes only on
  a read, and ``reg_ack`` does not fall under a held request except through
  a core reset.
- An assertion in the register block (``field_stable``) fails the run when
  the core side performs an access whose fields it took in a core cycle in
  which the ``reg_clk`` copies changed. It is on in every run of the RTL.
- Every run ends by reading all registers against the expected values,
  including two unmapped addresses, and has its own cycle watchdog.

Runs
----

Cycle counts are from the sign-off runs named under Results, which agree.

.. list-table::
   :header-rows: 1
   :widths: 18 56 16 10

   * - run
     - what it does
     - cases
     - cycles
   * - ``workload``
     - Uniformly spread reads and evictions over three times the filter's
       capacity with prompt acknowledges and credits. After 10,000 cycles
       it measures 8,000 and fails if any 1,000 consecutive cycles accept
       fewer than 998 requests. Its window gives the activity for power.
     - DR-12
     - 19,772
   * - ``latency``
     - Single requests of every operation on an idle block, in both read
       slot phases of every bank, each answered in the 10 or 11 cycles that
       its slot phase gives, and a recall leaving with its response.
     - DR-10
     - 3,600
   * - ``random`` seed 1
     - Random operations over two sets per bank with ``WAYS`` + 3 lines
       each, fast acknowledges and credits.
     - DR-1, DR-15
     - 7,000
   * - ``random`` seed 2, slow
     - The same with slow fills, acknowledges and credits, and credits held
       back at random.
     - DR-15
     - 7,858
   * - ``victims``
     - Every set of every bank filled and read in its own order, then
       victims chosen by cost, pseudo-LRU age and way number with penalties
       0, 1, 9 and 63. Two reads of one line on consecutive cycles.
     - DR-15, MC-7
     - 17,055
   * - ``recalls``
     - Credits returning on consecutive cycles while recalls wait and a new
       one arrives. Dropped acknowledges and credits. All 128 slots busy,
       twice with complemented sets and tags. Every tag waiting alone for a
       credit, in rising and then in falling order. Two victims of one bank
       two cycles apart.
     - DR-2, DR-7, MC-6
     - 17,726
   * - ``races``
     - The model cases of the message model. A ``WRITE_BACK`` and a
       ``CLEAN_EVICT`` meeting recalls not yet sent. A ``RD_UNIQUE`` of a
       line being recalled from its own core. A read sent only after the
       core's eviction was answered.
     - DR-1, DR-13, DR-14, DR-17, MC-1 to MC-5
     - 5,075
   * - ``throttle``
     - ``THRESHOLD`` at 3, 0 and 5 with acknowledges released one at a time,
       so that occupancy crosses it in both directions.
     - none
     - 4,811
   * - ``hotline``
     - One line read and dropped by every core in turn, ingress measured.
     - DR-3
     - 5,416
   * - ``errors``
     - Parity and count injection, the logs and counts, ``CLEAR``,
       disarming, the unused write-data bits and writes to read-only
       registers. Then one error of each kind planted alone in every way,
       each bank taking two ways of each kind, and the log read after the
       first request that meets it. ``INJECT`` written again as its
       injection ends, the request moved one core cycle at a time at both
       parities of the register edge, with the next write in the bank
       corrupted exactly when ``INJECT`` then reads armed.
     - DR-4, DR-16
     - 24,976
   * - ``resets``
     - ``core_rst_n`` in mid-traffic with a register read held across it and
       a request waiting in the first ready cycle. Acknowledges of recalls
       sent before the reset. Every register after a reset that follows
       errors and drops. Injection of both modes in every bank after the
       reset. An ``INJECT`` write and a register read swept across a core
       reset. ``reg_rst_n`` alone cutting a read at several points, and an
       access in its first cycle after reset. A ``THRESHOLD`` write held
       through a core reset and cut off by ``reg_rst_n`` in each core cycle
       around the end of the initialization, performed whole or not at all.
       A ``CONTROL`` write whose master, having seen ``reg_ack``, ends the
       access and changes the fields to a ``THRESHOLD`` write while a core
       reset moved one core cycle at a time ends; ``CONTROL`` and
       ``THRESHOLD`` read back.
     - DR-5, DR-6, DR-8
     - 43,006

DR-9 and DR-11 are physical and are not the bench's. For DR-17 the mesh model
keeps the rule, so no run can show the fault itself.

Model cases
-----------

Cases MC-1 to MC-7 are the traces of the Wimborne-SF protocol models
(section Findings). MC-1 to MC-5 each use a set whose other ``WAYS`` - 2
ways are read by cores 4 to 7, with the dirty-owner penalty at 0. Each case
states its expected responses and snoops itself, on top of the reference
model. Each was seen to fail once with one expectation changed in a scratch
copy of the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 10 44 38

   * - case
     - run
     - checked at the ports
     - not visible to the filter
   * - MC-1
     - ``races``
     - c1's ``WRITE_BACK`` offered right behind c0's ``RD_UNIQUE`` hit is
       answered ``MISS``, M, {c0}, and a later read still finds A modified
       at c0.
     - the owed invalidation and the data handed to c0
   * - MC-2
     - ``races``
     - C is recalled from {c0, c1} with ``snp_dirty`` low, the acknowledge
       waits for c1's fill and counts, and c2's read of C is retried until
       the acknowledge and misses after it.
     - the order of c0's snoop responses and the data at c1
   * - MC-3
     - ``races``
     - the recall of C to c1 with its fill owed, a late acknowledge that
       counts, and c0's ``RD_UNIQUE`` of C retried and then answered
       ``MISS``, I, {}.
     - the fill itself
   * - MC-4
     - ``races``
     - c1's ``CLEAN_EVICT`` of B in a busy slot is answered ``MISS``, and its
       new read of B is ``RETRY`` before the acknowledge and ``MISS``, I, {}
       after it.
     - that the recall finds no copy
   * - MC-5
     - ``races``
     - the four responses in order, with the eviction offered right behind
       c0's read, and both reads granted.
     - the home node's downgrade of c1
   * - MC-6
     - ``recalls``
     - with 31 recalls of bank 2 outstanding, two victim misses on
       consecutive cycles give one snoop with the free tag and one
       ``RETRY``. With 30 outstanding they take two different tags.
     - none
   * - MC-7
     - ``victims``
     - two reads of one line on consecutive cycles, in both phases, give
       ``MISS`` then ``HIT``, the second answered at least six cycles after
       the first.
     - none

Figures
-------

.. list-table::
   :header-rows: 1

   * - printed line
     - run
     - value
   * - ``FIGURE requests_per_kcycle``
     - ``workload``
     - 1000.0 (the worst 1,000 cycles also 1,000)
   * - ``FIGURE workload_window_start_ns``, ``workload_window_end_ns``
     - ``workload``
     - 9338.6 and 16610.6
   * - ``FIGURE lookup_latency_cycles``
     - ``latency``
     - 11
   * - requests alone in the block held to the pipeline latency
     - all
     - 719 (282 in ``recalls``, 161 in ``errors``, 135 in ``races``, 72 in
       ``latency``, 68 in ``resets``, 1 in ``throttle``)
   * - hot line ingress
     - ``hotline``
     - 166.7 per 1,000 cycles against the stated 166.7
   * - victims by cost, by age, by way, decided by the penalty
     - ``victims``
     - 20, 2343, 7 and 18
   * - throttle cycles checked low and high, at ``THRESHOLD`` + 1 and at
       ``THRESHOLD``
     - ``throttle``
     - 1292, 1162, 394 and 492
   * - ``INJECT`` write across a core reset lost and performed
     - ``resets``
     - 9 and 5
   * - ``INJECT`` written again as its injection ended, kept and lost, at
       each parity of the register edge
     - ``errors``
     - 6 and 10, 7 and 9
   * - ``THRESHOLD`` write cut off by ``reg_rst_n`` at the end of the
       initialization, performed and lost
     - ``resets``
     - 5 and 8
   * - register read across a core reset returning the old and the reset
       value
     - ``resets``
     - 6 and 2
   * - end of a request across a core reset, in core cycles after
       ``core_rst_n`` rose
     - ``resets``
     - from -9 to 13

Every run also prints its cycles, requests, responses, snoops and worst
latency.

Results
-------

Except where a mutant build is named, the figures in this note come from the
two sign-off runs of ``make signoff`` at commit ``0547add`` (signoff 1.6d, the
1,100 MHz grade, 6 cores), one for each level, with this testbench. The bank's
run uses the same bench with the bank tested as ``dut.u_bank0`` to
``dut.u_bank3``::

    signoff run signoff/wsf_bank.toml -j 6
    signoff run signoff/wsf_top.toml -j 6

Their lines for the function checks:

.. code-block:: text

    wsf_top
    PASS  bench        15 of 15 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 1135 s
            note: survivor 108 (control): rtl/top/wsf_recall_queue.sv:130: bit 30 of 'eligible & after_last' stuck at 0 ...
            note: survivor 109 (control): rtl/top/wsf_recall_queue.sv:130: 'any[2 * node] | any[2 * node + 1]' stuck at 0 ...

    wsf_bank
    PASS  bench        14 of 14 items passed, 369 s
    PASS  coverage     3 of 3 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 505 s

.. list-table::
   :header-rows: 1

   * - check
     - ``wsf_top``
     - ``wsf_bank``
     - bar
   * - lines
     - 100%, 755 of 755
     - 100%, 361 of 361
     - 90%
   * - branches
     - 99.5%, 211 of 212
     - 100%, 90 of 90
     - 90%
   * - mutants, all
     - 30 of 30 caught, 1 more proved equivalent
     - 30 of 30 caught
     - 85%
   * - mutants, control
     - 18 of 20 caught, 2 more proved equivalent
     - 20 of 20 caught
     - 70%

The eleven runs took 6.3 s of simulation together in the top's run and 7.1 s
in the bank's, on a shared machine (sign-off's ``rtl_simulation_s``).

The one branch not reached is the saturation of a 16-bit error or drop
count, which needs 65,535 events.

Mutants
-------

Bank
~~~~

The bank's sign-off run with the testbench of commit ``4d166fd`` left three
survivors. We rebuilt the bench on the mutant netlist of that run to try each
new test against them, and all three are now caught.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - mutant
     - change
     - test that catches it
     - run
   * - 10
     - bit 1 of one way's number inverted where the lookup picks the lowest
       way with a parity error
     - a parity error planted alone in every way, with ``PARITY_LOG`` read
       after each. The mutant logs way 7 for an error in way 5. Before, only
       ways 0 and 2 were planted, and the log kept the first.
     - ``errors``
   * - 96
     - the population-count compare of one way stuck at equal
     - a count error planted alone in every way, with ``COUNT_LOG`` read
       after each. The mutant never logs an error in way 3. Before, only
       ways 0 and 7 were planted.
     - ``errors``
   * - 103
     - the direct issue from the bank's input register stuck off, so that
       every request passes through the bank queue
     - the exact latency of every request alone in the block. The mutant
       answers 12 cycles after acceptance where the pipeline gives 10.
     - ``latency``, also ``recalls``, ``races``, ``errors`` and ``resets``

Mutant 103 keeps every promise of the interface. Its worst latency without
contention is 12 cycles, which is the interface's bound, and the sustained
rate (1,000 per 1,000 cycles) and the hot-line pace (166.7) do not change,
because the queue still issues in every read slot. The check that catches it
is therefore taken from the pipeline table of the Wimborne-SF design
specification, which is the bank's own specification. It is tighter than the
interface, so a change of that pipeline needs the same change in the bench.

Top
~~~

We rebuilt the bench on the mutant netlist that sign-off writes (selected
with ``+signoff_mutant``) to try tests against single mutants. With the
testbench of commit ``6778e77`` none of mutants 3, 7, 20, 93, 107 and 108
failed any of the eleven runs. Four of them are now caught by a check of
something that the interface states.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - mutant
     - change
     - test that catches it
     - run
   * - 3
     - reset value of ``inject_block`` in bank 1 stuck at 0
     - ``INJECT`` armed after a core reset, ahead of writes to four sets on
       consecutive read slots. Only the first write may be corrupted, and
       the mutant corrupts a second one.
     - ``resets``
   * - 20
     - ``eligible[56]`` stuck at 0 in the recall queue's pick
     - every tag waiting alone for a credit, in rising and falling order.
       The mutant sends a snoop that matches no waiting recall.
     - ``recalls``
   * - 7, 93
     - a bit of the merge's age stamps inverted or stuck
     - every 1,000 consecutive cycles of the workload must accept 998
       requests. Both mutants fall to 995 in the mutant build.
     - ``workload``

The order of responses across lines stays free, so the merge's choice itself
is not checked. The age stamps show only through the sustained rate that
they keep.

Two mutants survive (108 and 109 in the run above, 107 and 108 in the draw on
``6778e77``), both in ``found``, the recall queue's search for a waiting
recall to send. With the first the search after the last pick misses tag 30,
and with the second one node of the search always reads as empty. The interface
promises that each recall is sent exactly once and never before its response,
but neither an order among waiting recalls nor a bound on the wait. We ran
both mutants in the mutant build on all eleven runs, with a copy of the bench
that prints every response, snoop and ready value, and compared the traces
with the RTL's. With the first no trace differs. With the second the traces of
``recalls`` and ``victims`` differ, and every check passes, so every recall
still leaves and only the order among waiting ones changes. Only a check of
the round-robin order itself could catch them, and that order is a choice of
the design specification, not of the interface.

Logs across a core reset
------------------------

A bank reports each error on its ``log_parity`` or ``log_count`` pin for one
cycle, and the register block registers the pulse before it logs and counts
it. The core reset reaches the register block one cycle before it reaches
the bank's own register, and leaves it one cycle earlier as well. A log pin
that held its pulse through a reset would therefore be logged by the
register block in its first cycles out of reset, although ``core_rst_n``
clears every register. This happens only when the reset reaches the bank
in the cycle after the pulse, a window of one core cycle that ``wsf_tb``
does not check. The four-state run does not show it either. Its reset pipeline
starts unknown, Icarus takes the else branch of an unknown reset, and the
log register then loads zero from the idle pipeline before the reset arrives.

``tests/logs/wsf_log_reset_tb.sv`` sweeps the reset across the path of a
request that meets an error. ``make log-reset`` runs it under Icarus
(``scripts/log_reset.sh``), in CI and in ``make signoff``. It runs one sweep
for each mode of ``INJECT``, parity in bank 1 (set 0x5A) and population count
in bank 2 (set 0xA5), side by side. Each point arms ``INJECT``, sends a
``RD_SHARED`` miss that writes the corrupted word, offers a second request to
the same set and pulls ``core_rst_n`` low for 8 cycles. The first edge that
samples it low moves one core cycle per point, from one cycle before the
second request is offered to four cycles after its response. After the
initialization ``PARITY_LOG``, ``PARITY_COUNT``, ``COUNT_LOG`` and
``COUNT_COUNT`` must all read zero. A reference point with the reset long
after the response first reads the logs before the reset, so a sweep that
makes no error fails: ``PARITY_LOG`` 0x2D3 and ``PARITY_COUNT`` 1, or
``COUNT_LOG`` 0x52D and ``COUNT_COUNT`` 1. The response latency measured
there (10 cycles) sets the end of the sweep, and a latency above 12 fails.

We ran the bench on the RTL of ``0547add`` and on two scratch copies, each
with one reset assignment of ``wsf_bank_update`` removed:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
     - failing point and logs after the reset
   * - ``0547add``
     - pass, 34 of 34 points, 1 min 14 s
     - none
   * - ``log_parity`` without reset value
     - fail
     - parity offset 6: ``PARITY_LOG`` 0x2D3, ``PARITY_COUNT`` 2
   * - ``log_count`` without reset value
     - fail
     - count offset 6: ``COUNT_LOG`` 0x52D, ``COUNT_COUNT`` 2

The count is 2 because the held pulse lasts until the bank leaves reset, one
cycle after the register block. Both copies pass ``wsf_tb`` (``signoff run
signoff/wsf_top.toml --only lock,design,bench``, 15 of 15 for each) and the
four-state run.

Each fault shows at one offset only, so the bench must step the reset by
single cycles. It tests two banks and one set in each, ``RD_SHARED``
requests, the error in way 0 and a reset held for exactly 8 cycles. The
reset that prepares each point is the previous point's reset.

What the bench cannot see
-------------------------

- Line data never passes through the filter. The data losses of MC-1 and
  MC-2 are shown only by the protocol models.
- The home node's downgrades and invalidations are not ports. The mesh model
  applies them when it sees the response, so their races with later
  requests are exercised only in the protocol models.
- The order of responses across lines and of recalls waiting for credits
  is free, and the bench checks neither. The merge and the recall queue are
  checked through latency, throughput, the one-response rule and the bounds
  below.
- The bench uses bounds that the interface does not give: 4,000 cycles for a
  response, 40 cycles for a recall waiting alone after a credit returns, 200
  cycles for waiting recalls after their credits, and 400 cycles for ready
  after a core reset. The exact latency of a request alone in the block
  comes from the design specification's pipeline, not from the interface.
- Where an acknowledge falls between a request's acceptance and its
  response, either outcome is accepted.
- The mesh model keeps every rule for the mesh side, so no run shows what a
  mesh stop that breaks one would do (DR-17).
- The throughput is measured in one 8,000-cycle window of one seed, and the
  random runs use two seeds.
- ``scan_en`` and ``test_mode`` stay low. Scan is checked by the scan shift
  simulation, not by this bench.
