Working builds of both grades on the 1.3 flow
=============================================

Each grade was built from an empty ``build/`` at 8 threads: the 1,100 MHz grade in a scratch
clone of ``053f591`` whose ECO stages were run again at ``d565fa5``, and the 1,200 MHz grade in
the project's own ``build/grade_1200`` (bank on ``053f591``, its ECO stage and the whole top on
``d565fa5``). Up to four routes ran on the machine at once, so the route times are longer than
a run alone. Sign-off ran with ``--record`` on each level, which wrote the figures of
``runs/signoff.csv``. The clone had no locked files beside it, so ``lock`` was not applicable
there; the configurations in the project pass ``lock``.

Two flow commits came after these builds: ``915f2d3`` (the bank's route stage at one thread
up to detailed routing, ``bank_route_master_records.rst``) and the top ECO stage's hold margin
of 8 ps (``6edf952``, below). Both grades were then built again on ``42622cd``, which holds
both (section Rebuild on 42622cd). The table gives the first builds; the rebuild changed only
the figures that section names.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, 1,100 MHz
     - bank, 1,200 MHz
     - top, 1,100 MHz
     - top, 1,200 MHz
   * - sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - cells synthesized
     - 17,294
     - 17,294
     - 11,318
     - 11,318
   * - instances without fill, tap and decap
     - 20,115
     - 20,243
     - 14,522
     - 14,898
   * - standard-cell area, routed utilization
     - 3,300.7 um², 57.0%
     - 3,310.5 um², 57.1%
     - 2,495.9 um²
     - 2,545.0 um²
   * - SLVT share (budget)
     - 0.23% (2%)
     - 0.30% (10%)
     - 0.32% (2%)
     - 1.64% (10%)
   * - instances named ``hold*``
     - 551
     - 563
     - 202
     - 222
   * - setup as routed, before the ECO stage
     - +10.0 ps
     - +13.6 ps
     - -18.1 ps (one endpoint)
     - +2.4 ps
   * - setup and hold at sign-off
     - +40.7 ps, +9.4 ps
     - +13.6 ps, +9.4 ps
     - +10.0 ps, +9.4 ps
     - +2.4 ps, +4.2 ps
   * - power at TT at the grade's clock (clock network)
     - 34.22 mW (2.71 mW)
     - 37.63 mW (3.13 mW)
     - 157.45 mW (1.47 mW)
     - 173.06 mW (1.62 mW)
   * - leakage at TT, with the macros
     - 0.539 mW
     - 0.539 mW
     - 0.281 mW
     - 0.285 mW
   * - IR drop, VDD and VSS
     - 0.53%, 0.60%
     - 0.79%, 0.63%
     - 1.35%, 1.77%
     - 1.47%, 1.93%
   * - detailed route, 8 threads
     - not timed alone
     - 1 h 12 min beside three routes
     - 47 min 47 s beside two routes
     - 56 min 1 s beside two routes

The count of ``hold*`` instances is taken by name from each ECO database; release 1.2's
databases give 405 in the bank and 249 at the top by the same count.

Flat timing and skew
--------------------

.. list-table::
   :header-rows: 1

   * - grade
     - setup (slow)
     - hold (fast)
     - core_clk skew, slow / fast
     - earliest and latest registers, slow corner
   * - 1,100 MHz
     - +10.0 ps
     - +8.3 ps
     - 58.3 / 37.5 ps
     - ``u_bank3/chk_word[4]`` at 554.8 ps, ``u_merge.g_bank[0].g_entry[1].data[110]`` at 613.1 ps
   * - 1,200 MHz
     - +2.4 ps
     - **-1.3 ps** (FAIL)
     - 50.3 / 39.8 ps
     - fast corner: ``u_bank3/u_plru.g_set[211].bits[5]`` at 338.5 ps, ``u_bank1/chk_word[69]`` at 378.3 ps

The 1,200 MHz miss is the top's input ``rcl_ack_tag[2]`` to
``u_recall_queue.ack_in_entry[2]``: +4.2 ps at sign-off over the bank views, -1.3 ps flat.
With the banks' flip-flops in the design, the port's reference register (the mean arrival of
``core_clk``) lies elsewhere than over the views, and the path has an SLVT input buffer
(``input7708``, ``BUFx2`` SL) from setup repair. The top's ECO stage swapped for hold only
below 3 ps. It now swaps below 8 ps, which covers the 5.5 ps between the two readings
(``6edf952``).

We ran that ECO stage once by hand on a copy of the working build's routed top (``final.odb``
and ``route.spef`` of ``build/grade_1200``, 8 threads), outside make, and ran flat timing on
its output. The hold chooser made two swaps, ``input7708`` from ``BUFx2`` SL to R and
``place6663`` from ``BUFx2`` L to R. The stage ended at setup +2.4 ps and hold +8.1 ps, and
flat timing then passed at both corners: setup +2.4 ps, hold +4.0 ps, skew 50.3 / 39.8 ps.
Sign-off was not run on that copy; the working build in ``build/grade_1200`` still holds the
stage's earlier output.

Own checks
----------

At 1,100 MHz: excluded cells 0, SLVT, floorplan, spare distance and scan shift pass at both
levels (``make`` targets in the clone). At 1,200 MHz, run as scripts on the databases since
``make`` would have rebuilt the bank's route stage for ``915f2d3``: 0 excluded cells at both
levels; floorplan check PASS at both; spare distance 38.18 um in the bank (limit 45) and
43.15 um at the top (limit 60); scan shift PASS at both (bank chains of 1,199 and 1,200 flops,
top chains of 1,913, 1,913 and 55). The four-state run does not depend on the grade.

Path classes on the ECO databases
---------------------------------

Bank, ``scripts/path_classes.tcl`` on ``eco.odb`` with ``eco.spef``:

.. list-table::
   :header-rows: 1

   * - class
     - 909 ps
     - 833 ps
   * - SRAM read
     - +321.4 ps
     - +211.1 ps
   * - pseudo-LRU read
     - +64.0 ps
     - +13.6 ps
   * - compare and parity to select
     - +40.7 ps
     - +17.7 ps
   * - scoring to the victim choice
     - +101.9 ps
     - +31.5 ps
   * - input ports
     - +129.2 ps
     - +59.8 ps
   * - output ports
     - +95.9 ps
     - +36.5 ps

Top at placement, with the routed banks' views:

.. list-table::
   :header-rows: 1

   * - class
     - 909 ps
     - 833 ps
   * - bank outputs (``u_bank3/req_credit`` to ``u_ingress.credits``)
     - +202.3 ps
     - +139.4 ps
   * - merge select to the snoop outputs (``take`` to ``snp_addr``)
     - +65.1 ps
     - -1.0 ps
   * - merge read pointers to ``take``
     - +6.7 ps
     - -1.2 ps
   * - recall queue search
     - +16.9 ps
     - -4.5 ps
   * - input ports
     - +20.3 ps
     - +1.3 ps
   * - output ports
     - +185.1 ps
     - +111.4 ps

The top's class figures on its routed database were not run.

Rebuild on 42622cd
------------------

Each grade's build was brought to ``42622cd`` by ``make signoff`` at 8 threads, the two grades
side by side: the 1,200 MHz grade in the project's ``build/grade_1200``, the 1,100 MHz grade in
a clone of ``42622cd`` placed beside the locked files, on the clone's earlier build. The
stages' stamps rebuilt the bank from its route stage (``915f2d3``) and the top from its ECO
stage (``6edf952``): the bank's route at one thread gave views with the same content as
before, so the top's stages up to routing stood. Then ``make record`` ran at each grade,
which renewed the four levels' rows of ``runs/signoff.csv``, and ``make handoff`` at each
grade.

.. list-table::
   :header-rows: 1

   * - figure
     - 1,100 MHz
     - 1,200 MHz
   * - ``make signoff``
     - PASS, 2 h 01 min (bank from its route stage)
     - PASS, 1 h 57 min (bank from its route stage)
   * - bank sign-off
     - SIGNOFF PASS, 29 passed, 5 not applicable, ``lock`` included
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - top sign-off
     - SIGNOFF PASS, 30 passed, 4 not applicable
     - SIGNOFF PASS, 30 passed, 4 not applicable
   * - bank setup as routed, and setup and hold after the ECO stage
     - +10.0 ps; +40.7 ps, +9.4 ps (44 setup swaps)
     - +13.6 ps; +13.6 ps, +9.4 ps (no swap)
   * - top setup and hold before the ECO stage, and after it
     - -18.1 ps, +9.4 ps; +10.0 ps, +9.4 ps
     - +2.4 ps, +4.3 ps; +2.4 ps, +8.1 ps
   * - flat timing, setup and hold; skew slow / fast
     - +10.0 ps, +8.3 ps; 58.3 / 37.5 ps
     - +2.4 ps, +4.0 ps; 50.3 / 39.8 ps
   * - instances without fill, tap and decap; ``hold*`` instances, bank and top
     - 20,115 and 14,522; 551 and 202
     - 20,243 and 14,898; 563 and 222
   * - SLVT share, bank and top
     - 0.23%, 0.32%
     - 0.30%, 1.64%
   * - spare distance, bank and top (limits 45 and 60 um)
     - 40.63 um, 48.60 um
     - 38.18 um, 43.15 um
   * - scan shift
     - bank 4 chains, 4,798 flops; top 3 chains, 3,881 flops, 16 traced through the banks
     - the same
   * - four-state run
     - 1,422 ``core_clk`` and 126 ``reg_clk`` cycles, PASS
     - the same
   * - ``make handoff``
     - HANDOFF CHECK PASS, 24 files, grade 1100 MHz in the manifest
     - HANDOFF CHECK PASS, 24 files, grade 1200 MHz in the manifest
   * - bank detailed route, 8 threads
     - 1 h 6 min beside the other grade's bank route and a top route
     - 59 min 53 s beside the same

The 1,200 MHz top's ECO stage made the two hold swaps that the run on a copy had made
(``input7708`` SL to R, ``place6663`` L to R), and flat timing at 1,200 MHz now passes. The
bank's routed setup and hold, its ECO swaps and the counts of instances are those of the
first builds; the bank databases' master-record order is compared in the release runs.
