Static IR drop at the top
========================

The first whole sign-off of the top (commit e91bf28) failed static IR drop against the top's
share of 1.5% of the supply::

  fail drop/VDD: 1.654 % (at most 1.5) at u_pod1
  fail drop/VSS: 1.573 % (at most 1.5) at u_pod3

Where the drop builds up
------------------------

We ran the IR check alone (``signoff run signoff/pme_top.toml --only ir``) on the closure
layout of commit 0a57d5d with the first pass's grid, and read ``ir/VDD.voltage.csv`` and
``ir/VDD.current.csv``. A partition's current (its own run's 17.5 mW) is drawn from its M6 pins
at the partition's centre line: every pin stripe carries its share along M6 from the M7 straps
to that line. The worst node is that point of the east partitions (309.8 um), which had its
nearest VDD strap 4.3 um away, since the M7 straps kept a 10.8 um pitch from the core's edge
and the mirrored east partitions do not share the west ones' phase. The current files show
1.2 to 1.4 mA on each of those M6 segments (0.288 um wide, 0.38 ohm a square), about 7.5 of
the 10.4 mV. The west partitions had a strap 0.9 um from their centre line and read 0.9 to
1.2%. The rest came from the M7 straps, which ran up to 10.8 um to an M8 strap with up to
1.4 mA, and from the M8 straps (2.6 mA) to the M9 mesh at 21.6 um. In the band the logic
read up to 1.0%, at row ends beside the staging SRAMs.

Fix
---

``flow/top_pdn.tcl`` now finds the partitions by query, takes their two centre lines, and
sets the M7 pitch to the largest value up to 10.8 um that puts a VSS and VDD strap pair astride
both (10.47 um), and the offset that puts it there. The M8 and M9 mesh, which carries no
signals, has half its former pitch (10.8 um, 38 pin shapes a net on M9). The split of the 2.5%
between the levels stays as locked: 1.0% for the partition, 1.5% for the top.

Worst drop per region, before and after, from the same check on the same placement (the
partition's power given as its own run's 17.5 mW in a copy of the configuration, since the
``--only`` runs had no partition run on that GDS). Rows run from north to south, columns from
west to east; the four partitions are the single points at 225 and 50 um:

Before (M7 at 10.8 um from the core's edge, M8 and M9 at 21.6 um)::

  VDD: worst 1.65% at u_pod1 (309.8, 225.0); worst drop in % per 41 x 27.5 um region, north up
    0.00 0.00 0.00 0.00 0.02 0.02 0.00 0.00 0.00 0.00
    0.00 0.00 1.16 0.00 0.11 0.09 0.00 1.65 0.00 0.00
    0.00 0.00 0.00 0.00 0.16 0.11 0.00 0.00 0.00 0.00
    0.19 0.31 0.43 0.38 0.34 0.32 0.29 0.38 0.35 0.22
    0.31 0.57 0.65 0.64 0.62 0.62 0.61 0.75 0.73 0.29
    0.38 0.58 0.51 0.65 0.54 0.41 0.50 0.88 1.02 0.38
    0.24 0.40 0.47 0.39 0.31 0.32 0.42 0.39 0.43 0.29
    0.00 0.00 0.00 0.00 0.12 0.11 0.00 0.00 0.00 0.00
    0.00 0.00 0.90 0.00 0.13 0.07 0.00 1.55 0.00 0.00
    0.00 0.00 0.00 0.00 0.12 0.11 0.00 0.00 0.00 0.00
    pods: u_pod0 1.16%, u_pod1 1.65%, u_pod2 0.90%, u_pod3 1.55%
  VSS: worst 1.57% at u_pod3 (309.8, 50.0); worst drop in % per 41 x 27.5 um region, north up
    0.00 0.00 0.00 0.00 0.02 0.01 0.00 0.00 0.00 0.00
    0.00 0.00 1.28 0.00 0.12 0.08 0.00 1.53 0.00 0.00
    0.00 0.00 0.00 0.00 0.13 0.09 0.00 0.00 0.00 0.00
    0.17 0.28 0.39 0.33 0.28 0.30 0.26 0.33 0.33 0.24
    0.30 0.35 0.38 0.57 0.56 0.35 0.31 0.58 0.56 0.31
    0.36 0.59 0.60 0.59 0.57 0.58 0.55 0.67 0.65 0.40
    0.17 0.31 0.40 0.30 0.26 0.27 0.33 0.33 0.34 0.23
    0.00 0.00 0.00 0.00 0.11 0.13 0.00 0.00 0.00 0.00
    0.00 0.00 1.33 0.00 0.13 0.06 0.00 1.57 0.00 0.00
    0.00 0.00 0.00 0.00 0.10 0.10 0.00 0.00 0.00 0.00
    pods: u_pod0 1.28%, u_pod1 1.53%, u_pod2 1.33%, u_pod3 1.57%

After (M7 astride the partitions' centre lines, M8 and M9 at 10.8 um)::

  VDD: worst 0.67% at u_pod0 (100.4, 225.0); worst drop in % per 41 x 27.5 um region, north up
    0.00 0.00 0.00 0.00 0.02 0.02 0.00 0.00 0.00 0.00
    0.00 0.00 0.67 0.00 0.07 0.07 0.00 0.62 0.00 0.00
    0.00 0.00 0.00 0.00 0.14 0.07 0.00 0.00 0.00 0.00
    0.10 0.13 0.18 0.22 0.27 0.20 0.21 0.20 0.14 0.16
    0.16 0.38 0.44 0.54 0.41 0.43 0.42 0.44 0.42 0.15
    0.19 0.45 0.27 0.63 0.49 0.31 0.30 0.58 0.65 0.23
    0.14 0.25 0.23 0.23 0.20 0.24 0.22 0.20 0.17 0.14
    0.00 0.00 0.00 0.00 0.02 0.01 0.00 0.00 0.00 0.00
    0.00 0.00 0.51 0.00 0.22 0.11 0.00 0.44 0.00 0.00
    0.00 0.00 0.00 0.00 0.13 0.13 0.00 0.00 0.00 0.00
    pods: u_pod0 0.67%, u_pod1 0.62%, u_pod2 0.51%, u_pod3 0.44%
  VSS: worst 0.66% at u_pod3 (309.8, 50.0); worst drop in % per 41 x 27.5 um region, north up
    0.00 0.00 0.00 0.00 0.03 0.02 0.00 0.00 0.00 0.00
    0.00 0.00 0.38 0.00 0.07 0.07 0.00 0.55 0.00 0.00
    0.00 0.00 0.00 0.00 0.12 0.07 0.00 0.00 0.00 0.00
    0.12 0.14 0.18 0.20 0.29 0.27 0.20 0.18 0.15 0.16
    0.16 0.22 0.21 0.45 0.35 0.29 0.31 0.47 0.45 0.17
    0.22 0.41 0.41 0.61 0.47 0.45 0.43 0.48 0.44 0.24
    0.16 0.21 0.18 0.22 0.21 0.25 0.22 0.18 0.20 0.15
    0.00 0.00 0.00 0.00 0.02 0.01 0.00 0.00 0.00 0.00
    0.00 0.00 0.51 0.00 0.21 0.10 0.00 0.66 0.00 0.00
    0.00 0.00 0.00 0.00 0.10 0.10 0.00 0.00 0.00 0.00
    pods: u_pod0 0.38%, u_pod1 0.55%, u_pod2 0.51%, u_pod3 0.66%

=====================  ==========  ==========
figure                 before      after
=====================  ==========  ==========
VDD worst drop         1.65%       0.67%
VSS worst drop         1.57%       0.66%
worst point            u_pod1      u_pod0
band logic, worst      1.02%       0.65%
=====================  ==========  ==========

The partitions' own drop (0.25% in their own run) adds to the top's at their pins. The
closing sign-off run gives the figures with the partition's real run; see the README.
