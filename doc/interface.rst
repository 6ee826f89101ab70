Axinite-DECAP interface
=======================

This document defines what is seen at the ports and registers of ``decap_slice``.
It is written so that a testbench and a reference model can be built from it
alone. Internal structure is described in the specification.

The six-stage derivative ``decap_slice6`` (release 1.2) has the same ports,
registers and timing as ``decap_slice`` with the key selection of release 1.1.
Its ``STAGES`` is 6, so ``ID`` bits 7:0 read 6, a walk takes up to six headers
after the entry stage, and latency is 25 to 28 cycles. The counters count in
the same cycles as in ``decap_slice``.

The metal-only database ``decap_slice6_metal`` (release 1.4) is that
derivative with one register more, ``RECORD_CONTROL``, which can drop flagged
records (section Dropping flagged records). Its ``ID`` bits 31:16 read 0x0003.
Everything else is as in ``decap_slice6``.

Ports
-----

All ports are active high unless the name ends in ``_n`` or ``n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low
   * - ``s_axil_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1818 ps, rising edges aligned with every second ``clk`` rising edge
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, asserted low
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - Header window beat. Byte *i* of the beat is ``tdata[8i+7:8i]``
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - Byte valid flags of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a window
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - Capture port of the window (taken from the first beat)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted at a rising edge where valid and ready are both high
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - Flow record
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Record valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Record accepted at a rising edge where valid and ready are both high
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``s_axil_aclk``
     - Write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``s_axil_aclk``
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``s_axil_aclk``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``s_axil_aclk``
     - Write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``s_axil_aclk``
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``s_axil_aclk``
     - Write response, always OKAY (00)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``s_axil_aclk``
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``s_axil_aclk``
     - Read address (byte address, bits 1:0 ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``s_axil_aclk``
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``s_axil_aclk``
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``s_axil_aclk``
     - Read response, always OKAY (00)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``s_axil_aclk``
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers for test. Held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Driven low in the RTL, where no chain exists yet

Header windows
--------------

A window is the first 128 bytes of a packet, sent as one or two beats. Byte 0
of the packet is byte 0 of the first beat, and byte 64 is byte 0 of the
second beat. ``s_axis_tlast`` marks the last beat.

The valid length of a window is the number of set ``tkeep`` bits over its
first two beats. A byte whose ``tkeep`` bit is clear reads as zero, and so
does every byte of a missing second beat. The aggregator sends ``tkeep``
contiguous from byte 0, so that the valid length is also the number of
leading valid bytes. The design defines the result of other patterns by the
rule above but gives them no meaning.

A window of three or more beats is overlong. Its beats after the second are
accepted and dropped, and its record is flagged with reason 1 and carries no
walk.

``s_axis_tready`` is low while the beat in the input register cannot move on
at the next edge, while the 64 window entries are full, and while ``rst_n``
is low. The input sustains one beat per cycle for two-beat windows and two
windows in every three cycles for one-beat windows, as long as the FIFO is
not full.

Every accepted window gives exactly one record, in order of arrival.

Class table
-----------

Sixteen entries classify the next-protocol field of a header. Each entry is a
register (``CLASS0`` to ``CLASS15``).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``VALUE``
     - Value to match. For 8-bit fields, bits 15:8 must be zero to match
   * - 21:16
     - ``KINDS``
     - Field kinds this entry may match: bit 16 EtherType, 17 IP protocol,
       18 IP protocol (inner list), 19 GTP-U next extension type, 20 UDP
       destination port, 21 UDP source port
   * - 27:24
     - ``CLASS``
     - Class given on a match. An entry with class 0 never matches
   * - 31:28, 23:22
     - reserved
     - Read as zero

A field of kind *k* matches the lowest-numbered entry whose ``KINDS`` bit *k*
is set and whose ``VALUE`` equals the field (zero-extended to 16 bits). It
gets that entry's class, else class 0. For UDP ports the destination port is
matched first, with kind bit 20. Only if it matches nothing is the source
port matched, with kind bit 21.

The table has no reset value and keeps its contents through a reset of
either domain. Software writes all 16 entries before traffic.

Descriptors
-----------

Each parse stage owns 128 descriptors of 64 bits, addressed by
``{context[2:0], class[3:0]}``. The entry stage addresses stage 1 with
context 0 and the class of the outer EtherType. Each stage addresses the next
one with the descriptor's ``NEXT_CTX`` and the class that it found.

A descriptor describes the header at the stage's running offset. Its fields
refer to the header view *H*, the 32 bytes of the window from the running
offset on (bytes past byte 127 read as zero), and to the flag byte
``F = H[FLAG_PLACE]``. Multi-byte fields are big-endian (network order).

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``FIXED_LEN``
     - Fixed header length in halfwords (0 to 14 bytes)
   * - 4:3
     - ``FLAG_PLACE``
     - Byte of *F* in the header (0 to 3)
   * - 12:5
     - ``LEN_MASK``
     - Mask applied to *F* for the variable length
   * - 15:13
     - ``LEN_MODE``
     - Variable length added to the fixed one. 0: none. 1 to 4: ``(F & LEN_MASK) << (LEN_MODE-1)``.
       5: 4 bytes for each set bit of ``F & LEN_MASK``. 6: 4 bytes if ``F & LEN_MASK`` is
       not zero. 7: reserved
   * - 18:16
     - ``IP_KIND``
     - 0: not an IP header. 1: IPv4. 2: IPv6. 3: IP by version (the version nibble
       of ``H[0]`` chooses 1 or 2). 4: IPv6 fragment header. 5: other IPv6
       extension header (hop-by-hop, routing, destination options). 6, 7: reserved
   * - 22:19
     - ``NXT_PLACE``
     - Byte of the next-protocol field (0 to 15)
   * - 25:23
     - ``NXT_KIND``
     - 0: none. 1: EtherType (16 bits). 2: IP protocol (8 bits). 3: IP protocol,
       inner list (8 bits). 4: GTP-U next extension type (8 bits). 5: GTP-U
       extension header's next type (its last byte). 6: UDP ports (source at
       ``NXT_PLACE``, destination at ``NXT_PLACE+2``). 7: reserved
   * - 26
     - ``OVR_SENSE``
     - The override applies when *F* bit ``OVR_BIT`` equals this value
   * - 29:27
     - ``OVR_BIT``
     - Bit of *F* tested for the override
   * - 33:30
     - ``OVR_CLASS``
     - Class that replaces the table's class when the override applies. 0: no override
   * - 36:34
     - ``ID_PLACE``
     - Byte of the 32-bit identifier word (0 to 7)
   * - 39:37
     - ``ID_KIND``
     - 0: none. 1: VNI (bits 31:8 of the word). 2: TEID. 3: GRE key. 4: MPLS
       label (bits 31:12 of the word). 5: SPI. 6, 7: none
   * - 40
     - ``ID_SHIFT_EN``
     - Enables the place shift
   * - 43:41
     - ``ID_SHIFT_BIT``
     - If enabled and *F* bit ``ID_SHIFT_BIT`` is set, the word stands 4 bytes later
   * - 44
     - ``ID_NEED_EN``
     - Enables the presence test
   * - 47:45
     - ``ID_NEED_BIT``
     - If enabled and *F* bit ``ID_NEED_BIT`` is clear, no identifier is captured
   * - 55:48
     - ``MBZ_MASK``
     - ``F & MBZ_MASK`` must be zero
   * - 56
     - ``MBZ_VER``
     - Bits 2:0 of ``H[FLAG_PLACE+1]`` must be zero
   * - 58:57
     - ``CLASS0``
     - Action when the class is 0. 0: continue to the next stage. 1: end the walk
       normally. 2, 3: end the walk flagged (reason 7)
   * - 60:59
     - ``TERMINAL``
     - 0: none. 1: end the walk normally after this header. 2: UDP-encapsulated
       ESP. 3: reserved
   * - 63:61
     - ``NEXT_CTX``
     - Context of the next stage's address

Descriptors have no reset value and keep their contents through a reset of
either domain. Software writes every address that a window can reach, in
every stage.

The walk
--------

The entry stage parses Ethernet at byte 0. An EtherType of 0x8100 or 0x88A8
is a VLAN tag, and up to two tags are passed at fixed offsets, so that the
outer EtherType stands at byte 12, 16 or 20 and the first parse stage starts
at byte 14, 18 or 22. A third tag is classified as an EtherType. The outer
EtherType is matched with kind EtherType. Class 0 ends the walk flagged
(reason 2). A valid length shorter than the Ethernet header and its tags
ends the walk flagged (reason 3).

Each parse stage whose walk has not ended takes these steps on its header.
The first failing test ends the walk flagged with its reason, and the stage
then records nothing of its header.

1. Header kind. For ``IP_KIND`` 3 the version nibble chooses IPv4 (4) or
   IPv6 (6). Any other nibble, or a version nibble that disagrees with
   ``IP_KIND`` 1 or 2, or an IPv4 IHL below 5, flags reason 4. Reserved codes
   in ``LEN_MODE``, ``IP_KIND``, ``NXT_KIND`` or ``TERMINAL`` flag reason 7.
2. Header length *L*. IPv4: IHL x 4. IPv6: 40. IPv6 fragment header: 8.
   Other IPv6 extension header: ``8 + 8 x H[1]``. Otherwise ``2 x FIXED_LEN``
   plus the variable length of ``LEN_MODE``.
3. Next-protocol field. IPv4: ``H[9]``. IPv6: ``H[6]``. IPv6 extension and
   fragment headers: ``H[0]``. Otherwise as ``NXT_KIND`` and ``NXT_PLACE``
   say. For ``NXT_KIND`` 5, *n* = ``H[0]`` words: *n* of 1 to 4 puts the next
   type at ``H[4n-1]``, and any other *n* flags reason 5. For IP headers,
   ``NXT_KIND`` 2 or 3 chooses the list, and other values match nothing.
4. Window. A header that ends past the valid length (offset + *L* greater
   than the valid length) flags reason 3.
5. Must-be-zero bits. ``F & MBZ_MASK`` not zero, or ``MBZ_VER`` with bits 2:0
   of ``H[FLAG_PLACE+1]`` not zero, flags reason 6.
6. Class. The field is matched against the class table, then the override is
   applied.
7. Identifier. See below.
8. IP record. An IPv4 or IPv6 header sets the inner IP offset and version, the
   protocol to its next-protocol value and the transport offset to offset +
   *L*. An IPv6 extension or fragment header sets only the protocol and the
   transport offset.
9. Fragments. An IPv4 header with a non-zero fragment offset (bits 12:0 of
   bytes 6 and 7), or an IPv6 fragment header with a non-zero offset (bits
   15:3 of bytes 2 and 3), ends the walk normally with ``FRAGMENT`` set.
   The identifier of step 7 is kept, with ``TERMINAL`` 2 only if the word at
   H[0] is not zero, and ``ESP`` is not set.
10. End. ``TERMINAL`` 1 ends the walk normally. ``TERMINAL`` 2 reads the
    32-bit word at ``H[0]``: zero (the IKE marker) ends the walk normally as
    plain UDP and captures no identifier, any other value captures the
    identifier and ends the walk with ``ESP`` set. Otherwise a class of 0
    takes the ``CLASS0`` action, and any other class continues.
11. Continue. The offset grows by *L*, the depth by one, and the next stage
    is addressed with ``{NEXT_CTX, class}``. If this is the last stage, the
    walk ends flagged with reason 8 and keeps what this stage recorded.

A header that ends the walk normally or continues counts one layer of depth.

Identifiers fill three slots in walk order. A stage with ``ID_KIND`` 1 to 5
captures the word at ``ID_PLACE`` (plus 4 if the shift applies), unless the
presence test fails. A capture with all three slots full is dropped and sets
``ID_OVERFLOW``.

The inner extractor takes the five-tuple from the last IP record. With no IP
record, or with ``ESP`` set, the tuple is absent. IPv4 addresses are bytes 12
to 19 of the IP header, and IPv6 addresses bytes 8 to 39. Ports are present
for protocols 6, 17, 33, 132 and 136, unless ``FRAGMENT`` is set, and are the
first four bytes at the transport offset. If those bytes end past the valid
length, the ports are absent and the walk is flagged with reason 9. A walk
that ended with protocol 0, 43, 44 or 60 (an IPv6 extension header that no
stage walked) is flagged with reason 10. The extractor flags only walks that
are not flagged yet, so the first reason stands.

The program decides which IP header is the inner one. With the standard
program (Axinite-DECAP standard program, section Contexts), the IP header after
GTP-U is the inner header, and the walk ends there unless an IPv6 extension
header follows. What an overlay carries is walked as a captured packet is:
the frame carried by VXLAN, or by GRE with protocol type 0x6558, from its
Ethernet header, and the IPv4 or IPv6 packet or label stack carried by GRE
from its first header. A UDP header there is therefore walked, and a tunnel
inside it is followed. A VLAN tag in a carried frame has no class, so such a
frame is flagged with reason 7. GTP-U inside VXLAN (IPv4, UDP, VXLAN,
Ethernet, IPv4, UDP, GTP-U, IPv4) needs eight stages. With five or six stages
its walk ends with reason 8, and the record carries the addresses and UDP ports
(2152) of the GTP-U tunnel, as every walk flagged with reason 8 carries those
of its last IP header. GTP-U carried by GRE (IPv4, GRE, IPv4, UDP, GTP-U,
IPv4) needs six stages, and a five-stage chain flags it the same way.

After Ethernet and up to two VLAN tags, these stacks need six stages. Where
the window holds their headers and ports, a six-stage chain ends them normally
with the tuple complete, and a five-stage chain flags them with reason 8:

* two MPLS labels, IPv4 or IPv6, UDP, GTP-U without an extension header and the
  inner IP header;
* an MPLS label, IPv4 or IPv6, UDP, VXLAN, Ethernet and the inner IP header
  with TCP or ICMP;
* IPv4 or IPv6, UDP, VXLAN, Ethernet and the inner IP header with UDP, whose
  UDP header is walked and so must lie whole in the window;
* IPv4 or IPv6, GRE, IPv4 or IPv6, UDP, GTP-U without an extension header and
  the inner IP header.

VXLAN with an inner TCP or ICMP flow needs five stages, and GRE with a carried
IPv4 or IPv6 packet needs three for TCP or ICMP and four for UDP. GTP-U with
an extension header inside GRE, and VXLAN inside GRE, need seven stages or
more and are flagged by both chains.

Flow record
-----------

One record of 512 bits leaves on ``m_axis_tdata`` for every window. Absent
fields are zero. Addresses and identifiers are numbers whose most significant
byte is the first byte on the wire.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``HASH``
     - CRC-32 of the key
   * - 32
     - ``FLAG``
     - The window is flagged for software
   * - 33
     - ``TUPLE``
     - Addresses and protocol are present
   * - 34
     - ``PORTS``
     - Ports are present
   * - 35
     - ``IPV6``
     - The inner IP header is IPv6
   * - 36
     - ``ESP``
     - The walk ended at UDP-encapsulated ESP
   * - 37
     - ``FRAGMENT``
     - The inner IP packet is a non-first fragment
   * - 38
     - ``ID_OVERFLOW``
     - More than three identifiers were found
   * - 39
     - ``CAPTURE_PORT``
     - ``s_axis_tuser`` of the window
   * - 43:40
     - ``REASON``
     - Why the window is flagged (table below), 0 if it is not
   * - 47:44
     - ``DEPTH``
     - Layers counted by the parse stages
   * - 55:48
     - ``PROTOCOL``
     - Inner IP protocol
   * - 63:56
     - ``LENGTH``
     - Valid length of the window
   * - 191:64
     - ``SRC_ADDR``
     - Inner source address (IPv4 in bits 95:64)
   * - 319:192
     - ``DST_ADDR``
     - Inner destination address (IPv4 in bits 223:192)
   * - 335:320
     - ``SRC_PORT``
     - Source port
   * - 351:336
     - ``DST_PORT``
     - Destination port
   * - 383:352
     - ``ID0``
     - First identifier
   * - 415:384
     - ``ID1``
     - Second identifier
   * - 447:416
     - ``ID2``
     - Third identifier
   * - 450:448
     - ``ID0_KIND``
     - Kind of ``ID0`` (the ``ID_KIND`` code), 0 if empty
   * - 454:452
     - ``ID1_KIND``
     - Kind of ``ID1``
   * - 458:456
     - ``ID2_KIND``
     - Kind of ``ID2``
   * - 471:464
     - ``IP_OFFSET``
     - Byte offset of the inner IP header, 0 without an IP record
   * - 479:472
     - ``L4_OFFSET``
     - Transport offset, 0 without an IP record
   * - other
     - reserved
     - Zero

.. list-table:: Reasons
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Reason
   * - 1
     - Overlong window (three or more beats)
   * - 2
     - Unknown outer EtherType
   * - 3
     - Header past the valid length
   * - 4
     - Malformed IP header (version or IHL)
   * - 5
     - GTP-U extension header of 0 or more than four words
   * - 6
     - Must-be-zero bits set
   * - 7
     - Descriptor action or reserved descriptor code
   * - 8
     - Stack deeper than the chain
   * - 9
     - Transport header past the valid length
   * - 10
     - Walk ended on an IPv6 extension header

The key is 52 bytes, and ``HASH`` is the CRC-32 of IEEE 802.3 (reflected,
initial value and final XOR all ones, as zlib's ``crc32``) over them in this
order:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Content
   * - 0 to 15
     - ``SRC_ADDR``, most significant byte first
   * - 16 to 31
     - ``DST_ADDR``
   * - 32, 33
     - ``SRC_PORT``
   * - 34, 35
     - ``DST_PORT``
   * - 36
     - ``PROTOCOL``
   * - 37
     - Layer-depth tag: ``{IPV6, ESP, FRAGMENT, 0, DEPTH}``
   * - 38 to 49
     - ``ID0``, ``ID1``, ``ID2``, each most significant byte first
   * - 50
     - ``{0, ID0_KIND, 0, ID1_KIND}``
   * - 51
     - ``{0, ID2_KIND, 0000}``

``m_axis_tvalid`` stays high until the record is taken, and ``m_axis_tdata``
does not change meanwhile. While ``m_axis_tready`` is low the chain stops in
whole slots of three cycles, and no record is lost.

Latency is counted from the rising edge at which the last beat of a window is
accepted to the rising edge after which its record is first valid on
``m_axis``. For a window that finds the FIFO empty and the output free it is
3 x ``STAGES`` + 7 to 3 x ``STAGES`` + 10 cycles, set only by the slot phase
at which the window arrives and never by its stack depth. Sustained input
gives one record every three cycles.

Key selection
-------------

The key-select database (release 1.1) adds ``KEY_FIELDS``, which chooses the
fields that enter the key. The key keeps its 52 bytes and their order, and a
field that is left out has every one of its key bits zero. The record's own
fields are not changed, and only ``HASH`` follows the selection.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bit
     - Field
     - Key bits
   * - 0
     - ``SRC_ADDR``
     - Bytes 0 to 15
   * - 1
     - ``DST_ADDR``
     - Bytes 16 to 31
   * - 2
     - ``SRC_PORT``
     - Bytes 32 and 33
   * - 3
     - ``DST_PORT``
     - Bytes 34 and 35
   * - 4
     - ``PROTOCOL``
     - Byte 36
   * - 5
     - Layer-depth tag
     - Byte 37
   * - 8 to 12
     - Identifiers of ``ID_KIND`` 1 to 5 (VNI, TEID, GRE key, MPLS label, SPI)
     - The four bytes of each slot that holds such an identifier, and the slot's
       kind bits in byte 50 or 51
   * - others
     - none
     - Read as zero, and writes to them are ignored

An identifier enters the key when the bit of its own kind is set, whichever of
``ID0`` to ``ID2`` the stack put it in, because a TEID can lie in any slot. An
empty slot (kind 0) is zero in the key in every case. Bytes 50 and 51 hold the
kinds of two slots each, so they are masked bit by bit: with ``ID0`` left out
and ``ID1`` kept, byte 50 carries ``ID1_KIND`` alone.

The power-up value 0x1F3F selects every field, and ``HASH`` is then exactly
that of release 1.0. The usual setting is 0x103F, which keeps the inner
five-tuple, the depth tag and the SPI. A subscriber's flow keeps its hash when
its GTP-U tunnel is replaced and the TEID changes, and UDP-encapsulated ESP
flows, which have no tuple, are still told apart by their SPI.

As an example, take Ethernet, IPv4 192.0.2.10 to 192.0.2.20, UDP 2152 to 2152,
GTP-U with flags 0x34, TEID 0x00C0FFEE and one uplink extension header (QFI 9),
then inner IPv4 10.45.0.7 to 142.250.74.46 and UDP 50123 to 443. The record has
``DEPTH`` 5 and the TEID in ``ID0`` (kind 2). Under 0x103F the key is:

.. code-block:: text

   bytes  0-15  00 00 00 00 00 00 00 00 00 00 00 00 0a 2d 00 07
   bytes 16-31  00 00 00 00 00 00 00 00 00 00 00 00 8e fa 4a 2e
   bytes 32-47  c3 cb 01 bb 11 05 00 00 00 00 00 00 00 00 00 00
   bytes 48-51  00 00 00 00

and ``HASH`` is 0x2EED71E0. Under 0x1F3F bytes 38 to 41 hold ``00 c0 ff ee``
and byte 50 holds 0x20, and ``HASH`` is 0xE5D4183A, as in release 1.0. With the
TEID changed to 0x00BEEF01 and the base station to 192.0.2.30, ``HASH`` stays
0x2EED71E0 under 0x103F and becomes 0x1D13D293 under 0x1F3F.

For the per-bit rule, take an MPLS label 0x1234A in ``ID0`` and the TEID
0x00C0FFEE in ``ID1``:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Setting
     - Key bytes 38 to 51
     - ``HASH``
   * - 0x1F3F
     - ``00 01 23 4a 00 c0 ff ee 00 00 00 00 42 00``
     - 0xA76F1565
   * - 0x173F
     - ``00 00 00 00 00 c0 ff ee 00 00 00 00 02 00``
     - 0xD1C8CB86

Under 0x103F these windows hash alike:

* one inner flow over a changed VNI, TEID, GRE key or MPLS label of the same
  stack, which is the purpose of the setting;
* one inner TCP flow over different stacks of equal depth, such as VXLAN, MPLS
  with GTP-U, and GTP-U with one extension header (all of depth 5), or GTP-U over
  outer IPv4 and over outer IPv6;
* walks with neither an IP record nor an SPI at the same depth, such as stacks
  of five or more MPLS labels, whose key is the depth tag alone;
* as under every setting, ESP with the same SPI in both directions, and windows
  that differ only in outer headers, VLAN tags or capture port.

A write to ``KEY_FIELDS`` is in force for every window whose last beat is
accepted in or after the cycle in which the write response is valid
(``s_axil_bvalid`` high). Windows accepted earlier can carry either the old or
the new key, and the records change from the old key to the new one at exactly
one point in record order. The rule is stated at the ports because the key is
taken from the register some 20 cycles after the window's last beat, which no
master can observe.

Dropping flagged records
------------------------

In ``decap_slice6_metal``, a record whose ``FLAG`` is set is dropped while
``RECORD_CONTROL`` bit 0 (``DROP_FLAGGED``) is set. A dropped record is never
offered on ``m_axis`` and takes no transfer. The records that are sent keep
their order, their latency and the rate of one record every three cycles, and
every other record of the window sequence is sent exactly as with the bit
clear. With the bit clear the slice behaves exactly as ``decap_slice6``.

``RECORDS`` and ``FLAGGED`` keep their meaning: they count records taken on
``m_axis``, so a dropped record is counted in neither. ``WINDOWS`` still
counts every window, and when no window is in the slice, ``WINDOWS`` less
``RECORDS`` is the number of records dropped since the counters were last
cleared. One record for each window on ``m_axis`` therefore holds only while
the bit is clear. ``STALLS`` is unchanged in meaning, and a dropped record
never causes a stall.

A record is judged against the bit as the bit stood one ``clk`` cycle before
the edge at which the record enters the two-entry output buffer, which is the
edge before it would first be valid on ``m_axis`` when the buffer is free. At
the ports this gives the same rule as for ``KEY_FIELDS``: a
write to ``RECORD_CONTROL`` is in force for every window whose last beat is
accepted in or after the cycle in which the write response is valid
(``s_axil_bvalid`` high). Windows accepted earlier can be judged with either
value, and the records change from the old value to the new one at exactly
one point in record order. A record that is already on ``m_axis``, or waits
behind it under backpressure, when the bit is set is sent and counted as
before.

Register map
------------

Addresses are byte offsets on the AXI4-Lite port. Every access has an OKAY
response. Unmapped addresses read as zero and ignore writes. ``WSTRB`` selects
the bytes written in read-write registers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - Bits 7:0 ``STAGES``, 15:8 number of class entries (16), 31:16 version
       (0x0001 in release 1.0, 0x0002 with the key selection, 0x0003 with
       ``RECORD_CONTROL``)
   * - 0x004
     - ``STATUS``
     - RO
     - Bit 0: a descriptor write is pending
   * - 0x010
     - ``DESC_LO``
     - RW
     - Descriptor bits 31:0 to be written
   * - 0x014
     - ``DESC_HI``
     - RW
     - Descriptor bits 63:32 to be written
   * - 0x018
     - ``DESC_WRITE``
     - WO
     - Writes ``{DESC_HI, DESC_LO}``. Bits 6:0: descriptor address. Bits 11:8:
       stage, 1 to ``STAGES``. Bit 15: every stage. Other bits are ignored.
       Reads as zero
   * - 0x020
     - ``KEY_FIELDS``
     - RW
     - Fields that enter the key (section Key selection), 0x1F3F after
       power-up. Present only with the key selection
   * - 0x024
     - ``RECORD_CONTROL``
     - RW
     - Bit 0 ``DROP_FLAGGED`` (section Dropping flagged records), 0 after
       power-up. Other bits read zero and ignore writes. Present only in
       ``decap_slice6_metal``
   * - 0x040 + 4 *i*
     - ``CLASS``\ *i*
     - RW
     - Class table entry *i*, *i* = 0 to 15
   * - 0x100
     - ``WINDOWS``
     - RO
     - Windows accepted (counted at the edge that accepts the last beat)
   * - 0x104
     - ``RECORDS``
     - RO
     - Records taken on ``m_axis``
   * - 0x108
     - ``FLAGGED``
     - RO
     - Records taken with ``FLAG`` set
   * - 0x10C
     - ``STALLS``
     - RO
     - Cycles in which ``m_axis_tvalid`` is high and ``m_axis_tready`` low
       (counted at the edge that ends the cycle)

A write to ``DESC_WRITE`` with any strobe set starts a descriptor write, with
the stage and address from the whole data word, whatever the strobes. Its
write response is given only when the descriptor is in the SRAM of every
stage named, so a read or a window that follows the response sees the new
value. A stage number of 0 or above ``STAGES``, without bit 15, writes
nothing and is answered at once. ``DESC_LO`` and ``DESC_HI`` may be written
again as soon as the response is seen.

The slave takes one write and one read at a time. Outside reset,
``s_axil_awready`` is high until the edge that accepts a write address and
again from the edge that takes its write response, so a new write address can
be accepted at the next edge, ``s_axil_wready`` likewise for write data, and
``s_axil_arready`` is high until the edge that accepts a read address and
again from the edge that takes its read data, so a new read address can be
accepted at the next edge, whether or not a valid is high. Write address and
write data may arrive in either order or together. A new write is not accepted
until the response of the previous one has been taken.

Counters are 32 bits, wrap, and are cleared while ``rst_n`` is low. A read
accepted after ``rst_n`` falls, up to the edge at which the readies fall, may
return any count. A read returns the count at the edge that accepts the read:
every event counted at an earlier ``clk`` edge is included, and an event
counted at that edge or later is not.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Descriptor write and the stage's own read
     - They never meet. The read uses cycle 0 of a slot and the write cycle 1
       or 2. A window whose read at a stage comes after the write sees the new
       descriptor there. A window already in the chain can see the old
       descriptor at earlier stages and the new one at later stages.
   * - Class-table write and a lookup
     - A lookup uses the entry as it stands in its cycle. The write takes effect
       at the ``s_axil_aclk`` edge that completes it, and a window in the
       chain can see the old entry at some stages and the new one at others.
       Rewriting an entry with its own value changes no record.
   * - Counter read and an increment
     - As the counter rule above.
   * - Descriptor write and ``STATUS`` read
     - ``STATUS`` bit 0 is set from the edge that accepts the write until the
       response is valid. A read returns ``STATUS`` as it stood before the edge
       that accepts the read, as for the counters.
   * - ``KEY_FIELDS`` write and the records in flight
     - As the write rule of section Key selection. A record never mixes fields
       of the old and the new selection.
   * - ``RECORD_CONTROL`` write and the records in flight
     - As the write rule of section Dropping flagged records. A record that
       is on ``m_axis`` or waits behind it when the bit is set is still sent,
       and one that is dropped is never sent later.
   * - Two requests in the same cycle, read and write
     - Independent. A read of a class entry, of ``DESC_LO``, ``DESC_HI``,
       ``KEY_FIELDS`` or ``RECORD_CONTROL`` in the same cycle as its write
       returns the old value.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. ``rst_n`` reaches the AXI4-Lite outputs through
a synchronizer on ``s_axil_aclk`` that synchronizes its assertion too, so
those outputs change only at ``s_axil_aclk`` edges. ``test_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` low
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, with no
       transfer at any edge inside the reset. The FIFO is emptied, windows in
       the chain and the output buffer are dropped, and the counters are
       cleared. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready``
       fall at the second rising edge of ``s_axil_aclk`` after ``rst_n``
       falls, or at the third when ``rst_n`` falls too close before the first
       edge for the synchronizer to take it there, so an access can still be
       accepted at that edge and none after it. An access accepted up to that
       edge is completed as one accepted before the reset: ``s_axil_bvalid``
       and ``s_axil_rvalid`` stay high until taken, and a pending descriptor
       write lands after ``rst_n`` is released. Descriptors, the class table, the staging
       registers, ``KEY_FIELDS`` and ``RECORD_CONTROL`` keep their values, so
       with ``DROP_FLAGGED`` set the first flagged record after the release
       is dropped too.
   * - ``s_axil_aresetn`` low
     - Every AXI4-Lite ready and valid output falls at once. Accepted accesses
       are dropped without a response, and a descriptor write that has not
       reached the SRAMs is dropped whole. The stream ports go on.
       Descriptors, the class table, the staging registers, ``KEY_FIELDS`` and
       ``RECORD_CONTROL`` keep their values, so flagged records are still
       dropped during and after this reset while ``DROP_FLAGGED`` is set.
   * - Both low together
     - As each alone. In addition ``KEY_FIELDS`` takes 0x1F3F and
       ``RECORD_CONTROL`` takes 0 while both synchronized resets are asserted,
       which the integration notes require at power-up. A reset pin that falls
       less than three rising edges of ``s_axil_aclk`` after the other one
       rises may also give ``KEY_FIELDS`` and ``RECORD_CONTROL`` their
       power-up values. A reset of one domain alone keeps them when it begins
       at least three rising edges of ``s_axil_aclk`` after the other reset
       rises.
   * - Release
     - Ready and valid outputs of a domain rise at the third rising edge of
       its clock after its reset input rises, when the logic behind them has
       left reset. A transfer or access that is presented in the first cycle
       after the release is held by its master and accepted once ready rises.
       After ``rst_n`` alone, ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` rise at the third rising edge of ``s_axil_aclk``
       after ``rst_n`` rises.

``KEY_FIELDS`` is not cleared by either reset alone, because the flow table
downstream is not cleared with it and must not see one flow under two keys.
``RECORD_CONTROL`` follows the same rule, so that software that has set
``DROP_FLAGGED`` need not set it again after a reset of one domain.

A window that was partly accepted when ``rst_n`` fell is dropped. The port
aggregator and the flow table share ``rst_n``, so that the aggregator starts
after the reset at the first beat of a window and the flow table discards a
record that was valid when the reset fell.
