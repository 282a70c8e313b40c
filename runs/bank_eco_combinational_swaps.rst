Bank ECO stage with combinational threshold swaps only
======================================================

Release 1.2's bank ECO stage took the flip-flop ``plru_set[0]`` from LVT to
SLVT among its 15 setup swaps. A flip-flop sped up that way cannot be slowed
down again by the hold chooser, and the scan shift hops have about 14 ps of
hold, so the setup chooser now marks every flip-flop, latch, clock gate and
clock-tree cell do-not-touch for its session, and ``apply_swap_list`` stops
on a list that changes one. The run below also tests the ECO procedures that
both levels now share (``flow/common/eco.tcl`` and the two choosers).

What was run
------------

The bank's ``final.odb`` and ``route.spef`` of a 1,100 MHz build of the
release flow (``2867953``, 8 threads) were copied into a clean build folder,
and the ECO stage of ``02ea6ae`` was run on them with 4 threads::

    WSF_GRADE=1100 NUM_THREADS=4 openroad -no_init -no_splash -exit -threads 4 flow/bank/eco.tcl

The reference is the same build's own ECO stage. The routed bank gave the
release run's figures (setup -6.8 ps, hold +8.6 ps).

The stage's lines::

    wsf_bank eco: before the stage setup -6.8 ps, hold 8.6 ps
    wsf_bank eco: 14 setup threshold swaps, then setup 53.5 ps, hold 8.6 ps
    wsf_bank eco: 0 threshold swaps, then setup 53.5 ps, hold 8.6 ps (swapped cells on the route stage's SPEF)
    wsf_bank eco: slew repair on 1 nets
    wsf_bank eco: 2 nets touched, 1 wires removed
    wsf_bank eco: 0 router DRC markers after 1 routing rounds
    wsf_bank eco: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 60.3 ps)
    wsf_bank eco: fast corner hold worst slack 8.6 ps, 231898 instances
    wsf_bank eco: stage took 13.8 min

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - reference (``2867953``)
     - combinational swaps (``02ea6ae``)
   * - setup swaps
     - 15 (one a flip-flop)
     - 14
   * - setup after the swaps, route stage's SPEF
     - +63.8 ps
     - +53.5 ps
   * - setup after the stage, its own SPEF
     - +63.8 ps
     - +60.3 ps
   * - hold
     - +8.6 ps
     - +8.6 ps
   * - hold swaps
     - 0
     - 0
   * - router markers
     - 0 after 1 round
     - 0 after 1 round

The 14 swaps are exactly the reference's, less ``plru_set[0]``. The stage's
DEF, netlist and SPEF differ from the reference's only in that flip-flop's
master (``SDFHx4_ASAP7_75t_L`` against ``_SL``) and in the 13 filler cells
placed beside it, which take its L flavour. The wires of every net, the
slew repair's buffer and its routing are identical, although the reference
ran with 8 threads. The worst path now starts at ``plru_set[0]`` and ends at
``u_lookup.chk_plru[6]``. It runs through the pseudo-LRU select buffers that
fan out to 58 and 67 loads, which is likely why the slew repair on that
select net moved setup from +53.5 to +60.3 ps. That slack is 20.3 ps above
the grade's +40 ps aim.

The resizer's ``vt_swap`` was checked first on the clock-stage bank of the
same build, at a 150 ps aim on placement estimates. Unmarked, it swapped
179 gates and 17 flip-flops. With the sequential and clock-tree instances
marked do-not-touch, or with every flavour of the sequential masters marked
do-not-use, it swapped 161 gates and no flip-flop. The chooser uses the
instance marks, because the clock tree's buffers share their masters with
the data paths, which a do-not-use mark would bar as well.

On the routed bank, ``apply_swap_list`` refused a hand-written list that
takes ``plru_set[0]`` to SL, one that takes the clock buffer
``clkbuf_leaf_0_core_clk`` to SL, and one that swaps a NAND2 and then that
flip-flop, leaving the NAND2 as it was::

    flop.txt changes the flavour of plru_set\[0\]$_DFF_P_, a register, latch, clock gate or clock tree cell: SDFHx4_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL

A list of the NAND2 alone, with blank lines, was applied.

Not run
-------

The top's ECO stage was not run on this flow. Sign-off was not run on the
new bank.
