Run 009: make signoff from a clean checkout, both databases
===========================================================

``make signoff`` ran as one command in a fresh clone of commit db0f22a, beside the locked
limits, with an empty build folder and an empty home folder. It rebuilt the signed-off database
from synthesis to GDS and its views, the ECO database and its views, ran the sign-off command
on both configurations and on the signed-off layout with the ECO's raised wires, and then the
project's own checks on both layouts. It took 70 minutes 45 seconds and ended with exit 0.

The rebuilt DEF files of both databases are equal byte for byte to those of runs 007 and 008.
The GDS files differ only in the dates of their library and structure records.

::

    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs compared the lock (``lock``) and their figures with runs/signoff.csv (``record``),
and both passed. A first attempt ran in a clone that had no locked limits beside it, where
``lock`` was not applicable, and was stopped in favour of this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off database
     - ECO database
   * - Setup, SS / TT / FF (func)
     - +15.4 / +150.4 / +215.3 ps
     - +10.8 / +148.6 / +213.9 ps
   * - Hold, FF (func / shift)
     - +3.9 / +0.9 ps
     - +5.0 / +1.8 ps
   * - Static drop, VDD / VSS
     - 1.51% / 1.29%
     - 1.51% / 1.29%
   * - Power on the workload
     - 70.5 mW
     - 70.7 mW
   * - Changed instances
     -
     - 0 added, 0 removed, 1 resized, 0 moved

The own checks, from the run's log::

    PASS floorplan_check: outline utilization keepouts pins macro_orientation scan_chains routing_layers
    PASS vt_share: SLVT 1.85% of 70693 standard cells, limit 25%
    PASS banned_cells: none of 438013 instances uses a banned master
    PASS cell_count: 70693 standard cells, 9 macros, utilization 55.1%
    PASS eco_changes: at most 0.001 % of the instances changed, against under 12 %

The scan shift simulation passed on all 16 chains of both routed netlists, and the four-state
check passed on the RTL and the synthesized netlist. The three sign-off runs went side by side
(``-j 6``, ``-j 6`` and ``-j 2``).
