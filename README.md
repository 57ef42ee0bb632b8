# Swallowtail-PME

Swallowtail-PME is the page migration engine of a flat two-tier memory controller. It
translates every fabric request in its 4.5 GB window to the tier that holds the page at that
moment (512 MB of HBM3, 4 GB of LPDDR5X), counts which slow pages are hot, and at each epoch
end swaps the hottest slow pages with cold fast ones, 64 bytes each way per cycle, while
traffic goes on. It is implemented in ASAP7 at 900 MHz as a partition (`pme_pod`, hardened
once and placed four times) and a top (`pme_top`): about 113,000 cells and 24 SRAMs.

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Every figure below comes from one `make signoff` on a clean clone of commit 0dc85c3 with an
empty build folder: both levels rebuilt from the RTL to GDS, the top's ECO stage included,
then `signoff run` whole on the partition and the top in both modes (`runs/pme_pod_signoff.txt`,
`runs/pme_top_signoff.txt`, `runs/signoff.csv`) and the project's own checks on the same
layouts (`runs/project_checks.txt`). Timing is at SS 0.63 V 100 C for setup and at FF for
hold, with extracted parasitics, 5% derates and the specification's uncertainty. The wire RC
and margin rows come from `tech/correlation.mk` on the same layouts.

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

| level | core area | routed wire | power (workload, SS) | IR drop, worst rail |
| --- | --- | --- | --- | --- |
| `pme_pod` | 17,986 um2 | 167,010 um | 17.6 mW | 0.42% (2.7 mV) |
| `pme_top` | 111,187 um2 | 815,422 um | 123.8 mW, partitions included | 0.67% (4.2 mV) |

Flat timing across the hierarchy (project check, both netlists with their extracted
parasitics) is positive in both modes at SS and FF: setup +192.3 ps and hold +27.6 ps (FF) in
function.

## Releases

| release | commit | what changed | `pme_pod` | `pme_top` | run that gave the verdicts |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 09c38b5 | first signed-off release of both levels | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 3209f1a, then `signoff run --release` on that build |
| 1.1 | the commit that carries this README | stand-alone hand-off SDC timed from the delivered files, Liberty and SPEF from one extraction, clock gate latency at placement, setup margins from every measured pass | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 0dc85c3, then `make handoff` on that build |

The repository keeps its main branch only, and a release is named by its commit.

## Status

This is release 1.1. Both levels are signed off: `make signoff` on a clean clone of commit
0dc85c3 gave SIGNOFF PASS for `pme_pod` (28 checks passed, the rest not applicable) and for
`pme_top` (29 passed), and every project check passed (`runs/project_checks.txt`), in 3,952 s. `make
handoff` on that build delivered every view and timed each level, mode and corner from the
delivered files alone without an error (`runs/handoff.txt`).

What is open: three of the block owner's measured flow results are not met. They are not
sign-off checks, and stand in `signoff/pending` with their figures and cause:

- Wire capacitance. On the closing layouts 56.7% (partition) and 40.6% (top) of the nets over
  20 um estimate their capacitance within 10% of extraction, against 95%. The extracted
  capacitance follows how full the neighbouring tracks are, which the detailed router decides;
  a per-layer table follows only each layer's mean (`runs/rc_correlation.rst`).
- Path delay at the top. The partition meets the bar (worst 2.5%), but 35 of the top's 200
  worst global-route paths are more than 5% off their extracted delay (worst 16.7%), mostly
  the swap read data inputs and the scan inputs into the partitions. Their global routes hop
  between layers along straight runs and come out 18 to 20% longer than the detailed routes. A
  route plan that placed the swap data registers at their pins took the top to 13 paths over
  5% (worst 13.2%) but left one track of global-route overflow at an SRAM channel's mouth, and
  was not adopted; layer ranges on the bus crossings failed detailed routing
  (`runs/top_route_plan.rst`).
- Setup margins. The table now comes from every measured pass, and placement times each clock
  gate at the latency that the built tree gave it, which took the top's largest near-critical
  enable shift at placement from +303 ps to +92 to +154 ps over the later passes
  (`runs/setup_margins.rst`). On the closing
  layouts every endpoint that met its margin met the extracted slack, but three near-critical
  endpoints of the top shifted past their margins: two copy unit clock gate enables by up to
  +154.3 ps at placement (135 ps) and one register by +85.2 ps at global route (85 ps).

The RTL is frozen at commit 8d48f8c, its last change. The testbench is unchanged since
release 1.0.

What release 1.1 changed, with its run records:

- Hand-off (`runs/handoff_timing.rst`, `doc/integration.rst`): each level and mode gets an
  SDC that stands alone, written by `flow/handoff_sdc.tcl` from the final layout, with the
  port budgets' reference pins written out and every exception's reason. `make handoff` reads
  the delivered netlist, Liberty, SPEF and SDC into the timer as chip integration would, and
  fails on an SDC warning or an unconstrained endpoint (`tests/cases/handoff_bad_sdc.sh`
  shows it failing). Its slack was within 0.7 ps of sign-off's at every level, mode and
  corner on the layouts of release 1.0, and within 1.7 ps on the closing layouts.
- One extraction: each level is delivered with one SPEF that serves every corner
  (`pme_pod_all_corners.spef`, `pme_top_all_corners.spef`), and the Liberty models are timed
  on that same file.
- Clock gate latency at placement and margins from every pass (`runs/setup_margins.rst`),
  table 125/75/85 ps for register data and 135/45/35 ps for clock gate enables.
- The closing layouts moved with the new table: the flat skew went from 91 to 71 ps and the
  partitions' insertion from 300 to 302 ps to 279 to 280 ps.

The run table is `runs/runs.csv` (`runs/README.rst`), failed runs included.

Known weaknesses, none of them a failing check: the bench takes 34.8 to 36.2 s in its own
runner under load, against a 40 s bar; fields 1 to 8 of the inverted table are written on
every commit but no output reads them, so no test can check them (two of the partition's
mutant survivors sit there); the top's hold at FF is +7.5 ps; the clock gate latency table was
measured once, on the build of release 1.0, and not again on the closing trees; the stand-alone
SDC's generator needs the sign-off installation's port budget helper, though the delivered
SDC does not; the shift mode needs the kit's clock gates timed without their enable condition,
which a timer reading the kit's libraries unchanged does not do (`doc/integration.rst`).

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`,
default `/opt/orfs/flow`), the machine's sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the team's synthesis, place-and-route, simulation and
equivalence programs, which `tools/README.rst` lists with their versions and the steps they
run. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants on the top and on the partition, synthesis and placement of both levels, the placed-design and floorplan gates, early sign-off of both levels, equivalence of the placed partition; 12 steps passed in 1,085 s on a clean clone with an empty HOME (commit 0dc85c3) |
| `make bench` | the top-level testbench, every run, in Verilator |
| `make model` | the Murphi models of the swap protocol and the lookup pipeline, with their fault variants |
| `make synth`, `make layout`, `make route`, `make gds` | the flow in stages; a stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels into `build/handoff`, then each level timed from those files alone in every mode and corner |
| `make signoff` | every level to GDS with the ECO, `signoff run --record` on the partition and then the top, and every project check; fails if any step fails |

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
