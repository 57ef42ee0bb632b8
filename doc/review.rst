======================
Swallowtail-PME review
======================

This table follows each finding of the design review until a test or run shows that its fix
works. A finding stays open until that test passes on the RTL. The failing cases and the
severities are in the Swallowtail-PME design review.

.. list-table::
   :header-rows: 1
   :widths: 8 32 32 18 10

   * - ID
     - Finding
     - Fix
     - Test or run
     - State
   * - DR-1
     - commit pulses went to the granted pod, not the pod that owns the data
     - chunk descriptor travels with its lines
     - ``test=workload``
     - open
   * - DR-2
     - a swap write could overtake the swap read of the same line at one tier
     - swap write waits for that tier to accept the swap read
     - ``test=backpressure``
     - open
   * - DR-3
     - chunk release did not happen under back-to-back traffic, or let a write slip past
     - close ``K`` first, then release on accepted counts per tier
     - ``test=midswap``
     - open
   * - DR-4
     - table commit wrote four entries at once on single-port SRAMs
     - one read-modify-write per distinct word, fields merged
     - ``test=commit``
     - open
   * - DR-5
     - ping-pong by chunk could not copy 64 bytes each way per cycle
     - 128-line ring per direction over two parity banks
     - ``test=workload``
     - open
   * - DR-6
     - override ended after fixed cycles although the pipeline can stall
     - override end counted in pipeline advances
     - ``test=midswap``
     - open
   * - DR-7
     - top left reset two cycles before the pods
     - equal reset stages, ``fab_req_ready`` low until tables initialised
     - ``test=resets``
     - open
   * - DR-8
     - band too low for the two 512-bit buses
     - band 85 um, outline 398 x 265 um
     - top global route, no overflow in the band
     - open
   * - DR-9
     - swap-read data in flight at a core reset taken for new data
     - no swap read for 100 cycles after reset, stray data dropped and counted
     - ``test=resets``
     - open
   * - DR-10
     - base register written mid-swap split a page over two regions
     - base writes refused with ``PSLVERR`` while enabled or swapping
     - ``test=apb``
     - open
   * - DR-11
     - order promised per page, which a swap breaks
     - order promised per line
     - ``test=midswap``
     - open
   * - DR-12
     - nine pipeline stages against eight cycles
     - pod ports registered at the pod pins only
     - ``test=workload``
     - open
   * - DR-13
     - out-of-window requests could overwrite live LPDDR5X pages
     - ``lp_req_error`` flags them, the controller does not access memory
     - ``test=window``
     - open
   * - DR-14
     - hot fast pages blocked promotion
     - only lookups that resolve to a slow location feed the tracker
     - ``test=workload``
     - open
   * - DR-15
     - asynchronous reset assertion reached synchronous-reset logic unsynchronised
     - two plain resampling stages after the reset synchroniser
     - ``test=resets``
     - open
