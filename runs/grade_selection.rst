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
   * - top ``route.odb`` and later, the top's DEF, netlist, SPEF and GDS
     - not compared: the second build's top route was stopped to keep the machine's memory
       for the working builds, and is still to be run

The 63 bytes are the same field that differed between release 1.2's release run and its
working build, and they come from the route stage's threaded repair, not from the grade
selection. The bank's DEF, netlists, SPEF, views and GDS are unchanged by the grade
selection; the top is unchanged up to its clock tree, and the rest of its comparison is open.
