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

**Status: the bank is signed off, the top is open.** `signoff run signoff/wsf_bank.toml` gave
SIGNOFF PASS on the routed bank. `signoff run signoff/wsf_top.toml` on the routed top gives
SIGNOFF OPEN: 28 checks pass, and its two misses, slew and IR drop, stand in `signoff/pending`.
The RTL is frozen at `2ff5eb1`: nothing under `rtl/` or `macros/` has changed since.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 998 | 1000.0 | sign-off run of the top, `f684e24` |
| lookup latency without contention | at most 12 cycles | 11 | sign-off run of the top, `f684e24` |
| hot line, one set | one request in 6 cycles (stated) | 166.7 per 1,000 | testbench `hotline`, `6778e77` |
| bank size | about 24,000 cells | 17,294 cells synthesized | sign-off of the bank, `4d166fd` |
| top size | about 15,000 cells | 11,318 cells synthesized | sign-off run of the top, `f684e24` |
| bank timing, 909 ps | no setup or hold miss | setup +39.6 ps, hold +1.7 ps (SIGNOFF PASS) | `runs/bank_route_2.rst`, `4d166fd` |
| top timing, 909 ps | no setup or hold miss | setup +8.3 ps, hold +4.4 ps (bank by its views) | `runs/top_route.rst`, `f684e24` |
| flat timing across the hierarchy | no setup or hold miss | setup +8.3 ps, hold +1.7 ps | `make flat-timing`, `35653e2` |
| core-domain skew across the hierarchy | at most 100 ps | 81.5 ps slow, 74.1 ps fast | `make flat-timing`, `35653e2` |
| slew at the top | at most 320 ps | 72 pins over, worst 476 ps | `runs/top_route.rst`; open |
| static IR drop | 1.0% bank, 2.0% top (3% per rail) | bank passes; top 2.06% VDD, 2.01% VSS | sign-off runs; top open |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels | sign-off runs |
| partition utilization | 54% | 54.0% synthesized, 58.3% routed | `make check-floorplan-routed-wsf_bank`, `35653e2` |
| plain channel widths | at most 12 um | 10.01 and 10.01 um | `make check-floorplan-routed-wsf_top`, `35653e2` |
| excluded cells | 0 | 0 in every netlist and routed database | `make signoff` checks, `35653e2` |
| SLVT share | at most 28% per level | 0.02% bank, 0.43% top | `make signoff` checks, `35653e2` |
| die outline | from 54% bank utilization | 656.10 x 131.22 um, 86,093 um2 | `runs/top_route.rst` |

Figures that rest on the kit's typical-only SRAM and register-file models are estimates. The
top's ECO stage repaired nothing on this database, since setup and hold were met.

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`, `doc/specification.rst`, `doc/floorplan.rst`), the
  review table (`doc/design_review.rst`), the integration notes and the library note.
- Two Murphi models (`make model`), both passing in under five minutes. Their findings are in
  `doc/models.rst` and the interface's rules for the mesh side.
- Full-size RTL of both levels, frozen at `2ff5eb1`, the reference model and an eleven-run
  self-checking testbench. Coverage is 100% of lines at both levels and 100% and 99.5% of
  branches; mutants 30 of 30 and 20 of 20 in the bank, 30 of 30 and 18 of 20 at the top.
- Both levels placed, clocked, routed with no router marker, filled and streamed to GDS, with
  the bank's LEF and one Liberty view per corner, each written in a session of its own.
- The bank: SIGNOFF PASS (`runs/bank_route_2.rst`).
- The project's own checks on the routed results (`doc/own_checks.rst`): scan shift through
  every chain, four-state run, flat timing and skew across the hierarchy, restricted list,
  SLVT share, utilization, channel widths and pin edges, all passing. `make signoff` runs them
  after rebuilding both levels and running `signoff` on each.

Open (`signoff/pending`):
- Top slew: 72 pins over 320 ps on the nets from the outer banks to the merge. An ECO round
  on the routed top stopped on DRT-1231 after 1.5 hours (`runs/top_route.rst`); the routing
  stage needs the bank's slew margin on its global routes.
- Top IR drop: 2.06% against the top's 2.0% share, at the centre of bank 1. The M7 straps over
  the banks need half their 10.8 um pitch, which means routing the top again.
- The top's detailed route takes 2.5 hours, because the hold buffers of its tree crowd the
  north half of the centre column (`runs/top_route.rst`).
- The routed netlists still hold fill and tap cells.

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
| `make signoff` | rebuilds both levels, runs `signoff` on each and the own checks (outside CI) |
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
