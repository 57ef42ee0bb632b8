First full pass of the 128-counter derivative
=============================================

Release 1.4's derivative (``pme_pod_t128``, ``pme_top_t128``) is release 1.2's design with
``TRACKER_COUNTERS`` = 128, built by release 1.2's scripts from its own patched copy
(``make -f flow/t128.mk``) into ``build/t128``. This record gives its first synthesis, the
tracker's timing at placement, the outlines, the first full pass of both levels with release
1.2's port budget split, the project checks on its top and the budgets by port group that
follow from its own layouts. Run table rows 165 to 172. The whole sign-off runs of both
levels are those of ``make signoff`` (section "Whole sign-off").

First synthesis
---------------

Row 165, commit 4e03f82, RTL of the patch as frozen (the RTL part of the patch has not
changed since).

==============================  ==========  ==========  ==========
figure                          plan        release     derivative
                                                1.2
==============================  ==========  ==========  ==========
partition cells                 28,800      23,776      26,434
partition registers             -           4,589       5,068
partition standard-cell area    4,930 um2   3,380.9     3,743.1 um2
partition SRAM area             5,620 um2   5,617.9     5,617.9 um2
top cells                       17,300      17,033 [1]  17,299
==============================  ==========  ==========  ==========

[1] Release 1.2's frozen top, from the RTL without the counter patch; the speed grade's top,
from the same patched RTL as the derivative's at 1.000 ns, has 17,362.

The partition is 8% under the plan's 28,800: its 16 added counters took 2,658 cells, 166 a
counter, close to the tracker size runs' 175 a counter from 96 to 112 counters and under their
312 a counter from 112 to 120 (``runs/tracker_size.rst``), on which the plan's upper figure
rests. The synthesis report is flat, so its cells are not split by unit; of the named
registers, the tracker's grew from 3,544 to 4,047 and no other unit's changed. With four
partitions the design holds 123,035 cells and 24 SRAMs (plan: about 132,500).

Tracker timing at placement
---------------------------

The partition was placed (row 166) with scan flops swapped in, its clock gates, the 5%
derates and the specification's uncertainty, at SS. Before any repair, at global placement,
the tracker's worst endpoints were:

=============================================  ==========  ==========
endpoint group                                 global      detailed
                                               placement   placement
=============================================  ==========  ==========
``u_tracker.pointer`` (free-counter pointer)   -3.1 ps     +221.0 ps
counters' ``count`` (match and update)         +28.0 ps    +209.0 ps
groups' ``result_page``                        +62.5 ps    +192.7 ps
groups' ``held_pick_quad``                     +95.1 ps    +186.8 ps
=============================================  ==========  ==========

The worst, -3.1 ps, is 0.3% of the 1,111 ps period, well within the 5% (56 ps) that the
plan allows before layout tuning, so the RTL takes no timing change. Release 1.2's partition
had +62.7 ps at the same point (its ``result_page``).

Outlines
--------

The first synthesis asks for 18,792.4 um2 of core at 53% utilization, with the 16% that
scan, taps and repair add to the standard cells (``flow/pod_floorplan.tcl`` prints the
figure). Release 1.2's core, 196.506 x 91.530 um, grows in both directions at its own aspect
to 200.880 x 93.690 um (18,820.4 um2, 100.1% of the target), a die of 203.040 x 95.850 um
(19,461 um2) inside the 1.08 um margin (``flow/pme_pod_t128_settings.tcl``). The top keeps
release 1.2's arrangement, 10.8 um channel and 85.05 um band around it: a core of 416.880 x
276.750 um and a die of 419.040 x 278.910 um (116,874 um2, aspect 1.502,
``flow/pme_top_t128_settings.tcl``). The plan's estimates, 209 x 99 um and 431 x 284 um,
assumed 28,800 cells.

Measured on the first pass (row 170): partition utilization 54.25% (target 53%, 50 to 56),
channels 10.78 um (at most 12), top aspect 1.50 (1.425 to 1.575).

Layouts
-------

=========================  ==============  ==============
stage, setup / FF hold     partition       top
=========================  ==============  ==============
clock tree                 +83.8 / +20.0   +90.5 / +10.0
global route               +88.4 / +20.0   +84.1 / +10.0
detailed route             +87.1 / +18.1   +90.4 / +9.7
ECO stage                  -               +90.4 / +9.7
router violations          0               0
global-route overflow      0               0
=========================  ==============  ==============

The partition's sign-off checks that need no bench (row 168) all passed: setup +114.5 ps at
SS, hold +17.0 ps. The top's (row 169) all passed: setup +94.9 ps, hold +9.4 ps, DRC clean.

Project checks on the top
-------------------------

``make -f flow/t128_checks.mk t128-checks`` (row 170):

============================================  ================  =======================
check                                         limit             derivative
============================================  ================  =======================
flat insertion, overall skew                  595, 100 ps       451.0, 66.3 ps
insertion, skew in each partition             350, 80 ps        278.7 to 279.4, 39.0 ps
flat timing func: SS setup, SS and FF hold    not negative      +170.8, +64.0, +29.9 ps
flat timing shift: SS setup, FF hold          not negative      +5,567.7, +29.9 ps
SLVT share: partition, top, design            at most 25%       1.16%, 1.91%, 1.34%
scan shift                                    every chain       24 chains, 27,879 flops
four-state outputs after reset                none unknown      passed
floorplan and placed-design gates             no miss           passed [3]
each check on its bad input                   fails             passed
============================================  ================  =======================

[3] The floorplan gate first failed on the placed partition: its scan enable tree stopped at
a ``CKINVDCx20`` that timing repair had put in the scan enable's path, and the gate followed
only cells named ``BUF``, ``INV`` and ``HB``. The gate now follows clock inverters too
(commit d6ac0e1); the derivative's three gate runs and the speed grade's pass.

Wire RC and setup margins (row 171, ``t128-correlation``, release 1.2's table) miss as the
earlier levels' do: 56.5% (partition) and 45.9% (top) of nets over 20 um within 10% of
extracted capacitance, against 95%; none and 14 of the 200 worst global-route paths over 5%
of extracted delay (worst 2.8% and 12.9%); every endpoint that met its margin met the
extracted slack, but six near-critical endpoints shifted past their clock tree margins: in the
partition a tracker ``result_page`` register (+78.1 ps against 75) and a request queue clock
gate enable (+45.9 against 45), at the top three HBM3-to-LPDDR5X ``read_line`` registers of
the copy unit (+86.8 to +89.5 against 75) and their clock gate's enable (+64.9 against 45).
These are the project rows ending in ``_t128`` in ``signoff/pending``.

Budgets by port group
---------------------

Row 172: ``make -f scripts/budgets.mk budgets-pme_top_t128``, with the sign-off parasitics of
rows 168 and 169, times each crossing on both sides in the partition constraints' terms (from
its reference register, 23.7 ps after its mean clock arrival). The top's side is what the top
takes outside the partition; the partition's side is the largest outside share that its own
paths allow. With release 1.2's split (667 ps of input and 555 ps of output outside), seven
outputs exceed their budget at the top, and the comparison fails; this is the project row
``port_budgets_t128``. Every crossing has at least 157.4 ps of room in all (``sts_init_done``),
so none is under the 50 ps that would call for a fix at its cause, and the RTL keeps its
status outputs as they are.

For each group the budget splits the room between the worst port of the top's side and the
worst port of the partition's side, rounded to 5 ps:

=====================  ==============================  ===============================  =======  ==========
port group             top takes (worst port)          partition allows (worst port)    budget   top /
                                                                                                 partition
                                                                                                 keeps
=====================  ==============================  ===============================  =======  ==========
request inputs         370.3 (``req_page``)            847.4 (``req_valid``)            610      239.7 /
                                                                                                 237.4
translation inputs     270.2 (``xlt_credit_lp``)       831.7 (``xlt_credit_hbm``)       550      279.8 /
                                                                                                 281.7
copy inputs            264.9 (``cpy_commit``)          847.2 (``cpy_commit``)           555      290.1 /
                                                                                                 292.2
control inputs         359.7 (``cfg_threshold``)       841.4 (``cfg_threshold``)        600      240.3 /
                                                                                                 241.4
request output         550.7 (``req_credit``)          935.7 (``req_credit``)           745      194.3 /
                                                                                                 190.7
translation outputs    672.3 (``xlt_valid``)           832.0 (``xlt_slot``)             750      77.7 /
                                                                                                 82.0
copy outputs           351.9 (``cpy_req_valid``)       835.7 (``cpy_req_slow_slot``)    595      243.1 /
                                                                                                 240.7
status outputs         687.6 (``sts_swap_active``)     790.8 (``sts_init_done``)        740      52.4 /
                                                                                                 50.8
=====================  ==============================  ===============================  =======  ==========

Figures in ps, outside the partition. Each side keeps at least 50.8 ps, above the 25 ps that
each must keep. These budgets take effect with the next layouts of both levels; this pass
keeps release 1.2's split, as the plan asks. Budgets from one layout need not hold on the next
(the speed grade's top moved its need after ``sts_init_done`` from 703 to 418 ps between
layouts of the same RTL), so the comparison runs again on those layouts. The crossings close on
the flat timing check in both modes.

Release 1.2's levels, timed by the same rule on the clean build of 97adc13, leave 101.8 ps
of room in all after ``sts_init_done`` at the ECO top (row ``port_budgets``,
``runs/speed_grade_paths.rst``, section "Both sides of each crossing at 1.111 ns"), which
also gives the cause of the earlier trial's failure at ``cfg_threshold[3]``.

Whole sign-off
--------------

``make signoff`` on a clean clone of 427aa61, the commit that froze the derivative's RTL (row
178), ran the derivative's levels first. Both passed with the same figures as rows 168 and 169:

===============================  ==================  ==================
figure                           ``pme_pod_t128``    ``pme_top_t128``
===============================  ==================  ==================
verdict                          SIGNOFF PASS (26)   SIGNOFF PASS (28)
setup at SS, hold at FF          +114.5, +17.0 ps    +94.9, +9.4 ps
clock slew at TT                 27.2 ps             31.8 ps
cells (sign-off's count)         26,430              17,287; 122,977
die, utilization                 19,461 um2, 54.2%   116,874 um2
power at SS, workload run        17.6 mW             124.8 mW
static IR drop                   0.39% (2.5 mV)      0.68% (4.3 mV)
router violations, DRC           0, 0                0, 0
coverage, lines and branches     100%, 99.5%         99.4%, 99.0%
mutants, all and control         26/30, 19/20        27/30, 18/20
===============================  ==================  ==================

Their reports are ``pme_pod_t128_signoff.txt`` and ``pme_top_t128_signoff.txt``. In the same
clone, ``make -k -f flow/t128_checks.mk t128-checks`` (row 179) passed every project check on
the derivative's top with the figures of row 170, and ``t128-budgets`` (row 180) gave row
172's figures on the sign-off parasitics of that run, failing on the same seven outputs. The
sign-off command's cell counts of the synthesized netlists differ from the synthesis report's
above (26,434 and 17,299) by 4 and 12 cells; the difference was not traced.

The routed layouts of that build are pictured in ``pme_pod_t128_routed.png`` and
``pme_top_t128_routed.png`` (``make -f flow/t128.mk t128-pictures``).
