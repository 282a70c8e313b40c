Release runs of 1.3: make signoff of 205acb8 at each grade from an empty build
===========================================================================

Each release run is one ``make signoff`` (``scripts/signoff.sh``, 8 threads, 6 sign-off cores,
the thread counts of the working builds) of a fresh clone of ``205acb8``, placed beside the
locked limits and testbench, whose copies were made with ``rsync -rl --exclude pending`` and
left ``git status`` empty. ``build/`` was a link to an empty folder, ``HOME`` an empty folder,
and the environment held only ``PATH`` (``env -i``). Each ran to its end without a resume, and
beside it ran only single-thread reads of finished databases (``cmp`` and KLayout's layout
comparison against the working build). The flow of ``205acb8`` is that of ``42622cd``, whose
working builds are recorded in ``working_builds_1_3.rst``; the commits between them changed
only ``runs/``, ``README.md`` and ``doc/``.

.. list-table::
   :header-rows: 1

   * - grade
     - run
     - result
   * - 1,200 MHz (``make signoff WSF_GRADE=1200``)
     - 06:45:01 to 08:42:35, wall time 1 h 57 min
     - **SIGNOFF PASS at ``wsf_bank_1200`` (29 passed, lock and record included) and at
       ``wsf_top_1200`` (30 passed, lock, levels and record included), every own check
       passed, ``make signoff: PASS``**
   * - 1,100 MHz (``make signoff``)
     - not yet run
     - open: the two runs take about 14 of the machine's 15 cores each and run one after the
       other; the 1,100 MHz run of the same commit comes next

1,200 MHz
---------

.. list-table::
   :header-rows: 1

   * - step
     - started
     - wall time
     - result
   * - restricted library
     - 06:45
     - 6 s
     - passed
   * - synthesis of both levels
     - 06:45
     - 44 s
     - passed; 17,294 and 11,318 cells
   * - ``wsf_bank`` from floorplan through its ECO stage, GDS and views
     - 06:45
     - 38 min 6 s (route stage 33 min 37 s, detailed route 29 min 18 s, 0 markers)
     - passed; clock stage setup +4.0 ps, hold -11.7 ps; routed setup +13.6 ps, hold +9.4 ps;
       ECO stage no swap
   * - ``signoff run signoff/wsf_bank_1200.toml``, beside the top's flow
     - 07:23
     - 7 min 7 s
     - SIGNOFF PASS, 29 passed
   * - ``wsf_top`` from floorplan through its ECO stage and GDS
     - 07:23
     - 56 min 2 s (route stage 47 min, detailed route 43 min 42 s, 0 markers)
     - passed; clock stage setup -5.6 ps, hold +10.1 ps; routed setup +2.4 ps, hold +4.3 ps;
       ECO stage 2 hold swaps, hold +8.1 ps
   * - own checks, beside the top's sign-off
     - 08:20
     - 6 min 6 s
     - all passed (below)
   * - ``signoff run signoff/wsf_top_1200.toml``
     - 08:20
     - 22 min 35 s
     - SIGNOFF PASS, 30 passed

Detailed route rounds: 7,357, 1,122, 667, 24, 1, 1 and 0 markers in the bank; 8,075, 1,338,
1,044, 53, 9, 3, 3 and 0 at the top. Release 1.2's run took 36 min 4 s and 48 min 39 s for the
same routes at 909 ps; the working builds' times of this grade (59 min 53 s and 56 min 1 s)
were taken beside other routes.

Against the 1,200 MHz working build (``build/grade_1200`` of the project, ``42622cd``),
compared with ``cmp`` and KLayout's layout comparison:

- bank: ``synth.v``, ``floorplan.odb``, ``power.odb``, ``place.odb``, ``clock.odb``,
  ``route.odb``, ``final.odb``, ``eco.odb``, ``final.def``, ``final.v``, ``eco.def``,
  ``eco.v``, the LEF and the three Liberty views byte-identical; ``route.spef`` and
  ``eco.spef`` identical but for their ``*DATE`` line; ``final.gds`` of the same content. The
  63 bytes of release 1.2 no longer differ (``bank_route_master_records.rst``).
- top: ``synth.v``, ``floorplan.odb``, ``power.odb``, ``place.odb``, ``global_route.odb``,
  ``clock.odb``, ``route.odb``, ``final.odb``, ``eco.odb``, ``final.def``, ``final.v``,
  ``eco.def`` and ``eco.v`` byte-identical; the SPEF identical but for the date line;
  ``final.gds`` of the same content.

The pictures ``wsf_bank_1200_route.png`` and ``wsf_top_1200_route.png``, drawn again from this
run's GDS (``make build/grade_1200/LEVEL/route.png``), are byte-identical to the committed
ones.

The bank's sign-off::

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS wsf_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=3310.5 wire_length_um=1.8463e+05 power_mw=37.633 period_ns=0.833 setup_slack_ns=0.013578 hold_slack_ns=0.009393 ...

At the bank: IR drop 0.79% VDD and 0.63% VSS of 1.0%; worst slew 279.6 ps at SS against 320
ps; DRC on 36 of the die's 180 windows; power at TT 37.63 mW, of it 3.13 mW in the clock
network and 0.539 mW of leakage.

The top's sign-off::

  PASS  lock         3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS wsf_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: ... cell_area_um2=2544.9 wire_length_um=2.5974e+05 power_mw=173.06 period_ns=0.833 setup_slack_ns=0.002376 hold_slack_ns=0.008088 ...

At the top: IR drop 1.47% VDD and 1.93% VSS of 2.0%, both worst at the recall queue; worst
slew 254.6 ps at SS; DRC on 185 of 924 windows; power at TT 173.06 mW, 1.62 mW in the clock
network, 0.285 mW of leakage. The mutant check passed with its two known survivors, 107 and
108 in the recall queue's ``found`` search. ``record`` compared both levels with the
committed ``runs/signoff.csv`` and passed; ``make signoff`` does not record.

The run's summary::

  signoff      wsf_bank_1200 PASS     29 pass, 5 n/a
  excluded     wsf_bank   PASS     0 of 231194 in eco.odb, 0 of 231194 in eco.v
  slvt         wsf_bank   PASS     0.30% of the standard cells
  floorplan    wsf_bank   PASS     utilization 54.0%, 56.5% routed
  scan_shift   wsf_bank   PASS     4 chains shifted, 4798 flops
  spares       wsf_bank   PASS     420 spares in 10 clusters, 44.61 um2, largest distance 38.18 um (XOR2xp5_ASAP7_75t_R), limit 45 um
  excluded     wsf_top    PASS     0 of 499675 in eco.odb, 0 of 499675 in eco.v
  slvt         wsf_top    PASS     1.64% of the standard cells
  floorplan    wsf_top    PASS     utilization 81.1% routed, banks as macros, plain channels 10.01 and 10.01 um
  scan_shift   wsf_top    PASS     3 chains shifted, 3881 flops, 16 traced through the banks
  spares       wsf_top    PASS     280 spares in 10 clusters, 26.13 um2, largest distance 43.15 um (XOR2xp5_ASAP7_75t_R), limit 60 um
  spares       selftest   PASS     10 cases as expected, 0 not
  flat_timing  hierarchy  PASS     setup 2.4 ps, hold 4.0 ps, core_clk skew 50.3/39.8 ps
  xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
  signoff      wsf_top_1200 PASS     30 pass, 4 n/a

  grade 1200 MHz, core_clk 833 ps
  commit 205acb8, 8 threads, wall time 1 h 57 min
  make signoff: PASS

Flat timing: setup +2.4 ps at the slow corner, hold +4.0 ps at the fast; ``core_clk`` skew
50.3 ps at the slow corner (earliest 561.6 ps at ``u_bank3/u_plru.g_set[211].bits[5]``, latest
611.8 ps at ``u_merge.g_bank[0].g_entry[0].data[36]``) and 39.8 ps at the fast (338.5 ps at
the same bank register, 378.3 ps at ``u_bank1/chk_word[69]``), over 23,018 flip-flops.

Hand-off: ``make handoff WSF_GRADE=1200`` on this run's databases gave
``build/grade_1200/handoff/MANIFEST.tsv: 24 files, grade 1200 MHz, commit 205acb8d08df, tree
clean`` and ``HANDOFF CHECK PASS: 24 listed files present, no fill, tap or decap cell in a
logical netlist``. The bank and top LEF abstracts of the two grades' hand-offs (the working
builds') are byte-identical; the spare lists hold the same instances, masters and clusters,
at places that differ within their clusters.
