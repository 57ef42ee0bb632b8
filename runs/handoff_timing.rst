Hand-off timing against sign-off
================================

Chip integration reads the hand-off without the sign-off command, so the hand-off SDC now
stands alone and ``make handoff`` times each level from the delivered files alone
(``scripts/handoff_timing.sh``, one OpenSTA session for each level, mode and corner). This
record compares its slack with sign-off's on the same layout.

The layouts are those of the closing build of commit 3209f1a (``/var/cache/pme-final2/build``).
We timed copies of them in the build folder of branch ``handoff`` (``/var/cache/pme-handoff-build``,
copied from ``/var/cache/pme-build``), whose final DEFs, routed netlists and partition views are
byte for byte those of the closing build (checked by checksum). On them we ran the hand-off
steps of commit 6c1370e (``flow/parasitics.tcl``, the partition's and the top's views,
``flow/handoff_sdc.tcl``, ``scripts/handoff.sh``, ``scripts/handoff_timing.sh``), 2026-12-23
12:55 to 13:04, and again at commit eee5e93 from 13:06 to 13:15, whose generator wrote the same
four SDCs byte for byte and whose timing gave the same figures. The top's layout was not rerun. The SPEF of each level equals the hand-off SPEF
of the closing build save its date line, and the top's also equals sign-off's own extraction.
Sign-off's figures are the ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of
``signoff run --record`` on the closing build (its ``report.json``; see ``pme_pod_signoff.txt``
and ``pme_top_signoff.txt``).

=======  =====  ======  ==============  ==============  =============  =============
level    mode   corner  setup hand-off  setup sign-off  hold hand-off  hold sign-off
=======  =====  ======  ==============  ==============  =============  =============
pme_pod  func   SS      103.3           103.3           41.3           41.3
pme_pod  func   TT      198.9           198.3           28.6           28.6
pme_pod  func   FF      219.3           219.4           17.3           17.3
pme_pod  shift  SS      5649.6          5649.1          41.3           41.3
pme_pod  shift  TT      5742.8          5742.2          28.6           28.6
pme_pod  shift  FF      5796.9          5797.0          17.3           17.3
pme_top  func   SS      62.0            61.9            20.4           20.4
pme_top  func   TT      187.1           187.1           14.2           14.2
pme_top  func   FF      259.9           259.9           8.7            8.7
pme_top  shift  SS      226.6           226.6           20.4           20.4
pme_top  shift  TT      335.1           335.1           14.2           14.2
pme_top  shift  FF      394.3           394.3           8.7            8.7
=======  =====  ======  ==============  ==============  =============  =============

Slack in ps. Every figure agrees within 0.7 ps. The small differences are on port paths of the
partition, whose budgets count from the reference pin. Sign-off loads one corner at a time and
picks the register nearest that corner's mean arrival (at TT ``u_lookup.stage_line[6]``), while
the hand-off SDC holds one pin for all three corners
(``u_tracker.g_group[9].u_group.page_copy[5]``, within 0.1 ps of the mean at each corner).

Two faults showed on the way, and both are fixed in the commits above. The first timing of the
shift mode left 12,283 endpoints of the top unconstrained, for example::

  handoff timing: pme_top_shift_SS FAIL check_setup: Warning: There are 12283 unconstrained endpoints.
  handoff timing: pme_top_shift_SS FAIL check_setup:   u_apb_slave.apb_prdata[0]$_DFF_P_/SI

The kit's clock gates give their gated-clock arc the condition that ENA or SE is 1, and with
``scan_en`` held at 1 OpenSTA passes no clock edge through them. The hand-off timing now reads a
run-time copy of each library with that condition removed from the timing arc alone (10 arcs a
library), as sign-off does, and the integration notes tell chip integration to do the same.
The same fault moved the shift mode's reference pin: without the gated registers, the mean
arrival of the partition was taken over the ungated ones only, and the partition's shift setup
came out 11.9 ps below sign-off's at SS (5637.2 ps), 5.6 ps at TT and 2.7 ps at FF. With the
freed gates the shift SDC takes the same pin as the functional one, and the figures agree.

The partition's Liberty views now come from the delivered SPEF instead of the route stage's
SPEF. The top timed with the earlier views (those that sign-off read, in a scratch folder with
SDCs from an earlier revision of the generator) gave the same six figures as with the new
ones, so the change does not move the top's worst paths. The top's own
layout still rests on the earlier views until the next integration build.

The bad-SDC case (``tests/cases/handoff_bad_sdc.sh`` on ``build/handoff``) failed as it must,
once for a port that does not exist and once for an output left without an output delay::

  PASS whole: handoff timing: every session read its SDC cleanly and left no endpoint unconstrained
  PASS missing_port: handoff timing: pme_pod_func_SS FAIL sdc: Warning 366: pme_pod_func.sdc line 71, port 'no_such_port' not found.
  PASS unconstrained: handoff timing: pme_pod_func_SS FAIL check_setup: Warning: There is 1 unconstrained endpoint.

Not run: ``make handoff`` from a clean checkout (the layouts were copied, not rebuilt), and the
top's layout against the new partition views.

Closing layouts of release 1.1
------------------------------

``make handoff`` on the clean ``make signoff`` build of commit 0dc85c3 (789 s, exit 0) wrote
19 files and timed every level, mode and corner from them with every SDC read cleanly and no
endpoint unconstrained (``handoff.txt``). Against that run's sign-off:

=======  =====  ======  ==============  ==============  =============  =============
level    mode   corner  setup hand-off  setup sign-off  hold hand-off  hold sign-off
=======  =====  ======  ==============  ==============  =============  =============
pme_pod  func   SS      99.7            99.7            35.9           35.9
pme_pod  func   TT      179.1           179.2           27.2           27.2
pme_pod  func   FF      206.6           206.5           14.9           15.3
pme_pod  shift  SS      5683.4          5682.4          35.9           35.9
pme_pod  shift  TT      5780.8          5780.9          27.2           27.2
pme_pod  shift  FF      5830.6          5830.5          14.9           15.3
pme_top  func   SS      69.7            71.1            14.9           14.9
pme_top  func   TT      214.0           215.7           10.7           10.7
pme_top  func   FF      283.4           283.5           7.5            7.5
pme_top  shift  SS      254.0           254.0           14.9           14.9
pme_top  shift  TT      352.0           352.0           10.7           10.7
pme_top  shift  FF      401.8           401.8           7.5            7.5
=======  =====  ======  ==============  ==============  =============  =============

Slack in ps. Every figure agrees within 1.7 ps, the hand-off being the lower where they
differ by more than 0.1 ps. The top's functional setup at SS and TT is 1.4 and 1.7 ps lower,
and the partition's hold at FF 0.4 ps lower. We take these to come from the one reference pin
that the hand-off SDC holds for all three corners, against sign-off's pin chosen for each
corner alone, as on the earlier layouts; the worst paths of those sessions were not compared
pin by pin.

The cases of ``make handoff-test`` ran on the same build (``handoff.txt``). The bad-SDC cases
failed as they must. The pre-ECO case of ``tests/cases/handoff_bad_build.sh`` first failed
itself: the ECO stage changed nothing on this layout (``eco: nothing to change``), so the
routed DEF that the case offered as the stale layout was byte for byte the ECO's, and the
hand-off rightly took it. The case now moves one cell in its copy where the two are equal, and
the hand-off then refused it with ``final/pme_top.def is not the 13_eco layout``.

The 128-counter derivative's set
--------------------------------

``make -f flow/t128_handoff.mk t128-handoff THREADS=4`` collected the derivative's set into
``build/handoff-t128`` and timed it, on copies of the layouts of the clean ``make signoff`` build
of commit 427aa61 (run table row 178, ``/var/cache/pme-r15/final/build``), 2026-12-25 01:42 to
02:06 UTC (1,475 s, exit 0). The copy of the repository was the working tree after 2acdb04 as
it stood at 01:39 UTC, except for the partition's functional constraints, which were those of
427aa61: the budgets by port group that the working tree holds change every stage hash of the
derivative's partition, and the layouts would have been built again. The stage hashes of every copied level were
checked equal to their inputs before the run, and the files kept the dates of the clean clone,
so no synthesis or layout stage ran. The run wrote the top's SPEF (67 s) and its three Liberty
views (27 s), the four stand-alone SDCs (265 to 332 s each), and then collected 19 files and
timed 12 sessions (201 s). The partition's views and SPEF were those of the build.

=======  =====  ======  ==============  ==============  =============  =============
level    mode   corner  setup hand-off  setup sign-off  hold hand-off  hold sign-off
=======  =====  ======  ==============  ==============  =============  =============
pme_pod  func   SS      114.5           114.5           40.3           40.3
pme_pod  func   TT      174.0           174.0           27.7           27.7
pme_pod  func   FF      204.8           204.0           17.0           17.0
pme_pod  shift  SS      5679.2          5679.7          40.3           40.3
pme_pod  shift  TT      5775.6          5775.6          27.7           27.7
pme_pod  shift  FF      5828.1          5827.2          17.0           17.0
pme_top  func   SS      95.1            94.9            17.3           17.3
pme_top  func   TT      220.1           222.0           12.3           12.3
pme_top  func   FF      286.7           287.7           9.4            9.4
pme_top  shift  SS      267.0           267.0           17.3           17.3
pme_top  shift  TT      359.8           359.8           12.3           12.3
pme_top  shift  FF      411.2           411.2           9.4            9.4
=======  =====  ======  ==============  ==============  =============  =============

Slack in ps. Sign-off's figures are those of ``pme_pod_t128`` and ``pme_top_t128`` in the same
build's ``report.json``. Every figure agrees within 1.9 ps and every hold figure exactly. The
hand-off SPEF of each level equals sign-off's extraction at SS, TT and FF save the date line.
The differences are in setup only, up to 0.9 ps either way at the partition and 1.9 ps lower
at the top's functional TT. We take them to come from the one reference pin of the hand-off
SDC against sign-off's pin for each corner, as for the other sets (the top's SDC holds
``u_lp_merge.g_pod_queue[3].u_queue.g_entry[6].stored[28]`` for ``clk``, within 0.2 ps of the
mean at each corner); the paths were not compared pin by pin.

Each session read only the set's own files and the kit's libraries, and the top read the
partition models of ``build/handoff-t128``. The partition's Liberty views were written one
corner a session (``flow/views.tcl`` by corner in ``flow/route.mk``). The FF view's log reads
only the FF libraries, and the clock-to-output of ``sts_init_done`` is 263.7 ps in the FF view
against 480.3 ps in the SS view, at the smallest input slew.

``make -f flow/t128_handoff.mk t128-handoff-test`` then passed every case (372 s, exit 0,
``handoff.txt``). The collection refused a build without the top's SPEF, a build whose top
stopped before its final stage (``missing .../pme_top/13_eco.odb``) and a top GDS streamed
from the routed layout before that stage. The timing refused an SDC that names a missing
port and one that leaves ``sts_init_done`` without an output delay. The derivative's top GDS
held its own partition and differed from release 1.2's and from the speed grade's, and the
tops of those two sets differed from the derivative's partition. The other sets came from the
existing targets on the same build (``release-views`` 1,124 s, collection 4 s, timing 221 s,
``grade-handoff`` 1,411 s), and their timing gave the figures of the record of 97adc13 above,
session for session. With the changed ``tests/cases/handoff_bad_build.sh`` the release 1.2
cases also passed (4 of 4, its new case ``missing .../pme_top_eco/14_counters.odb``), as did
``tests/cases/handoff_bad_sdc.sh build/handoff``,
``tests/cases/handoff_partition_gds.sh build/handoff build/handoff-1ghz`` and
``grade-handoff-test``.

Without ``HANDOFF_TOP_STAGE``, ``scripts/handoff.sh`` takes a top without ``13_eco.odb`` from
its routed layout. On the copy of the build without that stage it delivered the set from
``pme_top/12_route`` and exited 0, which is why the derivative's hand-off names the stage.

The budgets by port group of the working tree were also tried on the same partition layout,
outside make: ``flow/handoff_sdc.tcl`` wrote its SDC (296 s), which read cleanly and left no
endpoint unconstrained, with +50.2, +146.6 and +199.1 ps of setup and +40.3, +27.7 and +17.0 ps
of hold at SS, TT and FF. That layout was built with release 1.2's split, so these figures only
show that the partition's own side already holds the new budgets.

The derivative's closing layouts
--------------------------------

Run table rows 191 and 192: ``make -j1 -f flow/t128_handoff.mk t128-handoff THREADS=2`` on the
working build of the layouts of row 188 (built with the budgets by group and the top's budgeted
clock-to-output), whose DEFs and netlists are equal to those of the release run's clean build,
in 1,565 s beside that run. Every session read its SDC cleanly and left no endpoint
unconstrained. Sign-off figures are those of row 188's runs on the same layouts.

=======  =====  ======  ==============  ==============  =============  =============
level    mode   corner  setup hand-off  setup sign-off  hold hand-off  hold sign-off
=======  =====  ======  ==============  ==============  =============  =============
pme_pod  func   SS      110.6           110.6           26.3           26.3
pme_pod  func   TT      176.4           175.7           22.5           22.5
pme_pod  func   FF      205.9           205.8           17.7           17.7
pme_pod  shift  SS      5717.6          5717.8          26.3           26.3
pme_top  func   SS      88.0            88.1            23.1           23.1
pme_top  func   TT      223.8           223.8           15.4           15.4
pme_top  func   FF      290.4           290.4           9.4            9.4
pme_top  shift  SS      235.9           235.9           23.1           23.1
=======  =====  ======  ==============  ==============  =============  =============

The hand-off cases then passed on that set (352 s): the collection fails on a missing view, on
a build without the top's final stage and on a top streamed from the layout before it, the
timing fails on an SDC naming a missing port or leaving an output unconstrained, and each
top's GDS holds its own set's partition and not another set's, both ways against release 1.2's
and the speed grade's sets (taken from the copy of 427aa61's clean build above).

Not run: ``make handoff`` and ``make handoff-test`` through the Makefile on the release run's
own build; the three sets together from one build.
