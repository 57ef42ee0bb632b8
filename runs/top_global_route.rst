Top level at global route
=========================

The top's first global route after the clock tree read -150 ps of setup, the skew of its own
registers grew from 44 ps at the clock tree to 85 ps and then 130 ps, hold repair added 5,894
buffers, and the second global route overflowed. The slew, load and fanout repair that the
stage ran on global routes had buffered 15,326 nets over and between the partitions and the
staging SRAMs (18,760 buffers) for neighbour coupling, which no limit asks for. We switched it
off for the top, with the reason in the settings; the slew, capacitance and fanout of the
routed nets are still reported. The second global route now reroutes only the nets that
changed.

===============================================  ========  =========  ==============  ===========  ========
trial (4 threads, 7 to 9 minutes each)           CTS       first GRT  final / hold FF overflow      skew GRT
===============================================  ========  =========  ==============  ===========  ========
first run                                        -20.5     -150       -159 / +5       0 / over     85 - 130
no repair on global routes                       +50.3     -85.9      - / -0.5        86 / 77      81
staging channel 13.5 um, input port buffers      +57.6     -12.9      +46.5 / +6.3    15 / 19      67
and M2 adjustment 0.05                           +57.6     -10.7      +47.6 / +7.0    7 / 3        72
and M2, M4 adjustments 0                         +57.6     -24.7      +29.4 / +6.6    0 / 1
incremental second route, routed partition views +64.2     -0.9       +50.4 / +7.0    113 / 132    72
===============================================  ========  =========  ==============  ===========  ========

Setup is in ps at SS. More congestion iterations (overflow 90), clock nets on M5 to M7 (no
less clock-wire growth), a placement density of 0.45 (the first global route stopped), a soft
keep-out at the SRAM pin edges (overflow 218) and a 16.2 um staging channel (overflow 223)
were tried and taken back.

In every run the overflow sat at x of about 156 um and 250 to 256 um, in the band. That is
where the partitions' interface pins (x 147 to 173 inside a partition, so 147 to 173 and 236 to
262 in the top) meet the pin channels of the two inner staging banks: the floorplan puts the
partitions' pin columns over the SRAMs' pin edges. The clock of the top's own registers also
grows by 26 to 62 ps on global routes in the crowded band, against 2 to 8 ps for the pods'
clock pins, so the flat skew at global route is about 125 ps with the partitions early.

Fix
---

Moving the partitions' pins to their corner nearest the centre alone did not clear it: the
first global route still overflowed at x of about 254 um. The nets in the hot cells were the
512 read-data outputs of staging bank 0 in each direction. Each goes to the read multiplexer
that chooses between bank 0 and bank 1 for the same half of a line, which sat in bank 1's
channel about 80 um away, so 512 bits per direction ran along the band between channels. The
staging ring writes half h of both banks from the same data and reads both into one
multiplexer, so the data flow pairs the same half of the two banks. Each SRAM channel now
holds half h of bank 0 facing half h of bank 1, with positions and orientations unchanged.

=====================================  =================  ==================
top                                    before             after
=====================================  =================  ==================
global route overflow, first / final   0/1 to 113/132     0 / 0
routing resources used                 27.7%              19.2%
die share over 100% congestion         15%                4.3%
setup at global route (SS)             +50.4 ps           +76.4 ps
detailed route                         not reached        +89.2 ps setup, +4.8 ps hold at FF,
                                                          0 violations
top registers' clock after routing     -                  359 to 411 ps at SS
flat insertion / overall skew          about 125 ps skew  438 ps / 69 ps
hold buffers (clock tree + GRT)        3,560 + 6,349      3,167 + 3,637
=====================================  =================  ==================

The flat clock check (``make -f scripts/checks.mk check-clock``) passed all ten figures on the
routed levels: insertion 438 ps against 595, overall skew 69 ps against 100, each partition's
insertion 274 to 276 ps against 350 and its skew 38 ps against 80.
