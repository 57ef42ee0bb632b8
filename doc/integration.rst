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

The engine is delivered as one hard macro, ``pme_top``, which holds four copies of the
partition ``pme_pod``. It comes in two speed grades with the same ports and function: release
1.2 at 900 MHz, and the speed grade of release 1.3 at 1.0 GHz, whose views are a separate set
under the same cell names (see "1.0 GHz speed grade"). Release 1.4 adds a derivative with 128
tracker counters, whose views are a third set under the same cell names (see "128-counter
derivative").
The figures of the layout (outline, pin spans, clock arrival, power and IR drop) stand in one
table at the end, "Layout figures", with the run that gave each.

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
  the swap-read handshake, whatever else the controller is doing, refresh included. That is
  111.1 ns at 900 MHz and 100 ns with the 1.0 GHz speed grade. Data returns in the order of the
  swap reads, and the data port has no back-pressure. The engine has at most 128 swap reads
  outstanding at one controller.
* **Out-of-window requests.** A request with ``lp_req_error`` = 1 (valid with
  ``lp_req_valid``) carries the fabric address unchanged, which may fall inside the LPDDR5X
  region of this or another engine. The LPDDR5X controller must answer it with an error
  response and must not access memory. The order between such requests and translated
  ones is free, and out-of-window requests leave in arrival order.

The limit of 100 cycles serves two purposes. The copy engine keeps 64 bytes each way per cycle
up to that latency, and after a core reset it waits 100 cycles before its first swap read, so
that late data from before the reset cannot be taken for new data. The rate itself holds a
little further, because a line occupies its staging slot for the latency plus seven cycles and
each direction has 128 slots. The Swallowtail-PME specification, section "Copy engine and
staging buffer", gives these measurements with both tiers always ready.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Swap-read latency
     - Bytes per 1,000 cycles, each tier
     - Where measured
   * - 100 (the limit)
     - 64,000
     - testbench workload run, and the copy engine alone
   * - 121
     - 64,000
     - copy engine alone
   * - 125
     - 62,119
     - copy engine alone

A controller must keep to 100 cycles even where the rate would hold at 121, because the wait
after a core reset is 100 cycles.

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

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 900 MHz, or 1.0 GHz in the speed grade
     - 100 MHz
     - core clock, enters at the centre of the south edge
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB clock, asynchronous to ``clk``. It may stop while no APB access is in progress and
       neither reset is asserted.
   * - ``rst_n``
     -
     -
     - core reset, active low, asserted asynchronously, released at any time
   * - ``presetn``
     -
     -
     - APB reset, active low, asserted asynchronously, released at any time

Each reset must be held low for at least 8 cycles of ``pclk`` and 8 cycles of ``clk``, which is
80 ns at the nominal clocks and also in scan shift. The length covers the reset synchronisers
and the register handshake between the clocks (Swallowtail-PME specification, section
"Resets"). The two resets may be asserted alone or together and released in any order. The
testbench applies each reset alone and both together at this length, in traffic and mid-swap.

When ``rst_n`` falls, the engine drops ``fab_req_ready`` and the valid outputs of all its tier
ports at once, also in the middle of a handshake, so that no port takes a transfer while the
logic behind it is in reset. The fabric and the controllers must accept such a withdrawn
handshake. When ``presetn`` falls, ``apb_pready`` drops in the same way. After ``rst_n`` rises,
``fab_req_ready`` stays low until the pods have initialised their tables, within 300 ``clk``
cycles, APB accesses end with ``PSLVERR`` until then, and no swap read is issued for 100
cycles.

A core reset returns the mapping of all pages to the identity, but it does not move any data
back. The contents of each page swapped since the previous core reset, including a swap cut
short by the reset, are then at a location that the new mapping does not point to. After a core
reset the chip must therefore treat the contents of the window as lost and reload what it
needs. Requests that the engine had accepted but not yet passed to a controller are dropped, so
the fabric must also retire its outstanding requests to the window. An APB reset alone does not
touch the mapping, the registers or the traffic.

Clock arrival and port budgets
==============================

The insertion from the ``clk`` port to any register may be up to 595 ps, and the skew over the
whole design up to 100 ps. The port budgets count from the mean clock arrival at the top
level's own registers, so the neighbouring controllers and the fabric match their own clock
insertion to that mean. The mean arrival of ``clk`` and ``pclk`` at each corner, and how far
the port registers lie from it, are in the table of layout figures. Clock uncertainty is 30 ps for
setup and 8 ps for hold.

In the functional mode the delay outside the engine may be up to the value below, counted on
the clock given, and the engine meets hold with no delay outside (minimum 0).

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Ports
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
   * - ``scan_en``, ``scan_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 500 ps
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``pclk``
     - 500 ps
   * - ``rst_n``, ``presetn``
     - asynchronous
     - no budget, see "Clocks and resets"

In scan shift every port but the clocks and resets has 4 ns of the 10 ns test clock outside the
engine, on the clock of its chain or interface. In both modes every input is timed as driven
by a ``BUFx2_ASAP7_75t_R`` and every port with a load of 5 fF.

Outline, pins and layers
========================

The outline is a rectangle of 410.3 x 274.6 um, and each of the four partitions inside it is
198.7 x 93.7 um. The pins keep to the sides of the plan:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Placement
   * - north
     - fabric
     - over the channel between the upper partitions, on M5 and M7
   * - east
     - HBM3 controller
     - the span of the band between the partition rows, on M4 and M6
   * - south
     - ``clk`` and ``rst_n`` at the centre, ``pclk``, ``presetn``, APB and test
     - over the channel between the lower partitions, on M5 and M7
   * - west
     - LPDDR5X controller
     - the span of the band, on M4 and M6

The pin placer sets the order of the pins along each edge, and no bus is in bit order. The
exact order and position of every pin are in the LEF abstract and in the pin list of the
hand-off, both from the final DEF. The table below gives each port's edge, layers and span along its edge,
measured from the south-west corner of the outline.

.. include:: integration_pins.inc

Signals use the layers up to M7 inside the engine, and M8 and M9 carry power only. The LEF
abstract blocks every layer from M1 to M9 over the whole outline, so chip wires must go around
the engine. The supply pins ``VDD`` and ``VSS`` are vertical M9 stripes over the full height, one
of each in every 10.8 um, which the chip's bumps or M9 grid must meet.

Power and IR drop
=================

The supply is 0.63 V at the slow corner, where the targets hold. The static IR drop limit of
2.5% per rail is shared between the two levels of the engine, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of the supply path
     - Share
     - Note
   * - chip grid, to the engine's M9 supply pins
     - none of the 2.5%
     - sign-off feeds each rail at the M9 pins, so the chip's drop adds to the engine's
   * - engine top grid, M9 pins to cells and partition pins
     - 1.5% (9.45 mV)
     - measured figure in "Layout figures"
   * - partition grid, its M6 pins to cells
     - 1.0% (6.3 mV)
     - measured figure in "Layout figures"

The chip's grid must therefore take its own drop out of the chip's budget, not out of the
engine's. The measured power of the engine, with which the drop was computed, is in the table
of layout figures.

Scan and test pins
==================

The engine is fully scanned except for the asynchronous stages of its reset synchronisers. It
has 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``: four for each pod on ``clk`` (bits
4p+3 to 4p for pod p), seven for the top on ``clk`` (bits 22 to 16) and one for the top on
``pclk`` (bit 23). No chain mixes the two clocks or is longer than about 1,600 flops. Their
lengths are in the table of layout figures.

``scan_en`` = 1 selects shift and opens all clock gates. ``scan_mode`` = 1 for the whole test
bypasses the asynchronous reset stages, so that the reset pins drive the resets directly. It is
static, and changes only while both resets are asserted. Both
are 0 in functional operation. In shift both clocks run at 100 MHz. A shift simulation
through every chain of the routed netlists passes.

1.0 GHz speed grade
===================

The speed grade of release 1.3 is the same engine with ``clk`` at 1.0 GHz (1.000 ns) in the
functional mode. ``pclk`` stays at 100 MHz, and both clocks still run at 100 MHz in scan shift.
Ports, pins, outline, layers, supply pins, scan chains and the register map are those described
above. The engine counts in ``clk`` cycles, so every limit above that is given in cycles holds
in cycles and is 10% shorter in time.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Limit
     - ``clk`` cycles
     - 900 MHz
     - 1.0 GHz
   * - swap-read latency, at most
     - 100
     - 111.1 ns
     - 100.0 ns
   * - no swap read after the core logic leaves reset
     - 100
     - 111.1 ns
     - 100.0 ns
   * - ``fab_req_ready`` low after ``rst_n`` rises, at most
     - 300
     - 333.3 ns
     - 300.0 ns
   * - minimum reset length, ``clk`` part
     - 8
     - 8.9 ns
     - 8.0 ns
   * - request latency, fabric handshake to tier valid, at most
     - 8
     - 8.9 ns
     - 8.0 ns

For example, a controller whose swap-read latency is 105 ns meets the limit at 900 MHz, where
that is 94.5 cycles, but takes 105 cycles at 1.0 GHz. It is then outside the limit on which the
copy rate and the engine's wait after a core reset rest. A controller for the speed grade must
return swap-read data within 100 ns. The minimum reset length stays at 80 ns, which its 8
``pclk`` cycles set at both speeds. The full list of limits in cycles, with both times, is in the
Swallowtail-PME specification, section "Limits in cycles".

The delays outside the engine in "Clock arrival and port budgets" hold unchanged, in ps, because
the fabric and the controllers are no faster, and the engine takes the 111 ps of the shorter
period from its own part of each path. The budgets still count from the mean clock arrival at
the top's registers, and sign-off holds the port registers within 50 ps of that mean, 5% of the
period.

The outline, pins and supply pins are those in "Layout figures". The figures that follow the
speed grade's own layout come from ``make signoff`` on a clean clone of commit 97adc13, whose
layouts are byte-identical to those of the first closing run of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Run
   * - ``clk`` mean arrival at the registers, SS / TT / FF
     - 439.4 / 318.8 / 251.2 ps
     - whole sign-off of ``pme_top_1ghz``, clocks check
   * - port registers, largest distance from the mean, SS
     - 39.6 ps (at most 50 ps)
     - same sign-off
   * - ``pclk`` mean arrival at the registers, SS / TT / FF
     - 167.2 / 121.3 / 95.8 ps
     - same sign-off
   * - ``clk`` insertion to any sink and skew, flat, at SS
     - 509.3 ps, 80.6 ps
     - project checks on the same build
   * - power of the engine at SS, partitions included (estimate: SRAM power assumed)
     - 137.9 mW, with the activity of the testbench's workload run at 1.000 ns
     - whole sign-off of ``pme_top_1ghz``
   * - static IR drop, top grid (estimate: SRAM power assumed)
     - 0.75% (4.7 mV), with the same activity
     - same sign-off

Views of the speed grade
------------------------

The speed grade keeps the cell names ``pme_pod`` and ``pme_top``, since these are the module
names of the locked RTL, to which sign-off ties each hardened block. Its views therefore have the
same cell names, outlines and pins as those of release 1.2, and they are delivered as a separate
set in a folder of their own (see "Delivered views"). The two sets are alternatives. A chip loads
one set and never both, and never mixes a view of one set with a view of the other. Nothing at
the pins would show such a mix. The partition's ports are registered and its LVS stops at its
pins, so a top merged or timed with release 1.2's partition passes LVS and the top's own
sign-off, although that partition was closed at 1.111 ns only.

Within the project, each top's sign-off configuration, GDS merge, flat timing and hand-off timing
read only the build folder of its own partition. A hand-off test case checks that each top's GDS
holds its own partition's structure, and it fails when given the other speed grade's.

128-counter derivative
======================

Release 1.4 adds a derivative of release 1.2 with 128 tracker counters per pod instead of 112,
at 900 MHz. Each epoch can then promote up to 16 pages per pod instead of 14, and the tracker is
sure to hold at an epoch end any page with more than 1/129 of a pod's slow lookups in that
epoch, against 1/113. The derivative's levels are the partition ``pme_pod_t128`` and the top
``pme_top_t128``, with the module names ``pme_pod`` and ``pme_top`` as in the other two sets.
Ports, clocks, resets, the delays outside the engine in "Clock arrival and port budgets", the
layers, the supply pins, the scan ports and the register map are those described above, with
one exception for software. ``EPOCH_CYCLES`` must be 0 or at least 18 cycles (20.0 ns), where
release 1.2 and the speed grade allow 16, because the derivative's 16 counter groups take two
more cycles to enter their nominations. The interface specification gives the register and the
Swallowtail-PME specification, section "128-counter derivative", the derivation.

The derivative's partition is larger, and the top keeps release 1.2's arrangement around it:
the same band of 85.05 um between the partition rows and the same channel of 10.8 um between
the columns. Its pins are placed by the same scripts, on the same edges and layers as in
"Outline, pins and layers", so they move with the band and the channel. The pin placer also
orders them for the derivative's own netlist, so each pin's position differs from release
1.2's, and again no bus is in bit order. The pin table in "Outline, pins and layers" and the
spans in "Layout figures" are therefore release 1.2's. The derivative's own pins are in its LEF
abstract and pin list (``pme_top_pins.csv``), and their spans in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Run
   * - outline of the top
     - 419.040 x 278.910 um (116,874 um²), core 416.880 x 276.750 um, 1.50:1
     - derivative's settings, first full pass (run table row 167)
   * - outline of the partition
     - 203.040 x 95.850 um (19,461 um²), core 200.880 x 93.690 um
     - derivative's settings, first full pass (run table row 166)
   * - north pins
     - 55, x from 204.16 to 214.72 um
     - DEF of the top's final layout, clean build of commit 427aa61 (run table row 178)
   * - east pins
     - 1,164, y from 96.98 to 181.97 um
     - same DEF
   * - south pins
     - 135, x from 204.16 to 214.91 um, with ``clk`` at 208.59 and ``rst_n`` at 208.57
     - same DEF
   * - west pins
     - 1,165, y from 96.98 to 181.98 um
     - same DEF
   * - channels between the partitions
     - 10.78 um (at most 12 um)
     - project checks on the first full pass (run table row 170)
   * - utilization in the partition
     - 54.25% (53%)
     - first full pass of the partition (run table row 166)
   * - cells: partition, top, design
     - 26,434, 17,299 and 123,035, with 24 SRAMs
     - first synthesis (run table row 165)
   * - ``clk`` insertion to any sink and skew, flat, at SS
     - 451.0 ps, 66.3 ps
     - project checks on the first full pass (run table row 170)
   * - scan chains
     - 24, with 27,879 flops in all, shift simulation through every chain passes
     - project checks on the first full pass (run table row 170)

Inside the top, the partition's 181 signal pins lie on its band edge on M5, over 20.06 um with
the clock pin at the end nearest the top's centre, as in release 1.2. The span starts at the
west edge of the east remap SRAM, which moves with the larger core, so it runs from 180.92 to
200.99 um from the partition's west edge instead of 176.60 to 196.67 um, and the order along it
is the pin placer's for the derivative's netlist. This matters only inside the engine, but it
means that the derivative's partition views do not fit the other sets' tops, nor theirs the
derivative's top.

Each crossing between the top and a partition is split between the levels by the partition's
port budgets. The derivative's budgets are set by port group from both sides measured on its
own layouts (run table row 172), with at least 50.8 ps left on each side, and they stand in the
partition's functional constraints (``constraints/pme_pod_t128_func.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Port group
     - Partition ports
     - Delay outside the partition
   * - request inputs
     - ``req_valid``, ``req_page``, ``req_line``, ``req_offset``, ``req_tag``, ``req_write``
     - 610 ps
   * - translation inputs
     - ``xlt_credit_hbm``, ``xlt_credit_lp``
     - 550 ps
   * - copy inputs
     - ``cpy_grant``, ``cpy_commit``
     - 555 ps
   * - control and test inputs
     - ``rst_n``, ``cfg_epoch_end``, ``cfg_enable``, ``cfg_threshold``, ``scan_en``,
       ``scan_mode``, ``scan_in``
     - 600 ps
   * - request output
     - ``req_credit``
     - 745 ps
   * - translation outputs
     - ``xlt_valid``, ``xlt_tier``, ``xlt_slot``, ``xlt_line``, ``xlt_offset``, ``xlt_tag``,
       ``xlt_write``
     - 750 ps
   * - copy outputs
     - ``cpy_req_valid``, ``cpy_req_fast_slot``, ``cpy_req_slow_slot``, ``cpy_req_chunk``
     - 595 ps
   * - status outputs
     - ``sts_init_done``, ``sts_swap_active``, ``sts_swap_count``, ``sts_skip_count``
     - 740 ps

Release 1.2 splits every crossing alike, with 667 ps of input and 555 ps of output delay
outside the partition. The split does not change the delays at the engine's own ports.

The derivative's closing layouts are built with the budgets above. ``make signoff`` on a clean
clone of commit 429c84f gave SIGNOFF PASS at both levels, with +110.6 ps and +88.1 ps of setup
at SS and +17.7 ps and +9.4 ps of hold at FF (estimates: SRAM views typical only), and the
budget comparison passed in it (run table row 198). The misses that remain are rows of the
project's pending list, those whose keys end in ``_t128`` in ``signoff/pending``: the wire RC
correlation of capacitance and of path delay, and the setup margins.

Views of the derivative
-----------------------

The derivative's cells have the same names as those of the other two sets, so its views are a
third set in a folder of its own, ``build/handoff-t128``, with the same files as the others (see
"Delivered views"). The rule of "Views of the speed grade" holds for all three sets: a chip loads
one set and never mixes views of two. The partition's SDC files come from its own functional
constraints and release 1.2's shift constraints, and the top's from release 1.2's constraints of
both modes. The top's views come from its final layout, after the routing flow's repair stage,
and the collection fails on a build that lacks that stage.

``make handoff`` times each level of the set from the set's own files alone, in both modes at
SS, TT and FF, and the top with the partition models of this set only. On the closing layouts
(``make -f flow/t128_handoff.mk t128-handoff`` on the working build of commit bc677bb's layout
inputs, whose DEFs and netlists are equal to those of the release run's clean build; run table
row 191) every SDC read cleanly, no endpoint was left unconstrained, and the figures agree with
the sign-off runs of the same layouts (row 188) within 0.2 ps in the sessions below (0.7 ps
at TT):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - Level
     - Mode
     - Corner
     - Setup, hand-off (estimate)
     - Setup, sign-off (estimate)
     - Hold, hand-off (estimate)
     - Hold, sign-off (estimate)
   * - ``pme_pod``
     - func
     - SS
     - 110.6 ps
     - 110.6 ps
     - 26.3 ps
     - 26.3 ps
   * - ``pme_pod``
     - func
     - FF
     - 205.9 ps
     - 205.8 ps
     - 17.7 ps
     - 17.7 ps
   * - ``pme_pod``
     - shift
     - SS
     - 5,717.6 ps
     - 5,717.8 ps
     - 26.3 ps
     - 26.3 ps
   * - ``pme_top``
     - func
     - SS
     - 88.0 ps
     - 88.1 ps
     - 23.1 ps
     - 23.1 ps
   * - ``pme_top``
     - func
     - FF
     - 290.4 ps
     - 290.4 ps
     - 9.4 ps
     - 9.4 ps
   * - ``pme_top``
     - shift
     - SS
     - 235.9 ps
     - 235.9 ps
     - 23.1 ps
     - 23.1 ps

The other sessions, TT in both modes and FF in shift, are in the record. The hand-off test
shows that the derivative's collection fails on a missing view, on a build without the top's
final stage and on a top GDS streamed from the layout before it, that its timing fails on an
SDC that names a missing port or leaves an output unconstrained, and that the derivative's top
GDS holds its own partition and neither release 1.2's nor the speed grade's, while their tops
do not hold the derivative's.

Delivered views
===============

``make handoff`` builds the levels and collects the views of each set into a folder of its own,
with a manifest of each file's source and checksum. Release 1.2's partition and top go to
``build/handoff``, the speed grade's to ``build/handoff-1ghz`` and the 128-counter derivative's
to ``build/handoff-t128``. The partition's views come from its routed layout. Release 1.2's top
views come from the layout of its ECO stage once that stage has run, and the speed grade's and
the derivative's from their own final layouts. The collection fails if any view is missing, or
older than the layout it must come from, or if the GDS and SPEF were not made from that layout.
Each folder is a complete set that is used alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content, for ``pme_top`` and ``pme_pod``
   * - GDS
     - final layout, the top's with the four partitions merged in. The SRAMs, which the kit
       ships without layout, stand as their LEF pins.
   * - LEF
     - abstract with signal and supply pins and the blockage over the outline
   * - Liberty
     - timing model at SS, TT and FF, each written alone from the functional constraints on
       the delivered SPEF. The top's model takes the partitions by their own models.
   * - netlist
     - final Verilog netlist without fill cells
   * - SPEF
     - extracted parasitics, one file that serves SS, TT and FF
       (``pme_top_all_corners.spef``, ``pme_pod_all_corners.spef``)
   * - SDC
     - stand-alone constraints of the functional and the scan shift modes
   * - timing report
     - worst setup and hold slack of each level, mode and corner, timed from the files above
       (``timing.txt``); estimates, since the SRAM views are typical only (0.7 V, 25 C) and
       every corner takes them with a 10% derate on their cell delays
   * - pin list
     - the top's signal pins in their order along each edge (CSV)

The kit has one set of extraction rules. Sign-off therefore times its slow, typical and fast
corners on one extraction, and each level is delivered with that one extraction, made as
sign-off makes it, in a file whose name says that it serves every corner. The Liberty models
are timed on the same file, so the partition's model, which the top is laid out against,
comes from the partition's final layout and its delivered SPEF. For the top's ECO layout the hand-off SPEF was compared with sign-off's
own extraction, and the two differ only in their date line.

The SDC files stand alone: they hold no variable, procedure or sourced file, and their first
line names the script and the layout they were written from. ``flow/handoff_sdc.tcl`` writes
them from the committed constraints, evaluated as sign-off evaluates them (the mode's case
analysis on, the clock tree built) on the final DEF and the delivered SPEF with the slow,
typical and fast corners loaded together. Each port budget counts from one register clock pin,
the one whose arrival is nearest the mean arrival of the clock's registers at every corner, and
the file's opening comment gives that pin's arrival against the mean at each corner (within
1 ps on the current layouts). Sign-off, which loads one corner at a time, picks its reference
pin for each corner alone, so its pin may differ from the file's by a register whose arrival
is equally close to the mean. At the top the partitions are timed by their Liberty models, so
the reference pins are top-level registers, which exist in the delivered netlist. Every
exception and case analysis carries the reason from the committed constraints as a comment
right above it.

``make handoff`` then times each level in each mode and corner from the delivered files
alone, as chip integration reads them (``scripts/handoff_timing.sh``): the netlist, the kit's
Liberty of the corner with the SRAM views, at the top the partition's model from the same
folder, and the delivered SPEF and SDC. It fails on any warning or error while the SDC is read and on any
finding of ``check_setup``, an unconstrained endpoint among them, and writes the worst setup
and hold slack of every session into ``timing.txt`` in the hand-off folder.

Note that the kit's clock gates (``ICGx*``) give their clock-to-gated-clock arc the condition
that ENA or SE is 1. OpenSTA then passes no clock edge through a gate whose SE is held at 1, so
in shift, where ``scan_en`` is 1, every register behind a gate is left untimed (12,283 endpoints
of the top). The hand-off timing therefore reads a run-time copy of each library with that
condition removed from the timing arc alone, as sign-off times the gates. A timer that reads
the kit's libraries unchanged must do the same for the shift mode.

Layout figures
==============

These figures follow the layout and are replaced when it changes. Each names the run and the
layout it comes from.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Value
     - Run
   * - outline of the top
     - 410.292 x 274.590 um
     - DEF of the top's ECO layout, clean build of commit 0dc85c3
   * - outline of the partition
     - 198.666 x 93.690 um
     - DEF of the routed partition, same build
   * - north pins
     - 55, x from 199.84 to 210.49 um
     - DEF of the top's ECO layout, same build
   * - east pins
     - 1,164, y from 94.80 to 179.79 um
     - DEF of the top's ECO layout, same build
   * - south pins
     - 135, x from 199.84 to 210.49 um, with ``clk`` at 204.24 and ``rst_n`` at 206.08
     - DEF of the top's ECO layout, same build
   * - west pins
     - 1,165, y from 94.80 to 179.79 um
     - DEF of the top's ECO layout, same build
   * - supply pins
     - 38 M9 stripes each of ``VDD`` and ``VSS``, 1.6 um wide, pitch 10.8 um, ``VSS`` 3.2 um
       west of ``VDD``, over the full height of the core
     - DEF of the top's ECO layout, same build
   * - ``clk`` mean arrival at the registers, SS / TT / FF
     - 395.9 / 291.1 / 232.5 ps
     - whole sign-off of the top, clocks check, same build
   * - ``clk`` port registers, largest distance from the mean, SS / TT / FF
     - 27.8 / 16.2 / 13.3 ps
     - whole sign-off of the top, clocks check, same build
   * - ``pclk`` mean arrival at the registers, SS / TT / FF
     - 176.9 / 126.6 / 98.8 ps
     - whole sign-off of the top, clocks check, same build
   * - ``pclk`` port registers, largest distance from the mean, SS / TT / FF
     - 2.3 / 2.3 / 4.7 ps
     - whole sign-off of the top, clocks check, same build
   * - ``clk`` insertion to any sink, flat, at SS
     - 451 ps
     - project checks on the same build
   * - ``clk`` skew over the whole design, flat, at SS
     - 71 ps
     - project checks on the same build
   * - ``clk`` insertion and skew inside a partition, at SS
     - 279 to 280 ps, 43 ps
     - project checks on the same build
   * - power of the engine, workload at SS, partitions at their own runs' power (estimate:
       SRAM power assumed)
     - 123.8 mW
     - whole sign-off of the top, same build
   * - static IR drop, top grid (estimate: SRAM power assumed)
     - 0.67% on ``VDD``, 0.66% on ``VSS`` (1.5% share)
     - whole sign-off of the top, same build
   * - static IR drop, partition grid (estimate: SRAM power assumed)
     - 0.42% (1.0% share)
     - whole sign-off of the partition, same build
   * - scan chain lengths
     - 1,147, 1,147, 1,147 and 1,148 flops in each pod, six of 1,065 and one of 1,066 on the
       top's ``clk``, and 85 on ``pclk``
     - scan stitching of the same build
