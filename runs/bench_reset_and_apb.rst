First bench runs on the integrated RTL
======================================

The self-checking bench was written from the specification while the RTL was written. Its
first runs on the integrated top found two faults in the RTL.

APB access right after the APB reset
------------------------------------

Every run's first STATUS poll after power-on failed with ``APB read of offset 004 gets no
PREADY``. The APB slave started an access only in the setup phase (PSEL high, PENABLE low),
which fell in the last pclk cycles of its synchronised reset, so it saw only the access phase
and never answered. The slave now starts an access on PSEL alone. The interface
specification says that such an access waits and is then performed.

Fabric ready in the first cycles of a core reset
-------------------------------------------------

``test=resets``, ``test=apb`` and ``test=window`` reported ``fab_req_ready is 1 in cycle 1 of a
core reset, and a request is accepted``. The ready register was cleared by the synchronised
reset, four clk edges after ``rst_n`` fell, and a request accepted in that window was lost.
Every handshake output (``fab_req_ready``, the tier request, swap-read and swap-write valids,
and ``apb_pready``) is now closed by the reset synchroniser's asynchronous stage in the cycle
that the reset asserts (commit 8d48f8c). The release still reaches the logic through the
plain stages, so no register samples the asynchronous edge.

After both fixes all runs passed, in the bench's own runner and in sign-off's bench check
(``signoff run signoff/pme_top.toml --only lock,design,bench``: 10 of 10 items, figures
``bench_lookup_per_kcycle`` 1000, ``bench_lookup_latency_cycles`` 7,
``bench_copy_bytes_per_kcycle`` 64000).
