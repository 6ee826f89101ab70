#!/usr/bin/env python3
"""Counts the hold buffers of a layout, and those that stand between the ports of a prefix
(s_axis_ by default) and the first cell that is not a port or hold buffer, from the DEF's
COMPONENTS and NETS. It fails when the DEF has no such section, no hold buffer or no port of
the prefix, rather than report zero."""
import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"FAIL hold_buffers: {path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
    pins_of_net = {}
    net_of_pin = {}
    for record in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", record)
        if not head:
            continue
        name = head.group(1)
        # the connections come before any routing
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        pins_of_net[name] = connections
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = name
    return masters, pins_of_net, net_of_pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--ports", default="s_axis_", help="prefix of the input ports to trace")
    args = parser.parse_args()
    masters, pins_of_net, net_of_pin = read_def(args.def_file)

    def is_hold(instance):
        return instance.startswith("hold")

    def passes(instance):
        # port buffers and hold buffers are traced through; both have pins A and Y
        return is_hold(instance) or re.fullmatch(r"input\d+", instance) is not None

    holds = [name for name in masters if is_hold(name)]
    if not holds:
        sys.exit(f"FAIL hold_buffers: no hold buffer in {args.def_file}")
    starts = [net for net, pins in pins_of_net.items()
              if any(instance == "PIN" and pin.startswith(args.ports) for instance, pin in pins)]
    if not starts:
        sys.exit(f"FAIL hold_buffers: no port named {args.ports}* in {args.def_file}")

    seen_nets = set(starts)
    on_ports = set()
    queue = list(starts)
    while queue:
        net = queue.pop()
        for instance, pin in pins_of_net[net]:
            if instance == "PIN" or not passes(instance) or pin != "A":
                continue
            if is_hold(instance):
                on_ports.add(instance)
            out = net_of_pin.get((instance, "Y"))
            if out is None:
                sys.exit(f"FAIL hold_buffers: {instance} ({masters.get(instance)}) has no Y net")
            if out not in seen_nets:
                seen_nets.add(out)
                queue.append(out)

    masters_used = defaultdict(int)
    for name in holds:
        masters_used[masters[name]] += 1
    print(f"hold buffers: {len(holds)} in all, {len(on_ports)} between the {len(starts)} nets of "
          f"the {args.ports}* ports and their first cells")
    print("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters_used.items())))


if __name__ == "__main__":
    main()
