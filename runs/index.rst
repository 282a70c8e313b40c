Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
unless stated; hold is at the fast corner. Figures resting on the kit's typical-only SRAM
models are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, bank at 6, 7 and 8 ways
     - ``0502f2b``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,061 / 16,461 / 17,163 cells
     - ``first_synthesis.rst``
   * - wsf_bank placement
     - ``26befbb``
     - placement
     - 0 (+31.7)
     - 0
     - not run
     - n/a
     - n/a
     - 8,693 um2, 55%
     - ``bank_place.rst``
   * - wsf_bank placement in CI
     - ``b06aeb8``
     - placement
     - 0 (+87.7)
     - 0
     - not run
     - n/a
     - n/a
     - 8,712 um2, 55.2%
     - ``bank_place.rst``
   * - wsf_top placement, reset unregistered
     - ``af6ad84``
     - global route
     - -247.4 (route -585.6)
     - -47,688
     - not run
     - 0
     - n/a
     - 68,098 um2 with banks
     - ``top_reset_pipeline.rst``
   * - wsf_top placement, reset pipelined
     - ``eb11b27``
     - global route
     - 0 (+2.5; route -353.4)
     - 0
     - not run
     - 0
     - n/a
     - 68,096 um2 with banks
     - ``top_reset_pipeline.rst``
   * - wsf_top placement and global route, scan pins and post-route repair
     - ``2ff5eb1``
     - global route
     - 0 (+9.7; route +1.2)
     - 0
     - not run
     - 0
     - n/a
     - 68,195 um2 with banks
     - ``top_place.rst``
   * - wsf_bank clock tree, routing, fill and GDS (first pass)
     - ``ce9bef3``
     - detailed route
     - -38.7 (tree +39.6)
     - -40.2
     - +0.2
     - 0
     - 0
     - 9,253 um2, 59%
     - ``bank_route.rst``
   * - wsf_bank clock tree, routing, fill and GDS (second pass), full sign-off run
     - ``64b1e5b``
     - GDS, ``SIGNOFF PASS``
     - 0 (+39.6)
     - 0
     - +1.7
     - 0
     - 0
     - 9,290 um2, 59%
     - ``bank_route_2.rst``
   * - wsf_top clock tree, routing, fill and GDS, first full sign-off run
     - ``4d166fd``, ``f684e24``
     - GDS, ``SIGNOFF FAIL`` (structure, crossings, IR drop, slew)
     - 0 (+8.3)
     - 0
     - +4.4
     - 0
     - 0
     - 86,093 um2 die
     - ``top_route.rst``
   * - wsf_top second full sign-off run, crossings and unread bits listed
     - ``36b5757`` (database of ``f684e24``)
     - GDS, ``SIGNOFF OPEN`` (IR drop, slew)
     - 0 (+8.3)
     - 0
     - +4.4
     - 0
     - 0
     - 86,093 um2 die
     - ``top_route.rst``
   * - wsf_top second pass trial, reset pin low on the west edge
     - scripts of ``1eefc0f`` before the pin move
     - clock tree
     - -55.2
     - -442.0
     - +10.0
     - 0
     - n/a
     - 86,093 um2 die
     - ``top_route_2.rst``
   * - wsf_top second pass, scan order, channel repeaters, grid over the banks
     - ``c1e8b97``
     - clock tree
     - 0 (+0.9)
     - 0
     - +10.0
     - 0
     - n/a
     - 86,093 um2 die, 19,424 instances
     - ``top_route_2.rst``
   * - wsf_top second pass routed, in ``make signoff`` of a clean checkout
     - ``c1e8b97``
     - detailed route and fill; sign-off of ``ir``, ``electrical``, ``slack`` only
     - -20.6
     - -93.1
     - +8.0
     - 0
     - 0
     - 86,093 um2 die, 501,381 instances
     - ``top_route_2.rst``
   * - wsf_bank in ``make signoff`` of a clean checkout
     - ``c1e8b97``
     - GDS, ``SIGNOFF PASS``
     - 0 (+39.6)
     - 0
     - +1.7
     - 0
     - 0
     - 16,344.8 um2 die
     - ``top_route_2.rst``
   * - wsf_top ECO stage reworked, on a copy of the first routed top (4 threads)
     - ``eaff286``
     - ECO route and fill
     - 0 (+15.1)
     - 0
     - +6.8
     - n/a
     - 0
     - 32 buffers on 72 nets; 2 pins over 320 ps
     - ``top_eco.rst``
   * - wsf_top ECO stage, threshold swaps first, on a copy of the second routed top (4 threads)
     - ``afc4820``
     - ECO outputs, no routing needed
     - 0 (+7.2)
     - 0
     - +8.0
     - n/a
     - not run; the swapped cells' nets lost their wires (found in the run of ``13ea264``)
     - 2 threshold swaps
     - ``top_eco.rst``
   * - make signoff of a clean checkout: wsf_bank to GDS and its sign-off (SIGNOFF PASS)
     - ``c2a1f74``
     - sign-off
     - 0 (+39.6)
     - 0
     - +1.7
     - 0
     - 0
     - 16,344.8 um2 die
     - ``release_run.rst``
   * - make signoff of a clean checkout: wsf_top third routed pass (SIGNOFF FAIL on function)
     - ``c2a1f74``
     - sign-off
     - 0 (+0.3)
     - 0
     - +9.5
     - 0
     - 0
     - 86,093 um2 die; IR 1.56% / 1.93%
     - ``top_route_3.rst``, ``release_run.rst``
   * - wsf_top clock stage with the scan reorder fixed, on that run's global-route database (4 threads)
     - ``785245a``
     - clock tree
     - 0 (+0.9)
     - 0
     - +10.0
     - n/a
     - n/a
     - 29,563 functional inputs keep their sources
     - ``release_run.rst``
   * - make signoff from an empty build: wsf_bank (SIGNOFF PASS, databases byte-identical)
     - ``13ea264``
     - sign-off
     - 0 (+39.6)
     - 0
     - +1.7
     - 0
     - 0
     - 16,344.8 um2 die
     - ``release_1_0.rst``
   * - make signoff from an empty build: wsf_top routed with the fixed scan reorder
     - ``13ea264``
     - detailed route
     - -2.7
     - -2.7
     - +9.8
     - 0
     - 0 router markers
     - 2 h 10 min detailed route
     - ``release_1_0.rst``
   * - same run: ECO stage, 3 threshold swaps that removed six nets' wires (sign-off stopped)
     - ``13ea264``
     - ECO outputs, sign-off
     - 0 (+6.0, six nets unwired)
     - 0
     - +9.8
     - n/a
     - routing, lvs, parasitics fail on 6 nets
     - 3 threshold swaps
     - ``release_1_0.rst``, ``top_eco.rst``
   * - ECO stage with swaps that keep the wires, on that run's routed top (8 threads)
     - ``0e2e89e``
     - ECO outputs
     - 0 (+5.3)
     - 0
     - +9.8
     - n/a
     - 0 nets without wires
     - 3 threshold swaps
     - ``top_eco.rst``
   * - release run, make signoff at 0e2e89e: wsf_bank (SIGNOFF PASS)
     - ``0e2e89e``
     - sign-off
     - 0 (+39.6)
     - 0
     - +1.7
     - 0
     - 0
     - 16,344.8 um2 die
     - ``release_1_0.rst``
   * - release run, make signoff at 0e2e89e: wsf_top (SIGNOFF PASS)
     - ``0e2e89e``
     - sign-off
     - 0 (+5.35)
     - 0
     - +9.8
     - 0
     - 0
     - 86,093 um2 die; IR 1.56% / 1.93%
     - ``release_1_0.rst``
   * - release 1.1 working build, wsf_bank, tree-order chains (SIGNOFF FAIL, hold)
     - ``5a2b588``
     - sign-off
     - 0 (+17.4)
     - 0
     - -0.74
     - 0
     - 0
     - 3,229.4 um2 cells, 526 hold buffers
     - ``bank_scan_order.rst``
   * - release 1.1 working build, wsf_bank, SDC read again before repair, bank ECO stage (SIGNOFF PASS)
     - ``eed8914``
     - sign-off
     - 0 (+41.2)
     - 0
     - +7.5
     - 0
     - 0
     - 3,229.5 um2 cells, 527 hold buffers
     - ``bank_scan_order.rst``
   * - same build, wsf_top ECO stage with swaps only (sign-off FAIL, hold at a bank scan input)
     - ``eed8914`` and the chooser change of ``b105918``
     - sign-off
     - 0 (+5.5; routed -10.6)
     - 0
     - -0.52
     - 0
     - 0
     - 2 threshold swaps
     - ``bank_scan_order.rst``
   * - same build, wsf_top ECO stage reading the SDC after the wires (SIGNOFF PASS)
     - ``b105918``
     - sign-off
     - 0 (+12.9)
     - 0
     - +6.0
     - 0
     - 0
     - 2,519.5 um2 cells; IR 1.56% / 1.93%
     - ``bank_scan_order.rst``
   * - release run of 1.1, make signoff of 84532e0 from an empty build and HOME: wsf_bank (SIGNOFF PASS, lock and record passed)
     - ``84532e0``
     - sign-off
     - 0 (+41.2)
     - 0
     - +7.5
     - 0
     - 0
     - 3,229.5 um2 cells, 527 hold buffers; detailed route 27 min 21 s
     - ``release_1_1.rst``
   * - same run: wsf_top (SIGNOFF PASS, lock, levels and record passed; every own check passed; 2 h 19 min)
     - ``84532e0``
     - sign-off
     - 0 (+12.9; routed -10.6)
     - 0
     - +6.0
     - 0
     - 0
     - 2,519.5 um2 cells; IR 1.56% / 1.93%; detailed route 53 min 40 s
     - ``release_1_1.rst``
   * - 1.2 working build, wsf_bank with spares, first pass (SIGNOFF FAIL: clock slew 91.5 ps at TT on a leaf round an array)
     - ``64c4e07`` working tree
     - sign-off
     - 0 (+46.2)
     - 0
     - +7.9
     - 0
     - 0
     - 420 spares, 44.61 um2; latency mean +31 ps
     - ``spares_working_build.rst``
   * - same build, leaves split at the arrays (setup -6.8 ps routed, +14.0 after swaps; then slew 325.4 ps at FF on one net)
     - ``64c4e07``
     - sign-off
     - 0 (+24.1 after swaps)
     - 0
     - +8.6
     - 0
     - 0
     - 3,273.3 um2 cells
     - ``spares_working_build.rst``
   * - same build, routed slew repair in the ECO stage (SIGNOFF PASS, 28 passed)
     - ``aa85e83``
     - sign-off
     - 0 (+33.3)
     - 0
     - +8.6
     - 0
     - 0
     - 3,273.6 um2 cells, 419 hold buffers, 56.3% routed; detailed route 29 min 44 s
     - ``spares_working_build.rst``
   * - same build, setup swaps aiming at +40 ps in the bank's ECO stage (SIGNOFF PASS, 28 passed)
     - ``291ff70``
     - sign-off
     - 0 (+63.8)
     - 0
     - +8.6
     - 0
     - 0
     - 15 threshold swaps; SLVT 0.21%
     - ``spares_working_build.rst``
   * - 1.2 working build, wsf_top, spine rule on every layer (stopped in detailed route: 96 markers after 11 rounds, 80 min)
     - ``291ff70``
     - detailed route
     - -1.8 (clock stage)
     - -2.4
     - +0.9 (clock stage)
     - 0
     - 96 markers, stopped
     - 194 nets under a non-default rule
     - ``spares_working_build.rst``
   * - 1.2 working build, wsf_top, spine rule on M4 to M7 (stopped in detailed route: 54 markers from round 8 to 11, about 95 min)
     - ``19217fb``
     - detailed route
     - 0 (+1.2 at the clock stage)
     - 0
     - -23.1 (clock stage)
     - 0
     - 54 markers, stopped
     - clock stage 147 hold buffers
     - ``spares_working_build.rst``
   * - diagnostic route of the same clock database, 8 rounds, 14 threads (markers written)
     - ``19217fb``
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 66 markers, all Rect Only on M4/M5 at the via landings of 6 spine nets
     - 50 min of detailed route
     - ``spares_working_build.rst``
   * - metal-only ECO rehearsal on that bank (SIGNOFF PASS of wsf_bank_metal_eco, 29 passed, frozen with no exception)
     - ``aa85e83``
     - sign-off
     - 0 (+33.3)
     - 0
     - +8.6
     - 0
     - 0
     - 0 cells added, moved or resized; 3 nets rerouted; detailed route 6.4 min
     - ``metal_eco_dry_run.rst``
   * - 1.2 working build, wsf_top, spine rule at the default width (SIGNOFF FAIL: clocks, the west cluster's two core_clk spares at 285 ps of clock slew; own spare and flat-timing checks failed)
     - ``250117b``
     - sign-off
     - 0 (+10.7)
     - 0
     - +8.8
     - 0
     - 0 markers after 7 rounds, 50 min 36 s
     - 2,534.3 um²; flat skew 88.2 / 111.3 ps (slow / fast) with the west spares latest
     - ``spares_working_build.rst``
   * - 1.2 working build, wsf_top, west cluster of reg_clk flops and gates only (SIGNOFF PASS, 29 passed; own checks pass)
     - ``0dd9b4e``
     - sign-off
     - 0 (+12.6)
     - 0
     - +7.7
     - 0
     - 0 markers after 8 rounds, 51 min 13 s
     - 2,566.1 um²; flat setup +12.6, hold +7.7 ps, skew 62.8 / 32.4 ps
     - ``spares_working_build.rst``
   * - flat timing with the 1.1 bank's SPEF on the 1.2 bank (the check's bad input)
     - ``0dd9b4e``
     - own check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FLAT TIMING FAIL, 30,772 drivers with a load unannotated or partly annotated (exit 2)
     - ``spares_working_build.rst``
   * - metal-only ECO rehearsal at the top over the changed bank (SIGNOFF PASS of wsf_top_metal_eco, 30 passed, levels and frozen with no exception)
     - ``0dd9b4e``
     - sign-off
     - 0 (+12.6)
     - 0
     - +7.65
     - 0
     - 0 markers after 1 round, 9.1 min
     - 0 cells added, moved or resized; 3 nets rerouted (125 with TAPER flags); flat skew 62.9 ps
     - ``metal_eco_dry_run.rst``
   * - release run of 1.2: make signoff of a fresh clone from an empty build and HOME (SIGNOFF PASS at both levels, lock, levels and record included; every own check passed; 2 h 26 min)
     - ``b54841c``
     - sign-off
     - 0 (+63.8 bank, +12.6 top)
     - 0
     - +8.6 bank, +7.7 top
     - 0
     - 0 at both levels
     - 3,273.6 / 2,566.1 um²; flat skew 62.8 / 32.4 ps; top databases byte-identical to the working build's
     - ``release_1_2.rst``
   * - metal-only ECO rehearsal at the bank, repeated on the release run's bank (SIGNOFF PASS of wsf_bank_metal_eco, 30 passed, record included)
     - ``b54841c``
     - sign-off
     - 0 (+63.8)
     - 0
     - +8.6
     - 0
     - 0 markers after 1 round, 6.6 min
     - 0 cells added, moved or resized; 3 nets rerouted; DEF, netlist and views identical to the working build's rehearsal
     - ``metal_eco_dry_run.rst``
   * - wsf_bank ECO stage with combinational threshold swaps only, on the routed bank of a 1,100 MHz build of 2867953 (4 threads)
     - ``02ea6ae``
     - ECO
     - 0 (+60.3)
     - 0
     - +8.6
     - 0
     - 0 markers after 1 round, 13.8 min
     - 14 threshold swaps (15 with ``plru_set[0]`` in the reference, +63.8 ps)
     - ``bank_eco_combinational_swaps.rst``
   * - 1,100 MHz grade built twice, at 2867953 and at the grade selection 2b4447d (8 threads each)
     - ``2b4447d``
     - bank ECO and views; top clock tree
     - 0 (+63.8 bank)
     - 0
     - +8.6 bank
     - 0
     - 0
     - bank DEF, netlists, SPEF, views, GDS unchanged; 63 bytes in the bank's odb; top to its clock tree byte-identical, the rest not compared
     - ``grade_selection.rst``
   * - route stage repeated from one clock.odb at 8 and at 1 thread up to detailed routing
     - ``2867953``
     - route (cut off before detailed routing)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - six master-record orders in seven runs at 8 threads; five one-thread runs byte-identical
     - ``bank_route_master_records.rst``
   * - 1,200 MHz trial: both levels placed at 833 ps, classes read; bank routed to its views
     - ``053f591``
     - bank route and ECO
     - 0 (+13.6)
     - 0
     - +9.4
     - 0
     - 0 markers; DRT 1 h 12 min at 8 threads beside three other routes
     - bank 3,310.5 um², 57.1%; SLVT 0.30%; placed classes all positive (pseudo-LRU read +24.1 ps)
     - ``grade_1200_trial.rst``
   * - 1,200 MHz working build, wsf_bank_1200 sign-off (record)
     - ``053f591`` (bank), ``d565fa5`` (ECO stage)
     - sign-off
     - 0 (+13.6)
     - 0
     - +9.4
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; 37.63 mW; IR 0.79% VDD, 0.63% VSS
     - ``working_builds_1_3.rst``
   * - 1,100 MHz working build on the 1.3 flow, wsf_bank and wsf_top sign-off (record)
     - ``d565fa5``
     - sign-off
     - 0 (+40.7 bank, +10.0 top)
     - 0
     - +9.4 / +9.4
     - 0
     - 0
     - SIGNOFF PASS at both (lock not in the scratch clone); top routed -18.1 ps, closed by the ECO stage; IR top 1.35% VDD, 1.77% VSS
     - ``working_builds_1_3.rst``
   * - grade selection, top of ``2b4447d`` from its clock stage to GDS against ``2867953``
     - ``2b4447d``
     - GDS
     - 0 (+12.6)
     - 0
     - +7.7
     - 0
     - 0
     - top databases byte-identical to those of ``2867953``
     - ``grade_selection.rst``
   * - working builds of both grades rebuilt on ``42622cd`` (bank from route, top from ECO)
     - ``42622cd``
     - sign-off and own checks
     - 0 (+40.7 / +10.0 at 1,100 MHz, +13.6 / +2.4 at 1,200 MHz)
     - 0
     - +9.4 / +9.4, +9.4 / +8.1
     - 0
     - 0
     - make signoff: PASS at both grades; flat hold at 1,200 MHz +4.0 ps; make handoff passes at both
     - ``working_builds_1_3.rst``
   * - release run of 1.3 at 1,200 MHz, make signoff WSF_GRADE=1200 from an empty build
     - ``205acb8``
     - sign-off, own checks and hand-off
     - 0 (+13.6 bank, +2.4 top)
     - 0
     - +9.4 / +8.1
     - 0
     - 0
     - SIGNOFF PASS at wsf_bank_1200 and wsf_top_1200, lock, levels and record included; every own check; 1 h 57 min; databases byte-identical to the working build's
     - ``release_1_3.rst``
   * - metal-only ECO rehearsal, 1,200 MHz bank on the 1.3 flow
     - ``42622cd``
     - metal ECO route (stopped)
     - 0 (+13.6 before)
     - 0
     - +9.4 before
     - 0
     - 11 router markers after 3 rounds, on untouched nets freed by the DRT-1231 retry
     - FAILED; no sign-off
     - ``metal_eco_1_3.rst``
   * - mended register block, 1,200 MHz working build, make signoff WSF_GRADE=1200
     - ``bda7951``
     - sign-off and own checks
     - 0 (+13.6 bank, +2.1 top)
     - 0
     - +9.4 / +8.7
     - 0
     - 0
     - make signoff: PASS; SIGNOFF PASS at wsf_bank_1200 (29) and wsf_top_1200 (30), lock, levels, goals and record included; flat +2.1 / +8.7 ps
     - ``register_mend.rst``
   * - mended register block, 1,100 MHz working build, make signoff
     - ``68eac66``
     - sign-off and own checks
     - 0 (+40.7 bank, +19.4 top)
     - 0
     - +9.4 / +8.2
     - 0
     - 0
     - make signoff: PASS; SIGNOFF PASS at wsf_bank (29) and wsf_top (30), lock, levels, goals and record included; flat +19.4 / +8.2 ps
     - ``register_mend.rst``
   * - field_stable mend, top laid out again, 1,100 MHz, make signoff
     - ``0547add``
     - sign-off and own checks
     - 0 (+40.7 bank, +9.3 top)
     - 0
     - +9.4 / +8.5
     - 0
     - 0
     - make signoff: PASS; SIGNOFF PASS at wsf_bank (29) and wsf_top (30), lock, levels, goals and record included; flat +9.3 / +8.5 ps; top 2,513.2 um2
     - ``field_stable_mend.rst``
   * - field_stable mend, top laid out again, 1,200 MHz, make signoff WSF_GRADE=1200
     - ``0547add``
     - sign-off and own checks
     - 0 (+13.6 bank, +6.2 top; top routed -8.2)
     - 0
     - +9.4 / +7.8
     - 0
     - 0
     - make signoff: PASS; SIGNOFF PASS at wsf_bank_1200 (29) and wsf_top_1200 (30), lock, levels, goals and record included; flat +6.2 / +2.4 ps; top 2,533.0 um2
     - ``field_stable_mend.rst``
   * - log sweep added, both grades from empty folders, 1,100 MHz, make signoff
     - ``7701bdf``
     - sign-off and own checks
     - 0 (+40.7 bank, +9.3 top)
     - 0
     - +9.4 / +8.5
     - 0
     - 0
     - make signoff: PASS in 2 h 42 min; SIGNOFF PASS at wsf_bank (29) and wsf_top (30); every own check as at ``0547add``, log_reset 34 reset points
     - README, status
   * - log sweep added, both grades from empty folders, 1,200 MHz, make signoff WSF_GRADE=1200
     - ``7701bdf``
     - sign-off and own checks
     - 0 (+13.6 bank, +6.2 top)
     - 0
     - +9.4 / +7.8
     - 0
     - 0
     - make signoff: PASS in 2 h 39 min; SIGNOFF PASS at wsf_bank_1200 (29) and wsf_top_1200 (30); every own check as at ``0547add``, log_reset 34 reset points
     - README, status
