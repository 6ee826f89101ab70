Run 020: release 1.3, make signoff with the release bars on four configurations
===============================================================================

``make signoff SIGNOFF_RUNS=5`` ran in a fresh clone of commit 8f33052, with an empty build
folder and an empty home folder, beside a copy of the locked files. It rebuilt the three
released databases and layout 8 of the derivative's revision from synthesis to GDS with the
hand-off views of all four, compared the four DEF files with their recorded checksums, and ran
the whole sign-off run with ``--release`` on each configuration and the project's own checks on
the four layouts, five side by side.

.. image:: img/019-power-recovery.png

The picture is layout 7's (run 019); layout 8 differs from it only in the stream input
register's tap row and what the repairs did after it.

Checksums
---------

::

    sha256sum -c signoff/released_defs.sha256
    build/flow/final/decap_slice.def: OK
    build/eco/final/decap_slice.def: OK
    build/keys/final/decap_slice.def: OK
    build/slice6/flow/final/decap_slice6.def: OK

The released databases of releases 1.0 and 1.1 rebuilt byte for byte (28d43643…, 9eaa2db4…,
baf68c79…). The derivative's DEF is layout 8's (794270f6…). Release 1.2's derivative
(e498a2c3…) is built from commit d73d5a7 (runs 017 and 018).

Verdicts
--------

::

    PASS  lock         3 of 3 items passed, 1 s          (decap_slice6; the others as in run 017)
    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_keys: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  goals        5 of 6 items passed, 0 s
            fail standard_cell_power_mw: 16.98 (at most 16.09) [open: ...]
    SIGNOFF FAIL decap_slice6 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The three released configurations passed with release true, nothing pending and ``lock``
passing, with the figures of runs 007, 008 and 012. The derivative passed every check but
``goals``: its standard-cell power goal is open in ``signoff/pending``, and the release bars
fail an open item, so ``make signoff`` ended with exit status 2. Without the bars the same run
would read ``SIGNOFF OPEN``; that run was not made. ``record`` passed on the derivative with 20
figures against run 019's, and ``clocks`` passed with the stream input registers inside the port
skew limit (the worst port register 13.5 ps from the mean at SS, limit 45.45 ps).

Figures
-------

.. list-table:: Derivative, release 1.2 (runs 015 and 018) and release 1.3 (layout 8)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - ``power_mw``
     - 77.365 mW
     - 54.660 mW (-29.3%)
   * - ``power_mw - 28.0``, goal at most 44.43 mW
     - 49.365 mW
     - 26.660 mW (-46.0%), met
   * - ``power_mw - macro_power_mw``, goal at most 16.09 mW
     - 17.873 mW
     - 16.980 mW (-5.0%), missed, open
   * - ``leakage_power_mw``, goal at most 1.3468 mW
     - 1.347 mW
     - 1.328 mW, met
   * - Standard-cell leakage at SS 100 C (``make slice6-power``)
     - 0.465 mW
     - 0.335 mW, met
   * - Setup, func SS / TT / FF
     - +23.9 / +160.5 / +210.8 ps
     - +14.9 / +144.3 / +189.8 ps
   * - Hold, func FF / shift FF
     - +10.5 / +10.5 ps
     - +4.4 / +1.6 ps
   * - Static drop, worst rail
     - 1.53%
     - 0.84%
   * - DRC violations (78 of 390 windows)
     - 0
     - 0
   * - Lines, branches; mutants
     - 99.55%, 99.66%; 30 of 30, 20 of 20
     - 99.55%, 99.66%; 30 of 30, 20 of 20
   * - Bench cycles, latency
     - 12,343, 27
     - 12,343, 27
   * - Cells at synthesis, as placed
     - 68,252, 81,944
     - 65,976, 79,779
   * - Die (um2), goal
     - 37,791, at most 37,792
     - 37,791

The breakdown of this run's instance power (``scripts/power_breakdown.py``)::

    instances 448340, total 26.660 mW (the configuration's fixed macro figures are not in the table)

    class                        cells        mW   share
    SRAM clock pins                 10     7.889   29.6%
    SRAM read data                   0     0.502    1.9%
    clock buffers and gates        776     3.562   13.4%
    registers                    15896     8.164   30.6%
    hold buffers                  4467     0.555    2.1%
    port buffers                  1214     0.309    1.2%
    combinational logic          57426     4.351   16.3%
    physical                    368551     0.000    0.0%
    leakage                          0     1.328    5.0%


The SRAM clock pins draw 7.89 mW (29.67 in release 1.2), the registers 8.16 mW (9.24), the
clock buffers and gates 3.56 mW (3.47), the hold buffers 0.56 mW (0.51), the ports 0.31 mW
(0.27) and the rest of the logic 4.35 mW (4.33).

Own checks
----------

Every own check passed on the four layouts: the floorplan check, the SLVT share (1.85%, 1.85%,
1.82% and 3.93% of 79,779 cells), no banned cell, cells as placed, the changed-instance reports
of the two ECOs (0.001% and 1.903%), scan shift of the routed netlist (16 passed, 0 failed on
each layout, chains of 844 to 847, 847 to 908 and 984 to 993 flops), the four-state check of
the control outputs, and ``make slice6-footprint``::

    footprint: build/slice6/views/decap_slice6.lef equals slice6/footprint_1.2.txt (SIZE 388.8 BY 97.2, 1240 pins)

The derivative has 4,467 hold buffers, 1,248 of them between the ``s_axis_*`` ports and their
first cells (release 1.2: 4,731 and 1,126).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Build of four databases and their views, and the checksums
     - 18 min
   * - ``decap_slice``, ``decap_slice_eco``, ``decap_slice_keys``, ``decap_slice6``, side by
       side with the own checks
     - 108.9, 110.3, 110.7 and 120.9 min
   * - ``make signoff`` in all
     - 2 h 19 min 46 s

Resident memory peaked at 12.2, 15.1, 15.2 and 14.9 GiB for the four runs and 46.5 GiB for all
of them together, with the machine's 47 GiB in use and a swap file of 40 GiB beside them, which
is not part of the project.

CI
--

From a clean clone of commit 1bff4de, with an empty home folder, ``bash .ci/run`` passed in 13
minutes 59 seconds, with the three groups side by side, while the sign-off run of run 019 went
on beside it. The later commits change the derivative's layout settings, records and documents,
which CI does not build.
