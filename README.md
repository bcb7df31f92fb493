# Yapok-MSCG

Yapok-MSCG is the multishift conjugate-gradient update engine that sits beside each Wilson-kernel
engine of a lattice QCD accelerator. For every shift of the sign function's rational approximation it
runs the coefficient recursion between iterations and updates the solution and direction vectors,
x += alpha_s p and p = zeta_s r + beta_s p, at one element per cycle for all shifts. The block has
12 identical tiles (`mscg_tile`, one per shift, hardened once and placed 12 times) and a top
(`yapok_mscg`) with the ingress, the spine register, 24 two-clock FIFO macros and the status egress.
It targets ASAP7 at 1.0 GHz (`core_clk`) and 1.1 GHz (`fab_clk`) with OpenROAD-flow-scripts.

![routed top (fourth layout), M8, M9, the front-end, implant and marker layers left out](runs/top_route.png)

The design is **not signed off**. The tile is signed off (`SIGNOFF PASS mscg_tile`, 27 checks, run
of 2026-12-23 19:50 UTC on the tile built from 227cd2a, whose database the fourth top layout uses
unchanged). The top's fourth layout (flow of f1d8c62, RTL of 021ef2d) is routed to GDS with an SLVT
clock network. Its sign-off run of 2026-12-24 05:03 UTC gives `SIGNOFF FAIL yapok_mscg`: 24 checks
pass, data slew is open on 12 pins, hold misses at three ingress port registers by 6.4 ps, and
crossings and levels failed on a crossing entry and a tile sign-off that the run did not have yet
(`signoff/pending`, `runs/top_route_4.rst`); a partial run with both in place passes crossings,
levels, power and static drop. The project's clock check now passes, and flat timing misses only on the same port registers' hold. The third layout
(flow of ed935b7) passed hold and was open on data slew alone, but missed the insertion delay
and flat timing. The RTL was frozen at fb0a571; it changed since for the status and ingress ports,
whose reason is the setup miss of the first layout (design review L1).

## Targets and results

Figures are from the run and layout named in each row. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at every corner, with 30 and 8 ps of uncertainty and 5% derate, on sign-off's own
extraction. The top's fourth layout is recorded in `runs/top_route_4.rst` (flow of f1d8c62,
sign-off from 05:03 UTC on 2026-12-24), the third in `runs/top_route_3.rst` (flow of ed935b7,
post-route stage of eeb3907, sign-off from 23:32 UTC on 2026-12-23), with
`runs/top_clock_tree.rst`, `runs/top_slew_correlation.rst` and `runs/top_eco_trial.rst`; the
tile's in `runs/tile_route.rst` (layout of 8c8b892, whose sign-off figures the tile built from
227cd2a repeats). "f1d8c62" and "ed935b7" in the table name those two layouts.

| Target | Specification | Result | Run, layout | State |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile sign-off, 227cd2a | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 24 passed, slack (hold), crossings and levels failed, electrical open (ed935b7: SIGNOFF OPEN, 28 passed, electrical open) | top sign-off, f1d8c62 | open |
| sustained rate | 1.0 element per cycle | 1.0000 (`bench_elements_per_cycle`), on RTL and in the gate-level runs of both final netlists | tile sign-off of 2026-12-23 19:50 UTC, top sign-off of 2026-12-24 05:03 UTC | met |
| recursion bound | 60 cycles | 49 cycles (`bench_recursion_cycles`), on RTL and in the gate-level runs of both final netlists | tile sign-off of 2026-12-23 19:50 UTC, top sign-off of 2026-12-24 05:03 UTC | met |
| gate-level runs | every run from random starts | 24 of 24 at both levels | tile sign-off, top sign-off of f1d8c62 | met |
| coverage | 90% of lines and branches | met at both levels | both sign-off runs | met |
| mutants | 85% of 30, 70% of 20 in control | tile 26 of 30, 19 of 20; top 29 of 30, 16 of 20 and one proved equivalent (f1d8c62; 15 of 20 on ed935b7); tile survivors 2, 18, 25 proven equivalent (`make prove-mutants`) | both sign-off runs, `runs/mutant_survivors.rst` | met |
| FMA against the host `fmaf` | bit-exact | 40,133 of 40,133 vectors | `make check-fma` | met |
| setup, tile | no negative slack | +15.8 ps | tile sign-off | met |
| hold, tile | no negative slack | +8.3 ps | tile sign-off | met |
| setup, top | no negative slack | +28.0 ps (ed935b7 +4.3 ps) | top sign-off, f1d8c62 | met |
| hold, top | no negative slack | -6.4 ps at SS, -5.2 ps at FF, on 3 ingress port registers (ed935b7 +2.1 ps) | top sign-off, f1d8c62 | open |
| flat timing across both levels | no negative slack | setup passes in both modes at both corners (slow func +17.7 ps; ed935b7 -37.2 and -79.3 ps); hold -12.5 ps slow and -18.7 ps fast on the ingress port registers (ed935b7 passed) | `make check-flat`, f1d8c62 | open |
| `core_clk` insertion delay | 595 ps (520 planned) | 560.4 ps (ed935b7 614.4, earlier 673.6 and 762.5) | `make check-clocks`, f1d8c62 | met |
| `core_clk` skew, tiles and top | 100 ps | 57.9 ps (ed935b7 83.3) | `make check-clocks`, f1d8c62 | met |
| `fab_clk` insertion delay | 350 ps (300 planned) | 286.7 ps (ed935b7 327.2) | `make check-clocks`, f1d8c62 | met |
| port skew | 50 ps `core_clk`, 45.5 ps `fab_clk` | 12.3 ps and 20.1 ps (ed935b7 40.4 and 20.9) | top sign-off, f1d8c62 | met |
| clock slew | 60 ps at typical | 56.2 ps, no pin over (ed935b7 43.6 ps) | top sign-off, f1d8c62 | met |
| data slew | 320 ps | 12 pins over at SS, worst 364.3 ps; 1 at TT and 1 at FF (ed935b7: 14 at SS, 33 at FF) | top sign-off, f1d8c62 | open |
| static drop, tile | 0.5% | 0.40% | tile sign-off | met |
| static drop, top | 2.5% | VDD 1.67%, VSS 1.64% (ed935b7 1.67%, 1.41%), from all M9 pins, macros at 8.3 mW | `signoff run --only levels,power,ir,crossings`, f1d8c62 | met |
| static drop, sum | 3% per rail | VDD 2.06%, VSS 2.02% | `make check-drop` on that run, f1d8c62 | met |
| DRC, LVS, routing | clean | clean at both levels | tile sign-off, top sign-off of f1d8c62 | met |
| no input port on a clock-gate enable | none | none at either level | `make check-gate-enables`, f1d8c62 | met |
| SLVT share | at most 32% per level | tile 0.24%, top 4.65% (SLVT clock network; ed935b7 0.61%) | `make check-layout-tile`, `check-layout-top`, f1d8c62 | met |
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

- Hold at the top: -6.4 ps at SS, -0.2 ps at TT and -5.2 ps at FF on three ingress port registers
  (`ingress_data` to `u_ingress/word_data`), and -12.5 ps and -18.7 ps on the same registers in
  the flat sessions. Their input delay refers to the mean clock arrival, while the padding reaches
  their capture clock 72 ps later. The post-route stage mended such misses on the third layout by
  swapping padding buffers from LVT to SLVT, and the fourth layout's padding is SLVT already. The
  balance target is set by the unpadded east tiles, so LVT padding would keep the insertion delay
  and give the stage its means back (`runs/top_route_4.rst`, `runs/top_clock_tree.rst`). This
  needs the top's tree built again. Until a layout with LVT padding has been judged, the third
  layout's flow (ed935b7 with the post-route stage of eeb3907), which met hold, is the better one
  for a release on sign-off's verdict, and the fourth's on the clock and flat setup targets.
- Data slew at the top: 12 pins over the 320 ps limit at the slow corner (worst 364.3 ps at
  `u_pair_channel_5/_094_/A`) and the same pin at the typical and fast corners. They are long bus
  wires, whose slew the global-route estimate reads 1.14 to 1.99 times too fast because it leaves
  out the coupling to the neighbouring wires. Repeaters on every wire over 80 um overflowed global
  routing, and stronger drivers on long nets gave 7 pins with a worse worst pin (387.7 ps)
  (`runs/top_slew_correlation.rst`). The drivers are SLVT already.
- The crossings check of the fourth layout's sign-off failed on the scan inputs, which the setup
  cut of functional mode turns into asynchronous inputs. They are now listed as static in
  functional mode with their reason, and `signoff run --only levels,power,ir,crossings` on the
  fourth layout passes crossings (7 of 7), levels, power (447.7 mW) and static drop. The whole top
  sign-off has not been run again with the entry.
- Sign-off adds the 2.5 mW per macro of the requirements to the macro model's own power (5.8 mW in
  the workload), so its drop counts 8.3 mW per macro, and it feeds the grid from all M9 pins
  because no bump map is given.
- Tile mutant 12 is proven only with the seed's routing in the recursion read rather than proven,
  and mutant 100 stays open for a frozen tile's `start` followed by a stall
  (`runs/mutant_survivors.rst`).
- The integration notes give figures of the first layout; `make handoff` builds the hand-off folder
  from the current final databases (written from the third layout in 5.5 minutes). The release
  run has not been made.
