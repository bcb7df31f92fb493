# Yapok-MSCG

Yapok-MSCG is the multishift conjugate-gradient update engine that sits beside each Wilson-kernel
engine of a lattice QCD accelerator. For every shift of the sign function's rational approximation it
runs the coefficient recursion between iterations and updates the solution and direction vectors,
x += alpha_s p and p = zeta_s r + beta_s p, at one element per cycle for all shifts. The block has
12 identical tiles (`mscg_tile`, one per shift, hardened once and placed 12 times) and a top
(`yapok_mscg`) with the ingress, the spine register, 24 two-clock FIFO macros and the status egress.
It targets ASAP7 at 1.0 GHz (`core_clk`) and 1.1 GHz (`fab_clk`) with OpenROAD-flow-scripts.

![routed top, M8 and M9 left out](runs/top_route.png)

The design is **not signed off**. The tile is signed off (`SIGNOFF PASS mscg_tile`, 28 checks, run
of 2026-12-23 with the bench of 021ef2d). The top's second layout (flow of ca1e1dc, RTL of 021ef2d)
is routed to GDS and has been through the whole sign-off run, which passes 24 checks, DRC, LVS and
routing among them, and leaves the items listed in `signoff/pending` and below. The RTL was frozen
at fb0a571; it changed since for the status and ingress ports, whose reason is the setup miss of
the first layout (design review L1).

## Targets and results

Figures are from the run and layout named in each row. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner (FF), with 30 and 8 ps of uncertainty and 5% derate, on
sign-off's own extraction. The top's runs are recorded in `runs/top_route_2.rst` (layout of
ca1e1dc, sign-off from 12:27 UTC) and `runs/top_clock_tree.rst`, the tile's in `runs/tile_route.rst`
(layout of 8c8b892).

| Target | Specification | Result | Run, layout | State |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile sign-off, 8c8b892 | met |
| sign-off, top | SIGNOFF PASS | 24 passed; slack and electrical open; clocks failed (`fab_clk` port skew); ir, constrained and one clocks row failed only on stale pending rows and the shift SDC, both since corrected | top sign-off, ca1e1dc | open |
| sustained rate | 1.0 element per cycle | 1.0000 (`bench_elements_per_cycle`) | both sign-off runs | met on RTL |
| recursion bound | 60 cycles | 49 cycles (`bench_recursion_cycles`) | both sign-off runs | met on RTL |
| gate-level runs | every run from random starts | 24 of 24 at both levels | both sign-off runs | met |
| coverage | 90% of lines and branches | met at both levels | both sign-off runs | met |
| mutants | 85% of 30, 70% of 20 in control | tile 26 of 30, 19 of 20; top 29 of 30, 16 of 20; tile survivors 2, 18, 25 proven equivalent (`make prove-mutants`) | both sign-off runs, `runs/mutant_survivors.rst` | met |
| FMA against the host `fmaf` | bit-exact | 40,133 of 40,133 vectors | `make check-fma` | met |
| setup, tile | no negative slack | +15.8 ps | tile sign-off | met |
| hold, tile | no negative slack | +8.3 ps | tile sign-off | met |
| setup, top | no negative slack | -37.6 ps on 24 endpoints (was -105.5 on 13) | top sign-off, ca1e1dc | open |
| hold, top | no negative slack | -13.1 ps on 13 endpoints (was -18.6 on 244) | top sign-off, ca1e1dc | open |
| flat timing across both levels | no negative slack | slow func -37.6 ps setup, slow shift -26.7 ps on the reset bound (was -115.4), fast hold -16.9 ps in both modes | `make check-flat`, ca1e1dc | open |
| `core_clk` insertion delay | 595 ps (520 planned) | 673.6 ps (was 762.5) | `make check-clocks`, ca1e1dc | open |
| `core_clk` skew, tiles and top | 100 ps | 236.7 ps (was 153.9) | `make check-clocks`, ca1e1dc | open |
| `fab_clk` insertion delay | 350 ps (300 planned) | 324.2 ps | `make check-clocks`, ca1e1dc | met |
| port skew | 50 ps `core_clk`, 45.5 ps `fab_clk` | `core_clk` met; `fab_clk` 58.8 ps | top sign-off, ca1e1dc | open |
| clock slew | 60 ps at typical | 304.8 ps on 154 of 9,545 clock pins | top sign-off, ca1e1dc | open |
| data slew | 320 ps | 32 pins over at SS, worst 388.9 ps (was 257, 445 ps) | top sign-off, ca1e1dc | open |
| static drop, tile | 0.5% | 0.40% | tile sign-off | met |
| static drop, top | 2.5% | VDD 1.67%, VSS 1.54% (was 2.54%, 3.24%), from all M9 pins, macros at 8.3 mW | top sign-off, ca1e1dc | met |
| static drop, sum | 3% per rail | VDD 2.06%, VSS 1.92% | `make check-drop`, ca1e1dc | met |
| DRC, LVS, routing | clean | clean at both levels | both sign-off runs | met |
| no input port on a clock-gate enable | none | none at either level | `make check-gate-enables`, ca1e1dc | met |
| SLVT share | at most 32% per level | tile 0.24%, top 0.45% | `make check-layout-tile`, `check-layout-top` | met |
| tile utilization | 58% starting | 58.1% at the floorplan, 61.2% routed | tile sign-off | met |
| top outline | aspect 1.0 to 1.3, channels of 12 um or less, 118,400 um2 | 378.2 x 312.9 um (118,355 um2), 1.21, 11.70 to 11.90 um | `make check-layout-top`, top sign-off | met |
| scan | every chain shifts | 28 chains, 38,675 flops at the top | `make check-scan-top`, ca1e1dc | met |
| reset | no control output unknown after reset | both levels | `make check-reset` | met |
| cells | about 328,000 | 331,671 logic cells (sign-off's count), 52,445 placed in the top | top sign-off, ca1e1dc | met by sign-off's count |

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
placed (`runs/ci_time.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS (about two hours on eight
threads), runs `signoff run` on each level and then the project's own checks on the final netlists:
`check-scan-tile`, `check-scan-top`, `check-reset`, `check-layout-tile`, `check-layout-top`,
`check-drop`, `check-clocks` and `check-flat`. It runs outside CI. `make handoff` writes the
hand-off views of both levels into `build/handoff`, `make check-gate-enables` checks that no input
port reaches a clock gate's enable, and `make prove-mutants` runs the equivalence proofs of the
tile's surviving mutants. The stages of a level are built
with the targets in `flow/tile.mk` and `flow/top.mk`.

## Open items

- The top's `core_clk` tree now hangs every sink on a tap in its channel and feeds the taps from an
  own trunk. Insertion fell to 673.6 ps, but the skew grew to 236.7 ps, because the trunk was
  balanced on placement estimates that routing did not keep, and clock gates that legalization
  moved away from their registers in the band left leaf nets with 304.8 ps of slew. The balance
  must be taken on global-route parasitics, with shorter trunk stages on M6 and M7
  (`runs/top_clock_tree.rst`). The hold misses, the `fab_clk` port skew and the flat hold follow.
- Setup at the top misses by 37.6 ps on 24 endpoints from the spine's issue count into
  `ingress_ready`.
- No repair runs after routing. Repairs that add cells broke the routed database, and the
  threshold-voltage swap crashed (`runs/top_eco_trial.rst`); the post-route stage reports only.
  32 data pins exceed the 320 ps slew limit.
- In shift mode the test-mode bypass takes `core_rst_n` straight into the tiles' synchronous resets,
  and flat timing misses the 909 ps reset bound (-26.7 ps on the second layout, -115.4 ps on the
  first). The top alone ends
  the bound at the tile's pin and does not see it. The specification caps every `set_max_delay` at
  0.909 ns, so the bound cannot follow the 10 ns shift period.
- Sign-off adds the 2.5 mW per macro of the requirements to the macro model's own power (5.8 mW in
  the workload), so its drop counts 8.3 mW per macro, and it feeds the grid from all M9 pins
  because no bump map is given.
- Tile mutant 12 is proven only with the seed's routing in the recursion read rather than proven,
  and mutant 100 stays open for a frozen tile's `start` followed by a stall
  (`runs/mutant_survivors.rst`).
- The hand-off folder (`make handoff`) and the integration notes were built from the first layout;
  the release run has not been made.
