# Yapok-MSCG

Yapok-MSCG is the multishift conjugate-gradient update engine that sits beside each Wilson-kernel
engine of a lattice QCD accelerator. For every shift of the sign function's rational approximation it
runs the coefficient recursion between iterations and updates the solution and direction vectors,
x += alpha_s p and p = zeta_s r + beta_s p, at one element per cycle for all shifts. The block has
12 identical tiles (`mscg_tile`, one per shift, hardened once and placed 12 times) and a top
(`yapok_mscg`) with the ingress, the spine register, 24 two-clock FIFO macros and the status egress.
It targets ASAP7 at 1.0 GHz (`core_clk`) and 1.1 GHz (`fab_clk`) with OpenROAD-flow-scripts.

![routed top of the seventh layout (make signoff steps at 63f5b61, 04ede83 and 7fd84a8), M8, M9, the front-end, implant and marker layers left out](runs/top_route.png)

The layout is the seventh, built by the steps of `make signoff` from an empty build folder on eight
threads, with the RTL of 8d6727b and the flow of 7fd84a8 (`runs/top_route_7.rst`). That RTL discards
an inbound packet whose first pair waits when a core reset comes, whether the port is open or still
closed for a fabric reset's clear, takes the core reset into the fabric sides through a 2-flop
synchronizer and restarts the outbound FIFO's pointers from its clear flag. Both levels give
`SIGNOFF PASS` on it: `SIGNOFF PASS mscg_tile: 28 passed` and `SIGNOFF PASS yapok_mscg: 29 passed`.
One own check of `make signoff` fails, and `signoff/pending` lists it: `make check-clocks`, which
counts the FIFO macros' clock pins in the `core_clk` skew (333.2 ps over every sink against the
100 ps limit). `make check-flat`, the flat timing of both levels, passes (+4.3 ps of setup at SS).
The post-route stage ends with a flat round on both levels' netlists, which swapped nine cells of
the core reset's broadcast into tile 11 to SLVT where the tile's Liberty view had hidden -20.4 ps,
and five clock gates of the latest registers to SLVT and the earliest FIFO macro's clock buffer to
LVT. `make check-flat-slew` finds no pin over the transition limit at either corner. Release 1.0
(commit 01ae4a1, `doc/release_1_0.rst`) is the layout before these repairs.

## Targets and results

Every figure is from the run of `runs/top_route_7.rst`: the tile's sign-off at 63f5b61, the top's
fourth sign-off at 7fd84a8 (`--record`), and the own checks named, which ran on their outputs at
7fd84a8 (the scan check with the clock gate model of 9c445cd). The FMA vectors are checked in CI on every commit. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at every corner, with 30 and 8 ps of uncertainty and 5% derate, on
sign-off's own extraction.

| Target | Specification | Result | Check | State |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile sign-off | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off | met |
| sustained rate | 1.0 element per cycle | 1.0000 (`bench_elements_per_cycle`), on RTL and in the gate-level runs of both final netlists | both sign-offs | met |
| recursion bound | 60 cycles | 49 cycles (`bench_recursion_cycles`), on RTL and in the gate-level runs of both final netlists | both sign-offs | met |
| gate-level runs | every run from random starts | 24 of 24 at both levels | both sign-offs | met |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.6% and 99.5% | both sign-offs | met |
| mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and one proved equivalent, 19 of 20; top 29 of 30, 17 of 20 and one proved equivalent; tile survivors 2, 18, 25, 12 and 100 and top survivor 90 proven equivalent, top survivors 95 and 110 argued (`make prove-mutants`, `runs/mutant_survivors.rst`) | both sign-offs | met |
| FMA against the host `fmaf` | bit-exact | 40,133 of 40,133 vectors | `make check-fma`, CI | met |
| setup, tile | no negative slack | +15.8 ps | tile sign-off | met |
| hold, tile | no negative slack | +8.3 ps | tile sign-off | met |
| setup, top | no negative slack | +8.6 ps | top sign-off | met |
| hold, top | no negative slack | +12.4 ps SS, +14.5 ps TT, +4.2 ps FF (a scan hop from update channel 11 into the spine) | top sign-off | met |
| flat timing across both levels | no negative slack | slow func setup +4.3 ps, hold +12.4 ps; fast hold +3.7 ps; shift mode passes | `make check-flat` | met |
| `core_clk` insertion delay | 595 ps (520 planned) | 545.5 ps | `make check-clocks` | met (over the plan) |
| `core_clk` skew, tiles and top | 100 ps | 333.2 ps over every sink, the FIFO macros' clock pins (212.3 to 437.9 ps) ahead of the registers (495.0 to 545.5 ps); the registers alone 50.5 ps | `make check-clocks` | open |
| `fab_clk` insertion delay | 350 ps (300 planned) | 275.9 ps | `make check-clocks` | met |
| reset crossings | no register of the other clock takes a reset's assertion | none but the first flops of the two `mscg_sync` | `make check-reset-cones`, CI | met |
| port skew | 50 ps `core_clk`, 45.5 ps `fab_clk` | 9.9 ps and 19.0 ps in func mode, at the worst corner | top sign-off | met |
| clock slew | 60 ps at typical | 37.6 ps at the top, 26.8 ps in the tile | both sign-offs | met |
| data slew | 320 ps | no pin over at any corner in sign-off (worst 303.8 ps at the top); no pin over at SS or FF across both levels, flat | both sign-offs; `make check-flat-slew` | met |
| static drop, tile | 0.5% | VDD 0.396%, VSS 0.379% | tile sign-off | met |
| static drop, top | 2.5% | VDD 1.668%, VSS 1.416%, from all M9 pins, macros at 8.3 mW | top sign-off | met |
| static drop, sum | 3% per rail | VDD 2.064%, VSS 1.795% | `make check-drop` | met |
| DRC, LVS, routing | clean | clean at both levels | both sign-offs | met |
| no input port on a clock-gate enable | none | none at either level | `make check-gate-enables` | met |
| SLVT share | at most 32% per level | tile 0.24%, top 4.19% | `make check-layout-tile`, `check-layout-top` | met |
| tile utilization | 58% starting | 61.2% routed | `make check-layout-tile` | met |
| top outline | aspect 1.0 to 1.3, channels of 12 um or less, 118,400 um2 | 378.2 x 312.9 um (118,355 um2), 1.21, 11.70 to 11.90 um | `make check-layout-top` | met |
| scan | every chain shifts | 28 chains, 38,689 flops at the top, longest 2,671 | `make check-scan-top` | met |
| reset | no control output unknown after reset | both levels | `make check-reset` | met |
| power on the workload | estimate | 448.9 mW at TT (FIFO macros 199.4 mW on the typical-only model) | top sign-off | estimate |
| cells | about 328,000 | 331,396 logic cells (sign-off's count: 12 x 24,962 in the tiles and 31,852 of the top's own), 54,854 placed in the top | top sign-off | met by sign-off's count |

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
supply pins of its standard cells, its SLVT share and its utilization are reported as not run. The
second lane also runs `make check-reset-cones`. Its
last line is `N passed, N failed`. On a clean clone of a1a98fc with `CI_THREADS=8` it passed all 13
steps in 13 minutes (768 s), against 38 minutes for 51207cd with every step in sequence and the top
placed (`runs/ci_time.rst`); on a clean clone of 227cd2a with `CI_THREADS=6`, beside a layout run on
eight threads, it passed all 13 in 23 minutes, on a clean clone of 19a55f8 with `CI_THREADS=8`
in 13 min 25 s, on a clean clone of c788bd5 with `CI_THREADS=6`, beside a sign-off run on
eight threads, in 23 min 28 s, and on a clean clone of af436ed with `CI_THREADS=6`, beside a
detailed route on eight threads, in 22 min 37 s. With `make check-reset-cones` added it has 14
steps, and on a clean clone of 878a91f with `CI_THREADS=6`, beside the flat checks of the layout
run, it passed all 14 in 24 min 15 s, and on a clean clone of 63f5b61 with `CI_THREADS=6`, beside
the tile's layout run on eight threads, in 19 min 34 s (1,174 s), and on a clean clone of e1687e4
with `CI_THREADS=6`, beside the top's post-route stage and sign-off, in 21 min 42 s (1,302 s), and on a clean clone of
9c445cd with `CI_THREADS=6`, beside the flat checks and `make prove-mutants`, in 21 min 26 s (1,286 s).

`make signoff` rebuilds both levels from a clean checkout to GDS and runs `signoff run` on each level
and then the project's own checks on the final netlists. In the run of the current layout, on eight
threads, the tile took 23 min to its views, the top 3 h 41 min from synthesis to GDS, of which
2 h 28 min was detailed routing, and the top's last sign-off 33 min 37 s on nine threads; the
post-route stage with its flat round took 16 min 9 s (`runs/top_route_7.rst`).
The checks are
`check-scan-tile`, `check-scan-top`, `check-reset`, `check-layout-tile`, `check-layout-top`,
`check-drop`, `check-clocks`, `check-flat`, `check-flat-slew`,
`check-gate-enables` and `handoff`. `make check-reset-cones` runs in CI. It runs outside CI. `make handoff` writes the
hand-off views of both levels into `build/handoff`, `make check-gate-enables` checks that no input
port reaches a clock gate's enable, and `make prove-mutants` runs the equivalence proofs of the
surviving mutants of the tile and of the top's outbound FIFO. The stages of a level are built
with the targets in `flow/tile.mk` and `flow/top.mk`.

## Open items

- The tile's Liberty views give each input one scalar setup and hold value, from an ideal
  transition at the pin and without the derate on the tile's cells, so they read paths into a tile
  better than flat timing does (34.2 ps on the core reset's pin of tile 11). The top's sign-off
  times the tiles by these views; only the post-route stage's flat round and `make check-flat`
  time the tiles' cells. The flat round swaps only the top's cells between LVT and SLVT, it repairs
  setup at SS and only guards hold at FF (a flat hold miss would be found by `make check-flat` and
  not mended by the flow), the typical corner is not timed flat, and the top's repair before
  routing sees only the views (`runs/top_route_7.rst`).
- `core_clk` skew over every sink is 333.2 ps at SS, over the 100 ps limit: the 24 FIFO macros'
  clock pins (212.3 to 437.9 ps) are clocked ahead of the registers (495.0 to 545.5 ps) to meet
  their 50 ps hold, and the flow holds only the registers within the limit (50.5 ps). Bringing the
  macros within the limit would need hold delay cells on every macro input pin and has not been
  tried (`signoff/pending`).
- Ten buffers of the top's repair drive no load (`load_slew11246`, `max_length11243` and eight
  `wire` buffers), as the flat checks report; they add no function and were left in place.
- Hold at the fast corner is +4.2 ps in sign-off and +3.7 ps flat, on a scan hop from update
  channel 11 into the spine.
- With the shift mode's 8 fF load, the post-route stage reads the port pins `scan_out[24]` and
  `scan_out[26]` at 387.2 and 353.5 ps, at the end of long wires from their SLVT buffers; sign-off's
  slew check judges the cells' pins (worst 303.8 ps), and the ports' own transition is not held to
  the 320 ps limit by any check (`runs/top_route_7.rst`).
- `core_clk` insertion delay is 545.5 ps at SS, within the 595 ps limit and over the plan's 520 ps.
- Top mutants 95 and 110 survive on reasoning, not proof (110 is the residual valid bit of tile 9,
  argued as the former 108); tile mutants 12 and 100 are proven equivalent
  under the top's rules, which are proven on `yapok_mscg`, but the tile proofs start from zeros, not
  from every state a reset leaves (`runs/mutant_survivors.rst`).
- Power, the top's drop and the top's timing views rest on the typical-only `fakeregfile_128x64`
  model, and the drop assumes every M9 strap fed; they are estimates.
