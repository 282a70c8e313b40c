Grade selection and the 1,100 MHz grade
=======================================

``2b4447d`` moves the numbers that follow ``core_clk`` into ``constraints/grades.tcl`` and
lets ``WSF_GRADE`` select them. Both modes' SDCs now read the period and the crossing bound
from that file, so every stage's stamp changes and make builds the 1,100 MHz grade again.
The stamps therefore cannot show that the grade is unchanged. We built the grade twice from
an empty ``build/`` at 8 threads, once at ``2867953`` (release 1.2's flow, with the lock
copied beside it) and once at ``2b4447d``, and compared the results as release 1.2's record
compared its release run with its working build: ``cmp`` on every database and text file,
``*DATE`` left out of the SPEF, and KLayout's layout comparison on the GDS.

.. list-table::
   :header-rows: 1

   * - file
     - ``2867953`` against ``2b4447d``
   * - bank ``synth.v``, ``floorplan.odb``, ``power.odb``, ``place.odb``, ``clock.odb``
     - byte-identical
   * - bank ``final.def``, ``final.v``, ``eco.def``, ``eco.v``
     - byte-identical
   * - bank ``route.spef``, ``eco.spef``
     - identical but for the ``*DATE`` line
   * - bank views (LEF, slow, typical and fast Liberty)
     - byte-identical
   * - bank ``final.gds``
     - same layout content (dates differ)
   * - bank ``route.odb``, ``final.odb``, ``eco.odb``
     - 63 bytes differ, the master records of ``bank_route_master_records.rst``
   * - top ``synth.v``, ``floorplan.odb``, ``power.odb``, ``place.odb``, ``global_route.odb``,
       ``clock.odb``
     - byte-identical
   * - top ``route.odb``, ``final.odb``, ``eco.odb``
     - byte-identical
   * - top ``final.def``, ``final.v``, ``eco.def``, ``eco.v``
     - byte-identical
   * - top ``route.spef``, ``eco.spef``
     - identical but for the ``*DATE`` line
   * - top ``final.gds``
     - same layout content (dates differ)

The second build's top was first stopped after its clock stage to keep the machine's memory
for the working builds. Its route, ECO and GDS stages were run later from that clock stage
(``make gds-wsf_top`` at 8 threads, the stages' stamps unchanged, so nothing before the route
stage was built again); the detailed route took 1 h 29 min beside two bank routes.

The 63 bytes are the same field that differed between release 1.2's release run and its
working build, and they come from the route stage's threaded repair, not from the grade
selection. The grade selection leaves the 1,100 MHz grade's DEF, netlists, SPEF, views and GDS
of both levels as they were, and the top's databases byte for byte.
