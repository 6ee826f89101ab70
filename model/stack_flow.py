WINDOW_BYTES = 128
VLAN_TYPES = (0x8100, 0x88A8)
PORT_PROTOCOLS = (6, 17, 33, 132, 136)
EXTENSION_PROTOCOLS = (0, 43, 44, 60)
OPTION_PROTOCOLS = (0, 43, 60)
FRAGMENT_PROTOCOL = 44
GTPU_EXTENSION_TYPES = (0x85, 0xC0)

REASON_OVERLONG = 1
REASON_ETHERTYPE = 2
REASON_WINDOW = 3
REASON_IP = 4
REASON_GTPU_EXT = 5
REASON_MBZ = 6
REASON_UNEXPECTED = 7
REASON_DEPTH = 8
REASON_PORTS = 9
REASON_EXTENSION = 10

ID_VNI = 1
ID_TEID = 2
ID_GRE_KEY = 3
ID_MPLS = 4
ID_SPI = 5

FLOW_FIELDS = ("REASON", "DEPTH", "TUPLE", "IPV6", "SRC_ADDR", "DST_ADDR", "PROTOCOL", "PORTS", "SRC_PORT",
               "DST_PORT", "FRAGMENT", "ESP", "ID0", "ID1", "ID2", "ID0_KIND", "ID1_KIND", "ID2_KIND",
               "ID_OVERFLOW")
FLAGGED_FIELDS = ("REASON", "DEPTH")

# header kinds that each layer of the generator's grammar stands for
LAYER_KINDS = {"ipv4": "ip", "ipv6": "ip", "hbh": "extension", "dstopt": "extension", "routing": "extension",
               "frag": "fragment", "udp": "udp", "gre": "gre", "vxlan": "vxlan", "ieth": "ethernet",
               "esp": "esp", "ike": "esp"}
OPAQUE_LAYERS = ("tcp", "icmp", "sctp", "raw")


class Flagged(Exception):
    def __init__(self, reason):
        super().__init__(reason)
        self.reason = reason


class Window:
    def __init__(self, beats):
        data = bytearray(WINDOW_BYTES + 64)
        self.valid_length = 0
        for index, beat in enumerate(beats[:2]):
            for byte in range(64):
                if (beat["tkeep"] >> byte) & 1:
                    self.valid_length += 1
                    data[64 * index + byte] = (beat["tdata"] >> (8 * byte)) & 0xFF
        self.data = bytes(data)

    def byte(self, place):
        return self.data[place] if place < WINDOW_BYTES else 0

    def number(self, place, count):
        value = 0
        for step in range(count):
            value = (value << 8) | self.byte(place + step)
        return value

    def fits(self, offset, length):
        if offset + length > self.valid_length:
            raise Flagged(REASON_WINDOW)


class Walk:
    def __init__(self, stages):
        self.stages = stages
        self.depth = 0
        self.reason = 0
        self.ip = None
        self.protocol = 0
        self.l4_offset = 0
        self.fragment = 0
        self.esp = 0
        self.identifiers = []
        self.overflow = 0
        self.headers = []


# what follows a header, by the protocol that names it. The IP packet that GTP-U carries is the
# subscriber's own and ends at its IP header or extension headers, so no tunnel in it is followed
def after_ip(protocol, inner):
    if protocol in OPTION_PROTOCOLS:
        return ("extension", inner)
    if protocol == FRAGMENT_PROTOCOL:
        return ("fragment", inner)
    if inner:
        return None
    return {17: ("udp", None), 47: ("gre", None)}.get(protocol)


def after_ethertype(ethertype):
    return {0x0800: ("ip", 4), 0x86DD: ("ip", 6), 0x8847: ("mpls", None)}.get(ethertype)


# each returns the header length, the identifier it captures, what it records and what follows
def ip_header(window, offset, version, inner):
    found = window.byte(offset) >> 4
    if found not in (4, 6) or (version is not None and found != version):
        raise Flagged(REASON_IP)
    if found == 4 and window.byte(offset) & 0x0F < 5:
        raise Flagged(REASON_IP)
    length = 4 * (window.byte(offset) & 0x0F) if found == 4 else 40
    protocol = window.byte(offset + (9 if found == 4 else 6))
    window.fits(offset, length)
    record = {"ip": (offset, found == 6, protocol, offset + length)}
    if found == 4 and window.number(offset + 6, 2) & 0x1FFF:
        record["fragment"] = 1
        return length, None, record, None
    return length, None, record, after_ip(protocol, inner)


def extension_header(window, offset, inner):
    length = 8 + 8 * window.byte(offset + 1)
    protocol = window.byte(offset)
    window.fits(offset, length)
    return length, None, {"transport": (protocol, offset + length)}, after_ip(protocol, inner)


def fragment_header(window, offset, inner):
    protocol = window.byte(offset)
    window.fits(offset, 8)
    record = {"transport": (protocol, offset + 8)}
    if window.number(offset + 2, 2) >> 3:
        record["fragment"] = 1
        return 8, None, record, None
    return 8, None, record, after_ip(protocol, inner)


def mpls_label(window, offset):
    window.fits(offset, 4)
    label = (ID_MPLS, window.number(offset, 4) >> 12)
    following = ("ip", None) if window.byte(offset + 2) & 1 else ("mpls", None)
    return 4, label, {}, following


def udp_header(window, offset):
    window.fits(offset, 8)
    source, destination = window.number(offset, 2), window.number(offset + 2, 2)
    following = {4789: ("vxlan", None), 2152: ("gtpu", None), 4500: ("esp", None)}.get(destination)
    if following is None and source == 4500:
        following = ("esp", None)
    return 8, None, {}, following


def vxlan_header(window, offset):
    window.fits(offset, 8)
    if not window.byte(offset) & 0x08:
        raise Flagged(REASON_UNEXPECTED)
    return 8, (ID_VNI, window.number(offset + 4, 4) >> 8), {}, ("ethernet", None)


def ethernet_header(window, offset):
    window.fits(offset, 14)
    following = after_ethertype(window.number(offset + 12, 2))
    if following is None:
        raise Flagged(REASON_UNEXPECTED)
    return 14, None, {}, following


def gre_header(window, offset):
    flags = window.byte(offset)
    length = 4 + 4 * bin(flags & 0xB0).count("1")
    window.fits(offset, length)
    if flags & 0x40 or window.byte(offset + 1) & 0x07:
        raise Flagged(REASON_MBZ)
    protocol = window.number(offset + 2, 2)
    following = ("ethernet", None) if protocol == 0x6558 else after_ethertype(protocol)
    if following is None:
        raise Flagged(REASON_UNEXPECTED)
    key = None
    if flags & 0x20:
        key = (ID_GRE_KEY, window.number(offset + (8 if flags & 0x80 else 4), 4))
    return length, key, {}, following


def gtpu_header(window, offset):
    flags = window.byte(offset)
    length = 12 if flags & 0x07 else 8
    window.fits(offset, length)
    if flags & 0xC0:
        raise Flagged(REASON_MBZ)
    following = ("ip", "inner")
    if flags & 0x04:
        following = next_extension(window.byte(offset + 11))
    return length, (ID_TEID, window.number(offset + 4, 4)), {}, following


def next_extension(next_type):
    if next_type == 0:
        return ("ip", "inner")
    if next_type in GTPU_EXTENSION_TYPES:
        return ("gtpu-extension", None)
    raise Flagged(REASON_UNEXPECTED)


def gtpu_extension(window, offset):
    words = window.byte(offset)
    if not 1 <= words <= 4:
        raise Flagged(REASON_GTPU_EXT)
    window.fits(offset, 4 * words)
    return 4 * words, None, {}, next_extension(window.byte(offset + 4 * words - 1))


def esp_header(window, offset):
    window.fits(offset, 4)
    marker = window.number(offset, 4)
    if marker == 0:
        return 4, None, {}, None
    return 4, (ID_SPI, marker), {"esp": 1}, None


def parse(window, offset, kind, detail):
    if kind == "ip":
        inner = detail == "inner"
        return ip_header(window, offset, None if inner else detail, inner)
    if kind == "extension":
        return extension_header(window, offset, detail)
    if kind == "fragment":
        return fragment_header(window, offset, detail)
    return {"mpls": mpls_label, "udp": udp_header, "vxlan": vxlan_header, "ethernet": ethernet_header,
            "gre": gre_header, "gtpu": gtpu_header, "gtpu-extension": gtpu_extension,
            "esp": esp_header}[kind](window, offset)


def entry(window):
    tags = 0
    while tags < 2 and window.number(12 + 4 * tags, 2) in VLAN_TYPES:
        tags += 1
    if window.valid_length < 14 + 4 * tags:
        raise Flagged(REASON_WINDOW)
    ethertype = window.number(12 + 4 * tags, 2)
    following = after_ethertype(ethertype)
    if following is None:
        # a bridged frame is not expected at the start of a captured packet
        raise Flagged(REASON_UNEXPECTED if ethertype == 0x6558 else REASON_ETHERTYPE)
    return 14 + 4 * tags, following


def walk_stack(window, stages):
    walk = Walk(stages)
    try:
        offset, following = entry(window)
    except Flagged as flag:
        walk.reason = flag.reason
        return walk
    for _ in range(stages):
        kind, detail = following
        try:
            length, identifier, record, following = parse(window, offset, kind, detail)
        except Flagged as flag:
            walk.reason = flag.reason
            walk.headers.append((kind, offset, "flagged"))
            return walk
        walk.depth += 1
        walk.headers.append((kind, offset, "walked"))
        if identifier:
            if len(walk.identifiers) < 3:
                walk.identifiers.append(identifier)
            else:
                walk.overflow = 1
        if "ip" in record:
            walk.ip = record["ip"]
            walk.protocol, walk.l4_offset = record["ip"][2], record["ip"][3]
        if "transport" in record:
            walk.protocol, walk.l4_offset = record["transport"]
        walk.fragment |= record.get("fragment", 0)
        walk.esp |= record.get("esp", 0)
        if following is None:
            return walk
        offset += length
    walk.reason = REASON_DEPTH
    return walk


def flow_truth(beats, stages):
    flow = {name: 0 for name in FLOW_FIELDS}
    if len(beats) >= 3:
        flow["REASON"] = REASON_OVERLONG
        return flow, []
    window = Window(beats)
    walk = walk_stack(window, stages)
    reason = walk.reason
    if walk.ip is not None:
        start, ipv6, _, _ = walk.ip
        flow["IPV6"] = int(ipv6)
        if not walk.esp:
            flow["TUPLE"] = 1
            flow["PROTOCOL"] = walk.protocol
            if ipv6:
                flow["SRC_ADDR"], flow["DST_ADDR"] = window.number(start + 8, 16), window.number(start + 24, 16)
            else:
                flow["SRC_ADDR"], flow["DST_ADDR"] = window.number(start + 12, 4), window.number(start + 16, 4)
            if walk.protocol in PORT_PROTOCOLS and not walk.fragment:
                if walk.l4_offset + 4 > window.valid_length:
                    reason = reason or REASON_PORTS
                else:
                    flow["PORTS"] = 1
                    flow["SRC_PORT"] = window.number(walk.l4_offset, 2)
                    flow["DST_PORT"] = window.number(walk.l4_offset + 2, 2)
        if walk.protocol in EXTENSION_PROTOCOLS:
            reason = reason or REASON_EXTENSION
    flow["REASON"] = reason
    flow["DEPTH"] = walk.depth
    flow["FRAGMENT"] = walk.fragment
    flow["ESP"] = walk.esp
    flow["ID_OVERFLOW"] = walk.overflow
    for slot, (kind, value) in enumerate(walk.identifiers):
        flow[f"ID{slot}"], flow[f"ID{slot}_KIND"] = value, kind
    return flow, walk.headers


# header kinds of a stack list, up to the first layer that no stage walks
def layer_kinds(layers):
    kinds = []
    for name, params in layers[1:]:
        if name in OPAQUE_LAYERS:
            break
        if name == "mpls":
            kinds += ["mpls"] * len(params.get("labels", [100]))
        elif name == "gtpu":
            kinds += ["gtpu"] + ["gtpu-extension"] * len(params.get("extensions", ()))
        else:
            kinds.append(LAYER_KINDS[name])
    return kinds


# a walk that takes a header of the stack for another kind is an error of the truth or the stack
def check_stack(layers, headers):
    expected = layer_kinds(layers)
    walked = [kind for kind, _, state in headers if state == "walked"]
    for position, kind in enumerate(walked[:len(expected)]):
        if kind != expected[position]:
            raise ValueError(f"the walk reads header {position + 1} as {kind}, the stack holds "
                             f"{expected[position]} ({' '.join(expected)})")


# a walk that ends normally or too deep carries the whole flow, and any other gives its reason and depth
def differences(record, flow):
    names = FLOW_FIELDS if flow["REASON"] in (0, REASON_DEPTH) else FLAGGED_FIELDS
    return [(name, record[name], flow[name]) for name in names if record[name] != flow[name]]


def describe(flow):
    if flow["REASON"] not in (0, REASON_DEPTH):
        return f"reason {flow['REASON']} depth {flow['DEPTH']}"
    parts = [f"reason {flow['REASON']}", f"depth {flow['DEPTH']}"]
    if flow["TUPLE"]:
        width = 32 if flow["IPV6"] else 8
        parts.append(f"ipv{6 if flow['IPV6'] else 4} {flow['SRC_ADDR']:0{width}x} > {flow['DST_ADDR']:0{width}x} "
                     f"protocol {flow['PROTOCOL']}")
        if flow["PORTS"]:
            parts.append(f"ports {flow['SRC_PORT']} > {flow['DST_PORT']}")
    if flow["ESP"]:
        parts.append("esp")
    if flow["FRAGMENT"]:
        parts.append("fragment")
    identifiers = [f"{flow[f'ID{slot}_KIND']}:{flow[f'ID{slot}']:x}" for slot in range(3) if flow[f"ID{slot}_KIND"]]
    if identifiers:
        parts.append("ids " + " ".join(identifiers) + (" overflow" if flow["ID_OVERFLOW"] else ""))
    return ", ".join(parts)
