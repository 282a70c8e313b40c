Metal-only ECO, rehearsal at the bank and the top
=================================================

The metal-only ECO path (``make metal-eco``, ``flow/common/metal_eco.tcl``)
was rehearsed on the 1.2 working build (``runs/spares_working_build.rst``)
in the scratch folder ``build/metal_eco``: at the bank, first on the bank
of ``aa85e83`` and then, with the same edits, on the signed-off bank of
``291ff70``; at the top, on the signed-off top of ``0dd9b4e`` over the
changed bank's views, as a real bank ECO would be carried. Both levels'
ECO sign-off gave SIGNOFF PASS with their ``[frozen]`` tables, ``equiv``
and ``rtl`` against the frozen RTL among them. That build is the working
build, not the release run's: the release run is still to come, and the
release record is to show its databases byte-identical to these bases
(``eco.odb`` of each level) or the rehearsal is to be repeated on its
databases. The RTL patch path (a patch in ``eco/``, applied to a copy of
the sources and synthesized again) is first used by the first functional
ECO; here ``build/metal_eco/source`` is an unpatched copy and the frozen
netlist stands.

The change
----------

The change keeps the function. It takes a multi-input spare gate off its tie
and connects a spare flip-flop's ``D``::

    # Rehearsal, function kept: the one load of _14424_ (AO21x1 _17504_ into AO221x1 _17505_/B1,
    # 25 um from the gap_south cluster, 427 ps of setup slack) is taken through a spare AND2x2 of
    # that cluster with both inputs on the net, and a spare flip-flop of the same kit samples the
    # new net.
    connect spare_gap_south_k0_and0 A _14424_
    connect spare_gap_south_k0_and0 B _14424_
    connect spare_gap_south_k0_and0 Y eco_rehearsal_bank
    connect _17505_ B1 eco_rehearsal_bank
    connect spare_gap_south_k0_dff0 D eco_rehearsal_bank

The net was picked by a scratch OpenSTA script among the single-load nets
driven by a cell of drive x1 or more, 22 to 32 um from the cluster, with more
than 250 ps of setup and 40 ps of hold slack. It was run as::

    make metal-eco-wsf_bank build/metal_eco/wsf_bank/views.sha256 metal-eco-gds-wsf_bank \
      NUM_THREADS=8 WSF_METAL_ECO_EDITS_wsf_bank=FILE

An earlier try on the first pass of the same build, with ``_13296_`` (an
``OAI22xp5`` driver 36 um from the cluster), left that driver and the gate's
two inputs at 321.8 ps of slew against 320 ps, so the rehearsal took a
stronger driver and a nearer net. That try also showed the access retry: the
router stopped on DRT-1231 at ``u_plru.g_set[16].bits[3]/D``, an untouched
pin, and routed clean in a second round after 251 wires within 3 um were
removed (15.3 min at 4 threads beside other runs). A second try on the bank
before its slew repair gave the same three nets and is the run of the
``frozen`` table below.

Results
-------

On the bank of ``291ff70`` (setup +63.8 ps after its ECO stage's 15 setup
swaps), run as above at 8 threads beside the top's detailed route, in 8 min
49 s with views and GDS::

    wsf_bank metal eco: before setup 63.8 ps, hold 8.6 ps, 0 slew and 0 capacitance violations
    wsf_bank metal eco: 5 edits, 3 nets touched (1 new), 2 wires removed
    wsf_bank metal eco: 0 router DRC markers after 1 routing rounds, detailed route 7.0 min
    wsf_bank metal eco: setup 63.8 -> 63.8 ps, hold 8.6 -> 8.6 ps, took 8.0 min
    register clock latency, slow corner, late: 302.3 to 340.7 ps, mean 322.0 ps, skew 38.3 ps   (before)
    register clock latency, slow corner, late: 302.4 to 340.7 ps, mean 322.0 ps, skew 38.3 ps   (after)
    register clock latency, fast corner, early: 152.0 to 177.1 ps, mean 161.4 ps, skew 25.2 ps  (before and after)

The same three nets changed their wires (``_14424_``, ``eco_rehearsal_bank``,
``spare_gap_south_k0_tie_lo``; 3 of 20,026 nets, 0 more only their TAPER
flags). Sign-off of the changed bank with ``--record``, which renewed the
configuration's rows of ``runs/signoff.csv``, took 13 min 11 s at 4 cores::

    PASS  frozen       5 of 5 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  rtl          7 of 7 items passed, 636 s
    frozen check figures, from report.json: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
    SIGNOFF PASS wsf_bank_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``figures`` line read setup_slack_ns=0.063783 and hold_slack_ns=0.008613, as
on the base. The earlier runs on the bank of ``aa85e83`` follow.

.. list-table:: The run on the signed-off bank of ``aa85e83``
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, slow corner (stage's own timing)
     - +33.3 ps
     - +33.3 ps
   * - hold, fast corner
     - +8.6 ps
     - +8.6 ps
   * - slew and capacitance violations
     - 0
     - 0
   * - register clock latency, slow corner
     - 302.3 to 340.7 ps, mean 322.0
     - 302.4 to 340.7 ps, mean 322.0
   * - register clock latency, fast corner
     - 152.0 to 177.1 ps, mean 161.4
     - 152.0 to 177.1 ps, mean 161.4
   * - router markers, rounds
     -
     - 0, 1
   * - detailed route, 8 threads beside the top's build
     -
     - 6.4 min (7.3 min for the stage, 8.0 min with views and GDS)

Three nets changed their wires: ``_14424_``, ``eco_rehearsal_bank`` (new)
and ``spare_gap_south_k0_tie_lo``, and no other net changed even a flag
(``scripts/def_net_changes.py`` on the two DEFs). In the try before the
slew repair, 279 more nets, all with a non-default rule, differed only in
the TAPER flags of their segments, because the stage lifts the clock nets'
rule while the router works and puts it back after; their shapes were the
same. The base of ``aa85e83`` had been through that once already in its own
ECO stage.

Sign-off
--------

The try before the slew repair ran the first ``[frozen]`` table, which froze
M1::

    FAIL  frozen       5 of 6 items passed
            fail layer/M1: 3 changes: _14424_ (VIA12 new at 60.615 39.195), eco_rehearsal_bank (VIA12 new at 60.813 39.231), spare_gap_south_k0_tie_lo (VIA12 new at 58.995 39.267)

M1 holds the first via of every signal pin as well as the rails, so the new
pin vias failed it. No layer of the bank carries supply wires alone, and
its table now freezes none; the top's freezes M8, M9, V7 and V8.

Sign-off of the changed bank of ``aa85e83``
(``signoff/wsf_bank_metal_eco.toml``, with ``--record``, which wrote the
configuration's own rows in ``runs/signoff.csv``)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    frozen check figures, from report.json: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
    SIGNOFF PASS wsf_bank_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 checks were lock, size, structure, design, parasitics, electrical,
placement, slack, corners, frozen, lvs, equiv, routing, crossings, grid,
power, coverage, exceptions, constrained, clocks, sdc, macros, bench, ir,
gatesim, drc, rtl, mutants and goals. Setup read +33.3 ps and hold +8.6 ps,
as on the base. ``record`` wrote the configuration's 16 rows and compared
nothing in this first run.

The top's part
--------------

The top's change, on the top of ``0dd9b4e`` (sign-off setup +12.6 ps, hold
+7.7 ps), keeps the function in the same way::

    # Rehearsal, function kept: the one load of _08871_ (OR3x1 _13169_ into AOI221xp5 _13170_/B1,
    # 26.4 um from the centre_middle cluster, 407 ps of setup and 90 ps of hold slack) is taken
    # through a spare AND2x2 of that cluster with both inputs on the net, and a spare flip-flop of
    # the same kit samples the new net.
    connect spare_centre_middle_k0_and0 A _08871_
    connect spare_centre_middle_k0_and0 B _08871_
    connect spare_centre_middle_k0_and0 Y eco_rehearsal_top
    connect _13170_ B1 eco_rehearsal_top
    connect spare_centre_middle_k0_dff0 D eco_rehearsal_top

The net was picked by the same scratch script among the top's single-load
nets 22 to 32 um from the cluster (slacks read on the top of ``250117b``,
whose synthesized names are the same; the net and its one load were
checked on the top of ``0dd9b4e`` before the run). Both levels ran as::

    make metal-eco NUM_THREADS=8 WSF_METAL_ECO_EDITS_wsf_bank=BANK_FILE WSF_METAL_ECO_EDITS_wsf_top=TOP_FILE
    signoff run signoff/wsf_top_metal_eco.toml -j 6 --record
    make metal-eco-flat-timing metal-eco-handoff NUM_THREADS=8 (same edit files)

with the bank's edits above. The bank's stages were current and were not
run again; the top's stage read the changed bank's views (``build/metal_eco/wsf_bank/views``)
and the top's GDS took the changed bank's GDS. The stage took 10 min 30 s
at 8 threads beside the top's sign-off::

    wsf_top metal eco: before setup 12.6 ps, hold 7.7 ps, 0 slew and 0 capacitance violations
    wsf_top metal eco: 5 edits, 3 nets touched (1 new), 2 wires removed
    wsf_top metal eco: 0 router DRC markers after 1 routing rounds, detailed route 9.1 min
    wsf_top metal eco: setup 12.6 -> 12.6 ps, hold 7.7 -> 7.7 ps, took 10.2 min
    register clock latency, slow corner, late: 132.4 to 636.7 ps, mean 616.1 ps, skew 504.4 ps   (before)
    register clock latency, slow corner, late: 132.4 to 637.0 ps, mean 616.3 ps, skew 504.6 ps   (after)
    register clock latency, fast corner, early: 67.2 to 334.0 ps, mean 323.4 ps, skew 266.9 ps  (before)
    register clock latency, fast corner, early: 67.2 to 334.2 ps, mean 323.6 ps, skew 267.0 ps  (after)

The top's latency takes in the ``reg_clk`` registers (from 132.4 ps) and
its mean rose by 0.2 ps, the changed bank's and the new wires' share. Three
nets changed their wires: ``_08871_``, ``eco_rehearsal_top`` (new) and
``spare_centre_middle_k0_tie_lo``; 122 more differ only in the TAPER flags
of their segments (``scripts/def_net_changes.py``: 3 of 15,373 nets changed
their wires), the nets under a non-default rule whose rule the stage lifts
while the router works and puts back.

Sign-off of the changed top (``signoff/wsf_top_metal_eco.toml``, with
``--record``, 32 min 35 s at 6 cores; it reads the changed bank's report for
``levels``)::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed   (154 of 154 outputs, 3873 of 3873 next states)
    PASS  rtl          6 of 6 items passed   (against the RTL)
    PASS  levels       1 of 1 items passed   (build/signoff/wsf_bank_metal_eco/report.json says PASS)
    frozen items: base_layers, ports, pins, outline, clock_tree, layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
    frozen check figures, from report.json: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=125
    SIGNOFF PASS wsf_top_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``nets_rerouted`` of 125 counts the 3 nets and the 122 nets whose TAPER
flags differ. Setup read +12.6 ps and hold +7.65 ps (+7.67 ps on the base).
``mutants`` passed with the top's two known control survivors (line 130 of
``wsf_recall_queue.sv``, the tree of ``found``), as at the base.

Flat timing of the changed block (``make metal-eco-flat-timing``), before
(base) and after:

.. list-table::
   :header-rows: 1

   * - figure
     - base (``0dd9b4e``)
     - after the rehearsal
   * - unannotated drivers (all without a load)
     - 1,778
     - 1,773 (five spare outputs now drive)
   * - setup, slow corner
     - +12.6 ps
     - +12.6 ps
   * - hold, fast corner
     - +7.7 ps
     - +7.7 ps
   * - ``core_clk`` skew, slow
     - 62.8 ps (534.8 to 597.6 ps)
     - 62.9 ps (534.9 to 597.8 ps)
   * - ``core_clk`` skew, fast
     - 32.4 ps
     - 32.3 ps

The earliest and latest registers are the same
(``u_bank3/chk_word[24]`` and ``u_merge.write_pointer[2][1]`` at the slow
corner). Hold stayed met with no new cell at both levels.
``make metal-eco-handoff`` gave ``HANDOFF CHECK PASS: 22 listed files
present``, with both levels' spare lists.

On the release run's databases
------------------------------

Release 1.2's release run (``release_1_2.rst``) repeated the top's databases byte for byte,
so the top's part ran on a base byte-identical to the release's. Its bank's ``route.odb`` and
``eco.odb`` differ from the working build's in 63 bytes that no DEF, netlist, SPEF, view or
GDS carries (those are identical). The bank's part was therefore run again, with the same
edits, on the release run's bank, in the release clone's own ``build/metal_eco``, at 8
threads with nothing else on the machine::

    wsf_bank metal eco: before setup 63.8 ps, hold 8.6 ps, 0 slew and 0 capacitance violations
    wsf_bank metal eco: 5 edits, 3 nets touched (1 new), 2 wires removed
    wsf_bank metal eco: 0 router DRC markers after 1 routing rounds, detailed route 6.6 min
    wsf_bank metal eco: setup 63.8 -> 63.8 ps, hold 8.6 -> 8.6 ps, took 7.5 min
    (8 min 18 s with views and GDS)

Its ``eco.def``, ``eco.v`` and the bank's three Liberty views and LEF are byte-identical to
those of the working build's rehearsal, its SPEF identical but for the date line and its GDS
of the same content (KLayout's layout comparison), so the top's part read the same bank views
and GDS as it would have on the release base. Sign-off of that changed bank
(``signoff run signoff/wsf_bank_metal_eco.toml -j 12``, without ``--record``)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    frozen check figures, from report.json: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
    SIGNOFF PASS wsf_bank_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 6 min 1 s at 12 cores; ``record`` compared it with the committed rows and passed, and
setup and hold read +63.8 ps and +8.6 ps, as on the base. With this run the dry run stands on
the release run's databases at both levels.
