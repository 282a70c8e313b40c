Wimborne-SF integration notes
=============================

Wimborne-SF (``wsf_top``) is the snoop filter of one home node, delivered as
one hard block on ASAP7 for the strip between the mesh stop to the north and
the LLC slice to the south. Its outline is frozen at 656.10 x 131.22 um
(86,093 um², 5:1). It contains four instances of the ``wsf_bank`` partition,
each 140.13 x 116.64 um (16,345 um²), which chip integration sees only through
the block's own views. What the block does at its ports and registers is in
the Wimborne-SF interface specification.

Both levels are signed off: release 1.1 (``84532e0``) gave SIGNOFF PASS at
``wsf_bank`` and ``wsf_top`` in a ``make signoff`` run of a clean checkout from
an empty build ("Release run of 1.1: make signoff of 84532e0 from an empty
build"). The hand-off views come from that run's databases, each level's
``eco.odb``. Every figure below names the run that produced it (Figures).
Release 1.2, which adds spare cells to both levels and a metal-only ECO path
(Spare cells and metal-only changes), gave SIGNOFF PASS at both levels in its
release run of ``b54841c`` ("Release run of 1.2: make signoff of b54841c from
an empty build"). The chain lengths under Scan and test are those of its
working build.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff`` from the
databases that sign-off reads, and builds those databases first if they are
missing or out of date. The folder is written anew on each call.

.. list-table::
   :header-rows: 1

   * - view
     - file (``wsf_bank/``, ``wsf_top/``)
     - made from
   * - GDS
     - ``LEVEL.gds``
     - the DEF of each level's ``eco.odb``, with
       the kit's cell layouts and, at the top, the bank's GDS merged
   * - LEF abstract
     - ``LEVEL.lef``
     - the bank's views stage (``eco.odb``), and the top's ``eco.odb``
   * - Liberty, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C)
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - the same databases with their SPEF, one corner in each OpenROAD
       session, in the ``func`` mode
   * - logical netlist
     - ``LEVEL.v``
     - each level's ``eco.odb``, without fill, tap and decap cells
   * - physical netlist
     - ``LEVEL_physical.v``
     - the same databases, with supply connections, fill and taps, for LVS
   * - SPEF
     - ``LEVEL.spef``, listed for the slow and the fast corner
     - the extraction of each level's ECO stage
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``constraints/``, unchanged
   * - spare cells
     - ``LEVEL_spares.tsv``
     - each level's ``eco.odb``, one row for each spare cell with its master,
       placement, orientation, cluster and clock

``MANIFEST.tsv`` lists every file with its level, kind, corner or mode, the
commit and whether the work tree had changes to tracked files, the database
it came from with that database's SHA-256, and its own SHA-256.
``scripts/check_handoff.py`` then reads the manifest and fails when a view of
either level is not listed, a listed file is missing or differs from its
checksum, a logical netlist holds a cell that the kit's LEF classes as fill,
tap, decap or end cap, a physical netlist holds none, or a spare list holds
no spare cell. ``make check-handoff`` runs it alone. On
``tests/cases/handoff`` it fails as it must, on the filler and the tap left
in the logical netlist, the missing LEF and the 20 views the manifest does
not list. On the netlists that the routing and ECO stages write
(``final.v``, ``eco.v``) it finds 201,681 fill and tap instances in the bank
and 477,492 in the top.

Those stage netlists keep their fill and taps because the stages call
``write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}]``. The
physical cells have a LEF but no Liberty model, so ``get_lib_cells`` finds
none (warning STA-0354 in the stage log) and the option receives an empty
list. The hand-off script passes the cells by name, found by their LEF class,
which ``write_verilog`` matches against the design's cells.

The whole hand-off took 42 s at 8 threads on the databases of release 1.1's
run (``84532e0``, manifest in its record).

Notes on the views:

- The kit has one set of extraction rules, so one extraction serves both
  corners. The slow and fast rows of the manifest name the same SPEF file.
- The Liberty models are written from an SDC copy without
  ``set_driving_cell``, because the model would otherwise add the driver's
  delay to every input arc, and with the source latency set to zero. In the
  top's slow model of release 1.1's run, ``min_clock_tree_path`` and
  ``max_clock_tree_path`` of ``core_clk`` are 272 and 335 ps, well short of
  the mean arrival at the top's registers (584 ps at SS), so these attributes
  must not be read as the insertion delay, which is in the Figures table.
- The SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``,
  which places every port budget against the mean clock arrival at the
  block's registers (Port timing). A chip flow without that file must set the
  same budgets against that arrival.
- The 256x128 and 128x64 memories are the kit's abstract models, with a LEF
  and a Liberty file of the typical corner only. The GDS holds them as empty
  cells by name, and the memory layouts must be merged in their place.

Outline and pins
----------------

Pins stand on the die edge, with horizontal pins on M4 and vertical pins on
M5. The top's pins are placed by ``flow/top/setup.tcl`` and
``flow/top/floorplan.tcl``, the bank's by ``flow/bank/floorplan.tcl``. The
counts are read from the hand-off LEFs.

.. list-table::
   :header-rows: 1

   * - level, edge
     - ports
     - pins
     - layer
     - position
   * - ``wsf_top``, north
     - ``mesh_req_*``, ``snp_*``, ``rcl_ack_*``
     - 133
     - M5
     - over the centre column between ``u_bank1`` and ``u_bank2``, x from
       319.6 to 356.1 um
   * - ``wsf_top``, south
     - ``llc_rsp_*``
     - 46
     - M5
     - over the centre column, x from 312.3 to 363.4 um
   * - ``wsf_top``, south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - M5
     - eight under each bank, within 10 um of the bank's pin edge
   * - ``wsf_top``, west
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[18:16]``, ``scan_out[18:16]``
     - 86
     - M4
     - y from 57.0 to 130.3 um
   * - ``wsf_top``, west
     - ``core_clk``, ``core_rst_n``
     - 2
     - M4
     - level with the north channel, where the spine and the raw reset run
       (``core_clk`` at y 119.76 um in the first routed pass; ``core_rst_n``
       joined it in the second)
   * - ``wsf_bank``, east
     - ``res_*``, ``ack_*``, ``req_*``, ``cfg_*``, ``log_*``,
       ``init_done``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 205
     - M4
     - in that order from north to south, between 40% and 97% of the edge
       height, one empty slot between groups
   * - ``wsf_bank``, north
     - ``core_clk``
     - 1
     - M5
     - middle of the edge

Banks 2 and 3 are mirrored (MY) in the top, so every bank's pin edge faces
the centre column.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
     - uncertainty (setup, hold)
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - the chip's core clock for this home node
     - 27 ps, 10 ps
   * - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns
     - the chip's register-port clock
     - 27 ps, 10 ps

Both clocks enter on the west edge. Every crossing between them is
synchronized inside the block, so chip timing must treat the two clocks as
asynchronous. ``core_clk`` runs along the north channel to a root over the
centre column and on to one tap over each bank's clock pin, and the top's
registers are balanced to the banks' registers. The skew limit of 100 ps
holds across the hierarchy, from any bank register to any top register. The
insertion delays at the registers are in the Figures table.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to their own
clock, and every flip-flop with a reset uses it synchronously. Each clock must
therefore run while its reset is low.

``core_rst_n`` must be held low for at least 8 core cycles, as part of the
system reset that also resets the mesh stop's snoop buffer, credits and
pending acknowledges and invalidates the cores' copies of the lines this
filter tracks. It acts at once on the port flip-flops, so no transfer is
taken or given from its first cycle. The rest of the block leaves reset 3
cycles after the release, and each bank then writes its 256 sets in 256
cycles. ``mesh_req_ready`` stays low until then (the Wimborne-SF interface
specification, section Resets, gives the cycle in which it first rises). A
register request made in that time is acknowledged afterwards.

``reg_rst_n`` must be held low for at least two ``reg_clk`` cycles. It resets
only the ``reg_clk`` side and may be asserted alone. While it is low no
register request is accepted and ``reg_ack`` and ``reg_rdata`` are zero. The
two resets are independent, and either can be released first. What each
reset alone does is stated in the interface specification, section Resets.

Port timing
-----------

Every functional port is registered next to its pin. The budgets below are
the chip's share of the cycle, counted from the mean clock arrival at the
block's registers, and the minimum delay is zero on every port. The block's
constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and a 5 fF
load on every output, so the chip's drivers must be no weaker and its loads
no heavier.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``mesh_req_valid``, ``mesh_req_addr``, ``mesh_req_op``,
       ``mesh_req_core``, ``mesh_req_txn``, ``rcl_ack_*``, ``snp_credit``,
       ``core_rst_n`` (inputs)
     - ``core_clk``
     - 410 ps
     - 410 ps
   * - ``snp_valid``, ``snp_addr``, ``snp_targets``, ``snp_dirty``,
       ``snp_tag``, ``mesh_req_ready`` (outputs)
     - ``core_clk``
     - 410 ps
     - 410 ps
   * - ``llc_rsp_*`` (outputs)
     - ``core_clk``
     - 365 ps
     - 365 ps
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``core_clk``
     - 200 ps
     - 4 ns (40% of the shift period)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_rst_n`` (inputs), ``reg_ack``, ``reg_rdata`` (outputs)
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``reg_clk``
     - 5 ns
     - 4 ns

The scan ports keep a budget in the ``func`` mode because their paths reach
the scan inputs of the flip-flops even with ``scan_en`` low. The tester
drives them from flip-flops beside the pins.

Inside the top, every bank port has a budget of 450 ps outside the bank in
both modes, and each bank scan port 4.5 ns in the ``shift`` mode, with a
10 fF load. These budgets matter only to a user of the bank's own views.

Power
-----

VDD and VSS are the block's supply pins on M9, and the bank's on M6. The chip
grid connects to the top's M9 straps at their pitch and offset in the LEF.
The grids are built by ``flow/bank/power.tcl`` and ``flow/top/power.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - ``wsf_bank``
     - ``wsf_top``
   * - M1, M2
     - rails on every row (0.54 um pitch)
     - rails on every row (0.54 um pitch)
   * - M5
     - 0.12 um straps, 5.4 um pitch, and 2.7 um over the arrays
     - 0.12 um straps, 5.4 um pitch, and 2.7 um over the register files
   * - M6
     - 0.288 um straps, 5.4 um pitch (supply pins)
     - 0.288 um straps, 5.4 um pitch, in the top's own rows
   * - M7
     - not used
     - 0.544 um straps, north to south over the whole block, meeting each
       bank's M6 pins
   * - M8
     - not used
     - 1.6 um straps, 21.6 um pitch
   * - M9
     - not used
     - 1.6 um straps, 21.6 um pitch (supply pins)

The pitch is that of a VDD and VSS pair. M8 and M9 carry no signals of the
block. The static IR-drop limit of 3% per rail is shared out between the
levels, because their drops add: 1.0% in a bank from its M6 pins and 2.0% in
the top from its M9 pins to the bank pins. The chip's drop up to the top's
pins is outside the block. The IR analysis loads each 256x128 macro with 4 mW
and each 128x64 macro with 2 mW, 68 mW for the 18 macros.

Scan and test
-------------

The block has 19 scan chains, each on one ``scan_in`` and ``scan_out`` bit.
No chain mixes clocks, and the block has no lockup latches. The tester drives
both clocks at 10 ns (100 MHz) in the ``shift`` mode. The chain lengths are
those of the 1.2 working build's routed databases, spare flip-flops included
(Working build of release 1.2: spare cells).

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flip-flops
     - shift time at 100 MHz
   * - 0 to 15
     - four in each bank, ``u_bank0`` upwards
     - ``core_clk``
     - 1,199 or 1,200 each
     - 12.0 us
   * - 16, 17
     - top
     - ``core_clk``
     - 1,913 each
     - 19.1 us
   * - 18
     - top, west region
     - ``reg_clk``
     - 55
     - 0.6 us

``scan_en`` is high while the chains shift. ``test_mode`` is the only test
enable of the clock gates, so it must be high throughout scan test. Both are
held low in functional operation.

Speed grades
------------

The block comes in two speed grades of one RTL, outline, pin map, abstract,
macro placement, power grid, clock structure and set of spare cells. A chip
built for one grade takes the other's block without a change to its
floorplan or routing.

.. list-table::
   :header-rows: 1

   * - 
     - 1,100 MHz
     - 1,200 MHz
   * - ``core_clk`` period at SS, 0.63 V, 100 C
     - 909 ps
     - 833 ps
   * - crossing bound between ``reg_clk`` and ``core_clk`` (both modes)
     - 909 ps
     - 833 ps
   * - macro power for the IR analysis (256x128, 128x64)
     - 4.0 and 2.0 mW
     - 4.4 and 2.2 mW
   * - SLVT budget per level
     - 2%
     - 10%
   * - built by
     - ``make``, in ``build/``
     - ``make WSF_GRADE=1200``, in ``build/grade_1200/``
   * - sign-off configurations
     - ``wsf_bank``, ``wsf_top``
     - ``wsf_bank_1200``, ``wsf_top_1200``
   * - hand-off folder
     - ``build/handoff``
     - ``build/grade_1200/handoff``

The port budgets, uncertainty, derates, the register port on ``reg_clk``,
scan shift at 100 MHz, the skew target and the IR shares are the same at both
grades, in picoseconds. The grades differ in their constraints (period and
crossing bound), in their netlists and threshold mix (the faster grade has
more SLVT cells on its setup-critical logic, and its own hold buffers), in
their timing views and in power, which follows the clock. A chip at
1,100 MHz takes the views of ``build/handoff``, and a chip at 1,200 MHz those
of ``build/grade_1200/handoff``. The LEF abstracts and pin places of the two
are the same. Each hand-off's manifest names its grade, and its SDCs set
``WSF_GRADE`` on their first line and read the grade's numbers from
``grades.tcl`` beside them.

A metal-only change to a 1,100 MHz part uses ``signoff/wsf_bank_metal_eco.toml``
and ``signoff/wsf_top_metal_eco.toml``, which hold the 909 ps limits and read
the databases of ``build/``. A change to a 1,200 MHz part is made with
``make metal-eco WSF_GRADE=1200`` in ``build/grade_1200/metal_eco`` and uses
``signoff/wsf_bank_1200_metal_eco.toml`` and
``signoff/wsf_top_1200_metal_eco.toml``, which hold the 833 ps limits. The
1,100 MHz configurations would judge such a part at 909 ps. Only the
1,100 MHz path has been rehearsed (Spare cells and metal-only changes).

Spare cells and metal-only changes
----------------------------------

Both levels carry spare gates and flip-flops in their base layers, so that a
small logic fix after tape-out costs metal masks only. Every spare is named
``spare_<cluster>_k<kit>_<cell>``, and ``make handoff`` lists each one with
its master, place, cluster and clock (``wsf_bank_spares.tsv``,
``wsf_top_spares.tsv``). A kit holds a tie cell, two each of ``INVx1``,
``BUFx2``, ``NAND2xp5``, ``NOR2xp67``, ``AND2x2`` and ``OR2x2``, one each of
``XOR2xp5``, ``XNOR2xp5``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5`` and
``OAI22xp5``, and in register clusters two ``SDFHx1`` flip-flops. Each bank
has 10 clusters of two kits (420 cells) and the top 10 clusters of one or two
kits (280 cells, 14 of them flip-flops: 12 on ``core_clk`` in the centre
column, 2 on ``reg_clk`` in the west region), placed beside the logic they serve. The floorplan notes
(Spare cells) give the mix, the places and the distance from any register to
the nearest spare.

Gate inputs and spare ``D`` pins sit on their kit's tie net, and gate
outputs are open. Spare flip-flops are on an ungated leaf of their clock,
with ``SE`` on ``scan_en``, and are members of that clock's scan chains, so
the chain lengths above include them. In functional mode they capture a
constant and drive nothing but the next scan input.

A metal-only change is made on the signed-off databases by ``make
metal-eco`` with an edit list for each level (``connect INSTANCE PIN NET``
and ``disconnect INSTANCE PIN``). It may:

- take spare pins off their tie nets and connect them to existing or new
  nets, and move existing pins to those nets;
- reroute the nets it touches and, where the router needs it, wires next to
  them on the signal layers.

It must not add, remove, move or resize a cell, change a port, a pin shape,
the outline, the clock tree's cells and sinks, or the supply grid on the
layers above the signal layers. Its own sign-off configurations
(``signoff/wsf_bank_metal_eco.toml``, ``signoff/wsf_top_metal_eco.toml``)
hold the same limits and a ``[frozen]`` table that compares the result with
the signed-off database. ``make metal-eco`` is given the thread count of the
build it changes (8 unless that build was made with another), since the
stages' stamps hold it and another count would build the base again. A
bank change reaches the top as new bank views and
GDS, which the top's change reads, and the top is signed off again against
them. Any RTL or testbench change that a fix needs comes as a patch in
``eco/``, applied to a copy of the sources that is synthesized again for the
equivalence proof.

Figures
-------

The runs are named by their records:

- *bank sign-off* and *top sign-off*, the two sign-off runs of release 1.1's run, ``make
  signoff`` of ``84532e0`` from an empty build ("Release run of 1.1: make signoff of 84532e0
  from an empty build"; SIGNOFF PASS at both levels);
- *flat timing*, ``scripts/flat_timing.tcl`` in the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wsf_bank``
     - ``wsf_top``
     - run
   * - setup worst slack, slow corner, ``func``
     - +41.2 ps
     - +12.9 ps
     - bank and top sign-off
   * - hold worst slack, fast corner
     - +7.5 ps
     - +6.0 ps
     - bank and top sign-off
   * - ``core_clk`` mean arrival at the registers, SS, TT, FF
     - 276.2, 202.1, 160.0 ps
     - 584.3, 435.9, 353.2 ps
     - bank and top sign-off
   * - ``core_clk`` port registers from that mean, at most (sign-off's port skew)
     - 14.5 ps
     - 12.7 ps
     - bank and top sign-off
   * - ``reg_clk`` mean arrival at the registers, SS, TT, FF
     - no ``reg_clk``
     - 122.5, 90.3, 72.4 ps
     - top sign-off
   * - ``core_clk`` skew across the hierarchy, slow and fast
     - 95.1 and 73.6 ps together
     -
     - flat timing
   * - M7 strap pitch over the banks
     - no M7
     - 5.4 um, one pair on each bank's middle column
     - ``flow/top/power.tcl``
   * - static IR drop, VDD and VSS
     - 0.75% and 0.68% of 1.0%
     - 1.56% and 1.93% of 2.0%
     - bank and top sign-off
   * - power at TT on the sustained workload
     - 33.89 mW, of which 28.67 mW in the arrays
     - 156.2 mW, of which 151.7 mW in the four banks (33.89 mW each) and the
       register files, and 4.5 mW in the top's own cells
     - bank and top sign-off
   * - slew at the slow corner
     - no pin over 320 ps
     - no pin over 320 ps
     - bank and top sign-off

The power figures exclude glitch power, because the activity comes from a
simulation without cell delays.

What rests on the typical-only memory models
--------------------------------------------

The kit's 256x128 SRAM and 128x64 register file have a typical view only,
which every corner reads with a 10% derate each way. The following are
therefore estimates:

- every setup and hold slack on a path to or from a memory, in the flow, in
  sign-off and in the Liberty models of both levels;
- the memories' share of the power (28.67 mW per bank) and the IR drop,
  whose loads are the 4 mW and 2 mW per macro given above;
- the memories' place in the GDS, which holds them as empty cells.

What was not checked
--------------------

- Antennas. The kit's technology LEF has no antenna rules, so neither the flow
  nor sign-off checks them.
- DRC on the whole die. The deck ran on 36 of the bank's 180 windows and 185
  of the top's 924, and markers of the rules that stock blocks also break were
  not judged.
- The hand-off Liberty models against flat timing. They were read back into
  OpenSTA, but no chip-level timing has been run with them.

Rules for the mesh side
-----------------------

The mesh stop and the cores must keep the rules in the Wimborne-SF interface
specification, section Rules for the mesh side. The filter's coherence relies
on them, and the block cannot detect most breaks of them.
