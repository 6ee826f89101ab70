Axinite-DECAP standard program
==============================

The standard program is the class table and the descriptor content that
software loads into ``decap_slice`` to walk the tunnel stacks of a mobile
core. It covers Ethernet with up to two VLAN tags, MPLS label stacks, IPv4,
IPv6 with its extension headers, UDP, GRE, VXLAN, GTP-U and UDP-encapsulated
ESP. Field names and codes are those of the Axinite-DECAP interface, sections
Class table and Descriptors. ``model/program.py`` builds the program, and
``model/decap_model.py`` is the reference model that walks a window with it.

Every parse stage holds the same 128 descriptors, so each descriptor is
written once with ``DESC_WRITE`` bit 15 set (every stage) and a stage number
of 0. Software writes the 16 class entries first, then ``DESC_LO``,
``DESC_HI`` and ``DESC_WRITE`` for each of the 128 addresses in order, which
is 400 register writes.

Class table
-----------

The outer protocol list (kind 17) holds the protocols that the walk follows
from an outer IP header. The inner list (kind 18) holds only the IPv6
extension headers. It serves the IP packet that GTP-U carries, which ends at
its IP header, or after its extension headers, and the extractor reads its
ports there. This saves one stage per GTP-U tunnel. Tunnel ports match only as UDP destination, except 4500,
which also matches as source so that both directions of a NAT-T flow carry
the SPI.

.. list-table::
   :header-rows: 1
   :widths: 8 12 26 10 44

   * - Entry
     - ``VALUE``
     - Kinds
     - Class
     - Register value
   * - 0
     - 0x0800
     - EtherType
     - 1
     - 0x01010800
   * - 1
     - 0x86DD
     - EtherType
     - 2
     - 0x020186DD
   * - 2
     - 0x8847
     - EtherType
     - 3
     - 0x03018847
   * - 3
     - 0x6558
     - EtherType
     - 4
     - 0x04016558
   * - 4
     - 17
     - IP protocol
     - 5
     - 0x05020011
   * - 5
     - 47
     - IP protocol
     - 6
     - 0x0602002F
   * - 6
     - 0
     - IP protocol, inner list
     - 7
     - 0x07060000
   * - 7
     - 43
     - IP protocol, inner list
     - 7
     - 0x0706002B
   * - 8
     - 60
     - IP protocol, inner list
     - 7
     - 0x0706003C
   * - 9
     - 44
     - IP protocol, inner list
     - 8
     - 0x0806002C
   * - 10
     - 4789
     - UDP destination
     - 9
     - 0x091012B5
   * - 11
     - 2152
     - UDP destination
     - 10
     - 0x0A100868
   * - 12
     - 4500
     - UDP destination and source
     - 11
     - 0x0B301194
   * - 13
     - 0x85
     - GTP-U next extension type
     - 12
     - 0x0C080085
   * - 14
     - 0xC0
     - GTP-U next extension type
     - 12
     - 0x0C0800C0
   * - 15
     - 0x00
     - GTP-U next extension type
     - 13
     - 0x0D080000

Classes
-------

Classes 14 and 15 are not used. Class 13 is also the override class of GTP-U
without E and of the bottom MPLS label.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Class
     - Name
     - Found by
   * - 0
     - no match
     - No table entry, and the continuing MPLS label (``CLASS0`` 0)
   * - 1
     - IPv4
     - EtherType 0x0800
   * - 2
     - IPv6
     - EtherType 0x86DD
   * - 3
     - MPLS
     - EtherType 0x8847
   * - 4
     - Bridged Ethernet
     - EtherType 0x6558 and the VXLAN I flag
   * - 5
     - UDP
     - Protocol 17, outer list
   * - 6
     - GRE
     - Protocol 47, outer list
   * - 7
     - IPv6 extension
     - Protocols 0, 43 and 60, both lists
   * - 8
     - IPv6 fragment
     - Protocol 44, both lists
   * - 9
     - VXLAN
     - UDP destination 4789
   * - 10
     - GTP-U
     - UDP destination 2152
   * - 11
     - ESP
     - UDP destination or source 4500
   * - 12
     - GTP-U extension
     - Next extension types 0x85 (PDU session container) and 0xC0 (PDCP PDU number)
   * - 13
     - IP by version
     - Next extension type 0, GTP-U E clear, MPLS S set

Contexts
--------

A descriptor address is ``{context, class}``. The context is set by the
descriptor of the previous header and says where in the stack the walk
stands, so one class can lead to an outer or an inner header.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Context
     - Name
     - Headers addressed in it
   * - 0
     - Ethernet payload
     - Outer IPv4, outer IPv6 and the first outer MPLS label, after the entry stage or an
       inner Ethernet header
   * - 1
     - Outer IP payload
     - UDP, GRE, IPv6 extension and fragment headers after an outer IP header
   * - 2
     - UDP payload
     - VXLAN, GTP-U, ESP
   * - 3
     - Tunnel EtherType
     - Outer IPv4, outer IPv6 and the first outer MPLS label after GRE, and inner
       Ethernet after GRE or VXLAN
   * - 4
     - GTP-U payload
     - GTP-U extension headers and the inner IP header by version
   * - 5
     - Inner IP payload
     - IPv6 extension and fragment headers after the IP header that GTP-U carries
   * - 6
     - Outer MPLS stack
     - Further outer labels (class 0) and the outer IP header by version (class 13)
   * - 7
     - Not used
     - Every address holds the flag descriptor

Descriptors
-----------

Each of the 20 addresses below holds the descriptor given. Every other
address holds 0x0400000000000000, which has only ``CLASS0`` 2 set and flags
the window with reason 7. That covers an unexpected value at any point, for
example EtherType 0x6558 as the outer EtherType. Fields that are not named
are zero.

.. list-table::
   :header-rows: 1
   :widths: 9 18 20 53

   * - Address
     - Header
     - Value
     - Fields
   * - 0x01, 0x31
     - Outer IPv4
     - 0x2200000001010000
     - ``IP_KIND`` 1, ``NXT_KIND`` 2, ``CLASS0`` 1, ``NEXT_CTX`` 1
   * - 0x02, 0x32
     - Outer IPv6
     - 0x2200000001020000
     - ``IP_KIND`` 2, ``NXT_KIND`` 2, ``CLASS0`` 1, ``NEXT_CTX`` 1
   * - 0x03, 0x33, 0x60
     - Outer MPLS label
     - 0xC000008344000012
     - ``FIXED_LEN`` 2, ``FLAG_PLACE`` 2, ``OVR_SENSE`` 1, ``OVR_BIT`` 0, ``OVR_CLASS`` 13,
       ``ID_KIND`` 4, ``CLASS0`` 0, ``NEXT_CTX`` 6
   * - 0x15
     - UDP
     - 0x4200000003000004
     - ``FIXED_LEN`` 4, ``NXT_KIND`` 6, ``NXT_PLACE`` 0, ``CLASS0`` 1, ``NEXT_CTX`` 2
   * - 0x16
     - GRE
     - 0x6540BF700090B602
     - ``FIXED_LEN`` 2, ``LEN_MASK`` 0xB0, ``LEN_MODE`` 5, ``NXT_KIND`` 1, ``NXT_PLACE`` 2,
       ``ID_KIND`` 3, ``ID_PLACE`` 4, ``ID_SHIFT_EN`` 1, ``ID_SHIFT_BIT`` 7, ``ID_NEED_EN`` 1,
       ``ID_NEED_BIT`` 5, ``MBZ_MASK`` 0x40, ``MBZ_VER`` 1, ``CLASS0`` 2, ``NEXT_CTX`` 3
   * - 0x17
     - Outer IPv6 extension
     - 0x2200000001050000
     - ``IP_KIND`` 5, ``NXT_KIND`` 2, ``CLASS0`` 1, ``NEXT_CTX`` 1
   * - 0x18
     - Outer IPv6 fragment
     - 0x2200000001040000
     - ``IP_KIND`` 4, ``NXT_KIND`` 2, ``CLASS0`` 1, ``NEXT_CTX`` 1
   * - 0x29
     - VXLAN
     - 0x640000311C000004
     - ``FIXED_LEN`` 4, ``OVR_SENSE`` 1, ``OVR_BIT`` 3, ``OVR_CLASS`` 4, ``ID_KIND`` 1,
       ``ID_PLACE`` 4, ``CLASS0`` 2, ``NEXT_CTX`` 3
   * - 0x2A
     - GTP-U
     - 0x84C000535258C0E4
     - ``FIXED_LEN`` 4, ``LEN_MASK`` 0x07, ``LEN_MODE`` 6, ``NXT_KIND`` 4, ``NXT_PLACE`` 11,
       ``OVR_SENSE`` 0, ``OVR_BIT`` 2, ``OVR_CLASS`` 13, ``ID_KIND`` 2, ``ID_PLACE`` 4,
       ``MBZ_MASK`` 0xC0, ``CLASS0`` 2, ``NEXT_CTX`` 4
   * - 0x2B
     - ESP
     - 0x100000A000000002
     - ``FIXED_LEN`` 2, ``ID_KIND`` 5, ``ID_PLACE`` 0, ``TERMINAL`` 2
   * - 0x34
     - Inner Ethernet
     - 0x0400000000E00007
     - ``FIXED_LEN`` 7, ``NXT_KIND`` 1, ``NXT_PLACE`` 12, ``CLASS0`` 2, ``NEXT_CTX`` 0
   * - 0x4C
     - GTP-U extension
     - 0x8400000002807FE0
     - ``LEN_MASK`` 0xFF, ``LEN_MODE`` 3, ``NXT_KIND`` 5, ``CLASS0`` 2, ``NEXT_CTX`` 4
   * - 0x4D
     - Inner IP by version
     - 0xA200000001830000
     - ``IP_KIND`` 3, ``NXT_KIND`` 3, ``CLASS0`` 1, ``NEXT_CTX`` 5
   * - 0x57
     - Inner IPv6 extension
     - 0xA200000001850000
     - ``IP_KIND`` 5, ``NXT_KIND`` 3, ``CLASS0`` 1, ``NEXT_CTX`` 5
   * - 0x58
     - Inner IPv6 fragment
     - 0xA200000001840000
     - ``IP_KIND`` 4, ``NXT_KIND`` 3, ``CLASS0`` 1, ``NEXT_CTX`` 5
   * - 0x6D
     - Outer IP by version
     - 0x2200000001030000
     - ``IP_KIND`` 3, ``NXT_KIND`` 2, ``CLASS0`` 1, ``NEXT_CTX`` 1

IP headers end the walk normally on a protocol that their list does not
hold (TCP, ICMP, SCTP and any other), with the tuple complete. The UDP header
ends it the same way on any port that is not a tunnel port (DNS, QUIC on
443 and all others), so a packet that leaves UDP port 4789 or 2152 for 443 is
plain UDP.

GRE adds one word for each of C, K and S. The key is captured only when K is
set, and it stands one word later when C is set. R or a non-zero version
flags the window with reason 6, and an unknown protocol type flags it with
reason 7. The IPv4 or IPv6 packet or the label stack that GRE carries is
addressed in context 3 with the outer descriptors, so it is walked as the
captured packet's own IP header or labels would be. A UDP header in it is
walked, and GTP-U, VXLAN, GRE or ESP inside it is followed. With the inner
lists, IPv4, GRE, IPv4, UDP 2152, GTP-U, IPv4 would end at the second IPv4
header and report the GTP-U tunnel's addresses and ports as the flow with
reason 0.

VXLAN has no protocol field. The override gives class 4 (inner Ethernet)
when the I flag is set, and a clear I flag leaves class 0, which is flagged.
The VNI is captured from bytes 4 to 6.

The inner Ethernet header leads to context 0, so the frame that VXLAN or GRE
with protocol type 0x6558 carries is walked as a captured packet is. Its IP headers and labels are outer
headers, its UDP header is walked, and a tunnel inside it is followed. An
overlay carries whole frames, GTP-U among them, and a walk that ended at the
frame's IP header would report a GTP-U tunnel's addresses and ports as the
flow with reason 0. GTP-U inside VXLAN takes eight stages and GTP-U inside
GRE six, so chains shorter than that flag them with reason 8. An EtherType of 0x6558 in the carried
frame is flagged with reason 7, as in the captured packet. A VLAN tag in the
carried frame is flagged with reason 7 too, because the inner Ethernet
descriptor reads the EtherType at byte 12 and the class table, whose 16
entries are all in use, has no entry for 0x8100 or 0x88A8.

GTP-U is 8 bytes long, or 12 when any of E, S and PN is set. With E clear the
override gives class 13 whatever byte 11 holds. With E set, byte 11 is
matched as a next extension type, where 0 gives class 13, 0x85 and 0xC0 give
an extension header, and any other type is flagged with reason 7. An
extension header is ``4 x H[0]`` bytes long, with its next type in its last
byte, and the chain is walked one header per stage. The TEID is always
captured. Flag bits 7 and 6 must be zero, which flags GTP versions other
than 1.

An MPLS label without S leaves class 0 and continues (``CLASS0`` 0) to the
label descriptor at class 0 of the stack context. The bottom label is given
class 13, and the payload is IPv4 or IPv6 by its version nibble. Every label
is captured. The IP header under a label stack on Ethernet is an outer
header and uses the outer list, so GTP-U, VXLAN and GRE under MPLS are
walked. Labels carried by GRE are walked the same way.

The ESP descriptor covers the 4-byte SPI or non-ESP marker. A non-zero word
is captured as SPI and ends the walk with ``ESP`` set. A zero word ends the
walk as plain UDP. Both count one layer.

Depth of common stacks
----------------------

The depth is the number of layers that the parse stages count. The entry
stage passes Ethernet and up to two VLAN tags and is not counted. A stack
fits a chain of ``STAGES`` stages when its depth is at most ``STAGES``. A
deeper stack is flagged with reason 8 and reports the tuple of its last IP
header.

.. list-table::
   :header-rows: 1
   :widths: 40 9 27 12 12

   * - Stack after Ethernet and VLAN tags
     - Depth
     - Layers
     - Five stages
     - Six stages
   * - IPv4 or IPv6, TCP or ICMP
     - 1
     - IP
     - walked
     - walked
   * - IPv4 or IPv6, UDP
     - 2
     - IP, UDP
     - walked
     - walked
   * - IPv6, one extension header, UDP
     - 3
     - IP, extension, UDP
     - walked
     - walked
   * - *n* MPLS labels, IP, TCP
     - *n* + 1
     - labels, IP
     - walked for *n* up to 4
     - walked for *n* up to 5
   * - IP, UDP, ESP or IKE on port 4500
     - 3
     - IP, UDP, ESP
     - walked
     - walked
   * - IP, GRE, IP, TCP or ICMP
     - 3
     - IP, GRE, IP
     - walked
     - walked
   * - IP, GRE, IP, UDP
     - 4
     - IP, GRE, IP, UDP
     - walked
     - walked
   * - IP, GRE, *n* MPLS labels, IP, TCP
     - *n* + 3
     - IP, GRE, labels, IP
     - walked for *n* up to 2
     - walked for *n* up to 3
   * - IP, GRE, IP, UDP, ESP on port 4500
     - 5
     - IP, GRE, IP, UDP, ESP
     - walked
     - walked
   * - IP, GRE, IP, GRE, IP, TCP
     - 5
     - IP, GRE, IP, GRE, IP
     - walked
     - walked
   * - IP, GRE, Ethernet, IP, TCP or ICMP
     - 4
     - IP, GRE, Ethernet, IP
     - walked
     - walked
   * - IP, GRE, Ethernet, IP, UDP
     - 5
     - IP, GRE, Ethernet, IP, UDP
     - walked
     - walked
   * - IP, GRE, IP, UDP, GTP-U (0x30 or 0x32), inner IP
     - 6
     - IP, GRE, IP, UDP, GTP-U, IP
     - reason 8
     - walked
   * - IP, GRE, IP, UDP, VXLAN, Ethernet, IP, TCP
     - 7
     - IP, GRE, IP, UDP, VXLAN, Ethernet, IP
     - reason 8
     - reason 8
   * - IP, UDP, GTP-U (0x30 or 0x32), inner IP
     - 4
     - IP, UDP, GTP-U, IP
     - walked
     - walked
   * - Two MPLS labels, IP, UDP, GTP-U (0x30 or 0x32), inner IP
     - 6
     - labels, IP, UDP, GTP-U, IP
     - reason 8
     - walked
   * - IP, UDP, GTP-U with one extension header, inner IP
     - 5
     - IP, UDP, GTP-U, extension, IP
     - walked
     - walked
   * - IP, UDP, VXLAN, Ethernet, IP, TCP or ICMP
     - 5
     - IP, UDP, VXLAN, Ethernet, IP
     - walked
     - walked
   * - IP, UDP, VXLAN, Ethernet, IP, UDP
     - 6
     - IP, UDP, VXLAN, Ethernet, IP, UDP
     - reason 8
     - walked
   * - IP, UDP, VXLAN, Ethernet, IP, UDP, GTP-U (0x30 or 0x32), inner IP
     - 8
     - IP, UDP, VXLAN, Ethernet, IP, UDP, GTP-U, IP
     - reason 8
     - reason 8
   * - IP, UDP, GTP-U with one extension header, inner IPv6 with a hop-by-hop header
     - 6
     - as above, and the hop-by-hop header
     - reason 8
     - walked

The 5G user plane packet (IPv4, UDP, GTP-U with a PDU session container,
inner IP) needs 5 stages and ends normally with its inner tuple at every
``STAGES`` from 5 to 8. An inner IPv6 extension header needs one stage more,
and with no stage left the walk is flagged with reason 8.

Reference model and case files
------------------------------

``python3 model/gen_cases.py --stages N --out tests/cases`` writes the case
sets from the model and this program, and ``--self-test`` checks the model
against a few hand-decoded records. Each set is a folder of ``$readmemh``
files, one value per line, in hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``meta.hex``
     - Four lines: ``STAGES``, register writes, windows, beats
   * - ``writes.hex``
     - One AXI4-Lite write per line, ``{address[15:0], data[31:0]}``, in the order to apply.
       400 writes for a broadcast program, 16 + 384 x ``STAGES`` for one written stage by stage
   * - ``windows.hex``
     - Beat count of each window
   * - ``beats.hex``
     - One beat per line, ``{2'b00, tuser, tlast, tkeep[63:0], tdata[511:0]}``
   * - ``records.hex``
     - Expected 512-bit record of each window
   * - ``labels.txt``
     - A short description of each window, for debugging

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Set
     - Windows
   * - ``directed``
     - One window for each named case of ordinary traffic, tunnels, fragments, identifier
       overflow and short windows, four stacks of six to eight layers whose reason, depth
       and transport offset the generator checks at five and at six stages, and GTP-U, VXLAN,
       GRE and ESP inside GRE-carried IPv4, IPv6 and MPLS
   * - ``workload``
     - 3,000 windows of a traffic mix, mostly two-beat. At five stages its VXLAN windows with
       inner UDP are flagged with reason 8, and at six stages none is flagged
   * - ``depth``
     - 12 windows for each depth from 0 to ``STAGES`` + 1, one- and two-beat, plain and
       tunnelled where the window has room
   * - ``bursts``
     - 400 one-beat windows, then 400 two-beat windows, none flagged, with the permuted
       program of seed 400
   * - ``random1``
     - 600 windows with the shifted program, permuted with seed 1. Most are walks drawn
       from its descriptors, the rest random stacks as in ``random2``
   * - ``random2``
     - 600 random stacks (seed 2) with the permuted program of seed 2, with cut windows,
       damaged bytes, garbage bytes past the valid length and a few ``tkeep`` gaps
   * - ``malformed``
     - Overlong windows, every reason code, reserved descriptor codes, and UDP at stage 1
       behind a disabled source entry
   * - ``classes``
     - A class table of its own in which no two live entries match one field, with a shim
       header that carries an EtherType at any stage: UDP ports of live and disabled entries
       at every stage, IPv4 and IPv6 headers at odd and even offsets, and each entry's value
       as the EtherType after 0 to ``STAGES`` shims and as the UDP source and destination port
       at every stage. The bench loads it in every rotation of the table

The ``malformed`` set loads a changed program. Five descriptors carry a
reserved code or ``CLASS0`` 3, context 0 holds the UDP descriptor at class 5,
the label stack that GRE carries leads to context 7, and three class entries
differ, as the tables below give. The rest is the standard program. The
generator checks that some window reads each changed descriptor.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Address
     - Header
     - Change
   * - 0x33
     - First MPLS label after GRE
     - The label descriptor with ``NEXT_CTX`` 7, 0xE000008344000012
   * - 0x7D
     - IP by version after that label stack
     - ``TERMINAL`` 3
   * - 0x70
     - Second label of that stack
     - ``NXT_KIND`` 7
   * - 0x57
     - Inner IPv6 extension
     - ``IP_KIND`` 6
   * - 0x58
     - Inner IPv6 fragment
     - ``LEN_MODE`` 7
   * - 0x34
     - Inner Ethernet
     - ``CLASS0`` 3
   * - 0x05
     - UDP after EtherType 0x0011
     - The UDP descriptor, 0x4200000003000004

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 10 42

   * - Entry
     - ``VALUE``
     - Kinds
     - Class
     - Register value
   * - 4
     - 17
     - IP protocol, EtherType
     - 5
     - 0x05030011
   * - 5
     - 4500
     - UDP source
     - 0
     - 0x00201194
   * - 7
     - 47
     - IP protocol
     - 6
     - 0x0602002F

Protocol 43 is used by no window of the set, so GRE moves into its entry.
A UDP header at stage 1 with source port 4500 and an unmatched destination
port passes over the disabled entry 5, gets class 11 from entry 12 and is
followed by ESP. Any other unmatched source port ends the walk there as
plain UDP. The generator checks that every window without EtherType 0x0011
gives the same record when the class table and address 0x05 are those of
the standard program.

Flow truth
~~~~~~~~~~

The model walks the same program as the RTL, so a fault in the program gives
the same wrong record in both. ``model/stack_flow.py`` therefore parses each
window by the protocols' own rules, without the program, and gives the flow
that the interface defines for the stack: the tuple of the IP header that
the last followed tunnel carries, the identifiers in walk order, the depth,
and the reason for a stack that the walk must flag. It follows what GRE,
VXLAN and MPLS carry as a captured packet, treats the IP packet that GTP-U
carries as the subscriber's own (no tunnel inside it is followed), and
flags a VLAN tag in a carried frame with reason 7, because the inner
Ethernet descriptor reads its EtherType at byte 12 and the class table has
no entry for a tag.

For a record with reason 0 or 8 the check compares the tuple, ports,
``IPV6``, ``FRAGMENT``, ``ESP``, identifiers, ``ID_OVERFLOW`` and depth. For
any other reason it compares the reason and the depth. ``HASH``, ``LENGTH``
and the offsets are left to the model. The generator applies the check to
every window of the ``directed``, ``workload`` and ``depth`` sets, whose
stacks it builds with the standard program loaded, and stops when a record
differs.

``model/stack_shapes.py`` enumerates every stack shape of the generator's
grammar up to eight layers after the entry stage: IPv4, IPv6 with up to two
extension headers and fragments, one to three MPLS labels, GRE with every
combination of C, K and S carrying IPv4, IPv6, labels or a frame, VXLAN,
GTP-U with zero to two extension headers, ESP and the IKE marker, and TCP,
UDP, ICMP, SCTP and other transports, each tunnel inside each of the others
where the protocols allow it, with zero to two VLAN tags in turn. There are
38,599 shapes. Each gives one whole window, and every fourth also a cut one,
48,249 windows for each chain length. ``make flow-truth`` compares the
model with the truth on all of them at five and six stages, and on the
known sets. ``make flow-truth-rtl`` runs one window of every shape through
the testbench, on ``decap_slice`` at five stages and on ``decap_slice6`` at
six, where the records must equal the model's. Both are part of ``make ci``.

Test programs
-------------

The standard program puts only IP and MPLS headers at stage 1 and never uses
some descriptor fields, length modes or class-table entries in some stages.
Two programs derived from it are loaded by the ``bursts``, ``random1`` and
``random2`` sets, so that every descriptor feature is used in every stage.
Both are written stage by stage, with ``DESC_WRITE`` bit 15 clear and the
stage in bits 11:8.

The permuted program gives the same record as its source for every window.
The generator checks this on every window of the sets that load it and stops
when a record differs. It is built from a seed in these steps:

1. The GTP-U next type 0 is joined to the entry of protocol 0, and the GTP-U
   payload context addresses that entry's class with the inner IP by
   version. The freed entry holds a disabled copy of the 4500 entry (class 0)
   ahead of the live one.
2. Classes that several entries share are split onto spare classes, with
   their descriptors copied, until all of classes 1 to 15 are used.
3. Class numbers are permuted in the table, in the addresses and in
   ``OVR_CLASS``.
4. The entries are shuffled. The live 4500 entry is placed at entry 14 (15
   for the shifted program), so that a source-port match at the last stage
   uses one of the top entries.
5. Each stage gets a context permutation of its own. Stage *k* holds its
   descriptors at its own context numbers, and their ``NEXT_CTX`` is given in
   the numbering of stage *k* + 1. Stage 1 keeps context 0, which the entry
   stage addresses.

The shifted program lets every header kind stand at stage 1 and, behind
test labels or shims, at every later stage. It is the standard program with
these changes:

* Entries 4 to 14 also match as EtherType. Their values, read as EtherTypes,
  lead from the entry stage to their headers (table below). Protocol 43 has
  class 13 and protocol 60 class 15, and both still give IPv6 extension
  headers after an IP header.
* The GTP-U next type 0 is joined to the entry of protocol 0, as in the
  permuted program, and entry 15 holds EtherType 0x88B5 with class 14.
* Contexts 0 (Ethernet payload), 2 (UDP payload) and 3 (tunnel EtherType)
  hold a header for every class that an EtherType can give.
* The shim (class 14) is a test header of 6 to 14 bytes plus a variable
  length, with a flag byte and a next EtherType. Its length mode, mask,
  flag place, override, identifier, must-be-zero and ``CLASS0`` fields
  change with the stage and the context, and its override class runs
  through all classes.
* The test label (class 15) is a 4-byte MPLS label. With S clear its
  override gives class 15 again, and with S set its upper 16 label bits are
  matched as an EtherType. Its traffic-class and low label bits add a
  variable length.
* In context 0 the shim, the test label and VXLAN take length modes 1, 2
  and 4 in turn from stage to stage. In contexts 2 and 3 the shim takes
  modes 5 and 6, and the test label modes 1 to 4. Mode 1 masks keep bit 0
  clear, so offsets stay even.
* In context 0 the IPv6 fragment header has ``TERMINAL`` 2, so a fragment
  offset and an ESP word meet in one stage. In contexts 2 and 3 a first
  fragment with M set is followed by ESP through an override.
* In context 0 the IP header by version has ``TERMINAL`` 1.

The EtherTypes below are used only in test windows. Values below 0x0600 are
IEEE 802.3 lengths and never EtherTypes. 0x0868, 0x1194 and 0x12B5 are the
tunnel ports 2152, 4500 and 4789. 0x88B5 is from the IEEE local experimental
range.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - EtherType
     - Class
     - Header in context 0
   * - 0x0000
     - 7
     - Outer IPv6 extension header
   * - 0x0011
     - 5
     - UDP
   * - 0x002B
     - 13
     - IP by version, ending the walk
   * - 0x002C
     - 8
     - IPv6 fragment header read as ESP
   * - 0x002F
     - 6
     - GRE
   * - 0x003C
     - 15
     - Test label
   * - 0x0085, 0x00C0
     - 12
     - GTP-U extension header
   * - 0x0868
     - 10
     - GTP-U
   * - 0x1194
     - 11
     - ESP
   * - 0x12B5
     - 9
     - VXLAN with a variable length
   * - 0x88B5
     - 14
     - Shim

0x6558 keeps its standard entry and leads to an Ethernet header in
context 0. Entry and class numbers are those before the permutation.

The ``random1`` windows are drawn from the loaded program's descriptors,
each aimed at a feature that is still short of its count. Every header kind
must appear at least six times in every stage, and so must, a few times in
every stage, a UDP class found by the source port 4500, ESP, the IKE
marker, a fragment read as ESP, ``TERMINAL`` 1, every length mode, each
``OVR_CLASS`` bit as 0 and as 1, and reasons 3 and 7. A fragment followed by
ESP is required at the middle stages, and ``ID_OVERFLOW`` and reason 8 at
least ten times each. The generator prints a table of these counts by
stage for both random sets and fails when ``random1`` misses one.

Readings
--------

The model follows the interface literally. Where the interface leaves a
choice, the model takes the reading below, and the RTL is checked against it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Point
     - Reading
   * - Entry stage order
     - A valid length shorter than the Ethernet header and its tags gives reason 3
       before the EtherType is classified, so a short window with an unknown
       EtherType has reason 3. A tag is recognised from the bytes as read, with bytes
       whose ``tkeep`` bit is clear taken as zero.
   * - Order within step 1
     - The version and IHL tests come before the reserved-code test. A descriptor with a
       reserved code gives reason 4 for a header with a bad version.
   * - Reserved codes
     - A reserved ``LEN_MODE``, ``NXT_KIND`` or ``TERMINAL`` flags reason 7 even where the
       header kind does not use the field (for example ``LEN_MODE`` 7 on an IPv6 fragment
       header).
   * - Next protocol of IP headers
     - For ``IP_KIND`` 1 to 5 the field is fixed and ``NXT_KIND`` only chooses the list.
       ``NXT_KIND`` 5 then makes no word-count test, and a ``NXT_KIND`` other than 2 or 3
       gives class 0, to which the override still applies.
   * - Field kinds
     - ``NXT_KIND`` 4 and 5 both match with kind bit 19. ``NXT_KIND`` 0 gives class 0
       before the override.
   * - Headers past the window
     - Steps 1 to 3 come before the window test, and bytes whose ``tkeep`` bit is clear
       read as zero. A header that starts at the valid length therefore gives reason 4 for an
       IP header (version 0) and reason 5 for a GTP-U extension header (0 words), and
       reason 3 only where those tests pass.
   * - Identifier values
     - Identifiers are right-aligned in their slots. The VNI (bits 31:8 of the word) is
       ``ID`` bits 23:0, and the MPLS label (bits 31:12) is ``ID`` bits 19:0. TEID, GRE
       key and SPI are the whole word.
   * - ``TERMINAL`` 2
     - The identifier is taken from ``ID_KIND`` and ``ID_PLACE`` only when the word at
       ``H[0]`` is not zero. Both ends count one layer of depth.
   * - Flagged stage
     - A stage that flags at any step, including the ``CLASS0`` action of step 10, records
       nothing. It captures no identifier, sets no ``ID_OVERFLOW``, makes no IP record and
       adds no depth.
   * - ESP record
     - ``ESP`` removes addresses, ports, ``PROTOCOL`` and ``TUPLE`` only. ``IPV6``,
       ``IP_OFFSET`` and ``L4_OFFSET`` still come from the last IP record, and ``IPV6``
       enters the key.
   * - Extractor after a flag
     - Every walk, flagged or not, gives the tuple and ports of its last IP record. An
       overlong window has no walk and so no tuple. Reason 9 is tested only when the
       tuple is present, the protocol has ports and ``FRAGMENT`` is clear.
   * - Reason 10
     - Tested only when an IPv4 or IPv6 header made an IP record. Neither ``FRAGMENT`` nor
       ``ESP`` prevents it, and a later fragment whose protocol is 0, 43, 44 or 60 is flagged.
   * - Depth at reason 8
     - The last stage continued, so its layer is counted and ``DEPTH`` equals ``STAGES``.
   * - Overlong window
     - ``LENGTH`` counts the ``tkeep`` bits of the first two beats, ``CAPTURE_PORT`` is the
       first beat's ``tuser``, and ``HASH`` is the CRC of the all-zero key (0xCC2B0FB0).
   * - Hash
     - Every record carries the hash of its key, flagged or not.
   * - Odd offsets
     - The model reads bytes at the exact running offset. Only ``LEN_MODE`` 1 with an odd
       masked value can make an odd offset, and none of the programs uses it.
