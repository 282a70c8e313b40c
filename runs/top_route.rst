Top clock tree, routing, ECO and first sign-off runs
=====================================================

The first pass of ``wsf_top`` from its synthesized netlist to GDS, with the bank as a black box
timed by the views of the bank's second routed pass (``bank_route_2.rst``), all at 8 threads.
The flow scripts are those of ``4d166fd`` for the stages up to routing, and of ``f684e24`` for
fill and the ECO stage.

Clock structure
---------------

``core_clk`` enters on the west edge at the height of the north channel. Four ``BUFx12f``
repeaters about 84 um apart carry it east to a root above the centre column. From the root a
branch above each plain channel feeds two taps, one above each bank's clock pin, so the four
bank pins sit at equal spine lengths. A register tap beside the root drives the top's own tree,
which the tree builder makes for the tap's net and for every clock gate with more than 16
registers. The gate groups are balanced to the latest of them with delay buffers, and
``BUFx12f`` buffers after the register tap bring the top's registers to the mean of the banks'
registers, taken as the bank pin's arrival plus the bank's ``max_clock_tree_path`` of its slow
view. The register files are taken off the tree before it is built and hung on it afterwards.
``reg_clk`` gets a tree of its own in the west region.

The tool's own lines::

  wsf_top place: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 7.7 ps)
  wsf_top global_route_unrepaired: slow corner WNS -42.3 ps, TNS -381.8 ps (worst slack -42.3 ps)
  wsf_top global_route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 1.1 ps)
  clock balance 1: group means 378.4 to 513.9 ps against 513.9, 131 delay buffers added
  bank match 12: bank registers 677.4 ps (insertion 296.9 ps), top registers 681.2 ps
  [INFO RSZ-0032] Inserted 3156 hold buffers.
  core_clk registers, slow corner late: 670.1 to 699.0 ps, mean 686.0 ps
  wsf_top clock: slow corner WNS -10.4 ps, TNS -17.1 ps (worst slack -10.4 ps)
  wsf_top clock: fast corner hold worst slack 9.2 ps, 22237 instances
  [INFO DRT-0199]   Number of violations = 7531.
  [INFO DRT-0199]   Number of violations = 1086.
  [INFO DRT-0199]   Number of violations = 65.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 17:11:08, elapsed time = 02:30:47, memory = 12411.89 (MB)
  wsf_top final: 22 fixed clock cells connected, 0 open supply pins
  wsf_top route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 8.3 ps)
  wsf_top route: fast corner hold worst slack 6.9 ps, 494780 instances

Detailed routing
----------------

The first attempt, with the global router free to fill every track, left 10,044 violations
after the first pass and was stopped after an hour. The global router now holds back a quarter
of each layer, as in the bank, and the same database then routed globally with no overflow. The
detailed router still needed 2 h 31 min: most violations after the first pass were end-of-line
and spacing rules on M2 and M3 (2,325 end-of-line keep-out markers on M2). They sit in the north
half of the centre column, where cell density after the clock stage reaches 0.78 to 0.89 in
5 um bins against 0.64 after placement, because the 3,156 hold buffers of the top's tree stand
beside the registers they protect. A trial at a placement density of 0.45 showed about the same
count at the same point of the first pass (4,036 against 4,359 at 70%) and was stopped once this
run had finished. The next pass should leave room for the hold buffers where the registers are,
for example by padding the registers that take bank outputs.

Fill first stopped with DPL-0050, since the LVT spine buffers need LVT fillers. Fill and
extraction are now a stage of their own with fillers of every flavour, and the routed database
of this run was kept: the routing stage's script was split after the point where it saves
``route.odb``, and its stamp renewed without running the router again. That stage also connects
the supplies of the 22 fixed clock cells, which ``global_connect`` skips while they are marked
do-not-touch.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - global route
     - clock tree
     - routed
   * - setup worst slack, slow corner (ps)
     - +7.7
     - +1.1
     - -10.4
     - +8.3
   * - hold worst slack, fast corner (ps)
     - not run
     - not run
     - +9.2
     - +6.9
   * - top register latency, slow corner (ps)
     - n/a
     - n/a
     - 670.1 to 699.0
     - n/a
   * - bank register mean, slow corner (ps)
     - n/a
     - n/a
     - 677.4
     - n/a
   * - global route overflow
     - n/a
     - 0
     - n/a
     - 0
   * - router DRC markers
     - n/a
     - n/a
     - n/a
     - 0
   * - instances (with fill)
     - n/a
     - n/a
     - 22,237
     - 494,780

The die is 656.10 x 131.22 um (86,093 um2), from the floorplan stage of this run, with the
banks sized at 54.0% utilization.

First sign-off run
------------------

``signoff run signoff/wsf_top.toml -j 12 --record`` on the routed database before any ECO
(``eco.odb`` equal to ``final.odb``; the ECO stage found no setup or hold miss there)::

  FAIL  structure    5 of 6 items passed, 75 s
        fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input"
  FAIL  electrical   7 of 13 items passed, 160 s
        fail slew/func/SS: 72 pins over; worst place6718/A 0.4765 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 162 s
  FAIL  crossings    1 of 2 items passed, 230 s
        fail unlisted/func: 51 crossings with no [[crossing]] entry
  PASS  rtl          6 of 6 items passed, 694 s
  PASS  power        4 of 4 items passed, 715 s
  PASS  routing      6 of 6 items passed, 747 s
  PASS  mutants      2 of 2 items passed, 875 s
  FAIL  ir           0 of 2 items passed, 945 s
        fail drop/VDD: 2.0611 % (at most 2), 14.4 mV at u_bank1 (235.281, 59.781)
        fail drop/VSS: 2.0093 % (at most 2), 14.1 mV at u_bank1 (235.281, 59.397)
  PASS  lvs          7 of 7 items passed, 1014 s

The unread inputs are ``reg_wdata[31:8]``, which the interface leaves unused; they are now
listed. The 51 crossings are the register handshake (two synchronisers, the access fields held
for the core side and the read data held for the register side); listed, they pass
(``signoff run --only crossings,structure``). The slew misses are the long nets from the outer
banks to the merge entries, which global routing had left within the limit. The IR drop is the top's grid from its M9 pins to the centre
of bank 1, 0.06% over the top's 2% share; its M7 straps over the banks are 10.8 um apart, and
halving that pitch over the banks is the fix for the next pass, which needs the top routed again.

The rest of the run::

  PASS  drc          3 of 3 items passed, 2843 s
        note: the deck ran on 185 of the die's 924 windows; --seed draws others
        note: 97374 markers lie in 19 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... synth_cells=11318 die_area_um2=86093 core_area_um2=84397 cell_area_um2=2762
    wire_length_um=2.4659e+05 power_mw=156.02 period_ns=0.909 setup_slack_ns=0.008281
    hold_slack_ns=0.004397 timed_endpoints=16694 exceptions=12 excepted_endpoints=204
  SIGNOFF FAIL wsf_top (not signed off): 25 passed; failed: structure, crossings, ir, electrical

The whole run took 47 min 31 s with 12 cores, of which the deck took most. Setup is +8.3 ps and
hold +4.4 ps at sign-off, with the bank timed by its views.

Second sign-off run
-------------------

``signoff run signoff/wsf_top.toml -j 6`` on the same database and GDS, with the crossings and
the unread write-data bits listed and the two remaining misses in ``signoff/pending``::

  PASS  structure    7 of 7 items passed, 61 s
  OPEN  electrical   7 of 13 items passed, 519 s
  PASS  slack        36 of 36 items passed, 534 s
  PASS  crossings    5 of 5 items passed, 637 s
  OPEN  ir           0 of 2 items passed, 1147 s
  PASS  mutants      2 of 2 items passed, 2592 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN wsf_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen,
    antenna, rebuilt, faults

It took 58 min 33 s with 6 cores.

ECO for the slew misses
-----------------------

The ECO stage was extended to repair slew and capacitance on the extracted wires and run on this
database. Repair found the misses and fixed them in placement, but the detailed router then took
up far more than the touched nets and stopped on a pin that no repair had touched::

  wsf_top eco: setup 8.3 ps, hold 6.9 ps, 72 slew and 0 capacitance violations, repair needed
  [INFO RSZ-0034] Found 66 slew violations.
  [INFO RSZ-0038] Inserted 65 buffers in 65 nets.
  wsf_top eco: 277 nets touched, 212 wires removed
  [INFO DRT-0184] Done with 87913 vertical wires in 24 frboxes and 69327 horizontal wires in 5 frboxes.
  [INFO DRT-0199]   Number of violations = 4147.
  [INFO DRT-0199]   Number of violations = 649.
  [ERROR DRT-1231] Pin u_regs.dropped_acks\[13\]$_SDFF_PP0_/D does not have access point

It ran for 1 h 30 min. With no time left for a second round, the ECO stage was returned to the
setup and hold repair that produced the judged database (``f684e24``), so that ``make`` rebuilds
exactly what sign-off read, and the slew misses stay open in ``signoff/pending``. The fix we
expect to hold is earlier in the flow: the bank repairs slew on its global routes with a 30%
margin and has no slew miss at sign-off, while the top's routing stage repairs with none. An ECO
round, if still needed, must also remove the wires of the nets around a pin that loses its
access points, and route again.

What went unchecked
-------------------

- Slack and power that touch the register files and the bank's SRAMs rest on typical-only
  models and are estimates.
- Antennas: the kit has no antenna rules, so neither the flow nor sign-off checks them.
- The netlists written by the routing stages still hold fill and tap cells, although the
  scripts ask to leave them out; the checks cope, but the hand-off netlist has them.
