Release run: make signoff of 13ea264 from an empty build, then of 0e2e89e
=========================================================================

Two ``make signoff`` runs (``scripts/signoff.sh``, 8 threads, 6 sign-off cores) in one fresh
clone of the repository. The first started from an empty ``build/`` at ``13ea264`` and found
that the ECO stage's threshold swaps removed the wires of six nets. After the fix
(``0e2e89e``) the same clone was brought to ``0e2e89e`` with ``git pull`` (tree clean) and
``make signoff`` ran again in it.

Result of the second run: **SIGNOFF PASS at ``wsf_bank`` and at ``wsf_top``, every own check passed, ``make signoff: PASS``, wall time 1 h 18 min. Release 1.0 is ``0e2e89e``.**

What the second run rebuilt. Each stage's stamp is the sha256 of its scripts, its inputs, the
thread count and the tool's version, and a stage runs again only when that changes. Between
``13ea264`` and ``0e2e89e`` only ``flow/top/eco.tcl``, the new ``flow/top/eco_swaps.tcl`` and
the ECO stage's input list in ``flow/pnr.mk`` changed, which no earlier stage reads. So the
second run took the restricted library, both netlists, every stage of the bank and the top's
stages through ``final`` from the first run, and ran the top's ECO and GDS stages, both sign-off
runs and every own check again. It is therefore not one run from an empty build: the databases
that it reused were built, from an empty ``build/``, by the first run, at the same stage inputs.

First run: ``13ea264`` from an empty build
------------------------------------------

Started at 21:08. A CI rehearsal (4 threads) shared the machine from 21:09 to 21:25, during the
bank's placement; nothing else ran beside the flow until 01:32.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - wall time
     - result
   * - restricted library, synthesis of both levels
     - 21:08
     - 1 min 56 s
     - passed
   * - ``wsf_bank`` from floorplan to GDS and views
     - 21:10
     - 83 min 44 s
     - passed; ``final.odb`` byte-identical to the clean runs of ``c1e8b97`` and ``c2a1f74``
   * - ``signoff run signoff/wsf_bank.toml``
     - 22:34
     - 16 min 58 s
     - SIGNOFF PASS, 27 passed; setup +39.6 ps, hold +1.7 ps, IR 0.71%
   * - ``wsf_top`` from floorplan through the ECO stage and GDS
     - 22:34
     - 158 min 53 s (detailed route 2 h 10 min, 0 markers)
     - passed; routed setup -2.7 ps, hold +9.8 ps; ECO stage: 3 threshold swaps
   * - own checks
     - 01:13
     - 18 min 47 s
     - all passed (setup +6.0 ps flat, read with the six unwired nets)
   * - ``signoff run signoff/wsf_top.toml``
     - 01:13
     - stopped at 01:40
     - parasitics, routing and lvs failed on six nets; 21 checks had passed, and mutants,
       drc, levels and goals had not finished

The top's clock stage, with the scan reorder fixed in ``785245a``, kept every functional input's
source and repeated the by-hand rerun of ``release_run.rst`` exactly::

  scan reorder: 29563 functional inputs keep their sources
  wsf_top clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 0.9 ps)
  wsf_top clock: fast corner hold worst slack 10.0 ps, 19424 instances

The routing stage's repair on global routes reached +21.1 ps, as in the run of ``c2a1f74``;
after detailed routing and extraction the top read -2.7 ps (``snp_targets[18]`` and
``snp_addr[0]`` from the merge's take registers), against +0.3 ps in that run. The detailed
route took 2 h 10 min (15 h 18 min of CPU) with 9,035, 1,783, 1,553, 59, 4, 4 and 0 markers
after its passes. The ECO stage swapped three buffers from L to SL and read +6.0 ps. Sign-off
then failed::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 6 of 15172 loaded nets have no or partial parasitics (unrouted or open?): _00789_, _00851_, net6005, net6004, net6026 and 1 more
  FAIL  routing      5 of 6 items passed
        fail opens: 6 of 15258 signal nets open: _00789_ (_16760_/B on M1 at 321.543 87.630 um does not reach _11417_/B), ...
  FAIL  lvs          6 of 7 items passed

The six nets are those of the three swapped buffers: the resizer's swaps, made inside a
global-route session, removed their wires, and the stage's extraction read them as nets of no
length. Diagnosis and fix are in ``top_eco.rst``, section "Swaps removed the wires of their
nets". The function checks that had failed in the run of ``c2a1f74`` (equiv, rtl, crossings,
gatesim) passed in this one. ``make handoff`` ran on this run's databases (1 min 35 s, HANDOFF
CHECK PASS) and was superseded by the one below.

Second run: ``0e2e89e``
-----------------------

Started at 01:40 in the same clone, pulled to ``0e2e89e`` (``git status`` empty), at 8
threads and 6 sign-off cores. A CI rehearsal of ``0e2e89e`` (4 threads, empty ``HOME``; CI EXIT 0
in 15 min 44 s) shared the machine from 02:00 to 02:16.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - wall time
     - result
   * - restricted library, synthesis, ``wsf_bank`` to GDS and views
     - 01:40
     - 3 s
     - stamps unchanged, taken from the first run
   * - ``wsf_top``: stamps unchanged through ``final``; ECO and GDS stages run again
     - 01:40
     - 3 min 23 s
     - passed; ECO: 3 threshold swaps, setup +5.3 ps, hold +9.8 ps, no net without wires
   * - ``signoff run signoff/wsf_bank.toml``
     - 01:40
     - 15 min 54 s
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/wsf_top.toml``, beside the own checks
     - 01:56
     - 62 min 18 s
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 01:56
     - 18 min 23 s
     - all passed (below)

The ECO stage's lines::

  wsf_top eco: setup -2.7 ps, hold 9.8 ps, 0 slew and 0 capacitance violations, repair needed
  wsf_top eco: 3 threshold swaps, then setup 5.3 ps, hold 9.8 ps, 0 slew and 0 capacitance violations, further repair not needed
  wsf_top eco: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 5.3 ps)
  wsf_top eco: fast corner hold worst slack 9.8 ps, 499955 instances

The swaps (``reports/eco_swaps.txt``) are ``place6006`` BUFx3, ``place6028`` BUFx5 and
``place6043`` BUFx2, each from L to SL, on the fan-out of the merge's take registers.

The sign-off lines::

  SIGNOFF PASS wsf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.039581 hold_slack_ns=0.001746 ...
  SIGNOFF PASS wsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  figures: ... die_area_um2=86093 ... power_mw=156.1 period_ns=0.909 setup_slack_ns=0.00535 hold_slack_ns=0.0098 ...

At the top: setup +5.35 ps at the slow corner and hold +9.8 ps at the fast corner; IR drop 1.56%
VDD and 1.93% VSS of its 2.0% share (10.9 and 13.5 mV, both at the recall queue's address
store); no pin over the slew or capacitance limit; LVS, routing and parasitics pass on all
15,258 signal nets; DRC passes (258 rules on 185 of the die's 924 windows; 121,323 markers in
the 18 rules that stock blocks also break are not judged); the goals read 1,000 requests per
1,000 cycles, a lookup latency of 11 cycles and a die of 86,093 um2; levels reads the bank's
PASS. The bank's figures are those of the first run (its databases did not change): setup
+39.6 ps, hold +1.7 ps, IR 0.71% and 0.65%.

``lock`` reads ``N/A`` in this clone, which has no lock beside it. In the working checkout at
the same ``signoff/`` files, ``signoff run --only lock`` passes at both levels.

The run's summary ends::

  signoff      wsf_top    PASS     28 pass, 6 n/a

  commit 0e2e89e, 8 threads, wall time 1 h 18 min
  make signoff: PASS

``runs/signoff.csv`` is the file that the two sign-off runs wrote (``--record``).

Own checks
----------

All from the second run, on the databases that its sign-off runs read (``make signoff``'s own
checks, ``flow/own_checks.mk``).

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
     - figure
   * - excluded cells
     - ``wsf_bank``
     - PASS
     - 0 of 224,519 in ``final.odb``, 0 of 224,519 in ``final.v``
   * - SLVT share
     - ``wsf_bank``
     - PASS
     - 0.02% of the standard cells
   * - floorplan
     - ``wsf_bank``
     - PASS
     - utilization 54.0%, 58.3% routed
   * - scan shift
     - ``wsf_bank``
     - PASS
     - 4 chains shifted, 4,758 flops
   * - excluded cells
     - ``wsf_top``
     - PASS
     - 0 of 499,955 in ``eco.odb``, 0 of 499,955 in ``eco.v``
   * - SLVT share
     - ``wsf_top``
     - PASS
     - 0.39% of the standard cells
   * - floorplan
     - ``wsf_top``
     - PASS
     - 81.1% routed with the banks as macros; plain channels 10.01 and 10.01 um
   * - scan shift
     - ``wsf_top``
     - PASS
     - 3 chains shifted, 3,867 flops, 16 traced through the banks
   * - flat timing
     - both levels
     - PASS
     - setup +5.3 ps (slow), hold +1.7 ps (fast); ``core_clk`` skew 89.7 and 79.0 ps
   * - four-state run
     - RTL
     - PASS
     - 1,422 ``core_clk`` and 126 ``reg_clk`` cycles

The flat setup figure of the first run (+6.0 ps) read the six unwired nets as nets of no
length; the second run's +5.3 ps reads them routed.

make handoff
------------

``make handoff`` ran in the same clone after the run (``runs/signoff.csv``, which ``--record``
had rewritten, restored first), in 1 min 10 s::

  build/handoff/MANIFEST.tsv: 20 files, commit 0e2e89e8d8aa, tree clean
  HANDOFF CHECK PASS: 20 listed files present, no fill, tap or decap cell in a logical netlist

The manifest's rows (level, kind, view or corner, source; each row also holds the commit, the
source database's sha256 and the file's own sha256):

.. list-table::
   :header-rows: 1

   * - file
     - level
     - kind, view
     - source
   * - ``wsf_bank.v``, ``wsf_bank_physical.v``
     - ``wsf_bank``
     - netlist, logical (no fill, tap or decap cells) and physical (for LVS)
     - ``final.odb``
   * - ``wsf_bank.lef``
     - ``wsf_bank``
     - LEF abstract
     - ``route.odb``
   * - ``wsf_bank_slow.lib``, ``wsf_bank_fast.lib``
     - ``wsf_bank``
     - Liberty, slow and fast, ``func`` mode
     - ``route.odb`` and ``route.spef``
   * - ``wsf_bank.gds``
     - ``wsf_bank``
     - GDS, arrays as empty cells
     - ``final.def``
   * - ``wsf_bank.spef`` (two rows)
     - ``wsf_bank``
     - SPEF, slow and fast, one extraction
     - ``final.odb``
   * - ``wsf_bank_func.sdc``, ``wsf_bank_shift.sdc``
     - ``wsf_bank``
     - SDC, ``func`` and ``shift``
     - ``constraints/``
   * - ``wsf_top.v``, ``wsf_top_physical.v``
     - ``wsf_top``
     - netlist, logical and physical
     - ``eco.odb``
   * - ``wsf_top.lef``
     - ``wsf_top``
     - LEF abstract
     - ``eco.odb``
   * - ``wsf_top_slow.lib``, ``wsf_top_fast.lib``
     - ``wsf_top``
     - Liberty, slow and fast, ``func`` mode
     - ``eco.odb`` and ``eco.spef``
   * - ``wsf_top.gds``
     - ``wsf_top``
     - GDS, banks merged, memories as empty cells
     - ``eco.def``
   * - ``wsf_top.spef`` (two rows)
     - ``wsf_top``
     - SPEF, slow and fast, one extraction
     - ``eco.odb``
   * - ``wsf_top_func.sdc``, ``wsf_top_shift.sdc``
     - ``wsf_top``
     - SDC, ``func`` and ``shift``
     - ``constraints/``

None of these files is committed; ``make handoff`` on a checkout of ``0e2e89e`` rebuilds them.
