# Swallowtail-PME

Swallowtail-PME is the page migration engine of a flat two-tier memory controller. It
translates every fabric request in its 4.5 GB window to the tier that holds the page at that
moment (512 MB of HBM3, 4 GB of LPDDR5X), counts which slow pages are hot, and at each epoch
end swaps the hottest slow pages with cold fast ones, 64 bytes each way per cycle, while
traffic goes on. It is implemented in ASAP7 at 900 MHz as a partition (`pme_pod`, hardened
once and placed four times) and a top (`pme_top`): about 113,000 cells and 24 SRAMs.

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Figures are from the whole sign-off runs of commit 3749340 (partition, `runs/pme_pod_signoff.txt`)
and e91bf28 (top, `runs/pme_top_signoff.txt`), on the layouts built by the flow at commit e91bf28,
and from the project's own checks on the same layouts (`runs/project_checks.txt`). Timing is at
SS 0.63 V 100 C for setup and at FF for hold, with extracted parasitics, 5% derates and the
specification's uncertainty.

| target | limit | partition (`pme_pod`) | top (`pme_top`) |
| --- | --- | --- | --- |
| clock `clk` | 900 MHz (1.111 ns) | setup slack +68.7 ps | setup slack +85.2 ps |
| hold, SS and FF | not negative | +8.0 ps | +5.6 ps |
| insertion from the clock pin or port | 350 ps (partition), 595 ps (top) | 274 to 276 ps | 438 ps flat |
| skew | 80 ps per partition, 100 ps overall | 38 ps | 69 ps flat |
| cells | 48,000 and 34,000 ceilings, about 113,000 in all | 23,701 (112 tracker counters) | 17,068, with 4 x 23,701: 111,872 |
| SRAMs | 24 | 4 x 256x128 per partition | 8 x 64x256, 24 in all |
| SLVT share | at most 25% | 0.09% | 0.64% (0.23% over the design) |
| utilization in partitions | 53% | 53.7% | - |
| channels between partitions, outline | at most 12 um, about 3:2 | - | 10.7 um, die 410.3 x 274.6 um (1.49) |
| static IR drop | 1.0% partition, 1.5% top | 0.35% | 1.65% (missed, see Status) |
| router violations, DRC | none | 0, 0 | 0, 0 |
| requests per 1,000 cycles | at least 1,000 | 1,000 (bench) | 1,000 |
| copy bytes per 1,000 cycles per tier | at least 63,500 | 64,000 at swap-read latency 100 | 64,000 |
| fabric to tier latency | at most 8 cycles | 7 | 7 |
| coverage, lines and branches | 90% | 100%, 99.5% | 99.4%, 99.0% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 19 of 20 |
| wire capacitance estimate within 10% of extraction | 95% of nets over 20 um | 57.7% (missed) | not measured |
| 200 worst global-route paths within 5% of extracted delay | all | worst 1.6% | not measured |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL, 5 checks open |


Setup and hold slack in ps by mode and corner, from the same runs (extracted parasitics):

| level | func SS | func TT | func FF | shift SS | shift TT | shift FF |
| --- | --- | --- | --- | --- | --- | --- |
| `pme_pod` setup / hold | +68.7 / +17.5 | +170.5 / +13.4 | +198.3 / +8.0 | +5,634 / +17.5 | +5,745 / +13.4 | +5,806 / +8.0 |
| `pme_top` setup / hold | +85.2 / +7.2 | +219.2 / +8.0 | +288.4 / +5.6 | +337.5 / +7.2 | +404.2 / +8.0 | +434.4 / +5.6 |

| level | die | core area | routed wire | IR drop, worst rail | router violations |
| --- | --- | --- | --- | --- | --- |
| `pme_pod` | 198.7 x 93.7 um | 17,986 um2 | 166,275 um | 0.35% (2.2 mV) | 0 |
| `pme_top` | 410.3 x 274.6 um | 111,187 um2 | 785,932 um | 1.65% VDD, 1.57% VSS | 0 |

## Status

The partition is signed off: `signoff run signoff/pme_pod.toml` gave SIGNOFF PASS at commit
3749340, with every check passing or not applicable. The top is routed with no router
violations and has a GDS, but it is not signed off. Its first whole sign-off run (commit
e91bf28) failed on the slew of one hold-buffer net and of 19 clock pins at the typical corner,
the missing buffer on `apb_pready`, and static IR drop of 1.65% against the top's 1.5% share.
A scripted ECO stage on the routed top (`runs/top_eco.rst`) then cleared the slew and the port
buffer: electrical, slack and routing pass on its layout in an `--only` run, with hold at FF
down to +0.4 ps in the flow's own report. The clock slew at the typical corner fell to 60.9 ps on 2 of 7,549 pins, still over the 60 ps limit. No whole run has checked the ECO's
layout; `signoff/pending` lists what stays open with its figure and cause. The run also found 90 crossings and three
unread APB inputs without an entry in the configuration. They are listed now, with their
reasons, and the structure and crossing checks then passed on the same layout (`--only`
run, not a whole one). One of the block owner's two measured
flow results is missed: with the fitted wire RC, 57.7% of the partition's nets over 20 um
estimate their capacitance within 10% of extraction, against 95%, while the 200 worst paths
are within 1.6% of extracted delay. Neither result nor the stage margins has been measured
on the routed top yet.

The RTL is frozen at commit 8d48f8c, its last change: both levels meet the coverage and
mutant bars on it and both are laid out from it. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

What is closed:

- RTL of both levels, hand-written, at full size from the first synthesis (112 tracker
  counters, set at the first synthesis to bring the partition nearest 24,000 cells).
- The self-checking testbench (seven runs), the reference model, coverage and both mutant
  draws at both levels; the three throughput and latency goals.
- Murphi models of the swap protocol and the lookup pipeline (`make model`), which also find
  the faults of review findings DR-2, DR-3 and DR-6 when these are put back.
- Technology set-up from the kit, constraints by mode, synthesis, floorplan, power grids,
  scan insertion and stitching, clock trees, routing, GDS and views for both levels.
- Flat clock insertion and skew, utilization, channels, outline, SLVT share and flat timing
  across the hierarchy, by the project's own checks on the routed levels.

What is open is listed in `signoff/pending` with its figure and cause.


## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`,
default `/opt/orfs/flow`), the machine's sign-off command `signoff`, Verilator, Icarus
Verilog, OpenROAD and KLayout, and the team's synthesis, place-and-route, simulation and
equivalence programs, which `tools/README.rst` lists with their versions and the steps they
run. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants on the top and on the partition, synthesis and placement of both levels, the placed-design and floorplan gates, early sign-off of both levels, equivalence of the placed partition |
| `make bench` | the top-level testbench, every run, in Verilator |
| `make model` | the Murphi models of the swap protocol and the lookup pipeline, with their fault variants |
| `make synth`, `make layout`, `make route`, `make gds` | the flow in stages; a stage reruns only when the content of its inputs changes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff` |
| `make signoff` | every level to GDS, then `signoff run` on the partition and the top |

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
