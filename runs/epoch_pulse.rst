Epoch pulse sequence of the speed grade's bench
===============================================

Release 1.3's first closing run (``make signoff`` on a clean clone of db41a82) left the
speed grade open: the testbench's workload run failed at 1.000 ns on its own check of the
epoch pulse sequence, with three errors and no other, and with it every sign-off check that
runs the workload. The speed grade now takes a bench patch of its own,
``eco/speed_grade_epoch_pulse.patch``, which ``flow/speed_grade.mk`` applies after the tier
request counter patch to the speed grade's copy only. ``flow/eco.mk`` applies the counter
patch alone, so the ECO top's copy and its bench are release 1.2's. The specification gives
the derivation in "Testbench at 1.000 ns".

The sequence
------------

Each tracker epoch writes ``EPOCH_CYCLES`` with the pulse length L while the timer is
stopped, waits, writes 0, and fails the run if the cycles from the first write's call (A) to
the end of the second write (E) reach 2L. The patch changes L and nothing else: the wait
stays 128 cycles and the check is the same line.

Figures in ``clk`` cycles. The bounds are the specification's; the measured ranges come from
a scratch copy of each bench with one print of A, the end of the first write and E per pulse
(22 pulses in the workload run), not committed.

=====================================  =========  =========  =========  =========
                                       old,       old,       new,       new,
                                       900 MHz    1.0 GHz    900 MHz    1.0 GHz
=====================================  =========  =========  =========  =========
pulse length L                         120        120        136        136
wait between the writes                128        128        128        128
first write, call to end, measured     46 to 54   51 to 60   46 to 54   51 to 60
E - A, bound                           236        248        236        248
E - A, measured                        226-234    231-240    226-234    231-240
check: fails at E - A of               240        240        272        272
pulses that failed the check           0          3          0          0
W2 - W1 (the writes taking effect)     171-183    176-189    171-183    176-189
first pulse after the start write      123        123        139        139
=====================================  =========  =========  =========  =========

W1 and W2 are the cycles in which the register takes the start and the stop write. The
first pulse comes in W1 + 3 + L, and the stop write drops every pulse due after W2 + 2, so
one pulse needs W1 + L + 1 <= W2 <= W1 + 2L. Both sequences meet that at both speeds: the
old one never let a second pulse come, and its check failed at 1.000 ns only because the
bound it applies to E - A, which counts both writes whole, was below the length its own
sequence can reach.

A longer sequence was tried first on a scratch copy, with L = 160 and a wait of L + 8 = 168
cycles. At 1.000 ns the busy epochs then ran past pod 0's first swap,
and the run failed with "pod 0 finished its swap before the epoch's nominations were
queued" (8 errors); at 1.111 ns it failed later, on the victim of pod 0's second swap. So
the wait keeps its length in cycles and only L grows. With the patch, the last busy epoch's
check comes 991 cycles before pod 0's swap ends at 1.000 ns and 1,136 cycles before at
1.111 ns (3,840 and 3,776 of 4,096 lines committed), against 1,024 and 1,144 cycles with
release 1.2's bench.

Seen to fail
------------

``tests/cases/epoch_pulse_late_stop.sh`` copies the patched sources, calls the stop write
2L = 272 cycles after the start write ends, so that it takes effect after the second pulse,
builds the bench in Verilator and runs the workload at 1.000 ns. The run must end in BENCH
FAIL with the epoch pulse check as its first error. ``make signoff`` and CI run it.

In the closing ``make signoff`` of commit 97adc13 the case passed::

  workload run with the late stop write: last line 'BENCH FAIL', 41 errors
  first error: BENCH ERROR t=4235000 cycle=4234: epoch pulse: the timer was not stopped before a second pulse could come
  PASS the run fails, first on the epoch pulse check

Runs
----

* Speed grade copy at 1.000 ns: ``signoff run signoff/pme_top_1ghz.toml`` and
  ``signoff/pme_pod_1ghz.toml`` in the closing ``make signoff`` of 97adc13. The bench passed
  all 7 runs on both levels (11 of 11 and 10 of 10 items), gate-level simulation passed every
  run on the synthesized and the final netlist from four start states (14 of 14 items each),
  and the workload run gave 1,000 requests and 64,000 copy bytes per 1,000 cycles and 7
  cycles of latency.
* Release 1.2's patched copy with the bench patch at 1.111 ns, as a side run that changes
  nothing of release 1.2: the speed grade's copy (``make -f flow/speed_grade.mk
  grade-source``, whose RTL is release 1.2's patched RTL) copied to a scratch folder and
  ``sh tb/run.sh`` run in it, 2026-12-24 at commit 97adc13. All 8 runs passed, 23.5 s in
  all, with the same three figures. The ECO top's own copy keeps release 1.2's bench, and
  ``pme_top_eco``'s sign-off in the same ``make signoff`` ran it (SIGNOFF PASS, 30 passed).
* Mutants on the speed grade's copy, same run: top 28 of 30 and 20 of 20, partition 28 of 30
  and 19 of 20, against bars of 26 and 14. The survivors are those of release 1.2's draws
  and are listed in the mutant record, section "Speed grade, release 1.3".

The speed grade's layouts did not change: the closing run's synthesized netlists and final
DEFs of ``pme_pod_1ghz`` and ``pme_top_1ghz`` are byte-identical to those of db41a82's
closing run, and their GDS files differ only in the header, with equal digests of every cell
below each level's own cell (``scripts/gds_cell_digest.py``). Synthesis reads no bench file.

Sign-off before and after
-------------------------

Whole sign-off of the speed grade's levels, before in the closing run of db41a82 (the top's
verdict after its second whole run at 5705e7e) and after in the closing run of 97adc13:

.. list-table::
   :header-rows: 1

   * - check
     - ``pme_pod_1ghz`` before
     - ``pme_pod_1ghz`` after
     - ``pme_top_1ghz`` before
     - ``pme_top_1ghz`` after
   * - bench
     - open, 9 of 10
     - pass, 10 of 10
     - open, 10 of 11
     - pass, 11 of 11
   * - coverage, lines / branches
     - open
     - 100% / 99.5%
     - open
     - 99.4% / 99.0%
   * - mutants, all / control
     - open
     - 28 of 30 / 19 of 20
     - open
     - 28 of 30 / 20 of 20
   * - gate-level simulation
     - open, 12 of 14
     - pass, 14 of 14
     - open, 12 of 14
     - pass, 14 of 14
   * - goals
     - pass (area)
     - pass (area)
     - open, 1 of 4
     - pass, 4 of 4
   * - levels
     - not applicable
     - not applicable
     - open
     - pass
   * - power at SS
     - 19.3 mW (midswap)
     - 19.5 mW (workload)
     - 131.0 mW (midswap)
     - 137.9 mW (workload)
   * - IR drop
     - 0.28%
     - 0.28%
     - 0.74%
     - 0.75% (4.7 mV)
   * - setup SS / hold FF
     - +105.8 / +16.4 ps
     - +105.8 / +16.4 ps
     - +47.3 / +9.0 ps
     - +47.3 / +9.0 ps
   * - verdict
     - SIGNOFF OPEN, 24 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 23 passed
     - SIGNOFF PASS, 29 passed
