Wimborne-SF floorplan and clocking
==================================

Wimborne-SF is a 5:1 strip between the mesh stop to the north and the LLC
slice to the south. The four banks stand in one row, ``u_bank0`` to
``u_bank3`` from west to east, placed R0, R0, MY and MY so that every bank
faces the centre column between banks 1 and 2. The top's logic sits in that
centre column, in a west region at the west edge and in a north channel
above the banks. The sizes below follow from the synthesized netlists of the
frozen RTL and the abstract macro models. One floorplan, grid, clock
structure and set of spare cells serves both speed grades, 1,100 MHz
(``core_clk`` at 909 ps) and 1,200 MHz (833 ps).

::

   north edge: mesh_req_*, snp_*, rcl_ack_* above the centre column
   +------+--------------------------------------------------------------+
   |      |          north channel, about 12 um (buses, clock spine)     |
   | west +---------+----+---------+--------+---------+----+------------+
   |      | u_bank0 |    | u_bank1 | centre | u_bank2 |    | u_bank3    |
   | reg  | R0    ->|chan| R0    ->| column |<-    MY |chan|<-    MY    |
   | clk  |         |    |         | RQ x 2 |         |    |            |
   | pins |         |    |         |        |         |    |            |
   +------+---------+----+---------+--------+---------+----+------------+
   south edge: llc_rsp_* below the centre column

The arrows mark the edge that carries each bank's signal pins, and RQ marks
the two recall-queue register files.

Sizes
-----

Partition utilization is 54%, counted as standard cells plus macros over the
partition's core, and the floorplan stage sizes the bank from its synthesized
netlist. The cell areas are the LEF footprints that the floorplan stage adds
up (``build/wsf_bank/floorplan.log``), slightly above the Liberty areas of
the synthesis report.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - area (um²)
   * - 256x128 macros
     - 4 at 16.72 x 84 um
     - 5,618
   * - standard cells
     - 17,294, of which 4,758 flip-flops
     - 2,913
   * - cell area
     -
     - 8,530
   * - core at 54%
     - 137.97 x 114.48 um, 1.2:1
     - 15,795
   * - bank outline
     - 140.13 x 116.64 um, with a 1.08 um margin
     - 16,345

The core width and height are rounded to the cell site (0.054 um) and to
whole row pairs (0.54 um). The core height is the 84 um macro plus a band of
about 15.2 um above and below it.

The first estimate, 24,000 cells per bank (4,300 flip-flops and 19,700 other
cells at about 0.12 um²), gave 9,480 um² of cell area and a core of about
145 x 121 um. Synthesis gave fewer and smaller cells (Wimborne-SF design
specification, section Size), so the core came out about 5% narrower and
5% lower.

The die is the bank row plus the north channel in height, and five times that
in width. The core height is the 116.64 um bank plus the 12 um north channel,
rounded up to 129.06 um, so the die is 656.10 x 131.22 um (86,093 um²). Its
core width of 653.94 um holds the west region (14 um), the four banks
(560.52 um), two plain channels of 10 um and a centre column of 59.32 um. The
top's 11,318 cells (2,044 um²) and its two 8.36 x 33.6 um register files
(562 um²) need about 4,830 um² at 54%, and the centre column and the west
region (together about 73 x 129 um) hold them with room for the repeaters and
hold buffers that the later stages add.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span at 256 nm spacing
     - span as placed
   * - north, above the centre column
     - ``mesh_req_*``, ``snp_*``, ``rcl_ack_*``
     - 133
     - 34 um
     - 36.5 um
   * - south, below the centre column
     - ``llc_rsp_*``
     - 46
     - 12 um
     - 51.1 um
   * - south, under each bank's pin edge
     - that bank's ``scan_in`` and ``scan_out`` (chains 0 to 15)
     - 4 x 8
     - 2 um each
     - within 10 um of the bank's edge
   * - west
     - ``reg_*``, clocks, resets, ``scan_en``, ``test_mode``,
       ``scan_in[18:16]``, ``scan_out[18:16]``
     - 87
     - 22 um
     - 73.3 um

The bank chains' scan ports moved from the west edge to the south edge
under each bank, because from the west edge the chains of the far banks
missed their 200 ps budget. The placed spans are read from the top's LEF.

``core_clk`` and ``core_rst_n`` enter at the north end of the west edge,
level with the north channel. The clock spine runs along that channel, and
so does the raw reset on its way to the port registers in the centre column.
With the reset pin lower on the west edge, its net first climbed 60 um to
the channel, and its ten port registers missed setup by up to 55 ps after
the clock tree.

The port registers sit next to their pins, so the block's side of every port
budget is a few micrometres of wire.

Bank interior
-------------

The four macros stand as two pairs. The kit's macro has its pins on its west
edge, so the western macro of each pair is mirrored (MY) and both pin edges
face a pin channel between them. The first pair sits on the west edge of the
core. The width left over is split equally between the pairs and east of the
second pair, next to the bank's pins. Each pin channel holds the RD registers
of its two macros (256 bits) and the tag compare, parity and
population-count partial sums of its four ways. About 110 bits leave each pin
channel and about 110 enter it. The merged cost compare, the pseudo-LRU
flip-flops (about 1,800), the recall slots (about 1,000), the bank queue and
the update logic lie in the two gaps and in the bands above and below the
macros.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - reason
   * - macros
     - 4 x 16.72 um wide
     - kit macro
   * - pin channels
     - 2 x 16 um wide
     - The cells (256 RD flip-flops and the checks of four ways, about
       220 um²) need about 5 um at 54% over the 84 um height. The rest is the
       1.08 um macro halos, the routes of the 220 bits in and out and room
       for hold buffers.
   * - gaps between and beside the pairs
     - 2 x about 19.5 um wide
     - the rest of the 137.97 um core width
   * - bands above and below
     - 2 x about 15.2 um high
     - the 114.48 um core height less the 84 um macro

The signal pins are on the edge that faces the centre, in its northern part.
They carry about 171 nets (request 47, result 116, credits and acknowledge 8)
plus configuration, error logs, ``init_done``, reset and the bank's scan
ports, about 205 in all. At two M4 tracks apart they would need about 20 um of
the edge. We spread them from 40% to 97% of the edge height, in groups by
interface, so that the routes leave the bank without crowding. Banks 2 and 3
are mirrored, so their pins stand on the same tracks as those of banks 0
and 1.

North channel
-------------

Banks 1 and 2 connect straight into the centre column. Banks 0 and 3 run their
nets north through their plain channel and then along the north channel to the
centre. The top's M7 runs north to south only, so every east-west bus of the
top uses M2, M4 and M6 in that channel. The worst point is above bank 1. It
carries bank 0's 171 nets and about 110 nets between the west region and the
rest of the top, about 280 in all.

The track count below uses the pitches of the kit's technology LEF and the
platform's track grid. The usable share is our estimate of what the rails,
cell pin access, vias and power straps leave for through routes.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - tracks in 12 um
     - usable share
     - usable tracks
   * - M2
     - horizontal
     - 36 nm (7 tracks in each 270 nm row, 1 on the rail)
     - 311 (266 off the rails)
     - 60% of those off the rails
     - 160
   * - M4
     - horizontal
     - 48 nm
     - 250
     - 70%
     - 175
   * - M6
     - horizontal
     - 64 nm
     - 187
     - 55%
     - 103
   * - total
     -
     -
     - 748
     -
     - 438

The channel thus has about 440 usable tracks for its 280 nets and is about 64%
full. A 10 um channel has about 370, too few for the 450 nets of the first
plan, in which the bank pins were on the north edge. We keep the channel at
about 12 um.

The plain channels between banks 0 and 1 and between banks 2 and 3 are at most
12 um wide. Each carries about 200 nets north on M3, M5 and M7, which give
about 770 tracks in 12 um, together with one branch of the clock spine and the
power straps.

Channel repeaters
~~~~~~~~~~~~~~~~~

A net between an outer bank and the centre column runs about 300 um: up the
plain channel, along the north channel and down into the centre column.
Repair cannot buffer it well, because its Steiner tree crosses the inner
bank, so the placement stage puts repeaters along that path at equal
spacing. Two limits set the spacing and the cell: the slew limit, and the
delay of the path, which starts late because the bank's clock-to-output
takes most of a cycle.

Slew. The limit is 320 ps at the slow corner, and we aim at 224 ps (a 30%
margin, as in the repair at global route) so that the change from global
routes to extracted wires stays inside the limit. We estimate the slew at
the far end of a segment as 2.2 times its Elmore delay, with the driver as a
resistance and the wire as distributed RC:

.. math::

   t_{slew} \approx 2.2 \left[ R_d (c L + C_L) + r L \left( \frac{c L}{2} + C_L \right) \right]

The figures are the slow-corner Liberty and the platform's layer RC:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``BUFx4`` (RVT) output slew per fF of load
     - 3.6 ps, so R_d is about 1.6 kohm
   * - ``BUFx6f`` (LVT) output slew per fF of load
     - 1.9 ps, so R_d is about 0.9 kohm
   * - ``BUFx2`` (RVT) output slew per fF of load
     - 7.1 ps
   * - M4 wire
     - 20 ohm/um, 0.19 fF/um
   * - M6 wire
     - 12 ohm/um, 0.18 fF/um
   * - M2 wire
     - 46 ohm/um, 0.18 fF/um
   * - load at the end (six merge-entry flip-flops)
     - about 3.6 fF

Solving for 224 ps gives the longest segment that ``BUFx4`` can drive: about
145 um on M4, 183 um on M6 and 105 um on M2. The horizontal runs of these
nets are mostly on M4 and M6, so we space the repeaters at most 110 um apart,
which also leaves room for the route inside the centre column. A path of
about 270 um then gets three segments. A bank output gets its first repeater
beside the pin, since the bank's output delay grows by about 180 ps from 1 fF
to 23 fF of load, and a bank input gets its last repeater at the bank's end
of the path. ``BUFx6f`` reaches further than ``BUFx4`` at the same slew, so
the spacing holds for it with more margin.

Delay. A segment of 110 um on M4 loads its driver with about 22 fF. From
the slow-corner Liberty at 50 ps input slew:

.. list-table::
   :header-rows: 1

   * - repeater
     - delay at 5 / 15 / 25 fF
     - output slew at 25 fF
     - input capacitance
   * - ``BUFx4`` (RVT)
     - 54 / 72 / 88 ps
     - 98 ps
     - 0.51 fF
   * - ``BUFx6f`` (LVT)
     - 28 / 37 / 46 ps
     - 54 ps
     - 1.16 fF

On the second routed top, bank 0's slowest outputs (``init_done`` to
``ready``, ``mesh_req_ready`` and the merge's take registers) left the bank
at 910 ps, 543 ps of which is the bank's clock-to-output, and lost 239 ps in
three ``BUFx4`` segments (53, 89 and 97 ps) and 97 ps in their wires, so
setup missed by 20.6 ps once routed (``runs/top_route_2.rst``). With
``BUFx6f`` (LVT) each segment is about 40 ps faster, and its sharper edge
shortens the wire delay that follows; the larger input capacitance adds
about 5 ps to the bank's output delay. The repeaters are therefore
``BUFx6f`` in LVT, at the same spacing. They add no SLVT cells.

On the first routed top each net had a single repeater, and repair added a
``BUFx2`` that drove 156 um to the next cell (476 ps at the slow corner,
``runs/top_route.rst``), because repair sized it on the placement estimate
without a margin.

Routing layers and power
------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - ``wsf_bank``
     - ``wsf_top``
   * - M1
     - vertical
     - 36 nm
     - cells, rails
     - cells, rails
   * - M2
     - horizontal
     - 36 nm
     - signals, rails
     - signals, rails
   * - M3
     - vertical
     - 36 nm
     - signals
     - signals
   * - M4
     - horizontal
     - 48 nm
     - signals, macro pins, signal pins
     - signals
   * - M5
     - vertical
     - 48 nm
     - signals, power straps, clock pin
     - signals, power straps
   * - M6
     - horizontal
     - 64 nm
     - signals, power straps, supply pins
     - signals, power straps
   * - M7
     - vertical
     - 64 nm
     - not used
     - signals
   * - M8
     - horizontal
     - 80 nm
     - not used
     - power
   * - M9
     - vertical
     - 80 nm
     - not used
     - power

The macros' supply rails are on M4, and the bank's M5 straps over each
macro connect to them. M8 and M9 at the top connect down to each bank's M6
straps.

Static IR drop is limited to 3% per rail, and the drops of the two levels add.
We give the top the larger share because its grid carries the current of all
four banks as well as that of its own cells.

.. list-table::
   :header-rows: 1

   * - level
     - share of 3%
     - measured from
     - macro power
   * - ``wsf_bank``
     - 1.0%
     - its M6 pins
     - 4 x 4 mW (256x128)
   * - ``wsf_top``
     - 2.0%
     - the feed points to the bank pins
     - 2 x 2 mW (128x64)

The standard-cell power for the analysis comes from the activity of the
sustained workload run. At 1,200 MHz the macros take 4.4 and 2.2 mW, the
same figures scaled with frequency, and the cells' currents rise by about 9%.

The two register files of the recall queue are 8.36 um wide, so the core
grid's M7 pairs, 10.8 um apart, were cut around them and their halo. Their
VSS current ran along M6 to the next pair, and the top's worst drop at
1,100 MHz was 1.93% of VSS at the address store. Each register file's grid
now carries two M7 pairs of its own, at a quarter and three quarters of its
width, joined to M6 and M8, and the power stage checks that both supplies
have two straps over each register file.

Top grid over the banks
~~~~~~~~~~~~~~~~~~~~~~~

Each bank draws 33.9 mW in sign-off's power analysis of the sustained
workload, or 48.4 mA at 0.7 V. Sign-off's drop analysis feeds that current
into the bank's M6 supply pins at the middle of each pin, which is also where
the bank's logic column lies between its arrays. The bank has about 21 VDD
pins 5.4 um apart, each 0.288 um wide, so each carries about 2.3 mA. M6 has
0.38 ohm per square, 1.3 ohm/um at that width. With the core grid's M7
straps 10.8 um apart, the nearest strap was 4.7 um from the middle of bank 1,
and about 1.3 mA ran that far on each pin, about 8 mV or 1.2% of VDD in M6
alone. The first routed top measured 2.06% at that point against the top's
2.0% share.

The bank grid therefore has its own M7 straps (0.544 um, 5.4 um apart, twice
the core grid's density), and one VDD and VSS pair sits on the middle column
of each bank. The power stage checks that the pair is there. M7, M8 and M9
have 0.4 ohm per square in sign-off. We estimated the drop with the power
stage's grid, the banks' sign-off power and sign-off's layer resistances, in
OpenROAD's own analysis (a design estimate, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - M7 over the banks
     - drop at the worst bank (VDD)
   * - 10.8 um pitch, core grid (first routed top)
     - 2.06% (sign-off measured 2.06%)
   * - 5.4 um pitch everywhere
     - 1.36%
   * - 10.8 um pitch, one strap on the middle column
     - 1.35%
   * - 5.4 um pitch, one strap on the middle column
     - 1.23%

The last is the one in the flow. Only the area over the banks gets the
denser straps, since elsewhere M7 carries the top's vertical routes.

Clocks
------

``core_clk`` enters on the west edge and runs along the north channel to a
root at the head of the centre column. From the root a designed spine runs
west and east in the north channel to a branch point above each plain
channel, and each branch point feeds the clock pins of the two banks on
either side of it. Each bank's clock pin is at the middle of its north edge,
so the two arms of a branch are equal, and every bank pin is about 250 um of
spine from the root. The top's registers in the centre column, the west
region and the channels are clocked by a tree whose delay is matched to the
spine plus the insertion delay inside a bank.

The skew target is 100 ps for ``core_clk`` across the hierarchy, from any
bank register to any top register. It is measured by the project's flat
timing across the hierarchy, because the timing of either level alone sees
only one of the trees.

Every net of the spine, from the clock port to the bank taps, is routed at
three times the spacing of its layer on the clock layers, M4 to M7, at the
default width. The 1.2 working build first gave the spine twice the width
as well: on every layer, its detailed route held 96 markers after eleven
rounds, and on M4 to M7 only, 54 markers from the eighth round to the
eleventh. A diagnostic route found all of them of type Rect Only on M4 and
M5, at the via landings of spine nets, where the wide wire meets a via of
the default size. The spacing is what takes the coupling. On the routed top
of release 1.1 the root's west arm ran beside the trunk in the north channel
and took about 31 fF of coupling, against 0.3 fF on the east arm. Banks 0
and 1 were then clocked 57 ps after banks 2 and 3, which was most of that
release's 95.1 ps of skew across the hierarchy (38 ps came from inside a
bank).

Inside the bank the tree builder can give one leaf registers on both sides
of an array, and its wire then runs round the array. The clock stage gives
each such group but the largest a leaf buffer of its own, fed from the same
net (19 in the 1.2 bank). Before this, one such leaf of the check registers
read 91.5 ps of clock slew at the typical corner, over the 60 ps limit.

``reg_clk`` enters on the west edge and stays in the west region, where it
clocks the request register, the acknowledge synchronizer and the read-data
and acknowledge output registers. In the ``shift`` mode both clocks run at
10 ns.

Stage timing
------------

The budget of a stage is what remains of the period after the uncertainty and
the register overheads. The flip-flop figures are those of ``SDFHx1`` at LVT
at the slow corner with 20 ps slews and about 3 fF of load. The macro figures
come from the kit's abstract model, which has one corner only.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 909 ps (ps)
     - budget at 833 ps (ps)
     - derivation
   * - register to register
     - 787
     - 711
     - period less 27 uncertainty, 73 clock to output and 22 setup
   * - macro to register (RD)
     - 642
     - 566
     - period less 27, 218 macro clock to output and 22
   * - register to macro (issue, WR)
     - 759
     - 683
     - period less 27, 73 and 50 macro setup
   * - bank to top or top to bank
     - 687
     - 611
     - register to register less the 100 ps skew target

The critical bank stages are CHK and SEL. Without full-adder, half-adder and
majority cells the 32-bit population-count check is a carry-save tree of XOR2
and simple gates. The tree alone is eight carry-save levels of two XOR2
delays each, about 720 ps at 45 ps per XOR2, and the final add and the
compare with the stored count bring it to about 1,040 ps. That cannot fit one
stage, and the check need not finish early because the stored count is used
for scoring either way. We split it across CHK and SEL, about half in each
(partial sums of 8-bit groups in CHK, their sum and the compare in SEL), and
the result acts in UPD, which logs and corrects the count.

SEL picks the hit way or the victim and forms the action and the response.
Together with its run of about 130 um to the bank's pins we estimate it at
about 910 ps. SEL is therefore registered beside its logic, and the run to
the pins takes the next cycle, into the OUT register at the pins. SEL remains
the tightest bank stage, and the placed timing at the slow corner is the
first check of these figures.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1

   * - cells
     - flavor
   * - flip-flops and clock buffers
     - LVT
   * - hold buffers and logic with slack to spare
     - RVT
   * - logic that repair cannot close at LVT
     - SLVT, within the speed grade's budget and at most 28% of the
       instances at each level

Flip-flops, clock gates and the clock tree stay LVT at both grades. The hold
swaps can slow a combinational cell down to RVT, but a flip-flop made SLVT
cannot be slowed back, and the shift hops of the scan chains have about
14 ps of hold at the fast corner. The threshold swaps of the ECO stages
therefore take combinational cells only.

The budget of each grade stands in ``constraints/grades.tcl`` and is checked
with the share. We set it from leakage at the typical corner, which SLVT
raises tenfold over LVT and a hundredfold over RVT in the kit's Liberty
(median over the cells of all three flavours). In the 1,200 MHz bank after
its clock tree, the standard cells leak 18 uW at the typical corner (12.4 uW
in flip-flops, 2.7 uW in logic, 2.9 uW in the tree) against 516 uW in the
four arrays and 31.7 mW in all. One percent of the bank's 22,357 instances
swapped from RVT to SLVT adds about 3.8 uW.

.. list-table::
   :header-rows: 1

   * - grade
     - SLVT budget per level
     - standard-cell leakage of the bank at the budget (TT)
   * - 1,100 MHz
     - 2%
     - about 26 uW
   * - 1,200 MHz
     - 10%
     - about 56 uW, 0.2% of the bank's power

Hold at the fast corner sets no tighter bound, because the swaps go only to
setup-critical paths and the hold swaps that follow read the swapped
database. Both budgets lie well under the 28% cap.

The ECO stages' threshold swaps take combinational cells only. Flip-flops,
latches, clock gates and the clock tree's cells keep the flavour they were
placed with, because the hold swaps cannot slow a flip-flop down again and
the scan shift hops have about 14 ps of hold. The stage stops on a swap
list that changes one of them.

Scan
----

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous one. Chains never mix clocks, so no lockup
latch is needed, and each bank has four chains through its scan ports.
No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - ``scan_in`` and ``scan_out`` bits at the top
   * - each ``wsf_bank``
     - ``core_clk``
     - 4
     - 0 to 15, four per bank from ``u_bank0`` upwards
   * - ``wsf_top``
     - ``core_clk``
     - 2
     - 16 and 17
   * - ``wsf_top``
     - ``reg_clk``
     - 1
     - 18

A bank's 4,758 flip-flops and 40 spare flip-flops give chains of 1,199 and
1,200, which shift in about 12.0 us at 100 MHz. The top's two ``core_clk``
chains have 1,914 flip-flops each (12 spares among them) and take about
19.1 us, and its ``reg_clk`` chain has 55 (2 spares).

The chains are cut by location after global placement, in columns 10 um
wide. The clock stage of each level then stitches each chain again in the
clock tree's depth-first order, so that consecutive flip-flops share most of
their clock path and a shift hop holds without a delay cell. Chain
membership, the scan ports and the chain count stay as cut, so the top's
chains through the banks are unchanged. At the top, in location order 3,021
hops needed a hold buffer and in tree order 94 do (``runs/top_route_2.rst``).

The bank takes the items of a clock cell that has subtrees latest first, by
the fast corner's early arrival, instead of nearest first. A hop between two
subtrees then launches from the later clock into the earlier one, which
adds to its hold slack. The flip-flops of one leaf net stay nearest first.
The route stage balances the bank's tree again on the global routes, which
moves the subtrees' arrivals, so it stitches the chains once more after that
balance and before its hold repair. The clock stage repairs no scan input.

Spare cells
-----------

Both levels keep spare gates and flip-flops in their base layers, so that a
small logic fix after tape-out needs new metal masks only. They are a
physical provision of the flow, made after the first global placement, and
are not part of the synthesized netlist or its size.

A kit is the set of cells that one typical fix needs: a changed or added
term of a next-state function or a credit count, one more compare bit into
a scoring or hit vector, a two-way select, a repeater on a long net, or one
more pipeline register. All are from the restricted list, gates in RVT as
most of the logic and flip-flops in LVT as every register.

.. list-table:: One kit
   :header-rows: 1

   * - cell
     - count
     - area (um²)
     - for
   * - ``INVx1``
     - 2
     - 0.044 each
     - polarity of a term or an enable
   * - ``BUFx2``
     - 2
     - 0.073 each
     - a repeater, or a hold delay on a rewired path
   * - ``NAND2xp5``, ``NOR2xp67``
     - 2 each
     - 0.058, 0.087
     - a term added to a condition (valid, stall, credit)
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - 0.087 each
     - a gated enable or a merged request, without an inverter
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - 0.131 each
     - a compare or parity bit, a toggle
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - 0.073 each
     - a set or clear term in front of a register
   * - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - 0.087 each
     - a two-way select or a priority pick in victim choice
   * - ``SDFHx1`` (LVT)
     - 2, in register clusters
     - 0.365 each
     - a delayed or added state bit, a retimed control
   * - ``TIELOx1``
     - 1
     - 0.044
     - holds every gate input and the flip-flops' ``D`` low

A kit of gates is 1.50 um² with its tie cell, and 2.23 um² with its two
flip-flops. Each gate input and each spare ``D`` is on the kit's tie net, so
an ECO takes a pin off the tie and leaves the tie cell in place. Gate outputs
are open. Gates, tie cells and tie nets are ``dont_touch``, so that repair
neither sizes nor buffers them. The flip-flops stay free, because the tree
builder stops on a ``dont_touch`` sink.

Clusters
~~~~~~~~

The clusters stand beside the logic that a fix would touch. Each sits at
the median of the registers of its region after the first global
placement, or of the other cells where a region holds no register, and its
kits are packed in rows about 3.2 um wide there. The second global
placement holds them fixed and places the rest around them, and the
detailed placer then legalizes them with every other cell.

.. list-table:: Spare clusters
   :header-rows: 1

   * - level
     - clusters
     - kits each
     - where
   * - each ``wsf_bank``
     - 10
     - 2, with ``core_clk`` flip-flops
     - both pin channels and the gap between the array pairs, north and
       south of the arrays' middle (array read, tag compare, scoring
       partial sums, merged cost compare); the strip east of the arrays,
       north and south (queue, credits, pipeline controls); the band above
       the arrays, west and east (pseudo-LRU, recall slots, update)
   * - ``wsf_top``
     - 3
     - 2, with ``core_clk`` flip-flops
     - the centre column, one at the median of each third of its
       ``core_clk`` registers by height (merge, fill throttle, recall
       queue's control)
   * - ``wsf_top``
     - 1
     - 2, one with ``reg_clk`` flip-flops and one of gates only
     - the west region, beside the register block
   * - ``wsf_top``
     - 6
     - 1, gates only
     - the north channel above each bank, and the two plain channels
       between banks, where no register of the top stands

Two kits a register cluster let one cluster take two independent fixes, or
one fix of twice the size. The channel kits serve a repeater or a gate on a
bank's bus. They carry no flip-flop, since a sink there would stretch the
top's register tree by 300 um for a register that the centre column can
hold. For the same reason the west cluster carries no ``core_clk``
flip-flop: no ``core_clk`` tree reaches the west region. The 1.2 working
build first had one such kit there; the clock stage hung its two flip-flops
on a leaf in the centre column, 300 um away, at 285 ps of clock slew at
the typical corner against the 60 ps limit. The leaf's port register
``accepted`` then fell 48.2 ps from the mean arrival against 45.5 ps, and
the flat ``core_clk`` skew at the fast corner read 111.3 ps, with the
spare flip-flop the latest register (``runs/spares_working_build.rst``).

.. list-table:: Spare amounts
   :header-rows: 1

   * - level
     - kits
     - cells
     - flip-flops
     - area (um²)
     - share of synthesized cell area
   * - each ``wsf_bank``
     - 20
     - 420
     - 40
     - 44.6
     - 1.53% of 2,912.5 um²
   * - ``wsf_top``
     - 14
     - 280
     - 14
     - 26.1
     - 1.28% of 2,044 um²

The bank's outline is sized from its synthesized netlist at 54.0%, as
before, and the spares take their place in the free area. The bank's routed
utilization rose from 56.0% to 56.3% in the working build.

Distance to a spare
~~~~~~~~~~~~~~~~~~~

A spare used by a fix lengthens the path by the way to the spare and back,
at about 0.2 fF/um on M4. From the slow corner's Liberty tables a
``NAND2xp5`` with a 20 ps input slew takes about 27 ps into 1.4 fF and
about 150 ps into the 18 fF of a spare 45 um away. A path with less slack
than that takes a spare ``BUFx2`` of the same cluster as a repeater, or the
spares of a nearer cluster. Halving the distance would take about four
times the clusters, so the clusters follow the regions of logic, and we
allow the distance that this placement gives with a few micrometres of
margin: at most 45 um in the bank from any register to the nearest spare of
every kind, and 60 um at the top, whose centre column is taller than a
bank's regions. A spare flip-flop counts only for registers on its own
clock. The own check ``check-spares-LEVEL`` measures the distance on the
routed database (``scripts/spare_distance.tcl``).

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop has ``CLK`` on the ungated clock net (``core_clk``, or
``reg_clk`` in the west cluster), ``SE`` on ``scan_en`` and ``D`` on its
kit's tie. It is made before the chains are stitched, so it joins its
clock's chains, the tree's order and every check like any flip-flop. A
flip-flop that an ECO takes then needs no clock wiring and stays scanned.
The stitcher never ends a chain on a synchronizer's first stage, spares
included.

Hold margins in the bank
------------------------

A shift hop launches from ``QN`` (28.6 ps at the fast corner) into ``SI``
(5 ps hold time), so with the 10 ps hold uncertainty it has 13.6 ps of hold
slack when both clocks arrive together. The bank's repair margin of 15 ps is
larger than that, so with one margin for every endpoint every hop took a
buffer, whatever its order. Scan inputs therefore get a margin of their own,
taken from their own change between the repair's estimate and the extracted
wires.

We read the hold slack of every register data pin of the release 1.0 bank
with the placement estimate, with its global routes and with its extracted
wires (``scripts/hold_estimate_change.tcl`` on its routed database). The
hops are grouped by how far below their common clock cell the launch and
capture flip-flops sit (the four hops from the ``scan_in`` ports are left
out).

.. list-table:: Change of hold slack to the extracted wires, release 1.0 bank (ps)
   :header-rows: 1

   * - endpoints
     - count
     - from global routes, worst
     - 0.1%
     - 1%
     - from placement, worst
     - 1%
   * - ``SI``, flops on one leaf net
     - 1,295
     - -7.1
     - -7.0
     - -3.7
     - -6.2
     - -1.9
   * - ``SI``, one to three cells below the common one
     - 1,256
     - -8.4
     - -6.9
     - -4.8
     - -13.8
     - -4.5
   * - ``SI``, four or more cells below
     - 2,203
     - -13.9
     - -12.3
     - -7.3
     - -33.8
     - -21.4
   * - ``D``
     - 4,758
     - -19.2
     - -15.1
     - -8.7
     - -37.5
     - -21.3

From the placement estimate, the spread on scan inputs is wider than a
hop's whole slack, so no margin there can tell the hops that need a buffer
from those that do not. That is why the clock stage leaves them alone. From
the global routes, hops within three cells of their common clock cell, which
are nearly all hops in tree order, moved by at most 8.4 ps. Their margin on
the global routes is 11 ps, which keeps 2.6 ps of hold at the worst change
seen, above the bank's release 1.0 hold of 1.7 ps. Hops further apart moved
by up to 13.9 ps and keep the 15 ps margin, as do the ``D`` pins, the array
inputs and the ports, for which no run has shown 15 ps to be too large.

Port hold and the bank's ECO stage
----------------------------------

The bank's port budgets are timed from the register clock pin nearest the
registers' mean arrival, which the SDC's ``at_mean_arrival`` picks when it is
read, from the arrivals of the parasitics loaded at that moment. Sign-off
loads the extracted wires first and one corner at a time. A chain's head is
among the latest-clocked flip-flops, since the order takes the latest
subtree first, so the hop from its ``scan_in`` port has the least hold of
any input and moves with the reference. In the working build of
``5a2b588`` the route stage had read the SDC before the balance, on the
clock stage's tree, and sign-off read -0.74 ps from ``scan_in[2]`` to the
head of chain 2.

The route stage now reads the SDC again on the global routes of the
balanced tree, before its repair, and once more on its extracted wires
before its timing report. After the route stage, an ECO stage
(``flow/bank/eco.tcl``) reads the routed, filled bank with its extracted
wires, the SDC after them, and the fast corner alone, as sign-off does, and
takes every endpoint below 5 ps of hold: the buffer or inverter nearest the
endpoint on the data part of its path that is not yet of the R flavour
becomes so, and the timing is read again, one swap at a time. The flavours
share one layout, so the swaps keep every wire and the stage routes
nothing; it stops if a swap leaves a net without wires, or if setup falls
below zero. The 5 ps is the 4 to 6 ps by which hold inside a block read
worse in flat timing than in the block alone (sign-off tool, notes on
closing). An endpoint driven straight from a flip-flop has no such cell and
stays as it is; the stage lists it. A setup miss on the extracted wires is
taken first, by faster flavours on its paths, chosen by the resizer in a
session of its own as at the top. The swaps aim at +40 ps, not at zero:
release 1.1 signed the bank off at +41.2 ps, and release 1.2 aims at no
more than 5 ps below that. In the 1.2 working bank, whose split leaves
clock the check registers earlier, a chooser aiming at +5 ps made one swap
and took setup from -6.8 ps to +14.0 ps, and the bank signed off at
+33.3 ps; aiming at +40 ps it made 15 swaps (one a flip-flop) and took
setup to +63.8 ps. Without the flip-flop, which the stage no longer swaps,
the same bank at 1,100 MHz takes the other 14 swaps and ends at +60.3 ps,
with the worst path from that flip-flop. The ECO stage's database, DEF, netlist
and SPEF are the ones that sign-off, the views, the GDS and the hand-off
read.

The same reference governs the top's inputs that feed a bank's chain. The
bank's view asks 87 ps of hold at ``scan_in[1]`` of ``u_bank0``, whose
chain head is a late-clocked flip-flop, and the top's path there is one
buffer. The top's ECO stage therefore also reads the SDC after its extracted
wires, so that it sees the misses that sign-off sees. After its threshold
swaps for setup, the bank's hold swap chooser slows down the paths below
3 ps where it can; what remains goes to the stage's routed repair.
