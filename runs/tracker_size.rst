Tracker size at the first synthesis
===================================

The plan sets the number of tracker counters N at the first synthesis, within 64 to 128 and
a multiple of eight, to bring the partition nearest its estimate of 24,000 cells. We
synthesized the whole partition three times in the flow (``make -f flow/synth.mk synth-pod``,
SS libraries, 1,111 ps), changing only ``TRACKER_COUNTERS`` in the package.

=====  =======  =========  ==========================================
N      cells    registers  synthesis estimate of the worst path
=====  =======  =========  ==========================================
96     21,121   4,111      met with 6 ps to spare
112    23,917   4,589      met with 6 ps to spare
120    26,417   4,828      met with 0 ps to spare
=====  =======  =========  ==========================================

Each counter costs about 175 cells, most of it in the tag compare, the count and its
update. We chose N = 112 (commit c58fc16), 83 cells from the estimate. The tracker's
single-cycle match and update path grew by one OR level at most, and the placed partition
kept 54 ps of setup slack at SS.
