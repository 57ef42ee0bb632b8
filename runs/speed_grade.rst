Closing the 1.0 GHz speed grade
===============================

The speed grade's partition and top were built from the patched RTL with ``clk`` at 1.000 ns
(``make -f flow/speed_grade.mk grade-gds THREADS=8``), with the release 1.2 levels' scripts and,
at the top, steps of its own in ``flow/speed_grade_steps.tcl``. Where the time goes on release
1.2's layouts at 1.000 ns is in "Where the time is at 1.000 ns". The flow's gate before detailed
routing judges every endpoint at global route against its class's setup margin (register data
85 ps, clock gate enables 35 ps), so each change below was read at global route, and detailed
routing ran only once the gate passed.

Partition
---------

Synthesis at 1.000 ns was enough. The first build stopped at the gate with the four scan
outputs at +45 to +49 ps: with the clock 111 ps shorter, release 1.2's 800 ps outside the pod
left the last flop of each chain 170 ps. The top's wire from the pod's pin to its test pin needs
far less than the 300 ps that 800 ps set aside, so the output delay of the scan outputs became
700 ps, which keeps the pod's 270 ps of release 1.2. The partition then routed at setup +99.7 ps
(SS) and hold +12.9 ps (FF), with no router violation.

Output delays by port group, from the top's measured needs (700 ps after the translation and
status outputs, 600 ps after ``req_credit``), were tried next. They moved the partition's
placement, and the gate stopped on the input ``cfg_threshold[3]`` at +75.1 ps, whose port
buffer hold repair had sized to a delay cell driving 8.9 fF (123 ps). The change was taken back,
and the partition rebuilt to its earlier layout, figure for figure.

Top
---

Without steps of its own, the top stopped at the gate with clock gate enables at -13.5 ps and
register data at +52.5 ps. Every failing path started at a tier ready input. The worst ran from
``lp_swr_ready`` at the west edge through logic placed 100 um into the band to the staging
register's clock gate at x = 52 um, which the tree clocks about 200 ps ahead of the registers'
mean arrival; from ``hbm_srd_ready`` the logic sat 270 um from its port, behind four repeaters
(121 ps), and its clock gate 95 um back towards the port.

.. list-table::
   :header-rows: 1
   :widths: 48 14 14 24

   * - Top, change (each run keeps the kept changes above it)
     - Data at global route (85)
     - Enables at global route (35)
     - Outcome
   * - none
     - +52.5
     - -13.5
     - gate failed
   * - clock gates in LVT, ready cones at the midpoint of port and loads
     - +74.2
     - +34.6
     - kept
   * - registers of the ready cones pulled halfway to their port
     - +46.1
     - +31.4
     - not kept
   * - ready cone cells spaced by logic depth instead of the midpoint
     - +42.5
     - +5.1
     - not kept
   * - clock gates of the ready cones in SLVT
     - +56.3
     - +48.1
     - kept
   * - useful skew on ready-cone registers, ahead of the global-route repair
     - +61.0
     - +48.0
     - moved after the first repair
   * - useful skew after the first repair, then a second buffer where one is short
     - above 85
     - +48.6
     - routed, flat skew 108.8 ps
   * - useful skew only where the registers' own paths keep the margin and 5 ps
     - +76.1
     - +48.7
     - kept
   * - the repair after the skew also closes ends within reach
     - above 85
     - +49.1
     - routed, port skew 54.6 ps at sign-off
   * - useful skew only up to 15 ps after the mean clock arrival
     - above 85
     - above 35
     - routed, kept

The run with SLVT clock gates also bounded the tree's skew at 40 ps instead of 70 ps. That gave
another tree but no lower skew (39 ps after the tree against 34 ps), and the routed run that
followed passed the gate with it and failed without it, by the draw of the tree and not by its
skew, so the bound was not kept. A first version of the useful skew compared each register's clock with the mean at the
tree, where none lay 25 ps ahead: the loss is the 5% derate, since the port budget counts from
the reference register's late arrival and a capturing register is timed at its early one.

The useful skew gives a register one clock buffer (about 25 ps), and a second where one is not
enough, only where the paths it starts keep the data margin and 5 ps after the shift. The first
rule asked for 100 ps more than the register's own slack and left the read pointer of pod 3's
LPDDR5X queue at +69 ps, with 116 ps on its own paths. The repair that follows aims every end at
the data margin, which the enables cannot reach, and a repair that goes by the worst end stopped
there, leaving the reset gating of ``hbm_srd_valid`` 9 ps short; a lower price of area changed
nothing, and closing the ends within reach did.

The first routed top with two buffers in series on some registers had a flat skew of 108.8 ps
(limit 100 ps), and the first that passed every project check still clocked the read line
counter ``u_copy.u_lp_to_hbm.read_line[0]`` 54.6 ps after the mean, which failed sign-off's
port register check (50 ps). The last change holds every shifted register within 15 ps after
the mean before its shift. The top then routed at +55.3 ps and +9.1 ps in the flow, and
sign-off's clock and slack checks passed on it (+47.3 ps setup at SS, +9.0 ps hold at FF), with
a flat skew of 80.6 ps and a flat insertion of 509.3 ps.

Partition pins kept
-------------------

The partition's pin stage places its pins with the pin placer, whose order follows the
synthesized netlist, and the top's pin placer follows the partition's pins. A rebuild of the
partition with a 600 ps output budget (see "Where the time is at 1.000 ns", section "On the
speed grade's own layouts") therefore moved the pins of both levels, and the top missed its
global-route gate on ``lp_srd_valid`` at +63.1 ps. The speed grade's partition now takes its
pins from ``flow/pme_pod_1ghz_pins.tcl``, which ``scripts/pin_placement.py`` wrote from the
closing layout's final DEF (commit 97adc13). Rebuilt with the file and release 1.2's budgets,
both levels' synthesized netlists, partition views and final DEFs are byte-identical to
97adc13's. With the file and 600 ps, the top's pins were identical too, but its placement still
moved and the read pointer of pod 3's LPDDR5X queue stood at +67.2 ps against 85 ps at the gate,
so the budget stayed at 500 ps. ``tests/cases/pin_placement_missing.sh`` shows the pin stage
stopping on a list without ``sts_init_done``, with the pin's name.
