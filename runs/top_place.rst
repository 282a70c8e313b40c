Top placement and global route at 909 ps
========================================

Placement and global route of ``wsf_top`` on its strip floorplan, with the bank as a black box
timed by the Liberty view of the placed bank, at the slow corner with scan flip-flops, clock
gates, 5% OCV and 27 ps of setup uncertainty in. This run follows the one in
``top_reset_pipeline.rst`` and closes the paths that its global route had exposed.

What was run
------------

The RTL of ``2ff5eb1`` (reset pipeline, held recall pick and core-side register access),
exported with ``git archive`` and synthesized with ``flow/synth/synth.tcl`` and the settings of
``flow/synth.mk`` into a scratch folder. Then ``flow/top/floorplan.tcl``, ``power.tcl``,
``place.tcl`` and ``global_route.tcl`` ran with 8 threads and ``WSF_BANK_VIEWS`` pointing at a
copy of the placed bank's views, with the scripts committed with this record. The flow changed
against the earlier run in four places:

- Each bank's scan ports sit on the south edge under that bank, within 10 um of the edge that
  carries its pins. The requirements bind only the mesh, LLC, register and clock edges, so the
  scan ports are free, and ``core_rst_n`` stays on the west edge with the other resets.
- Port buffers are ``BUFx2`` by name. Left to choose, ``buffer_ports`` took the ``HB3xp67``
  delay cell, the smallest buffer that the flow leaves free.
- Every net between an outer bank and the centre column gets a repeater (149 in all), in the
  north channel for a bank input and beside the pin for a bank output. Repair alone could not
  buffer these nets, because its Steiner trees cross the inner bank where no cell can stand.
- Global routing is its own stage. It routes with resistance-aware layer assignment, repairs
  slew, capacitance and setup on the routing parasitics, routes again from scratch without
  allowing congestion and repairs once more.

The tool's own lines::

  scan chain 16 on core_clk: 1907 flops
  [INFO RSZ-0027] Inserted 93 BUFx2_ASAP7_75t_R input buffers.
  [INFO RSZ-0028] Inserted 173 BUFx2_ASAP7_75t_R output buffers.
  channel repeaters: 149
  wsf_top place: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 9.7 ps)
  wsf_top global_route_unrepaired: slow corner WNS -201.9 ps, TNS -1871.0 ps (worst slack -201.9 ps)
  [INFO RSZ-0038] Inserted 410 buffers in 229 nets.
  Total          4324598        402751            9.31%             0 /  0 /  0
  wsf_top global_route_rerouted: slow corner WNS -49.9 ps, TNS -362.0 ps (worst slack -49.9 ps)
  [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
  wsf_top global_route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 1.2 ps)
  build/top_dev/wsf_top/global_route.odb: 17893 instances, 0 excluded
  SLVT share       0.06% (within the 28% limit)
  check_floorplan wsf_top: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run (``eb11b27``)
     - this run (``2ff5eb1``)
   * - placed WNS / worst slack
     - 0 / +2.5 ps
     - 0 / +9.7 ps
   * - WNS / TNS after global route
     - -353.4 / -41,598 ps, no repair
     - 0 / 0 (worst slack +1.2 ps)
   * - global route overflow
     - 0
     - 0 on every layer in both routes (9.3% of the resources used)
   * - slew violations after global route
     - worst 808 ps against 320 ps
     - none
   * - ``scan_in[13]`` to bank 3 after global route
     - -276.2 ps
     - +512.7 ps
   * - raw ``core_rst_n`` after global route
     - -236.1 ps
     - +5.5 ps
   * - register port crossing into ``core_clk``
     - -353.4 ps
     - +232.8 ps
   * - excluded cells (placed, routed)
     - not counted
     - 0, 0
   * - SLVT share (placed, routed)
     - not counted
     - 0.02%, 0.06%
   * - cells and register files outside the banks
     - 14.1% of 19,144 um²
     - 14.2% placed, 14.6% after repair (15.4% with taps)
   * - plain channels, north channel, centre column
     - 10.0, 12.4, 60.4 um
     - 10.0, 12.4, 60.4 um

The worst paths at placement are the recall queue's round-robin pick into ``held_entry`` (+9.7
to +23.8 ps), then ``u_merge.take`` into ``snp_addr`` (+28.3 ps). After the final repair the same
pick is worst (+1.2 to +5.4 ps), followed by the raw reset into the port flip-flops (+5.5 ps).

Before repair, the first global route showed the raw reset to ``snp_valid`` and the other port
flip-flops at -201.9 ps and 672 slew violations, on long nets whose routed resistance is above
the placement estimate's. The second route from scratch lands some channel nets on other layers,
so it is repaired again (-49.9 ps before, 13 nets buffered). The scan paths to the banks now run
about 55 um north from the south edge, and the worst of them keeps +156.9 ps of slack under its
200 ps input delay.

The pictures ``wsf_top_place.png`` and ``wsf_top_congestion.png`` show the top's cells packed in
the north half of the centre column, with the north channel busiest above bank 1 and bank 2
where the outer banks' buses join it (DR-9). The banks and register files show as full, since
they block M1 to M6. The top's cells fill under 15% of the area outside
the banks, so the centre column is wider than the logic needs.

What went unchecked
-------------------

- The bank's view comes from its placed database, whose clock pin carries the whole unbuffered
  clock net (808 fF), so nothing about the clock or the bank's output delays is judged here. The
  kit's register-file and SRAM models are typical-only, so the macro figures are estimates.
- The placement estimate still shows 23 slew violations that only the routing parasitics
  repair. The raw reset keeps only 5.5 ps, and it is the net most sensitive to its route.
- Hold and clock skew wait for the clock tree.
