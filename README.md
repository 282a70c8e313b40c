# Wimborne-SF

Wimborne-SF is the snoop filter of one home node of a 32-core server processor. It tracks which
cores hold each of up to 8,192 lines, answers every mesh request to the LLC tag pipeline and
recalls lines from the cores when a set runs out of ways. It is hardened on ASAP7 at 909 ps
(1.1 GHz) on a restricted cell list, as four bank partitions (`wsf_bank`, 256 sets of 8 ways in
four 256x128 SRAMs each) and a top (`wsf_top`: ingress, merge, a 128-entry recall queue in two
128x64 register files, registers).

![wsf_top routed: four banks, the centre column and the north channel](runs/wsf_top_route.png)

The picture is the routed `wsf_top` (656.10 x 131.22 um), wires of M3 to M6 drawn from its GDS,
with the banks as black boxes, from the working build of `b105918` (`runs/bank_scan_order.rst`).
The routed bank, `runs/wsf_bank_route.png`, is from the same build.

**Status: release 1.0 is `0e2e89e`; release 1.1 is in progress on `main`.** A `make signoff`
run of a clean checkout of that commit gave SIGNOFF PASS at `wsf_bank` and at `wsf_top`, and
every own check passed (`runs/release_1_0.rst`). That run reused stages that an earlier run in
the same clone had built from empty; the record says which run built each database. A later
`make signoff` of a clean checkout of `94dd23d` (the release commit, whose flow is that of
`0e2e89e`), placed beside the locked limits and run with an empty `HOME` and an empty `build/`,
went to its end in 2 h 32 min at 8 threads on an otherwise idle machine: SIGNOFF PASS at both
levels (28 and 29 checks passed, lock included), every own check passed, `runs/signoff.csv`
rewritten byte for byte as committed, the top's detailed route 1 h 0 min with 0 markers, and
routed setup -2.7 ps closed to +5.3 ps by the same three threshold swaps; `make handoff` then
gave HANDOFF CHECK PASS. `signoff/pending` is empty. The RTL is frozen at `2ff5eb1`: nothing
under `rtl/` or `macros/` has changed since. The tag `v1.0` marks `0e2e89e`.

Release 1.1 changes only the flow: the bank's scan chains are stitched in clock-tree order,
its shift hops get a hold margin of their own, its route stage reads the SDC again on the
balanced tree before repair, a bank ECO stage follows its route stage, and the top's ECO stage
reads the SDC after the extracted wires (`doc/floorplan.rst`, sections Scan, Hold margins in the
bank, and Port hold and the bank's ECO stage). A working build of `b105918` (`make
NUM_THREADS=8` from an empty build, then `signoff run --record` at each level, the own checks
and flat timing; `runs/bank_scan_order.rst`) gave SIGNOFF PASS at `wsf_bank` (28 passed) and at
`wsf_top` (29 passed), and every own check run on it passed. `runs/signoff.csv` holds that
build's figures. No `make signoff` of a clean 1.1 checkout from an empty build has been run
yet, so release 1.1 is not made; the table below gives the working build's figures where 1.1
changed them.

## Targets and results

Unless a row says otherwise, the figures come from the release run (`make signoff` at
`0e2e89e`, `runs/release_1_0.rst`). Rows marked 1.1 give the working build of `b105918`
(`runs/bank_scan_order.rst`) after the release 1.0 figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 998 | 1000.0 | bank and top sign-off, `0e2e89e` |
| lookup latency without contention | at most 12 cycles | 11 | bank and top sign-off, `0e2e89e` |
| hot line, one set | one request in 6 cycles (stated) | 166.7 per 1,000 | testbench `hotline`, `6778e77` |
| bank size | about 24,000 cells (first estimate) | 17,294 cells synthesized | bank sign-off, `0e2e89e` |
| top size | about 15,000 cells (first estimate) | 11,318 cells synthesized | top sign-off, `0e2e89e` |
| bank timing, 909 ps | no setup or hold miss | setup +39.6 ps, hold +1.7 ps; 1.1: +41.2 ps, +7.5 ps | bank sign-off, `0e2e89e`; 1.1 `b105918` |
| top timing, 909 ps | no setup or hold miss | setup +5.35 ps, hold +9.8 ps (routed -2.7 ps, closed by 3 threshold swaps in the ECO stage); 1.1: +12.9 ps, +6.0 ps (routed -10.6 ps, closed by 2 swaps, 1 resize, 2 hold buffers) | top sign-off, `0e2e89e`; 1.1 `b105918` |
| top function after layout | equal to the RTL | equiv, rtl, crossings and gate-level runs pass | top sign-off, `0e2e89e` |
| flat timing across the hierarchy | no setup or hold miss | setup +5.3 ps (slow), hold +1.7 ps (fast); 1.1: +5.6 ps, +8.0 ps | `scripts/flat_timing.tcl` in `make signoff`, `0e2e89e`; 1.1 `make flat-timing`, `b105918` |
| core-domain skew across the hierarchy | at most 100 ps | 89.7 ps slow, 79.0 ps fast; 1.1: 95.1 ps, 73.6 ps | `scripts/flat_timing.tcl` in `make signoff`, `0e2e89e`; 1.1 `make flat-timing`, `b105918` |
| slew at the top | at most 320 ps | no pin over the limit (the first pass had 72 over) | top sign-off, `0e2e89e` |
| static IR drop | 1.0% bank, 2.0% top (3% per rail) | bank 0.71% and 0.65%; top 1.56% VDD, 1.93% VSS; 1.1: bank 0.75% and 0.68%, top unchanged | bank and top sign-off, `0e2e89e`; 1.1 `b105918` |
| hold buffers at the top's clock stage | none set | 226, against 3,156 in the first pass; 1.1: 213 | `runs/top_route_2.rst`, release run; 1.1 `b105918` |
| hold buffers in a bank | at most 300 (release 1.1 aim) | 4,015; 1.1: 527 (aim missed) | `runs/bank_scan_order.rst` |
| power per bank | lower than 1.0 (release 1.1 aim) | 33.862 mW; 1.1: 33.893 mW (aim missed) | bank sign-off, TT, `0e2e89e`; 1.1 `b105918` |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels (DRC on the windows that the tool draws: 36 of 180 in the bank, 185 of 924 at the top) | bank and top sign-off, `0e2e89e` |
| partition utilization | 54% | 54.0% synthesized, 58.8% routed; 1.1: 57% routed, 3,229.5 um2 of cells against 3,584.0 | bank sign-off, `0e2e89e`; 1.1 `b105918` |
| plain channel widths | at most 12 um | 10.01 and 10.01 um | `make signoff` own checks, `0e2e89e` |
| excluded cells | 0 | 0 in every routed database and netlist of both levels | `make signoff` own checks, `0e2e89e` |
| SLVT share | at most 28% per level | 0.02% bank, 0.39% top; 1.1: 0.02%, 0.26% | `make signoff` own checks, `0e2e89e`; 1.1 `b105918` |
| die outline | bank 16,345 um2, top 86,094 um2 at most | 140.13 x 116.64 um (16,344.8 um2); 656.10 x 131.22 um (86,093 um2) | bank and top sign-off, `0e2e89e` |

Figures that rest on the kit's typical-only SRAM and register-file models are estimates.

## What is closed and what is open

Closed:
- Release 1.0 (`0e2e89e`): SIGNOFF PASS at both levels and every own check passed in the
  release run; hand-off views from its databases (`make handoff`, manifest in
  `runs/release_1_0.rst`).
- The specification (`doc/interface.rst`, `doc/specification.rst`, `doc/floorplan.rst`), the
  review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`, figures
  from the release run) and the library note (`doc/library.rst`).
- Two Murphi models (`make model`), both passing in under five minutes. Their findings are in
  `doc/models.rst` and the interface's rules for the mesh side.
- Full-size RTL of both levels, frozen at `2ff5eb1`, the reference model and an eleven-run
  self-checking testbench. Coverage is 100% of lines at both levels and 100% and 99.5% of
  branches; mutants 30 of 30 and 20 of 20 in the bank, 30 of 30 and 18 of 20 at the top.
- The bank: SIGNOFF PASS in three `make signoff` runs from empty builds (`c1e8b97`,
  `c2a1f74`, `13ea264`), whose databases are byte-identical.
- A single `make signoff` run of a clean checkout of `94dd23d` from an empty `build/` and `HOME`
  to SIGNOFF PASS at both levels with every own check passed (2 h 32 min at 8 threads, above).
- The top's slew (72 pins over 320 ps in the first pass), IR drop, setup miss of the second pass
  and scan-reorder defect of the third (`runs/top_route_2.rst`, `runs/top_route_3.rst`,
  `runs/release_run.rst`).
- The ECO stage: threshold swaps first, made so that every wire stays; routed repair with its
  DRT-1231 retry for other misses; it stops on any net left without wires (`runs/top_eco.rst`).
- Hand-off: `make handoff` writes GDS, LEF, Liberty at the slow and fast corners, logical and
  physical netlists, SPEF and the SDC of each mode for both levels, with a manifest.
  `scripts/restrict_lib.py` and the list it generates, `flow/lib/removed_cells.txt`, are part
  of the hand-off (`doc/library.rst`).
- The scan stitcher finds synchronizer first stages by their `wsf_sync` wrapper, and the scan
  reorder keeps every functional input's source (`make scan-stitch` shows both).
- Release 1.1's working build of `b105918`: the bank's chains in clock-tree order carry 527
  hold buffers against 4,015 (3,229.5 against 3,584.0 um2 of cells, 19,353 against 22,838
  instances without fill, tap and decap), and both levels signed off with setup +41.2 / +12.9 ps
  and hold +7.5 / +6.0 ps (`runs/bank_scan_order.rst`). The bank's ECO stage (threshold swaps
  for hold on the extracted wires) and the top's ECO stage reading the SDC as sign-off does.

Open:
- The top's setup margin is thin: routed -2.7 ps at release 1.0 (-10.6 ps on the 1.1 bank
  views), closed in the ECO stage to +5.35 ps (+12.9 ps). The worst paths are inside the top (the merge's take registers to
  the `snp_addr` and `snp_targets` output registers); about 21 ps is lost between global routes
  and extracted wires.
- The top's detailed route took 2 h 10 min at 8 threads in the release run, beside the bank's
  sign-off run, and 1 h 0 min in the run from empty on an idle machine (9,035 markers after the
  first pass, most of them M2 end-of-line keep-outs).
- The top's VSS drop, 1.93%, is inside its 2.0% share but above the 1.8% aimed at; the worst
  point is at the recall queue's address store, which has no VSS strap on M7 over it.
- The routed repair in the ECO stage can stop on DRT-1231 on scan-enable pins of untouched
  flops; its retry frees the nets around the pin, but its cause was not found.
- The flow's own routed netlists (`eco.v` of each level) still hold fill and tap cells; the
  hand-off netlists leave them out.
- Release 1.1 is not made: its working build of `b105918` signed off at both levels, but no
  `make signoff` of a clean 1.1 checkout from an empty build and `HOME` has run, which must show
  `record` passing against the committed `runs/signoff.csv`. `make handoff` on the working
  build gave HANDOFF CHECK PASS.
- Release 1.1 aims missed (`runs/bank_scan_order.rst`): 527 hold buffers per bank against at
  most 300 (the `D` side alone takes about 310 at the present margin); power per bank 33.893 mW
  against 33.862 mW (the hold buffers removed save 0.029 mW; the registers, which now drive
  longer hops, take 0.021 mW more, and the clock network 0.038 mW more: the same tree at the
  same places, whose routed wires carry 43.7 fF more, about 0.024 mW of it).
- The bank's tree order lengthens the hop on each flip-flop's `QN`; at `req_credit` this slowed
  the bank's clock-to-output at the top's light load by about 15 ps, and the top's routed setup
  fell to -10.6 ps, closed in the ECO stage. A bank order that keeps port-driving flip-flops'
  hops short is not written.
- Core-domain skew across the hierarchy is 95.1 ps at the slow corner on the 1.1 build, 4.9 ps
  inside its limit; not looked into.
- The top's hold swap chooser (`flow/top/eco_hold_swaps.tcl`) repeats the bank's
  (`flow/bank/eco_swaps.tcl`), kept apart so that a change to one does not rebuild the other
  level.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/wsf_top.toml --only lock,design,bench,coverage,mutants`, the bank's
flow through placement with its stage, floorplan, excluded-cell and SLVT checks,
`signoff run --early` on both levels and the four-state Icarus run.

Other targets:

| command | what it does |
|---|---|
| `make` | every result: both levels to GDS, the bank's views and the pictures |
| `make signoff` | rebuilds both levels, runs `signoff` on each (the bank's beside the top's flow, the top's beside the own checks) and the own checks (outside CI); its `record` check compares with the committed `runs/signoff.csv` |
| `make record` | runs `signoff --record` on the built databases of both levels, which rewrites `runs/signoff.csv` (`RECORD_ONLY` limits it to the checks named) |
| `make handoff` | the hand-off views of both levels and their manifest in `build/handoff` |
| `make scan-stitch` | the scan stitcher on the synchronizer test cases, and the scan reorder on a chain with a shared tail buffer |
| `make lib` | the restricted Liberty and LEF in `build/lib` |
| `make synth-wsf_bank`, `make synth-wsf_top` | synthesis of one level |
| `make place-wsf_bank`, `make place-wsf_top` | floorplan, power grid and placement |
| `make model` | both Murphi models (needs `rumur`; outside CI) |
| `make xcheck` | four-state Icarus run of the RTL |

A stage runs again only when the content of its inputs changes. `NUM_THREADS` (default 8) pins
the thread count of the flow.

## Tools

- `signoff` (1.6d), the installed sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. The project's own scripts cover only what it does not measure.
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME` (`/opt/orfs/flow`), used in place.
- `rumur` from Debian for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file: `bank/`, `top/`, `common/` wrappers |
| `macros/` | simulation models of the two memory macros |
| `tb/` | testbench, reference model and mesh model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | library, synthesis and place-and-route scripts by stage, make fragments |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs written for the checks and the counterexamples of the models |
