Wimborne-SF design review
=========================

The plan was read by reviewers who had no part in writing it and who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults they could show, each with its failing case. The plan was
then fixed. Rows DR-1 to DR-12 come from that review. Rows DR-13 to DR-17 come
from a second review of the same plan, and their fixes are in the Wimborne-SF
interface specification. Rows DR-18 to DR-22 come from the review of the
spare cells and the metal-only ECO path of release 1.2, whose fixes are in
the floorplan notes (Spare cells) and the integration notes. Rows DR-23 to
DR-28 come from the review of the 1,200 MHz speed grade, whose fixes are in the
floorplan notes (Threshold voltages, Stage timing), the integration notes
(Speed grades) and ``constraints/grades.tcl``. The last column names the testbench run or flow run
that is to cover each case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A miss of core c1 allocates line X with c1 as its only sharer. Before
       c1's fill arrives, the next miss to the set picks X as the cheapest
       victim. c1 acknowledges the recall at once, the slot is freed, the fill
       then lands and c1 holds X untracked. A later ``RD_UNIQUE`` of X by
       another core misses, and two cores hold the line. A dirty recall that
       crosses a ``WRITE_BACK`` loses the data in the same way.
     - ``rcl_ack`` is defined as every target having invalidated, so a target
       with a fill outstanding completes it before it acknowledges. Dirty data
       returns with the snoop response, a ``WRITE_BACK`` answered ``MISS``
       carries no live data, and acknowledges never wait for
       ``mesh_req_ready``.
     - Murphi message model (with fill and data messages), testbench run
       ``races``
   * - DR-2
     - serious
     - No snoop credit is left and recall entry E is waiting. A credit returns
       and the arbiter starts to read E. In the next cycle a second credit
       returns and a new recall R arrives while no entry is marked waiting, so
       R takes the bypass. E's read data and R load the snoop register in the
       same cycle. One recall is lost and its slot stays busy for good.
     - A recall takes the bypass only when no entry is waiting, no macro read
       is in flight and a credit is free.
     - testbench run ``recalls``
   * - DR-3
     - minor
     - When 32 cores read one lock line, the requests to its set issue six
       cycles apart and fill the bank queue. Because ready covers every bank,
       the whole ingress falls to one request in six cycles.
     - No forwarding is added. The rate is stated in the interface
       specification, section Throughput and latency.
     - testbench run ``hotline``
   * - DR-4
     - minor
     - Error injection could only invert parity. A population-count error
       under good parity never occurred, so its check, log and correction went
       unexercised.
     - ``INJECT`` gained a count mode that stores the count plus one with the
       parity recomputed.
     - testbench run ``errors``, both modes
   * - DR-5
     - serious
     - ``core_rst_n`` alone is asserted in mid-traffic. Credits and
       acknowledges that return during or after the reset overflow the credit
       counter or free slots that have since been reused. Requests accepted
       before the reset never get a response.
     - ``core_rst_n`` resets the home node's coherence state together with the
       mesh stop's snoop buffer, credits and pending acknowledges. Requests
       accepted before it are outside the one-response rule, and credits and
       acknowledges are ignored while it is low.
     - testbench run ``resets``, with the mesh model reset alongside and a
       request in the first cycle after reset
   * - DR-6
     - serious
     - The core side acknowledges a register read. ``core_rst_n`` then clears
       the read-data register before the ``reg_clk`` side samples the
       synchronized acknowledge, and the read returns zero.
     - The core-side read-data register has no reset and loads only on a read.
       A write acknowledged across a core reset is lost, and the interface
       specification says so.
     - testbench run ``resets``, with a core reset within two ``reg_clk``
       cycles of a read
   * - DR-7
     - minor
     - A duplicated acknowledge, or one whose tag is free or still waiting,
       takes the occupancy below zero and holds ready low for good, or it
       frees a slot that has been reused.
     - The top keeps a waiting map and an outstanding map. An acknowledge
       counts only for an outstanding entry. Any other acknowledge, and any
       credit above the reset count, is dropped and counted in ``DROPS``.
     - testbench run ``recalls``
   * - DR-8
     - minor
     - The error count is a clock-gated register with a synchronous reset.
       Its enable is low during ``core_rst_n``, so it sees no clock edge and
       keeps its value through the reset.
     - Every functional clock-gate enable includes the reset.
     - testbench run ``resets``, which reads every register after a core reset
       that follows errors
   * - DR-9
     - serious
     - With each bank's pins on its north edge, about 450 nets (banks 0 and 1
       and the west region) cross the north channel at the centre. That is
       more than the channel's usable east-west tracks, and the top's M7 runs
       north to south only.
     - Bank pins moved to the edge that faces the centre (east, or west in the
       mirrored banks) and the north channel grew to about 12 um. The worst
       point then carries about 280 nets against about 440 usable tracks, as
       derived in the Wimborne-SF floorplan and clocking notes, section North
       channel.
     - global route of wsf_top with its congestion map
   * - DR-10
     - minor
     - Without adder cells the 32-bit population-count check in CHK takes
       about 1,040 ps at LVT, and SEL with its 130 um run to the bank pins
       about 910 ps. Both exceed the 909 ps period.
     - The check spans CHK and SEL and acts in UPD. SEL is registered beside
       its logic and an OUT register sits at the pins. The lookup latency
       becomes 10 or 11 cycles.
     - placed timing at the slow corner, testbench run ``latency``
   * - DR-11
     - minor
     - The plan counted 1,100 pipeline flip-flops per bank. The held RD word
       (512), the write words (256) and the result register (116) bring this
       to about 1,500, and about 110 bits leave each pin channel.
     - The counts in the plan were corrected.
     - first synthesis flip-flop count
   * - DR-12
     - minor
     - The plan gave 0.992 requests per cycle for a bank queue of 4. With the
       credit loop included the figure is 0.90.
     - The queue depth stays at 8. A depth of 6 (0.9975 requests per cycle)
       is the smallest safe one.
     - testbench run ``workload``
   * - DR-13
     - serious
     - A core's ``WRITE_BACK`` meets a recall of the same line that has not
       been sent yet and is answered ``MISS``. The home node drops the only
       dirty copy, and the recall later finds neither the line nor a
       write-back buffer.
     - A ``WRITE_BACK`` that matches a busy recall slot is answered ``RETRY``.
       The core keeps its write-back buffer until a final answer, and the
       recall takes the data from the buffer.
     - testbench run ``races``, Murphi message model
   * - DR-14
     - serious
     - A core sends a ``RD_UNIQUE`` to upgrade line X while X is being
       recalled from it. The upgrade is answered ``RETRY`` until the
       acknowledge, and the core holds the acknowledge until its fill, so
       neither ever completes.
     - Only a fill that was answered ``HIT`` or ``MISS`` before the recall
       delays the acknowledge. A request that is queued or was answered
       ``RETRY`` never does.
     - testbench run ``races``, Murphi message model
   * - DR-15
     - serious
     - The plan gave no next state for each operation. A ``RD_SHARED`` that
       misses leaves its core as the only holder, and when that core later
       writes the line without telling the filter, the line can still be
       reported clean to the home node.
     - A next-state table covers every operation and prior state. An
       exclusive owner may write silently, so the home node snoops exclusive
       and modified owners alike.
     - testbench runs ``random`` and ``victims``, Murphi message model
   * - DR-16
     - serious
     - Way 3 of a set tracks line X for core c1 when one of its bits flips,
       and the way is left as it is. With the flip in the tag, a
       ``RD_UNIQUE`` of X by c2 misses and allocates X a second time while
       c1 keeps its copy. With the flip in the state or presence bits, a
       request is answered from wrong bits and the copy it grants goes
       untracked.
     - A set with a parity error is not performed until the next core reset.
       Every request to it is answered ``MISS`` with ``err`` and zero state
       and sharers, and the home node grants no line and keeps any write-back
       data.
     - testbench run ``errors``
   * - DR-17
     - serious
     - Core c sends ``CLEAN_EVICT`` of X and then a new ``RD_SHARED`` of X,
       and the network delivers the read first. The read hits with c already
       in the presence vector, and the eviction then removes c while c holds
       a live copy.
     - A rule for the mesh side says that a core does not request a line
       again until its eviction of that line has had its final answer. The
       message model treats the request network as unordered.
     - Murphi message model. The testbench's mesh model keeps the rule, so no
       testbench run can show the fault.
   * - DR-18
     - serious
     - A fix needs one more state bit. A spare flip-flop outside the scan
       chains would be untested after the ECO, and one without a clock would
       need a clock wire through the base layers' tree.
     - Spare flip-flops are made before the chains are stitched, on an
       ungated leaf of their clock, with ``SE`` on ``scan_en``. The top's
       west cluster has a ``reg_clk`` kit beside the register block, and
       no ``core_clk`` flip-flop, since no ``core_clk`` tree reaches it.
     - 1.2 working build (``runs/spares_working_build.rst``): own checks
       scan shift (bank chains of 1,199 and 1,200, top chains of 1,913,
       1,913 and 55, spares included) and ``check-spares`` at both levels;
       the top's sign-off ``clocks`` check, which failed on the first west
       cluster's ``core_clk`` spares and passes without them
   * - DR-19
     - serious
     - A metal-only change that froze the signal layers could not be routed,
       because the router moves wires beside the changed nets and the clock
       trunks, and its access retry frees the nets around a stuck pin.
     - The ``[frozen]`` tables keep the base layers, ports, pins, outline and
       clock tree, and only the layers that carry nothing but supply wires.
       The ECO's record gives the setup, hold and clock arrivals before and
       after.
     - dry run of release 1.2 on the working build
       (``runs/metal_eco_dry_run.rst``): both levels' ECO sign-off with
       ``frozen`` passing, routes with no marker, and clock arrivals
       before and after in the record
   * - DR-20
     - serious
     - A bank ECO changes the bank's GDS, netlist and timing. A top signed
       off on the old bank views would hand off a layout whose bank does not
       match its timing.
     - ``make metal-eco`` writes new bank views and GDS from the changed
       bank, runs the top's change on them, merges the new bank GDS into the
       top's, and the top's ECO sign-off reads the bank's ECO report for its
       ``levels`` check. Flat timing and ``make handoff`` have ECO targets.
     - dry run of release 1.2 on the working build
       (``runs/metal_eco_dry_run.rst``): the top's change on the changed
       bank's views and GDS, ``levels`` reading the bank's ECO report,
       ``make metal-eco-flat-timing`` and ``make metal-eco-handoff``
   * - DR-21
     - minor
     - A rehearsal that moves only a two-pin net shows neither that a spare
       gate can leave its tie nor that a spare flip-flop's ``D`` can be used.
     - The dry run takes a spare ``AND2x2`` off its tie with both inputs on a
       functional net, moves that net's load to the gate's output, and
       connects a spare flip-flop's ``D`` to it.
     - dry run of release 1.2 on the working build, at the bank and at the
       top, edits quoted in ``runs/metal_eco_dry_run.rst``
   * - DR-22
     - minor
     - An exception in the ``[frozen]`` table would let a metal-only change
       add or move a cell unseen.
     - The tables list no ``except``. A change that needs a new cell is not a
       metal-only change.
     - dry run of release 1.2 on the working build (``frozen`` passes with
       no exception at both levels: 0 cells added, removed, resized or
       moved; ``runs/metal_eco_dry_run.rst``)
   * - DR-23
     - serious
     - A faster grade with one more cycle on the lookup path makes one set
       take a request every 8 cycles (125 per 1,000 against the 166.7 of the
       hot-line rate), and the locked testbench checks a lone request's
       latency to the cycle (10 or 11 by slot phase). One RTL serves both
       grades, so ``bench`` would fail at all four levels.
     - A change for the grade keeps every latency and rate at the ports:
       retiming within stages, register duplication and moving logic between
       stages only. No RTL change has been made: the bank closes at 833 ps
       without one.
     - ``bench`` at ``wsf_bank_1200`` and ``wsf_top_1200`` (lookup latency
       11 cycles, 1,000 requests per 1,000 cycles) in the 1,200 MHz release
       run of ``205acb8`` (``runs/release_1_3.rst``); the 1,100 MHz release
       run is to cover ``wsf_bank`` and ``wsf_top``
   * - DR-24
     - serious
     - The design files gave the testbench ``core_clk`` at 0.909 ns, and
       sign-off's power check fails a workload more than 1% slower than the
       SDC's clock, so ``power`` and ``ir`` would fail at both levels of the
       faster grade.
     - The testbench period is a number of the grade, and the grade's design
       files are written from it (``scripts/grade_designs.py``; CI fails a
       stale one).
     - ``power`` and ``ir`` pass at ``wsf_bank_1200`` and ``wsf_top_1200`` in
       the 1,200 MHz release run of ``205acb8`` (``runs/release_1_3.rst``)
   * - DR-25
     - serious
     - The bank's worst routed path at 909 ps (``plru_set[0]`` to
       ``u_lookup.chk_plru[1]``) fits no planned class, and its ECO chooser
       made that flip-flop SLVT; at 833 ps a fixed +40 ps aim would swap
       flip-flops widely, which the hold chooser cannot slow back with about
       14 ps of shift-hop hold.
     - The pseudo-LRU read is a class of its own. Flip-flops and clock gates
       stay LVT (repair may not take their R or SL flavour, and the choosers
       hold every sequential and clock cell), and the setup aim is a number of
       the grade.
     - classes at placement and on the ECO stage's database at both grades
       (``runs/grade_1200_trial.rst``); the bank's ECO stage with
       combinational swaps only (``runs/bank_eco_combinational_swaps.rst``)
   * - DR-26
     - serious
     - Every bank stage hashes the functional SDC, so moving the period out of
       its text rebuilds every stage, and the stamps cannot show the 1,100 MHz
       grade unchanged while two builds of one commit differ in 63 bytes of
       ``route.odb``.
     - The grade is shown unchanged by its DEF, netlists, SPEF, views and GDS
       against a build of release 1.2's flow. The 63 bytes are named from the
       database (the master records) and the route stage repairs at one
       thread to repeat them.
     - ``runs/grade_selection.rst`` (both levels, every stage);
       ``runs/bank_route_master_records.rst``, whose bank databases the
       1,200 MHz release run repeated byte for byte
   * - DR-27
     - minor
     - One ``make signoff`` takes about 14 of the 15 cores, so the two grades
       cannot run side by side at their working builds' thread counts. The
       shift SDC also set ``set_max_delay 909``, which sign-off holds to the
       faster grade's 833 ps in every mode.
     - The release runs go one after the other on the same commit, and both
       modes' SDCs take the grade's crossing bound.
     - ``sdc`` at ``wsf_bank_1200`` and ``wsf_top_1200`` in the 1,200 MHz
       release run of ``205acb8`` (``runs/release_1_3.rst``); the two runs go
       one after the other, the 1,100 MHz one still to come
   * - DR-28
     - minor
     - The metal-only configurations name the 909 ps limits and the
       1,100 MHz databases, so a metal fix of a 1,200 MHz part would be judged
       at 909 ps. A checkout of release 1.2 beside the new lock fails
       ``lock``, since two locked files are missing from it.
     - ``make metal-eco WSF_GRADE=1200`` has configurations of its own with
       the 833 ps limits; the integration notes say which each grade takes,
       and the README which commit rebuilds a 1,100 MHz part.
     - integration notes (Speed grades); README (Releases)
