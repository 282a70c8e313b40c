Sign-off run and own checks
===========================

The sign-off command judges most targets of the specification, but it
neither counts the restricted cells and the SLVT share, nor holds the routed
floorplan to its targets, nor traces scan chains, nor times the block flat
across its hierarchy. We cover those with scripts of our own. Each exits 0
on a pass, 1 on a violation and 2 when it cannot run to its end. Exit 2 is a
failure as well, so a check that could not run never passes.

Sign-off run
------------

``make signoff`` runs ``scripts/signoff.sh``, which builds both levels to
GDS, runs the sign-off command on each level and then our own checks on the
routed results. It takes hours, so it runs outside CI. Each step writes its
log to ``build/signoff_run``.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - log
   * - library and netlists
     - ``make lib``, ``make synth-wsf_bank synth-wsf_top``
     - ``build_lib.log``, ``build_synth.log``
   * - bank
     - ``make final-wsf_bank gds-wsf_bank views-wsf_bank``
     - ``build_wsf_bank.log``
   * - top
     - ``make final-wsf_top eco-wsf_top gds-wsf_top``
     - ``build_wsf_top.log``
   * - sign-off, bank then top
     - ``signoff run signoff/LEVEL.toml -j SIGNOFF_CORES``
     - ``signoff_LEVEL.log``
   * - own checks of each level
     - the targets of the next table
     - ``CHECK_LEVEL.log``
   * - spare check on its cases
     - ``make check-spares-selftest``
     - ``spares_selftest.log``
   * - flat timing
     - ``make flat-timing``
     - ``flat_timing_hierarchy.log``
   * - four-state run
     - ``make xcheck``
     - ``xcheck_rtl.log``
   * - logs across a core reset
     - ``make log-reset``
     - ``log_reset_rtl.log``

The bank is signed off first, because the top's levels check reads the
bank's report. ``SIGNOFF_CORES`` is 6 unless set, and the top's time-outs are
stretched by ``patience`` in its configuration.

The sign-off runs of ``make signoff`` do not record. Their ``record`` check
compares the run's main figures with the committed ``runs/signoff.csv``, so a
rebuild that drifts by more than 2% fails. After a change that moves the
figures on purpose, ``make record`` runs both levels' sign-off on the built
databases with ``--record`` (bank, then top), the file is committed, and only
then does a ``make signoff`` run count. ``RECORD_ONLY`` limits both runs to
the checks that it names, whose figures alone are renewed.

Every stage has a stamp and runs again only when a script, an input, the
thread count or the tool changes. On a clean checkout everything is built,
and on a built tree only what is out of date. Since the thread count is
stamped, ``make signoff`` builds with ``NUM_THREADS = 8`` unless it is given,
as the routed databases were built. A level whose build fails gets neither
sign-off nor checks, and they are listed as failed.

The run ends with one table of every step: check, level, result and its main
figure, also kept in ``build/signoff_run/summary.txt``. It exits 1 when an
own check does not pass, or when a sign-off verdict is FAIL, ERROR or
missing. A verdict of OPEN, whose misses all stand in ``signoff/pending``, is
shown as OPEN and does not fail the run.

Checks on the routed results
----------------------------

The checks read the database and netlist that sign-off reads: at each level
the ECO stage's ``eco.odb`` and ``eco.v``, which the ECO stage writes whether
or not it had to repair anything (the bank's from release 1.1; before it,
the bank's routing stage's ``final.odb`` and ``final.v``). Both hold every cell that the clock tree,
repair, hold fixing, tap insertion and fill added.
``WSF_ROUTED_DB_LEVEL`` and ``WSF_ROUTED_NETLIST_LEVEL`` name other files.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - reads
     - passes when
   * - restricted list
     - ``excluded-routed-LEVEL``
     - database and netlist
     - no instance of a removed cell
   * - SLVT share
     - ``slvt-routed-LEVEL``
     - database
     - at most 28% of the standard cells
   * - floorplan
     - ``check-floorplan-routed-LEVEL``
     - database, ``synth.v`` beside it
     - utilization, keep-outs, pin sides, macro orientation, channels,
       outline, routing layers and chains hold
   * - scan shift
     - ``scan-shift-routed-LEVEL``
     - database
     - every chain shifts
   * - spare distance
     - ``check-spares-LEVEL``
     - database
     - every kind of spare cell is present and within the level's limit of
       every register it serves
   * - flat timing
     - ``flat-timing``
     - the ``eco.v`` and ``eco.spef`` of both levels
     - no negative setup or hold slack, ``core_clk`` skew at most 100 ps
   * - four-state run
     - ``xcheck``
     - the RTL
     - no control output is unknown after reset
   * - logs across a core reset
     - ``log-reset``
     - the RTL
     - the four log registers read zero after every swept core reset

``scripts/check_floorplan.py`` is the script that CI runs on the placed bank.
The bank's utilization is judged as its core was sized, from the
synthesized netlist and the arrays over the core area, within one point of
54%. The routed figure is printed beside it. Fill, tap, end-cap and decap
cells hold no logic and are left out of that figure. At the top the banks
count as macros and the utilization is only printed, and the plain channels
between the outer and inner banks are measured there.

Scan shift
----------

``make scan-shift-wsf_bank`` and ``make scan-shift-wsf_top`` run
``scripts/scan_shift.sh`` on the database of the stage named by
``WSF_SCAN_STAGE`` (``place`` unless set). The script works on the stitched
netlist, which OpenROAD writes from that database without tap, fill and decap
cells.

The chains are first traced in the netlist (``scripts/scan_chains.py``). From
each ``scan_in`` port the trace follows buffers, inverters and delay cells to
exactly one ``SI`` pin, then from that flop's ``QN`` to the next, until it
reaches the ``scan_out`` port of the same index. The trace fails when:

- a chain stops, forks, loops or ends on another ``scan_out``;
- a flop of the chain is not clocked from the chain's clock port (through the
  tree's buffers and clock gates);
- the last flop of a chain is the first stage of a synchronizer;
- a scan flop is on no chain, or a register has no scan input;
- at the top, a bank chain does not enter ``scan_in[k]`` of a bank and come
  back from the same bank's ``scan_out[k]`` to the top's port of its index.

A synchronizer's first stage is found by name. Synthesis lists the path of
every ``wsf_sync`` instance beside its netlist (``synchronizers.txt``), and a
scan flop named ``<path>.stage1`` is that wrapper's first stage. A listed
wrapper that matches no scan flop stops the trace, because a renamed register
would otherwise leave the check unseen. The top lists
``u_regs.u_request_sync`` and ``u_reg_port.u_ack_sync``, and the bank lists
none. The placement stages stitch the chains from the same list, and
``make scan-stitch`` runs the stitcher on a small netlist in
``tests/cases`` with two reset-gated synchronizers. There it must move a
plain flop to the end of a chain that would end on their first stages, and
refuse a chain of first stages alone and a listed wrapper without a flop.

The chains are then shifted in Icarus. The cell models are written by Yosys
(``read_liberty``) from the restricted slow Liberty files, the clock gates
are modelled in ``tests/scan/asap7_icg.v`` because ``read_liberty`` skips
them, and the macros and banks are port-only stubs. ``scan_en`` and
``test_mode`` are held at 1, every clock port gets one 100 MHz shift clock and
the other inputs are held low. All chains of the level shift together
(``tests/scan/scan_shift_tb.sv``):

- zeros for the longest chain plus 16 shifts, after which ``scan_out`` must be
  known and at its expected level;
- a walking one, which must come out after exactly the chain's traced length
  and be one shift wide;
- an alternating and a pseudo-random pattern of the chain's length plus 16
  bits, every bit compared at ``scan_out``.

``SDFHx`` has only ``QN``, so every flop inverts. The expected polarity is
taken from the netlist: a chain inverts when the number of its flops plus the
inverters on its path is odd, and it must come out with exactly that
polarity. The models have no delays, so the run checks the connection and
the function of the shift, not its timing, which the sign-off command's
shift mode covers.

At the top the banks are black boxes, so only chains 16 to 18 are shifted
there. Chains 0 to 15 are traced through the bank instances, and the banks'
own chains are shifted in the bank's run.

Spare distance
--------------

``make check-spares-wsf_bank`` and ``make check-spares-wsf_top`` run
``scripts/spare_distance.tcl`` in OpenROAD on the level's ``eco.odb``, or on
the database that ``WSF_SPARE_INPUT_LEVEL`` names. The script reads the
database alone, without libraries, and writes its report to
``build/own_checks/spares_LEVEL/report.txt``. The database is not a make
prerequisite, since naming it would start the level's stages, so a missing
database fails in the script.

A register is an ``SDFH`` instance whose name does not begin with
``spare_``, and a spare is an instance named
``spare_<cluster>_k<kit>_<cell>``. The spares are grouped by kind. A gate or
tie cell's kind is its master, and a spare flop's kind is its master and its
clock, so a register is measured only against the spare flops of its own
clock. A flop's clock is traced from its ``CLK`` pin up through buffers,
inverters and clock gates to an input port. The trace
(``scripts/clock_trace.tcl``) follows up to 64 cells, because on the routed
top ``core_clk`` reaches a register through 23 cells, more than the 16 that
the scan stitcher's trace allows.

For each kind the report gives the largest Manhattan distance between cell
centres from a register to its nearest spare of that kind, and names both.
It also counts the spares of each kind and each cluster, with their area
(master width times height), and gives the total. The check fails when:

- the database is missing or holds no spare;
- a kind of the kit is missing, that is one of the twelve gate masters, the
  tie cell, or spare flops on a clock that has registers (``core_clk`` at
  both levels and ``reg_clk`` at the top);
- the clock of a register or a spare flop cannot be traced to a port;
- a largest distance is over the level's limit.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``WSF_SPARE_INPUT_wsf_bank``, ``WSF_SPARE_INPUT_wsf_top``
     - ``build/wsf_bank/eco.odb``, ``build/wsf_top/eco.odb``
   * - ``WSF_SPARE_DISTANCE_wsf_bank``, ``WSF_SPARE_DISTANCE_wsf_top``
     - 45 and 60 (um)

``make check-spares-selftest`` runs the check with a limit of 20 um, and the
spare list, on a small placed design in ``tests/cases``
(``spare_netlist.v`` and ``spare_placement.txt``). It has six registers on
``core_clk`` and ``reg_clk`` and two kits, one with ``core_clk`` flops and
one with ``reg_clk`` flops. One register is clocked through twenty delay
buffers, deeper than the stitcher's trace. The design as written must pass,
and every edit below must fail for its own reason:

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - result
   * - ``good``
     - none
     - pass, largest distance 16.89 um (``XOR2xp5_ASAP7_75t_R``)
   * - ``far``
     - ``data3_reg`` moved to (58, 2) um
     - exit 1, all 14 kinds over 20 um, from 34.57 to 37.70 um (35.11 um
       to the nearest ``core_clk`` spare flop)
   * - ``no_xor``
     - both spare ``XOR2xp5`` removed
     - exit 1, no spare ``XOR2xp5_ASAP7_75t_R``
   * - ``no_reg_clk_flop``
     - the ``reg_clk`` kit's flops removed
     - exit 1, no spare flop on ``reg_clk``, which clocks 2 registers
   * - ``untraced``
     - ``data1_reg`` clocked from a net without a driver
     - exit 1, the clock of ``data1_reg`` cannot be traced
   * - ``untraced_spare``
     - the same for the spare flop ``spare_centre_north_k0_dff0``
     - exit 1, the clock of that spare flop cannot be traced
   * - ``no_spares``
     - every spare removed
     - exit 1, no spare cell
   * - ``missing``
     - no database
     - exit 2
   * - spare list, ``good``
     - none
     - 42 spares listed, the flops on ``core_clk`` and ``reg_clk``
   * - spare list, ``no_spares``
     - every spare removed
     - exit 2 and no list

With the trace limited to 16 cells, the ``good`` case failed on
``data1_reg``, so the case holds the depth of the routed top.

The check was run on the routed bank (``build/wsf_bank/eco.odb``) of the
1.2 working build of ``64c4e07``, which has ten clusters of two kits. Every
kind passed the bank's limit of 45 um:

.. list-table::
   :header-rows: 1

   * - kind
     - spares
     - area (um²)
     - largest distance (um)
     - register
   * - ``INVx1_ASAP7_75t_R``
     - 40
     - 1.75
     - 36.94
     - ``g_slot[5].slot_set[7]``
   * - ``BUFx2_ASAP7_75t_R``
     - 40
     - 2.92
     - 39.04
     - ``g_slot[5].slot_set[7]``
   * - ``NAND2xp5_ASAP7_75t_R``
     - 40
     - 2.33
     - 37.45
     - ``g_slot[5].slot_set[7]``
   * - ``NOR2xp67_ASAP7_75t_R``
     - 40
     - 3.50
     - 37.99
     - ``g_slot[5].slot_set[7]``
   * - ``AND2x2_ASAP7_75t_R``
     - 40
     - 3.50
     - 38.15
     - ``g_slot[30].slot_tag[10]``
   * - ``OR2x2_ASAP7_75t_R``
     - 40
     - 3.50
     - 37.02
     - ``g_slot[30].slot_tag[10]``
   * - ``XOR2xp5_ASAP7_75t_R``
     - 20
     - 2.62
     - 39.15
     - ``g_slot[5].slot_set[7]``
   * - ``XNOR2xp5_ASAP7_75t_R``
     - 20
     - 2.62
     - 38.66
     - ``g_slot[5].slot_set[7]``
   * - ``AOI21xp5_ASAP7_75t_R``
     - 20
     - 1.46
     - 38.34
     - ``g_slot[30].slot_tag[10]``
   * - ``OAI21xp5_ASAP7_75t_R``
     - 20
     - 1.46
     - 37.48
     - ``g_slot[30].slot_tag[10]``
   * - ``AOI22xp5_ASAP7_75t_R``
     - 20
     - 1.75
     - 38.85
     - ``g_slot[30].slot_tag[10]``
   * - ``OAI22xp5_ASAP7_75t_R``
     - 20
     - 1.75
     - 39.18
     - ``g_slot[30].slot_tag[10]``
   * - ``TIELOx1_ASAP7_75t_R``
     - 20
     - 0.87
     - 37.48
     - ``g_slot[5].slot_set[7]``
   * - ``SDFHx1_ASAP7_75t_L on core_clk``
     - 40
     - 14.58
     - 37.15
     - ``g_slot[5].slot_set[7]``

For every kind, the farthest register's nearest spare is in the
``east_south`` cluster. The farthest registers are recall slots of
``u_slots`` in the south-east corner below the arrays (x 117 to 138 um, y 9
to 11 um), about 28 um south of that cluster. Each cluster holds 42 spares
(4.46 um²), and the 420 spares take 44.61 um² in all, 40 of them ``core_clk``
flops beside 4,758 registers. With a limit of 30 um the placed bank of the
same build failed on all 14 kinds with exit 1.

Spare list
----------

``scripts/spare_list.tcl`` writes the spare cells of a level's database to a
tab-separated list, which ``make handoff`` delivers for both levels from
their ``eco.odb`` (``LEVEL_spares.tsv``). Its first line says that it was
generated, by which script and from which database. Each row gives:

- the instance and its master;
- x and y in um, the placement point as in DEF (the lower left corner of the
  placed cell), and the orientation;
- the cluster, from the instance name;
- the clock port of a spare flop, traced as above, or ``-`` for gates and
  ties.

A database without spares, a spare whose name does not parse, an unplaced
spare or a spare flop whose clock cannot be traced stops the script with
exit 2, and no list is written. ``scripts/check_handoff.py`` requires a list
for each level in the manifest and fails on a list without spares. On the
placed bank above, the script listed 420 spares, the 40 flops on
``core_clk``, in under a second.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in ``sta``, once for
each corner in a run of its own. It reads the top's and the bank's final
netlists, links ``wsf_top``, reads the top's SPEF and the bank's SPEF under
each of ``u_bank0`` to ``u_bank3``, and applies the top's functional
constraints with propagated clocks. The bank's constraints derate its arrays
by 10% each way, and the top's constraints do not reach inside the bank, so
the script sets that derate again.

Every driver that the SPEF leaves unannotated is looked up in the netlist.
A driver whose net has no load (an unused bit of a port or a macro output,
the open output of a spare gate) has nothing to annotate and is counted
apart; a driver with a load, a driver that cannot be found and a partly
annotated driver count as wrong, and more than one wrong driver in a
hundred instances stops the run with 2. Until release 1.2 the script
counted every unannotated driver against that bound; the spares' open
outputs (1,692 of the 1,778 unannotated drivers of the 1.2 working build)
then took it over the bound although the SPEF matched the netlist. On that
build the script reads 0 wrong and 1,778 without a load; with the 1.1 bank's
SPEF read for the 1.2 bank it reads 2,284 unannotated drivers with a load
and 28,488 partly annotated, and stops with 2.

The constraints are read as the sign-off command reads them. The parasitics
come first, ``::clock_tree_built`` is set, and the SDC is sourced from the
project's root, so that its port budgets are taken against the propagated
mean clock arrival and a relative path in it resolves as at sign-off. All
clocks are then propagated, with on-chip variation, recovery and removal
checks and clock-gating checks on. A constraint that matches no object is
only a warning in the timer, so the script stops with 2 on it.

Note that the mean arrival is not the same as at the top's sign-off. That
run reads the banks as macros and takes the mean over the top's own
registers. Without a database, ``sta`` cannot tell a macro from a register,
so the flat mean also takes in the banks' flip-flops and the arrays' clock
pins. The script prints the register that each clock's budgets were set
against and the mean arrival.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``WSF_FLAT_TOP_NETLIST``, ``WSF_FLAT_BANK_NETLIST``
     - ``build/wsf_top/eco.v``, ``build/wsf_bank/eco.v``
   * - ``WSF_FLAT_TOP_SPEF``, ``WSF_FLAT_BANK_SPEF``
     - ``build/wsf_top/eco.spef``, ``build/wsf_bank/eco.spef``
       (``CORNER`` in a path is replaced by ``slow`` or ``fast``)
   * - ``WSF_FLAT_SDC``
     - ``constraints/wsf_top_func.sdc``
   * - ``WSF_FLAT_SKEW_LIMIT``
     - 100 (ps)
   * - ``WSF_FLAT_CLOCKS``
     - ``propagated``
   * - ``WSF_FLAT_PARASITICS``
     - ``extracted``, a label for the output only

Setup is judged at the slow corner and hold at the fast one. The
``core_clk`` skew is the latest minus the earliest clock arrival over every
``core_clk`` flip-flop of the top and the four banks. Each flip-flop's
arrival is taken midway between its early and late arrival, so that the 5%
derates do not count as skew, and the arrays' clock pins are left out. The
run fails with 1 on negative slack or a skew over the limit, and with 2 when
an input is missing, the timer stops, or more drivers lack parasitics than
one in a hundred instances without fill and tap cells (a SPEF that does
not match its netlist).

Before routing, ``make flat-timing-estimated`` writes each level's netlist and
placement-estimated SPEF from ``WSF_FLAT_BANK_DB`` and ``WSF_FLAT_TOP_DB``
(``build/wsf_bank/place.odb`` and ``build/wsf_top/global_route.odb``) and
times them the same way, with every figure marked as an estimate. Until both
levels have a clock tree, ``WSF_FLAT_CLOCKS = ideal`` gives the slack. The
skew is then not measured and the run ends with 2.

While the top is not yet routed, ``make flat-timing-top-estimated`` times the
routed bank (``WSF_FLAT_BANK_NETLIST`` and ``WSF_FLAT_BANK_SPEF``) under the
top's netlist and placement estimates from ``WSF_FLAT_TOP_DB``. Its figures
are marked as estimates too.

Results on the routed levels
----------------------------

The checks of the working tree that followed commit ``57ebf1f`` were run on
the bank's ``build/wsf_bank/final.odb``, ``final.v`` and ``route.spef`` from
the flow of commit ``64b1e5b``, and on the top's ``build/wsf_top/eco.odb``,
``eco.v`` and ``eco.spef`` from the flow of commit ``f684e24``. That ECO stage
found no repair needed (setup +8.3 ps, hold +6.9 ps). The top's figures
predate the slew repair that ``57ebf1f`` added to the ECO stage.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - figure
     - result
   * - restricted list
     - ``wsf_bank``
     - 0 excluded of 224,519 instances in ``final.odb`` and in ``final.v``,
       201,681 of them fill and tap cells
     - pass
   * - restricted list
     - ``wsf_top``
     - 0 excluded of 494,780 instances in ``eco.odb`` and in ``eco.v``
     - pass
   * - SLVT share
     - ``wsf_bank``
     - 4 of 22,834 standard cells (0.02%), with 9,390 LVT and 13,440 RVT
     - pass
   * - SLVT share
     - ``wsf_top``
     - 75 of 17,282 standard cells (0.43%), with 7,781 LVT and 9,426 RVT
     - pass
   * - floorplan
     - ``wsf_bank``
     - utilization 54.0% from the 17,294 synthesized cells, 58.3% routed
       without fill and tap cells, 206 pins on their edges, arrays ``MY R0
       MY R0`` with pin channels of 16.0 and 15.9 um, no cell or row in a
       keep-out, no wire above M6, 4 chains over 4,758 flops
     - pass
   * - floorplan
     - ``wsf_top``
     - plain channels of 10.01 and 10.01 um, a 59.32 um centre column,
       656.10 x 131.22 um (5.000:1), 298 pins on their edges, banks ``R0 R0
       MY MY``, no wire above M7, 19 chains over 3,867 flops, 81.4% routed
       with the banks as macros
     - pass
   * - scan shift
     - ``wsf_bank``
     - chains 0 to 3 of 1,189, 1,190, 1,189 and 1,190 flops, 4,758 in all,
       simulated in 285 s
     - pass
   * - scan shift
     - ``wsf_top``
     - chains 16 and 17 of 1,907 flops and chain 18 of 53, simulated in
       348 s, and chains 0 to 15 traced through the four banks
     - pass
   * - flat timing
     - both
     - setup +8.3 ps, hold +1.7 ps, ``core_clk`` skew 81.5 ps (slow) and
       74.1 ps (fast)
     - pass

Before the change to the floorplan script, the tap cells were counted in the
routed utilization, which read 58.8% for the bank. Fill cells were already
left out. The routed bank's chains are those of the placed bank with one
flop more (4,758 against 4,757), and the netlists written from both routed
databases needed no renaming for the readers.

The routing stage's SPEF of the bank is the same as the one the sign-off
command extracts from ``final.odb`` (``parasitics/SS.spef``) apart from its
date, so the flat run times the bank on sign-off's own parasitics. The
sign-off command gave this bank SIGNOFF PASS, with +39.6 ps of setup slack
and +1.7 ps of hold slack.

.. list-table:: Flat timing of the routed levels
   :header-rows: 1

   * - corner
     - worst slack (ps)
     - worst endpoint
     - ``core_clk`` skew (ps)
     - earliest and latest clock arrival (ps)
   * - slow, setup
     - +8.3
     - ``snp_addr[0]`` at the top
     - 81.5
     - 584.6 in ``u_bank3``, 666.1 in ``u_bank1``
   * - fast, hold
     - +1.7
     - ``res_sharers[14]`` in every bank
     - 74.1
     - 359.7 at the top, 433.8 in ``u_bank1``

The flat design has 108,640 instances without fill and tap cells and 22,846
``core_clk`` flip-flops, 19,032 of them in the banks. Both corners took 365 s
together, with at most 2.5 GB. The worst setup slack is the top's own (+8.3
ps, as at its ECO stage and in the sign-off command's slow corner), and the
worst hold slack is the bank's own (+1.7 ps, as in the bank's sign-off), so
the hold margin inside the bank did not shrink in the flat run. The skew
spans the banks, from ``u_bank3`` to ``u_bank1`` at the slow corner.

The ``core_clk`` port budgets were taken against a mean arrival of 617.5 ps
at the slow corner and 388.8 ps at the fast one. The sign-off command's
timing of the top put its reference register at 615.6 ps and 373.7 ps, so at
the fast corner the flat budgets sit about 15 ps later than sign-off's,
because the banks' flip-flops are in the mean.

Before the top was routed, the flat timing was tried with ``make
flat-timing-top-estimated`` on the routed bank under the top's clock-stage
database of a development run (``build/top_dev/routed/wsf_top/clock.odb``).
On those placement estimates the slow corner missed setup by 24.9 ps at the
top's ``mesh_req_ready`` and ``ready`` flip-flops (exit 1), and the fast
corner gave +1.7 ps of hold and 64.2 ps of skew. The floorplan check also
passed on that database.

The new and changed checks were seen to fail:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``excluded-routed-wsf_bank``
     - ``tests/cases/excluded_netlist.v`` as the netlist and a database
       linked from it
     - one ``AOI31xp67_ASAP7_75t_R`` in each, exit 1
   * - ``slvt-routed-wsf_bank``
     - a database linked from ``tests/cases/slvt_netlist.v``
     - 42.86% SLVT, exit 1
   * - ``check-floorplan-routed-wsf_bank``
     - ``final.odb`` with the westmost array turned from ``MY`` to ``R0``
     - keep-outs and macro orientation fail, exit 1
   * - every routed check of the top
     - no top database yet
     - exit 2
   * - ``scripts/flat_timing.tcl``
     - ``tests/cases/wsf_top_func_unknown_port.sdc``, which sources the
       top's SDC by a relative path and constrains a port that does not
       exist
     - the SDC read from the root, then exit 2 on ``port
       'mesh_req_priority' not found``

``make signoff`` itself has not been run to its end. Its script was run on
the built tree with every stage stamp held by ``make -o``, so that no stage
could start, and with the sign-off command limited to its lock check. Every
own check passed, the two PARTIAL verdicts failed the run, and it exited 1
after 19 minutes:

.. code-block:: text

   check        level      result   figure
   build        all        PASS     library and netlists
   build        wsf_bank   PASS     final.odb, final.v, route.spef, final.gds, views
   build        wsf_top    PASS     eco.odb, eco.v, eco.spef, final.gds
   signoff      wsf_bank   PARTIAL  27 pass, 7 n/a
   signoff      wsf_top    PARTIAL  no report (FileNotFoundError)
   excluded     wsf_bank   PASS     0 of 224519 in final.odb, 0 of 224519 in final.v
   slvt         wsf_bank   PASS     0.02% of the standard cells
   floorplan    wsf_bank   PASS     utilization 54.0%, 58.3% routed
   scan_shift   wsf_bank   PASS     4 chains shifted, 4758 flops
   excluded     wsf_top    PASS     0 of 494780 in eco.odb, 0 of 494780 in eco.v
   slvt         wsf_top    PASS     0.43% of the standard cells
   floorplan    wsf_top    PASS     utilization 81.4% routed, banks as macros, plain channels 10.01 and 10.01 um
   scan_shift   wsf_top    PASS     3 chains shifted, 3867 flops, 16 traced through the banks
   flat_timing  hierarchy  PASS     setup 8.3 ps, hold 1.7 ps, core_clk skew 81.5/74.1 ps
   xcheck       rtl        PASS     1422 core_clk and 126 reg_clk cycles

   make signoff: FAIL

The sign-off figures come from the reports in ``build/signoff``, which the
lock checks did not write.

Results on the placed databases
-------------------------------

The scripts were run on the working tree of commit ``eeb61f9``. The bank
databases are ``build/wsf_bank/place.odb`` of the run record "Bank placement
at 909 ps" (commit ``26befbb``) and the ``clock.odb`` built from it. The
top's ``place.odb`` and ``global_route.odb`` come from a development run of
the top's flow in ``build/top_dev/wsf_top``, with that bank's placed views.
Only the bank's ``clock.odb`` has a clock tree.

.. list-table:: Scan shift
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
     - at ``scan_out``
     - result
   * - ``wsf_bank``
     - 0, 1, 2
     - ``core_clk``
     - 1,189 each
     - inverted
     - pass
   * - ``wsf_bank``
     - 3
     - ``core_clk``
     - 1,190
     - as shifted in
     - pass
   * - ``wsf_top``
     - 16, 17
     - ``core_clk``
     - 1,907 each
     - inverted
     - pass
   * - ``wsf_top``
     - 18
     - ``reg_clk``
     - 53
     - inverted
     - pass
   * - ``wsf_top``
     - 0 to 15
     - ``core_clk``
     - in the banks
     - not shifted
     - traced through ``u_bank0`` to ``u_bank3``, four each in order

The bank gave the same chains from ``place.odb`` and from ``clock.odb``, whose
tree and delay buffers the trace and the simulation pass through. All 4,757
scan flops of the bank and all 3,867 of the top are on a chain. The
bank's chains are about 1,190 long rather than the 1,075 planned, because the
bank has 4,757 flops rather than 4,300, so a bank shift takes about 11.9 us at
100 MHz. The simulation took about 4 minutes for the bank and 5 for the top.

The netlist written from the bank's ``clock.odb`` is not legal Verilog: 417
delay buffers of the tree have the same name as the net they drive
(``clock_delay2999``), and Yosys stops on it. The scan script renames such
instances for its own run and says so. Sign-off and hand-off netlists need
distinct names.

The checks were seen to fail on netlists edited from those of the two levels,
with exit 1 in every case:

.. list-table::
   :header-rows: 1

   * - edit
     - trace
     - simulation
   * - bank: ``SI`` of the 601st flop of chain 1 tied low
     - chain 1 broken after 600 flops, 589 flops on no chain
     - chain 1: the walking one did not come out within 1,206 shifts
   * - bank: ``SE`` of the 301st flop of chain 2 tied low
     - passes
     - chain 2: ``scan_out`` is unknown after 1,206 zeros, 3,618 errors
   * - top: ``u_reg_port.u_ack_sync.stage1`` moved to the end of chain 18
     - chain 18 ends on a synchronizer's first stage
     - passes, 53 flops
   * - top: chains 17 and 18 named on each other's clock
     - chain 17 has 1,907 flops on ``core_clk``, chain 18 has 53 on ``reg_clk``
     - not run

.. list-table:: Flat timing on placement estimates
   :header-rows: 1

   * - clocks
     - corner
     - worst slack (ps)
     - total negative slack (ps)
     - ``core_clk`` skew (ps)
     - exit
   * - ideal
     - slow, setup
     - -191.1
     - -690.1
     - not measured
     - 2
   * - ideal
     - fast, hold
     - -14.3
     - -2,215.0
     - not measured
     - 2
   * - propagated
     - slow, setup
     - -45,704.5
     - -481,437,719
     - 35,723.0
     - 1
   * - propagated
     - fast, hold
     - -26,650.9
     - -401,994,215
     - 31,132.2
     - 1

The flat design has 82,976 instances, and each corner took under a minute.
With ideal clocks the worst setup endpoints are the top's ``ready`` and
``mesh_req_ready`` flip-flops (-191 ps) and ``core_rdata[0]`` (-120 ps), and
the worst hold endpoints are the write data of the banks' fourth array
(``u_array.g_macro[3]``, -14 ps), which no hold repair has seen yet. With
propagated clocks the clock nets are still unbuffered, so the arrivals reach
tens of nanoseconds. Those figures show only that the run goes from end to
end, and the skew target stays unchecked until both levels have their trees.

A missing bank SPEF stopped the run with exit 2, as did the top's SPEF read in
place of the bank's (32,030 drivers without parasitics).

Not yet run
-----------

- Nothing of the above: release 1.2's ``make signoff`` from a clean checkout
  ran every own check, the spare distance at both levels included
  (Release run of 1.2).
