import argparse
import os
import random
import sys

import decap_model
import program
import stack_flow
from decap_model import (DESCRIPTOR_FIELDS, KIND_ETHERTYPE, KIND_GTPU_EXT, KIND_IP, KIND_IP_INNER, KIND_UDP_DST,
                         KIND_UDP_SRC, decode_record, model_record, unpack, window_data)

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
        carried = "eth" if below == "ieth" else below
        protocol = params.pop("protocol", below_next or ETHERTYPES.get(carried, 0x88B5))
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


def structural_depth(packet, limit=15):
    record = decode_record(model_record(make_window(packet), program.class_table(),
                                        [program.descriptors()] * limit, limit))
    return record["DEPTH"] + (1 if record["REASON"] == decap_model.REASON_DEPTH else 0)


def payload_bytes(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


# case sets

class CaseSet:
    def __init__(self, name, stages, loaded=None, reference=None, truth=False):
        self.name = name
        self.stages = stages
        self.program = loaded if loaded is not None else program.standard_program(stages)
        self.reference = reference
        self.table = self.program.table
        self.cases = []
        self.truths = [] if truth else None

    # a set of known stacks under the standard program keeps the flow that the specification
    # gives for each window, from the protocols and not from the program
    def add(self, label, beats, layers=None):
        self.cases.append((label, beats))
        if self.truths is not None:
            flow, headers = stack_flow.flow_truth(beats, self.stages)
            if layers:
                stack_flow.check_stack(layers, headers)
            self.truths.append(flow)

    def record(self, beats, loaded=None):
        loaded = loaded or self.program
        return model_record(beats, loaded.table, loaded.memories, self.stages)

    # windows are chosen with the source program, so that a faulty derived program cannot hide its errors
    def fields(self, beats):
        return decode_record(self.record(beats, self.reference))

    # the loaded program must give the records of the program it was derived from
    def check_reference(self, records):
        if self.reference is None:
            return
        for index, ((label, beats), record) in enumerate(zip(self.cases, records)):
            if self.record(beats, self.reference) != record:
                raise AssertionError(f"{self.name} window {index} ({label}): the loaded program "
                                     "and its source give different records")


def directed_set(stages):
    cases = CaseSet("directed", stages, truth=True)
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

    # tunnels in the ip packet or label stack that gre carries, which is walked as a captured packet
    # is; reason, depth and the ip header that gives the flow at five and six stages, by the truth
    subscriber = ipv4(17, udp(50200, 443, body[:8]), "10.45.1.7", "142.250.74.47")
    tunnels = {
        "gtpu": (17, lambda number: udp(2152, 2152, gtpu(0x00C0F000 + number, subscriber))),
        "vxlan": (17, lambda number: udp(49300 + number, 4789, vxlan(0x00A000 + number, ethernet(
            0x0800, ipv4(6, tcp(40200 + number, 443, b""), "172.22.0.1", "172.22.0.2"), destination=11)))),
        "gre": (47, lambda number: gre(0x0800, ipv4(6, tcp(40300 + number, 443, b""), "172.23.0.1", "172.23.0.2"),
                                       key=0x0B000000 + number)),
        "esp": (17, lambda number: udp(51300 + number, 4500, esp(0x5E500000 + number, body[:16]))),
    }
    carriers = {
        "ipv4": (0x0800, lambda protocol, payload: ipv4(protocol, payload, "10.60.0.1", "10.60.0.2")),
        "ipv6": (0x86DD, lambda protocol, payload: ipv6(protocol, payload, "2001:db8:60::1", "2001:db8:60::2")),
        "mpls": (0x8847, lambda protocol, payload: mpls([18000], ipv4(protocol, payload, "10.60.0.1", "10.60.0.2"))),
    }
    flow_sources = {"carried-ipv4": 0x0A3C0001, "carried-ipv6": 0x20010DB8006000000000000000000001,
                    "user": 0x0A2D0107, "gre-inner": 0xAC170001, "esp": 0}
    one_layer = {
        "gtpu": {5: (8, 5, "carried"), 6: (0, 6, "user")},
        "vxlan": {5: (8, 5, "carried"), 6: (8, 6, "carried")},
        "gre": {5: (0, 5, "gre-inner"), 6: (0, 5, "gre-inner")},
        "esp": {5: (0, 5, "esp"), 6: (0, 5, "esp")},
    }
    two_layers = {
        "gtpu": {5: (8, 5, "carried"), 6: (8, 6, "carried")},
        "vxlan": {5: (8, 5, "carried"), 6: (8, 6, "carried")},
        "gre": {5: (8, 5, "carried"), 6: (0, 6, "gre-inner")},
        "esp": {5: (8, 5, "carried"), 6: (0, 6, "esp")},
    }
    for number, (carrier, (protocol_type, carry)) in enumerate(carriers.items()):
        for tunnel, (protocol, payload) in tunnels.items():
            carried = carry(protocol, payload(number))
            packet = ethernet(0x0800, ipv4(47, gre(protocol_type, carried, key=0x0600 + number),
                                           "192.0.2.60", "192.0.2.61"))
            beats = make_window(packet, tuser=number & 1)
            label = f"gre-{carrier}-payload-{tunnel}"
            wanted = (two_layers if carrier == "mpls" else one_layer)[tunnel]
            for depth, (reason, layers, source) in wanted.items():
                flow, _ = stack_flow.flow_truth(beats, depth)
                # a carried header of protocol 47 has no ports
                ended = int(source != "carried" or tunnel != "gre")
                if source == "carried":
                    source = "carried-ipv6" if carrier == "ipv6" else "carried-ipv4"
                found = (flow["REASON"], flow["DEPTH"], flow["SRC_ADDR"], flow["PORTS"] or flow["ESP"])
                if found != (reason, layers, flow_sources[source], ended):
                    raise AssertionError(f"directed window {label} at {depth} stages: reason, depth, source and "
                                         f"ports or ESP {found}, expected {(reason, layers, flow_sources[source], ended)}")
            add(label, beats)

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

    # stacks that six stages walk and five flag, and gtp-u inside vxlan, each checked at both depths
    def outcome(beats, depth):
        record = decode_record(model_record(beats, cases.table, program.stage_descriptors(depth), depth))
        return record["REASON"], record["DEPTH"], record["L4_OFFSET"]

    user = ipv4(17, udp(50123, 443, b""), "10.45.0.9", "142.250.74.46")
    backhaul = ethernet(0x8847, mpls([16001, 24002], ipv4(17, udp(2152, 2152, gtpu(0x00C0FFEE, user, 0x32)),
                                                         "10.200.0.1", "10.200.0.2")), [(0x88A8, 100), (0x8100, 200)])
    overlay = ethernet(0x8847, mpls([16003], ipv4(17, udp(49200, 4789, vxlan(0x00A1B2, ethernet(
        0x0800, ipv4(6, tcp(40100, 443, b""), "172.20.1.1", "172.20.1.2"), destination=9))),
        "10.200.0.1", "10.200.0.3")), [(0x8100, 300)])
    nested = ethernet(0x0800, ipv4(17, udp(49201, 4789, vxlan(0x00C0DE, ethernet(0x0800, ipv4(
        17, udp(2152, 2152, gtpu(0x0BADCAFE, user)), "172.21.0.1", "172.21.0.2"), destination=10))),
        "10.200.0.4", "10.200.0.5"))
    n3 = gtpu(0x00C0FFEF, user, 0x34, [(0x85, pdu_session_container(9, uplink=True))])
    seventh = ethernet(0x8847, mpls([16004, 16005], ipv4(17, udp(2152, 2152, n3), "10.200.0.6", "10.200.0.7")))
    deep = [
        ("vlan2-mpls2-ipv4-gtpu-0x32-inner-ipv4-udp-98-bytes", backhaul, {5: (8, 5, 50), 6: (0, 6, 90)}),
        ("vlan1-mpls1-ipv4-vxlan-inner-ipv4-tcp-112-bytes", overlay, {5: (8, 5, 42), 6: (0, 6, 92)}),
        ("vxlan-inner-ipv4-gtpu-inner-ipv4-udp", nested, {5: (8, 5, 84), 6: (8, 6, 84), 8: (0, 8, 120)}),
        ("mpls2-ipv4-gtpu-ext-inner-ipv4-udp-seventh-layer", seventh, {5: (8, 5, 42), 6: (8, 6, 42), 7: (0, 7, 86)}),
    ]
    for label, packet, wanted in deep:
        beats = make_window(packet)
        found = {depth: outcome(beats, depth) for depth in wanted}
        if found != wanted:
            raise AssertionError(f"directed window {label}: reason, depth and transport offset by stages "
                                 f"{found}, expected {wanted}")
        add(label, beats)
    return cases


def workload_set(stages, count=3000):
    cases = CaseSet("workload", stages, truth=True)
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
        cases.add(label, make_window(packet, tuser=rng.getrandbits(1)), layers)
    return cases


def depth_set(stages, per_depth=12):
    cases = CaseSet("depth", stages, truth=True)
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
        found[(depth, kind)].append((f"depth{depth}-{len(beats)}beat-{name}{note}", beats, layers))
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


def permuted_standard(stages, seed):
    return program.permuted(program.join_zero_entries(program.standard_program(stages)), seed)


def bursts_set(stages):
    cases = CaseSet("bursts", stages, permuted_standard(stages, 400), program.standard_program(stages))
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


def random_window(rng, stages):
    layers = random_stack(rng)
    packet = stack_bytes(layers, payload_bytes(rng, rng.choice([0, 8, 64, 200])))
    if structural_depth(packet) > stages + 2:
        return None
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
    return "-".join([layer_name(layer) for layer in layers] + notes), window


def random_set(stages, seed, count=600):
    cases = CaseSet(f"random{seed}", stages, permuted_standard(stages, seed), program.standard_program(stages))
    rng = random.Random(seed)
    while len(cases.cases) < count:
        drawn = random_window(rng, stages)
        if drawn:
            cases.add(*drawn)
    return cases


# stage trace

HEADER_KINDS = ("ipv4", "ipv6", "ip-by-version", "ipv6-extension", "ipv6-fragment", "mpls", "test-label",
                "ethernet", "udp", "gre", "vxlan", "gtpu", "gtpu-extension", "esp", "shim")
LOOKUP_KINDS = {1: KIND_ETHERTYPE, 2: KIND_IP, 3: KIND_IP_INNER, 4: KIND_GTPU_EXT, 5: KIND_GTPU_EXT}
TRANSPORT_PROTOCOLS = (6, 17, 1, 58, 132, 50, 4, 41, 253)


def trace(beats, loaded):
    steps = []
    if len(beats) >= 3:
        return steps
    data, valid_length = window_data(beats)
    try:
        offset, found_class = decap_model.entry_stage(data, valid_length, loaded.table)
    except decap_model.Flagged:
        return steps
    context = 0
    for stage in range(1, loaded.stages + 1):
        index = program.address(context, found_class)
        value = loaded.memories[stage - 1][index]
        fields = unpack(value, DESCRIPTOR_FIELDS)
        view = decap_model.header_view(data, offset)
        step = {"stage": stage, "address": index, "name": loaded.name(stage, index), "fields": fields,
                "view": view, "flags": view[fields["FLAG_PLACE"]]}
        steps.append(step)
        try:
            length, found_class, outcome, record = decap_model.parse_stage(value, data, valid_length,
                                                                           loaded.table, offset)
        except decap_model.Flagged as flag:
            step["reason"] = flag.reason
            return steps
        step.update(length=length, outcome=outcome, record=record)
        if outcome == "end":
            return steps
        offset += length
        context = fields["NEXT_CTX"]
    steps[-1]["too_deep"] = True
    return steps


def window_features(beats, loaded):
    steps = trace(beats, loaded)
    features = []
    for position, step in enumerate(steps):
        stage, fields, flags = step["stage"], step["fields"], step["flags"]
        features.append(("kind", step["name"], stage))
        if "reason" in step:
            if step["reason"] in (decap_model.REASON_WINDOW, decap_model.REASON_DESCRIPTOR):
                features.append(("reason", step["reason"], stage))
            continue
        following = steps[position + 1]["name"] if position + 1 < len(steps) else None
        if fields["OVR_CLASS"] and ((flags >> fields["OVR_BIT"]) & 1) == fields["OVR_SENSE"]:
            features += [("override-bit", bit, (fields["OVR_CLASS"] >> bit) & 1, stage) for bit in range(4)]
            if fields["IP_KIND"] == 4 and following == "esp":
                features.append(("fragment-then-esp", stage))
        if (fields["IP_KIND"] == 0 and 1 <= fields["LEN_MODE"] <= 6 and flags & fields["LEN_MASK"]
                and step["outcome"] == "continue"):
            features.append(("length-mode", fields["LEN_MODE"], stage))
        if fields["IP_KIND"] == 0 and fields["NXT_KIND"] == 6:
            place = fields["NXT_PLACE"]
            destination = decap_model.big_endian(step["view"], place + 2, 2)
            source = decap_model.big_endian(step["view"], place, 2)
            if (not decap_model.classify(loaded.table, KIND_UDP_DST, destination)
                    and decap_model.classify(loaded.table, KIND_UDP_SRC, source)):
                features.append(("udp-source", stage))
        fragment = step["record"].get("fragment")
        if fields["TERMINAL"] == 2:
            if fragment:
                features.append(("fragment-esp", stage))
            elif step["record"].get("esp"):
                features.append(("esp", stage))
            else:
                features.append(("ike", stage))
        if fields["TERMINAL"] == 1 and not fragment:
            features.append(("terminal-end", stage))
        if step.get("too_deep"):
            features.append(("too-deep", stage))
    if decode_record(model_record(beats, loaded.table, loaded.memories, loaded.stages))["ID_OVERFLOW"]:
        features.append(("id-overflow",))
    return steps, features


def random_quotas(stages):
    quotas = {("too-deep", stages): 10, ("id-overflow",): 10}
    for stage in range(1, stages + 1):
        for name in HEADER_KINDS:
            quotas[("kind", name, stage)] = 6
        for feature, count in (("udp-source", 4), ("esp", 4), ("ike", 3), ("fragment-esp", 3), ("terminal-end", 3)):
            quotas[(feature, stage)] = count
        for bit in range(4):
            for value in (0, 1):
                quotas[("override-bit", bit, value, stage)] = 3
        for mode in range(1, 7):
            quotas[("length-mode", mode, stage)] = 3
        quotas[("reason", decap_model.REASON_WINDOW, stage)] = 4
        quotas[("reason", decap_model.REASON_DESCRIPTOR, stage)] = 3
        if 2 <= stage < stages:
            quotas[("fragment-then-esp", stage)] = 3
    return quotas


# header synthesis from descriptors

class Lookups:
    def __init__(self, table):
        self.classes = {}
        for entry in table:
            fields = unpack(entry, decap_model.CLASS_FIELDS)
            if not fields["CLASS"]:
                continue
            for kind in range(16, 22):
                if (fields["KINDS"] >> (kind - 16)) & 1:
                    self.classes.setdefault(kind, {}).setdefault(fields["VALUE"], fields["CLASS"])

    def values(self, kind, found_class):
        return [value for value, match in self.classes.get(kind, {}).items() if match == found_class]

    def reachable(self, kind):
        return sorted(set(self.classes.get(kind, {}).values()))

    def unmatched(self, rng, kind):
        width = 16 if kind in (KIND_ETHERTYPE, KIND_UDP_DST, KIND_UDP_SRC) else 8
        while True:
            value = rng.getrandbits(width)
            if value not in self.classes.get(kind, {}):
                return value


class Goal:
    def __init__(self, stage, matches, hows=None, classes=None, **extra):
        self.stage = stage
        self.matches = matches
        self.hows = hows
        self.classes = classes
        self.extra = extra


def feature_goal(feature, synthesis):
    loaded = synthesis.loaded
    kind, stage = feature[0], feature[-1]

    if kind == "kind":
        return Goal(stage, lambda stage, index, fields: loaded.name(stage, index) == feature[1])
    if kind == "udp-source":
        sources = set(synthesis.lookups.reachable(KIND_UDP_SRC))
        return Goal(stage, lambda stage, index, fields: fields["NXT_KIND"] == 6 and fields["IP_KIND"] == 0,
                    {"lookup"}, sources, source=True)
    if kind in ("esp", "ike"):
        return Goal(stage, lambda stage, index, fields: fields["TERMINAL"] == 2,
                    marker="zero" if kind == "ike" else "nonzero")
    if kind == "fragment-esp":
        return Goal(stage, lambda stage, index, fields: fields["TERMINAL"] == 2 and fields["IP_KIND"] == 4,
                    fragment=True)
    if kind == "terminal-end":
        return Goal(stage, lambda stage, index, fields: fields["TERMINAL"] == 1)
    if kind == "length-mode":
        mode = feature[1]
        return Goal(stage, lambda stage, index, fields: (fields["IP_KIND"] == 0 and fields["LEN_MODE"] == mode
                                                         and fields["LEN_MASK"] and not fields["TERMINAL"]),
                    {"lookup", "override"}, length=True)
    if kind == "override-bit":
        bit, value = feature[1], feature[2]
        return Goal(stage, lambda stage, index, fields: (fields["OVR_CLASS"] and not fields["TERMINAL"]
                                                         and (fields["OVR_CLASS"] >> bit) & 1 == value),
                    {"override"})
    if kind == "fragment-then-esp":
        return Goal(stage, lambda stage, index, fields: fields["IP_KIND"] == 4 and fields["OVR_CLASS"]
                    and not fields["TERMINAL"], {"override"})
    if kind == "reason" and feature[1] == decap_model.REASON_WINDOW:
        return Goal(stage, lambda stage, index, fields: loaded.name(stage, index) != "unexpected", cut=True)
    if kind == "reason":
        return Goal(stage, lambda stage, index, fields: fields["CLASS0"] >= 2 and not fields["TERMINAL"]
                    and not fields["IP_KIND"], {"class0"})
    if kind == "too-deep":
        return Goal(stage, lambda stage, index, fields: (loaded.name(stage, index) != "unexpected"
                                                         and not fields["TERMINAL"]), {"lookup", "override"})
    return None


class Synthesis:
    def __init__(self, loaded, counts):
        self.loaded = loaded
        self.lookups = Lookups(loaded.table)
        self.counts = counts
        self.option_cache = {}

    def weight(self, name, stage):
        if name == "unexpected":
            return 0.04
        return 1.0 / (1 + self.counts.get(("kind", name, stage), 0)) ** 1.5

    def options(self, stage, index):
        if (stage, index) in self.option_cache:
            return self.option_cache[(stage, index)]
        fields = unpack(self.loaded.memories[stage - 1][index], DESCRIPTOR_FIELDS)
        options = []
        if self.loaded.name(stage, index) == "unexpected":
            pass
        elif fields["TERMINAL"] in (1, 2):
            options.append(("end", None))
        else:
            lookup_kind = LOOKUP_KINDS.get(fields["NXT_KIND"])
            if fields["NXT_KIND"] == 6 and fields["IP_KIND"] == 0:
                kinds = (KIND_UDP_DST, KIND_UDP_SRC)
            elif fields["IP_KIND"] and fields["NXT_KIND"] not in (2, 3):
                kinds = ()
            else:
                kinds = (lookup_kind,) if lookup_kind else ()
            for found_class in sorted({match for kind in kinds for match in self.lookups.reachable(kind)}):
                options.append(("lookup", found_class))
            if fields["OVR_CLASS"]:
                options.append(("override", fields["OVR_CLASS"]))
            options.append(("class0", 0))
            if fields["IP_KIND"] in (1, 3, 4):
                options.append(("fragment", None))
        self.option_cache[(stage, index)] = (fields, options)
        return fields, options

    def target(self, fields, how, found_class):
        if how in ("lookup", "override") or (how == "class0" and fields["CLASS0"] == 0):
            return program.address(fields["NEXT_CTX"], found_class)
        return None

    def reachable(self, goal):
        good = {goal.stage: {index for index in range(128)
                             if goal.matches(goal.stage, index, self.options(goal.stage, index)[0])}}
        for stage in range(goal.stage - 1, 0, -1):
            good[stage] = set()
            for index in range(128):
                fields, options = self.options(stage, index)
                if any(self.target(fields, how, found_class) in good[stage + 1] for how, found_class in options):
                    good[stage].add(index)
        return good

    def option_weight(self, stage, fields, how, found_class):
        target = self.target(fields, how, found_class)
        if target is None:
            return 0.25 if how == "end" or (how == "class0" and fields["CLASS0"] == 1) else 0.05
        if stage == self.loaded.stages:
            return 0.3
        return self.weight(self.loaded.name(stage + 1, target), stage + 1)

    def header(self, rng, fields, how, found_class, room, extra):
        ip_kind = fields["IP_KIND"]
        if ip_kind in (1, 2, 3):
            return self.ip_header(rng, fields, how, found_class)
        if ip_kind == 4:
            return self.fragment_header(rng, fields, how, found_class, extra)
        if ip_kind == 5:
            return self.extension_header(rng, fields, how, found_class)
        for _ in range(40):
            header = self.generic_header(rng, fields, how, found_class, room, extra)
            if header is not None:
                return header
        return None

    def protocol(self, rng, fields, how, found_class):
        kind = LOOKUP_KINDS.get(fields["NXT_KIND"]) if fields["NXT_KIND"] in (2, 3) else None
        if how == "lookup":
            return rng.choice(self.lookups.values(kind, found_class))
        candidates = [protocol for protocol in TRANSPORT_PROTOCOLS
                      if kind is None or protocol not in self.lookups.classes.get(kind, {})]
        return rng.choice(candidates)

    def ip_header(self, rng, fields, how, found_class):
        version = {1: 4, 2: 6}.get(fields["IP_KIND"], rng.choice([4, 6]))
        protocol = self.protocol(rng, fields, how, found_class)
        if version == 6:
            return ipv6(protocol, b"", random_address(rng, 6), random_address(rng, 6))
        options = {"ihl": rng.choice([5] * 6 + [6, 7])}
        if how == "fragment":
            options["fragment_offset"] = rng.randrange(1, 8192)
        elif rng.random() < 0.1:
            options["more_fragments"] = True
        return ipv4(protocol, b"", random_address(rng, 4), random_address(rng, 4), **options)

    def fragment_header(self, rng, fields, how, found_class, extra):
        more = rng.random() < 0.5
        offset = 0
        if how == "fragment" or extra.get("fragment"):
            offset = rng.randrange(1, 8192)
        elif fields["OVR_CLASS"]:
            more = how == "override"
        protocol = self.protocol(rng, fields, how, found_class) if how != "override" else rng.choice([17, 6, 50])
        if fields["TERMINAL"] == 2 and not extra.get("fragment"):
            marker = extra.get("marker") or rng.choice(["zero", "nonzero", "nonzero", "fragment"])
            if marker == "zero":
                protocol, offset, more = 0, 0, False
            elif marker == "fragment":
                offset = rng.randrange(1, 8192)
            elif protocol == 0 and not more:
                more = True
        return ipv6_fragment(protocol, b"", offset, more, rng.getrandbits(32))

    def extension_header(self, rng, fields, how, found_class):
        protocol = self.protocol(rng, fields, how, found_class)
        units = rng.choice([0, 0, 1, 2])
        return bytes([protocol, units]) + payload_bytes(rng, 6 + 8 * units)

    def generic_header(self, rng, fields, how, found_class, room, extra):
        fixed = {}

        def put(position, data):
            for step, byte in enumerate(data):
                if fixed.get(position + step, byte) != byte:
                    return False
                fixed[position + step] = byte
            return True

        # next-protocol field
        place = fields["NXT_PLACE"]
        kind = fields["NXT_KIND"]
        if kind == 5:
            words = rng.choice([1, 1, 2, 3, 4]) if how != "class0" or rng.random() < 0.7 else rng.choice([0, 5, 6])
            put(0, [words])
            if 1 <= words <= 4:
                next_type = (rng.choice(self.lookups.values(KIND_GTPU_EXT, found_class)) if how == "lookup"
                             else self.lookups.unmatched(rng, KIND_GTPU_EXT))
                put(4 * words - 1, [next_type])
        elif kind == 6:
            destination_values = self.lookups.values(KIND_UDP_DST, found_class) if how == "lookup" else []
            source_values = self.lookups.values(KIND_UDP_SRC, found_class) if how == "lookup" else []
            if source_values and (not destination_values or extra.get("source") or rng.random() < 0.6):
                destination, source = self.lookups.unmatched(rng, KIND_UDP_DST), rng.choice(source_values)
            elif destination_values:
                destination, source = rng.choice(destination_values), rng.getrandbits(16)
            else:
                destination = self.lookups.unmatched(rng, KIND_UDP_DST)
                source = self.lookups.unmatched(rng, KIND_UDP_SRC)
            put(place, source.to_bytes(2, "big") + destination.to_bytes(2, "big"))
        elif kind in (1, 2, 3, 4) and how != "override":
            lookup_kind = LOOKUP_KINDS[kind]
            width = 2 if kind == 1 else 1
            next_value = (rng.choice(self.lookups.values(lookup_kind, found_class)) if how == "lookup"
                          else self.lookups.unmatched(rng, lookup_kind))
            put(place, next_value.to_bytes(width, "big"))
        if fields["TERMINAL"] == 2:
            marker = extra.get("marker") or ("zero" if rng.random() < 0.3 else "nonzero")
            word = 0 if marker == "zero" else rng.getrandbits(32) or 1
            if not put(0, word.to_bytes(4, "big")):
                return None

        # flag byte, then the length it gives
        flag_place = fields["FLAG_PLACE"]
        mbz_fault = rng.random() < 0.03
        if flag_place in fixed:
            flags = fixed[flag_place]
        else:
            flags = rng.getrandbits(8)
            if rng.random() < 0.5 and not extra.get("length"):
                flags &= ~fields["LEN_MASK"] | (rng.getrandbits(8) & rng.getrandbits(8))
            if not mbz_fault:
                flags &= ~fields["MBZ_MASK"] & 0xFF
        if fields["OVR_CLASS"]:
            wanted = fields["OVR_SENSE"] if how == "override" else 1 - fields["OVR_SENSE"]
            flags = (flags & ~(1 << fields["OVR_BIT"])) | (wanted << fields["OVR_BIT"])
        if not put(flag_place, [flags]):
            return None
        if flags & fields["MBZ_MASK"] and not mbz_fault:
            return None
        if extra.get("length") and not flags & fields["LEN_MASK"]:
            return None
        if fields["MBZ_VER"]:
            version = rng.getrandbits(8) if mbz_fault else rng.getrandbits(8) & 0xF8
            if flag_place + 1 in fixed:
                if fixed[flag_place + 1] & 0x07 and not mbz_fault:
                    return None
            else:
                put(flag_place + 1, [version])
        length = 2 * fields["FIXED_LEN"] + decap_model.variable_length(fields["LEN_MODE"], flags & fields["LEN_MASK"])
        if length > room:
            return None

        # a GTP-U extension of a bad word count still carries its count byte
        size = length
        if max(fixed) >= length:
            if kind != 5 or 1 <= fixed[0] <= 4:
                return None
            size = max(fixed) + 1
        return bytes(fixed.get(index, rng.getrandbits(8)) for index in range(size))

    def window(self, rng, goal=None):
        loaded = self.loaded
        good = self.reachable(goal) if goal else {}
        extra = goal.extra if goal else {}
        tags = [(rng.choice([0x8100, 0x88A8]), rng.randrange(4096)) for _ in range(rng.choice([0, 0, 0, 1, 2]))]
        entry_classes = [found_class for found_class in self.lookups.reachable(KIND_ETHERTYPE)
                         if not goal or program.address(0, found_class) in good[1]]
        if not entry_classes:
            return None
        weights = [self.weight(loaded.name(1, program.address(0, found_class)), 1) for found_class in entry_classes]
        found_class = rng.choices(entry_classes, weights)[0]
        ethertype = rng.choice(self.lookups.values(KIND_ETHERTYPE, found_class))
        packet = ethernet(ethertype, b"", tags, rng.randrange(1, 4096), rng.randrange(1, 4096))
        headers = []
        index = program.address(0, found_class)
        for stage in range(1, loaded.stages + 1):
            fields, options = self.options(stage, index)
            if goal and stage < goal.stage:
                options = [(how, found_class) for how, found_class in options
                           if self.target(fields, how, found_class) in good[stage + 1]]
            elif goal and stage == goal.stage:
                options = [(how, found_class) for how, found_class in options
                           if (goal.hows is None or how in goal.hows)
                           and (goal.classes is None or found_class in goal.classes)]
            options = [(how, found_class, self.option_weight(stage, fields, how, found_class))
                       for how, found_class in options]
            header = None
            while options and header is None:
                choice = rng.choices(range(len(options)), [weight for _, _, weight in options])[0]
                how, next_class, _ = options.pop(choice)
                room = 128 - len(packet) if rng.random() < 0.9 or goal else 200
                header = self.header(rng, fields, how, next_class, room,
                                     extra if goal and stage == goal.stage else {})
            if header is None:
                return None
            headers.append((stage, len(packet), len(header), loaded.name(stage, index)))
            packet += header
            index = self.target(fields, how, next_class)
            if index is None:
                break
        packet += payload_bytes(rng, rng.choice([0, 8, 24, 64, 128]))
        return packet, headers


def synthesized_window(rng, synthesis, goal=None):
    drawn = synthesis.window(rng, goal)
    if drawn is None:
        return None
    packet, headers = drawn
    notes = []
    valid_length = None
    cut_here = [header for header in headers if goal and goal.extra.get("cut") and header[0] == goal.stage]
    if headers and (cut_here or rng.random() < 0.12):
        _, start, length, _ = rng.choice(cut_here or headers)
        if length > 1 and start + 1 < 128:
            valid_length = rng.randrange(start + 1, min(start + length, 129))
            notes.append(f"cut{valid_length}")
    if rng.random() < 0.04 and not goal:
        packet = corrupt(rng, packet, headers[-1][1] + headers[-1][2] if headers else 14)
        notes.append("corrupt")
    beats = None
    length = len(packet[:128]) if valid_length is None else valid_length
    if length <= 64 and rng.random() < 0.05:
        beats = 2
        notes.append("empty-second-beat")
    window = make_window(packet, tuser=rng.getrandbits(1), beats=beats, valid_length=valid_length, rng=rng,
                         second_tuser=rng.getrandbits(1))
    label = "-".join(["walk"] + [name for _, _, _, name in headers] + notes)
    return label, window


def shifted_random_set(stages, seed, count=600, reserve=120):
    logical = program.shifted_program(stages)
    loaded = program.permuted(logical, seed, source_port_entry=15)
    cases = CaseSet(f"random{seed}", stages, loaded, logical)
    rng = random.Random(seed)
    quotas = random_quotas(stages)
    counts = {}
    synthesis = Synthesis(loaded, counts)
    failures = {}

    def accept(label, window, features):
        cases.add(label, window)
        for feature in features:
            counts[feature] = counts.get(feature, 0) + 1

    # aim each draw at a feature still short of its quota
    attempts = 0
    while len(cases.cases) < count - reserve and attempts < 20000:
        attempts += 1
        short = [feature for feature, need in quotas.items()
                 if counts.get(feature, 0) < need and failures.get(feature, 0) < 100]
        if not short:
            break
        feature = rng.choice(short)
        drawn = synthesized_window(rng, synthesis, feature_goal(feature, synthesis))
        if drawn is None:
            failures[feature] = failures.get(feature, 0) + 1
            continue
        _, features = window_features(drawn[1], loaded)
        if any(counts.get(found, 0) < quotas.get(found, 0) for found in features):
            accept(*drawn, features)
        if feature not in features:
            failures[feature] = failures.get(feature, 0) + 1

    # ordinary stacks and free walks for the rest
    while len(cases.cases) < count:
        drawn = random_window(rng, stages) if rng.random() < 0.4 else synthesized_window(rng, synthesis)
        if drawn:
            accept(*drawn, window_features(drawn[1], loaded)[1])
    missing = {feature: counts.get(feature, 0) for feature, need in quotas.items() if counts.get(feature, 0) < need}
    return cases, missing


def coverage_table(cases):
    counts = {}
    for _, window in cases.cases:
        for feature in window_features(window, cases.program)[1]:
            counts[feature] = counts.get(feature, 0) + 1
    stages = range(1, cases.stages + 1)
    rows = [(name, [counts.get(("kind", name, stage), 0) for stage in stages])
            for name in HEADER_KINDS + ("unexpected",)]
    rows.append(("udp source match", [counts.get(("udp-source", stage), 0) for stage in stages]))
    rows.append(("esp", [counts.get(("esp", stage), 0) for stage in stages]))
    rows.append(("ike marker", [counts.get(("ike", stage), 0) for stage in stages]))
    rows.append(("fragment at esp", [counts.get(("fragment-esp", stage), 0) for stage in stages]))
    rows.append(("fragment, then esp", [counts.get(("fragment-then-esp", stage), 0) for stage in stages]))
    rows.append(("terminal 1", [counts.get(("terminal-end", stage), 0) for stage in stages]))
    for mode in range(1, 7):
        rows.append((f"len mode {mode}", [counts.get(("length-mode", mode, stage), 0) for stage in stages]))
    for bit in range(4):
        rows.append((f"override bit {bit} 0/1", [f"{counts.get(('override-bit', bit, 0, stage), 0)}/"
                                               f"{counts.get(('override-bit', bit, 1, stage), 0)}"
                                               for stage in stages]))
    rows.append(("reason 3 here", [counts.get(("reason", 3, stage), 0) for stage in stages]))
    rows.append(("reason 7 here", [counts.get(("reason", 7, stage), 0) for stage in stages]))
    rows.append(("too deep", [counts.get(("too-deep", stage), 0) for stage in stages]))
    print(f"  {cases.name}: headers and features by stage, {counts.get(('id-overflow',), 0)} with ID_OVERFLOW")
    print("  " + f"{'':20s}" + "".join(f"{f'stage {stage}':>10s}" for stage in stages))
    for name, values in rows:
        print("  " + f"{name:20s}" + "".join(f"{value:>10}" for value in values))


# the standard program leads GRE-carried labels to the outer stack, so the changed program leads them
# to the inner label descriptors, which carry two of its reserved codes
MALFORMED_CHANGES = ((program.CTX_INNER_MPLS, program.IP_BY_VERSION), (program.CTX_INNER_IP, program.IPV6_EXTENSION),
                     (program.CTX_INNER_IP, program.IPV6_FRAGMENT), (program.CTX_INNER_MPLS, program.NO_MATCH),
                     (program.CTX_TUNNEL_ETHERTYPE, program.BRIDGED_ETHERNET))


def malformed_memory():
    memory = program.descriptors()
    with_field = program.with_field
    memory[program.address(program.CTX_TUNNEL_ETHERTYPE, program.MPLS)] = program.INNER_MPLS_LABEL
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


# protocol 43 is walked by no malformed window, so GRE takes its entry and entry 5 holds a
# disabled twin of 4500 ahead of the live one. Protocol 17 also matches as EtherType 0x0011,
# which puts UDP at stage 1.
MALFORMED_ENTRIES = list(program.CLASS_ENTRIES)
MALFORMED_ENTRIES[4] = (17, [KIND_IP, KIND_ETHERTYPE], program.UDP)
MALFORMED_ENTRIES[7] = program.CLASS_ENTRIES[5]
MALFORMED_ENTRIES[5] = (4500, [KIND_UDP_SRC], program.NO_MATCH)
UDP_ETHERTYPE = 0x0011


def broadcast_program(stages, table, memory):
    names = {index: program.HEADER_NAMES.get(value, "changed") for index, value in memory.items()}
    return program.Program(table, [memory] * stages, [names] * stages, broadcast=True)


def malformed_program(stages):
    memory = malformed_memory()
    memory[program.address(program.CTX_ETHERNET, program.UDP)] = program.UDP_HEADER
    return broadcast_program(stages, program.class_table(MALFORMED_ENTRIES), memory)


def overlong_window(rng, packet, lengths, tuser=0):
    beats = []
    for index, length in enumerate(lengths):
        data = bytearray(payload_bytes(rng, 64))
        chunk = packet[64 * index:64 * index + length] if index < 2 else b""
        data[:len(chunk)] = chunk
        beats.append({"tdata": int.from_bytes(bytes(data), "little"), "tkeep": (1 << length) - 1,
                      "tlast": int(index == len(lengths) - 1), "tuser": tuser if index == 0 else 1 - tuser})
    return beats


def malformed_set(stages):
    before = broadcast_program(stages, program.class_table(), malformed_memory())
    cases = CaseSet("malformed", stages, malformed_program(stages))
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

    # overlong windows with a different valid length in every beat
    for lengths in ((14, 50, 33), (60, 5, 64), (1, 63, 20), (37, 22, 9), (48, 63, 2), (63, 1, 31),
                    (20, 45, 64, 7), (55, 12, 3, 64), (33, 61, 40, 18), (2, 30, 58, 11), (62, 9, 27, 44),
                    (41, 16, 64, 63)):
        add(f"overlong-{len(lengths)}-beats-keep-" + "-".join(str(length) for length in lengths),
            overlong_window(rng, udp_packet, lengths, tuser=len(lengths) % 2))

    # source port 4500 at later stages
    spi = 0x5EC00001
    add("ipv4-udp-source-4500-esp", make_window(ethernet(0x0800, ipv4(17, udp(4500, 51234, esp(spi, body))))))
    add("mpls1-ipv6-udp-source-4500-ike", make_window(ethernet(0x8847, mpls([77], ipv6(
        17, udp(4500, 33000, ike(body))))), tuser=1))

    # every changed descriptor is read by some window
    read = {step["address"] for _, beats in cases.cases for step in trace(beats, cases.program)}
    unread = [f"{program.address(*place):#04x}" for place in MALFORMED_CHANGES if program.address(*place) not in read]
    if unread:
        raise AssertionError(f"malformed set: no window reads the changed descriptors at {', '.join(unread)}")

    # the changes for EtherType 0x0011 must leave every window above as it was
    for index, (label, beats) in enumerate(cases.cases):
        if cases.record(beats, before) != cases.record(beats):
            raise AssertionError(f"malformed window {index} ({label}) differs with the changed class table")

    # udp at stage 1 behind the disabled source entry
    add("ethertype-0x0011-udp-source-4500-esp", make_window(ethernet(UDP_ETHERTYPE, udp(4500, 51234, esp(spi, body)))))
    add("ethertype-0x0011-udp-source-4500-ike", make_window(ethernet(UDP_ETHERTYPE, udp(4500, 33000, ike(body)))))
    add("vlan1-ethertype-0x0011-udp-source-4500-esp", make_window(ethernet(
        UDP_ETHERTYPE, udp(4500, 443, esp(spi + 1, body)), [(0x8100, 9)]), tuser=1))
    add("vlan2-ethertype-0x0011-udp-source-4500-esp", make_window(ethernet(
        UDP_ETHERTYPE, udp(4500, 1701, esp(spi + 2, body)), [(0x88A8, 3), (0x8100, 4)])))
    add("ethertype-0x0011-udp-source-4500-esp-one-beat", make_window(ethernet(
        UDP_ETHERTYPE, udp(4500, 60000, esp(spi + 3, bytes(8))))))
    add("ethertype-0x0011-udp-source-0x1234-plain", make_window(ethernet(UDP_ETHERTYPE, udp(0x1234, 51234, body))))
    add("ethertype-0x0011-udp-destination-4500-esp", make_window(ethernet(
        UDP_ETHERTYPE, udp(51234, 4500, esp(spi + 4, body)))))
    return cases


# output

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_set(cases, folder):
    os.makedirs(folder, exist_ok=True)
    writes = cases.program.register_writes()
    beats = [beat for _, window in cases.cases for beat in window]
    records = [cases.record(window) for _, window in cases.cases]
    cases.check_reference(records)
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


def truth_differences(cases, records):
    found = []
    for index, ((label, _), record, flow) in enumerate(zip(cases.cases, records, cases.truths)):
        changed = stack_flow.differences(decode_record(record), flow)
        if changed:
            found.append((cases.name, index, label, changed, flow))
    return found


def show_differences(found, limit=12):
    for name, index, label, changed, flow in found[:limit]:
        fields = ", ".join(f"{field} {value:#x} (truth {wanted:#x})" for field, value, wanted in changed)
        print(f"  {name} window {index} ({label}): {fields}")
        print(f"    truth: {stack_flow.describe(flow)}")
    if len(found) > limit:
        print(f"  and {len(found) - limit} more")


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

    # permuted programs give the records of their source
    stages = 5
    rng = random.Random(77)
    standard = program.standard_program(stages)
    shuffled = permuted_standard(stages, 2)
    windows = [window for _, window in directed_set(stages).cases]
    while len(windows) < 300:
        drawn = random_window(rng, stages)
        if drawn:
            windows.append(drawn[1])
    differ = [index for index, window in enumerate(windows)
              if model_record(window, standard.table, standard.memories, stages)
              != model_record(window, shuffled.table, shuffled.memories, stages)]
    expect("permuted standard program, windows with other records", len(differ), 0)
    logical = program.shifted_program(stages)
    loaded = program.permuted(logical, 1, source_port_entry=15)
    synthesis = Synthesis(loaded, {})
    walks = []
    while len(walks) < 300:
        drawn = synthesized_window(rng, synthesis)
        if drawn:
            walks.append(drawn[1])
    differ = [index for index, window in enumerate(walks)
              if model_record(window, logical.table, logical.memories, stages)
              != model_record(window, loaded.table, loaded.memories, stages)]
    expect("permuted shifted program, windows with other records", len(differ), 0)

    # numbering and writes of the permuted program
    entries = [unpack(entry, decap_model.CLASS_FIELDS) for entry in shuffled.table]
    overrides = {program.field(value, "OVR_CLASS") for memory in shuffled.memories for value in memory.values()}
    expect("classes in use", len(({entry["CLASS"] for entry in entries} | overrides) - {0}), 15)
    expect("entry 14 is the live UDP source entry", (entries[14]["VALUE"], entries[14]["KINDS"] >> 5 & 1,
                                                    entries[14]["CLASS"] != 0), (4500, 1, True))
    writes = [data for register, data in shuffled.register_writes() if register == program.REGISTER_DESC_WRITE]
    expect("descriptor writes per stage, none broadcast",
           sorted({(data >> 8 & 0xF, data >> 15 & 1) for data in writes}), [(stage, 0) for stage in range(1, 6)])
    entry_names = [standard.name(1, program.address(0, found_class)) for found_class in (1, 2, 3)]
    shuffled_names = [shuffled.name(1, program.address(0, decap_model.classify(shuffled.table, KIND_ETHERTYPE, value)))
                      for value in (0x0800, 0x86DD, 0x8847)]
    expect("stage 1 context 0 holds the Ethernet payload headers", shuffled_names, entry_names)

    # the shifted program puts UDP with source port 4500 at every stage
    ethertypes = {found_class: value for value, kinds, found_class in program.SHIFTED_ENTRIES
                  if KIND_ETHERTYPE in kinds}
    expect("shifted program, EtherTypes of UDP and the test label",
           (program.UDP in ethertypes, program.TEST_LABEL in ethertypes), (True, True))
    udp_ethertype = ethertypes.get(program.UDP, 0)
    label_ethertype = ethertypes.get(program.TEST_LABEL, 0)
    for stage in range(1, stages + 1):
        inner = udp(4500, 33000, esp(0x5A5A0001, bytes(16)))
        if stage == 1:
            packet = ethernet(udp_ethertype, inner)
        else:
            labels = [(0x0100 + index) << 4 for index in range(stage - 2)] + [udp_ethertype << 4]
            packet = ethernet(label_ethertype, mpls(labels, inner, ttl=0))
        steps, found = window_features(make_window(packet), loaded)
        names = [step["name"] for step in steps]
        wanted = ["test-label"] * (stage - 1) + ["udp"] + (["esp"] if stage < stages else [])
        expect(f"shifted program, udp from 4500 at stage {stage}",
               (names, ("udp-source", stage) in found), (wanted, True))

    # the malformed program puts udp at stage 1, with a disabled source entry ahead of the live one
    malformed = malformed_program(stages)
    entries = [unpack(entry, decap_model.CLASS_FIELDS) for entry in malformed.table]
    source_bit = 1 << (KIND_UDP_SRC - 16)
    disabled = [index for index, entry in enumerate(entries) if not entry["CLASS"] and entry["KINDS"] == source_bit]
    live = [index for index, entry in enumerate(entries) if entry["CLASS"] and entry["KINDS"] & source_bit]
    twin = bool(disabled and live) and disabled[0] < live[0] and entries[disabled[0]]["VALUE"] == entries[live[0]]["VALUE"]
    steps = trace(make_window(ethernet(UDP_ETHERTYPE, udp(4500, 51234, esp(0x5EC00001, bytes(16))))), malformed)
    expect("malformed program, disabled twin of 4500 and udp at stage 1",
           (twin, [step["name"] for step in steps]), (True, ["udp", "esp"]))

    if failures:
        print(f"{len(failures)} self-test checks failed")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the decap_slice case sets from the reference model.")
    parser.add_argument("--stages", type=int, default=5)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not 1 <= arguments.stages <= 15:
        parser.error("--stages must be 1 to 15")
    stages = arguments.stages
    depth_cases, depth_coverage = depth_set(stages)
    shifted_missing = {}
    untrue = []

    def shifted_set(stages):
        cases, missing = shifted_random_set(stages, 1)
        shifted_missing.update(missing)
        return cases

    builders = {
        "directed": lambda: directed_set(stages),
        "workload": lambda: workload_set(stages),
        "depth": lambda: depth_cases,
        "bursts": lambda: bursts_set(stages),
        "random1": lambda: shifted_set(stages),
        "random2": lambda: random_set(stages, 2),
        "malformed": lambda: malformed_set(stages),
    }
    for name in SETS:
        cases = builders[name]()
        records = write_set(cases, os.path.join(arguments.out, name))
        summary(name, cases, records)
        if cases.truths is not None:
            untrue += truth_differences(cases, records)
        if name.startswith("random"):
            coverage_table(cases)
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(f"These case sets are generated by ``python3 model/gen_cases.py --stages {stages} "
                     "--out tests/cases`` and must not be edited by hand.\n")
    if untrue:
        print(f"{len(untrue)} windows of known stacks differ from the flow that the specification gives:")
        show_differences(untrue)
        return 1
    if shifted_missing:
        print("random1 misses its quota for: " + ", ".join(f"{feature} ({count})"
                                                         for feature, count in shifted_missing.items()))
        return 1
    missing = [f"depth {depth} {beats}-beat {'tunnelled' if tunnelled else 'plain'}"
               for depth in range(stages + 2) for beats in (1, 2) for tunnelled in (False, True)
               if not depth_coverage.get((depth, (beats, tunnelled)))]
    if missing:
        print("depth set has no window for: " + ", ".join(missing))
    return 0


# the classes set has a program of its own, with disabled entries, a UDP source entry and a shim of
# odd length, so it is written after the sets of the standard program.
def with_classes_set(generate_sets):
    def generate():
        status = generate_sets()
        parser = argparse.ArgumentParser(add_help=False)
        parser.add_argument("--stages", type=int, default=5)
        parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
        parser.add_argument("--self-test", action="store_true")
        arguments, _ = parser.parse_known_args()
        if arguments.self_test:
            return status
        stages = arguments.stages

        # no two live entries match one field, so every order of the table gives the same records
        shim_class = program.SHIM
        udp_ethertype = 0x0011
        entries = [
            (0x0800, [KIND_ETHERTYPE], program.IPV4),
            (0x86DD, [KIND_ETHERTYPE], program.IPV6),
            (0x8847, [KIND_ETHERTYPE], program.MPLS),
            (0x88B5, [KIND_ETHERTYPE], shim_class),
            (udp_ethertype, [KIND_ETHERTYPE, KIND_IP], program.UDP),
            (6, [KIND_IP, KIND_IP_INNER], program.NO_MATCH),
            (4500, [KIND_UDP_DST], program.NO_MATCH),
            (4500, [KIND_UDP_DST, KIND_UDP_SRC], program.ESP),
            (4789, [KIND_UDP_DST], program.VXLAN),
            (2152, [KIND_UDP_DST], program.GTPU),
            (6081, [KIND_UDP_DST, KIND_UDP_SRC], program.NO_MATCH),
            (0x6558, [KIND_ETHERTYPE], program.BRIDGED_ETHERNET),
            (0x85, [KIND_GTPU_EXT], program.GTPU_EXTENSION),
            (0x00, [KIND_GTPU_EXT], program.IP_BY_VERSION),
            (0, [KIND_IP, KIND_IP_INNER], program.IPV6_EXTENSION),
            (0x9100, [KIND_ETHERTYPE], program.NO_MATCH),
        ]

        # the shim is 4 bytes plus the count in its first byte, with the next EtherType at byte 2
        memory = program.descriptors()
        memory[program.address(program.CTX_ETHERNET, shim_class)] = program.descriptor(
            FIXED_LEN=2, FLAG_PLACE=0, LEN_MASK=0x7F, LEN_MODE=1, NXT_KIND=program.NXT_ETHERTYPE, NXT_PLACE=2,
            CLASS0=program.CLASS0_FLAG, NEXT_CTX=program.CTX_ETHERNET)
        memory[program.address(program.CTX_ETHERNET, program.UDP)] = program.UDP_HEADER
        cases = CaseSet("classes", stages, broadcast_program(stages, program.class_table(entries), memory))
        body = bytes(range(64))

        def shims(lengths, ethertype, payload):
            for index, extra in reversed(list(enumerate(lengths))):
                filler = bytes((0xA1 + 7 * index + place) & 0xFF for place in range(extra))
                payload = bytes([extra, 0]) + ethertype.to_bytes(2, "big") + filler + payload
                ethertype = 0x88B5
            return payload

        def outer_type(lengths, ethertype):
            return 0x88B5 if lengths else ethertype

        def add(label, packet, wanted):
            beats = make_window(packet, tuser=len(cases.cases) & 1)
            record = decode_record(cases.record(beats))
            found = {name: record[name] for name in wanted}
            if found != wanted:
                raise AssertionError(f"classes window {label}: {found}, expected {wanted}")
            cases.add(label, beats)

        # udp at every stage, with each port pair of the disabled and live entries
        ports = [
            ("source-4500", 4500, 33000, "esp"),
            ("destination-4500-behind-disabled-twin", 33001, 4500, "esp"),
            ("destination-6081-disabled", 33002, 6081, "end"),
            ("source-6081-disabled", 6081, 33003, "end"),
            ("source-4500-destination-6081", 4500, 6081, "esp"),
            ("source-6081-destination-4500", 6081, 4500, "esp"),
        ]
        for stage in range(1, stages + 1):
            lengths = [(2 * index + stage) % 5 for index in range(stage - 1)]
            for name, source, destination, outcome in ports:
                wanted = {"DEPTH": stage, "ESP": 0, "REASON": 0}
                if outcome == "esp":
                    wanted = {"DEPTH": stage + 1, "ESP": 1, "REASON": 0} if stage < stages else {
                        "DEPTH": stage, "ESP": 0, "REASON": decap_model.REASON_DEPTH}
                payload = body if stage % 2 == 0 else body[:8]
                segment = udp(source, destination, esp(0x5EC00000 + 16 * stage + len(cases.cases), payload))
                add(f"shim{stage - 1}-udp-{name}-at-stage-{stage}",
                    ethernet(outer_type(lengths, udp_ethertype), shims(lengths, udp_ethertype, segment)), wanted)
            if stage >= 2:
                inner = ipv4(17, udp(4500, 33004, esp(0x5EC10000 + stage, body)), "10.1.0.1", "10.1.0.2")
                wanted = {"DEPTH": stage + 1, "ESP": 1} if stage < stages else {
                    "DEPTH": stage, "REASON": decap_model.REASON_DEPTH}
                add(f"shim{stage - 2}-ipv4-udp-source-4500-at-stage-{stage}",
                    ethernet(outer_type(lengths[1:], 0x0800), shims(lengths[1:], 0x0800, inner)), wanted)
                inner = ipv4(17, udp(33005, 6081, body), "10.1.0.3", "10.1.0.4")
                add(f"shim{stage - 2}-ipv4-udp-destination-6081-at-stage-{stage}",
                    ethernet(outer_type(lengths[1:], 0x0800), shims(lengths[1:], 0x0800, inner)),
                    {"DEPTH": stage, "PORTS": 1, "REASON": 0})
            inner = ipv4(6, tcp(40000 + stage, 443, body), "10.2.0.1", "10.2.0.2")
            add(f"shim{stage - 1}-ipv4-tcp-disabled-protocol-at-stage-{stage}",
                ethernet(outer_type(lengths, 0x0800), shims(lengths, 0x0800, inner)),
                {"DEPTH": stage, "PORTS": 1, "REASON": 0})
        add("ethertype-0x9100-disabled", ethernet(0x9100, body), {"REASON": decap_model.REASON_ETHERTYPE})
        add("shim-ethertype-0x9100-disabled", ethernet(0x88B5, shims([3], 0x9100, body)),
            {"DEPTH": 0, "REASON": decap_model.REASON_DESCRIPTOR})

        # inner ip headers at odd and even offsets, with the ports at odd and even offsets
        for offset in (18, 19, 21, 23, 27, 30, 31, 33, 37, 45, 47, 55, 63, 64, 65, 71, 79, 81, 95, 99, 101, 103):
            tags = [(0x8100, offset)] if offset % 4 == 1 and offset >= 22 else []
            lengths = [offset - 18 - 4 * len(tags)]
            if offset % 3 == 0 and lengths[0] >= 9:
                lengths = [lengths[0] - 5, 1]
            protocol = 6 if offset % 2 else 17
            transport = tcp(1000 + offset, 2000 + offset, body) if protocol == 6 else udp(3000 + offset, 53, body)
            options = 6 if offset in (31, 65) else 5
            packet = ethernet(0x88B5, shims(lengths, 0x0800, ipv4(protocol, transport, f"192.0.{offset}.1",
                                                                  f"198.51.{offset}.2", ihl=options)), tags)
            add(f"ipv4-at-{offset}-ihl-{options}", packet,
                {"IP_OFFSET": offset, "L4_OFFSET": offset + 4 * options, "PORTS": 1, "REASON": 0})
        for offset in (18, 19, 23, 29, 35, 43, 51, 57, 63, 67, 71, 77, 83):
            protocol = 17 if offset % 4 == 3 and offset + 48 <= 128 else 6
            transport = udp(4000 + offset, 5000 + offset, body) if protocol == 17 else tcp(6000 + offset, 443, body)
            source = f"2001:db8:{offset:x}::{offset:x}"
            packet = ethernet(0x88B5, shims([offset - 18], 0x86DD, ipv6(protocol, transport, source, "2001:db8::99")))
            add(f"ipv6-at-{offset}", packet, {"IP_OFFSET": offset, "IPV6": 1, "PORTS": 1, "REASON": 0})

        # each entry's value as the EtherType after n shims (matched by the stage of the nth
        # shim, or by the entry stage) and as the UDP source and destination port of the header
        # at every stage, so that every kind bit of those fields is seen at every stage, matched
        # where the entry has it and not where it does not, in each rotation of the table; the
        # model gives the records
        payload = body[:16]
        for count in range(stages + 1):
            lengths = [(3 * index + count) % 5 for index in range(count)]
            for value, kinds, class_id in entries:
                tag = f"0x{value:04x}-kinds-{'-'.join(str(kind) for kind in kinds)}"
                add(f"shim{count}-ethertype-{tag}", ethernet(outer_type(lengths, value), shims(lengths, value, payload)), {})
        for stage in range(1, stages + 1):
            lengths = [(3 * index + stage) % 5 for index in range(stage - 1)]
            for value, kinds, class_id in entries:
                tag = f"0x{value:04x}-kinds-{'-'.join(str(kind) for kind in kinds)}"
                for name, source, destination in (("source", value, 33100 + stage), ("destination", 33200 + stage, value)):
                    segment = udp(source, destination, payload)
                    add(f"shim{stage - 1}-udp-{name}-{tag}-at-stage-{stage}",
                        ethernet(outer_type(lengths, udp_ethertype), shims(lengths, udp_ethertype, segment)), {})

        records = write_set(cases, os.path.join(arguments.out, "classes"))
        summary("classes", cases, records)
        return status
    return generate


main = with_classes_set(main)


if __name__ == "__main__":
    sys.exit(main())
