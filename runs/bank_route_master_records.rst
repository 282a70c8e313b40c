Bank route databases of one commit
==================================

Release 1.2's bank ``route.odb`` and ``eco.odb`` differed in 63 bytes between two builds of
one commit, while every DEF, netlist, SPEF, view and GDS written from them was the same. We
built the bank twice again at 8 threads, once at ``2867953`` (release 1.2's flow) and once
at ``2b4447d`` (the grade selection, same scripts and values), and found the same 63 bytes.

.. list-table::
   :header-rows: 1

   * - file
     - differing bytes
   * - ``clock.odb`` and every earlier database
     - 0
   * - ``route.odb``, ``final.odb``, ``eco.odb`` (equal sizes)
     - 63
   * - ``final.def``, ``final.v``, ``eco.def``, ``eco.v``, LEF and the three Liberty views
     - 0
   * - SPEF
     - the ``*DATE`` line only
   * - GDS
     - the date fields of the library and cell headers only

Field
-----

The bytes are in the block's instance headers, the table that holds one record for each
master in use and to which each instance points by id. A dump of both databases gave the
same netlist, placement, wires, access points (11,547), guides, tracks, markers, properties
and flags. Four SLVT masters that first appear in the route stage took the ids 133 to 136 in
another order:

.. list-table::
   :header-rows: 1

   * - id
     - first build
     - second build
   * - 133
     - ``OR4x1_ASAP7_75t_SL``
     - ``BUFx4f_ASAP7_75t_SL``
   * - 134
     - ``INVx2_ASAP7_75t_SL``
     - ``OR4x1_ASAP7_75t_SL``
   * - 135
     - ``OR5x1_ASAP7_75t_SL``
     - ``INVx2_ASAP7_75t_SL``
   * - 136
     - ``BUFx4f_ASAP7_75t_SL``
     - ``OR5x1_ASAP7_75t_SL``

The 63 bytes are the four records (53 bytes), three heads of the table's hash buckets, one
chain link, and the header id held by the six instances of those masters.

Cause and fix
-------------

We ran the route stage up to detailed routing several times from the same ``clock.odb``,
saving the database after each step. It stays byte-identical through the clock balancing,
the scan order and ``repair_design``, and varies after ``repair_timing -setup``, whose 26
threshold swaps create those records. At 8 threads six orders came out of seven runs. With
the whole stage up to detailed routing at one thread, five runs were byte-identical; one
thread around the repair alone, or from the repair on, still varied, so threaded steps
earlier in the stage set the order. Detailed routing does not touch the table, and the ECO
stage carries it forward.

From this commit the bank's route stage runs at one thread up to detailed routing, and the
router keeps the stage's thread count. The one-thread runs gave the same netlist as those at
8 threads, and the stage took about a minute longer. A full route stage with the change has
not yet been run twice; the next working build and its release run are that test. The bank's
clock stage and the top's stages also repair at 8 threads; their databases matched in these
builds and in release 1.2's.

Full runs with the change
-------------------------

The 1,200 MHz working build (``build/grade_1200``, route stage of ``42622cd`` beside the other
grade's bank route) and the release run of ``205acb8`` (a fresh clone, alone on the machine,
``release_1_3.rst``) ran the whole route stage at one thread up to detailed routing from the
same ``clock.odb``. Their ``route.odb``, ``final.odb`` and ``eco.odb`` are byte-identical, as
are ``final.def``, ``final.v``, ``eco.def``, ``eco.v`` and the four views; the SPEF differs in
its ``*DATE`` line only, and the GDS has the same layout content (``cmp`` and KLayout's layout
comparison). The 63 bytes no longer differ.
