# Wimborne-SF

Wimborne-SF is the snoop filter of one home node of a 32-core server processor. It tracks which
cores hold each of up to 8,192 lines, answers every mesh request to the LLC tag pipeline and
recalls lines from the cores when a set runs out of ways. It is hardened on ASAP7 at 909 ps
(1.1 GHz) and, as a second speed grade of the same layout plan, at 833 ps (1.2 GHz), on a
restricted cell list, as four bank partitions (`wsf_bank`, 256 sets of 8 ways in
four 256x128 SRAMs each) and a top (`wsf_top`: ingress, merge, a 128-entry recall queue in two
128x64 register files, registers).

![wsf_top routed: four banks, the centre column and the north channel](runs/wsf_top_route.png)

The picture is the routed `wsf_top` (656.10 x 131.22 um): wires of M3 to M6, with the banks as
black boxes, drawn from the GDS of the 1,100 MHz working build of `0547add`
(`runs/field_stable_mend.rst`). The routed bank is `runs/wsf_bank_route.png`, drawn from
the GDS of release 1.2's working build, whose GDS files have the same content as those of
release 1.2's release run (`b54841c`, `runs/release_1_2.rst`; KLayout's layout comparison). The
placed pictures with the spare clusters marked (each cluster's name on a ruler across it, which
shows the cluster's width in um) are `runs/wsf_bank_place.png` and `runs/wsf_top_place.png`.

**Status: release 1.2 is `b54841c`, tag `v1.2`; release 1.3, which adds the 1,200 MHz grade,
is not released.** The locked limits include those of the faster grade, so a checkout of
`b54841c` fails `lock` beside the present lock. The locked testbench now also has three register
cases (`INJECT` written again as its injection ends, `reg_rst_n` cutting off a write held
through the initialization, and a core reset ending as the master finishes an acknowledged
write). The 1.3 candidate `205acb8` fails the first of them, so it can no
longer sign off, although its 1,200 MHz release run passed under the testbench of its day
(`runs/release_1_3.rst`). A part of either grade is built from the present main (`make`,
`make signoff`, `WSF_GRADE=1200` for the faster grade).

The register block is mended on main (`f7b7631`, `runs/register_mend.rst`): the bank's arm pin
falls in the cycle after every `cfg_inject_done`, also when an `INJECT` write in that cycle
keeps the register armed, and the core side takes the access fields once, as the synchronized
request rises. Its assertion `field_stable` checks, since `0547add`, the take of each access
that is performed, and no longer every take: a request held through a core reset is taken
again as the core side leaves reset, and the master may end it and change the fields in that
cycle (`runs/field_stable_mend.rst`). The assertion's registers stand under `ifndef SYNTHESIS`;
the top's netlist changed with the mend all the same (ABC maps it differently), so the top is
laid out again at both grades. The bank's RTL, netlist and layout are unchanged. Both grades
are signed off in working builds at 8 threads, `make signoff` at `0547add`, flow as at
`42622cd`:
- 1,100 MHz: make signoff: PASS. SIGNOFF PASS at `wsf_bank` (29 passed, setup +40.7 ps, hold
  +9.4 ps, as before) and at `wsf_top` (30 passed, lock, levels, goals and record included):
  setup +9.3 ps, hold +8.5 ps, 11,238 cells synthesized, 2,513.2 um2, 157.60 mW at TT, VSS drop
  1.77%. Every own check passes (flat timing +9.3 / +8.5 ps, skew 52.2 / 38.0 ps, SLVT 0.23%
  and 0.21%, top chains of 3,886 flops shifting, spare distance 40.63 um of 45 um and 51.46 um
  of 60 um). `make handoff` passes (24 files, grade 1100 in the manifest).
- 1,200 MHz, `WSF_GRADE=1200`: make signoff: PASS. SIGNOFF PASS at `wsf_bank_1200` (29 passed,
  setup +13.6 ps, hold +9.4 ps, as before) and at `wsf_top_1200` (30 passed, lock, levels,
  goals and record included): setup +6.2 ps, hold +7.8 ps, 11,238 cells, 2,533.0 um2, 173.10
  mW at TT, VSS drop 1.93%. Every own check passes (flat timing +6.2 / +2.4 ps, skew 52.8 /
  39.4 ps, SLVT 0.30% and 1.26%, top spare distance 44.66 um of 60 um). `make handoff` passes
  (24 files, grade 1200 in the manifest).
- The tops' rows of `runs/signoff.csv` are renewed from these builds (`signoff run --record`,
  the top's line of `make record`; the banks' figures did not change).
- The testbench passes at both grades' periods, and the function runs of both levels
  (coverage 100% of lines, mutants 30 of 30 at both and 18 of 20 and 20 of 20 in control
  logic) are in the Wimborne-SF verification notes, section Results.
- `make signoff` at `7701bdf` (the log sweep added; RTL and flow as at `0547add`), both grades
  from empty folders side by side on a new machine, 8 threads, 6 sign-off cores: make signoff:
  PASS at each (2 h 42 min and 2 h 39 min), SIGNOFF PASS at all four levels with the figures
  above, every own check passing with the same figures, `log_reset` 34 of 34 points.
- The builds of the earlier top (`84b6db8`, repeated from empty folders, and `68eac66` and
  `bda7951` before it) are in `runs/register_mend.rst`.

Release 1.3 is tagged once both grades of the mended RTL pass a release run from an empty build;
none has been run. The figures below come from the working builds above unless a table names
another run.

Release 1.2 adds spare cells to both levels' base layers and a metal-only ECO path on them
(`make metal-eco`, own sign-off configurations with `[frozen]` tables), and the top's clock
spine keeps three times the spacing on M4 to M7, which took the core-domain skew from 95.1 ps
to 62.8 ps. Release 1.1 is `84532e0`, tag `v1.1` (`runs/release_1_1.rst`); release 1.0 is
`0e2e89e`, tag `v1.0` (`runs/release_1_0.rst`).

## Releases

A fresh checkout carries no tags, so a release is known by its commit.

| release | commit | release record |
|---|---|---|
| 1.0 | `0e2e89e` | `runs/release_1_0.rst` |
| 1.1 | `84532e0` | `runs/release_1_1.rst` |
| 1.2 | `b54841c` | `runs/release_1_2.rst` (working build in `runs/spares_working_build.rst`) |
| 1.3 | not released; candidate `205acb8` fails the present testbench's `errors` run, and the mended RTL (`f7b7631`, its assertion mended at `0547add`) has had no release run | `runs/release_1_3.rst`, `runs/register_mend.rst`, `runs/field_stable_mend.rst` |

## Release 1.2 against the working builds of the mended RTL

The working builds of both grades above (`0547add`, `runs/field_stable_mend.rst`; the banks'
figures equal those of the working builds of `42622cd` in `runs/working_builds_1_3.rst`). Release 1.2's
figures come from its release run of `b54841c`. Figures that rest on the kit's typical-only
SRAM and register-file models are estimates.

| figure | bank 1.2 | bank 1,100 MHz | bank 1,200 MHz | top 1.2 | top 1,100 MHz | top 1,200 MHz |
|---|---|---|---|---|---|---|
| cells synthesized | 17,294 | 17,294 | 17,294 | 11,318 | 11,238 | 11,238 |
| instances without fill, tap and decap | 19,807 | 20,115 | 20,243 | 14,833 | 14,622 | 14,802 |
| standard-cell area | 3,273.6 um2 | 3,300.7 um2 | 3,310.5 um2 | 2,566.1 um2 | 2,513.2 um2 | 2,533.0 um2 |
| routed utilization (sign-off) | 56.3% | 57.0% | 57.1% | | | |
| SLVT share (budget) | 0.21% | 0.23% (2%) | 0.30% (10%) | 0.60% | 0.21% (2%) | 1.26% (10%) |
| setup as routed | -6.8 ps | +10.0 ps | +13.6 ps | +12.6 ps | +9.3 ps | -8.2 ps |
| setup / hold at sign-off | +63.8 / +8.6 ps | +40.7 / +9.4 ps | +13.6 / +9.4 ps | +12.6 / +7.7 ps | +9.3 / +8.5 ps | +6.2 / +7.8 ps |
| power at TT (clock network) | 34.02 mW | 34.22 mW (2.71) | 37.63 mW (3.13) | 156.81 mW (1.58) | 157.60 mW (1.63) | 173.10 mW (1.68) |
| leakage at TT, macros included | | 0.539 mW | 0.539 mW | | 0.281 mW | 0.284 mW |
| IR drop VDD / VSS | 0.69 / 0.46% | 0.53 / 0.60% | 0.79 / 0.63% | 1.56 / 1.93% | 1.35 / 1.77% | 1.47 / 1.93% |
| flat timing setup / hold | | | | +12.6 / +7.7 ps | +9.3 / +8.5 ps | +6.2 / +2.4 ps |
| core-domain skew slow / fast | | | | 62.8 / 32.4 ps | 52.2 / 38.0 ps | 52.8 / 39.4 ps |
| lookup latency, requests per 1,000 cycles | 11, 1000 | 11, 1000 | 11, 1000 | 11, 1000 | 11, 1000 | 11, 1000 |

The 1,100 MHz top routed at +9.3 ps, its worst path from the merge's select
`u_merge.take[1][0]` to `snp_addr[1]`, and its ECO stage had nothing to do. The 1,200 MHz top
routed at -8.2 ps (27 endpoints); its ECO stage swapped two cells to SLVT (`_11167_`, an
`OAI22x1`, and `_12623_`, a `NAND2xp5`), and sign-off reads +6.2 ps. Flat timing at 1,200 MHz
reads 2.4 ps of hold on the input `mesh_req_txn[4]`, whose reference register is then an
earlier bank flip-flop; the top alone reads +7.8 ps.
Both grades keep every flip-flop and clock gate LVT (repair may not take their R or SL flavour,
and the ECO choosers swap combinational cells only). With that, the bank routes at +10.0 ps at
909 ps against release 1.2's -6.8 ps, and at +13.6 ps at 833 ps. The recall queue's register
files have M7 straps of both supplies over them, which took the top's VSS drop at 1,100 MHz
from 1.93% to 1.77%; at 1,200 MHz it is 1.93% of the 2.0% share, still at the address store.

![wsf_top at 1,200 MHz, routed](runs/wsf_top_1200_route.png)

The routed 1,200 MHz top of the working build of `0547add`, drawn from its GDS as the picture
above; the bank, unchanged by the mend, is `runs/wsf_bank_1200_route.png`.

## Release 1.1 against release 1.2

Release 1.2 adds spare cells to both levels' base layers and a metal-only ECO path on them
(`doc/floorplan.rst`, section Spare cells; `doc/integration.rst`, section Spare cells and
metal-only changes). Each bank carries 10 clusters of two kits (420 cells, 40 of them scan
flip-flops, 44.6 um2, 1.5% of its synthesized cell area) and the top 10 clusters (280 cells, 14
flip-flops, 26.1 um2, 1.3%). `make metal-eco` rewires spares on the signed-off databases from an
edit list, writes new bank views and GDS for the top, and has its own sign-off configurations
with `[frozen]` tables. The RTL is unchanged.

The figures below come from the working build whose bank the flow of `291ff70` built and whose
top the flow of `0dd9b4e` built (`runs/spares_working_build.rst`); release 1.2's release run
repeated it (top databases byte-identical, bank netlists, DEF, SPEF, views and GDS content
identical; `runs/release_1_2.rst`). The metal-only rehearsal, a spare `AND2x2` taken off its tie
and a spare flip-flop's `D` connected at each level, gave SIGNOFF PASS at `wsf_bank_metal_eco`
(29 passed) and `wsf_top_metal_eco` (30 passed), `frozen` with no exception and `equiv` and
`rtl` against the frozen RTL among them (`runs/metal_eco_dry_run.rst`).

| figure | release 1.1 (`84532e0`, release run) | release 1.2 (working build, repeated by the release run) |
|---|---|---|
| bank spares: cells, flip-flops, area | none | 420, 40, 44.6 um2 in 10 clusters |
| bank largest register-to-spare distance | n/a | 39.18 um (`OAI22xp5`), limit 45 um; by kind in `runs/spares_working_build.rst` |
| bank instances without fill, tap and decap | 19,353 | 19,807 |
| bank hold buffers, clock + route stages | 236 + 291 = 527 | 153 + 266 = 419, and 1 slew buffer in the ECO stage |
| bank standard-cell area (sign-off) | 3,229.5 um2 | 3,273.6 um2 |
| bank routed utilization (own check) | 56.0% | 56.3% |
| bank setup / hold at sign-off | +41.2 / +7.5 ps | +63.8 / +8.6 ps (15 threshold swaps in the ECO stage) |
| bank power, TT, workload run; clock network | 33.893 mW; 2.432 mW (7.2%) | 34.021 mW; 2.525 mW (7.4%) |
| bank detailed route, 8 threads | 27 min 21 s | 29 min 44 s (beside the top's build) |
| top spares: cells, flip-flops, area | none | 280, 14, 26.1 um2 in 10 clusters |
| top largest register-to-spare distance | n/a | 41.80 um (`XOR2xp5`), limit 60 um |
| top instances without fill, tap and decap | 14,420 | 14,833 |
| top hold buffers, clock + route + ECO stages | 213 + 2 + 2 = 217 | 125 + 13 + 0 = 138 |
| top standard-cell area (sign-off) | 2,519.5 um2 | 2,566.1 um2 |
| top setup routed, before the ECO stage | -10.6 ps | +12.6 ps |
| top setup / hold at sign-off | +12.9 / +6.0 ps | +12.6 / +7.7 ps |
| top detailed route, 8 threads | 53 min 40 s | 51 min 13 s |
| whole block power, TT (top sign-off); top's clock network | 156.20 mW; 1.497 mW (0.96%) | 156.81 mW; 1.578 mW (1.01%) |
| flat timing, setup / hold | +5.6 / +8.0 ps | +12.6 / +7.7 ps |
| core-domain skew across the hierarchy, slow / fast | 95.1 / 73.6 ps | 62.8 / 32.4 ps |
| block instances without fill, tap and decap | 91,832 | 94,061 |

The skew at the slow corner runs from `u_bank3/chk_word[24]` (a bank register, 534.8 ps) to
`u_merge.write_pointer[2][1]` (a top register, 597.6 ps); at the fast corner from
`u_bank3/u_plru.g_set[84].bits[4]` to `u_bank1/chk_word[199]`, both in banks. The west and east
bank pairs now differ by 8.3 ps at their pins (57.0 ps at 1.1), since the spine keeps three
times the spacing on M4 to M7. The 172 `core_clk` spare flip-flops arrive inside the others'
range and leave the skew as it is; an earlier pass with two `core_clk` spares in the west
region, far from any `core_clk` tree, read 88.2 and 111.3 ps with a spare the latest register,
and that kit was removed. Every aim is met: setup and hold at both levels and flat timing
within 5 ps of 1.1 (top setup -0.3 ps, flat hold -0.3 ps, the rest better), bank routed
utilization 56.3% against 58.3%.

## Targets and results at 1,100 MHz

From the working build at 1,100 MHz: `make signoff` at `0547add`, which laid the top out again
on the bank's stages built from an empty folder at `84b6db8` (`runs/field_stable_mend.rst`). Release
1.2's figures are in the comparison above and in `runs/release_1_2.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 998 | 1000.0 | `wsf_bank` and `wsf_top` sign-off in `make signoff`, `0547add` |
| lookup latency without contention | at most 12 cycles | 11 | `wsf_bank` and `wsf_top` sign-off in `make signoff`, `0547add` |
| hot line, one set | one request in 6 cycles (stated) | the testbench's `hotline` run passes | `wsf_top` sign-off in `make signoff`, `0547add` |
| bank size | about 24,000 cells (first estimate) | 17,294 cells synthesized | `wsf_bank` sign-off in `make signoff`, `0547add` |
| top size | about 15,000 cells (first estimate) | 11,238 cells synthesized | `wsf_top` sign-off in `make signoff`, `0547add` |
| bank timing, 909 ps | no setup or hold miss | setup +40.7 ps, hold +9.4 ps (routed +10.0 ps; the ECO stage's 44 threshold swaps aim at +40 ps) | `wsf_bank` sign-off in `make signoff`, `0547add` |
| top timing, 909 ps | no setup or hold miss | setup +9.3 ps, hold +8.5 ps (routed the same; the ECO stage had nothing to do) | `wsf_top` sign-off in `make signoff`, `0547add` |
| top function after layout | equal to the RTL | equiv, rtl, crossings, gate-level and mutant runs pass | `wsf_top` sign-off in `make signoff`, `0547add` |
| flat timing across the hierarchy | no setup or hold miss | setup +9.3 ps (slow), hold +8.5 ps (fast) | `scripts/flat_timing.tcl` in `make signoff`, `0547add` |
| core-domain skew across the hierarchy | at most 100 ps | 52.2 ps slow, 38.0 ps fast | the same |
| slew | at most 320 ps | no pin over the limit (worst 248.8 ps in the bank, 290.9 ps at the top) | `wsf_bank` and `wsf_top` sign-off in `make signoff`, `0547add` |
| static IR drop | 1.0% bank, 2.0% top (3% per rail) | bank 0.53% VDD and 0.60% VSS; top 1.35% VDD, 1.77% VSS | `wsf_bank` and `wsf_top` sign-off in `make signoff`, `0547add` |
| hold buffers at the top's clock stage | none set | 208 inserted; 226 instances named `hold*` in the top's ECO database | top clock stage log and ECO database of the build signed off in `make signoff`, `0547add` |
| hold buffers in a bank | at most 300 (release 1.1 aim) | 551 instances named `hold*` in the ECO database (405 at release 1.2 by the same count); aim missed | bank ECO database of the same build |
| power per bank | lower than 1.0 (release 1.1 aim) | 34.22 mW (33.862 mW at release 1.0); aim missed | `wsf_bank` sign-off, TT, in `make signoff`, `0547add` |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels (DRC on the windows that the tool draws: 36 of 180 in the bank, 185 of 924 at the top) | `wsf_bank` and `wsf_top` sign-off in `make signoff`, `0547add` |
| partition utilization | 54% | 54.0% synthesized, 56.5% routed (own check); 3,300.7 um2 of cells, 57.0% in sign-off's count | own checks and `wsf_bank` sign-off in `make signoff`, `0547add` |
| plain channel widths | at most 12 um | 10.01 and 10.01 um | own checks in `make signoff`, `0547add` |
| excluded cells | 0 | 0 in every routed database and netlist of both levels | own checks in `make signoff`, `0547add` |
| SLVT share | at most 28% per level (budget 2% at this grade) | 0.23% bank, 0.21% top | own checks in `make signoff`, `0547add` |
| register-to-spare distance | none set; the floorplan notes allow 45 um in the bank, 60 um at the top | 40.63 um bank, 51.46 um top | own checks in `make signoff`, `0547add` |
| scan shift, every chain | shifts | bank 4 chains, 4,798 flops; top 3 chains, 3,886 flops | own checks in `make signoff`, `0547add` |
| no control output unknown after reset | none | 1,422 `core_clk` and 126 `reg_clk` cycles, none | four-state Icarus run in `make signoff`, `0547add` |
| die outline | bank 16,345 um2, top 86,094 um2 at most | 140.13 x 116.64 um (16,344.8 um2); 656.10 x 131.22 um (86,093 um2) | `wsf_bank` and `wsf_top` sign-off in `make signoff`, `0547add` |

Figures that rest on the kit's typical-only SRAM and register-file models are estimates.

## Targets and results at 1,200 MHz

From the working build of the mended RTL at 1,200 MHz (`make signoff WSF_GRADE=1200` at
`0547add`, `runs/field_stable_mend.rst`). The targets are the requirements' at 833 ps; the rows
that the grade does not change (size, outline) are in the table above. The release run of the
unmended `205acb8` at this grade is in `runs/release_1_3.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained requests per 1,000 cycles | at least 998 | 1000.0 | `wsf_bank_1200` and `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| lookup latency without contention | at most 12 cycles | 11 | `wsf_bank_1200` and `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| bank timing, 833 ps | no setup or hold miss | setup +13.6 ps, hold +9.4 ps (routed the same; the ECO stage swapped nothing) | `wsf_bank_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| top timing, 833 ps | no setup or hold miss | setup +6.2 ps, hold +7.8 ps (routed -8.2 ps, closed in the ECO stage by 2 threshold swaps) | `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| top function after layout | equal to the RTL | equiv, rtl, crossings, gate-level and mutant runs pass | `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| flat timing across the hierarchy | no setup or hold miss | setup +6.2 ps (slow), hold +2.4 ps (fast; +7.8 ps at the top alone) | `scripts/flat_timing.tcl` in `make signoff WSF_GRADE=1200`, `0547add` |
| core-domain skew across the hierarchy | at most 100 ps | 52.8 ps slow, 39.4 ps fast | the same |
| crossings' max delay | one core period, 833 ps, both modes | 833 ps in both SDCs; `sdc` and `crossings` pass | `wsf_bank_1200` and `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| slew | at most 320 ps | no pin over (worst 279.6 ps in the bank, 265.0 ps at the top) | `wsf_bank_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add`; `wsf_top_1200` sign-off with `--record` on the same databases |
| static IR drop, 4.4 and 2.2 mW per macro | 1.0% bank, 2.0% top (3% per rail) | bank 0.79% VDD, 0.63% VSS; top 1.47% VDD, 1.93% VSS | `wsf_bank_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add`; `wsf_top_1200` sign-off with `--record` on the same databases |
| power at TT, 1,200 MHz | none set | bank 37.63 mW (clock 3.13 mW, leakage 0.539 mW); top 173.10 mW (clock 1.68 mW, leakage 0.284 mW) | `wsf_bank_1200` and `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| DRC, LVS, routing | no marker beyond a stock block's | pass at both levels (DRC on 36 of 180 windows in the bank, 185 of 924 at the top) | `wsf_bank_1200` and `wsf_top_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| partition utilization | 54% | 54.0% synthesized, 56.5% routed (own check); 3,310.5 um2 of cells, 57.1% in sign-off's count | own checks and `wsf_bank_1200` sign-off in `make signoff WSF_GRADE=1200`, `0547add` |
| plain channel widths | at most 12 um | 10.01 and 10.01 um | own checks in `make signoff WSF_GRADE=1200`, `0547add` |
| excluded cells | 0 | 0 in every routed database and netlist of both levels | own checks in `make signoff WSF_GRADE=1200`, `0547add` |
| SLVT share | at most 28% per level (budget 10% at this grade) | 0.30% bank, 1.26% top | own checks in `make signoff WSF_GRADE=1200`, `0547add` |
| register-to-spare distance | none set; the floorplan notes allow 45 um in the bank, 60 um at the top | 38.18 um bank, 44.66 um top | own checks in `make signoff WSF_GRADE=1200`, `0547add` |
| scan shift, every chain | shifts | bank 4 chains, 4,798 flops; top 3 chains, 3,886 flops | own checks in `make signoff WSF_GRADE=1200`, `0547add` |
| no control output unknown after reset | none | 1,422 `core_clk` and 126 `reg_clk` cycles, none | four-state Icarus run in `make signoff WSF_GRADE=1200`, `0547add` |

Figures that rest on the kit's typical-only SRAM and register-file models are estimates.

## Release 1.0 against release 1.1

Release 1.0's figures come from its release run (`0e2e89e`) and the run of `94dd23d` from an
empty build; release 1.1's from its release run (`84532e0`). The bank's hold buffers by class
and its power by group are in `runs/bank_scan_order.rst`.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| bank hold buffers, clock stage + route stage | 3,873 + 142 = 4,015 | 236 + 291 = 527 |
| bank instances without fill, tap and decap | 22,838 | 19,353 |
| bank standard-cell area | 3,584.0 um2 | 3,229.5 um2 |
| bank routed utilization (own check) | 58.3% | 56.0% |
| bank scan chains' wire length | 11.93 mm | 17.92 mm |
| bank detailed route, 8 threads | 1 h 8 min | 27 min 21 s |
| bank power, TT, workload run (leakage) | 33.862 mW (0.5381 mW) | 33.893 mW (0.5379 mW) |
| bank setup / hold | +39.6 / +1.7 ps | +41.2 / +7.5 ps |
| top setup / hold | +5.35 / +9.8 ps | +12.9 / +6.0 ps |
| top standard-cell area | 2,523.1 um2 | 2,519.5 um2 |
| whole block power, TT | 156.1 mW | 156.2 mW |
| top detailed route, 8 threads | 1 h 0 min | 53 min 40 s |
| flat timing, setup / hold | +5.3 / +1.7 ps | +5.6 / +8.0 ps |
| core-domain skew, slow / fast | 89.7 / 79.0 ps | 95.1 / 73.6 ps |
| `make signoff` from an empty build, 8 threads | 2 h 32 min | 2 h 19 min |

The bank lost 3,488 hold buffers per bank, about 14,000 instances across the block, and 354.5
um2 of cells. Its power did not fall: the buffers removed save 0.029 mW, the registers, whose
`QN` pins now drive longer hops, take 0.021 mW more, and the clock network 0.038 mW more. The
clock tree is the same at the same places, and its routed wires carry 43.7 fF more.

## What is closed and what is open

Closed:
- Logs across a core reset: `make log-reset` (`tests/logs/wsf_log_reset_tb.sv`, in CI and in
  `make signoff`) moves the first cycle of a core reset one core cycle at a time across a
  request that meets a parity error (bank 1) or a count error (bank 2), and requires
  `PARITY_LOG`, `PARITY_COUNT`, `COUNT_LOG` and `COUNT_COUNT` to read zero after each reset. The
  RTL passes 34 of 34 points. With the bank's `log_parity` or `log_count` left without a reset
  value, it fails at one point each (offset 6, the logs read the error with a count of 2),
  whereas `wsf_tb` and the four-state run pass. See the Wimborne-SF verification notes, section
  Logs across a core reset.
- The assertion `field_stable` (`0547add`, `runs/field_stable_mend.rst`) checks the take of
  each performed access: the locked `resets` case of a core reset ending as the master
  finishes an acknowledged write failed on `02f0ca4` at both periods and passes with the mend,
  and with the take condition set back to `request_sync & !captured` the assertion still fires.
  No row of `signoff/pending` was needed, since the mend landed with the case.
- The register block's two faults (`f7b7631`, `runs/register_mend.rst`): an `INJECT` write in
  the cycle in which its injection ends now re-arms the bank, and a `reg_rst_n` at the end of
  the initialization can no longer perform an access made of old and cleared fields. Every
  testbench run passes at both periods.
- The mended RTL laid out and signed off at both grades in working builds of `0547add`: make
  signoff: PASS at 1,100 MHz (top setup +9.3 ps, hold +8.5 ps) and at 1,200 MHz (top +6.2 /
  +7.8 ps), SIGNOFF PASS at all four levels with lock, levels, goals and record, every own
  check passing, the tops' rows of `runs/signoff.csv` renewed, and `make handoff` passing at
  each grade (`runs/field_stable_mend.rst`).
- The interface specification's sustained rate (every 1,000 cycles when the requests visit the
  banks in turn, on average with random addresses), the way a performed request writes, the
  count check in every way, bits outside the register fields, counter widths, the first ready
  cycle, credits and acknowledges in the first cycle after core reset and the register round
  trip (`1426e18`).
- The grade selection leaves the 1,100 MHz grade as it was: builds of `2867953` and `2b4447d`
  give the same DEF, netlists, SPEF (date aside), views and GDS content at both levels, and the
  top's databases byte for byte (`runs/grade_selection.rst`).
- Speed grades: `WSF_GRADE` and `constraints/grades.tcl`, both modes' SDCs reading the period
  and crossing bound, the grade's design files (checked in CI), folders, sign-off, metal-only
  and hand-off configurations per grade. The testbench passes at the 1,200 MHz period in CI.
- Working builds of both grades on `42622cd` with `make signoff: PASS`: SIGNOFF PASS at
  `wsf_bank`, `wsf_top`, `wsf_bank_1200` and `wsf_top_1200`, every own check passing at both
  grades, flat timing at 1,200 MHz included (+2.4 / +4.0 ps), `runs/signoff.csv` renewed by
  `make record`, and `make handoff` passing at each grade (`runs/working_builds_1_3.rst`).
- The 63 bytes by which two builds' bank databases differed were the block's master records,
  numbered in varying order by the route stage's threaded repair; with the stage at one thread
  up to detailed routing, the 1,200 MHz working build and the release run's bank gave
  byte-identical `route.odb`, `final.odb` and `eco.odb` (`runs/bank_route_master_records.rst`).
- Flip-flops and clock gates stay LVT in every repair, which alone closed the bank at both
  grades with no RTL change (`runs/grade_1200_trial.rst`).
- Release 1.2 (`b54841c`): SIGNOFF PASS at both levels, lock and record included, and every own
  check passed, in one `make signoff` run from an empty build and `HOME`
  (`runs/release_1_2.rst`); `make handoff` on its databases passed with the spare lists.
- Release 1.2's working build: the bank with its spares gives SIGNOFF PASS (28 passed, setup
  +63.8 ps, hold +8.6 ps) and the top SIGNOFF PASS (29 passed, `levels` included, setup +12.6
  ps, hold +7.7 ps), and every own check passes at both (0 excluded; SLVT 0.21% and 0.60%;
  bank 56.3% routed; bank chains of 1,199 and 1,200 and top chains of 1,913, 1,913 and 55
  shifting; spare distance 39.18 um against 45 um and 41.80 um against 60 um; flat timing
  +12.6 / +7.7 ps and skew 62.8 ps); `runs/signoff.csv` renewed for both levels
  (`runs/spares_working_build.rst`). The top's detailed route converges since the spine keeps
  its triple spacing at the default width (0 markers after 8 rounds, 51 min 13 s).
- The core-domain skew that release 1.1 left at 95.1 ps: 62.8 ps at the slow corner, 32.4 ps at
  the fast; the west and east bank pairs differ by 8.3 ps at their pins against 57.0 ps.
- The metal-only ECO path, rehearsed at both levels on the working build: a spare `AND2x2`
  taken off its tie and a spare flip-flop's `D` connected in each; the bank's change carried to
  the top through new bank views and GDS; no router marker; 3 nets changed at each level;
  setup, hold and clock arrivals kept; SIGNOFF PASS at `wsf_bank_metal_eco` (29 passed) and
  `wsf_top_metal_eco` (30 passed), `frozen` with no exception, `levels`, `equiv` and `rtl`
  among them; flat timing of the changed block passes and `make metal-eco-handoff` passes
  (`runs/metal_eco_dry_run.rst`).
- `make handoff` with both levels' spare lists (`wsf_bank_spares.tsv`, `wsf_top_spares.tsv`,
  written by `scripts/spare_list.tcl` and listed in the manifest), HANDOFF CHECK PASS on the
  working build.
- Release 1.1 (`84532e0`): SIGNOFF PASS at both levels, lock and record included, and every
  own check passed, in one `make signoff` run from an empty build and `HOME`; hand-off views
  from its databases (`make handoff`, manifest in `runs/release_1_1.rst`). Its stages repeated
  the working build of `b105918` byte for byte.
- Release 1.0 (`0e2e89e`): SIGNOFF PASS at both levels and every own check passed in its
  release run and again in a run of `94dd23d` from an empty build (`runs/release_1_0.rst`).
- The specification (`doc/interface.rst`, `doc/specification.rst`, `doc/floorplan.rst`), the
  review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`, figures
  from release 1.1's run) and the library note (`doc/library.rst`).
- Two Murphi models (`make model`), both passing in under five minutes. Their findings are in
  `doc/models.rst` and the interface's rules for the mesh side.
- Full-size RTL of both levels, frozen at `2ff5eb1`, the reference model and an eleven-run
  self-checking testbench. Coverage is 100% of lines at both levels and 100% and 99.5% of
  branches; mutants 30 of 30 and 20 of 20 in the bank, 30 of 30 and 18 of 20 at the top.
- The bank's chains in clock-tree order: 527 hold buffers against 4,015, 19,353 instances
  without fill, tap and decap against 22,838, bank hold +7.5 ps against +1.7 ps and setup
  +41.2 ps, every functional input keeping its source (41,102), the top's own order unchanged
  (`runs/bank_scan_order.rst`).
- The bank's ECO stage (threshold swaps for hold on the extracted wires) and the top's ECO
  stage reading the SDC as sign-off does; the top's setup, which the 1.1 bank views took to
  -10.6 ps when routed, closed at +12.9 ps.
- Both levels' ECO stages run one set of procedures and one setup and one hold swap chooser
  (`flow/common/eco.tcl`, `eco_setup_swaps.tcl`, `eco_hold_swaps.tcl`). Threshold swaps take
  combinational cells only, and a swap list that changes a flip-flop, latch, clock gate or
  clock-tree cell stops the stage. On the routed bank of a 1,100 MHz build of release 1.2's
  flow the setup chooser makes the same swaps but for `plru_set[0]`, and the ECO stage ends at
  +60.3 ps of setup against +63.8 ps.
- The top's slew (72 pins over 320 ps in the first pass), IR drop, setup miss of the second pass
  and scan-reorder defect of the third (`runs/top_route_2.rst`, `runs/top_route_3.rst`,
  `runs/release_run.rst`).
- Hand-off: `make handoff` writes GDS, LEF, Liberty at the slow and fast corners, logical and
  physical netlists, SPEF and the SDC of each mode for both levels, with a manifest.
  `scripts/restrict_lib.py` and the list it generates, `flow/lib/removed_cells.txt`, are part
  of the hand-off (`doc/library.rst`).
- The scan stitcher finds synchronizer first stages by their `wsf_sync` wrapper, and the scan
  reorder keeps every functional input's source (`make scan-stitch` shows both).

Open:
- Release 1.3: release runs of the mended RTL at both grades from an empty build, `make
  handoff` on their databases, the targets tables from them, the releases row and the tag.
  The targets tables above give the working builds.
- The metal-only rehearsal's edit lists (`tests/cases/metal_eco_rehearsal_wsf_*.txt`) run at
  `205acb8`, outside the build and CI. The bank's list also fits the present bank, whose
  netlist is unchanged; the top's names cells of the top netlist of `205acb8` (`_13170_` is now an
  `AND2x2`, with no `B1` pin), so a rehearsal on the present top needs a new list.
- The top's VSS drop at 1,200 MHz is 1.93% of its 2.0% share at the register file's centre;
  the M7 straps over the register files took 0.16 points off at 1,100 MHz but the rest of the
  drop lies below M7, in the register file's own connection.
- The metal-only ECO path on the 1.3 flow: the rehearsal on the 1,200 MHz bank stopped with 11
  router markers after 3 rounds, on untouched nets whose wires the DRT-1231 retry had removed
  around two scan pins (`runs/metal_eco_1_3.rst`). The top's and the 1,100 MHz rehearsals were
  not run, and the metal-only configurations' records in `runs/signoff.csv` are those of
  release 1.2's rehearsal.
- The bank's register latency rose by about 25 ps (route stage, slow corner, mean 322.0 against
  296.7 ps), because the balance delays every group to a later latest group in this placement;
  the top signs off on those views at +12.6 ps of setup, and the bank's own cost of the later
  balance target was not split from the spares'.
- Release 1.1 aims missed after the attempts recorded in `runs/bank_scan_order.rst`: 527 hold
  buffers per bank against at most 300 (the `D` side alone takes about 310 at the present
  margin); power per bank 33.893 mW against 33.862 mW (the hold buffers removed save 0.029 mW;
  the registers, which now drive longer hops, take 0.021 mW more, and the clock network 0.038
  mW more: the same tree at the same places, whose routed wires carry 43.7 fF more, about
  0.024 mW of it).
- The bank's tree order lengthens the hop on each flip-flop's `QN`; at `req_credit` this slowed
  the bank's clock-to-output at the top's light load by about 15 ps, and the top's routed setup
  fell to -10.6 ps, closed in the ECO stage. A bank order that keeps port-driving flip-flops'
  hops short is not written.
- The top's setup margin is thin: the top of `0547add` routes at +9.3 ps at 909 ps and at -8.2
  ps at 833 ps (closed at +6.2 ps by two threshold swaps in the ECO stage); release 1.2's
  routed at +12.6 ps. The worst paths are inside the top (the merge's select to the `snp_addr`
  output registers, the recall queue). A change of the top's RTL moves them by 10 to 20 ps,
  since ABC maps the netlist anew.
- The routed repair in the ECO stage can stop on DRT-1231 on scan-enable pins of untouched
  flops; its retry frees the nets around the pin, but its cause was not found.
- The flow's own routed netlists (`eco.v` of each level) still hold fill and tap cells; the
  hand-off netlists leave them out.
- The top's routed repair in its ECO stage (`repair_timing` with every move) is not held to
  combinational threshold swaps as the choosers are, though the flow's cell bar keeps scan
  flip-flops and clock gates out of the R and SL flavours in every repair.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/wsf_top.toml --only lock,design,bench,coverage,mutants`, the
testbench at the 1,200 MHz grade's period (`signoff/wsf_top_1200.toml --only lock,design,bench`),
a check that the grade's design files are those that `scripts/grade_designs.py` writes, the bank's
flow through placement with its stage, floorplan, excluded-cell and SLVT checks,
`signoff run --early` on both levels, the four-state Icarus run and the Icarus sweep of core resets
across a request that meets an error (`make log-reset`).

Speed grades. `WSF_GRADE` selects the grade of every target below: 1100 (the default, `core_clk`
at 909 ps, built in `build/`, signed off as `wsf_bank` and `wsf_top`) or 1200 (833 ps, built in
`build/grade_1200/`, signed off as `wsf_bank_1200` and `wsf_top_1200`). The numbers that follow
the clock (period, crossing bound, testbench period, macro power for IR, SLVT budget, the ECO
stages' setup aim) stand in `constraints/grades.tcl`. `make signoff WSF_GRADE=1200` builds and
signs off the faster grade; a plain `make signoff` builds the 1,100 MHz grade.

Other targets:

| command | what it does |
|---|---|
| `make` | every result: both levels to GDS, the bank's views and the pictures |
| `make signoff` | rebuilds both levels, runs `signoff` on each (the bank's beside the top's flow, the top's beside the own checks) and the own checks (outside CI); its `record` check compares with the committed `runs/signoff.csv` |
| `make record` | runs `signoff --record` on the built databases of both levels, which rewrites `runs/signoff.csv` (`RECORD_ONLY` limits it to the checks named) |
| `make handoff` | the hand-off views of both levels, their spare lists and the manifest in `build/handoff` (`build/grade_1200/handoff` at 1,200 MHz) |
| `make metal-eco WSF_METAL_ECO_EDITS_wsf_bank=FILE WSF_METAL_ECO_EDITS_wsf_top=FILE` | a metal-only change on the signed-off databases, in `build/metal_eco` (an empty file changes nothing at its level); `make metal-eco-signoff`, `metal-eco-flat-timing` and `metal-eco-handoff` follow it |
| `make check-spares-wsf_bank`, `make check-spares-wsf_top`, `make check-spares-selftest` | the largest register-to-spare distance of each kind, and the check on its own cases |
| `make scan-stitch` | the scan stitcher on the synchronizer test cases, and the scan reorder on a chain with a shared tail buffer |
| `make lib` | the restricted Liberty and LEF in `build/lib` |
| `make synth-wsf_bank`, `make synth-wsf_top` | synthesis of one level |
| `make place-wsf_bank`, `make place-wsf_top` | floorplan, power grid and placement |
| `make model` | both Murphi models (needs `rumur`; outside CI) |
| `make xcheck` | four-state Icarus run of the RTL |
| `make log-reset` | Icarus sweep of a core reset across a request that meets a parity or count error, one core cycle per point; the four log registers must read zero after each reset |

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
| `constraints/` | SDC by level and mode, and the speed grades' numbers (`grades.tcl`) |
| `flow/` | library, synthesis and place-and-route scripts by stage, make fragments |
| `scripts/` | the project's own checks and CI |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | inputs written for the checks and the counterexamples of the models |
| `tests/xcheck/`, `tests/logs/`, `tests/scan/`, `tests/spares/` | benches and scripts of the own checks and of the log sweep |
| `eco/` | patches of a functional ECO, applied to a copy of the sources (none yet) |
