=================================
Swallowtail-PME integration notes
=================================

Swallowtail-PME sits between the fabric and the two memory controllers of its part of the chip.
It carries request headers (address, tag, write flag) from the fabric to the HBM3 or LPDDR5X
controller that holds the page, and it moves pages between the controllers through their swap
ports. Write data and responses do not pass through the engine. They travel between the fabric
and the controllers by tag, and a controller must treat a request as ordered at the handshake
of its header on the engine port. The ports themselves are specified in the Swallowtail-PME
interface specification.

Memory controllers
==================

Each controller serves three ports of the engine for one tier: requests, swap reads and swap
writes. The engine relies on the following.

* **Per-line order.** For each 64-byte line, the controller serves its request, swap-read and
  swap-write ports in the order in which those ports accepted the transfers. The engine hands
  the controller a fabric write to a line before the swap read of that line, and the swap read
  before the swap write. If the controller changed that order, the write would be lost in the
  swap. Transfers to different lines may be served in any order.
* **Swap-read latency.** The swap-read data of a line arrives at most 100 ``clk`` cycles after
  the swap-read handshake, whatever else the controller is doing, refresh included. The engine
  keeps 64 bytes each way per cycle up to this latency, and after a core reset it waits this
  long before its first swap read, so that late data from before the reset cannot be taken for
  new data. Data returns in the order of the swap reads, and the data port has no back-pressure.
  The engine has at most 128 swap reads outstanding at one controller.
* **Out-of-window requests.** The LPDDR5X controller must answer a request with
  ``lp_req_error`` = 1 with an error response and must not access memory. Such a request
  carries the fabric address unchanged, which may fall inside the LPDDR5X region of this or
  another engine.

Address regions
===============

Each engine serves a window of 4.5 GB of fabric addresses and occupies a region of 512 MB in
HBM3 and one of 4 GB in LPDDR5X. The base registers hold only the upper address bits, so the
regions are aligned by construction.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Register
     - Alignment
     - Holds
   * - ``WINDOW_BASE``
     - 512 MB
     - fabric address bits 39:29 of the window start
   * - ``HBM_BASE``
     - 512 MB
     - HBM3 address bits 39:29 of the region
   * - ``LP_BASE``
     - 4 GB
     - LPDDR5X address bits 39:32 of the region

The windows of the 32 engines must not overlap and together cover the 144 GB of the chip, and
no two engines may share a tier region. For example, engine ``k`` can take ``WINDOW_BASE`` =
9k, ``HBM_BASE`` = k and ``LP_BASE`` = k. The first 512 MB of each window is in HBM3 after
reset.

Set-up and reconfiguration
==========================

After reset, software repeats an APB access until one completes without ``PSLVERR``, which shows
that all pods have initialised their tables. It then writes the base registers, ``EPOCH_CYCLES``
(within the range that the interface specification gives) and ``PROMOTE_THRESHOLD``, and sets
``CTRL.enable``. Fabric traffic to the window should start only after the bases are written,
because ``fab_req_ready`` rises as soon as the tables are initialised. Until the first swap the
mapping is the identity.

To change a base register, software clears ``CTRL.enable``, waits until ``STATUS`` bit 8 (any
swap active) reads 0, and then writes the base. Writes at other times fail with ``PSLVERR``.
Fabric traffic to the window should be stopped while a base changes, because a request in
flight may be translated with either value.

Core reset
==========

A core reset (``rst_n``) returns the mapping of all pages to the identity, but it does
not move any data back. The contents of each page swapped since the previous core reset,
including a swap cut short by the reset, are then at a location that the new mapping does not
point to. After a core reset the chip must therefore treat the contents of the window as lost
and reload what it needs. Requests that the engine had accepted but not yet passed to a
controller are dropped, so the fabric must also retire its outstanding requests to the window.

An APB reset (``presetn``) alone does not touch the mapping, the registers or the traffic.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 900 MHz
     - core clock, insertion up to 595 ps from the port to any sink
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     -
     - core reset, active low, asserted asynchronously, released at any time
   * - ``presetn``
     -
     - APB reset, active low, asserted asynchronously, released at any time

Each reset must be held low for at least 8 cycles of ``pclk`` and 8 cycles of ``clk``, 80 ns at
the nominal clocks (derived in the Swallowtail-PME specification, section "Resets"). The two
resets may be asserted alone or together, in any order. In scan shift both clocks run at
100 MHz.

When ``rst_n`` falls, the engine drops ``fab_req_ready`` and the valid outputs of all its tier
ports at once, also in the middle of a handshake, so that no port takes a transfer while the
logic behind it is in reset. The fabric and the controllers must accept such a withdrawn
handshake at a core reset. When ``presetn`` falls, ``apb_pready`` drops in the same way.

The neighbouring controllers match their clock insertion to that of the engine, and the port
budgets below are counted from the mean clock arrival at the registers. Clock uncertainty is
30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Clock
     - Delay outside the engine
   * - fabric (``fab_*``)
     - ``clk``
     - 500 ps
   * - HBM3 controller (``hbm_*``)
     - ``clk``
     - 400 ps
   * - LPDDR5X controller (``lp_*``)
     - ``clk``
     - 550 ps
   * - APB (``apb_*``)
     - ``pclk``
     - 4 ns

Pins and outline
================

The outline is about 398 x 265 um (estimate until the final layout). Signals use M1 to M7, and
M8 and M9 carry power, which is fed from bumps on M9.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Pins
   * - north
     - fabric, over the channel between the upper pods
     - 55
   * - east
     - HBM3 controller, within the middle 85 um of the edge, on M4 and M6
     - 1,164
   * - west
     - LPDDR5X controller, within the middle 85 um of the edge, on M4 and M6
     - 1,165
   * - south
     - ``clk`` and ``rst_n`` at the centre, ``pclk``, APB and test, over the channel between the
       lower pods
     - 135

Scan
====

The engine is fully scanned except for the asynchronous stages of its reset synchronisers. It
has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``: four for each pod on ``clk`` (bits
4p+3 to 4p for pod p), seven for the top on ``clk`` (bits 22 to 16) and one for the top on
``pclk`` (bit 23). No chain mixes the two clocks or is longer than about 1,600 flops.
``scan_en`` = 1 selects shift and opens all clock gates. ``scan_mode`` = 1 for the whole test
bypasses the asynchronous reset stages, so that the reset pins drive the resets directly. Both
are 0 in functional operation.

Delivered views
===============

The engine is delivered as a hard macro, built by the Makefile of its repository from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - final layout of the top level with the four pods merged
   * - LEF
     - abstract with signal and power pins and routing blockages
   * - Liberty
     - timing model for each sign-off corner
   * - netlist
     - final Verilog netlist of the top and the pod
   * - SPEF
     - extracted parasitics of the top and the pod
   * - SDC
     - constraints for the functional and scan shift modes
