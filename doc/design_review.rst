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
     - directed (5G packet with an extension header, VXLAN with inner TCP)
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
       ``rst_n`` ends. The readies take ``rst_n`` through a synchronizer on
       ``s_axil_aclk`` whose assertion is synchronized too, so they change
       only at ``s_axil_aclk`` edges and a master that samples them ahead of
       an edge sees the handshakes that the slave takes.
     - reset_core, reset_core_sweep (a master that samples the slave's
       outputs 900 ps ahead of each edge, with ``rst_n`` falling at 24 times
       across one period and the accesses presented up to two cycles later)
   * - 17
     - Reset opens the class table's clock gates and overwrites it, and the
       asynchronous assertion at the gate enables can pass a runt pulse.
     - serious
     - Gates of state that survives reset are never opened by it. Other gates
       and the synchronous resets come from a further flop after the
       synchronizer, combined with its output for the handshake gating.
       ``rst_n`` reaches the AXI4-Lite valid gating, and through it the write
       strobes and gate enables, only through flops on ``s_axil_aclk``. The
       assertion of ``s_axil_aresetn`` still reaches them between edges,
       while the master is in reset with it.
     - reset_core, reset_axil (records after the reset match the program
       loaded before it), reset_core_sweep
   * - 18
     - The skew between the ``clk`` and ``s_axil_aclk`` pins has no budget.
     - serious
     - At most 20 ps at the pins, stated in the integration notes and added to
       the uncertainty of paths between the two clocks.
     - sign-off timing of paths between the clocks, run 004 (slack passes
       in both modes at every corner)

Release 1.1
-----------

The flow key selection of release 1.1 was reviewed in the same way before it
was built. A programmable CRC seed was planned first and dropped on row R1. The
key selection that replaced it gave rows R2 to R13.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - For a fixed key length a seed only XORs one constant into every hash,
       so two keys that collide under one seed collide under every seed.
     - serious
     - The seed is dropped, and the key is made selectable instead
       (``KEY_FIELDS``).
     - nothing needed for the seed; the key's own cases are R9 to R12
   * - R2
     - An AXI4-Lite reset alone returns the register to its default while
       the stream runs and the flow table keeps its entries, so every live
       flow gets a second entry. A core reset alone gives default-key records
       before software can write again.
     - serious
     - ``KEY_FIELDS`` keeps its value through each reset alone, like the
       class table and the descriptors, and takes 0x1F3F only while both
       resets are asserted.
     - reset_core and reset_axil (each reset alone in mid-traffic with a
       non-default key, every record checked, an access in the first cycle
       after the reset, and both resets together restoring the default)
   * - R3
     - A netlist diff of two flat syntheses rebuilds the CRC trees and
       changes 5 to 11% of the instances, against a 2% target.
     - serious
     - The ECO is a netlist edit on the kit-update database, and the patched
       RTL's synthesis is only the reference for equivalence.
     - run 012 (frozen figures, changed-instance goal)
   * - R4
     - Shared sign-off settings name one design description, so the new
       configuration would judge the frozen RTL and testbench.
     - serious
     - ``design`` is set in each configuration, and the key-select
       configuration names a description of the patched RTL, testbench and
       model.
     - run 012 (whole sign-off run, with the patched testbench's runs in its
       bench log)
   * - R5
     - A write rule stated at the hash cycle cannot be checked at the ports,
       because records wait in the output buffer while ``m_axis_tready`` is
       low.
     - serious
     - A write is in force for every window whose last beat is accepted at or
       after its write response. Earlier windows may carry either key, and
       the records switch at exactly one point in record order.
     - keys (a write in mid-traffic with the output stalled across it)
   * - R6
     - A clock-gated register with a synchronous reset never resets when its
       gate opens only on a write.
     - minor
     - The gates' enables include the reset term.
     - gate simulation from random starts (run 012) and the four-state check
       after reset (``make own-checks-keys``)
   * - R7
     - New flops in one or two bands lengthen those chains, and
       ``s_axil_aclk`` flops need that clock's section of a chain.
     - minor
     - The copies join the chains of their key flops, and the register joins
       the ``s_axil_aclk`` section of a chain at the slave. No lockup latch
       is needed.
     - scan shift of the key-select netlist and the floorplan check
       (``make own-checks-keys``, chains of 847 to 908 flops)
   * - R8
     - The bit order of a seed was open.
     - minor
     - Moot with the seed dropped. The key's rule is given bit by bit, with a
       worked hash.
     - nothing needed
   * - R9
     - With the identifiers left out, every UDP-encapsulated ESP window hashes
       alike (0xCC2B0FB0), and a selection by slot cannot keep the SPI,
       because SPI and TEID move between slots.
     - serious
     - Identifiers are selected by kind, one bit for each ``ID_KIND`` from 1
       to 5. The usual setting 0x103F keeps the SPI. The interface notes list
       the windows that still hash alike.
     - keys (0x103F on a GTP-U flow with two TEIDs, ESP windows with two SPIs,
       and each field left out alone, every record against the model)
   * - R10
     - The key flops have only QN, so an AND2 on a tree input fed from QN
       inserts ones where a field is left out.
     - serious
     - As built, no gate is put on the trees. The key flops take the selected
       bits through an AND2 ahead of their data input, where the value is
       true, and a copy of the fields feeds the record and scan.
     - equivalence of the edited netlist with the patched synthesis
       (``make keys-equiv``) and the patched testbench on the final netlist
       (gate simulation, run 012)
   * - R11
     - A left-out identifier shares bytes 50 and 51 with another, and a
       per-byte mask gives 0x00 or 0x42 where the rule gives 0x02.
     - minor
     - The rule is per bit, kind bits included, with a worked hash in the
       interface notes.
     - the model and keys (MPLS and GTP-U stack with ``ID0`` left out)
   * - R12
     - The mask's fan-out from one flop adds about 200 ps on every tree
       input.
     - serious
     - The hash ends' slack was measured first (+24.9 ps, 87 key bits under
       50 ps), so masking moved ahead of the key register, where the data
       inputs had 191 ps or more, and the trees see no added gate.
     - run 012 (hash ends' slack before and after the edit at SS with the
       raised capacitance)
   * - R13
     - The budget was counted from an average fan-out.
     - minor
     - Recounted for the method as built: 1,505 cells added and 23 resized,
       1,528 changed instances against the 1,605 of the target.
     - run 012 (changed-instance report and the frozen figures)

Release 1.2
-----------

The six-stage derivative ``decap_slice6`` was reviewed in the same way before
its first synthesis, which gave rows D1 to D9.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 4:1 core with release 1.0's west and east margins gives a die of
       4.09:1, and the outline had no goal although the RTL is frozen.
     - serious
     - The die is 4:1, the core height a whole number of 2.16 um steps, and
       the margins take up the rounding. The outline (388.80 x 97.20 um) is a
       goal of the derivative's configuration from its first synthesis on, and
       of its locked limits from release 1.2.
     - the floorplan check's outline item and the die goal of the whole
       sign-off run (run 015)
   * - D2
     - The record-ready path to ``u_control.flagged_count`` and the class
       table's match into the next walk register grow with the die and the
       raised capacitance.
     - serious
     - Both paths were read at the first placement. The record-ready path had
       +101.0 ps and kept the counters' timing. The class match missed, so
       stages 4 to 6 match against a copy of the table loaded by the same
       writes.
     - both paths at placement and at sign-off (run 015)
   * - D3
     - A hold repair in both modes costs setup, and the stream input
       registers behind their clock gate are clocked well after the port
       budgets' reference.
     - serious
     - The clock-tree step moves that gate's clock to the net that brings its
       registers nearest the reference for hold, and the repair keeps its
       margin.
     - hold per mode at FF and the hold buffers on the stream inputs (run 015)
   * - D4
     - Derivative changes in ``rtl/``, ``eco/`` or the common flow would
       change the released databases.
     - serious
     - The derivative's patches are applied after those of ``eco/`` to a copy,
       and its flow settings sit in ``flow/slice6.tcl``, named by
       ``FLOW_VARIANT``.
     - ``make released-defs`` in ``make signoff`` (checksums of the DEF files
       of runs 007, 008 and 012)
   * - D5
     - The testbenches and the scan chain script would judge or look for
       ``decap_slice`` at five stages.
     - serious
     - Every testbench instantiates ``decap_slice6``, the cases are generated
       at six stages, and the own scripts take the top's name.
     - the derivative's bench (``ID`` bits 7:0, latency 25 to 28 cycles, six
       headers walked and a seventh flagged), its scan shift and four-state
       checks
   * - D6
     - GTP-U inside VXLAN gave the GTP-U tunnel's addresses and ports as the
       flow with reason 0 at five and at six stages.
     - serious
     - The frame that an overlay carries is walked from context 0, so a tunnel
       inside it is followed. GTP-U inside VXLAN needs eight stages and is
       flagged with reason 8 at five and six.
     - directed windows of both six-stage stacks and of GTP-U inside VXLAN at
       five and six stages
   * - D7
     - CI and ``make signoff`` had no budget for a second full-size design.
     - serious
     - CI runs the derivative's bench only. ``make signoff`` runs the four
       configurations with as many whole runs side by side as memory allows.
     - CI time and ``make signoff``'s time and peak memory (run 015)
   * - D8
     - Six stage columns leave about 28 um each, and descriptor macros back to
       back in pairs caused the drop of run 005.
     - minor
     - The descriptor macros stand at a pitch of three strap pitches (32.4 um),
       each with a channel of its own.
     - drop per rail with ten macros (run 015)
   * - D9
     - The size check allowed 1.5 times the cell setting.
     - minor
     - The derivative's locked limits set the size ratio to 1.0.
     - the size item of the whole sign-off run (run 015)

The review of what landed as release 1.2's first part added rows P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - GTP-U carried by GRE (IPv4, GRE, IPv4, UDP 2152, GTP-U, IPv4) ended at
       the carried IPv4 header and gave the tunnel's tuple as the flow with
       reason 0. VXLAN, GRE and ESP inside a GRE-carried IP header were missed
       the same way, in the released databases' program too.
     - serious
     - The standard program addresses what GRE carries with the outer
       descriptors, so it is walked as a captured packet is, and a chain that
       is too short flags it with reason 8. The RTL and the layouts are
       unchanged.
     - directed windows of GTP-U, VXLAN, GRE and ESP inside GRE-carried IPv4,
       IPv6 and MPLS at five and six stages, and the flow-truth check (P2)
   * - P2
     - The model walks the same program as the RTL, so a program fault gives
       the same wrong record in both and the bench passes.
     - serious
     - The case generator works out the flow that the specification defines
       from each stack that it builds, without the program, and every record
       is checked against it. Every stack shape of the generator's grammar up
       to eight layers is enumerated at five and six stages.
     - ``make flow-truth`` (the model on 38,599 shapes and the known sets) and
       ``make flow-truth-rtl`` (one window of every shape on both chains) in
       CI, seen failing on the program of commit 999ef06 (run 016)
   * - P3
     - The control mutant that inverts the reset value of
       ``u_ingress.hold_b_valid`` survives every draw and was called
       unobservable without proof.
     - minor
     - No test shows it at a port: the extra write of the held beat into bank
       B after reset lands in an entry that is written again before any read.
       A sequential proof from reset shows every output of ``ingress_fifo``
       equal to the RTL's at every cycle, so it is recorded as an equivalent
       mutant. Neither the design nor the draw changes.
     - ``make mutant-proof`` in CI, and ``make mutant-proof-selftest``, which
       finds a counterexample for a mutant that a port shows (run 016)
   * - P4
     - The derivative had no hand-off views, and its footprint differs from
       release 1.0's.
     - serious
     - ``make slice6-views`` writes the released databases' set of views, and
       the integration notes give the derivative's outline, pins, bumps, power
       and slice pitch.
     - ``make slice6-views`` in ``make signoff``, its view checks (run 016),
       and the integration notes, section Six-stage derivative
   * - P5
     - The lock check was not applicable in the clean-checkout runs, which had
       no locked copy beside them.
     - minor
     - The release run's clean checkout stands beside a copy of the locked
       files, so that the lock check compares them, and every run of ``make
       signoff`` has the release bars.
     - the lock item of every configuration in the release run (run 017)

The review of the power-recovery plan for release 1.3 added rows L1 to L9.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Downsizing after detailed routing changes a cell's width, so the routed
       wires no longer land on its pins.
     - serious
     - After routing only Vt swaps are made (LVT to RVT, the same width, which
       the recovery stage checks for each pair). Downsizing before detailed
       routing was tried on the global routes and taken out, because the
       routed layout then missed setup by 1.4 ps (run 019).
     - ``flow/recover.tcl`` and its report of the cells swapped,
       ``scripts/stage_changes.py`` between the stages (no cell resized after
       routing), and the sign-off ``routing`` check on the recovered layout
       (runs 019 and 020)
   * - L2
     - The macro figure is not fixed, so one target could score the SRAM
       clock gates as a loss, and the clock-tree step would stop on a gated
       SRAM clock.
     - serious
     - Two goals in the derivative's configuration, ``power_mw - 28.0`` and
       ``power_mw - macro_power_mw``. The clock-tree step takes a gated
       SRAM's gate off the clock net in its place, moves it to the macro's pin
       and hangs it on the register tree. The documents say that the fakeram
       model charges its clock pin whether the macro is enabled or not.
     - the breakdown of release 1.2 (run 018) and the whole sign-off run of
       the new revision with both goals (run 019)
   * - L3
     - Nothing proves that an RTL patch changes no output.
     - serious
     - The one RTL patch, ``slice6/sram_gate.patch``, is proved equal to
       release 1.2's wrappers at every cycle. The register clock gates come
       from synthesis on the same RTL, and sign-off's ``equiv`` and ``rtl``
       checks cover them.
     - ``make sram-gate-proof``, and ``make sram-gate-proof-selftest``, whose
       variant gated by the write enable gives a counterexample (run 019)
   * - L4
     - Moving the bump column or the pins would break the drop-in.
     - minor
     - The bump map (``signoff/bumps6.toml``) is release 1.2's. The pins are
       placed from release 1.2's DEF, since the pin placer follows the
       netlist and moved 1,202 of 1,240 pins on the first new synthesis.
     - ``make slice6-footprint`` (outline and every pin shape against release
       1.2's LEF, seen failing on a moved pin) in ``make signoff`` (run 020)
   * - L5
     - The derivative's checksum and run table would fail at main.
     - minor
     - Both are renewed for the new revision, and release 1.2's checksum
       (e498a2c3…) stays in the records with its commit, d73d5a7.
     - ``runs/signoff.csv`` written by run 019, and the checksums and the
       ``record`` check of run 020
   * - L6
     - A Vt swap before the route repair is undone by it.
     - minor
     - The swaps are a stage of their own after the route stage, and a swapped
       cell whose worst path falls under the route stage's 15 ps at SS goes
       back, until none does.
     - the recovery stage's log of rounds (run 019)
   * - L7
     - Changing clock buffers shifts tuned arrivals.
     - minor
     - The SRAM and gate steps run in every run of the clock-tree stage, after
       any change to the tree. Sizing the leaf buffers down was tried and
       taken out: by the layout timer it saved about 0.13 mW in the tree,
       and the gated branches moved apart (run 019). Sign-off times both
       modes.
     - the sign-off run's slack and ``clocks`` check in func and shift mode
       (runs 019 and 020), which found the tap row of layout 7 54 ps early
   * - L8
     - The hold delay cells could come back in a later repair session.
     - minor
     - The derivative puts them on the dont-use list of every session.
     - the ``HB*xp67`` cells of the routed netlist: four, which synthesis put
       on constant outputs, and none from a repair session (run 019)
   * - L9
     - CI is over its aim of 20 minutes.
     - minor
     - Nothing from this job is added, and ``make ci`` runs its three groups
       (function, proofs, flow) side by side, each in its own order.
     - the CI time from a clean clone (run 020)

The review of the plan for release 1.4, spare cells and a metal-only change,
added rows M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Spare flops inserted after global placement with every input tied keep
       their scan enable tied, so every chain that holds one shifts a
       constant, and a ``dont_touch`` flop stops the tree builder.
     - serious
     - Spare flops are the flow's scan flop (SDFH). ``flow/spares.tcl``
       connects their clock, ``scan_en`` on the scan enable and on the scan
       input as the scan replacement does, ties only the data input and
       leaves them free of ``dont_touch``. Gates and ties keep it. The scan
       step stitches the spare flops into the 16 chains.
     - scan shift on all 16 chains of the tape-out revision (run 021) and of
       the metal database (run 022);
       ``scripts/floorplan_check.py --spares`` checks each spare flop's scan
       enable, clock and scan input, and
       ``scripts/spares_selftest.sh`` sees it fail on a spare flop with its
       scan enable tied (run 021)
   * - M2
     - A flagged record held under backpressure is taken at the edge at which
       the next flagged record is dropped, and ``FLAGGED`` counting drops
       would add one where two are due.
     - serious
     - ``RECORDS`` and ``FLAGGED`` keep their meaning (records taken on
       ``m_axis``), a dropped record is counted in neither, and with no
       window in the slice ``WINDOWS`` less ``RECORDS`` is the number
       dropped. The interface states it.
     - the bench's test ``drop_meet`` in the metal database's run, which sets
       the bit while a flagged record waits under backpressure and checks
       every counter and record, and was seen failing on a copy of the RTL
       that counted drops in ``FLAGGED`` (run 022)
   * - M3
     - Spare flops and their leaves clock in every cycle, so the pending
       standard-cell power row would carry release 1.3's figure.
     - minor
     - The row is renewed with the tape-out revision's figure and the spare
       flops' share of it.
     - the whole sign-off run of the tape-out revision and its power
       breakdown (run 021)
   * - M4
     - A spare with an asynchronous reset has no scan input and sits off the
       chains.
     - minor
     - Spare flops are SDFH, which has no reset, and the drop bit's reset rule
       is built from spare gates.
     - as M1, and the equivalence of the edited netlist with the patched
       synthesis (run 022)
   * - M5
     - The mutant draw covers every module and cannot be aimed at the changed
       logic.
     - minor
     - The standard draw runs on the changed design, with a count of the
       mutants that land in the new logic, and the directed cases cover the
       bit.
     - the metal configuration's ``mutants`` check in the release run (run 023);
       open: that run's report was lost before the count was read, so the
       row has no figure
