ECO of the routed top
=====================

The first whole sign-off of the top (commit e91bf28) left three layout items in electrical and
clocks::

  fail slew/func/SS: 2 pins over; worst u_copy.u_lp_to_hbm.in_data[356]$_DFF_P_/D 0.3387 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pready
  fail slew/func/TT: 64.845 ps (at most 60), u_lp_merge...stored[9]$_DFF_P_/CLK; 19 of 7549 pins over

The slew came from a small hold cell (HB1xp67) driving 15 fF of wire into an input data
register, the port from the AND gate that closes ``apb_pready`` at an APB reset, and the clock
slew from three leaf buffers of the LPDDR5X merge's queues, one of them a BUFx24 with 43 loads.
The ECO stage (``flow/eco.tcl``, ``make -f flow/route.mk top-eco``) finds the offenders by query
on sign-off's extraction of the same layout, since its via resistances differ from the flow's
(the flow's own extraction flagged 34 other clock pins). It inserts a BUFx4 after the hold cell
and one at the port, upsizes two clock buffers (BUFx6f to BUFx8, BUFx12 to BUFx16f) and splits the
BUFx24 with a twin beside it. Only the six new and resized cells move; the eleven touched nets
are routed again incrementally. A first placement of the twin at the centre of its loads cost
40 ps of hold on scan-in pins, so it stands beside the original buffer.

==========================  ================  ================
top                         routed            after the ECO
==========================  ================  ================
setup at SS (flow)          +89.2 ps          +89.2 ps
hold at FF (flow)           +4.8 ps           +0.4 ps
router and DRC violations   0                 0
electrical (sign-off)       10 of 13          13 of 15 (see below)
slack (sign-off)            42 of 42          42 of 42
routing (sign-off)          6 of 6            6 of 6
clock slew at TT            64.8 ps, 19 pins  60.9 ps, 2 pins (limit 60)
==========================  ================  ================

The sign-off figures come from ``signoff run signoff/pme_top.toml --only
slack,electrical,clocks,routing`` on the ECO's layout. Its electrical check passed every
limit; the two items that failed were the open list's rows for the slew and the port buffer,
under which nothing failed any more, and they were removed. That run's log ended before the
clock check, whose figure comes from an ``--only clocks`` run on the same layout. The hold margin at FF is now thin. No
whole sign-off has run on the ECO's layout yet.
