Run 002: reset bypass as a kit gate, six stages
===============================================

The flow of run 001 again, with the reset synchronizer's bypass term in its own kit AND gate
(commit 6b680c3). The reset paths left the report, and the worst paths are now the design's
own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Worst slack after detailed placement (ps)
     - -647.0
     - -50.5
   * - TNS (ps)
     - -4,179.0
     - -1,060.0
   * - Cells at synthesis
     - 64,478
     - 64,478
   * - Standard cells as placed
     - 72,512
     - 72,603
   * - Die (um)
     - 378.00 x 97.20
     - 378.00 x 97.20

The worst paths run from the class table (``axil_clk``) to the next address of a parse stage,
and from a stage's selected next-protocol bytes to the following stage's walk register::

    u_class_table.g_entry[13].entry_q[5] -> g_stage[4].u_stage.walk_q[147]  -35.34 (VIOLATED)
    g_stage[6].u_stage.next_bytes_q[7]   -> u_extractor.walk_q[132]         -31.44 (VIOLATED)
    ...                                  -> g_stage[6].u_stage.walk_q[142]  -50.47 (VIOLATED)

Both are the class match of a stage's third cycle: 16 entries compared with the selected field,
the priority pick, the override and the address and reason multiplexers, about 13 cells. The
class-table paths carry the 47 ps of uncertainty between the two clocks.

The project's floorplan check, run on this layout, failed on two items: the die's aspect
(378.00 x 97.20 um is 3.889, because the 4:1 was applied to the core) and about 325 logic
cells that legalization had moved into the soft blockages of the macro pin channels.

Not checked in this run: hold, routing, IR drop.

.. image:: img/002-reset-bypass.png
