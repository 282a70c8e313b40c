Release run of 1.2: make signoff of b54841c from an empty build
===============================================================

One ``make signoff`` run (``scripts/signoff.sh``, 8 threads, 6 sign-off cores) of a fresh clone
of ``b54841c``, placed beside the locked limits and testbench, whose copies were made with
``rsync -rl --exclude pending`` and left ``git status`` empty. ``build/`` was a link to an
empty folder, ``HOME`` an empty folder, and the environment held only ``PATH`` (``env -i``).
It ran to its end without a resume. Beside it ran only single-thread reads of finished
databases and files (hashes, a DEF and GDS comparison, a layout comparison in KLayout).

Result: **SIGNOFF PASS at ``wsf_bank`` (29 passed, lock and record included) and at
``wsf_top`` (30 passed, lock, levels and record included), every own check passed, ``make
signoff: PASS``, wall time 2 h 26 min. Release 1.2 is ``b54841c``, tag ``v1.2``.** ``make
handoff`` on this run's databases gave ``HANDOFF CHECK PASS: 22 listed files present``, the
manifest naming ``b54841c`` with a clean tree and both levels' spare lists
(``wsf_bank/wsf_bank_spares.tsv``, 420 cells; ``wsf_top/wsf_top_spares.tsv``, 280 cells).

The flow of ``b54841c`` is that of ``0dd9b4e``, whose working build is recorded in
``spares_working_build.rst``; the commit between them changed only ``runs/``, ``README.md``
and ``doc/``.

Steps
-----

Started at 17:56:26, ended at 20:22:40.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - wall time
     - result
   * - restricted library
     - 17:56
     - 6 s
     - passed
   * - synthesis of both levels
     - 17:56
     - 50 s
     - passed; 17,294 and 11,318 cells
   * - ``wsf_bank`` from floorplan through its ECO stage, GDS and views
     - 17:57
     - 53 min 19 s (route stage 40 min, detailed route 36 min 4 s, 0 markers)
     - passed; clock stage setup +15.3 ps, hold -21.9 ps; routed setup -6.8 ps, hold +8.6
       ps; ECO stage setup +63.8 ps, hold +8.6 ps
   * - ``signoff run signoff/wsf_bank.toml``, beside the top's flow
     - 18:50
     - 8 min 25 s
     - SIGNOFF PASS, 29 passed
   * - ``wsf_top`` from floorplan through its ECO stage and GDS
     - 18:50
     - 62 min 20 s (detailed route 48 min 39 s, 0 markers)
     - passed; clock stage setup +3.6 ps, hold +10.1 ps; routed setup +12.6 ps, hold +7.7 ps;
       ECO stage no change
   * - ``signoff run signoff/wsf_top.toml``, beside the own checks
     - 19:53
     - 29 min 39 s
     - SIGNOFF PASS, 30 passed
   * - own checks (below)
     - 19:53
     - 10 min 54 s
     - all passed

Detailed route took the same rounds as the working build at both levels: 7,738, 1,132, 661,
17, 4, 3, 3 and 0 markers in the bank (36 min 4 s; the working build's 29 min 44 s ran with
the same rounds), 8,439, 1,616, 1,478, 89, 17, 8, 8 and 0 at the top (48 min 39 s against
51 min 13 s).

Against the working build (``spares_working_build.rst``, ``/var/cache/wsf/r12``), compared
with ``sha256sum``, ``cmp`` and KLayout's layout comparison:

- top: ``clock.odb``, ``route.odb``, ``final.odb``, ``eco.odb``, ``eco.v`` and ``eco.def``
  byte-identical; ``eco.spef`` identical but for its ``*DATE`` line; ``final.gds`` of the
  same content (its bytes differ in the GDS date records);
- bank: ``synth.v``, ``floorplan.odb``, ``place.odb``, ``clock.odb``, ``eco.v``, ``eco.def``,
  ``final.def``, ``final.v`` and the three Liberty views and the LEF byte-identical;
  ``eco.spef`` identical but for its date line; ``final.gds`` of the same content.
  ``route.odb`` and ``eco.odb`` are of the same size but differ in 63 bytes, from the route
  stage on, in data that none of the DEF, netlist, SPEF, views or GDS carries. Their cause
  was not found. The bank's databases are therefore not byte-identical to the base of the
  metal-only rehearsal (``metal_eco_dry_run.rst``), whose bank part is to be repeated on
  this run's ``eco.odb``; the top's part ran on a top byte-identical to this run's.

The stage lines::

  scan reorder and chains: bank 4 chains of 1,199 and 1,200, top chains of 1,913, 1,913 and 55
  wsf_bank clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 15.3 ps)
  wsf_bank route: slow corner WNS -6.8 ps, TNS -6.8 ps (worst slack -6.8 ps)
  wsf_bank route: fast corner hold worst slack 8.6 ps, 231908 instances
  wsf_bank eco: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 63.8 ps)
  wsf_bank eco: fast corner hold worst slack 8.6 ps, 231898 instances
  wsf_top clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 3.6 ps)
  wsf_top clock: fast corner hold worst slack 10.1 ps, 19781 instances
  wsf_top route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 12.6 ps)
  wsf_top route: fast corner hold worst slack 7.7 ps, 498917 instances
  wsf_top eco: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 12.6 ps)

The bank's sign-off::

  PASS  lock         3 of 3 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS wsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... cell_area_um2=3273.6 wire_length_um=1.8283e+05 power_mw=34.021 period_ns=0.909 setup_slack_ns=0.063783 hold_slack_ns=0.008613 ...

At the bank: IR drop 0.689% VDD and 0.456% VSS of 1.0%, worst slew 257.5 ps at SS, DRC on
36 of 180 windows (12,398 markers in 13 rules that stock blocks also break not judged).

The top's sign-off::

  PASS  lock         3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS wsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: ... cell_area_um2=2566.1 wire_length_um=2.6375e+05 power_mw=156.81 period_ns=0.909 setup_slack_ns=0.012634 hold_slack_ns=0.00767 ...

``record`` compared the run with the committed ``runs/signoff.csv`` at both levels and passed;
``make signoff`` does not record, so the file was not rewritten. The top's mutant check passed
with its two known survivors, 107 and 108 in the recall queue's ``found`` search.

The run's summary::

  signoff      wsf_bank   PASS     29 pass, 5 n/a
  excluded     wsf_bank   PASS     0 of 231898 in eco.odb, 0 of 231898 in eco.v
  slvt         wsf_bank   PASS     0.21% of the standard cells
  floorplan    wsf_bank   PASS     utilization 54.0%, 56.3% routed
  scan_shift   wsf_bank   PASS     4 chains shifted, 4798 flops
  spares       wsf_bank   PASS     420 spares in 10 clusters, 44.61 um2, largest distance 39.18 um (OAI22xp5_ASAP7_75t_R), limit 45 um
  excluded     wsf_top    PASS     0 of 498917 in eco.odb, 0 of 498917 in eco.v
  slvt         wsf_top    PASS     0.60% of the standard cells
  floorplan    wsf_top    PASS     utilization 81.2% routed, banks as macros, plain channels 10.01 and 10.01 um
  scan_shift   wsf_top    PASS     3 chains shifted, 3881 flops, 16 traced through the banks
  spares       wsf_top    PASS     280 spares in 10 clusters, 26.13 um2, largest distance 41.80 um (XOR2xp5_ASAP7_75t_R), limit 60 um
  spares       selftest   PASS     10 cases as expected, 0 not
  flat_timing  hierarchy  PASS     setup 12.6 ps, hold 7.7 ps, core_clk skew 62.8/32.4 ps
  xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
  signoff      wsf_top    PASS     30 pass, 4 n/a

  commit b54841c, 8 threads, wall time 2 h 26 min
  make signoff: PASS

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
     - 6 s
     - 0 of 231,898 in ``eco.odb`` and in ``eco.v``
   * - SLVT share
     - ``wsf_bank``
     - 4 s
     - 0.21%
   * - floorplan
     - ``wsf_bank``
     - 8 s
     - utilization 54.0%, 56.3% placed without fill and tap cells
   * - scan shift
     - ``wsf_bank``
     - 2 min 30 s
     - 4 chains of 1,199 and 1,200 shifted
   * - spare distance
     - ``wsf_bank``
     - 6 s
     - 420 spares in 10 clusters, 44.61 um²; largest 39.18 um (``OAI22xp5``), limit 45 um
   * - excluded cells
     - ``wsf_top``
     - 12 s
     - 0 of 498,917 in ``eco.odb`` and in ``eco.v``
   * - SLVT share
     - ``wsf_top``
     - 11 s
     - 0.60%
   * - floorplan
     - ``wsf_top``
     - 21 s
     - 81.2% placed with the banks as macros; plain channels 10.01 and 10.01 um
   * - scan shift
     - ``wsf_top``
     - 3 min 26 s
     - chains 16 and 17 of 1,913 and 18 of 55 shifted, 0 to 15 traced through the banks
   * - spare distance
     - ``wsf_top``
     - 11 s
     - 280 spares in 10 clusters, 26.13 um²; largest 41.80 um (``XOR2xp5``), limit 60 um
   * - spare check's own cases
     - none
     - 4 s
     - every case gave its expected verdict
   * - flat timing
     - both levels
     - 3 min 31 s
     - setup +12.6 ps (slow), hold +7.7 ps (fast); ``core_clk`` skew 62.8 ps (slow, from
       ``u_bank3/chk_word[24]`` in a bank to ``u_merge.write_pointer[2][1]`` at the top) and
       32.4 ps (fast, bank to bank); 1,778 unannotated drivers, none with a load
   * - four-state run
     - RTL
     - 4 s
     - 1,422 ``core_clk`` and 126 ``reg_clk`` cycles, no control output unknown

Release 1.1 against 1.2
-----------------------

The figures of both releases, per level, with the spare clusters, distances by kind, hold
buffers, skew split and power, are in ``spares_working_build.rst``, whose working build this
run repeated (above), and in the README's section Release 1.1 against release 1.2.
