from decap_model import (CLASS_FIELDS, DESCRIPTOR_FIELDS, ID_GRE_KEY, ID_MPLS, ID_SPI,
                         ID_TEID, ID_VNI, KIND_ETHERTYPE, KIND_GTPU_EXT, KIND_IP,
                         KIND_IP_INNER, KIND_UDP_DST, KIND_UDP_SRC, pack)

# contexts
CTX_ETHERNET = 0
CTX_OUTER_IP = 1
CTX_UDP = 2
CTX_TUNNEL_ETHERTYPE = 3
CTX_GTPU = 4
CTX_INNER_IP = 5
CTX_OUTER_MPLS = 6
CTX_INNER_MPLS = 7

# classes
NO_MATCH = 0
IPV4 = 1
IPV6 = 2
MPLS = 3
BRIDGED_ETHERNET = 4
UDP = 5
GRE = 6
IPV6_EXTENSION = 7
IPV6_FRAGMENT = 8
VXLAN = 9
GTPU = 10
ESP = 11
GTPU_EXTENSION = 12
IP_BY_VERSION = 13

# descriptor codes
IP_KIND_IPV4 = 1
IP_KIND_IPV6 = 2
IP_KIND_BY_VERSION = 3
IP_KIND_FRAGMENT = 4
IP_KIND_EXTENSION = 5
NXT_ETHERTYPE = 1
NXT_IP = 2
NXT_IP_INNER = 3
NXT_GTPU_TYPE = 4
NXT_GTPU_EXTENSION = 5
NXT_UDP_PORTS = 6
CLASS0_CONTINUE = 0
CLASS0_END = 1
CLASS0_FLAG = 2
TERMINAL_END = 1
TERMINAL_ESP = 2

REGISTER_DESC_LO = 0x010
REGISTER_DESC_HI = 0x014
REGISTER_DESC_WRITE = 0x018
REGISTER_CLASS = 0x040
DESC_WRITE_EVERY_STAGE = 0x8000

CLASS_ENTRIES = [
    (0x0800, [KIND_ETHERTYPE], IPV4),
    (0x86DD, [KIND_ETHERTYPE], IPV6),
    (0x8847, [KIND_ETHERTYPE], MPLS),
    (0x6558, [KIND_ETHERTYPE], BRIDGED_ETHERNET),
    (17, [KIND_IP], UDP),
    (47, [KIND_IP], GRE),
    (0, [KIND_IP, KIND_IP_INNER], IPV6_EXTENSION),
    (43, [KIND_IP, KIND_IP_INNER], IPV6_EXTENSION),
    (60, [KIND_IP, KIND_IP_INNER], IPV6_EXTENSION),
    (44, [KIND_IP, KIND_IP_INNER], IPV6_FRAGMENT),
    (4789, [KIND_UDP_DST], VXLAN),
    (2152, [KIND_UDP_DST], GTPU),
    (4500, [KIND_UDP_DST, KIND_UDP_SRC], ESP),
    (0x85, [KIND_GTPU_EXT], GTPU_EXTENSION),
    (0xC0, [KIND_GTPU_EXT], GTPU_EXTENSION),
    (0x00, [KIND_GTPU_EXT], IP_BY_VERSION),
]


def descriptor(**fields):
    return pack(fields, DESCRIPTOR_FIELDS)


def class_table():
    table = []
    for value, kinds, found_class in CLASS_ENTRIES:
        kind_bits = sum(1 << (kind - 16) for kind in kinds)
        table.append(pack({"VALUE": value, "KINDS": kind_bits, "CLASS": found_class}, CLASS_FIELDS))
    return table


def ip_header(kind, list_kind, next_context):
    return descriptor(IP_KIND=kind, NXT_KIND=list_kind, CLASS0=CLASS0_END, NEXT_CTX=next_context)


# the S bit of a label replaces the empty class with IP by version
def mpls_label(next_context):
    return descriptor(FIXED_LEN=2, FLAG_PLACE=2, OVR_BIT=0, OVR_SENSE=1,
                      OVR_CLASS=IP_BY_VERSION, ID_KIND=ID_MPLS, ID_PLACE=0,
                      CLASS0=CLASS0_CONTINUE, NEXT_CTX=next_context)


UNEXPECTED = descriptor(CLASS0=CLASS0_FLAG)

OUTER_IPV4 = ip_header(IP_KIND_IPV4, NXT_IP, CTX_OUTER_IP)
OUTER_IPV6 = ip_header(IP_KIND_IPV6, NXT_IP, CTX_OUTER_IP)
OUTER_IP_BY_VERSION = ip_header(IP_KIND_BY_VERSION, NXT_IP, CTX_OUTER_IP)
OUTER_EXTENSION = ip_header(IP_KIND_EXTENSION, NXT_IP, CTX_OUTER_IP)
OUTER_FRAGMENT = ip_header(IP_KIND_FRAGMENT, NXT_IP, CTX_OUTER_IP)
INNER_IPV4 = ip_header(IP_KIND_IPV4, NXT_IP_INNER, CTX_INNER_IP)
INNER_IPV6 = ip_header(IP_KIND_IPV6, NXT_IP_INNER, CTX_INNER_IP)
INNER_IP_BY_VERSION = ip_header(IP_KIND_BY_VERSION, NXT_IP_INNER, CTX_INNER_IP)
INNER_EXTENSION = ip_header(IP_KIND_EXTENSION, NXT_IP_INNER, CTX_INNER_IP)
INNER_FRAGMENT = ip_header(IP_KIND_FRAGMENT, NXT_IP_INNER, CTX_INNER_IP)
OUTER_MPLS_LABEL = mpls_label(CTX_OUTER_MPLS)
INNER_MPLS_LABEL = mpls_label(CTX_INNER_MPLS)

UDP_HEADER = descriptor(FIXED_LEN=4, NXT_KIND=NXT_UDP_PORTS, NXT_PLACE=0,
                        CLASS0=CLASS0_END, NEXT_CTX=CTX_UDP)

# C, K and S each add a word, and a checksum puts the key one word later
GRE_HEADER = descriptor(FIXED_LEN=2, FLAG_PLACE=0, LEN_MASK=0xB0, LEN_MODE=5,
                        NXT_KIND=NXT_ETHERTYPE, NXT_PLACE=2,
                        ID_KIND=ID_GRE_KEY, ID_PLACE=4,
                        ID_SHIFT_EN=1, ID_SHIFT_BIT=7, ID_NEED_EN=1, ID_NEED_BIT=5,
                        MBZ_MASK=0x40, MBZ_VER=1,
                        CLASS0=CLASS0_FLAG, NEXT_CTX=CTX_TUNNEL_ETHERTYPE)

# VXLAN has no protocol field, so the I flag selects the inner Ethernet class
VXLAN_HEADER = descriptor(FIXED_LEN=4, FLAG_PLACE=0, OVR_BIT=3, OVR_SENSE=1,
                          OVR_CLASS=BRIDGED_ETHERNET, ID_KIND=ID_VNI, ID_PLACE=4,
                          CLASS0=CLASS0_FLAG, NEXT_CTX=CTX_TUNNEL_ETHERTYPE)

# without E the next-type byte is payload or absent, so E clear forces IP by version
GTPU_HEADER = descriptor(FIXED_LEN=4, FLAG_PLACE=0, LEN_MASK=0x07, LEN_MODE=6,
                         NXT_KIND=NXT_GTPU_TYPE, NXT_PLACE=11,
                         OVR_BIT=2, OVR_SENSE=0, OVR_CLASS=IP_BY_VERSION,
                         ID_KIND=ID_TEID, ID_PLACE=4, MBZ_MASK=0xC0,
                         CLASS0=CLASS0_FLAG, NEXT_CTX=CTX_GTPU)

GTPU_EXTENSION_HEADER = descriptor(FLAG_PLACE=0, LEN_MASK=0xFF, LEN_MODE=3,
                                   NXT_KIND=NXT_GTPU_EXTENSION,
                                   CLASS0=CLASS0_FLAG, NEXT_CTX=CTX_GTPU)

ESP_HEADER = descriptor(FIXED_LEN=2, ID_KIND=ID_SPI, ID_PLACE=0, TERMINAL=TERMINAL_ESP)

INNER_ETHERNET = descriptor(FIXED_LEN=7, NXT_KIND=NXT_ETHERTYPE, NXT_PLACE=12,
                            CLASS0=CLASS0_FLAG, NEXT_CTX=CTX_TUNNEL_ETHERTYPE)

PROGRAM = {
    (CTX_ETHERNET, IPV4): OUTER_IPV4,
    (CTX_ETHERNET, IPV6): OUTER_IPV6,
    (CTX_ETHERNET, MPLS): OUTER_MPLS_LABEL,
    (CTX_OUTER_IP, UDP): UDP_HEADER,
    (CTX_OUTER_IP, GRE): GRE_HEADER,
    (CTX_OUTER_IP, IPV6_EXTENSION): OUTER_EXTENSION,
    (CTX_OUTER_IP, IPV6_FRAGMENT): OUTER_FRAGMENT,
    (CTX_UDP, VXLAN): VXLAN_HEADER,
    (CTX_UDP, GTPU): GTPU_HEADER,
    (CTX_UDP, ESP): ESP_HEADER,
    (CTX_TUNNEL_ETHERTYPE, IPV4): INNER_IPV4,
    (CTX_TUNNEL_ETHERTYPE, IPV6): INNER_IPV6,
    (CTX_TUNNEL_ETHERTYPE, MPLS): INNER_MPLS_LABEL,
    (CTX_TUNNEL_ETHERTYPE, BRIDGED_ETHERNET): INNER_ETHERNET,
    (CTX_GTPU, GTPU_EXTENSION): GTPU_EXTENSION_HEADER,
    (CTX_GTPU, IP_BY_VERSION): INNER_IP_BY_VERSION,
    (CTX_INNER_IP, IPV6_EXTENSION): INNER_EXTENSION,
    (CTX_INNER_IP, IPV6_FRAGMENT): INNER_FRAGMENT,
    (CTX_OUTER_MPLS, NO_MATCH): OUTER_MPLS_LABEL,
    (CTX_OUTER_MPLS, IP_BY_VERSION): OUTER_IP_BY_VERSION,
    (CTX_INNER_MPLS, NO_MATCH): INNER_MPLS_LABEL,
    (CTX_INNER_MPLS, IP_BY_VERSION): INNER_IP_BY_VERSION,
}


def address(context, found_class):
    return (context << 4) | found_class


def descriptors():
    memory = {index: UNEXPECTED for index in range(128)}
    for (context, found_class), value in PROGRAM.items():
        memory[address(context, found_class)] = value
    return memory


def stage_descriptors(stages, memory=None):
    memory = descriptors() if memory is None else memory
    return [dict(memory) for _ in range(stages)]


def register_writes(table, memory):
    writes = []
    for index, entry in enumerate(table):
        writes.append((REGISTER_CLASS + 4 * index, entry))
    for index in range(128):
        value = memory[index]
        writes.append((REGISTER_DESC_LO, value & 0xFFFFFFFF))
        writes.append((REGISTER_DESC_HI, value >> 32))
        writes.append((REGISTER_DESC_WRITE, DESC_WRITE_EVERY_STAGE | index))
    return writes
