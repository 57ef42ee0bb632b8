Setup margins: clock gate latency at placement and a table from every pass
==========================================================================

On the closing layouts of commit 3209f1a the margin check failed by up to 12.6 ps (partition
placement, a register data pin shifting +117.6 ps against 105 ps), and deriving the table
again from those layouts gave clock gate enables a placement margin of 310 ps. Repair at
placement aims at the larger class margin, so that figure would have set the placement
margin of every endpoint.

Cause
-----

At placement the clock is ideal, so a clock gate's clock pin and the registers' clock pins
all see it at 0 ps. After the tree the gates sit near the root, ahead of the registers, and
their clock arrives earlier than the registers' mean, while the registers that launch into
the enable do not. The enable loses that difference between placement and sign-off, on top of
the wire and repair shift that data pins show. On the closing build the median placement
shift of enables was +110.3 ps in the partition and +182.1 ps at the top, against +43.1 and
+64.5 ps for data pins.

Method
------

``tech/clock_gate_latency.tcl`` opens a routed level with its SPEF (partition ``12_route``, top
``13_eco``), takes each clock's mean register arrival at SS as ``register_clock_arrivals`` does
for port budgets, and writes each gate's clock pin arrival less that mean into
``tech/pme_pod_clock_gate_latency.tcl`` and ``tech/pme_top_clock_gate_latency.tcl``. Measured on
the closing build of commit 3209f1a::

  clock gates: 217, relative arrival -123.3 to -46.7 ps, median -57.6 ps   (pme_pod)
  clock gates: 120, relative arrival -189.5 to -41.4 ps, median -106.3 ps  (pme_top)

Global and detailed placement call ``set_clock_gate_latency`` after opening the stage, which
finds the gates by their cell (``ICG*``) and sets ``set_clock_latency`` on each ``CLK`` pin from
the table (a gate missing from it takes the median). A probe on the partition's placement
showed how OpenSTA treats a pin latency on an ideal clock: the latency replaces the ideal
insertion at that pin and is carried on to every pin behind it, so with -150 ps on one gate's
``CLK`` its gated register's clock pin also read -150 ps. Each gate's ``GCLK`` is therefore set
to 0, which put the gated registers back at 0 ps. The latencies stay through a second
``read_sdc`` of the constraints, and the clock tree stage does not see them, since they are
not kept in the database.

The measured shifts of each pass are kept in ``tech/margin_passes/`` by ``margins.py measure``.
``margins.py derive`` takes, for each stage and class, the largest shift of a near-critical
endpoint (stage slack at most 222 ps) over all passes and both levels, adds 5 ps and rounds up
to 5 ps. A pass with no near-critical endpoint of a class at a stage does not count there,
which is also all that ``check_margins.py`` judges. Up to commit 132dff2 the rule took the
largest shift of every endpoint in that case, and so set the enables' placement margin from
partition enables with more than 222 ps of slack (+130.5 ps, and +214.5 ps in
margins-132dff2). The closing pass was timed at
placement against an ideal clock at the registers' arrival, so its placement shift of clock
gate enables measures a flow that no longer exists and is not counted. Its other stages and
classes are timed as in the current flow and count. The measurement files of the later passes
were written by ``make -f tech/correlation.mk margins-measure``; those of the closing pass and
of latency-52ccffd by the same ``margins.py measure`` command run by hand on the files named
below, the first because its build is kept read-only, the second while its top's extraction
session was still writing its path table.

Passes
------

===================  ==========================================================================
pass                 build and extraction
===================  ==========================================================================
closing-3209f1a      closing build of commit 3209f1a, its stage slack files, and the extraction
                     of its ``12_route`` (partition) and ``13_eco`` (top) by ``tech/rc_extract.tcl``
                     (run table row 83)
latency-52ccffd      build of commit 52ccffd (clock gate latency, margin table of e36879d), both
                     levels from the floorplan, and its extraction in ``build/rc``
margins-d292029      build of commit d292029 (clock gate latency, margins 125/65/60 and
                     140/45/30 ps), both levels from the floorplan, and its extraction in
                     ``build/rcB``
margins-a3ed0bf      build of commit a3ed0bf (global-route data margin 80 ps), both levels
                     from the floorplan, and its extraction in ``build/rcC``; the partition's
                     layout is the same as in margins-d292029, since nothing in it came near
                     the changed margin
margins-132dff2      build of commit 132dff2 (clock-tree data margin 75 ps), both levels from
                     the floorplan, and its extraction in ``build/rcD``
===================  ==========================================================================

Shifts before and after
-----------------------

Median shift and the largest shift of a near-critical endpoint, in ps; where none was near
critical, the largest of all endpoints with a star, which the rule does not count. Shift is stage slack minus sign-off slack of
the extraction, functional mode at SS:

=======  ============  ======  ================  ================  ================  ================  ================
level    stage         class   closing-3209f1a   latency-52ccffd   margins-d292029   margins-a3ed0bf   margins-132dff2
=======  ============  ======  ================  ================  ================  ================  ================
pme_pod  placement     data    +43.1 / +117.6    +46.7 / +99.4     +47.9 / +105.3    +47.9 / +105.3    +48.5 / +92.4
pme_pod  placement     enable  +110.3 / +229.7*  +49.1 / +130.5*   +59.6 / +123.0*   +59.6 / +123.0*   +41.0 / +214.5*
pme_pod  clock_tree    data    -0.8 / +35.9      -0.8 / +39.1      -0.6 / +43.7      -0.6 / +43.7      -0.9 / +42.8
pme_pod  clock_tree    enable  -11.1 / -9.7      -12.0 / -6.1      -18.2 / -6.2      -18.2 / -6.2      -17.9 / +7.4
pme_pod  global_route  data    -0.1 / +7.2       -0.3 / +10.0      -0.2 / +12.6      -0.2 / +12.6      -0.4 / +8.0
pme_pod  global_route  enable  +1.6 / -8.1       -2.1 / -2.9       -0.7 / +2.3       -0.7 / +2.3       -0.2 / +14.3
pme_top  placement     data    +64.5 / +113.2    +60.9 / +96.6     +50.6 / +100.2    +50.9 / +107.9    +57.4 / +72.4
pme_top  placement     enable  +182.1 / +303.2*  +73.8 / +120.9    +63.1 / +93.5     +56.5 / +92.3     +52.5 / +126.3
pme_top  clock_tree    data    +17.2 / +56.5     +12.6 / +34.1     +9.1 / +51.4      +9.4 / +65.3      +8.9 / +61.2
pme_top  clock_tree    enable  +5.5 / +35.7      +13.5 / +15.8     +11.7 / +34.5     +10.8 / +31.3     +3.8 / +34.5
pme_top  global_route  data    +2.3 / +53.4      +2.6 / +44.5      +2.5 / +70.3      +2.5 / +69.8      +1.1 / +76.9
pme_top  global_route  enable  +6.6 / +20.3      +15.8 / +5.4      +11.2 / +16.0     +10.0 / +11.6     +15.6 / +29.1
=======  ============  ======  ================  ================  ================  ================  ================

The model took the enables' median placement shift from +110.3 to +49.1 ps in the partition
and from +182.1 to +73.8 ps at the top, close to the data pins' +46.7 and +60.9 ps. What is
left is the wire and repair shift that every path shows between placement and sign-off. The
clock tree and global route stages time propagated clocks in both flows and moved within the
spread between runs.

Table
-----

``tech/margins.tcl`` as derived from the five passes (``make -f tech/correlation.mk margins``),
against the table of commit e36879d:

=============  =============  ===============  ================================================
stage          data (before,  enable (before,  binding shift, ps
               now), ps       now), ps
=============  =============  ===============  ================================================
placement      105, 125       135, 135         data +117.6 (closing-3209f1a, pme_pod), enable
                                               +126.3 (margins-132dff2, pme_top)
clock_tree     80, 75         40, 45           data +65.3 (margins-a3ed0bf, pme_top), enable
                                               +35.7 (closing-3209f1a, pme_top)
global_route   60, 85         20, 35           data +76.9 and enable +29.1 (margins-132dff2,
                                               pme_top)
=============  =============  ===============  ================================================

Repair aims at the larger class margin of a stage, so placement aims at 135 ps as before,
the clock tree stage at 75 ps (80) and global route at 90 ps (65), and the gate before detailed
routing holds data pins to 85 ps and enables to 35 ps. The data margins at the clock tree and
global route rose first because of two top endpoints with much slack at sign-off, each just
inside the near-critical window of 222 ps at its stage:

==================================================  ============  ======  ========  ======
endpoint (pme_top)                                  stage         slack   sign-off  shift
==================================================  ============  ======  ========  ======
``u_copy.u_hbm_to_lp.in_data[19]$_DFF_P_/D``       global_route  219.5   149.2     +70.3
``u_lp_merge.req_tag[6]$_DFF_P_/D``                 clock_tree    202.3   137.0     +65.3
==================================================  ============  ======  ========  ======

The first is the copy engine's register behind the ``hbm_srd_data`` input. On the closing
layout the global-route estimate of the path from ``hbm_srd_data[5]`` was 364.9 ps against
432.9 ps extracted (correlation report of run table row 83, ``runs/rc_correlation.rst``). The
second's path was not traced.

Margin check
------------

Each new table was checked with ``make -f tech/correlation.mk margins-check`` on the pass that
then ran with it, which had no part in deriving it:

===============  ===================  ======  =================================================
table            checked on           result  beyond the margin
===============  ===================  ======  =================================================
125/65/60,       margins-d292029      FAIL    pme_top global route, ``in_data[19]`` +70.3 ps
140/45/30                                     against 60 ps
125/65/80,       margins-a3ed0bf      FAIL    pme_top clock tree, ``req_tag[6]`` +65.3 ps
140/45/30                                     against 65 ps
125/75/80,       margins-132dff2      PASS    none
140/45/30
125/75/85,       not run              -       -
135/45/35
===============  ===================  ======  =================================================

In the failing checks every other stage and class stayed within its margin. In all three no
endpoint that met its stage's margin missed the extraction's slack (9,798 and 18,802 data
pins, 217 and 120 enables). As in the earlier records, the extraction's worst slack was positive (pass
margins-132dff2: partition +119.2 ps for data pins and +162.8 ps for enables, top +115.8 and
+60.1 ps), so that half of the check judged no failing endpoint. The check on
margins-132dff2 was run by ``check_margins.py`` with the arguments of the make rule while the
top's extraction session was still writing its path table. Adding that pass moved the table
again (global route 85 ps for data and 35 ps for enables, and 135 ps for enables at
placement under the rule above). That table covers every shift measured, so a check on any of
these passes passes by construction, and it still needs a pass of its own.

``margins-check-test`` passed on margins-a3ed0bf: the table of zeros in
``tests/cases/margins_zero.tcl`` failed on both levels (16 lines for the partition and 30 for
the top, the check printing at most five per stage), and likewise on margins-d292029. On
margins-132dff2 the same command failed on both levels (24 and 27 lines).

Closing layouts
---------------

The clean ``make signoff`` of commit 0dc85c3 made both closing layouts with the table
125/75/85 ps (data) and 135/45/35 ps (enables), and ``make -f tech/correlation.mk
margins-check`` ran on them (extraction session of ``tech/rc_extract.tcl``). Every endpoint
that met its margin met the extracted slack on both levels, and the partition had no shift past
a margin. Three near-critical endpoints of the top did shift past theirs::

  pme_top placement clock_gate: margin 135 ps, 120 endpoints, 120 meet it, 0 of those miss sign-off, 2 near-critical shifts beyond the margin
  pme_top global_route data: margin 85 ps, 18802 endpoints, 18802 meet it, 0 of those miss sign-off, 1 near-critical shifts beyond the margin
  FAIL pme_top placement: u_copy.u_lp_to_hbm.u_out_gate.u_icg/ENA shifts +154.3 ps, beyond the margin
  FAIL pme_top placement: u_copy.u_lp_to_hbm.u_staged_gate.u_icg/ENA shifts +149.4 ps, beyond the margin
  FAIL pme_top global_route: u_copy.u_lp_to_hbm.swr_addr[21]$_DFF_P_/D shifts +85.2 ps, beyond the margin

The two enables are the copy unit's LPDDR5X-to-HBM3 gates, which the latency table, measured
once on the earlier closing build, places at that tree's arrival; the tree of this layout was
not measured, so whether their arrival moved is open. The closing pass is not in
``tech/margin_passes/``: adding it would raise the table to about 160 ps for enables at
placement and 95 ps for data at global route, which would need layouts of their own.

Not run or open
---------------

- No ``signoff run`` was made on these builds. Sign-off slack here is the extraction session
  of ``tech/rc_extract.tcl`` (the kit's rules, functional mode at SS), as in the earlier margin
  records.
- The table 125/75/80 and 140/45/30 ps was laid out and routed on both levels (commit 132dff2,
  run table row 101): no overflow, no router violations, setup +103.7 and +66.2 ps in the flow.
  The top's two copy engine enables (``u_hbm_to_lp.u_staged_gate`` and ``u_out_gate``) came out
  of global route at +37.4 and +39.6 ps, against +75.0 ps in margins-a3ed0bf, only 7 ps over
  their 30 ps margin at the gate before detailed routing; the cause was not looked into. The
  partition's new clock tree margin changed its tree and views, and with them the top's
  placement. Measured (margins-132dff2), the table passed the margin check on both levels.
- The table 125/75/85 and 135/45/35 ps was first laid out at commit 12a1319 (run table row
  102), which routed both levels with no overflow and no router violations but was not
  extracted. Its measurement is the closing run's, below.
- The clock gate latency tables were measured once, on the closing build. The trees of the new
  builds were not measured again, since a new table reruns placement.
- The partition's enables had no endpoint near critical at placement in any pass, so their
  placement shift (up to +214.5 ps) is not covered by a margin. Their worst slack at
  extraction was +140.2 ps or more in every pass.
- What remains of the placement shift (a median of +47 to +65 ps for every endpoint) is the
  wire and repair change between placement and sign-off, which is not modelled. Neither is
  the gate's setup time, which at placement is read at an ideal clock slew.
- ``flow/report_placement.tcl`` and the clock tree stage's report of the placed design
  (``10_cts.placed.slack.tsv``) still time the gates against the registers' ideal arrival.
