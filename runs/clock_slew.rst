Clock slew at the typical corner
================================

The first whole sign-off of the top (commit e91bf28) failed the clock slew check at TT::

  fail slew/...: 64.8 ps (at most 60) on 19 of 7,549 clock pins, in the LPDDR5X merge's pod queues

The ECO of that layout upsized two clock buffers and split one, which left 60.9 ps on two pins
(``--only clocks`` run on the ECO layout, commit 590a711).

Cause
-----

The tree was built at SS to a slew target of 65 ps, with leaf buffers of up to 43 sinks. A
target at SS says little about TT unless the ratio between the corners is known, and the
estimate that the tree builder works on misses what extraction adds. We measured both on the
routed top of the first pass (ECO layout, the flow's own extraction, every register clock pin
read at SS and TT):

==========================================  ============
figure                                      value
==========================================  ============
clock pins read                             7,561
worst slew at SS                            76.6 ps
worst slew at TT                            61.0 ps
SS-to-TT ratio, pins over 45 ps at TT       1.07 to 1.48
pins over 65 ps at SS (the tree's target)   1,509
==========================================  ============

The ratio is lowest where the wire sets the edge, since the wire is the same at both corners.
A pin at 64 ps at SS can therefore read 60 ps at TT, and the tree had been allowed 65 ps on its
estimate and reached 76.6 ps after extraction.

Fix
---

Both levels' trees are now built to a sink slew limit of 60 ps times 1.07, 64 ps at SS, which
the tree builder aims at 4/5 of, with at most 24 sinks a leaf within 30 um
(``flow/route_settings.tcl``, ``flow/cts.tcl``). The ECO stage keeps its clock repair, now
with 10% of the limit in hand, and found nothing to change on the new layout.

==========================  ====================  ====================
figure                      first pass            this pass
==========================  ====================  ====================
top tree levels             not recorded          12 (and 4 for pclk)
top clock buffers           not recorded          997
top worst clock slew        76.6 ps at SS         47.6 ps, any corner
partition worst clock slew  not recorded          45.2 ps, any corner
top register skew at SS     51.4 ps               51.9 ps
partition insertion at SS   283 ps                324 ps
==========================  ====================  ====================

The figures of this pass are the flow's own, on the routed layouts of commit 0a57d5d
(``12_route.log`` of each level). Sign-off's reading at TT on the same layouts is in the
closing sign-off run; see the README's table. The partition's insertion grew by 41 ps with the
smaller clusters, which leaves 26 ps to its 350 ps limit.
