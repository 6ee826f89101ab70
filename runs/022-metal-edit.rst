Run 022: the metal-only edit, RECORD_CONTROL on the tape-out revision's spares
==============================================================================

``decap_slice6_metal`` adds ``RECORD_CONTROL`` (Axinite-DECAP interface, section Dropping
flagged records) to the tape-out revision of run 021 by changing connections alone. ``make
slice6-metal`` synthesizes the patched sources, maps the change onto spare cells
(``scripts/metal_edit.py``), proves the edited netlist equal to the patched synthesis, routes
the changed nets with every other net held (``flow/metal_route.tcl``) and writes the GDS. Two
edits were made; the second is the database of release 1.4.

.. image:: img/022-metal-edit.png

The routed metal database. Its cells, fill and pins are the tape-out revision's; only the
wiring of 139 nets differs.

Edit 1
------

The first mapping put the drop bit's flop in the register block and carried its output 200 um
to the output stage through one spare BUFx4, where an AOI21 and an inverter took the drop term
off the hash stage's valid.

Its proof failed first on the drop register's data (``u_control.drop_flagged$_DFFE_PP_:data``,
the write fire built from the raw ``awvalid`` and ``wvalid``, which the top gates with the reset
ready), and was then undecided with the 67 unused spare flops and the used one without
partners. The write fire now takes the ports' ready outputs, the equivalence copy takes unused
spare flops as buffers on their chains, and the used one is named for the register it holds;
the proof was then ``EQUIVALENT`` (mode strict, register by register).

Routing on M2 and M3 alone overflowed at two gcell edges beside the FIFO macros (``GRT-0116``),
and on M2 to M5 left 17 violations (shorts and end-of-line spacing) around a group pushed
against a macro's edge, and again at two other such groups when at most four cells were taken
from a group. With every signal layer (M2 to M7), at most eight cells from a group and none from
a group within 4 um of a macro (nine groups left out), the router's count was 0, with no open
and no rule violation around the changed nets.

Its sign-off run (stopped after these results, once edit 2 was made) passed ``frozen``
(``base_layers``, ``pins``, ``outline``), ``equiv``, ``rtl``, ``lvs``, ``grid``, ``bench`` and
``power``, and failed timing::

    FAIL  electrical   7 of 13 items passed, 4825 s
            fail slew/func/SS: 1 pins over; worst spare_stage6_inv_1/A 0.4511 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 4830 s
            fail setup/func/SS: -0.24627 ns (at least 0), spare_control3_flop_0/QN to
            u_output.m_axis_tvalid$_DFF_P_/D; 10 of 33439 endpoints miss, by 1.133 ns in all

The path left the drop flop at 0.455 ns, reached the output stage at 0.784 ns through the
BUFx4's 58 fF of wire, and then took the output stage's whole entry logic (0.585 ns) to
``m_axis_tvalid``, which is clocked 38 ps earlier than the register block.

Edit 2
------

The patch registers the bit on ``clk`` beside the output stage (``drop_flagged_q`` in
``record_output``), so that the wire from the register block has a cycle of its own; the
interface states that a record is judged against the bit as it stood one cycle before the
record enters the output buffer, which leaves the rule at the ports unchanged. The bit crosses
the die through three spare BUFx4 into a spare flop of ``clk`` in the stage-5 group, and an
OAI21 with two inverters takes the drop term off the hash stage's valid. ``make
function-slice6-metal`` passed the bench's twelve entries on the new patch, the new tests
included. The proof was ``EQUIVALENT`` and the router's count 0.

The layout timer on the routed database (a session a corner, extracted with the kit update's
rules) read the new paths with room to spare: setup at SS +311 ps at ``s_axil_rdata[16]``, +373
ps at ``s_axil_rdata[0]`` and +514 ps at the drop flop, ``m_axis_tvalid`` at +482 ps; hold at
FF +17.6 ps at the drop flop. The same timer read -2.3 ps of hold at FF on one scan input that
a spare flop's chain feeds (``u_ingress.hold_b_data[479]/SI``), a path that the edit does not
touch and that sign-off found met on the tape-out revision (worst hold there +2.6 ps, on a
stream input). Sign-off judges the metal database in the release run (run 023).

``python3 scripts/metal_changes.py`` on the two DEF files::

    components: 445878 in the tape-out layout, 445878 in the metal layout, 0 added, removed, moved or resized
    outline, rows and pins: 0 differences
    spare cells used: 71 of 646
      flop 2, nand2 21, nor2 23, inv 15, aoi21 2, oai21 1, aoi22 4, buf4 3 (buf2, delay and ties: none)
    nets changed: 139 of 82136 (69 added, 0 removed, 70 with other pins), special nets changed: 0
    masks changed:
      layer   changed   nets
      M1 to M7    yes    139, 139, 137, 110, 74, 48, 11
      M8, M9       no
      V1 to V6    yes    139, 137, 110, 74, 48, 11
      V7, V8       no

Every changed net loses all its wiring and is routed again, so a net that only gains a pin (the
held address bits and the port taps, for instance) changes every layer its old wiring used;
that is why M6, M7, V5 and V6 change. Keeping the old wiring of such nets and routing only the
new branch would leave more masks as they are, and was not tried. The selftest of the script
fails on a copy with one decap cell moved by one site (``make metal-changes-selftest``).

The edit's 71 cells, each with the signal that it makes::

    spare_grid16_inv_0           inv    address_held
    spare_grid16_inv_2           inv    data_held
    spare_grid16_aoi21_0         aoi21  no write address
    spare_grid17_aoi21_0         aoi21  no write data
    spare_grid16_nand2_2         nand2  not both held
    spare_grid17_nor2_1          nor2   address and data
    spare_grid16_nand2_0         nand2  write_fire_n
    spare_grid16_nand2_1         nand2  held zero pair
    spare_grid17_nand2_1         nand2  held zero pair
    spare_grid17_nand2_2         nand2  held zero pair
    spare_control1_nand2_1       nand2  held zero pair
    spare_grid16_nor2_0          nor2   held 3 4 6 7 clear
    spare_grid17_nor2_0          nor2   held 8 to 11 clear
    spare_grid16_nor2_2          nor2   held 2 and 5 set
    spare_grid17_nand2_0         nand2  held bits not clear
    spare_grid17_inv_1           inv    held 2 and 5 not set
    spare_grid17_nor2_2          nor2   held address 0x024
    spare_control1_nor2_1        nor2   port zero pair
    spare_control1_nor2_2        nor2   port zero pair
    spare_control1_nor2_0        nor2   port zero pair
    spare_control2_nor2_1        nor2   port zero pair
    spare_control1_nand2_2       nand2  port 3 4 6 7 not clear
    spare_control2_nand2_1       nand2  port 8 to 11 not clear
    spare_control2_nor2_2        nor2   port bits clear
    spare_control1_nand2_0       nand2  port 2 and 5 not set
    spare_control2_inv_2         inv    port bits not clear
    spare_control2_nor2_0        nor2   port address 0x024
    spare_control1_aoi22_0       aoi22  address_match_n
    spare_control1_inv_1         inv    strobe_q[0]
    spare_control2_aoi22_0       aoi22  write_strobe[0]_n
    spare_control4_inv_1         inv    data_q[0]
    spare_control3_aoi22_0       aoi22  write_data[0]_n
    spare_control3_nor2_1        nor2   write to 0x024
    spare_control2_inv_1         inv    write_strobe[0]
    spare_control2_nand2_0       nand2  record_control_write_n
    spare_control3_inv_1         inv    record_control_write
    spare_control3_nor2_2        nor2   key_default
    spare_control3_inv_2         inv    write_data[0]
    spare_control3_flop_0        flop   drop_flagged
    spare_control3_inv_0         inv    drop_flagged
    spare_control4_aoi22_0       aoi22  next drop_n
    spare_control4_nor2_1        nor2   next drop
    spare_control3_nor2_0        nor2   read zero pair
    spare_control4_nor2_2        nor2   read zero pair
    spare_grid18_nor2_1          nor2   read zero pair
    spare_control4_nor2_0        nor2   read zero pair
    spare_control4_nand2_1       nand2  read 3 4 6 7 not clear
    spare_grid18_nand2_2         nand2  read 8 to 11 not clear
    spare_grid18_nor2_2          nor2   read bits clear
    spare_grid18_inv_2           inv    read bits not clear
    spare_grid18_nand2_1         nand2  read 2 and 5 not set
    spare_grid18_nor2_0          nor2   read address 0x024
    spare_control5_nor2_1        nor2   read 2 and 5 clear
    spare_control4_nand2_0       nand2  read address 0x000 n
    spare_control4_nand2_2       nand2  read fire n
    spare_grid18_nand2_0         nand2  0x024 and bit
    spare_control5_nor2_2        nor2   read of a set bit
    spare_control5_nand2_1       nand2  rdata[0] term n
    spare_grid18_inv_1           inv    rdata[0] next_n
    spare_control5_nand2_2       nand2  rdata[0] next
    spare_control5_nor2_0        nor2   read of ID
    spare_control5_nand2_0       nand2  rdata[16] term n
    spare_control5_inv_2         inv    rdata[16] next_n
    spare_grid19_nand2_1         nand2  rdata[16] next
    spare_control5_buf4_0        buf4   drop_flagged repeater 1
    spare_stage1_buf4_0          buf4   drop_flagged repeater 2
    spare_grid11_buf4_0          buf4   drop_flagged repeater 3
    spare_stage5_flop_1          flop   drop_flagged_q
    spare_stage5_inv_0           inv    FLAG n
    spare_stage5_inv_2           inv    record_valid
    spare_stage5_oai21_0         oai21  record_valid kept n

The 139 changed nets::

    _000524_, _000528_, _014908_, _014909_, _014910_, _014911_, _014912_, _014913_, _014914_
    _014915_, _014916_, _014917_, _014918_, _014920_, _014922_, _014968_, _015005_, _021763_
    _052914_, _052968_, metal_spare_control1_aoi22_0_Y, metal_spare_control1_inv_1_Y
    metal_spare_control1_nand2_0_Y, metal_spare_control1_nand2_1_Y, metal_spare_control1_nand2_2_Y
    metal_spare_control1_nor2_0_Y, metal_spare_control1_nor2_1_Y, metal_spare_control1_nor2_2_Y
    metal_spare_control2_aoi22_0_Y, metal_spare_control2_inv_1_Y, metal_spare_control2_inv_2_Y
    metal_spare_control2_nand2_0_Y, metal_spare_control2_nand2_1_Y, metal_spare_control2_nor2_0_Y
    metal_spare_control2_nor2_1_Y, metal_spare_control2_nor2_2_Y, metal_spare_control3_aoi22_0_Y
    metal_spare_control3_inv_0_Y, metal_spare_control3_inv_1_Y, metal_spare_control3_inv_2_Y
    metal_spare_control3_nor2_0_Y, metal_spare_control3_nor2_1_Y, metal_spare_control3_nor2_2_Y
    metal_spare_control4_aoi22_0_Y, metal_spare_control4_inv_1_Y, metal_spare_control4_nand2_0_Y
    metal_spare_control4_nand2_1_Y, metal_spare_control4_nand2_2_Y, metal_spare_control4_nor2_0_Y
    metal_spare_control4_nor2_1_Y, metal_spare_control4_nor2_2_Y, metal_spare_control5_buf4_0_Y
    metal_spare_control5_inv_2_Y, metal_spare_control5_nand2_0_Y, metal_spare_control5_nand2_1_Y
    metal_spare_control5_nand2_2_Y, metal_spare_control5_nor2_0_Y, metal_spare_control5_nor2_1_Y
    metal_spare_control5_nor2_2_Y, metal_spare_grid11_buf4_0_Y, metal_spare_grid16_aoi21_0_Y
    metal_spare_grid16_inv_0_Y, metal_spare_grid16_inv_2_Y, metal_spare_grid16_nand2_0_Y
    metal_spare_grid16_nand2_1_Y, metal_spare_grid16_nand2_2_Y, metal_spare_grid16_nor2_0_Y
    metal_spare_grid16_nor2_2_Y, metal_spare_grid17_aoi21_0_Y, metal_spare_grid17_inv_1_Y
    metal_spare_grid17_nand2_0_Y, metal_spare_grid17_nand2_1_Y, metal_spare_grid17_nand2_2_Y
    metal_spare_grid17_nor2_0_Y, metal_spare_grid17_nor2_1_Y, metal_spare_grid17_nor2_2_Y
    metal_spare_grid18_inv_1_Y, metal_spare_grid18_inv_2_Y, metal_spare_grid18_nand2_0_Y
    metal_spare_grid18_nand2_1_Y, metal_spare_grid18_nand2_2_Y, metal_spare_grid18_nor2_0_Y
    metal_spare_grid18_nor2_1_Y, metal_spare_grid18_nor2_2_Y, metal_spare_grid19_nand2_1_Y
    metal_spare_stage1_buf4_0_Y, metal_spare_stage5_inv_0_Y, metal_spare_stage5_inv_2_Y
    metal_spare_stage5_oai21_0_Y, net12815, net12816, net12817, net12818, net12819, net12821
    net12822, net12823, net12824, net12825, net12826, net12827, net12828, net12829, net12830
    net12833, net12834, net12835, net12839, net12871, net13973, net13974, net14009, net14176
    net16694, net16699, net21545, net22468, spare_control1_high, spare_control1_low
    spare_control2_high, spare_control2_low, spare_control3_flop_0_QN, spare_control3_high
    spare_control3_low, spare_control4_high, spare_control4_low, spare_control5_high
    spare_control5_low, spare_grid11_low, spare_grid16_high, spare_grid16_low, spare_grid17_high
    spare_grid17_low, spare_grid18_high, spare_grid18_low, spare_grid19_high, spare_stage1_low
    spare_stage5_flop_1_QN, spare_stage5_low

Tests and own checks
--------------------

The bench's new tests (``drop_registers``, ``drop_directed``, ``drop_meet``, ``drop_resets`` and
``drop_first_access``) run in one entry of ``metal/design.json`` together with ``registers``,
since the design check allows twelve entries and the derivative has twelve. They were written
from the interface without the RTL. Run on 14 changed copies of the patched RTL (scratch copies,
not kept), they failed on 13, among them a copy that counted dropped records in ``FLAGGED``
(caught by ``drop_meet`` alone, in the trial where the held flagged record is taken at the edge
at which the next one is dropped), copies in which either reset alone cleared the bit, one that
ignored the strobes and one that read version 0x0002. The one that passed delays the bit by 8
cycles, which the ports cannot show. In ``drop_directed`` a burst of 93 windows gives 3.000
cycles per record, and its 77 unflagged records leave at the same edges with the bit set.

The bench now ends with exit status 1 after ``BENCH FAIL``. ``make bench-selftest`` inverts one
bit of the first expected record of a copy of the directed cases and passes only on a non-zero
exit status with the failure at window 0; with the former bench it failed (exit status 0). It is
in CI.

``make own-checks-metal`` in the working tree at commit ff3b61c passed every part but the last
case of ``scripts/metal_changes_selftest.sh``, whose expected line still named a spare's pin in
the script's former wording; with the expectation corrected (commit 6912e3a) both cases passed.
The parts that passed: the floorplan and scan
check with ``--spares-used`` (71 spares in use, 68 spare flops on the chains, 16 chains of 992 to
997 flops), SLVT 2.92%, no banned cell, scan shift on all 16 chains of the metal netlist, the
four-state checks of the patched RTL and of the metal netlist, ``scripts/metal_changes.py``, its
selftest, and the footprint against release 1.2's LEF. The four-state check of the metal netlist
first failed on ``scan_out``, unknown in all 48 cycles after the release: in a netlist with
stitched chains it is the last flop of each chain, which no reset sets. The check now leaves it
out on such a netlist and prints ``NOT JUDGED netlist scan_out``.

Not checked here: the mutant draw and the whole sign-off run of the metal database, which the
release run makes (run 023).
