Register block: the field_stable assertion on performed accesses
================================================================

The assertion ``field_stable`` of the register block (``rtl/top/wsf_regs.sv``), which came with
the register mend of ``f7b7631`` (``register_mend.rst``), fired at ``02f0ca4`` on legal input: a
core reset that ends as the master finishes an acknowledged access.

Cause and fix
-------------

A core reset clears ``request_seen`` and the request synchronizer, so a request still held when
the core side leaves reset is taken a second time (``request_sync & !request_seen``) at the
fifth core edge after ``core_rst_n`` rises. A master that saw ``reg_ack`` high before the reset
lowered it may end the access at the ``reg_clk`` edge just before that take: it lowers
``reg_req`` and changes the fields in the same cycle. The assertion checked every take, so it
fired, although that take is never performed: the request falls two core cycles later, long
before the initialization lets ``captured`` rise.

Each take now keeps whether the fields changed in the core cycle before it
(``take_changed``), and the assertion checks that flag in the cycle in which the access is
performed (``rst_n && perform``). The flag, the copy of the fields and the assertion stand
under ```ifndef SYNTHESIS``. The bank's RTL is unchanged.

Testbench runs
--------------

The locked testbench's ``resets`` run has a new case: a ``CONTROL`` write, a core reset of 8
cycles moved one core cycle at a time against the end of the access while the master lowers
``reg_req`` and changes the fields to a ``THRESHOLD`` write, then ``CONTROL`` and
``THRESHOLD`` read back. ``signoff run signoff/wsf_top.toml --only lock,design,bench`` (and
``wsf_top_1200.toml`` for 833 ps), each with ``--out`` in a scratch folder:

.. list-table::
   :header-rows: 1

   * - RTL
     - 909 ps
     - 833 ps
   * - ``02f0ca4``
     - ``resets`` fails: ``Assertion failed in wsf_tb.dut.u_regs.field_stable: wsf_regs: access
       fields taken in a core cycle in which they changed``; 14 of 15 items pass
     - ``resets`` fails with the same line; 14 of 15 items pass
   * - ``0547add``
     - 15 of 15 pass; the end of the request fell from -9 to 13 core cycles after
       ``core_rst_n`` rose
     - 15 of 15 pass; from -7 to 16 core cycles
   * - ``0547add`` with the take condition set back to ``request_sync & !captured`` in a
       scratch copy
     - ``resets`` fails: ``Assertion failed in wsf_tb.dut.u_regs.field_stable: wsf_regs: access
       performed with fields taken in a core cycle in which they changed``, once, at 22,680 ns,
       in the case of a write cut off by ``reg_rst_n`` at the end of the initialization
     - not run

So the mended check is quiet on the legal input and still fires for an access performed with
fields that changed in the core cycle before they were taken. ``make xcheck`` passes.

Netlists
--------

Synthesis reads the RTL with ``-D SYNTHESIS --ignore-assertions``. Four syntheses of the top at
909 ps with the flow's settings, each in a scratch folder:

.. list-table::
   :header-rows: 1

   * - RTL
     - netlist against that of ``02f0ca4``'s build
   * - ``02f0ca4`` again
     - byte-identical (synthesis repeats)
   * - the mend with the flag and the copy of the fields in synthesized code
     - different: 11,237 instances against 11,239, about 104,700 lines of ``diff``
   * - the same with only the flag under ```ifndef SYNTHESIS``
     - different: 11,267 instances, about 104,600 lines
   * - ``0547add``: the flag, the copy and the assertion under ```ifndef SYNTHESIS``
     - different: 11,244 instances (11,238 standard cells against 11,233), about 105,100 lines

At ``02f0ca4`` the copy of the fields and the empty conditional left by the ignored assertion
were read by synthesis and removed as unread logic; with any change to them, ABC maps the top
differently. The two grades' top netlists are identical to each other, as before. The bank's
netlist is unchanged (its inputs do not include the top's RTL). So the top was laid out again
at both grades, once, by the flow of ``0547add``; from now on the checker's code no longer
reaches synthesis.

Layout of both grades
---------------------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` at ``0547add`` in the project's own ``build/``,
and ``make signoff WSF_GRADE=1200`` with the same counts in ``build/grade_1200/`` two and a half
minutes later, side by side throughout. Both folders held the builds of ``84b6db8``: the bank's
stages found their inputs unchanged, and the top was built again from its floorplan. During
the runs the working tree also held this record's first draft and the two pictures, which no
stage reads, so the summaries say "modified". Each run took 1 h 19 min:

.. code-block:: text

    signoff      wsf_bank   PASS     29 pass, 5 n/a
    excluded     wsf_top    PASS     0 of 500493 in eco.odb, 0 of 500493 in eco.v
    slvt         wsf_top    PASS     0.21% of the standard cells
    floorplan    wsf_top    PASS     utilization 81.1% routed, banks as macros, plain channels 10.01 and 10.01 um
    scan_shift   wsf_top    PASS     3 chains shifted, 3886 flops, 16 traced through the banks
    spares       wsf_top    PASS     280 spares in 10 clusters, 26.13 um2, largest distance 51.46 um (XOR2xp5_ASAP7_75t_R), limit 60 um
    flat_timing  hierarchy  PASS     setup 9.3 ps, hold 8.5 ps, core_clk skew 52.2/38.0 ps
    xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
    signoff      wsf_top    PASS     30 pass, 4 n/a
    grade 1100 MHz, core_clk 909 ps
    commit 0547add (modified), 8 threads, wall time 1 h 19 min
    make signoff: PASS

    signoff      wsf_bank_1200 PASS     29 pass, 5 n/a
    excluded     wsf_top    PASS     0 of 499931 in eco.odb, 0 of 499931 in eco.v
    slvt         wsf_top    PASS     1.26% of the standard cells
    floorplan    wsf_top    PASS     utilization 81.1% routed, banks as macros, plain channels 10.01 and 10.01 um
    scan_shift   wsf_top    PASS     3 chains shifted, 3886 flops, 16 traced through the banks
    spares       wsf_top    PASS     280 spares in 10 clusters, 26.13 um2, largest distance 44.66 um (XOR2xp5_ASAP7_75t_R), limit 60 um
    flat_timing  hierarchy  PASS     setup 6.2 ps, hold 2.4 ps, core_clk skew 52.8/39.4 ps
    xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles
    signoff      wsf_top_1200 PASS     30 pass, 4 n/a
    grade 1200 MHz, core_clk 833 ps
    commit 0547add (modified), 8 threads, wall time 1 h 19 min
    make signoff: PASS

Every other own check passed with the figures of the earlier builds (bank: 0 excluded, SLVT
0.23% and 0.30%, 56.5% routed, 4 chains of 4,798 flops, spare distance 40.63 and 38.18 um). The
sign-off runs of both banks (with the new testbench, ``levels`` not applicable at a bank) gave
the figures of the earlier builds: setup +40.7 and +13.6 ps, hold +9.4 ps, 34.22 and 37.63 mW.
``record`` passed at all four levels against the rows of ``runs/signoff.csv`` written at
``84b6db8``, the tops' figures being within its 2%.

.. list-table::
   :header-rows: 1

   * - ``wsf_top``
     - 1,100 MHz, ``84b6db8``
     - 1,100 MHz, ``0547add``
     - 1,200 MHz, ``84b6db8``
     - 1,200 MHz, ``0547add``
   * - cells synthesized (sign-off)
     - 11,233
     - 11,238
     - 11,233
     - 11,238
   * - place / global route / clock stage setup
     - not recorded here
     - +12.8 / +4.4 / +1.1 ps
     - not recorded here
     - -4.5 / +0.5 / -3.5 ps
   * - hold buffers, clock + route stages
     - 193 + not recorded
     - 208 + 8
     - not recorded
     - 2 + 42
   * - instances named ``hold*`` in the ECO database
     - 196
     - 226
     - not recorded
     - 214
   * - instances without fill, tap and decap
     - 14,511
     - 14,622
     - 14,896
     - 14,802
   * - detailed route, 8 threads, beside the other grade's
     - 1 h 31 min
     - 40 min 41 s, 0 markers
     - 1 h 45 min
     - 37 min 24 s, 0 markers
   * - routed setup
     - -8.4 ps
     - +9.3 ps, ``u_merge.take[1][0]`` to ``snp_addr[1]``
     - +2.1 ps
     - -8.2 ps, 27 endpoints
   * - ECO stage
     - 2 setup swaps to SLVT
     - nothing to do
     - no swap
     - 2 setup swaps to SLVT (``_11167_``, an ``OAI22x1``, and ``_12623_``, a ``NAND2xp5``);
       one hold endpoint under the 8 ps margin with no cell left to slow
   * - setup / hold at sign-off
     - +19.4 / +8.2 ps
     - +9.3 / +8.5 ps
     - +2.1 / +8.7 ps
     - +6.2 / +7.8 ps
   * - standard-cell area at sign-off
     - 2,503.4 um2
     - 2,513.2 um2
     - 2,539.8 um2
     - 2,533.0 um2
   * - power at TT (clock network, leakage)
     - 157.52 mW (1.53, 0.281 mW)
     - 157.60 mW (1.63, 0.281 mW)
     - 173.16 mW (1.74, 0.284 mW)
     - 173.10 mW (1.68, 0.284 mW)
   * - worst static IR drop, VDD / VSS, at the recall queue's address store
     - 1.35% / 1.77%
     - 1.35% / 1.77%
     - 1.47% / 1.93%
     - 1.47% / 1.93%
   * - worst slew at the slow corner (limit 320 ps)
     - 266.2 ps
     - 290.9 ps at ``output6976/A``
     - 294.3 ps
     - 265.0 ps at ``wire9100/A``
   * - flat timing setup / hold
     - +19.4 / +8.2 ps
     - +9.3 / +8.5 ps
     - +2.1 / +8.7 ps
     - +6.2 / +2.4 ps
   * - core-domain skew, slow / fast
     - 59.6 / 43.6 ps
     - 52.2 / 38.0 ps
     - 45.0 / 35.1 ps
     - 52.8 / 39.4 ps
   * - SLVT share of the top
     - 0.34%
     - 0.21%
     - 1.06%
     - 1.26%
   * - largest register-to-spare distance (limit 60 um)
     - 44.77 um
     - 51.46 um (``XOR2xp5`` from ``snp_targets[7]``)
     - 44.17 um
     - 44.66 um

The worst setup paths are the merge's select into the ``snp_addr`` output registers at both
grades (``u_merge.take[1][0]`` at 1,100 MHz, ``u_merge.take[3][3]`` at 1,200 MHz), as in the
earlier builds. The worst hold at the top is a scan path at 1,100 MHz (``snp_addr[20]`` to the
``SI`` of a recall queue register) and ``u_ingress.in_addr[28]`` to ``req_tag[18]`` at 1,200
MHz. Flat timing reads 2.4 ps of hold at 1,200 MHz, on the input ``mesh_req_txn[4]`` into
``u_ingress.in_txn[4]``: with the banks' flip-flops in the analysis, the port's reference
register is an earlier bank register (``u_bank0/u_plru.g_set[17].bits[3]``), so the input
arrives earlier than over the bank views. The flow's ECO stage expects this (its hold margin of
8 ps), and the figure passes.

The skew at 1,100 MHz runs from ``u_bank3/chk_word[4]`` (557.7 ps) to
``u_bank1/u_lookup.chk_parity_error[1]`` (609.8 ps) at the slow corner and from
``u_bank3/chk_word[342]`` (344.0 ps) to the same parity register (382.0 ps) at the fast corner;
at 1,200 MHz from ``u_bank3/u_plru.g_set[211].bits[5]`` (560.8 ps) to
``u_merge.g_bank[2].g_entry[4].data[75]`` (613.6 ps), and from the same bank register (337.7 ps)
to ``u_bank0/chk_word[69]`` (377.1 ps).

The setup chooser of the ECO stage writes ``reports/eco_setup_swaps.txt`` only when setup
misses. At 1,100 MHz it did not run, so the file left in ``build/wsf_top/reports`` is that of
the ``84b6db8`` build (``_16172_`` and ``place6174``); the stage reads a list only in the run
that writes it, and neither cell was swapped in this build.

Recorded figures
----------------

``signoff run signoff/wsf_top.toml -j 6 --record``, then the same for ``wsf_top_1200.toml``, on
these databases at ``ea156fd`` (the top's line of ``make record``; the banks' figures did not
change): SIGNOFF PASS at ``wsf_top`` (29 passed) and ``wsf_top_1200`` (29 passed), ``record``
not applicable. They rewrote the tops' rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``wsf_top`` before
     - ``wsf_top`` now
     - ``wsf_top_1200`` before
     - ``wsf_top_1200`` now
   * - synth_cells
     - 11233
     - 11238
     - 11233
     - 11238
   * - cell_area_um2
     - 2503.44
     - 2513.18
     - 2539.79
     - 2532.95
   * - setup_slack_ns
     - 0.019399
     - 0.009344
     - 0.00206
     - 0.00616
   * - hold_slack_ns
     - 0.008189
     - 0.008524
     - 0.008728
     - 0.007781
   * - power_mw
     - 157.518
     - 157.601
     - 173.164
     - 173.101
   * - wire_length_um
     - 260761
     - 259083
     - 259636
     - 259083

The two tops' total wire lengths agree to the micron by chance: their routes differ layer by
layer (M3 78,739 against 76,833 um, M4 57,214 against 54,781 um, M7 9,828 against 11,296 um in
the route stages' logs) and in their vias (209,298 against 209,395).

Hand-off
--------

``make handoff`` and ``make WSF_GRADE=1200 handoff`` on these builds at ``ea156fd``::

    build/handoff/MANIFEST.tsv: 24 files, grade 1100 MHz, commit ea156fdd3866, tree clean
    HANDOFF CHECK PASS: 24 listed files present, no fill, tap or decap cell in a logical netlist
    build/grade_1200/handoff/MANIFEST.tsv: 24 files, grade 1200 MHz, commit ea156fdd3866, tree clean
    HANDOFF CHECK PASS: 24 listed files present, no fill, tap or decap cell in a logical netlist

The metal-only rehearsal's edit lists (``tests/cases/metal_eco_rehearsal_wsf_*.txt``) and the
scripts that apply them stay in the tree, outside the build and CI; they run at ``205acb8``.
