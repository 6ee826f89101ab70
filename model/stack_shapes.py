import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import gen_cases
import program
import stack_flow
from decap_model import decode_record, model_record

MAX_LAYERS = 8
PART_WINDOWS = 8000

# the generator's grammar after the entry stage: each token is one layer of its stack lists, and
# leads to the state of the layer after it (None ends the stack)
TRANSPORTS = [("tcp", None), ("udp", None), ("icmp", None), ("sctp", None), ("other", None)]
TUNNELS = [("gre", "gre"), ("udp-4789", "vxlan"), ("udp-2152", "gtpu"), ("udp-4500", "esp"),
           ("udp-from-4500", "esp")]
GRAMMAR = {
    "frame": [("ipv4", "ipv4"), ("ipv4-later-fragment", "fragment"), ("ipv6", "ipv6"), ("mpls1", "mpls"),
              ("mpls2", "mpls"), ("mpls3", "mpls")],
    "mpls": [("ipv4", "ipv4"), ("ipv6", "ipv6")],
    "ipv4": TRANSPORTS + TUNNELS,
    "ipv6": TRANSPORTS + TUNNELS + [("hbh", "ipv6-extension"), ("dstopt", "ipv6-extension"),
                                    ("routing", "ipv6-extension"), ("fragment-first", "ipv6-extension"),
                                    ("fragment-later", "fragment")],
    "ipv6-extension": TRANSPORTS + TUNNELS + [("hbh", "ipv6-extensions"), ("dstopt", "ipv6-extensions"),
                                              ("routing", "ipv6-extensions"), ("fragment-first", "ipv6-extensions"),
                                              ("fragment-later", "fragment")],
    "ipv6-extensions": TRANSPORTS + TUNNELS,
    "fragment": [("udp", None)],
    "gre": [("ipv4", "ipv4"), ("ipv6", "ipv6"), ("mpls1", "mpls"), ("mpls2", "mpls"), ("ieth", "frame")],
    "vxlan": [("vxlan", "bridged")],
    "bridged": [("ieth", "frame")],
    "gtpu": [("gtpu", "user"), ("gtpu-1ext", "user"), ("gtpu-2ext", "user")],
    "esp": [("esp", None), ("ike", None)],
    "user": [("ipv4", "user-ipv4"), ("ipv6", "user-ipv6")],
    "user-ipv4": TRANSPORTS + TUNNELS,
    "user-ipv6": TRANSPORTS + TUNNELS + [("hbh", "user-extension"), ("fragment-first", "user-extension"),
                                         ("fragment-later", "fragment")],
    "user-extension": TRANSPORTS + TUNNELS,
}
OTHER_PROTOCOLS = (253, 50, 4, 41, 33, 136)


def shapes(state="frame", room=MAX_LAYERS):
    if state is None:
        yield ()
        return
    if room == 0:
        return
    for token, following in GRAMMAR[state]:
        for rest in shapes(following, room - 1):
            yield (token,) + rest


def ipv4_address(position, number, host):
    return f"10.{position + 1}.{(number // 250) % 250}.{number % 250 + host}"


def ipv6_address(position, number, host):
    return f"2001:db8:{position + 1:x}:{host:x}::{number + 1:x}"


def layer(token, position, number):
    turn = number + position
    if token in ("ipv4", "ipv4-later-fragment"):
        params = {"source": ipv4_address(position, number, 1), "destination": ipv4_address(position, number, 2)}
        if turn % 7 == 0:
            params["ihl"] = 6
        if token == "ipv4-later-fragment":
            params["fragment_offset"] = 1 + number % 8000
        return ("ipv4", params)
    if token == "ipv6":
        return ("ipv6", {"source": ipv6_address(position, number, 1), "destination": ipv6_address(position, number, 2)})
    if token.startswith("mpls"):
        count = int(token[4:])
        return ("mpls", {"labels": [(0x10000 + 16 * number + 4 * position + index) & 0xFFFFF for index in range(count)]})
    if token == "tcp":
        return ("tcp", {"sport": 40000 + number % 20000, "dport": (443, 80, 22)[turn % 3]})
    if token == "udp":
        return ("udp", {"sport": 30000 + number % 30000, "dport": (53, 443, 123)[turn % 3]})
    if token == "icmp":
        return ("icmp", {})
    if token == "sctp":
        return ("sctp", {"sport": 38412, "dport": 38412 + turn % 3})
    if token == "other":
        return ("raw", {"data": bytes(range(8)), "next": OTHER_PROTOCOLS[turn % len(OTHER_PROTOCOLS)]})
    if token == "gre":
        flags = turn % 8
        return ("gre", {"checksum_present": bool(flags & 4), "key": 0x6E000000 + number if flags & 2 else None,
                        "sequence": 0x5E000000 + number if flags & 1 else None})
    if token == "udp-4789":
        return ("udp", {"sport": 49152 + number % 16000, "dport": 4789})
    if token == "udp-2152":
        return ("udp", {"sport": 2152, "dport": 2152})
    if token == "udp-4500":
        return ("udp", {"sport": 30000 + number % 30000, "dport": 4500})
    if token == "udp-from-4500":
        return ("udp", {"sport": 4500, "dport": 30000 + number % 30000})
    if token == "vxlan":
        return ("vxlan", {"vni": (0x100000 + 8 * number + position) & 0xFFFFFF})
    if token == "ieth":
        tags = [(0x8100, 7)] if turn % 7 == 3 else []
        return ("ieth", {"destination": number % 4096, "source": position, "tags": tags})
    if token.startswith("gtpu"):
        teid = (0x7E000000 + 8 * number + position) & 0xFFFFFFFF
        if token == "gtpu":
            return ("gtpu", {"teid": teid, "flags": (0x30, 0x32, 0x31, 0x33)[turn % 4]})
        container = (0x85, gen_cases.pdu_session_container(number % 64, bool(turn % 2)))
        number_header = (0xC0, bytes(2 if turn % 2 else 6))
        extensions = [container] if token == "gtpu-1ext" and turn % 2 else [number_header]
        if token == "gtpu-2ext":
            extensions = [container, number_header] if turn % 2 else [number_header, container]
        return ("gtpu", {"teid": teid, "flags": (0x34, 0x36, 0x35, 0x37)[turn % 4], "extensions": extensions})
    if token == "esp":
        return ("esp", {"spi": 0x5E000000 + 8 * number + position})
    if token == "ike":
        return ("ike", {})
    if token in ("hbh", "dstopt"):
        return (token, {"units": turn % 2})
    if token == "routing":
        return ("routing", {"units": 2 * (turn % 2)})
    if token == "fragment-first":
        return ("frag", {"offset": 0, "more": True})
    if token == "fragment-later":
        return ("frag", {"offset": 1 + number % 8000, "more": bool(turn % 2)})
    raise ValueError(f"unknown token {token}")


def stack(shape, number):
    tags = [((0x8100, 0x88A8)[index], 100 + number % 3000 + index) for index in range(number % 3)]
    return [("eth", {"tags": tags})] + [layer(token, position, number) for position, token in enumerate(shape)]


# one whole window for each shape, and for every fourth shape one cut inside its headers
def windows(shape_list, first, last):
    payload = bytes(range(48))
    for number in range(first, last):
        shape = shape_list[number]
        layers = stack(shape, number)
        label = "-".join(shape) + f"-vlan{number % 3}"
        packet = gen_cases.stack_bytes(layers, payload)
        yield number, label, layers, gen_cases.make_window(packet, tuser=number & 1), True
        if number % 4 == 0:
            start = 14 + 4 * (number % 3)
            end = min(len(gen_cases.stack_bytes(layers)), 128)
            if end > start + 1:
                valid_length = start + 1 + (number * 37) % (end - start - 1)
                window = gen_cases.make_window(packet, tuser=number & 1, valid_length=valid_length)
                yield number, f"{label}-cut{valid_length}", layers, window, False


def compare(loaded, stages, label, layers, beats):
    record = decode_record(model_record(beats, loaded.table, loaded.memories, stages))
    flow, headers = stack_flow.flow_truth(beats, stages)
    stack_flow.check_stack(layers, headers)
    return flow, stack_flow.differences(record, flow)


def known_sets(stages):
    depth_cases, _ = gen_cases.depth_set(stages)
    found, counts = [], {}
    for cases in (gen_cases.directed_set(stages), gen_cases.workload_set(stages), depth_cases):
        records = [cases.record(beats) for _, beats in cases.cases]
        found += gen_cases.truth_differences(cases, records)
        counts[cases.name] = len(cases.cases)
    return found, counts


def group(shape, changed):
    names = {name for name, _, _ in changed}
    kind = "reason" if "REASON" in names else "depth" if names == {"DEPTH"} else "flow"
    start = shape.index("gre") if "gre" in shape else 0
    return "-".join(shape[start:start + 3]), kind


def check_part(stages, first, last):
    shape_list = SHAPES
    loaded = program.standard_program(stages)
    reasons, differing, kinds, total = {}, [], {}, 0
    for number, label, layers, beats, _ in windows(shape_list, first, last):
        total += 1
        flow, changed = compare(loaded, stages, label, layers, beats)
        reasons[flow["REASON"]] = reasons.get(flow["REASON"], 0) + 1
        if changed:
            differing.append((label, changed, flow))
            key = group(shape_list[number], changed)
            kinds[key] = kinds.get(key, 0) + 1
    return stages, total, reasons, differing, kinds


def split(count, parts):
    size = -(-count // parts)
    return [(first, min(first + size, count)) for first in range(0, count, size)]


def check(stages_list, limit, workers):
    began = time.time()
    failed = False
    with ProcessPoolExecutor(workers) as pool:
        known = {stages: pool.submit(known_sets, stages) for stages in stages_list}
        parts = [pool.submit(check_part, stages, first, last) for stages in stages_list
                 for first, last in split(len(SHAPES), workers)]
        for stages in stages_list:
            found, counts = known[stages].result()
            text = ", ".join(f"{name} {count}" for name, count in counts.items())
            print(f"{stages} stages: known stacks ({text} windows), {len(found)} differ from the truth")
            gen_cases.show_differences(found, limit)
            total, reasons, differing, kinds = 0, {}, [], {}
            for part in parts:
                part_stages, part_total, part_reasons, part_differing, part_kinds = part.result()
                if part_stages != stages:
                    continue
                total += part_total
                differing += part_differing
                for table, more in ((reasons, part_reasons), (kinds, part_kinds)):
                    for key, count in more.items():
                        table[key] = table.get(key, 0) + count
            text = ", ".join(f"{reason}:{count}" for reason, count in sorted(reasons.items()))
            print(f"{stages} stages: {len(SHAPES)} shapes, {total} windows, truth reasons {text}, "
                  f"{len(differing)} differ from the truth")
            for label, changed, flow in differing[:limit]:
                fields = ", ".join(f"{name} {value:#x} (truth {wanted:#x})" for name, value, wanted in changed)
                print(f"  {label}: {fields}")
                print(f"    truth: {stack_flow.describe(flow)}")
            if differing:
                print("  differing windows by the layers from the first gre, and what differs:")
                for (where, kind), count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
                    print(f"  {count:7d}  {where:32s} {kind}")
            failed |= bool(found or differing)
    print(f"model and truth compared in {time.time() - began:.1f} s")
    return failed


def sample_part(stages, first, last, folder):
    loaded = program.standard_program(stages)
    cases = gen_cases.CaseSet("directed", stages)
    for _, label, layers, beats, whole in windows(SHAPES, first, last):
        if not whole:
            continue
        _, changed = compare(loaded, stages, label, layers, beats)
        if changed:
            raise AssertionError(f"sample window {label} differs from the truth at {stages} stages: {changed}")
        cases.add(label, beats)
    gen_cases.write_set(cases, os.path.join(folder, "tests", "cases", "directed"))
    return len(cases.cases)


# the bench holds at most 8192 windows, so the sample is written in parts of its own folder
def write_sample(stages, folder, workers):
    ranges = split(len(SHAPES), -(-len(SHAPES) // PART_WINDOWS))
    with ProcessPoolExecutor(workers) as pool:
        counts = [pool.submit(sample_part, stages, first, last, os.path.join(folder, f"part{index + 1}"))
                  for index, (first, last) in enumerate(ranges)]
        total = sum(count.result() for count in counts)
    print(f"{stages} stages: {total} windows of {len(SHAPES)} shapes in {len(ranges)} parts under {folder}")


SHAPES = list(shapes())


def main():
    parser = argparse.ArgumentParser(description="Compare model records with the flow of every stack shape.")
    parser.add_argument("--stages", type=int, nargs="+", default=[5, 6])
    parser.add_argument("--sample", help="write one window of every shape as case folders for the RTL bench")
    parser.add_argument("--limit", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.sample:
        if len(arguments.stages) != 1:
            parser.error("--sample takes one number of stages")
        write_sample(arguments.stages[0], arguments.sample, arguments.jobs)
        return 0
    if check(arguments.stages, arguments.limit, arguments.jobs):
        print("FAIL: model records differ from the flow that the specification gives")
        return 1
    print("flow truth passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
