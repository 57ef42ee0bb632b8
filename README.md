# Swallowtail-PME

Swallowtail-PME is the page migration engine of a flat two-tier memory controller. It
translates every fabric request in its 4.5 GB window to the tier that holds the page at that
moment (512 MB of HBM3, 4 GB of LPDDR5X), counts which slow pages are hot, and at each epoch
end swaps the hottest slow pages with cold fast ones, 64 bytes each way per cycle, while
traffic goes on. It is implemented in ASAP7 at 900 MHz as a partition (`pme_pod`, hardened
once and placed four times) and a top (`pme_top`): about 113,000 cells and 24 SRAMs. Release 1.2
adds two tier request counters to the top's registers by an ECO on the routed top of release 1.1
(the ECO top, signed off as `pme_top_eco`). Release 1.3 adds a 1.0 GHz speed grade of release
1.2, implemented again from the patched RTL with the same floorplan and hierarchy as
`pme_pod_1ghz` and `pme_top_1ghz`, whose hand-off is a separate set under the same cell names.

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Every figure below comes from release 1.3's `make signoff` on a clean clone of commit 97adc13
with an empty build folder (2026-12-24, from 07:27 UTC, 6,623 s): all five levels rebuilt
from the RTL to GDS, the rebuilt release 1.2 levels compared with the record of release 1.2's
own clean build (9 of 9 digests equal), `signoff run --record` whole on each level in both modes
(`runs/*_signoff.txt`, `runs/signoff.csv`) and the project's own checks on every top
(`runs/project_checks.txt`); then `make handoff` and `make handoff-test` on that build
(`runs/handoff.txt`). `make signoff` on a clean clone of commit 9c189af, which keeps the speed
grade partition's pins from that layout, rebuilt every level byte-identical to 97adc13's (9 of
9 release 1.2 digests equal, the speed grade's netlists, views and final DEFs equal) and gave
the same verdicts and figures in all five sign-offs (2026-12-24, from 14:33 UTC, run table row
164); only the bench's simulation times differ. Its project checks on the frozen top and the ECO
top passed; those on the speed grade's top were still running when this was written, and
`make handoff` was not run again at 9c189af. Timing is at SS 0.63 V 100 C for setup and at FF for hold, with extracted
parasitics, 5% derates and the specification's uncertainty.

| target | limit | ECO top (`pme_top_eco`, release 1.2) | speed grade partition (`pme_pod_1ghz`) | speed grade top (`pme_top_1ghz`) |
| --- | --- | --- | --- | --- |
| clock `clk`, setup slack | 900 MHz (1.111 ns); 1.0 GHz (1.000 ns) for the speed grade | +10.6 ps (SS), +10.6 ps from the delivered files | +105.8 ps, +106.5 ps from the delivered files | +47.3 ps, +47.4 ps from the delivered files |
| hold, every corner | not negative | +7.5 ps (FF) | +16.4 ps | +9.0 ps |
| clock slew at TT | 60 ps | 33.3 ps | 28.8 ps | 28.4 ps |
| insertion, flat from the port and in each partition | 595 ps, 350 ps | 454.1 ps | 320.4 to 320.6 ps from each clock pin | 509.3 ps flat |
| skew, per partition and overall | 80 ps, 100 ps | 74.4 ps flat | 35.8 ps | 80.6 ps flat |
| SLVT share | at most 25% | 0.89% over the design | 3.46% | 6.95% (4.33% over the design) |
| cells | 48,000 and 34,000 ceilings | 435 added to the frozen top, 0 moved | 23,837 | 17,350 (112,668 with the partitions) |
| area | 18,900 and 114,000 um2 | 112,662 um2 | 198.7 x 93.7 um (18,613 um2), utilization 54.4% | 410.3 x 274.6 um (112,662 um2), channels 10.7 um |
| power at SS (workload run) | none set | 123.8 mW | 19.5 mW | 137.9 mW, partitions included |
| static IR drop | 1.0% partition, 1.5% top | 0.67% (4.2 mV) | 0.28% (1.8 mV) | 0.75% (4.7 mV) |
| router violations, DRC | none | 0, 0 | 0, 0 | 0, 0 |
| flat timing, func SS setup / FF hold | not negative | +117.0 / +27.1 ps | - | +117.6 / +32.1 ps |
| scan shift, every chain | all flops | 24 chains, 25,963 flops | - | 24 chains, 25,963 flops |
| wire RC: nets within 10%, paths over 5%; setup margins | 95%, none; every endpoint | release 1.1's rows below | 57.1%, 15 (missed); met, no shift past a margin | 41.4%, 6 (missed); met, 6 near-critical shifts past their margins |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.4% lines, 99.0% branches; 28 of 30, 20 of 20 | 100% lines, 99.5% branches; 28 of 30, 19 of 20 | 99.4% lines, 99.0% branches; 28 of 30, 20 of 20 |
| requests, copy bytes per 1,000 cycles, latency | 1,000, 63,500, 8 cycles | 1,000, 64,000, 7 | 1,000, 64,000, 7 (bench at 1.000 ns) | 1,000, 64,000, 7 (bench at 1.000 ns) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |

`make handoff` delivered both sets (19 files each) and timed every level, mode and corner from
them within 0.5 ps of sign-off (speed grade top func SS +47.4 ps, FF hold +9.0 ps), and `make
handoff-test` passed every case, each top's GDS holding its own partition and not the other
grade's.

The speed grade's partition and top were built from the patched RTL by release 1.2's scripts
with their own constraints at 1.000 ns, and the top with steps of its own
(`flow/speed_grade_steps.tcl`); `runs/speed_grade_paths.rst` and `runs/speed_grade.rst` record
why each step was taken. Its bench is release 1.2's with the speed grade's epoch pulse
sequence (`eco/speed_grade_epoch_pulse.patch`, `runs/epoch_pulse.rst`), and its power and IR
drop take that bench's workload run at 1.000 ns. Its synthesized netlists and final DEFs are
byte-identical to those of release 1.3's first closing run (db41a82), and its GDS files differ
from those only in the header. Its wire RC and margin figures come from `make -f
flow/speed_grade_checks.mk grade-correlation` on the same layouts (a working build whose final
DEFs are byte-identical to the closing run's), which `make signoff` does not run.

The table below is for the partition and the frozen top, release 1.1's design, from the same
run, which rebuilt them equal to release 1.2's closing run of 8176b92 (their digests and every
sign-off figure). The wire RC and margin rows are release 1.1's, from `tech/correlation.mk` on
the layouts of 0dc85c3, which these runs rebuilt unchanged.

| target | limit | partition (`pme_pod`) | top (`pme_top`) |
| --- | --- | --- | --- |
| clock `clk` | 900 MHz (1.111 ns) | setup slack +99.7 ps | setup slack +71.1 ps |
| hold, every corner | not negative | +15.3 ps (FF) | +7.5 ps (FF) |
| clock slew at TT | 60 ps | 25.8 ps | 30.1 ps |
| insertion from the clock pin or port | 350 ps (partition), 595 ps (top) | 279 to 280 ps | 451 ps flat |
| skew | 80 ps per partition, 100 ps overall | 43 ps | 71 ps flat |
| cells | 48,000 and 34,000 ceilings, about 113,000 in all | 23,772 (112 tracker counters) | 17,021, with 4 x 23,772: 112,079 |
| SRAMs | 24 | 4 x 256x128 per partition | 8 x 64x256, 24 in all |
| SLVT share | at most 25% | 0.85% | 0.98% (0.89% over the design) |
| utilization in partitions | 53% | 54.3% | - |
| outline | at most 18,900 and 114,000 um2, about 3:2 | 198.7 x 93.7 um (18,613 um2) | 410.3 x 274.6 um (112,662 um2, 1.49) |
| channels between partitions | at most 12 um | - | 10.7 um |
| static IR drop | 1.0% partition, 1.5% top | 0.42% | 0.67% |
| router violations, DRC | none | 0, 0 | 0, 0 |
| requests per 1,000 cycles | at least 1,000 | 1,000 (bench) | 1,000 |
| copy bytes per 1,000 cycles per tier | at least 63,500 | 64,000 at swap-read latency 100 | 64,000 |
| fabric to tier latency | at most 8 cycles | 7 | 7 |
| coverage, lines and branches | 90% | 100%, 99.5% | 99.4%, 99.0% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| wire capacitance estimate within 10% of extraction | 95% of nets over 20 um | 56.7% (missed) | 40.6% (missed) |
| 200 worst global-route paths within 5% of extracted delay | all | all, worst 2.5% | 35 over, worst 16.7% (missed) |
| setup margins: each endpoint that meets its margin meets sign-off | every endpoint | met, no shift past a margin | met, 3 near-critical shifts past their margins |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Setup and hold slack in ps by mode and corner, from the same runs:

| level | func SS | func TT | func FF | shift SS | shift TT | shift FF |
| --- | --- | --- | --- | --- | --- | --- |
| `pme_pod` setup / hold | +99.7 / +35.9 | +179.2 / +27.2 | +206.5 / +15.3 | +5,682 / +35.9 | +5,781 / +27.2 | +5,830 / +15.3 |
| `pme_top` setup / hold | +71.1 / +14.9 | +215.7 / +10.7 | +283.5 / +7.5 | +254.0 / +14.9 | +352.0 / +10.7 | +401.8 / +7.5 |
| `pme_top_eco` setup / hold | +10.6 / +14.9 | +215.1 / +10.7 | +284.0 / +7.5 | +254.0 / +14.9 | +352.0 / +10.7 | +401.1 / +7.5 |
| `pme_pod_1ghz` setup / hold | +105.8 / +29.8 | +183.7 / +21.8 | +205.3 / +16.4 | +5,706 / +29.8 | +5,789 / +21.8 | +5,835 / +16.4 |
| `pme_top_1ghz` setup / hold | +47.3 / +22.8 | +148.7 / +15.1 | +205.6 / +9.0 | +178.5 / +22.8 | +287.5 / +15.1 | +343.8 / +9.0 |

| level | core area | routed wire | power (workload, SS) | IR drop, worst rail |
| --- | --- | --- | --- | --- |
| `pme_pod` | 17,986 um2 | 167,010 um | 17.6 mW | 0.42% (2.7 mV) |
| `pme_top` | 111,187 um2 | 815,422 um | 123.8 mW, partitions included | 0.67% (4.2 mV) |
| `pme_top_eco` | 111,187 um2 | 824,879 um | 123.8 mW, partitions included | 0.67% (4.2 mV) |
| `pme_pod_1ghz` | 17,986 um2 | 170,428 um | 19.5 mW | 0.28% (1.8 mV) |
| `pme_top_1ghz` | 111,187 um2 | 821,072 um | 137.9 mW, partitions included | 0.75% (4.7 mV) |

Flat timing across the hierarchy (project check, both netlists with their extracted
parasitics) is positive in both modes at SS and FF: setup +192.3 ps and hold +27.6 ps (FF) in
function on the frozen top, +117.0 ps and +27.1 ps on the ECO top, and setup +117.6 ps and hold +32.1 ps (FF) in function on the
speed grade's top at 1.000 ns with its own partition.

## Releases

| release | commit | what changed | `pme_pod` | `pme_top` | run that gave the verdicts |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 09c38b5 | first signed-off release of both levels | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 3209f1a, then `signoff run --release` on that build |
| 1.1 | da7655f | stand-alone hand-off SDC timed from the delivered files, Liberty and SPEF from one extraction, clock gate latency at placement, setup margins from every measured pass | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 0dc85c3, then `make handoff` on that build |
| 1.2 | e575dfb (records of the run on 8176b92) | tier request counters `HBM_REQUESTS` and `LP_REQUESTS` by an ECO on the routed top: patched RTL and bench in `eco/`, derived netlist change applied to the routed database, hand-off of the partition and the ECO top | SIGNOFF PASS | SIGNOFF PASS (frozen top), SIGNOFF PASS (ECO top) | `make signoff` on a clean clone of 8176b92, then `make handoff` and `make handoff-test` on that build |
| 1.3 | 97adc13 (records in the commit that carries this README) | 1.0 GHz speed grade of release 1.2 as `pme_pod_1ghz` and `pme_top_1ghz`, from the patched RTL with constraints at 1.000 ns and the top's own steps, its bench patched for the epoch pulse sequence at 1.000 ns, its hand-off as a separate set; release 1.2's levels rebuilt equal to their record | SIGNOFF PASS (`pme_pod`, `pme_pod_1ghz`) | SIGNOFF PASS (`pme_top`, `pme_top_eco`, `pme_top_1ghz`) | `make signoff` on a clean clone of 97adc13, then `make handoff` and `make handoff-test` on that build |

The repository keeps its main branch only, and a release is named by its commit.

## Status

Release 1.3 is signed off. Its `make signoff` on a clean clone of commit 97adc13 rebuilt the
release 1.2 levels equal to their record (9 of 9 digests) and gave SIGNOFF PASS for all five
levels in that one run: `pme_pod` (28 passed), `pme_top` (29), `pme_top_eco` (30),
`pme_pod_1ghz` (28) and `pme_top_1ghz` (29). Every project check passed on all three tops,
and `make handoff` and `make handoff-test` passed on that build.

What release 1.3 has: the speed grade (`pme_pod_1ghz`, `pme_top_1ghz`) meets every timing,
clock, electrical, layout, IR drop, DRC, LVS, equivalence and crossing check at 1.000 ns,
and its bench, coverage, mutants, gate-level simulation and goals pass on the workload at
1.000 ns. Its bench is release 1.2's with one patch of its own
(`eco/speed_grade_epoch_pulse.patch`, applied after the counter patch to the speed grade's copy
only): the tracker epochs' single pulse lasts 136 cycles instead of 120, so that the bench's
unchanged check of its two APB writes, which last a fixed number of `pclk` cycles, holds at
any core clock from 900 MHz to 1.0 GHz (specification, "Testbench at 1.000 ns";
`runs/epoch_pulse.rst`). A copy whose stop write comes after the second pulse fails on that
check (`tests/cases/epoch_pulse_late_stop.sh`, in `make signoff` and CI). The ECO top's copy
keeps the counter patch alone, and its bench is release 1.2's.

What stays open in release 1.3:

- The speed grade's wire RC correlation and setup margins miss as release 1.1's do
  (`signoff/pending`, rows ending in `_1ghz`): capacitance within 10% for 57.1% and 41.4% of
  long nets, 15 and 6 of the 200 worst paths over 5%, and 6 near-critical top endpoints past
  their margins by up to 3.4 ps, none of which misses sign-off. These come from `make -f
  flow/speed_grade_checks.mk grade-correlation`, which `make signoff` does not run.
- The speed grade partition's output budget stays at release 1.2's share (500 ps outside), which
  the speed grade's own top exceeds after three outputs: `xlt_tier` 563.5 ps, `xlt_valid`
  559.2 ps and `sts_swap_active` 526.3 ps (`signoff/pending`, row `port_budgets_1ghz`; `make -f
  flow/speed_grade_checks.mk grade-budgets`, which `make signoff` does not run). Those crossings
  rest on the flat timing check, which passed (+117.6 ps setup, +32.1 ps FF hold). A 600 ps
  budget fits both levels, but the top laid out again against a partition rebuilt with it missed
  its global-route gate (+67.2 ps against 85 ps), so it was not adopted
  (`runs/speed_grade_paths.rst`, section "On the speed grade's own layouts"). The partition now
  keeps its closing layout's pins (`flow/pme_pod_1ghz_pins.tcl`), so that a new synthesis of it
  no longer moves the top's pins.
- Mutant survivors on the speed grade's copy are those of release 1.2's draws, with no test
  that can catch them (`runs/mutants.rst`, section "Speed grade, release 1.3").
- The speed grade's top closes the tier ready inputs with steps of its own: clock gates in LVT,
  the ready cones placed between port and loads with their clock gates in SLVT, and useful skew
  on the registers they reach (`runs/speed_grade.rst`). Its flat skew is 80.6 ps and its worst
  port register lies 39.6 ps from the mean, against limits of 100 ps and 50 ps. These steps were
  tuned on one draw each; the closing runs repeated them exactly.

What release 1.2 has: the two counters in the register map (`doc/interface.rst`), the patched
RTL and bench (`eco/tier_request_counters.patch`, which `make -f flow/eco.mk eco-source` applies
to a copy in `build/pme_top_eco/src`), the review rows ECO-1 to ECO-4 (`doc/design_review.rst`),
and the ECO stage (`flow/eco_derive.py`, `flow/eco_counters.tcl`, `make eco`). The stage adds
435 cells (354 from the netlist change, 75 from repair, 6 clock buffers) and moves, removes or
resizes none of the release 1.1 top's cells (`runs/eco_counters.rst`). Sign-off of the ECO top
covers frozen (ports, placement, pins, pin order and outline of the release 1.1 top),
equivalence with the patched synthesis and with the patched RTL, crossings, slack in both modes
at every corner, clocks, electrical, IR drop, DRC, LVS, levels and the goals. The project checks
on it cover flat timing, scan shift through all 24 chains, the four-state simulation of the
patched RTL, flat insertion 454.1 ps and skew 74.4 ps, and both placed-design gates. The bench
passes on the patched copy in CI.

What stays open from release 1.2:

- The ECO top's setup margin is +10.6 ps at SS, on the 32-bit ripple carry of the counters. A
  version that adds in two halves did not route clean in four attempts, and the router's outcome
  in that part of the band changed between runs of nearly the same change
  (`runs/eco_counters.rst`), so a change to the stage that moves one cell can fail detailed
  routing. The stage is deterministic at a pinned thread count (`THREADS=8`), and the closing
  run repeated the working build's layout exactly.
- Mutant survivors on the patched RTL: `lp_requests[31]` stuck at 0 (no run of the bench
  reaches 2^31 requests, so the counters' top bits and their wrap are not tested) and the
  sequencer's `inverted_same_word` stuck at 1 (listed in `runs/mutants.rst` since release 1.0).
- The flow results of release 1.1 that stay open are listed in `signoff/pending` (wire
  capacitance, path delay at the top, setup margins), with their figures and cause.

The RTL and testbench of release 1.1 are held in the lock; release 1.2's change exists only as
the patch, and the speed grade is built from the same patched copy with its bench patch on top.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`,
default `/opt/orfs/flow`), the machine's sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the team's synthesis, place-and-route, simulation and
equivalence programs, which `tools/README.rst` lists with their versions and the steps they
run. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants on the top and on the partition, synthesis and placement of both levels, the placed-design and floorplan gates, early sign-off of both levels, equivalence of the placed partition, the ECO top's lock, description and bench on its patched copy, the speed grade's descriptions and its top's bench at 1.000 ns on its patched copy, the speed grade bench's epoch pulse check seen to fail on a copy with a late stop write, and the speed grade's partition through placement with early sign-off, and its pin stage seen to stop on a pin list without a pin; 17 steps passed on a clean clone of 4b014e6 with an empty HOME, in 946 s, before the pin step (about 10 s alone) was added |
| `make bench` | the top-level testbench, every run, in Verilator |
| `make model` | the Murphi models of the swap protocol and the lookup pipeline, with their fault variants |
| `make synth`, `make layout`, `make route`, `make gds` | the flow in stages; a stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of the partition and the ECO top into `build/handoff`, and of the speed grade's partition and top into `build/handoff-1ghz`, then each level timed from its own set alone in every mode and corner |
| `make eco` | the tier request counter ECO on the frozen top's final layout, to its GDS; needs the Python package python-sat (`python3 -m pip install python-sat`, 1.9.dev24 in the closing run) |
| `make grade` | the 1.0 GHz speed grade's partition and top from the patched RTL to GDS, in `build/1ghz` (`flow/speed_grade.mk`) |
| `make -f flow/speed_grade_checks.mk grade-budgets` | after a sign-off run of `pme_top_1ghz`: what the speed grade's top takes at each partition pin against the partition's port budgets (`scripts/budget_match.py`), first seen to fail on bad copies of its log |
| `make signoff` | all five levels to GDS, the rebuilt release 1.2 levels compared with their committed digests (`scripts/release_digest.py`), the speed grade bench's epoch pulse check seen to fail on a bad copy, the speed grade partition's pin stage seen to stop on a pin list without a pin, `signoff run --record` on each level in turn, and every project check on every top; fails if any step fails |

`build/` holds every result and may be a link to a cache folder. The project's own checks
(scan shift, clock insertion and skew, flat timing, floorplan figures, SLVT share, four-state
outputs after reset, wire RC and margins) are in `scripts/checks.mk`, `tools/xcheck.sh` and
`tech/correlation.mk`, and run on the speed grade by `flow/speed_grade_checks.mk`;
`scripts/selftest.sh` shows each of them failing on a bad input.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and every case where requests meet.
- `doc/integration.rst`: what the memory controllers and the chip must provide.
- `doc/design_review.rst` and `doc/review.rst`: the plan's review and its findings' tests.
- `runs/`: the run table and a record of each run that decided something.
