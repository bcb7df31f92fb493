# Yapok-MSCG

Yapok-MSCG is the multishift conjugate-gradient update engine that sits beside each Wilson-kernel
engine of a lattice QCD accelerator. For every shift of the sign function's rational approximation it
runs the coefficient recursion between iterations and updates the solution and direction vectors,
x += alpha_s p and p = zeta_s r + beta_s p, at one element per cycle for all shifts. The block has
12 identical tiles (`mscg_tile`, one per shift, hardened once and placed 12 times) and a top
(`yapok_mscg`) with the ingress, the spine register, 24 two-clock FIFO macros and the status egress.
It targets ASAP7 at 1.0 GHz (`core_clk`) and 1.1 GHz (`fab_clk`) with OpenROAD-flow-scripts.

![routed top](runs/top_route.png)

The design is **not signed off**. The tile is signed off (`SIGNOFF PASS mscg_tile`). The top is
routed to GDS and has been through the whole sign-off run, which fails on the items listed in
`signoff/pending` and below. The RTL is frozen at commit fb0a571: later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

Figures are from the run and commit named in each row. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner (FF), with 30 and 8 ps of uncertainty and 5% derate, on
sign-off's own extraction. The tile's run is recorded in `runs/tile_route.rst` (layout of 8c8b892,
bench of 071e27e) and the top's in `runs/top_route.rst` (layout of 071e27e).

| Target | Specification | Result | Run, commit | State |
|---|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile sign-off, 071e27e | met |
| sign-off, top | SIGNOFF PASS | 24 passed; failed slack, clocks, electrical, ir, crossings; crossings and the shift-mode hold cleared since by configuration and SDC | top sign-off, 071e27e | open |
| sustained rate | 1.0 element per cycle | 1.0000 (`bench_elements_per_cycle`) | both sign-off runs, 071e27e | met on RTL |
| recursion bound | 60 cycles | 49 cycles (`bench_recursion_cycles`) | both sign-off runs, 071e27e | met on RTL |
| gate-level runs | every run from random starts | 24 of 24 at both levels | both sign-off runs, 071e27e | met |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.6%, 99.5% | both sign-off runs, 071e27e | met |
| mutants | 85% of 30, 70% of 20 in control | tile 26 of 30, 19 of 20; top 28 of 30, 16 of 20 | both sign-off runs, 071e27e | met |
| FMA against the host `fmaf` | bit-exact | 40,133 of 40,133 vectors | `make check-fma`, fb0a571 | met |
| setup, tile | no negative slack | +15.8 ps | tile sign-off | met |
| hold, tile | no negative slack | +8.3 ps | tile sign-off | met |
| setup, top | no negative slack | -105.5 ps on 13 endpoints (`status_ready` to a clock gate) | top sign-off | open |
| hold, top | no negative slack | -18.6 ps on 244 endpoints, mostly scan inputs | top sign-off | open |
| flat timing across both levels | no negative slack | setup -106.9 ps slow func, -115.4 ps slow shift (reset bound); hold -19.0 ps fast, both modes | `make check-flat` on both runs (`runs/flat_shift.rst`) | open |
| `core_clk` insertion delay | 595 ps (520 planned) | 762.5 ps (flat, slow corner) | `make check-clocks` | open |
| `core_clk` skew, tiles and top | 100 ps | 153.9 ps | `make check-clocks` | open |
| `fab_clk` insertion delay | 350 ps (300 planned) | 331.0 ps | `make check-clocks` | met |
| macro hold | 50 ps at every corner | inside the top's hold item, which misses at 244 endpoints; the macro pins were not counted apart | top sign-off | open |
| static drop, tile | 0.5% | 0.40% | tile sign-off | met |
| static drop, top | 2.5% | VDD 2.54%, VSS 3.24%, from all M9 pins | top sign-off | open |
| static drop, sum | 3% per rail | VDD 2.94%, VSS 3.62% | `make check-drop` | open |
| slew | Liberty's limits, clock 60 ps | top: 257 data pins over 320 ps, 68 clock pins up to 142.8 ps | top sign-off | open |
| DRC, LVS, routing | clean | clean at both levels | both sign-off runs | met |
| SLVT share | at most 32% per level | tile 0.24%, top 0.75% | `make check-layout-tile`, `check-layout-top` | met |
| tile utilization | 58% starting | 58.1% at the floorplan, 61.2% routed | tile sign-off | met |
| top outline | aspect 1.0 to 1.3, channels of 12 um or less | 378.2 x 312.9 um, 1.21, 11.70 to 11.90 um | `make check-layout-top` | met |
| scan | every chain shifts | 2 and 28 chains, 2,428 and 38,642 flops | `make check-scan-tile`, `check-scan-top` | met |
| reset | no control output unknown after reset | 4 and 5 outputs known | `make check-reset` | met |
| cells | about 328,000 | 331,400 logic cells (sign-off's count), 394,853 placed with buffers | top sign-off | met by sign-off's count |

## Layout of the repository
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
last line is `N passed, N failed`. On a clean clone with `CI_THREADS=8` it passed all 13 steps in
13 minutes, against 38 minutes for 51207cd with every step in sequence and the top placed
(`runs/ci_time.rst`).

`make signoff` rebuilds both levels from a clean checkout to GDS (about two hours on eight
threads), runs `signoff run` on each level and then the project's own checks on the final netlists:
`check-scan-tile`, `check-scan-top`, `check-reset`, `check-layout-tile`, `check-layout-top`,
`check-drop`, `check-clocks` and `check-flat`. It runs outside CI. The stages of a level are built
with the targets in `flow/tile.mk` and `flow/top.mk`.

## Open items

- The top's setup miss: `status_ready` reaches the enables of clock gates that synthesis inferred
  in the status unit, whose clock pins are reached ahead of the registers. Taking the status unit
  out of inferred clock gating, or registering `status_ready`, needs a new top layout.
- The top's `core_clk` tree is 762.5 ps deep with 153.9 ps of skew across tiles and top, against
  595 and 100 ps. The tree builder balances the tiles and the clock gates' branches against a deep
  register tree; the scan hold misses and the port skew follow from the same spread.
- Data slew after routing and the clock slew behind one clock gate have not been repaired; an ECO
  stage on the routed top (repair_design and hold repair, incremental routing) is the next step.
- The top's drop is computed from all M9 pin shapes; the feed points of the bump map are not set,
  and the band's grid needs more metal at both ends.
- In shift mode the test-mode bypass takes `core_rst_n` straight into the tiles' synchronous
  resets, and the flat timing finds the 909 ps reset bound missed at the slow corner by up to
  115.4 ps, at 1,115 endpoints in five tiles. The top alone ends the bound at the tile's pin and
  does not see the miss.
- Four mutants of the tile's draw survive that act only where the FMA's leading one would land at
  bit 75, on a NaN divisor's seed, or on a rank-1 flag whose unit sees no non-zero addend; they are
  taken as equivalent by reasoning and simulation, not by proof. The top's draw has a survivor in
  the leading-zero predictor that needs searched vectors.
