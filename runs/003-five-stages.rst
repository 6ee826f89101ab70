Run 003: five stages, 4:1 die, channels without rows
====================================================

STAGES
------

The specification sets STAGES within 5 to 7 (the latency limit) to the value whose cells as
placed come nearest the planned 52,000. Run 002 placed 72,603 standard cells at six stages,
about 8,000 of them for each stage, so seven stages would place about 80,500 and five about
64,500. STAGES is therefore 5 (commit 8f05480), and this run measured it:

.. list-table::
   :header-rows: 1

   * - STAGES
     - Cells at synthesis
     - Standard cells as placed
     - Source
   * - 6
     - 64,478
     - 72,603
     - run 002
   * - 5
     - 57,299
     - 64,712
     - this run
   * - 7
     - not built
     - about 80,500
     - estimate from run 002

The corrected planned size is 64,712 standard cells as placed (plus 2,500 tap cells and nine
macros), 24% above the requirements' estimate of 52,000 and within the locked ceiling of
104,000. Cells at synthesis by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_ingress`` (with four SRAMs)
     - 5,618
   * - ``u_entry``
     - 480
   * - ``g_stage[1..5].u_stage``
     - 5,397 / 6,748 / 7,288 / 7,241 / 7,273
   * - ``u_extractor``
     - 7,556
   * - ``u_hash``
     - 952
   * - ``u_output``
     - 5,307
   * - ``u_control``
     - 1,932
   * - ``u_class_table``
     - 943
   * - reset synchronizers and top level
     - 564

Latency at five stages is 22 to 24 cycles in the testbench (``latency_cycles`` 24), and the
sustained workload gives ``cycles_per_record`` 3.0.

Floorplan changes
-----------------

The die is now 4:1 and the west and east margins take up the core's rounding to whole rows.
Row pieces under 14 um are cut by the tap step, so the pin channels between macros hold no rows
and no cells, and those channels carry placement blockages (commit 321ac19).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Worst slack after global placement (ps)
     - not kept
     - -102.3
   * - Worst slack after detailed placement (ps)
     - -50.5
     - -33.9
   * - TNS after detailed placement (ps)
     - -1,060.0
     - -413.8
   * - Die (um)
     - 378.00 x 97.20
     - 380.16 x 95.04 (36,130 um2)
   * - Core (um)
     - 373.68 x 92.88
     - 354.24 x 90.72 (32,137 um2)
   * - Utilization (setting, placed)
     - 48%, 53.4%
     - 48%, 53.1%
   * - SLVT share
     - 4.94%
     - 5.18%
   * - Banned cells
     - 0
     - 0
   * - Scan
     - 16 chains, 929 to 941 flops
     - 16 chains, 844 to 847 flops, 8 lockup latches

The worst slack after global placement was on the AXI4-Lite read data registers (``araddr``
decode to ``s_axil_rdata``), which the repair of long wires in the detailed-placement stage
cleared. After detailed placement the worst paths are the stage-to-stage class match::

    g_stage[5].u_stage.walk_q[126]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  831.48  865.33  -33.85 (VIOLATED)
    g_stage[4].u_stage.walk_q[140]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  842.09  874.39  -32.30 (VIOLATED)
    g_stage[5].u_stage.walk_q[152]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  835.46  860.28  -24.82 (VIOLATED)

The worst slack is 3.7% of the period, inside the 5% (-45 ps) that the trial-netlist stage
allows. The own checks passed: floorplan (outline, utilization, keep-outs, pins, macro
orientation, chains, routing layers), SLVT share, banned cells and cells as placed. The placed
netlist was proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0.

Not checked in this run: hold, the clock tree, routing, IR drop and every sign-off check after
placement. The timing is estimated from placement with ideal clocks.

.. image:: img/003-five-stages.png
