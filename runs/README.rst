Runs
====

This folder keeps the layout and sign-off runs of both levels. The table in ``runs.csv``, shown
below, lists every run that left a stage log, a sign-off report or a commit message, failed
ones included, in the order they started. Each run that decided something also has a short
record, listed under Records.

.. csv-table:: Layout and sign-off runs
   :file: runs.csv
   :header-rows: 1

Reading the table
-----------------

Times are UTC to the minute, taken from the stage log lines or from the start and end of the
sign-off run's folder. The two whole runs made with ``--record`` kept no time of their own, so
their times are bounded by the commits around them. A run belongs to the last commit before it
started. Where the flow files that a run used were not committed yet, the commit column says
"working tree after" that commit and names in parentheses the commit where the change landed,
as far as the commit messages and the figures tell.

Layout figures come from the last line that the run wrote to its level's stage log
(``pme_pod/stages.txt`` and ``pme_top/stages.txt`` in the build folder). They are the setup WNS
and TNS at SS in ps, the worst hold at FF in ps, the overflow of the first and the final global
route, and the router violations after detailed route or the ECO. Where a run stopped in its
first global route, the figures are those of the clock tree. The utilization is the stage log's
(standard cells and macros over the core). At the top it counts the partitions and the staging
SRAMs as macros, so it cannot be compared with the partition's 53% target.

Sign-off figures come from the command's report. Setup is the worst over both modes at SS, hold
the worst over all corners, which was at FF wherever the report splits it by corner, and the area is the report's cell area
and utilization where the run measured them. Rows marked scratch are trials on a copy of a
stage database outside the flow, kept because the records cite several of them. A dash means
that the run did not record the figure.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Record
     - Rows
     - Runs it covers
   * - ``pod_route.rst``
     - 6, 13, 14, 15, 16, 41, 43
     - The two detailed routes that stopped on the SRAM pins (6, 14), the scratch route with the
       SRAMs moved (13), the first routed partition (15) and its first whole sign-off (16), and
       the route (41) and partial sign-off (43) of its stage table.
   * - ``top_global_route.rst``
     - 12, 19, 22, 24, 25, 29, 30, 33, 34, 37, 39, 42, 47, 48
     - Its "first run" is row 12. Its "no repair on global routes" row takes the clock tree and
       first global route from row 19 and the hold and overflow from row 24. Rows 29, 37, 39
       and 42 are the later rows of its trial table. The trials taken back are rows 22 (clock
       nets on M5 to M7), 25 (more congestion iterations), 30 (overflow 218) and 34 (overflow
       223). Row 33 stopped in the first global route, as the record reports for a placement
       density of 0.45, though the logs do not name the setting. Row 47 moved the pins to the
       corner alone, and row 48 is the route after the fix.
   * - ``top_eco.rst``
     - 54, 56, 57, 62, 63
     - The first whole sign-off of the top (54), the ECO's first try and the one kept (56, 57),
       and the sign-off runs on the ECO layout (62, 63).
   * - ``mutants.rst``
     - 20, 32, 174, 176, 177, 183, 184
     - The first and second mutant runs of the top's bench, and the derivative's three draws
       with the tests added for their survivors.
   * - ``bench_reset_and_apb.rst``
     - 18
     - The sign-off bench check that it quotes.
   * - ``wire_rc_and_margins.rst``
     - 15
     - The routed partition on which the wire RC was fitted and the margins measured. The fit
       itself is an analysis, not a layout run.
   * - ``tracker_size.rst``
     - none
     - Three synthesis runs, which this table does not list.
   * - ``closure_layout.rst``
     - 65 to 72, 77, 79, 81
     - The closure layouts of both levels with the measured margins and hold margin, the two
       clean ``make signoff`` runs that stopped (77, 79) and the closing one (81).
   * - ``clock_slew.rst``
     - 68, 72
     - The clock trees built to the sink slew set from the measured SS-to-TT ratio.
   * - ``top_ir_drop.rst``
     - 64, 73, 74
     - The IR checks on the first pass's grid and on the new one.
   * - ``rc_correlation.rst``
     - 78, 80, 83
     - The wire RC and margin measurements on the closure and closing layouts, and the margin
       table by endpoint class.
   * - ``top_route_plan.rst``
     - 87 to 92
     - The top's wire RC check before the plan, the three layer ranges for the swap buses,
       and the data registers at their pins with the scratch route that measured them.
   * - ``handoff_timing.rst``
     - 93, 94, 106, 107
     - The hand-off timed from its own files against sign-off on the closing layouts, and the
       clock gate condition that left the shift mode's gated registers untimed.
   * - ``setup_margins.rst``
     - 95 to 103, 105
     - The clock gate latency at placement, the margin table from every measured pass, the
       check of each table on the pass that ran with it, and the closing run of release 1.1.
   * - ``eco_counters.rst``
     - 108 to 126
     - The tier request counter ECO on the routed top: how the netlist change is derived and
       applied, the stage's report, the figures before and after, and each run that failed on
       the way.
   * - ``speed_grade_paths.rst``
     - none (timing of row 124's layouts)
     - Release 1.2's routed partition and ECO top timed at 1.000 ns by path group, and the top's
       share of the paths across the partitions' pins.
   * - ``speed_grade.rst``
     - 128 to 151
     - The 1.0 GHz speed grade's partition and top: each change with what it gained at global
       route, the changes not kept, and the sign-off runs on the way.
   * - ``epoch_pulse.rst``
     - 146, 152 to 159
     - The speed grade bench's epoch pulse sequence: the old and new sequence in cycles at both
       speeds, the trial not kept, the case that must fail, the bench runs at both speeds and
       the speed grade's sign-off before and after.
   * - ``t128_first_pass.rst``
     - 165 to 172
     - The 128-counter derivative's first synthesis, the tracker's timing at placement, the
       outlines, the first full pass of both levels with release 1.2's port budget split, the
       project checks on its top, and the budgets by port group from its own layouts.
   * - ``tracker_counters_128.rst``
     - 173 to 175
     - The derivative's patch: the RTL and bench changes, the workload's re-planned epochs and
       their margin, the tracker groups run and its case with epochs of 16 cycles, and the
       bench, coverage and mutant runs on the derivative's copy.
   * - ``releases.rst``
     - none
     - Each release's figures by level, slack by mode and corner, area, wire length and the
       hand-off's own timing.

The reports of release 1.3's closing ``make signoff`` (row 156), made with ``--record`` on a
clean clone of 97adc13, are in ``pme_pod_signoff.txt``, ``pme_top_signoff.txt``,
``pme_top_eco_signoff.txt``, ``pme_pod_1ghz_signoff.txt`` and ``pme_top_1ghz_signoff.txt``, and
their figures in ``signoff.csv``; the project's own checks of that run, on all three tops, are
in ``project_checks.txt``, and its hand-off and hand-off cases (rows 157 and 158) in
``handoff.txt``. Release 1.3's first closing run (row 146, db41a82) gave the same figures for
all five levels but the speed grade's bench, coverage, mutants, gate-level simulation, goals
and power, release 1.2's closing run (row 124) the same figures for its three levels, and
release 1.1's (row 103) for the partition and the frozen top.
``release.txt`` holds the
``--release`` runs of release 1.0 (row 86). Earlier runs' reports are in the history of those files.
