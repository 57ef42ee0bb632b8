======================
Swallowtail-PME review
======================

This table follows each finding of the design review until a test or run shows that its fix
works. A finding stays open until that test passes on the RTL. The failing cases and the
severities are in the Swallowtail-PME design review.

.. list-table::
   :header-rows: 1
   :widths: 8 28 28 20 16

   * - ID
     - Finding
     - Fix
     - Test or run
     - State
   * - DR-1
     - commit pulses went to the granted pod, not the pod that owns the data
     - chunk descriptor travels with its lines
     - ``test=workload``
     - closed
   * - DR-2
     - a swap write could overtake the swap read of the same line at one tier
     - swap write waits for that tier to accept the swap read
     - ``test=backpressure``
     - closed
   * - DR-3
     - chunk release did not happen under back-to-back traffic, or let a write slip past
     - close ``K`` first, then release on accepted counts per tier
     - ``test=midswap``
     - closed
   * - DR-4
     - table commit wrote four entries at once on single-port SRAMs
     - one read-modify-write per distinct word, fields merged
     - ``test=workload`` (pairs that share a word, share an SRAM, use both SRAMs)
     - closed
   * - DR-5
     - ping-pong by chunk could not copy 64 bytes each way per cycle
     - 128-line ring per direction over two parity banks
     - ``test=workload`` (latency 100), ``test=apb`` (latency 1)
     - closed
   * - DR-6
     - override ended after fixed cycles although the pipeline can stall
     - override end counted in pipeline advances
     - ``test=midswap``
     - closed
   * - DR-7
     - top left reset two cycles before the pods
     - equal reset stages, ``fab_req_ready`` low until tables initialised
     - ``test=resets``
     - closed
   * - DR-8
     - band too low for the two 512-bit buses
     - band 85 um, outline 398 x 265 um
     - top global route, no overflow in the band
     - closed
   * - DR-9
     - swap-read data in flight at a core reset taken for new data
     - no swap read for 100 cycles after reset, stray data dropped and counted
     - ``test=resets``
     - closed
   * - DR-10
     - base register written mid-swap split a page over two regions
     - base writes refused with ``PSLVERR`` while enabled or swapping
     - ``test=apb``
     - closed
   * - DR-11
     - order promised per page, which a swap breaks
     - order promised per line
     - ``test=midswap``
     - closed
   * - DR-12
     - nine pipeline stages against eight cycles
     - pod ports registered at the pod pins only
     - ``test=workload``
     - closed
   * - DR-13
     - out-of-window requests could overwrite live LPDDR5X pages
     - ``lp_req_error`` flags them, the controller does not access memory
     - ``test=window``
     - closed
   * - DR-14
     - hot fast pages blocked promotion
     - only lookups that resolve to a slow location feed the tracker
     - ``test=workload``
     - closed
   * - DR-15
     - asynchronous reset assertion reached synchronous-reset logic unsynchronised
     - two plain resampling stages after the reset synchroniser
     - ``test=resets``, sign-off crossing check
     - closed

DR-15 has two parts. The reset run shows that every user sees the reset in step with its
clock. Whether a flop can still go metastable cannot be shown in simulation. That part rests on
the structure, in which only the two asynchronous stages of each synchroniser see the pin. The
clock-domain crossing check of sign-off holds the routed top to that structure, and it passed
(5 of 5 items, with the reset, synchroniser and held-data entries of the top's configuration).

DR-8 is closed by the top's layout. Its global route has no overflow in the band and its
detailed route has no violations, once each SRAM channel pairs the same half of both staging
banks (the record of the top's global route in runs/ gives the figures).

Runs
====

Each test above is a run of the top-level testbench. All seven runs (the six above and
``tracker``) pass on the RTL in Verilator, and sign-off's bench check passes on the same runs. The figures come from the workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - testbench runs ``workload``, ``midswap``, ``backpressure``, ``resets``, ``apb``,
       ``window``, ``tracker``
     - all seven end with ``BENCH PASS``
   * - ``signoff run signoff/pme_top.toml --only lock,design,bench``
     - bench passed, 10 of 10 items
   * - ``bench_lookup_per_kcycle``
     - 1,000 (goal at least 1,000)
   * - ``bench_lookup_latency_cycles``
     - 7 (goal at most 8)
   * - ``bench_copy_bytes_per_kcycle``
     - 64,000 at swap-read latency 100 (goal at least 63,500)

The protocol models also find the faults of DR-2, DR-3 and DR-6 when these are brought back
(Swallowtail-PME specification, section "Protocol models").
