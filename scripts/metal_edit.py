#!/usr/bin/env python3
"""Metal-only edit of release 1.4: RECORD_CONTROL wired on the spare cells of the tape-out revision."""
import argparse
import collections
import json
import re
import sys

sys.dont_write_bytecode = True

import lefdef
from keys_edit import Netlist, PASSING, INVERTING

SPARE = re.compile(r"^spare_([a-z]+\d+)_([a-z0-9]+)_(\d+)$")
INPUTS = {
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "inv": ["A"],
    "aoi21": ["A1", "A2", "B"],
    "oai21": ["A1", "A2", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"],
    "buf2": ["A"],
    "buf4": ["A"],
    "delay": ["A"],
}

# cells taken from one group at most, and the clearance that a group keeps from every macro: the
# router found no clean access to the rewired cells of groups that the legaliser had pushed
# against a macro's edge
GROUP_USE = 8

# buffers that carry the drop bit from the register block to the output stage, one every 60 um or so
REPEATERS = 3
MACRO_CLEARANCE_UM = 4.0

# registers that the patched synthesis adds, and those whose next state the change reaches
NEW_REGISTERS = [r"^u_control\.drop_flagged\$", r"^u_output\.drop_flagged_q\$"]
READ_DATA = r"^u_control\.s_axil_rdata\\\[{bit}\\\]\$"


def register_names(path):
    names = set()
    for line in open(path):
        match = re.match(r"\s*[A-Za-z0-9_]+\s+\\(\S+\$_[A-Z0-9_]+_)\s*\(", line)
        if match:
            names.add(match.group(1))
    return names


def lefdef_size(master, dbu, orient):
    width, height = master.width * dbu, master.height * dbu
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = collections.defaultdict(list)
        self.group_of = {}
        self.ties = {}
        for name in netlist.cells:
            match = SPARE.match(name)
            if match is None:
                continue
            group, kind, _ = match.groups()
            self.group_of[name] = group
            if kind in ("tiehi", "tielo"):
                self.ties[name] = netlist.net(name, "H" if kind == "tiehi" else "L")
            else:
                self.free[kind].append(name)
        if not self.free:
            raise lefdef.InputError("the layout has no spare cells")

        # groups beside a macro are left out
        clearance = MACRO_CLEARANCE_UM * netlist.design.dbu
        macros = []
        for name, component in netlist.cells.items():
            master = netlist.master(name)
            if master.is_block():
                width, height = lefdef_size(master, netlist.design.dbu, component.orient)
                macros.append((component.x - clearance, component.y - clearance,
                               component.x + width + clearance, component.y + height + clearance))
        self.blocked = set()
        for name, group in self.group_of.items():
            x, y = netlist.cells[name].x, netlist.cells[name].y
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
                self.blocked.add(group)
        self.available = {kind: len(names) for kind, names in self.free.items()}
        self.used = []

    def take(self, kind, near, only=None):
        crowded = {group for group, count in collections.Counter(self.group_of[name] for name in self.used).items()
                   if count >= GROUP_USE}
        candidates = [name for name in self.free[kind]
                      if (only is None or only(name)) and self.group_of[name] not in crowded | self.blocked]
        if not candidates:
            raise lefdef.InputError(f"no free spare of kind {kind}")
        x, y = near
        best = min(candidates, key=lambda name: (abs(self.netlist.cells[name].x - x)
                                                 + abs(self.netlist.cells[name].y - y), name))
        self.free[kind].remove(best)
        self.used.append(best)
        return best


class MetalEdit:
    def __init__(self, netlist, spares):
        self.netlist = netlist
        self.spares = spares
        self.connects = []
        self.at = {}
        self.cells = []

    def place_of(self, net):
        if net in self.at:
            return self.at[net]
        source = self.netlist.driver.get(net)
        if source is None:
            raise lefdef.InputError(f"net {net} has no driver")
        if source[0] == "PIN":
            for pin in self.netlist.design.pins:
                if pin.name == source[1] and pin.ports and pin.ports[0]["placed"]:
                    return pin.ports[0]["placed"][:2]
            raise lefdef.InputError(f"port {source[1]} has no place")
        return self.netlist.location(source[0])

    def near(self, nets):
        points = [self.place_of(net) for net in nets]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def gate(self, kind, inputs, near=None, label=""):
        if len(inputs) != len(INPUTS[kind]):
            raise lefdef.InputError(f"{kind} takes {len(INPUTS[kind])} inputs")
        name = self.spares.take(kind, near or self.near(inputs))
        for pin, net in zip(INPUTS[kind], inputs):
            self.connects.append({"inst": name, "pin": pin, "net": net})
        output = f"metal_{name}_Y"
        self.connects.append({"inst": name, "pin": "Y", "net": output})
        self.at[output] = self.netlist.location(name)
        self.cells.append({"name": name, "kind": kind, "signal": label})
        return output

    def move(self, instance, pin, net):
        self.connects.append({"inst": instance, "pin": pin, "net": net})


def deepest_tap(netlist, net, near, reach):
    """The last net of a port's non-inverting buffer chain near the new logic, so that the new
    logic sees the hold delay that the repair gave the port's own loads there."""
    best, depth = net, 0
    queue = [(net, 0)]
    while queue:
        current, level = queue.pop()
        for instance, pin in netlist.loads[current]:
            if instance == "PIN":
                continue
            master = netlist.master_name(instance)
            if PASSING.match(master) and not INVERTING.match(master):
                following = netlist.net(instance, "Y")
                x, y = netlist.location(instance)
                if level + 1 > depth and abs(x - near[0]) + abs(y - near[1]) <= reach:
                    best, depth = following, level + 1
                queue.append((following, level + 1))
    return best


def scan_path(netlist, instance):
    """A buffer whose output reaches scan inputs alone, as a hold buffer of a chain does."""
    master = netlist.master_name(instance)
    if not PASSING.match(master):
        return False
    loads = netlist.loads[netlist.net(instance, "Y")]
    return bool(loads) and all(pin == "SI" or (load != "PIN" and scan_path(netlist, load)) for load, pin in loads)


def inversions_to_port(netlist, port, instance):
    """Inverters between a flop's QN and the output port that it drives."""
    net = netlist.port_net[port]
    count = 0
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "PIN":
            raise lefdef.InputError(f"{port} is not driven by {instance}")
        if source[0] == instance:
            return count
        master = netlist.master_name(source[0])
        if not PASSING.match(master):
            raise lefdef.InputError(f"{port} is driven by {source[0]} ({master}), not a buffer")
        if INVERTING.match(master):
            count += 1
        net = netlist.net(source[0], "A")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the tape-out revision")
    parser.add_argument("patched_synthesis", help="netlist of the patched sources")
    parser.add_argument("output", help="edit as JSON, with a Tcl twin beside it")
    parser.add_argument("--delay", nargs="*", default=[],
                        help="signals that take a spare delay cell ahead of their loads (hold)")
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
    design = lefdef.read_def(arguments.def_file, skip=("SPECIALNETS", "FILLS"))
    netlist = Netlist(design, library)
    spares = Spares(netlist)
    edit = MetalEdit(netlist, spares)
    report = []

    # what the patched synthesis adds
    synthesized = register_names(arguments.patched_synthesis)
    layout = {name for name in netlist.cells if re.search(r"\$_[A-Z0-9_]+_$", name)}
    plain = {name.replace("\\", "") for name in layout}
    added = sorted(name for name in synthesized if name not in plain)
    expected = [name for name in added if any(re.match(pattern, name) for pattern in NEW_REGISTERS)]
    if len(added) != len(NEW_REGISTERS) or len(expected) != len(NEW_REGISTERS):
        raise lefdef.InputError(f"the patched synthesis adds {added}, expected the two drop registers alone")
    report.append(f"registers added by the patched synthesis: {', '.join(added)}")
    control_register, output_register = [next(name for name in added if re.match(pattern, name))
                                         for pattern in NEW_REGISTERS]

    def flop_n(pattern):
        return netlist.net(netlist.one(pattern), "QN")

    def delayed(signal, net):
        if signal in arguments.delay:
            return edit.gate("delay", [net], label=f"{signal} hold delay")
        return net

    # anchors of the write: held address, data and strobe, and the port inputs past their buffers
    address_held_n = flop_n(r"^u_control\.address_held\$")
    data_held_n = flop_n(r"^u_control\.data_held\$")
    address_n = {bit: flop_n(rf"^u_control\.address_q\\\[{bit}\\\]\$") for bit in range(2, 12)}
    data_0_n = flop_n(r"^u_control\.data_q\\\[0\\\]\$")
    strobe_0_n = flop_n(r"^u_control\.strobe_q\\\[0\\\]\$")

    register_block = netlist.location(netlist.one(r"^u_control\.address_held\$"))
    reach = 60 * design.dbu

    def port(name):
        return delayed(name, deepest_tap(netlist, netlist.input_port(name), register_block, reach))

    address_valid = port("s_axil_awvalid")
    data_valid = port("s_axil_wvalid")
    write_address = {bit: port(f"s_axil_awaddr[{bit}]") for bit in range(2, 12)}
    write_data_0 = port("s_axil_wdata[0]")
    write_strobe_0 = port("s_axil_wstrb[0]")
    read_address = {bit: port(f"s_axil_araddr[{bit}]") for bit in range(2, 12)}
    read_valid = port("s_axil_arvalid")
    read_ready = netlist.output_port("s_axil_arready")
    axil_reset_n = flop_n(r"^u_axil_reset\.reset_q\$")
    core_axil_reset_n = flop_n(r"^u_core_axil_reset\.reset_q\$")

    # write fire: (held or taken at the port) for address and data, not both held. The port's ready
    # carries the reset gating that the slave's valid inputs have
    address_ready = netlist.output_port("s_axil_awready")
    data_ready = netlist.output_port("s_axil_wready")
    address_held = edit.gate("inv", [address_held_n], label="address_held")
    data_held = edit.gate("inv", [data_held_n], label="data_held")
    no_address = edit.gate("aoi21", [address_valid, address_ready, address_held], label="no write address")
    no_data = edit.gate("aoi21", [data_valid, data_ready, data_held], label="no write data")
    not_both = edit.gate("nand2", [address_held, data_held], label="not both held")
    both_ready = edit.gate("nor2", [no_address, no_data], label="address and data")
    write_fire_n = edit.gate("nand2", [both_ready, not_both], label="write_fire_n")

    # word address 0x009 (byte 0x024): bits 2 and 5 set, the rest of 11:2 clear
    clear_bits = [3, 4, 6, 7, 8, 9, 10, 11]
    pairs = [edit.gate("nand2", [address_n[clear_bits[at]], address_n[clear_bits[at + 1]]], label="held zero pair")
             for at in range(0, 8, 2)]
    held_low = edit.gate("nor2", pairs[:2], label="held 3 4 6 7 clear")
    held_high = edit.gate("nor2", pairs[2:], label="held 8 to 11 clear")
    held_set = edit.gate("nor2", [address_n[2], address_n[5]], label="held 2 and 5 set")
    held_clear_n = edit.gate("nand2", [held_low, held_high], label="held bits not clear")
    held_set_n = edit.gate("inv", [held_set], label="held 2 and 5 not set")
    held_match = edit.gate("nor2", [held_clear_n, held_set_n], label="held address 0x024")

    pairs = [edit.gate("nor2", [write_address[clear_bits[at]], write_address[clear_bits[at + 1]]],
                       label="port zero pair") for at in range(0, 8, 2)]
    port_low_n = edit.gate("nand2", pairs[:2], label="port 3 4 6 7 not clear")
    port_high_n = edit.gate("nand2", pairs[2:], label="port 8 to 11 not clear")
    port_clear = edit.gate("nor2", [port_low_n, port_high_n], label="port bits clear")
    port_set_n = edit.gate("nand2", [write_address[2], write_address[5]], label="port 2 and 5 not set")
    port_clear_n = edit.gate("inv", [port_clear], label="port bits not clear")
    port_match = edit.gate("nor2", [port_clear_n, port_set_n], label="port address 0x024")
    match_n = edit.gate("aoi22", [address_held, held_match, address_held_n, port_match], label="address_match_n")

    # strobe 0 and data bit 0, held or from the port
    strobe_held = edit.gate("inv", [strobe_0_n], label="strobe_q[0]")
    strobe_n = edit.gate("aoi22", [data_held, strobe_held, data_held_n, write_strobe_0], label="write_strobe[0]_n")
    data_held_0 = edit.gate("inv", [data_0_n], label="data_q[0]")
    data_n = edit.gate("aoi22", [data_held, data_held_0, data_held_n, write_data_0], label="write_data[0]_n")

    # register write, reset rule and hold of the drop bit
    fire_match = edit.gate("nor2", [write_fire_n, match_n], label="write to 0x024")
    strobe = edit.gate("inv", [strobe_n], label="write_strobe[0]")
    control_write_n = edit.gate("nand2", [fire_match, strobe], label="record_control_write_n")
    control_write = edit.gate("inv", [control_write_n], label="record_control_write")
    key_default = edit.gate("nor2", [axil_reset_n, core_axil_reset_n], label="key_default")
    data_0 = edit.gate("inv", [data_n], label="write_data[0]")

    # the drop bit on a spare flop of the register block's clock, near its write logic
    control_flops = lambda name: re.match(r"^spare_control\d+_flop_0$", name) is not None
    flop = spares.take("flop", edit.near([control_write, key_default]), only=control_flops)
    edit.cells.append({"name": flop, "kind": "flop", "signal": "drop_flagged"})
    drop_n = netlist.net(flop, "QN")
    drop = edit.gate("inv", [drop_n], near=netlist.location(flop), label="drop_flagged")
    select_n = edit.gate("aoi22", [control_write, data_0, control_write_n, drop], label="next drop_n")
    next_drop = edit.gate("nor2", [select_n, key_default], label="next drop")
    edit.move(flop, "D", next_drop)
    report.append(f"drop register on {flop}")

    # read leg: 0x024 returns the bit on rdata[0], and the version's bit 16 reads 1 at 0x000
    pairs = [edit.gate("nor2", [read_address[clear_bits[at]], read_address[clear_bits[at + 1]]],
                       label="read zero pair") for at in range(0, 8, 2)]
    read_low_n = edit.gate("nand2", pairs[:2], label="read 3 4 6 7 not clear")
    read_high_n = edit.gate("nand2", pairs[2:], label="read 8 to 11 not clear")
    read_clear = edit.gate("nor2", [read_low_n, read_high_n], label="read bits clear")
    read_clear_n = edit.gate("inv", [read_clear], label="read bits not clear")
    read_set_n = edit.gate("nand2", [read_address[2], read_address[5]], label="read 2 and 5 not set")
    read_control = edit.gate("nor2", [read_clear_n, read_set_n], label="read address 0x024")
    read_none = edit.gate("nor2", [read_address[2], read_address[5]], label="read 2 and 5 clear")
    read_id_n = edit.gate("nand2", [read_clear, read_none], label="read address 0x000 n")
    read_fire_n = edit.gate("nand2", [read_valid, read_ready], label="read fire n")

    def merge_read(bit, term_n, label):
        register = netlist.one(READ_DATA.format(bit=bit))
        if inversions_to_port(netlist, f"s_axil_rdata[{bit}]", register) % 2 != 1:
            raise lefdef.InputError(f"{register} holds its bit inverted")
        old = netlist.net(register, "D")
        old_n = edit.gate("inv", [old], near=netlist.location(register), label=f"rdata[{bit}] next_n")
        new = edit.gate("nand2", [old_n, term_n], near=netlist.location(register), label=f"rdata[{bit}] next")
        edit.move(register, "D", new)
        return register

    control_read = edit.gate("nor2", [read_fire_n, edit.gate("nand2", [read_control, drop], label="0x024 and bit")],
                             label="read of a set bit")
    control_term_n = edit.gate("nand2", [control_read, axil_reset_n], label="rdata[0] term n")
    merge_read(0, control_term_n, "record control")
    id_read = edit.gate("nor2", [read_id_n, read_fire_n], label="read of ID")
    id_term_n = edit.gate("nand2", [id_read, axil_reset_n], label="rdata[16] term n")
    merge_read(16, id_term_n, "version")

    # output stage: a flagged record is taken off the entry logic's valid while the bit is set
    valid = netlist.one(r"^u_hash\.valid_q\$")
    valid_n = netlist.net(valid, "QN")
    own_cone = netlist.fanin_cone([netlist.net(valid, "D")])
    entry_loads = [(instance, pin) for instance, pin in netlist.loads[valid_n]
                   if instance != "PIN" and pin != "SI" and instance not in own_cone
                   and not scan_path(netlist, instance)]
    if not entry_loads:
        raise lefdef.InputError("the hash stage's valid has no entry loads")
    flag = netlist.net(netlist.one(r"^u_output\.second_record\\\[32\\\]\$"), "D")
    output_at = edit.near([valid_n, flag] + [netlist.net(instance, pin) for instance, pin in entry_loads])

    # the bit crosses the die through a buffer at each third of the way into a spare flop of clk
    # beside the output stage, the register that the patch adds there
    start = netlist.location(flop)
    carried = drop
    for step in range(REPEATERS):
        fraction = step / REPEATERS
        point = (start[0] + fraction * (output_at[0] - start[0]), start[1] + fraction * (output_at[1] - start[1]))
        carried = edit.gate("buf4", [carried], near=point, label=f"drop_flagged repeater {step + 1}")
    core_flops = lambda name: re.match(r"^spare_control\d+_flop_0$", name) is None
    output_flop = spares.take("flop", output_at, only=core_flops)
    edit.cells.append({"name": output_flop, "kind": "flop", "signal": "drop_flagged_q"})
    edit.move(output_flop, "D", carried)
    report.append(f"drop register on clk on {output_flop}, {REPEATERS} repeaters from the register block")
    drop_near = netlist.net(output_flop, "QN")
    flag_n = edit.gate("inv", [flag], near=output_at, label="FLAG n")
    valid_true = edit.gate("inv", [valid_n], near=output_at, label="record_valid")
    kept = edit.gate("oai21", [drop_near, flag_n, valid_true], near=output_at, label="record_valid kept n")
    for instance, pin in entry_loads:
        edit.move(instance, pin, kept)
    report.append(f"entry loads of {valid} moved: {len(entry_loads)} "
                  f"({', '.join(netlist.master_name(instance) for instance, _ in entry_loads)})")

    # a pin that leaves a tie net takes the tie net's wiring with it, so the tie nets change too
    changed = set()
    previous = {}
    for connect in edit.connects:
        old = netlist.pins_of[connect["inst"]].get(connect["pin"])
        previous[(connect["inst"], connect["pin"])] = old
        if old is not None:
            changed.add(old)
        changed.add(connect["net"])
    kinds = collections.Counter(cell["kind"] for cell in edit.cells)
    report.append("spares used: " + ", ".join(f"{kind} {count} of {spares.available[kind]}"
                                               for kind, count in sorted(kinds.items())))
    report.append("groups left out beside a macro: " + ", ".join(sorted(spares.blocked)))
    report.append(f"spares used in all: {len(edit.cells)} of {sum(spares.available.values())}, "
                  f"pins connected: {len(edit.connects)}, nets changed: {len(changed)}")
    by_group = collections.Counter(spares.group_of[cell["name"]] for cell in edit.cells)
    report.append("groups: " + ", ".join(f"{group} {count}" for group, count in sorted(by_group.items())))

    json.dump({"connects": edit.connects, "cells": edit.cells, "changed_nets": sorted(changed), "report": report},
              open(arguments.output, "w"), indent=1)

    def braced(text):
        if any(character in text for character in "{}") or text.endswith("\\"):
            raise lefdef.InputError(f"cannot quote {text}")
        return "{" + text + "}"

    with open(arguments.output.rsplit(".", 1)[0] + ".tcl", "w") as script:
        script.write("set metal_connects {\n")
        for connect in edit.connects:
            script.write(f"  {{{braced(connect['inst'])} {connect['pin']} {braced(connect['net'])}}}\n")
        script.write("}\n")
    with open(arguments.output.rsplit(".", 1)[0] + "_registers.txt", "w") as registers:
        registers.write(f"{flop} {control_register}\n{output_flop} {output_register}\n")
    with open(arguments.output.rsplit(".", 1)[0] + "_nets.txt", "w") as nets:
        nets.write("\n".join(sorted(changed)) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except lefdef.InputError as error:
        sys.exit(f"metal_edit: {error}")
