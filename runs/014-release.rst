Run 014: release 1.1
====================

``signoff run --release`` ran on the three configurations in the clone and build folder of run
013 (commit 028506d), side by side with ``-j 4`` each, while the second call of run 013 finished
its partial run and own checks. The signed-off configuration took 70 minutes and the other
two 69 minutes each. The release bars leave nothing open: no pending row, and every
check run or not applicable with its reason.

::

    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_keys: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report carries ``"release": true`` and lists no check as not run, and the figures equal
those of run 013, which the ``record`` check compared with runs/signoff.csv. The checks that
were not applicable, with the command's reasons: ``frozen`` for the signed-off configuration
(it freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is listed), ``levels`` (no macro is a hardened block) and ``faults`` (no project fault is
listed).
