Top placement and global route at 909 ps
========================================

Placement and global route of ``wsf_top`` on its strip floorplan, with the bank as a black box
timed by the Liberty view of the placed bank, at the slow corner with scan flip-flops, clock
gates, 5% OCV and 27 ps of setup uncertainty in. This run followed the one recorded in
``top_reset_pipeline.rst`` and closes the paths that global route had exposed there.

What was run
------------

The RTL of ``2ff5eb1`` (reset pipeline, held recall pick and core-side register access),
synthesized with ``flow/synth/synth.tcl`` into a scratch folder, then ``flow/top/floorplan.tcl``,
``power.tcl``, ``place.tcl`` and ``global_route.tcl`` with 8 threads, as committed with this
record. Changes to the flow against the earlier run:

- the scan ports of each bank's chains sit on the south edge below that bank, so that no scan
  input crosses the strip (the requirements bind only the mesh, LLC, register and clock edges);
- named port buffers and repeaters along the channels from the west edge;
- repair of slew, capacitance and setup after global route, with the routing parasitics.

The tool's own lines::

  wsf_top place: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 9.7 ps)
  Total          4324598        402922            9.32%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 263383 um
  wsf_top global_route_rerouted: slow corner WNS -55.9 ps, TNS -420.4 ps (worst slack -55.9 ps)
  wsf_top global_route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 1.2 ps)
  build/top_dev/wsf_top/global_route.odb: 17880 instances, 0 excluded
  SLVT share       0.12% (within the 28% limit)
  ok   plain channels: 10.00 and 10.00 um between the outer and inner banks, at most 12.0 um; centre column 60.40 um
  check_floorplan wsf_top: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run (``eb11b27``)
     - this run (``2ff5eb1``)
   * - placed worst slack
     - +2.5 ps
     - +9.7 ps
   * - worst slack after global route
     - -353.4 ps (no repair)
     - +1.2 ps (-55.9 ps before the repair)
   * - global route overflow
     - 0
     - 0 (9.3% of the resources used)
   * - worst path after global route
     - register address to read data
     - recall queue ``read_entry`` to ``held_entry`` (the round-robin pick)
   * - excluded cells
     - not counted
     - 0
   * - SLVT share
     - 1.1%
     - 0.12%
   * - outline and channels
     - 656.1 x 131.2 um
     - 656.1 x 131.2 um, plain channels 10.0 um, north channel 12.4 um, centre column 60.4 um

The congestion picture (``wsf_top_congestion.png``) shows the north channel busiest above bank 1
and the centre column, where the outer banks' buses join it (DR-9). With the 12.4 um channel,
global route has no overflow on any layer. The top's own cells fill 13.5% of the area outside
the banks, so the centre column is wider than the logic needs.

What went unchecked
-------------------

- Hold, clock skew and the clock tree: the top's tree is the next stage.
- The bank's view comes from its placed database, so the bank-side delays are estimates, and
  the kit's register-file and SRAM models are typical-only.
- The global-route estimate of the raw reset net to the port flip-flops is repaired here but
  not yet routed.
