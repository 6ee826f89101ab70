Run 011: planted banned cells
=============================

The kit-update ECO had never replaced a banned cell, because the signed-off database holds
none. ``make banned-trial`` plants banned masters in copies of the signed-off database of
release 1.0 and runs the ECO on them. One copy gets three swaps in place. Two x2 gates on
constrained paths become the banned x1 cell of their flavour, each taking one site of fill on
its right, and the flop at the worst setup end becomes its SLVT twin. The nets of the two gates
were routed again with no router violation. The other copy gets a single FAx1 cell on fill.

.. list-table::
   :header-rows: 1

   * - Instance
     - Signed-off
     - Planted
     - After the ECO
   * - ``_073149_``
     - XOR2x2_ASAP7_75t_R
     - XOR2x1_ASAP7_75t_R
     - XOR2x2_ASAP7_75t_R, same place
   * - ``_060237_``
     - XNOR2x2_ASAP7_75t_R
     - XNOR2x1_ASAP7_75t_R
     - XNOR2x2_ASAP7_75t_R, same place
   * - ``g_stage[4].u_stage.walk_q[119]``
     - SDFHx1_ASAP7_75t_R
     - SDFHx1_ASAP7_75t_SL
     - SDFHx1_ASAP7_75t_L

The first trial stopped at the extraction of the frozen wires. The ECO swapped the gates before
it extracted, the wires of the six nets then ended off the pins of the x2 cells, and
extraction found open nets and kept no parasitics::

    [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

The ECO now chooses the replacements first, so that a cell without a twin still stops it before
any work, and swaps them after extraction, inside the incremental global route. On the
signed-off database it gives a DEF identical to that of runs 008 and 009 (MD5
2e0cdb7c78387f2e0a0d39ad321e75d0).

The ECO then found and replaced exactly the planted cells and needed no other change::

    banned instances found and replaced: 3
    added by the repair: 0, with new fill: 2
    resized: 3
    fill put back: 364810, displaced by changed cells: 0
    nets routed again: 6

.. list-table::
   :header-rows: 1

   * - Mode
     - Before the repair (setup / hold)
     - After the repair
   * - func
     - +1.2 / +9.0 ps
     - +1.2 / +9.0 ps
   * - shift
     - +4,498.6 / +5.6 ps
     - +4,498.6 / +5.6 ps

Figures are the layout timer's, with the raised wire capacitance. The flop at ``walk_q[119]``,
1.5 ps short in run 008 with its RVT cell, meets setup with the LVT twin, so the resize of run
008 was not needed here. The router reported no violation. The gates are back in their
signed-off cells and places, so against the signed-off layout one cell changed besides fill
(the flop's threshold voltage). The banned-cell check flags the three planted instances and
passes the ECO's layout. The ECO took 34 s.

The kit has no cell with the pins of FAx1. The ECO stops on it with exit status 1, before it
writes any report or database, and the trial counts that refusal as its expected outcome::

    no cell of the kit replaces FAx1_ASAP7_75t_R pin for pin

Not checked
-----------

Sign-off, LVS, GDS and the scan shift were not run on the trial's layouts. The planted full
adder's signal pins were left open.
