Trial of the 1,200 MHz grade
============================

We synthesized both levels at 833 ps and placed them on the 1.2 floorplan, read the worst
path of each class at placement (``scripts/path_classes.tcl``, slow corner, placement
estimates, scan flip-flops, clock gates, 5% OCV and 27 ps of uncertainty), and then built
the bank to its views.

Synthesis
---------

Synthesis gives the same netlist at both grades (``synth.v`` byte-identical). ABC's delay
target moves from 622 to 562 ps, but its own estimate of the bank's mapped logic is 700 ps at
both, so the mapping does not change: 17,298 cells in the bank and 11,324 at the top (ABC's
estimate 849 ps there), at both grades.

First placement and the flip-flop flavours
------------------------------------------

The first placement at 833 ps (``2b4447d`` with the recall-queue grid change uncommitted)
gave the bank +47.5 ps and the top -6.3 ps. Reading the bank's databases we found 54 scan
flip-flops of the R flavour (``SDFHx2`` and ``SDFHx3``), which placement repair had sized up
from LVT ``SDFHx1``, at both grades and in release 1.2's build as well. The plan keeps every
flip-flop LVT, so from ``053f591`` the flow bars the R and SL flavours of scan flip-flops and
clock gates from repair. The bank was then placed and built again at both grades on that
commit. The first bank route at 833 ps had been stopped for this change, and a second one was
lost to the machine's memory when five routes ran at once (kernel OOM kill). Neither gave a
figure.

Placed bank by class
--------------------

Flow of ``053f591``, each grade in its own build.

.. list-table::
   :header-rows: 1

   * - class
     - depth
     - 909 ps, slack (ps)
     - 833 ps, slack (ps)
   * - SRAM read to parity and compare (``rd_out`` to ``chk_parity_error``)
     - 6
     - +304.1
     - +223.5
   * - pseudo-LRU read (``plru_set`` to ``u_lookup.chk_plru``)
     - 11
     - +104.4
     - +24.1
   * - compare and parity to select (``chk_hit`` to ``sel_core_present``)
     - 8
     - +110.3
     - +126.8
   * - scoring to the victim choice (``sel_partial`` to ``upd_count_way``)
     - 12
     - +168.5
     - +79.0
   * - input ports
     - 1
     - +205.1
     - +122.2
   * - output ports
     - 2 to 3
     - +91.2
     - +48.8
   * - all others
     - 9 to 11
     - +133.3
     - +93.1

The pseudo-LRU read stays the tightest class: ``plru_set`` selects one of 256 sets of seven
bits, a mux tree of eight levels that the select register drives through a buffer tree.
Placed timing at 833 ps was +24.1 ps, inside the 42 ps bound for routing, so we routed.

Routed bank
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - 909 ps
     - 833 ps
   * - placement, setup
     - +91.2 ps
     - +24.1 ps
   * - clock tree, setup and hold
     - +49.6 ps, -14.4 ps
     - +4.0 ps, -11.7 ps
   * - routed and extracted, setup and hold
     - +10.0 ps, +9.4 ps
     - +13.6 ps, +9.4 ps
   * - ECO stage
     - setup swaps to the +40 ps aim, then +40.7 ps, +9.4 ps
     - nothing to do (13.6 ps is above the +10 ps aim), +13.6 ps, +9.4 ps
   * - SLVT share after the ECO stage
     - 0.23%
     - 0.30%
   * - design area after routing
     - 9,007 um2, 57%
     - 9,017 um2, 57%

Release 1.2's bank routed at -6.8 ps at 909 ps. With its flip-flops all LVT the same RTL
routes at +10.0 ps at 909 ps and at +13.6 ps at 833 ps. The routed worst path of each class
at 833 ps, on the ECO stage's database and SPEF: SRAM read +211.1 ps, pseudo-LRU read
+13.6 ps (``plru_set[0]`` to ``u_lookup.chk_plru[4]``, depth 11), compare +17.7 ps, victim
choice +31.5 ps, input ports +59.8 ps, output ports +36.5 ps, others +40.4 ps.

Detailed routing of the 833 ps bank took 1 h 12 min at 8 threads, with three other routes
and an ECO stage on the machine, so the time does not compare with the 36 min of release
1.2's run.

Placed top
----------

The first top placement at 833 ps read the bank's views from its placed database, whose
clock-to-output holds no clock tree, so the bank-output class is not judged there:

.. list-table::
   :header-rows: 1

   * - class
     - depth
     - 833 ps, slack (ps)
   * - merge read pointers to ``take``
     - 14
     - -6.3
   * - merge ``take`` to the snoop output registers (``snp_addr``)
     - 14
     - +1.1
   * - recall queue search (``reading`` to ``held_entry``)
     - 15
     - -3.7
   * - input ports
     - 6
     - +13.8
   * - output ports
     - 3
     - +93.3
   * - others
     - 13
     - +37.6

Those paths are within 42 ps of zero, and the top was built on the routed bank's views.
