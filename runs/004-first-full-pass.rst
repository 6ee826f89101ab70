Run 004: clock tree, routing, GDS and the first whole sign-off run
===================================================================

The flow of run 003, extended by the clock tree, routing, the final stage, the GDS merge and
the hand-off views (commit e992610, with the M9 mesh at 10.8 um for each rail),
and the first whole ``signoff run`` on its result. The flow takes 5 min 47 s from synthesis to
the views on eight threads, and the sign-off run took 48 minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Notes
   * - detailed placement
     - -33.9
     - not analysed
     - ideal clocks
   * - clock tree, before repair
     - -222.1
     - -47.3
     - as reported by the flow on the earlier grid
   * - clock tree, after repair
     - +9.5
     - +8.7
     - setup and hold repaired at the slow and fast corners
   * - routed, extracted
     - +24.5
     - +7.1
     - 0 router violations, global route converged with no edge short of tracks

The tree starts at the ``clk`` pin at the north end of the west edge, with a BUFx24 root and
BUFx12f buffers, and the SRAM clock pins hang on the register tree. ``axil_clk`` gets seven
buffers at its root so that its mean arrival lies within 4 ps of ``clk``'s, and paths between
the two clocks see almost no skew.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, three failed (structure, crossings, ir), and antenna, frozen,
rebuilt, levels, faults and record had nothing to judge. From the report::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    5 of 7 items passed
            fail constant_output: ... s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: ... s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  crossings    3 of 4 items passed
            fail unlisted/func: 330276 crossings with no [[crossing]] entry: u_class_table... (axil_clk) to ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.2713 % (at most 3), 22.9 mV at g_stage[1].u_stage.descriptors.memory
            fail drop/VSS: 4.2774 % (at most 3), 29.9 mV at g_stage[2].u_stage.descriptors.memory

Causes and fixes:

- structure: the constant OKAY responses and the ignored address bits 1:0 are what the register
  map specifies. They are listed under ``[[allow]]`` with that reason.
- crossings: the paths between ``axil_clk`` and ``clk`` are synchronous, because the chip divides
  ``s_axil_aclk`` from ``clk`` with aligned edges and the constraints time the two as one pair.
  The configuration now says so (``related_clocks``).
- ir: each bump was fed at one point per M9 strap. A 16 um pad meets its straps along their
  whole width, so the feed points now run every 2 um along each strap under the pad (176 for
  VDD, 160 for VSS, where there were 22 and 20). The drop was measured again with
  ``--only ir``: 2.96% on VDD (20.7 mV) and 2.29% on VSS (16.0 mV), both at the descriptor
  SRAM of stage 2. VDD passes with little margin. Before this run, the first version of the
  feed-point script had also shown four bumps that covered no M9 strap of their rail on the
  21.6 um mesh, which is why M9 now has a strap of each rail every 10.8 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS / TT / FF)
     - +32.6 / +161.4 / +213.2 ps
   * - Hold slack (func, SS / TT / FF)
     - +35.0 / +20.3 / +7.3 ps
   * - Hold slack (shift, FF)
     - +3.2 ps
   * - Clock latency, skew, port skew, slew at TT
     - 307 ps, 29.5 ps, 12.3 ps, 42.9 ps
   * - Power on the workload (typical corner)
     - 70.6 mW, of which 54.4 mW in the SRAMs
   * - Cells placed, cell area, utilization
     - 70,131, 9,509.6 um2, 54.8%
   * - Wire length, vias
     - 848,798 um, 874,123
   * - Coverage (lines, branches)
     - 99.5%, 99.6%
   * - Mutants caught
     - 30 of 30, 20 of 20

Not checked: the ECO for the kit update, and a drop figure with a chip-level bump map (the
assumed map of the integration notes stands in). The LVS check traced metal to the cells' pins
and extracted no devices, because the kit has no LVS deck, and the SRAMs are black boxes in DRC
and LVS. The decks ran on 78 of the die's 390 windows.

.. image:: img/004-first-full-pass.png
