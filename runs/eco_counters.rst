Tier request counter ECO on the routed top
==========================================

Release 1.2 adds ``HBM_REQUESTS`` and ``LP_REQUESTS`` to the top's registers as an ECO on the
routed top of release 1.1. The patched copy of the RTL (``eco/tier_request_counters.patch``,
applied by ``make -f flow/eco.mk eco-source``) is synthesized by the frozen top's settings.
``flow/eco_derive.py`` simulates the frozen top's routed netlist and the new synthesized netlist
on the same 8,192 random patterns at every register, macro output and input port, proves each
register input whose cone differs from the frozen synthesis by SAT, and rebuilds every changed
input from the new gates back to the first net of the routed netlist that is proved equal.
``flow/eco_counters.tcl`` applies that change to ``build/pme_top/13_eco.odb`` (stage
``14_counters``): new cells near their connections, every start cell held in place, repair on
the new and touched nets only, then only the nets whose connections changed routed again.

The stage's report on the closing layout. The closing ``make signoff`` of release 1.2, on a
clean clone of commit 8176b92 with an empty build folder (2026-12-23 22:38 to 23:57 UTC),
rebuilt the partition, the frozen top and this stage from the RTL, and every line below
equals that run's ``build/pme_top_eco/14_counters.report.txt``, as it equalled the working
build's at 21:06::

  cells added from the netlist change: 354
  port hbm_req_ready reaches eco_22581/B through rebuffer16196 (BUFx3_ASAP7_75t_SL)
  port lp_req_ready reaches eco_27903/C through rebuffer1079 (BUFx12f_ASAP7_75t_SL)
  start inputs given a new net: 33
  start cells removed, no longer read: 0; nets left empty and removed: 0
  clock buffer eco_clkbuf_u_registers_u_hbm_requests_gate_0 (BUFx4_ASAP7_75t_L) copies clkbuf_0__10032_ and clocks 32 flops
  scan: 32 flops join chain 19 (clk) ahead of u_router.count_high\[10\]$_DFFE_PP_
  scan: 32 flops join chain 20 (clk) ahead of u_copy.drop_count\[13\]$_DFF_P_
  cells added by repair: 75
  start cells moved or resized: 0
  nets new or changed, routed again: 506
  router violations: 0
  new cells lie within x 130.95 to 284.445 um, y 98.145 to 163.215 um

The 33 rewired inputs are the 32 bits of ``u_apb_target.response_rdata`` and
``response_error``. The new cells stand below the staging SRAMs next to the register block
(``runs/pme_top_eco_region.png``, new cells in green). The two handshake flops joined clk leaf
buffers 7.7 and 6.6 um away, and both one-flop groups joined chains 18 and 21, so no ``clk``
flop entered the ``pclk`` chain 23.

Before and after
----------------

Every figure below comes from the closing ``make signoff`` on the clean clone of 8176b92: the
sign-off runs of ``pme_top`` and ``pme_top_eco`` (``runs/pme_top_signoff.txt``,
``runs/pme_top_eco_signoff.txt``, ``runs/signoff.csv``) and the project checks on each
(``runs/project_checks.txt``). The frozen top's figures equal those of release 1.1's closing run
on 0dc85c3, since the same commit's scripts rebuilt it to the same layout.

=================================  ====================  ====================
top                                release 1.1           ECO top
=================================  ====================  ====================
cells added, moved, removed        -                     435, 0, 0
cell area (sign-off)               5,296.9 um2           5,353.3 um2
setup, func SS (sign-off)          +71.1 ps              +10.6 ps
setup, func TT / FF (sign-off)     +215.7 / +283.5 ps    +215.1 / +284.0 ps
setup, shift SS (sign-off)         +254.0 ps             +254.0 ps
hold, func SS / TT / FF            +14.9 / +10.7 / +7.5  +14.9 / +10.7 / +7.5
flat setup / hold, func SS         +192.3 / +67.4 ps     +117.0 / +64.5 ps
flat hold, FF                      +27.6 ps              +27.1 ps
flat insertion / overall skew      450.6 / 70.9 ps       454.1 / 74.4 ps
clock slew at TT (sign-off)        30.1 ps               33.3 ps
power, partitions included         123.78 mW             123.82 mW
IR drop, worst rail (sign-off)     0.67% (4.2 mV)        0.67% (4.2 mV)
router violations, DRC             0, 0                  0, 0
scan flops shifted                 25,897                25,963
sign-off verdict                   SIGNOFF PASS (29)     SIGNOFF PASS (30)
=================================  ====================  ====================

The ECO top runs one check more than the frozen top, ``frozen``, which compares it with the
frozen top's final DEF (5 of 5 passed: ports, placement, pins, pin order and outline). Its
levels check passed in the same run, since the partition's GDS that it read was the one that
the partition's own sign-off had judged minutes before. ``make handoff`` on the same build
delivered the partition and the ECO top (19 files) and timed them from the delivered files:
the ECO top at +10.6 ps setup (func SS) and +7.4 ps hold (FF), within 0.1 ps of sign-off's hold
(``runs/handoff.txt``); ``make handoff-test`` then passed its 6 cases.

An earlier whole sign-off of the same layout on the working build (21:10 to 21:43) failed its
levels check alone (``pme_pod: no run of its own has judged this GDS``): the partition's GDS of
that build had been streamed again from its unchanged routed layout after the partition's own
sign-off. A sign-off of the partition on that GDS, then ``--only levels`` on the ECO top, passed;
the closing run settled it in one whole run at one commit.

What failed on the way
----------------------

Each line is one run of the stage on the same start (times UTC on 2026-12-23).

- 16:44. The first derivation compared random patterns alone and found no change at the read
  data registers, since their new value shows only when ``access_index`` decodes 0x010 or
  0x011 with every pod initialised and a read, about once in 32,768 patterns. Every input whose
  cone differs from the frozen synthesis is now proved by SAT.
- 17:32. With the proofs, the whole read multiplexer was rebuilt (544 cells added, 312
  removed). Sign-off's structure check found 96 undriven pins and equivalence 32 registers that
  differ, because the sweep removed repair buffers whose nets new cells read. Its crossing check
  failed on ``rst_n`` reaching ``hbm_request_left``, because the pins' valid carries the
  asynchronous assertion of the reset. The sweep now counts the new readers, and the handshake
  flops take the output registers' own valid.
- 18:05 and 18:25. The rebuilt multiplexer (548 cells added, 216 removed) did not route: the
  detailed router left 336 faults that stopped extraction, and about 1,000 with a site of padding.
- 18:43. The patched RTL selects the counters after the register block's multiplexer, whose
  read data and refusal it keeps as nets, and the derivation tries the nets of the start cones
  under proof whatever their value: 354 cells added, none removed, routed clean. Sign-off's
  frozen, equivalence, structure and crossing checks and ``--only timing`` passed (setup
  +44.9 ps, hold +7.5 ps), but the flat overall skew was 106.9 ps against 100 ps: the copied
  subtree's first buffer stood at the middle of its flops, 4 fF of wire from its gate, and the
  ``HBM_REQUESTS`` flops were clocked at 481 to 487 ps against 438 ps for ``EPOCH_CYCLES``. The
  floorplan gate also failed on a scan enable net of 51 pins, 35 of them new.
- 19:15. The first copied buffer stands where the original stands from its gate: skew 77.2 ps.
  The flow then read +0.1 ps on ``lp_requests[30]``, whose carry ripples through 28 gates.
- 19:35 to 20:35. Counters that add in two halves routed with 110 violations, and a second
  detailed route of the violating nets raised them to 1,695. Two and three sites of padding
  left about 200 and no padding about 100. Those runs were stopped and not adopted.
- 20:46. The single adder, the clock fix and new scan enable loads held to nets of at most 24
  pins routed clean, with skew 74.4 ps. This is the closing layout above.

The router's outcome in this corner of the band changed between runs of nearly the same change,
so a rebuild that places one cell differently can fail detailed routing. The stage is
deterministic at a pinned thread count: its rebuild at 21:06 repeated the 20:46 run exactly, and
the closing ``make signoff`` on a clean clone of 8176b92 repeated it again.
