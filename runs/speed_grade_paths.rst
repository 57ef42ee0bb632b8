Where the time is at 1.000 ns
=============================

The 1.0 GHz speed grade sizes its means and the partition's port budgets from measured paths
(design review, finding SG-3). Release 1.2's routed partition (``pme_pod``) and ECO top
(``pme_top_eco``) were therefore timed with ``clk`` at 1.000 ns and with sign-off's extracted
parasitics. This record gives the worst slack and the failing endpoints of each path group,
the stage delays of the failing paths, and the top's share of the paths that cross a
partition's boundary.

Method
------

``scripts/path_groups.tcl`` reads one level in openroad as sign-off's timing scripts do. It
reads the final netlist (``12_route.v`` of the partition, ``14_counters.v`` of the ECO top with
the partition's LEF and Liberty view of the same corner) and the libraries of one corner from
the build's technology set-up. Sign-off's SPEF is read before the functional constraints,
whose port budgets read the clock arrival, and again after them. The constraints are read with
``SIGNOFF_MODE`` set, so case analysis holds ``scan_en`` and ``scan_mode`` at 0. Clocks are
propagated, and recovery, removal and gated clock checks are on, as in sign-off. The script
then defines ``clk`` again at ``PERIOD_PS`` and stops if the clock uncertainty changed (30 ps
setup, 8 ps hold). Input and output delays and the exceptions keep their values in ps. Setup is
read at SS and hold at FF.

Each endpoint falls into one group, from its name and the startpoint of its worst setup path at
the run's corner. The first rule that matches wins, in the order of the table, and "other" takes
the rest. The script also writes every endpoint with its group, slack and startpoint to a list.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Level
     - Group
     - Endpoints
   * - partition
     - ports
     - an output port, or any endpoint whose worst path starts at an input port
   * -
     - clock gate enables
     - the ``ENA`` pin of a clock gate
   * -
     - tracker match and update
     - registers in ``u_tracker``
   * -
     - table word select
     - ``u_lookup`` registers loaded from the remap word read at the previous edge:
       ``output_data``, ``held_location``, ``access_page``, ``xlt_valid`` and the credits
   * -
     - sequencer
     - registers in ``u_sequencer``
   * - top
     - tier ready inputs
     - any endpoint whose worst path starts at a ``*_ready`` input port
   * -
     - ports
     - an output port, or any endpoint whose worst path starts at another input port
   * -
     - clock gate enables
     - the ``ENA`` pin of a clock gate
   * -
     - tier request counters
     - ``u_registers.hbm_requests`` and ``u_registers.lp_requests``
   * -
     - register read multiplexer
     - ``u_apb_target.response_rdata`` and ``response_error``, the read data word after the
       register block's multiplexer
   * -
     - band swap data
     - ``in_data``, ``staged_data`` and ``swr_data`` of the two staging rings
       (``u_copy.u_hbm_to_lp``, ``u_copy.u_lp_to_hbm``) and their SRAMs' ``wd_in``
   * -
     - partition pins
     - a partition input pin, or any endpoint whose worst path starts at a partition output

The runs read release 1.2's clean build of commit 8176b92 (``/var/cache/pme-r12/final/build``,
the build of the closing ``make signoff``) without writing into it. Each was made from the
repository's root on 2026-12-24 with ``LEVEL`` ``pme_pod`` or ``pme_top_eco``, ``CORNER`` SS or
FF and ``PERIOD_PS`` 1000 or 1111, as in::

  env BUILD_DIR=/var/cache/pme-r12/final/build LEVEL=pme_pod CORNER=SS PERIOD_PS=1000 \
    REPORT_FILE=build/path_groups/pme_pod_SS_1000.rpt \
    openroad -no_init -no_splash -exit -threads 4 scripts/path_groups.tcl \
    > build/path_groups/pme_pod_SS_1000.log

The eight runs took 6 minutes in all. Each log holds the figures of a group (``GROUP``), the
stages of its worst path (``STAGES``) and the port budget figures (``BUDGET``). The report
beside it holds the 10 worst paths of each group with their stage delays, and
``.endpoints.tsv`` the list of endpoints.

Checks of the method
--------------------

At 1.111 ns the runs give sign-off's figures: setup +99.7 ps on the partition and +10.6 ps on
the ECO top at SS, hold +15.3 ps and +7.4 ps at FF (sign-off's +7.45 ps, which its report rounds
to +7.5). Sign-off reads the flop libraries with the clock gates' ``GCLK`` arc condition
removed. The four runs at 1.000 ns repeated with those copies gave the same figures in every
group. Given a SPEF that does not exist, the script stopped with exit 1 (``Error: cannot read
.../missing.spef``). Given the partition's SPEF for the top, it stopped with exit 1 because
22,801 of 42,928 nets had no parasitics.

Results
-------

Slack in ps. Hold does not depend on the period, and the runs at both periods gave the same
hold figures. The endpoint counts are those of the SS runs. At FF, 8 more endpoints of the top
start their worst setup path at a ready input (144), and the total is 55 lower, since some
endpoints have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 11 25 11 15 10 14 14

   * - Level
     - Group
     - Endpoints
     - Setup at 1.000 ns (SS)
     - Failing
     - Setup at 1.111 ns (SS)
     - Hold (FF)
   * - partition
     - tracker match and update
     - 6,748
     - -11.3
     - 4
     - +99.7
     - +19.1
   * -
     - table word select
     - 158
     - +82.9
     - 0
     - +193.9
     - +17.2
   * -
     - sequencer
     - 238
     - +49.9
     - 0
     - +160.9
     - +20.1
   * -
     - ports
     - 178
     - +19.1
     - 0
     - +130.1
     - +15.3
   * -
     - clock gate enables
     - 217
     - +39.2
     - 0
     - +150.2
     - +66.7
   * -
     - other
     - 2,476
     - +29.9
     - 0
     - +140.9
     - +19.4
   * - top
     - tier request counters
     - 128
     - -100.4
     - 9
     - +10.6
     - +13.3
   * -
     - register read multiplexer
     - 66
     - +18.9
     - 0
     - +129.9
     - +14.3
   * -
     - band swap data
     - 7,166
     - +72.9
     - 0
     - +183.9
     - +9.4
   * -
     - tier ready inputs
     - 136
     - -42.1
     - 5
     - +68.9
     - +10.7
   * -
     - ports
     - 2,582
     - +9.6
     - 0
     - +120.6
     - +15.3
   * -
     - partition pins
     - 3,020
     - +147.8
     - 0
     - +258.8
     - +27.8
   * -
     - clock gate enables
     - 98
     - +61.4
     - 0
     - +172.4
     - +85.0
   * -
     - other
     - 5,864
     - +16.3
     - 0
     - +127.3
     - +7.4

Stages of the failing paths at 1.000 ns, SS:

- Tier request counters, -100.4 ps, bits 26 to 31 of ``hbm_requests`` and 29 to 31 of
  ``lp_requests``. ``hbm_requests[0]`` is clocked at 451.9 ps and its output is at 519.4 ps. The
  carry then ripples through 31 cells, all SLVT (7 AND2, 18 OR2, 2 OR3, an AO32, a buffer and 2
  inverters), about 30 ps each, 979.9 ps in all, to ``hbm_requests[31]`` at 1,499.2 ps. That
  flop is clocked at 387.7 ps, with 58.2 ps of common path credit and 17.1 ps of setup.
- Tier ready inputs, -42.1 ps, the enables of five clock gates: the HBM3 read issue's address
  gate, both staging rings' staged gates, the LPDDR5X-to-HBM3 ring's output gate and the LPDDR5X
  merge's output gate. ``hbm_srd_ready`` arrives 400 ps after the reference register's clock
  (827.8 ps) and at the pin at 855.0 ps. Five SLVT ``BUFx12f`` repeaters take 146.2 ps, NOR2,
  OR4 and an inverter 90.7 ps, and two more repeaters 69.0 ps, to ``ENA`` at 1,165.9 ps. The
  gate is clocked at 221.0 ps, 206.8 ps ahead of the reference register, and needs 67.2 ps of
  setup.
- Tracker match and update, -11.3 ps, four ``result_page`` bits of tracker groups 12 and 13.
  ``held_pick_quad[0]`` is clocked at 287.0 ps and its output is at 347.8 ps. Then 21 cells take
  907.9 ps: 12 RVT, 6 LVT and 3 SLVT, mostly AO and OA gates of 36 to 86 ps. Two stages take 83
  ps each (an ``OR3x1`` into 13 loads with a 142 ps slew, and an ``OA332x1``), and the path ends
  in a hold buffer and a ``BUFx2`` (62.2 ps) that hold repair put there. The capture is clocked
  through the result clock gate at 272.8 ps, with 16.5 ps of common path credit and 15.1 ps of
  setup.

The thinnest passing groups: the top's ports, +9.6 ps, from ``fab_req_valid`` (500 ps outside)
through four cells of 43 to 66 ps. The partition's ports, +19.1 ps, on ``scan_out[1]``, 800 ps
outside, behind an 88.9 ps hold buffer. The top's other, +16.3 ps, in the LPDDR5X merge's
priority logic, with two ``AND5x1`` stages of 142.3 and 99.4 ps. The read multiplexer, +18.9 ps,
runs from ``u_pod1/sts_init_done`` through four buffers across the band (169.7 ps) and nine more
cells, two of them buffers. The band's data, +72.9 ps, runs through eight RVT buffers of 52 to
88 ps and an inverter along the bus. Hold at FF is set by scan shift hops between neighbouring
flops (+7.4 ps in the HBM3 merge's queue) and, in the partition, by ``req_line`` at its pin with
a minimum input delay of 0 (+15.3 ps).

Which means fit which group
---------------------------

The counters' carry chain is already SLVT in every cell and is made of 31 stages of about 30 ps
with little wire, so neither SLVT cells, placement nor the timing ECO can recover 100 ps there.
Synthesis at 1.000 ns, whose mapper builds a faster incrementer, is the one mean that fits. The
ready inputs' time goes into wire from the tier pins, already driven by SLVT ``BUFx12f``
repeaters, into clock gates whose clock arrives about 207 ps early. Synthesis and SLVT have
little to give there. Placement of the enable logic and the clock gates of the read issue, the
staging rings and the merge near their tier's pins fits, or a timing ECO that clones them there.
The specification's section on port budgets counts every top port as registered at its pin, but
the ready inputs are not. They are the worst start of 136 registers and clock gates, which they
reach through logic, so those paths have only the time inside (570 ps for HBM3, 420 ps for
LPDDR5X) for that wire and logic. The tracker's 11.3 ps lie in 18 RVT and LVT cells of a cone of
21, with two slow stages of 83 ps, so SLVT cells on that cone or a timing ECO that sizes the two
stages fit. The hold cells at its end return once faster cells shorten the short paths.
Placement has little to give, since the stages are set by their cells. Among the passing groups,
the register read multiplexer has +18.9 ps, not the -65 ps that SG-3 feared, and the top's ports
and other groups (+9.6 and +16.3 ps) are thin. They fit the timing ECO. The band (+72.9 ps)
needs placement of its data registers along the bus only if the speed grade's layout loses that
margin. Hold stays above +7 ps at FF, and each SLVT change is followed by hold repair.

Partition port budgets at 1.000 ns
----------------------------------

The top times the partitions by their Liberty views, so its crossing paths start and end at the
views' pins. For each partition port, the top's run measured its share of the path against the
mean register clock arrival (397.1 ps at SS). Ahead of an input, that is the arrival at the pin
after that mean. After an output, it is the time from the required time at the pin to the next
mean arrival, less the 30 ps of uncertainty. The partition's run measured, for each port, the
share that its own paths leave to the top at 1.000 ns (mean arrival 286.9 ps). The partition's
constraints count their delays from the register nearest the mean, which is clocked 21.7 ps
after the mean at SS (308.6 ps). An input delay is therefore the share less 21.7 ps, and an
output delay the share plus 21.7 ps. The table gives both in those terms. The partition's
registers lie within about 3 ps of the top's mean in the top, since its clock pins are reached
at 128.6 to 149.0 ps and its registers about 254 ps after them (its mean, 286.9 ps, less the
33.0 ps at its clock port in sign-off's setup report of the partition).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pod ports
     - Top needs (worst port)
     - Partition allows (worst port)
     - Delay at 1.000 ns
   * - control inputs (``cfg_*``, ``rst_n``)
     - 385.0 (``cfg_threshold``)
     - 744.9 (``cfg_threshold``)
     - 600
   * - request inputs (``req_*``)
     - 358.3 (``req_page``)
     - 723.7 (``req_line``)
     - 600
   * - translation and copy inputs
     - 263.7 (``xlt_credit_lp``)
     - 743.1 (``xlt_credit_hbm``)
     - 600
   * - translation outputs (``xlt_*``)
     - 661.5 (``xlt_valid``)
     - 744.4 (``xlt_slot``)
     - 700
   * - request output (``req_credit``)
     - 530.9
     - 834.1
     - 600
   * - copy outputs (``cpy_*``)
     - 338.6 (``cpy_req_valid``)
     - 682.3 (``cpy_req_slow_slot``)
     - 500
   * - status outputs (``sts_*``)
     - 703.2 (``sts_init_done``)
     - 694.0 (``sts_init_done``)
     - none fits

The top's worst input share is 406.7 ps after the mean on ``cfg_threshold[5]`` (385.0 ps as an
input delay), from a register clocked at 493.8 ps, about 97 ps after the mean, with 310.0 ps of
clock-to-output and wire (these two figures from a run of the script before its budget lines
took their final form, on the same set-up). On the request bus it is 380.0 ps (358.3 ps). The
partition's inputs allow at least 723.7 ps, which leaves its own paths 246.3 ps (1,000 - 30 -
723.7). Release 1.2's 60% split, 600 ps for the top, leaves the partition 370 ps (1,000 - 600 -
30), with 215.0 ps to spare at the top and 123.7 ps in the partition.

The top's output shares are larger. The worst, 703.2 ps, is on ``sts_init_done`` into the
register read multiplexer, then 661.5 ps on ``xlt_valid`` into the HBM3 merge queue's entry
clock gates, 649.8 ps on ``xlt_tier``, 614.5 ps on ``sts_swap_active`` into the epoch counter's
clock gate, 593.6 ps on ``xlt_line`` and 530.9 ps on ``req_credit``. The partition's outputs
allow at least 682.3 ps on ``cpy_req_slow_slot``, which leaves its own paths 287.7 ps
(1,000 - 30 - 682.3). One output delay for every output cannot hold both, since
703.2 + 287.7 + 30 = 1,020.9 ps. A 50% split (500 ps for the top, 470 ps for the partition)
falls short at the top by 203.2 ps on ``sts_init_done`` and by 161.5 ps on ``xlt_valid``.
Release 1.2's 555 ps was short by the same measure at 1.111 ns, by 148.2 ps on
``sts_init_done``, and its crossings met only because the partition's outputs leave early.

With an output delay for each port group of the constraints, the figures fit everywhere but the
status outputs. The translation outputs take 700 ps, which leaves the partition 270 ps, with
38.5 ps to spare at the top and 44.4 ps in the partition. The copy outputs take 500 ps and leave
470 ps, and ``req_credit`` takes 600 ps and leaves 370 ps. On the status outputs the two levels'
needs exceed the period by 9.2 ps (703.2 + 276.0 + 30 - 1,000). The top's own run, timing the
partition by its view, finds that crossing at +19.5 ps. The 28.7 ps between the two figures were
not traced further. About 3 ps of them come from the partition's registers, which are clocked
before the top's mean, and the rest lies between the view and the partition's own run, whose
output sees a 5 fF load. The status group therefore needs synthesis of the top's read
multiplexer at 1.000 ns, or a faster ``sts_init_done`` in the partition, before a budget can be
set for it. The scan outputs keep 800 ps outside, which leaves the partition 170 ps. Its worst
chain end needs 150.9 ps (+19.1 ps, behind a hold buffer).

What these figures do not cover
-------------------------------

The runs keep release 1.2's input and output delays and exceptions. The speed grade scales the
reset bounds from 555 to 500 ps and the crossing and handshake bounds from 1,080 to 970 ps. At
1.000 ns, the worst reset path has 254.0 ps of slack against 555 ps. A ``report_checks`` query
on the same set-up, made after these runs and not kept in their logs, gave the clock domain
crossings over 900 ps of slack against 1,080 ps, and ``rst_n`` to ``lp_swr_valid`` 132.3 ps
against 1,080 ps, which leaves 22.3 ps at 970 ps. The group of an endpoint follows its worst
setup path, so an endpoint can change group between SS and FF. The four endpoints of the top's
gated clock checks (in the ports group) count in the figures but cannot be named in a path
group, so the report of 10 worst paths leaves them out. They have at least 440 ps of slack.

On the speed grade's own layouts
--------------------------------

The figures above come from release 1.2's layouts. We timed the speed grade's closing layouts
the same way, from the clean build of the closing ``make signoff`` of commit 97adc13, with
``LEVEL`` ``pme_pod_1ghz`` or ``pme_top_1ghz`` at SS and FF and ``PERIOD_PS`` 1000 (four runs,
2026-12-24, about two minutes). The method gives sign-off's figures: setup +105.8 ps and
+47.3 ps at SS, hold +16.4 ps and +9.0 ps at FF. No group fails.

The speed grade's top is faster across the boundary than release 1.2's, since it was laid out
at 1.000 ns. Its worst output share is 563.5 ps, not 703.2 ps, and ``sts_init_done`` needs
only 417.6 ps. Figures in ps, in the partition constraints' terms as above:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pod ports
     - Top takes (worst port)
     - Partition allows (worst port)
     - Delay now
   * - inputs
     - 396.6 (``req_line``)
     - 730.9 (``cfg_threshold``)
     - 600
   * - translation outputs
     - 563.5 (``xlt_tier``)
     - 686.3 (``xlt_slot``)
     - 500
   * - status outputs
     - 526.3 (``sts_swap_active``)
     - 707.6 (``sts_init_done``)
     - 500
   * - ``req_credit``
     - 424.7
     - 792.4
     - 500
   * - copy outputs
     - 282.5 (``cpy_req_valid``)
     - 728.7 (``cpy_req_fast_slot``)
     - 500

Three outputs take more than their 500 ps: ``xlt_tier`` (563.5), ``xlt_valid`` (559.2) and
``sts_swap_active`` (526.3). One output delay of 600 ps would fit both levels, with 36.5 ps to
spare at the top and 86.3 ps in the partition. ``make -f flow/speed_grade_checks.mk
grade-budgets`` makes this comparison after a sign-off run of the top
(``scripts/budget_match.py``), and fails on these three ports while the budget stays at 500 ps.

We tried 600 ps. The partition rebuilt with it (setup +90.1 ps in the flow's routed timing,
hold +17.9 ps at FF, no router violation), but the top, laid out again against it, stopped at
its global-route gate twice:

* The new synthesis had moved the partition's pins, and the top's pin placer then moved the
  top's own pins. ``lp_srd_valid`` moved 15.7 um along the west edge, away from the core reset
  synchroniser whose output gates it, and its path from that synchroniser was at +63.1 ps against the
  85 ps margin for register data.
* With the partition's pins kept where the closing layout had them, the top's pins were
  identical, but the placement still moved. A read pointer of the LPDDR5X merge queue of
  pod 3, reached from ``lp_req_ready``, stood at +67.2 ps. Its clock arrives 47 ps before the
  mean that the port's budget counts from, and the useful skew step had passed it over, since
  it had 105 ps or more when that step ran.

The closing top passed the same gate by 0.7 ps (+85.7 ps), so a partition that moves at all
gives the top a new draw at its gate. The budget was put back to 500 ps and the row
``port_budgets_1ghz`` stands in ``signoff/pending``. Those crossings rest on the flat timing
check, which passed at +117.6 ps setup and +32.1 ps FF hold on the closing layouts. The
partition now keeps its closing layout's pins (``flow/pme_pod_1ghz_pins.tcl``), which the
rebuild with 500 ps reproduced byte for byte, so that the next attempt starts from the same
top pins.

Both sides of each crossing at 1.111 ns
---------------------------------------

Release 1.2's partition has one split for every port: 667 ps outside the pod ahead of an
input and 555 ps after an output, at 1.111 ns. ``scripts/budgets.mk`` compares a top with its
partition by one rule. It runs ``scripts/path_groups.tcl`` on the top (final netlist, sign-off
SPEF, the partition's LEF and Liberty views) and on the partition (routed netlist, sign-off
SPEF), then the bad-log case and ``scripts/budget_match.py`` against the budgets of the
partition's sign-off configuration. Both of release 1.2's tops were compared on the clean
build of the closing ``make signoff`` of commit 97adc13, read in place, with the scripts of the
working tree after commit 4e03f82, on 2026-12-24 (about 2.5 minutes each, ``BUDGET_OUT`` in a
scratch folder)::

  make -f scripts/budgets.mk budgets-pme_top budgets-pme_top_eco THREADS=4 \
    BUDGET_BUILD=/var/cache/pme-r13/final/build

Each level's run counts its figures from its own mean register clock arrival. The partition's
constraints count both input and output delays from the late clock arrival at the register
nearest the mean (``at_mean_arrival``), which the partition's run reports: 308.6 ps at SS, 21.7
ps after the mean of 286.9 ps. The comparison therefore takes 21.7 ps off every input figure
and adds it to every output figure, of both levels, before it judges the budgets. The room of
a crossing in all does not change with it. This takes the partition's registers to sit at the
top's mean clock arrival, which holds within about 3 ps in release 1.2's top (section
"Partition port budgets at 1.000 ns"). The figures below are in the constraints' terms. They
equal that section's figures for the ECO top and the partition, which were converted by hand,
with the partition's 111 ps more at 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 10 18

   * - Pod ports
     - Frozen top takes (worst port)
     - ECO top takes (worst port)
     - Partition allows (worst port)
     - Budget
     - Least room, frozen / ECO top
   * - control inputs (``cfg_*``, ``rst_n``)
     - 378.0 (``cfg_threshold``)
     - 385.0 (``cfg_threshold``)
     - 855.9 (``cfg_threshold``)
     - 667
     - 477.9 / 470.9
   * - request inputs (``req_*``)
     - 348.5 (``req_page``)
     - 358.3 (``req_page``)
     - 834.7 (``req_line``)
     - 667
     - 496.6 / 486.8
   * - translation and copy inputs
     - 251.7 (``xlt_credit_lp``)
     - 263.7 (``xlt_credit_lp``)
     - 854.1 (``xlt_credit_hbm``)
     - 667
     - 602.8 / 590.8
   * - translation outputs (``xlt_*``)
     - 660.7 (``xlt_valid``)
     - 661.5 (``xlt_valid``)
     - 855.4 (``xlt_slot``)
     - 555
     - 247.4 / 246.6 (``xlt_tier``)
   * - request output (``req_credit``)
     - 530.1
     - 530.9
     - 945.1
     - 555
     - 415.0 / 414.2
   * - copy outputs (``cpy_*``)
     - 337.8 (``cpy_req_valid``)
     - 338.6 (``cpy_req_valid``)
     - 793.3 (``cpy_req_slow_slot``)
     - 555
     - 550.2 / 549.4
   * - status outputs (``sts_*``)
     - 610.5 (``sts_swap_active``)
     - 703.2 (``sts_init_done``)
     - 805.0 (``sts_init_done``)
     - 555
     - 204.7 / 101.8 (``sts_init_done``)

Every input takes at most 385.0 ps of its 667 ps. Five outputs take more than 555 ps at both
tops, and the comparison fails on them (exit 1): at the ECO top ``sts_init_done`` 703.2 ps,
``xlt_valid`` 661.5 ps, ``xlt_tier`` 649.8 ps, ``sts_swap_active`` 614.5 ps and ``xlt_line``
593.6 ps, at the frozen top 600.3, 660.7, 649.0, 610.5 and 592.8 ps. The ECO top's register
read multiplexer makes the difference on ``sts_init_done``. On that port the partition's own
paths take 276.0 ps (1,081 - 805.0), so the crossing has 101.8 ps of room in all, as the design
review's finding DV-3 states. Every crossing closes, since the partition's outputs leave
registers at its pins well inside their 526 ps. These levels do not change, so the miss stands
as the project row ``port_budgets`` in ``signoff/pending``, and the crossings rest on the flat
timing check (ECO top +117.0 ps setup at SS and +27.1 ps hold at FF, frozen top +192.3 and
+27.6 ps, in the closing ``make signoff`` of 97adc13). The bad-log case passed 3 of 3 in both
runs.

The same rule on the speed grade's top (``budgets-pme_top_1ghz``, 165 s) reports its
partition's reference 25.0 ps after the mean (346.5 ps against 321.5 ps). Section "On the
speed grade's own layouts" counts from the means; ``grade-budgets`` now runs this rule, with
the partition's log, and the row ``port_budgets_1ghz`` gives both figures. In the constraints' terms the speed grade's top
takes 588.5 ps after ``xlt_tier``, 584.2 ps after ``xlt_valid`` and 551.3 ps after
``sts_swap_active``, against 500 ps, and at most 371.6 ps ahead of an input (``req_line``),
against 600 ps. The partition allows at least 711.3 ps after an output (``xlt_slot``) and 705.9
ps ahead of an input (``cfg_threshold``). The least room is unchanged, 209.3 ps (``xlt_tier``).
A 600 ps output budget would leave 11.5 ps at the top, not 36.5 ps, and 111.3 ps in the
partition.

Not covered: the comparison times each level alone and takes the partition's registers to sit
at the top's mean. Only the flat check times a crossing whole.

The partition's trial of output budgets by port group
------------------------------------------------------

The first attempt at budgets by port group (run table row 139) gave the speed grade's partition
700 ps outside after the translation and status outputs, 600 ps after ``req_credit`` and 500 ps
after the copy outputs. Its layout stopped at the global-route gate on the input
``cfg_threshold[3]``. Only the stage lines in the working build's ``stages.txt`` (02:44) and the
run table row were kept. The constraints of the trial were not committed, and the rebuild at
02:53 overwrote its logs and databases.

The trial was therefore made again in a scratch folder, from an export of commit 97adc13, whose
partition flow is the trial's, with the output delays above and 4 threads. With a new synthesis
under those constraints the placement came out different (placed +149.2 ps, global route +63.4
ps on ``xlt_tag[8]``). With the closing synthesized netlist taken as current, every stage line
of the trial came back to 0.1 ps: placed +161.8 ps, tree +125.2, clock tree +73.8, first
global route +57.0 and global route +75.1 ps, and the gate stopped on
``threshold_pin[3]$_DFF_P_/D`` at +69.9 ps against its 85 ps margin. The trial had not
synthesized the partition again. The closing layout, built the same way with its own
constraints at 4 threads, gave the closing routed DEF byte for byte.

``cfg_threshold[3]`` enters at x = 177.1 um on the south edge, and its pin register sits about
55 um west of it in both layouts (121.4 um in the trial, 117.1 um in the closing layout), so
the port buffer drives about 9 fF of wire. At the gate:

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - Layout
     - Cells from the port to the pin register (SS delay)
     - Setup at SS
     - Hold at FF
   * - closing
     - ``BUFx2`` port buffer (53.3 ps), two ``HB1xp67`` at the register (45.4, 31.8 ps)
     - +129.9
     - +25.1
   * - trial
     - ``HB1xp67`` port buffer (123.3 ps, 206 ps slew), ``BUFx4`` at the register (84.4 ps)
     - +69.9
     - +49.9

The global-route stage of both layouts was run again from its clock tree database, with the
path printed after each step. Both runs gave the stage's own figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - After
     - Trial: port buffer, setup / hold on the path
     - Closing: port buffer, setup / hold on the path
   * - clock tree (its hold repair sized the port buffer)
     - ``HB1xp67``
     - ``HB1xp67``
   * - first global route
     - ``HB1xp67``, +99.4 / +31.0
     - ``HB1xp67``, +98.0 / +24.1
   * - slew repair on global routes
     - ``BUFx2``, +221.0 / -3.1
     - ``BUFx2``, +198.9 / -5.2
   * - setup repair, with its own hold pass
     - ``BUFx2`` and a ``BUFx4`` at the register, +191.6 / +13.5
     - ``BUFx2`` and two buffers at the register, +137.6 / +23.6
   * - hold repair (delay cells only, 20 ps margin)
     - ``HB1xp67`` again, +75.1 / +47.9
     - unchanged port buffer, the two buffers made ``HB1xp67``, +130.3 / +24.9

The cause is the stage's last hold repair, not the budgets. The setup repair's own hold pass
left the trial's ``cfg_threshold[3]`` at +13.5 ps of hold, under the stage's 20 ps margin. The
hold repair that follows may use only the delay cells, and it resized the port buffer back to
an ``HB1xp67``. That delay cell drives the 55 um wire in 123 ps with a 206 ps slew, which also
slows the ``BUFx4`` behind it, so 34.4 ps of hold cost 116.5 ps of setup. The hold repair
keeps setup only above zero, not above the gate's 85 ps margin, and no setup repair runs after
it in the stage. The budgets changed no path on this input. They moved the placement, and the
repairs on this one path then ended differently. In the closing layout the setup repair's hold
pass happened to leave the path at +23.6 ps, so the hold repair did not touch its port buffer.

To confirm, the trial's global-route stage was run once more with the hold repair bounded by
the setup repair's target (``repair_timing -hold -hold_margin 20 -setup_margin 90``). The hold
repair then added an ``HB1xp67`` at the register and kept the ``BUFx2`` port buffer (+161.1 ps
setup, +26.8 ps hold on the path). The stage reported +101.2 ps, the gate passed, and the
partition routed at +96.9 ps SS and hold +17.6 ps at FF with no router violation. That bound
was not adopted. The hold repair is shared with release 1.2's levels, whose rebuilds must stay
identical, so it can only go in as a setting of a new level, and it was tried on this one
layout alone.

Not read or run: the stage lines of 02:43 in the same ``stages.txt`` (placed, tree and clock
tree figures equal to the closing layout's, routed at +78.7 ps) belong to a run that is not in
the run table and was not identified. Neither the trial nor the confirming layout was timed
by sign-off, and no top was laid out against them. Whether the bounded hold repair changes the
closing layouts was not tried.
