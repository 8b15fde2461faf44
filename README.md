<!-- ======================================================================= -->
<!-- README.md : Combahee-CORR implementation repository                     -->
<!-- ======================================================================= -->

# Combahee-CORR

Combahee-CORR is the 64-element three-level complex correlator with
threshold servo of a passive millimetre-wave imaging radiometer. It
correlates the I and Q samples of 64 receivers over all 2,016 baselines,
sends one 64-bit count word per baseline after each window, and servoes the
two thresholds of each of its 128 quantizers. It is a hard macro on ASAP7
clocked at 1.1 GHz, built as sixteen copies of one hardened tile
(`corr_tile`) under a top level (`corr_top`) that holds the capture and
distribution of the 512 sample bits, the quantizer counters, the servo, 16
sum banks, the configuration decoder and the east output.

![Top level, routed, with its sixteen tiles](doc/images/corr_top_routed.png)

The design is specified in `doc/specification.rst` (architecture,
floorplan, clocking, sizing, RTL freeze) and `doc/interface.rst` (ports,
registers and timing at the pins). `doc/design_review.rst` lists the review
findings with the tests that cover them, `doc/verification.rst` the bench
and its coverage, `doc/integration.rst` the views and pins for chip
integration, and `runs/` the implementation runs.

## Status

The frozen design is **signed off at both levels**, at commit `6853a2a`:
one `make signoff` from a clean checkout of that commit (run 007) gave
`SIGNOFF PASS corr_tile: 27 passed` and `SIGNOFF PASS corr_top: 29 passed`, with the
top's levels check reading the tile's run of the same `make signoff`, and
the project's own checks passing on the two routed levels: flat timing,
the scan shift of every chain, the four-state and random-start reset runs,
the Vt mix, the clock measures and the IR drop with the bump array shifted
by half a pitch in x, in y and in both. The RTL is frozen at commit
`adf4072` (specification, section 10). The table compares each target
with the figure of run 007 unless it names another run.

The threshold-voltage recovery (`eco/`) is written and has run on the
working build of the same layouts (run 008): the recovered tile passes
its whole sign-off run (`SIGNOFF PASS corr_tile_vt: 28 passed`); the
recovered top has passed the frozen-layout, slack, electrical and clock
checks but no whole run yet, so the recovered design is **not signed off**
and release 1.0 is not made. The tile is recovered with 20 ps of setup
margin, since timed flat inside the top a tile recovered with 10 ps kept
only 2.5 ps; with 20 ps it keeps 9.1 ps flat (run 008, section 4).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, mode func | 0.909 ns, slack >= 0 | tile +39.9 ps, top +39.7 ps, flat +39.5 ps | run 007, commit 6853a2a |
| Hold at SS and FF | slack >= 0 | tile +13.0 ps, top +10.5 ps, flat +4.5 ps (FF) | run 007 |
| Latency, last pair to count word | <= 11 cycles, fixed | 9 cycles for every word | bench `workload`, run 007 |
| Count words per 1,000 cycles | >= 1,000 | 1,000 | bench `workload`, run 007 |
| Outline | 1.2:1, west and east long | tile 70.416 x 84.240 um, top 405.216 x 486.000 um | run 007 |
| Die area (goal at RTL freeze) | tile <= 5,932 um2, top <= 196,935 um2 | tile 5,931.8 um2, top 196,935.1 um2 | run 007 (goals) |
| Utilization | tile 58%, top 54% | tile 59.2%, top 55.6% routed | run 007 |
| Plain channels between tiles | <= 10 um | 9.984 um (on the 0.048 um track grid) | run 005, same floorplan |
| Layers | tile M1-M6, top M7, power M8-M9 | as specified, 0 router and 0 DRC violations | run 007 |
| Static IR drop at SS | tile 1.0%, top 2.0% | tile 0.34%, top 1.49%; top at the worst bump alignment 1.80% | run 007 |
| Scan chains | <= 500 flops, within partition | tile 8 of 418 to 419 flops, top 20 of 432 to 433; 156 flushed: the tile's 8 alone, and the top's 148 through its ports (128 in the tiles, 20 its own) | run 007 (`make scan-shift`) |
| Vt mix, each level | SLVT <= 28%, RVT >= 35% | tile 7.7% / 59.3%, top 12.2% / 80.8% of cells | run 007 (`make vt-mix`) |
| TT leakage | recorded | tile 22.4 uW, top 100.6 uW of own cells | run 007 (`make vt-mix`) |
| Cells (synthesis) | tile 21,000, top 20,000 planned | tile 21,150, top 32,393 (370,793 in all) | run 007 |
| Sign-off | SIGNOFF PASS at both levels | both PASS (frozen design); recovered design: tile PASS, top not yet | runs 007, 008; `signoff/reports/` |

Excerpts of the sign-off reports of run 007 are in `signoff/reports/`, and
the layout pictures of its layouts in `doc/images/`.

What went unchecked or is estimated: the sign-off DRC deck runs on a
sample of the die's windows, not on all of them (in run 007, 402 of the
top's 2,009 and 36 of the tile's 72); the kit has no antenna rules, so
antennas are not checked; the SRAM views are typical only, so the
slacks at the SRAM pins and the SRAMs' 3 mW are estimates; the IR drop rests
on an assumed bump array, which the integration notes state as a
requirement on the chip; the top is timed by the tile's views in sign-off
and flat only by the project's own check.

## Building and testing

The flow is driven by make. The test command is `make ci`, which
`.ci/run` calls. It runs the reference model's unit tests and regenerates
the bench cases, runs the sign-off command's lock, design, bench and mutant
checks at both levels, takes the tile through global placement with checks
for unconstrained endpoints, unmatched constraints, illegal macros and open
supplies, proves that netlist equal to the RTL, runs the early sign-off of
both levels, and holds the placed levels to the floorplan and scan targets.
It takes about 20 minutes with 8 threads.

`make signoff` is the release flow. It rebuilds both levels from their
sources to GDS, applies the threshold-voltage recovery to each closed level
(`eco/`), runs the sign-off command with the release bars (`--release`) on
the recovered tile and then on the recovered top, whose levels check reads
the recovered tile's run, and runs the project's own checks on the
recovered layouts: flat timing, scan shift, four-state reset, clock
measures, the top's IR drop at three more alignments of the bump array
(`make ir-alignments`), and the Vt mix and leakage after the recovery and
before it. It fails if any part fails, and needs the machine to itself
with about 25 GB of free memory. The release bars compare each level's main
figures with `runs/signoff.csv`, which a release run can't write: after a
change that moves them, `make record-vt` renews the recovered levels' rows
and the file is committed. `make signoff-frozen` signs off the closed levels
without the recovery (the configurations `signoff/corr_tile.toml` and
`signoff/corr_top.toml`) and runs the same own checks on them. After
`make signoff`, `make handoff` gathers the recovered views for chip
integration and `make recovered-pictures` draws the recovered top and its
map of threshold voltages. `make hold-buffers` counts each level's hold
buffers by class, and `make test-long` runs the 4,100-frame servo case.

The tools the project needs are listed below.

* `signoff`, the sign-off command, which judges every level.
* The team's synthesis, place-and-route, simulation and equivalence tools.
  `tools/README.rst` names them with their versions and the step each one
  runs, and `tools/tools.mk` holds their command lines.
* OpenROAD and KLayout for pictures and the GDS merge, Verilator for the
  bench, and Python 3 with numpy and pytest for the reference model.
* The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

Build results go to `build/`, which is never committed.
