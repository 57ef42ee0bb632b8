=============================
Swallowtail-PME design review
=============================

The plan was reviewed before any RTL was written, by readers who had no part in it and who
worked concrete cases through it. It was reviewed again after the changes that followed, and
DR-13 to DR-15 come from that second review. The tier request counters added by ECO in
release 1.2 were reviewed in the same way, and ECO-1 to ECO-4 come from that review. So was the
1.0 GHz speed grade of release 1.3, which gave SG-1 to SG-4. SG-5 comes from the speed grade's
first closing run, in which the testbench's workload run failed at 1.000 ns. The 128-counter
derivative of release 1.4 was reviewed in the same way before its first synthesis, which gave
DV-1 to DV-4. Each finding below
was shown with a failing case, and the plan was fixed. The specification and the interface specification
describe the fixed design. The figures in rows ECO-2 to ECO-4 come from release 1.2's closing
``make signoff`` on a clean clone of commit 8176b92 (run record "Tier request counter ECO on the
routed top", section "Before and after"). The tests and runs of rows SG-1 and SG-4 belong to the speed
grade's closing ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 7 41 9 27 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Pods 0 and 1 swap at once. A chunk of pod 0 fills bank 0, the grant moves to pod 1, and
       the drain of bank 0 sends its commit pulses to pod 1. The ``C`` of pod 1 runs 64 lines
       ahead of its data, so its lookups read stale lines and lose writes, while pod 0 does not
       finish and its waiting lookup blocks the router.
     - serious
     - Each granted chunk carries its descriptor {pod, slots, chunk}, and drain addresses and
       commits come from it.
     - ``test=workload``
   * - DR-2
     - ``lp_swr_ready`` is held low and fills the HBM3-to-LPDDR5X ring. The HBM3 swap read of
       chunk k then waits while the other direction writes ``S`` into ``Lf``. The late HBM3
       read returns the data of ``S``, and the lines of ``F`` are lost in both tiers.
     - serious
     - A swap write to a tier waits until that tier has accepted the swap read of the same line.
     - ``test=backpressure``
   * - DR-3
     - With one pointer, lookups keep going to the old location while the chunk waits for their
       acceptance, so under back-to-back traffic the chunk is not released. A snapshot of the
       counts instead misses the request in the check stage, whose write is accepted after the
       swap read and is then lost.
     - serious
     - Close the chunk first (``K``), record the requests sent per tier including the one in
       the check stage, and release when the accepted counts reach them.
     - ``test=midswap``
   * - DR-4
     - ``S`` = 519 and ``F`` = 7 share word 7 in both tables. Two read-modify-writes from one
       read restore a stale field, and two pages map to one location. Half of all pairs have
       two words in one SRAM, which cannot be written in one cycle.
     - serious
     - One read-modify-write per distinct word with both fields merged, writes to one SRAM in
       sequence, lookups held off that port.
     - ``test=workload``, with pairs that share a word, share an SRAM, and use both SRAMs
   * - DR-5
     - With ping-pong by chunk a bank is refilled only after its drain ends, and every 128 lines
       lose the swap-read round trip. At a latency of 100 cycles that gives about 36,000 bytes
       per 1,000 cycles against the goal of 63,500.
     - serious
     - A 128-line ring per direction over two banks by line parity, room counted per line, the
       drain waiting a cycle on a bank clash, and the largest swap-read latency stated.
     - ``test=workload`` at swap-read latency 100, ``test=apb`` at latency 1
   * - DR-6
     - A lookup of ``S`` reads the old word and then waits with ``hbm_req_ready`` low while the
       commit rewrites the tables. The override ends after its fixed number of cycles, and the
       lookup leaves for ``Ls``, which now holds ``F``.
     - serious
     - The override ends only when no lookup that read before the last write remains ahead of
       the check, counted in pipeline advances.
     - ``test=midswap``
   * - DR-7
     - The top leaves reset two cycles before the pods. The router accepts a request in the
       first cycle after reset while the pods are still in reset, and at assertion the pods
       send for two more cycles into cleared top registers.
     - serious
     - The same number of reset stages to the top logic and the pods, ``fab_req_ready`` low
       until all pods have initialised their tables, and a minimum reset length that counts the
       stages.
     - ``test=resets``
   * - DR-8
     - Each vertical cut of the band carries about 1,160 signals. A band 65 um tall over SRAMs
       46.8 um tall offers only about 940 usable horizontal tracks.
     - serious
     - Band 85 um tall with the SRAM row centred, pods 193 x 90 um, outline 398 x 265 um.
     - top global route with no overflow in the band
   * - DR-9
     - Swap-read data still in flight at a core reset arrives after it and is taken for the
       data of a new swap.
     - moderate
     - The largest swap-read latency is stated, no swap read is issued for that long after a
       core reset, and data with no read outstanding is dropped and counted.
     - ``test=resets``
   * - DR-10
     - A write to ``WINDOW_BASE``, ``HBM_BASE`` or ``LP_BASE`` during a swap splits the lines of
       one page over two regions.
     - moderate
     - These registers accept writes only while the engine is disabled and no swap is active,
       and answer other writes with ``PSLVERR``.
     - ``test=apb``
   * - DR-11
     - The plan promised that requests to one page leave in order, which a page mid-swap
       breaks because its lines sit in two tiers.
     - moderate
     - Order is promised per line only, as the interface specification states.
     - ``test=midswap``
   * - DR-12
     - Registers on both sides of the pod boundary make nine stages against the limit of eight
       cycles.
     - moderate
     - Pod ports are registered at the pod pins only, which gives seven stages and one spare.
     - ``test=workload``
   * - DR-13
     - An out-of-window request passed unchanged to the LPDDR5X port can fall inside the
       LPDDR5X region of this or another engine, and the controller performs it as a write that
       overwrites a live page.
     - serious
     - Such requests carry ``lp_req_error`` = 1, and the controller answers them with an error
       and does not access memory.
     - ``test=window``
   * - DR-14
     - Lookups that resolve to fast slots feed the tracker. Hot pages already in HBM3 fill the
       counters and win the nomination of each group, are then skipped as already fast, and no
       slow page is promoted.
     - serious
     - Only lookups that resolve to a slow location update the tracker.
     - ``test=workload``
   * - DR-15
     - The asynchronous assertion of the reset synchroniser reaches synchronous-reset logic
       directly. When ``rst_n`` falls just before a ``clk`` edge, some flops take the reset at
       that edge and others one edge later or go metastable, so for a cycle the router holds
       full credits while the register driving a pod still sends a request.
     - serious
     - Two plain flops resample the synchroniser output, and each user then sees both edges of the
       reset in step with its clock.
     - ``test=resets``, and the clock-domain crossing check of sign-off
   * - ECO-1
     - 1,000 requests leave on ``hbm_req``, then ``rst_n`` is held low for its minimum length
       with no traffic. A read of ``HBM_REQUESTS`` returns 1,000, and X after power-up in a
       four-state simulation, because the counter flops reset synchronously and the clock gate
       of the counter was enabled by the registered handshake alone, which is 0 throughout the
       reset.
     - serious
     - The gate is enabled by the registered handshake or ``!rst_n``, as every gated register
       of the block is.
     - ``test=resets`` (core reset alone at its minimum length while requests leave on both
       tiers, then reads of 0), the four-state simulation of the patched RTL (pass, both counters
       read after each reset)
   * - ECO-2
     - The netlist difference attaches the new AND gate to net ``hbm_req_ready`` and the new
       clock gates to ``scan_en`` by name. In the routed start those names are on the port side
       of the input buffers, so the port drives logic directly and the port buffer check fails.
     - serious
     - New loads attach behind the port buffer that the layout added, found by query from its
       driver.
     - electrical check of sign-off on the ECO top (13 of 13 passed; ``hbm_req_ready`` reaches its
       new load through the layout's BUFx3 and ``lp_req_ready`` through its BUFx12f), hold at FF
       on the new handshake flops (sign-off hold slack +7.5 ps over the whole top, estimate:
       SRAM views typical only)
   * - ECO-3
     - An ``ICGx1`` on a late leaf buffer driving 32 scan flops adds about 160 ps at SS with
       a slew of about 330 ps. Insertion becomes about 610 ps against 595 ps and overall skew
       about 230 ps against 100 ps, with hold risk on the shift hops into those flops.
     - serious
     - The new gates take their clock from the net of the ``EPOCH_CYCLES`` gate
       (``u_registers.u_epoch_gate``) with a copy of its subtree.
     - flat clock measurement of the project (insertion 454.1 ps, skew 74.4 ps; a first copy
       with its first buffer away from the gate gave 106.9 ps and failed), and the clock and
       slack checks of sign-off on the ECO top (both passed)
   * - ECO-4
     - The counters sit beside the 85 ``pclk`` flops of chain 23 of the APB slave. A counter
       bit whose nearest chain flop is one of them puts a ``clk`` flop into the ``pclk``
       chain, which the scan rules forbid and which shift mode must then repair for hold.
     - moderate
     - New flops join the nearest ``clk`` chain (16 to 22).
     - scan shift simulation through every chain of the ECO top (24 chains, 25,963 flops; the
       counters joined chains 19 and 20, the handshake flops 18 and 21, chain 23 unchanged), and
       the scan check on the placed design (pass)
   * - SG-1
     - ``pme_pod_1ghz`` keeps the module name ``pme_pod``, so the hand-off holds two LEF macros,
       Liberty cells and GDS structures named ``pme_pod`` with the same outline and pins. A top
       that merges the 900 MHz partition's GDS or times with its Liberty model fails nothing,
       because the partition's pins are registered and its LVS stops at its pins, yet that
       partition was closed at 1.111 ns only.
     - serious
     - The speed grade's hand-off is a separate set in a folder of its own, never loaded with
       release 1.2's, as the integration notes state. Each top reads only its own partition's
       build folder. The modules keep their names, because the RTL is locked and sign-off ties
       a hardened block to its RTL module.
     - ``make handoff-test``, whose case checks that each top's GDS holds its own partition's
       structure and fails with the other speed grade's, and flat timing of ``pme_top_1ghz`` at
       1.000 ns on its own partition's netlist and parasitics (project checks in ``make
       signoff``)
   * - SG-2
     - The copy holds 64 bytes each way per cycle for swap-read latencies up to 100 cycles. A
       controller with a latency of 105 ns meets that at 900 MHz (94.5 cycles) but takes 105
       cycles at 1.0 GHz, outside the limit on which the copy rate and the wait after a core
       reset rest. The testbench counts in cycles and still passes at 100 cycles.
     - moderate
     - The specification and the integration notes give each limit stated in cycles also in ns
       for both speeds (100 cycles are 100 ns at 1.0 GHz), the wait after a core reset and the
       minimum reset lengths included.
     - ``test=workload``, copy rate at a swap-read latency of 100 cycles as in release 1.2, run
       at 1.000 ns with the speed grade's bench patch: 64,000 bytes per 1,000 cycles (sign-off
       goals of ``pme_top_1ghz``)
   * - SG-3
     - The top's deficit of about 40 ps at 1.000 ns (setup slack, estimate: SRAM views
       typical only) was taken from the frozen top. The speed grade is built from the patched
       RTL, whose register read multiplexer has two more inputs (about one more 2:1 level,
       about 25 ps at SS) and whose tier ready inputs have new loads. If the frozen top's
       worst path lies in the register block, the patched top is near -65 ps (estimate: SRAM
       views typical only), and means and partition budgets sized from 40 ps fall short.
     - moderate
     - First time release 1.2's routed partition and ECO top at 1.000 ns, list the worst slack
       of each path group, and size the means and the partition's budgets from those figures.
     - timing of release 1.2's routed partition and ECO top at 1.000 ns with sign-off's
       parasitics, worst setup slack per path group (run record "Where the time is at
       1.000 ns"; estimates: SRAM views typical only): counters -100.4 ps, tier ready inputs
       -42.1 ps, tracker -11.3 ps, read multiplexer +18.9 ps
   * - SG-4
     - New placement steps written into the shared scripts change the frozen top, which is the
       ECO's start. Nothing compares the rebuilt release 1.2 levels with the released ones, so
       the ECO's netlist change and its ``[frozen]`` table could be applied to a different
       start without warning.
     - serious
     - The speed grade's steps live in files of their own, read only from its settings.
       ``make signoff`` compares a digest of each rebuilt release 1.2 level (synthesized
       netlist, and placement and connectivity of the final DEF) with a record committed from a
       clean build of release 1.2, and fails on any difference.
     - the comparison in ``make signoff`` (``scripts/release_digest.py``), seen to fail on a
       moved cell and on a changed netlist connection
       (``tests/cases/release_digest_changed.sh``)
   * - SG-5
     - A bench sequence sized in core cycles for one clock ratio. The tracker epochs write
       ``EPOCH_CYCLES`` with 120, wait 128 cycles and write 0, and the bench requires the two
       APB writes and the wait to end within 240 ``clk`` cycles. The writes last a fixed number
       of ``pclk`` cycles, up to 54 ``clk`` cycles each at 900 MHz and 60 at 1.0 GHz, so at
       1.000 ns the sequence takes up to 248 cycles and the workload run fails, although the
       stop write takes effect at most 189 cycles after the start write and no second pulse
       can come. A longer pulse with a longer wait instead moves the epochs that must end
       while every pod swaps past the end of pod 0's swap.
     - moderate
     - A bench patch of the speed grade's own, after the tier request counter patch: the pulse
       lasts 136 cycles, set from the longest APB write at 1.0 GHz, the wait stays 128 cycles
       and the check is unchanged. The specification derives the sequence from when a write
       takes effect ("Testbench at 1.000 ns").
     - every bench run at 1.000 ns and 1.111 ns, and a copy whose stop write comes after the
       second pulse, which must fail first on the check
       (``tests/cases/epoch_pulse_late_stop.sh``, in ``make signoff``)
   * - DV-1
     - The unchanged bench's workload on 128 counters. The nomination goals become 17 (pod 0)
       and 15, the busy epochs grow from 17 to 19 and the epochs that fill every counter take
       about 272 more requests, so the phase after the epochs comes about 780 cycles later.
       A trial that moved it 680 cycles failed on pod 0's second victim: a region lookup read
       pod 0's page after its last chunk had closed, set fast slot 0's reference bit, and the
       check that the second swap did not take slot 0 failed.
     - moderate
     - In the derivative's patch, each busy epoch sequence from the third on pulses the timer
       twice, with one access of each pod's page before each pulse, so that a pod gets two
       nominations a sequence and the phase keeps its place. The workload run states the
       margin from pod 0's last region lookup to the end of its swap, and fails if the lookup
       was not accepted during the swap.
     - ``test=workload`` on the derivative's copy at 1.111 ns: pod 0's last region lookup
       accepted in cycle 17,185, 1,675 cycles before its swap ended in cycle 18,860
       (run record "128-counter derivative's patch")
   * - DV-2
     - Every nominated page of every run sits in counters 0 to 110, and every epoch nominates
       at most one page a pod. A mutant with ``g_group[15].eligible`` stuck at 0, or a queue
       that takes only 14 offers, survives all seven runs, and nothing runs the shortest epoch.
     - serious
     - A new run, ``tracker_groups``: one page at the threshold in each of the 16 groups, the
       page of group g in counter 8g + g mod 8 (counter 127 in the last), all 16 queue entries
       taken in group order, and two timer epochs of 18 cycles, the second of which must still
       nominate.
     - ``test=tracker_groups`` on the derivative's copy; a copy with epochs of 16 cycles fails
       first on the check that the second epoch nominated
       (``tests/cases/tracker_groups_epoch_16.sh``, in ``make signoff``); the mutants on
       the derivative's copy (run record "Mutants of the top's bench", section "128-counter
       derivative, release 1.4")
   * - DV-3
     - Budgets taken from release 1.2's layouts leave no room on ``sts_init_done``: its ECO top
       takes 703.2 ps after the pin and the partition needs 276.0 ps before it, about 100 ps of
       room in 1,081 ps, and the same RTL laid out again took 417.6 ps there, so figures from
       one layout do not carry to another.
     - serious
     - The derivative's first full pass keeps release 1.2's split. Budgets by port group are
       then set from both sides measured on the derivative's own layouts, with at least 25 ps
       of room on each side; a crossing with less than 50 ps of room in all would be fixed at
       its cause. Release 1.2's miss is a project row of its own.
     - ``make -f scripts/budgets.mk budgets-pme_top_t128`` on the first pass: least room in
       all 157.4 ps (``sts_init_done``), so no crossing needed a fix; the budgets by group keep
       at least 50.8 ps on each side and take effect with the next layouts (run record "First
       full pass of the 128-counter derivative", section "Budgets by port group"); release
       1.2's 101.8 ps is the project row ``port_budgets``
   * - DV-4
     - Size and outline figures disagreed: 204 x 96 um is 19,584 um2, not the 20,200 stated,
       and the tracker size runs give 312 cells a counter above 112, so 128 counters could
       reach 28,800 cells, 55.7% utilization in that outline.
     - moderate
     - The plan takes 28,800 cells, 20,600 um2 of partition die and a top of about 431 x 284
       um, with a cell ceiling of 57,600 in the partition; the outlines are set from the
       synthesized netlist at 53% utilization.
     - the floorplan figures check on both derivative levels (``make -f flow/t128_checks.mk
       t128-checks``): 26,434 cells at the first synthesis, a partition die of 203.040 x
       95.850 um (19,461 um2) at 54.25% utilization, a top die of 419.040 x 278.910 um, aspect
       1.50, channels 10.78 um (run record "First full pass of the 128-counter derivative",
       sections "First synthesis" and "Outlines")
