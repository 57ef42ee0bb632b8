Closure of the 128-counter derivative with budgets by port group
================================================================

Release 1.4's derivative (levels ``pme_pod_t128`` and ``pme_top_t128``) laid out again with
the budgets by port group of its first full pass (run record "First full pass of the
128-counter derivative", section "Budgets by port group") and its outline goals, and signed
off in the release run. Run table rows 185 to 188 and the release run's rows below. The RTL
is the frozen one of 427aa61; the bench gained the capture-mode reset step (run record
"Mutants of the top's bench", section on the derivative).

Budgets in the partition's constraints
--------------------------------------

``constraints/pme_pod_t128_func.sdc`` and ``signoff/pme_pod_t128.toml`` give each port group
its delay outside the partition:

=====================  ==========  ==========
port group             first pass  by group
=====================  ==========  ==========
request inputs         667 ps      610 ps
translation inputs     667 ps      550 ps
copy inputs            667 ps      555 ps
control (and test)     667 ps      600 ps
inputs
request output         555 ps      745 ps
translation outputs    555 ps      750 ps
copy outputs           555 ps      595 ps
status outputs         555 ps      740 ps
=====================  ==========  ==========

In the sign-off configuration the catch-all entry holds the least budget of each direction
(550 and 595 ps) and the group entries after it raise it; ``scripts/budget_match.py`` takes
the largest entry that names a port, judges the partition's side against the budget as well
as the top's, and lists each group's least room. The constraints are read by synthesis too,
so the partition was synthesized again: 26,697 cells against 26,434 (row 188).

First layouts with the budgets
------------------------------

Row 185. Both levels built and met their stage gates (partition +98.5 ps setup at SS and
+18.7 ps hold at FF after routing, top +92.9 and +8.8 ps). The budget comparison on the
whole-run parasitics failed on two outputs:

=====================  ==============  ============  ==============
output                 top takes       budget        first pass
=====================  ==============  ============  ==============
``xlt_tier``           756.7 ps        750 ps        671.4 ps
``sts_swap_active``    744.3 ps        740 ps        687.6 ps
=====================  ==============  ============  ==============

The partition kept at least 148.0 ps on its side, and every input group at least 254.2 ps on
the top's side.

Cause
~~~~~

The top's worst path after ``xlt_tier`` runs from pod 2's pin through an inverter, an AND
gate and two repeaters (82.0 and 83.3 ps) across the die into an HBM3 merge queue's entry
clock gate, and had 231.0 ps of slack at the top. The partition's new clock-to-output there
was 372.2 ps against 410.6 ps on the first pass. The top's flow times each crossing against
the partition's actual clock-to-output and has no budget of its own, so a path with that much
slack is not repaired at all: its length follows placement alone, and it moved by 85.3 ps from
one layout to the next. The partition's side, by contrast, is held by its own constraints.

Budgets moved toward the partition (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Moving the two budgets inside the measured room (the partition allowed at least 898.0 ps after
the translation outputs and 909.8 ps after the status outputs) was tried twice. At 860 and
850 ps the partition's global-route gate stopped the build (row 186): its pin paths take about
152 ps (``xlt_valid``) to 162 ps (``sts_swap_count[15]``) from the reference register whatever
the budget, and the gate asks 85 ps of margin. At 835 and 825 ps the gate stopped again (row
187) on ``xlt_slot[10]`` at 44.2 ps, behind an HB1xp67 hold buffer that the global-route
stage's hold repair put at the pin (81.5 ps), as in the speed grade's ``cfg_threshold[3]``
(run record "Where the time is at 1.000 ns"). Neither was adopted: a budget moved this way
would still leave the top's side to placement.

The top laid out against the budgets
------------------------------------

The fix is in the top's flow. The partition's slow-corner view session (``flow/views.tcl``)
writes, for each output, the latest arrival at its pin from ``clk`` that the output's budget
allows: the required time of its worst path there (562.2 ps for the translation outputs,
572.2 ps for the status outputs, 717.2 ps for the copy outputs). The derivative's top names
that file (``TOP_BLOCK_BUDGETS`` in ``flow/t128_settings.mk``), and every layout stage assigns
it to the four partition instances as their maximum clock-to-output at the slow corner
(``apply_block_budgets`` in ``flow/common.tcl``, 448 arcs). The top's repair then holds its
share of each crossing to the budget, with its own setup margins and the 5% late derate on
top. Only the top's layout stages see the assigned delays; sign-off, the flat timing check, the
budget comparison and the hand-off time the partition's own views. Release 1.2's levels and the
speed grade leave the file unnamed and build as before (the rebuild comparison of the release
run checks their digests).

Row 188, with the budgets unchanged: the top's stage figures were +88.3 ps setup and +9.4 ps
hold at FF after its ECO stage, and the budget comparison passed:

=====================  ================  ================  ==============
group                  top keeps         partition keeps   least room
=====================  ================  ================  ==============
request inputs         241.5 (req_tag)   220.7 (req_line)  464.4
translation inputs     279.6             278.8             569.3
copy inputs            289.5             297.4             586.9
control inputs         263.7             232.2             495.9
request output         237.0             231.8             468.8
translation outputs    156.1 (xlt_valid) 148.0 (xlt_slot)  368.7
copy outputs           252.8             238.8             570.2
status outputs         163.5             169.8             398.4
=====================  ================  ================  ==============

Figures in ps. The partition's sign-off passed (29 passed, +110.6 ps setup at SS, +17.7 ps
hold at FF). The top's run beside it failed only on ``levels`` and ``record``: it had started
before the partition's run had written its report, so it found no judged partition GDS and
counted the top's own power alone (53.8 mW). ``make signoff`` now orders each top's run after
its partition's (c689d3b).

Release run
-----------

Run table row 193: ``make signoff THREADS=4 SIGNOFF_JOBS=4`` on a clean clone of 395fb45 beside
the working checkout, with an empty build folder and an empty HOME, from 05:14 UTC on
2026-12-25. (A first attempt at 3df982a, from 03:48, gave every sign-off run all cores; four
runs side by side ran the machine's 47 GB out of memory and the attempt was lost, which led to
395fb45.) Its steps as they ended, from ``build/signoff-steps``:

==========================  ======  ===========  ======
step                        result  ended (UTC)  time
==========================  ======  ===========  ======
``build-synth``             PASS    05:15:02     36 s
``build-release``           PASS    05:23:11     489 s
``build-t128``              PASS    05:23:40     518 s
``build-grade``             PASS    05:23:51     529 s
``build-eco``               PASS    05:32:51     580 s
``case-tracker-groups``     PASS    05:35:18     687 s
``case-epoch-pulse``        PASS    05:42:16     418 s
``case-pin-placement``      PASS    05:42:16     0 s
``case-apb-scan``           PASS    05:44:26     695 s
``rebuild-digest``          PASS    05:47:26     310 s
``checks-release``          PASS    05:44:35     1255 s
``checks-t128``             PASS    06:25:18     1369 s
``checks-eco``              PASS    06:31:34     1308 s
``checks-grade``            PASS    06:49:40     1462 s
``correlation-t128``        OPEN    06:09:46     1340 s
``signoff-pme_pod``         PASS    06:02:29     2358 s
``signoff-pme_pod_1ghz``    PASS    06:26:50     2535 s
``signoff-pme_pod_t128``    PASS    07:01:35     4629 s
``signoff-pme_top``         -       -            not ended
``signoff-pme_top_eco``     -       -            not ended
``signoff-pme_top_1ghz``    -       -            not ended
``signoff-pme_top_t128``    -       -            not ended
``budgets-t128``            -       -            not started
==========================  ======  ===========  ======

The four tops' runs were still running when the session's records were written (07:10 UTC),
and ended with the session; the derivative's budget comparison, which follows its top's run,
had not started: ``signoff-pme_top``
from 06:26, ``signoff-pme_top_eco`` from 06:31, ``signoff-pme_top_1ghz`` from 06:49 and
``signoff-pme_top_t128`` from 07:01. make had chosen the project checks ahead of the tops' runs
once the partitions' had ended, so the tops started last; 83ccc84 runs the steps in four fixed
lanes instead. ``make handoff`` and ``make handoff-test`` on this build and a CI dry run on an
idle machine did not run. The derivative's partition signed off in this run (28 passed, record
written: +110.6 ps setup at SS, +17.7 ps hold at FF, 17.6 mW, IR drop 0.36%, coverage 100% and
99.5%, mutants 28 of 30 and 19 of 20).

The derivative's project checks on its closing top (step ``checks-t128``): insertion 449.0 ps
flat and 67.4 ps of skew, the partitions 286.4 to 288.2 ps with 47.3 ps of skew; partition
utilization 54.40%, channels 10.78 um, aspect 1.50; SLVT 0.89% in the partition, 0.80% in the
top, 0.87% in all; flat timing +173.2 ps setup at SS, +73.8 ps hold at SS and +36.8 ps at FF
in the functional mode, +5,562.2 and +36.8 ps in shift; 24 scan chains through 27,879 flops;
the four-state simulation, both gates and the self-test passed.

Its wire RC and margin checks (step ``correlation-t128``, OPEN on their pending rows): 59.7%
and 41.1% of long nets within 10% of extraction at the partition and the top; none of the
partition's 200 worst global-route paths over 5% (worst 3.4%) and 10 of the top's (worst
10.6%); every endpoint that met its margin met the extracted slack, and 8 of the partition's
clock gate enables shifted past their 45 ps clock tree margin (the tracker's page gates, worst
+51.7 ps), none at the top.

The rebuild comparison passed: the five earlier levels rebuilt with the changed flow files
(``flow/common.tcl``, ``flow/views.tcl`` and the others of bc677bb) equal to release 1.3's
record, 15 digests. The derivative's DEFs and netlists are equal to those of row 188, whose
sign-off runs and budget comparison stand for the same layouts.

Release run at 429c84f
----------------------

Run table row 198: ``make signoff THREADS=4 SIGNOFF_JOBS=4`` in four fixed lanes on a clean clone
of 429c84f beside the working checkout, with an empty build folder and an empty HOME, from
21:16 UTC on 2026-12-25. (An earlier attempt at ef46c44, row 195, was lost when the timing
sessions of its partitions' sign-off runs were ended with a CI run that had been started beside
it.) It ended at 01:12 UTC after 14,142 s, every step passed but the wire RC and margin step,
which is OPEN on its pending rows. Its steps, from ``build/signoff-steps``:

============================  ======  ===========  =================
step                          result  ended (UTC)  time
============================  ======  ===========  =================
``build-synth``               PASS    21:16:54     38 s
``build-release``             PASS    21:25:13     499 s
``build-t128``                PASS    21:25:26     512 s
``build-grade``               PASS    21:25:42     528 s
``build-eco``                 PASS    21:36:27     674 s
``case-tracker-groups``       PASS    22:06:37     565 s
``case-epoch-pulse``          PASS    23:59:55     299 s
``case-pin-placement``        PASS    23:59:56     1 s
``case-apb-scan``             PASS    01:11:57     555 s
``rebuild-digest``            PASS    23:41:14     282 s
``checks-release``            PASS    23:50:41     1,335 s
``checks-t128``               PASS    21:57:12     1,245 s
``checks-eco``                PASS    00:11:18     1,237 s
``checks-grade``              PASS    23:54:56     1,253 s
``correlation-t128``          OPEN    01:02:42     1,189 s
``signoff-pme_pod``           PASS    22:01:01     2,148 s
``signoff-pme_pod_1ghz``      PASS    22:04:20     2,318 s
``signoff-pme_pod_t128``      PASS    22:36:53     4,287 s
``signoff-pme_top``           PASS    23:28:26     5,186 s
``signoff-pme_top_eco``       PASS    23:36:32     5,395 s
``signoff-pme_top_1ghz``      PASS    23:34:03     5,378 s
``signoff-pme_top_t128``      PASS    00:39:01     7,328 s
``budgets-t128``              PASS    00:42:53     232 s
============================  ======  ===========  =================

Every level signed off in this one run. The derivative's top gave SIGNOFF PASS with 29 checks
passed, +88.1 ps of setup at SS and +9.4 ps of hold at FF in the functional mode (+235.9 and
+9.4 ps in shift), 124.3 mW, a static IR drop of 0.78%, 17,287 cells and its die area goal met
(116,874 um2). Its run took 7,328 s, most of it in DRC, which started last among the four tops.
Every other figure equals the release records: the five earlier levels (pme_pod +99.7 / +15.3
ps, pme_top +71.1 / +7.5, pme_top_eco +10.6 / +7.5, pme_pod_1ghz +105.8 / +16.4, pme_top_1ghz
+47.3 / +9.0 ps of setup at SS and hold at FF) and the derivative's partition (+110.6 / +17.7 ps,
28 passed, 26,697 cells, 17.6 mW, IR drop 0.36%). All slack figures are estimates, since the
SRAM views are typical only. The rebuild comparison found 15 of 15 digests equal to release
1.3's record and 12 of 12 changed copies failing. The derivative's project checks gave the
figures of row 193 (insertion 449.04 ps flat, skew 67.43 ps, utilization 54.40%, channels
10.78 um, aspect 1.50, flat +173.17 ps setup at SS and +36.78 ps hold at FF).

The budget comparison (step ``budgets-t128``) passed inside the run with the figures of row 188:
the top keeps at least 156.1 ps after the outputs (``xlt_valid``) and 241.5 ps ahead of the
inputs (``req_tag``), the partition 148.0 and 220.7 ps, and the least room in all is 368.7 ps
(``xlt_tier``). Row ``port_budgets_t128`` has left ``signoff/pending``. The same comparison run
by hand on this build an hour earlier, while the top's run was in DRC, gave the same figures
(row 201).

``make -j3 handoff THREADS=2`` on the same build, beside the run, delivered and timed all three
sets in 1,942 s (row 199). Every session read its SDC cleanly and left no endpoint
unconstrained. Func setup at SS and hold at FF were +99.7 / +14.9 and +10.6 / +7.4 ps for
release 1.2's partition and ECO top, +106.5 / +16.4 and +47.4 / +9.0 ps for the speed grade's,
and +110.6 / +17.7 and +88.0 / +9.4 ps for the derivative's. ``make handoff-test`` then passed
in 1,852 s (row 200): release 1.2's and the derivative's sets each failed their collection on a
missing SPEF, a missing final stage and a top taken from before its final stage; each set's
timing failed on an SDC naming a missing port and on one leaving an endpoint unconstrained; and
each top's GDS held its own set's partition and differed from the other two sets'.

The wire RC and margin step (``correlation-t128``) ended OPEN on its three pending rows with the
figures of row 193: 59.7% and 41.1% of long nets within 10% of extraction at the partition and
the top, none of the partition's 200 worst global-route paths over 5% and 10 of the top's, and
every endpoint that met its margin met the extracted slack, with 8 of the partition's clock gate
enables shifting past their 45 ps clock tree margin (worst +51.7 ps, the tracker's page gate of
group 4) and none at the top.
