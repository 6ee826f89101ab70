Run 010: release 1.0
====================

``signoff run --release`` ran on both configurations in the clone and build folder of run 009
(commit db0f22a), side by side with ``-j 6`` each. The release bars leave nothing open: no
pending row, and every check run or not applicable with its reason. The signed-off
configuration took 50 minutes and the ECO's 47.

::

    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true`` and list no check as not run. The figures equal those of
run 009, which the ``record`` check compared with runs/signoff.csv in both runs.

The checks that were not applicable, with the command's reasons: ``frozen`` (the signed-off
configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed), ``levels`` (no macro is a hardened block) and ``faults`` (no project
fault is listed).
