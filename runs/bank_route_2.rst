Bank clock tree and routing, second pass, and its sign-off run
==============================================================

The second pass of ``wsf_bank`` from its placed database to GDS and views, on the bank RTL of
``eb11b27`` and the flow scripts of ``64b1e5b``, with 8 threads. It follows ``bank_route.rst``,
whose routed database missed setup by 38.7 ps in OpenROAD's own extraction. The full
``signoff run signoff/wsf_bank.toml`` on this database passed.

What changed
------------

- Tree buffers whose loads are all registers and stand more than 8 um from their registers'
  centre are moved to it before the balance (54 moved). In the first pass a few leaf buffers
  drove their registers from up to 46 um away.
- The branches are balanced once more on the global routes, whose latencies follow the
  extracted ones more closely than the placement estimate (a correlation of 0.89 over the
  623 register groups of the first pass, against 0.60).
- Repair on the global routes keeps margins: 30% on slew, 20% on capacitance, 20 ps on setup
  and 15 ps on hold. The first pass had none, and two paths that met timing at global route
  missed by up to 38.7 ps after extraction.
- Delay buffers of the balance and their nets now have distinct names, so ``final.v`` is legal
  Verilog.

The tool's own lines::

  clock leaf buffers moved to their registers: 54
  clock balance 1: group means 199.1 to 312.2 ps against 312.2, 129 delay buffers added
  clock balance 6: group means 288.4 to 315.3 ps against 312.2, 0 delay buffers added
  register clock latency, slow corner, late: 288.1 to 318.9 ps, mean 300.1 ps, skew 30.8 ps
  [INFO RSZ-0032] Inserted 3873 hold buffers.
  wsf_bank clock: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 32.0 ps)
  wsf_bank clock: fast corner hold worst slack 14.5 ps, 25443 instances
  Total          1508536        308437           20.45%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 142 hold buffers.
  wsf_bank route: 0 router DRC markers
  register clock latency, slow corner, late: 295.1 to 340.3 ps, mean 312.5 ps, skew 45.3 ps
  wsf_bank route: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 39.6 ps)
  wsf_bank route: fast corner hold worst slack 1.7 ps, 224519 instances
  Design area 9290 um^2 59% utilization.
  build/wsf_bank/final.odb: 224519 instances, 0 excluded
  SLVT share       0.02% (within the 28% limit)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``ce9bef3``)
     - this pass (``64b1e5b``)
   * - setup worst slack, slow corner, flow
     - -38.7 ps (TNS -40.2 ps)
     - +39.6 ps
   * - hold worst slack, fast corner, flow
     - +0.2 ps
     - +1.7 ps
   * - setup and hold worst slack, ``signoff``
     - not run
     - +39.6 ps and +1.7 ps
   * - register clock skew, slow corner, tree and routed
     - 31.2 and 50.6 ps
     - 30.8 and 45.3 ps
   * - router DRC markers, global route overflow
     - 0, 0
     - 0, 0
   * - design area, utilization (instances with fill)
     - 9,253 um2, 59%
     - 9,290 um2, 59% (224,519)
   * - excluded cells, SLVT share
     - 0, 0%
     - 0, 0.02%

The sign-off run
----------------

``signoff run signoff/wsf_bank.toml -j 6 --record`` (signoff 1.6d) on ``final.odb`` and
``final.gds`` of this pass, with the bank's bench given the register-file model and the scan
chains declared as added in the layout::

  PASS  equiv        6 of 6 items passed, 113 s
  PASS  slack        36 of 36 items passed, 129 s
  PASS  lvs          7 of 7 items passed, 186 s
  PASS  clocks       10 of 10 items passed, 353 s
  PASS  routing      6 of 6 items passed, 495 s
  PASS  coverage     3 of 3 items passed, 693 s
  PASS  gatesim      22 of 22 items passed, 875 s
  PASS  drc          3 of 3 items passed, 948 s
  PASS  mutants      2 of 2 items passed, 996 s
  figures: ... synth_cells=17294 die_area_um2=16345 core_area_um2=15795 power_mw=33.862
    period_ns=0.909 setup_slack_ns=0.039581 hold_slack_ns=0.001746 timed_endpoints=21024
  SIGNOFF PASS wsf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

An earlier trial of the same database failed ``equiv`` on every register, because the
configuration declared the scan chains as present in the synthesized netlist. Synthesis only
swaps in the scan flip-flops with their inputs tied, and the flow stitches the chains after
placement, so the entry now names the layout. The bench failed to build there as well, since
the top's RTL around the bank needs the register-file model.

What went unchecked
-------------------

- The hold margin inside the bank is 1.7 ps. Flat timing with the top can read a block's hold
  a few picoseconds worse than the block alone, so flat timing across the hierarchy decides
  whether an ECO is needed.
- The mutant run left three survivors, within its bars: ``wsf_bank_lookup.sv`` line 222 (the
  way encoding of a parity error), ``wsf_bank_select.sv`` line 320 (the count-error compare
  stuck at 0) and ``wsf_bank_queue.sv`` line 195 (the direct issue stuck at 0). Each needs a
  better test.
- The deck ran on 36 of the die's 180 windows, and 12,225 markers in the 12 rules that stock
  blocks also break were not judged. Slack and power rest on the kit's typical-only SRAM
  model and are estimates.
