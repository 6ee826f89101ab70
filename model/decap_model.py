import zlib

WINDOW_BYTES = 128
BEAT_BYTES = 64
VIEW_BYTES = 32
VLAN_TYPES = (0x8100, 0x88A8)
PORT_PROTOCOLS = (6, 17, 33, 132, 136)
EXTENSION_PROTOCOLS = (0, 43, 44, 60)

# class table kinds
KIND_ETHERTYPE = 16
KIND_IP = 17
KIND_IP_INNER = 18
KIND_GTPU_EXT = 19
KIND_UDP_DST = 20
KIND_UDP_SRC = 21

# identifier kinds
ID_VNI = 1
ID_TEID = 2
ID_GRE_KEY = 3
ID_MPLS = 4
ID_SPI = 5

# reasons
REASON_OVERLONG = 1
REASON_ETHERTYPE = 2
REASON_WINDOW = 3
REASON_IP = 4
REASON_GTPU_EXT = 5
REASON_MBZ = 6
REASON_DESCRIPTOR = 7
REASON_DEPTH = 8
REASON_PORTS = 9
REASON_EXTENSION = 10

DESCRIPTOR_FIELDS = {
    "FIXED_LEN": (2, 0),
    "FLAG_PLACE": (4, 3),
    "LEN_MASK": (12, 5),
    "LEN_MODE": (15, 13),
    "IP_KIND": (18, 16),
    "NXT_PLACE": (22, 19),
    "NXT_KIND": (25, 23),
    "OVR_SENSE": (26, 26),
    "OVR_BIT": (29, 27),
    "OVR_CLASS": (33, 30),
    "ID_PLACE": (36, 34),
    "ID_KIND": (39, 37),
    "ID_SHIFT_EN": (40, 40),
    "ID_SHIFT_BIT": (43, 41),
    "ID_NEED_EN": (44, 44),
    "ID_NEED_BIT": (47, 45),
    "MBZ_MASK": (55, 48),
    "MBZ_VER": (56, 56),
    "CLASS0": (58, 57),
    "TERMINAL": (60, 59),
    "NEXT_CTX": (63, 61),
}

CLASS_FIELDS = {
    "VALUE": (15, 0),
    "KINDS": (21, 16),
    "CLASS": (27, 24),
}

RECORD_FIELDS = {
    "HASH": (31, 0),
    "FLAG": (32, 32),
    "TUPLE": (33, 33),
    "PORTS": (34, 34),
    "IPV6": (35, 35),
    "ESP": (36, 36),
    "FRAGMENT": (37, 37),
    "ID_OVERFLOW": (38, 38),
    "CAPTURE_PORT": (39, 39),
    "REASON": (43, 40),
    "DEPTH": (47, 44),
    "PROTOCOL": (55, 48),
    "LENGTH": (63, 56),
    "SRC_ADDR": (191, 64),
    "DST_ADDR": (319, 192),
    "SRC_PORT": (335, 320),
    "DST_PORT": (351, 336),
    "ID0": (383, 352),
    "ID1": (415, 384),
    "ID2": (447, 416),
    "ID0_KIND": (450, 448),
    "ID1_KIND": (454, 452),
    "ID2_KIND": (458, 456),
    "IP_OFFSET": (471, 464),
    "L4_OFFSET": (479, 472),
}


class UnwrittenDescriptor(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def unpack(value, layout):
    return {name: bits(value, high, low) for name, (high, low) in layout.items()}


def pack(fields, layout):
    value = 0
    for name, field_value in fields.items():
        high, low = layout[name]
        width = high - low + 1
        if field_value < 0 or field_value >> width:
            raise ValueError(f"{name} = {field_value:#x} does not fit in {width} bits")
        value |= field_value << low
    return value


def decode_record(record):
    return unpack(record, RECORD_FIELDS)


def big_endian(data, place, count):
    value = 0
    for index in range(count):
        value = (value << 8) | data[place + index]
    return value


def window_data(beats):
    data = bytearray(WINDOW_BYTES)
    valid_length = 0
    for beat_index, beat in enumerate(beats[:2]):
        for byte in range(BEAT_BYTES):
            if (beat["tkeep"] >> byte) & 1:
                valid_length += 1
                data[beat_index * BEAT_BYTES + byte] = (beat["tdata"] >> (8 * byte)) & 0xFF
    return bytes(data), valid_length


def header_view(data, offset):
    view = data[offset:offset + VIEW_BYTES]
    return view + bytes(VIEW_BYTES - len(view))


def classify(table, kind, value):
    for entry in table:
        fields = unpack(entry, CLASS_FIELDS)
        if fields["CLASS"] == 0:
            continue
        if (fields["KINDS"] >> (kind - 16)) & 1 and fields["VALUE"] == value:
            return fields["CLASS"]
    return 0


class Flagged(Exception):
    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


class Walk:
    def __init__(self):
        self.depth = 0
        self.reason = 0
        self.ip_offset = None
        self.ipv6 = 0
        self.protocol = 0
        self.l4_offset = 0
        self.fragment = 0
        self.esp = 0
        self.identifiers = []
        self.id_overflow = 0

    def capture(self, kind, value):
        if len(self.identifiers) < 3:
            self.identifiers.append((kind, value))
        else:
            self.id_overflow = 1


def entry_stage(data, valid_length, table):
    tags = 0
    while tags < 2 and big_endian(data, 12 + 4 * tags, 2) in VLAN_TYPES:
        tags += 1
    header_end = 14 + 4 * tags
    if valid_length < header_end:
        raise Flagged(REASON_WINDOW)
    ethertype = big_endian(data, 12 + 4 * tags, 2)
    ethertype_class = classify(table, KIND_ETHERTYPE, ethertype)
    if ethertype_class == 0:
        raise Flagged(REASON_ETHERTYPE)
    return header_end, ethertype_class


def variable_length(mode, masked):
    if mode == 0:
        return 0
    if mode <= 4:
        return masked << (mode - 1)
    if mode == 5:
        return 4 * bin(masked).count("1")
    return 4 if masked else 0


def parse_stage(descriptor, data, valid_length, table, offset):
    fields = unpack(descriptor, DESCRIPTOR_FIELDS)
    view = header_view(data, offset)
    flags = view[fields["FLAG_PLACE"]]

    # header kind
    ip_kind = fields["IP_KIND"]
    version = view[0] >> 4
    if ip_kind == 3:
        if version == 4:
            ip_kind = 1
        elif version == 6:
            ip_kind = 2
        else:
            raise Flagged(REASON_IP)
    elif ip_kind == 1 and version != 4:
        raise Flagged(REASON_IP)
    elif ip_kind == 2 and version != 6:
        raise Flagged(REASON_IP)
    if ip_kind == 1 and (view[0] & 0x0F) < 5:
        raise Flagged(REASON_IP)
    if fields["LEN_MODE"] == 7 or fields["IP_KIND"] >= 6:
        raise Flagged(REASON_DESCRIPTOR)
    if fields["NXT_KIND"] == 7 or fields["TERMINAL"] == 3:
        raise Flagged(REASON_DESCRIPTOR)

    # header length
    if ip_kind == 1:
        length = 4 * (view[0] & 0x0F)
    elif ip_kind == 2:
        length = 40
    elif ip_kind == 4:
        length = 8
    elif ip_kind == 5:
        length = 8 + 8 * view[1]
    else:
        length = 2 * fields["FIXED_LEN"] + variable_length(fields["LEN_MODE"], flags & fields["LEN_MASK"])

    # next-protocol field
    lookups = []
    next_protocol = None
    place = fields["NXT_PLACE"]
    if ip_kind in (1, 2, 4, 5):
        next_protocol = {1: view[9], 2: view[6]}.get(ip_kind, view[0])
        if fields["NXT_KIND"] == 2:
            lookups = [(KIND_IP, next_protocol)]
        elif fields["NXT_KIND"] == 3:
            lookups = [(KIND_IP_INNER, next_protocol)]
    elif fields["NXT_KIND"] == 1:
        lookups = [(KIND_ETHERTYPE, big_endian(view, place, 2))]
    elif fields["NXT_KIND"] == 2:
        lookups = [(KIND_IP, view[place])]
    elif fields["NXT_KIND"] == 3:
        lookups = [(KIND_IP_INNER, view[place])]
    elif fields["NXT_KIND"] == 4:
        lookups = [(KIND_GTPU_EXT, view[place])]
    elif fields["NXT_KIND"] == 5:
        words = view[0]
        if not 1 <= words <= 4:
            raise Flagged(REASON_GTPU_EXT)
        lookups = [(KIND_GTPU_EXT, view[4 * words - 1])]
    elif fields["NXT_KIND"] == 6:
        lookups = [(KIND_UDP_DST, big_endian(view, place + 2, 2)),
                   (KIND_UDP_SRC, big_endian(view, place, 2))]

    # window
    if offset + length > valid_length:
        raise Flagged(REASON_WINDOW)

    # must-be-zero bits
    if flags & fields["MBZ_MASK"]:
        raise Flagged(REASON_MBZ)
    if fields["MBZ_VER"] and view[fields["FLAG_PLACE"] + 1] & 0x07:
        raise Flagged(REASON_MBZ)

    # class and override
    found_class = 0
    for kind, value in lookups:
        found_class = classify(table, kind, value)
        if found_class:
            break
    if fields["OVR_CLASS"] and ((flags >> fields["OVR_BIT"]) & 1) == fields["OVR_SENSE"]:
        found_class = fields["OVR_CLASS"]

    # identifier
    record = {}
    marker = big_endian(view, 0, 4)
    if 1 <= fields["ID_KIND"] <= 5:
        present = True
        if fields["ID_NEED_EN"] and not (flags >> fields["ID_NEED_BIT"]) & 1:
            present = False
        if fields["TERMINAL"] == 2 and marker == 0:
            present = False
        if present:
            id_place = fields["ID_PLACE"]
            if fields["ID_SHIFT_EN"] and (flags >> fields["ID_SHIFT_BIT"]) & 1:
                id_place += 4
            word = big_endian(view, id_place, 4)
            if fields["ID_KIND"] == ID_VNI:
                word >>= 8
            elif fields["ID_KIND"] == ID_MPLS:
                word >>= 12
            record["identifier"] = (fields["ID_KIND"], word)

    # ip record
    if ip_kind in (1, 2):
        record["ip"] = (offset, ip_kind == 2, next_protocol, offset + length)
    elif ip_kind in (4, 5):
        record["extension"] = (next_protocol, offset + length)

    # fragments
    if ip_kind == 1 and big_endian(view, 6, 2) & 0x1FFF:
        record["fragment"] = 1
        return length, found_class, "end", record
    if ip_kind == 4 and big_endian(view, 2, 2) >> 3:
        record["fragment"] = 1
        return length, found_class, "end", record

    # end of walk
    if fields["TERMINAL"] == 1:
        return length, found_class, "end", record
    if fields["TERMINAL"] == 2:
        if marker:
            record["esp"] = 1
        return length, found_class, "end", record
    if found_class == 0:
        if fields["CLASS0"] == 1:
            return length, found_class, "end", record
        if fields["CLASS0"] >= 2:
            raise Flagged(REASON_DESCRIPTOR)
    return length, found_class, "continue", record


def commit(walk, record):
    walk.depth += 1
    if "identifier" in record:
        walk.capture(*record["identifier"])
    if "ip" in record:
        walk.ip_offset, walk.ipv6, walk.protocol, walk.l4_offset = record["ip"]
        walk.ipv6 = int(walk.ipv6)
    if "extension" in record:
        walk.protocol, walk.l4_offset = record["extension"]
    walk.fragment |= record.get("fragment", 0)
    walk.esp |= record.get("esp", 0)


def run_walk(data, valid_length, table, descriptors, stages, walk):
    try:
        offset, found_class = entry_stage(data, valid_length, table)
    except Flagged as flag:
        walk.reason = flag.reason
        return
    context = 0
    for stage in range(1, stages + 1):
        address = (context << 4) | found_class
        stage_descriptors = descriptors[stage - 1]
        if address not in stage_descriptors:
            raise UnwrittenDescriptor(f"stage {stage} address {address:#04x} was never written")
        descriptor = stage_descriptors[address]
        try:
            length, found_class, outcome, record = parse_stage(
                descriptor, data, valid_length, table, offset)
        except Flagged as flag:
            walk.reason = flag.reason
            return
        commit(walk, record)
        if outcome == "end":
            return
        offset += length
        context = bits(descriptor, *DESCRIPTOR_FIELDS["NEXT_CTX"])
    walk.reason = REASON_DEPTH


def extract(data, valid_length, walk):
    fields = {}
    if walk.ip_offset is None:
        return fields
    if not walk.esp:
        start = walk.ip_offset
        if walk.ipv6:
            fields["SRC_ADDR"] = big_endian(data, start + 8, 16)
            fields["DST_ADDR"] = big_endian(data, start + 24, 16)
        else:
            fields["SRC_ADDR"] = big_endian(data, start + 12, 4)
            fields["DST_ADDR"] = big_endian(data, start + 16, 4)
        fields["TUPLE"] = 1
        fields["PROTOCOL"] = walk.protocol
        if walk.protocol in PORT_PROTOCOLS and not walk.fragment:
            if walk.l4_offset + 4 > valid_length:
                if not walk.reason:
                    walk.reason = REASON_PORTS
            else:
                fields["PORTS"] = 1
                fields["SRC_PORT"] = big_endian(data, walk.l4_offset, 2)
                fields["DST_PORT"] = big_endian(data, walk.l4_offset + 2, 2)
    if walk.protocol in EXTENSION_PROTOCOLS and not walk.reason:
        walk.reason = REASON_EXTENSION
    return fields


def flow_key(fields):
    key = bytearray()
    key += fields.get("SRC_ADDR", 0).to_bytes(16, "big")
    key += fields.get("DST_ADDR", 0).to_bytes(16, "big")
    key += fields.get("SRC_PORT", 0).to_bytes(2, "big")
    key += fields.get("DST_PORT", 0).to_bytes(2, "big")
    key.append(fields.get("PROTOCOL", 0))
    key.append((fields.get("IPV6", 0) << 7) | (fields.get("ESP", 0) << 6)
               | (fields.get("FRAGMENT", 0) << 5) | fields.get("DEPTH", 0))
    for slot in range(3):
        key += fields.get(f"ID{slot}", 0).to_bytes(4, "big")
    key.append((fields.get("ID0_KIND", 0) << 4) | fields.get("ID1_KIND", 0))
    key.append(fields.get("ID2_KIND", 0) << 4)
    return bytes(key)


def model_record(beats, table, descriptors, stages):
    if not beats:
        raise ValueError("a window has at least one beat")
    if len(descriptors) < stages:
        raise ValueError(f"descriptors given for {len(descriptors)} stages, {stages} needed")
    data, valid_length = window_data(beats)
    walk = Walk()
    if len(beats) >= 3:
        walk.reason = REASON_OVERLONG
    else:
        run_walk(data, valid_length, table, descriptors, stages, walk)
    fields = extract(data, valid_length, walk)
    if walk.ip_offset is not None:
        fields["IPV6"] = walk.ipv6
        fields["IP_OFFSET"] = walk.ip_offset
        fields["L4_OFFSET"] = walk.l4_offset
    fields["ESP"] = walk.esp
    fields["FRAGMENT"] = walk.fragment
    fields["ID_OVERFLOW"] = walk.id_overflow
    fields["DEPTH"] = walk.depth
    for slot, (kind, value) in enumerate(walk.identifiers):
        fields[f"ID{slot}"] = value
        fields[f"ID{slot}_KIND"] = kind
    fields["REASON"] = walk.reason
    fields["FLAG"] = int(walk.reason != 0)
    fields["CAPTURE_PORT"] = beats[0]["tuser"] & 1
    fields["LENGTH"] = valid_length
    fields["HASH"] = zlib.crc32(flow_key(fields)) & 0xFFFFFFFF
    return pack(fields, RECORD_FIELDS)
