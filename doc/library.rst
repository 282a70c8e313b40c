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
the kit files or of the script changes, or when an output, the list included,
is missing.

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

The list removes, from all three flavours:

- single-fin drives (``xp25`` and ``xp33``);
- full-adder, half-adder and majority cells;
- AOI and OAI cells with three inputs in any group.

``scripts/restrict_lib.py`` applies each rule to the kit's cell names
(``removal_rules``), and the list records every rule that removes a cell.

Single-fin drives
  A cell goes when its drive suffix is ``xp25`` or ``xp33``, the two suffixes
  that the list names. That includes ``INVxp33``, the two- to four-input NAND
  and NOR at ``xp33`` and ``xp25``, and the compound ``A2O1A1Ixp33``,
  ``A2O1A1O1Ixp25`` and ``O2A1O1Ixp33``. Note that the kit's CDL netlists
  build only ``INVxp33``, ``NAND2xp33`` and ``NOR2xp33`` from one-fin
  transistors, and the other ``xp25`` and ``xp33`` cells from two- and
  three-fin ones. They go all the same, because the list names them by suffix.

Full adders, half adders and majority cells
  Every cell named ``FA``, ``HA``, ``MAJ`` or ``MAJI`` followed by its drive,
  in any drive: ``FAx1``, ``HAxp5``, ``MAJIxp5``, ``MAJx2`` and ``MAJx3``.

AOI and OAI cells with three inputs in any group
  The digits of an ASAP7 AOI or OAI name give the number of inputs of each AND
  group (AOI) or OR group (OAI) in order, so ``AOI31`` is
  ``!((A1 & A2 & A3) | B)`` and ``AOI311`` has groups of three, one and one.
  We read "in any group" as any one of these groups, not the total number of
  inputs, so a cell goes when any digit is 3 or more: ``AOI31``, ``AOI311``,
  ``AOI32``, ``AOI321``, ``AOI322``, ``AOI33``, ``AOI331``, ``AOI332``,
  ``AOI333`` and the OAI cells of the same names. ``AOI21``, ``AOI211``,
  ``AOI22`` and ``AOI221`` have up to five inputs in all but no group of
  three, and stay with their OAI twins in every drive but ``xp33``.
  ``AOI222`` and ``OAI222`` exist only at ``xp33``, so they go as single-fin
  cells.

Compound names
  ``A2O1A1I`` and ``O2A1O1I`` spell their groups out (an AND of two, then an
  OR and an AND of one input each), so none of them has a group of three. Their
  ``xp33`` and ``xp25`` drives go as single-fin cells and ``O2A1O1Ixp5`` stays.

Non-inverting AO and OA cells
  We remove the AO and OA cells with a three-input group as well (``AO31``,
  ``AO32``, ``AO322``, ``AO33``, ``AO331``, ``AO332``, ``AO333``, ``OA31``,
  ``OA33``, ``OA331``, ``OA332``, ``OA333``), although the list names only
  AOI and OAI cells. The kit builds each of them as the AOI or OAI stage of the
  same name followed by an output inverter. In the kit's netlist, for example,
  ``AO31x2`` is the series stack of ``A1``, ``A2`` and ``A3`` of ``AOI31``
  driving an inverter. Keeping them would let synthesis place the removed
  structure under another name. Removing them only narrows the library, which
  the list allows.

Removed cells by rule
---------------------

Each flavour loses the same 60 cells, 180 in all. The table is the output of
``python3 scripts/removed_cells_table.py``, which counts the rules in
``flow/lib/removed_cells.txt``. A cell that two rules remove is counted once,
in its own row.

.. list-table::
   :header-rows: 1

   * - rule
     - LVT
     - RVT
     - SLVT
     - all
   * - single-fin drive only
     - 16
     - 16
     - 16
     - 48
   * - AOI or OAI with a three-input group, single-fin
     - 17
     - 17
     - 17
     - 51
   * - AOI or OAI with a three-input group, wider drive
     - 3
     - 3
     - 3
     - 9
   * - AO or OA with a three-input group
     - 19
     - 19
     - 19
     - 57
   * - full adder, half adder or majority
     - 5
     - 5
     - 5
     - 15
   * - removed
     - 60
     - 60
     - 60
     - 180

Of the 60 cells of a flavour, the list's wording alone removes 41, and the
wider reading of the AO and OA cells removes the other 19.

Cells that stay
---------------

These cells stay in every flavour, although a reader might expect the list
to remove them.

.. list-table::
   :header-rows: 1

   * - cells
     - reason they stay
   * - ``AOI21``, ``AOI211``, ``AOI22``, ``AOI221`` at ``xp5`` and ``x1``,
       ``OAI21``, ``OAI22`` at ``xp5`` and ``x1``, ``OAI211xp5``,
       ``OAI221xp5``
     - No group has more than two inputs.
   * - ``AO21``, ``AO22``, ``AO211``, ``AO221``, ``AO222``, ``OA21``,
       ``OA22``, ``OA211``, ``OA221``, ``OA222``
     - As above. ``AO222`` and ``OA222`` have three groups of two, not a group
       of three.
   * - ``O2A1O1Ixp5``
     - Its groups are of two and one inputs, and its drive is not ``xp25`` or
       ``xp33``.
   * - ``xp5`` and ``xp67`` drives (for example ``NAND2xp5``,
       ``NAND2xp67``, ``NOR2xp67``, ``INVxp67``, ``XOR2xp5``,
       ``XNOR2xp5``, ``AOI21xp5``) and ``NAND4xp75``, ``NOR4xp75``
     - The list names ``xp25`` and ``xp33`` only. None of their transistors
       has one fin in the kit's CDL netlists.
   * - ``NAND5xp2``, ``NOR5xp2``
     - The list does not name ``xp2``. They stay in the library but no step
       may use them (see below).
   * - ``NAND3``, ``NOR3``, ``AND3`` to ``AND5``, ``OR3`` to ``OR5``
     - They have three or more inputs in series, but they are not AOI or OAI
       cells.
   * - ``XOR2``, ``XNOR2`` in every drive
     - They are not adders. The population-count checks and the parity are
       built from them.
   * - ``HB1xp67`` to ``HB4xp67``
     - Delay cells for hold repair. Their first stage uses one-fin
       transistors, but the drive is ``xp67``.
   * - flip-flops, latches, clock gates, ``OA211x2``, ``TIEHIx1``,
       ``TIELOx1``
     - Some of their inner transistors have one fin, but their drive suffix
       is ``x1`` or more, and the list names drives by suffix. The kit has no
       flip-flop, latch or clock gate without such transistors.

The fin counts come from the kit's CDL netlists of all three flavours
(``$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_{L,R,SL}.cdl``). They decide
nothing in the script, which reads names only.

Against the kit
---------------

In each flavour the five Liberty groups hold 202 cells and the cell LEF 212
macros, the same 202 cells and ten physical cells (six decaps, two fillers and
two taps). The script stops unless the LEF loses exactly the cells that the
Liberty files lose, and unless every corner of a group loses the same cells.
The restricted LEF keeps 152 macros, of which 142 have a Liberty model.

The list in the repository is the script's output. ``make lib`` writes it again
whenever the script or a kit file changes or the list is missing, and on
this kit the result equals the committed file byte for byte (checked on a
fresh clone with the list deleted). The list's SHA-256 is part of each
synthesis stamp, so a change to it synthesizes both levels again.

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
