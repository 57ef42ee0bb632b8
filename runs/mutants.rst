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
=========  ================  ====================

Two survivors remain in the all-modules draw. One (the sequencer's ``inverted_same_word``
stuck at 1) adds a read and a rewrite of the same inverted word with the same value, which no
port can show. The other (``candidate_before[7]`` of one pod's tracker) was not traced to a
cause. One survivor remains in the control draw: the match of one counter of a group whose
filler pages are each accessed once, so a wrong match there changes no count that an
epoch nominates; accessing every filler page twice would reach it. The bench's eight runs take 28.7 s together in its own runner.
