Wimborne-SF integration notes
=============================

Wimborne-SF (``wsf_top``) is the snoop filter of one home node, delivered as
one hard block on ASAP7 for the strip between the mesh stop to the north and
the LLC slice to the south. It contains four ``wsf_bank`` partitions, which
chip integration sees only through the block's own views. Its outline is a
5:1 rectangle of about 655 x 131 um by the first estimate (Wimborne-SF
floorplan and clocking notes, section Sizes). What the block does at its ports
and registers is in the Wimborne-SF interface specification.

Hand-off views
--------------

The Makefile builds every view from the routed databases of a clean checkout.
The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - ``wsf_top``
     - ``wsf_bank``
   * - GDS
     - yes, with the banks merged
     - yes
   * - LEF (abstract)
     - yes
     - yes
   * - Liberty timing model
     - slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C)
     - slow and fast
   * - Verilog netlist
     - yes, with the banks as instances
     - yes
   * - SPEF
     - slow and fast
     - slow and fast
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The 256x128 and 128x64 macros are the kit's abstract models, with a LEF and
a Liberty file of one corner only. The GDS holds them as empty cells by name,
and the memory layouts must be merged in their place. Every timing and power
figure that depends on them is an estimate.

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
asynchronous. The insertion delay from the ``core_clk`` pin is in the Liberty
model.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and synchronous to their own
clock, and every flip-flop with a reset uses it synchronously. Each clock must
therefore run while its reset is low, and the chip must release each reset in
step with its clock.

``core_rst_n`` must be asserted as part of the system reset that also resets
the mesh stop's snoop buffer, credits and pending acknowledges and invalidates
the cores' copies of the lines this filter tracks. After it is released, each
bank writes its 256 sets in 256 cycles. ``mesh_req_ready`` stays low until
then, and the ``STATUS`` register reads initialization done once it has
finished. A register request made in that time is acknowledged afterwards.

``reg_rst_n`` resets only the ``reg_clk`` side and may be asserted alone. The
two resets are independent, and either can be released first. What each
reset alone does is stated in the interface specification, section Resets.

Port timing
-----------

Every ``core_clk`` port is registered next to its pin. The budgets below are the chip's share of the cycle. The block's
constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and a 5 fF load
on every output, and the chip's drivers must be no weaker and its loads no
heavier. The minimum delay is zero on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget
   * - ``mesh_req_valid``, ``mesh_req_addr``, ``mesh_req_op``,
       ``mesh_req_core``, ``mesh_req_txn``
     - north
     - ``core_clk``
     - 410 ps input delay
   * - ``rcl_ack_valid``, ``rcl_ack_tag``, ``snp_credit``
     - north
     - ``core_clk``
     - 410 ps input delay
   * - ``snp_valid``, ``snp_addr``, ``snp_targets``, ``snp_dirty``,
       ``snp_tag``, ``mesh_req_ready``
     - north
     - ``core_clk``
     - 410 ps output delay
   * - ``llc_rsp_*``
     - south
     - ``core_clk``
     - 365 ps output delay
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - west
     - ``reg_clk``
     - 5 ns input delay
   * - ``reg_ack``, ``reg_rdata``
     - west
     - ``reg_clk``
     - 5 ns output delay

The north pins stand above the block's centre column and the south pins below
it. The register port, clocks, resets and test ports are on the west edge.
Pin positions and layers are in the LEF.

Power
-----

VDD and VSS are straps on M8 and M9 over the whole block, and these are the
block's supply pins in its LEF. M8 and M9 carry no signals of the block. The
chip grid connects to the straps at their pitch and offset in the LEF.

The block uses the whole 3% static IR-drop limit of each rail from its own
supply pins, 2.0% in the top and 1.0% in a bank, so the chip's drop up to those
pins is outside it. The IR analysis loads each 256x128 macro with 4 mW and each
128x64 macro with 2 mW, 68 mW for the 18 macros.

Scan and test
-------------

The block has 19 scan chains on ``scan_in[18:0]`` and ``scan_out[18:0]``.
Chains 0 to 17 shift on ``core_clk`` and chain 18 on ``reg_clk``, so the tester
drives both clocks at 10 ns in the ``shift`` mode. No chain mixes clocks, and
the block has no lockup latches. The chain order is given with the ``scan_in``
port in the interface specification.

``scan_en`` is high while the chains shift. ``test_mode`` is the only test
enable of the clock gates, so it must be high throughout scan test. Both are
held low in functional operation.

Rules for the mesh side
-----------------------

The mesh stop and the cores must keep the rules in the Wimborne-SF interface
specification, section Rules for the mesh side. The filter's coherence relies
on them, and the block cannot detect most breaks of them.

Status
------

The design is not signed off.
