Axinite-DECAP integration notes
===============================

``decap_slice`` is one of the eight decapsulation slices of the probe chip.
Its outline is a strip of 380.16 x 95.04 um (4:1), fixed at RTL freeze. The
header windows come from the port aggregator at the west edge, and the flow
records leave at the east edge for the flow table one slice away. The
AXI4-Lite port, both clocks and both resets enter at the north end of the west
edge. Ports and registers are defined in Axinite-DECAP interface, and the
internal structure in Axinite-DECAP specification.

Abutment and pins
-----------------

The long edges face north and south and abut the sibling slices. They carry no
pins, and all signals enter or leave on the west or east edge. Pins lie on M4
and M6 at the die's edge. The exact place of every pin is the one in the LEF
view, and the chip must keep it.

==========  ====================================================================
Edge        Pins, from north to south
==========  ====================================================================
West        ``s_axil_*`` with ``clk``, ``s_axil_aclk``, ``s_axil_aresetn`` and
            ``rst_n`` (83.0 to 94.3 um), then ``s_axis_*`` (23.4 to 75.8 um),
            then ``scan_en``, ``test_mode`` and ``scan_in[15:0]`` (0.7 to
            10.0 um)
East        ``m_axis_*`` with ``scan_out[15:0]`` among them (27.2 to 75.3 um)
==========  ====================================================================

Signals inside the block are routed on M1 to M7, and M8 and M9 hold the block's
power mesh. No chip wiring may be routed over the block.

Port timing
-----------

The budgets below are the chip's side of each path, in and out, counted from
the mean clock arrival at the block's port registers. The block uses the rest
of the period. Minimum delays are 0 ps. An input must not change before the
clock edge, and an output does not change before it.

===========================  ===================================  ============  ===========  =================  =====
Interface                    Ports                                Clock         Chip's side  Driver             Load
===========================  ===================================  ============  ===========  =================  =====
Header windows in (west)     ``s_axis_*``                         ``clk``       360 ps       BUFx2_ASAP7_75t_R  4 fF
Flow records out (east)      ``m_axis_*``                         ``clk``       410 ps       BUFx4_ASAP7_75t_R  20 fF
AXI4-Lite (west, north end)  ``s_axil_*``                         ``axil_clk``  900 ps       BUFx2_ASAP7_75t_R  10 fF
Other ports in ``func``      ``clk``, ``rst_n``, test                           455 ps       BUFx4_ASAP7_75t_R  10 fF
AXI4-Lite clock and reset    ``s_axil_aclk``, ``s_axil_aresetn``                455 ps       BUFx2_ASAP7_75t_R  10 fF
Every port in ``shift``      all                                  10 ns         2.5 ns       BUFx4_ASAP7_75t_R  10 fF
===========================  ===================================  ============  ===========  =================  =====

This leaves the block 549 ps on the stream port, 499 ps on the record port and
918 ps on the AXI4-Lite port, less the clock uncertainty. The 410 ps on the
record port assume that the flow table lies one slice away from the east edge.
The reset inputs are asynchronous and reach their synchronizers within 909 ps
of the pin.

Clocks
------

``clk`` runs at 909 ps. The chip divides ``s_axil_aclk`` (1818 ps) from it and
brings it to a separate pin beside ``clk``, with rising edges aligned to every
second ``clk`` rising edge. The block does not depend on which ``clk`` edges
are the aligned ones. ``clk`` is timed with a BUFx4_ASAP7_75t_R driver, and
``s_axil_aclk`` with a BUFx2_ASAP7_75t_R driver, like the other AXI4-Lite
inputs.

The rising edges of ``clk`` and ``s_axil_aclk`` may differ by at most 20 ps at
the block's pins, at every corner, and the chip must meet this. The block's
constraints add the 20 ps to the setup and hold uncertainty of paths between
the two clocks, which gives 47 ps for setup and 28 ps for hold on those paths.

In ``shift`` both clock pins carry the 100 MHz shift clock.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are asynchronous and active low. Either may
be asserted at any time and is released through a synchronizer in the block.
The ports of a domain accept transfers again from the third rising edge of its
clock after its reset rises. Each reset acts alone as follows, and Axinite-DECAP
interface, section Resets, gives the full effect.

==================  ===========================================================
Reset low           Effect
==================  ===========================================================
``rst_n``           The stream ports stop at once, windows in flight and the
                    output record are dropped, and no new AXI4-Lite access is
                    accepted after the second or third rising edge of
                    ``s_axil_aclk`` after the fall. Accesses accepted up to
                    that edge are answered.
``s_axil_aresetn``  Every AXI4-Lite ready and valid output falls, and accepted
                    accesses are dropped without a response. The stream ports
                    go on.
==================  ===========================================================

Descriptors, the class table and the staging registers keep their values
through either reset. In the key-select database ``KEY_FIELDS`` keeps its value
too, and takes its power-up value 0x1F3F while both synchronized resets are
asserted, as does ``RECORD_CONTROL`` (0) in the metal revision. At power-up both
resets must therefore be low together for at least two rising edges of
``s_axil_aclk``, with both clocks running. A reset of one domain alone leaves
the flow key as software set it, so the flow table sees no flow under two keys,
when it begins at least three rising edges of ``s_axil_aclk`` after the other
reset rises. A reset pin that falls less than three rising edges of
``s_axil_aclk`` after the other one rises may also give ``KEY_FIELDS`` and
``RECORD_CONTROL`` their power-up values, because the other synchronized reset
is still asserted then.

The port aggregator and the flow table must be reset with ``rst_n``. A window
cut by a core reset cannot be told from a one-beat window, so the aggregator
must start again at the first beat of a window. The flow table must discard a
record that was valid when the reset fell, because ``m_axis_tvalid`` falls at
the reset without a handshake.

The AXI4-Lite master has these obligations:

* While ``rst_n`` alone is low, no new access is accepted after the second or
  third rising edge of ``s_axil_aclk`` after it falls, and the master holds
  its requests until the ready outputs rise. It must keep taking the responses
  of accesses accepted up to that edge, which the ready outputs show it as
  they stood 900 ps ahead of each edge. A descriptor write is answered only
  after it has landed, which is after ``rst_n`` is released. A time-out in
  the master must allow for the longest core reset.
* While ``s_axil_aresetn`` is low, the master must itself be in reset and
  drive its valid outputs low. Accesses outstanding at the reset get no
  response and must be taken as lost. A descriptor or class-table write that
  was not answered may or may not have taken effect, and software writes it
  again. Writing the same value again changes no record.
* After power-up, software writes all 16 class-table entries and all
  descriptors that a window can reach, in all stages, before traffic starts.
  Neither has a reset value, and both keep their contents through a reset of
  either domain.
* In the key-select database, software writes ``KEY_FIELDS`` before traffic
  starts if it wants another key than that of release 1.0 (0x1F3F). A later
  write is in force for every window whose last beat is accepted at or after
  its write response, so the flow table must expect the key to change at one
  point in record order.

Power
-----

Each rail is fed only at the chip's bump sites. The block assumes a bump every
50 um for each rail, with a 16 um pad, and in sign-off each bump is modelled
as points every 2 um along the block's M9 straps under its pad. The assumed
sites, in the block's coordinates with the die's lower left corner at the
origin, are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
   * - VDD
     - 12.5 + 50 *i*, below the die's width
     - 22.5 and 72.5
   * - VSS
     - 37.5 + 50 *i*, below the die's width
     - 22.5 and 72.5

The feed points stand in the block's sign-off configuration, generated from
the power grid of the placed layout. A bump map with other
positions or a wider pitch voids the block's IR-drop result, which must then
be run again.

The static IR-drop limit of 3% per rail is the block's share. The chip's drop,
from the package, the bumps and the chip's grid, adds to it and must be
budgeted at chip level. The block's figure includes 2 mW for each descriptor
macro and 4 mW for each FIFO macro, which are estimates for SRAMs that have
only a typical model.

Scan and test
-------------

The block has 16 scan chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, of 844 to 847 flops each at five stages. They
shift at 100 MHz with ``scan_en`` high, which selects the scan path and opens
all clock gates. A chain that crosses from ``axil_clk`` to ``clk`` passes a
lockup latch. The scan flops have only an inverted output. The data inverts
along each chain, and patterns must follow the polarity of each flop. The
SRAMs and the two reset synchronizers are not on the chains.

``test_mode`` bypasses both reset synchronizers, so that in test the reset
pins act at once and the tester can drive them as ordinary inputs. In
functional operation ``scan_en`` and ``test_mode`` must be held at 0, which
the constraints of ``func`` assume.

Hand-off views
--------------

Four databases are handed over. The signed-off layout and the layout of the
kit-update ECO (the same layout closed again with the banned cells out and 8%
more capacitance on M2 to M5) are release 1.0 and have no ``KEY_FIELDS``. The
key-select layout is release 1.1, the kit-update layout changed by netlist edit
to add the flow key selection (Axinite-DECAP interface, section Key selection).
Its ports, pins and outline are those of the other two. ``make views``,
``make eco-views`` and ``make keys-views`` build the views of each from its
routed database, in ``build/views``, ``build/eco/views`` and
``build/keys/views`` under the same file names. The six-stage derivative is
release 1.2, with its own outline and pins (section Six-stage derivative), and
``make slice6-views`` writes the same set for it in ``build/slice6/views``
under the name ``decap_slice6``. ``make signoff`` builds all four sets from a
clean checkout, together with the sign-off runs.

==================  =============================  ===================================
View                Signed-off layout              ECO layout
==================  =============================  ===================================
GDS                 ``build/views/decap_slice      ``build/eco/views/decap_slice.gds``
                    .gds``
LEF (abstract)      ``build/views/decap_slice      ``build/eco/views/decap_slice.lef``
                    .lef``
Liberty, SS and FF  ``build/views/decap_slice      ``build/eco/views/decap_slice
                    _slow.lib``, ``_fast.lib``     _slow.lib``, ``_fast.lib``
Netlist             ``build/views/decap_slice.v``  ``build/eco/views/decap_slice.v``
SPEF, SS and FF     ``build/views/decap_slice      ``build/eco/views/decap_slice
                    _slow.spef``, ``_fast.spef``   _slow.spef``, ``_fast.spef``
SDC, per mode       ``build/views/decap_slice      ``build/eco/views/decap_slice
                    _func.sdc``, ``_shift.sdc``    _func.sdc``, ``_shift.sdc``
==================  =============================  ===================================

The GDS is the routed DEF merged with the kit's cell layouts. The SRAMs have no
layout in the kit and stay empty cells, which the chip's GDS must fill. The LEF,
the Liberty files and the netlist are written from the routed database. Each
Liberty file is written in a session with only its own corner loaded, from the
``func`` constraints without the driving cells, which would otherwise be counted
into every arc. The SPEF is extracted from the routed wires with the kit's
extraction rules, and for the ECO and key-select layouts with the same rules
raised by 8% on M2 to M5. The kit has one set of rules, so both corners' SPEF files hold the same
values. The SDC files are the constraints of each mode as the timer reads them
on the routed layout, with the clocks propagated.

The SRAMs have only a typical model, so their timing in the Liberty views and
their power in the drop figure are estimates. The views are timing models of
the whole block, and paths inside it do not appear in them. The chip's timing
of the block's ports rests on the port budgets above.

Six-stage derivative
--------------------

``decap_slice6`` is the block with six parse stages, built from the sources
of release 1.1 (Axinite-DECAP specification, section Release 1.2: the
six-stage derivative). Release 1.3 is a new revision of it that draws less
power (section Release 1.3 revision below) and drops into a chip laid out for
release 1.2's. Its ports, port budgets, clocks, resets and
``KEY_FIELDS`` are those of the key-select database, and the sections above
hold for it except where this section says otherwise. Its 16 scan chains hold
984 to 993 flops each. Its footprint differs from release 1.0's and its pins
stand elsewhere, so it cannot replace a ``decap_slice`` slice in a chip laid
out for release 1.0.

Outline
~~~~~~~

Both outlines are 4:1 dies with the core on the 2.16 um row grid (release 1.0
from run 003 and the derivative from run 015 of the run records).

.. list-table::
   :header-rows: 1

   * - Item
     - ``decap_slice`` (release 1.0)
     - ``decap_slice6`` (release 1.2)
   * - Die
     - 380.16 x 95.04 um (36,130 um2)
     - 388.80 x 97.20 um (37,791 um2)
   * - Core
     - 354.24 x 90.72 um
     - 380.16 x 92.88 um
   * - Margin to the north and south
     - 2.16 um
     - 2.16 um
   * - Margin to the west and east
     - 12.96 um
     - 4.32 um

Pins
~~~~

The pins lie on M4 and M6 at the die's edge in the same groups as in release
1.0. The offsets below are measured as in release 1.0's table, from the die's
south edge to the pin centres, in the routed DEF that ``make slice6`` writes
(``build/slice6/flow/final/decap_slice6.def``, the same file as in run 015).
The exact place of every pin is the one in ``decap_slice6.lef``.

==========  ====================================================================
Edge        Pins, from north to south
==========  ====================================================================
West        ``s_axil_*`` with ``clk``, ``s_axil_aclk``, ``s_axil_aresetn`` and
            ``rst_n`` (85.2 to 96.5 um), then ``s_axis_*`` (26.4 to 76.0 um),
            then ``scan_en``, ``test_mode`` and ``scan_in[15:0]`` (0.7 to
            10.0 um)
East        ``m_axis_*`` with ``scan_out[15:0]`` among them (9.2 to 71.9 um)
==========  ====================================================================

Stacking
~~~~~~~~

The eight slices of the probe chip abut on their long edges. No halo or
spacing is kept between slices, so the slice pitch is the die height.

.. list-table::
   :header-rows: 1

   * - Item
     - ``decap_slice``
     - ``decap_slice6``
   * - Slice pitch
     - 95.04 um
     - 97.20 um
   * - Height of eight slices
     - 760.32 um
     - 777.60 um
   * - Slice width
     - 380.16 um
     - 388.80 um

Every slice has the same pins at the same offsets from its own south edge. In
the stack the pins of slice *k* (0 to 7 from the south) therefore stand at
*k* x 97.20 um plus the offsets above, and the pins of neighbouring slices line
up at the slice pitch on both the west and the east edge. The port aggregator
and the flow table must repeat their pins at the same pitch.

The derivative's pins do not stand at release 1.0's offsets. Comparing the
routed DEF files of ``make routed`` and ``make slice6``, only ``scan_en``,
``test_mode``, ``scan_in[15:0]`` and two ``s_axis_*`` pins keep their offsets
from the south edge, out of 1,238 signal pins, and 624 pins are on the other
pin layer. The AXI4-Lite group begins 2.2 um higher, the stream group 3.0 um
higher, and the east group spans 9.2 to 71.9 um instead of 27.2 to 75.3 um. A
chip built for release 1.0's pitch and pin offsets therefore cannot take the
derivative. Its slice rows, bump map and wiring at both edges must be laid out
again from the derivative's LEF view.

Bump map
~~~~~~~~

The assumed bump sites follow release 1.0's rule on the derivative's outline
(``signoff/bumps6.toml``, written by ``make slice6-bumps``). Each pad is fed
at points every 2 um along the M9 straps of its rail under it, in the block's
coordinates with the die's lower left corner at the origin.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
     - Pads
     - Feed points
   * - VDD
     - 12.5 + 50 *i*, *i* = 0 to 7
     - 22.5 and 72.5
     - 16
     - 192
   * - VSS
     - 37.5 + 50 *i*, *i* = 0 to 7
     - 22.5 and 72.5
     - 16
     - 176

The wider die takes an eighth VSS column at x = 387.5 um, which release 1.0
does not have (it has 14 VSS pads). These pads are centred 1.3 um inside the
east edge and reach 6.7 um beyond it. Each slice of a stack carries the map at
its own origin, so the bump rows are 50 um apart within a slice and 47.20 um
apart across a slice boundary (45.04 um with release 1.0). A bump map with
other positions or a wider pitch voids the IR-drop figures below, as for
release 1.0.

Power and IR drop
~~~~~~~~~~~~~~~~~

The limit is 3% of static drop per rail, as for release 1.0, and the drop
figures carry the same SRAM estimates for the six descriptor and four FIFO
macros.

.. list-table::
   :header-rows: 1

   * - Figure (run 015)
     - Value
   * - Power on the workload at TT
     - 77.4 mW, of which 59.5 mW are the SRAMs' specified figures
   * - Static IR drop, VDD
     - 1.53% (10.7 mV, at ``g_stage[5]``'s descriptor SRAM)
   * - Static IR drop, VSS
     - 1.42% (9.96 mV, at ``g_stage[1]``'s descriptor SRAM)

Release 1.3 revision
~~~~~~~~~~~~~~~~~~~~

The revision of release 1.3 has release 1.2's function at every port in every
cycle, its register map, outline, pin shapes and bump map, so it replaces
release 1.2's slice in place. Its LEF has the same size and the same shape for
every pin, supply pins included (``make slice6-footprint``). What changes
inside is the clocking: each SRAM macro is clocked through a clock gate that
its chip enable opens, and registers that load under an enable sit behind
clock gates. The SRAM figures rest on the fakeram model, which charges its
clock pin at every edge; a real macro with a chip enable draws less on a
disabled edge, so the saving on a real macro would be smaller.

.. list-table::
   :header-rows: 1

   * - Power on the workload at TT
     - Release 1.2 (run 018)
     - Release 1.3 (run 020)
   * - One slice
     - 77.4 mW, of which 59.5 mW in the SRAMs' figures
     - 54.7 mW, of which 37.7 mW in the SRAMs' figures
   * - Eight slices
     - 618.9 mW
     - 437.3 mW
   * - Static IR drop, worst rail
     - 1.53%
     - 0.84%

Each figure includes the 28 mW that the configuration adds for the ten macros (2 mW for each
descriptor macro and 4 mW for each FIFO macro), which are estimates for SRAMs with typical
views only.

Release 1.4 tape-out revision and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tape-out revision of release 1.4 is release 1.3's slice with 34 groups of
spare cells (646 cells) placed and tied off. Its function, register map,
outline, pin shapes and bump map are release 1.3's, so it replaces the earlier
slice in place, and ``make slice6-footprint`` holds its LEF to release 1.2's.

A later change of function can then be made on the spares by changing only via
and metal masks. Such a metal-only revision keeps every base layer of the
tape-out revision: diffusion, gates, implants, local interconnect and the
placed cells with their fill and decap. It keeps the LEF's outline and pin
shapes, the power grid and the bump map, so the chip's floorplan, its bump
plan and the other slices are not touched. Only the metal and via masks that
the changed nets cross are made again. ``decap_slice6_metal`` is the first
such revision: it adds ``RECORD_CONTROL`` (the interface's section Dropping
flagged records) and reads version 0x0003 in ``ID``.

A chip team asks for a metal-only change with the function at the ports (a
change of the interface), and the block's owner answers with what it needs
from the spares, whether it fits the groups near the logic it touches, and
which masks change. A change that needs more cells than the nearby groups hold,
a flop with a reset, or a change of a pin cannot be made in metal alone and
needs a new tape-out revision. The chip's own base-layer masks are reused only
if every slice on it keeps its base layers, so a chip that mixes revisions must
say which slices take the change.

View files
~~~~~~~~~~

``make slice6-views`` writes the derivative's views from its routed database
(``build/slice6/flow/final/decap_slice6.odb``) to ``build/slice6/views``, and
first builds the layout with ``make slice6`` where it is missing or out of
date. ``make signoff`` builds them too. They are made as the released views
are, and the SPEF is extracted with the kit update's raised rules, which the
derivative's settings and its sign-off configuration both name.

==================  ===================================================
View                File
==================  ===================================================
GDS                 ``build/slice6/views/decap_slice6.gds``
LEF (abstract)      ``build/slice6/views/decap_slice6.lef``
Liberty, SS and FF  ``build/slice6/views/decap_slice6_slow.lib``,
                    ``_fast.lib``
Netlist             ``build/slice6/views/decap_slice6.v``
SPEF, SS and FF     ``build/slice6/views/decap_slice6_slow.spef``,
                    ``_fast.spef``
SDC, per mode       ``build/slice6/views/decap_slice6_func.sdc``,
                    ``_shift.sdc``
==================  ===================================================

The LEF macro and the Liberty cell are named ``decap_slice6``, and the LEF's
size is the die, 388.80 by 97.20 um. As in the released views, the area in the
Liberty files is the Liberty area of the placed cells and macros (19,221.93 um2
from ``make slice6-views``) and not that of the die.

