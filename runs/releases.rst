Releases
========

This record keeps the sign-off figures of each release of Swallowtail-PME, with the run and
commit that gave them. The repository keeps its main branch only, and a release is named by its
commit. The README gives one short line per release and the figures of every level in one table;
this record gives the full entries, the runs behind them and what stays open.

The RTL and testbench of release 1.1 are held in the lock. Release 1.2's change exists only as
the patch, and the speed grade is built from the same patched copy with its bench patch on top.

Release table
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 14 38 14 14 14

   * - release
     - commit
     - what changed
     - partition
     - top
     - run that gave the verdicts
   * - 1.0
     - 09c38b5
     - first signed-off release of both levels
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``make signoff`` on a clean clone of 3209f1a, then ``signoff run --release`` on that build
   * - 1.1
     - da7655f
     - stand-alone hand-off SDC timed from the delivered files, Liberty and SPEF from one
       extraction, clock gate latency at placement, setup margins from every measured pass
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``make signoff`` on a clean clone of 0dc85c3, then ``make handoff`` on that build
   * - 1.2
     - e575dfb (records of the run on 8176b92)
     - tier request counters ``HBM_REQUESTS`` and ``LP_REQUESTS`` by an ECO on the routed top:
       patched RTL and bench in ``eco/``, derived netlist change applied to the routed database,
       hand-off of the partition and the ECO top
     - SIGNOFF PASS
     - SIGNOFF PASS (frozen top), SIGNOFF PASS (ECO top)
     - ``make signoff`` on a clean clone of 8176b92, then ``make handoff`` and ``make
       handoff-test`` on that build
   * - 1.3
     - 97adc13 (records in 4b014e6)
     - 1.0 GHz speed grade of release 1.2 as ``pme_pod_1ghz`` and ``pme_top_1ghz``, from the
       patched RTL with constraints at 1.000 ns and the top's own steps, its bench patched for
       the epoch pulse sequence at 1.000 ns, its hand-off as a separate set; release 1.2's
       levels rebuilt equal to their record
     - SIGNOFF PASS (``pme_pod``, ``pme_pod_1ghz``)
     - SIGNOFF PASS (``pme_top``, ``pme_top_eco``, ``pme_top_1ghz``)
     - ``make signoff`` on a clean clone of 97adc13, then ``make handoff`` and ``make
       handoff-test`` on that build
   * - 1.4
     - 429c84f (RTL frozen at 427aa61)
     - derivative of release 1.2 with 128 tracker counters per pod, as ``pme_pod_t128`` and
       ``pme_top_t128``, from its own patch (``eco/tracker_counters_128.patch``) with a larger
       partition outline
     - SIGNOFF PASS (``pme_pod_t128``)
     - SIGNOFF PASS (``pme_top_t128``)
     - ``make signoff`` on a clean clone of 429c84f, then ``make handoff`` and ``make
       handoff-test`` on that build

Release 1.4: the 128-counter derivative
---------------------------------------

Release 1.4 (commit 429c84f) adds a derivative of release 1.2 with 128 tracker counters per pod,
signed off as ``pme_pod_t128`` and ``pme_top_t128``. It is built from its own patch
(``eco/tracker_counters_128.patch``), applied after the counter patch to the derivative's own
copy, with a larger partition outline (specification, section "128-counter derivative"). Its
RTL was frozen at commit 427aa61.

First full sign-off
~~~~~~~~~~~~~~~~~~~

The derivative's figures come from ``make signoff`` on a clean clone of 427aa61, the commit that
froze its RTL (run table row 178). It gave SIGNOFF PASS for ``pme_pod_t128`` and
``pme_top_t128``, their first full pass, with the reports ``runs/pme_pod_t128_signoff.txt`` and
``runs/pme_top_t128_signoff.txt``. Its project checks ran in that clone (``make -f
flow/t128_checks.mk t128-checks``, row 179), and every check passed. Its wire RC and margin
figures come from the first pass (``make -f flow/t128_checks.mk t128-correlation``, row 171),
whose sign-off figures row 178 reproduced. The mutant figures are row 178's. The tests added at
98fd98f for its survivors bring both levels to 28 of 30 and 19 of 20 (rows 183 and 184, record
"Mutants of the top's bench", section "128-counter derivative, release 1.4"). The record "First
full pass of the 128-counter derivative" gives the detail. In that run the derivative's limits
held a partition cell ceiling of 57,600 and no outline goal.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - target
     - limit
     - partition (``pme_pod_t128``)
     - top (``pme_top_t128``)
   * - clock ``clk``, setup slack (estimate: SRAM views typical only)
     - 900 MHz (1.111 ns)
     - +114.5 ps
     - +94.9 ps
   * - hold slack, every corner (estimate: SRAM views typical only)
     - not negative
     - +17.0 ps (FF)
     - +9.4 ps (FF)
   * - clock slew at TT
     - 60 ps
     - 27.2 ps
     - 31.8 ps
   * - insertion, from each partition's clock pin and flat from the top's port
     - 350 ps, 595 ps
     - 278.7 to 279.4 ps
     - 451.0 ps flat
   * - skew, per partition and overall
     - 80 ps, 100 ps
     - 39.0 ps
     - 66.3 ps flat
   * - SLVT share
     - at most 25%
     - 1.16%
     - 1.91% (1.34% over the design)
   * - cells, SRAMs
     - 57,600 and 34,000 ceilings; 24 SRAMs
     - 26,430 (128 tracker counters); 4 x 256x128
     - 17,287 (122,977 with the partitions); 8 x 64x256
   * - outline and utilization
     - about 3:2; 53% in partitions
     - 203.0 x 95.9 um (19,461 um2), 54.2%
     - 419.0 x 278.9 um (116,874 um2, 1.50)
   * - channels between partitions
     - at most 12 um
     - -
     - 10.8 um
   * - power at SS (workload run; estimate: SRAM power assumed)
     - none set
     - 17.6 mW
     - 124.8 mW, partitions included
   * - static IR drop (estimate: SRAM power assumed)
     - 1.0% partition, 1.5% top
     - 0.39% (2.5 mV)
     - 0.68% (4.3 mV)
   * - router violations, DRC
     - none
     - 0, 0
     - 0, 0
   * - flat timing, func SS setup / FF hold (estimate: SRAM views typical only)
     - not negative
     - -
     - +170.8 / +29.9 ps
   * - scan shift, every chain
     - all flops
     - -
     - 24 chains, 27,879 flops
   * - wire capacitance within 10% of extraction
     - 95% of nets over 20 um
     - 56.5% (missed)
     - 45.9% (missed)
   * - 200 worst global-route paths within 5% of extracted delay
     - all
     - all, worst 2.8%
     - 14 over, worst 12.9% (missed)
   * - setup margins: each endpoint that meets its margin meets sign-off
     - every endpoint
     - met, 2 near-critical shifts past their margins
     - met, 4 near-critical shifts past their margins
   * - coverage, lines and branches
     - 90%
     - 100%, 99.5%
     - 99.4%, 99.0%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20 (28 of 30, 19 of 20 with the tests added at 98fd98f)
     - 27 of 30, 18 of 20 (28 of 30, 19 of 20 with the tests added at 98fd98f)
   * - requests, copy bytes per tier per 1,000 cycles; fabric to tier latency
     - at least 1,000 and 63,500; at most 8 cycles
     - 1,000, 64,000; 7
     - 1,000, 64,000; 7
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (26 passed)
     - SIGNOFF PASS (28 passed)

Flat timing, scan shift and channels are measured on the top with its partitions, so the
partition column has none.

Earlier levels in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same run rebuilt the five earlier levels equal to their digest record (15 of 15) and gave
SIGNOFF PASS again at all of them: ``pme_pod`` with 27 checks passed, ``pme_top`` 28,
``pme_top_eco`` 29, ``pme_pod_1ghz`` 27 and ``pme_top_1ghz`` 28. The lock comparison does not
apply in a clone outside the project's working folder, where ``signoff lock`` passed. The
figures that the run recorded in ``runs/signoff.csv`` equal those of release 1.3's closing run,
and its cases (digest changes, late stop write, missing pin, 16-cycle epochs) passed. The run
was ended during the project checks that follow the sign-off runs, so the checks of the frozen,
ECO and speed grade tops did not run in it. On those levels they stand from rows 156 and 164,
on layouts that this run rebuilt identical.

What stays open in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative was closed with its budgets by port group and its outline goals (run record
"Closure of the 128-counter derivative", rows 185 to 193). Its partition's constraints and
sign-off configuration carry the budgets, its top's layout stages take the partition's budgeted
clock-to-output, the budget comparison passed on its closing layouts (row 188), its partition
signed off (29 passed), and its hand-off set was delivered, timed and tested (rows 191, 192).
Open:

- Release: ``make signoff`` on a clean clone of 429c84f (row 198, 14,142 s) gave SIGNOFF PASS at
  all seven levels (the derivative's top 29 passed, +88.1 ps setup at SS and +9.4 ps hold at FF,
  estimates: SRAM views typical only; 124.3 mW and IR drop 0.78%, estimates: SRAM power assumed)
  and passed every other step but the wire RC and margin step, which is open on its rows below;
  the record "Closure of the 128-counter derivative", section "Release run at 429c84f", lists its
  steps. ``make
  handoff`` on that build delivered and timed all three sets (row 199), and ``make
  handoff-test`` passed (row 200). A CI dry run of 54ae2dc, which differs from 429c84f in
  records only, passed 15 of 15 steps in 1,107 s alone on the machine (row 197).
- The derivative's wire RC and setup margins miss as release 1.1's do (rows
  ``rc_capacitance_correlation_t128``, ``rc_path_correlation_t128`` and ``setup_margins_t128``,
  with the closing layouts' figures of row 193).
- Mutant survivors: release 1.2's equivalents (record "Mutants of the top's bench"). The APB
  reset synchronizer's scan mode survivor is caught by the capture step (row 190).
- In simulation the kit's model of the asynchronous reset flop releases both synchronizer
  stages on one edge, so the bench accepts capture one or two edges sooner than functional
  operation where the specification gives two (record "Mutants of the top's bench").

Release 1.3: the 1.0 GHz speed grade
------------------------------------

Release 1.3 (commit 97adc13, records in 4b014e6) adds a 1.0 GHz speed grade of release 1.2,
implemented again from the patched RTL with the same floorplan and hierarchy as ``pme_pod_1ghz``
and ``pme_top_1ghz``, whose hand-off is a separate set under the same cell names. Its closing run
also rebuilt and signed off the three levels of release 1.2.

Closing run
~~~~~~~~~~~

Every figure in this record comes from release 1.3's ``make signoff`` on a clean clone of commit
97adc13 with an empty build folder (2026-12-24, from 07:27 UTC, 6,623 s, run table row 156),
unless its own paragraph names another run. All five levels were rebuilt from the RTL to GDS,
the rebuilt release 1.2 levels were compared with the record of release 1.2's own clean build (9
of 9 digests equal), ``signoff run --record`` ran whole on each level in both modes
(``runs/*_signoff.txt``, ``runs/signoff.csv``) and the project's own checks ran on every top
(``runs/project_checks.txt``). Then ``make handoff`` and ``make handoff-test`` ran on that build
(``runs/handoff.txt``). Timing is at SS 0.63 V 100 C for setup and at FF for hold, with
extracted parasitics, 5% derates and the specification's uncertainty.

``make signoff`` on a clean clone of commit 9c189af, which keeps the speed grade partition's pins
from that layout, rebuilt every level byte-identical to 97adc13's (9 of 9 release 1.2 digests
equal, the speed grade's netlists, views and final DEFs equal) and gave the same verdicts and
figures in all five sign-offs (2026-12-24, from 14:33 UTC, run table row 164). Only the bench's
simulation times differ. Its project checks on the frozen top and the ECO top passed. Those on
the speed grade's top were still running when the run was recorded, and ``make handoff`` was not
run again at 9c189af.

Release 1.3 is signed off. Its ``make signoff`` on a clean clone of commit 97adc13 rebuilt the
release 1.2 levels equal to their record (9 of 9 digests) and gave SIGNOFF PASS for all five
levels in that one run: ``pme_pod`` (28 passed), ``pme_top`` (29), ``pme_top_eco`` (30),
``pme_pod_1ghz`` (28) and ``pme_top_1ghz`` (29). Every project check passed on all three tops,
and ``make handoff`` and ``make handoff-test`` passed on that build.

ECO top and speed grade
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 21 21 22

   * - target
     - limit
     - ECO top (``pme_top_eco``, release 1.2)
     - speed grade partition (``pme_pod_1ghz``)
     - speed grade top (``pme_top_1ghz``)
   * - clock ``clk``, setup slack (estimate: SRAM views typical only)
     - 900 MHz (1.111 ns); 1.0 GHz (1.000 ns) for the speed grade
     - +10.6 ps (SS), +10.6 ps from the delivered files
     - +105.8 ps, +106.5 ps from the delivered files
     - +47.3 ps, +47.4 ps from the delivered files
   * - hold slack, every corner (estimate: SRAM views typical only)
     - not negative
     - +7.5 ps (FF)
     - +16.4 ps
     - +9.0 ps
   * - clock slew at TT
     - 60 ps
     - 33.3 ps
     - 28.8 ps
     - 28.4 ps
   * - insertion, flat from the port and in each partition
     - 595 ps, 350 ps
     - 454.1 ps
     - 320.4 to 320.6 ps from each clock pin
     - 509.3 ps flat
   * - skew, per partition and overall
     - 80 ps, 100 ps
     - 74.4 ps flat
     - 35.8 ps
     - 80.6 ps flat
   * - SLVT share
     - at most 25%
     - 0.89% over the design
     - 3.46%
     - 6.95% (4.33% over the design)
   * - cells
     - 48,000 and 34,000 ceilings
     - 435 added to the frozen top, 0 moved
     - 23,837
     - 17,350 (112,668 with the partitions)
   * - area
     - 18,900 and 114,000 um2
     - 112,662 um2
     - 198.7 x 93.7 um (18,613 um2), utilization 54.4%
     - 410.3 x 274.6 um (112,662 um2), channels 10.7 um
   * - power at SS (workload run; estimate: SRAM power assumed)
     - none set
     - 123.8 mW
     - 19.5 mW
     - 137.9 mW, partitions included
   * - static IR drop (estimate: SRAM power assumed)
     - 1.0% partition, 1.5% top
     - 0.67% (4.2 mV)
     - 0.28% (1.8 mV)
     - 0.75% (4.7 mV)
   * - router violations, DRC
     - none
     - 0, 0
     - 0, 0
     - 0, 0
   * - flat timing, func SS setup / FF hold (estimate: SRAM views typical only)
     - not negative
     - +117.0 / +27.1 ps
     - -
     - +117.6 / +32.1 ps
   * - scan shift, every chain
     - all flops
     - 24 chains, 25,963 flops
     - -
     - 24 chains, 25,963 flops
   * - wire RC: nets within 10%, paths over 5%; setup margins
     - 95%, none; every endpoint
     - release 1.1's top's rows (section "Release 1.1: the partition and the frozen top")
     - 57.1%, 15 (missed); met, no shift past a margin
     - 41.4%, 6 (missed); met, 6 near-critical shifts past their margins
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 99.4% lines, 99.0% branches; 28 of 30, 20 of 20
     - 100% lines, 99.5% branches; 28 of 30, 19 of 20
     - 99.4% lines, 99.0% branches; 28 of 30, 20 of 20
   * - requests, copy bytes per 1,000 cycles, latency
     - 1,000, 63,500, 8 cycles
     - 1,000, 64,000, 7
     - 1,000, 64,000, 7 (bench at 1.000 ns)
     - 1,000, 64,000, 7 (bench at 1.000 ns)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)

The ECO top keeps the frozen top's outline and partitions, which its sign-off checks as frozen,
and its wire RC and margins were not measured apart from the frozen top's.

``make handoff`` delivered both sets (19 files each) and timed every level, mode and corner from
them within 0.5 ps of sign-off (speed grade top func SS +47.4 ps, FF hold +9.0 ps, estimates:
SRAM views typical only), and ``make handoff-test`` passed every case, each top's GDS holding its
own partition and not the other grade's.

The speed grade's partition and top were built from the patched RTL by release 1.2's scripts
with their own constraints at 1.000 ns, and the top with steps of its own
(``flow/speed_grade_steps.tcl``). ``runs/speed_grade_paths.rst`` and ``runs/speed_grade.rst``
record why each step was taken. Its bench is release 1.2's with the speed grade's epoch pulse
sequence (``eco/speed_grade_epoch_pulse.patch``, ``runs/epoch_pulse.rst``), and its power and IR
drop take that bench's workload run at 1.000 ns. Its synthesized netlists and final DEFs are
byte-identical to those of release 1.3's first closing run (db41a82), and its GDS files differ
from those only in the header. Its wire RC and margin figures come from ``make -f
flow/speed_grade_checks.mk grade-correlation`` on the same layouts (a working build whose final
DEFs are byte-identical to the closing run's, run table row 150), which ``make signoff`` does not
run.

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold slack in ps by mode and corner, from the closing run of 97adc13, for all five
levels:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level, setup / hold slack (ps, estimates: SRAM views typical only)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``pme_pod`` setup / hold
     - +99.7 / +35.9
     - +179.2 / +27.2
     - +206.5 / +15.3
     - +5,682 / +35.9
     - +5,781 / +27.2
     - +5,830 / +15.3
   * - ``pme_top`` setup / hold
     - +71.1 / +14.9
     - +215.7 / +10.7
     - +283.5 / +7.5
     - +254.0 / +14.9
     - +352.0 / +10.7
     - +401.8 / +7.5
   * - ``pme_top_eco`` setup / hold
     - +10.6 / +14.9
     - +215.1 / +10.7
     - +284.0 / +7.5
     - +254.0 / +14.9
     - +352.0 / +10.7
     - +401.1 / +7.5
   * - ``pme_pod_1ghz`` setup / hold
     - +105.8 / +29.8
     - +183.7 / +21.8
     - +205.3 / +16.4
     - +5,706 / +29.8
     - +5,789 / +21.8
     - +5,835 / +16.4
   * - ``pme_top_1ghz`` setup / hold
     - +47.3 / +22.8
     - +148.7 / +15.1
     - +205.6 / +9.0
     - +178.5 / +22.8
     - +287.5 / +15.1
     - +343.8 / +9.0

Area, wire, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same run:

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 24 20

   * - level
     - core area
     - routed wire
     - power (workload, SS; estimate: SRAM power assumed)
     - IR drop, worst rail (estimate: SRAM power assumed)
   * - ``pme_pod``
     - 17,986 um2
     - 167,010 um
     - 17.6 mW
     - 0.42% (2.7 mV)
   * - ``pme_top``
     - 111,187 um2
     - 815,422 um
     - 123.8 mW, partitions included
     - 0.67% (4.2 mV)
   * - ``pme_top_eco``
     - 111,187 um2
     - 824,879 um
     - 123.8 mW, partitions included
     - 0.67% (4.2 mV)
   * - ``pme_pod_1ghz``
     - 17,986 um2
     - 170,428 um
     - 19.5 mW
     - 0.28% (1.8 mV)
   * - ``pme_top_1ghz``
     - 111,187 um2
     - 821,072 um
     - 137.9 mW, partitions included
     - 0.75% (4.7 mV)

Flat timing
~~~~~~~~~~~

Flat timing across the hierarchy (project check, both netlists with their extracted
parasitics) is positive in both modes at SS and FF (estimates: SRAM views typical only): setup
+192.3 ps and hold +27.6 ps (FF) in function on the frozen top, +117.0 ps and +27.1 ps on the
ECO top, and setup +117.6 ps and hold +32.1 ps (FF) in function on the speed grade's top at
1.000 ns with its own partition.

What release 1.3 has
~~~~~~~~~~~~~~~~~~~~

The speed grade (``pme_pod_1ghz``, ``pme_top_1ghz``) meets every timing, clock, electrical,
layout, IR drop, DRC, LVS, equivalence and crossing check at 1.000 ns, and its bench, coverage,
mutants, gate-level simulation and goals pass on the workload at 1.000 ns. Its bench is release
1.2's with one patch of its own (``eco/speed_grade_epoch_pulse.patch``, applied after the counter
patch to the speed grade's copy only). The tracker epochs' single pulse lasts 136 cycles instead
of 120, so that the bench's unchanged check of its two APB writes, which last a fixed number of
``pclk`` cycles, holds at any core clock from 900 MHz to 1.0 GHz (specification, "Testbench at
1.000 ns", and ``runs/epoch_pulse.rst``). A copy whose stop write comes after the second pulse
fails on that check (``tests/cases/epoch_pulse_late_stop.sh``, in ``make signoff``). The
ECO top's copy keeps the counter patch alone, and its bench is release 1.2's.

What stays open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The speed grade's wire RC correlation and setup margins miss as release 1.1's do
  (``signoff/pending``, rows ending in ``_1ghz``): capacitance within 10% for 57.1% and 41.4% of
  long nets, 15 and 6 of the 200 worst paths over 5%, and 6 near-critical top endpoints past
  their margins by up to 3.4 ps, none of which misses sign-off. These come from ``make -f
  flow/speed_grade_checks.mk grade-correlation``, which ``make signoff`` does not run.
- The speed grade partition's output budget stays at release 1.2's share (500 ps outside), which
  the speed grade's own top exceeds after three outputs: ``xlt_tier`` 563.5 ps, ``xlt_valid``
  559.2 ps and ``sts_swap_active`` 526.3 ps (``signoff/pending``, row ``port_budgets_1ghz``;
  ``make -f flow/speed_grade_checks.mk grade-budgets``, which ``make signoff`` does not run).
  Those crossings rest on the flat timing check, which passed (+117.6 ps setup, +32.1 ps FF
  hold, estimates: SRAM views typical only). A 600 ps budget fits both levels, but the top laid
  out again against a partition rebuilt with it missed its global-route gate (+67.2 ps of setup
  slack against 85 ps, estimate: SRAM views typical only), so it was not adopted
  (``runs/speed_grade_paths.rst``, section "On the speed grade's own layouts"). The partition
  now keeps its closing layout's pins (``flow/pme_pod_1ghz_pins.tcl``), so that a new synthesis
  of it no longer moves the top's pins.
- Mutant survivors on the speed grade's copy are those of release 1.2's draws, with no test that
  can catch them (``runs/mutants.rst``, section "Speed grade, release 1.3").
- The speed grade's top closes the tier ready inputs with steps of its own: clock gates in LVT,
  the ready cones placed between port and loads with their clock gates in SLVT, and useful skew
  on the registers they reach (``runs/speed_grade.rst``). Its flat skew is 80.6 ps and its worst
  port register lies 39.6 ps from the mean, against limits of 100 ps and 50 ps. These steps were
  tuned on one draw each, and the closing runs repeated them exactly.

Release 1.2: tier request counters by ECO
-----------------------------------------

Release 1.2 (commit e575dfb, records of the run on 8176b92) adds two tier request counters to
the top's registers by an ECO on the routed top of release 1.1, signed off as ``pme_top_eco``.
Its figures in this record come from release 1.3's closing run, which rebuilt its three levels
equal to release 1.2's closing run of 8176b92 (their digests and every sign-off figure).

What release 1.2 has
~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the two counters in the register map (interface specification), the patched RTL
and bench (``eco/tier_request_counters.patch``, which ``make -f flow/eco.mk eco-source`` applies
to a copy in ``build/pme_top_eco/src``), the review rows ECO-1 to ECO-4 (design review), and the
ECO stage (``flow/eco_derive.py``, ``flow/eco_counters.tcl``, ``make eco``). The stage adds 435
cells (354 from the netlist change, 75 from repair, 6 clock buffers) and moves, removes or
resizes none of the release 1.1 top's cells (``runs/eco_counters.rst``). Sign-off of the ECO top
covers frozen (ports, placement, pins, pin order and outline of the release 1.1 top),
equivalence with the patched synthesis and with the patched RTL, crossings, slack in both modes
at every corner, clocks, electrical, IR drop, DRC, LVS, levels and the goals. The project checks
on it cover flat timing, scan shift through all 24 chains, the four-state simulation of the
patched RTL, flat insertion 454.1 ps and skew 74.4 ps, and both placed-design gates. The bench
passes on the patched copy in CI.

What stays open from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO top's setup slack is +10.6 ps at SS (estimate: SRAM views typical only), on the 32-bit
  ripple carry of the counters. A version that adds in two halves did not route clean in four
  attempts, and the router's outcome in that part of the band changed between runs of nearly the
  same change (``runs/eco_counters.rst``), so a change to the stage that moves one cell can fail
  detailed routing. The stage is deterministic at a pinned thread count (``THREADS=8``), and the
  closing run repeated the working build's layout exactly.
- Mutant survivors on the patched RTL: ``lp_requests[31]`` stuck at 0 (no run of the bench
  reaches 2^31 requests, so the counters' top bits and their wrap are not tested) and the
  sequencer's ``inverted_same_word`` stuck at 1 (listed in ``runs/mutants.rst`` since release
  1.0).
- The flow results of release 1.1 that stay open are listed in ``signoff/pending``, with their
  figures and cause. Wire capacitance estimates are within 10% of extraction for 56.7% and
  40.6% of long nets against 95% (row ``rc_capacitance_correlation``, record "Wire RC and setup
  margins on both routed levels"). 35 of the top's 200 worst global-route paths are over 5% of
  extracted delay (row ``rc_path_correlation``, the same record and "Route plan for the top's
  swap buses"). 3 near-critical top endpoints shifted past their setup margins (row
  ``setup_margins``, record "Setup margins: clock gate latency at placement and a table from
  every pass").
- The partition's output budget (555 ps outside the pod) is under what the ECO top takes after
  ``sts_init_done``, 703.2 ps, on the clean build of 97adc13 (row ``port_budgets``, record
  "Where the time is at 1.000 ns", section "Both sides of each crossing at 1.111 ns"). These
  levels do not change, and the crossing closes on the flat timing check.

Release 1.1: the partition and the frozen top
---------------------------------------------

Release 1.1 (commit da7655f, signed off by ``make signoff`` on a clean clone of 0dc85c3) is the
design that the partition ``pme_pod`` and the frozen top ``pme_top`` still carry. The table
below gives their figures from release 1.3's closing run of 97adc13, which rebuilt them equal to
release 1.2's closing run of 8176b92 (their digests and every sign-off figure). The wire RC and
margin rows are release 1.1's, from ``tech/correlation.mk`` on the layouts of 0dc85c3, which
these runs rebuilt unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - target
     - limit
     - partition (``pme_pod``)
     - top (``pme_top``)
   * - clock ``clk``, setup slack (estimate: SRAM views typical only)
     - 900 MHz (1.111 ns)
     - +99.7 ps
     - +71.1 ps
   * - hold slack, every corner (estimate: SRAM views typical only)
     - not negative
     - +15.3 ps (FF)
     - +7.5 ps (FF)
   * - clock slew at TT
     - 60 ps
     - 25.8 ps
     - 30.1 ps
   * - insertion from the clock pin or port
     - 350 ps (partition), 595 ps (top)
     - 279 to 280 ps
     - 451 ps flat
   * - skew
     - 80 ps per partition, 100 ps overall
     - 43 ps
     - 71 ps flat
   * - cells
     - 48,000 and 34,000 ceilings, about 113,000 in all
     - 23,772 (112 tracker counters)
     - 17,021, with 4 x 23,772: 112,079
   * - SRAMs
     - 24
     - 4 x 256x128 per partition
     - 8 x 64x256, 24 in all
   * - SLVT share
     - at most 25%
     - 0.85%
     - 0.98% (0.89% over the design)
   * - utilization in partitions
     - 53%
     - 54.3%
     - -
   * - outline
     - at most 18,900 and 114,000 um2, about 3:2
     - 198.7 x 93.7 um (18,613 um2)
     - 410.3 x 274.6 um (112,662 um2, 1.49)
   * - channels between partitions
     - at most 12 um
     - -
     - 10.7 um
   * - static IR drop (estimate: SRAM power assumed)
     - 1.0% partition, 1.5% top
     - 0.42%
     - 0.67%
   * - scan shift, every chain
     - all flops
     - -
     - 24 chains, 25,897 flops
   * - router violations, DRC
     - none
     - 0, 0
     - 0, 0
   * - requests per 1,000 cycles
     - at least 1,000
     - 1,000 (bench)
     - 1,000
   * - copy bytes per 1,000 cycles per tier
     - at least 63,500
     - 64,000 at swap-read latency 100
     - 64,000
   * - fabric to tier latency
     - at most 8 cycles
     - 7
     - 7
   * - coverage, lines and branches
     - 90%
     - 100%, 99.5%
     - 99.4%, 99.0%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - wire capacitance estimate within 10% of extraction
     - 95% of nets over 20 um
     - 56.7% (missed)
     - 40.6% (missed)
   * - 200 worst global-route paths within 5% of extracted delay
     - all
     - all, worst 2.5%
     - 35 over, worst 16.7% (missed)
   * - setup margins: each endpoint that meets its margin meets sign-off
     - every endpoint
     - met, no shift past a margin
     - met, 3 near-critical shifts past their margins
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Release 1.0
-----------

Release 1.0 (commit 09c38b5) was the first signed-off release of both levels, from ``make
signoff`` on a clean clone of 3209f1a and then ``signoff run --release`` on that build. Its
``--release`` reports are in ``runs/release.txt``.

Make targets and CI
-------------------

The README lists the make targets in one line each. This section gives them in full, with the
CI runs.

``make test`` is what CI runs (``.ci/run``), in 15 steps: lock, design, bench, coverage and
mutants on the top and on the partition, synthesis and placement of both levels, the
placed-design and floorplan gates (each seen to fail on a bad input), equivalence of the placed
partition, the ECO top's lock, description and bench on its patched copy, the speed grade's
descriptions and its top's bench at 1.000 ns on its patched copy, and the derivative's
descriptions on its patched copy. Early sign-off runs on all seven levels side by side in one
step (``scripts/early_levels.sh``): on the placed DEFs of release 1.2's partition and top, and
on the synthesized netlists of the other five levels. The top and the ECO top read the placed
partition's views there, and the speed grade's and the derivative's tops keep their partitions
as black boxes. The derivative top's bench, the bench cases that must fail, the speed grade's
partition layout and its pin stage case run in ``make signoff``.

- ``make bench`` runs the top-level testbench, every run, in Verilator.
- ``make model`` runs the Murphi models of the swap protocol and the lookup pipeline, with their
  fault variants.
- ``make synth`` runs the technology set-up (corner library sets and cell lists), synthesis of
  both levels, and a cell report of each netlist that fails on an SLVT share over 25%.
- ``make layout`` runs floorplan to detailed placement of both levels, ``make route`` the clock
  tree, routing and the partition's views, and ``make gds`` the GDS of both levels.
- In ``make synth``, ``make layout``, ``make route`` and ``make gds`` a stage reruns only when
  the content of its inputs changes.
- ``make eco`` runs the tier request counter ECO on the frozen top's final layout, to its GDS.
  ``make grade`` builds the speed grade in ``build/1ghz`` (``flow/speed_grade.mk``), and ``make
  t128`` builds release 1.4's partition and top from the patched RTL with the 128-counter patch
  in ``build/t128`` (``flow/t128.mk``).
- ``make handoff`` writes GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of the partition
  and the ECO top into ``build/handoff``, of the speed grade's partition and top into
  ``build/handoff-1ghz`` and of the derivative's into ``build/handoff-t128``, then times each
  level from its own set alone in every mode and corner.
- ``make handoff-test`` shows the hand-off failing on a build with a view missing or with a
  top's layout from before its final stage, for release 1.2's set and the derivative's, and on
  SDCs that name a missing port or leave an endpoint unconstrained, and shows that each top's
  GDS holds its own partition and neither of the other two sets'.
- ``make signoff`` builds all seven levels to GDS, compares the rebuilt levels of releases 1.2
  and 1.3 with their committed digests (``scripts/release_digest.py``, seen to fail on changed
  copies), shows the speed grade bench's epoch pulse check failing on a bad copy, the speed
  grade partition's pin stage stopping on a pin list without a pin and the derivative bench's
  tracker groups run failing on a copy with 16-cycle epochs, runs ``signoff run --record`` on
  each level in turn (the derivative's first) and every project check on every top. It fails if
  any step fails.
- ``make -f flow/speed_grade_checks.mk grade-correlation`` runs the speed grade's wire RC and
  setup margin checks on both of its levels, after ``make grade``. ``grade-budgets`` in the same
  file, after a sign-off run of ``pme_top_1ghz``, compares what the speed grade's top takes at
  each partition pin with the partition's port budgets (``scripts/budget_match.py``), and was
  first seen to fail on bad copies of its log.
- ``make -f flow/t128_checks.mk t128-correlation`` runs the derivative's wire RC and setup margin
  checks on both of its levels, after ``make t128``. ``t128-budgets`` in the same file, after
  sign-off runs of both derivative levels, compares both sides of every crossing with the
  partition's port budgets (``scripts/budgets.mk``, ``scripts/budget_match.py``).

``build/`` holds every result and may be a link to a cache folder, whose contents ``make clean``
removes. The project's own checks (scan shift, clock insertion and skew, flat timing, floorplan
figures, SLVT share, four-state outputs after reset, wire RC and margins) are in
``scripts/checks.mk``, ``tools/xcheck.sh`` and ``tech/correlation.mk``, and run on the speed
grade by ``flow/speed_grade_checks.mk`` and on the derivative by ``flow/t128_checks.mk``. ``scripts/selftest.sh`` shows each of them failing on a
bad input.
