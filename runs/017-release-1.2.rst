Run 017: release 1.2, make signoff with the release bars on four configurations
===============================================================================

``make signoff SIGNOFF_RUNS=5`` ran in a fresh clone of commit d73d5a7, with an empty build
folder, standing beside a copy of the locked files where the sign-off command's lock check
looks for them. It rebuilt the three released databases and the six-stage derivative from
synthesis to GDS with the hand-off views of all four, compared the four DEF files with their
recorded checksums, and ran the whole sign-off run with ``--release`` on each configuration
and the project's own checks on the four layouts, all five side by side. It gave ``SIGNOFF
PASS`` on all four with release true, nothing pending and ``lock`` passing, and ended with exit
0. This run is both release 1.2's ``make signoff`` from a clean checkout and its ``signoff run
--release`` on every configuration: since every run of ``make signoff`` now has the release
bars, the whole runs were not made a second time without them.

.. image:: img/015-six-stage-derivative.png

No layout changed since run 015, whose picture of the routed derivative is shown. The release
commit holds the program change, the flow truth and the derivative's views (run 016). The
commits after it add the proof of the equivalent mutant with its CI target, the run records
and the documents, and change nothing that the build or the sign-off runs read.

Checksums
---------

::

    sha256sum -c signoff/released_defs.sha256
    build/flow/final/decap_slice.def: OK
    build/eco/final/decap_slice.def: OK
    build/keys/final/decap_slice.def: OK
    build/slice6/flow/final/decap_slice6.def: OK

The derivative's routed DEF (e498a2c3…) is the one of run 015, now among the recorded
checksums.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_keys: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed on every configuration. ``record`` compared
the main figures with ``runs/signoff.csv`` and passed on all four, with 19 and 18 figures for
the key-select and derivative configurations. Not applicable, with the command's reasons:
``frozen`` (the signed-off and derivative configurations freeze nothing), ``antenna`` (the kit
has no antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no hardened
block) and ``faults`` (none listed).

Figures
-------

The layout figures equal those of runs 007, 008, 012 and 015. The function figures are those
of the new standard program and its cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``decap_slice``
     - ``decap_slice_eco``
     - ``decap_slice_keys``
     - ``decap_slice6``
   * - Setup, func SS (ps)
     - +15.4
     - +10.8
     - +2.1
     - +23.9
   * - Hold, func FF / shift FF (ps)
     - +3.9 / +0.9
     - +5.0 / +1.8
     - +2.0 / +0.9
     - +10.5 / +10.5
   * - Static drop, worst rail
     - 1.51%
     - 1.51%
     - 1.51%
     - 1.53% (10.7 mV)
   * - Power on the workload (mW)
     - 70.5
     - 70.7
     - 71.1
     - 77.4
   * - DRC violations (78 of 390 windows)
     - 0
     - 0
     - 0
     - 0
   * - Lines, branches
     - 99.53%, 99.63%
     - 99.53%, 99.63%
     - 99.55%, 99.66%
     - 99.55%, 99.66%
   * - Mutants (default draw)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Bench cycles, latency
     - 12,335, 24
     - 12,335, 24
     - 12,335, 24
     - 12,343, 27
   * - Cells at synthesis, as placed
     - 57,290, 70,693
     - 57,290, 70,693
     - 59,551, 72,198
     - 68,252, 81,944
   * - Die (um2), goal
     - 36,130, at most 36,131
     - 36,130
     - 36,130
     - 37,791, at most 37,792

The partial run of the signed-off layout with the kit update's wires, before the ECO's repair
(``--only slack,electrical``), passed with +10.5 ps of setup and +1.8 ps of hold.

Own checks
----------

Every own check passed on the four layouts: the floorplan check, the SLVT share (1.85%,
1.85%, 1.82% and 6.47%), no banned cell, cells as placed, the changed-instance reports of the
two ECOs (0.001% and 1.903%), scan shift of the routed netlist (16 passed, 0 failed on each
layout, chains of 844 to 847, 847 to 908 and 984 to 993 flops), and the four-state check of
the control outputs on the RTL and the synthesized netlist of the frozen, key-select and
derivative sources. The derivative has 4,731 hold buffers, 1,126 of them between the
``s_axis_*`` ports and their first cells, as in run 015.

Time and memory
---------------

The machine had a 40 GiB swap file for this run, which is not part of the project. Without it
the recipe's default of two runs side by side holds (run 015).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Build of four databases and their views, and the checksums
     - 21.3 min
   * - ``decap_slice``, ``decap_slice_eco``, ``decap_slice_keys``, ``decap_slice6``, side by
       side with the own checks
     - 101.8, 102.6, 104.2 and 111.3 min
   * - ``make signoff`` in all
     - 2 h 12 min 39 s

Resident memory peaked at 12.9, 17.1, 14.7 and 15.5 GiB for the four process trees, and 48.2
GiB for all of them together. The machine's 47 GiB were in use at the peak, and the swap file
held up to 21.6 GiB more (68.7 GiB in use in all, sampled every 10 s). The load stood at 15
to 27 on 15 cores, so each run took 20 to 26 minutes longer than in the pairs of run 015.

Mutant draw with another seed
-----------------------------

After the run, ``--only lock,design,bench,coverage,mutants --seed 3`` on the working copy at
commit 8852de7, whose sources and cases are those of the release commit, caught 30 of 30
mutants and 19 of 20 control mutants on each of ``decap_slice``, ``decap_slice_keys`` and
``decap_slice6``. The one survivor in each draw is the inverted reset value of
``u_ingress.hold_b_valid``, which run 016 proves equivalent. The command set aside three
mutants in each draw, on clock-gate and SRAM enables, and found one data mutant equivalent.

CI
--

From a clean clone of commit e4923d9, with an empty home folder and nothing else running,
``bash .ci/run`` passed in 20 minutes 21 seconds, with the flow truth and the mutant proof.

Not checked
-----------

* No whole run without the release bars was made on this commit.
