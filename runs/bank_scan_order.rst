Bank scan chains in clock-tree order and a hold margin for shift hops
=====================================================================

Release 1.1 changes the bank's flow only: the RTL stays frozen at ``2ff5eb1`` and ``tb/`` is
the locked testbench of release 1.0. The runs below used 8 threads unless stated. The release
1.0 figures come from the databases of its release run (``runs/release_1_0.rst``).

Hold buffers at release 1.0
---------------------------

``scripts/hold_buffer_classes.tcl`` follows each hold buffer's output through any further
buffers to the pins that it protects, and counts a stage's own buffers by leaving out those of
the stage before. "Other logic" is a buffer in front of a gate whose output leads on to a
register ``D`` pin.

.. list-table:: Release 1.0 bank, hold buffers by the pins that they protect
   :header-rows: 1

   * - class
     - clock stage
     - route stage
     - routed bank
   * - scan ``SI`` only
     - 3,599
     - 81
     - 3,680
   * - scan ``SI`` and other logic
     - 165
     - 9
     - 174
   * - other logic
     - 56
     - 45
     - 101
   * - register ``D`` behind an input port
     - 53
     - 6
     - 59
   * - array input
     - 0
     - 1
     - 1
   * - total
     - 3,873
     - 142
     - 4,015

This confirms the count read from the routed database before this release (4,015 instances
named ``hold*``), with 3,680 driving scan inputs alone where that read had 3,676, because the
script also follows a hold buffer through the next one.

A shift hop has 13.6 ps of hold slack when both clocks arrive together, and the bank repaired
every endpoint to a 15 ps margin, so every hop took a buffer whatever its order. The chains
were cut by location, 11.93 mm of hops between flop origins.

Shift-hop margin
----------------

``scripts/hold_estimate_change.tcl`` read the hold slack of every register data pin of the
release 1.0 bank with the placement estimate, its global routes and its extracted wires::

  SI pins, placement to extracted: 4758 pins, change min -33.8 ps, 0.1% -23.9, 1% -18.3, median -0.2, max 33.7
  SI pins, routes to extracted: 4758 pins, change min -13.9 ps, 0.1% -10.0, 1% -6.4, median -1.2, max 11.5
  D pins, placement to extracted: 4758 pins, change min -37.5 ps, 0.1% -34.8, 1% -21.3, median 2.0, max 46.8
  D pins, routes to extracted: 4758 pins, change min -19.2 ps, 0.1% -15.1, 1% -8.7, median 0.6, max 55.9

Split by how far below their common clock cell the two flops of a hop sit, hops within three
cells moved by at most 8.4 ps from the global routes, and hops further apart by up to 13.9 ps.
The floorplan notes (section Hold margins in the bank) give the table and the margins taken
from it: 11 ps on the global routes for near hops, 15 ps as before for distant hops, ``D``
pins, array inputs and ports, and no scan repair on the placement estimate, whose spread is
wider than a hop's whole slack.

Attempts, judged at global route
--------------------------------

Each attempt ran the bank from its placement database through the route stage's global route
and hold repair at 8 threads, in a scratch build; the figures are that stage's counts by
``scripts/hold_buffer_classes.tcl`` and its log.

.. list-table:: Attempts on the bank, hold buffers at global route
   :header-rows: 1

   * - attempt
     - order and margins
     - clock stage
     - route stage
     - total
     - chains
     - setup at global route
   * - A
     - tree order, nearest item first; no shift repair at the clock stage, 11 ps on the
       global routes
     - 264 (243 ``D`` side, 21 ``SI``)
     - 376 (92 ``D`` side, 284 ``SI``)
     - 640
     - 13.96 mm
     - not read
   * - B, chosen
     - tree order, latest subtree first, again after the route stage's balance; near hops
       (up to three cells below their common clock cell) at 11 ps, distant hops at 15 ps
     - 236 (``D`` side)
     - 290 (77 ``D`` side, 213 ``SI``)
     - 526
     - 17.92 mm
     - +19.2 ps
   * - C
     - as B, with no ``D`` repair at the clock stage
     - 107
     - 364 (142 ``D`` side, 222 ``SI``)
     - 471
     - as B
     - +9.1 ps

In A, every hop inside one leaf cluster kept at least 11.9 ps at global route, but 283 hops
that crossed a branch fell below 11 ps: nearest-first order leaves a chain to step from an
early branch to a late one at random. B takes the subtrees below each clock cell latest
first, so that a hop crosses from a later branch to an earlier one, which adds hold slack,
and only 190 hops were below 11 ps before repair. C moves the ``D`` repair from the clock
stage to the route stage; its buffers then came after the route stage's setup repair and cost
10 ps of setup, so B was kept.

The aim of at most 300 hold buffers a bank is missed. The ``D`` side alone takes about 310 in
B (236 + 77), against 335 of release 1.0's 4,015 that protect a ``D`` pin, alone or beside a
shift hop (the table above): the bank's ``D`` endpoints that sit within 25 ps of their hold margin (121 of them
at release 1.0, most in ``u_queue.entry_rest``) are fixed by the margin that the arrays and
ports keep, not by the scan order. Lowering that margin needs a run that shows it too large,
which none of these did.

Working build of ``5a2b588``
----------------------------

``make NUM_THREADS=8 layout`` from an empty build (bank 10:20 to 11:36, top to GDS by 14:19;
a CI rehearsal ran beside it for 15 minutes, and the bank's sign-off run beside the top's
detailed route), then ``signoff run signoff/wsf_bank.toml -j 6 --record`` on the bank. The
top's sign-off run, flat timing and the own checks were not run on this build.

.. list-table:: Bank, release 1.0 against this build
   :header-rows: 1

   * - figure
     - release 1.0
     - this build
   * - hold buffers, clock stage
     - 3,873
     - 236 (183 other logic, 53 ``D`` behind an input port)
   * - hold buffers, route stage
     - 142
     - 290 (213 ``SI``, 71 other logic, 5 port ``D``, 1 mixed)
   * - instances without fill, tap and decap
     - 22,838
     - 19,352
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 3,584.0 um2
     - 3,229.4 um2
   * - routed utilization (flow)
     - 58.8%
     - 57%
   * - chains (hops between flop origins)
     - 11.93 mm
     - 17.92 mm
   * - detailed route, 8 threads
     - 1 h 8 min
     - 59 min
   * - wire length (sign-off)
     - 176,962 um
     - 182,552 um
   * - ``power_mw`` (sign-off)
     - 33.862
     - 33.892
   * - setup (sign-off)
     - +39.6 ps
     - +17.4 ps
   * - hold (sign-off)
     - +1.7 ps
     - -0.74 ps: SIGNOFF FAIL
   * - functional inputs keeping their source
     - n/a
     - 41,102 (reorder's count, clock and route stages)

The bank's sign-off run failed ``slack`` on one endpoint, in the func and shift modes at the
fast corner: ``scan_in[2]`` to ``u_plru.g_set[131].bits[6]/SI``, the head of chain 2, by
0.74 ps. The order takes the latest subtree first, so every chain's head is among the
latest-clocked flops (176.1 ps at the fast corner, against a mean of 149.2 ps), and the
port's hold budget is measured from the register clock pin nearest the mean arrival, which
the SDC's ``at_mean_arrival`` picks anew in each session. The route stage repaired this path
against a reference chosen on the placement estimate; read again from the extracted wires,
the same path is -5.0 ps with both corners loaded and -2.0 ps with the fast corner alone,
where the route stage had reported a worst hold of +6.1 ps. Setup fell to +17.4 ps, below the
aim of +20 ps, and power rose by 0.03 mW although 3,486 instances went: the longer chains load
every flop's ``QN``. The top was rebuilt on these bank views: its clock stage carried 222 hold
buffers, setup +0.1 ps, hold +10.0 ps; its route stage ended at setup +6.0 ps and hold +9.2 ps
with 0 router markers, the ECO stage changed nothing, and its detailed route took 2 h 20 min at
8 threads. None of these figures is recorded: ``runs/signoff.csv`` keeps release 1.0's.

Port reference read again, and the bank's ECO stage (``494dad3``, ``eed8914``)
-------------------------------------------------------------------------------

The fix goes at the cause: the route stage now reads the SDC again on the global routes of the
balanced tree, before its repair, so that ``at_mean_arrival`` picks the port reference from the
tree that the bank will have (floorplan notes, section Port hold and the bank's ECO stage). A
new ECO stage, ``flow/bank/eco.tcl``, then reads the routed, filled bank with its extracted
wires and the SDC after them, and lifts any endpoint below 5 ps of hold by threshold swaps,
which keep every wire. Its database, DEF, netlist and SPEF (``eco.*``) are what sign-off, the
views, the GDS, the own checks and the hand-off read from this release.

The stage was tried before the routed build on the clock stage's database, in a scratch copy
with placement estimates: the chooser lifted ``scan_in[2]`` to its chain head from -10.7 ps by
one swap (``input2867``, ``HB3xp67`` from L to R). Its first version also swapped clock
buffers, since a path's pins run on through the launching clock's tree; it now stops at the
launching register. On the routed bank, in a scratch copy with the margin raised to 12 ps, it
made 2 swaps and the stage ended with every net wired; 69 endpoints below 12 ps had no cell to
swap, all but one a hop driven straight from a flip-flop's ``QN``. With a list that changed a
cell's footprint, and with one that named the wrong master, the stage stopped as it must.

Working build of ``eed8914``: ``make NUM_THREADS=8`` from an empty build, the bank from 16:55
to 17:50 (a CI rehearsal of ``494dad3`` ran beside its detailed route for 11 minutes), then
``signoff run signoff/wsf_bank.toml -j 6 --record`` beside the top's flow. The route stage's
repair found 217 and then 109 endpoints below their margins. Its log then read setup +42.2 ps
and hold +7.5 ps on the extracted wires, and the ECO stage found nothing below 5 ps and made no
swap.

.. list-table:: Bank, release 1.0 against the working build of ``eed8914``
   :header-rows: 1

   * - figure
     - release 1.0
     - ``eed8914``
   * - hold buffers, clock stage
     - 3,873
     - 236 (183 other logic, 53 ``D`` behind an input port)
   * - hold buffers, route stage
     - 142
     - 291 (214 ``SI``, 71 other logic, 5 port ``D``, 1 mixed)
   * - hold buffers in all
     - 4,015
     - 527
   * - instances without fill, tap and decap
     - 22,838
     - 19,353
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 3,584.0 um2
     - 3,229.5 um2
   * - routed utilization (flow)
     - 58.8%
     - 57%
   * - chains (hops between flop origins)
     - 11.93 mm
     - 17.92 mm
   * - detailed route, 8 threads
     - 1 h 8 min
     - 29 min 52 s
   * - wire length (sign-off)
     - 176,962 um
     - 182,527 um
   * - ``power_mw`` (sign-off, TT corner, workload run)
     - 33.862
     - 33.893
   * - leakage (sign-off's power check, TT)
     - not read
     - 0.538 mW
   * - setup (sign-off)
     - +39.6 ps
     - +41.2 ps (``req_credit`` output, SS)
   * - hold (sign-off)
     - +1.7 ps
     - +7.5 ps (a shift hop into ``u_queue.pick_set[1]``, FF)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
   * - functional inputs keeping their source
     - n/a
     - 41,102 (reorder's count, clock and route stages)

The path that failed at ``5a2b588``, ``scan_in[2]`` to the head of chain 2, is now the worst
shift-mode setup path (+5.2 ns against the 4.5 ns scan budget) and is not among the hold
misses. The detailed route took half its time at ``5a2b588`` (59 min); why was not looked
into.

Aims: bank hold (+7.5 ps against +1.7 ps) and setup (+41.2 ps against +20 ps) are met. Hold
buffers, 527 against at most 300, stay missed for the cause above (the ``D`` side alone takes
about 310). Power is not lower: 33.893 mW against 33.862 mW, +0.03 mW, in both builds of this
order. To split it, the release 1.0 bank was built again from ``94dd23d`` in a clean clone
(8 threads, on 6 cores beside this build's top) and signed off: SIGNOFF PASS with the
recorded figures of release 1.0 to the last digit (``power_mw`` 33.8622, setup +39.581 ps,
hold +1.746 ps, 3,584 um2, 176,962 um). The power check's figures of the two runs:

.. list-table:: Bank power by group, sign-off power check (TT, workload run), mW
   :header-rows: 1

   * - group
     - release 1.0
     - ``eed8914``
     - change
   * - arrays (``macro_power_mw``)
     - 28.6645
     - 28.6658
     - +0.0013
   * - clock network (``clock_power_mw``)
     - 2.3939
     - 2.4323
     - +0.0384
   * - registers (``sequential_power_mw``)
     - 1.5306
     - 1.5511
     - +0.0205
   * - other cells (``combinational_power_mw``)
     - 1.2732
     - 1.2442
     - -0.0290
   * - leakage (``leakage_power_mw``)
     - 0.5381
     - 0.5379
     - -0.0002
   * - total (``power_mw``)
     - 33.8622
     - 33.8933
     - +0.0311

The 3,488 hold buffers fewer show in the other cells' group (-0.029 mW); their leakage was
negligible. The registers' group rose by 0.021 mW: the flops' ``QN`` pins now drive 17.92 mm
of hops in all against 11.93 mm, and a flop's internal power grows with its output load (``req_credit``'s ``QN``, for one, carries 6.1 fF against 3.5 fF). The clock network rose
by 0.038 mW with 569 tree delay cells against 581. A read of the two databases (the rebuilt
release 1.0 bank's ``final.odb`` and ``route.spef``, this build's ``eco.odb`` and ``eco.spef``;
an OpenROAD script that walks the tree from ``core_clk`` through buffers and clock gates, and the
SPEF's total capacitance of each net it finds) shows the same tree in both: 388 BUFx12, 115
BUFx8 and 308 clock gates at the same places, and 4,762 sinks, of which only 5 flops and 2
clock gates moved. The clock nets' extracted capacitance rose from 2.286 to 2.330 pF
(+43.7 fF, +1.9%): +34.7 fF on the 98 nets between BUFx12 stages, spread over many of them
(-5.4 to +4.4 fF each), +18 fF on the leaf nets and -4.1 fF on the delay cells' nets. So the
rise comes from the detailed routes of unchanged clock nets through a block whose hops are
longer, not from the tree. At C V^2 f (0.7 V, 1.1 GHz) the 43.7 fF give about 0.024 mW of the
0.038 mW; the rest, the tree cells' internal power at their new loads, was not split further.
The nearest-first
order (attempt A, 13.96 mm) was taken only to global route, so no shorter order has a sign-off
power figure.

The top on release 1.0's bank views, again
------------------------------------------

The current flow of the top (its own scripts up to the clock stage are release 1.0's; the
common scan code took an argument whose default keeps the top's order) was run
from floorplan to clock stage in a scratch build on the views of the release 1.0 bank rebuilt
above from ``94dd23d``, at 8 threads: 226 hold buffers, setup +0.9 ps, hold +10.0 ps at the
clock stage, the figures of release 1.0 (``runs/top_route_2.rst``). So the figures below that
differ come from the new bank.

The top on the bank views of ``eed8914``
----------------------------------------

``make NUM_THREADS=8`` after the bank (top from 17:52; its detailed route, 53 min 34 s at 8
threads, ran beside the release 1.0 bank's rebuild on 6 other cores), then the ECO stage three
times, as below.

- Clock stage: 213 hold buffers (release 1.0: 226), setup +14.1 ps (+0.9), hold +10.0 ps
  (+10.0).
- Route stage: 0 router markers; setup -10.6 ps (release 1.0: -2.7 ps), hold +0.9 ps.
- The worst path runs from ``u_bank0/core_clk`` through the bank's ``req_credit`` output to
  ``mesh_req_ready``. The new bank's slow view gives ``req_credit`` a clock-to-output of
  558.9 ps at its table's lightest load, against 544.0 ps at release 1.0. Inside the bank the
  ``req_credit`` flip-flop's ``QN`` carries 6.1 fF against 3.5 fF, its next chain hop being
  longer, and its output buffer is now SL; at the bank's own 10 fF budget load the port's
  arrival is unchanged (688.1 ps against 687.4 ps), so the bank's sign-off, at +41.2 ps on that
  port, does not see it, while the top's light load does. The cause is thus the bank's tree
  order; it was fixed at the top by threshold swaps, as release 1.0's -2.7 ps was, and a bank
  order that keeps port-driving flip-flops' hops short is open.
- ECO stage, first run: the setup chooser swapped ``_16812_`` from ``INVxp67`` at R to
  ``INVx1`` at SL, because the flow bars the other flavours of the fractional drives, and the
  stage stopped on the footprint change, as it must. The chooser's session now lifts that bar
  (it only swaps flavours); the second run swapped ``_16812_`` to ``INVxp67`` at SL and
  ``place6093`` (``BUFx2``) from L to SL: setup +5.5 ps, hold +0.9 ps as the stage read it.
- Sign-off of that second run failed ``slack`` on one endpoint: hold -0.52 ps from
  ``scan_in[1]`` to ``u_bank0/scan_in[1]``, func and shift, fast corner. The bank's view asks
  87.06 ps of hold there, the head of its chain 1 being a late-clocked flip-flop, and the path
  is one ``BUFx2`` at R. The ECO stage had read the SDC before the extracted wires, so that
  ``at_mean_arrival`` picked the reference without them; its reading was +0.9 ps. A hold swap
  chooser (``flow/top/eco_hold_swaps.tcl``, the bank's with the bank's views), reading as
  sign-off does, read -0.52 ps on the same path and found no cell to slow.
- ECO stage, third run (``b105918``): the SDC is read after the extracted wires; the stage read
  setup -10.6 ps and hold -0.1 ps, made the same two setup swaps, no hold swap, then its routed
  repair: one cell sized up and 2 hold buffers, 6 nets routed again in 7.8 min, 0 markers.
  After the stage: setup +12.9 ps, hold +6.0 ps.

Then ``signoff run signoff/wsf_top.toml -j 6 --record`` gave SIGNOFF PASS (29 passed, lock
included; ``record`` not applicable with ``--record``), and the project's own checks ran on the
same databases (``make flat-timing``, ``excluded-routed-LEVEL``, ``slvt-routed-LEVEL``,
``check-floorplan-routed-LEVEL``, ``scan-shift-routed-LEVEL`` and ``make xcheck``, each
passed). ``runs/signoff.csv`` holds the figures of both sign-off runs of this build.

.. list-table:: Top and whole block, release 1.0 against the working build of ``b105918``
   :header-rows: 1

   * - figure
     - release 1.0
     - ``b105918``
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
   * - top setup / hold (sign-off)
     - +5.35 ps / +9.8 ps
     - +12.9 ps / +6.0 ps
   * - top routed setup before the ECO stage
     - -2.7 ps
     - -10.6 ps
   * - top ECO changes
     - 3 threshold swaps
     - 2 threshold swaps, 1 cell sized up, 2 hold buffers
   * - top instances (with fill and taps) / without fill, tap and decap
     - 499,955 / not read
     - 500,032 / 14,420
   * - top standard-cell area (sign-off)
     - 2,523.1 um2
     - 2,519.5 um2
   * - top detailed route, 8 threads
     - 1 h 0 min (run from empty of ``94dd23d``)
     - 53 min 34 s
   * - power, whole block (top sign-off, TT, workload run)
     - 156.10 mW
     - 156.20 mW (151.67 mW in the banks and register files, 0.28 mW top leakage)
   * - block instances without fill, tap and decap (top and four banks)
     - not read
     - 91,832 (14,420 + 4 x 19,353)
   * - flat timing, setup / hold
     - +5.3 ps / +1.7 ps
     - +5.6 ps / +8.0 ps
   * - ``core_clk`` skew across the hierarchy, slow / fast
     - 89.7 ps / 79.0 ps
     - 95.1 ps / 73.6 ps
   * - IR drop, bank VDD / VSS; top VDD / VSS
     - 0.71% / 0.65%; 1.56% / 1.93%
     - 0.75% / 0.68%; 1.56% / 1.93%
   * - SLVT share, bank / top
     - 0.02% / 0.39%
     - 0.02% / 0.26%

The skew across the hierarchy at the slow corner rose to 95.1 ps, 4.9 ps inside the 100 ps
limit (earliest flop in ``u_bank3``, latest in ``u_bank0``); its cause was not looked into.
``make NUM_THREADS=8 handoff`` on this build (at ``c916453``, whose flow is that of
``b105918``) gave HANDOFF CHECK PASS, 20 listed files. The ``make signoff`` run of a clean
checkout from an empty build and ``HOME`` followed at ``84532e0``, whose flow is that of
``b105918``: it repeated this build's databases byte for byte and passed, ``record`` included
(``release_1_1.rst``).
