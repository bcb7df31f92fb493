# Yapok-MSCG

Yapok-MSCG is the multishift conjugate-gradient update engine that sits beside each Wilson-kernel
engine of a lattice QCD accelerator. For every shift of the sign function's rational approximation it
runs the coefficient recursion between iterations and updates the solution and direction vectors,
x += alpha_s p and p = zeta_s r + beta_s p, at one element per cycle for all shifts. The block has
12 identical tiles (`mscg_tile`, one per shift, hardened once and placed 12 times) and a top
(`yapok_mscg`) with the ingress, the spine register, 24 two-clock FIFO macros and the status egress.
It targets ASAP7 at 1.0 GHz (`core_clk`) and 1.1 GHz (`fab_clk`) with OpenROAD-flow-scripts.

![routed top of release 1.0 (make signoff on a clean clone of 01ae4a1), M8, M9, the front-end, implant and marker layers left out](runs/top_route.png)

Release 1.0 is commit 01ae4a1 (`doc/release_1_0.rst`). Both levels give `SIGNOFF PASS` in its
release run, one `make signoff` from a clean clone on eight threads (`runs/release_1_0.rst`):
`SIGNOFF PASS mscg_tile: 26 passed` and `SIGNOFF PASS yapok_mscg: 29 passed`, with every own check
of `make signoff` passing. `signoff run --release` on the same build gives `SIGNOFF PASS mscg_tile: 28 passed` and
`SIGNOFF PASS yapok_mscg: 30 passed`, with the same figures.
The design is therefore signed off by the sign-off command, but it is not clean: the own check
`make check-flat-slew`, written after the run, finds 269 pins over the 320 ps transition limit
inside the tiles at SS, at inputs driven by the top's broadcast nets, because the tile's timing
view sets no limit on its input pins (`signoff/pending`). The flow at the head of `main` differs
from the release in three fixes that no finished layout has yet (see Open items).

## Targets and results

Every figure is from the release run, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
01ae4a1 (06:55 to 11:51 UTC on 2026-12-24, `runs/release_1_0.rst`): its sign-off of each level, or
the own check named, which the run made on its outputs. Two rows come from elsewhere:
`make check-flat-slew` was written after the run and run on its sign-off outputs, and the FMA
vectors are checked in CI on every commit. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at every corner, with 30 and 8 ps of uncertainty and 5% derate, on
sign-off's own extraction.

| Target | Specification | Result | Check | State |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks; under `--release` 28 checks | tile sign-off | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under `--release` 30 checks | top sign-off | met |
| sustained rate | 1.0 element per cycle | 1.0000 (`bench_elements_per_cycle`), on RTL and in the gate-level runs of both final netlists | both sign-offs | met |
| recursion bound | 60 cycles | 49 cycles (`bench_recursion_cycles`), on RTL and in the gate-level runs of both final netlists | both sign-offs | met |
| gate-level runs | every run from random starts | 24 of 24 at both levels | both sign-offs | met |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.6% and 99.5% | both sign-offs | met |
| mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and one proved equivalent, 19 of 20; top 29 of 30, 18 of 20 and one proved equivalent (`--only` run with the inbound reopen check); tile survivors 2, 18, 25, 12 and 100 and top survivor 90 proven equivalent (`make prove-mutants`, `runs/mutant_survivors.rst`) | both sign-offs | met |
| FMA against the host `fmaf` | bit-exact | 40,133 of 40,133 vectors | `make check-fma`, CI | met |
| setup, tile | no negative slack | +15.8 ps | tile sign-off | met |
| hold, tile | no negative slack | +8.3 ps | tile sign-off | met |
| setup, top | no negative slack | +2.7 ps (`fab_out_tready[1]` to outbound FIFO 1) | top sign-off | met |
| hold, top | no negative slack | +4.9 ps SS, +12.8 ps TT, +2.1 ps FF; ingress port registers +32.0, +25.5, +17.0 ps | top sign-off | met |
| flat timing across both levels | no negative slack | slow func setup +3.2 ps, hold +4.9 ps; fast hold +2.1 ps; both modes pass | `make check-flat` | met |
| `core_clk` insertion delay | 595 ps (520 planned) | 562.5 ps | `make check-clocks` | met (over the plan) |
| `core_clk` skew, tiles and top | 100 ps | 59.8 ps | `make check-clocks` | met |
| `fab_clk` insertion delay | 350 ps (300 planned) | 286.1 ps | `make check-clocks` | met |
| port skew | 50 ps `core_clk`, 45.5 ps `fab_clk` | 12.7 ps and 20.0 ps in func mode, at the worst corner | top sign-off | met |
| clock slew | 60 ps at typical | 39.8 ps at the top, 26.8 ps in the tile | both sign-offs | met |
| data slew | 320 ps | no pin over at any corner in sign-off; 269 pins over at SS and 199 at FF inside the tiles | both sign-offs; `make check-flat-slew` | open |
| static drop, tile | 0.5% | VDD 0.396%, VSS 0.379% | tile sign-off | met |
| static drop, top | 2.5% | VDD 1.669%, VSS 1.631%, from all M9 pins, macros at 8.3 mW | top sign-off | met |
| static drop, sum | 3% per rail | VDD 2.065%, VSS 2.010% | `make check-drop` | met |
| DRC, LVS, routing | clean | clean at both levels | both sign-offs | met |
| no input port on a clock-gate enable | none | none at either level | `make check-gate-enables` | met |
| SLVT share | at most 32% per level | tile 0.24%, top 4.17% | `make check-layout-tile`, `check-layout-top` | met |
| tile utilization | 58% starting | 61.2% routed | `make check-layout-tile` | met |
| top outline | aspect 1.0 to 1.3, channels of 12 um or less, 118,400 um2 | 378.2 x 312.9 um (118,355 um2), 1.21, 11.70 to 11.90 um | `make check-layout-top` | met |
| scan | every chain shifts | 28 chains, 38,675 flops at the top, longest 2,671 | `make check-scan-top` | met |
| reset | no control output unknown after reset | both levels | `make check-reset` | met |
| power on the workload | estimate | 449.7 mW at TT (FIFO macros 199.5 mW on the typical-only model) | top sign-off | estimate |
| cells | about 328,000 | 331,671 logic cells (sign-off's count: 12 x 24,962 in the tiles and the top's own), 54,389 placed in the top | top sign-off | met by sign-off's count |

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
in 13 min 25 s, on a clean clone of c788bd5 with `CI_THREADS=6`, beside a sign-off run on
eight threads, in 23 min 28 s, and on a clean clone of af436ed with `CI_THREADS=6`, beside a
detailed route on eight threads, in 22 min 37 s.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs `signoff run` on each level
and then the project's own checks on the final netlists. The release run took 4 h 56 min on eight
threads: the top's GDS was written 3 h 41 min in (the tile's sign-off included), of which about
2 h 14 min was the top's detailed routing.
The checks are
`check-scan-tile`, `check-scan-top`, `check-reset`, `check-layout-tile`, `check-layout-top`,
`check-drop`, `check-clocks`, `check-flat`, `check-flat-slew` (added after release 1.0),
`check-gate-enables` and `handoff`. It runs outside CI. `make handoff` writes the
hand-off views of both levels into `build/handoff`, `make check-gate-enables` checks that no input
port reaches a clock gate's enable, and `make prove-mutants` runs the equivalence proofs of the
surviving mutants of the tile and of the top's outbound FIFO. The stages of a level are built
with the targets in `flow/tile.mk` and `flow/top.mk`.

## Open items

- Slew inside the tiles at inputs driven by the top: `make check-flat-slew` finds 269 pins over
  320 ps at SS and 199 at FF in the release layout (worst 1,186 ps at `u_tile_9/hold2326/A` on
  `bcast_valid`). The tile's timing view sets no transition limit on its input pins, so the top's
  repair and sign-off do not see them (`runs/release_1_0.rst`). Commit 31915dc writes the views
  with a 300 ps limit on every data input. A top built with it (`runs/top_route_5.rst`) needed
  7f0e37d, more horizontal tracks in the channels, to route globally with no overflow, and then
  read setup +6.9 ps, hold +10.0 ps and no slew violation at global route, with the tiles' inputs
  at 173 ps at worst on the estimate (212 pins over 300 ps on the release's global route). It
  routed clean, and its post-route stage read setup +15.0 ps and hold +4.4 ps on the flow's
  extraction, with one slew miss in the top's own logic (361.5 ps at
  `u_fifo_in_7/pair_data[52]`). On it, `make check-flat-slew` finds no tile pin over the limit
  and 2 pins of the top's own logic at SS (361.5 and 326.0 ps) and 1 at FF, and a partial
  sign-off (parasitics, electrical, slack) reads setup +15.1 ps, hold +4.4 ps and that one slew
  miss. It has not been signed off in full, and both misses need an ECO.
- Setup at the top is +2.7 ps. The release flow repaired the port registers with no setup
  uncertainty on their clock pins; commit 8f16f9f mends that, and the route above is the first with it.
- `core_clk` insertion delay is 562.5 ps at SS, within the 595 ps limit and over the plan's 520 ps.
- Tile mutants 12 and 100 are proven equivalent under the top's rules, which are proven on
  `yapok_mscg`, but the tile proofs start from zeros, not from every state a reset leaves
  (`runs/mutant_survivors.rst`).
- Power, the top's drop and the top's timing views rest on the typical-only `fakeregfile_128x64`
  model, and the drop assumes every M9 strap fed; they are estimates.
