Wire RC and setup margins on both routed levels
===============================================

We measured the wire RC table and the setup margins on both routed levels: the routed
partition and the top's ECO layout of commit 53926ef, with the top's global-route database
of the same pass. Before this run only the partition had been measured (the run record "Wire
RC fit and setup margins, partition"). The scripts are those of commit 7df3ed0; every figure
below comes from ``make -f tech/correlation.mk`` with the layout folders pointed at those
layouts (see the technology set-up's README, "Taking the tables over")::

  $M rc-check margins-check rc-breakdown                # table of 944d7e4, partition fit
  $M rc-fit                                             # both levels, gives commit a238f8b
  $M RC_DIR=... RC_RETIME=1 rc-check rc-breakdown margins margins-check rc-test

Results
-------

===========================================  ===========  ===========  ===========  ===========
Wire RC table                                partition,   partition,   top,         top,
                                             before       after        before       after
===========================================  ===========  ===========  ===========  ===========
nets over 20 um                              1980         1980         12924        12924
capacitance within 10% (bar 95%)             59.5%        60.7%        42.7%        46.2%
95th percentile of the error                 23.5%        24.1%        28.7%        28.5%
median error                                 -2.5%        -2.0%        -7.1%        -4.7%
200 worst paths, worst delay error (bar 5%)  1.3%         1.3%         16.1%        17.3%
paths over 5%                                0            0            33           34
===========================================  ===========  ===========  ===========  ===========

"Before" is the table fitted on the partition alone (commit 944d7e4), "after" the table fitted
on both levels (commit a238f8b). The top's routed layout before the ECO gave the same figures
(42.8%, 34 paths over 5%, worst 16.1%). On the ECO's layout one long net, a buffer the ECO
added, has no global-route estimate, and the check lists it as a failure too.

One table serves both levels. Each level's own fit would give 59.8% and 46.4%, against 60.7%
and 46.2% from the joint fit, so the levels need no tables of their own. The top's wires are
more crowded (median 0.173 fF per routed um, against 0.144 in the partition), and its global
routes run 18% longer than the detailed routes (none in the partition). The two partly cancel
in the fit, and the top keeps a median error of -4.7%.

Capacitance breakdown
---------------------

``rc-breakdown`` sorts the nets over 20 um by the layer that carries most of their global
route, routed length, coupling share of the extracted capacitance, neighbour occupancy (the
share of the wire's length with another net's wire on the next track, on both sides) and vias
per 10 um. Lines of its report, with the table of commit a238f8b::

  pme_top   neighbour occupancy     nets  within 10%  median
              under 20%             5181     51.8%    +7.6%
              20-40%                2726     62.7%    -4.8%
              40-60%                2403     44.3%   -10.9%
              60-80%                2229     21.7%   -15.1%
              80% and more           385      7.0%   -19.7%
  pme_pod   neighbour occupancy
              under 20%             1146     69.3%    +4.9%
              40-60%                 167     21.0%   -16.5%
  correlation of extracted fF per um with neighbour occupancy 0.91 (pme_pod), 0.96 (pme_top)

The error follows neighbour occupancy and the coupling share that comes with it: from about
+5% on nets with free tracks beside them to -20% and below on nets between full tracks, on both
levels.
By layer the medians lie within 4 points of each other once the table is fitted. Length shows
no trend in the partition (medians -2.0% to -2.7% over all classes). At the top the nets of
80 to 160 um read 13% low, and those are its most crowded nets. Vias per um show a weak trend
of the same sign as occupancy. The flow has no metal fill (the routed DEFs have no fill
section, and only filler cells are placed), so fill plays no part.

What a per-layer table can and cannot follow. It follows each layer's mean capacitance per um,
which the fit sets. It cannot follow the spread within one layer, which comes from the tracks
beside each wire. On nets with 80% of their wire on one layer, a line in the occupancy gives
0.09 to 0.14 fF/um with free neighbours and 0.25 to 0.29 fF/um between full tracks, on every
layer.
These fits of the relative error show the limit (share of nets within 10%)::

  model                                           pod alone  top alone  pod joint  top joint
  one value a layer, global-route lengths            59.8%      46.4%      60.7%      46.2%
  one value a layer, routed lengths                  44.3%      28.0%      42.3%      27.7%
  a layer's value and neighbour occupancy, routed    89.2%      89.0%      86.0%      87.7%
  a layer's value and global-route congestion        65.3%      55.1%      61.4%      54.8%

Even the exact routed lengths do worse than the global-route lengths, as the global route's
detours lie where the wiring is dense. Even the routed occupancy and vias, known exactly,
leave 11 to 14% of the nets outside 10%. No estimate made before detailed routing reaches 95%
in this form.

Attempt: a coupling term from global-route congestion
-----------------------------------------------------

Occupancy is the cause, and at global route the router's own use of each cell is the nearest
figure at hand. The attempt added to each layer's value a term in the mean use of the global
route cells along the net's guides on that layer (nets over tracks, 0.57 um cells). Fitted on
both levels, it raised the share from 60.7% to 61.4% on the partition and from 46.2% to 54.8%
at the top. The cell use correlates with the routed occupancy only 0.4 (partition) and 0.7
(top): a cell of 9 to 16 tracks says how full the cell is, not whether the tracks next to a
given wire are taken. The term needs a correction for each net, which the flow's estimate of
parasitics does not take, and at 61% and 55% it misses the bar by as much. It was not adopted.

Worst paths
-----------

The partition's 200 worst global-route paths stay within 1.3% of extracted delay. At the top
34 of 200 miss 5%. Of the 33 before the refit, 25 run from the LPDDR5X swap read data inputs
(``lp_srd_data``) into the copy unit's input registers and 4 from scan inputs into the
partitions. These paths have 6 to 8 pins and one long wire, and the detailed router moved that
wire to other layers than the global route had::

  lp_srd_data[317] -> in_data[317]: 271.0 ps estimated, 323.0 ps extracted
      global route M6 and M7, routed on M3, M5 and M6: 892 ohm estimated, 1083 extracted
  lp_srd_data[327] -> in_data[327]: 280.6 ps estimated, 246.2 ps extracted
      global route 38 um on M2, routed on M4: 1192 ohm estimated, 755 extracted

The errors have both signs (mean -0.1% before, -0.8% after), so no value in the table follows
them. The refit lowered M2's resistance from 29.6 to 16.4 ohm/um, as the detailed router moves
the top's M2 wire upward, which moved one more path over 5%.

Setup margins
-------------

The margin table is now one margin per stage for both levels, the largest over them. A shift
is an endpoint's stage slack minus its sign-off slack; near critical means at most 222 ps of
stage slack::

                      flow's own stage slack        saved stages timed under a238f8b
  stage           partition   top    table        partition   top    table
  placement         +127.6   +95.5    135 ps        +125.4   +97.2    135 ps
  clock_tree         +41.4   +86.1     95 ps         +34.5   +70.8     80 ps
  global_route       +12.2   +52.9     60 ps         +12.3   +54.4     60 ps

The first table is commit 056aab1, the second a238f8b. The partition's placement margin is set
by clock-gate enable pins, which have the ideal clock at placement and the early clock of the
gate after the tree (``u_request_queue.g_entry[7].u_gate.u_icg/ENA``: 219.6 ps at placement,
92.0 at sign-off). The top's global-route margin is set by the same ``lp_srd_data`` wires as
its worst paths (``in_data[475]``: 206.1 ps at global route, 153.2 at sign-off).

``margins-check`` passes on both levels; with margins of zero it fails on both (``rc-test``).
Note that no endpoint misses sign-off on either level (worst +68.7 and +89.2 ps), so the check
judged no failing endpoint, and the claim rests on no near-critical shift lying beyond its
stage's margin.

Margins by endpoint class
-------------------------

With one margin a stage, the closure layouts stopped at the gate before detailed routing: two
clock gate enables fed from the ``hbm_swr_ready`` and ``lp_req_ready`` ports stayed at 45 to
58 ps against the 60 ps global-route margin, while every register data pin met it (see the
closure layout record). That margin is set by the top's long ``lp_srd_data`` wires, and the
same measurement shows clock gate enables moving the other way. The table now keeps the two
classes apart (``margins.py``, same slack files as the second table above)::

  stage          class        partition   top     margin
  placement      data           +66.3     +97.2   105 ps
  clock_tree     data           +34.5     +70.8    80 ps
  global_route   data           +12.3     +54.4    60 ps
  placement      clock_gate    +125.4     +89.9   135 ps
  clock_tree     clock_gate      +4.5     +31.0    40 ps
  global_route   clock_gate     +10.1      +8.6    20 ps

``margins-check`` passes on both levels with this table, and fails with margins of zero.

The next pass
-------------

Both levels were laid out again with the table and margins of commit a238f8b and with flow
changes that were not committed yet. We measured that pass the same way (partition routed and
top's ECO layout, scripts and tables of commit 4cbc05c, the flow's own stage slacks):

===========================================  =========  ======
Next pass                                    partition  top
===========================================  =========  ======
capacitance within 10% (bar 95%)             58.4%      42.3%
median error                                 -2.1%      -9.3%
200 worst paths, worst delay error (bar 5%)  1.7%       19.6%
paths over 5%                                0          62
worst sign-off slack                         +87.9 ps   +58.5 ps
===========================================  =========  ======

The top's wiring is more crowded in this pass (median 0.191 fF per routed um, against 0.173),
so the table now reads 9% low on every layer there. The breakdown is the same: the error follows
neighbour occupancy (correlation 0.93 and 0.95 with the extracted capacitance per um), and a
refit of one value a layer would give 56.6% and 50.7%. Of the 62 paths, 44 are again
``lp_srd_data`` inputs and 11 scan inputs.

``margins-check`` fails on this pass::

  pme_pod clock_tree: margin 80 ps, 10015 endpoints, 10015 meet it, 0 of those miss sign-off,
    75 near-critical shifts beyond the margin
  FAIL pme_pod clock_tree: u_tracker.g_group[7].u_group.g_counter[3].count[2]$_SDFFE_PP0P_/D
    shifts +112.9 ps, beyond the margin

Those tracker counters and clock-gate enables lose about 120 ps from the tree to global route
(213.3 ps after the tree, 91.8 at global route, 100.4 at sign-off), far more than in the first
pass (+41.4 ps at most). The saved stages timed again under the table give the same shifts. The
margins measured on this pass would be 120, 120 and 65 ps. Neither table was regenerated from
it, since its flow is not committed and both levels were being laid out again while it was
measured.

Closing layouts
---------------

Both bars and the margin check were measured again on the layouts of the closing
``make signoff`` (clean build of commit 3209f1a, made with the table of a238f8b and the margin
table by class), with the flow's own stage slacks
(``make -f tech/correlation.mk rc-check margins-check`` pointed at that build)::

  pme_pod  nets over 20 um: 2017; capacitance within 10%: 58.3% (bar 95%); worst 82.0%; median -1.5%
  pme_pod  worst 200 paths: delay error worst 11.1%, 5 over 5% (bar 0)
  pme_top  nets over 20 um: 14097; capacitance within 10%: 41.8% (bar 95%); worst 106.4%; median -9.6%
  pme_top  worst 200 paths: delay error worst 17.4%, 40 over 5% (bar 0)

  FAIL pme_pod placement: u_tracker.g_group[12].u_group.result_page[2]$_DFF_P_/D shifts +117.6 ps, beyond the margin
  FAIL pme_top placement: u_copy.u_hbm_to_lp.read_line[1]$_DFF_P_/D shifts +113.2 ps, beyond the margin
  FAIL pme_top global_route: u_copy.u_hbm_to_lp.u_write_count.u_gate.u_icg/ENA shifts +20.3 ps, beyond the margin

No endpoint missed sign-off on either level, so every endpoint that met its margin at global
route met sign-off. The bound on the shifts failed three times by up to 12.6 ps. The table
that ``margins.py`` derives from these layouts is 125, 65 and 60 ps for register data and 310,
45 and 30 ps for clock gate enables; the 310 ps comes from the rule that takes the largest
shift of all endpoints where none is near critical, and no clock gate enable is near critical
at placement. Adopting it would need another closing pass on layouts that it moves, so the
handed-over table stays the one the closing layouts were made with, and the misses stand in
the open list.

Open
----

- The capacitance bar is missed on both closing layouts (58.3% and 41.8%, bar 95%), and the
  path bar on both (5 and 40 of 200 over 5%, worst 11.1% and 17.4%). The cause is coupling to
  the neighbouring tracks and the router's layer changes on long wires, which detailed
  routing decides.
- The margin check fails on the closing layouts on three shifts past their margins, while no
  endpoint misses sign-off (see above).
- The measurement of the pass before the closing one (the 75 clock-tree shifts beyond 80 ps)
  was made on layouts from an earlier synthesis and is kept as a record only.
