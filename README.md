# Swallowtail-PME

Swallowtail-PME is the page migration engine of a flat two-tier memory controller. It
translates every fabric request in its 4.5 GB window to the tier that holds the page (512 MB of
HBM3, 4 GB of LPDDR5X), counts which slow pages are hot, and at each epoch end swaps the
hottest slow pages with cold fast ones, 64 bytes each way per cycle, while traffic goes on. It
is built in ASAP7 at 900 MHz as a partition (`pme_pod`, hardened once and placed four times)
and a top (`pme_top`), about 113,000 cells and 24 SRAMs. Later releases add an ECO top with
tier request counters (`pme_top_eco`), a 1.0 GHz speed grade (`pme_pod_1ghz`, `pme_top_1ghz`)
and a derivative with 128 tracker counters per pod (`pme_pod_t128`, `pme_top_t128`).

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Releases 1.0 to 1.4 are signed off. Release 1.4's release run (`make signoff` on a clean clone of
429c84f) gave SIGNOFF PASS at all seven levels and passed every project check, with the
derivative closed on its budgets by port group and its outline goals. Its hand-off sets are
delivered, timed and tested. The wire RC fit and the setup margins stay open.

| target | limit | `pme_pod` | `pme_top` | `pme_top_eco` | `pme_pod_1ghz` | `pme_top_1ghz` | `pme_pod_t128` | `pme_top_t128` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| setup slack at SS (ps, estimate: SRAM views typical only) | min 0 at 1.111 ns, grade 1.000 ns | +99.7 | +71.1 | +10.6 | +105.8 | +47.3 | +110.6 | +88.1 |
| hold slack at FF (ps, estimate: SRAM views typical only) | min 0 | +15.3 | +7.5 | +7.5 | +16.4 | +9.0 | +17.7 | +9.4 |
| clock insertion (ps) | max 350 partition, 595 flat | 280 | 451 | 454.1 | 320.6 | 509.3 | 288.2 | 449.0 |
| clock skew (ps) | max 80 partition, 100 flat | 43 | 71 | 74.4 | 35.8 | 80.6 | 47.3 | 67.4 |
| SLVT share | max 25% | 0.85% | 0.98% | 0.89% | 3.46% | 6.95% | 0.89% | 0.80% |
| cells | max 48,000 (57,600 derivative), 34,000 | 23,772 | 17,021 | +435 | 23,837 | 17,350 | 26,697 | 17,287 |
| die (um2), utilization | max 18,900, 114,000 (derivative 19,500, 117,500); 53% | 18,613, 54.3% | 112,662 | 112,662 | 18,613, 54.4% | 112,662 | 19,461, 54.4% | 116,874 |
| channels (um) | max 12 | - | 10.7 | - | - | 10.7 | - | 10.8 |
| static IR drop (estimate: SRAM power assumed) | max 1.0% partition, 1.5% top | 0.42% | 0.67% | 0.67% | 0.28% | 0.75% | 0.36% | 0.78% |
| flat setup / hold (ps, estimate: SRAM views typical only) | min 0 | - | +192.3 / +27.6 | +117.0 / +27.1 | - | +117.6 / +32.1 | - | +173.2 / +36.8 |
| wire capacitance within 10% | min 95% of nets over 20 um | 56.7% | 40.6% | - | 57.1% | 41.4% | 59.7% | 41.1% |
| 200 worst paths over 5% of delay | none | 0 | 35 | - | 15 | 6 | 0 | 10 |
| setup margins hold at sign-off | every endpoint | met | met, 3 shifts past | - | met | met, 6 shifts past | met, 8 shifts past | met |
| coverage, lines / branches | min 90% | 100 / 99.5% | 99.4 / 99.0% | 99.4 / 99.0% | 100 / 99.5% | 99.4 / 99.0% | 100 / 99.5% | 99.4 / 99.0% |
| mutants caught, all / control | min 26/30, 14/20 | 28/30, 19/20 | 29/30, 20/20 | 28/30, 20/20 | 28/30, 19/20 | 28/30, 20/20 | 28/30, 19/20 | 28/30, 20/20 |
| requests, copy bytes per 1,000 cycles; latency | min 1,000, 63,500; max 8 cycles | 1,000, 64,000; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 |
| sign-off (checks passed) | SIGNOFF PASS | PASS (28) | PASS (29) | PASS (30) | PASS (28) | PASS (29) | PASS (28) | PASS (29) |

Runs: the first five columns come from `make signoff` on a clean clone of 97adc13 (run table row 156; the same figures at 429c84f, row 198), with wire RC and margins from release 1.1's layouts of 0dc85c3 and, for the speed grade, from row 150. The derivative's columns: sign-off and project checks from row 198 (the same figures in rows 188 and 193), wire RC and margins from row 193, mutants from row 190.

A dash marks a figure a level does not have. Slack by mode and corner, power, area and
each release's full figures are in [Releases](runs/releases.rst).

## Releases

| release | commit | what changed | sign-off |
| --- | --- | --- | --- |
| 1.0 | 09c38b5 | first release of the partition and the top | SIGNOFF PASS |
| 1.1 | da7655f | stand-alone hand-off SDC, setup margins from every pass | SIGNOFF PASS |
| 1.2 | e575dfb | tier request counters by an ECO on the routed top | SIGNOFF PASS |
| 1.3 | 97adc13 | 1.0 GHz speed grade | SIGNOFF PASS |
| 1.4 | 429c84f | 128 tracker counters per pod, RTL frozen at 427aa61; budgets by port group | SIGNOFF PASS |

## Open

Rows are in [signoff/pending](signoff/pending), records in `runs/`.

- Release 1.1: wire capacitance within 10% for 56.7% and 40.6% of long nets (row `rc_capacitance_correlation`).
- Release 1.1: 35 of the top's 200 worst global-route paths over 5% of extracted delay (row `rc_path_correlation`).
- Release 1.1: 3 near-critical top endpoints past their setup margins (row `setup_margins`).
- Release 1.2: the ECO top takes 703.2 ps after `sts_init_done` against a 555 ps output budget (row `port_budgets`).
- Release 1.2: +10.6 ps setup slack (estimate: SRAM views typical only) on the counters' ripple carry, where moving one cell can fail routing ([Tier request counter ECO on the routed top](runs/eco_counters.rst)).
- Releases 1.2 to 1.4: mutant survivors that no test can catch ([Mutants of the top's bench](runs/mutants.rst)).
- Release 1.3: wire RC and margins (rows `rc_capacitance_correlation_1ghz`, `rc_path_correlation_1ghz`, `setup_margins_1ghz`).
- Release 1.3: the speed grade's top takes up to 563.5 ps after three partition outputs against 500 ps (row `port_budgets_1ghz`).
- Release 1.3: the top's closing steps were tuned on one draw each ([Closing the 1.0 GHz speed grade](runs/speed_grade.rst)).
- Release 1.4: wire RC and margins (rows `rc_capacitance_correlation_t128`, `rc_path_correlation_t128`, `setup_margins_t128`).
- CI: the early runs of the speed grade's and the derivative's tops keep their partitions as black boxes (no views in CI).

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`, default
`/opt/orfs/flow`), the machine's command `signoff`, which is the project's sign-off,
Verilator, Icarus Verilog, OpenROAD and KLayout, and the team's synthesis, place-and-route,
simulation and equivalence programs, which `tools/README.rst` lists with their versions and the
steps they run. Make, Python 3, gzip and patch are needed too (CI installs them). `make model`
also needs Rumur (Debian package `rumur`). `make eco`, and with it `make handoff` and `make
signoff`, needs the Python package python-sat (`python3 -m pip install python-sat`, 1.9.dev24
in the closing run).

| command | what it does |
| --- | --- |
| `make test` | what CI runs (`.ci/run`), 15 steps, with early sign-off of all seven levels |
| `make bench` | the top-level testbench |
| `make model` | the Murphi models |
| `make synth` | technology set-up and synthesis |
| `make layout` | floorplan to detailed placement |
| `make route` | clock tree, routing, partition views |
| `make gds` | GDS of both levels |
| `make eco` | the tier request counter ECO, to GDS |
| `make grade` | the speed grade to GDS, in `build/1ghz` |
| `make t128` | the derivative to GDS, in `build/t128` |
| `make handoff` | hand-off views of release 1.2, the speed grade and the derivative, timed |
| `make handoff-test` | the hand-off seen to fail on bad inputs |
| `make signoff` | all seven levels to GDS, sign-off and project checks |
| `make -f flow/speed_grade_checks.mk grade-correlation` | the speed grade's wire RC and margins; `grade-budgets` its port budgets |
| `make -f flow/t128_checks.mk t128-correlation` | the same for the derivative; `t128-budgets` its port budgets |
| `make clean` | empties `build/` |

[Releases](runs/releases.rst), section "Make targets and CI", describes each target in full.
The specification and the other design documents are in `doc/`.
