Axinite-DECAP design review
===========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it, and it was changed for each finding in
rows 1 to 12. A second review of the changed plan added rows 13 to 18. The
last column names the testbench run or the flow or sign-off run that covers
each case.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two-beat windows at a beat per cycle meet bank A's read cycle, and
       back-to-back one-beat windows need four bank A accesses in three cycles.
       Beats are overwritten or reads skipped, and refill from full overwrites
       an entry before it is read.
     - serious
     - A one-beat holding register per bank. ``s_axis_tready`` falls only when
       the input register's beat cannot move on, when full, or in reset. A
       freed entry is written only after cycle 1 of its read slot.
     - bursts, workload
   * - 2
     - UDP to port 53 or 443, TCP and ICMP match no class-table entry, so
       ordinary traffic is flagged for software.
     - serious
     - Class 0 means no match, and its action stands in the descriptor.
     - directed
   * - 3
     - GTP-U flags 0x30 and 0x36 give wrong lengths, inner IPv4 and IPv6 after
       GTP-U or MPLS cannot be told apart, and keyless GRE captures payload as
       its key.
     - serious
     - Override class on a flag test, IP by version, a length mode for any set
       flag, an identifier presence flag, must-be-zero bits, and a flag for
       extension headers over four words.
     - directed, malformed
   * - 4
     - Downlink NAT-T (source port 4500) loses the SPI, and IKE on port 4500
       is recorded as ESP with SPI 0.
     - serious
     - Destination port matched before source port. ESP ends as plain UDP
       when the first word is zero.
     - directed
   * - 5
     - A beat is accepted at an edge inside ``rst_n``. With ``m_axis_tready``
       low the gated registers miss the reset, and old windows leave after it.
     - serious
     - Handshake outputs gated by the synchronizer output. Reset opens the
       gates of state that it clears (see row 17).
     - reset_core, reset_axil, the four-state check of the control outputs
       after reset (``make xcheck``)
   * - 6
     - Eight stages give 31 to 34 cycles, and 30 to 33 with a last-beat
       bypass, against the limit of 30.
     - serious
     - Latency stated for each ``STAGES``. Five and six meet it, seven needs
       the bypass, eight is ruled out.
     - latency
   * - 7
     - The bands add up to 380 um in a 370 um die, 13 um macro gaps leave rows
       without taps, and the east band is 52% dense.
     - serious
     - Bands sized from placed area, entry stage and stage 1 over the FIFO
       row, macro gaps of 14 um or abutted, wider east band, outline from the
       first synthesis.
     - runs 001 to 003 (placement), the early sign-off run's tap check and
       the floorplan check
   * - 8
     - The FIFO row draws 2.6 W/mm2, about 4.3% static drop before logic with
       one feed point per bump.
     - serious
     - Each bump fed at the strap points under its pad, denser M8 and M9 mesh
       over the FIFO row.
     - sign-off IR-drop check, run 004: 2.96% on VDD and 2.29% on VSS
   * - 9
     - Counted bottom-up, six stages give about 67,000 cells against the
       52,000 of the requirements.
     - serious
     - Bottom-up estimate kept. The first synthesis sets ``STAGES`` within 5
       to 7, and no logic is added or removed to reach a size.
     - runs 001 and 003 (``STAGES`` = 5, 64,712 cells as placed)
   * - 10
     - 4,000 to 6,400 XOR2x1 and XNOR2x1 in the hash and 1,800 in the class
       matches take 90% or more of the ECO's 6,240 changes.
     - serious
     - Banned cells on the dont-use list of synthesis and every repair step
       from the first run, and a check that fails any layout with one.
     - banned-cell check on every layout (none in run 003), seen to fail
       on a broken copy in its self-test
   * - 11
     - After a core reset alone, the second beat of a cut window is parsed as
       a one-beat window.
     - minor
     - None in the block, which cannot tell the cases apart. The aggregator is
       reset with ``rst_n`` (Axinite-DECAP integration notes, section Resets).
     - reset_core
   * - 12
     - Inner IPv6 ports fall at bytes 128 and 129 behind two VLANs, IPv6, UDP
       and GTP-U with an extension header, and an inner IPv6 extension header
       is read as ports.
     - minor
     - Stages walk IPv6 extension headers. The extractor marks ports absent
       and flags the window (reasons 9 and 10).
     - directed, malformed
   * - 13
     - A walk that ends in the last stage's header is flagged as too deep,
       because class 0 is resolved one stage later.
     - serious
     - The class-0 action stands in the current header's descriptor and is
       applied by the stage that finds class 0.
     - directed (5G packet with an extension header, VXLAN with inner UDP)
   * - 14
     - A later IP fragment has payload bytes read as ports.
     - serious
     - The fragment offset of every IPv4 header and IPv6 fragment header is
       tested. Non-zero ends the walk with ports absent and ``FRAGMENT`` set.
     - directed (protocol 17, offset 185, payload 0x0868)
   * - 15
     - QUIC from port 4789 to 443 is decapsulated as VXLAN, and a destination
       port equal to an EtherType value hides the ESP source match.
     - serious
     - Each class-table entry names the field kinds that it may match. Only
       port 4500 is enabled as a source.
     - directed (QUIC from 4789 and 2152 to 443, ESP from 4500 to 34525)
   * - 16
     - A core reset alone withdraws AXI4-Lite responses (``s_axil_bvalid``
       falls without a handshake) and can hang the master.
     - serious
     - ``rst_n`` blocks only new requests. Accepted accesses and their
       responses are held, and a pending descriptor write completes after
       ``rst_n`` ends.
     - reset_core
   * - 17
     - Reset opens the class table's clock gates and overwrites it, and the
       asynchronous assertion at the gate enables can pass a runt pulse.
     - serious
     - Gates of state that survives reset are never opened by it. Other gates
       and the synchronous resets come from a further flop after the
       synchronizer, combined with its output for the handshake gating.
     - reset_core, reset_axil (records after the reset match the program
       loaded before it)
   * - 18
     - The skew between the ``clk`` and ``s_axil_aclk`` pins has no budget.
     - serious
     - At most 20 ps at the pins, stated in the integration notes and added to
       the uncertainty of paths between the two clocks.
     - sign-off timing of paths between the clocks, run 004 (slack passes
       in both modes at every corner)
