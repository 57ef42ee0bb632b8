Route plan for the top's swap buses
===================================

At the top, 40 of the 200 worst global-route paths miss extraction by over 5% (worst
17.4%), most of them ``hbm_srd_data`` and ``lp_srd_data`` port wires into the copy unit's
input registers, and scan inputs into the partitions (see the wire RC record). We tried
one plan against the cause that record gives: the long wires of the 512-bit swap buses
take other layers in the detailed route than in the global route, and the top's global
routes run 18% longer than its detailed routes.

Every run below starts from a copy of the current build (main at e36879d; its top gives
the closing layouts' figures, 41.8%, 40 paths and 17.4%), with the top laid out again by
``make -f flow/layout.mk layout`` and ``make -f flow/route.mk route`` at 4 threads, and
measured by ``make -f tech/correlation.mk rc-check RC_LEVELS=pme_top`` with the table of
a238f8b (folders ``rc_before`` and ``rc_run4`` of the build). The bus figures come from a
scratch query of the nets from each read data port through its register to the SRAMs' write pins, and from the read multiplexer's register
through the write data register to each write data port (about 20,400 nets).

Cause
-----

Where the data registers stood. The staging SRAMs of the HBM3-to-LPDDR5X direction fill the
west half of the band and those of the other direction the east half, so each read bus
crosses the band once. The placer had put the ``hbm_srd_data`` input registers anywhere from
x 110 to 407 um (port to register 59.5 um median, 337 um at most, 2 to 6 repeaters), and
the ``lp_srd_data`` ones up to 163 um from their pins. The band crossing thus fell, bit by
bit, on the port path (681 ps after the 400 ps input delay and 30 ps of uncertainty)
instead of on the register-to-SRAM path, which has a whole cycle.

Why the global routes run long. Inside the band the global routes are 31% longer than the
placement's Steiner estimate, against 3% for the detailed routes; outside the band both
are within 3%. The global route makes no detour in the plane: it hops between layers along
straight runs. A 2-pin net of 74.6 um at y 166 um (``net23706``) changes layer 11 times in
the global route (M4, M2, M4, M2, M4, M2, M4, M6, M4, M2, M6, M4), and the estimate counts
110.6 um of wire, against 84.8 um routed; we take the difference to be the via stacks'
gcells that each change adds on the layers it passes. The first route overflows by 89,141 tracks, with no capacity held
back on M2, M4 and M6, and we take the hopping to come from the rounds that clear that
overflow edge by edge; we did not trace them. Lines of the breakdown over the top's 14,097
long nets::

  inside band    13411 nets  GR/DR median 1.222   GR/Steiner 1.309   DR/Steiner 1.027
  outside band     686 nets  GR/DR median 1.023   GR/Steiner 1.028   DR/Steiner 1.001
  per layer (um)  M2 GR 182606 DR 116233   M4 GR 207056 DR 171681   M6 GR 272974 DR 223263

Plan
----

1. Layer ranges for the band crossings, by net, with ``set_net_routing -layers``, which both
   routers keep and which repair buffers take over (it is stored on the net in the
   database). Read data from its register to the SRAMs' write pins on M5-M6 (along the band
   on M6 over the SRAM row), write data from the read multiplexer's register to the write
   data register on M4-M5 (along M4 beside the SRAM row).
2. The data registers at their pins. Each read data port's input register and each write
   data port's output register stands FIRM in columns at its side's end of the band, in the
   row of its pin (``flow/top_pdn.tcl``, after the taps, which cut no row that holds a
   placed cell). They take their scan twins there, because the scan swap stage makes every
   flop anew without its placement.

Runs
----

=====================================  ==========  ==========  ==========  ==========  ==========
top                                    before      ranges      ranges      ranges      registers
                                                   M5-M6       M4-M6       M4-M7       at pins
=====================================  ==========  ==========  ==========  ==========  ==========
flow commit                            e36879d     dd207a0     see below   212f524     c6ad3bf
setup after clock tree (ps)            +81.5       +94.8       +98.4       +49.8       +98.0
overflow of the first routes (tracks)  89,141      65,692      80,141      81,687      90,777
global route overflow, final           0           0           1           0           1
global route wire (um)                 974,773     935,665     912,179     915,528     983,329
setup at global route (ps)             +46.3       +85.3       +93.4       +65.2       +65.2
hold at FF, global route (ps)          +10.0       +10.0       +10.1       +10.2       +10.1
detailed route violations              0           123,474     -           126,037     0 (scratch)
routed setup / hold FF (ps)            +58.6/+8.7  -           -           -           +82.4/+8.7
=====================================  ==========  ==========  ==========  ==========  ==========

Setup is the flow's own figure at SS, hold at FF; the global-route columns are after its
repair. The M4-M6 run was the working tree after dd207a0. The layer-range runs kept the
registers where the placer put them: until c6ad3bf the scan swap remade the registers
placed at their pins unplaced, so those runs show the ranges alone.

Layer ranges. The ranges took 4 to 6% off the global route's wire and 19 to 47 ps onto its
setup slack, but the detailed router did not close any of them. With M5-M6 it stopped after two
starts with 123,474 violations, 61,343 of them shorts on M6, most in the SRAM channels at
x 167 to 170 and 324 um: each write data net joins the facing pins of bank 0 and bank 1
across the channel, which M4 does straight and M6 cannot at the pins' pitch. With M4-M6
the crossings' turns all fell on M5, and global routing overflowed by one M5 track at the
north mouth of the channel between the pods (``capacity:12 usage:11`` at 210.3, 179.0 um,
the spot that the closing runs met). With M4-M7 the first pass of the detailed route left
126,037 violations, 70,466 of them M6 shorts in the band's rows above and below the SRAM
row (x 120 to 280 um); we stopped it there. The global router counts every M6 track in
those rows, and the detailed router cannot fill them.

Registers at their pins. Port to register fell from 59.5 um median (337 at most) to 8.1 um
(17.6 at most) on ``hbm_srd_data`` and from 32.6 to 7.2 um on ``lp_srd_data``. Global
routing then overflowed by one M3 track at the south mouth of the east half's first SRAM
channel (``capacity:28 usage:28`` at 253.7, 113.4 um), so the flow's gate stopped it. To
measure the plan anyway, a scratch copy of the routing stage without that gate routed this
global route (LEVEL_DIR set to a scratch folder); it is not a layout the flow would keep.

Both bars and the swap buses, before and with the registers at their pins (the scratch
route). GR/DR is global-route over detailed-route length; layer agreement is, per net over
20 um, the length that both routes put on the same layer over the longer of the two::

  =========================================  ==============  ==================
  pme_top                                    before          registers at pins
  =========================================  ==============  ==================
  nets over 20 um                            14,097          13,489
  capacitance within 10% (bar 95%)           41.8%           42.1%
  95th percentile / worst / median error     27.1/106.4/-9.6 28.2/82.5/-9.7 %
  200 worst paths, worst delay error         17.4%           13.2%
  paths over 5% (bar 0)                      40              13
  swap data port paths among the 200         32 (14 over)    0
  hbm_srd_data GR/DR, sum of nets            1.202           1.199
  lp_srd_data GR/DR                          1.207           1.202
  hbm_swr_data GR/DR                         1.205           1.192
  lp_swr_data GR/DR                          1.199           1.184
  layer agreement, median of long bus nets   0.56 to 0.60    0.57 to 0.60
  all long nets inside the band, GR/DR       1.222           1.217
  =========================================  ==============  ==================

The path bar moved because the swap data port paths left the 200 worst: their band
crossing now lies on register-to-SRAM paths, which have a whole cycle. The estimate does not
follow the routed wire any better. The buses' global routes are still 19 to 20% longer than
their detailed routes, with the same layer agreement, and the capacitance bar is unchanged.
Of the 13 paths left over 5%, three are scan inputs into ``u_pod2``, three are
``fab_req_addr`` inputs into the router, and seven are port outputs
(``lp_req_addr``, ``lp_req_tag``, ``hbm_srd_addr``, ``lp_srd_valid``, ``lp_swr_valid``).
The worst is ``scan_in[10] -> u_pod2/scan_in[2]``, 131.5 ps estimated and 151.6 ps
extracted.

The one track of overflow that stopped the flow is not on the buses. The nets in that
gcell are SRAM read outputs (``u_lp_to_hbm.g_bank[0].g_half[0]`` and ``g_bank[1]``, ``rd_out``)
to read multiplexer gates that the placer put below the channel, so their wires leave
through its mouth.

Not adopted. The registers at their pins gain 18.9 ps of setup at global route and 23.8 ps
after routing and take every swap data path out of the worst 200, but global routing
overflows by one track, which the flow does not pass. The last commit puts the flow back as
it was; the register placement stays in c6ad3bf. It is worth taking up again with the read
multiplexer held inside its SRAM channel, which would clear that mouth.

What failed or went unchecked
-----------------------------

- No variant gave a layout that the flow keeps: the layer ranges did not route, and the
  registers at their pins overflowed global routing by one track. Their bars were measured
  on a scratch route of that global route only.
- The layer hopping of the global route was found but not mended. Holding the swap buses
  to one horizontal layer (the ranges above) was the attempt at it; capacity adjustments
  on M2, M4 and M6 in the band, which would tell the global router what the detailed
  router can fill, were not tried, since they are shared with the partition's stages.
- The margin check, sign-off and the ECO stage were not run on any of these layouts.
- The partition was not laid out again; its views were written again from its unchanged
  routed database, because the checkout's files are newer than the build's.
