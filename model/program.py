import random

from decap_model import (CLASS_FIELDS, DESCRIPTOR_FIELDS, ID_GRE_KEY, ID_MPLS, ID_SPI,
                         ID_TEID, ID_VNI, KIND_ETHERTYPE, KIND_GTPU_EXT, KIND_IP,
                         KIND_IP_INNER, KIND_UDP_DST, KIND_UDP_SRC, pack, unpack)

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
SHIM = 14
TEST_LABEL = 15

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
DESC_WRITE_STAGE_SHIFT = 8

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


def class_table(entries=CLASS_ENTRIES):
    table = []
    for value, kinds, found_class in entries:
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

# the frame that an overlay carries is walked from the entry context like a captured packet, so
# a tunnel inside it (GTP-U inside VXLAN) is followed and not taken for the inner flow
INNER_ETHERNET = descriptor(FIXED_LEN=7, NXT_KIND=NXT_ETHERTYPE, NXT_PLACE=12,
                            CLASS0=CLASS0_FLAG, NEXT_CTX=CTX_ETHERNET)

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
    (CTX_TUNNEL_ETHERTYPE, IPV4): OUTER_IPV4,
    (CTX_TUNNEL_ETHERTYPE, IPV6): OUTER_IPV6,
    (CTX_TUNNEL_ETHERTYPE, MPLS): OUTER_MPLS_LABEL,
    (CTX_TUNNEL_ETHERTYPE, BRIDGED_ETHERNET): INNER_ETHERNET,
    (CTX_GTPU, GTPU_EXTENSION): GTPU_EXTENSION_HEADER,
    (CTX_GTPU, IP_BY_VERSION): INNER_IP_BY_VERSION,
    (CTX_INNER_IP, IPV6_EXTENSION): INNER_EXTENSION,
    (CTX_INNER_IP, IPV6_FRAGMENT): INNER_FRAGMENT,
    (CTX_OUTER_MPLS, NO_MATCH): OUTER_MPLS_LABEL,
    (CTX_OUTER_MPLS, IP_BY_VERSION): OUTER_IP_BY_VERSION,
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


HEADER_NAMES = {
    OUTER_IPV4: "ipv4", INNER_IPV4: "ipv4",
    OUTER_IPV6: "ipv6", INNER_IPV6: "ipv6",
    OUTER_IP_BY_VERSION: "ip-by-version", INNER_IP_BY_VERSION: "ip-by-version",
    OUTER_EXTENSION: "ipv6-extension", INNER_EXTENSION: "ipv6-extension",
    OUTER_FRAGMENT: "ipv6-fragment", INNER_FRAGMENT: "ipv6-fragment",
    OUTER_MPLS_LABEL: "mpls", INNER_MPLS_LABEL: "mpls",
    UDP_HEADER: "udp", GRE_HEADER: "gre", VXLAN_HEADER: "vxlan", GTPU_HEADER: "gtpu",
    GTPU_EXTENSION_HEADER: "gtpu-extension", ESP_HEADER: "esp", INNER_ETHERNET: "ethernet",
    UNEXPECTED: "unexpected",
}


class Program:
    def __init__(self, table, memories, names, broadcast=False):
        self.table = list(table)
        self.memories = [dict(memory) for memory in memories]
        self.names = [dict(stage_names) for stage_names in names]
        self.broadcast = broadcast
        if broadcast and any(memory != self.memories[0] for memory in self.memories):
            raise ValueError("a broadcast program needs the same descriptors in every stage")

    @property
    def stages(self):
        return len(self.memories)

    def name(self, stage, address):
        return self.names[stage - 1][address]

    def register_writes(self):
        if self.broadcast:
            return register_writes(self.table, self.memories[0])
        writes = [(REGISTER_CLASS + 4 * index, entry) for index, entry in enumerate(self.table)]
        for stage, memory in enumerate(self.memories, 1):
            for index in range(128):
                writes.append((REGISTER_DESC_LO, memory[index] & 0xFFFFFFFF))
                writes.append((REGISTER_DESC_HI, memory[index] >> 32))
                writes.append((REGISTER_DESC_WRITE, (stage << DESC_WRITE_STAGE_SHIFT) | index))
        return writes


def standard_program(stages):
    memory = descriptors()
    names = {index: HEADER_NAMES[value] for index, value in memory.items()}
    return Program(class_table(), [memory] * stages, [names] * stages, broadcast=True)


def with_field(value, name, field_value):
    high, low = DESCRIPTOR_FIELDS[name]
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | (field_value << low)


def field(value, name):
    high, low = DESCRIPTOR_FIELDS[name]
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# permuted program

def join_zero_entries(source):
    # GTP-U next type 0 moves into the entry of protocol 0, whose class the GTP-U
    # contexts never see otherwise, so the freed entry can hold a disabled twin of 4500
    entries = [unpack(entry, CLASS_FIELDS) for entry in source.table]
    gtpu_bit = 1 << (KIND_GTPU_EXT - 16)
    udp_bits = (1 << (KIND_UDP_DST - 16)) | (1 << (KIND_UDP_SRC - 16))
    freed = next(index for index, entry in enumerate(entries)
                 if entry["VALUE"] == 0 and entry["KINDS"] == gtpu_bit and entry["CLASS"])
    joined = next(index for index, entry in enumerate(entries)
                  if entry["VALUE"] == 0 and index != freed and entry["CLASS"])
    old_class, new_class = entries[freed]["CLASS"], entries[joined]["CLASS"]
    memories = [dict(memory) for memory in source.memories]
    names = [dict(stage_names) for stage_names in source.names]
    for memory, stage_names in zip(memories, names):
        contexts = {field(value, "NEXT_CTX") for value in memory.values() if field(value, "NXT_KIND") in (4, 5)}
        for context in contexts:
            if memory[address(context, new_class)] != UNEXPECTED:
                raise ValueError(f"context {context} already uses class {new_class}")
            memory[address(context, new_class)] = memory[address(context, old_class)]
            stage_names[address(context, new_class)] = stage_names[address(context, old_class)]
    entries[joined]["KINDS"] |= gtpu_bit
    entries[freed] = {"VALUE": 4500, "KINDS": udp_bits, "CLASS": 0}
    table = [pack(entry, CLASS_FIELDS) for entry in entries]
    return Program(table, memories, names, source.broadcast)


def live_overlap(first, second):
    return (first["CLASS"] and second["CLASS"] and first["VALUE"] == second["VALUE"]
            and first["KINDS"] & second["KINDS"])


def permuted(source, seed, source_port_entry=14):
    rng = random.Random(seed)
    stages = source.stages
    entries = [unpack(entry, CLASS_FIELDS) for entry in source.table]
    memories = [dict(memory) for memory in source.memories]
    names = [dict(stage_names) for stage_names in source.names]
    for first in range(16):
        for second in range(first + 1, 16):
            if live_overlap(entries[first], entries[second]):
                raise ValueError(f"entries {first} and {second} match the same field")

    # split shared classes onto spare ones
    overrides = {field(value, "OVR_CLASS") for memory in memories for value in memory.values()}
    used = {entry["CLASS"] for entry in entries} | overrides
    spare = [found_class for found_class in range(1, 16) if found_class not in used]
    shared = [index for index, entry in enumerate(entries)
              if entry["CLASS"] and sum(other["CLASS"] == entry["CLASS"] for other in entries) > 1]
    rng.shuffle(shared)
    for index in shared:
        old_class = entries[index]["CLASS"]
        if not spare or sum(entry["CLASS"] == old_class for entry in entries) < 2:
            continue
        new_class = spare.pop(0)
        entries[index]["CLASS"] = new_class
        for memory, stage_names in zip(memories, names):
            for context in range(8):
                if memory[address(context, new_class)] != UNEXPECTED:
                    raise ValueError(f"spare class {new_class} is addressed in context {context}")
                memory[address(context, new_class)] = memory[address(context, old_class)]
                stage_names[address(context, new_class)] = stage_names[address(context, old_class)]

    # class and context numbering
    order = list(range(1, 16))
    rng.shuffle(order)
    class_map = {0: 0, **dict(zip(range(1, 16), order))}
    context_maps = []
    for stage in range(1, stages + 1):
        contexts = list(range(1, 8)) if stage == 1 else list(range(8))
        rng.shuffle(contexts)
        context_maps.append(dict(zip(range(8), [0] + contexts)) if stage == 1 else dict(zip(range(8), contexts)))
    context_maps.append({context: context for context in range(8)})

    new_memories, new_names = [], []
    for stage in range(stages):
        memory, stage_names = {}, {}
        for index, value in memories[stage].items():
            context, found_class = index >> 4, index & 0xF
            target = address(context_maps[stage][context], class_map[found_class])
            value = with_field(value, "OVR_CLASS", class_map[field(value, "OVR_CLASS")])
            value = with_field(value, "NEXT_CTX", context_maps[stage + 1][field(value, "NEXT_CTX")])
            memory[target] = value
            stage_names[target] = names[stage][index]
        new_memories.append(memory)
        new_names.append(stage_names)

    # entry order, with the UDP source entry pinned and disabled twins ahead of it
    for entry in entries:
        entry["CLASS"] = class_map[entry["CLASS"]]
    positions = list(range(16))
    rng.shuffle(positions)
    source_bit = 1 << (KIND_UDP_SRC - 16)
    live_source = next(index for index, entry in enumerate(entries) if entry["CLASS"] and entry["KINDS"] & source_bit)
    swap = positions.index(source_port_entry)
    positions[live_source], positions[swap] = positions[swap], positions[live_source]
    for index, entry in enumerate(entries):
        if entry["CLASS"] == 0 and entry["VALUE"] == entries[live_source]["VALUE"]:
            if positions[index] > positions[live_source]:
                earlier = rng.choice([other for other in range(16) if positions[other] < positions[live_source]])
                positions[index], positions[earlier] = positions[earlier], positions[index]
    table = [0] * 16
    for index, entry in enumerate(entries):
        table[positions[index]] = pack(entry, CLASS_FIELDS)
    return Program(table, new_memories, new_names)


# shifted program

# entries 4 to 14 also match as EtherType, so every header kind can follow the
# entry stage, and protocols 43 and 60 get classes of their own for the same reason
SHIFTED_ENTRIES = [
    (0x0800, [KIND_ETHERTYPE], IPV4),
    (0x86DD, [KIND_ETHERTYPE], IPV6),
    (0x8847, [KIND_ETHERTYPE], MPLS),
    (0x6558, [KIND_ETHERTYPE], BRIDGED_ETHERNET),
    (17, [KIND_IP, KIND_ETHERTYPE], UDP),
    (47, [KIND_IP, KIND_ETHERTYPE], GRE),
    (0, [KIND_IP, KIND_IP_INNER, KIND_GTPU_EXT, KIND_ETHERTYPE], IPV6_EXTENSION),
    (43, [KIND_IP, KIND_IP_INNER, KIND_ETHERTYPE], IP_BY_VERSION),
    (60, [KIND_IP, KIND_IP_INNER, KIND_ETHERTYPE], TEST_LABEL),
    (44, [KIND_IP, KIND_IP_INNER, KIND_ETHERTYPE], IPV6_FRAGMENT),
    (4789, [KIND_UDP_DST, KIND_ETHERTYPE], VXLAN),
    (2152, [KIND_UDP_DST, KIND_ETHERTYPE], GTPU),
    (4500, [KIND_UDP_DST, KIND_UDP_SRC, KIND_ETHERTYPE], ESP),
    (0x85, [KIND_GTPU_EXT, KIND_ETHERTYPE], GTPU_EXTENSION),
    (0xC0, [KIND_GTPU_EXT, KIND_ETHERTYPE], GTPU_EXTENSION),
    (0x88B5, [KIND_ETHERTYPE], SHIM),
]

OVERRIDE_TARGETS = (UDP, IPV4, ESP, GRE, IPV6, TEST_LABEL, SHIM, IPV6_FRAGMENT, GTPU, VXLAN, MPLS,
                    IP_BY_VERSION, GTPU_EXTENSION, BRIDGED_ETHERNET, IPV6_EXTENSION)

# two masks for each length mode, taken in turn by stage, and bit 0 stays clear
# in mode 1 so that every offset stays even
SHIM_MASKS = {1: (0x3E, 0xFE), 2: (0x1F, 0x7E), 3: (0x0F, 0x3C), 4: (0x07, 0x1C), 5: (0xFF, 0x0F), 6: (0xF0, 0x0F)}
LABEL_MASKS = {1: (0x0E, 0xF6), 2: (0x0E, 0x7A), 3: (0x06, 0x3C), 4: (0x06, 0x1E), 5: (0xFE, 0x0E), 6: (0xF0, 0x0E)}
VXLAN_MASKS = {1: (0x36, 0xF6), 2: (0x17, 0x77), 4: (0x07, 0x37)}
TEST_CONTEXTS = (CTX_ETHERNET, CTX_UDP, CTX_TUNNEL_ETHERTYPE)


def length_mode(stage, context, carrier):
    if context == CTX_ETHERNET:
        return (1, 2, 4)[(stage + ("shim", "label", "vxlan").index(carrier)) % 3]
    if carrier == "shim":
        return 5 + (stage + (context == CTX_TUNNEL_ETHERTYPE)) % 2
    return (3, 1, 2, 4)[(stage + 2 * (context == CTX_TUNNEL_ETHERTYPE)) % 4]


def shim_header(stage, context):
    index = TEST_CONTEXTS.index(context)
    fixed = 3 + (stage + 2 * index) % 5
    flag_place = (stage + index) % 4
    mode = length_mode(stage, context, "shim")
    mask = SHIM_MASKS[mode][(stage + index) % 2]
    fields = {
        "FIXED_LEN": fixed, "FLAG_PLACE": flag_place, "LEN_MASK": mask, "LEN_MODE": mode,
        "NXT_KIND": NXT_ETHERTYPE, "NXT_PLACE": 2 * fixed - 2,
        "OVR_BIT": (stage + 3 * index) % 8, "OVR_SENSE": (stage + index + 1) % 2,
        "OVR_CLASS": OVERRIDE_TARGETS[(3 * stage + 5 * index) % len(OVERRIDE_TARGETS)],
        "ID_KIND": (stage + 2 * index) % 8, "ID_PLACE": (3 * stage + index) % 8,
        "ID_SHIFT_EN": (stage + index) % 2, "ID_SHIFT_BIT": (stage + 2 * index + 1) % 8,
        "ID_NEED_EN": (stage + index + 1) % 2, "ID_NEED_BIT": (2 * stage + index + 3) % 8,
        "MBZ_VER": int((stage + index) % 2 and flag_place + 1 != 2 * fixed - 2),
        "CLASS0": 1 + (stage + index) % 3,
        "NEXT_CTX": TEST_CONTEXTS[(stage + index + 1) % 3],
    }
    busy = mask | (1 << fields["OVR_BIT"])
    busy |= (1 << fields["ID_SHIFT_BIT"]) if fields["ID_SHIFT_EN"] else 0
    busy |= (1 << fields["ID_NEED_BIT"]) if fields["ID_NEED_EN"] else 0
    free = [bit for bit in range(8) if not (busy >> bit) & 1]
    if free:
        fields["MBZ_MASK"] = (1 << free[0]) | ((1 << free[-1]) if stage % 2 else 0)
    return descriptor(**fields)


# a label whose upper 16 bits are matched as an EtherType when S is set
def test_label(stage, context):
    index = TEST_CONTEXTS.index(context)
    mode = length_mode(stage, context, "label")
    return descriptor(FIXED_LEN=2, FLAG_PLACE=2, LEN_MASK=LABEL_MASKS[mode][(stage + index) % 2], LEN_MODE=mode,
                      NXT_KIND=NXT_ETHERTYPE, NXT_PLACE=0, OVR_BIT=0, OVR_SENSE=0, OVR_CLASS=TEST_LABEL,
                      ID_KIND=ID_MPLS, ID_PLACE=0, CLASS0=1 + (stage + index) % 3, NEXT_CTX=context)


def entry_vxlan(stage):
    mode = length_mode(stage, CTX_ETHERNET, "vxlan")
    return with_field(with_field(VXLAN_HEADER, "LEN_MODE", mode), "LEN_MASK", VXLAN_MASKS[mode][stage % 2])


# a fragment that is also read as UDP-encapsulated ESP, so both ends meet in one stage
FRAGMENT_ESP = descriptor(IP_KIND=IP_KIND_FRAGMENT, NXT_KIND=NXT_IP, ID_KIND=ID_SPI, ID_PLACE=4,
                          TERMINAL=TERMINAL_ESP)


# a first fragment with M set is followed by ESP
def fragment_to_esp(list_kind, next_context):
    return descriptor(IP_KIND=IP_KIND_FRAGMENT, NXT_KIND=list_kind, FLAG_PLACE=3, OVR_BIT=0, OVR_SENSE=1,
                      OVR_CLASS=ESP, CLASS0=CLASS0_END, NEXT_CTX=next_context)


ENTRY_IP_BY_VERSION = with_field(OUTER_IP_BY_VERSION, "TERMINAL", TERMINAL_END)


def shifted_stage(stage):
    memory = descriptors()
    names = {index: HEADER_NAMES[value] for index, value in memory.items()}

    def put(context, found_class, value, name):
        memory[address(context, found_class)] = value
        names[address(context, found_class)] = name

    put(CTX_GTPU, IPV6_EXTENSION, INNER_IP_BY_VERSION, "ip-by-version")
    for found_class in (IP_BY_VERSION, TEST_LABEL):
        put(CTX_OUTER_IP, found_class, OUTER_EXTENSION, "ipv6-extension")
        put(CTX_INNER_IP, found_class, INNER_EXTENSION, "ipv6-extension")

    # every EtherType class in the entry context
    put(CTX_ETHERNET, BRIDGED_ETHERNET, INNER_ETHERNET, "ethernet")
    put(CTX_ETHERNET, UDP, UDP_HEADER, "udp")
    put(CTX_ETHERNET, GRE, GRE_HEADER, "gre")
    put(CTX_ETHERNET, IPV6_EXTENSION, OUTER_EXTENSION, "ipv6-extension")
    put(CTX_ETHERNET, IPV6_FRAGMENT, FRAGMENT_ESP, "ipv6-fragment")
    put(CTX_ETHERNET, VXLAN, entry_vxlan(stage), "vxlan")
    put(CTX_ETHERNET, GTPU, GTPU_HEADER, "gtpu")
    put(CTX_ETHERNET, ESP, ESP_HEADER, "esp")
    put(CTX_ETHERNET, GTPU_EXTENSION, GTPU_EXTENSION_HEADER, "gtpu-extension")
    put(CTX_ETHERNET, IP_BY_VERSION, ENTRY_IP_BY_VERSION, "ip-by-version")

    # the udp payload context takes EtherType classes too
    put(CTX_UDP, IPV4, OUTER_IPV4, "ipv4")
    put(CTX_UDP, IPV6, OUTER_IPV6, "ipv6")
    put(CTX_UDP, MPLS, OUTER_MPLS_LABEL, "mpls")
    put(CTX_UDP, BRIDGED_ETHERNET, INNER_ETHERNET, "ethernet")
    put(CTX_UDP, UDP, UDP_HEADER, "udp")
    put(CTX_UDP, GRE, GRE_HEADER, "gre")
    put(CTX_UDP, IPV6_EXTENSION, OUTER_EXTENSION, "ipv6-extension")
    put(CTX_UDP, IPV6_FRAGMENT, fragment_to_esp(NXT_IP, CTX_UDP), "ipv6-fragment")
    put(CTX_UDP, GTPU_EXTENSION, GTPU_EXTENSION_HEADER, "gtpu-extension")
    put(CTX_UDP, IP_BY_VERSION, OUTER_IP_BY_VERSION, "ip-by-version")

    put(CTX_TUNNEL_ETHERTYPE, UDP, UDP_HEADER, "udp")
    put(CTX_TUNNEL_ETHERTYPE, GRE, GRE_HEADER, "gre")
    put(CTX_TUNNEL_ETHERTYPE, IPV6_EXTENSION, INNER_EXTENSION, "ipv6-extension")
    put(CTX_TUNNEL_ETHERTYPE, IPV6_FRAGMENT, fragment_to_esp(NXT_IP_INNER, CTX_TUNNEL_ETHERTYPE), "ipv6-fragment")
    put(CTX_TUNNEL_ETHERTYPE, VXLAN, VXLAN_HEADER, "vxlan")
    put(CTX_TUNNEL_ETHERTYPE, GTPU, GTPU_HEADER, "gtpu")
    put(CTX_TUNNEL_ETHERTYPE, ESP, ESP_HEADER, "esp")
    put(CTX_TUNNEL_ETHERTYPE, GTPU_EXTENSION, GTPU_EXTENSION_HEADER, "gtpu-extension")
    put(CTX_TUNNEL_ETHERTYPE, IP_BY_VERSION, INNER_IP_BY_VERSION, "ip-by-version")

    for context in TEST_CONTEXTS:
        put(context, SHIM, shim_header(stage, context), "shim")
        put(context, TEST_LABEL, test_label(stage, context), "test-label")
    return memory, names


def shifted_program(stages):
    built = [shifted_stage(stage) for stage in range(1, stages + 1)]
    return Program(class_table(SHIFTED_ENTRIES), [memory for memory, _ in built], [names for _, names in built])
