Bank clock tree and routing, first pass
=======================================

The first pass of ``wsf_bank`` through its clock tree, routing, fill and GDS, on the bank RTL of
``eb11b27`` and the flow scripts of ``ce9bef3`` (the stage stamps hold the hashes of both). It
ran with 8 threads while other runs shared the machine. No ``signoff`` run has judged it yet.

The tool's own lines::

  register clock latency, slow corner, late: 288.9 to 320.1 ps, mean 306.1 ps, skew 31.2 ps
  wsf_bank clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 39.6 ps)
  wsf_bank clock: fast corner hold worst slack 14.2 ps, 25418 instances
  [INFO RSZ-0032] Inserted 3899 hold buffers.
  Total          1508536        310804           20.60%             0 /  0 /  0
  wsf_bank route: 0 router DRC markers
  register clock latency, slow corner, late: 269.0 to 319.7 ps, mean 288.1 ps, skew 50.6 ps
  wsf_bank route: slow corner WNS -38.7 ps, TNS -40.2 ps (worst slack -38.7 ps)
  wsf_bank route: fast corner hold worst slack 0.2 ps, 225326 instances
  Design area 9253 um^2 59% utilization.
  build/wsf_bank/final.odb: 225326 instances, 0 excluded
  SLVT share       0.00% (within the 28% limit)

.. list-table::
   :header-rows: 1

   * - figure
     - placement (CI run of ``b06aeb8``)
     - clock tree
     - routed
   * - setup worst slack, slow corner
     - +87.7 ps
     - +39.6 ps
     - -38.7 ps (TNS -40.2 ps, 2 endpoints)
   * - hold worst slack, fast corner
     - not run
     - +14.2 ps
     - +0.2 ps
   * - register clock skew, slow corner
     - n/a
     - 31.2 ps
     - 50.6 ps
   * - router DRC markers
     - n/a
     - n/a
     - 0
   * - global route overflow
     - n/a
     - n/a
     - 0
   * - design area, utilization
     - 8,712 um2, 55.2%
     - n/a
     - 9,253 um2, 59%
   * - excluded cells, SLVT share
     - 0, 0%
     - n/a
     - 0, 0%

The earlier trial tree had 224 ps of skew, because the gated branches were not balanced against
the free ones. Balancing them brought the skew to 31.2 ps after the tree and 50.6 ps after
routing. The tree took 3,899 hold buffers, most of them on the arrays' inputs, which need about
50 ps of hold at every corner.

After routing, two endpoints miss setup. Both start at ``u_lookup.chk_hit[1]`` and end in SEL:
``sel_core_present`` (-38.7 ps) and ``sel_presence_parity`` (-1.4 ps). The next step is an ECO on
the routed database (a scripted stage), or a register split of the hit-way select in SEL if the
ECO cannot recover it.

What went unchecked
-------------------

- The views written from this database, its GDS (``final.gds`` was streamed) and the full
  ``signoff`` run of the bank were not judged before this record was written.
- Slack figures rest on the kit's typical-only SRAM model and are estimates.
