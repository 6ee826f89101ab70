Run 013: make signoff from a clean checkout, three databases
============================================================

``make signoff`` ran in a fresh clone beside the locked limits, with an empty build folder. The
first call, at commit bbca43b, rebuilt the signed-off database from synthesis to GDS with its
views, the kit-update database and the key-select database with theirs, and then started the
four sign-off runs side by side. Three of them were whole runs, and about 30 minutes in they
ran out of the machine's 47 GB and were killed (``Out of memory: Killed process ... (python3)``
in the kernel log). Commit 028506d runs the three whole runs side by side with four jobs each
and the partial run after them. The clone was brought to that commit, which changed only the
Makefile's ``signoff`` recipe, and ``make signoff`` was called again. It found every database
and view up to date and ran the sign-off and own checks.

The rebuilt DEF files of the three databases are equal byte for byte to those of runs 007, 008
and 012.

::

    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_keys: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run compared the lock and its figures with runs/signoff.csv (``record``), and each passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off database
     - Kit-update database
     - Key-select database
   * - Setup, SS (func)
     - +15.4 ps
     - +10.8 ps
     - +2.1 ps
   * - Hold, FF (func / shift)
     - +3.9 / +0.9 ps
     - +5.0 / +1.8 ps
     - +2.0 / +0.9 ps
   * - Static drop, VDD
     - 1.51%
     - 1.51%
     - 1.51%
   * - Power on the workload
     - 70.5 mW
     - 70.7 mW
     - 71.1 mW
   * - Changed instances
     -
     - 1 resized
     - 1,528 (1.90%)

The partial run of the signed-off layout with the kit update's wires passed its two checks
(``slack``, ``electrical``). The own checks passed on the three layouts, from the run's log::

    PASS floorplan_check: outline utilization keepouts pins macro_orientation scan_chains routing_layers
    PASS vt_share: SLVT 1.85% of 70693 standard cells, limit 25%
    PASS vt_share: SLVT 1.82% of 72198 standard cells, limit 25%
    PASS banned_cells: none of 431445 instances uses a banned master
    PASS cell_count: 72198 standard cells, 9 macros, utilization 55.9%
    PASS eco_changes: at most 0.001 % of the instances changed, against under 12 %
    PASS eco_changes: at most 1.903 % of the instances changed, against under 2 %

The scan shift simulation passed on all 16 chains of each routed netlist (847 to 908 flops in
the key-select netlist), and the four-state check passed on the frozen RTL, its synthesis, the
patched RTL and its synthesis.

Time
----

The first call took 33 minutes 42 seconds, 13 minutes 47 seconds of it in building the three databases and
their views. The second call took 1 hour 41 minutes 53 seconds, the last 30 minutes of it beside the three
release runs of run 014, which slowed it. The two calls took 1 hour 55 minutes 40 seconds of building and checking in all.
