Scan shift and flat timing checks
=================================

The sign-off command neither traces scan chains nor times the block flat
across its hierarchy, so we cover both with scripts of our own. Each exits
0 on a pass, 1 on a violation and 2 when it cannot run to its end. Exit 2 is
a failure as well, so a check that could not run never passes.

Scan shift
----------

``make scan-shift-wsf_bank`` and ``make scan-shift-wsf_top`` run
``scripts/scan_shift.sh`` on the database of the stage named by
``WSF_SCAN_STAGE`` (``place`` unless set). The script works on the stitched
netlist, which OpenROAD writes from that database without tap, fill and decap
cells.

The chains are first traced in the netlist (``scripts/scan_chains.py``). From
each ``scan_in`` port the trace follows buffers, inverters and delay cells to
exactly one ``SI`` pin, then from that flop's ``QN`` to the next, until it
reaches the ``scan_out`` port of the same index. The trace fails when:

- a chain stops, forks, loops or ends on another ``scan_out``;
- a flop of the chain is not clocked from the chain's clock port (through the
  tree's buffers and clock gates);
- the last flop of a chain is the first stage of a synchronizer;
- a scan flop is on no chain, or a register has no scan input;
- at the top, a bank chain does not enter ``scan_in[k]`` of a bank and come
  back from the same bank's ``scan_out[k]`` to the top's port of its index.

We take a flop as a synchronizer's first stage when a flop of another clock
is in the combinational fan-in of its ``D`` input and its output reaches the
``D`` input of exactly one other flop, on its own clock. A register that
holds its value through a feedback mux reaches itself as well, so the held
copies of the register access fields do not count. In the top's netlist the
rule finds exactly ``u_regs.u_request_sync.stage1`` and
``u_reg_port.u_ack_sync.stage1``.

The chains are then shifted in Icarus. The cell models are written by Yosys
(``read_liberty``) from the restricted slow Liberty files, the clock gates
are modelled in ``tests/scan/asap7_icg.v`` because ``read_liberty`` skips
them, and the macros and banks are port-only stubs. ``scan_en`` and
``test_mode`` are held at 1, every clock port gets one 100 MHz shift clock and
the other inputs are held low. All chains of the level shift together
(``tests/scan/scan_shift_tb.sv``):

- zeros for the longest chain plus 16 shifts, after which ``scan_out`` must be
  known and at its expected level;
- a walking one, which must come out after exactly the chain's traced length
  and be one shift wide;
- an alternating and a pseudo-random pattern of the chain's length plus 16
  bits, every bit compared at ``scan_out``.

``SDFHx`` has only ``QN``, so every flop inverts. The expected polarity is
taken from the netlist: a chain inverts when the number of its flops plus the
inverters on its path is odd, and it must come out with exactly that
polarity. The models have no delays, so the run checks the connection and
the function of the shift, not its timing, which the sign-off command's
shift mode covers.

At the top the banks are black boxes, so only chains 16 to 18 are shifted
there. Chains 0 to 15 are traced through the bank instances, and the banks'
own chains are shifted in the bank's run.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in ``sta``, once for
each corner in a run of its own. It reads the top's and the bank's final
netlists, links ``wsf_top``, reads the top's SPEF and the bank's SPEF under
each of ``u_bank0`` to ``u_bank3``, and applies the top's functional
constraints with propagated clocks. The bank's constraints derate its arrays
by 10% each way, and the top's constraints do not reach inside the bank, so
the script sets that derate again.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``WSF_FLAT_TOP_NETLIST``, ``WSF_FLAT_BANK_NETLIST``
     - ``build/wsf_top/final.v``, ``build/wsf_bank/final.v``
   * - ``WSF_FLAT_TOP_SPEF``, ``WSF_FLAT_BANK_SPEF``
     - ``build/wsf_top/route.spef``, ``build/wsf_bank/route.spef``
       (``CORNER`` in a path is replaced by ``slow`` or ``fast``)
   * - ``WSF_FLAT_SDC``
     - ``constraints/wsf_top_func.sdc``
   * - ``WSF_FLAT_SKEW_LIMIT``
     - 100 (ps)
   * - ``WSF_FLAT_CLOCKS``
     - ``propagated``
   * - ``WSF_FLAT_PARASITICS``
     - ``extracted``, a label for the output only

Setup is judged at the slow corner and hold at the fast one. The
``core_clk`` skew is the latest minus the earliest clock arrival over every
``core_clk`` flip-flop of the top and the four banks. Each flip-flop's
arrival is taken midway between its early and late arrival, so that the 5%
derates do not count as skew, and the arrays' clock pins are left out. The
run fails with 1 on negative slack or a skew over the limit, and with 2 when
an input is missing, the timer stops, or more drivers lack parasitics than
one in a hundred instances (a SPEF that does not match its netlist).

Before routing, ``make flat-timing-estimated`` writes each level's netlist and
placement-estimated SPEF from ``WSF_FLAT_BANK_DB`` and ``WSF_FLAT_TOP_DB``
(``build/wsf_bank/place.odb`` and ``build/wsf_top/global_route.odb``) and
times them the same way, with every figure marked as an estimate. Until both
levels have a clock tree, ``WSF_FLAT_CLOCKS = ideal`` gives the slack. The
skew is then not measured and the run ends with 2.

Results
-------

The scripts were run on the working tree of commit ``eeb61f9``. The bank
databases are ``build/wsf_bank/place.odb`` of the run record "Bank placement
at 909 ps" (commit ``26befbb``) and the ``clock.odb`` built from it. The
top's ``place.odb`` and ``global_route.odb`` come from a development run of
the top's flow in ``build/top_dev/wsf_top``, with that bank's placed views.
Only the bank's ``clock.odb`` has a clock tree.

.. list-table:: Scan shift
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
     - at ``scan_out``
     - result
   * - ``wsf_bank``
     - 0, 1, 2
     - ``core_clk``
     - 1,189 each
     - inverted
     - pass
   * - ``wsf_bank``
     - 3
     - ``core_clk``
     - 1,190
     - as shifted in
     - pass
   * - ``wsf_top``
     - 16, 17
     - ``core_clk``
     - 1,907 each
     - inverted
     - pass
   * - ``wsf_top``
     - 18
     - ``reg_clk``
     - 53
     - inverted
     - pass
   * - ``wsf_top``
     - 0 to 15
     - ``core_clk``
     - in the banks
     - not shifted
     - traced through ``u_bank0`` to ``u_bank3``, four each in order

The bank gave the same chains from ``place.odb`` and from ``clock.odb``, whose
tree and delay buffers the trace and the simulation pass through. All 4,757
scan flops of the bank and all 3,867 of the top are on a chain. The
bank's chains are about 1,190 long rather than the 1,075 planned, because the
bank has 4,757 flops rather than 4,300, so a bank shift takes about 11.9 us at
100 MHz. The simulation took about 4 minutes for the bank and 5 for the top.

The netlist written from the bank's ``clock.odb`` is not legal Verilog: 417
delay buffers of the tree have the same name as the net they drive
(``clock_delay2999``), and Yosys stops on it. The scan script renames such
instances for its own run and says so. Sign-off and hand-off netlists need
distinct names.

The checks were seen to fail on netlists edited from those of the two levels,
with exit 1 in every case:

.. list-table::
   :header-rows: 1

   * - edit
     - trace
     - simulation
   * - bank: ``SI`` of the 601st flop of chain 1 tied low
     - chain 1 broken after 600 flops, 589 flops on no chain
     - chain 1: the walking one did not come out within 1,206 shifts
   * - bank: ``SE`` of the 301st flop of chain 2 tied low
     - passes
     - chain 2: ``scan_out`` is unknown after 1,206 zeros, 3,618 errors
   * - top: ``u_reg_port.u_ack_sync.stage1`` moved to the end of chain 18
     - chain 18 ends on a synchronizer's first stage
     - passes, 53 flops
   * - top: chains 17 and 18 named on each other's clock
     - chain 17 has 1,907 flops on ``core_clk``, chain 18 has 53 on ``reg_clk``
     - not run

.. list-table:: Flat timing on placement estimates
   :header-rows: 1

   * - clocks
     - corner
     - worst slack (ps)
     - total negative slack (ps)
     - ``core_clk`` skew (ps)
     - exit
   * - ideal
     - slow, setup
     - -191.1
     - -690.1
     - not measured
     - 2
   * - ideal
     - fast, hold
     - -14.3
     - -2,215.0
     - not measured
     - 2
   * - propagated
     - slow, setup
     - -45,704.5
     - -481,437,719
     - 35,723.0
     - 1
   * - propagated
     - fast, hold
     - -26,650.9
     - -401,994,215
     - 31,132.2
     - 1

The flat design has 82,976 instances, and each corner took under a minute.
With ideal clocks the worst setup endpoints are the top's ``ready`` and
``mesh_req_ready`` flip-flops (-191 ps) and ``core_rdata[0]`` (-120 ps), and
the worst hold endpoints are the write data of the banks' fourth array
(``u_array.g_macro[3]``, -14 ps), which no hold repair has seen yet. With
propagated clocks the clock nets are still unbuffered, so the arrivals reach
tens of nanoseconds. Those figures show only that the run goes from end to
end, and the skew target stays unchecked until both levels have their trees.

A missing bank SPEF stopped the run with exit 2, as did the top's SPEF read in
place of the bank's (32,030 drivers without parasitics).

Not yet run
-----------

- Flat timing on routed netlists with extracted SPEF, and a measured skew.
  The top had no clock tree and neither level had routed parasitics. The
  flow has no routing stage of the top yet, so ``make flat-timing`` stops at
  the missing ``build/wsf_top/final.v``.
- The scan shift on routed databases of either level, and on a top with its
  clock tree.
