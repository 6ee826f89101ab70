Run 008: the kit-update ECO on the signed-off database
======================================================

The kit update bans XOR2x1, XNOR2x1 and FAx1 in every Vt and every SLVT flip-flop, and raises
the wire capacitance of M2 to M5 by 8%. ``make eco`` derived it from the installed kit into
``build/eco/kit`` (12 banned logic cells of four Vt flavours and 17 SLVT flip-flops, and 1,240
capacitance rows of the extraction rules raised) and applied it to a copy of the signed-off
database of run 007. The ECO's whole sign-off run (``signoff/decap_slice_eco.toml``, commit
c07f40b) took 48 minutes and gave ``SIGNOFF PASS``; it wrote the ECO's rows of runs/signoff.csv
(``--record``).

.. image:: img/008-eco.png

Banned cells
------------

The ECO found no banned instance, and replaced none. Synthesis and every repair step have had
these cells on their dont-use list since the first run, so none was expected::

    banned instances found: 0

What the wire change broke
--------------------------

``make signoff-eco-start`` times the signed-off layout with the ECO's corners, whose extraction
carries the raised rules. Sign-off itself reads these corners (``SS takes the project's own
build/eco/kit/rcx_patterns.rules as given``). The update cost about 5 ps of setup slack at SS,
and hold became slightly better, so at sign-off nothing failed before the repair.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Signed-off, run 007 (setup / hold)
     - With the update, before the repair
     - ECO database, after the repair
   * - func, SS
     - +15.4 / +34.1 ps
     - +10.5 / +34.4 ps
     - +10.8 / +34.4 ps
   * - func, TT
     - +150.4 / +18.8 ps
     - +148.6 / +20.0 ps
     - +148.6 / +20.0 ps
   * - func, FF
     - +215.3 / +3.9 ps
     - +213.9 / +5.0 ps
     - +213.9 / +5.0 ps
   * - shift, SS
     - +4,538.2 / +34.1 ps
     - +4,522.5 / +34.4 ps
     - +4,522.5 / +34.4 ps
   * - shift, TT
     - +4,663.2 / +15.8 ps
     - +4,658.9 / +17.5 ps
     - +4,658.9 / +17.5 ps
   * - shift, FF
     - +4,734.4 / +0.9 ps
     - +4,731.1 / +1.8 ps
     - +4,731.1 / +1.8 ps

The repair
----------

The place-and-route timer reads setup about 10 ps worse than sign-off on these wires, and it
found one path 1.5 ps short at the slow corner: the class match into
``g_stage[4].u_stage.walk_q[119]``. Setup repair, with sizes and Vt swaps before buffers and no
margin, mended it with one cell. Hold repair, in both modes, found no end that missed. The
changed cell kept its place, and its five nets were routed again (0 router violations).

The changed-instance report (``make eco-changes``)::

    kind             all  without fill
    added              0             0
    removed            0             0
    resized            1             1
    moved              0             0
    changed            1             1  (each instance once)
    total         438013         80286  (signed-off layout)
    share %        0.000         0.001  (limit: under 12)
      resized _100220_ OAI22xp5_ASAP7_75t_R -> OAI22xp33_ASAP7_75t_SL
    PASS eco_changes: at most 0.001 % of the instances changed, against under 12 %

From the ECO's whole run::

    SIGNOFF PASS decap_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
    record
    PASS  frozen       7 of 7 items passed
          ports, logic, clock_tree, placement, pins, pin_order, outline: 0 changes
    PASS  goals        7 of 7 items passed
          cells_added 0, cells_removed 0, cells_resized 1, cells_moved 0 (at most 9601 each)
    PASS  corners      14 of 14 items passed
          SS takes the project's own build/eco/kit/rcx_patterns.rules as given
          wires/func  wire capacitance is 167.2 pF at slow and 167.2 pF at fast
    PASS  ir           2 of 2 items passed
          drop/VDD  1.5066 % (at most 3), 10.5 mV at g_stage[1].u_stage.descriptors.memory
          drop/VSS  1.2909 % (at most 3), 9.04 mV at g_stage[2].u_stage.descriptors.memory
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

The project's own checks on the ECO's layout passed: the floorplan check (outline, 55.1%
utilization, keep-outs, pins, macro orientation, 16 chains, routing layers), SLVT 1.85% of
70,693 standard cells, no banned cell, and the scan shift of all 16 chains of the ECO's
netlist.

Earlier tries
-------------

The first version of the ECO repaired hold in ``func`` only, with no margin. Its whole run on
the layout of commit 0b8c3f0 passed every check but ``record``, because runs/signoff.csv had
no rows for the ECO's configuration yet (``run once with --record``). On the layout of run 007
the repair was then tried in both modes. With a 4 ps hold margin it added 33 buffers and
resized 10 cells, two of which no longer fitted in their places and moved. With no margin the
hold repair still added 12 buffers where no end missed, because by default it also pads ends
that meet hold narrowly. The ECO now pads only ends that miss, which left the single setup
change above.

Not checked
-----------

The SRAMs have typical-only views, so paths into them and their power are estimates, as in
run 007. The kit has one set of extraction rules, so the slow and fast corners of the ECO share
the raised rules. LVS traces metal to the cells' pins only, and DRC ran on 78 of 390 windows.
