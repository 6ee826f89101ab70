Run 007: power grid fed straight to the north SRAMs, and hold mended on the extracted wires
===========================================================================================

Run 005 passed with a VDD drop of 2.96% against the 3% limit, at stage 2's descriptor SRAM,
which left no room for the kit update's higher switching power or for the typical-only SRAM
power. This run changes the power grid at the cause, mends one hold miss that the new routing
brought, and judges the layout with the whole sign-off run. The layout is that of the flow at
commit 49d1448, judged with the configuration of commit 0b8c3f0, which changed no layout file.
The whole run took 54 minutes, gave ``SIGNOFF PASS`` and wrote runs/signoff.csv
(``signoff run --record``).

.. image:: img/007-grid-at-the-bumps.png

Cause of the drop
-----------------

The drop report of run 005 (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``) was read along
the path from the bump at x = 212.5 um, y = 72.5 um to the descriptor SRAM of stage 2
(x = 201.2 to 217.9 um, y = 71.3 to 92.9 um). Three parts of the path carried the drop.

* The M7 straps of each rail stood 1.09 um from those of the other rail, so a rail's M7 strap
  was 5.3 um from its M9 strap. The current came down the M9 strap at x = 214.8 um and ran
  along M8 to the M7 straps at x = 209.4 and 220.2 um. The largest current of the grid,
  5.57 mA, flowed in the 4.3 um of M8 between them, which is about 6 mV at 0.4 ohm a square.
* The descriptor SRAMs lie along the north edge, above the last VDD strap of M8 (y = 72.2 um).
  VDD reached the upper 20 um of each SRAM only along M7. VSS had an M8 strap at y = 90.6 um,
  which is why VSS dropped less (2.29%).
* Each SRAM supply pin is an M4 stripe, fed by one cut wherever an M5 strap crossed it, every
  5.4 um. Up to 0.54 mA ran along 1.7 um of a 0.096 um pin to the nearest cut.

Stage 2 was the worst because its SRAM and stage 3's stand back to back under the same bump
column, so that one bump fed two SRAMs, and the M8 run to its M7 strap was the longest.

Fix
---

In the power-grid script, M7 now takes the pitch and offset of M9, so that each rail's M7 strap
lies under its M9 strap and the current steps straight down. A second pair of M8 straps crosses
the descriptor row at y = 80 and 83 um. The SRAMs' own grid has M5 straps every 1.35 um, with no
halo (a halo of 2 um cut the core straps off the rails beside the FIFO SRAMs, PDN-0257). The
bump map of the integration notes is unchanged, and no signal layer lost tracks beyond the M5
straps over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - VDD drop
     - 2.96% (20.7 mV), stage 2's descriptor SRAM (209.53, 82.08)
     - 1.51% (10.5 mV), stage 1's descriptor SRAM (178.77, 82.08)
   * - VSS drop
     - 2.29% (16.0 mV), stage 2's descriptor SRAM (209.53, 81.70)
     - 1.29% (9.0 mV), stage 2's descriptor SRAM (209.53, 81.70)
   * - Largest grid current
     - 5.57 mA, M8 at y = 72.6 um between x = 209.7 and 214.0 um
     - 4.60 mA, M9 at x = 214.8 um between the pad and the new M8 strap
   * - Setup slack, SS
     - +32.6 ps
     - +15.4 ps
   * - Hold slack, FF (func / shift)
     - +7.3 / +3.2 ps
     - +3.9 / +0.9 ps

From the run's ``ir`` check::

    PASS  ir           2 of 2 items passed
          drop/VDD  1.5057 % (at most 3), 10.5 mV at g_stage[1].u_stage.descriptors.memory (178.77, 82.08)
          drop/VSS  1.2904 % (at most 3), 9.03 mV at g_stage[2].u_stage.descriptors.memory (209.53, 81.696)

The new grid also changed the routing. A first check of the layout (``--only ir,slack,electrical``)
found one hold miss at FF, in both modes::

    fail hold/func/FF: -0.008978 ns (at least 0), u_ingress.hold_a_data[367]$_DFF_P_/QN to
         u_ingress.u_bank_a.u_high/wd_in[111]; 1 of 28378 endpoints miss

Its hold had been repaired on the global routes only. The route stage now repairs hold once
more on the extracted wires, with a 5 ps margin, before fill (272 hold buffers, 94 resized
cells), and the whole run then passed.

Worst paths
-----------

The five worst setup paths at SS in ``func``, and the five worst hold paths at FF in each mode,
from the run's ``timing/MODE/CORNER`` reports. Cells count the gates between start and end.

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack
     - Cells
   * - setup
     - ``m_axis_tready`` (port)
     - ``u_control.flagged_count[30]``
     - +15.4 ps
     - 11
   * - setup
     - ``u_class_table.g_entry[14].entry_q[12]``
     - ``g_stage[4].u_stage.walk_q[119]``
     - +19.4 ps
     - 19
   * - setup
     - ``u_class_table.g_entry[14].entry_q[12]``
     - ``g_stage[4].u_stage.walk_q[123]``
     - +21.6 ps
     - 19
   * - setup
     - ``u_class_table.g_entry[3].entry_q[12]``
     - ``g_stage[3].u_stage.walk_q[137]``
     - +22.2 ps
     - 20
   * - setup
     - ``m_axis_tready`` (port)
     - ``u_output.u_first_gate`` (clock gate)
     - +23.1 ps
     - 7
   * - hold, func
     - ``s_axis_tdata[21]`` (port)
     - ``u_ingress.input_data[21]``
     - +3.9 ps
     - 3
   * - hold, func
     - ``s_axis_tdata[272]``, ``[260]``, ``[24]``, ``[261]``
     - ``u_ingress.input_data`` of the same bit
     - +4.5 to +6.6 ps
     - 3
   * - hold, shift
     - ``s_axis_tdata[21]`` (port)
     - ``u_ingress.input_data[21]``
     - +0.9 ps
     - 3
   * - hold, shift
     - ``s_axis_tdata[260]``, ``[272]``, ``[24]``, ``[261]``
     - ``u_ingress.input_data`` of the same bit
     - +1.9 to +3.9 ps
     - 3

The worst setup path is the record-ready input from the east edge. With 410 ps of the period
outside, it crosses the die to the flagged-record counter in the control block, through a
29-load inverter. Placing the counter's increment logic near the east edge, or a copy of the
ready input's buffer tree for the counters, would be tried next. The class-table paths are the
class match of a stage's third cycle into the next stage's walk register (19 to 20 gates), as
in run 003. Retiming the match is an RTL change and would need the freeze lifted.

The worst hold paths are stream inputs into their input register, with the input buffer and two
hold buffers between them. The 0 ps minimum input delay counts from the mean clock arrival, and
these registers, behind the input register's clock gate, are clocked 36 ps after it at FF. This timer gives them about 3 ps more hold
slack than sign-off does, and in shift mode sign-off reads them another 3 ps worse, a mode that
the flow never times. A trial repaired hold on the extracted wires with an 8 ps margin in both
modes (the second by switching the session to the shift constraints): it took 902 hold buffers
and 203 resized cells, and the flow's own setup slack fell from +8.8 ps to -32.7 ps, so it was
not kept. A repair of the shift mode alone with a small margin is the next step if margin is
needed.

Other checks
------------

``SIGNOFF PASS decap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        3 of 3 items passed
          die_area_um2  36130 (at most 36131)
    PASS  clocks       16 of 16 items passed
          slew/func/TT  43.358 ps (at most 60)

Power on the workload is 70.5 mW (54.4 mW in the SRAMs). Global routing ended with 2,209 gcell
edges over the capacity less the 25% kept for detailed routing, all with free tracks left, and
detailed routing with 0 violations. The project's own checks passed on the same layout: the
floorplan check, SLVT 1.85% of 70,693 standard cells, no banned cell, 55.1% utilization, the
scan shift of all 16 chains (844 to 847 flops) and the four-state check.
