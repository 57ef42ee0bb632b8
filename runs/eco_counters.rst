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

The stage's report on the closing layout (build of the working tree at commit 1e97def, 21:06)::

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

Sign-off figures of the frozen top come from release 1.1's closing run (``runs/pme_top_signoff.txt``,
``make signoff`` on a clean clone of 0dc85c3). Those of the ECO top come from one whole
``signoff run signoff/pme_top_eco.toml --record`` on the ECO layout above, and the project's
figures from ``make -f flow/eco_release.mk eco-checks`` on the same layout.

=================================  ====================  ====================
top                                release 1.1           ECO top
=================================  ====================  ====================
cells added, moved, removed        -                     435, 0, 0
cell area (sign-off)               5,296.9 um2           5,353.3 um2
setup, func SS (sign-off)          +71.1 ps              +10.6 ps
hold, FF (sign-off)                +7.5 ps               +7.5 ps
flat setup / hold, func SS         +192.3 / +67.4 ps     +117.0 / +64.5 ps
flat hold, FF                      +27.6 ps              +27.1 ps
flat insertion / overall skew      451 / 71 ps           454.1 / 74.4 ps
clock slew at TT (sign-off)        30.1 ps               33.3 ps
IR drop, worst rail (sign-off)     0.67%                 0.62%, top only
router violations, DRC             0, 0                  0, 0
scan flops shifted                 25,897                25,963
sign-off verdict                   SIGNOFF PASS          SIGNOFF FAIL (levels)
=================================  ====================  ====================

The whole sign-off of the ECO top (``runs/pme_top_eco_signoff.txt``) passed 29 checks and
failed levels alone::

  FAIL  levels       0 of 1 items passed, 0 s
          fail pme_pod: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS of that build had been streamed again from its unchanged routed layout
after the partition's own sign-off. A whole sign-off of the partition on that GDS then passed
(``SIGNOFF PASS pme_pod: 29 passed``), and ``signoff run signoff/pme_top_eco.toml --only
levels`` passed its partition item. With the partitions not judged in the whole run, the top's power (53.6 mW)
and IR drop count the top's own cells only, against 123.8 mW with the partitions in release
1.1, so those two figures do not compare.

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
deterministic at a pinned thread count, and its rebuild at 21:06 repeated the 20:46 run exactly.
