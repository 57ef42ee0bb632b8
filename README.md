# Swallowtail-PME

Swallowtail-PME is the page migration engine of a flat two-tier memory controller. It
translates every fabric request in its 4.5 GB window to the tier that holds the page at that
moment (512 MB of HBM3, 4 GB of LPDDR5X), counts which slow pages are hot, and at each epoch
end swaps the hottest slow pages with cold fast ones, 64 bytes each way per cycle, while
traffic goes on. It is implemented in ASAP7 at 900 MHz as a partition (`pme_pod`, hardened
once and placed four times) and a top (`pme_top`): about 113,000 cells and 24 SRAMs.

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Every figure below comes from one `make signoff` on a clean clone of commit 3209f1a with an
empty build folder: both levels rebuilt from the RTL to GDS, the top's ECO stage included,
then `signoff run` whole on the partition and the top in both modes (`runs/pme_pod_signoff.txt`,
`runs/pme_top_signoff.txt`, `runs/signoff.csv`) and the project's own checks on the same
layouts (`runs/project_checks.txt`). Timing is at SS 0.63 V 100 C for setup and at FF for
hold, with extracted parasitics, 5% derates and the specification's uncertainty.

| target | limit | partition (`pme_pod`) | top (`pme_top`) |
| --- | --- | --- | --- |
| clock `clk` | 900 MHz (1.111 ns) | setup slack +103.3 ps | setup slack +61.9 ps |
| hold, every corner | not negative | +17.3 ps (FF) | +8.7 ps (FF) |
| clock slew at TT | 60 ps | 29.1 ps | 28.1 ps |
| insertion from the clock pin or port | 350 ps (partition), 595 ps (top) | 300 to 302 ps | 491 ps flat |
| skew | 80 ps per partition, 100 ps overall | 42 ps | 91 ps flat |
| cells | 48,000 and 34,000 ceilings, about 113,000 in all | 23,772 (112 tracker counters) | 17,021, with 4 x 23,772: 112,079 |
| SRAMs | 24 | 4 x 256x128 per partition | 8 x 64x256, 24 in all |
| SLVT share | at most 25% | 0.84% | 1.41% (0.99% over the design) |
| utilization in partitions | 53% | 54.3% | - |
| outline | at most 18,900 and 114,000 um2, about 3:2 | 198.7 x 93.7 um (18,613 um2) | 410.3 x 274.6 um (112,662 um2, 1.49) |
| channels between partitions | at most 12 um | - | 10.7 um |
| static IR drop | 1.0% partition, 1.5% top | 0.35% | 0.67% |
| router violations, DRC | none | 0, 0 | 0, 0 |
| requests per 1,000 cycles | at least 1,000 | 1,000 (bench) | 1,000 |
| copy bytes per 1,000 cycles per tier | at least 63,500 | 64,000 at swap-read latency 100 | 64,000 |
| fabric to tier latency | at most 8 cycles | 7 | 7 |
| coverage, lines and branches | 90% | 100%, 99.5% | 99.4%, 99.0% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| wire capacitance estimate within 10% of extraction | 95% of nets over 20 um | 58.3% (missed) | 41.8% (missed) |
| 200 worst global-route paths within 5% of extracted delay | all | 5 over, worst 11.1% (missed) | 40 over, worst 17.4% (missed) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Setup and hold slack in ps by mode and corner, from the same runs:

| level | func SS | func TT | func FF | shift SS | shift TT | shift FF |
| --- | --- | --- | --- | --- | --- | --- |
| `pme_pod` setup / hold | +103.3 / +41.3 | +198.3 / +28.6 | +219.4 / +17.3 | +5,649 / +41.3 | +5,742 / +28.6 | +5,797 / +17.3 |
| `pme_top` setup / hold | +61.9 / +20.4 | +187.1 / +14.2 | +259.9 / +8.7 | +226.6 / +20.4 | +335.1 / +14.2 | +394.3 / +8.7 |

| level | core area | routed wire | power (workload, TT) | IR drop, worst rail |
| --- | --- | --- | --- | --- |
| `pme_pod` | 17,986 um2 | 166,293 um | 17.6 mW | 0.35% (2.2 mV) |
| `pme_top` | 111,187 um2 | 853,704 um | 124.2 mW, partitions included | 0.67% (4.2 mV) |

Flat timing across the hierarchy (project check, both netlists with their extracted
parasitics) is positive in both modes at SS and FF: setup +182.3 ps and hold +28.8 ps (FF) in
function.

## Status

Both levels are signed off: `make signoff` on a clean clone of commit 3209f1a gave SIGNOFF
PASS for `pme_pod` (28 checks passed, the rest not applicable) and for `pme_top` (29 passed),
and every project check passed (`runs/project_checks.txt`), in 5,873 s. `make handoff` on
that build delivered all 23 views (`runs/handoff.txt`).

This is release 1.0 (tag `v1.0`). `signoff run --release` on the same build, with the
figures recorded by the closing run, gave SIGNOFF PASS for `pme_pod` (29 passed) and for
`pme_top` (30 passed) (`runs/release.txt`).

What is open: neither of the block owner's two measured flow results is met. They are not
sign-off checks, and stand in `signoff/pending` with their figures and cause:

- Wire RC correlation. On the closing layouts, 58.3% (partition) and 41.8% (top) of the nets
  over 20 um estimate their capacitance within 10% of extraction, against 95%, and 5 and 40
  of the 200 worst global-route paths are more than 5% off their extracted delay. The
  extracted capacitance follows how full the neighbouring tracks are, which the detailed
  router decides; a per-layer table follows only each layer's mean
  (`runs/rc_correlation.rst`).
- Setup margins. Every endpoint that met its margin at global route met sign-off on both
  levels (no endpoint missed sign-off at all). Measured again on the closing layouts, three
  near-critical endpoints shifted past their margins (by up to 12.6 ps at placement), so the
  table would rise to 125, 65 and 60 ps for register data and 310, 45 and 30 ps for clock
  gate enables; the handed-over table is the one the closing layouts were made with.

The RTL is frozen at commit 8d48f8c, its last change. The testbench, the flow and the
documents changed after it, as their commits say.

What the closing pass changed, with its run records:

- Clock slew at TT (`runs/clock_slew.rst`): both trees are built to a sink slew of 64 ps at SS,
  the 60 ps limit times the measured SS-to-TT ratio of 1.07, with 24-sink clusters; the top's
  worst clock pin went from 64.8 ps to 28.1 ps at TT.
- Static IR drop at the top (`runs/top_ir_drop.rst`): M7 straps astride the partitions'
  centre lines and an M8/M9 mesh at 10.8 um took the top's drop from 1.65% to 0.67%.
- Hold margin at FF, fitted wire RC and measured setup margins in every stage, and a gate
  before detailed routing that holds register data pins and clock gate enables to their own
  global-route margins; soft blockages over the channel between the partitions
  (`runs/closure_layout.rst`).
- The ECO stage runs in every build; on the closing layout it added a buffer on `presetn`,
  whose port buffer timing repair had taken out, and one slew buffer within its 10% margin.
- Tests that kill four mutant survivors; the three left have their reasons in
  `runs/mutants.rst`.

The run table is `runs/runs.csv` (`runs/README.rst`), failed runs included.

Known weaknesses, none of them a failing check: the bench takes 34.8 to 36.2 s in its own
runner under load, against a 40 s bar; fields 1 to 8 of the inverted table are written on
every commit but no output reads them, so no test can check them (two of the partition's
mutant survivors sit there); the flat skew of 91 ps leaves 9 ps to its 100 ps limit, and the
partitions' insertion of 300 to 302 ps leaves 48 ps to 350.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`,
default `/opt/orfs/flow`), the machine's sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the team's synthesis, place-and-route, simulation and
equivalence programs, which `tools/README.rst` lists with their versions and the steps they
run. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants on the top and on the partition, synthesis and placement of both levels, the placed-design and floorplan gates, early sign-off of both levels, equivalence of the placed partition; 12 steps passed in 964 s on a clean clone with an empty HOME (commit 09c38b5) |
| `make bench` | the top-level testbench, every run, in Verilator |
| `make model` | the Murphi models of the swap protocol and the lookup pipeline, with their fault variants |
| `make synth`, `make layout`, `make route`, `make gds` | the flow in stages; a stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff` |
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
