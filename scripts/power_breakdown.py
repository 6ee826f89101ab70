#!/usr/bin/env python3
"""Breakdown of a sign-off run's instance power by class and by unit.

usage: power_breakdown.py INSTANCES NETLIST.V LEF... [--leakage-ss FILE] [--out FILE]

INSTANCES is the sign-off run's power/instances.tsv (instance, cell, internal_w, switching_w,
leakage_w, total_w), or the layout timer's report of every instance in json (name, internal,
switching, leakage, total in W), whose cells are then taken from the netlist. NETLIST.V is the routed netlist that the run judged; the LEF
files give each master's pin directions.

Classes, from the master and the names that the layout steps give:
  SRAM clock pins      internal power of the macros (their clock pin, 1.345 pJ an edge, and
                       0.013 pJ per transition at their inputs)
  SRAM read data       switching power of the nets that the macros drive
  clock buffers and gates
                       clkbuf_* (the tree, the srams' buffers, the axil balance) and ICG cells
  registers            scan flops, flops and lockup latches
  hold buffers         hold* (hold repair)
  port buffers         input* and output* (the ports' buffers)
  combinational logic  every other standard cell (logic, rebuffer*, load_slew*, remap*, ties)
  physical             taps, edge cells, decap and fillers, which must draw nothing
  leakage              the leakage of every instance, taken out of its own class

Units are the top level's instance names (u_ingress, g_stage[N].u_stage, ...). Cells without a
unit in their name take the unit of the nearest named cell over signal nets (clock nets and the
nets of more than 64 pins left out), fanout first, then fanin, then over any signal net;
clock buffers make the unit 'clock tree'.

The script exits non-zero on a missing column, an unknown master or instance form, an instance
of the table missing from the netlist or the other way round, a physical cell that draws power,
or an instance that it cannot place in a unit.
"""
import argparse
import collections
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNITS = [
    (r"u_ingress\.", "ingress FIFO"),
    (r"u_entry\.", "entry stage"),
    (r"g_stage\[(\d+)\]\.u_stage\.", "parse stage {}"),
    (r"u_extractor\.", "inner extractor"),
    (r"u_hash\.", "flow hash"),
    (r"u_output\.", "record output"),
    (r"u_class_table_east\.", "class table, east copy"),
    (r"u_class_table\.", "class table"),
    (r"u_control\.", "control registers"),
    (r"u_(core_reset|core_axil_reset|axil_reset)\.", "reset synchronizers"),
    (r"advance_", "stage advance"),
]
# ports, for cells whose only neighbours are a port (constant outputs, for instance)
PORT_UNITS = [
    (r"s_axis_", "ingress FIFO"),
    (r"m_axis_", "record output"),
    (r"s_axil_aresetn$", "reset synchronizers"),
    (r"s_axil_", "control registers"),
    (r"rst_n$", "reset synchronizers"),
]
CLOCK_TREE = "clock tree"
PHYSICAL = "physical"
SPARES = "spare cells"
BIG_NET = 64

CLASSES = [
    "SRAM clock pins",
    "SRAM read data",
    "clock buffers and gates",
    "registers",
    "hold buffers",
    "port buffers",
    "combinational logic",
    "spare cells",
    "physical",
    "leakage",
]


class Failure(Exception):
    pass


def read_json(path, instances):
    import json
    try:
        entries = json.load(open(path))
    except ValueError as error:
        raise Failure(f"{path}: unreadable json ({error})")
    rows = []
    for entry in entries:
        missing = [k for k in ("name", "internal", "switching", "leakage", "total") if k not in entry]
        if missing:
            raise Failure(f"{path}: missing field(s) {', '.join(missing)} in {entry}")
        # the timer escapes the brackets of flattened names
        name = entry["name"].replace("\\[", "[").replace("\\]", "]")
        if name not in instances:
            raise Failure(f"{path}: instance {name} is not in the netlist")
        rows.append((name, instances[name][0], float(entry["internal"]), float(entry["switching"]),
                     float(entry["leakage"]), float(entry["total"])))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [c for c in COLUMNS if c not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path}: missing column(s) {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[c]) for c in COLUMNS[2:]]
            except (TypeError, ValueError):
                raise Failure(f"{path}:{number}: unreadable power figure in {row}")
            rows.append((row["instance"], row["cell"], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path, directions):
    """instance -> (master, {pin: (net, direction)})"""
    text = open(path).read()
    body = text.split(");", 1)[1] if "module" in text else text
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign",
                                                  "endmodule", "//")):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        if master not in directions:
            raise Failure(f"{path}: master {master} of {name} is in no LEF")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if not net:
                continue
            if pin.startswith(("rd_out", "wd_in", "addr_in")):
                bus = re.sub(r"\[\d+\]$", "", pin)
            else:
                bus = pin
            direction = directions[master].get(pin) or directions[master].get(bus)
            if direction is None:
                # buses are connected by bit in the netlist and named by bit in the LEF
                direction = next((d for p, d in directions[master].items()
                                  if re.sub(r"\[\d+\]$", "", p) == pin), None)
            if direction is None:
                raise Failure(f"{path}: pin {pin} of {master} has no direction in the LEFs")
            pins[pin] = (net, direction)
        instances[name] = (master, pins)
    return instances


def classify(name, master):
    if master.startswith("fakeram"):
        return "macro"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith(("TAPCELL", "DECAP", "FILLER")) or name.startswith("PHY_EDGE_ROW"):
        return "physical"
    if name.startswith("clkbuf_") or master.startswith("ICG"):
        return "clock buffers and gates"
    if master.startswith(("SDF", "DFF", "DLL", "DHL", "SDFL")):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if master.startswith("TIE") or named_unit(name):
        return "combinational logic"
    if re.match(r"(_\d+_(_\d+)?|rebuffer\d+|load_slew\d+|remap\d+|split\d+|wire\d+|max_length\d+|"
                r"place\d+|clone\d+|gate_clone\d+|TIE\w*_\d+|fanout\d+)$", name):
        return "combinational logic"
    return None


def named_unit(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def place_units(instances):
    units = {}
    clock_nets = set()
    for name, (master, pins) in instances.items():
        kind = classify(name, master)
        if kind == "clock buffers and gates" or kind == "registers" or master.startswith("fakeram"):
            for pin, (net, direction) in pins.items():
                if pin in ("CLK", "clk", "GCLK") or (name.startswith("clkbuf_") and pin in ("A", "Y")):
                    clock_nets.add(net)
        if kind == "physical":
            units[name] = PHYSICAL
        elif name.startswith("clkbuf_"):
            units[name] = CLOCK_TREE
        elif name.startswith("spare_"):
            units[name] = SPARES
        else:
            unit = named_unit(name)
            if unit:
                units[name] = unit
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, (net, direction) in pins.items():
            if net in clock_nets:
                continue
            (drivers if direction == "OUTPUT" else loads)[net].append(name)
    for net in list(drivers) + list(loads):
        for pattern, unit in PORT_UNITS:
            if re.match(pattern, net):
                units["port " + net] = unit
                (loads if net in drivers else drivers)[net].append("port " + net)
                break
    big = {net for net in set(drivers) | set(loads)
           if len(drivers.get(net, [])) + len(loads.get(net, [])) > BIG_NET}
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    either = collections.defaultdict(set)
    for net in set(drivers) | set(loads):
        for driver in drivers.get(net, []):
            for load in loads.get(net, []):
                either[driver].add(load)
                either[load].add(driver)
                if net not in big:
                    fanout[driver].add(load)
                    fanin[load].add(driver)
    # a cell without a unit takes that of the nearest named cell it drives, else of the nearest
    # one that drives it, else of the nearest one over any signal net, large ones included;
    # among equals the first unit by name
    for neighbours in (fanout, fanin, either):
        level = {name for name in instances if name not in units}
        frontier = {name: units[name] for name in units if units[name] not in (PHYSICAL, CLOCK_TREE, SPARES)}
        while level and frontier:
            reached = {}
            for name in level:
                found = sorted(frontier[n] for n in neighbours[name] if n in frontier)
                if found:
                    reached[name] = found[0]
            if not reached:
                break
            units.update(reached)
            level -= set(reached)
            frontier = reached
    # a cell between spare cells alone, such as a hold buffer on the chain between two spare flops,
    # is counted with them
    chain = {name for name in instances if name not in units}
    while chain:
        joined = {name for name in chain
                  if either[name] and all(units.get(other) == SPARES or other in chain for other in either[name])
                  and any(units.get(other) == SPARES for other in either[name])}
        if not joined:
            break
        for name in joined:
            units[name] = SPARES
        chain -= joined
    unplaced = sorted(name for name in instances if name not in units)
    for name in [n for n in units if n.startswith('port ')]:
        del units[name]
    if unplaced:
        raise Failure(f"{len(unplaced)} instance(s) in no unit, first: {unplaced[0]}")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--leakage-ss", help="a report of the project's leakage at SS 100 C")
    parser.add_argument("--out")
    args = parser.parse_args()

    instances = read_netlist(args.netlist, read_directions(args.lefs))
    if args.instances.endswith(".json"):
        rows = read_json(args.instances, instances)
    else:
        rows = read_table(args.instances)
    table_names = {row[0] for row in rows}
    only_table = sorted(table_names - set(instances))
    only_netlist = sorted(set(instances) - table_names)
    if only_table or only_netlist:
        raise Failure(f"{len(only_table)} instance(s) only in the power table "
                      f"({only_table[:1]}), {len(only_netlist)} only in the netlist ({only_netlist[:1]})")
    units = place_units(instances)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    total = 0.0
    for name, cell, internal, switching, leakage, whole in rows:
        kind = classify(name, cell)
        if kind is None:
            raise Failure(f"instance {name} ({cell}) is in no class")
        if abs(internal + switching + leakage - whole) > 1e-12 + 1e-3 * abs(whole):
            raise Failure(f"instance {name}: the parts do not add up to total_w")
        if kind == "physical":
            if whole != 0.0:
                raise Failure(f"physical cell {name} ({cell}) draws {whole} W")
            by_class["physical"][0] += 1
            continue
        unit = units[name]
        counts[unit] += 1
        if kind == "macro":
            parts = [("SRAM clock pins", internal), ("SRAM read data", switching)]
            by_class["SRAM clock pins"][0] += 1
        else:
            parts = [(kind, internal + switching)]
            by_class[kind][0] += 1
        parts.append(("leakage", leakage))
        for part, watts in parts:
            by_class[part][1] += watts
            by_unit[unit][part] += watts
        total += whole

    lines = []
    lines.append(f"instances {len(rows)}, total {total * 1e3:.3f} mW "
                 "(the configuration's fixed macro figures are not in the table)")
    lines.append("")
    lines.append(f"{'class':26s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for kind in CLASSES:
        cells, watts = by_class[kind]
        share = 100 * watts / total if total else 0.0
        lines.append(f"{kind:26s} {cells:7d} {watts * 1e3:9.3f} {share:6.1f}%")
    lines.append("")
    short = ["SRAM clock pins", "SRAM read data", "clock buffers and gates", "registers",
             "hold buffers", "port buffers", "combinational logic", "leakage"]
    header = ["SRAM clk", "SRAM rd", "clock", "regs", "hold", "ports", "comb", "leak"]
    lines.append(f"{'unit (mW)':24s} {'cells':>6s} " + " ".join(f"{h:>8s}" for h in header)
                 + f" {'total':>8s}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        figures = by_unit[unit]
        lines.append(f"{unit:24s} {counts[unit]:6d} "
                     + " ".join(f"{figures[k] * 1e3:8.3f}" for k in short)
                     + f" {sum(figures.values()) * 1e3:8.3f}")
    if args.leakage_ss:
        text = open(args.leakage_ss).read()
        match = re.search(r"^leakage at SS 100 C: standard cells ([\d.]+) mW, macros ([\d.]+) mW",
                          text, re.M)
        if not match:
            raise Failure(f"{args.leakage_ss}: no line 'leakage at SS 100 C: ...'")
        lines.append("")
        lines.append(match.group(0))
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
