=======================================
Swallowtail-PME interface specification
=======================================

``pme_top`` takes memory requests from the fabric, translates each one to the HBM3 or LPDDR5X
controller that holds its page, and swaps pages between the two controllers through their swap
read and swap write ports. Software sets it up over APB. All ports except the APB group are on
``clk``. All outputs are driven from registers, so no output depends on an input in the same
cycle. The design behind these ports is described in the Swallowtail-PME specification, which
also gives the address map, the sizes and the reset stages that this document refers to.

Ports
=====

Core
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously

Fabric
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fab_req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``fab_req_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the request offered in this cycle
   * - ``fab_req_addr``
     - in
     - 40
     - ``clk``
     - byte address
   * - ``fab_req_tag``
     - in
     - 12
     - ``clk``
     - tag, passed on unchanged
   * - ``fab_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, passed on unchanged

HBM3 controller
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hbm_req_valid``
     - out
     - 1
     - ``clk``
     - a translated request
   * - ``hbm_req_ready``
     - in
     - 1
     - ``clk``
     - the controller takes it
   * - ``hbm_req_addr``
     - out
     - 40
     - ``clk``
     - HBM3 address
   * - ``hbm_req_tag``
     - out
     - 12
     - ``clk``
     - the fabric tag
   * - ``hbm_req_write``
     - out
     - 1
     - ``clk``
     - the fabric write flag
   * - ``hbm_srd_valid``
     - out
     - 1
     - ``clk``
     - a swap read of one 64-byte line
   * - ``hbm_srd_ready``
     - in
     - 1
     - ``clk``
     - the controller takes the swap read
   * - ``hbm_srd_addr``
     - out
     - 40
     - ``clk``
     - line address (offset 0)
   * - ``hbm_srd_data_valid``
     - in
     - 1
     - ``clk``
     - one beat of swap read data, in command order, with no back-pressure
   * - ``hbm_srd_data``
     - in
     - 512
     - ``clk``
     - the line
   * - ``hbm_swr_valid``
     - out
     - 1
     - ``clk``
     - a swap write of one line
   * - ``hbm_swr_ready``
     - in
     - 1
     - ``clk``
     - the controller takes the swap write
   * - ``hbm_swr_addr``
     - out
     - 40
     - ``clk``
     - line address (offset 0)
   * - ``hbm_swr_data``
     - out
     - 512
     - ``clk``
     - the line

LPDDR5X controller
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lp_req_valid``
     - out
     - 1
     - ``clk``
     - a translated or out-of-window request
   * - ``lp_req_ready``
     - in
     - 1
     - ``clk``
     - the controller takes it
   * - ``lp_req_addr``
     - out
     - 40
     - ``clk``
     - LPDDR5X address, or the fabric address when ``lp_req_error`` = 1
   * - ``lp_req_tag``
     - out
     - 12
     - ``clk``
     - the fabric tag
   * - ``lp_req_write``
     - out
     - 1
     - ``clk``
     - the fabric write flag
   * - ``lp_req_error``
     - out
     - 1
     - ``clk``
     - with ``lp_req_valid``, 1 marks a fabric request outside the window, passed on unchanged,
       which the controller must answer with an error without accessing memory
   * - ``lp_srd_valid``
     - out
     - 1
     - ``clk``
     - a swap read of one 64-byte line
   * - ``lp_srd_ready``
     - in
     - 1
     - ``clk``
     - the controller takes the swap read
   * - ``lp_srd_addr``
     - out
     - 40
     - ``clk``
     - line address (offset 0)
   * - ``lp_srd_data_valid``
     - in
     - 1
     - ``clk``
     - one beat of swap read data, in command order, with no back-pressure
   * - ``lp_srd_data``
     - in
     - 512
     - ``clk``
     - the line
   * - ``lp_swr_valid``
     - out
     - 1
     - ``clk``
     - a swap write of one line
   * - ``lp_swr_ready``
     - in
     - 1
     - ``clk``
     - the controller takes the swap write
   * - ``lp_swr_addr``
     - out
     - 40
     - ``clk``
     - line address (offset 0)
   * - ``lp_swr_data``
     - out
     - 512
     - ``clk``
     - the line

APB
---

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``. It may stop while no APB access is in
       progress and neither reset is asserted.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - the access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - with ``apb_pready``, the access failed and had no effect

Test
----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift, which also opens all clock gates
   * - ``scan_mode``
     - in
     - 1
     - static, and changes only while both resets are asserted
     - 1 in test, bypasses the asynchronous reset stages
   * - ``scan_in``
     - in
     - 24
     - see meaning
     - chain inputs, bits 4p+3 to 4p for pod p on ``clk``, 22 to 16 for the top on ``clk``
       and 23 for the top on ``pclk``
   * - ``scan_out``
     - out
     - 24
     - see meaning
     - chain outputs, numbered as ``scan_in``

``scan_en`` and ``scan_mode`` are 0 in functional operation. With ``scan_mode`` = 1 and
``scan_en`` = 0 (capture) the ports behave as described in "Resets".

Handshakes
==========

The request, swap read and swap write ports use valid and ready. A transfer takes place at a
rising edge of ``clk`` at which both are high. The sender holds valid and the payload stable
until the transfer, and the receiver may raise ready before valid. The engine raises its valid
outputs without waiting for ready, and ``fab_req_ready`` does not wait for ``fab_req_valid``.

A core reset is the one exception. It withdraws the engine's valid outputs and
``fab_req_ready`` at once, even where no transfer has taken place (see "Resets").

A swap read returns one data beat, in the order in which the swap reads were accepted
at that port. The data port has no ready. The engine issues a swap read only when it has room
for the data, and has at most 128 swap reads outstanding at one tier.

Translation
===========

Each fabric request that the engine accepts leaves on one tier request port, with its
tag and write flag unchanged.

* A request in the window leaves on ``hbm_req`` or ``lp_req`` with the tier address given in
  the Swallowtail-PME specification, section "Address map and tables", for the location of its
  page at that time, and with ``lp_req_error`` = 0.
* A request outside the window leaves on ``lp_req`` with its fabric address unchanged and
  ``lp_req_error`` = 1.

The window check is made modulo 2^11 on address bits 39:29. A window that starts in the last
4 GB of the 40-bit space therefore continues at address 0. After a core reset each page is at the
location of the same number. Swaps then change the mapping as the specification describes, and
the mapping seen at the ports during a swap follows the rules in "Requests and swaps" below.

Throughput and latency
======================

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Figure
     - Condition
     - Requirement
   * - requests accepted
     - after initialisation, ``fab_req_valid`` held high, both tiers always ready, no swap
       active, including back-to-back requests to one page and to one pod
     - one per cycle (at least 1,000 per 1,000 cycles)
   * - request latency
     - no contention, counted from the edge of the fabric handshake to the first edge at which
       the tier valid of the same request is high
     - at most 8 cycles (7 by design)
   * - out-of-window latency
     - the same count for a request outside the window, to ``lp_req_valid``
     - 3 cycles
   * - copy rate
     - bytes written to each tier per 1,000 cycles, from the first to the last swap-write
       handshake of one swap, no other pod swapping, both tiers always ready, swap-read latency
       of 100 cycles
     - at least 63,500

Swap traffic
============

A swap exchanges page ``S`` at slow slot ``Ls - 512`` with page ``F`` at fast slot ``Lf`` of one
pod. For each line ``l`` of the pair the engine reads the HBM3 line at ``Lf`` and the LPDDR5X
line at ``Ls``, writes the HBM3 data to the LPDDR5X line and the LPDDR5X data to the HBM3 line.
Lines move in chunks of 64 consecutive lines, chunks of different pods may interleave, and
within one direction lines leave in the order in which their chunks were granted.

The swap-read latency, from the swap-read handshake to its data beat, must be at most
``SWAP_READ_LATENCY_MAX`` = 100 cycles at both tiers. After the core logic leaves reset the
engine issues no swap read for 100 cycles. A data beat that arrives while the engine has no swap
read outstanding at that tier is dropped and counted in ``DROP_COUNT``.

Registers
=========

Registers are 32 bits wide at word-aligned offsets. Bits not listed read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] enable (tracking and swapping on)
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] all pods have initialised their tables, [7:4] swap active in pod 3 to 0, [8] any swap
       active
   * - 0x008
     - ``WINDOW_BASE``
     - RW
     - 0
     - [10:0] window start, address bits 39:29
   * - 0x00C
     - ``HBM_BASE``
     - RW
     - 0
     - [10:0] HBM3 region, address bits 39:29
   * - 0x010
     - ``LP_BASE``
     - RW
     - 0x01
     - [7:0] LPDDR5X region, address bits 39:32 (4 GB)
   * - 0x014
     - ``EPOCH_CYCLES``
     - RW
     - 0x0010_0000
     - [31:0] epoch length in ``clk`` cycles, 0 or at least 16 (at least 18 in the 128-counter
       derivative), where 0 stops the epoch timer
   * - 0x018
     - ``PROMOTE_THRESHOLD``
     - RW
     - 16
     - [9:0] smallest count that a nominated page must have
   * - 0x01C
     - ``OOW_COUNT``
     - RO
     - 0
     - [31:0] out-of-window requests since reset, saturating
   * - 0x020
     - ``OOW_ADDR_LO``
     - RO
     - 0
     - [31:0] bits 31:0 of the first out-of-window address
   * - 0x024
     - ``OOW_ADDR_HI``
     - RO
     - 0
     - [7:0] bits 39:32 of that address, [31] valid
   * - 0x028
     - ``DROP_COUNT``
     - RO
     - 0
     - [31:0] swap read data beats dropped with no read outstanding, both tiers, saturating
   * - 0x030 + 4p
     - ``POD_STATS`` p
     - RO
     - 0
     - [15:0] swaps committed in pod p, [31:16] nominations skipped in pod p (page already
       fast), both wrapping
   * - 0x040
     - ``HBM_REQUESTS``
     - RO
     - 0
     - [31:0] requests that left on ``hbm_req`` since the last core reset, wrapping (from
       release 1.2)
   * - 0x044
     - ``LP_REQUESTS``
     - RO
     - 0
     - [31:0] requests that left on ``lp_req`` with ``lp_req_error`` = 0 since the last core
       reset, wrapping (from release 1.2)

Offsets 0x02C and 0x048 and above are unmapped.

``rst_n`` alone restores all reset values, and ``presetn`` changes no register.

``CTRL.enable`` turns on the tracker and the swap sequencers. Translation works regardless.
Clearing it lets a swap that has started run to its end and starts no new one.

``STATUS`` is read successfully only once the tables are initialised (see the table of
``PSLVERR`` below), so a successful read always returns bit 0 as 1. Software learns that
initialisation has ended from the first access that completes without ``PSLVERR``.

A write to ``EPOCH_CYCLES`` restarts the epoch timer two cycles after the register takes it,
with the new length. The Swallowtail-PME specification, section "Hot-page tracker", explains the
lower limit of 16 and gives the exact timing of an epoch end and the requests that it counts.
In the 128-counter derivative of release 1.4 the lower limit is 18. Its 128 counters form 16
groups instead of 14, whose nominations take two more cycles to enter the queue, and the queue
holds 16 nominations instead of 14. The same specification derives the limit in section
"128-counter derivative". The derivative changes no other register, field or reset value.
``PROMOTE_THRESHOLD`` is applied when an epoch ends, and 0 acts as 1.
A write to ``CTRL`` or ``PROMOTE_THRESHOLD`` that the register takes at the end of cycle W
reaches the pods in cycle W + 2. It applies to an epoch end that reaches the tracker in cycle
W + 2 or later, and to lookups that fire from cycle W + 2.

``OOW_ADDR_LO`` and ``OOW_ADDR_HI`` keep the first out-of-window address until the next core
reset. Read ``OOW_ADDR_HI`` first. Once its valid bit is 1 both registers stay constant.

``OOW_COUNT`` and ``OOW_ADDR`` take an out-of-window request when the router passes it to the
LPDDR5X merge. While ``lp_req`` is stalled that can be any number of cycles after its fabric
handshake, and it is always before the request leaves on ``lp_req``.

Each counter is sampled in one ``clk`` cycle, so a read returns its value either before or
after a concurrent update, and the two halves of ``POD_STATS`` come from the same cycle.

``HBM_REQUESTS`` and ``LP_REQUESTS`` give the share of the traffic that the fast tier serves. A
request leaves when valid and ready of its tier request port are both 1 at a ``clk`` edge, so
a request that waits with ready low is counted once, when it leaves. ``LP_REQUESTS`` counts
only requests with ``lp_req_error`` = 0. Out-of-window requests are counted by ``OOW_COUNT``
and not by ``LP_REQUESTS``. Each counter takes a request one ``clk`` cycle after it leaves.
A read returns the value of one ``clk`` cycle within the access, as for the other counters, so
it includes every request that left before the access began and may or may not include one
that leaves while it is in progress. Every request is counted exactly once. Both counters
return to 0 on a core reset and wrap from 0xFFFF_FFFF to 0, and ``presetn`` leaves them as
they are. Note that the counters take the handshake of the tier output register, not of the
pin. The two differ only while ``rst_n`` asserts, because the pins close at once and the
output registers stop about five ``clk`` cycles later, when the synchronised reset reaches
them and clears the counters too. A read that completes in those cycles may therefore include
a request that the closed pin did not pass. The pin's valid is not sampled, since it carries
the asynchronous assertion of the reset.

APB access
==========

The APB slave follows APB3 without ``PSTRB`` and ``PPROT``. It starts an access on ``PSEL``
alone. At the end of the setup phase it latches the address, direction and write data and flips
a request toggle towards ``clk``. The ``clk`` side sees the toggle through a two-flop
synchroniser, performs the access and flips an acknowledge toggle back, holding the read data
and the error flag stable. The ``pclk`` side sees the acknowledge through a two-flop
synchroniser and drives ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` from registers for
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``pclk`` cycles, setup phase included
   * - performed, or refused by the ``clk`` side
     - 5 at the nominal clocks (``apb_pready`` in the fourth access cycle)
   * - while the APB slave sees the core domain in reset
     - 2 (``apb_pready`` in the first access cycle)

An access completes with ``apb_pslverr`` = 1, no effect and read data 0 in the following cases.
In all other cases it completes with ``apb_pslverr`` = 0. A read then returns the register,
and a write returns read data 0.

.. list-table::
   :header-rows: 1
   :widths: 100

   * - Condition
   * - The core domain is in reset, as seen through the synchronised copy of ``rst_n``.
   * - Any pod has not yet initialised its tables.
   * - A write to a read-only offset (including ``HBM_REQUESTS`` at 0x040 and ``LP_REQUESTS``
       at 0x044), or any access to an unmapped offset (0x02C, 0x048 and above).
   * - A write to ``WINDOW_BASE``, ``HBM_BASE`` or ``LP_BASE`` while ``CTRL.enable`` = 1, while
       any pod reports a swap active, while the copy engine holds a granted chunk that has not
       committed, or within 8 ``clk`` cycles after ``CTRL.enable`` was cleared.

Requests and swaps
==================

Requests to one line leave in the order in which they were accepted at the fabric port, even
when a swap moves the line between them. Requests to different lines may leave in any order.
The table below gives the outcome, or states that the order is free, wherever two requests can
meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - a fabric request and a swap on one line
     - A request for line ``l`` of ``S`` or ``F`` goes to the old location until the chunk of
       ``l`` is closed, waits while the chunk is closed and ``l`` is not committed, and goes to
       the new location once both swap writes of ``l`` have been accepted. At the ports this
       gives three rules for each line of the pair. A request that leaves for the old
       location is accepted at its tier before that tier accepts the swap read of the line. At
       each tier the swap read of the line is accepted before its swap write. A request that
       leaves for the new location is offered after both swap writes of the line have been
       accepted. With tier controllers that keep per-line order, each write accepted before
       the swap is carried to the new location.
   * - two pods on one tier request port
     - Round-robin over one queue per pod, numbered by pod, and on LPDDR5X a fifth queue,
       number 4, for out-of-window requests. Whenever the output register takes a request, it
       takes it from the lowest-numbered waiting queue above the one served last, or else from
       the lowest-numbered waiting queue. After a core reset the first take is from the
       lowest-numbered waiting queue. Apart from that rule the order between pods is free.
       The requests of one pod to one tier leave in the order the pod translated them.
   * - out-of-window and translated requests on ``lp_req``
     - The order between them is free. Out-of-window requests leave in arrival order.
   * - requests, swap reads and swap writes of one tier
     - They use separate ports, and the engine keeps the per-line rules of the first row. The
       tier must serve them per line in the order its ports accepted them.
   * - back-to-back requests to one page
     - Both can be accepted in consecutive cycles, and each is translated with the mapping of
       its time. Each is counted by the tracker when it resolves to a slow location. Two
       requests to one line leave in arrival order.
   * - chunk requests of several pods
     - Granted round-robin, one per cycle. Lines of different pods interleave by chunk, and
       each pod receives its line commits in line order.
   * - swap read data with no read outstanding
     - Dropped and counted in ``DROP_COUNT``. Data that arrives while the core is in reset is
       ignored and not counted.
   * - base register written mid-swap or while enabled
     - ``PSLVERR`` and no effect (see "APB access").
   * - base register written while disabled and idle, with requests in flight
     - Each request uses the old or the new value as a whole. ``WINDOW_BASE`` is applied at the
       window check, and ``HBM_BASE`` and ``LP_BASE`` in the cycle in which the request loads
       the tier output register. A request whose fabric handshake follows the completion of the
       APB write uses the new value, and one whose tier handshake precedes the setup phase of
       the APB write used the old value.
   * - out-of-window addresses
     - Passed to ``lp_req`` with ``lp_req_error`` = 1, counted, first address kept. They do not
       reach a pod or the tracker.
   * - a counter read and a request leaving on a tier port
     - The read of ``HBM_REQUESTS`` or ``LP_REQUESTS`` may or may not include a request that
       leaves while the access is in progress, and every later read until the next core reset
       includes it.
   * - APB access during a core reset or table initialisation
     - ``PSLVERR`` and no effect. A write that reached the registers just before the reset is
       undone by it.
   * - epoch end during a swap
     - The nominations queue up and are taken after the current swap.
   * - a request for a line of a closed chunk
     - It waits inside its pod, and later requests to that pod queue behind it. When the queue
       of that pod is full, the router holds the next request for it and ``fab_req_ready``
       falls, so requests to other pods wait as well until the line commits. A request to a
       pod also waits behind one that has no credit for its tier. Only the order per line is
       promised, although a pod translates its requests in arrival order.

Resets
======

No port takes a transfer while the logic behind it is in reset. The minimum reset lengths and
the number of stages to the logic are given in the Swallowtail-PME specification, section
"Resets".

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While its logic is in reset
     - After the reset ends
   * - fabric
     - ``fab_req_ready`` = 0 from the moment ``rst_n`` falls. Requests accepted before the reset
       and not yet passed to a tier are dropped.
     - ``fab_req_ready`` stays 0 until all pods have initialised their tables, within 300 ``clk``
       cycles after ``rst_n`` rises. A request offered in the first cycle after the reset waits
       for it.
   * - tier request and swap ports
     - All valid outputs 0 from the moment ``rst_n`` falls, and ``lp_req_error`` 0 once the
       logic is in reset. Swap read data is ignored.
     - No swap read for 100 cycles. The mapping is the identity.
   * - APB, core reset alone
     - The APB slave answers each access with ``PSLVERR``.
     - ``PSLVERR`` until all pods have initialised their tables.
   * - APB, ``presetn``
     - ``apb_pready`` = 0 from the moment ``presetn`` falls, and ``apb_pslverr`` = 0 once the
       slave is in reset. An access in progress is abandoned. If its write had reached the
       registers it stays done.
     - An access whose setup phase fell in the last cycles of the reset waits with
       ``apb_pready`` = 0, because the slave starts on ``PSEL`` alone, and is then performed
       normally.

In capture (``scan_mode`` = 1, ``scan_en`` = 0) the reset pins reach the logic through the
synchronisers' plain stages alone (Swallowtail-PME specification, section "Resets in
capture"). The table above still holds. With both reset pins high no logic is held in reset
and every port behaves as in functional operation, so an APB access completes with
``apb_pready`` as described in "APB access", with ``PSLVERR`` while the tables are being
initialised. The one difference at the ports is that the logic leaves reset two edges of its
clock sooner. ``fab_req_ready`` therefore rises two ``clk`` cycles sooner after a core reset,
and an APB access that waits at the end of an APB reset completes two ``pclk`` cycles sooner.
