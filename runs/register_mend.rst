Register block mend: re-armed INJECT and access fields taken once
=================================================================

Two faults of the register path were found at ``c721773``, both in the top's register block
(``rtl/top/wsf_regs.sv``). The bank's RTL is unchanged, so its netlist and layout are those of
the earlier builds.

Causes and fixes
----------------

An ``INJECT`` write in the core cycle in which bank 1 pulsed ``cfg_inject_done`` took the write
branch of the register, so ``cfg_inject_arm`` stayed high. The bank clears its
``inject_block`` only when it sees the pin low, so it never injected again while ``INJECT``
read armed. The register now keeps the armed bits apart from the pin. The pin flip-flop loads
the register's next value with every bank's ``cfg_inject_done`` masked, so the pin is low for
the one cycle after each pulse and follows the register again after that. No other bank state
waits for a top pin to fall.

The core side loaded ``write``, ``address`` and ``write_data`` in every cycle while a request
waited for the initialization (``request_sync & !captured``). A ``reg_rst_n`` edge just before
the initialization ended cleared the ``reg_clk`` copies less than one core cycle before the
core edge that set ``captured``, so the access could be made of old and cleared bits. The
fields are now taken once, in the cycle in which the synchronized request rises
(``request_sync & !request_seen``), and kept until it falls. An immediate assertion
(``field_stable``) checks at every take that the fields equal their values at the previous core
edge; synthesis reads the RTL with ``--ignore-assertions``, so its flip-flops are removed.

Testbench runs
--------------

``signoff run signoff/wsf_top.toml --only bench`` with the locked testbench that has the two new
cases (``--out`` in a scratch folder each time):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``errors``
     - ``resets``
   * - ``c721773``
     - fails: ``BENCH FAIL cycle 19213: txn c6 accepted in cycle 19202: RD_SHARED of 000422134
       by core 2: expected status 1 state 0 sharers 00000000 err 1, got status 0 state 2
       sharers 00000002 err 0``
     - passes (a zero-delay run shows no port effect): the cut-off write performed 3 times
       and lost 10 times
   * - ``f7b7631`` with the take condition set back to ``request_sync & !captured`` in a scratch
       copy
     - passes
     - fails: ``Assertion failed in wsf_tb.dut.u_regs.field_stable: wsf_regs: access fields
       taken in a core cycle in which they changed``, once, at 20,118 ns
   * - ``f7b7631``
     - passes: the re-arm kept 6 and lost 10 times at one parity of the register edge, 7 and
       9 at the other
     - passes: the cut-off write performed 5 times and lost 8 times

All eleven runs pass at 909 ps and at 833 ps (``signoff/wsf_top_1200.toml``), and the
four-state Icarus run (``make xcheck``) passes. The function runs of both levels on
``f7b7631`` (coverage, mutants) are in the Wimborne-SF verification notes, section Results.

Layout of the mended RTL at 1,200 MHz
-------------------------------------

One ``make signoff WSF_GRADE=1200`` of ``bda7951`` (8 threads, 6 sign-off cores) in the
project's own ``build/grade_1200``, whose bank stages had been built from an empty folder the
same evening (the bank's input hashes do not include the top's RTL). The flow is that of
``42622cd``. For most of the top's detailed route the 1,100 MHz top's route stage ran beside
it, and the two bank routes ran side by side earlier, so the route times are far longer than
a run alone (bank detailed route 1 h 26 min against 29 min 18 s). The working tree held
uncommitted edits of ``README.md`` and ``runs/`` only.

.. code-block:: text

    signoff      wsf_bank_1200 PASS     29 pass, 5 n/a
    floorplan    wsf_top    PASS     utilization 81.1% routed, banks as macros, plain channels 10.01 and 10.01 um
    scan_shift   wsf_top    PASS     3 chains shifted, 3886 flops, 16 traced through the banks
    spares       wsf_top    PASS     280 spares in 10 clusters, 26.13 um2, largest distance 44.17 um (XOR2xp5_ASAP7_75t_R), limit 60 um
    flat_timing  hierarchy  PASS     setup 2.1 ps, hold 8.7 ps, core_clk skew 45.0/35.1 ps
    xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
    signoff      wsf_top_1200 PASS     30 pass, 4 n/a
    commit bda7951 (modified), 8 threads, wall time 3 h 03 min
    make signoff: PASS

.. list-table::
   :header-rows: 1

   * - ``wsf_top_1200``
     - before the mend (release run of ``205acb8``)
     - mended (``bda7951``)
   * - cells synthesized
     - 11,318
     - 11,233
   * - standard-cell area at sign-off
     - 2,545.0 um2
     - 2,539.8 um2
   * - clock stage setup / hold
     - -5.6 / +10.1 ps
     - -9.1 / -15.1 ps
   * - routed setup
     - +2.4 ps
     - +2.1 ps
   * - setup / hold at sign-off
     - +2.4 / +8.1 ps (2 hold swaps in the ECO stage)
     - +2.1 / +8.7 ps (no swap in the ECO stage)
   * - detailed route
     - 43 min 42 s alone, 0 markers
     - 1 h 45 min beside another route, 0 markers
   * - power at TT (clock network, leakage)
     - 173.06 mW (1.62, 0.285 mW)
     - 173.16 mW (1.74, 0.284 mW)
   * - worst static IR drop (VSS)
     - 1.93%
     - 1.93%
   * - flat timing setup / hold, skew slow / fast
     - +2.4 / +4.0 ps, 50.3 / 39.8 ps
     - +2.1 / +8.7 ps, 45.0 / 35.1 ps
   * - SLVT share of the top
     - 1.64%
     - 1.06%
   * - top scan flops shifted
     - 3,881
     - 3,886
   * - largest register-to-spare distance
     - 43.15 um
     - 44.17 um

The five extra scan flops are the four armed bits kept apart from the pins and the request's
previous value. The bank's sign-off gave the same figures as before the mend (setup +13.6 ps,
hold +9.4 ps, 37.63 mW). ``record`` passed at both levels against the rows of
``runs/signoff.csv`` written before the mend; ``make record`` renewed them afterwards (section
Recorded figures).

``make WSF_GRADE=1200 handoff`` on this build, at ``abe689e``::

    build/grade_1200/handoff/MANIFEST.tsv: 24 files, grade 1200 MHz, commit abe689eacd63, tree clean
    HANDOFF CHECK PASS: 24 listed files present, no fill, tap or decap cell in a logical netlist

Layout of the mended RTL at 1,100 MHz
-------------------------------------

The 1,100 MHz grade was built in the project's own ``build/`` from an empty folder at 8
threads, the bank's stages from before ``f7b7631`` was committed (the bank's inputs do not
include the top's RTL) and the top's after it. The top's detailed route took 1 h 31 min, its
first half hour beside the end of the 1,200 MHz top's route stage; 0 markers. The make that
built it was stopped after the GDS stage. ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` at
``68eac66`` then found the content of every stage's inputs unchanged, so it rebuilt nothing and
ran the sign-off runs and own checks only:

.. code-block:: text

    signoff      wsf_bank   PASS     29 pass, 5 n/a
    excluded     wsf_bank   PASS     0 of 231303 in eco.odb, 0 of 231303 in eco.v
    slvt         wsf_bank   PASS     0.23% of the standard cells
    floorplan    wsf_bank   PASS     utilization 54.0%, 56.5% routed
    scan_shift   wsf_bank   PASS     4 chains shifted, 4798 flops
    spares       wsf_bank   PASS     420 spares in 10 clusters, 44.61 um2, largest distance 40.63 um (OAI22xp5_ASAP7_75t_R), limit 45 um
    excluded     wsf_top    PASS     0 of 500640 in eco.odb, 0 of 500640 in eco.v
    slvt         wsf_top    PASS     0.34% of the standard cells
    floorplan    wsf_top    PASS     utilization 81.1% routed, banks as macros, plain channels 10.01 and 10.01 um
    scan_shift   wsf_top    PASS     3 chains shifted, 3886 flops, 16 traced through the banks
    spares       wsf_top    PASS     280 spares in 10 clusters, 26.13 um2, largest distance 44.77 um (XOR2xp5_ASAP7_75t_R), limit 60 um
    spares       selftest   PASS     10 cases as expected, 0 not
    flat_timing  hierarchy  PASS     setup 19.4 ps, hold 8.2 ps, core_clk skew 59.6/43.6 ps
    xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
    signoff      wsf_top    PASS     30 pass, 4 n/a
    grade 1100 MHz, core_clk 909 ps
    commit 68eac66, 8 threads, wall time 1 h 01 min
    make signoff: PASS

The bank's sign-off gave the figures of the earlier 1,100 MHz builds: setup +40.7 ps, hold +9.4
ps, 3,300.7 um2, 34.22 mW, IR drop 0.60%.

.. list-table::
   :header-rows: 1

   * - ``wsf_top``, 1,100 MHz
     - before the mend (working build of ``42622cd``)
     - mended (this build)
   * - cells synthesized
     - 11,318
     - 11,233
   * - instances without fill, tap and decap
     - 14,522
     - 14,511
   * - standard-cell area at sign-off
     - 2,495.9 um2
     - 2,503.4 um2
   * - instances named ``hold*`` in the ECO database
     - 202
     - 196
   * - clock stage setup / hold
     - not recorded
     - +4.2 / +10.0 ps
   * - routed setup, before the ECO stage
     - -18.1 ps (one endpoint)
     - -8.4 ps, ``u_merge.take[1][1]`` to ``snp_addr[7]``
   * - ECO stage
     - closed the miss
     - 2 setup swaps to SLVT (``_16172_``, an ``AOI21xp5`` on that path, and ``place6174``, a
       ``BUFx5``), no hold swap
   * - setup / hold at sign-off
     - +10.0 / +9.4 ps
     - +19.4 / +8.2 ps
   * - power at TT (clock network, leakage)
     - 157.45 mW (1.47, 0.281 mW)
     - 157.52 mW (1.53, 0.281 mW)
   * - worst static IR drop, VDD / VSS
     - 1.35% / 1.77%
     - 1.35% / 1.77%, at the recall queue's address store
   * - worst slew (limit 320 ps)
     - not recorded here
     - 266.2 ps at ``wire8632/A``
   * - flat timing setup / hold, skew slow / fast
     - +10.0 / +8.3 ps, 58.3 / 37.5 ps
     - +19.4 / +8.2 ps, 59.6 / 43.6 ps
   * - SLVT share of the top
     - 0.32%
     - 0.34%
   * - top scan flops shifted
     - 3,881
     - 3,886
   * - largest register-to-spare distance
     - not recorded here
     - 44.77 um

The skew at the slow corner runs from ``u_bank3/chk_word[4]`` (557.3 ps) to
``u_merge.g_bank[0].g_entry[1].data[69]`` (616.8 ps); at the fast corner from
``u_bank3/chk_word[342]`` (343.5 ps) to ``u_bank1/u_lookup.chk_parity_error[1]`` (387.1 ps).

``make handoff`` on this build, at ``68eac66`` with this record's edits in the working tree::

    build/handoff/MANIFEST.tsv: 24 files, grade 1100 MHz, commit 68eac661d176, tree modified
    HANDOFF CHECK PASS: 24 listed files present, no fill, tap or decap cell in a logical netlist

Recorded figures
----------------

``make record SIGNOFF_CORES=6`` at each grade on these builds (working tree at ``68eac66`` with
this record's edits; signoff runs ``--record``, sign-off's ``record`` check then not applicable):
SIGNOFF PASS at ``wsf_bank`` (28 passed), ``wsf_top`` (29), ``wsf_bank_1200`` (28) and
``wsf_top_1200`` (29). The runs rewrote ``runs/signoff.csv``; only the top's rows changed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``wsf_top`` before
     - ``wsf_top`` now
     - ``wsf_top_1200`` before
     - ``wsf_top_1200`` now
   * - synth_cells
     - 11318
     - 11233
     - 11318
     - 11233
   * - cell_area_um2
     - 2495.94
     - 2503.44
     - 2544.91
     - 2539.79
   * - setup_slack_ns
     - 0.009983
     - 0.019399
     - 0.002376
     - 0.00206
   * - hold_slack_ns
     - 0.009434
     - 0.008189
     - 0.008088
     - 0.008728
   * - power_mw
     - 157.454
     - 157.518
     - 173.056
     - 173.164
   * - timed_endpoints
     - 16722
     - 16742
     - 16722
     - 16742
   * - wire_length_um
     - 260025
     - 260761
     - 259740
     - 259636

The banks' 16 figures each were written again with the values that they had.

Both grades again from an empty folder
--------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` and ``make signoff WSF_GRADE=1200`` with the same
counts, at ``84b6db8`` with a clean working tree, each in an empty ``build/`` and
``build/grade_1200/`` on a newly installed machine (15 cores, 48 GiB). The second started ten
minutes after the first and the two ran side by side throughout; each took 2 h 28 min. Every
stage was built again, from the library to the GDS. Both ended ``make signoff: PASS``:

.. code-block:: text

    signoff      wsf_bank   PASS     29 pass, 5 n/a
    signoff      wsf_top    PASS     30 pass, 4 n/a
    flat_timing  hierarchy  PASS     setup 19.4 ps, hold 8.2 ps, core_clk skew 59.6/43.6 ps
    grade 1100 MHz, core_clk 909 ps
    commit 84b6db8, 8 threads, wall time 2 h 28 min

    signoff      wsf_bank_1200 PASS     29 pass, 5 n/a
    signoff      wsf_top_1200 PASS     30 pass, 4 n/a
    flat_timing  hierarchy  PASS     setup 2.1 ps, hold 8.7 ps, core_clk skew 45.0/35.1 ps
    grade 1200 MHz, core_clk 833 ps
    commit 84b6db8, 8 threads, wall time 2 h 28 min

Every own check passed at both grades with the figures of the sections above (SLVT 0.23% and
0.34%, 0.30% and 1.06%; top chains of 3,886 flops shifting; spare distances 40.63 and 44.77 um,
38.18 and 44.17 um). Sign-off's ``record`` check passed at all four levels (18 items at each
bank, 19 at each top) against the rows of ``runs/signoff.csv`` that ``make record`` had renewed,
so the renewed figures repeat from an empty folder. The stages' own reports repeat the earlier
builds: the tops' clock stages read +4.2 / +10.0 ps at 1,100 MHz and -9.1 / -15.1 ps at 1,200
MHz, and the 1,100 MHz top's ECO stage ends at setup +19.4 ps, hold +8.2 ps.
