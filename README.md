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
Release 1.4, in progress, adds a derivative of release 1.2 with 128 tracker counters per pod
(`pme_pod_t128`, `pme_top_t128`), built from its own patch with a larger partition outline.

<img src="runs/pme_top_small.png" alt="routed top level" width="400">

## Targets and results

Release 1.3 is signed off: SIGNOFF PASS at all five levels in one run, and every project check
passed on all three tops. The figures come from release 1.3's `make signoff` on a clean clone of
commit 97adc13 with an empty build folder (2026-12-24, 6,623 s, run table row 156): every level
rebuilt from the RTL to GDS, `signoff run --record` on each level in both modes
(`runs/*_signoff.txt`, `runs/signoff.csv`) and the project's checks on every top
(`runs/project_checks.txt`). `make signoff` on a clean clone of 9c189af (row 164) rebuilt every
level byte-identical and gave the same verdicts and figures. The wire RC and margin figures of
`pme_pod` and `pme_top` are release 1.1's, from `tech/correlation.mk` on the layouts of 0dc85c3,
which these runs rebuilt unchanged; those of the speed grade come from `make -f
flow/speed_grade_checks.mk grade-correlation` on layouts equal to the closing run's (row 150).
Setup is at SS 0.63 V 100 C and hold at FF, with extracted parasitics, 5% derates and the
specification's uncertainty. Slack by mode and corner, area, wire length, the hand-off's own
timing and the detail of each release are in `runs/releases.rst`.

The derivative's two columns come from `make signoff` on a clean clone of 427aa61, the commit
that froze its RTL (run table row 178): SIGNOFF PASS for `pme_pod_t128` and `pme_top_t128`,
its first full pass, with `runs/pme_pod_t128_signoff.txt` and `runs/pme_top_t128_signoff.txt`.
Its project checks ran in that clone (`make -f flow/t128_checks.mk t128-checks`, row 179,
every check passed) and its wire RC and margin figures come from the first pass (row 171),
whose sign-off figures that run reproduced; `runs/t128_first_pass.rst` gives the detail. The
mutant figures are those of that run; the tests added since for its survivors are in
`runs/mutants.rst`. The same run rebuilt the five earlier
levels equal to their digest record (15 of 15) and gave SIGNOFF PASS again at all of them
(`pme_pod` 27, `pme_top` 28, `pme_top_eco` 29, `pme_pod_1ghz` 27, `pme_top_1ghz` 28 passed:
the lock comparison does not apply in a clone outside the project's working folder, where
`signoff lock` passed), with figures recorded in `runs/signoff.csv` equal to those above; its
cases (digest changes, late stop write, missing pin, 16-cycle epochs) passed. The session ended
it during the project checks that follow the sign-off runs, so in that run the checks of the
frozen, ECO and speed grade tops did not run; on those levels they stand from the runs named
above, on layouts that this run rebuilt identical.

| target | limit | `pme_pod` | `pme_top` | `pme_top_eco` | `pme_pod_1ghz` | `pme_top_1ghz` | `pme_pod_t128` | `pme_top_t128` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clock `clk`, setup slack | 900 MHz (1.111 ns); 1.0 GHz (1.000 ns) for the speed grade | +99.7 ps | +71.1 ps | +10.6 ps | +105.8 ps | +47.3 ps | +114.5 ps | +94.9 ps |
| hold, every corner | not negative | +15.3 ps (FF) | +7.5 ps (FF) | +7.5 ps (FF) | +16.4 ps | +9.0 ps | +17.0 ps (FF) | +9.4 ps (FF) |
| clock slew at TT | 60 ps | 25.8 ps | 30.1 ps | 33.3 ps | 28.8 ps | 28.4 ps | 27.2 ps | 31.8 ps |
| insertion, from each partition's clock pin and flat from the top's port | 350 ps, 595 ps | 279 to 280 ps | 451 ps flat | 454.1 ps flat | 320.4 to 320.6 ps | 509.3 ps flat | 278.7 to 279.4 ps | 451.0 ps flat |
| skew, per partition and overall | 80 ps, 100 ps | 43 ps | 71 ps flat | 74.4 ps flat | 35.8 ps | 80.6 ps flat | 39.0 ps | 66.3 ps flat |
| SLVT share | at most 25% | 0.85% | 0.98% (0.89% over the design) | 0.89% over the design | 3.46% | 6.95% (4.33% over the design) | 1.16% | 1.91% (1.34% over the design) |
| cells, SRAMs | 48,000 and 34,000 ceilings, about 113,000 in all; 24 SRAMs | 23,772 (112 tracker counters); 4 x 256x128 | 17,021, with 4 x 23,772: 112,079; 8 x 64x256, 24 in all | 435 added to the frozen top, 0 moved | 23,837 | 17,350 (112,668 with the partitions) | 26,430 (128 tracker counters) | 17,287 (122,977 with the partitions) |
| outline and utilization | at most 18,900 and 114,000 um2, about 3:2; 53% in partitions | 198.7 x 93.7 um (18,613 um2), 54.3% | 410.3 x 274.6 um (112,662 um2, 1.49) | 112,662 um2 | 198.7 x 93.7 um (18,613 um2), 54.4% | 410.3 x 274.6 um (112,662 um2) | 203.0 x 95.9 um (19,461 um2), 54.2%; no outline goal yet | 419.0 x 278.9 um (116,874 um2, 1.50) |
| channels between partitions | at most 12 um | - | 10.7 um | - | - | 10.7 um | - | 10.8 um |
| power at SS (workload run) | none set | 17.6 mW | 123.8 mW, partitions included | 123.8 mW | 19.5 mW | 137.9 mW, partitions included | 17.6 mW | 124.8 mW, partitions included |
| static IR drop | 1.0% partition, 1.5% top | 0.42% (2.7 mV) | 0.67% (4.2 mV) | 0.67% (4.2 mV) | 0.28% (1.8 mV) | 0.75% (4.7 mV) | 0.39% (2.5 mV) | 0.68% (4.3 mV) |
| router violations, DRC | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| flat timing, func SS setup / FF hold | not negative | - | +192.3 / +27.6 ps | +117.0 / +27.1 ps | - | +117.6 / +32.1 ps | - | +170.8 / +29.9 ps |
| scan shift, every chain | all flops | - | 24 chains, 25,897 flops | 24 chains, 25,963 flops | - | 24 chains, 25,963 flops | - | 24 chains, 27,879 flops |
| wire capacitance within 10% of extraction | 95% of nets over 20 um | 56.7% (missed) | 40.6% (missed) | - | 57.1% (missed) | 41.4% (missed) | 56.5% (missed) | 45.9% (missed) |
| 200 worst global-route paths within 5% of extracted delay | all | all, worst 2.5% | 35 over, worst 16.7% (missed) | - | 15 over (missed) | 6 over (missed) | all, worst 2.8% | 14 over, worst 12.9% (missed) |
| setup margins: each endpoint that meets its margin meets sign-off | every endpoint | met, no shift past a margin | met, 3 near-critical shifts past their margins | - | met, no shift past a margin | met, 6 near-critical shifts past their margins | met, 2 near-critical shifts past their margins | met, 4 near-critical shifts past their margins |
| coverage, lines and branches; mutants caught, all and control | 90%; 26 of 30, 14 of 20 | 100%, 99.5%; 28 of 30, 19 of 20 | 99.4%, 99.0%; 29 of 30, 20 of 20 | 99.4%, 99.0%; 28 of 30, 20 of 20 | 100%, 99.5%; 28 of 30, 19 of 20 | 99.4%, 99.0%; 28 of 30, 20 of 20 | 100%, 99.5%; 26 of 30, 19 of 20 (28 of 30, 19 of 20 with the tests added at 98fd98f) | 99.4%, 99.0%; 27 of 30, 18 of 20 (28 of 30, 19 of 20 with the tests added at 98fd98f) |
| requests, copy bytes per tier per 1,000 cycles; fabric to tier latency | at least 1,000 and 63,500; at most 8 cycles | 1,000 (bench), 64,000 at swap-read latency 100; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 | 1,000, 64,000; 7 (bench at 1.000 ns) | 1,000, 64,000; 7 (bench at 1.000 ns) | 1,000, 64,000; 7 | 1,000, 64,000; 7 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (26 passed) | SIGNOFF PASS (28 passed) |

A dash marks a figure that the table does not hold. Flat timing, scan shift and channels are
measured on a top with its partitions, so the partition columns have none. The ECO top
keeps the frozen top's outline and partitions, which its sign-off checks as frozen, and its wire
RC and margins were not measured apart from the frozen top's (`pme_top` column).

## Releases

| release | commit | what changed | partition | top | run that gave the verdicts |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 09c38b5 | first signed-off release of both levels | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 3209f1a, then `signoff run --release` on that build |
| 1.1 | da7655f | stand-alone hand-off SDC timed from the delivered files, Liberty and SPEF from one extraction, clock gate latency at placement, setup margins from every measured pass | SIGNOFF PASS | SIGNOFF PASS | `make signoff` on a clean clone of 0dc85c3, then `make handoff` on that build |
| 1.2 | e575dfb (records of the run on 8176b92) | tier request counters `HBM_REQUESTS` and `LP_REQUESTS` by an ECO on the routed top: patched RTL and bench in `eco/`, derived netlist change applied to the routed database, hand-off of the partition and the ECO top | SIGNOFF PASS | SIGNOFF PASS (frozen top), SIGNOFF PASS (ECO top) | `make signoff` on a clean clone of 8176b92, then `make handoff` and `make handoff-test` on that build |
| 1.3 | 97adc13 (records in 4b014e6) | 1.0 GHz speed grade of release 1.2 as `pme_pod_1ghz` and `pme_top_1ghz`, from the patched RTL with constraints at 1.000 ns and the top's own steps, its bench patched for the epoch pulse sequence at 1.000 ns, its hand-off as a separate set; release 1.2's levels rebuilt equal to their record | SIGNOFF PASS (`pme_pod`, `pme_pod_1ghz`) | SIGNOFF PASS (`pme_top`, `pme_top_eco`, `pme_top_1ghz`) | `make signoff` on a clean clone of 97adc13, then `make handoff` and `make handoff-test` on that build |
| 1.4 | in progress (RTL frozen at 427aa61) | derivative of release 1.2 with 128 tracker counters per pod, as `pme_pod_t128` and `pme_top_t128`, from its own patch (`eco/tracker_counters_128.patch`) with a larger partition outline | SIGNOFF PASS (`pme_pod_t128`, first full pass) | SIGNOFF PASS (`pme_top_t128`, first full pass) | `make signoff` on a clean clone of 427aa61 |

The repository keeps its main branch only, and a release is named by its commit.

## Open

All five levels of release 1.3 pass sign-off. The items below stay open, each with its figures
and cause in the `signoff/pending` row and the run record named after it.

- Release 1.1: wire capacitance estimates are within 10% of extraction for 56.7% and 40.6% of long nets against 95% (row `rc_capacitance_correlation`, `runs/rc_correlation.rst`).
- Release 1.1: 35 of the top's 200 worst global-route paths are over 5% of extracted delay (row `rc_path_correlation`, `runs/rc_correlation.rst` and `runs/top_route_plan.rst`).
- Release 1.1: 3 near-critical top endpoints shifted past their setup margins (row `setup_margins`, `runs/setup_margins.rst`).
- Release 1.2: the ECO top's setup slack is +10.6 ps on the counters' ripple carry, and a change that moves one cell of its stage can fail detailed routing (no pending row, since it passes, `runs/eco_counters.rst`).
- Releases 1.2 and 1.3: some mutants survive with no test that can catch them, such as `lp_requests[31]` stuck at 0 and `inverted_same_word` stuck at 1 (no pending row, since the bars are met, `runs/mutants.rst`, sections "Survivors that stay" and "Speed grade, release 1.3").
- Release 1.3: the speed grade's wire RC and setup margins miss as release 1.1's do (rows `rc_capacitance_correlation_1ghz`, `rc_path_correlation_1ghz` and `setup_margins_1ghz`, `runs/runs.csv` row 150), and `make signoff` does not run this check.
- Release 1.3: the speed grade's top takes more than the partition's 500 ps output budget after `xlt_tier`, `xlt_valid` and `sts_swap_active`, and those crossings rest on the flat timing check (row `port_budgets_1ghz`, `runs/speed_grade_paths.rst`, section "On the speed grade's own layouts").
- Release 1.3: the speed grade top's own closing steps for the tier ready inputs were tuned on one draw each (no pending row, since they pass, `runs/speed_grade.rst`).
- Release 1.4: the derivative's first full pass keeps release 1.2's port budget split, and its top takes more than the partition's 555 ps output budget after seven outputs, at least 157.4 ps of room in all (row `port_budgets_t128`, `runs/t128_first_pass.rst`, section "Budgets by port group"); the budgets by port group set from it take effect with the next layouts. Release 1.2's own miss, 703.2 ps after `sts_init_done` at the ECO top, is row `port_budgets`.
- Release 1.4: the derivative's wire RC and setup margins miss as release 1.1's do (rows `rc_capacitance_correlation_t128`, `rc_path_correlation_t128` and `setup_margins_t128`, `runs/t128_first_pass.rst`), and `make signoff` does not run these checks.
- Release 1.4: mutants on the derivative's copy meet their bars (28 of 30 and 19 of 20 on both levels at 98fd98f); the survivors that stay, the APB reset synchronizer's scan mode bypass, whose behaviour at the ports the specification does not define, and release 1.2's equivalents, are in `runs/mutants.rst`, section "128-counter derivative, release 1.4".
- Release 1.4: the derivative has no outline goals in its limits yet, no hand-off views, and its closure with the budgets by port group is still to come.
- Release 1.4: the last `make signoff` (427aa61, row 178) signed off all seven levels but was ended before the project checks of the frozen, ECO and speed grade tops; those checks stand from rows 156 and 164 on layouts rebuilt identical.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed (`$FLOW_HOME`,
default `/opt/orfs/flow`), the machine's sign-off command `signoff`, which is the project's
sign-off, Verilator, Icarus Verilog, OpenROAD and KLayout, and the team's synthesis,
place-and-route, simulation and equivalence programs, which `tools/README.rst` lists with their
versions and the steps they run. Make, Python 3, gzip and patch are needed too (CI installs
them). `make model` also needs Rumur (Debian package `rumur`). `make eco`, and with it `make
handoff` and `make signoff`, needs the Python package python-sat (`python3 -m pip install
python-sat`, 1.9.dev24 in the closing run).

| command | what it does |
| --- | --- | --- | --- |
| `make test` | what CI runs (`.ci/run`), 19 steps: lock, design, bench, coverage and mutants on the top and on the partition, synthesis and placement of both levels, the placed-design and floorplan gates, each seen to fail on a bad input, early sign-off of both levels, equivalence of the placed partition, the ECO top's lock, description and bench on its patched copy, the speed grade's descriptions and its top's bench at 1.000 ns on its patched copy, the speed grade's partition through placement with early sign-off and its pin stage seen to stop on a pin list without a pin, the derivative's descriptions and its top's bench on its patched copy, and the derivative bench's tracker groups run seen to fail on a copy with 16-cycle epochs. The speed grade's late stop case moved from CI to `make signoff` to make room for the derivative's steps. 19 of 19 passed on a clean clone of 98fd98f with an empty HOME and a cleared environment in 3,193 s, on a machine loaded by a sign-off run beside it (run table row 182); 17 steps took 946 s at 4b014e6 on an idle machine |
| `make bench` | the top-level testbench, every run, in Verilator |
| `make model` | the Murphi models of the swap protocol and the lookup pipeline, with their fault variants |
| `make synth` | the technology set-up (corner library sets and cell lists), synthesis of both levels, and a cell report of each netlist that fails on an SLVT share over 25% |
| `make layout` | floorplan to detailed placement of both levels |
| `make route` | clock tree, routing and the partition's views |
| `make gds` | GDS of both levels; in each of these four a stage reruns only when the content of its inputs changes |
| `make eco` | the tier request counter ECO on the frozen top's final layout, to its GDS |
| `make grade` | the 1.0 GHz speed grade's partition and top from the patched RTL to GDS, in `build/1ghz` (`flow/speed_grade.mk`) |
| `make t128` | release 1.4's partition and top from the patched RTL with the 128-counter patch to GDS, in `build/t128` (`flow/t128.mk`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of the partition and the ECO top into `build/handoff`, and of the speed grade's partition and top into `build/handoff-1ghz`, then each level timed from its own set alone in every mode and corner |
| `make handoff-test` | the hand-off seen to fail on a build with a view missing or the ECO top's pre-ECO layout and on SDCs that name a missing port or leave an endpoint unconstrained, and each top's GDS seen to hold its own partition and not the other grade's |
| `make signoff` | all seven levels to GDS, the rebuilt levels of releases 1.2 and 1.3 compared with their committed digests (`scripts/release_digest.py`, seen to fail on changed copies), the speed grade bench's epoch pulse check seen to fail on a bad copy, the speed grade partition's pin stage seen to stop on a pin list without a pin, the derivative bench's tracker groups run seen to fail on a copy with 16-cycle epochs, `signoff run --record` on each level in turn (the derivative's first), and every project check on every top; fails if any step fails |
| `make -f flow/speed_grade_checks.mk grade-correlation` | the speed grade's wire RC and setup margin checks on both of its levels, after `make grade` |
| `make -f flow/speed_grade_checks.mk grade-budgets` | after a sign-off run of `pme_top_1ghz`: what the speed grade's top takes at each partition pin against the partition's port budgets (`scripts/budget_match.py`), first seen to fail on bad copies of its log |
| `make -f flow/t128_checks.mk t128-correlation` | the derivative's wire RC and setup margin checks on both of its levels, after `make t128` |
| `make -f flow/t128_checks.mk t128-budgets` | after sign-off runs of both derivative levels: both sides of every crossing against the partition's port budgets (`scripts/budgets.mk`, `scripts/budget_match.py`) |
| `make clean` | removes everything in `build/` |

`build/` holds every result and may be a link to a cache folder, whose contents `make clean`
removes. The project's own checks (scan shift, clock insertion and skew, flat timing, floorplan
figures, SLVT share, four-state outputs after reset, wire RC and margins) are in
`scripts/checks.mk`, `tools/xcheck.sh` and `tech/correlation.mk`, and run on the speed grade by
`flow/speed_grade_checks.mk`; `scripts/selftest.sh` shows each of them failing on a bad input.

## Documents

The specification (with the floorplan and clocking), the interface specification (ports,
registers and every case where requests meet), the integration notes (what the memory
controllers and the chip must provide), the design review and the review that follows its
findings to their tests are in `doc/`. `runs/` holds the run table, a record of each run that
decided something, and the release record.
