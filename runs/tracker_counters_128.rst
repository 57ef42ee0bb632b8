The 128-counter derivative's patch
==================================

Release 1.4's derivative is release 1.2's design with 128 tracker counters in each pod. Its
patch, ``eco/tracker_counters_128.patch``, is applied after the tier request counter patch to
the derivative's own copy (``make -f flow/t128.mk t128-source``, into ``build/t128/src``).
Release 1.2's levels and the speed grade take exactly the patches they took before, and
``rtl/``, ``tb/`` and both earlier patches are unchanged. This record lists every change the
patch makes and the runs on the derivative's copy. The specification describes the derivative
in its section "128-counter derivative".

The RTL
-------

One line: ``TRACKER_COUNTERS`` = 128 in ``rtl/pme_pkg.sv``. The tracker's groups, the
nomination queue's depth and the sequencer's queue pointers follow from it, so the derivative
has 16 groups of eight counters, up to 16 nominations an epoch and a queue of 16 entries. The
tracker's timing at placement needed no RTL change (run record "First full pass of the
128-counter derivative", section "Tracker timing at placement"). The RTL part has not changed
since the derivative's first synthesis (commit 4e03f82); the commit that froze the derivative,
427aa61, and the later ones changed only the bench part.

The bench
---------

Every bench change is in the patch. None removes or loosens a check; each adds a run, a
check or a count that follows ``TRACKER_COUNTERS``.

* ``tb/pme_tb.sv``: the cycle of the last fabric request accepted (``last_accept_cycle``), and
  the cycle that accepts a request given by its number (``watched_accept``,
  ``watched_accept_cycle``); the run ``tracker_groups`` in the list of runs and in the message
  for an unknown run.
* ``tb/run.sh``: ``+test=tracker_groups`` among the runs of ``make bench``.
* ``tb/pme_tb_tests.svh``, workload run: the busy epochs re-planned (below), and the margin
  to pod 0's swap end stated and checked.
* ``tb/pme_tb_tests.svh``, tracker run: the filler pages after the last counter are numbered
  from ``TRACKER_COUNTERS`` (``filler_page(TRACKER_COUNTERS + 8)`` and ``+ 18``) instead of the
  fixed 120 and 130, which with 128 counters would fall on pages that fill counters.
* ``tb/pme_tb_tests.svh``, tracker run: three steps at its end, added for the survivors of
  the first mutant draw on the derivative's copy (commit 98fd98f): ``tracker_epoch_after_reset``
  (a core reset on full counters, then a six-bit borrow in counters 112 to 127 of every pod
  at a threshold of 64), ``tracker_epoch_half_maximum`` (counter 123 the best of counters 120
  to 123 at 1, under the threshold) and ``tracker_epoch_upper_free`` (counter 126 freed with
  groups 0 to 14; the next page must take counter 0 alone). Each is predicted by the model
  and checked through the swaps and ``POD_STATS``; the run record "Mutants of the top's bench",
  section "128-counter derivative, release 1.4", gives the mutants they catch.
* ``tb/pme_tb_tests.svh``: the new run ``tracker_groups`` (below), and a comment that gave
  the queue's depth as 14.
* The designs' bench entries (``designs/pme_pod_t128.json``, ``designs/pme_top_t128.json``)
  name the new run and allow each run 60 s instead of 40, since ``tracker_groups`` waits for
  16 swaps.

The workload's busy epochs
~~~~~~~~~~~~~~~~~~~~~~~~~~

With 16 groups the nomination goals of the workload's step 7 become 17 for pod 0 and 15 for
pods 1 to 3, one nomination per epoch and pod, and the epochs that fill every counter take
more requests, so the phase that follows the epochs (the region lookups during the four
pods' swaps) would start about 780 cycles later, past the end of pod 0's swap. From the third
epoch of step 7 on, each sequence now pulses the timer twice (``epoch_pulse_twice``): it
writes ``EPOCH_CYCLES`` = 80, sends one access of each pod's page in the middle of the second
epoch, and writes 0 after 124 cycles, so that a pod gets two nominations a sequence. The
sequence checks that the timer was stopped before a third pulse could come and not before the
second, that the second epoch's requests were all accepted by its last cycle, and, as every
busy epoch does, that every pod is still swapping when its nominations are queued.

The workload run now notes the cycle that accepts pod 0's last region lookup of the page it
is promoting and the cycle in which that swap ends, and fails if the lookup is not accepted
during the swap. On the derivative's copy at 1.111 ns (rows 173 and 174), the lookup was
accepted in cycle 17,185 and the swap ended in cycle 18,860: a margin of 1,675 cycles. The
workload's figures are unchanged: 1,000 requests and 64,000 bytes per 1,000 cycles, 7 cycles
of latency.

The tracker groups run
~~~~~~~~~~~~~~~~~~~~~~

``test=tracker_groups`` runs on pod 0. Every counter is taken in counter order; the page of
group g sits in counter 8g + g mod 8 (counter 127 in the last group) at the threshold, 2, and
every other counter holds a filler page at 1. The model predicts 16 nominations, one a group.
The timer is started with ``EPOCH_CYCLES`` = 18, the shortest the derivative allows. The first
pulse ends the epoch with every group; the idle sequencer takes the first page at once and the
other 15 enter the queue, its 16 entries in all. Two accesses of the first page, which is then
being promoted, are accepted in the middle of the second epoch of 18 cycles, and that epoch
must nominate it again: the 16th queue entry, skipped when the sequencer reaches it. The run
checks the model's placement of every page, that the second epoch's requests were accepted
within it, that the timer was not stopped before the second pulse, the 16 swaps in group order
(pages 2600 to 3515 into fast slots 0 to 15), the skip count in ``POD_STATS`` and the usual
checks at rest. It takes 7,538 ``pclk`` cycles (75.4 us simulated).

``tests/cases/tracker_groups_epoch_16.sh`` builds a copy of the bench whose two epochs last 16
cycles. The first epoch's nominations then still wait to enter the queue when the second
ends, so the second nominates nothing. The case requires the run to fail, and its first error
to be the check of the skip count. On the derivative's copy (row 175) it printed ``BENCH
FAIL`` with 2 errors, the first "tracker groups: 0 nominations skipped after the epoch of 16
cycles that followed the one with every group, expected 1". It runs in ``make signoff`` and in
CI.

Runs on the derivative's copy
-----------------------------

On the working tree of the freeze commit, with ``signoff run --only`` (rows 173 and 174):

=================================  ============================  ============================
figure                             top (``pme_top_t128``)        partition (``pme_pod_t128``)
=================================  ============================  ============================
bench runs                         9 of 9 passed (12 items)      9 of 9 passed (11 items)
coverage, lines and branches       99.4%, 99.0%                  100%, 99.5%
mutants, all (bar 26 of 30)        27 of 30                      26 of 30
mutants, control (bar 14 of 20)    18 of 20                      19 of 20
=================================  ============================  ============================

The survivors and the tests added for them are in the run record "Mutants of the top's
bench", section "128-counter derivative, release 1.4".
