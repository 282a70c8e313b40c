Wimborne-SF restricted cell library
===================================

Wimborne-SF closes on the restricted ASAP7 cell list that the foundry approved
for this product. We build that library at build time from the installed kit
with ``scripts/restrict_lib.py`` (``make lib``). The script only removes cells,
so every view it keeps is the kit's own and the kit's decks still apply.
Synthesis, placement, clock tree, repair and ECO steps read only this library.

What is built
-------------

The script writes to ``build/lib/`` and reads the kit in place. The removed
cells go to ``flow/lib/removed_cells.txt``, which is committed with the script
and names the kit files it came from on its first line.

.. list-table::
   :header-rows: 1

   * - view
     - source in the kit
     - restricted copy
   * - Liberty, LVT, RVT and SLVT at SS, TT and FF
     - ``lib/NLDM``, groups AO, OA, INVBUF, SIMPLE and SEQ (45 files)
     - the same names without ``.gz``, removed cells cut out
   * - cell LEF
     - ``lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``
     - the same names, removed macros cut out
   * - technology LEF, macro Liberty and LEF
     - ``asap7_tech_1x_201209.lef``, ``fakeram_256x128``,
       ``fakeregfile_128x64``
     - used from the kit as they are

The SRAM threshold flavour and the kit's multi-bit flip-flop views are neither
built nor used. The kit's SIMPLE RVT FF file of release 211120 is a link to
release 250407, and we read it through the link as the platform does. After each cut the script reads the file back and stops if the
cell count is not the kit's count less the removed cells, so a damaged copy
never reaches the flow. ``make lib`` reruns the script only when the SHA-256 of
the kit files or of the script changes, or when an output is missing.

Each corner of a group loses the same cells, and so does each flavour:

.. list-table::
   :header-rows: 1

   * - group
     - kit cells
     - removed
     - kept
   * - AO
     - 42
     - 26
     - 16
   * - OA
     - 34
     - 22
     - 12
   * - INVBUF
     - 37
     - 1
     - 36
   * - SIMPLE
     - 56
     - 11
     - 45
   * - SEQ
     - 33
     - 0
     - 33

That is 60 cells in each flavour and 180 in all. Every LEF keeps 152 of its
212 macros, fillers, taps and decaps included.

Reading the restricted list
---------------------------

The list removes three kinds of cell from all three flavours. We read each rule
on the kit's names as follows.

Single-fin drives
  Every cell whose drive suffix is ``xp25`` or ``xp33``, as the list names
  them. That includes ``INVxp33``, the two- to four-input NAND and NOR at
  ``xp33`` and ``xp25``, and the compound ``A2O1A1Ixp33``,
  ``A2O1A1O1Ixp25`` and ``O2A1O1Ixp33``.

Full adders, half adders and majority cells
  ``FAx1``, ``HAxp5``, ``MAJIxp5``, ``MAJx2`` and ``MAJx3``.

AOI and OAI cells with three inputs in any group
  The digits of an ASAP7 AOI or OAI name give the number of inputs of each AND
  group (AOI) or OR group (OAI) in order, so ``AOI31`` is
  ``!((A1 & A2 & A3) | B)`` and ``AOI311`` has groups of three, one and one.
  "In any group" refers to these digits and not to the total number of inputs.
  A cell goes when any digit is 3: ``AOI31``, ``AOI311``, ``AOI32``,
  ``AOI321``, ``AOI322``, ``AOI33``, ``AOI331``, ``AOI332``, ``AOI333`` and the
  OAI cells of the same names. ``AOI21``, ``AOI211``, ``AOI22`` and ``AOI221``
  stay with their OAI twins in every drive but ``xp33``. ``AOI222`` and
  ``OAI222`` exist only at ``xp33``, so they go as single-fin cells.

Compound names
  ``A2O1A1I`` and ``O2A1O1I`` spell their groups out (an AND of two, then an
  OR and an AND of one input each), so none of them has a group of three. Their
  ``xp33`` and ``xp25`` drives go as single-fin cells and ``O2A1O1Ixp5`` stays.

Non-inverting AO and OA cells
  We remove the AO and OA cells with a three-input group as well (``AO31``,
  ``AO32``, ``AO322``, ``AO33``, ``AO331``, ``AO332``, ``AO333``, ``OA31``,
  ``OA33``, ``OA331``, ``OA332``, ``OA333``). The kit builds each of them as the
  AOI or OAI stage of the same name followed by an output inverter. In the
  kit's netlist, for example, ``AO31x2`` is the series stack of ``A1``, ``A2``
  and ``A3`` of ``AOI31`` driving an inverter. Keeping them would let synthesis place
  the removed structure under another name. Removing them only narrows the
  library, which the list allows.

Cells with three-input series stacks that are not AOI or OAI cells
(``NAND3``, ``NOR3``, ``AND3``, ``OR3`` and wider) are not on the list and stay.

Cells the flow must not use
---------------------------

Some cells stay in the library but no step may choose them. ``flow/lib.mk``
gives them as ``WSF_DONT_USE``, and as ``WSF_SYNTH_DONT_USE`` with the hold
buffers added for synthesis. The placement, clock tree and repair steps bar a
wider set, every plain flip-flop and latch and every fractional drive as the
platform does, which contains all of these.

.. list-table::
   :header-rows: 1

   * - cells (every flavour)
     - steps
     - reason
   * - ``DFFHQx4``
     - all
     - Yosys maps every flip-flop to it by default, and it has no scan twin
       because the kit's ``SDFH`` cells have only ``QN``.
   * - ``DFFASRHQNx1``
     - all
     - Its set and reset are asynchronous, no ASAP7 scan flip-flop has one, and
       the design resets synchronously.
   * - ``NAND5xp2``, ``NOR5xp2``
     - all
     - The list does not name ``xp2``, but the kit builds these with the same
       fins as ``NAND4xp25`` and ``NOR4xp25``. We keep them out so that a wider
       reading of "single-fin" cannot catch a netlist.
   * - ``HB1xp67`` to ``HB4xp67``
     - synthesis
     - They are delay cells for hold repair, and ABC would otherwise use them
       as slow logic buffers.

Synthesis on the library
------------------------

``flow/synth/synth.tcl`` maps a level at the SS corner (0.63 V, 100 C).
Flip-flops come from the LVT sequential library and logic from LVT and RVT
(``WSF_SYNTH_VT`` in ``flow/synth.mk``). SLVT is left for timing repair, and
synthesis stops if SLVT cells exceed 28% of a level's standard cells. Yosys
maps every register to a ``DFFHQN`` cell and then swaps each for the ``SDFH`` of
the same size, which has the same ``CLK``, ``D`` and ``QN``. ``SE`` goes to
``scan_en`` and ``SI`` to one ``TIELOx1`` until the chains are stitched.
Synthesis fails if any other flip-flop, a latch or an unmapped cell remains,
and it stops earlier on an undriven net, a net with several drivers or a logic
loop in the RTL.

ABC maps for a delay target derived from the core period:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - core period
     - 909
   * - setup uncertainty
     - -27
   * - ``SDFHx1`` LVT clock to ``QN`` at SS (about 5 fF)
     - -76
   * - ``SDFHx1`` LVT setup at SS
     - -28
   * - logic between flip-flops
     - 778
   * - target, 0.8 of that for the 5% late derate and placement wires
     - 622

Checking netlists and layouts
-----------------------------

``scripts/count_excluded.py`` counts instances of the cells in
``flow/lib/removed_cells.txt`` in a gate-level Verilog netlist, a DEF or an
OpenROAD database (read through ``openroad``). It prints the count of each
excluded cell and the total, and exits with 1 on any excluded instance and with
2 on an input that it cannot read, that is empty or that holds no instance.
Synthesis runs it on every netlist it writes, and the netlist stands only with
zero excluded instances. It must also pass on each level's routed database,
since repair, clock tree and hold fixing add cells of their own.

``tests/cases/excluded_netlist.v`` holds one ``AOI31xp67`` among permitted
cells, and the script must report it and exit with 1.
