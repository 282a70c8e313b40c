# Wimborne-SF

Wimborne-SF is the snoop filter of one home node of a 32-core server processor. It tracks which
cores hold each of up to 8,192 lines, answers every mesh request to the LLC tag pipeline and
recalls lines from the cores when a set runs out of ways. It is hardened on ASAP7 at 909 ps
(1.1 GHz) on a restricted cell list, as four bank partitions (`wsf_bank`, 256 sets of 8 ways in
four 256x128 SRAMs each) and a top (`wsf_top`: ingress, merge, a 128-entry recall queue in two
128x64 register files, registers).

![wsf_top routed: four banks, the centre column and the north channel](runs/wsf_top_route.png)

The picture is the routed `wsf_top` (656.10 x 131.22 um), wires of M3 to M6 drawn from its GDS,
with the banks as black boxes, from the run recorded in `runs/top_route.rst` (flow of `4d166fd`
to `f684e24`). The routed bank is `runs/wsf_bank_route.png` (`runs/bank_route_2.rst`).

**Status: the bank is signed off, the top is open.** A `make signoff` run of a clean checkout
of `c1e8b97` rebuilt the bank from RTL to GDS and gave SIGNOFF PASS at `wsf_bank`. In the same
run the top's second routed pass, which answers the slew, IR-drop and hold-buffer findings of
the first, routed with no marker. `signoff` on that routed top, before its ECO stage, finds no
pin over the slew limit and a drop of 1.56% and 1.93%, inside the top's 2.0% share, but setup
misses by 20.6 ps on five endpoints (`signoff/pending`). The run was stopped in the top's ECO
stage, so the top's full sign-off run and the run's own checks did not happen
(`runs/top_route_2.rst`). The RTL is frozen at `2ff5eb1`: nothing under `rtl/` or `macros/` has
changed since.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 998 | 1000.0 | bank sign-off in `make signoff`, `c1e8b97` |
| lookup latency without contention | at most 12 cycles | 11 | bank sign-off in `make signoff`, `c1e8b97` |
| hot line, one set | one request in 6 cycles (stated) | 166.7 per 1,000 | testbench `hotline`, `6778e77` |
| bank size | about 24,000 cells (first estimate) | 17,294 cells synthesized | bank sign-off, `c1e8b97` |
| top size | about 15,000 cells (first estimate) | 11,318 cells synthesized | top sign-off, `f684e24` |
| bank timing, 909 ps | no setup or hold miss | setup +39.6 ps, hold +1.7 ps (SIGNOFF PASS) | bank sign-off, `c1e8b97` |
| top timing, 909 ps | no setup or hold miss | setup -20.6 ps on 5 endpoints, hold +8.0 ps (second pass before its ECO stage; the first pass had +8.3 and +4.4 ps) | `runs/top_route_2.rst`, `c1e8b97` |
| flat timing across the hierarchy | no setup or hold miss | setup -28.2 ps, hold +1.7 ps (second pass before its ECO stage; the first had +8.3 ps) | `scripts/flat_timing.tcl`, `runs/top_route_2.rst`, `c1e8b97` |
| core-domain skew across the hierarchy | at most 100 ps | 92.3 ps slow, 79.1 ps fast (second pass before its ECO stage) | `scripts/flat_timing.tcl`, `runs/top_route_2.rst`, `c1e8b97` |
| slew at the top | at most 320 ps | 0 pins over, worst 283 ps (second pass before its ECO stage; the first had 72 over) | `runs/top_route_2.rst`, `c1e8b97` |
| static IR drop | 1.0% bank, 2.0% top (3% per rail) | bank 0.71%; top 1.56% VDD, 1.93% VSS (second pass before its ECO stage; the first had 2.06%) | bank sign-off and `runs/top_route_2.rst`, `c1e8b97` |
| hold buffers at the top's clock stage | none set | 226, against 3,156 in the first pass | `runs/top_route_2.rst`, `c1e8b97` |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels (top: first routed pass; the second routed with no router marker) | bank `c1e8b97`, top `f684e24` |
| partition utilization | 54% | 54.0% synthesized, 58.8% routed | bank sign-off, `c1e8b97` |
| plain channel widths | at most 12 um | 10.01 and 10.01 um | `make check-floorplan-routed-wsf_top`, `35653e2` |
| excluded cells | 0 | 0 in every netlist and routed database | `make signoff` checks, `35653e2` |
| SLVT share | at most 28% per level | 0.02% bank, 0.43% top | `make signoff` checks, `35653e2` |
| die outline | bank 16,345 um2, top 86,094 um2 at most | 140.13 x 116.64 um (16,344.8 um2); 656.10 x 131.22 um (86,093 um2) | bank `c1e8b97`; `runs/top_route.rst` |

Figures that rest on the kit's typical-only SRAM and register-file models are estimates.

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`, `doc/specification.rst`, `doc/floorplan.rst`), the
  review table (`doc/design_review.rst`), the integration notes and the library note.
- Two Murphi models (`make model`), both passing in under five minutes. Their findings are in
  `doc/models.rst` and the interface's rules for the mesh side.
- Full-size RTL of both levels, frozen at `2ff5eb1`, the reference model and an eleven-run
  self-checking testbench. Coverage is 100% of lines at both levels and 100% and 99.5% of
  branches; mutants 30 of 30 and 20 of 20 in the bank, 30 of 30 and 18 of 20 at the top.
- The bank: SIGNOFF PASS in a `make signoff` run of a clean checkout (`c1e8b97`), built from
  RTL to GDS in 83 minutes and signed off in 16.
- Hand-off: `make handoff` writes GDS, LEF, Liberty at the slow and fast corners, logical and
  physical netlists, SPEF and the SDC of each mode for both levels, with a manifest.
  `scripts/restrict_lib.py` and the list it generates, `flow/lib/removed_cells.txt`, are part of
  the hand-off (`doc/library.rst`).
- The scan stitcher finds synchronizer first stages by their `wsf_sync` wrapper
  (`make scan-stitch` shows it refusing them).

Open (`signoff/pending`):
- Top setup: -20.6 ps on five paths from bank 0's outputs through three `BUFx4` channel
  repeaters, on the second routed top before its ECO stage. The ECO stage repairs setup on the
  extracted wires; its result has not been judged.
- `make signoff` has not yet run to its end, so the top's verdict and the own checks do not yet
  come from one complete run. The own checks ran on the second routed top before its ECO stage:
  scan shift, excluded cells, SLVT share and floorplan pass, flat timing misses setup by 28.2 ps.
  The top's routed picture is still that of the first routed pass.
- The top's detailed route still takes 2 h 17 min, although its hold buffers fell from 3,156 to
  226 (`runs/top_route_2.rst`).
- The top's VSS drop, 1.93%, is inside its 2.0% share but above the 1.8% aimed at; the worst
  point is now at a recall-queue register file.
- The ECO stage was reworked (`runs/top_eco.rst`): on a copy of the first routed top it
  repaired slew from 72 pins over to 2 and routed to no marker in 46.5 min at 4 threads. It has
  not yet run inside `make signoff`, and its retry on lost pin access (DRT-1231) has not been
  exercised.
- The flow's own routed netlists (`final.v`, `eco.v`) still hold fill and tap cells; the
  hand-off netlists leave them out.
- The bank's scan chains keep their location order, and 3,752 of its 3,873 hold buffers sit on
  scan inputs.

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
| `make signoff` | rebuilds both levels, runs `signoff` on each (the bank's beside the top's flow) and the own checks (outside CI) |
| `make handoff` | the hand-off views of both levels and their manifest in `build/handoff` |
| `make scan-stitch` | the scan stitcher on the synchronizer test cases |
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
