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

![Release 1.0: the recovered top, routed, with its sixteen tiles](doc/images/corr_top_recovered.png)

*Release 1.0, the routed top (run 009): sixteen tiles in a 4 x 4 array,
the capture, distribution and servo logic on the west edge, eight sum
banks' register files along each of the north and south edges, the
count output on the east edge.*

![Standard cells of release 1.0 by threshold voltage](doc/images/corr_top_vt_map.png)

*Every standard cell of release 1.0 by threshold voltage, the tiles' own
cells drawn in each tile: RVT grey, LVT blue, SLVT red; SRAMs dark grey
(`make recovered-pictures`, run 009).*

The design is specified in `doc/specification.rst` (architecture,
floorplan, clocking, sizing, RTL freeze) and `doc/interface.rst` (ports,
registers and timing at the pins). `doc/design_review.rst` lists the review
findings with the tests that cover them, `doc/verification.rst` the bench
and its coverage, `doc/integration.rst` the views and pins for chip
integration, and `runs/` the implementation runs.

## Release 1.0

Release 1.0 is commit `9c28212`. One `make signoff` from a clean checkout
of that commit, with the machine to itself (run 009, `runs/009-release.rst`),
rebuilt both levels from their sources, applied the threshold-voltage
recovery to each closed level, and signed off the recovered design at both
levels under the release bars, with nothing pending:

    SIGNOFF PASS corr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The top's levels check read the recovered tile's run of the same `make
signoff`, and the project's own checks all passed on the recovered
layouts: flat timing, the scan shift of all 156 chains, the four-state and
random-start reset runs, the clock measures, the IR drop at three shifted
bump alignments, and the Vt mix. `make handoff` then wrote every view of
both levels (`doc/integration.rst`, section 1). The commits after
`9c28212` add that run's records (`runs/`, `signoff/reports/`,
`doc/images/`, this file and `doc/integration.rst`) and change no source,
constraint, flow script or configuration. The RTL is frozen at commit
`adf4072` (specification, section 10).

## Status

Closed:

* The recovered design (release 1.0) is signed off at both levels, run 009.
* The frozen design, before the recovery, is signed off at both levels at
  commit `6853a2a` (run 007; `make signoff-frozen` runs it again); the
  recovery changes cells' masters only, as both frozen checks of run 009
  found.
* Every target in the table below is met.

Open (none of them a failed check):

* The sign-off DRC deck runs on a sample of each die's windows, not on all
  of them (in run 009, 402 of the top's 2,009 and 36 of the tile's 72); the
  kit has no antenna rules, so antennas are not checked.
* The SRAM views are typical only, so the slacks at the SRAM pins and the
  SRAMs' 3 mW are estimates; the top's sign-off times the tiles through
  their views, and only the project's own check times the top flat.
* The IR drop rests on an assumed bump array, which the integration notes
  state as a requirement on the chip; at the worst of its four alignments
  the top keeps 0.20% of its 2% share.
* Flat hold at FF is +4.5 ps, in the top's own paths, against +10.5 ps that
  the top's sign-off reads; flat setup at SS is +9.1 ps, inside the tiles.

The table gives the figures of release 1.0: run 009, commit `9c28212`,
unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, mode func | 0.909 ns, slack >= 0 | tile +20.0 ps, top +9.9 ps, flat +9.1 ps | run 009 |
| Hold at SS and FF | slack >= 0 | tile +12.7 ps, top +10.5 ps, flat +4.5 ps (FF) | run 009 |
| Latency, last pair to count word | <= 11 cycles, fixed | 9 cycles for every word | bench `workload`, run 009 |
| Count words per 1,000 cycles | >= 1,000 | 1,000 | bench `workload`, run 009 |
| Outline | 1.2:1, west and east long | tile 70.416 x 84.240 um, top 405.216 x 486.000 um | run 009 |
| Die area (goal at RTL freeze) | tile <= 5,932 um2, top <= 196,935 um2 | tile 5,931.8 um2, top 196,935.0 um2 | run 009 (goals) |
| Utilization | tile 58%, top 54% | tile 59.2%, top 55.6% routed | run 009 |
| Plain channels between tiles | <= 10 um | 9.984 um (on the 0.048 um track grid) | run 005, same floorplan |
| Layers | tile M1-M6, top M7, power M8-M9 | as specified, 0 router and 0 DRC violations | run 009 |
| Static IR drop at SS | tile 1.0%, top 2.0% | tile 0.33%, top 1.49%; top at the worst bump alignment 1.80% | run 009 |
| Scan chains | <= 500 flops, within partition | tile 8 of 418 to 419 flops, top 20 of 432 to 433; 156 flushed: the tile's 8 alone, and the top's 148 through its ports (128 in the tiles, 20 its own) | run 009 (`make scan-shift`) |
| Vt mix, each level | SLVT <= 28%, RVT >= 35% | tile 4.7% / 77.5%, top 2.4% / 96.3% of cells (closed: 7.7% / 59.3%, 12.2% / 80.8%) | run 009 (`make vt-mix-vt`, `make vt-mix`) |
| TT leakage | recorded | tile 16.0 uW, top 29.5 uW of own cells; macro's own cells 285.5 uW, 38% under the closed 458.4 uW | run 009 |
| Leakage at SS (goal of the recovery) | tile <= 0.131 mW, top <= 2.40 mW | tile 0.130 mW, top 2.376 mW (closed 0.176, 2.79) | run 009 (goals) |
| Power at SS, workload | recorded | tile 10.37 mW, top 360.4 mW | run 009 |
| Cells (synthesis) | tile 21,000, top 20,000 planned | tile 21,150, top 32,393; 370,643 logic cells at all levels after layout | run 009 |
| Sign-off | SIGNOFF PASS at both levels | both PASS under the release bars | run 009; `signoff/reports/` |

Excerpts of the sign-off reports of run 009 are in
`signoff/reports/corr_tile_vt.txt` and `corr_top_vt.txt`, those of the
frozen design's run 007 in `corr_tile.txt` and `corr_top.txt`; the Vt
records before and after the recovery in `runs/009-vt-records.txt`
(written by `scripts/vt_records.py`); and the layout pictures in
`doc/images/`.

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
