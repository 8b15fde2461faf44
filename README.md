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
sum banks, the configuration decoder and the east output. Release 1.2
adds a second speed grade of the same block, at 1.2 GHz (section Release
1.2 below), and release 1.3 puts both grades on one ECO-ready base with
spare cells and a fixed pin plan; its 1.1 GHz grade is signed off and its
1.2 GHz grade is still open (section Release 1.3).

![Release 1.1: the recovered top, routed, with its sixteen tiles](doc/images/corr_top_recovered.png)

*Release 1.1, the routed top (run 012): sixteen tiles in a 4 x 4 array,
the capture, distribution and servo logic on the west edge, eight sum
banks' register files along each of the north and south edges, the
count output on the east edge.*

![Standard cells of release 1.1 by threshold voltage](doc/images/corr_top_vt_map.png)

*Every standard cell of release 1.1 by threshold voltage, the tiles' own
cells drawn in each tile: RVT grey, LVT blue, SLVT red; SRAMs dark grey
(`make recovered-pictures`, run 012).*

The design is specified in `doc/specification.rst` (architecture,
floorplan, clocking, sizing, RTL freeze) and `doc/interface.rst` (ports,
registers and timing at the pins). `doc/design_review.rst` lists the review
findings with the tests that cover them, `doc/verification.rst` the bench
and its coverage, `doc/integration.rst` the views and pins for chip
integration, and `runs/` the implementation runs.

## Release 1.3

Release 1.3 changes every layer of both grades, with the RTL, bench and
cases of release 1.2, so that a later change of function can be made by
metal only (`doc/specification.rst`, section 12):

* every pin of both levels stands where a committed plan puts it
  (`flow/corr_tile/pin_plan.txt`, `flow/corr_top/pin_plan.txt`, release
  1.1's places), so both grades share one LEF per level;
* clusters of RVT spare gates and flops lie within 25 um of every tile
  cell (6 clusters) and 40 um of every cell of the top's own logic (75
  clusters, four of them sized for the revision register's patch);
* 32 revision cells (a TIEHI and a TIELO each) stand beside the
  configuration decoder and the reply queue.

![The 1.1 GHz grade's recovered top on the new base, spares marked](doc/images/corr_top_spares.png)

*The recovered top of the 1.1 GHz grade on the new base (run 019):
standard cells grey, tiles and SRAMs dark, spare clusters green, the four
clusters beside the decoder and reply queue orange, the revision cells
blue (`make spare-picture`).*

Run 019 (`runs/019-base-closure.rst`) built and closed both grades on the
base. The table gives where each grade stands.

| Grade | State (runs 019 and 020) |
|---|---|
| 1.1 GHz | released: run 020 (`runs/020-release-1.3-1100.rst`), a clean `make signoff` of commit `ae7acc6`, SIGNOFF PASS at both recovered levels under the release bars and every own check passed, with the hand-off views |
| 1.2 GHz | recovered tile and top pass slack, electrical and clocks (top setup +2.1 ps, port registers 34.8 ps of 41.7); flat timing in OpenSTA misses by 4.8 ps at one input endpoint and the router's flat figure reads -53.4 ps (`signoff/pending`); the tile's input delays keep +1.9 to +22.0 ps, the drift between two builds is not yet measured; release run not yet made |

In run 020, a fresh clone of `ae7acc6` with an empty build folder and the
machine to itself ran `make THREADS=8 TOP_SIGNOFF_JOBS=4 signoff` for the
1.1 GHz grade in 2 h 19 min (peak used memory 41.6 GB, largest process
26.2 GB):

    SIGNOFF PASS corr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

Its layouts are run 019's by checksum. The table gives the 1.1 GHz
grade's figures of release 1.3 against its targets (run 020).

| Target | Specification | Release 1.3, 1.1 GHz (release 1.1) |
|---|---|---|
| Setup at SS | slack >= 0 | tile +20.2 ps, top +9.9 ps, flat +9.9 ps (OpenSTA), +6.9 ps (router's timer) |
| Hold at SS and FF | slack >= 0 | tile +13.5 ps, top +5.4 ps (+15.2), flat +6.2 ps |
| Hold-repair cells | top <= 4,500, tile <= 300 | 2,063 (2,256), 292 (291) |
| Port registers from the mean, SS | <= 45.5 ps | 33.9 ps (40.0) |
| Power at SS, workload | <= 360.4 mW | 359.2 mW (356.7) |
| Leakage at SS | tile <= 0.1312 mW, top <= 2.402 mW | 0.1310 mW, 2.371 mW; spares 0.14 and 1.8 uW |
| Static IR drop | top <= 2.0% at four alignments | 1.78% nominal, 1.79% worst |
| Vt mix | SLVT <= 28%, RVT >= 35% | tile 5.0% / 76.3%, top 2.5% / 96.2% |
| Latency, count words | 9 cycles, 1,000 per 1,000 | 9 cycles, 1,000 |
| Scan chains | <= 500 flops | tile 418 or 419, top 432 or 433; spare flops outside |
| Spare reach | tile 25 um, top 40 um | 23.6 um, 38.0 um |
| Pin plan | every pin as planned | 0 of 4 layouts differ |

The 1.2 GHz grade's signed-off release stays release 1.2 until its
release 1.3 run is made. Releases 1.1 and 1.2 are built from their own
commits (`git checkout 526b2e0` or `136d75d`, then `make signoff`), since
this checkout builds the new base.

## Release 1.2

Release 1.2 is commit `136d75d`. It holds two speed grades of the same
block, built from one checkout with the same RTL, bench, cases and port
delays.

| Grade | For | Build | State |
|---|---|---|---|
| 1.1 GHz | the mission's front end at 2.2 GS/s; the default build | `make signoff`, in `build/` | release 1.1, unchanged: its layouts built from this commit equal run 012's by checksum (run 018) |
| 1.2 GHz | a front end that samples at 2.4 GS/s (`clk` at 0.833 ns) | `make GRADE=1200 signoff`, in `build/grade_1200` | not signed off as a whole: both recovered levels SIGNOFF PASS under the release bars (run 018), and one own check, flat timing in the router's timer, fails (below) |

The grade's release run is run 018 (`runs/018-release-1.2.rst`). In a
clean checkout of `136d75d` with an empty build folder and the machine to
itself, `make GRADE=1200 THREADS=8 TOP_SIGNOFF_JOBS=4 signoff` built both
levels from their sources, applied the Vt recovery, ran the closed levels'
extraction runs and signed off the recovered levels with `--release` and
the locked bench and cases:

    SIGNOFF PASS corr_tile_1200_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_1200_vt: 31 passed; not applicable: antenna, rebuilt, faults

The run took 2 h 7 min, and the machine's used memory peaked at 44.7 GB
while the recovered top's sign-off ran four checks at once. Of the
project's own checks, flat timing in OpenSTA, scan shift, the four-state
and random-start reset, clock measures, the IR drop at the three shifted
bump alignments, the hold-repair cells and the Vt mix passed; flat timing
in the router's timer failed, as listed below, so the make ended with
status 2. The grade's DEFs and its top's GDS are the same files as those
signed off in run 017, and the 1.1 GHz grade's, built from the same commit in a
second clean clone, are release 1.1's (run 012) by checksum.

`make GRADE=1200 handoff` then gathered the grade's views
(`doc/integration.rst`, sections 1 and 2). The grade shares the 1.1 GHz
grade's outline, pin names and pin edges, but the pins' positions along
each edge differ, so each grade has its own LEF.

The table gives the 1.2 GHz grade's figures against its targets, from run
018 (recovered levels unless a row says otherwise).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, mode func | 0.833 ns, slack >= 0 | tile +19.9 ps, top +10.1 ps, flat +10.1 ps (OpenSTA); flat in the router's timer -50.2 ps (open) | run 018 |
| Hold at SS and FF | slack >= 0 | tile +12.4 ps, top +12.2 ps, flat +12.2 ps (FF) | run 018 |
| Closed levels, setup / hold | slack >= 0 | tile +33.3 / +12.4 ps, top +34.6 / +12.4 ps | run 017, same layouts |
| Port-register skew at SS | within 41.7 ps of the mean | 30.6 ps | run 018, sign-off `clocks` |
| Latency and count words | <= 11 cycles, >= 1,000 per 1,000 cycles | 9 cycles, 1,000 | bench `workload` at 0.833 ns, run 018 |
| Outline | tile 5,932 um2, top 196,935 um2 (goals) | tile 70.416 x 84.240 um, top 405.216 x 486.000 um, as the 1.1 GHz grade | run 018, sign-off `goals` |
| Utilization | tile 58%, top 54% | tile 58.65%, top 55.47% routed | run 018 |
| Layers | tile M1-M6, top M7, power M8-M9 | as specified, 0 router and 0 DRC violations | run 018 |
| Static IR drop at SS | tile 1.0%, top 2.0% at four bump alignments | tile 0.44%; top 1.33% at the nominal alignment, 1.78% at the worst of the four | run 018 |
| Scan chains | <= 500 flops, within partition | tile 8 of 418 to 419 flops, top 20 of 432 to 433; 156 flushed: the tile's 8 alone, and the top's 148 through its ports (128 in the tiles) | run 018 (`make scan-shift`) |
| Vt mix, each level | SLVT <= 28%, RVT >= 35% | tile 12.8% / 69.9%, top 2.7% / 95.5% (closed: 25.0% / 52.1%, 17.2% / 74.8%) | run 018 |
| TT leakage of own cells | recorded | tile 30.1 uW (closed 49.4), top 30.1 uW (closed 131.6) | run 018 (`runs/018-vt-records.txt`) |
| Power at SS, workload | top <= 400 mW (goal) | top 395.9 mW, tile 11.66 mW | run 018 |
| Hold-repair cells | top <= 4,500, tile <= 300 | top 4,290, tile 284 | run 018 (`make hold-buffers`) |
| Sign-off, recovered levels | SIGNOFF PASS under the release bars | both | run 018 |
| Sign-off, closed levels | SIGNOFF PASS | both, whole runs | run 017 |
| Own checks | all pass | all but flat timing in the router's timer | run 018 |

Closed for the 1.2 GHz grade:

* The recovered tile and top are signed off under the release bars (run
  018), and the closed tile and top by whole runs (run 017), on the same
  layouts.
* Every target in the table above is met, apart from the router's flat
  figure below, with OpenSTA's flat timing passing in both modes at SS
  and FF.
* The hand-off views are built by `make GRADE=1200 handoff` and described
  in `doc/integration.rst`.

Open for the 1.2 GHz grade (`signoff/pending` and run 018):

* In the router's timer, flat setup fails inside the tiles' accumulator
  carry (-50.2 ps at SS on 140 endpoints recovered, -9.7 ps closed). The
  timer adds 8 to 11 ps to each carry cell only while the top's
  scan-enable constant reaches the tiles (`make clock-window`, run 017);
  OpenSTA, the sign-off command's timer and the gate, has no such term
  and passes. Keeping the accumulators at their closed flavour in the
  recovery still read -12.2 ps. `make GRADE=1200 signoff` therefore ends
  with a failure status, and the 1.2 GHz grade of release 1.2 is not
  signed off as a whole: both levels pass the sign-off command, and this
  own check stays open.
* The trunk's insertion delay (593.1 ps at SS) and clock skew (69.2 ps)
  stay above the stock tree's 529.4 and 38.7 ps, and 13 of the 17
  memories are clocked less than 13.7 ps ahead of their registers at FF
  (3.1 ps at the least).
* `row_smp` and `scan_in` reach some tiles 2.7 and 5.0 ps before the
  minimum input delay that the tile was closed with; flat hold through
  them meets by 28.3 and 25.9 ps, on the tile's own hold margin, but the
  constraint's margin of 5 ps is smaller than the arrivals' drift between
  builds of the top.
* The pins' positions differ from the 1.1 GHz grade's (783 of the top's
  940 signal pins, by 7.2 um in the median), so a chip cannot swap one
  grade for the other without routing to the new LEF.
* The closed levels' whole sign-off runs are run 017's (SIGNOFF PASS on
  the same layouts by checksum); run 018 ran only their extraction runs.
* As in the 1.1 GHz grade, the DRC deck runs on a sample of each die's
  windows (36 of the tile's 72, 402 of the top's 2,009), the kit has no
  antenna rules, and the SRAM figures rest on typical-only views and are
  estimates.

The grade's closure is recorded in runs 013 (trial), 014 (first pass and
freeze), 015 (flat timing in OpenSTA), 016 (clock trial) and 017
(closure). Its layouts are drawn in `doc/images/corr_top_1200_routed.png`
(closed top), `doc/images/corr_top_1200_recovered.png` and
`doc/images/corr_top_1200_vt_map.png` (recovered top and its Vt map).

## Release 1.1

Release 1.1 is commit `526b2e0`. It keeps the RTL, the constraints, the
outline and every margin of release 1.0 and changes only the flow, to
remove the causes of most hold-repair cells (specification, sections 5 and
8; `runs/010-hold-baseline.rst`, `runs/011-hold-trial.rst`):

* Each SRAM clock pin is driven by a clock buffer of its own, two levels
  above the leaves of the registers that launch into it, so the SRAMs are
  clocked 14 to 34 ps (FF) ahead of those registers, where release 1.0
  clocked them level with them. Their 50 ps of hold no longer needs
  several buffers on every input.
* Hold repair may use the kit's delay cells (HB1 to HB4); synthesis and
  setup repair keep to release 1.0's cells.
* The scan chains are reordered after the clock tree, so that hops between
  clock leaves launch from the later leaf.

One `make signoff` from a clean checkout of that commit, with the machine to
itself (run 012, `runs/012-release-1.1.rst`), rebuilt both levels from
their sources, applied the threshold-voltage recovery to each closed level,
and signed off the recovered design at both levels under the release bars,
with nothing pending:

    SIGNOFF PASS corr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks all passed on the recovered layouts, the
hold-repair bounds among them. Against release 1.0, the top's hold-repair
cells fell from 9,151 to 2,256 and the tile's from 560 to 291, the top's
placed cells from 62,912 to 53,175 and its cell area by 7.4%, its power at
SS from 360.4 to 356.7 mW and its leakage from 2.376 to 2.358 mW. The
commits after `526b2e0` add that run's records and then the 1.2 GHz
grade, whose changes leave the 1.1 GHz grade's layouts the same files
(run 018).

## Release 1.0

Release 1.0 is commit `9c28212` and stays buildable from it; run 009
(`runs/009-release.rst`) is its release run, with both recovered levels
SIGNOFF PASS under the release bars.

## Status

The lists below are those of the 1.1 GHz grade in release 1.1, which
release 1.2 kept unchanged. Release 1.3's state for both grades is given
in section Release 1.3 above, and the 1.2 GHz grade's items of release
1.2 in section Release 1.2.

Closed:

* The recovered design of release 1.1 is signed off at both levels, run
  012.
* The closed tile of release 1.1 passed a whole sign-off of its own
  (SIGNOFF PASS corr_tile, 27 passed, in `make record-frozen` on the
  layouts of run 012); the closed top's figures were recorded by runs of
  the checks that give them (`runs/012-release-1.1.rst`, section 1).
* Every target in the table below is met, and every item of the
  hold-repair work: the top has 2,256 hold-repair cells (bound 4,500), the
  tile 291 (bound 300, set from run 011), and power and leakage at the top
  are below release 1.0's.

Open (none of them a failed check):

* The tile's own leakage at SS is 0.7% above release 1.0's (0.1309 against
  0.1300 mW, within its goal of 0.131 mW), because 91 more SLVT logic cells
  stay on its accumulator paths after the recovery. The top's leakage
  figure counts its own cells and the SRAMs, not the tiles; with the
  sixteen tiles added, the macro's leakage is 4.452 mW against 4.456 mW.
* The sign-off DRC deck runs on a sample of each die's windows, not on all
  of them (in run 012, 402 of the top's 2,009 and 36 of the tile's 72);
  the kit has no antenna rules, so antennas are not checked.
* The SRAM views are typical only, so the slacks at the SRAM pins and the
  SRAMs' 3 mW are estimates; the top's sign-off times the tiles through
  their views, and only the project's own check times the top flat.
* The IR drop rests on an assumed bump array, which the integration notes
  state as a requirement on the chip; at the worst of its four alignments
  the top keeps 0.21% of its 2% share. At the nominal alignment the clock
  buffer of `g_bank[5]`'s register file raised the VSS drop from 1.49% to
  1.77%.
* The port register `u_east.cnt_data[24]` is clocked 39.9 ps after the
  registers' mean at SS, 5.5 ps inside the sign-off limit of 45.5 ps.
* The memories are clocked about 25 ps ahead of their registers at FF,
  about half of the 45 ps that the plan named, since each is fed two levels above its
  registers' leaf rather than one (`runs/011-hold-trial.rst`).
* The closed top of release 1.1 was not signed off as a whole, only through
  the runs of its figure-giving checks.
* The heads' paths into the tiles keep +43.0 ps of setup at SS, against
  +78.9 ps in release 1.0, since the delay cells on them cost about twice
  at SS what they give at FF.

The table gives the figures of release 1.1: run 012, commit `526b2e0`,
unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, mode func | 0.909 ns, slack >= 0 | tile +20.1 ps, top +9.8 ps, flat +8.9 ps | run 012 |
| Hold at SS and FF | slack >= 0 | tile +13.1 ps, top +15.2 ps, flat +7.0 ps (FF) | run 012 |
| Hold-repair cells | top <= 4,500, tile <= 300 | top 2,256 (release 1.0: 9,151), tile 291 (560) | run 012 (`make hold-buffers`) |
| Latency, last pair to count word | <= 11 cycles, fixed | 9 cycles for every word | bench `workload`, run 012 |
| Count words per 1,000 cycles | >= 1,000 | 1,000 | bench `workload`, run 012 |
| Outline | 1.2:1, west and east long | tile 70.416 x 84.240 um, top 405.216 x 486.000 um | run 012 |
| Die area (goal at RTL freeze) | tile <= 5,932 um2, top <= 196,935 um2 | tile 5,931.8 um2, top 196,935.0 um2 | run 012 (goals) |
| Utilization | tile 58%, top 54% | tile 58.6%, top 55.3% routed | run 012 |
| Plain channels between tiles | <= 10 um | 9.984 um (on the 0.048 um track grid) | run 005, same floorplan |
| Layers | tile M1-M6, top M7, power M8-M9 | as specified, 0 router and 0 DRC violations | run 012 |
| Static IR drop at SS | tile 1.0%, top 2.0% | tile 0.36%, top 1.77%; top at the worst bump alignment 1.79% | run 012 |
| Scan chains | <= 500 flops, within partition | tile 8 of 418 to 419 flops, top 20 of 432 to 433; 156 flushed: the tile's 8 alone, and the top's 148 through its ports (128 in the tiles, 20 its own) | run 012 (`make scan-shift`) |
| Vt mix, each level | SLVT <= 28%, RVT >= 35% | tile 4.9% / 77.2%, top 2.6% / 96.3% of cells (closed: 8.4% / 58.3%, 12.9% / 82.4%) | run 012 (`make vt-mix-vt`, `make vt-mix`) |
| TT leakage | recorded | tile 16.2 uW, top 28.3 uW of own cells; macro's own cells 287.3 uW (release 1.0: 285.5 uW) | run 012 |
| Leakage at SS (goal of the recovery) | tile <= 0.131 mW, top <= 2.40 mW; top no higher than release 1.0 | tile 0.1309 mW, top 2.358 mW (release 1.0: 0.1300, 2.376) | run 012 (goals) |
| Power at SS, workload | top no higher than release 1.0's 360.4 mW | tile 10.23 mW, top 356.7 mW | run 012 |
| Cells (synthesis) | tile 21,000, top 20,000 planned | tile 21,150, top 32,232; placed cells tile 22,938, top 53,175 | run 012 |
| Sign-off | SIGNOFF PASS at both levels | both PASS under the release bars | run 012; `signoff/reports/` |

Excerpts of the sign-off reports of run 020 (release 1.3, 1.1 GHz) are in
`signoff/reports/corr_tile_vt.txt`, `corr_top_vt.txt` and
`corr_top_vt_ir.txt` (run 012's are in the history of those files), those of the
frozen design's run 007 in `corr_tile.txt` and `corr_top.txt`; the Vt
records before and after the recovery in `runs/012-vt-records.txt`
(written by `scripts/vt_records.py`); and the layout pictures in
`doc/images/`.

## Building and testing

The flow is driven by make. The test command is `make ci`, which
`.ci/run` calls. It runs the reference model's unit tests and regenerates
the bench cases, runs the sign-off command's lock, design, bench and mutant
checks at both levels, takes the tile through global placement with checks
for unconstrained endpoints, unmatched constraints, illegal macros and open
supplies, proves that netlist equal to the RTL, runs the early sign-off of
both levels, holds the placed levels to the floorplan and scan targets,
runs the self-tests of the hold-repair count, the pin plan check, the
spare check and the stage check's spare flops, holds the placed tile and
top to their pin plans, and takes the 1.2 GHz grade's tile through
placement with its early sign-off. It takes about 16 to 20 minutes. The grade's top is left out of CI to keep it near 20 minutes.

Every target builds the 1.1 GHz grade in `build/`, and with `GRADE=1200`
the 1.2 GHz grade in `build/grade_1200` with its own configurations
(`make GRADE=1200 path-classes` gives the worst slack of each class of
path by stage).

`make signoff` is the release flow. It rebuilds both levels from their
sources to GDS, applies the threshold-voltage recovery to each closed level
(`eco/`), runs the sign-off command with the release bars (`--release`) on
the recovered tile and then on the recovered top, whose levels check reads
the recovered tile's run, and runs the project's own checks on the
recovered layouts: flat timing (in OpenSTA, and in the router's timer as
a second figure that must pass too), scan shift, four-state reset, clock
measures, the top's IR drop at three more alignments of the bump array
(`make ir-alignments`), the hold-repair cells against each level's bound
(`make hold-buffers`), every layout's pins against its plan (`make
pin-plan-check`), the spares' reach, ties and places (`make spare-check`)
and their share of leakage (`make spare-leakage`), and the Vt mix and
leakage after the recovery and before it. It fails if any part fails, and needs the machine to itself:
with the top's sign-off at four checks at once (`TOP_SIGNOFF_JOBS=4`) the
grade's release run used up to 44.7 GB (run 018), and the default of three
uses less. `make GRADE=1200 signoff` does the same for the 1.2 GHz grade,
and `make GRADE=1200 handoff` gathers its views. The release bars compare each level's main
figures with `runs/signoff.csv`, which a release run can't write: after a
change that moves them, `make record-vt` renews the recovered levels' rows
and `make record-frozen` the closed levels', each from a whole run of the
tile and runs of the figure-giving checks at the top, and the file is
committed. `make signoff-frozen` signs off the closed levels
without the recovery (the configurations `signoff/corr_tile.toml` and
`signoff/corr_top.toml`) and runs the same own checks on them. After
`make signoff`, `make handoff` gathers the recovered views for chip
integration and `make recovered-pictures` draws the recovered top and its
map of threshold voltages. `make hold-buffers` counts each level's
hold-repair cells (buffers and delay cells) by class and fails over its
bound, and `make test-long` runs the 4,100-frame servo case. `make
revision` applies the revision register's patch (`eco/revision/`) to a
copy of the sources under the build folder, runs its bench at the grade
and counts its gates on spare kinds (`make revision-count`).

The tools the project needs are listed below.

* `signoff`, the sign-off command, which judges every level.
* The team's synthesis, place-and-route, simulation and equivalence tools.
  `tools/README.rst` names them with their versions and the step each one
  runs, and `tools/tools.mk` holds their command lines.
* OpenROAD and KLayout for pictures and the GDS merge, Verilator for the
  bench, and Python 3 with numpy and pytest for the reference model.
* The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

Build results go to `build/`, which is never committed.
