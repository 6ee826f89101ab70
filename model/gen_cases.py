import argparse
import os
import random
import sys

import decap_model
import program
from decap_model import decode_record, model_record

SETS = ("directed", "workload", "depth", "bursts", "random1", "random2", "malformed")

ETHERTYPES = {"ipv4": 0x0800, "ipv6": 0x86DD, "mpls": 0x8847, "eth": 0x6558}
IP_PROTOCOLS = {"udp": 17, "tcp": 6, "icmp": 1, "icmp6": 58, "gre": 47, "hbh": 0,
                "routing": 43, "dstopt": 60, "frag": 44, "ipv4": 4, "ipv6": 41,
                "esp": 50, "sctp": 132}
TUNNEL_LAYERS = ("gre", "vxlan", "gtpu", "mpls", "esp")


# packet headers

def mac(number):
    return bytes([0x02, 0x00, 0x5E, 0x10, (number >> 8) & 0xFF, number & 0xFF])


def ip4(text):
    return bytes(int(part) for part in text.split("."))


def ip6(text):
    head, _, tail = text.partition("::")
    head_groups = [int(group, 16) for group in head.split(":") if group]
    tail_groups = [int(group, 16) for group in tail.split(":") if group]
    groups = head_groups + [0] * (8 - len(head_groups) - len(tail_groups)) + tail_groups
    return b"".join(group.to_bytes(2, "big") for group in groups)


def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ethernet(ethertype, payload, tags=(), destination=1, source=2):
    header = mac(destination) + mac(source)
    for tpid, vid in tags:
        header += tpid.to_bytes(2, "big") + vid.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big") + payload


def ipv4(protocol, payload, source="10.0.0.1", destination="10.0.0.2", ihl=5, version=4,
         fragment_offset=0, more_fragments=False, identification=0x1C46, ttl=64):
    options = bytes(4 * max(ihl - 5, 0))
    if more_fragments or fragment_offset:
        flags = 0x2000 if more_fragments else 0
    else:
        flags = 0x4000
    header = bytearray()
    header.append((version << 4) | ihl)
    header.append(0)
    header += (20 + len(options) + len(payload)).to_bytes(2, "big")
    header += identification.to_bytes(2, "big")
    header += (flags | fragment_offset).to_bytes(2, "big")
    header += bytes([ttl, protocol, 0, 0])
    header += ip4(source) + ip4(destination) + options
    header[10:12] = checksum(bytes(header)).to_bytes(2, "big")
    return bytes(header) + payload


def ipv6(next_header, payload, source="2001:db8::1", destination="2001:db8::2", version=6,
         flow_label=0, hop_limit=64):
    header = ((version << 28) | flow_label).to_bytes(4, "big")
    header += len(payload).to_bytes(2, "big") + bytes([next_header, hop_limit])
    return header + ip6(source) + ip6(destination) + payload


def ipv6_options(next_header, payload, units=0):
    padding = 6 + 8 * units
    return bytes([next_header, units, 0x01, padding - 2]) + bytes(padding - 2) + payload


def ipv6_routing(next_header, payload, units=2, segments_left=1):
    body = bytes([next_header, units, 4, segments_left, segments_left, 0, 0, 0])
    return body + bytes(8 * units) + payload


def ipv6_fragment(next_header, payload, offset=0, more=False, identification=0x2A):
    body = bytes([next_header, 0]) + ((offset << 3) | int(more)).to_bytes(2, "big")
    return body + identification.to_bytes(4, "big") + payload


def udp(source_port, destination_port, payload):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + (8 + len(payload)).to_bytes(2, "big") + b"\x00\x00" + payload)


def tcp(source_port, destination_port, payload, flags=0x18, sequence=0x01020304):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + sequence.to_bytes(4, "big") + bytes(4) + bytes([0x50, flags])
            + b"\xff\xff\x00\x00\x00\x00" + payload)


def icmp(payload, message=8):
    return bytes([message, 0, 0, 0, 0x12, 0x34, 0x00, 0x01]) + payload


def sctp(source_port, destination_port, payload):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + bytes(8) + payload)


def gre(protocol, payload, checksum_present=False, key=None, sequence=None, routing=False, version=0):
    first = (0x80 if checksum_present else 0) | (0x40 if routing else 0)
    first |= (0x20 if key is not None else 0) | (0x10 if sequence is not None else 0)
    header = bytes([first, version]) + protocol.to_bytes(2, "big")
    if checksum_present or routing:
        header += b"\xbe\xef\x00\x00"
    if key is not None:
        header += key.to_bytes(4, "big")
    if sequence is not None:
        header += sequence.to_bytes(4, "big")
    return header + payload


def vxlan(vni, payload, flags=0x08):
    return bytes([flags, 0, 0, 0]) + (vni << 8).to_bytes(4, "big") + payload


def gtpu(teid, payload, flags=0x30, extensions=(), message=0xFF, sequence=0x0102, next_type=None):
    body = b""
    if flags & 0x07:
        if next_type is None:
            next_type = extensions[0][0] if extensions and flags & 0x04 else 0
        body += sequence.to_bytes(2, "big") + bytes([0, next_type])
    for index, (_, content) in enumerate(extensions):
        following = extensions[index + 1][0] if index + 1 < len(extensions) else 0
        words = (len(content) + 2) // 4
        body += bytes([words]) + content + bytes([following])
    body += payload
    return bytes([flags, message]) + len(body).to_bytes(2, "big") + teid.to_bytes(4, "big") + body


def pdu_session_container(qfi=9, uplink=False):
    return bytes([0x10 if uplink else 0x00, qfi])


def mpls(labels, payload, ttl=64):
    header = b""
    for index, label in enumerate(labels):
        bottom = 1 if index == len(labels) - 1 else 0
        header += ((label << 12) | bottom << 8 | ttl).to_bytes(4, "big")
    return header + payload


def esp(spi, payload, sequence=1):
    return spi.to_bytes(4, "big") + sequence.to_bytes(4, "big") + payload


def ike(payload):
    return bytes(4) + bytes(range(1, 29)) + payload


# windows and beats

def make_window(packet, tuser=0, beats=None, valid_length=None, rng=None, second_tuser=None,
                clear_bytes=()):
    window = bytes(packet[:128])
    if valid_length is not None:
        window = window[:valid_length]
    count = beats if beats is not None else (1 if len(window) <= 64 else 2)
    result = []
    for index in range(count):
        chunk = window[64 * index:64 * index + 64] if index < 2 else b""
        keep = (1 << len(chunk)) - 1
        if index >= 2 and rng is not None:
            chunk = bytes(rng.getrandbits(8) for _ in range(64))
            keep = (1 << 64) - 1
        padded = bytearray(chunk + bytes(64 - len(chunk)))
        if rng is not None:
            for byte in range(len(chunk), 64):
                padded[byte] = rng.getrandbits(8)
        for position in clear_bytes:
            if 64 * index <= position < 64 * index + 64:
                keep &= ~(1 << (position - 64 * index))
                if rng is not None:
                    padded[position - 64 * index] = rng.getrandbits(8)
        user = tuser if index == 0 or second_tuser is None else second_tuser
        result.append({"tdata": int.from_bytes(bytes(padded), "little"), "tkeep": keep,
                       "tlast": int(index == count - 1), "tuser": user})
    return result


# layer stacks

def stack_bytes(layers, payload=b""):
    data = payload
    for index in reversed(range(len(layers))):
        name, params = layers[index]
        below, below_params = layers[index + 1] if index + 1 < len(layers) else (None, {})
        data = build_layer(name, dict(params), data, below, below_params.get("next"))
    return data


def build_layer(name, params, data, below, below_next):
    if name in ("eth", "ieth"):
        ethertype = params.pop("type", below_next or ETHERTYPES.get(below, 0x88B5))
        return ethernet(ethertype, data, **params)
    if name in ("ipv4", "ipv6", "hbh", "dstopt", "routing", "frag"):
        protocol = params.pop("protocol", IP_PROTOCOLS.get(below, 253) if below_next is None else below_next)
        if name == "ipv6" and below == "icmp":
            protocol = 58
        builder = {"ipv4": ipv4, "ipv6": ipv6, "hbh": ipv6_options, "dstopt": ipv6_options,
                   "routing": ipv6_routing, "frag": ipv6_fragment}[name]
        return builder(protocol, data, **params)
    if name == "udp":
        destination = params.get("dport", {"vxlan": 4789, "gtpu": 2152, "esp": 4500,
                                           "ike": 4500}.get(below, 53))
        return udp(params.get("sport", 40000), destination, data)
    if name == "tcp":
        return tcp(params.get("sport", 40001), params.get("dport", 443), data)
    if name == "sctp":
        return sctp(params.get("sport", 2905), params.get("dport", 2905), data)
    if name == "icmp":
        return icmp(data)
    if name == "gre":
        protocol = params.pop("protocol", below_next or ETHERTYPES.get(below, 0x88B5))
        return gre(protocol, data, **params)
    if name == "vxlan":
        return vxlan(params.get("vni", 0x1234), data, params.get("flags", 0x08))
    if name == "gtpu":
        return gtpu(params.pop("teid", 0x1000), data, **params)
    if name == "mpls":
        return mpls(params.get("labels", [100]), data)
    if name == "esp":
        return esp(params.get("spi", 0x1001), data)
    if name == "ike":
        return ike(data)
    if name == "raw":
        return params.get("data", b"") + data
    raise ValueError(f"unknown layer {name}")


def is_tunnelled(layers):
    return any(name in TUNNEL_LAYERS for name, _ in layers)


def random_address(rng, version):
    if version == 4:
        return f"{rng.choice([10, 100, 172, 192])}.{rng.randrange(256)}.{rng.randrange(256)}.{rng.randrange(1, 255)}"
    return f"2001:db8:{rng.randrange(0x10000):x}:{rng.randrange(0x10000):x}::{rng.randrange(1, 0x10000):x}"


def random_ip(rng, version):
    params = {"source": random_address(rng, version), "destination": random_address(rng, version)}
    if version == 4 and rng.random() < 0.04:
        if rng.random() < 0.5:
            params["fragment_offset"] = rng.randrange(1, 8192)
        else:
            params["more_fragments"] = True
    if version == 4 and rng.random() < 0.05:
        params["ihl"] = rng.choice([6, 7, 8])
    return ("ipv4" if version == 4 else "ipv6", params)


def random_extensions(rng, limit):
    layers = []
    while len(layers) < limit and rng.random() < 0.3:
        choice = rng.choice(["hbh", "dstopt", "routing", "frag"])
        if choice == "frag":
            layers.append(("frag", {"offset": rng.choice([0, 0, rng.randrange(1, 8192)]),
                                    "more": rng.random() < 0.5}))
        elif choice == "routing":
            layers.append(("routing", {"units": rng.choice([0, 2])}))
        else:
            layers.append((choice, {"units": rng.choice([0, 0, 1])}))
    return layers


def random_transport(rng):
    choice = rng.random()
    if choice < 0.45:
        return [("udp", {"sport": rng.randrange(1024, 65536),
                         "dport": rng.choice([53, 443, 123, 5060, rng.randrange(1, 65536)])})]
    if choice < 0.85:
        return [("tcp", {"sport": rng.randrange(1024, 65536),
                         "dport": rng.choice([80, 443, 22, rng.randrange(1, 65536)])})]
    if choice < 0.93:
        return [("icmp", {})]
    if choice < 0.96:
        return [("sctp", {"sport": 38412, "dport": 38412})]
    return [("raw", {"data": bytes(rng.getrandbits(8) for _ in range(8)), "next": rng.randrange(256)})]


def random_inner(rng):
    version = rng.choice([4, 6])
    layers = [random_ip(rng, version)]
    if version == 6:
        layers += random_extensions(rng, 2)
    return layers + random_transport(rng)


def random_gtpu(rng):
    flags = rng.choice([0x30, 0x30, 0x32, 0x34, 0x34, 0x36, 0x31, 0x33, 0x35])
    extensions = []
    if flags & 0x04:
        extensions.append((0x85, pdu_session_container(rng.randrange(64), rng.random() < 0.5)))
        while rng.random() < 0.25:
            extensions.append((rng.choice([0x85, 0xC0, 0xC0, 0x84]), bytes(2 + 4 * rng.choice([0, 0, 1]))))
    if rng.random() < 0.02:
        flags = rng.choice([0x50, 0x70, 0x34])
    return [("gtpu", {"teid": rng.getrandbits(32), "flags": flags, "extensions": extensions})]


def random_tunnel(rng):
    choice = rng.random()
    if choice < 0.4:
        return ([("udp", {"sport": rng.randrange(1024, 65536)})] + random_gtpu(rng)
                + random_inner(rng))
    if choice < 0.55:
        return ([("udp", {"sport": rng.randrange(1024, 65536)}), ("vxlan", {"vni": rng.getrandbits(24)}),
                 ("ieth", {"destination": rng.randrange(1000), "source": rng.randrange(1000)})]
                + random_inner(rng))
    if choice < 0.75:
        gre_params = {}
        if rng.random() < 0.5:
            gre_params["checksum_present"] = True
        if rng.random() < 0.6:
            gre_params["key"] = rng.getrandbits(32)
        if rng.random() < 0.4:
            gre_params["sequence"] = rng.getrandbits(32)
        if rng.random() < 0.03:
            gre_params["routing"] = True
        if rng.random() < 0.03:
            gre_params["version"] = 1
        payload = rng.random()
        if payload < 0.6:
            inner = random_inner(rng)
        elif payload < 0.8:
            inner = [("ieth", {})] + random_inner(rng)
        else:
            labels = [rng.getrandbits(20) for _ in range(rng.randint(1, 3))]
            inner = [("mpls", {"labels": labels})] + random_inner(rng)
        return [("gre", gre_params)] + inner
    port = rng.randrange(1024, 65536)
    if rng.random() < 0.5:
        udp_params = {"sport": port, "dport": 4500}
    else:
        udp_params = {"sport": 4500, "dport": port}
    if rng.random() < 0.8:
        return [("udp", udp_params), ("esp", {"spi": rng.getrandbits(32) or 1})]
    return [("udp", udp_params), ("ike", {})]


def random_stack(rng):
    tags = [(rng.choice([0x8100, 0x88A8]), rng.randrange(4096)) for _ in range(rng.choice([0, 0, 0, 1, 2]))]
    if rng.random() < 0.01:
        tags.append((0x8100, 7))
    layers = [("eth", {"tags": tags})]
    choice = rng.random()
    if choice < 0.04:
        layers[0][1]["type"] = rng.choice([0x0806, 0x88CC, 0x6558, rng.randrange(0x10000)])
        return layers + [("raw", {"data": bytes(rng.getrandbits(8) for _ in range(40))})]
    if choice < 0.16:
        layers.append(("mpls", {"labels": [rng.getrandbits(20) for _ in range(rng.randint(1, 6))]}))
    version = rng.choice([4, 4, 6])
    layers.append(random_ip(rng, version))
    if version == 6:
        layers += random_extensions(rng, 3)
    if rng.random() < 0.55:
        layers += random_tunnel(rng)
    else:
        layers += random_transport(rng)
    return layers


def corrupt(rng, packet, limit):
    data = bytearray(packet)
    for _ in range(rng.choice([1, 1, 2])):
        position = rng.randrange(min(limit, len(data)))
        data[position] = rng.getrandbits(8)
    return bytes(data)


def structural_depth(packet, table, memory, limit=15):
    record = decode_record(model_record(make_window(packet), table, [memory] * limit, limit))
    return record["DEPTH"] + (1 if record["REASON"] == decap_model.REASON_DEPTH else 0)


def payload_bytes(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


# case sets

class CaseSet:
    def __init__(self, name, stages, table=None, memory=None):
        self.name = name
        self.stages = stages
        self.table = table if table is not None else program.class_table()
        self.memory = memory if memory is not None else program.descriptors()
        self.cases = []

    def add(self, label, beats):
        self.cases.append((label, beats))

    def record(self, beats):
        return model_record(beats, self.table, program.stage_descriptors(self.stages, self.memory), self.stages)

    def fields(self, beats):
        return decode_record(self.record(beats))


def directed_set(stages):
    cases = CaseSet("directed", stages)
    add = cases.add
    body = bytes(range(64))

    def plain(version, transport, tags=()):
        if version == 4:
            return ethernet(0x0800, ipv4(IP_PROTOCOLS[transport[0]], transport[1]), tags)
        protocol = 58 if transport[0] == "icmp" else IP_PROTOCOLS[transport[0]]
        return ethernet(0x86DD, ipv6(protocol, transport[1]), tags)

    # ordinary traffic
    for version in (4, 6):
        add(f"ipv{version}-udp-443", make_window(plain(version, ("udp", udp(51000, 443, body * 2)))))
        add(f"ipv{version}-udp-53", make_window(plain(version, ("udp", udp(53124, 53, body)))))
        add(f"ipv{version}-tcp", make_window(plain(version, ("tcp", tcp(40512, 80, body * 2))), tuser=1))
        add(f"ipv{version}-icmp", make_window(plain(version, ("icmp", icmp(body * 2)))))
    add("unknown-ethertype-arp", make_window(ethernet(0x0806, bytes(28) + bytes(18))))
    add("unknown-ethertype-lldp", make_window(ethernet(0x88CC, body * 2)))

    # vlan tags
    add("vlan1-ipv4-tcp", make_window(plain(4, ("tcp", tcp(1234, 443, body * 2)), [(0x8100, 10)])))
    add("vlan2-ipv4-udp", make_window(plain(4, ("udp", udp(5000, 53, body * 2)), [(0x88A8, 20), (0x8100, 10)])))
    add("vlan2-ipv6-tcp", make_window(plain(6, ("tcp", tcp(1234, 22, body * 2)), [(0x8100, 20), (0x8100, 30)])))
    add("vlan3-classified-as-ethertype", make_window(
        plain(4, ("udp", udp(5000, 53, body)), [(0x88A8, 1), (0x8100, 2), (0x8100, 3)])))

    # gtp-u flags and payload versions
    for flags in (0x30, 0x32, 0x34, 0x36):
        for outer in (4, 6):
            for inner in (4, 6):
                extensions = [(0x85, pdu_session_container(5))] if flags & 0x04 else []
                inner_packet = (ipv4(17, udp(40000, 443, body), "192.168.1.10", "8.8.8.8") if inner == 4
                                else ipv6(6, tcp(40000, 443, body), "2001:db8:a::10", "2001:db8:b::20"))
                tunnel = udp(2152, 2152, gtpu(0x10000000 | flags << 8 | outer << 4 | inner, inner_packet,
                                              flags, extensions))
                outer_packet = ipv4(17, tunnel, "10.1.0.1", "10.2.0.1") if outer == 4 else ipv6(17, tunnel)
                add(f"gtpu-{flags:#04x}-ipv{outer}-inner-ipv{inner}",
                    make_window(ethernet(0x0800 if outer == 4 else 0x86DD, outer_packet)))
    stale = gtpu(0x2222, ipv4(6, tcp(1, 2, body)), 0x32, next_type=0x85)
    add("gtpu-0x32-stale-next-type-ignored", make_window(ethernet(0x0800, ipv4(17, udp(2152, 2152, stale)))))

    # mpls stacks
    for count in (1, 2, 3):
        labels = [16000 + index for index in range(count)]
        add(f"mpls{count}-ipv4-udp", make_window(ethernet(0x8847, mpls(labels, ipv4(17, udp(999, 53, body * 2))))))
        add(f"mpls{count}-ipv6-tcp", make_window(ethernet(0x8847, mpls(labels, ipv6(6, tcp(999, 443, body * 2))))))

    # gre flag combinations
    for flag_bits in range(8):
        checksum_present = bool(flag_bits & 4)
        key = 0x0A0B0C0D if flag_bits & 2 else None
        sequence = 0x5EC0 if flag_bits & 1 else None
        label = "gre-" + ("c" if checksum_present else "") + ("k" if key else "") + ("s" if sequence else "")
        inner = ipv4(17, udp(3000, 443, body), "172.16.0.1", "172.16.0.2")
        packet = ethernet(0x0800, ipv4(47, gre(0x0800, inner, checksum_present, key, sequence)))
        add(label if flag_bits else "gre-plain", make_window(packet))
    add("gre-ipv6-payload", make_window(ethernet(0x0800, ipv4(47, gre(0x86DD, ipv6(17, udp(1, 443, body)), key=7)))))
    add("gre-bridged-ethernet", make_window(ethernet(0x0800, ipv4(47, gre(
        0x6558, ethernet(0x0800, ipv4(6, tcp(1, 80, body), "172.16.1.1", "172.16.1.2")), key=0x99)))))
    add("gre-mpls-payload", make_window(ethernet(0x0800, ipv4(47, gre(
        0x8847, mpls([3000, 3001], ipv4(17, udp(7, 443, body), "172.16.2.1", "172.16.2.2")))))))
    add("gre-routing-set", make_window(ethernet(0x0800, ipv4(47, gre(0x0800, ipv4(17, udp(1, 2, body)), routing=True)))))
    add("gre-version-1", make_window(ethernet(0x0800, ipv4(47, gre(0x880B, body * 2, key=0x1234, version=1)))))

    # udp-encapsulated esp and ike
    spi = 0xC0FFEE01
    add("esp-natt-4500-to-51234", make_window(ethernet(0x0800, ipv4(
        17, udp(4500, 51234, esp(spi, body * 2)), "198.51.100.7", "203.0.113.9"))))
    add("esp-natt-51234-to-4500", make_window(ethernet(0x0800, ipv4(
        17, udp(51234, 4500, esp(spi, body * 2)), "203.0.113.9", "198.51.100.7")), tuser=1))
    add("ike-4500-zero-marker", make_window(ethernet(0x0800, ipv4(17, udp(4500, 4500, ike(body))))))
    add("esp-4500-to-34525", make_window(ethernet(0x0800, ipv4(17, udp(4500, 34525, esp(0x86DD0001, body * 2))))))

    # 5g user packet
    user = ipv4(17, udp(50123, 443, body * 2), "10.45.0.7", "142.250.74.46")
    n3 = gtpu(0x00C0FFEE, user, 0x34, [(0x85, pdu_session_container(9, uplink=True))])
    add("5g-n3-gtpu-pdu-session-inner-ipv4-udp-443",
        make_window(ethernet(0x0800, ipv4(17, udp(2152, 2152, n3), "192.0.2.10", "192.0.2.20"))))

    # vxlan
    add("vxlan-inner-ipv4-udp", make_window(ethernet(0x0800, ipv4(17, udp(49152, 4789, vxlan(
        0xABCDEF, ethernet(0x0800, ipv4(17, udp(1111, 53, body), "172.20.0.1", "172.20.0.2"), destination=7)))))))
    add("vxlan-inner-ipv4-tcp", make_window(ethernet(0x0800, ipv4(17, udp(49153, 4789, vxlan(
        0x000042, ethernet(0x0800, ipv4(6, tcp(2222, 443, body), "172.20.0.3", "172.20.0.4"), destination=8)))))))
    add("vxlan-inner-ipv6-tcp", make_window(ethernet(0x86DD, ipv6(17, udp(49154, 4789, vxlan(
        0x7, ethernet(0x86DD, ipv6(6, tcp(3333, 443, body), "2001:db8:1::1", "2001:db8:1::2"))))))))

    # fragments
    later = ipv4(17, bytes([0x12, 0x34, 0x08, 0x68]) + body, fragment_offset=185)
    add("ipv4-later-fragment-offset-185", make_window(ethernet(0x0800, later)))
    first = ipv4(17, udp(40000, 53, body * 2), more_fragments=True)
    add("ipv4-first-fragment-mf", make_window(ethernet(0x0800, first)))
    add("ipv6-fragment-nonzero-offset", make_window(ethernet(0x86DD, ipv6(44, ipv6_fragment(17, body * 2, offset=100)))))
    add("ipv6-fragment-first", make_window(ethernet(0x86DD, ipv6(44, ipv6_fragment(17, udp(9, 53, body), more=True)))))

    # ports of tunnels seen as source
    add("quic-source-4789-to-443", make_window(ethernet(0x0800, ipv4(17, udp(4789, 443, body * 2)))))
    add("quic-source-2152-to-443", make_window(ethernet(0x0800, ipv4(17, udp(2152, 443, body * 2)))))

    # inner ports past the window
    inner_v6 = ipv6(17, udp(5555, 443, body), "2001:db8:c::1", "2001:db8:c::2")
    deep = gtpu(0xD00D, inner_v6, 0x34, [(0x85, pdu_session_container(1))])
    add("vlan2-ipv6-gtpu-ext-inner-ipv6-ports-at-126", make_window(
        ethernet(0x86DD, ipv6(17, udp(2152, 2152, deep)), [(0x88A8, 100), (0x8100, 200)])))

    # hop-by-hop in an inner ipv6 packet
    hop = ipv6(0, ipv6_options(17, udp(6000, 443, body)), "2001:db8:d::1", "2001:db8:d::2")
    add("gtpu-inner-ipv6-hbh-walked", make_window(ethernet(0x0800, ipv4(17, udp(2152, 2152, gtpu(0x33, hop)))), tuser=1))
    room = max(stages - 4, 1)
    chain = [(0x85, pdu_session_container(index)) for index in range(room)]
    add(f"gtpu-{room}ext-inner-ipv6-hbh-no-room", make_window(
        ethernet(0x0800, ipv4(17, udp(2152, 2152, gtpu(0x34, hop, 0x34, chain))))))
    add("ipv6-outer-hbh-dstopt-udp", make_window(ethernet(0x86DD, ipv6(0, ipv6_options(
        60, ipv6_options(17, udp(7, 53, body)), 1))), tuser=1))

    # identifier overflow
    overflow = mpls([11, 12, 13], ipv4(47, gre(0x0800, ipv4(6, tcp(1, 443, body)), key=0xFEEDBEEF)))
    add("mpls3-ipv4-gre-key-id-overflow", make_window(ethernet(0x8847, overflow)))

    # one-beat windows
    short = ethernet(0x0800, ipv4(6, tcp(443, 50000, b"", flags=0x10)))
    add("one-beat-54-tcp-ack", make_window(short))
    add("one-beat-60-tcp-ack-padded", make_window(short + bytes(6)))
    add("one-beat-42-udp", make_window(ethernet(0x0800, ipv4(17, udp(68, 67, b"")))))
    add("one-beat-64-udp", make_window(ethernet(0x0800, ipv4(17, udp(123, 123, bytes(22))))))
    add("one-beat-62-ipv6-udp", make_window(ethernet(0x86DD, ipv6(17, udp(546, 547, b""))), tuser=1))
    add("one-beat-14-ethernet-only", make_window(short, valid_length=14))
    add("one-beat-36-tcp-ports-cut", make_window(short, valid_length=36))
    add("one-beat-1-byte", make_window(short, valid_length=1))
    return cases


def workload_set(stages, count=3000):
    cases = CaseSet("workload", stages)
    rng = random.Random(3000)

    def ip_pair(version):
        return {"source": random_address(rng, version), "destination": random_address(rng, version)}

    while len(cases.cases) < count:
        choice = rng.random()
        version = 4 if rng.random() < 0.7 else 6
        size = rng.choice([rng.randrange(40, 1400), 1400, rng.randrange(100, 600)])
        payload = payload_bytes(rng, min(size, 120))
        ip_name = "ipv4" if version == 4 else "ipv6"
        if choice < 0.08:
            label = f"short-ipv{version}-tcp-ack"
            layers = [("eth", {}), (ip_name, ip_pair(version)),
                      ("tcp", {"sport": rng.randrange(1024, 65536), "dport": 443})]
            payload = payload_bytes(rng, rng.choice([0, 0, 6]))
        elif choice < 0.50:
            transport = rng.choice(["tcp", "tcp", "udp"])
            label = f"ipv{version}-{transport}"
            layers = [("eth", {"tags": [(0x8100, 5)]} if rng.random() < 0.2 else {}),
                      (ip_name, ip_pair(version)),
                      (transport, {"sport": rng.randrange(1024, 65536),
                                   "dport": rng.choice([443, 443, 80, 53, 8080])})]
        elif choice < 0.78:
            flags = rng.choice([0x30, 0x30, 0x32, 0x34, 0x34, 0x34])
            extensions = [(0x85, pdu_session_container(rng.randrange(64), rng.random() < 0.5))] if flags & 4 else []
            inner_version = rng.choice([4, 4, 6])
            label = f"gtpu-{flags:#04x}-inner-ipv{inner_version}"
            layers = [("eth", {}), ("ipv4", ip_pair(4)), ("udp", {"sport": 2152}),
                      ("gtpu", {"teid": rng.getrandbits(32), "flags": flags, "extensions": extensions}),
                      ("ipv4" if inner_version == 4 else "ipv6", ip_pair(inner_version)),
                      (rng.choice(["tcp", "udp"]), {"sport": rng.randrange(1024, 65536), "dport": 443})]
        elif choice < 0.86:
            label = "vxlan-inner-ipv4"
            layers = [("eth", {}), ("ipv4", ip_pair(4)), ("udp", {"sport": rng.randrange(49152, 65536)}),
                      ("vxlan", {"vni": rng.getrandbits(24)}), ("ieth", {}), ("ipv4", ip_pair(4)),
                      (rng.choice(["tcp", "udp"]), {"dport": 443})]
        elif choice < 0.92:
            key = rng.getrandbits(32) if rng.random() < 0.7 else None
            label = "gre-key" if key is not None else "gre"
            layers = [("eth", {}), ("ipv4", ip_pair(4)), ("gre", {"key": key}), ("ipv4", ip_pair(4)),
                      ("tcp", {"dport": 443})]
        elif choice < 0.98:
            labels = [rng.getrandbits(20) for _ in range(rng.randint(1, 3))]
            label = f"mpls{len(labels)}-ipv{version}"
            layers = [("eth", {}), ("mpls", {"labels": labels}), (ip_name, ip_pair(version)),
                      ("udp", {"dport": 53})]
        else:
            label = "esp-natt"
            layers = [("eth", {}), ("ipv4", ip_pair(4)), ("udp", {"sport": 4500, "dport": 4500}),
                      ("esp", {"spi": rng.getrandbits(32) | 1})]
        packet = stack_bytes(layers, payload)
        cases.add(label, make_window(packet, tuser=rng.getrandbits(1)))
    return cases


def depth_set(stages, per_depth=12):
    cases = CaseSet("depth", stages)
    rng = random.Random(700 + stages)
    kinds = [(beats, tunnelled) for beats in (1, 2) for tunnelled in (False, True)]
    found = {(depth, kind): [] for depth in range(stages + 2) for kind in kinds}
    for _ in range(20000):
        layers = depth_candidate(rng, stages)
        packet = stack_bytes(layers, payload_bytes(rng, rng.choice([0, 4, 40, 200])))
        note = ""
        if rng.random() < 0.1:
            packet = packet[:rng.randrange(1, len(packet) + 1)]
            note = f"-cut{min(len(packet), 128)}"
        beats = make_window(packet, tuser=rng.getrandbits(1))
        fields = cases.fields(beats)
        depth = fields["DEPTH"] + (1 if fields["REASON"] == decap_model.REASON_DEPTH else 0)
        kind = (len(beats), is_tunnelled(layers))
        if (depth, kind) not in found or len(found[(depth, kind)]) >= per_depth:
            continue
        name = "-".join(layer_name(layer) for layer in layers)
        found[(depth, kind)].append((f"depth{depth}-{len(beats)}beat-{name}{note}", beats))
        if all(len(bucket) >= per_depth for bucket in found.values()):
            break
    for depth in range(stages + 2):
        taken = 0
        for round_index in range(per_depth):
            for kind in kinds:
                bucket = found[(depth, kind)]
                if round_index < len(bucket) and (taken < per_depth or round_index < 3):
                    cases.add(*bucket[round_index])
                    taken += 1
    coverage = {key: len(bucket) for key, bucket in found.items()}
    return cases, coverage


def layer_name(layer):
    name, params = layer
    if name == "mpls":
        return f"mpls{len(params.get('labels', [0]))}"
    if name == "gtpu":
        return f"gtpu{params.get('flags', 0x30):02x}x{len(params.get('extensions', []))}"
    if name == "eth" and params.get("tags"):
        return f"eth{len(params['tags'])}q"
    return name


def depth_candidate(rng, stages):
    shape = rng.random()
    if shape < 0.25:
        layers = [("eth", {}), ("mpls", {"labels": [rng.getrandbits(20) for _ in range(rng.randint(1, stages + 1))]}),
                  random_ip(rng, rng.choice([4, 4, 6])), ("tcp", {})]
    elif shape < 0.4:
        ip = random_ip(rng, 6)
        layers = [("eth", {}), ip] + [(rng.choice(["hbh", "dstopt"]), {}) for _ in range(rng.randint(0, stages))]
        layers += [("udp", {"dport": 53})]
    elif shape < 0.5:
        layers = [("eth", {"type": rng.choice([0x0806, 0x9000])}), ("raw", {"data": bytes(30)})]
    elif shape < 0.55:
        layers = [("eth", {}), ("ipv4", {"version": rng.choice([5, 6, 0])}), ("tcp", {})]
    elif shape < 0.65:
        layers = [("eth", {}), ("ipv4", {}), ("gre", {"key": rng.getrandbits(32)}),
                  ("mpls", {"labels": [rng.getrandbits(20) for _ in range(rng.randint(1, stages))]}),
                  random_ip(rng, 4), ("udp", {})]
    else:
        layers = random_stack(rng)
    return layers


def bursts_set(stages):
    cases = CaseSet("bursts", stages)
    rng = random.Random(400)
    while len(cases.cases) < 400:
        version = rng.choice([4, 4, 6])
        transport = rng.choice(["tcp", "udp"]) if version == 4 else "udp"
        layers = [("eth", {}), ("ipv4" if version == 4 else "ipv6", {}),
                  (transport, {"sport": rng.randrange(1024, 65536), "dport": rng.choice([53, 443])})]
        packet = stack_bytes(layers, payload_bytes(rng, rng.randrange(0, 7)))[:64]
        beats = make_window(packet, tuser=rng.getrandbits(1))
        if len(beats) == 1 and not cases.fields(beats)["FLAG"]:
            cases.add(f"burst-one-beat-ipv{version}-{transport}", beats)
    while len(cases.cases) < 800:
        layers = random_stack(rng)
        beats = make_window(stack_bytes(layers, payload_bytes(rng, 120)), tuser=rng.getrandbits(1))
        if len(beats) == 2 and not cases.fields(beats)["FLAG"]:
            cases.add("burst-two-beat-" + "-".join(layer_name(layer) for layer in layers), beats)
    return cases


def random_set(stages, seed, count=600):
    cases = CaseSet(f"random{seed}", stages)
    rng = random.Random(seed)
    while len(cases.cases) < count:
        layers = random_stack(rng)
        packet = stack_bytes(layers, payload_bytes(rng, rng.choice([0, 8, 64, 200])))
        if structural_depth(packet, cases.table, cases.memory) > stages + 2:
            continue
        header_length = len(stack_bytes(layers))
        notes = []
        if rng.random() < 0.15:
            packet = corrupt(rng, packet, header_length)
            notes.append("corrupt")
        valid_length = None
        if rng.random() < 0.15:
            valid_length = rng.randrange(1, min(len(packet), 128) + 1)
            notes.append(f"cut{valid_length}")
        clear_bytes = ()
        if rng.random() < 0.02:
            clear_bytes = tuple(rng.randrange(128) for _ in range(rng.randint(1, 3)))
            notes.append("tkeep-gap")
        beats = None
        length = len(packet[:128]) if valid_length is None else valid_length
        if length <= 64 and rng.random() < 0.05:
            beats = 2
            notes.append("empty-second-beat")
        window = make_window(packet, tuser=rng.getrandbits(1), beats=beats, valid_length=valid_length,
                             rng=rng, second_tuser=rng.getrandbits(1), clear_bytes=clear_bytes)
        label = "-".join([layer_name(layer) for layer in layers] + notes)
        cases.add(label, window)
    return cases


def malformed_memory():
    memory = program.descriptors()

    def with_field(value, name, field_value):
        high, low = decap_model.DESCRIPTOR_FIELDS[name]
        mask = ((1 << (high - low + 1)) - 1) << low
        return (value & ~mask) | (field_value << low)

    memory[program.address(program.CTX_INNER_MPLS, program.IP_BY_VERSION)] = with_field(
        program.INNER_IP_BY_VERSION, "TERMINAL", 3)
    memory[program.address(program.CTX_INNER_IP, program.IPV6_EXTENSION)] = with_field(
        program.INNER_EXTENSION, "IP_KIND", 6)
    memory[program.address(program.CTX_INNER_IP, program.IPV6_FRAGMENT)] = with_field(
        program.INNER_FRAGMENT, "LEN_MODE", 7)
    memory[program.address(program.CTX_INNER_MPLS, program.NO_MATCH)] = with_field(
        program.INNER_MPLS_LABEL, "NXT_KIND", 7)
    memory[program.address(program.CTX_TUNNEL_ETHERTYPE, program.BRIDGED_ETHERNET)] = with_field(
        program.INNER_ETHERNET, "CLASS0", 3)
    return memory


def malformed_set(stages):
    cases = CaseSet("malformed", stages, memory=malformed_memory())
    add = cases.add
    rng = random.Random(99)
    body = bytes(range(64))
    udp_packet = ethernet(0x0800, ipv4(17, udp(1000, 53, body * 2)))

    # overlong windows
    add("overlong-3-beats", make_window(udp_packet, beats=3, rng=rng))
    add("overlong-4-beats", make_window(udp_packet, beats=4, rng=rng, tuser=1))
    add("overlong-3-beats-short-first", make_window(udp_packet, beats=3, valid_length=40, rng=rng))
    add("overlong-4-beats-gtpu", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(5, ipv4(6, tcp(1, 2, body)))))),
                                             beats=4, rng=rng))

    # headers past the valid length
    add("cut-in-first-vlan", make_window(ethernet(0x0800, ipv4(6, tcp(1, 2, body)), [(0x8100, 1)]), valid_length=16))
    add("cut-in-second-vlan", make_window(ethernet(0x0800, ipv4(6, tcp(1, 2, body)), [(0x8100, 1), (0x8100, 2)]),
                                          valid_length=20))
    add("cut-in-outer-ipv4", make_window(udp_packet, valid_length=30))
    add("cut-in-udp", make_window(udp_packet, valid_length=40))
    add("cut-in-ipv4-options", make_window(ethernet(0x0800, ipv4(17, udp(1, 2, body), ihl=8)), valid_length=40))
    gtpu_packet = ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(0xAA, ipv6(17, udp(1, 443, body)), 0x34,
                                                                [(0x85, pdu_session_container(3))]))))
    for cut in (46, 53, 57, 97):
        add(f"gtpu-cut-at-{cut}", make_window(gtpu_packet, valid_length=cut))
    add("gtpu-cut-at-end-of-extension", make_window(gtpu_packet, valid_length=58))
    add("ipv6-extension-past-window", make_window(ethernet(0x86DD, ipv6(0, ipv6_options(17, body, units=5))),
                                                  valid_length=100))

    # stacks deeper than the chain
    add("mpls-deeper-than-chain", make_window(ethernet(0x8847, mpls(list(range(1, stages + 2)), ipv4(6, tcp(1, 2, b""))))))
    add("mpls-exactly-chain-deep", make_window(ethernet(0x8847, mpls(list(range(1, stages)), ipv4(6, tcp(1, 2, b""))))))
    chain = [(0x85, pdu_session_container(index)) for index in range(stages)]
    add("gtpu-extension-chain-too-deep", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(
        0x1, ipv4(17, udp(1, 2, body)), 0x34, chain))))))
    hops = udp(1, 2, b"")
    for index in range(stages):
        hops = ipv6_options(17 if index == 0 else 60, hops)
    add("ipv6-extension-chain-too-deep", make_window(ethernet(0x86DD, ipv6(60, hops))))

    # ip header errors
    for ihl in (0, 4):
        add(f"ipv4-ihl-{ihl}", make_window(ethernet(0x0800, ipv4(6, tcp(1, 2, body), ihl=ihl))))
    add("ipv4-ethertype-version-6", make_window(ethernet(0x0800, ipv4(6, tcp(1, 2, body), version=6))))
    add("ipv6-ethertype-version-4", make_window(ethernet(0x86DD, ipv4(6, tcp(1, 2, body)))))
    add("ipv6-version-7", make_window(ethernet(0x86DD, ipv6(6, tcp(1, 2, body), version=7))))
    add("gtpu-payload-version-0", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(0xB, bytes(60)))))))
    add("gtpu-payload-version-5", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(
        0xC, ipv4(6, tcp(1, 2, body), version=5)))))))
    add("gtpu-inner-ipv4-ihl-3", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(
        0xD, ipv4(6, tcp(1, 2, body), ihl=3)))))))

    # gtp-u extension lengths
    for words in (0, 5):
        extension = bytes([words]) + bytes(max(4 * words - 1, 3))
        raw = gtpu(0xE0 + words, extension + ipv4(6, tcp(1, 2, body)), 0x34, next_type=0x85)
        add(f"gtpu-extension-{words}-words", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, raw)))))
    for words in (2, 4):
        content = bytes(4 * words - 2)
        raw = gtpu(0xF0 + words, ipv4(6, tcp(1, 2, body)), 0x34, [(0xC0, content)])
        add(f"gtpu-extension-{words}-words-walked", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, raw)))))

    # must-be-zero bits
    add("gre-routing-set", make_window(ethernet(0x0800, ipv4(47, gre(0x0800, ipv4(6, tcp(1, 2, body)), key=5, routing=True)))))
    add("gre-version-1", make_window(ethernet(0x0800, ipv4(47, gre(0x880B, body, key=6, version=1)))))
    add("gre-version-7", make_window(ethernet(0x0800, ipv4(47, gre(0x0800, ipv4(6, tcp(1, 2, body)), version=7)))))
    add("gtpu-version-2", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(0x99, ipv4(6, tcp(1, 2, body)), 0x48))))))

    # descriptor actions and reserved codes
    add("unknown-outer-ethertype", make_window(ethernet(0x9000, body)))
    add("outer-ethertype-0x6558-unexpected", make_window(ethernet(0x6558, ethernet(0x0800, ipv4(6, tcp(1, 2, body))))))
    add("gre-unknown-protocol", make_window(ethernet(0x0800, ipv4(47, gre(0x0806, body)))))
    add("gtpu-unknown-extension-type", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(
        0x12, ipv4(6, tcp(1, 2, body)), 0x34, [(0x81, bytes(2))]))))))
    add("vxlan-i-flag-clear", make_window(ethernet(0x0800, ipv4(17, udp(1, 4789, vxlan(
        5, ethernet(0x0800, ipv4(6, tcp(1, 2, body))), flags=0x00))))))
    add("vxlan-inner-arp-class0-action-3", make_window(ethernet(0x0800, ipv4(17, udp(1, 4789, vxlan(
        5, ethernet(0x0806, body)))))))
    add("gre-mpls-payload-terminal-reserved", make_window(ethernet(0x0800, ipv4(47, gre(
        0x8847, mpls([5], ipv4(6, tcp(1, 2, body))))))))
    add("gre-mpls-payload-version-5-before-reserved", make_window(ethernet(0x0800, ipv4(47, gre(
        0x8847, mpls([5], ipv4(6, tcp(1, 2, body), version=5)))))))
    add("inner-hbh-ip-kind-reserved", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(
        0x13, ipv6(0, ipv6_options(17, udp(1, 2, body)))))))))
    add("inner-fragment-len-mode-reserved", make_window(ethernet(0x0800, ipv4(17, udp(1, 2152, gtpu(
        0x14, ipv6(44, ipv6_fragment(17, udp(1, 2, body)))))))))
    add("gre-second-inner-label-nxt-kind-reserved", make_window(ethernet(0x0800, ipv4(47, gre(
        0x8847, mpls([5, 6], ipv4(6, tcp(1, 2, body))))))))

    # transport header past the window
    add("ipv4-tcp-ports-cut", make_window(ethernet(0x0800, ipv4(6, tcp(1, 2, body))), valid_length=36))
    add("ipv6-udp-header-cut", make_window(ethernet(0x86DD, ipv6(17, udp(1, 2, body))), valid_length=56))
    add("ipv6-tcp-ports-cut", make_window(ethernet(0x86DD, ipv6(6, tcp(1, 2, body))), valid_length=57))
    add("ipv4-icmp-cut-no-ports-needed", make_window(ethernet(0x0800, ipv4(1, icmp(body))), valid_length=34))
    inner_v6 = ipv6(17, udp(5555, 443, body))
    add("vlan2-ipv6-gtpu-ext-inner-ipv6-ports-at-126", make_window(ethernet(0x86DD, ipv6(17, udp(
        2152, 2152, gtpu(0xD00D, inner_v6, 0x34, [(0x85, pdu_session_container(1))]))), [(0x88A8, 1), (0x8100, 2)])))

    # walk ended on an extension protocol
    add("ipv4-later-fragment-protocol-0", make_window(ethernet(0x0800, ipv4(0, body, fragment_offset=8))))
    add("ipv4-later-fragment-protocol-60", make_window(ethernet(0x0800, ipv4(60, body, fragment_offset=9))))
    add("ipv6-later-fragment-next-60", make_window(ethernet(0x86DD, ipv6(44, ipv6_fragment(60, body, offset=3)))))
    add("ipv6-later-fragment-next-44", make_window(ethernet(0x86DD, ipv6(44, ipv6_fragment(44, body, offset=3)))))

    # byte enables
    add("tkeep-gap-in-ethertype", make_window(udp_packet, rng=rng, clear_bytes=(12,)))
    add("tkeep-gap-in-udp-ports", make_window(udp_packet, rng=rng, clear_bytes=(36, 37)))
    add("tkeep-gap-in-second-beat", make_window(udp_packet, rng=rng, clear_bytes=(70,)))
    add("two-beats-empty-second", make_window(udp_packet[:60], beats=2, rng=rng))
    add("garbage-past-valid-length", make_window(udp_packet, valid_length=44, rng=rng))
    return cases


# output

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_set(cases, folder):
    os.makedirs(folder, exist_ok=True)
    writes = program.register_writes(cases.table, cases.memory)
    beats = [beat for _, window in cases.cases for beat in window]
    records = [cases.record(window) for _, window in cases.cases]
    files = {
        "meta.hex": hex_lines([cases.stages, len(writes), len(cases.cases), len(beats)], 8),
        "writes.hex": hex_lines([(address << 32) | data for address, data in writes], 12),
        "windows.hex": hex_lines([len(window) for _, window in cases.cases], 2),
        "beats.hex": hex_lines([(beat["tuser"] << 577) | (beat["tlast"] << 576) | (beat["tkeep"] << 512)
                                | beat["tdata"] for beat in beats], 145),
        "records.hex": hex_lines(records, 128),
        "labels.txt": "".join(label + "\n" for label, _ in cases.cases),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return records


def summary(name, cases, records):
    reasons = {}
    for record in records:
        reason = decode_record(record)["REASON"]
        reasons[reason] = reasons.get(reason, 0) + 1
    beats = sum(len(window) for _, window in cases.cases)
    text = ", ".join(f"{reason}:{count}" for reason, count in sorted(reasons.items()))
    print(f"{name:10s} {len(cases.cases):5d} windows {beats:5d} beats  reasons {text}")


# self-test

def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def self_test():
    failures = []

    def show(value):
        if isinstance(value, tuple):
            return "(" + ", ".join(show(item) for item in value) + ")"
        return f"{value:#x}" if isinstance(value, int) and value > 9 else repr(value)

    def expect(name, actual, wanted):
        status = "ok" if actual == wanted else "FAIL"
        print(f"{status:4s} {name}: {show(actual)}" + ("" if actual == wanted else f", expected {show(wanted)}"))
        if actual != wanted:
            failures.append(name)

    table = program.class_table()
    memory = program.descriptors()

    def fields(beats, stages=6, walk_memory=None):
        stage_memory = program.stage_descriptors(stages, walk_memory or memory)
        return decode_record(model_record(beats, table, stage_memory, stages))

    # crc of known keys
    expect("crc32 check value of 123456789", bitwise_crc32(b"123456789"), 0xCBF43926)
    expect("crc32 of the all-zero key", bitwise_crc32(bytes(52)), 0xCC2B0FB0)
    overlong = fields(make_window(bytes(200), beats=3))
    expect("overlong window reason", overlong["REASON"], 1)
    expect("overlong window hash", overlong["HASH"], 0xCC2B0FB0)

    # hand-decoded gtp-u record
    user = ipv4(17, udp(50123, 443, bytes(40)), "10.45.0.7", "142.250.74.46")
    n3 = gtpu(0x00C0FFEE, user, 0x34, [(0x85, pdu_session_container(9, uplink=True))])
    packet = ethernet(0x0800, ipv4(17, udp(2152, 2152, n3), "192.0.2.10", "192.0.2.20"))
    record = fields(make_window(packet, tuser=1))
    wanted = {"FLAG": 0, "TUPLE": 1, "PORTS": 1, "IPV6": 0, "ESP": 0, "FRAGMENT": 0, "ID_OVERFLOW": 0,
              "CAPTURE_PORT": 1, "REASON": 0, "DEPTH": 5, "PROTOCOL": 17, "LENGTH": 126,
              "SRC_ADDR": 0x0A2D0007, "DST_ADDR": 0x8EFA4A2E, "SRC_PORT": 50123, "DST_PORT": 443,
              "ID0": 0x00C0FFEE, "ID1": 0, "ID2": 0, "ID0_KIND": 2, "ID1_KIND": 0, "ID2_KIND": 0,
              "IP_OFFSET": 58, "L4_OFFSET": 78}
    for name, value in wanted.items():
        expect(f"5g user packet {name}", record[name], value)
    key = (bytes(12) + bytes([10, 45, 0, 7]) + bytes(12) + bytes([142, 250, 74, 46])
           + bytes([0xC3, 0xCB, 0x01, 0xBB, 17, 0x05]) + bytes([0x00, 0xC0, 0xFF, 0xEE]) + bytes(8)
           + bytes([0x20, 0x00]))
    expect("5g user packet hash", record["HASH"], bitwise_crc32(key))
    for stages in (5, 6, 7, 8):
        chain = fields(make_window(packet), stages)
        expect(f"5g user packet at {stages} stages", (chain["FLAG"], chain["TUPLE"], chain["PORTS"]), (0, 1, 1))

    # gre key place and presence
    inner = ipv4(6, tcp(1, 2, bytes(20)))
    keyed = fields(make_window(ethernet(0x0800, ipv4(47, gre(0x0800, inner, True, 0x11223344, 9))), tuser=0))
    expect("gre c k s key", (keyed["ID0_KIND"], keyed["ID0"], keyed["IP_OFFSET"]), (3, 0x11223344, 14 + 20 + 16))
    keyless = fields(make_window(ethernet(0x0800, ipv4(47, gre(0x0800, inner, True, None, 9)))))
    expect("gre c s no key", (keyless["ID0_KIND"], keyless["ID0"], keyless["DEPTH"]), (0, 0, 3))

    # bad descriptors and headers that must flag
    broken = dict(memory)
    broken[program.address(program.CTX_OUTER_IP, program.UDP)] = program.UDP_HEADER | (7 << 13)
    reserved = fields(make_window(ethernet(0x0800, ipv4(17, udp(1, 53, bytes(30))))), walk_memory=broken)
    expect("reserved LEN_MODE in the udp descriptor", (reserved["REASON"], reserved["DEPTH"], reserved["PORTS"]),
           (7, 1, 1))
    routing = fields(make_window(ethernet(0x0800, ipv4(47, gre(0x0800, inner, routing=True)))))
    expect("gre with R set", (routing["REASON"], routing["DEPTH"]), (6, 1))
    short = fields(make_window(ethernet(0x0800, ipv4(6, tcp(1, 2, b""))), valid_length=24))
    expect("ipv4 cut at 24 bytes", (short["REASON"], short["DEPTH"], short["TUPLE"]), (3, 0, 0))

    # esp in both directions
    forward = fields(make_window(ethernet(0x0800, ipv4(17, udp(4500, 51234, esp(0xABCD, bytes(40))), "1.1.1.1", "2.2.2.2"))))
    backward = fields(make_window(ethernet(0x0800, ipv4(17, udp(51234, 4500, esp(0xABCD, bytes(40))), "2.2.2.2", "1.1.1.1"))))
    expect("esp directions share the hash", forward["HASH"], backward["HASH"])
    expect("esp record", (forward["ESP"], forward["TUPLE"], forward["ID0_KIND"], forward["ID0"]), (1, 0, 5, 0xABCD))

    if failures:
        print(f"{len(failures)} self-test checks failed")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the decap_slice case sets from the reference model.")
    parser.add_argument("--stages", type=int, default=6)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not 1 <= arguments.stages <= 15:
        parser.error("--stages must be 1 to 15")
    stages = arguments.stages
    depth_cases, depth_coverage = depth_set(stages)
    builders = {
        "directed": lambda: directed_set(stages),
        "workload": lambda: workload_set(stages),
        "depth": lambda: depth_cases,
        "bursts": lambda: bursts_set(stages),
        "random1": lambda: random_set(stages, 1),
        "random2": lambda: random_set(stages, 2),
        "malformed": lambda: malformed_set(stages),
    }
    for name in SETS:
        cases = builders[name]()
        records = write_set(cases, os.path.join(arguments.out, name))
        summary(name, cases, records)
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(f"These case sets are generated by ``python3 model/gen_cases.py --stages {stages} "
                     "--out tests/cases`` and must not be edited by hand.\n")
    missing = [f"depth {depth} {beats}-beat {'tunnelled' if tunnelled else 'plain'}"
               for depth in range(stages + 2) for beats in (1, 2) for tunnelled in (False, True)
               if not depth_coverage.get((depth, (beats, tunnelled)))]
    if missing:
        print("depth set has no window for: " + ", ".join(missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
