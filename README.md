# Wimborne-SF

Wimborne-SF is the snoop filter of one home node of a 32-core server processor. It tracks which
cores hold each of up to 8,192 lines, answers every mesh request to the LLC tag pipeline and
recalls lines from the cores when a set runs out of ways. It is hardened on ASAP7 at 909 ps
(1.1 GHz) on a restricted cell list, as four bank partitions (`wsf_bank`, 256 sets of 8 ways in
four 256x128 SRAMs each) and a top (`wsf_top`: ingress, merge, a 128-entry recall queue in two
128x64 register files, registers).

![wsf_top placed: four banks, the centre column and the north channel](runs/wsf_top_place.png)

The picture is the placement density of `wsf_top` (656 x 131 um) from the run on the RTL of
commit `2ff5eb1` recorded in `runs/top_place.rst`; its congestion map after global route is
`runs/wsf_top_congestion.png`.

**Status: not signed off.** The RTL, testbench, models, constraints and the flow through
placement are in place at both levels. Clock trees, routing, GDS and the full `signoff` runs are
not finished; nothing here has given SIGNOFF PASS.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 998 | 1000.0 | testbench `workload`, `6778e77` |
| lookup latency without contention | at most 12 cycles | 11 | testbench `latency`, `6778e77` |
| hot line, one set | one request in 6 cycles (stated) | 166.7 per 1,000 | testbench `hotline`, `6778e77` |
| bank size | about 24,000 cells | 17,163 cells at 8 ways | first synthesis, `0502f2b` |
| top size | about 15,000 cells | 11,215 cells | first synthesis, `0502f2b` |
| bank placed slack, slow corner | within about 5% of 909 ps | +87.7 ps | `runs/bank_place.rst`, CI run of `b06aeb8` |
| top placed slack, slow corner | within about 5% of 909 ps | +9.7 ps, +1.2 ps after global route (no overflow) | `runs/top_place.rst`, RTL of `2ff5eb1` |
| partition utilization | 54% | 54.0% sized, 55.2% placed | `runs/bank_place.rst`, `b06aeb8` |
| excluded cells | 0 | 0 in both netlists and the placed bank | CI run of `b06aeb8` |
| SLVT share | at most 28% per level | 0.0% bank placed, 0.12% top after global route | CI run of `b06aeb8`, `runs/top_place.rst` |
| core-domain skew | 100 ps across the hierarchy | bank alone 50.6 ps routed; across the hierarchy not measured | `runs/bank_route.rst`, `ce9bef3` |
| bank routed, first pass | no setup or hold miss, no DRC marker | setup -38.7 ps (2 endpoints), hold +0.2 ps, 0 router markers | `runs/bank_route.rst`, `ce9bef3` |
| setup and hold with parasitics, DRC, LVS, IR drop | as the specification's limits | not run | open |

Figures that rest on the kit's typical-only SRAM and register-file models are estimates.

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`, `doc/specification.rst`, `doc/floorplan.rst`), the
  review table (`doc/design_review.rst`), the integration notes and the library note.
- Two Murphi models (`make model`), both passing in under five minutes. Their findings are in
  `doc/models.rst` and the interface's rules for the mesh side.
- Full-size RTL of both levels, the reference model and an eleven-run self-checking testbench.
- The restricted library built at build time, with its list of removed cells, and the
  excluded-cell, SLVT, four-state, stage, floorplan and scan-shift checks (`doc/own_checks.rst`).
  The flat-timing script runs end to end on placed databases with estimated parasitics.
- Placement of both levels on their designed floorplans within the timing target.

Open:
- The bank has a first routed pass (`runs/bank_route.rst`): 0 router markers and hold met, but
  two SEL endpoints miss setup by up to 38.7 ps, and its GDS and views were not yet judged.
- The top's `core_clk` spine has not converged, so the top has no tree or routing yet. Skew
  across the hierarchy (target 100 ps) is not measured.
- Every `signoff` check beyond lock, design, bench, coverage and mutants and the early runs;
  `make signoff` does not exist yet, and `signoff/pending` has no measured rows.
- The RTL is not frozen.
- The scan stitcher recognizes a synchronizer's first stage only through buffers and
  inverters; today's chains avoid both synchronizers, which the scan-shift script checks.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/wsf_top.toml --only lock,design,bench,coverage,mutants`, the bank's
flow through placement with its stage, floorplan, excluded-cell and SLVT checks,
`signoff run --early` on both levels and the four-state Icarus run.

Other targets:

| command | what it does |
|---|---|
| `make` | library, synthesis and placement of both levels, with pictures |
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
