Top ECO stage on the routed database
=====================================

The ECO stage reads the routed top, repairs slew, capacitance, setup and hold on its extracted
wires, routes the touched nets again and writes ``eco.odb``, DEF, netlist and SPEF. These runs
were made on copies of ``final.odb`` and ``route.spef`` of the first routed pass
(``top_route.rst``), which has 72 pins over the 320 ps slew limit at the slow corner, with the
bank views of ``bank_route_2.rst``. All ran at 4 threads on a machine shared with other flow
runs (load average 2 to 16 on 15 cores), so the wall times are upper bounds.

Why the router took the whole die
---------------------------------

The slew round of ``top_route.rst`` stopped after 1 h 30 min at 8 threads. Its log shows track
assignment of 87,913 vertical and 69,327 horizontal wires, which is every guide of the 17,993
routed nets, because the database keeps the routing stage's guides. That step took 21 s and is
not the cost. The cost is in the router's passes:

- The first pass always visits every 7 by 7 gcell tile of the die (about 5,400). Each tile
  builds its routing grid and the costs of its fixed shapes, however few nets it has to route.
  Existing wires are kept in the first three passes. A profile of such a pass spends about 2% of
  its time in the maze search.
- The clock nets carry the tree's non-default rule (double spacing). The router waives it next
  to the pins while it routes a net, but on a routed database it checks the kept wires against
  the full rule and reports every clock pin again. On an unchanged quarter of the die (x from
  149.9 to 330.0 um) the first pass found 208 markers, all metal spacing on M1 and M2 between
  clock nets and the rails or clock buffer pins, and took 20 min 23 s. With the rule lifted it
  found none and took 7 min 18 s.
- The router cannot clear those markers while it keeps the old wires, and the slew round
  still had 299 M1 spacing markers after its second pass.
- Legalisation moved cells that the repair had not touched, by up to 43 um, and their nets lost
  their wires too.

The DRT-1231 stop came in the third pass, where the router still keeps the old wires.

Changes to the stage
--------------------

- Cells the repair left alone are locked during legalisation. A swap between threshold
  flavours keeps the cell's wires, since the three flavours share one layout.
- A net loses its wires when it is new, when its terminals changed or when one of its cells was
  added, resized or moved.
- The non-default rule is lifted from the clock nets that keep their wires, for the route
  only.
- Slew and capacitance are repaired on the extracted wires before setup and hold, with the
  bank's margins (30% and 20%), on the nets that have a pin over its limit only; every other
  net is held. Repair puts one buffer at the driving end of a net that crosses a bank and leaves
  it the whole crossing, and it judges that buffer without wire parasitics. Routed, a BUFx2
  there read 436 ps and a BUFx4f up to 370 ps on 145 um, so buffers below BUFx6f and the HB
  delay cells are barred for this repair. With every net open to it, the margin sent repair to
  115 nets, and four crossings that read 224 to 328 ps before read 324 to 410 ps after. The new
  nets get a second pass on placement estimates, with every other net held.
- When the router stops on DRT-1231, the wires of the pin's net and of the signal nets within
  3 um of its cell are removed and the router runs again, three rounds at most. The stage then
  fails with the pin's name.
- Fill, the supplies of the fixed clock cells and the router's marker count are checked as in
  the final stage. A failed stage writes ``eco_failed.odb`` and no ``eco.odb``.

Tried and left out
------------------

- Freeing the wires of every signal net that crosses a changed cell on M1 to M3 (1,132 more
  nets) gave 6,995 markers after the first pass instead of about 4,000, and 13 slew misses
  after the route.
- Holding the kept wires as special wires, so that the router takes them as fixed shapes, left
  the first pass at 35 min 12 s on the whole die (clock rule still on).
- A first pass with tiles of 21 gcells, through the router's single-step mode, was no faster
  than with tiles of 7 (30% of the pass done after 9 min, against 7 min).
- Cropping the die to a window limits the first pass to it, but the touched nets span x from
  5 to 514 um, so it would need one router run, with its own pin access, for each window.

Results
-------

The tool's own lines of the final run::

  wsf_top eco: setup 8.3 ps, hold 6.9 ps, 72 slew and 0 capacitance violations, repair needed
  [INFO RSZ-0034] Found 28 slew violations.
  [INFO RSZ-0038] Inserted 32 buffers in 28 nets.
  [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 0 down, 9 VT
  wsf_top eco: 42 instances changed, 72 nets touched, 40 wires removed
  [INFO DRT-0184] Done with 87989 vertical wires in 24 frboxes and 69447 horizontal wires in 5 frboxes.
  [INFO DRT-0199]   Number of violations = 1824.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  wsf_top eco: 0 router DRC markers after 1 routing rounds
  wsf_top eco: 22 fixed clock cells connected, 0 open supply pins
  wsf_top eco: after the stage setup 15.1 ps, hold 6.8 ps, 2 slew and 0 capacitance violations
  wsf_top eco: stage took 46.5 min

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - slew round of ``top_route.rst``
     - this stage
   * - slew violations, slow corner
     - 72 (worst 476 ps)
     - not reached
     - 2 (worst 339 ps)
   * - capacitance violations
     - 0
     - not reached
     - 0
   * - setup worst slack, slow corner (ps)
     - +8.3
     - not reached
     - +15.1
   * - hold worst slack, fast corner (ps)
     - +6.9
     - not reached
     - +6.8
   * - router DRC markers
     - 0
     - stopped on DRT-1231
     - 0
   * - buffers added, nets routed again
     - n/a
     - 65, 277
     - 32, 72
   * - markers after the first pass
     - n/a
     - 4,147
     - 1,824
   * - first pass, second pass
     - n/a
     - 38 min 17 s, 28 min 15 s at 8 threads
     - 18 min 35 s, 18 min 20 s at 4 threads
   * - detailed route, whole stage
     - n/a
     - 1 h 30 min at 8 threads, stopped
     - 43 min 12 s, 46 min 30 s at 4 threads

Of the detailed route, pin access took 5 min 21 s and the last two passes 31 s. Loading and
timing took 1.1 min, repair 1.0 min, fill and supplies 0.3 min and the outputs with extraction
0.6 min. ``scripts/count_excluded.py`` finds 0 excluded instances in ``eco.odb`` and ``eco.v``,
and ``scripts/slvt_share.py`` an SLVT share of 0.49%.

Of the two pins left over the limit, ``wire7931/A`` was over it before (332.0 ps, now 333.1 ps
behind its new buffer). ``place5748/A`` was not: its net kept its wires, and it rose from 295.7
to 338.9 ps beside the rerouted nets.

Open
----

- The round stays above the 30 minutes we aimed at for 4 threads. The first pass over the
  whole die and the second pass both take about 18 minutes here, the second even with only
  1,824 markers to work on. The flow's 8 threads and a quiet machine shorten both; a router
  run limited to the touched tiles would shorten them more.
- ``wire7931/A`` is on a net that crosses a bank. Such a crossing needs repeaters along it,
  which the routing stage now places. ``place5748/A`` shows that rerouted nets can push a
  neighbour over the limit, and the stage does not repair after its own route.
- The DRT-1231 retry did not trigger in these runs, so a second router run in one session is
  untested.
- Sign-off was not run on this database.

Threshold swaps first (``afc4820``)
-----------------------------------

On the second routed top (``top_route_2.rst``) the only miss before the ECO stage was setup
(-20.6 ps on 5 endpoints), and the routed repair then stopped twice on DRT-1231 on scan-enable
pins, each stop costing a first router pass over the whole die. The L, R and SL flavours of a
cell share one layout, so a swap between them needs no new wires. The stage now tries such
swaps alone first when setup is the only miss (``repair_timing -sequence vt_swap`` with the
other moves skipped, 5 ps margin, inside an incremental global-route session), checks that no
instance changed footprint or place, and routes nothing if timing, slew and capacitance are then
clean. Without the incremental session open, the first swap crashed the tool::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

Test of the stage of ``afc4820`` at 4 threads on a copy of that routed top (``final.odb`` and
``route.spef`` of the clean run of ``c1e8b97``)::

  wsf_top eco: setup -20.6 ps, hold 8.0 ps, 0 slew and 0 capacitance violations, repair needed
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  wsf_top eco: 2 threshold swaps, then setup 7.2 ps, hold 8.0 ps, 0 slew and 0 capacitance violations, further repair not needed
  wsf_top eco: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 7.2 ps)
  wsf_top eco: fast corner hold worst slack 8.0 ps, 501381 instances
  wsf_top eco: stage took 2.4 min

The slack after the stage is from the stage's own extraction of the unchanged wires. Sign-off
was not run on this database. The routed repair and its DRT-1231 retry stay as the second step
for hold, slew or capacitance misses, or for setup that swaps cannot close; why the router
loses access points on scan-enable pins of untouched flops was not found.

Swaps removed the wires of their nets (``0e2e89e``)
---------------------------------------------------

The stage of ``afc4820`` was wrong in one point: the resizer's swaps, made inside the
global-route session, remove the wires of every net on a swapped cell. In the ``make signoff``
run of ``13ea264`` (``release_1_0.rst``) the routed top read -2.7 ps and the stage made three
swaps (``place6006``, ``place6028``, ``place6043``, buffers from L to SL). Its own extraction
then read +6.0 ps, and sign-off failed three checks on the six nets of those buffers::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 6 of 15172 loaded nets have no or partial parasitics (unrouted or open?): _00789_, _00851_, net6005, net6004, net6026 and 1 more
  FAIL  routing      5 of 6 items passed
        fail opens: 6 of 15258 signal nets open: _00789_ (_16760_/B on M1 at 321.543 87.630 um does not reach _11417_/B), ...
  FAIL  lvs          6 of 7 items passed
        fail opens: 6 of 15260 nets open: ...

Comparing ``final.odb`` and ``eco.odb`` of that run net by net: the six nets on the three
swapped buffers (``net6005``, ``net6004``, ``_00789_``, ``net6026``, ``_00851_``,
``net6041``, 14 to 27 pins each) had wires before and none after, and no other net lost its
wires. The +6.0 ps read them as nets of no length; the resizer's own figure on the routing
stage's SPEF was +5.3 ps. The test of ``afc4820`` above made the same kind of database; its
+7.2 ps is the stage's extraction with the swapped cells' nets unwired, and that database was
never signed off.

On that run's ``final.odb``, in a session without the resizer, ``dbInst::swapMaster`` made the
same three swaps, every one of the six nets kept its wires, the tool did not crash, and timing on
the routing stage's SPEF read +5.3 ps.

Fix. A separate OpenROAD run (``flow/top/eco_swaps.tcl``) chooses the swaps as before and writes
them to ``reports/eco_swaps.txt``; it saves no database. The stage reads that list, checks each
line (the instance, its present master and a footprint that does not change) and makes the
swaps with ``swapMaster``. It counts the nets of two or more pins that have no wires before and
after the swaps, and again before writing its outputs, and stops on any. That count is 0 on the
run's ``final.odb`` and 6 on its faulty ``eco.odb`` (the six nets above). The stage on that
run's ``final.odb`` and ``route.spef`` at 8 threads::

  wsf_top eco: setup -2.7 ps, hold 9.8 ps, 0 slew and 0 capacitance violations, repair needed
  wsf_top eco: 3 threshold swaps, then setup 5.3 ps, hold 9.8 ps, 0 slew and 0 capacitance violations, further repair not needed
  wsf_top eco: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 5.3 ps)
  wsf_top eco: fast corner hold worst slack 9.8 ps, 499955 instances
  wsf_top eco: stage took 2.5 min

The routed repair of the stage's second step already rerouted the nets it touched, so it is not
affected; the check before the outputs now covers it as well.
