=============================
Swallowtail-PME specification
=============================

Swallowtail-PME keeps the most used pages of a flat two-tier memory in the fast tier.
The inference accelerator that it serves maps 16 GB of HBM3 and 128 GB of LPDDR5X into one
address space and places 32 engines on the chip. Each engine owns a window of 4.5 GB, backed
by 512 MB of HBM3 and 4 GB of LPDDR5X. It translates each fabric request in its window to the
tier that holds the page at that moment, counts which slow pages are used most, and at the end
of each epoch swaps the hottest slow pages with cold fast ones while traffic goes on.

We move memory in pages of 256 KB. With pages this large the remap and inverted tables of one
engine hold 18,432 entries of 13 bits each and fit in sixteen 256x128 SRAMs, and one swap still
takes only about 4,100 cycles (4.6 us at 900 MHz), because we copy one 64-byte line each way per
cycle.

The window is split over four pods (``pme_pod``), hardened once and placed four times.
Address bits 19:18 select the pod. Neighbouring pages therefore belong to different pods, and
a hot region of memory spreads over all four. A pod owns 512 fast slots in HBM3 and 4,096 slow slots
in LPDDR5X, and holds the tables, the hot-page tracker, the lookup pipeline and the swap
sequencer for its 4,608 pages. The top level (``pme_top``) holds what the pods share: the
address router, one output merge per tier, the copy engine with its staging buffer, the epoch
timer, the registers and the reset synchronisers.

::

                          +--------------------+      +---------------+
   fab_req --> router --->| pods 0 to 3        |----->| merge HBM3    |--> hbm_req
                 |        | queue, lookup,     |      +---------------+
                 |        | tables, tracker,   |----->| merge LPDDR5X |--> lp_req
                 |        | sequencer          |      +---------------+
                 |        +--------------------+              ^
                 +--------- out-of-window requests -----------+
                                    |  chunk requests, line commits
                          +--------------------+
                          | copy engine and    |<--> hbm_srd, hbm_swr
                          | staging buffer     |<--> lp_srd, lp_swr
                          +--------------------+

The ports and registers are specified in the Swallowtail-PME interface specification, and what
the chip around the engine must provide is in the Swallowtail-PME integration notes. Release 1.3
adds a speed grade of the same design at 1.0 GHz, and release 1.4 a derivative with 128 tracker
counters. Each is described in a section of its own at the end.

Sizes
=====

The sizes below are fixed in the package ``pme_pkg`` and used by all units.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Name
     - Value
     - Meaning
   * - ``PODS``
     - 4
     - pods per engine
   * - ``PAGES_PER_POD``
     - 4,608
     - pages of 256 KB per pod (``PAGE_W`` = 13)
   * - ``FAST_SLOTS``
     - 512
     - HBM3 slots per pod (``FAST_W`` = 9)
   * - slow slots
     - 4,096
     - LPDDR5X slots per pod (``SLOW_W`` = 12)
   * - ``LINE_W``, ``OFFSET_W``
     - 12, 6
     - 4,096 lines of 64 bytes per page
   * - ``LINES_PER_CHUNK``
     - 64
     - lines per chunk, 64 chunks per page (``CHUNK_W`` = 6)
   * - ``TRACKER_COUNTERS``
     - 112
     - tracker counters per pod, a multiple of 8 between 64 and 128
   * - ``COUNT_W``
     - 10
     - saturating count of one tracker counter
   * - ``REQ_CREDITS``
     - 8
     - entries of the request queue of a pod, held as credits by the router
   * - ``XLT_CREDITS``
     - 8
     - entries per pod and tier in the output merge, held as credits by the pod
   * - ``SWAP_READ_LATENCY_MAX``
     - 100
     - longest swap-read latency in clk cycles that the interface allows
   * - ``SCAN_CHAINS_POD``, ``SCAN_CHAINS_TOP``
     - 4, 24
     - scan chains per pod, and scan ports of the top

We set the number of tracker counters at the first synthesis, within its range, to bring the
pod nearest its estimate of 24,000 cells. The tracker is the only part of the pod whose size
follows the parameter.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``TRACKER_COUNTERS``
     - Cells per pod after synthesis
   * - 96
     - 21,121
   * - 112
     - 23,917
   * - 120
     - 26,417

Address map and tables
======================

The window starts at ``WINDOW_BASE`` times 512 MB. For a fabric address ``A`` the router forms
``diff = A[39:29] - WINDOW_BASE`` in 11 bits, and the request is in the window when ``diff``
is below 9. Out-of-window requests do not reach a pod (see "Out-of-window requests" below).
For a request in the window:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Field
     - Formed from
     - Range
   * - pod
     - ``A[19:18]``
     - 0 to 3
   * - page ``p`` in the pod
     - ``diff * 512 + A[28:20]``, that is ``{diff[3:0], A[28:20]}``
     - 0 to 4,607
   * - line
     - ``A[17:6]``
     - 0 to 4,095
   * - offset
     - ``A[5:0]``
     - 0 to 63

A location ``L`` in a pod is a fast slot when ``L`` is below 512 and the slow slot ``L - 512``
otherwise. After reset each page sits at the location of the same number, which puts the first
512 MB of the window in HBM3 and the rest in LPDDR5X. The remap table gives the location of each
page and the inverted table gives the page at each location.

Both tables use one layout. Entry ``e`` is field ``e div 512`` (``e[12:9]``, 0 to 8) of word
``e mod 512`` (``e[8:0]``). Field ``f`` holds bits ``13f+12`` to ``13f`` of the 128-bit word, so
nine fields take bits 116:0 and bits 127:117 are written as 0. Word bit 8 selects which of the
two 256x128 SRAMs holds the word, and word bits 7:0 are its SRAM address. For a remap lookup the
word is ``A[28:20]`` and the field is ``diff``. We need no divider, and the field is known
before the SRAM is read. Because the SRAMs are single-port with whole-word writes, changing an
entry is a read-modify-write of its word.

Tier addresses are concatenations, with no adder. Swap reads and writes use offset 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Tier
     - Address bits 39 down to 0
   * - HBM3
     - ``{HBM_BASE[10:0], pod[1:0], fast_slot[8:0], line[11:0], offset[5:0]}``
   * - LPDDR5X
     - ``{LP_BASE[7:0], pod[1:0], slow_slot[11:0], line[11:0], offset[5:0]}``

Each engine therefore occupies a 512 MB region of HBM3 and a 4 GB region of LPDDR5X, and
bits 17:0 of a tier address always equal those of the fabric address.

Worked example
--------------

Take engine 5 of the chip, set up with ``WINDOW_BASE`` = 0x02D (a window from 22.5 GB to
27 GB, addresses 0x5_A000_0000 to 0x6_BFFF_FFFF), ``HBM_BASE`` = 0x005 and ``LP_BASE`` = 0x05.
A fabric read arrives for ``A`` = 0x6_1B78_A954.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Step
     - Computation
     - Result
   * - window check
     - ``A[39:29]`` = 0x030, ``diff`` = 0x030 - 0x02D
     - 3, in the window
   * - pod
     - ``A[19:18]``
     - pod 2
   * - page
     - 3 * 512 + ``A[28:20]`` (439)
     - page 1,975
   * - line and offset
     - ``A[17:6]``, ``A[5:0]``
     - line 677, offset 20
   * - table word and field
     - 1,975 mod 512 and 1,975 div 512
     - word 439, field 3 (bits 51:39)
   * - SRAM select and address
     - word bit 8 and word bits 7:0
     - remap SRAM 1, address 183 (0xB7)
   * - location after reset
     - remap[1,975] = 1,975, which is 512 or more
     - slow slot 1,463
   * - tier address
     - ``{0x05, 2, 1463, 677, 20}``
     - LPDDR5X 0x5_96DC_A954

Suppose that page 1,975 becomes hot and the sequencer swaps it with page 77 in fast slot 77.
Afterwards remap[1,975] is 77, and the same fabric address leaves as
``{0x005, 2, 77, 677, 20}`` = 0x00_B134_A954 on the HBM3 port.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Function
   * - address router
     - ``pme_router``
     - input register, window check, pod select, request credits per pod, out-of-window count
       and first address
   * - output merge
     - ``pme_merge``, ``pme_merge_queue``
     - per tier a queue per pod (and on LPDDR5X one for out-of-window requests), round-robin
       arbitration, tier address, output register at the pins, credit return
   * - copy engine
     - ``pme_copy_engine`` and its ``pme_copy_*`` units, ``pme_staging_ring``
     - chunk arbitration with descriptors, swap reads, staging buffer, swap writes, line
       commits
   * - epoch timer
     - ``pme_epoch_timer``
     - pulses ``epoch_end`` to the pods once per epoch
   * - registers
     - ``pme_apb_slave`` and the register file on ``clk``
     - APB slave on ``pclk``, registers on ``clk``, one toggle handshake between them
   * - reset synchronisers
     - ``pme_reset_sync``
     - one per reset and clock, see "Resets"

The router takes one request per cycle into its input register and drives ``fab_req_ready``
from a register. One spare input entry catches a request that arrives while the first waits for
a credit, which lets ready fall a cycle late without losing a request. The router holds
``REQ_CREDITS`` credits for the request queue of each pod and sends a pod a request only with a
credit. ``fab_req_ready`` stays low until all four pods report that their tables are
initialised.

In the merge the queues are first in, first out, and a credit goes back to the pod when its
request is accepted at the tier port. Each pod can therefore count its requests accepted per
tier, which the chunk release needs. Eight entries per pod and tier cover the credit round trip
of about six cycles, enough for one pod alone to send a request in each cycle. The HBM3 merge
has four queues, one per pod. The LPDDR5X merge has a fifth, number 4, for out-of-window
requests. In each cycle in which the output register at the pins is empty or its request is
accepted, the round-robin arbiter picks the lowest-numbered waiting queue above the one served
last, or else the lowest-numbered waiting queue. The tier address is concatenated as the output
register loads, with the base register value of that cycle.

The epoch timer counts ``clk`` cycles, and its ``epoch_end`` output is high for one cycle every
``EPOCH_CYCLES`` cycles. After a core reset the first pulse comes ``EPOCH_CYCLES`` cycles after
the first cycle in which the core logic is out of reset. A write to ``EPOCH_CYCLES`` restarts
the count two cycles after the register takes it. When the register takes the write at the end
of cycle W, the first pulse of the new length comes in cycle W + 3 + ``EPOCH_CYCLES``. Pulses of
the old count that fall due in cycles W + 1 and W + 2 still come, and one due in W + 3 is
dropped. A value of 0 stops the timer. At the reset value of 1,048,576 cycles an epoch lasts
1.17 ms. The pods register ``epoch_end`` at their pins, so the trackers see it one cycle after
it leaves the timer.

Order at the ports is kept per line, not per page, because requests of different pods meet
only in the merge and because the lines of a page are split over both tiers during a swap. The
rules are given in the Swallowtail-PME interface specification, section "Requests and swaps".

Out-of-window requests
----------------------

A request outside the window is passed unchanged (address, tag and write) to the LPDDR5X request
port with ``lp_req_error`` = 1, through a queue of four entries in the LPDDR5X merge, for which
the router holds four credits. It does not reach a pod or the tracker. The router counts such
requests in ``OOW_COUNT`` and keeps the first address in ``OOW_ADDR_LO`` and ``OOW_ADDR_HI``.
The flag is needed because the unchanged address can fall inside the 4 GB LPDDR5X region of this
or another engine, where a write would overwrite a live page. The controller answers a flagged
request with an error and does not access memory.

Registers
---------

The APB slave runs on ``pclk`` and the registers live on ``clk``. Each access crosses by one
request and acknowledge toggle handshake, with the address, direction and data held stable in
the sending domain until the toggle has crossed. Because the registers live on ``clk``, a
``presetn`` alone leaves them as they are. ``WINDOW_BASE``, ``HBM_BASE`` and ``LP_BASE`` accept
writes only while the engine is disabled, no swap is active and the copy engine holds no chunk,
because a base that changes during a swap would split the lines of one page over two regions.
From release 1.2 the block also holds ``HBM_REQUESTS`` and ``LP_REQUESTS``, which count the
requests that leave on each tier request port so that software can judge the share of traffic
served by the fast tier. Each handshake is registered in one flop beside that port's output
register and added a cycle later, by a counter behind its own clock gate that is also enabled
while the core is in reset, so that the synchronous reset clears it.
The register map and the access rules are in the Swallowtail-PME interface specification.

Pod
===

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Function
   * - request queue
     - ``pme_pod_request_queue``
     - ``REQ_CREDITS`` entries with a bypass from the pin register, credit return
   * - lookup stage
     - ``pme_pod_lookup``
     - entry select, mid-swap check, tier credits, output register, tracker and reference
       feed
   * - tables
     - ``pme_pod_tables``
     - remap and inverted tables in two ``pme_sram_256x128`` each, identity initialisation,
       port arbitration
   * - hot-page tracker
     - ``pme_pod_tracker``, ``pme_pod_tracker_group``, ``pme_pod_tracker_queue``
     - counters, nomination per group of eight, nomination queue
   * - swap sequencer
     - ``pme_pod_sequencer``
     - page check, victim, chunk release, line pointers, table commit, override
   * - reference bits
     - ``pme_pod_reference_bits``
     - one bit per fast slot and the clock hand

Each pod input is captured by a register at the pod pin before any use, and each pod output
leaves a register at its pin. The top drives the pod inputs from registers and reads pod
outputs directly. With registers on one side only, a crossing costs one cycle and the latency
budget below keeps one spare stage.

After reset each pod writes the identity mapping into all four table SRAMs in parallel, one
word per cycle for 256 cycles, and then raises ``init_done``, which stays high until the next
reset.

Lookup pipeline
---------------

The table below follows one request without contention. The fabric handshake takes place at
the end of cycle 0, and each row names the register that the request enters at the end of that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Work in the cycle
     - Register at its end
   * - 0
     - fabric handshake
     - router input register (1)
   * - 1
     - window check, pod select, page formed, pod credit checked
     - router register driving the pod pins (2)
   * - 2
     - wire to the pod
     - pod input register (3)
   * - 3
     - queue bypass, SRAM address and chip enable
     - address register inside the SRAM (4)
   * - 4
     - SRAM read, field select, mid-swap check, tier credit
     - pod output register (5)
   * - 5
     - wire to the top
     - merge queue entry (6)
   * - 6
     - round-robin arbitration, tier address formed
     - tier output register at the pins (7)
   * - 7
     - tier valid at the pins
     -

The request is therefore valid at the tier pins seven cycles after its fabric handshake, and
``xlt_valid`` rises three cycles after the request enters the pod input register. The requirement
allows eight cycles, and we keep the eighth stage in reserve. If placement shows the path from
the SRAM output through the 117-bit field select too long for one cycle, we register the raw
word before the select and still meet the budget.

Inside the pod the request passes three registers.

* **Pod input register (3).** The router sends a request only with a credit, so the pod takes
  every request into its input register at the pin.
* **SRAM address (4).** The oldest request of the pod addresses the remap SRAM that page bit 8
  selects. It comes from the request queue, or straight from the input register when the queue
  is empty. The SRAM is read in every cycle in which the sequencer leaves that port free. If the
  read happens and the lookup stage is free, or its request fires in the same cycle, the request
  enters the lookup stage at that edge. The field select is decoded from page bits 12:9 into a
  one-hot register beside the stage, and the pod registers a ``req_credit`` pulse to the router.
* **Output register (5).** In the lookup stage the entry is selected from the SRAM output
  through the registered one-hot select. The override of the active pair and the wait of the
  mid-swap rule are applied to it, and then the credit of the resulting tier is checked. A
  request that fires loads the ``xlt_*`` output register and uses one credit of its tier.

A request that cannot leave the lookup stage stays there. This happens when the pod has no
credit for its tier, or when the request waits for a line of a closed chunk (see "Mid-swap
rule"). Its entry is kept in a register, so the SRAMs stay free for the sequencer, but no later
request of the pod enters the stage until it has left. Lookups therefore leave each pod in
strict arrival order. This is stronger than the per-line order that the interface specification
promises, and a testbench should check only the per-line order. Later requests of the pod
collect in the request queue and, when that is full, the router stops giving the pod requests.

The request at the head of the queue also waits, without entering the stage, in each cycle in
which the sequencer uses its remap SRAM. That is one cycle when the sequencer reads the entry
of a nominated page, and two cycles for each remap word of a table commit (see "Table commit").
Lookups of the other remap SRAM go on.

Each request that fires feeds two more units. A request whose result is a slow location goes to
the tracker with its page in the cycle in which it fires. A request that leaves for a fast slot
sets that slot's reference bit from the output register.

Hot-page tracker
----------------

The tracker keeps ``TRACKER_COUNTERS`` majority-element (Misra-Gries) counters, each with a
page tag and a count that saturates at 1,023. Only lookups that resolve to a slow location
update it. Lookups that resolve to a fast slot leave it alone, because otherwise the hot pages
already in HBM3 hold most counters and win the nominations, and no slow page is promoted.

For each slow lookup of page ``p``:

* If a counter holds ``p``, its count increments.
* If not, and a counter is free (count 0), the free counter with the lowest index takes ``p``
  with count 1.
  A counter with count 0 is free and holds no page.
* If no counter holds ``p`` and none is free, all counts decrement by one, which frees the
  counters that held 1.

Each lookup is matched against all tags and counted in the cycle after it reaches the tracker,
so back-to-back accesses to one page each count. The page number is registered next to the
tracker in one copy per group of eight counters. Fanning it out to all comparators, the match
reduction and the increment was estimated at about 870 ps at RVT for 96 counters, plus about
80 ps when driven from 130 um away.

Apart from saturation, N counters are sure to hold at the epoch end any page that makes up more
than 1/(N+1) of the slow lookups of the epoch. For N = 112 that is any page with more than about
0.9% of them.

Nomination
~~~~~~~~~~

At an epoch end each of the 14 groups of eight counters nominates its page with the highest
count that is at least ``PROMOTE_THRESHOLD``, and all counts clear. A tie goes to the lowest
counter index. A count of 0 is never nominated, so a threshold of 0 acts as 1. The group maxima
take two cycles, and the table below follows an ``epoch_end`` that reaches the tracker in
cycle T.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Tracker
   * - T
     - ``CTRL.enable`` and ``PROMOTE_THRESHOLD`` are sampled. The access presented in this cycle
       is counted in neither epoch.
   * - T + 1
     - The counters hold still while the first two comparison levels run. The access presented
       in this cycle is the first of the new epoch.
   * - T + 2
     - The last comparison and the threshold check run, all counts clear, and counter 0 takes
       the access of cycle T + 1 if there was one.
   * - T + 3 on
     - One nomination per cycle enters the nomination queue, in group order. A nomination is
       dropped if the queue already holds 14 at the start of its cycle.
   * - T + 4
     - the earliest cycle in which the sequencer sees a nomination

An epoch's nominations therefore include exactly the accesses presented to the tracker from
the first cycle of the previous epoch (its cycle T + 1) up to cycle T - 1. An ``epoch_end`` in
the cycle right after an accepted one is ignored. If nominations of an earlier epoch are still
waiting to enter the queue in cycle T + 2, the epoch nominates nothing but its counts still
clear. The 14 nominations of one epoch have entered the queue by cycle T + 16, so this happens
only with epochs of 14 cycles or fewer. We require ``EPOCH_CYCLES`` to be 0 or at least 16, so
that every epoch nominates. With ``CTRL.enable`` = 0 nothing is counted, and an epoch end
nominates nothing but still clears the counts.

The epoch timer's ``epoch_end`` output is high in some cycle P, and the pods register it at
their pins, so T = P + 1. A lookup is presented to the tracker in the cycle in which it fires,
which is cycle 4 of the table in "Lookup pipeline" for a request that meets no stall. With the
cycles numbered as in that table, so that the fabric handshake of a request takes place at the
end of cycle h, the cut-off for requests that meet no stall is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fabric handshake at the end of cycle
     - Presented to the tracker in cycle
     - Counted in
   * - P - 4 or earlier
     - T - 1 or earlier
     - the epoch that ends at T
   * - P - 3
     - T
     - neither epoch
   * - P - 2 or later
     - T + 1 or later
     - the next epoch

A request that stalls reaches the tracker later. In every case it fires at least three cycles
before its tier valid rises, and exactly three when the merge holds no other request for that
tier.

Nominations wait in a queue of 14 entries, and the sequencer takes them in order. Nominations of
an epoch that are still queued when the next epoch ends are kept.

Victim choice
-------------

A victim is chosen by a clock hand over the 512 fast slots, each with a reference bit. A bit is
set from the pod output register when a lookup resolves to that fast slot, whatever the value of
``CTRL.enable``, and a set wins over the hand's clear in the same cycle. The swap itself sets no
bit, so a promoted page gets its bit only from later lookups. While the sequencer searches, the
hand looks at one slot per cycle. It clears a set bit and moves on, and it stops at the first
clear one. That slot is the victim ``Lf``, and the hand then moves past it, so the next search
starts at the following slot. If all bits are set, the hand clears them all and stops at the
slot where it started, unless a lookup has set that bit again. The victim page ``F`` is read
from the inverted table at ``Lf``.

Swaps
=====

A swap exchanges a nominated slow page ``S`` at slow location ``Ls`` with the victim page
``F`` at fast slot ``Lf``. The sequencer handles one pair at a time. It takes a nomination only
while it is idle, ``CTRL.enable`` is 1 and the tables are initialised.

#. It takes the next nomination ``S`` and reads ``remap[S]``. A page that is already fast is
   skipped and counted, and the clock hand does not move.
#. It lets the clock hand choose ``Lf`` and reads ``F = inv[Lf]``.
#. It copies the 64 chunks of the pair, closing each chunk to lookups before requesting it
   from the copy engine, while the copy engine commits the lines in order.
#. When all 4,096 lines have committed it writes ``remap[S] = Lf``, ``remap[F] = Ls``,
   ``inv[Lf] = S`` and ``inv[Ls] = F`` as one table commit. The pod's swap count
   (``sts_swap_count``) increments at the last write of the commit.
#. It ends the override of the pair once no lookup that read the old tables remains ahead of
   the check.

The pod reports a swap as active (``sts_swap_active``) from the edge at which the sequencer
takes a nomination until the override ends. This includes the remap read, the skip check and the
victim search, so a skipped nomination also shows as active for two cycles. With
``CTRL.enable`` = 0 no nomination is taken and the nominations stay queued in the tracker until
the engine is enabled again. A swap that has started runs to its end if ``CTRL.enable`` falls.

Mid-swap rule
-------------

During a swap the tables still hold the old locations, and the sequencer keeps two line pointers
for the pair. ``C`` counts the lines committed (both swap writes accepted) and ``K`` the lines
closed. Both start at 0 and only grow, and ``C`` stays at or below ``K``. A lookup of ``S`` or
``F`` at line ``l`` is decided at the check stage:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Line
     - The lookup
   * - ``l < C``
     - goes to the new location (``S`` to ``Lf``, ``F`` to ``Ls``)
   * - ``C <= l < K``
     - waits in the lookup stage until ``C`` passes ``l``
   * - ``K <= l``
     - goes to the old location (``S`` to ``Ls``, ``F`` to ``Lf``)

For example, with chunk 5 closed (``K`` = 384) and 300 lines committed, a lookup of ``S`` at
line 200 goes to HBM3 slot ``Lf``, one at line 350 waits, and one at line 400 goes to LPDDR5X
slot ``Ls``. Lookups of other pages are not affected.

To hand chunk ``k`` to the copy engine the sequencer first advances ``K`` to ``64(k+1)``. A
lookup that fires in that cycle still saw the old ``K``, and from the next cycle on no lookup
sends the chunk to its old location. In that next cycle the sequencer records, for each tier,
how many of the pod's requests have not yet been accepted. That is the requests sent less the
credits returned, less a credit that returns in the same cycle. A lookup that fires in the
recording cycle already sees the new ``K`` and is not counted. The sequencer raises the chunk
request (``cpy_req_valid``) once that many credits of each tier have come back. The count covers
all requests of the pod, not only those to the pair, which can delay the release but never makes
it early. Each request that went to the old location of a line has then been accepted at its
tier before the swap read of that line, and the tier keeps that order (see the Swallowtail-PME
integration notes). We close first and count afterwards because a release that waits for the
counts while lookups still go to the old location does not drain under back-to-back traffic.

The sequencer closes the next chunk only after the copy engine has granted the previous
request. One chunk request is therefore pending while earlier chunks are copied, so that the
copy engine does not run dry during a swap. ``K`` runs ahead of ``C`` by the chunks that the
copy engine has granted and not yet committed, plus the pending one.

Copy engine and staging buffer
------------------------------

Copy arbitration grants one pending chunk request per cycle, round-robin after the last
granted pod, and pulses ``cpy_grant`` to the pod. Up to eight chunks may be granted and not yet
committed. Each granted chunk takes the next 64 places of one transfer sequence of 2,048 places,
so a line of the sequence has an 11-bit number ``s``. The chunk's descriptor {pod, fast slot,
slow slot, chunk} is written into descriptor entry ``s[8:6]`` and stays there until the chunk's
last line commits. Swap-write addresses and commit pulses come from the descriptor of the line
being drained, not from the current grant. This lets chunks of several pods share the buffer.

The staging buffer holds one ring of 128 lines per direction (HBM3 to LPDDR5X, and LPDDR5X to
HBM3) in eight ``pme_sram_64x256``. A ring has two banks of two SRAMs side by side (bits 255:0
and 511:256). Line ``s`` uses ring slot ``s mod 128``, bank ``s[0]`` and SRAM word ``s[6:1]``.
For each line both tiers are read in sequence order:

* ``hbm_srd`` reads the line from HBM3 at ``Lf`` into the HBM3-to-LPDDR5X ring, which drains as
  ``lp_swr`` to ``Ls``.
* ``lp_srd`` reads the line from LPDDR5X at ``Ls`` into the other ring, which drains as
  ``hbm_swr`` to ``Lf``.

Room is counted per line. A tier's swap read of line ``s`` is issued once the chunk of ``s`` is
granted and the line 128 places earlier in the receiving ring has been accepted as a swap write,
so a slot counts as drained when its swap write is accepted. Swap-read data is registered and
then written into the slot of the next expected line. The drain reads the lines in order and
registers the SRAM data in a staging register before the swap-write output register. Because
read data has no back-pressure, the drain waits a cycle when arriving data and the drain need
the same bank. After such a wait the arriving line and the drained line have opposite parity
and stay so, and in steady state one bank is written while the other is read. For example, if
line 40 arrives while line 38 is due to drain, the drain waits one cycle and reads line 38 while
line 41 arrives, and from then on the two stay in opposite banks.

A line is read from a ring only after the tier that it will be written to has accepted its own
swap read of that line. A line's swap write to a tier therefore always follows that tier's swap
read of the same line. Without this rule, while one direction is held back, the other could
write a line of a tier before that tier has read the old contents of the line, which would then
be lost. The commit counter advances when the accepted swap-write counts of both tiers are past
it, and pulses ``cpy_commit`` to the pod named in the descriptor of that line. Each pod
therefore receives its commits in line order.

The rate holds while the lines in flight fit in the ring. A slot is busy for the swap-read
latency plus seven cycles of registers around the tier pins and the SRAMs, so 128 slots carry
one line per cycle up to a latency of 121 cycles. The interface allows 100, which leaves 21
cycles for a swap write held back by the rule above. The table gives the rate measured in a
unit simulation of the copy engine, with both tiers always ready, and in the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Swap-read latency
     - Bytes per 1,000 cycles, each tier
     - Where measured
   * - 1
     - 64,000
     - copy engine alone, and at least 63,500 checked by the testbench run ``test=apb``
   * - 4
     - 64,000
     - copy engine alone
   * - 100
     - 64,000
     - copy engine alone, and ``FIGURE copy_bytes_per_kcycle`` of the testbench run
       ``test=workload``
   * - 121
     - 64,000
     - copy engine alone
   * - 125
     - 62,119
     - copy engine alone

One swap moves 4,096 lines each way, at best in 4,096 cycles. The goal of 63,500 bytes per
1,000 cycles for each tier leaves about 32 lost cycles per swap, half a cycle per chunk, which
is why the chunk hand-over must cost nothing in steady state. The measured 64,000 is that best
case.

After a core reset the copy engine issues no swap read for ``SWAP_READ_LATENCY_MAX`` cycles,
and swap-read data that arrives with no read outstanding is dropped and counted in
``DROP_COUNT``. Data still in flight from before the reset therefore cannot be taken for a new
swap's data. Beats that arrive while the copy engine is in reset are ignored and not counted.

Table commit
------------

The four entries of a commit lie in at most four words. The first word of each table holds
``remap[S]`` (word ``S mod 512``) and ``inv[Lf]`` (word ``Lf``), and the second holds
``remap[F]`` (word ``F mod 512``) and ``inv[Ls]`` (word ``Ls mod 512``). Both tables go through
the same steps in lockstep, one per cycle: read the first word, write the first word, read the
second word, write the second word. When a table's two entries share a word, both fields are
merged into its first write and the table makes no access in the second pair of steps. When both
tables share a word, the commit ends after two steps. A lookup is held off only the remap SRAM
that the sequencer accesses in that cycle, and lookups never read the inverted table.

.. list-table::
   :header-rows: 1
   :widths: 24 28 14 34

   * - Pair
     - Words, both tables
     - Steps
     - Lookups held off
   * - ``S`` = 1,975, ``F`` = 77 (``Ls`` = 1,975, ``Lf`` = 77)
     - 439 in SRAM 1 and 77 in SRAM 0
     - 4
     - SRAM 1 for the first two steps (remap word 439), then SRAM 0
   * - ``S`` = 519, ``F`` = 7 (``Ls`` = 519, ``Lf`` = 7)
     - 7 only, both fields merged into one write
     - 2
     - SRAM 0 for both steps
   * - ``S`` = 1,800, ``F`` = 300 (``Ls`` = 1,800, ``Lf`` = 300)
     - 264 and 300, both in SRAM 1
     - 4
     - SRAM 1 for all four steps

The override of the pair (the mid-swap rule with ``C`` = 4,096) ends only when no lookup that
read its table word before the last write of the commit remains ahead of the check. We count
this in pipeline advances, not cycles, because a lookup can wait at the check stage for a
credit for any number of cycles. Only the lookup stage sits between the SRAM read and the
check. At the last table write the sequencer therefore notes whether the lookup stage is
occupied after that edge. The override is applied for the last time in the cycle in which that
lookup fires, or in the cycle after the last write when the stage is empty.

Protocol models
---------------

We checked the swap protocol and the lookup pipeline around the table commit with two Murphi
models before and beside the RTL. ``make model`` compiles them with Rumur and runs them and
three fault variants, in about 20 seconds.

The message model follows one swap at one line and one chunk, the smallest size at which a
fabric request, the chunk release, the swap reads and writes and the commit can collide. It
holds pages ``S`` and ``F``, three fabric requests (reads and writes, with their values), the
check stage, merge queues of two entries, and the sequencer (close, record, release, commit and
table commit) and copy engine. The tiers accept requests, swap reads and swap writes in any
interleaving. A message that its receiver does not expect is an assertion failure. The model
checks ownership (a request finds its own page's line), data (a read finds the latest write),
order, deadlock (no stuck state) and the swapped contents at the end.

The pipeline model follows the lookup pipeline cycle by cycle through a table commit, with
input, read, check and output stages. The credit is a free input in every cycle. The commit's
writes, one or two by whether the entries share a word, hold the SRAM port, and the override is
counted in pipeline advances. It checks that no lookup leaves for the old location after the
swap and that the override never ends while a lookup that read an old word is ahead of the
check.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Run
     - States
     - Result
   * - message model
     - 8,642
     - no error
   * - pipeline model
     - 1,539
     - no error
   * - message model, chunk released without waiting for the accepted counts (DR-3)
     -
     - fails: a read finds another page's line
   * - message model, swap write issued before the tier accepted the swap read (DR-2)
     -
     - fails: a read finds another page's line
   * - pipeline model, override ended a fixed two cycles after the last write (DR-6)
     -
     - fails: the override invariant

The models found no fault in the protocol as specified, and each fault variant is found. Each
of these counterexamples is also a testbench run: DR-3 and DR-6 in ``test=midswap``, DR-2 in
``test=backpressure``.

Writing the models forced three decisions, which this specification follows.

* A lookup of a line that is closed and not yet committed waits in the check stage. It is sent
  neither to the old nor to the new location (see "Mid-swap rule").
* As seen by the check stage, the record and the close are one step. The RTL records in the
  cycle after the close and leaves out the lookups that fire in that cycle, which already see
  the new ``K``.
* The override counts the lookups that read their word before the last write and are still
  ahead of the check (see "Table commit").

The models leave out more than one line and one chunk, several pods, the race in the recording
cycle between the check stage and the record (the message model records atomically with the
close), tier latency, and resets. Several pods, and with them finding DR-1, are covered by the
testbench's workload run, in which all four pods swap at once.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low
and asserted asynchronously. Each passes through ``pme_reset_sync``: two ``DFFASRHQNx1`` stages
that assert at once and release on the second edge, then two plain flops that resample the
result, so that each user sees both edges of the reset in step with its clock. All other
flops use synchronous reset, because no ASAP7 scan flop has an asynchronous one. With
``scan_mode`` = 1 the asynchronous stages are bypassed and the pin drives the plain flops.

The synchronised core reset then passes two more register stages before the logic: the top
register that drives the pod ``rst_n`` pin (stage A) and the pod pin register (stage B). The
logic of the top gets the same two stages, so all core logic enters and leaves reset on one
edge, four ``clk`` edges after the asynchronous stages release. Each side of the APB crossing is
also cleared by a synchronised copy of the reset of the other domain.

A reset closes every handshake output in the cycle in which it asserts, without waiting for
the stages. ``fab_req_ready`` and the valid outputs of the tier request, swap read and swap
write ports are gated by the output of the asynchronous stages of the core reset synchroniser,
and ``apb_pready`` by that of the APB reset synchroniser. No register samples these gates. Before
they were added, the testbench's reset run found ``fab_req_ready`` high in the first four cycles
of a core reset, while the reset was still on its way to the router.

.. list-table::
   :header-rows: 1
   :widths: 24 32 22 22

   * - Reset reaching
     - Stages after the pin
     - Logic reset on edge (after assertion)
     - Logic released after edge (after release)
   * - core logic (``rst_n``)
     - 2 asynchronous, 2 plain, A, B
     - 5th ``clk`` edge
     - 6th ``clk`` edge
   * - APB logic (``presetn``)
     - 2 asynchronous, 2 plain
     - 3rd ``pclk`` edge
     - 4th ``pclk`` edge
   * - far side of the crossing
     - the same synchroniser on the other clock
     - 3rd edge of that clock
     - 4th edge of that clock

The minimum length follows from the APB crossing, the longest thing that a reset must clear.
The ``pclk`` side of the crossing is reset on the third ``pclk`` edge after the assertion, and
its cleared toggle needs two more ``clk`` edges to pass the synchroniser while the ``clk``
side is still held in reset. That is about 32 ns at the nominal clocks (three ``pclk`` periods
and two ``clk`` periods). The same count with the clocks swapped is shorter. We require each
reset to be held low for at least **8 cycles of pclk and 8 cycles of clk, 80 ns at the nominal
clocks**. This covers the crossing more than twice and also holds in scan mode, where the pin
level itself must be sampled by each stage.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All core state returns to its reset value: registers, tables (re-initialised to
       identity), tracker, the reference bits (all clear, clock hand at slot 0), nomination
       queues, the active swap, merge queues and the copy engine. Requests accepted but not yet
       passed to a tier are dropped. The ``pclk`` side answers APB accesses with ``PSLVERR``
       until initialisation ends.
   * - ``presetn`` alone
     - The APB slave and the ``pclk`` side of the crossing reset. Registers, translation and
       swaps carry on. An access in progress is abandoned, and a write that had already reached
       the ``clk`` side stays done.
   * - both
     - Both effects together. The APB slave leaves reset first and answers with ``PSLVERR``
       until the core has initialised its tables.

A core reset returns the mapping to identity but does not restore the tier contents moved
since the previous reset. The Swallowtail-PME integration notes state what this means for the
chip.

Resets in capture
-----------------

In capture, with ``scan_mode`` = 1 and ``scan_en`` = 0, each reset pin drives the two plain
flops of its synchroniser directly. A reset asserts as in functional operation. The handshake
gates follow the pin at once, and the logic is reset on the edges given in the first table
above. The release skips the two asynchronous stages, so the logic leaves reset two edges of its
clock sooner.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Reset reaching
     - Stages after the pin in capture
     - Logic released after edge (after release)
   * - core logic (``rst_n``)
     - 2 plain, A, B
     - 4th ``clk`` edge
   * - APB logic (``presetn``)
     - 2 plain
     - 2nd ``pclk`` edge
   * - far side of the crossing
     - the same synchroniser on the other clock
     - 2nd edge of that clock

Nothing else depends on ``scan_mode``. The pods do not use it, and with ``scan_en`` = 0 every
clock gate follows its enable. With both reset pins high no logic is held in reset, and the
ports behave as in functional operation. An APB access completes by the rules of the interface
specification, with ``PSLVERR`` while the tables are being initialised. After a reset the
registers hold their reset values, and ``fab_req_ready`` rises once every pod has initialised
its tables. The earlier release shows at the ports in two places. ``fab_req_ready`` rises two
``clk`` cycles sooner after a core reset, and an APB access that waits at the end of an APB
reset completes two ``pclk`` cycles sooner.

The derivative's bench checks this in its resets run (section "Capture in the resets run"
below). In simulation the kit's Verilog model of ``DFFASRHQNx1`` lets both asynchronous stages
of a synchroniser take the release on the same edge. Functional operation therefore releases
one edge early there, and capture comes one edge sooner instead of two, so the bench accepts
one or two.

Clocks and clock gating
=======================

``clk`` (900 MHz, period 1.111 ns) clocks everything except the APB slave, which runs on
``pclk`` (100 MHz, asynchronous to ``clk``). The only data crossing is the register handshake, with
a two-flop ``pme_sync`` on each toggle and the data held stable while the toggle crosses. In
scan shift both clocks run at 100 MHz with ``scan_en`` = 1.

Each register bank with an enable is clocked through ``pme_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R``. Its test enable is driven by ``scan_en`` so that shift reaches all
flops. The gated banks include the tracker groups, the table word registers, the staging data
registers, the reference bits, the queues and the configuration registers. SRAMs are gated by
their chip enable.

The SRAM views are typical only (0.7 V, 25 C). Every corner uses them with a 10% derate on
their cell delays (0.90 early, 1.10 late). A level's setup and hold slack therefore rests on
them and is an estimate. It is marked as one in the README, this specification, the integration
notes, the design review record and the release records. The run records and the sign-off
and hand-off reports, which give the figures of single runs, are covered by this statement and
need not carry the mark.

Scan
====

All flops except the two asynchronous stages of each reset synchroniser are scan flops
(``SDFH*``). The scan flops are swapped in by a script after the floorplan and stitched by
location after the first global placement. The scan ports stand in the RTL from the start,
with ``scan_out`` tied to 0 until stitching. No chain mixes ``clk`` and ``pclk`` flops, and no
chain is longer than about 1,600 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 18 18

   * - Domain
     - Scan ports
     - Flops (estimate)
     - Chains
     - Flops per chain
   * - each pod, ``clk``
     - ``scan_in[4p+3:4p]``
     - 4,600
     - 4
     - about 1,150
   * - top, ``clk``
     - ``scan_in[22:16]``
     - 7,100
     - 7
     - about 1,020
   * - top, ``pclk``
     - ``scan_in[23]``
     - 150
     - 1
     - about 150

The pod estimate is mostly the tracker (112 counters of 23 bits, 2,576 flops), the 512
reference bits, the request queue (352) and the pipeline, table word and sequencer registers.
The top estimate is mostly the four 512-bit swap data registers at the tier pins (2,048), the
two staging read registers (1,024) and the merge queues (about 2,650). The top ``clk`` domain
can grow to about 11,200 flops before it needs an eighth chain. At 100 MHz a chain of 1,600
flops shifts in 16 us.

Floorplan
=========

::

                    north: fab_* pins over the channel
      +-------------------+----+-------------------+
      |  u_pod0   (R0)    | ch |  u_pod1   (MY)    |   pods 193 x 90 um
      |  pins on south    |    |  pins on south    |
      +-------------------+----+-------------------+
    W | lp_* registers | staging SRAMs, router,    | E  band 398 x 85 um
      |                | merge, copy engine, regs  |    hbm_* registers
      +-------------------+----+-------------------+
      |  u_pod2   (MX)    | ch |  u_pod3   (R180)  |
      |  pins on north    |    |  pins on north    |
      +-------------------+----+-------------------+
                    south: clk, rst_n, pclk, apb_*, scan_* over the channel

The floorplan follows the data. The two 512-bit swap buses enter at the side edges and run
along a band between the two pod rows to the staging buffer in its centre, and the pods sit
above and below the band with their pins on the band edge next to the centre. The sizes below
are derived from the bus and cell counts and are estimates until the first placement.

Band height
-----------

A vertical cut through the band on the HBM3 side carries the swap read data (512), the swap
write data (512), both swap addresses (80), the request group (55) and five handshake signals,
1,164 signals in all, and the LPDDR5X side carries one more (``lp_req_error``). Over the staging
SRAMs, which block M1 to M4, the only horizontal signal layer is M6 (M8 carries power). Beside
the SRAMs the rows also offer M4. We count 80% of the M6 tracks for signals (the rest goes to
power straps) and one third of the M4 tracks (the cells in those rows need the others), both
estimates. For a band ``H`` um tall over SRAMs 46.8 um tall:

.. math::

   \text{tracks} = 0.8\,\frac{H}{0.064} + \frac{1}{3}\,\frac{H - 46.8}{0.048}

which reaches 1,164 at ``H`` = 77 um. At 65 um it gives only about 940. We take ``H`` = 85 um,
which gives about 1,330 tracks, 14% above the bus, for repeaters, the clock and the
connections to the pod pins. With the SRAM row centred, that leaves 19.1 um (70 rows) above and
below it.

Pods
----

The pod height is set by the table SRAM, which is 84.0 um tall, plus 3 um above and below for
its keep-out and the power connection, 90 um in all. The width follows from the cell count and the
utilisation of 53%, measured as standard cells plus macros over core area:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Count
     - Area (um²)
   * - table SRAMs, 16.72 x 84.0 um
     - 4
     - 5,618
   * - scan flops, ``SDFHx1`` at 0.36 um² (estimate)
     - 4,600
     - 1,656
   * - other cells at about 0.10 um² (estimate)
     - 19,300
     - 1,930
   * - total
     -
     - 9,204
   * - core area at 53%
     -
     - 17,366

At 90 um this is 193 um wide. The outline was fixed as numbers at RTL freeze, from the frozen
netlist in the same way: its cells with the 16% that scan flops, taps and repair add, and its
SRAMs, need 17,986 um² of core at 53%. With the core 91.53 um (339 rows) tall, that is
196.506 um wide, and the 1.08 um core margin makes a die of 198.666 x 93.690 um (18,613 um²).
The flow takes these numbers and no longer derives them from each synthesis.

The four SRAMs stand in a row with the remap SRAMs nearest the
interface pins, then the inverted SRAMs and the sequencer, and the tracker in the remaining
area. The pod is drawn with its pins on the south edge next to its east end,
so the orientations in the picture (R0, MY, MX, R180) put the pins of all four pods on the band edge
next to the centre.

Outline and pins
----------------

The plan's outline is 2 x 193 um plus a 12 um channel, 398 um wide, and 2 x 90 um plus the
85 um band, 265 um tall, which is 3:2. Fixed at RTL freeze from the partition's die, it is
2 x 198.666 um plus a 10.8 um channel and 2 x 93.690 um plus an 85.05 um band, a core of
408.132 x 272.430 um and a die of 410.292 x 274.590 um (112,662 um², 1.49:1). The channels carry the fabric nets down from the north edge and the
clock, APB, reset and test nets up from the south edge (55 and 135 pins). Nothing crosses a pod
on M1 to M6, and nets that must cross a pod use M7.

The 1,164 HBM3 pins sit on the east edge within the 85 um of the band, and the 1,165 LPDDR5X
pins on the west edge, on M4 and M6. Alternate tracks of both layers give about 1,550 positions,
33% more than needed. The north and south pins sit over the channel.

The eight staging SRAMs (33.25 x 46.8 um each, 266 um in all) stand in one row in the band
centre, in pairs mirrored so that their pin edges face a common routing channel. The HBM3 data
registers sit at the east end of the band and the LPDDR5X registers at the west end, with a
repeater stage where timing needs it. The band holds 12,450 um² of SRAM and about 3,600 um² of
cells (estimate), about 47% of its area. The band area is set by routing, not by cells.

Clock tree
==========

``clk`` enters at the centre of the south edge, runs up the channel between ``u_pod2`` and
``u_pod3`` to the root at the centre of the band, and reaches the four pod clock pins next to
it and the branches along the band. SRAM clock pins hang on the register tree.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Budget
     - Limit
     - Aim
   * - insertion from the ``clk`` port to any sink
     - 595 ps
     -
   * - insertion from a pod clock pin to its sinks
     - 350 ps
     - 300 ps
   * - skew within a pod
     - 80 ps
     -
   * - skew over the whole design, measured flat
     - 100 ps
     -
   * - trunk from the ``clk`` port to the pod clock pins
     -
     - at most 155 ps (estimate)
   * - insertion at the LPDDR5X output registers on the west edge
     -
     - at most 395 ps (estimate)

The last two rows are derived as follows. The LPDDR5X outputs get 550 ps of the 1,111 ps
period for the controller side, and after 30 ps of uncertainty and about 136 ps of
clock-to-output and wire to the pin (estimate), their registers must be clocked by about
395 ps. With the pod trees at about 300 ps and up to 80 ps of skew inside a pod, the latest pod
sink arrives at about ``X`` + 340 ps, where ``X`` is the trunk delay to the pod pins. The 100 ps
overall skew then keeps all top sinks later than ``X`` + 240 ps, which the west registers can
meet only when ``X`` is at most about 155 ps.

The ``pclk`` tree is small (about 150 flops at the south edge) and has no relation to ``clk``.
Hold at the FF corner into the SRAM inputs (50 ps hold against 41 ps clock-to-output, both
from the abstract SRAM model) needs about one delay cell on each short SRAM input path
(estimate).

Power grid
==========

The pods carry M1 rails and M5 and M6 straps, with their supply pins on M6. The top adds M7
straps and an M8 and M9 mesh, fed from a modelled bump array on M9. The static IR drop limit is
2.5% of 0.63 V per rail (15.75 mV). The drop inside a pod adds to the drop of the top grid at
the pod pins, and we share the limit between the levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - Drop
     - SRAM power (assumed)
   * - pod grid, pins to cells
     - 1.0%
     - 6.3 mV
     - 4 x 1.5 mW
   * - top grid, bumps to cells and pod pins
     - 1.5%
     - 9.45 mV
     - 8 x 2.0 mW and the four pods

The SRAM powers are assumed figures, because the SRAM models are abstract. Cell power comes
from the activity of the workload run of the testbench. Power and IR drop figures therefore rest
on the assumed SRAM powers and are estimates, marked as ones in the same documents as slack
(section "Clocks and clock gating").

Sign-off draws each pod's current from its M6 pins at the pod's centre line, so the top's M7
straps are placed in VSS and VDD pairs astride the centre lines of both pod columns, at the
largest pitch up to 10.8 um that fits both (10.47 um). The M8 and M9 mesh carries no signals
and has a pitch of 10.8 um. With M7 at a fixed 10.8 um pitch and the mesh at 21.6 um, the
east pods, whose centre line lay 4.3 um from the nearest strap, read 1.65% of drop at the top
(estimate: SRAM power assumed).

1.0 GHz speed grade
===================

The HBM3E-class controllers of the next chip run at 1.0 GHz, and release 1.3 adds a speed grade
of release 1.2 that runs with them. It has the same function, floorplan and hierarchy and is
implemented again from the RTL with ``clk`` at 1.000 ns in the functional mode. ``pclk`` stays
at 100 MHz, and in scan shift both clocks still run at 100 MHz. Release 1.2's levels stay as
they are and rebuild unchanged, so five levels are signed off in all.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Level
     - Module
     - ``clk`` period
     - Built from
   * - ``pme_pod``
     - ``pme_pod``
     - 1.111 ns
     - the RTL, the partition of releases 1.1 and 1.2
   * - ``pme_top``
     - ``pme_top``
     - 1.111 ns
     - the RTL, the frozen top of release 1.1 and the start of the ECO
   * - ``pme_top_eco``
     - ``pme_top``
     - 1.111 ns
     - the routed ``pme_top`` with the tier request counters added by ECO, the top of release
       1.2
   * - ``pme_pod_1ghz``
     - ``pme_pod``
     - 1.000 ns
     - the patched RTL
   * - ``pme_top_1ghz``
     - ``pme_top``
     - 1.000 ns
     - the patched RTL, with four placements of ``pme_pod_1ghz``

The speed grade is built from release 1.2's RTL, that is, the repository's RTL with the tier
request counter patch applied to a copy, as make does for the ECO top. The counters are
therefore synthesized with the rest of the top and not added by ECO. The same testbench runs on
that copy. The RTL, the testbench and the patch are locked, so the ports, the registers and the
behaviour in ``clk`` cycles are exactly those of release 1.2, and the sections above hold for the
speed grade except where this section gives a figure again. The levels keep the module names
``pme_pod`` and ``pme_top``, because sign-off ties a hardened block to its RTL module. Their
hand-off views are a separate set, described in the Swallowtail-PME integration notes.

Every target of this specification holds for the speed grade with the period at 1.000 ns.
Besides the budgets below, that covers the uncertainty (30 ps setup, 8 ps hold), the clock tree
budget, the SLVT share of 25%, the layers, 53% utilization in the partition, the outlines and
die area goals, the IR drop shares of 1.0% and 1.5%, the throughput and latency per 1,000
cycles, full scan and clock gating.

The speed grade's own steps live in files of their own, read only from its settings. A file
shared with release 1.2 changes only where release 1.2's levels rebuild identical. ``make
signoff`` checks this by comparing a digest of each rebuilt release 1.2 level (the synthesized
netlist, and the placement and connectivity of the final DEF) with a record committed from a
clean build of release 1.2, and it fails on any difference.

Port budgets and exceptions
---------------------------

The delays outside the engine stay in absolute time, because the fabric and the controllers
are no faster. Each budget counts from the mean clock arrival at the registers, as in release
1.2, so the time left inside is the period less the setup uncertainty and the delay outside.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Delay outside
     - Inside at 1.111 ns
     - Inside at 1.000 ns
   * - fabric
     - ``clk``
     - 500 ps
     - 581 ps
     - 470 ps
   * - HBM3 controller
     - ``clk``
     - 400 ps
     - 681 ps
     - 570 ps
   * - LPDDR5X controller
     - ``clk``
     - 550 ps
     - 531 ps
     - 420 ps
   * - ``scan_en``, ``scan_mode``, chains 0 to 22
     - ``clk``
     - 500 ps
     - 581 ps
     - 470 ps
   * - APB
     - ``pclk``
     - 4,000 ps
     - 5,970 ps
     - 5,970 ps
   * - chain 23
     - ``pclk``
     - 500 ps
     - 9,470 ps
     - 9,470 ps

Every top output leaves a register, and most inputs are registered at their pins. The tier
ready inputs are not: each reaches the merge queues' read side, the copy engine's staging
registers and the clock gates of those registers through up to five levels of logic in the
same cycle. They are the tightest paths of the speed grade's top, and the clock gates among
their loads are clocked about 200 ps ahead of the mean arrival, at the root of their gated
branches, so they lose that much of the 420 ps or 570 ps. Sign-off also holds every register on
a port path within 5% of the period of the mean clock arrival, at every corner, which is 50 ps
at 1.000 ns instead of 55.5 ps.

The aims in the last two rows of the table in "Clock tree" were derived at 1.111 ns with the
LPDDR5X budget counted from the ``clk`` port. Counted that way at 1.000 ns, the west registers
would have to be clocked by about 284 ps, which would leave the trunk to the pod pins about
44 ps. That count no longer applies, because the budgets count from the mean arrival. What the
west registers need is to lie near the mean, and the 5% check above holds them within 50 ps of
it.

The timing exceptions whose bounds follow the ``clk`` period are scaled with it. Their reasons
are those of release 1.2 and stand in the constraints. The bounds on ``pclk`` and on the shift
period do not change.

.. list-table::
   :header-rows: 1
   :widths: 38 30 16 16

   * - Paths
     - Bound
     - 1.111 ns
     - 1.000 ns
   * - from ``rst_n`` and from ``presetn``, both modes
     - half a ``clk`` period
     - 555 ps
     - 500 ps
   * - from ``rst_n`` to the ``clk`` handshake outputs, functional mode
     - one ``clk`` period less the setup uncertainty, output delay included
     - 1,080 ps
     - 970 ps
   * - between ``clk`` and ``pclk``, both directions, both modes
     - one ``clk`` period less the setup uncertainty
     - 1,080 ps
     - 970 ps
   * - from ``presetn`` to ``apb_pready``, functional mode
     - one ``pclk`` period less the setup uncertainty
     - 9,970 ps
     - 9,970 ps
   * - from either reset to the handshake outputs, scan shift
     - one shift period less the setup uncertainty
     - 9,970 ps
     - 9,970 ps

Partition port budgets
----------------------

The partition's port budgets are the project's own share of the top's paths, and they are
derived again from the top's paths at 1.000 ns. Every pod port is registered at the pod's pin,
and the top drives each input from a register and reads each output into its own logic. A
crossing is therefore one register-to-register path of one ``clk`` period, shared between the
levels. Ahead of a pod input the top needs its register's clock-to-output and the wire across
the band with its repeaters. After a pod output it needs the wire and the merge logic ahead of
its registers. Release 1.2 gave the top 60% of the period ahead of an input and 50% after an
output, and the speed grade keeps these shares.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Pod ports
     - Top at 1.111 ns
     - Pod at 1.111 ns
     - Top at 1.000 ns
     - Pod at 1.000 ns
   * - inputs
     - 667 ps
     - 414 ps
     - 600 ps
     - 370 ps
   * - outputs
     - 555 ps
     - 526 ps
     - 500 ps
     - 470 ps
   * - ``scan_out``
     - 800 ps
     - 281 ps
     - 700 ps
     - 270 ps

The pod's share is what remains after the 30 ps of uncertainty. The scan outputs run on through
the channels to the top's test pins, whose own budget is 500 ps. At 1.000 ns the pod keeps the
270 ps that it had at 900 MHz, since its chain ends need about 150 ps, and the top keeps 200 ps
for the wire from the pod's pin to its test pin. The flat timing check times each crossing path
whole, across both levels and with the partition's own netlist and parasitics, and so confirms
the split.

Timed on release 1.2's routed top at 1.000 ns, the top needs up to 385 ps ahead of a pod input,
well inside its 600 ps. After a pod output it needs more than 500 ps on some ports: 662 ps on
``xlt_valid`` into the HBM3 merge queue's entry clock gates and 703 ps on ``sts_init_done`` into
the register block's read multiplexer. Those crossings close because the pod's outputs leave
registers at its pins, about 150 to 280 ps after the clock, not the 470 ps that the pod's share
allows. Output budgets by port group (700 ps for the translation and status outputs) were tried
and made the partition's layout miss its global-route margin on an input, so the speed grade
keeps release 1.2's shares and relies on the flat check.

The speed grade's own top, laid out at 1.000 ns, needs less: up to 397 ps ahead of an input and
564 ps after an output (``xlt_tier``, then ``xlt_valid`` at 559 ps and ``sts_swap_active`` at
526 ps), while its partition's outputs allow at least 686 ps. A 600 ps output budget would fit
both levels, but the top laid out again against a partition rebuilt with it missed its
global-route gate, so the outputs keep 500 ps and those three crossings rest on the flat check.
The speed grade's partition keeps the pins of its closing layout, so that a new synthesis of it
does not move the pins that the top was laid out against.

Clock tree and power
--------------------

The clock tree budget does not change: at most 595 ps from the ``clk`` port to any sink, 350 ps
from a pod clock pin to its sinks (aim 300 ps), 80 ps of skew in a pod and 100 ps over the whole
design, measured flat.

The SRAM powers for the power and IR drop checks are scaled with the frequency, to 1.67 mW per
256x128 and 2.22 mW per 64x256. Power rises with the frequency, and no power limit is set.
Cell power and IR drop take the activity of the testbench's workload run at 1.000 ns, as
release 1.2's levels take it at 1.111 ns.

Limits in cycles
----------------

The design counts in ``clk`` cycles, so every limit that this specification or the interface
specification states in cycles holds for the speed grade in cycles, and is 10% shorter in time.
A controller or a piece of software that was sized in ns for 900 MHz must be checked again.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Limit
     - ``clk`` cycles
     - 900 MHz
     - 1.0 GHz
   * - longest swap-read latency (``SWAP_READ_LATENCY_MAX``), up to which the copy runs at
       64 bytes each way per cycle
     - 100
     - 111.1 ns
     - 100.0 ns
   * - no swap read after the core logic leaves reset
     - 100
     - 111.1 ns
     - 100.0 ns
   * - minimum reset length, ``clk`` part (the 8 ``pclk`` cycles, 80 ns, set the length at
       both speeds)
     - 8
     - 8.9 ns
     - 8.0 ns
   * - table initialisation, ``fab_req_ready`` low after ``rst_n`` rises, at most
     - 300
     - 333.3 ns
     - 300.0 ns
   * - request latency, fabric handshake to tier valid, at most (7 by design)
     - 8
     - 8.9 ns
     - 8.0 ns
   * - out-of-window request latency
     - 3
     - 3.3 ns
     - 3.0 ns
   * - base registers refuse writes for this long after ``CTRL.enable`` is cleared
     - 8
     - 8.9 ns
     - 8.0 ns
   * - shortest ``EPOCH_CYCLES`` other than 0
     - 16
     - 17.8 ns
     - 16.0 ns
   * - epoch at the reset value of ``EPOCH_CYCLES``
     - 1,048,576
     - 1.17 ms
     - 1.05 ms
   * - one swap, at best
     - about 4,100
     - 4.6 us
     - 4.1 us

Counts in ``pclk`` cycles, such as the APB access, do not change. The rates per 1,000 cycles
rise with the clock. One request per cycle is 1.0 G requests per second, and the copy goal of
63,500 bytes per 1,000 cycles is 63.5 GB/s each way, against 57.2 GB/s at 900 MHz.

Closing timing at 1.000 ns
--------------------------

Release 1.2's routed partition and ECO top, timed at 1.000 ns with sign-off's parasitics, fail
in three groups, by their worst setup slack (estimates: SRAM views typical only): the
counters' 32-bit ripple carry (-100.4 ps), the tier ready inputs into clock gate enables
(-42.1 ps) and the partition's tracker (-11.3 ps). The record of that timing
gives every group. Synthesis at 1.000 ns closes the counters and the tracker: the partition
reaches +105.8 ps of setup slack in sign-off (estimate: SRAM views typical only) with the
release 1.2 partition's own scripts. The top needs steps of its own for the ready inputs, in
this order:

#. Every clock gate takes the LVT cell, the clock tree's Vt, in place of the wrapper's RVT cell,
   whose enable setup is about 15 ps longer.
#. After global placement, the logic behind each tier ready input moves to the midpoint of its
   port and the registers and clock gates it drives, and those clock gates take the SLVT cell.
#. On the global routes, a register that a ready input reaches and that lies within 20 ps of
   the data margin gets a clock buffer of its own, which clocks it about 25 ps later, where the
   paths it starts keep their margin after the shift and where it arrives at most 15 ps after
   the mean clock arrival, since sign-off holds port registers within 50 ps of it. The repair
   that follows also closes ends within reach when others cannot reach the margin.

The speed grade's top then reaches +47.3 ps of setup at SS and +9.0 ps of hold at FF in sign-off
(estimates: SRAM views typical only), with a flat skew of 80.6 ps and its port registers within
39.6 ps of the mean.

The run record of the speed grade's closure gives each step with what it gained and the steps
that were tried and not kept.

Testbench at 1.000 ns
---------------------

The bench's tracker epochs pulse the epoch timer once each: with the timer stopped, the bench
writes ``EPOCH_CYCLES`` with the pulse length L, waits, and writes 0, so that the timer gives
exactly one ``epoch_end``. Release 1.2's bench was sized in ``clk`` cycles for 900 MHz, while
its APB writes are fixed in ``pclk`` cycles, and at 1.000 ns its workload run stopped on its
own check of the sequence. The speed grade therefore takes a bench patch of its own, applied
after the tier request counter patch to the speed grade's copy only. It changes the
sequence's constants and nothing else; the design is the same.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

An APB write starts at the first ``pclk`` edge after the bench calls it, p0, with the setup
phase. At the next edge, p1, the APB slave flips its request toggle (interface specification,
"APB access"). On ``clk`` the toggle passes the two-flop synchroniser in two edges, the third
edge loads the access and the fourth writes the register, so the register takes the write at
the end of a cycle W whose last edge is the fourth ``clk`` edge after p1: 3.3 to 4.4 ns after
p1 at 900 MHz and 3.0 to 4.0 ns at 1.0 GHz. The acknowledge then passes two ``pclk`` flops and
the ``APB_PREADY`` register, and the bench sees PREADY at p5. With ``pclk`` at 100 MHz a write
thus lasts five ``pclk`` periods from p0, and up to one more from the call to p0: at most
60 ns, which is 54 ``clk`` cycles at 900 MHz and 60 at 1.0 GHz.

A write to ``EPOCH_CYCLES`` of L taken in cycle W1 gives a pulse in W1 + 3 + L and would give
the next in W1 + 3 + 2L. The write of 0, taken in W2, lets pulses due in W2 + 1 and W2 + 2
come and drops later ones (section "Top", the epoch timer). One pulse and no second therefore
needs

* W2 >= W1 + L + 1, so that the first pulse comes, and
* W2 <= W1 + 2L, so that the second does not.

With the stop write called a fixed wait after the start write ends, both writes' W lie at the
same place in their transfers, so W2 - W1 is the distance between their p0 edges within one
``clk`` cycle: five ``pclk`` periods of the start write, the wait, and up to one ``pclk``
period to the stop write's p0.

The bench's check
~~~~~~~~~~~~~~~~~

The bench cannot see W. It counts ``clk`` cycles from the start write's call, A, to the end of
the stop write, E, and fails the run if E - A reaches 2L. Each write is taken inside its
transfer, so A < W1 and W2 < E, and E - A < 2L gives W2 - W1 < 2L: the check cannot pass
when a second pulse can come. It is the same check as release 1.2's. What changes is that the
sequence now fits it at both speeds: E - A is at most two writes and the wait.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sequence, ``clk`` cycles
     - release 1.2, 900 MHz
     - release 1.2, 1.0 GHz
     - speed grade patch, 900 MHz
     - speed grade patch, 1.0 GHz
   * - pulse length L
     - 120
     - 120
     - 136
     - 136
   * - wait from the end of the start write to the call of the stop write
     - 128
     - 128
     - 128
     - 128
   * - one APB write, call to end, at most
     - 54
     - 60
     - 54
     - 60
   * - E - A at most, against the check's 2L
     - 236 < 240
     - 248, not < 240
     - 236 < 272
     - 248 < 272
   * - W2 - W1, against L + 1 and 2L
     - 171 to 183
     - 176 to 189
     - 171 to 183
     - 176 to 189
   * - first pulse, W1 + 3 + L
     - W1 + 123
     - W1 + 123
     - W1 + 139
     - W1 + 139

The patch sets L from the longest write at 1.0 GHz: L = (2 x 60 + 128 + 24) / 2 = 136, so
that the longest sequence at either speed, 248 cycles, stays 24 cycles under the check's 272.
The wait stays 128 cycles, so the stop write takes effect at least 171 cycles after the start
write, 32 cycles after the first pulse, and the sequence lasts as many cycles as release 1.2's.
At 1.000 ns release 1.2's sequence never let a second pulse come (W2 - W1 of at most 189
against 240): its check's bound of 2 x 120 = 240 was below the 248 cycles that its own
sequence can take, and the run failed on 3 of its 22 pulses, at 240 cycles.

Epochs while the pods swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the workload run, 17 of its 22 tracker epochs come while every pod is in its first swap, and
the bench checks after each that every pod is still in it, which holds only if the epochs
end before pod 0's swap does. A sequence that is longer in cycles moves those epochs later.
With the wait unchanged, each epoch lasts as many cycles as in release 1.2's bench, and the
pulse comes 16 cycles later inside it. In the patched bench the last of those checks comes
991 cycles before pod 0's swap ends at 1.000 ns and 1,136 cycles before at 1.111 ns, with 3,840
and 3,776 of its 4,096 lines committed.

Seen to fail
~~~~~~~~~~~~

A test case calls the stop write 2L = 272 cycles after the start write ends, in a copy of the
patched bench, so that it takes effect after the second pulse. The workload run at 1.000 ns
then fails, and its first error is the epoch pulse check. ``make signoff`` runs the case.

128-counter derivative
======================

Workloads with a wider hot set need more promotions per epoch than release 1.2 gives. Release
1.4 adds a derivative of release 1.2 at 900 MHz with 128 tracker counters per pod, the top of
the tracker's range, so that each epoch can promote up to 16 pages per pod instead of 14. The
function apart from the tracker's size, the floorplan arrangement and the hierarchy are those of
release 1.2. Release 1.2's levels and the speed grade's take exactly the patches that they took
before and rebuild unchanged, so sign-off covers seven levels in all.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Level
     - Module
     - ``clk`` period
     - Built from
   * - ``pme_pod``
     - ``pme_pod``
     - 1.111 ns
     - the RTL, the partition of releases 1.1 and 1.2
   * - ``pme_top``
     - ``pme_top``
     - 1.111 ns
     - the RTL, the frozen top of release 1.1 and the start of the ECO
   * - ``pme_top_eco``
     - ``pme_top``
     - 1.111 ns
     - the routed ``pme_top`` with the tier request counters added by ECO, the top of release
       1.2
   * - ``pme_pod_1ghz``
     - ``pme_pod``
     - 1.000 ns
     - the patched RTL
   * - ``pme_top_1ghz``
     - ``pme_top``
     - 1.000 ns
     - the patched RTL, with four placements of ``pme_pod_1ghz``
   * - ``pme_pod_t128``
     - ``pme_pod``
     - 1.111 ns
     - the patched RTL with the derivative's patch
   * - ``pme_top_t128``
     - ``pme_top``
     - 1.111 ns
     - the patched RTL with the derivative's patch, with four placements of ``pme_pod_t128``

The derivative is built from release 1.2's RTL, that is, the repository's RTL with the tier
request counter patch applied to a copy, and then from a patch of its own, applied only to the
derivative's own copy. The speed grade's bench patch is not applied. In the RTL the derivative's
patch changes one line, ``TRACKER_COUNTERS`` = 128 in ``pme_pkg``, and every size that follows
from it is derived in the modules. The rest of the patch changes the testbench, which runs on
the same copy (see "Testbench of the derivative" below). Ports, registers, reset values and
the behaviour in ``clk`` cycles are those of release 1.2 except where this section gives them
again. The levels keep the module names ``pme_pod`` and ``pme_top``, for the same reason as the
speed grade's.

Synthesis and layout use release 1.2's scripts. The derivative's own settings, in files read
only from its own make file, change the outlines of its two levels, the partition's port budgets
and, in the top's layout stages only, the partition's clock-to-output by those budgets (section
"Budgets on the closing layouts"). A file
shared with the earlier levels changes only where they rebuild identical, and ``make signoff``
compares a digest of each of the five earlier levels with a record committed from a clean build
of release 1.3, and fails on any difference.

Every target of this specification holds for the derivative at 900 MHz, as for release 1.2:
the uncertainty, the clock tree budget, the SLVT share of 25%, the layers, 53% utilization in
the partition, the channels and the aspect of the outline, the IR drop shares of 1.0% and 1.5%
with SRAM powers of 1.5 and 2.0 mW, the throughput and latency per 1,000 cycles, full scan and
clock gating. The partition's cell ceiling is 57,600, twice the estimate of 28,800 cells
with 128 counters, and the top's stays at 34,000. The derivative's RTL has not changed since
its first synthesis, from whose netlist the outlines below are sized. The limits of both
levels hold the outline fixed at its RTL freeze as a die area goal (section "Size and outline"
below).

Tracker with 128 counters
-------------------------

The tracker forms ``TRACKER_COUNTERS`` / 8 groups of eight counters, so the derivative has
16 groups, and the number of groups sets the rest. Each group registers its own copy of the page
number, so 16 copies each drive eight comparators. At an epoch end each of the 16 groups
nominates its page with the highest count at or above ``PROMOTE_THRESHOLD``, so up to 16
nominations enter the queue per epoch. The nomination queue has one entry per group, 16
entries, and a nomination is dropped if the queue already holds 16 at the start of its cycle.
Everything else in "Hot-page tracker" and "Nomination" holds unchanged, including the update
rules, the tie to the lowest index, the two cycles of group maxima and the cut-off table.

With N = 128 the tracker is sure to hold at the epoch end any page that makes up more than
1/(N+1) = 1/129 of the slow lookups of the epoch, about 0.78%, against 1/113, about 0.88%, with
112 counters.

Shortest epoch
--------------

Nominations enter the queue one per cycle in group order from cycle T + 3, where T is the cycle
in which ``epoch_end`` reaches the tracker, as in "Nomination". An epoch end nominates nothing
if nominations of the previous epoch are still waiting to enter the queue in its cycle T + 2.
With 16 groups the last nomination enters two cycles later than with 14.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Epoch end in cycle T
     - release 1.2, 14 groups
     - derivative, 16 groups
   * - nominations enter the queue
     - T + 3 to T + 16
     - T + 3 to T + 18
   * - first cycle with no nomination waiting
     - T + 17
     - T + 19
   * - epochs that can nominate nothing
     - 14 cycles or fewer
     - 16 cycles or fewer
   * - ``EPOCH_CYCLES``
     - 0 or at least 16
     - 0 or at least 18

The next epoch end reaches the tracker in cycle T + ``EPOCH_CYCLES``, and its cycle T + 2 must
come after the last nomination of the epoch before. The 16 nominations of one epoch have entered
the queue by cycle T + 18, so an epoch can nominate nothing only when it lasts 16 cycles or
fewer. We require ``EPOCH_CYCLES`` to be 0 or at least 18 in the derivative (16 in release 1.2),
so that every epoch nominates. At 900 MHz 18 cycles are 20.0 ns.

Size and outline
----------------

The derivative's first synthesis (run table row 165, and its run record "First full pass of
the 128-counter derivative", section "First synthesis") gives the following, against the
estimates made before it and release 1.2's partition at the same point.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - Release 1.2
     - Derivative
   * - partition cells
     - about 28,800
     - 23,776
     - 26,434
   * - partition registers
     -
     - 4,589
     - 5,068
   * - tracker registers in the partition
     -
     - 3,544
     - 4,047
   * - partition standard cells (um²)
     - about 4,930
     - 3,380.9
     - 3,743.1
   * - partition SRAMs (um²)
     - about 5,620
     - 5,617.9
     - 5,617.9
   * - top cells
     - about 17,300
     -
     - 17,299
   * - cells in the design, with four partitions
     - about 132,500
     -
     - 123,035

The 16 added counters took 2,658 cells, about 166 a counter. The tracker size runs gave 175
cells a counter from 96 to 112 counters and 312 from 112 to 120, and the estimate of 28,800 rests on
the second figure. The synthesis report is flat, so its cells are not split by unit. Of the
named registers only the tracker's changed. The design holds 24 SRAMs, as before.

The partition's outline is sized from the synthesized netlist as release 1.2's was. Its cells,
with the 16% that scan, taps and repair add, and its SRAMs need 18,792.4 um² of core at 53%
utilization. Release 1.2's core of 196.506 x 91.530 um grows in both directions at its own
aspect to 200.880 x 93.690 um (18,820.4 um²), and with the 1.08 um core margin the die is
203.040 x 95.850 um (19,461 um²). The pods keep their orientations, their pin edges on the band
and the order of their SRAMs, since the same floorplan scripts place them. The first full pass
measured 54.25% utilization in the partition (run table row 166).

The top keeps release 1.2's arrangement, its band of 85.05 um and its channels of 10.8 um (at
most 12 um) around the larger partitions. Two partition widths of 203.040 um plus the channel
and two heights of 95.850 um plus the band give a core of 416.880 x 276.750 um and a die of
419.040 x 278.910 um (116,874 um²), about 3:2 (1.502:1). The first full pass measured channels
of 10.78 um and an aspect of 1.50 (run table row 170). The estimates made before synthesis,
about 209 x 99 um and 431 x 284 um, assumed 28,800 cells per partition.

The outline is fixed at the RTL freeze as a die area goal of each level, which its sign-off
judges. For the partition, the frozen netlist's 3,743.1 um² of standard cells with 16% for
scan, taps and repair (4,342.0 um²) and its 5,617.9 um² of SRAMs are 9,959.9 um²; at 53%
utilization they need 18,792.3 um² of core, which at the partition's aspect of 2.147:1 and
with the 1.08 um core margin on each side is about 19,430 um² of die. The goal is a die of at
most 19,500 um², which the laid-out 19,461 um² meets with the core's dimensions on the
placement grid. For the top, two partition dies of 203.040 um and the 10.8 um channel, and two
of 95.850 um and the 85.05 um band, with the core margin, give 419.040 x 278.910 um
(116,874 um²); the goal is at most 117,500 um², which leaves about 0.5% for the channels' and
band's placement grid and nothing for a larger partition.

Partition port budgets
----------------------

The derivative's first full pass kept release 1.2's split of every crossing, 667 ps of input
delay and 555 ps of output delay outside the partition at 1.111 ns. The closing layouts use the
budgets by port group below (section "Budgets on the closing layouts"). The budget comparison then timed both sides of each crossing on the derivative's
own layouts, with the sign-off parasitics of both levels (run table row 172). The figures are
in the partition constraints' terms, from its reference register, 23.7 ps after its mean clock
arrival. The top takes at most 370.3 ps ahead of an input, but more than 555 ps after seven
outputs, the most after ``sts_swap_active`` (687.6 ps). The split therefore failed the
comparison on that pass. The crossings closed on the flat timing check, with +170.8 ps of
setup at SS and +29.9 ps of hold at FF (estimates: SRAM views typical only, run table row 170).

Every crossing has at least 157.4 ps of room in all, the least at ``sts_init_done``, so none
is under the 50 ps that would call for a fix at its cause, and the status outputs stay as they
are in the RTL. For each port group the budget below splits the room between the top's worst
port and the partition's worst port, rounded to 5 ps. Every side keeps at least 50.8 ps, above
the 25 ps that each must keep.

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 14 18

   * - Port group
     - Ports
     - First pass
     - By group
     - Room kept, top / partition
   * - request inputs
     - ``req_valid``, ``req_page``, ``req_line``, ``req_offset``, ``req_tag``, ``req_write``
     - 667 ps
     - 610 ps
     - 239.7 / 237.4 ps
   * - translation inputs
     - ``xlt_credit_hbm``, ``xlt_credit_lp``
     - 667 ps
     - 550 ps
     - 279.8 / 281.7 ps
   * - copy inputs
     - ``cpy_grant``, ``cpy_commit``
     - 667 ps
     - 555 ps
     - 290.1 / 292.2 ps
   * - control inputs
     - ``rst_n``, ``cfg_epoch_end``, ``cfg_enable``, ``cfg_threshold``
     - 667 ps
     - 600 ps
     - 240.3 / 241.4 ps
   * - request output
     - ``req_credit``
     - 555 ps
     - 745 ps
     - 194.3 / 190.7 ps
   * - translation outputs
     - ``xlt_valid``, ``xlt_tier``, ``xlt_slot``, ``xlt_line``, ``xlt_offset``, ``xlt_tag``,
       ``xlt_write``
     - 555 ps
     - 750 ps
     - 77.7 / 82.0 ps
   * - copy outputs
     - ``cpy_req_valid``, ``cpy_req_fast_slot``, ``cpy_req_slow_slot``, ``cpy_req_chunk``
     - 555 ps
     - 595 ps
     - 243.1 / 240.7 ps
   * - status outputs
     - ``sts_init_done``, ``sts_swap_active``, ``sts_swap_count``, ``sts_skip_count``
     - 555 ps
     - 740 ps
     - 52.4 / 50.8 ps

The budgets are delays outside the partition. They are in the partition's functional constraints and its sign-off
configuration, and the comparison runs again on every new layout of both levels, because budgets
from one layout need not hold on the next. Release 1.2's ECO top needs 703 ps after
``sts_init_done``, and the speed grade's top, laid out from the same RTL at 1.000 ns, needs
418 ps there.

Budgets on the closing layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's flow holds its own side of each crossing to these budgets, since they are its
constraints. The top's flow at first did not: it timed each crossing against the partition's
actual clock-to-output, which leaves more room than the budget. On the first layouts built
with the budgets the top took 756.7 ps after ``xlt_tier`` (85.3 ps more than on the first pass,
on a path into an HBM3 merge queue's entry clock gate with 231 ps of setup slack at the
top, estimate: SRAM views typical only) and
744.3 ps after ``sts_swap_active``, over the 750 and 740 ps budgets. Nothing in the top's flow
held those paths, so their length followed placement alone.

The top's layout stages therefore take the budgets too. The partition's slow-corner view
session writes, for each output, the latest arrival at its pin that the output's budget allows,
counted from the partition's ``clk`` pin, and the derivative's top assigns it to every
partition instance as the maximum clock-to-output at the slow corner (BLOCK_BUDGETS in the flow).
The top's repair then keeps its share of each crossing inside the budget, with its own setup
margins and the 5% late derate on top. Sign-off, the flat timing check and the hand-off time the
partition's own views, so the assigned delays never reach a result. Release 1.2's levels and
the speed grade do not use them. On the layouts built this way the comparison passed with the
budgets unchanged: the top keeps at least 156.1 ps after the outputs and 241.5 ps ahead of the
inputs, the partition 148.0 and 220.7 ps. The closing figures by group are in the run records
of release 1.4 (section "Release 1.4: the 128-counter derivative" of the release records).

Testbench of the derivative
---------------------------

The bench is release 1.2's, on the derivative's copy, and it reads the number of counters and
the queue depth from the package. Two changes are needed, both in the derivative's patch, and no
check of release 1.2's bench is removed.

Busy epochs in the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run fills each pod's nomination queue while every pod is in its first swap, until
pods 1 to 3 have 15 nominations queued and pod 0 has 16 and drops one (13 and 14 in release
1.2). With one nomination per pod and epoch, as in release 1.2's bench, the busy epochs would
grow from 17 to 19, and with the epochs that fill every counter taking about 272 more requests,
the run's later phase would come about 780 cycles later (Swallowtail-PME design review, DV-1).
That phase's region lookups must be accepted while pod 0's swap is active, because the run's
check of pod 0's second victim depends on the reference bits that they set. From the third busy
epoch on, each sequence therefore pulses the timer twice, with one access of each pod's page
before each pulse, so that a pod gets two nominations a sequence.

The sequence writes ``EPOCH_CYCLES`` = 80 and, 124 cycles after that write ends, 0. With the
start write taken in cycle W the pulses come in W + 83 and W + 163. The second access of each
page is sent in the middle of the second epoch. Counted as in "When a write takes effect", the
stop write takes effect at least 169 cycles after the start write, after the second pulse, and
the sequence lasts at most 232 cycles from the start write's call, under the 240 after which a
third pulse could come. The bench fails the run if the stop write takes effect before the
second pulse, if the sequence lasts long enough for a third pulse, or if a request of the second
epoch is accepted after that epoch's last cycle.

The later phase keeps its place. The run also fails if pod 0's last region lookup is not
accepted during pod 0's swap, and it prints the margin. In the workload run on the derivative's
copy at 1.111 ns the lookup is accepted in cycle 17,185, 1,675 cycles before the swap ends in
cycle 18,860 (run table row 173).

Every group in one epoch
~~~~~~~~~~~~~~~~~~~~~~~~

None of release 1.2's runs nominates a page from groups 14 and 15, which the derivative adds,
or more than one page per pod in one epoch, and none runs the shortest epoch (Swallowtail-PME
design review, DV-2). A new run, ``tracker_groups``, sets ``PROMOTE_THRESHOLD`` = 2 and gives
pod 0 one page at the threshold in each of the 16 groups, the page of group g in counter
8g + g mod 8 (counter 127 in the last group), with every other counter taken at count 1. The
timer is then started with ``EPOCH_CYCLES`` = 18, and its first pulse ends the epoch with every
group nominating. The 16 pages enter the queue in group order, and the bench checks that the
pod swaps them in that order. Two accesses of the first page fall in the next epoch, of 18
cycles, which must nominate that page again. Its nomination fills the queue to 16 entries and
is skipped after the 16 swaps, since the page is then fast, and the run checks the skip count
in ``POD_STATS``. The run passes on the derivative's copy at 1.111 ns, as do the other eight
bench runs, on both levels (run table row 173).

A test case runs a copy of the bench with both timer epochs at 16 cycles. The second epoch then
ends while the first epoch's nominations still enter the queue, so it nominates nothing, and
the run fails first on the check of the skip count (``tests/cases/tracker_groups_epoch_16.sh``,
run table row 175). ``make signoff`` runs the case.

Capture in the resets run
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's mutant draws left one change that only capture can show. The scan-mode arm of
the APB reset synchroniser on ``clk`` (``u_apb_reset_clk_sync``) took the pin inverted, which
holds the ``clk`` side of the APB crossing in reset while ``presetn`` is high, so in capture no
APB access completes. In functional operation the change does nothing, and every run of the
bench held ``scan_mode`` at 0. The resets run therefore ends with three pulses of both resets
together at the minimum length: in functional operation, in capture, and in functional
operation again. Each is released 2.5 ns after a ``pclk`` edge, with ``scan_mode`` set in the
middle of the pulse. A read of ``STATUS`` is called at each release, and a fabric request is
offered from the first cycle after it. Before the pulse in capture the bench writes
``WINDOW_BASE``, ``EPOCH_CYCLES`` and ``PROMOTE_THRESHOLD`` away from their reset values. In
capture the run checks that

* the read gets ``apb_pready`` within 32 ``pclk`` cycles, with ``PSLVERR`` because the tables
  are still being initialised,
* the read ends one or two ``pclk`` edges sooner, and ``fab_req_ready`` rises one or two
  ``clk`` edges sooner, than after the functional pulse before it (section "Resets in
  capture"),
* the offered request is accepted and reaches its tier at the identity mapping, and
* ``CTRL``, ``WINDOW_BASE``, ``EPOCH_CYCLES`` and ``PROMOTE_THRESHOLD`` read their reset values
  and a write of ``PROMOTE_THRESHOLD`` reads back.

The second functional pulse must give the counts of the first. A test case makes the mutant by
hand in a copy, in ``u_apb_reset_clk_sync`` alone, and the resets run must fail first on the
check that the read completes (``tests/cases/apb_scan_bypass_inverted.sh``). The run record
"Mutants of the top's bench" gives the counts, the case's result and what the other forms of
the mutant do.
