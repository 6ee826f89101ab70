Axinite-DECAP specification
===========================

``decap_slice`` takes the first 128 bytes of each captured packet, walks its
tunnel stack and sends one flow record per packet. The stack can hold Ethernet
with up to two VLAN tags, MPLS, GRE, VXLAN, GTP-U with extension headers,
IPv4, IPv6 and UDP. The record carries the inner five-tuple, up to three
tunnel identifiers (VNI, TEID, GRE key, MPLS label or SPI) and a CRC-32 hash
over them. The probe chip carries eight slices, one per pair of 100GbE capture
ports. The block is built in the ASAP7 PDK for 1.1 GHz and is signed off as
one flat level.

The parse chain is a linear systolic array in the manner of "High-Throughput
String Matching on Reconfigurable Hardware" (section 3.1.2 and chapter 4).
Windows move one way through a chain of identical parse stages, and each stage
keeps its stored pattern in a descriptor SRAM. Ports, registers, descriptors
and records are defined in Axinite-DECAP interface, which takes precedence.

Level, names and modes
----------------------

=======================  ==========================================================
Item                     Name
=======================  ==========================================================
Top module               ``decap_slice``, one flat level
Sign-off configuration   ``signoff/decap_slice.toml``, limits in ``signoff/decap_slice.limits.toml``
ECO configuration        ``signoff/decap_slice_eco.toml``, with the same limits
Size parameter           ``STAGES``, 5 to 7 (section Size)
Core clock               SDC clock ``clk`` on port ``clk``, 909 ps
AXI4-Lite clock          SDC clock ``axil_clk`` on port ``s_axil_aclk``, 1818 ps
Functional mode          ``func``, both clocks at speed, ``scan_en`` and ``test_mode`` at 0
Scan shift mode          ``shift``, both clocks at 10 ns
=======================  ==========================================================

Setup is closed at SS, 0.63 V and 100 C, and hold at both SS and FF, with 5%
OCV derates. Setup uncertainty is 27 ps and hold uncertainty 8 ps. The SRAM
macros have only a typical view and carry a 10% derate. Figures that depend on
them are estimates.

The chip divides ``s_axil_aclk`` from the core clock and brings it to a
separate pin, with rising edges aligned to every second ``clk`` rising edge.
The two clocks are constrained as one synchronous pair, so signals between
them are ordinary timed paths of one ``clk`` period and need no synchronizer.
Their setup and hold uncertainty is raised by the pin-to-pin skew that the
chip must meet (Axinite-DECAP integration notes, section Clocks). Only the two
reset inputs are asynchronous. Each enters its synchronizer under a maximum
delay of 909 ps.

Units
-----

=================================  =======  ==========================================
Module                             Cells    Function
=================================  =======  ==========================================
``ingress_fifo``                   5,000    input register, holding registers, window FIFO, 64-entry side FIFO
``entry_stage``                    3,000    Ethernet and two VLAN tags, outer EtherType class
``parse_stage`` x ``STAGES``       7,400    one header each
``inner_extractor``                5,500    inner IPv4 or IPv6 five-tuple
``flow_hash``                      5,000    CRC-32 of the key, record assembly
``record_output``                  1,600    two-entry output buffer, slot advance decision
``control_regs``, ``class_table``  2,500    AXI4-Lite slave, descriptor staging, class table, counters
=================================  =======  ==========================================

The cell counts are planning estimates at synthesis, per instance. SRAMs,
clock gates and synchronizers stand behind wrappers: ``sram_window``
(fakeram7_64x256), ``sram_descriptor`` (fakeram7_128x64), ``clock_gate``
(ICGx1) and ``reset_sync`` (the kit's asynchronous-reset flop).

Pipeline
--------

The chain advances in slots of three ``clk`` cycles. A global slot counter,
copied into each element to keep its fanout local, marks cycle 0, in which all
descriptor SRAMs are read. Cycles 1 and 2 leave the SRAMs idle, and descriptor
writes from the AXI4-Lite port use them. A window moves one element per slot.
The entry stage loads it from the FIFO (bank A in cycle 0, bank B in cycle 1),
finds the outer EtherType and drives stage 1's address with context 0 and the
EtherType's class.

Parse stage
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The descriptor is read at the address that the previous element drove.
       In parallel the 1,024-bit window is shifted by the running offset, in
       byte steps over 128 places, into the 32-byte header view register.
       Byte steps are needed because ``LEN_MODE`` 1 can give an odd length.
   * - 1
     - The descriptor's places select from the view the flag byte, the length
       field, one or two next-protocol fields and the identifier. For IP by
       version the version nibble chooses the IPv4 or IPv6 places. For a
       GTP-U extension header the next-type byte is taken at the end of its
       first to fourth word, which are fixed places in the view.
   * - 2
     - The fields are matched against the class table, the override and the
       must-be-zero, window and fragment tests are applied, and the class-0 or
       terminal action is taken. The header length is added to the running
       offset, and ``{NEXT_CTX, class}`` is registered as the next stage's
       SRAM address.

The descriptor address is ``{context[2:0], class[3:0]}``, which gives each
stage 128 descriptors. The context is the previous descriptor's ``NEXT_CTX``,
and the class is the table's result after the override. The descriptor format
and the order of the tests are given in Axinite-DECAP interface, sections
Descriptors and The walk.

Class 0 means that no table entry matched. Its action (continue, end the walk
normally, or flag) is a field of the descriptor of the header that holds the
field, and the stage that finds class 0 applies it in its cycle 2. A walk thus
takes one stage for each header that it parses, and a stack whose last header
lies in the last stage ends normally there. Only a further header at the last
stage ends the walk with reason 8. Ordinary traffic such as UDP to port 443,
TCP or ICMP ends on class 0 with the tuple complete.

The transport header needs no stage, because the IP record sets the transport
offset and the extractor takes the ports there. The 5G stack with one
extension header (IPv4, UDP, GTP-U, extension header, inner IPv4) takes five
stages, the inner IPv4 ending on class 0 of the inner protocol list.

The fragment offset of each IPv4 header, including one found by version, and
of each IPv6 fragment header is tested in cycle 2. A non-zero offset ends the
walk normally with ``FRAGMENT`` set, and the extractor then gives no ports.

Class table
~~~~~~~~~~~

The 16 entries are registers in ``class_table``, placed at the middle of the
chain and fanned out to the stages. Each stage holds two 16-entry comparators,
one for the destination port or the single field and one for the UDP source
port. An entry enables the field kinds that it may match (Axinite-DECAP
interface, section Class table), and the lowest-numbered matching entry gives
the class. For UDP the source port is matched only when the destination port
matched nothing. The standard program (Axinite-DECAP standard program, section
Class table) enables the UDP source kind on the entry for port 4500 alone.
Traffic from a tunnel port to an ordinary port (QUIC from 4789 to 443) is then
not decapsulated, and UDP-encapsulated ESP is found in both directions. Kinds
also keep a UDP port from matching an EtherType entry of equal value (34525 is
0x86DD).

Extractor and hash
~~~~~~~~~~~~~~~~~~

The inner extractor takes two cycles. It selects the addresses at the inner IP
offset and the ports at the transport offset from its copy of the window,
checks that the transport header lies inside the valid length, and sets
reasons 9 and 10. The flow hash computes the CRC-32 of the 52-byte key in one
cycle and loads the output register.

Latency and throughput
----------------------

Latency runs from the edge that accepts the last beat to the edge after which
the record is valid, for a window that finds the FIFO empty.

=================================================  ==============================
Step                                               Cycles
=================================================  ==============================
Last beat written to its bank                      1
Wait for the slot in which that bank is read       0 to 3
Entry slot                                         3
Parse stages                                       3 x ``STAGES``
Extractor (2) and hash (1)                         3
Total                                              3 x ``STAGES`` + 7 to 3 x ``STAGES`` + 10
=================================================  ==============================

A two-beat window waits 0 to 2 cycles. A one-beat window has its last beat in
bank A, which is read one cycle earlier in the slot, so it can wait 3. The
latency depends on the arrival phase alone and not on the stack depth.

A last-beat bypass takes the last beat from the input side straight into the
entry stage, which saves the bank write and gives 3 x ``STAGES`` + 6 to
3 x ``STAGES`` + 9. The limit is 30 cycles.

===========  ===============  ===============  ================================
``STAGES``   Without bypass   With bypass      Result
===========  ===============  ===============  ================================
5            22 to 25         not needed       meets the limit
6            25 to 28         not needed       meets the limit
7            28 to 31         27 to 30         meets the limit with the bypass
8            31 to 34         30 to 33         ruled out
===========  ===============  ===============  ================================

Eight stages are ruled out of the requirements' range of 5 to 8, because even
with the bypass the slot wait, the entry slot, 24 stage cycles and the extract
and hash slot leave no cycle for a window that arrives late in its slot. The
bypass is built only if the first synthesis sets ``STAGES`` to 7, and the
latency figure of Axinite-DECAP interface, section Flow record, is then
restated with it.

One record leaves per slot, which is one packet per three cycles
(367 Mpackets/s). The FIFO has two single-port banks. Bank A (two macros side by
side) takes beat 0 and bank B beat 1. Each bank is read in one cycle of a slot
and can be written in the other two. A beat that meets its bank's read cycle
waits in that bank's one-beat holding register while the input register takes
the next beat. Two-beat windows are then accepted at a beat per cycle and
back-to-back one-beat windows at two in three cycles, both faster than the
chain drains. A freed entry is not written before cycle 1 of the slot that
reads it has passed.

When ``m_axis_tready`` is low the chain stops for whole slots. The advance
decision for each slot boundary is registered two cycles ahead and copied down
a register pipeline to each element, and the record already in flight goes to
the second output entry. No multicycle path is needed.

Memories
--------

===========  =================================  ===========  =========================================
Memory       Macro                              Count        Organization
===========  =================================  ===========  =========================================
Window FIFO  fakeram7_64x256, 33.25 x 46.8 um   4            bank A beat 0, bank B beat 1, address is the window index
Descriptors  fakeram7_128x64, 16.72 x 21.6 um   ``STAGES``   one per parse stage, address ``{context, class}``
===========  =================================  ===========  =========================================

The SRAM count is ``STAGES`` + 4. Because the kit ships no model for these
sizes, each wrapper has a behavioural model written for the project.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. A further flop after the synchronizer drives the
synchronous resets and the reset term of the clock-gate enables, so the reset
term of a gate enable changes only at a clock edge. The handshake outputs of
each domain are gated by the synchronizer output of its own reset combined
with that flop. They fall as soon as that reset asserts and rise at the third
edge after release, when the logic behind them has left reset.
All other registers use the synchronous reset, because ASAP7 scan flops have
no reset pin.

``rst_n`` reaches the AXI4-Lite domain through a third synchronizer, on
``s_axil_aclk``, whose second flop is not set by the pin, so the assertion is
synchronized as well as the release. The AXI4-Lite readies, and the gating of
the AXI4-Lite valid inputs that leads to the register writes and their gate
enables, follow its further flop alone. They fall at the second
``s_axil_aclk`` edge after ``rst_n`` falls (the third when the first flop's
output changes within the second flop's setup window) and rise at the third
edge after release. A master that samples the readies up to its port budget
ahead of an edge then sees the same handshakes as the slave.

The assertion of ``s_axil_aresetn`` gates the AXI4-Lite valid inputs at once,
so it reaches the write strobes and the gate enables of the registers that
software writes (the class table, ``DESC_LO`` and ``DESC_HI``) between edges.
The master is in reset with it and an access that it cuts gets no response,
but a gate enable that falls close to an edge can pass a runt pulse to the
register being written.

Gates of state that is cleared by reset are opened by the reset term. The
reset then reaches those registers even when ``m_axis_tready`` holds the
chain. Gates of state that survives reset (class table, ``DESC_LO``,
``DESC_HI``) are never opened by reset. The descriptor SRAMs have no reset.

The behaviour at the ports is defined in Axinite-DECAP interface, section
Resets. Inside the block a reset of one domain alone does the following.

``rst_n`` alone
    The FIFO pointers and side FIFO are cleared, the valid bits of the chain
    and of the output buffer are cleared, and the counters are zeroed. A partly
    accepted window is dropped. The AXI4-Lite domain runs on. It blocks new
    requests while its readies are low, keeps the accesses that it
    has accepted and their responses, and holds a pending descriptor write
    until the core has left reset. The write is then done in the next idle SRAM
    cycles and answered.

``s_axil_aresetn`` alone
    The AXI4-Lite slave returns to idle, accepted accesses are dropped without
    a response, and a descriptor write request that has not reached the SRAMs
    is withdrawn from all stages. The core runs on, and windows and records
    keep moving. Descriptors, class table and staging registers keep their
    values.

Size
----

The number of parse stages drives the size. Counted bottom-up, a parse stage
holds its window register (2,048 cells, each of the 1,024 flops with its
output inverter because ASAP7 flops have only QN), a 1,024-to-256-bit shifter
(about 2,450), the header view register (512), the field selects (1,200), two
class comparators (640) and its carried state. The window registers of the
entry stage, the parse stages and the extractor come to 8 x 2,048 = 16,384
cells at six stages, close to the requirements' estimate of 17,000.

=======================  ==============  ==============  ==============
Estimate at synthesis    ``STAGES`` 5    ``STAGES`` 6    ``STAGES`` 7
=======================  ==============  ==============  ==============
Parse stages             37,000          44,400          51,800
Other units              22,600          22,600          22,600
Total                    59,600          67,000          74,400
=======================  ==============  ==============  ==============

The first synthesis sets ``STAGES`` within 5 to 7 to the value whose placed
cell count comes nearest 52,000. Run 003 of the run records measured 57,299
cells at synthesis (macros included) and 64,712 standard cells as placed at
five stages, against 64,478 and 72,603 at six (run 002). ``STAGES`` is
therefore 5, and the planned size is corrected to 64,712 standard cells as
placed. No logic is added or removed to reach a size.
With five stages a stack deeper than five headers after Ethernet is flagged
with reason 8.

Floorplan
---------

Core area
~~~~~~~~~

At six stages the standard cells take about 10,400 um2 at placement (15,000
scan flops at 0.36 um2, the rest at about 0.085 um2, and repair buffers). The
macros take 8,391 um2 (4 x 1,556 and 6 x 361). At 48% utilization the core is
about 39,100 um2, and at 4:1 the outline is about 395 x 99 um. The long edges
face north and south and abut the sibling slices. They carry no pins. The
outline was recomputed from the first synthesis and is frozen at RTL freeze.

At five stages the first synthesis gave 7,433.5 um2 of standard cells and
8,030.2 um2 of macros, so 48% gives a core of 32,137 um2. The core height is a
whole number of 2.16 um steps (eight rows and 45 M4 tracks), which makes it
354.24 x 90.72 um, and the die keeps 4:1 with the west and east margins taking
up the rounding: 380.16 x 95.04 um, or 36,130 um2 (run 003 of the run records).

Bands
~~~~~

Data flows from west to east. The bands below are as built at five stages
(run 004), with x in die coordinates.

West, x 0 to 188 um
    The FIFO row along the south edge, from x = 27.0 um to 188.1 um. Above it
    the input register near the stream pins, the holding registers, FIFO
    control and side FIFO, the entry stage, and stage 1, whose descriptor
    macro stands at the north edge at x = 170.4 um, over the east end of the
    FIFO row. The AXI4-Lite slave lies in the north-west corner next to its
    pins.

Middle, x 188 to 307 um
    Stages 2 to 5 in chain order, one column of about 30 um each. The class
    table lies at the middle of the chain, and the window bus runs east along
    the centre line.

East, x 307 to 380 um
    Extractor, hash and record output (60 um of core), with the record pins on
    the east edge.

The west band is set by the FIFO row. The four FIFO macros stand in one row as
two mirrored pairs (MY beside R0), with their pins facing each other across
one channel of 14 um per pair, and the row stands back 14 um from the core's
west edge so that the stream pins can use the whole edge. The row is
14 + 4 x 33.25 + 2 x 14 = 175 um long. Two FIFO macros can't be stacked,
because 2 x 46.8 um is taller than the core.

Each descriptor macro stands at the north edge of its stage column with its
pins toward the stage's descriptor register. A column of about 30 um leaves
no 14 um channel beside a 16.72 um macro, so stages 2 and 3, and stages 4 and
5, stand back to back (MY beside R0), and each pair has its pins facing out.
Rows beside a macro are never shorter than 14 um, because such rows get no
taps and each cell must lie within 30 um of a tap: the tap step drops shorter
row pieces, so the pin channels between macros hold no rows, and they carry
placement blockages. Between the FIFO row and stage 1's descriptor macro,
90.72 - 46.8 - 21.6 = 22.3 um of core are left.

Pins
~~~~

The clock, reset and AXI4-Lite pins stand at the north end of the west edge,
followed by the test inputs, and the stream pins take the middle and south of
that edge. The record pins take the middle of the east edge, beside
``scan_out``. Pins are placed on every second track of a horizontal layer,
which gives 95.04 um / 96 nm = 990 places on M4 and 95.04 um / 128 nm = 742 on M6.

======  =====  =========  =========  ======  ==============================================
Edge    Pins   M4 places  M6 places  M4 use  Contents
======  =====  =========  =========  ======  ==============================================
West    708    990        742        72%     580 stream, 106 AXI4-Lite, 4 clock and reset, 18 test
East    530    990        742        54%     514 record, 16 ``scan_out``
======  =====  =========  =========  ======  ==============================================

Signals are routed on M1 to M7. M8 and M9 carry only power.

Power grid
----------

The grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh. The
macros' supply pins are M4 stripes, and an M5 strap of each rail crosses them
every 1.35 um. Each rail is fed only at the chip's bump sites given in Axinite-DECAP
integration notes, section Power, and each bump is modelled as the points on
the M9 straps under its pad. Sign-off adds 2 mW for each descriptor macro and
4 mW for each FIFO macro to the power of the workload run.

The limit is a static drop of 3% on each rail, which is 21 mV at the typical
corner of 0.7 V. The FIFO row sets the grid:

* A FIFO macro draws 4 mW on 1,556 um2, which is 2.6 W/mm2.
* Each bump of a rail serves about 50 x 50 um. Over the FIFO row that tile
  holds about 6.4 mW of macro power, or 9.2 mA at 0.7 V.
* The effective resistance from a bump's feed points to the farthest macro
  supply pin in its tile must therefore stay below 21 mV / 9.2 mA = 2.3 ohm
  before any logic current is added.
* A descriptor macro adds 2 mW, a third of that, to the tile that holds it.

M8 is denser over the FIFO row for this reason, and over the descriptor row
along the north edge. M9 has a strap of each rail every 10.8 um, so that every
16 um pad lands on at least one strap of its rail, and each rail's M7 straps
lie under its M9 straps, so that a bump's current steps straight down to M7.
In the first routed layout (run 004 of the run records) the drop was 2.96% on
VDD and 2.29% on VSS, both worst at the descriptor SRAM of stage 2, where VDD
had no M8 strap over the SRAM and ran along M8 from M9 to M7. With the grid
above, run 007 measured 1.51% on VDD and 1.29% on VSS.

Clock structure
---------------

``clk`` enters at the north end of the west edge and drives a trunk along the
centre line of the strip, from which each band and stage column is fed. The
SRAM clock pins hang on the register tree, not on a separate macro tree, so
each SRAM and the registers around it share their branch. ``axil_clk`` enters
beside ``clk`` and drives a small tree over the north-west corner. Its latency
is balanced to that of ``clk`` there, because paths between the two clocks are
timed as synchronous.

Window, view and stage registers are gated by their load enables through
``clock_gate``. ``scan_en`` opens all gates in shift. The reset term of each
gate is described in section Resets.

Scan
----

The design has 16 scan chains of 844 to 847 flops at five stages, stitched by
placement from ``scan_in`` on the west edge to ``scan_out`` on the east edge.
A chain that crosses from ``axil_clk`` to ``clk`` has a lockup latch at the
crossing. The reset synchronizers are the only flops left off the chains,
because ``test_mode`` bypasses them. ASAP7's scan flop has only QN, and the
chains invert. The shift simulation allows for it. ``scan_en`` reaches all
scan flops and clock gates and is distributed by a buffer tree.

Kit update
----------

The kit update bans XOR2x1, XNOR2x1 and FAx1 in every Vt and all SLVT
flip-flops, and raises the capacitance of M2 to M5 by 8%. The hash alone would
hold some 4,000 to 6,400 XOR2x1 and XNOR2x1 cells and the class comparators
1,800 more, against 12% of 52,000, or 6,240 changed instances, for the whole
ECO. The banned cells are therefore on the dont-use list of synthesis and of
every repair step from the first run. This costs no area, because XOR2x2 is
narrower than XOR2x1. The project's banned-cell check fails any layout that
contains one. SLVT cells are held to at most 25% of the cells.

The ECO applies the ban and the added capacitance by script from the installed
kit, shows that no banned cell remains, and spends its allowance on the timing
that the wire change costs. In run 008 of the run records it found no banned
instance, the wire change cost about 5 ps of setup slack at SS, and one cell was
resized.

Release 1.1: flow key selection
-------------------------------

Release 1.1 makes the flow key programmable through ``KEY_FIELDS``
(Axinite-DECAP interface, section Key selection). Only the key-select database
has it. The signed-off and kit-update databases of release 1.0 are rebuilt from
the frozen RTL as before, and at the power-up value 0x1F3F the key-select
database gives their ``HASH``. The change was made as a netlist edit on the
kit-update database, with the kit update in force, and not by synthesizing the
design again. Flat synthesis renames and regroups the CRC trees, so a new
netlist would change far more of the layout than the 2% of its instances that
the change may touch. The patched RTL is synthesized only as the reference of
the equivalence proof.

``KEY_FIELDS`` sits at the AXI4-Lite slave in the north-west corner, as eleven
scan flops on ``s_axil_aclk`` behind two clock gates, one for each byte lane.
Each gate's enable includes the reset term, so the register loads 0x1F3F while
both synchronized resets on ``s_axil_aclk`` are asserted and keeps its value
through either reset alone. Its write decode and read leg are added beside the
slave's own, and the read leg also gives the ``ID`` register its new version.

The selection is applied where the key register loads, in the extractor's
cycle. Each of the 408 key flops that are not constant takes its bit through an
AND2 with its field's select line, and for an identifier slot the select line is
decoded from the slot's kind in the same cycle. The key register therefore
holds the selected fields and the CRC trees read it as before. A second register
of the 408 bits as they came (``record_fields_q``) feeds the record, so the
record's fields are unchanged. The two registers are loaded at the same edge
from the same value of ``KEY_FIELDS``, so a record never mixes two selections.

Axinite-DECAP architecture (section Release 1.1: programmable flow key, by
functional ECO) put masking gates on the trees' inputs instead. At SS with the raised
wire capacitance, the hash's 64 ends had +24.9 ps of setup slack on the
kit-update database (place-and-route timer, about 10 ps more pessimistic than
sign-off), and 87 of the 408 key bits had less than 50 ps, so a gate of 40 to
60 ps on every tree input would not fit. The key flops' data inputs had 191 ps
or more. Masking ahead of the key register costs a copy register of 408 flops,
but it puts no gate on the hash paths.

The copies have a clock of their own under the key register's clock gate: one
root buffer on the gate's output and one leaf buffer beside each of the ten
leaves of the key flops. Driving the copies from the key flops' leaves, or ten
more leaf buffers from the gate, delayed the key flops' clock by 19 to 24 ps
and cost the hash as much. In each scan chain the copies of its key flops stand
together, in chain order, ahead of its first key flop, and the register follows
a data flop of the slave in the ``s_axil_aclk`` section of its chain. No lockup
latch was added.

.. list-table:: Cells of the edit (run 012)
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells
   * - Copies of the key fields
     - 408 scan flops
   * - Masking gates ahead of the key flops
     - 408 AND2
   * - Inverters for record loads behind an odd number of inverters
     - 395
   * - ``KEY_FIELDS`` with its write decode, read leg and slot decode
     - 11 scan flops, 2 clock gates, 118 gates
   * - Clock buffers of the copies
     - 11
   * - Repair: buffers on the select lines (36) and hold buffers (116)
     - 152
   * - Repair: cells resized or given another threshold voltage
     - 23

Release 1.2: the six-stage derivative
-------------------------------------

``decap_slice6`` walks six layers with ten SRAM macros, the size that the
requirements plan. It has release 1.1's function, ``KEY_FIELDS`` included, and
``ID`` bits 7:0 read 6. Ports, clocks, modes, port budgets, throughput, the
latency limit and every other limit are those of ``decap_slice``. Latency is
3 x 6 + 7 to 3 x 6 + 10 cycles, 25 to 28, for every depth.

Sources
~~~~~~~

The derivative is built from a copy of the frozen sources in
``build/slice6/src``, with the patches of ``eco/`` applied first and those of
``slice6/`` after them. ``slice6/rtl.patch`` renames the top file to
``decap_slice6.sv`` with ``STAGES`` = 6 and adds the second class table below,
and ``slice6/tb.patch`` makes the three testbenches instantiate
``decap_slice6``. The cases are generated at six stages in the copy, and
``slice6/design.json`` describes it. The frozen RTL, ``eco/`` and the flow as
the released databases use it are left as they are, and ``make signoff``
compares the DEF files of runs 007, 008 and 012, and the derivative's of run 015, with their
recorded checksums.

The layout settings of the derivative are in ``flow/slice6.tcl``, which the
flow reads when the make variable ``FLOW_VARIANT`` names it. The kit update is
in force from the first synthesis. Its banned cells are on every dont-use list,
and the wire values of the flow, its extraction and the three sign-off corners
use the raised capacitance of M2 to M5 that ``make eco-kit`` writes from the
installed kit.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis gave 66,698 cells, with 8,557.7 um2 of standard cells and
8,391.3 um2 of macros (4 x 1,556.1 and 6 x 361.2). At 48% this is a core of
35,310 um2. Its height is the nearest whole number of 2.16 um steps to the
height of a 4:1 core, 43 steps or 92.88 um, and its width is then 176 steps or
380.16 um. The die is 4:1 with the margins taking up the rounding: 2.16 um to
the north and south, so 97.20 um high, and 4.32 um to the west and east, so
388.80 um wide. The outline is fixed at these figures, and the derivative's
locked limits hold it as a goal of at most 37,792 um2. With the second class table, synthesis gives 68,262 cells, and
the rule would now give a die of 397.44 x 99.36 um. The outline stays.

.. list-table:: Cells by unit (run 015)
   :header-rows: 1

   * - Unit
     - First synthesis
     - Final synthesis
     - As placed, final layout
   * - ``g_stage[1]`` to ``g_stage[6]``
     - 6,111 to 7,504, 41,791 in all
     - 5,441 to 7,636, 42,504 in all
     - 6,970 to 8,448, 47,821 in all
   * - ``u_class_table``, ``u_class_table_east``
     - 937
     - 945 and 848
     - 1,344 and 1,238
   * - ``u_ingress``
     - 5,597
     - 5,602
     - 10,462
   * - ``u_extractor``, ``u_hash``, ``u_output``
     - 7,800, 1,791, 5,717
     - 7,801, 1,794, 5,718
     - 8,356, 2,170, 6,406
   * - ``u_control``, ``u_entry``, resets and top
     - 2,012, 488, 19, 546
     - 2,005, 478, 19, 548
     - 2,430, 504, 43, 1,170
   * - Total
     - 66,698
     - 68,262
     - 81,944

The plan expected about 80,000 cells as placed. The locked ceiling is 104,000
cells at synthesis, with a size ratio of 1.0.

Floorplan
~~~~~~~~~

The bands of release 1.0 stay, with one more stage column. The FIFO row takes
175.1 um along the south edge in the west, so stages 2 to 6 share 138.6 um up
to the 60 um east band, 27.7 um a column. A column that narrow leaves no 14 um
channel beside a 16.72 um descriptor macro, and release 1.0 placed such
macros back to back in pairs, which put two SRAMs under one bump. Here the six
descriptor macros stand in one row along the north edge at a pitch of
32.4 um, three pitches of the M7 and M9 straps of each rail, so that every
macro has the same straps over it and a 15.7 um channel with rows beside it.
The row is centred on the columns of stages 2 to 6, each macro within 9.4 um of
its column's centre, and stage 1's macro stands one pitch to the west over the
FIFO row. The bump map is laid out anew on this outline at release 1.0's pitch
and pad size (``signoff/bumps6.toml``, written by ``make slice6-bumps``).

The two flops of each reset synchronizer are placed beside their reset pin
after global placement. The placer had put the core synchronizer's second flop
163 um into the die, next to the register that drives the synchronized reset,
and the port's 455 ps budget plus the tree's 363 ps mean latency left 91 ps of
the 909 ps maximum delay for the wire. The path missed by 7.3 ps at sign-off
on the first layout. The port buffers of ``rst_n`` and ``s_axil_aresetn`` are
kept, because repair had taken out that of ``rst_n`` on the first layout and
took out both once their flops stood at the pins.

Class table copy
~~~~~~~~~~~~~~~~

Stages 4 to 6 match against a second class table (``u_class_table_east``),
loaded by the same writes as the first. Reads of ``CLASS`` registers return
the first table. The first placement had the class match into the next
stage's walk register at -79.3 ps (stage 4 into stage 5) and the table's
entries into a walk register at -25.9 ps, with the table in the middle of the
chain about 70 um from stages 1 and 6. With the copy the same paths read
+24.9 and +35.4 ps at placement, and the worst of them at sign-off is
+23.9 ps.

The record-ready path from ``m_axis_tready`` to ``u_control.flagged_count``
had +101.0 ps at the first placement and +49.5 ps at the first sign-off timing
of the routed layout, so the counters count in the record's cycle as in
``decap_slice``. It reads +49.0 ps at placement and +97.4 ps at sign-off on the
final layout.

Input register clock
~~~~~~~~~~~~~~~~~~~~

The stream inputs have a minimum input delay of 0 ps from the port budgets'
reference register, and the input register behind its clock gate was clocked
38 ps after it at FF on the first layout. Without a change, about 1,994 of the
5,256 hold buffers stood between the stream pins and the input register (a trial
layout of run 015, counted by an earlier form of the count below). The
clock-tree step moves that gate's clock input to the free-running net that
brings its 586 registers nearest the mean early arrival scaled by the derates
(0.95 / 1.05), so that their late arrival meets the reference's early one. The
net chosen brings them 10 ps earlier, and the stream inputs then take 1,126
hold buffers, 4,731 in all (``scripts/hold_buffers.py`` on the routed DEF of
run 015; release 1.0's signed-off layout has 1,658 of 5,402). Hold is repaired in both modes with the test ports
free, as in release 1.0.

The 16 scan chains hold 984 to 993 flops each.

Release 1.3: power recovery on the six-stage derivative
------------------------------------------------------

Release 1.3 is a new revision of ``decap_slice6`` with release 1.2's function
at every port in every cycle, its register map, outline, pins and bump map, and
less power on the same workload. The targets are the project's own and stand as
goals in ``signoff/decap_slice6.toml``.

.. list-table:: Power targets
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 015)
     - Release 1.3
   * - ``power_mw - 28.0``, the slice less the fixed macro figures
     - 49.37 mW
     - at most 44.43 mW
   * - ``power_mw - macro_power_mw``, standard cells and clock network
     - 17.88 mW
     - at most 16.09 mW
   * - ``leakage_power_mw`` at the typical corner
     - 1.347 mW
     - no higher
   * - standard-cell leakage at SS 100 C (``make slice6-power``)
     - 0.465 mW
     - no higher

The breakdown of release 1.2 (run 018, ``scripts/power_breakdown.py``) puts
29.67 mW in the SRAM clock pins, 9.24 mW in the registers, 3.47 mW in clock
buffers and gates, 4.33 mW in the other logic, 0.51 mW in hold buffers and
1.35 mW in leakage. Each measure below has the saving that was expected before
its layout was judged. The measured savings are in the run records.

.. list-table:: Measures and expected savings
   :header-rows: 1

   * - Measure
     - Where
     - Expected saving
   * - A clock gate in front of each SRAM macro, opened by its chip enable
     - ``slice6/sram_gate.patch``, clock-tree step
     - 11.9 mW of the descriptor macros' 17.8 mW (read in one cycle of three
       at most), 5.9 mW of the banks' 11.9 mW (half their cycles or fewer),
       0.15 mW of the ten SRAM clock buffers
   * - Clock gates on register enables from three bits up, none behind the
       RTL's own gates
     - synthesis settings of the derivative
     - 0.8 mW: 512 side-length bits, 192 side-flag bits and 128 counter bits
       clocked in every cycle at 1.3 uW a bit, less about 0.1 mW of gates
   * - Leaf buffers of the tree sized to their load
     - clock-tree step
     - 0.4 mW of the clock buffers' 1.05 mW of internal power
   * - Spare setup slack given to smaller cells before routing
     - clock-tree step
     - 0.1 mW of the 4.3 mW in other logic
   * - LVT to RVT after the route repair, 15 ps of setup kept
     - recovery stage
     - leakage only, a few hundredths of a mW at TT
   * - The routed hold repair keeps its margin without padding the ends that
       already meet it
     - route stage
     - about 700 hold buffers, 0.03 mW
   * - A row of tap buffers for the stream input register's gate
     - clock-tree step
     - about 1,700 hold buffers on the stream inputs, 0.1 mW

Sizing the leaf buffers and giving spare setup slack to smaller cells were
tried and taken out, and the last two rows were added after those trials
(run 019).

The fakeram model charges its clock pin at every edge whether the macro is
enabled or not, so gating its clock saves the whole charge. A real macro with a
chip enable draws less on a disabled edge, and would save less than these
figures show.

SRAM clock gates
~~~~~~~~~~~~~~~~

``slice6/sram_gate.patch`` puts a ``clock_gate`` in front of each macro in
``sram_window`` and ``sram_descriptor``, enabled by the macro's own chip
enable, with its test enable tied low, because the macros are not on the scan
chains. A macro acts on a clock edge only with its chip enable high, so the
gate changes nothing at its pins. The patched wrappers are proved equal to
release 1.2's at every output in every cycle (``make sram-gate-proof``). The
clock-tree step takes each gate off the clock net while the tree is built,
moves it to its macro's clock pin, sizes it to ``sram_gate_cell``
(ICGx4), and hangs it on the register tree like the buffers of ungated
macros. The ICGx1 that synthesis keeps drove the pin at a slew of 403 ps.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Synthesis turns enables of three or more register bits into clock gates
(``flow/slice6_synth.tcl``), except behind the gates that the RTL places. The
scan step joins their test enables to ``scan_en`` where they drive scan flops,
so that every chain shifts. Sign-off's equivalence and RTL checks cover the
gates.

Pins and footprint
~~~~~~~~~~~~~~~~~~

The pin placer follows the netlist, so a new synthesis moves the pins. The
derivative places its signal pins from ``slice6/pins_1.2.tcl``, written by
``scripts/def_pin_shapes.py`` from release 1.2's DEF, and
``make slice6-footprint`` compares the new LEF's outline and pin shapes with
``slice6/footprint_1.2.txt``, written by ``scripts/lef_footprint.py`` from
release 1.2's LEF. The bump map is release 1.2's.

Release 1.4: spare cells and a metal-only change
------------------------------------------------

Release 1.4 makes the derivative ready for a change of function that touches
only the via and metal masks, and then makes one. The tape-out revision of
``decap_slice6`` has release 1.3's RTL, function, register map, outline, pins
and bump map, with groups of spare cells placed and tied off. The metal-only
database ``decap_slice6_metal`` wires the ``RECORD_CONTROL`` register of the
interface onto those spares and changes nothing else in the base layers.

Spare plan
~~~~~~~~~~

The mix and count follow the changes that a metal fix in this block would most
likely need, at three places.

.. list-table:: Changes that set the plan
   :header-rows: 1

   * - Place
     - Typical change
     - Gates
     - Flops
   * - AXI4-Lite register block (west edge, north end)
     - A read-write bit with the reset rule of ``KEY_FIELDS``: the write
       decode of the held or the incoming address, the write and strobe
       select, the reset rule and hold, and the read decode merged into the
       read register
     - about 50
     - 1 a bit
   * - Output stage (slot and record control)
     - A condition on a record's entry into the output buffer or on a counter
       enable
     - 4 to 8
     - 0 or 1
   * - Class lookup and descriptor decode of each stage
     - A forced class or terminal flag for one context and class, from a
       7-bit address compare merged into the decode
     - 8 to 10
     - 0 or 1
   * - Anywhere
     - A polarity, a missing term, or a hold fix on a rewired path
     - 1 to 4
     - none

One group holds the cells below, all RVT since every flavour of a cell has the
same footprint. No cell that the kit update bans is a spare. The flops are the
scan flop that the flow uses for every register (SDFH, which has no reset), so
a reset for logic built on them comes from spare gates.

.. list-table:: Group mix
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use
   * - flop
     - SDFHx1
     - 2
     - a new register bit, on the scan chains
   * - nand2, nor2
     - NAND2xp5, NOR2xp33
     - 3 each
     - decode and merge terms
   * - inv
     - INVx1
     - 3
     - polarity, and the true output of a flop, which has only QN
   * - aoi21, oai21, aoi22
     - AOI21xp5, OAI21xp5, AOI22xp5
     - 1 each
     - a select or a merge in one cell
   * - buf2, buf4
     - BUFx2, BUFx4
     - 1 each
     - a long rewired net
   * - delay
     - HB2xp67
     - 1
     - hold on a rewired path
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 1 each
     - the group's own ties

Groups are placed after global placement, by ``flow/spares.tcl`` with the
settings in ``flow/slice6.tcl``, and detailed placement legalizes them with the
rest. A grid of 10 columns and 3 rows over the core (38.0 x 31.0 um) gives one
group at each point that is not on a macro or its halo, which leaves 21. Five
groups stand 10 um apart in a row through the AXI4-Lite slave's registers (60
gates against the 50 that a register bit needs), two through the output
stage's valid, entry gates and the hash stage's valid register, and one beside
the class-lookup and descriptor-decode registers of each stage. That is 34
groups of 19 cells: 646 cells (0.8% of the cells) with 68 flops, and 60.5 um2
(0.55% of the standard-cell area).

Every input of a spare gate is tied to its group's tie-high (NAND2, AOI21,
AOI22) or tie-low (the rest), and outputs are open. Spare gates, ties and the
tie nets are ``dont_touch`` through every repair. Spare flops are connected as
the scan replacement connects every flop: the clock net (``s_axil_aclk`` for
one flop of each AXI4-Lite group, ``clk`` for the others), ``scan_en`` on the
scan enable and, until the chains are stitched, on the scan input, with the
data input on the tie-low. They are not ``dont_touch``, because a held flop
stops the clock-tree builder. The scan step stitches them into the 16 chains
like every other register, so that a flop taken into use stays scanned. They
are clocked in every cycle, so their clock power is part of the revision's
figure.

``scripts/floorplan_check.py --spares`` prints the count, mix, area and the
distance from each of the three places to its nearest group of each kind, and
checks the connections of every spare.

Metal-only change: RECORD_CONTROL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``decap_slice6_metal`` adds ``RECORD_CONTROL`` (the interface's sections
Register map and Dropping flagged records). ``metal/rtl.patch``, applied by
``make slice6-metal-src`` after the derivative's patches, gives the function:

* ``control_regs`` holds ``drop_flagged`` on ``s_axil_aclk``. It is written at
  the edge that completes a write to word address 0x009 with ``WSTRB[0]`` set,
  takes 0 while both synchronized resets are asserted (the rule of
  ``KEY_FIELDS``), and is read at 0x024. ``ID`` bits 31:16 read 0x0003.
* ``record_output`` registers the bit on ``clk`` (``drop_flagged_q``) and judges
  a record at the phase-2 edge of its slot, where it would enter the two-entry
  output buffer: with the registered bit set and the record's ``FLAG`` (record
  bit 32) set, the record does not arrive, so it takes no entry, no ``m_axis``
  transfer and no count. Records in the buffer are not judged again.

The register on ``clk`` gives the wire from the register block at the west end
to the output stage a cycle of its own. Without it the first edit missed setup
by 246 ps at SS from the drop bit to ``m_axis_tvalid`` (run 022). The bit is
otherwise read as the key masks are, because ``s_axil_aclk`` is divided from
``clk`` with rising edges aligned.

The layout is changed in metal alone. ``make slice6-metal-synth`` synthesizes
the patched sources, and ``scripts/metal_edit.py`` checks that the only
register that this adds is the drop bit. The script then maps the change onto
free spares of the tape-out revision, each gate on the nearest free spare of
its kind to the cells that drive its inputs, with at most eight cells from a
group and none from a group within 4 um of a macro:

* write decode: the held and the incoming address compared with 0x009, the
  write fire of the slave, the strobe and data bit selected from the held or
  the incoming beat (``s_axil_awready`` and ``s_axil_wready`` carry the reset
  gating of the valid inputs);
* the drop bit on a spare flop of an AXI4-Lite group, whose data input takes
  the reset rule and the hold term, and whose clock, scan enable and scan
  input stay as the tape-out revision has them;
* read: the read address compared with 0x024 and 0x000, merged into the data
  inputs of ``s_axil_rdata[0]`` and ``[16]`` by a NAND with their old input;
* output stage: the bit crosses the die through three spare BUFx4 into a spare
  flop of ``clk`` beside the output stage, and an OAI21 with two inverters takes
  the drop term off the hash stage's valid where it enters the output stage's
  entry logic.

Port inputs are tapped after the hold buffers that the tape-out's repair put
near the register block, so that the new paths see their delay. The edited
netlist is proved equal to the patched synthesis, register by register, before
routing (``make slice6-metal-edit``), with the spare flop named as the drop
register for the pairing and the unused spare flops taken as buffers on their
chains, since they feed scan inputs alone.

``flow/metal_route.tcl`` makes every net but the changed ones special, with
its wiring as fixed shapes, routes the changed nets on M2 to M7, and splices
their wiring into the edited DEF (``scripts/def_splice.py``), which then must
differ from the tape-out DEF in the changed nets alone. A net whose pins change
loses all its wiring and is routed again. The sign-off ``frozen`` check holds
``base_layers``, ``pins`` and ``outline`` against the tape-out DEF, and
``scripts/metal_changes.py`` lists the spares used, the nets and the masks that
changed, and fails on any cell that differs.

RTL freeze
----------

The RTL is frozen from run 004 on, with ``STAGES`` = 5 and the outline that 48%
starting utilization gives at 4:1: a die of 380.16 x 95.04 um (36,130 um2) and a
core of 354.24 x 90.72 um (32,137 um2). A later change of the RTL needs a reason
from a report, a review or a failing test, and keeps this outline.

