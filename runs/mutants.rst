Mutants of the top's bench
==========================

The first mutant run (``signoff run signoff/pme_top.toml --only coverage,mutants``, 807 s)
passed coverage and failed both mutant bars::

  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  fail control: 55 % (at least 70), 11 of 20 caught

Most survivors sat in the hot-page tracker: saturation at 1,023, the borrow of a decrement
when every counter is taken, the tag copies and match logic of the upper groups, the later
entries of the nomination queue, and the free-counter pointer after a reset. The traffic never
filled the 112 counters, so none of these was exercised. Others sat in the sequencer's merge
of two inverted entries in one word, the lookup's mid-swap slow-page check and the hold-off of
lookups during the table commit.

We added tests from the specification, not changes to the design. The workload run now runs
tracker epochs while the four pods swap, with every counter taken and decremented, two pages
saturated with a tie, nominations from the upper groups, thresholds of 0, 1 and above every
count, and a nomination queue filled to its last entry and past it. The reference model
predicts every nomination, skip and drop. A new ``tracker`` run resets the core while every
counter is taken and in the cycle that the fabric port takes its first request.

=========  ================  ====================
run        all (bar 26/30)   control (bar 14/20)
=========  ================  ====================
first      24 of 30          11 of 20
second     28 of 30          19 of 20
third      29 of 30          20 of 20
=========  ================  ====================

The second run left two survivors in the all-modules draw and one in the control draw.
The partition's draws, which mutate all four pods at once, left three and two at the same
testbench (``signoff run signoff/pme_pod.toml --only bench,coverage,mutants``).

Survivors traced
----------------

We ran each survivor in a bench built on its draw's mutated design. For the first one we
also printed the tracker's counters and nominations from a copy of the RTL with the same
change, beside those of the unchanged design.

* ``candidate_before[7]`` of pod 3's tracker inverted (top, all modules). While groups 0 to 6
  hold a free counter, the free-counter pointer names the lowest free counter of group 7 as
  well, so the next eight new pages each take two counters, and eight counters are lost. In
  epoch 1 the page under test took two counters and was nominated twice, and in epoch 3 it
  was lost to a decrement that came eight pages early. The bench sees the nominations of a
  busy sequencer only in the skip count, and that came out equal.
* ``valid_copy & nonzero`` inverted in the match of one counter of pod 1's group 3 (top,
  control). A counter that holds a page no longer matches that page, but every filler page
  was accessed once, so no counter saw a second access to its own page.
* Bit 0 of the constant inverted in ``field_second == 4'(index)`` of the remap merge
  (partition, all modules). Field 4 then takes ``remap[F]`` when ``F`` is in field 5, and never
  when ``F`` is in field 4. Every victim page had been in field 0 or field 8.
* ``hand[FAST_W-1:4] == 5'(group)`` stuck at 0 in the clear of reference-bit group 27 (fast
  slots 432 to 447; partition, control). The hand passes set bits of that group without
  clearing them, which shows only when a later search stops in the group after a lap.

The new tests, all in ``test=workload``:

* Tracker epoch 6 takes every counter with a page accessed twice and holds the page under
  test at 3 with threshold 3. Nothing decrements in the design, so a counter that misses a
  hit on its own page, or a pointer that names no counter or two, leaves a page without a
  counter, and the decrement that follows takes the page under test below the threshold.
* Pod 0 promotes page 2048 (field 4 of word 0) first, where it promoted 4096 before, so that
  its second swap demotes a page of field 4. The table commit's case (``S`` and ``F`` in one
  word of both tables) is the same.
* Pod 0 makes a third victim choice after the lap of its clock hand. Lookups set every clear
  bit up to the first clear slot of 432 to 447, which the lap cleared, and the hand must stop
  there. Its swap runs alone at the longest swap-read latency and adds a copy rate sample.

The tracker epochs must end while the four pods' first swaps run, and epoch 6 made them run
past pod 0's last chunk, so the epoch timer is now pulsed for 120 cycles instead of 160.
With the new tests the four survivors fail as follows::

  candidate_before[7]   POD_STATS 3 counts 12 skipped nominations, expected 13
  match in pod 1        POD_STATS 1 counts 12 skipped nominations, expected 13
  remap merge           read pod 0 page 2048 line 0: expected location 1124, seen HBM3 location 0
  reference group 27    pod 0 victim: expected fast slot 432 (hand at 1), seen 448

Every mutant that the second run caught is still caught, in both draws. The checks were
rerun at ``-j 4``: before at commit 1b8200a (top, ``--only mutants``) and fd9bf9e (partition,
``--only bench,coverage,mutants``), both with the testbench of commit 3749340, and after at
commit 9290089 with ``--only lock,design,bench,coverage,mutants`` on both levels. Bench and
coverage pass on both levels after, at 99.4% of lines and 99.0% of branches for the top and
100% and 99.5% for the partition.

==============================  ==========  ==========
draw                            before      after
==============================  ==========  ==========
top, all (bar 26 of 30)         28 of 30    29 of 30
top, control (bar 14 of 20)     19 of 20    20 of 20
partition, all (bar 26 of 30)   27 of 30    28 of 30
partition, control (14 of 20)   18 of 20    19 of 20
==============================  ==========  ==========

Survivors that stay
-------------------

* The sequencer's ``inverted_same_word`` stuck at 1 in ``inverted_access`` (top, all
  modules). When both inverted entries share a word but the remap entries do not, the
  mutant adds a read and a rewrite of the same inverted word in the commit's second pair of
  steps, which writes back the value of the first write. The table's contents stay the
  same and lookups never read it, so no port can show the mutant.
* ``write_second || (write_first && inverted_same_word)`` stuck at 0 in the inverted merge,
  and bit 24 of the write data of the second inverted SRAM inverted (partition, all
  modules). The first never writes ``inv[Ls] = F``. The second inverts bit 11 of field 1 in
  words 256 to 511, which hold the entries of slow locations 768 to 1023. The inverted table
  is read only for the victim, at a fast slot, whose entry is field 0 of its word. Entries
  of slow locations are written by every commit, but no output depends on them, so both
  mutants are equivalent at the ports.
* ``valid_copy`` stuck at 1 in the tag clock enable of counter 108 (partition, control). The
  counter then loads the last page into its tag in cycles with no access as well. Outside
  the clearing cycle, which targets counter 0, the pointer only names a counter whose count
  is 0. The tag of a free counter is read by neither the match nor the nomination, and it is
  loaded again in the cycle in which the counter takes a page, so the mutant is equivalent in
  every state reached from reset. The proof, from a start of zeros, did not decide.

The bench's eight runs take 34.8 s and 36.2 s together in its own runner (``tb/run.sh``) in
two runs at commit 9290089, against 32.7 s both times for those of commit 3749340 run beside
them on the shared machine. The third pod 0 swap adds about 4,200 cycles to
``test=workload``, which takes 12.7 s and 14.6 s of those totals.

Speed grade, release 1.3
------------------------

The speed grade's levels draw their mutants from the speed grade's copy, which holds release
1.2's patched RTL and the bench with the speed grade's epoch pulse sequence. Until that
sequence was patched, the mutant check could not run at 1.000 ns, since the workload run
failed with no mutant on. The figures below come from the closing ``make signoff`` of commit
97adc13 (whole ``signoff run --record`` of ``pme_top_1ghz`` and ``pme_pod_1ghz``); a run of
``--only lock,design,bench,coverage,mutants`` on both levels the same day, on the same patch,
drew and caught the same.

==============================  ==========  ==========
draw                            bar         caught
==============================  ==========  ==========
top, all                        26 of 30    28 of 30
top, control                    14 of 20    20 of 20
partition, all                  26 of 30    28 of 30
partition, control              14 of 20    19 of 20
==============================  ==========  ==========

Every survivor is one that release 1.2's draws left as well, at the same place, and none has
a test that can catch it:

* The sequencer's ``inverted_same_word`` stuck at 1 in ``inverted_access`` (top, all
  modules), equivalent at the ports as described above.
* ``lp_requests[31]`` stuck at 0 in the register read multiplexer (top, all modules). Bit 31
  of ``LP_REQUESTS`` is set only after 2^31 LPDDR5X requests, which no run reaches, and the
  bench cannot preset the counter, which only a core reset clears. Release 1.2's ECO top
  leaves the same survivor.
* ``write_second || (write_first && inverted_same_word)`` stuck at 0 in the inverted merge,
  and bit 24 of the write data of the second inverted SRAM inverted (partition, all modules),
  both equivalent at the ports as described above.
* ``valid_copy`` stuck at 1 in the tag clock enable of counter 108 (group 13, counter 4;
  partition, control), equivalent in every state reached from reset as described above.

The bench patch changes only the pulse's constants, so it adds no test. These survivors stay.

128-counter derivative, release 1.4
-----------------------------------

The derivative's levels draw their mutants from the derivative's copy, release 1.2's patched
RTL with 128 counters and the bench of the derivative's patch. The draw differs from release
1.2's, since the netlist does. Three runs of ``signoff run --only
lock,design,bench,coverage,mutants`` on both levels, each on the patch of the commit named,
and a fourth of the mutants alone with the capture step [2]:

==============================  ==========  ==========  ==========  ==========  ==========
draw                            bar         427aa61     first       98fd98f     fb41caa
                                                        tests [1]               [2]
==============================  ==========  ==========  ==========  ==========  ==========
top, all                        26 of 30    27 of 30    28 of 30    28 of 30    28 of 30
top, control                    14 of 20    18 of 20    19 of 20    19 of 20    20 of 20
partition, all                  26 of 30    26 of 30    27 of 30    28 of 30    28 of 30
partition, control              14 of 20    19 of 20    19 of 20    19 of 20    19 of 20
==============================  ==========  ==========  ==========  ==========  ==========

[1] The patch of 98fd98f without its last tracker step (``tracker_epoch_upper_free``), on the
working tree (rows 176 and 177). The 427aa61 column is row 174, and ``make signoff`` at that
commit (row 178) drew and caught the same; the 98fd98f column is rows 183 and 184.

[2] The patch of fb41caa, which adds the capture step below to the resets run, on 2026-12-25
in a copy of the working tree with ``build/t128/src`` made by ``make -f flow/t128.mk
t128-source``: ``signoff run signoff/pme_top_t128.toml --only mutants -j 4`` (03:56 to 04:14,
the check 1,050 s) and then the same for ``pme_pod_t128`` (04:26 to 05:23, 3,376 s on a
loaded machine). Only the mutant check ran, so this column gives no coverage figure. Both
draws are those of the 98fd98f column. The top's one more catch is the APB reset
synchronizer's survivor, caught by ``test=resets``.

Coverage stayed at 99.4% of lines and 99.0% of branches on the top and 100% and 99.5% on the
partition in every run. The first draw's survivors and what became of them:

* ``borrow[6]`` stuck at 0 in counter 120 of pod 1 (top, all modules): a decrement from a count
  whose low six bits are 0 goes wrong. The tracker run now takes counters 112 to 127 of every
  pod to 64 with a page at 65 in counter 0, and a decrement takes them to 63 through a six-bit
  borrow; with the threshold at 64 only the page in counter 0 may be nominated. Caught: the
  mutant swaps the page of counter 120.
* The reset term of group 13's count clock enable stuck (pod 1, top, control): the group keeps
  its counts through a core reset. The same step runs after a core reset of minimum length
  on full counters and uses new pages only: a group whose counts outlived the reset leaves
  fillers without a counter, so a decrement comes early, takes the page in counter 0 below the
  threshold and lets pages counted again reach it in lower groups, which the model does not
  predict. Caught.
* ``counts[44]`` inverted in group 15's quad count (partition, all modules): the best of
  counters 120 to 123 reads a wrong bit 4. A new step leaves counter 123 the best of them at 1
  after a decrement, under the threshold of 2, and no nomination may come. Caught: the mutant
  reads 17 and swaps the page.
* ``candidate_before[15]`` stuck at 0 in the free-counter pointer (partition, all modules); in
  the netlist it reaches only counter 126. A last step frees counter 126 together with groups 0
  to 14, and the next new page, at the threshold of 3, must take counter 0 alone: a pointer that
  also names counter 126 puts it in both counters, and the second nomination is skipped. On a
  copy with that change made by hand, every pod failed on the skip count. Caught in the run on
  98fd98f (row 183).
* The APB reset synchronizer's scan mode bypass inverted (top, control), in the draw's words
  ``u_apb_reset_clk_sync.rst_async_n inverted in 'scan_mode ? rst_async_n : !second'``: with
  ``scan_mode`` at 1 the mutant holds the ``clk`` side of the APB crossing in reset while
  ``presetn`` is high, so an APB access never completes in scan mode. At the time, the
  specification defined the reset path in scan mode but nothing at the ports, so no test
  could expect an outcome. The specification (section "Resets in capture") and the interface
  specification (section "Resets") now state what capture gives at the ports, and the resets
  run checks it (below). Caught in the fb41caa column.
* ``inverted_same_word`` stuck at 1, ``lp_requests[31]`` stuck at 0 (top), the inverted merge
  stuck at 0 and bit 24 of the second inverted SRAM's write data inverted (partition), and
  ``valid_copy`` stuck at 1 in the tag clock enable of counter 108 (partition, control): the
  survivors of release 1.2's draws, at the same places, for the reasons given above. They
  stay.

Capture step for the APB reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw's mutant changes ``held_n`` of ``u_apb_reset_clk_sync`` only while ``scan_mode`` is 1,
and every bench run held ``scan_mode`` at 0, so no run could see it. The resets run now ends
with three pulses of both resets at the minimum length, functional, capture (``scan_mode`` = 1,
``scan_en`` = 0) and functional again, each with a read of ``STATUS`` at the release and a
fabric request offered after it (specification, "Capture in the resets run"). In capture the
read must complete within 32 ``pclk`` cycles with ``PSLVERR``, end one or two ``pclk`` edges
sooner than in functional operation, ``fab_req_ready`` must rise one or two ``clk`` edges
sooner, and the registers written before the pulse must read their reset values.

The specification gives two edges sooner. In simulation the kit's Verilog model of
``DFFASRHQNx1`` lets both asynchronous stages take the release on the same edge: a probe of
``pme_reset_sync`` alone, released between edges, showed ``first_n`` at 1 and ``second`` at 0
after the first edge in functional operation, and ``rst_sync_n`` high after the second edge in
both modes. So in simulation functional operation is one edge shorter than specified and
capture one edge sooner, which the bench accepts:

=============================================  ==========  =======
resets run, derivative's copy, 1.111 ns        functional  capture
=============================================  ==========  =======
``pclk`` edges, release to end of the read     8           7
``clk`` edges, release to ``fab_req_ready``    263         262
=============================================  ==========  =======

All nine runs of ``tb/run.sh``'s list (the eight of the derivative's top and the resets run
from a random start) pass on the patched copy, built by Verilator 5.046 with the derivative
top's file list and run one after another as ``Vpme_tb RUN +period_ns=1.111`` on 2026-12-25 at
03:14: workload 11.5 s, midswap 2.3 s, backpressure 2.9 s, resets 5.9 s (23 us simulated,
against 21 us before the step), apb 3.3 s, window 1.0 s, tracker 16.9 s, tracker_groups 20.7 s
and the resets run from a random start 2.0 s.

Mutants made by hand on copies of the patched sources, each in one synchroniser through a
second module, run in ``test=resets``:

==========================================  ====================================================
mutant                                      result
==========================================  ====================================================
``u_apb_reset_clk_sync``, pin inverted in   fails, first on "scan_mode 1, scan_en 0: the read of
the scan-mode arm (the draw's)              STATUS called at the release of both resets has no
                                            PREADY within 32 pclk cycles"; 2 errors
``u_apb_reset_clk_sync``, select inverted   passes, 8 and 7 edges, 263 and 262 edges
``u_apb_reset_sync``, select inverted       fails on the read's timing: 7 edges in functional
                                            operation, 8 in capture
==========================================  ====================================================

The inverted select of ``u_apb_reset_clk_sync`` cannot be seen at a port. In either mode it only
moves the release of the ``clk`` side of the APB crossing by two ``clk`` edges, and that side is
out of reset long before the ``pclk`` side, which releases at least two ``pclk`` edges (18
``clk`` cycles) after the pin, can flip its request toggle. The assertion is unchanged, since
both arms of the select are 0 while the pin is low. It was not drawn, so it does not count in
the figures above.

``tests/cases/apb_scan_bypass_inverted.sh`` makes the draw's mutant by ``sed`` and passes only
when the resets run fails first on the check above. Run on 2026-12-25 with ``THREADS=4`` on the
patched copy it passed (03:15, 551 s, mostly the bench's build). Two altered copies of the case,
not kept, show that it cannot pass without the mutant: with the ``held_n`` pattern changed so
that it matches nothing, the case stopped with "FAIL the inverted scan-mode arm was not made";
with that pattern and both guards removed, the copy built, the run ended with BENCH PASS and
the case failed (624 s).
