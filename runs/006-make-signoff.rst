Run 006: make signoff from a clean checkout
===========================================

``make signoff`` was run as one command in a fresh clone of commit e9e4eb3, with an empty home
folder. It rebuilt the design from synthesis to the GDS and the hand-off views, ran the whole
sign-off command and then the project's own checks on the final layout, in 55 min 24 s on
this machine. The final DEF was identical, byte for byte, to the one that runs 004 and 005
judged.

::

    SIGNOFF PASS decap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS floorplan_check: outline utilization keepouts pins macro_orientation scan_chains routing_layers
    PASS vt_share: SLVT 2.78% of 70131 standard cells, limit 25%
    PASS banned_cells: none of 441302 instances uses a banned master
    PASS cell_count: 70131 standard cells, 9 macros, utilization 54.8%
    16 passed, 0 failed        (scan shift of the routed netlist, one line for each chain)
    10 passed, 0 failed        (four-state check, RTL)
    10 passed, 0 failed        (four-state check, synthesized netlist)

The record check, which compares the run's main figures with runs/signoff.csv from run 005,
passed as well. The figures are those of run 005.

Not run: the kit-update ECO.
