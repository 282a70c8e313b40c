Working build of release 1.2: spare cells
=========================================

Release 1.2 adds spare gates and flip-flops to both levels' base layers
(floorplan notes, section Spare cells) and a metal-only ECO path on them
(integration notes, section Spare cells and metal-only changes). This record
covers the working build in ``/var/cache/wsf/r12``, from the flow of
``aa85e83`` to that of ``0dd9b4e`` (whose top signs off), built from
the release 1.1 build's synthesis and library (unchanged inputs), at 8
threads, and the runs that shaped it.

Bank, first pass
----------------

The first bank with spares (10 clusters of 2 kits, 420 cells, 44.61 um²,
40 flip-flops in its 4 chains of 1,199 and 1,200) routed clean with setup
+46.2 ps and hold +7.9 ps, and sign-off failed one item::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 91.505 ps (at most 60), u_lookup.chk_parity_error[3]$_DFF_P_/CLK; 2 of 4798 pins over

Leaf ``clknet_3_1__leaf_u_lookup.chk_clk`` had its buffer in the east pin
channel (x 88 um) and registers on both sides of array 2 (x 52.8 to 99.3
um), so its wire ran round the array. The same leaf read 55.8 ps in release
1.1, 4.2 ps inside the limit. The tree builder's leaves across an array are
a weakness of every build, and the spares' changed placement pushed this one
over. The clock stage now gives each group of a leaf's registers that stands
in another column between arrays a leaf buffer of its own, fed from the same
net (19 buffers).

The same build's register latency rose by about 31 ps (route stage, slow
corner, mean 296.7 to 328.0 ps). The spare flip-flops are not the latest
sinks (316 to 334 ps); the balance delays every group to the latest one,
which in this placement was a ``u_lookup.sel_clk`` leaf 21.7 ps later than
in 1.1, after its clock gate moved onto a shared leaf buffer.

Bank, second and third pass
---------------------------

With the split leaves the clock slew passed, but the extracted bank missed
setup by 6.8 ps: the check registers, now on short leaves, were clocked
earlier, and the path from ``plru_set[0]`` to ``u_lookup.chk_plru[1]`` lost
its margin. The bank's ECO stage now takes setup misses first, by threshold
swaps that a separate resizer session chooses (as at the top). One swap
(``_19825_``, ``AND2x2`` R to SL) gave +14.0 ps. Its buffers' and nets'
names had clashed (``..._column_4`` on both), which stopped sign-off's
netlist reader in ``gatesim`` and ``ir``; the nets now take the leaf net's
name.

Sign-off then failed ``electrical`` at the fast corner: 13 loads of
``net2543`` (``place2546``, a ``BUFx8`` driving 93 pins of the pseudo-LRU
select) read up to 325.4 ps of slew against 320 ps. The ECO stage first
swaps the driver of a net over its slew limit to SL, which gave 2.5 ps and
left 8 pins up to 2.8 ps over, and then buffers a net that is still over on
the extracted wires, with every other net held, and routes only the nets
that this touched, as the top's ECO stage does. One buffer went in, two nets
were routed again with no marker, and the stage took 8.8 min. The swap also
moved setup to +24.1 ps, and the buffer to +33.3 ps. Sign-off of that bank::

    SIGNOFF PASS wsf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That bank met setup 7.9 ps below release 1.1's +41.2 ps, 2.9 ps past the
release's aim of no more than 5 ps below it.

Bank, fourth pass: the setup aim
--------------------------------

The setup chooser had aimed at +5 ps, enough to lift the miss but not the
aim. It now aims at +40 ps, and the slack it gives is kept by the stages
after it. On the same route stage (stamps of the floorplan to route stages
unchanged) it made 15 swaps, 14 gates and the flip-flop
``plru_set[0]$_DFF_P_`` (``SDFHx4`` L to SL), and setup read +63.8 ps, hold
+8.6 ps. The first try stopped at once: the stage's reader of the swap list
parsed each line as a Tcl list, which drops the escapes of a name such as
``plru_set\[0\]$_DFF_P_``, and so could not find the flip-flop; the lists
are now split on white space, at the top too. With the swaps no slew
driver needed a swap, and the slew repair buffered one net as before (2
nets touched, 0 markers, 9.3 min for the stage). Sign-off with ``--record``,
which renewed the bank's rows of ``runs/signoff.csv``::

    figures: ... cell_area_um2=3273.6 wire_length_um=1.8283e+05 power_mw=34.021 period_ns=0.909 setup_slack_ns=0.063783 hold_slack_ns=0.008613 ...
    SIGNOFF PASS wsf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bank's timing views came out byte for byte as before the swaps, since
the swapped cells lie on paths between the bank's own registers, so the
top's floorplan and power stages kept their stamps. The own checks on this
bank: 0 of 231,898 instances excluded, SLVT share 0.21% (0.14% before),
utilization 54.0% synthesized and 56.3% routed, 4 chains of 1,199 and 1,200
shifting, largest register-to-spare distance 39.18 um.

.. list-table:: Bank, release 1.1 release run against the 1.2 working build
   :header-rows: 1

   * - figure
     - 1.1 (``84532e0``)
     - 1.2 working (bank of this build)
   * - spares (cells, flip-flops, area)
     - none
     - 420, 40, 44.61 um²
   * - largest register-to-spare distance
     - n/a
     - 39.18 um (``OAI22xp5``), limit 45 um
   * - scan chains, flip-flops
     - 4, 4,758
     - 4, 4,798
   * - functional inputs keeping their sources (scan reorder)
     - 41,102
     - 41,902
   * - hold buffers (clock, route stages)
     - 236 + 182 + 109 = 527
     - 153 + 155 + 111 = 419, and 1 slew buffer in the ECO stage
   * - instances without fill, tap and decap (``eco.odb``)
     - 19,353
     - 19,807
   * - cell area (sign-off)
     - 3,229.5 um²
     - 3,273.6 um²
   * - utilization, routed, without fill and taps
     - 56.0%
     - 56.3%
   * - setup, hold at sign-off
     - +41.2 ps, +7.5 ps
     - +63.8 ps, +8.6 ps (+33.3 ps, +8.6 ps in the third pass)
   * - ``power_mw``, clock network
     - 33.893, 2.432 (7.2%)
     - 34.021, 2.525 (7.4%)
   * - register latency, route stage, slow corner
     - 277.6 to 319.4 ps, mean 296.7
     - 302.2 to 340.7 ps, mean 322.0
   * - detailed route, 8 threads
     - 27 min 21 s
     - 29 min 44 s, beside the top's build
   * - SLVT share (own check)
     - 0.02%
     - 0.21%
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed (``record`` renewed)

The bank's largest register-to-spare distance by kind (own check
``check-spares-wsf_bank``, limit 45 um): ``INVx1`` 36.94, ``BUFx2`` 39.04,
``NAND2xp5`` 37.45, ``NOR2xp67`` 37.99, ``AND2x2`` 38.15, ``OR2x2`` 37.02,
``XOR2xp5`` 39.15, ``XNOR2xp5`` 38.66, ``AOI21xp5`` 38.34, ``OAI21xp5``
37.48, ``AOI22xp5`` 38.85, ``OAI22xp5`` 39.18, ``TIELOx1`` 37.48 and
``SDFHx1`` 37.15 um; for every kind the farthest register is a recall
slot's (``u_slots``) and its nearest spare is in the ``east_south`` cluster.

The spare flip-flops add 40 sinks to the bank's 4,758 (0.8%). In the first
pass they sat on 11 leaves, 8 of them their own. The clock network draws
0.093 mW more than in 1.1; the spares' clock pins and leaves are a part of
that and the later balance target, which delays every register, the rest.
The two were not split. The third pass missed the setup aim (no worse than 1.1 by more than 5 ps)
by 2.9 ps, because the split leaves clock the check registers earlier than
1.1's long leaf did; the fourth pass meets it at +63.8 ps.

Top, first pass: the spine's rule on every layer
------------------------------------------------

The top was rebuilt from its floorplan on the views of the fourth-pass bank
(flow of ``291ff70``, 8 threads). Its clock stage gave the 14 spine nets
(trunk, root, branches, bank taps and the register arm) a rule of twice the
width and three times the spacing (floorplan notes, Clocks), meant to take
the west arm's coupling to the trunk, the cause of most of release 1.1's
95.1 ps of skew. Written as ``create_ndr -spacing *3 -width *2``, the rule
covered every routing layer, M1 to M3 included, where the spine buffers'
pins are reached; the five buffers at the centre of the north channel
stand in adjacent rows. Clock stage: setup -1.8 ps, hold +0.9 ps, 234 hold
buffers.

Detailed route did not converge. Against release 1.1's run (8,323, 1,758,
1,652, 47, 4 markers after rounds 0 to 4, 9.7, 13.6, 10.6, 7.1 and 1.1
min), it gave 9,014, 1,863, 1,658, 200 after rounds 0 to 3 (21.4, 39.8,
28.5 and 18.7 min), then 136, 135, 129, 108, 102 and 96 in rounds 5 to 10,
with 18 to 20 GB of memory against 11 to 13 GB. The run was stopped after
80 min of detailed route; it wrote no marker report. The clock tree's own
rules (``CTS_NDR_*``, twice the spacing and the default width on every
layer) were on 180 nets, against 100 in release 1.1.

The spine's rule now covers M4 to M7, the clock layers, and M1 to M3 keep
the default rule.

Top, second pass: the spine's rule on M4 to M7
----------------------------------------------

With the rule on M4 to M7 only (``19217fb``), the clock stage read setup
+1.2 ps and hold -23.1 ps (147 hold buffers; the route stage repairs hold
again). Detailed route at 8 threads ran rounds 0 to 3 in 10.8, 16.6, 13.3
and 9.9 min (8,840, 1,985, 1,635 and 158 markers, 11.5 to 13.0 GB), then
82, 75, 69, 66, 66 and 54, and held 54 from its eighth to its eleventh
round. It was stopped after about 95 min.

A diagnostic run of the same route stage from the same clock database, at
14 threads, with the detailed route ended after eight rounds and its
markers written, left 66 markers, all of type ``Rect Only``: 57 on M5 and
9 on M4, each a few tens of nanometres across, at the via landings of six
spine nets (``clock_trunk_1`` 18, ``clock_root`` 12, ``clock_trunk_3``,
``clock_branch_west``, ``clock_branch_east`` and ``bank_match_3`` 9 each),
at the spine buffers' pins and where the nets change layer. The doubled
width on M4 and M5 leaves a non-rectangular shape where a wide wire meets
a via of the default size, which the router cannot clear. Release 1.1's
spine, without the rule, had no such marker. The next pass keeps three
times the spacing, which is what takes the coupling, and the default width.

Top, third pass: the spine's rule at the default width
-------------------------------------------------------

With three times the spacing on M4 to M7 at the default width
(``250117b``), the top's detailed route converged as release 1.1's did:
8,490, 1,498, 1,121, 42, 1, 1 and 0 markers in 10.8, 15.8, 11.1, 6.9, 1.1,
0.0 and 4.9 min, 50 min 36 s at 8 threads (13 to 16 GB). Routed setup read
+10.7 ps and hold +8.8 ps, and the ECO stage had nothing to repair.

Sign-off failed ``clocks``; the other 28 checks passed::

    fail slew/func/TT: 285.19 ps (at most 60), spare_west_k1_dff0/CLK; 2 of 3883 pins over
    fail port_skew/func/SS/core_clk: 0.048241 ns (at most 0.04545), accepted$_SDFF_PN0_/CLK at 0.5283, mean 0.5765
    fail port_skew/func/TT/core_clk: 0.072992 ns (at most 0.04545), spare_west_k1_dff0/CLK at 0.4991, mean 0.4261
    fail port_skew/func/FF/core_clk: 0.09115 ns (at most 0.04545), spare_west_k1_dff0/CLK at 0.4324, mean 0.3412

The west cluster's second kit had two ``core_clk`` flip-flops for the
register port's core side, but no ``core_clk`` tree reaches the west region:
the clock stage put both spares on leaf
``clknet_4_8__leaf_clock_registers8679_regs``, whose ``BUFx12`` stands in
the centre column at x 309 um, 300 um from the spares at x 6.5 and 7.9 um.
That wire gave the spares 285 ps of clock slew and made them the latest
sinks, and its load moved the leaf's own port register ``accepted`` out of
its port-skew limit. The router then sized the two spares up (``SDFHx2``
and ``SDFHx4``), so that the own check ``check-spares-wsf_top`` also failed:
those two kinds existed only in the west, 406.75 um from the farthest
``core_clk`` register. The own flat timing stopped before it timed anything:
1,778 drivers had no parasitics against a bound of 1% of the 94,186
instances, 1,692 of them the open outputs of spare gates (the rest unused
port and macro output bits), so its count of a wrong SPEF misread the
spares. After the fix below to that count, the same build read 88.2 ps of
skew at the slow corner (earliest ``accepted``, top, 528.3 ps; latest
``spare_west_k1_dff0``, top, 616.5 ps) and 111.3 ps at the fast corner
(earliest ``u_regs.dropped_credits[1]``, top; latest
``spare_west_k1_dff0``), over the 100 ps target.

Two changes followed (``0dd9b4e``). The west cluster's second kit is of
gates only, so that the top carries 14 spare flip-flops (12 on
``core_clk`` in the centre column, 2 on ``reg_clk`` in the west), 280 cells
and 26.13 um². Flat timing looks every unannotated driver up: one whose net
has no load is counted apart, and more than 1% of drivers with a load, not
found or partly annotated stops the run. With the release 1.1 bank's SPEF
read for the 1.2 bank it stops as it should::

    unannotated   4062 drivers, listed in .../slow.annotation.rpt: 2284 with a load, 1778 without; 28488 partly annotated
    FLAT TIMING FAIL: 30772 drivers with a load have no or partial parasitics: the SPEF does not match the netlist

Top, fourth pass: the west cluster without core_clk flip-flops
---------------------------------------------------------------

Rebuilt from its floorplan on the same bank views (``0dd9b4e``, 8
threads). Clock stage: setup +3.6 ps, hold +10.1 ps, 125 hold buffers.
Detailed route: 8,439, 1,616, 1,478, 89, 17, 8, 8 and 0 markers in 10.0,
15.4, 13.0, 8.3, 1.0, 0.1, 0.1 and 3.4 min, 51 min 13 s at 8 threads; the
route stage added 13 hold buffers. Routed setup +12.6 ps and hold +7.7 ps;
the ECO stage found nothing to repair (0 swaps). Sign-off with
``--record``, 30 min 31 s at 6 cores beside the ECO rehearsal::

    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS wsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks (``make excluded-routed-wsf_top slvt-routed-wsf_top
check-floorplan-routed-wsf_top scan-shift-routed-wsf_top
check-spares-wsf_top check-spares-selftest flat-timing``), all passed::

    build/wsf_top/eco.odb: 498917 instances, 0 excluded
    SLVT share       0.60% (within the 28% limit)
    info utilization: 81.2% placed without fill and tap cells, 80.6% synthesized, banks counted as macros
    chain 16: PASS, 1913 flops / chain 17: PASS, 1913 flops / chain 18: PASS, 55 flops
    largest distance: 41.80 um, XOR2xp5_ASAP7_75t_R from u_ingress.in_txn[0]$_DFF_P_, limit 60 um
    unannotated   1778 drivers, ...: 0 with a load, 1778 without; 0 partly annotated
    setup: worst slack 12.6 ps          (slow)     hold: worst slack 7.7 ps (fast)
    core_clk skew: 62.8 ps over 23018 flip-flops (19192 in the banks), limit 100.0 ps    (slow)
      earliest 534.8 ps at u_bank3/chk_word[24]$_DFF_P_/CLK
      latest   597.6 ps at u_merge.write_pointer[2][1]$_SDFFE_PN0P_/CLK
    core_clk skew: 32.4 ps over 23018 flip-flops (19192 in the banks), limit 100.0 ps    (fast)
      earliest 328.0 ps at u_bank3/u_plru.g_set[84].bits[4]$_DFF_P_/CLK
      latest   360.4 ps at u_bank1/chk_word[199]$_DFF_P_/CLK

The top's largest register-to-spare distance by kind, from the check's
report (limit 60 um):

.. list-table::
   :header-rows: 1

   * - kind
     - spares
     - largest distance
   * - ``INVx1``, ``BUFx2``, ``NAND2xp5``, ``NOR2xp67``, ``AND2x2``, ``OR2x2``
     - 28 each
     - 39.31, 40.93, 39.99, 40.20, 39.28, 38.80 um
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 14 each
     - 41.80, 40.99 um
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``
     - 14 each
     - 40.50, 40.23, 40.15, 39.61 um
   * - ``TIELOx1``
     - 14
     - 39.96 um
   * - ``SDFHx1`` on ``core_clk``
     - 12
     - 40.28 um
   * - ``SDFHx1`` on ``reg_clk``
     - 2
     - 9.86 um

Skew across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 read 95.1 ps at the slow corner: 57.0 ps between the west and
east bank pairs and 38.1 ps inside a bank. A scratch ``sta`` script outside
the repository, which loads the design as ``scripts/flat_timing.tcl`` does
and takes the same arrival (midway between early and late at each clock
pin), split this build's 62.8 ps:

- the bank pins: the east pair is clocked 8.3 ps before the west pair
  (``clock_branch_west`` 235.9 ps, ``clock_branch_east`` 230.8 ps at their
  outputs), against 57.0 ps in 1.1. The spine's spacing took the coupling
  of the root's west arm to the trunk;
- inside a bank: 35.4 ps between its earliest register (``chk_word[24]``,
  a check register) and its latest (``u_queue.entry_rest[267]``);
- the top's own registers: 567.9 to 597.6 ps, 19.0 ps after the banks'
  latest, which sets the latest side (``u_merge.write_pointer[2][1]``);
  the banks set the earliest (``u_bank3/chk_word[24]``).

At the fast corner the skew is 32.4 ps, from bank to bank
(``u_bank3/u_plru.g_set[84].bits[4]`` to ``u_bank1/chk_word[199]``).

The spare flip-flops: 172 sit on ``core_clk`` (40 in each bank, 12 at the
top), with arrivals of 546.8 to 595.5 ps at the slow corner and 336.4 to
352.6 ps at the fast corner, inside the range of the other registers.
Without them the skew is the same, 62.8 and 32.4 ps. In the third pass, the
two ``core_clk`` spares of the west cluster were the latest registers and
took the skew to 88.2 ps (slow) and 111.3 ps (fast); that kit was removed
(above).

Figures of the level, release 1.1 against this pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of its release run (``release_1_1.rst``,
``84532e0``); instance counts and area of both were read from their
``eco.odb`` with the procedure of ``scripts/hold_buffer_classes.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 working build (``0dd9b4e``)
   * - spares: cells, flip-flops, area, clusters
     - none
     - 280, 14, 26.13 um², 10
   * - largest register-to-spare distance
     - n/a
     - 41.80 um (``XOR2xp5``), limit 60 um
   * - instances without fill, tap and decap
     - 14,420
     - 14,833
   * - standard-cell area (sign-off)
     - 2,519.5 um²
     - 2,566.1 um²
   * - placed utilization, banks as macros (own check)
     - 81.3% (sign-off's ``utilisation_pct``)
     - 81.2% (own check), 81.3% (sign-off)
   * - hold buffers, clock + route + ECO stages
     - 213 + 2 + 2 = 217
     - 125 + 13 + 0 = 138
   * - setup routed, before the ECO stage
     - -10.6 ps
     - +12.6 ps
   * - setup / hold at sign-off
     - +12.9 / +6.0 ps
     - +12.6 / +7.7 ps
   * - detailed route, 8 threads
     - 53 min 40 s
     - 51 min 13 s
   * - ``power_mw`` (TT, workload run, banks and arrays included); clock network
     - 156.20 mW; 1.497 mW (0.96%)
     - 156.81 mW; 1.578 mW (1.01%)
   * - IR drop VDD / VSS
     - 1.56% / 1.93%
     - 1.56% / 1.93%
   * - SLVT share (own check)
     - 0.26%
     - 0.60%
   * - flat timing setup / hold
     - +5.6 / +8.0 ps
     - +12.6 / +7.7 ps
   * - ``core_clk`` skew across the hierarchy, slow / fast
     - 95.1 / 73.6 ps
     - 62.8 / 32.4 ps
   * - block instances without fill, tap and decap
     - 91,832
     - 94,061 (14,833 + 4 x 19,807)
