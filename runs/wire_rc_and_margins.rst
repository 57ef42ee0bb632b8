Wire RC fit and setup margins, partition
========================================

We fitted the per-layer wire RC table to extraction on the routed partition and set the
setup margins of the three stages from measured slack shifts. The top was not routed yet
(its global route still overflowed), so both tables hold the partition alone and the
check of both levels fails until the top is measured.

The estimate is the global-route stage's own (``estimate_parasitics -global_routing`` on
``11_global_route``). The extraction is sign-off's: the kit's ``rcx_patterns.rules`` on the
routed DEF in OpenROAD, with the kit's via resistance per cut. Paths and sign-off slack come
from the functional mode at SS with propagated clocks and 5% derates, in one OpenROAD session
that reads first the estimated and then the extracted parasitics.

Capacitance
-----------

Nets over 20 um, estimate against extraction (``make -f tech/correlation.mk rc-check``)::

  table     nets  within 10%  95th pct  worst  median
  platform  1890    22.2%      47.1%   107.1%  +21.6%
  fitted    1890    57.7%      24.7%    74.1%   -1.8%

The fit removed the platform's bias of +22% and halved the spread, but the bar of 95% within
10% is missed. The spread is in the extraction, not in the estimate's lengths: the extracted
capacitance per um of routed wire runs from 0.110 to 0.185 fF/um (5th to 95th percentile),
as coupling to the neighbours varies. Three attempts gave about the same share:

- least squares of the relative error on global-route layer lengths: 57.7%
- robust fits of the same (biweight, L1) on an earlier route: 1 to 2 points better
- the router's own forecast of extraction from the rules, on the global routes: 49.4%

Even the routed per-layer lengths themselves, fitted the same way, reach only 45.4%, so no
table of per-layer values can meet the bar with this extraction.

Worst paths
-----------

The 200 worst global-route setup paths, delay from the launching pin to the endpoint::

  table     worst error  mean   over 5%
  platform     15.4%     +3.4%     11
  fitted        1.6%     +0.4%      0

Margins
-------

Shift is stage slack minus sign-off slack for each endpoint; near critical means stage slack
at most 222 ps (20% of the period)::

  stage         near  p99 near  largest near  largest all  margin
  placement     1637   +57.9       +84.0        +355.6       90 ps
  clock_tree    1748   +16.4       +30.0        +103.9       35 ps
  global_route  1894    +5.3       +17.0         +42.4       25 ps

The stage databases were made with the platform's table, and each stage was timed again
with the fitted table for these figures; the largest shifts moved by less than 1 ps. The
largest shifts among endpoints with more slack come from hold buffers on short paths and
are left out. ``make -f tech/correlation.mk margins-check`` passes on the partition: every
endpoint that meets its stage margin meets sign-off, with no near-critical shift beyond it.
Sign-off slack was 73.1 ps at worst, so the first half of the check judged no failing
endpoint.

Unchecked: the top, and the run with the fitted table and the margins in the flow's repair.
