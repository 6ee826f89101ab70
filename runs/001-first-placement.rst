Run 001: first synthesis and placement at six stages
====================================================

The first pass of the full-size RTL (commit 6fb303b) through synthesis, floorplan, scan
replacement, global placement, scan stitching and detailed placement, with STAGES at its
planned value of 6 and the clock at 909 ps from the start.

Cells at synthesis
------------------

The synthesized netlist holds 64,478 cells (15,050 registers) in 16,442.6 um2, of which the ten
macros take 8,391.3 um2. Cells by unit, as the flow's unit report gives them (gates are counted
with the first named register that they feed, so the split is approximate):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_ingress`` (with four SRAMs)
     - 5,598
     - 7,198.8
   * - ``u_entry``
     - 489
     - 48.6
   * - ``g_stage[1..6].u_stage``
     - 5,625 / 6,693 / 6,905 / 7,225 / 7,323 / 7,249
     - 1,133.7 to 1,239.4 each
   * - ``u_extractor``
     - 7,596
     - 898.9
   * - ``u_hash``
     - 951
     - 161.6
   * - ``u_output``
     - 5,305
     - 750.4
   * - ``u_control``
     - 2,008
     - 202.8
   * - ``u_class_table``
     - 947
     - 163.0
   * - reset synchronizers and top level
     - 564
     - 30.3

A parse stage holds about 7,200 cells, within a few percent of the plan's bottom-up 7,400.

Timing
------

Worst slack after detailed placement was -647.0 ps (TNS -4,179.0 ps), and every one of the
five worst paths started at ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: s_axil_awready (output port clocked by axil_clk)
    s_axil_awready (output)               871.00 1517.98 -646.98 (VIOLATED)
    m_axis_tvalid (output)                472.00  990.94 -518.94 (VIOLATED)
    s_axis_tready (output)                522.00  804.65 -282.65 (VIOLATED)

Synthesis had built the test bypass of ``reset_sync`` (``test_mode ? rst_n : synchronized``)
as a glitch-free AND-OR with a consensus term ``rst_n & synchronized``. That term is not
blocked by ``test_mode`` held at 0, so the timer saw a data path from the reset pin through
the handshake gates to the ports. The next internal paths ran from bank A's SRAM output to
the entry stage's EtherType register (-140 ps).

Fix
---

The bypass term became a kit AND gate of its own (commit 6b680c3), so that no consensus term
can form and case analysis on ``test_mode`` blocks the pin. Run 002 shows the result.

Not checked in this run: hold (clocks are ideal), routing, IR drop, the own floorplan check
(not written yet).

.. image:: img/001-first-placement.png
