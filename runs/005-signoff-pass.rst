Run 005: whole sign-off run after the fixes of run 004
======================================================

The layout of run 004, unchanged, judged again after the fixes that its record gives: the
``[[allow]]`` entries for the constant OKAY responses and the ignored address bits,
``related_clocks`` for the synchronous pair ``axil_clk`` and ``clk``, and each bump pad fed
every 2 um along the M9 straps under it (commit 81f3c46). The run took 46 minutes and wrote
runs/signoff.csv (``signoff run --record``).

``SIGNOFF PASS decap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Verdict
     - FAIL (structure, crossings, ir)
     - PASS
   * - Static drop, VDD / VSS
     - 3.27% / 4.28%
     - 2.96% / 2.29% (20.7 mV and 16.0 mV, both at stage 2's descriptor SRAM)
   * - Setup slack, SS
     - +32.6 ps
     - +32.6 ps
   * - Hold slack, FF (func / shift)
     - +7.3 / +3.2 ps
     - +7.3 / +3.2 ps
   * - Crossings unlisted
     - 330,276
     - 0

The project's own checks ran on the same final layout: the floorplan check (outline, 54.8%
utilization after routing, keep-outs, pins, macro orientation, chains, routing layers), the
SLVT share (2.78%), banned cells (none), cells as placed (70,131), the scan shift simulation of
the routed netlist (16 of 16 chains) and the four-state check (no unknown control output after
reset, on the RTL and the synthesized netlist). All passed.

Little margin is left on the VDD drop (0.04 points) and on hold in shift at FF (3.2 ps). The
kit-update ECO has not been run. In this run the layout was built by ``make routed views``
from synthesis on, and the sign-off run and the own checks were run on it separately; run 006
then ran ``make signoff`` as one command from a clean checkout.
