# Yapok-MSCG

Yapok-MSCG is the multishift conjugate-gradient update engine that sits beside each Wilson-kernel
engine of a lattice QCD accelerator. For every shift of the sign function's rational approximation it
runs the coefficient recursion between iterations and updates the solution and direction vectors,
x += alpha_s p and p = zeta_s r + beta_s p, at one element per cycle for all shifts. The block has
12 identical tiles (`mscg_tile`, one per shift, hardened once and placed 12 times) and a top
(`yapok_mscg`) with the ingress, the spine register, 24 two-clock FIFO macros and the status egress.
It targets ASAP7 at 1.0 GHz (`core_clk`) and 1.1 GHz (`fab_clk`) with OpenROAD-flow-scripts.

![routed top (fourth layout; the release layout's picture is not yet written), M8, M9, the front-end, implant and marker layers left out](runs/top_route.png)

Both levels give `SIGNOFF PASS` in the release 1.0 run, one `make signoff` from a clean clone of
01ae4a1 on eight threads (`runs/release_1_0.rst`): `SIGNOFF PASS mscg_tile: 26 passed` and
`SIGNOFF PASS yapok_mscg: 29 passed`, with every own check of `make signoff` passing. One weakness
that sign-off does not judge stays open: `make check-flat-slew` finds 269 pins over the 320 ps
transition limit inside the tiles at SS, at inputs driven by the top's broadcast nets, because the
tile's timing view sets no limit on its input pins (`signoff/pending`). The design is therefore
signed off by the sign-off command, but not clean on that own check. `signoff run --release` has not
been run.

## Targets and results

Figures are from the run and layout named in each row. "release run" is `make signoff` on a
clean clone of 01ae4a1 (06:55 to 11:51 UTC on 2026-12-24, `runs/release_1_0.rst`); rows that do not
name it still hold the figures of the earlier runs that they name. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at every corner, with 30 and 8 ps of uncertainty and 5% derate, on sign-off's own
extraction. The top's fourth layout is recorded in `runs/top_route_4.rst` (flow of f1d8c62,
sign-off from 05:03 UTC on 2026-12-24), the third in `runs/top_route_3.rst` (flow of ed935b7,
post-route stage of eeb3907, sign-off from 23:32 UTC on 2026-12-23), with
`runs/top_clock_tree.rst`, `runs/top_slew_correlation.rst` and `runs/top_eco_trial.rst`; the
tile's in `runs/tile_route.rst` (layout of 8c8b892, whose sign-off figures the tile built from
227cd2a repeats). "f1d8c62" and "ed935b7" in the table name those two layouts.

| Target | Specification | Result | Run, layout | State |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | release run, 01ae4a1 | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release run, 01ae4a1 | met |
| sustained rate | 1.0 element per cycle | 1.0000 (`bench_elements_per_cycle`), on RTL and in the gate-level runs of both final netlists | tile sign-off of 2026-12-23 19:50 UTC, top sign-off of 2026-12-24 05:03 UTC | met |
| recursion bound | 60 cycles | 49 cycles (`bench_recursion_cycles`), on RTL and in the gate-level runs of both final netlists | tile sign-off of 2026-12-23 19:50 UTC, top sign-off of 2026-12-24 05:03 UTC | met |
| gate-level runs | every run from random starts | 24 of 24 at both levels | tile sign-off, top sign-off of f1d8c62 | met |
| coverage | 90% of lines and branches | met at both levels | both sign-off runs | met |
| mutants | 85% of 30, 70% of 20 in control | tile 26 of 30, 19 of 20; top 29 of 30, 16 of 20 and one proved equivalent (f1d8c62; 15 of 20 on ed935b7); tile survivors 2, 18, 25 proven equivalent (`make prove-mutants`) | both sign-off runs, `runs/mutant_survivors.rst` | met |
| FMA against the host `fmaf` | bit-exact | 40,133 of 40,133 vectors | `make check-fma` | met |
| setup, tile | no negative slack | +15.8 ps | tile sign-off | met |
| hold, tile | no negative slack | +8.3 ps | tile sign-off | met |
| setup, top | no negative slack | +2.7 ps | release run, 01ae4a1 | met |
| hold, top | no negative slack | +4.9 ps SS, +12.8 ps TT, +2.1 ps FF; ingress port registers +32.0, +25.5, +17.0 ps | release run, 01ae4a1 | met |
| flat timing across both levels | no negative slack | slow func setup +3.2 ps, hold +4.9 ps; fast hold +2.1 ps; both modes pass | `make check-flat`, release run | met |
| `core_clk` insertion delay | 595 ps (520 planned) | 562.5 ps | `make check-clocks`, release run | met |
| `core_clk` skew, tiles and top | 100 ps | 59.8 ps | `make check-clocks`, release run | met |
| `fab_clk` insertion delay | 350 ps (300 planned) | 286.1 ps | `make check-clocks`, release run | met |
| port skew | 50 ps `core_clk`, 45.5 ps `fab_clk` | 12.3 ps and 20.1 ps (ed935b7 40.4 and 20.9) | top sign-off, f1d8c62 | met |
| clock slew | 60 ps at typical | 56.2 ps, no pin over (ed935b7 43.6 ps) | top sign-off, f1d8c62 | met |
| data slew | 320 ps | no pin over at any corner in sign-off; 269 pins over at SS inside the tiles in `make check-flat-slew` | release run, 01ae4a1 | open |
| static drop, tile | 0.5% | 0.40% | tile sign-off | met |
| static drop, top | 2.5% | VDD 1.67%, VSS 1.64% (ed935b7 1.67%, 1.41%), from all M9 pins, macros at 8.3 mW | `signoff run --only levels,power,ir,crossings`, f1d8c62 | met |
| static drop, sum | 3% per rail | VDD 2.065%, VSS 2.010% | `make check-drop`, release run | met |
| DRC, LVS, routing | clean | clean at both levels | tile sign-off, top sign-off of f1d8c62 | met |
| no input port on a clock-gate enable | none | none at either level | `make check-gate-enables`, f1d8c62 | met |
| SLVT share | at most 32% per level | tile 0.24%, top 4.17% | `make check-layout-tile`, `check-layout-top`, release run | met |
| tile utilization | 58% starting | 58.1% at the floorplan, 61.2% routed | tile sign-off | met |
| top outline | aspect 1.0 to 1.3, channels of 12 um or less, 118,400 um2 | 378.2 x 312.9 um (118,355 um2), 1.21, 11.70 to 11.90 um | `make check-layout-top`, f1d8c62 | met |
| scan | every chain shifts | 28 chains, 38,675 flops at the top | `make check-scan-top`, f1d8c62 | met |
| reset | no control output unknown after reset | both levels | `make check-reset` | met |
| cells | about 328,000 | 331,671 logic cells (sign-off's count: 12 x 24,962 in the tiles and the top's own), 52,445 placed in the top | top sign-off, ca1e1dc (RTL unchanged since) | met by sign-off's count |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `mscg_pkg` holds the sizes and encodings |
| `models/` | simulation model of the `fakeregfile_128x64` macro with the LEF's pins |
| `tb/` | reference model package and the top-level testbench `yapok_mscg_tb` |
| `tests/` | the FMA vector generator, the vectors in `tests/cases/`, the model and FMA unit benches, the reset bench, make rules of the own checks |
| `scripts/` | CI driver and the own checks: scan shift, reset simulation, layout figures, flat timing, clock tree, drop sum, layout picture |
| `flow/` | OpenROAD-flow-scripts configurations, constraints by level and mode, Tcl hooks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator,
Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`).
`.ci/run` checks that they are present and installs the Debian packages it uses.

## Test command

    bash .ci/run

It runs `make ci`, which runs three lanes side by side on `CI_THREADS` threads (14 unless given).
The first runs `signoff run --only lock,design,bench,coverage,mutants` on the top. The second checks
the reference model and the FMA against the committed vectors, runs `signoff run --only
lock,design,bench,coverage` on the tile and runs the four-state reset simulation. The third takes
the tile through placement and writes its views, takes the top to its floorplan, runs `signoff run
--early` on the placed tile and on the top's floorplan, and holds the placed tile and the top's
floorplan to the floorplan, scan and layout targets. On the floorplan the top's scan chains, the
supply pins of its standard cells, its SLVT share and its utilization are reported as not run. Its
last line is `N passed, N failed`. On a clean clone of a1a98fc with `CI_THREADS=8` it passed all 13
steps in 13 minutes (768 s), against 38 minutes for 51207cd with every step in sequence and the top
placed (`runs/ci_time.rst`); on a clean clone of 227cd2a with `CI_THREADS=6`, beside a layout run on
eight threads, it passed all 13 in 23 minutes, on a clean clone of 19a55f8 with `CI_THREADS=8`
in 13 min 25 s, and on a clean clone of c788bd5 with `CI_THREADS=6`, beside a sign-off run on
eight threads, in 23 min 28 s.

`make signoff` rebuilds both levels from a clean checkout to GDS (about 3 h 30 min on eight threads for
the third layout, detailed routing of the top 1 h 47 min of it), runs `signoff run` on each level and then the project's own checks on the final netlists:
`check-scan-tile`, `check-scan-top`, `check-reset`, `check-layout-tile`, `check-layout-top`,
`check-drop`, `check-clocks` and `check-flat`. It runs outside CI. `make handoff` writes the
hand-off views of both levels into `build/handoff`, `make check-gate-enables` checks that no input
port reaches a clock gate's enable, and `make prove-mutants` runs the equivalence proofs of the
tile's surviving mutants. The stages of a level are built
with the targets in `flow/tile.mk` and `flow/top.mk`.

## Open items

- Slew inside the tiles at inputs driven by the top: `make check-flat-slew` finds 269 pins over
  320 ps at SS and 199 at FF (worst 1,186 ps at `u_tile_9/hold2326/A` on `bcast_valid`). The tile's
  timing view sets no transition limit on its input pins, so the top's repair and sign-off do not
  see them (`runs/release_1_0.rst`).
- Setup at the top is +2.7 ps. The release flow repaired the port registers with no setup
  uncertainty on their clock pins; commit 8f16f9f mends that and has not been routed.
- Tile mutants 12 and 100: the first proof of 12 covers the seed for a NaN divisor. The routing of
  the seed in `mscg_recursion` is now proven on two recursion copies, and 100 on two tile copies,
  under the top's rules, which are proven on `yapok_mscg`; the tile proofs start from zeros, not
  from every state a reset leaves (`runs/mutant_survivors.rst`).
- `signoff run --release`, the release layout's picture, and the integration notes and release note
  from the release figures are not yet done.
