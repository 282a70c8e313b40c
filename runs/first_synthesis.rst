First synthesis and ways per bank
=================================

The bank partition was synthesized at 6, 7 and 8 ways on the restricted
library, to set ``WAYS`` before the floorplan is fixed. The requirements
estimate 24,000 cells per bank and 15,000 at the top, and accept 6 to 8 ways
once trial synthesis is in. At every size the bank stays well under its
estimate, and the planned 8 ways is the size closest to it.

What was run
------------

- RTL of commit ``0502f2b`` (the bank RTL landed in ``740bd38``), exported with
  ``git archive``.
- For each size, a copy of ``rtl/wsf_pkg.sv`` with ``WAYS`` set to 6, 7 or 8,
  read in place of the committed package. Nothing else was changed.
- ``flow/synth/synth.tcl`` of that commit on the restricted library in
  ``build/lib``, with the settings of ``flow/synth.mk``: LVT and RVT logic, the
  synthesis don't-use list and the 909 ps core period (ABC target 622 ps).
- The top at 8 ways with the bank as a black box, as the flow synthesizes it.
  The top's RTL was not yet committed, so a copy of the working tree's
  ``rtl/top`` was used.
- ``scripts/count_excluded.py`` and ``scripts/slvt_share.py`` on each netlist.

Each run was the flow's own command with the package path changed::

  WSF_LEVEL=wsf_bank WSF_RTL="<package copy> rtl/common/*.sv rtl/bank/*.sv" \
  WSF_SYNTH_VT="LVT RVT" WSF_CORE_PERIOD_PS=909 ... yosys -c flow/synth/synth.tcl

Results
-------

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - macros
     - cells
     - standard cells
     - flip-flops
     - clock gates
     - standard-cell area (um²)
     - area with macros (um²)
     - ABC delay (ps)
   * - 6
     - 3
     - 15,061
     - 15,058
     - 4,316
     - 307
     - 2,582
     - 6,710
     - 642
   * - 7
     - 4
     - 16,461
     - 16,457
     - 4,667
     - 308
     - 2,802
     - 8,306
     - 686
   * - 8
     - 4
     - 17,163
     - 17,159
     - 4,757
     - 308
     - 2,895
     - 8,398
     - 662

The top has 11,215 cells, of which 11,209 are standard cells (3,823
flip-flops, 74 clock gates, 2,022 um²) beside its two register files and the
four bank black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - of the estimate
   * - bank, 6 ways
     - 24,000
     - 15,061
     - 63%
   * - bank, 7 ways
     - 24,000
     - 16,461
     - 69%
   * - bank, 8 ways
     - 24,000
     - 17,163
     - 72%
   * - top
     - 15,000
     - 11,215
     - 75%

Every netlist has zero excluded instances and no SLVT cell. Going from 6 to 7
ways adds 1,400 cells and from 7 to 8 ways 700. Seven ways already needs a
fourth macro, half of it unused, and covers 7,168 lines instead of 8,192, so
it saves little over 8.

Lines from the reports (``synth_cells.rpt`` and ``abc.log`` of each run)::

  wsf_bank, WAYS = 6
      15061 6.71E+03 cells
          3 4.13E+03   fakeram_256x128
     Chip area for module '\wsf_bank': 6710.130540
       of which used for sequential elements: 1573.182000 (23.44%)
  ABC: WireLoad = "none"  Gates =  10422 ( 20.0 %)   Cap =  1.4 ff (  1.8 %)   Area =     1028.24 ( 88.2 %)   Delay =   642.03 ps  (  0.8 %)

  wsf_bank, WAYS = 7
      16461 8.31E+03 cells
          4  5.5E+03   fakeram_256x128
     Chip area for module '\wsf_bank': 8305.835880
       of which used for sequential elements: 1701.121500 (20.48%)
  ABC: WireLoad = "none"  Gates =  11469 ( 19.5 %)   Cap =  1.4 ff (  1.7 %)   Area =     1128.80 ( 88.7 %)   Delay =   685.65 ps  (  0.2 %)

  wsf_bank, WAYS = 8
      17163  8.4E+03 cells
          4  5.5E+03   fakeram_256x128
     Chip area for module '\wsf_bank': 8398.462620
       of which used for sequential elements: 1733.926500 (20.65%)
  ABC: WireLoad = "none"  Gates =  12081 ( 19.2 %)   Cap =  1.4 ff (  1.8 %)   Area =     1195.72 ( 88.8 %)   Delay =   661.88 ps  (  0.2 %)

  wsf_top, WAYS = 8
      11215 2.57E+03 cells
          2  550.376   fakeregfile_128x64
          4        -   wsf_bank
     Chip area for module '\wsf_top': 2572.272080
       of which used for sequential elements: 1393.483500 (54.17%)
  ABC: WireLoad = "none"  Gates =   7307 ( 20.1 %)   Cap =  1.4 ff (  1.9 %)   Area =      656.41 ( 87.1 %)   Delay =   903.05 ps  (  0.7 %)

Against the floorplan
---------------------

The floorplan sizes a bank from 4,300 flip-flops and 19,700 other cells, about
3,860 um² of standard cells. The 8-way netlist has 4,757 flip-flops but only
12,400 other cells, 2,895 um² in all, so its cell area is about three
quarters of the estimate. The top's 2,022 um² is under its 2,400 um² as well.
The bank outline at 54% can therefore be smaller than the first estimate once
placement has added its cells.

Not checked
-----------

- These are counts before placement. Scan stitching, repair buffers, the
  clock tree and hold cells will add to them, so the margin to the estimates
  is smaller than the tables show.
- Macro areas come from the kit's macro Liberty, which has a typical view
  only, so the areas with macros are estimates.
- ABC's delay is its own estimate and not static timing. The bank misses the
  622 ps target by 20 to 64 ps, and the top reaches 903 ps, well beyond it.
  The top's worst path has not been traced yet, and static timing on the
  netlists is the next step.
