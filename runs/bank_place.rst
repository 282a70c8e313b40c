Bank placement at 909 ps
========================

The first placement of ``wsf_bank`` on its designed floorplan, with scan flip-flops, clock
gates, 5% OCV and 27 ps of setup uncertainty in, at the slow corner (SS, 0.63 V, 100 C).

What was run
------------

``make place-wsf_bank NUM_THREADS=8`` at commit ``26befbb`` (bank RTL of ``740bd38``, 8 ways):
synthesis on the restricted library, floorplan, power grid and placement with scan stitching.
A scratch run of the same scripts an hour earlier gave the same picture (worst slack +35.9 ps).

The tool's own lines::

  wsf_bank: cells 2894.7 um2, macros 5617.9 um2, core 137.70 x 114.48 um, utilization 54.0%
  scan chain 0 on core_clk: 1189 flops
  wsf_bank place: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 31.7 ps)
  Design area 8693 um^2 55% utilization.
  build/wsf_bank/place.odb: 20556 instances, 0 excluded
  SLVT share       0.00% (within the 28% limit)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 139.86 x 116.64 um
   * - partition utilization (cells, taps and macros over the core)
     - 54.0% sized, 55% after repair
   * - worst slack, slow corner
     - +31.7 ps (TNS 0)
   * - worst path
     - pseudo-LRU row select into the CHK register (813.6 ps arrival)
   * - scan chains
     - 4, of 1,189 or 1,190 flip-flops
   * - excluded cells
     - 0
   * - SLVT share
     - 0.0%

The worst path reads the 7 pseudo-LRU bits of the addressed set from 256 rows of flip-flops
(a fan-out of 57 on the set address after buffering) and compares ages in the same cycle.
It meets timing with 31.7 ps to spare, so no RTL change was made.

What went unchecked
-------------------

- A first run of the stage check on this database found 2,692 supply pins of repair buffers on
  no net, because nothing connected cells added after the power stage. Every stage now runs
  ``global_connect`` before it saves; this database predates the fix.
- The read-data flip-flops of array 1 were placed east of their pin channel. Timing is met, but
  a region would be needed to hold the planned arrangement.
- Hold and clock skew are judged only after the clock tree.

Again at b06aeb8, in CI
-----------------------

The CI run of ``.ci/run`` on a clean checkout of ``b06aeb8`` (bank RTL with its reset register,
4 threads) placed the bank again, with the stage check that now connects every supply::

  wsf_bank: cells 2912.5 um2, macros 5617.9 um2, core 137.97 x 114.48 um, utilization 54.0%
  wsf_bank place: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 87.7 ps)
  unconstrained endpoints: 0
  unconnected supply pins: 0
  check_floorplan wsf_bank: PASS
  build/wsf_bank/place.odb: 20664 instances, 0 excluded
  SLVT share       0.00% (within the 28% limit)

The worst slack moved from +31.7 to +87.7 ps with the registered reset, which no longer counts
its 450 ps input budget into every flip-flop's path.
