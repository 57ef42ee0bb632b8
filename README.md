# Swallowtail-PME

Swallowtail-PME is the page migration engine of a flat two-tier memory controller. It
translates every fabric request in its 4.5 GB window to the tier that holds the page at that
moment (512 MB of HBM3, 4 GB of LPDDR5X), counts which slow pages are hot, and at each epoch
end swaps the hottest slow pages with cold fast ones, 64 bytes each way per cycle, while
traffic goes on. It is implemented in ASAP7 at 900 MHz as a partition (`pme_pod`, hardened
once and placed four times) and a top (`pme_top`): about 113,000 cells and 24 SRAMs. Release 1.2
adds two tier request counters to the top's registers by an ECO on the routed top of release 1.1
(the ECO top, signed off as `pme_top_eco`).

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Every figure below comes from release 1.2's `make signoff` on a clean clone of commit 8176b92
with an empty build folder (2026-12-23, 4,774 s): the partition, the frozen top (release 1.1's
top, its timing ECO stage included) and the ECO top rebuilt from the RTL to GDS, then
`signoff run --record` whole on each of the three in both modes (`runs/pme_pod_signoff.txt`,
`runs/pme_top_signoff.txt`, `runs/pme_top_eco_signoff.txt`, `runs/signoff.csv`) and the
project's own checks on both tops (`runs/project_checks.txt`); then `make handoff` and `make
handoff-test` on that build (`runs/handoff.txt`). The partition and the frozen top came out
equal to release 1.1's closing run of 0dc85c3, figure for figure. Timing is at SS 0.63 V 100 C
for setup and at FF for hold, with extracted parasitics, 5% derates and the specification's
uncertainty. The wire RC and margin rows are release 1.1's, from `tech/correlation.mk` on the
layouts of 0dc85c3, which this run rebuilt unchanged.

| target | limit | ECO top (`pme_top_eco`, release 1.2) |
| --- | --- | --- |
| clock `clk`, setup slack | 900 MHz (1.111 ns) | +10.6 ps (SS), +10.6 ps from the delivered files |
| hold, every corner | not negative | +7.5 ps (FF) |
| clock slew at TT | 60 ps | 33.3 ps |
| insertion and skew, flat | 595 ps, 100 ps | 454.1 ps, 74.4 ps |
| cells added, start cells moved | at most 1,000, 0 | 435, 0 (none removed or resized) |
| static IR drop | 1.5% | 0.67% (4.2 mV, partitions included) |
| router violations, DRC | none | 0, 0 |
| flat timing, func SS setup / FF hold | not negative | +117.0 / +27.1 ps |
| scan shift, every chain | all flops | 24 chains, 25,963 flops |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.4% lines, 99.0% branches; 28 of 30, 20 of 20 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 passed) |

The table below is for the partition and the frozen top, release 1.1's design, from the same run:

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

| level | core area | routed wire | power (workload, SS) | IR drop, worst rail |
| --- | --- | --- | --- | --- |
| `pme_pod` | 17,986 um2 | 167,010 um | 17.6 mW | 0.42% (2.7 mV) |
| `pme_top` | 111,187 um2 | 815,422 um | 123.8 mW, partitions included | 0.67% (4.2 mV) |
| `pme_top_eco` | 111,187 um2 | 824,879 um | 123.8 mW, partitions included | 0.67% (4.2 mV) |

Flat timing across the hierarchy (project check, both netlists with their extracted
parasitics) is positive in both modes at SS and FF: setup +192.3 ps and hold +27.6 ps (FF) in
function on the frozen top, +117.0 ps and +27.1 ps on the ECO top.

## Releases

| release | commit | what changed | `pme_pod` | `pme_top` | run that gave the verdicts |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 09c38b5 | first signed-off release of both levels | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 3209f1a, then `signoff run --release` on that build |
| 1.1 | da7655f | stand-alone hand-off SDC timed from the delivered files, Liberty and SPEF from one extraction, clock gate latency at placement, setup margins from every measured pass | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 0dc85c3, then `make handoff` on that build |
| 1.2 | e575dfb (records of the run on 8176b92) | tier request counters `HBM_REQUESTS` and `LP_REQUESTS` by an ECO on the routed top: patched RTL and bench in `eco/`, derived netlist change applied to the routed database, hand-off of the partition and the ECO top | SIGNOFF PASS | SIGNOFF PASS (frozen top), SIGNOFF PASS (ECO top) | `make signoff` on a clean clone of 8176b92, then `make handoff` and `make handoff-test` on that build |

The repository keeps its main branch only, and a release is named by its commit.

## Status

Release 1.2 is signed off: one `make signoff` on a clean clone of commit 8176b92 gave SIGNOFF
PASS for `pme_pod` (28 passed), `pme_top` (29) and `pme_top_eco` (30), and every project check
passed on both tops; `make handoff` and `make handoff-test` then passed on that build. Release
1.1 (commit da7655f) stays signed off, and the same run rebuilt its layouts unchanged.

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

What is open:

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

The RTL and testbench of release 1.1 are held in the lock; the change exists only as the patch.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`,
default `/opt/orfs/flow`), the machine's sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the team's synthesis, place-and-route, simulation and
equivalence programs, which `tools/README.rst` lists with their versions and the steps they
run. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants on the top and on the partition, synthesis and placement of both levels, the placed-design and floorplan gates, early sign-off of both levels, equivalence of the placed partition, and the ECO top's lock, description and bench on its patched copy; 13 steps passed on a clean clone of e575dfb with an empty HOME, in 702 s |
| `make bench` | the top-level testbench, every run, in Verilator |
| `make model` | the Murphi models of the swap protocol and the lookup pipeline, with their fault variants |
| `make synth`, `make layout`, `make route`, `make gds` | the flow in stages; a stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of the partition and the ECO top into `build/handoff`, then each level timed from those files alone in every mode and corner |
| `make eco` | the tier request counter ECO on the frozen top's final layout, to its GDS; needs the Python package python-sat (`python3 -m pip install python-sat`, 1.9.dev24 in the closing run) |
| `make signoff` | the partition, the frozen top and the ECO top to GDS, `signoff run --record` on each in turn, and every project check on both tops; fails if any step fails |

`build/` holds every result and may be a link to a cache folder. The project's own checks
(scan shift, clock insertion and skew, flat timing, floorplan figures, SLVT share, four-state
outputs after reset, wire RC and margins) are in `scripts/checks.mk`, `tools/xcheck.sh` and
`tech/correlation.mk`; `scripts/selftest.sh` shows each of them failing on a bad input.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and every case where requests meet.
- `doc/integration.rst`: what the memory controllers and the chip must provide.
- `doc/design_review.rst` and `doc/review.rst`: the plan's review and its findings' tests.
- `runs/`: the run table and a record of each run that decided something.
