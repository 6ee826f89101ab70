Run 015: the six-stage derivative, first full pass, and make signoff on four configurations
============================================================================================

``make signoff`` ran in a fresh clone of commit 999ef06, with an empty build folder and no swap
on the machine. It rebuilt the three released databases and the six-stage derivative
``decap_slice6`` from synthesis to GDS, compared the released DEF files with their recorded
checksums, ran the whole sign-off run on the four configurations, two side by side at a time,
and the project's own checks on the four layouts. It was the first whole sign-off run of the
derivative, and it gave ``SIGNOFF PASS`` on all four configurations.

.. image:: img/015-six-stage-derivative.png

The routed derivative (``build/slice6/flow/route``): the window FIFO's four SRAMs along the
south edge in the west, the six descriptor SRAMs along the north edge at a pitch of 32.4 um,
stage 1's over the FIFO row and the others over their own stage columns, the two class tables
either side of the middle of the chain, and the extractor, hash and record output at the east
edge.

Sources
-------

``make slice6-src`` copied the frozen sources, applied ``eco/rtl.patch``, ``eco/model.patch``
and ``eco/tb.patch`` and then ``slice6/rtl.patch`` and ``slice6/tb.patch``, and generated the
cases at six stages. The bench at six stages (``signoff run signoff/decap_slice6.toml --only
lock,design,bench``, in CI) passed its 16 runs with 3.0 cycles per record and a latency of 27
cycles for every depth (25 to 28 by design), ``ID`` bits 7:0 reading 6, six headers walked and a seventh
flagged, the key runs of release 1.1, and the directed windows of the two six-stage stacks
(two MPLS labels, IPv4, UDP, GTP-U, IPv4; and an MPLS label, IPv4, UDP, VXLAN, Ethernet, IPv4)
and of GTP-U inside VXLAN.

The standard program now walks the frame that VXLAN or GRE carries from context 0 (descriptor
0x34, ``NEXT_CTX`` 0), so that GTP-U inside VXLAN is flagged with reason 8 at five and six
stages, where it had given the GTP-U tunnel's addresses and ports as the flow with reason 0.
It needs eight stages to be walked whole. The change is in the program and the model, for the
released top too; the RTL is unchanged. At five stages it flags every VXLAN window whose inner
flow is UDP, 103 of the 3,000 workload windows, because that UDP header is now walked. GTP-U
carried by GRE is still not followed.

Trial synthesis and outline
---------------------------

The first synthesis of the derivative gave 66,698 cells: 8,557.7 um2 of standard cells, with
8,391.3 um2 of macros (4 x 1,556.1 and 6 x 361.2 um2). By release 1.0's rule, the cells and
macros at 48% give a core of 35,310 um2. A 4:1 core of that area is 93.96 um high; the nearest
whole number of 2.16 um rows is 43, 92.88 um, and the width is then 176 steps of 2.16 um,
380.16 um (35,309 um2). The die is 4:1 with margins of 2.16 um to the north and south and
4.32 um to the west and east: 388.80 x 97.20 um, 37,791.36 um2. The outline is written into
the specification (Axinite-DECAP specification, section Release 1.2: the six-stage derivative)
and is a goal of ``signoff/decap_slice6.toml`` (``die_area_um2`` at most 37,792), until the
locked limits take it.

Cells by unit, from ``flow/units.tcl`` at synthesis and ``scripts/cell_count.py`` on the routed
DEF:

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis
     - Final synthesis
     - As placed (routed DEF)
   * - ``g_stage[1]`` to ``g_stage[6]``
     - 41,791
     - 42,504 (5,441 to 7,636)
     - 47,821 (6,970 to 8,448)
   * - ``u_class_table``, ``u_class_table_east``
     - 937, none
     - 945, 848
     - 1,344, 1,238
   * - ``u_ingress``
     - 5,597
     - 5,602
     - 10,462
   * - ``u_extractor``, ``u_hash``, ``u_output``
     - 7,800, 1,791, 5,717
     - 7,801, 1,794, 5,718
     - 8,356, 2,170, 6,406
   * - ``u_control``, ``u_entry``, resets, top
     - 2,012, 488, 19, 546
     - 2,005, 478, 19, 548
     - 2,430, 504, 43, 1,170
   * - Total
     - 66,698
     - 68,262
     - 81,944

The plan expected about 80,000 cells as placed, and the locked ceiling is 104,000 synthesized
cells with a size ratio of 1.0. The sign-off run counts 68,252 cells in the same netlist, and
68,063 with buffers and ties aside, which its ``size`` check judges. The second class table added 1,564 cells at synthesis; by the
same rule the final synthesis would give a die of 397.44 x 99.36 um, and the outline stays at
that of the first synthesis.

Placement and the named paths
-----------------------------

Placement was judged at SS with the raised capacitance, scan flops, clock gates, OCV and
uncertainty in, with the placement's wire estimate on the detail-placed database
(``flow/named_paths.tcl``, as ``make slice6-paths`` runs it, on a copy of that database from
the first ``make signoff`` call below, whose detail-placed and routed DEF files equal this
run's: 589631bc… and e498a2c3…). The trials were run at placement and then through routing to the sign-off command's
``slack`` and ``electrical`` checks (``--only``) before the next was started:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup at placement
     - Record ready to ``flagged_count``
     - Class table to walk register
     - Into a walk register
     - At sign-off (SS, FF)
   * - First layout: one class table
     - -79.3 ps (-102.0 at global placement)
     - +101.0 ps
     - -25.9 ps
     - -79.3 ps (stage 4 into stage 5)
     - ``rst_n`` recovery -7.3 ps, record path +49.5 ps, class table +31.8 ps, hold +10.9 ps;
       ``electrical`` failed on ``rst_n``'s port buffer
   * - Class table copy, reset flops at their pins, without the gate move and kept port
       buffers
     -
     -
     -
     -
     - setup +16.8 ps, hold +10.4 ps; ``electrical`` failed on both resets' port buffers
   * - Final: with the gate move and the resets' port buffers kept
     - -29.4 ps (``u_core_reset.u_second`` to ``m_axis_tvalid``)
     - +49.0 ps
     - +35.4 ps
     - +24.9 ps
     - setup +23.9 ps, hold +10.5 ps, record path +97.4 ps, class table +23.9 ps; whole run passed

The figures of the first two rows come from the trials' reports in the build folder of that
work, which was not kept; their layouts were not rebuilt for this record. Only the final
layout is built by the committed flow.

The record-ready path had margin from the first placement, so the counters keep
``decap_slice``'s timing and no lag was added. The class match into the next stage's walk
register missed at the first placement, with the single table about 70 um from stages 1 and
6, and the copy for stages 4 to 6 (``slice6/rtl.patch``, loaded by the same writes) turned it
to +24.9 ps. The final layout's worst placement path (-29.4 ps, within the -45 ps bound) runs
from the core reset synchronizer to a stream output port, and reads +100.9 ps at sign-off.

Worst paths at placement (``build/slice6/flow/detail/named_paths.rpt``, shortened)::

    max_delay/setup group clk
    Endpoint                               Delay   Delay   Slack
    m_axis_tvalid (output)                472.00  501.40  -29.40 (VIOLATED)
    g_stage[1].u_stage.view_q[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  833.03  838.90   -5.87 (VIOLATED)
    g_stage[1].u_stage.view_q[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  830.55  835.56   -5.01 (VIOLATED)
    g_stage[1].u_stage.view_q[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  825.83  820.77    5.06 (MET)

    # record ready to flagged count: m_axis_tready to u_control.flagged_count[25]   49.0   slack (MET)
    # class table to walk: u_class_table.g_entry[1].entry_q[13] to g_stage[2].u_stage.walk_q[13]   35.4   slack (MET)
    # into walk: g_stage[1].u_stage.next_bytes_q[0] to g_stage[2].u_stage.walk_q[13]   24.9   slack (MET)

The placement's clocks are ideal, so the output port's budget there is judged without the
tree's latency.

Hold in shift mode at its cause
-------------------------------

The stream inputs have a minimum input delay of 0 ps from the port budgets' reference register,
and on the first layout the input register behind its clock gate was clocked 38 ps after it at
FF. The clock-tree step now tries the gate's clock input on nearby free-running nets and keeps
the one that brings its 586 registers nearest the mean early arrival scaled by the derates
(0.95 / 1.05), from the tree step's log::

    gate u_ingress.u_input_gate.u_cell on clknet_leaf_2_clk, 0.0 um away: registers at 195.8 ps
    gate u_ingress.u_input_gate.u_cell on clknet_leaf_0_clk, 71.3 um away: registers at 185.8 ps
    gate u_ingress.u_input_gate.u_cell on clknet_3_0__f_clk, 43.9 um away: registers at 225.9 ps
    gate u_ingress.u_input_gate.u_cell on clknet_leaf_0_clk: 586 registers at 185.8 ps, 195.8 ps before, against 176.6 ps at all registers

Hold is repaired in both modes, with the test ports free, as in release 1.0. The routed DEF
has 4,731 hold buffers, 1,126 of them between the stream input pins and their first cells
(``scripts/hold_buffers.py``), against 5,402 and 1,658 in release 1.0's signed-off layout.
Without the gate move, a trial layout took about 5,256 and 1,994 (an earlier form of the
count).

Hold at FF on the final layout is +10.5 ps in both modes, at a scan input in the FIFO; the
stream inputs read +15.8 ps in func and +15.3 ps in shift, where release 1.0's signed-off
layout read +3.9 and +0.9 ps at its worst endpoints.

Sign-off
--------

The whole run on ``signoff/decap_slice6.toml`` (``--record``, four jobs, beside the
key-select run) took 87.9 minutes and passed::

    SIGNOFF PASS decap_slice6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No check failed. Not applicable, with the command's reasons: ``lock`` (the clone has no locked
copy of the limits beside it; the lock check passed in the working copy's bench runs at
commit 999ef06), ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no macro is a hardened
block), ``faults`` (no project fault is listed) and ``record`` (the run wrote its 16 figures to
runs/signoff.csv rather than compare them). From the report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - 42 of 42 items; setup +23.9 ps at SS (``u_class_table.g_entry[2].entry_q[9]`` to
       ``g_stage[3].u_stage.walk_q[77]``), hold +10.5 ps at FF
       (``u_ingress.window_two_beat`` to ``u_ingress.closed_windows[0]``, a scan input),
       ``rst_n`` recovery +72.1 ps, ``u_core_reset.u_second`` to ``m_axis_tvalid`` +100.9 ps
   * - ``electrical``
     - 13 of 13; worst slew 0.294 ns of 0.32 at SS, worst load 13.08 fF of 23.04
   * - ``ir``
     - VDD 1.53% (10.7 mV at ``g_stage[5]``'s descriptor SRAM), VSS 1.42% (9.96 mV at
       ``g_stage[1]``'s), at most 3%, from the 192 and 176 bump points of
       ``signoff/bumps6.toml``
   * - ``drc``
     - 0 violations in 258 rules, on 78 of the die's 390 windows; 69,592 markers in 14 rules
       that stock blocks break too are not judged; the SRAMs are black boxes
   * - ``lvs``
     - 0 shorts, 0 of 84,021 nets open, every port labelled; the kit has no LVS deck, so metal
       and vias were traced to the cells' pins and no device was extracted
   * - ``routing``
     - 0 violations, 0 shorts, 0 of 84,019 signal nets open, none above M7
   * - ``power``
     - 77.37 mW on the workload at TT (59.49 mW of it in the SRAMs' specified figures)
   * - ``coverage``, ``mutants``
     - 99.55% of lines, 99.66% of branches; 30 of 30 and 20 of 20 mutants caught (default draw)
   * - ``size``, ``goals``
     - 68,063 cells, buffers and ties aside (at most 104,000); die 37,791 um2 (goal at most
       37,792), 3 cycles per record, latency 27 cycles (at most 30)
   * - ``gatesim``, ``equiv``, ``rtl``
     - passed; the ``rtl`` check leaves 69 of 49,721 compare points to 20,000 random cycles

Setup and hold at sign-off, per corner and mode (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +23.9
     - +160.5
     - +210.8
     - +29.8
     - +18.8
     - +10.5
   * - shift
     - +4,295.3
     - +4,493.3
     - +4,593.5
     - +29.8
     - +18.8
     - +10.5

The two named paths at sign-off (SS, func): ``m_axis_tready`` to ``u_control.flagged_count``
+97.4 ps; the class table into a walk register +23.9 ps from the west table (stage 3, the
worst setup path of the layout) and +53.9 ps from the east copy (stage 6). The hold of the
stream inputs into the input register at FF is +15.8 ps in func and +15.3 ps in shift.

Released databases
------------------

The three released DEF files were rebuilt byte for byte (``make released-defs``, from the
run's log)::

    build/flow/final/decap_slice.def: OK
    build/eco/final/decap_slice.def: OK
    build/keys/final/decap_slice.def: OK

Their checksums (``signoff/released_defs.sha256``) are 28d43643… (signed-off), 9eaa2db4…
(kit update) and baf68c79… (key select). ``sha256sum -c`` was seen to fail on a changed
checksum before it was put in ``make signoff``.

Mutant draw with another seed
-----------------------------

``signoff run --only mutants --seed 3`` after the new tests: on the released configurations at
commit 341235e, and on the derivative at commit 64d2b3d and again at commit 999ef06, which
added the class-table windows below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All mutants
     - Control mutants
   * - ``decap_slice`` (release 1.0 RTL)
     - 30 of 30 (24 of 30 before the new tests)
     - 19 of 20
   * - ``decap_slice_keys`` (release 1.1 RTL)
     - 30 of 30 (23 of 30 before the new tests)
     - 19 of 20
   * - ``decap_slice6``, commit 64d2b3d
     - 29 of 30
     - 18 of 20
   * - ``decap_slice6``, commit 999ef06
     - 30 of 30
     - 19 of 20

The new tests are a class-table run (every entry strobed and read around writes, and the
cases loaded in every rotation of the table), a long stall in the bursts run, a test-mode
segment in the core reset run with the release of the AXI readies checked, and, in the key
runs, each reset released within cycles of asserting the other while ``KEY_FIELDS`` holds a set
value (68 trials). Each was seen to fail on a planted fault.

The derivative's draw at 64d2b3d left two mutants of one register alive, both on the write of
the ``kinds`` field of one entry of the east class table (``class_table.sv:31``, the strobe
stuck at 0 and inverted). The class-table cases then matched only a few values at stages 4 to
6, and the register's random power-up value happened to hold the bits that they needed.
Commit 999ef06 puts each entry's value in the EtherType after 0 to ``STAGES`` shims and in
both UDP ports at every stage, so that each kinds bit of those fields is seen matched and not
matched at every stage in each rotation; both mutants then failed the classes run (record
mismatch at windows 159 and 165 of rotation 0), and the draw caught 30 of 30.

The survivor of every draw is the control mutant on ``rtl/ingress_fifo.sv:233``: bit 0 of the
reset value of ``u_ingress.hold_b_valid`` inverted. Read from the RTL (not proved), it makes
one write of the held beat into window bank B in the first cycle after reset, into a slot that
a two-beat window writes again before it is read and whose bank B half is masked for a
one-beat window, so no port shows it. No test was found that catches it, and it stands as a
miss.

make signoff: schedule, memory and time
---------------------------------------

The first call, at commit 341235e, ran the three released whole runs side by side with four
jobs each, as run 013 had with a swap file. Without swap they reached 47.2 GiB in use on the
machine, and 8.9 minutes in the kernel killed the key-select run (``Out of memory: Killed
process ... (python3)``; ``build/signoff/memory.txt``: ``peak 16.9 GiB resident over the process
tree, peak 47.2 GiB in use on the machine, 8.9 min, exit -9``). Commit 64d2b3d runs two whole
runs side by side: the two configurations of release 1.0 first, then the key-select one beside
the derivative's, each with four jobs, and then the partial run and the own checks. A second
call at that commit was stopped during the build to take in the class-table cases of commit
999ef06, and the third call, at commit 999ef06 in a fresh clone, is the one recorded here.

.. list-table:: The third call (commit 999ef06), from the run's log and build/signoff/memory.txt
   :header-rows: 1

   * - Step
     - Time
     - Peak resident over its process tree
     - Peak in use on the machine
   * - Four databases to GDS, the released views, ``make released-defs``
     - 20 min 40 s (12:45 to 13:06)
     -
     -
   * - ``signoff/decap_slice.toml`` beside ``signoff/decap_slice_eco.toml``
     - 80.0 and 76.9 min
     - 15.5 and 17.9 GiB, 30.3 GiB together
     - 30.8 GiB
   * - ``signoff/decap_slice_keys.toml`` beside ``signoff/decap_slice6.toml``
     - 80.7 and 87.9 min
     - 18.7 and 17.3 GiB, 31.9 GiB together
     - 32.4 GiB
   * - Partial run with the kit update's wires, own checks of the four layouts
     - 26.9 min
     - 5.9 GiB
     - 6.6 GiB
   * - ``make signoff`` in all
     - 3 h 35 min 25 s, exit 0
     - 31.6 GiB
     - 32.1 GiB (sampled every 2 s; the runs' own samples reached 32.4)

CI (below) ran from a clean clone of the same commit between 14:19 and 14:37, beside the end of
the first pair and the start of the second, which slowed both a little.

Every sign-off run passed::

    SIGNOFF PASS decap_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_keys: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The released figures equal those of runs 007, 008 and 012 (setup +15.4, +10.8 and +2.1 ps;
hold at FF in shift +0.9, +1.8 and +0.9 ps), and each of their ``record`` checks compared them
with runs/signoff.csv and passed. Their coverage is 99.53% of lines and 99.63% of branches on
the frozen RTL and 99.55% and 99.66% on the patched RTL, with every mutant of the default draw
caught. The partial run of the signed-off layout with the kit update's wires passed ``slack``
and ``electrical``. The own checks, from the run's log::

    PASS floorplan_check: outline utilization keepouts pins macro_orientation scan_chains routing_layers
    PASS vt_share: SLVT 6.47% of 81944 standard cells, limit 25%
    PASS banned_cells: none of 446840 instances uses a banned master
    PASS cell_count: 81944 standard cells, 10 macros, utilization 55.4%
    16 passed, 0 failed            (scan shift of the routed derivative, chains of 984 to 993 flops)
    10 passed, 0 failed            (four-state check, derivative RTL and synthesis)
    hold buffers: 4731 in all, 1126 between the 580 nets of the s_axis_* ports and their first cells
    PASS eco_changes: at most 0.001 % of the instances changed, against under 12 %
    PASS eco_changes: at most 1.903 % of the instances changed, against under 2 %

and the same floorplan, SLVT (1.85%, 1.85%, 1.82%), banned-cell, cell-count, scan shift and
four-state checks passed on the three released layouts.

CI
--

From a clean clone of commit cf0c579, with an empty home folder and nothing else running,
``bash .ci/run`` took 12 minutes 21 seconds and ended with exit 0. It runs the derivative's
bench with its own ``--out`` and no layout of the derivative. From a clean clone of commit
999ef06, which changed the class-table cases that CI's benches read, it took 18 minutes 15
seconds and ended with exit 0, beside the sign-off runs of ``make signoff``. The commits after
999ef06 change only the documents and this record.
