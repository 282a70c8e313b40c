Release run of 1.1: make signoff of 84532e0 from an empty build
===============================================================

One ``make signoff`` run (``scripts/signoff.sh``, 8 threads, 6 sign-off cores) of a fresh clone
of ``84532e0``, placed beside the locked limits and testbench, whose copies were made with
``rsync -rl --exclude pending`` and left ``git status`` empty. ``build/`` was a link to an
empty folder, ``HOME`` an empty folder, and the environment held only ``PATH`` (``env -i``).
It ran to its end without a resume, on an otherwise idle machine (15 cores, 47 GB); light
single-thread reads of older databases for the power record ran beside it for a few minutes
in its first half hour.

Result: **SIGNOFF PASS at ``wsf_bank`` (29 passed, lock and record included) and at
``wsf_top`` (30 passed, lock, levels and record included), every own check passed, ``make
signoff: PASS``, wall time 2 h 19 min. Release 1.1 is ``84532e0``, tag ``v1.1``.**

The flow of ``84532e0`` is that of the working build of ``b105918`` (``bank_scan_order.rst``);
the commits between them changed only ``runs/``, ``README.md`` and ``doc/``.

Steps
-----

Started at 21:18:20, ended at 23:37:20.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - wall time
     - result
   * - restricted library
     - 21:18
     - 6 s
     - passed
   * - synthesis of both levels
     - 21:18
     - 39 s
     - passed; 17,294 and 11,318 cells
   * - ``wsf_bank`` from floorplan through its ECO stage, GDS and views
     - 21:19
     - 35 min 38 s (detailed route 27 min 21 s, 0 markers)
     - passed; clock stage 236 hold buffers, route stage 182 + 109; ECO stage 0 swaps,
       setup +42.2 ps, hold +7.5 ps
   * - ``signoff run signoff/wsf_bank.toml``, beside the top's flow
     - 21:54
     - 8 min 13 s
     - SIGNOFF PASS, 29 passed
   * - ``wsf_top`` from floorplan through its ECO stage and GDS
     - 21:54
     - 75 min 52 s (detailed route 53 min 40 s, 0 markers)
     - passed; clock stage setup +14.1 ps, hold +10.0 ps; routed setup -10.6 ps; ECO stage 2
       threshold swaps and a routed repair of 3 instances, setup +12.9 ps, hold +6.0 ps
   * - ``signoff run signoff/wsf_top.toml``, beside the own checks
     - 23:10
     - 26 min 45 s
     - SIGNOFF PASS, 30 passed
   * - own checks (below)
     - 23:10
     - 8 min 21 s
     - all passed

Both levels' stages repeated the working build of ``b105918`` exactly: ``clock.odb``,
``route.odb`` and ``eco.odb`` of the bank and ``route.odb``, ``final.odb`` and ``eco.odb`` of the
top are byte-identical to that build's (sha256), and the SPEF files differ only in their
``*DATE`` line. The routed pictures made from this run's GDS (``make
build/wsf_bank/route.png build/wsf_top/route.png``, 14 s) are byte-identical to
``runs/wsf_bank_route.png`` and ``runs/wsf_top_route.png``.

The stage lines::

  scan reorder: 41102 functional inputs keep their sources
  wsf_bank clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 13.4 ps)
  wsf_bank route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 42.2 ps)
  wsf_bank route: fast corner hold worst slack 7.5 ps, 232909 instances
  wsf_bank eco: after the stage setup 42.2 ps, hold 7.5 ps
  scan reorder: 29563 functional inputs keep their sources
  wsf_top clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 14.1 ps)
  wsf_top clock: fast corner hold worst slack 10.0 ps, 19375 instances
  wsf_top eco: setup -10.6 ps, hold -0.1 ps, 0 slew and 0 capacitance violations, repair needed
  wsf_top eco: 2 threshold swaps, then setup 5.5 ps, hold -0.1 ps, 0 slew and 0 capacitance violations, further repair needed
  wsf_top eco: 3 instances changed, 6 nets touched, 0 wires removed
  wsf_top eco: 0 router DRC markers after 1 routing rounds
  wsf_top eco: after the stage setup 12.9 ps, hold 6.0 ps, 0 slew and 0 capacitance violations

The sign-off lines::

  SIGNOFF PASS wsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=3229.5 wire_length_um=1.8253e+05 power_mw=33.893 period_ns=0.909 setup_slack_ns=0.041243 hold_slack_ns=0.007485 ...
  SIGNOFF PASS wsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: ... die_area_um2=86093 ... cell_area_um2=2519.5 wire_length_um=2.6209e+05 power_mw=156.2 period_ns=0.909 setup_slack_ns=0.012884 hold_slack_ns=0.006003 ...

``lock`` passed at both levels (3 of 3 items), and ``record`` compared the run with the
committed ``runs/signoff.csv`` and passed (18 of 18 items at the bank, 19 of 19 at the top);
``make signoff`` does not record, so the file was not rewritten. ``goals`` read 1,000 requests
per 1,000 cycles and a lookup latency of 11 cycles, ``levels`` the bank's PASS. At the bank:
IR drop 0.746% VDD and 0.677% VSS of 1.0%, no pin over the slew limit (worst 291.7 ps at SS),
DRC on 36 of 180 windows. At the top: IR drop 1.56% VDD and 1.93% VSS of 2.0% (at the recall
queue's address store), worst slew 264.0 ps, DRC on 185 of 924 windows, 122,032 markers in 19
rules that stock blocks also break not judged. The top's mutant check passed with its two
known survivors, 107 and 108 in the recall queue's ``found`` search (verification notes,
section Mutants).

The run's summary::

  check        level      result   figure
  build        all        PASS     library and netlists
  build        wsf_bank   PASS     eco.odb, eco.v, eco.spef, final.gds, views
  build        wsf_top    PASS     eco.odb, eco.v, eco.spef, final.gds
  signoff      wsf_bank   PASS     29 pass, 5 n/a
  excluded     wsf_bank   PASS     0 of 232909 in eco.odb, 0 of 232909 in eco.v
  slvt         wsf_bank   PASS     0.02% of the standard cells
  floorplan    wsf_bank   PASS     utilization 54.0%, 56.0% routed
  scan_shift   wsf_bank   PASS     4 chains shifted, 4758 flops
  excluded     wsf_top    PASS     0 of 500032 in eco.odb, 0 of 500032 in eco.v
  slvt         wsf_top    PASS     0.26% of the standard cells
  floorplan    wsf_top    PASS     utilization 81.1% routed, banks as macros, plain channels 10.01 and 10.01 um
  scan_shift   wsf_top    PASS     3 chains shifted, 3867 flops, 16 traced through the banks
  flat_timing  hierarchy  PASS     setup 5.6 ps, hold 8.0 ps, core_clk skew 95.1/73.6 ps
  xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
  signoff      wsf_top    PASS     30 pass, 4 n/a

  commit 84532e0, 8 threads, wall time 2 h 19 min
  make signoff: PASS

The bank's routed utilization reads 56.0% in the floorplan check, against 58.3% in release
1.0's run; the flow's own area report, quoted in ``bank_scan_order.rst``, gave 57% against
58.8%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - level
     - wall time
     - figure
   * - excluded cells
     - ``wsf_bank``
     - 4 s
     - 0 of 232,909 in ``eco.odb`` and in ``eco.v``
   * - SLVT share
     - ``wsf_bank``
     - 3 s
     - 0.02% (3 SLVT, 9,370 LVT, 9,976 RVT)
   * - floorplan
     - ``wsf_bank``
     - 7 s
     - utilization 54.0%, 56.0% routed; 4,758 scan flops in 4 chains
   * - scan shift
     - ``wsf_bank``
     - 2 min 9 s
     - 4 chains shifted, 4,758 flops
   * - excluded cells
     - ``wsf_top``
     - 10 s
     - 0 of 500,032 in ``eco.odb`` and in ``eco.v``
   * - SLVT share
     - ``wsf_top``
     - 8 s
     - 0.26% (37 SLVT)
   * - floorplan
     - ``wsf_top``
     - 13 s
     - 81.1% routed with the banks as macros; plain channels 10.01 and 10.01 um
   * - scan shift
     - ``wsf_top``
     - 2 min 26 s
     - 3 chains shifted, 3,867 flops, 16 traced through the banks
   * - flat timing
     - both levels
     - 2 min 58 s
     - setup +5.6 ps (slow), hold +8.0 ps (fast); ``core_clk`` skew 95.1 and 73.6 ps
   * - four-state run
     - RTL
     - 3 s
     - 1,422 ``core_clk`` and 126 ``reg_clk`` cycles, no control output unknown

Release 1.0 against 1.1
-----------------------

Release 1.0's figures are those of its release run (``release_1_0.rst``) and of the run of
``94dd23d`` from an empty build; the bank's power by group and its hold buffers by class are in
``bank_scan_order.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (this run)
   * - bank hold buffers, clock stage + route stage
     - 3,873 + 142 = 4,015
     - 236 + 291 = 527 (route stage: 182 + 109)
   * - bank instances without fill, tap and decap
     - 22,838
     - 19,353
   * - bank standard-cell area (sign-off)
     - 3,584.0 um2
     - 3,229.5 um2
   * - bank routed utilization (floorplan check)
     - 58.3%
     - 56.0%
   * - bank scan chains' wire length
     - 11.93 mm
     - 17.92 mm
   * - bank detailed route, 8 threads
     - 1 h 8 min
     - 27 min 21 s
   * - bank ``power_mw`` (TT, workload run)
     - 33.862 mW
     - 33.893 mW
   * - bank leakage (TT)
     - 0.5381 mW
     - 0.5379 mW
   * - bank setup / hold (sign-off)
     - +39.6 / +1.7 ps
     - +41.2 / +7.5 ps
   * - top setup / hold (sign-off)
     - +5.35 / +9.8 ps
     - +12.9 / +6.0 ps
   * - top standard-cell area
     - 2,523.1 um2
     - 2,519.5 um2
   * - whole block ``power_mw`` (top sign-off, TT)
     - 156.1 mW
     - 156.2 mW
   * - top detailed route, 8 threads
     - 1 h 0 min (run of ``94dd23d``)
     - 53 min 40 s
   * - flat timing, setup / hold
     - +5.3 / +1.7 ps
     - +5.6 / +8.0 ps
   * - ``core_clk`` skew across the hierarchy, slow / fast
     - 89.7 / 79.0 ps
     - 95.1 / 73.6 ps
   * - ``make signoff`` from an empty build, 8 threads
     - 2 h 32 min (``94dd23d``)
     - 2 h 19 min

make handoff
------------

``make NUM_THREADS=8 handoff`` ran in the same clone after the run, with the same empty
``HOME``, in 42 s::

  build/handoff/MANIFEST.tsv: 20 files, commit 84532e0b0a2c, tree clean
  HANDOFF CHECK PASS: 20 listed files present, no fill, tap or decap cell in a logical netlist

The manifest's rows (each also holds the commit, the tree's state and the source database's
sha256; the file's own sha256 is shortened here):

.. list-table::
   :header-rows: 1

   * - file
     - kind, view
     - source
     - sha256
   * - ``wsf_bank/wsf_bank.v``
     - netlist, logical
     - ``build/wsf_bank/eco.odb``
     - ``df8cf5ddbad6``
   * - ``wsf_bank/wsf_bank_physical.v``
     - netlist, physical
     - ``build/wsf_bank/eco.odb``
     - ``7db8425760ee``
   * - ``wsf_bank/wsf_bank.lef``
     - LEF abstract
     - ``build/wsf_bank/eco.odb``
     - ``5af96346ca30``
   * - ``wsf_bank/wsf_bank_slow.lib``, ``wsf_bank_fast.lib``
     - Liberty, slow and fast
     - ``build/wsf_bank/eco.odb`` and ``eco.spef``
     - ``533113906fe3``, ``eee606f158c1``
   * - ``wsf_bank/wsf_bank.gds``
     - GDS
     - ``build/wsf_bank/eco.def``
     - ``8cb97f3d8567``
   * - ``wsf_bank/wsf_bank.spef`` (slow and fast rows)
     - SPEF
     - ``build/wsf_bank/eco.odb``
     - ``bdcd21cea133``
   * - ``wsf_bank/wsf_bank_func.sdc``, ``wsf_bank_shift.sdc``
     - SDC
     - ``constraints/``
     - ``3312b3c54452``, ``3c7c5335e34b``
   * - ``wsf_top/wsf_top.v``
     - netlist, logical
     - ``build/wsf_top/eco.odb``
     - ``98ce9531d2ee``
   * - ``wsf_top/wsf_top_physical.v``
     - netlist, physical
     - ``build/wsf_top/eco.odb``
     - ``1cd14540e831``
   * - ``wsf_top/wsf_top.lef``
     - LEF abstract
     - ``build/wsf_top/eco.odb``
     - ``339dd2820193``
   * - ``wsf_top/wsf_top_slow.lib``, ``wsf_top_fast.lib``
     - Liberty, slow and fast
     - ``build/wsf_top/eco.odb`` and ``eco.spef``
     - ``8eecf7e8fe21``, ``7a970c47eb6f``
   * - ``wsf_top/wsf_top.gds``
     - GDS, banks merged
     - ``build/wsf_top/eco.def``
     - ``36042709184e``
   * - ``wsf_top/wsf_top.spef`` (slow and fast rows)
     - SPEF
     - ``build/wsf_top/eco.odb``
     - ``06c3395518f4``
   * - ``wsf_top/wsf_top_func.sdc``, ``wsf_top_shift.sdc``
     - SDC
     - ``constraints/``
     - ``3c504c38177d``, ``14bcec9f0fcf``

None of these files is committed; ``make handoff`` on a checkout of ``84532e0`` rebuilds them.

Tags
----

``v1.1`` marks ``84532e0``. ``v1.0`` marks ``0e2e89e``, the commit of release 1.0's run. In a
clean clone of ``0e2e89e`` beside the lock (copies made as above, ``git status`` empty),
``signoff run --only lock`` passed at both levels (3 of 3 items each).
