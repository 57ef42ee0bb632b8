Closure layouts: margins, hold and the gate before detailed routing
====================================================================

The closure pass lays both levels out again with the fitted wire RC table, the measured setup
margins and a hold margin, all from commit 0a57d5d and its working tree before it. Each line
below is a stage report (``stages.txt`` of the level); the runs were made one after another on
the same day, each from the stage whose inputs changed.

Partition
---------

The first placement repaired to the 90 ps placement margin of the earlier table overflowed
global routing by one track::

  [INFO GRT-9011] Tightest area (155.0, 28.5) (157.3, 30.8) um: 111% of what detailed routing can fill
  capacity:21 usage:22 congestion:1  bbox = (156.7500, 29.0700) - (157.3200, 29.6400)

The cell lies in the lookup channel, where the lookup pipeline and the sequencer meet beside a
remap SRAM's pin edge; M3 was used at 21% overall. Holding back 0.25 of M3 instead of 0.3 gave
overflow 0. With the measured table (placement 135, clock tree 95, global route 60 ps) the
partition routed without violations:

===========================  ========  ==========  ============  ========  =========
run                          placed    clock tree  global route  routed    hold FF
===========================  ========  ==========  ============  ========  =========
first pass (commit 3749340)  +54.1     +61.4       +68.1         +52.5     +7.7
margins 90/35/25, M3 0.3     +125.1    +63.2       overflow 1    -         -
margins 90/35/25, M3 0.25    +125.1    +68.1       +66.7         +54.0     +18.8
margins 135/95/60            not kept  +104.4      +81.0         +71.9     +17.1
the same, hold cells barred  not kept  not kept    +81.4         +65.0     +18.6
===========================  ========  ==========  ============  ========  =========

Setup slack at SS and hold slack at FF in ps, the flow's own figures. The last row is the
layout that the closing sign-off runs on: utilization 52.85% after placement.

Top
---

Four problems stopped the top on the way, each found in the stage's log:

* With ``buffer_ports -inputs -outputs`` the layout stages, which did not bar the hold
  buffers then, put 293 ``HB1xp67`` delay cells on the inputs and 1,356 on the outputs. The
  band overflowed global routing by one track at the north end of the channel
  (``capacity:18 usage:19`` at 199.5, 179.0 um). The layout stages now bar the hold buffers
  as the routing stages do, and only an output that no buffer drives gets one (``apb_pready``,
  which sign-off had failed for it, among them). Overflow was 0 from then on.
* The tree left two reset synchroniser flops on ``pclk``'s port net (``clock tree: pclk drives
  2 clock pins from its port with no tree``). The clock-tree stage now moves such pins behind
  a buffer of their own.
* The gate before detailed routing judges at the global-route margin, which the measured
  table raised from 25 to 60 ps. Two clock gate enables fed from the ``hbm_swr_ready`` port
  stayed under it, because the port's budget counts from the mean register arrival (471 ps at
  global route) while the gates are clocked at 218 ps::

    u_copy.u_lp_to_hbm.u_staged_gate.u_icg/ENA   58.0
    u_copy.u_lp_to_hbm.u_out_gate.u_icg/ENA      59.4

  The repair stopped with room to spare (``RSZ-9933 Room was not short (13,355 um^2 free)``).
  It now aims 5 ps past the margin, gives the top's area a price of 40% of area for 1% of the
  period instead of 10, and runs a second pass on the paths still short.
* With a hold margin of 15 ps the global route took 3,158 and then 4,262 hold buffers, most
  on short scan hops. The margin is now 10 ps at the top (from the measured difference to
  sign-off, see ``flow/route_settings.tcl``); the next run still took 4,827, so the count
  is set by the skew of the global-route clock estimate more than by the margin.

====================================  ========  ==========  ============  ========  =======
run                                   placed    clock tree  global route  routed    hold FF
====================================  ========  ==========  ============  ========  =======
first pass (commit e91bf28, ECO)      +105.7    +61.5       +76.4         +89.2     +4.8
margins 90/35/25, hold 15             +161.0    +61.7       +30.0         +71.5     +11.8
margins 135/95/60, port buffers       +170.8    +61.8       overflow 1    -         -
hold cells barred, outputs buffered   +150.5    +82.8       +58.0 (gate)  -         -
hold 10                               +150.5    +82.8       +45.3 (gate)  -         -
area price 40, second repair pass     +161.0    +84.7       +61.4         +80.6     +7.7
====================================  ========  ==========  ============  ========  =======

Setup slack at SS and hold at FF in ps, the flow's own figures; "(gate)" marks a run that the
gate stopped before detailed routing. The last row routed with no violations and the ECO
stage found nothing to change.

The first clean ``make signoff`` (commit 10063c8) then stopped at the top's global route with
one track of overflow at the channel's north mouth (``capacity:12 usage:13`` at 210.3,
179.0 um). The clean build synthesized from the current constraints, while the runs above had
reused an earlier synthesis, so its placement differed. About 1,600 of the band's cells (374
scan flops among them) had been placed in the channel between the pod columns. Soft
placement blockages over the channel beside the pods (``flow/top_macros.tcl``) cleared the
overflow. That placement then stopped at the gate on a clock gate enable fed from
``lp_req_ready`` (46.3 ps against 60 ps), with every register data pin at 102.9 ps or more.
The margin of 60 ps comes from the top's long ``lp_srd_data`` wires, while clock gate enables
had shifted by at most 10.1 ps between global route and sign-off. The margin table now keeps
the two classes apart (20 ps for clock gate enables at global route; see the wire RC and
margin record), and the gate holds each class to its own margin.

=====================================  ========  ==========  ============  ========  =======
run                                    placed    clock tree  global route  routed    hold FF
=====================================  ========  ==========  ============  ========  =======
clean build, commit 10063c8            not kept  +87.6       overflow 1    -         -
channel blockages, one margin          not kept  +81.5       +46.3 (gate)  -         -
channel blockages, margins by class    not kept  +81.5       +46.3         see below -
=====================================  ========  ==========  ============  ========  =======

The closing sign-off runs on a clean build of commit fd9bf9e; its figures are in the README.
