#!/usr/bin/env python3
"""Netlist edit of the key-select ECO, found on the kit-update layout and written as JSON."""
import argparse
import collections
import json
import re
import sys

sys.dont_write_bytecode = True

import lefdef

FLAVOUR = "_ASAP7_75t_R"
LEAF_BUFFER = "BUFx12f"

# extract_t bit ranges that enter the key, by selection bit
FIELDS = {
    0: range(281, 409),
    1: range(153, 281),
    2: range(137, 153),
    3: range(121, 137),
    4: range(417, 425),
    5: [425, 426, 427, 428, 435, 436, 437],
}
SLOTS = {slot: list(range(25 + 32 * slot, 57 + 32 * slot)) + list(range(16 + 3 * slot, 19 + 3 * slot))
         for slot in range(3)}
KIND_BITS = {slot: [16 + 3 * slot, 17 + 3 * slot, 18 + 3 * slot] for slot in range(3)}

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC|fakeram)")
PASSING = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.cells = {component.name: component for component in design.components}
        self.pins_of = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for pin in design.pins:
            self.port_net[pin.name] = pin.net
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = self.port_direction(pin)
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pins_of[instance][pin] = net
                master = self.master(instance)
                if pin in master.outputs():
                    self.driver[net] = (instance, pin)
                elif pin in master.signal_inputs() or master.pins.get(pin, ("", ""))[0] == "INPUT":
                    self.loads[net].append((instance, pin))

    def port_direction(self, name):
        for pin in self.design.pins:
            if pin.name == name:
                return pin.direction
        raise lefdef.InputError(f"no port {name}")

    def master(self, instance):
        return self.library.master(self.cells[instance].master)

    def master_name(self, instance):
        return self.cells[instance].master

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.master_name(instance))) or "CLK" in self.master(instance).pins

    def find(self, pattern):
        regex = re.compile(pattern)
        found = [name for name in self.cells if regex.match(name)]
        return sorted(found)

    def one(self, pattern):
        found = self.find(pattern)
        if len(found) != 1:
            raise lefdef.InputError(f"{len(found)} instances match {pattern}")
        return found[0]

    def net(self, instance, pin):
        net = self.pins_of[instance].get(pin)
        if net is None:
            raise lefdef.InputError(f"{instance}/{pin} is on no net")
        return net

    def location(self, instance):
        component = self.cells[instance]
        return component.x, component.y

    # an input port is read after its input buffer
    def input_port(self, name):
        net = self.port_net[name]
        loads = self.loads[net]
        if len(loads) == 1 and loads[0][0] != "PIN" and PASSING.match(self.master_name(loads[0][0])) \
                and not INVERTING.match(self.master_name(loads[0][0])):
            return self.net(loads[0][0], "Y")
        return net

    # an output port is taken ahead of its output buffer
    def output_port(self, name):
        net = self.port_net[name]
        instance, pin = self.driver[net]
        if instance != "PIN" and PASSING.match(self.master_name(instance)) \
                and not INVERTING.match(self.master_name(instance)):
            return self.net(instance, "A")
        return net

    def fanin_cone(self, nets):
        cone = set()
        queue = list(nets)
        seen = set(queue)
        while queue:
            net = queue.pop()
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or self.sequential(source[0]):
                continue
            instance = source[0]
            if instance in cone:
                continue
            cone.add(instance)
            master = self.master(instance)
            for pin in master.signal_inputs():
                following = self.pins_of[instance].get(pin)
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
        return cone


class Edit:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = []
        self.connects = []
        self.resizes = []
        self.names = set()
        self.counts = collections.Counter()

    def new_net(self, name):
        if name in self.names or name in self.netlist.design.nets:
            raise lefdef.InputError(f"net {name} exists")
        self.names.add(name)
        return name

    def cell(self, kind, master, pins, at, name=None, output="Y"):
        if name is None:
            self.counts[kind] += 1
            name = f"keys_{kind}_{self.counts[kind]}"
        else:
            self.counts[kind] += 1
        library_master = self.netlist.library.master(master)
        for pin in pins:
            if pin not in library_master.pins:
                raise lefdef.InputError(f"{master} has no pin {pin}")
        if output is not None and output not in pins:
            pins = dict(pins)
            pins[output] = self.new_net(f"{name}_{output}".replace("\\", "").replace("[", "_").replace("]", "")
                                        .replace("$", "_").replace(".", "_"))
        self.cells.append({"name": name, "master": master, "pins": pins, "at": [int(at[0]), int(at[1])], "kind": kind})
        return pins.get(output) if output is not None else name

    def move(self, instance, pin, net):
        self.connects.append({"inst": instance, "pin": pin, "net": net})

    def resize(self, instance, master):
        self.netlist.library.master(master)
        self.resizes.append({"inst": instance, "master": master})


def centroid(netlist, instances):
    points = [netlist.location(instance) for instance in instances]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
    design = lefdef.read_def(arguments.def_file, skip=("SPECIALNETS", "FILLS"))
    netlist = Netlist(design, library)
    edit = Edit(netlist)
    report = []

    # key flops and hash endpoints
    keys = {}
    for name in netlist.find(r"^u_hash\.extract_q\\\[(\d+)\\\]\$_DFF_P_$"):
        bit = int(re.search(r"\[(\d+)\\\]", name).group(1))
        keys[bit] = name
    wanted = sorted(set().union(*[set(bits) for bits in FIELDS.values()], *[set(bits) for bits in SLOTS.values()]))
    missing = [bit for bit in wanted if bit not in keys]
    if len(wanted) != 408 or missing:
        raise lefdef.InputError(f"key flops missing: {missing[:8]}")
    endpoints = []
    for register in ("m_axis_tdata", "second_record"):
        for bit in range(32):
            endpoints.append(netlist.one(rf"^u_output\.{register}\\\[{bit}\\\]\$"))
    hash_nets = [netlist.net(instance, "D") for instance in endpoints]
    hash_cone = netlist.fanin_cone(hash_nets)

    other_nets = set()
    endpoint_set = set(endpoints)
    for instance, pins in netlist.pins_of.items():
        if not netlist.sequential(instance) and not netlist.master(instance).is_block():
            continue
        for pin, net in pins.items():
            if instance in endpoint_set and pin == "D":
                continue
            master = netlist.master(instance)
            if pin in master.signal_inputs() and pin != "CLK":
                other_nets.add(net)
    for pin in design.pins:
        if pin.direction == "OUTPUT" and pin.net:
            other_nets.add(pin.net)
    other_cone = netlist.fanin_cone(other_nets)
    tree = hash_cone - other_cone
    report.append(f"hash cone {len(hash_cone)} cells, {len(tree)} only in it")

    # the copies get leaves of their own, beside those of the key flops, under one more buffer
    # on the clock gate's output, so that the gate's load and the key flops' clock stay as they were
    leaves = collections.defaultdict(list)
    for bit in wanted:
        leaves[netlist.net(keys[bit], "CLK")].append(keys[bit])
    gated = {netlist.net(netlist.driver[leaf][0], "A") for leaf in leaves}
    if len(gated) != 1:
        raise lefdef.InputError(f"the key flops' leaves hang from {len(gated)} nets")
    gated = gated.pop()
    gate = netlist.driver[gated][0]
    root = edit.cell("clock_buffer", LEAF_BUFFER + "_ASAP7_75t_L", {"A": gated},
                     centroid(netlist, [netlist.driver[leaf][0] for leaf in leaves]), name="clkbuf_keys_root")
    twin = {}
    for leaf in sorted(leaves):
        buffer = netlist.driver[leaf][0]
        twin[leaf] = edit.cell("clock_buffer", netlist.master_name(buffer), {"A": root},
                               centroid(netlist, leaves[leaf]), name=f"clkbuf_keys_{len(twin)}")
    report.append(f"key clock: {len(leaves)} leaves under {gate}, each given a twin under one root buffer")

    # selection register at the slave
    control = netlist.find(r"^u_control\.data_q\\\[\d+\\\]")
    control_at = centroid(netlist, control)
    axil_leaf = netlist.net(control[0], "CLK")
    control_scan_enable = netlist.net(control[0], "SE")

    def flop_output(pattern):
        return netlist.net(netlist.one(pattern), "QN")

    address_held_n = flop_output(r"^u_control\.address_held\$")
    data_held_n = flop_output(r"^u_control\.data_held\$")
    address_held = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": address_held_n}, control_at)
    data_held = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": data_held_n}, control_at)
    address_fire = edit.cell("and", "AND2x2" + FLAVOUR, {"A": netlist.input_port("s_axil_awvalid"),
                                                         "B": netlist.output_port("s_axil_awready")}, control_at)
    data_fire = edit.cell("and", "AND2x2" + FLAVOUR, {"A": netlist.input_port("s_axil_wvalid"),
                                                      "B": netlist.output_port("s_axil_wready")}, control_at)
    address_ready = edit.cell("or", "OR2x2" + FLAVOUR, {"A": address_held, "B": address_fire}, control_at)
    data_ready = edit.cell("or", "OR2x2" + FLAVOUR, {"A": data_held, "B": data_fire}, control_at)
    not_both_held = edit.cell("or", "OR2x2" + FLAVOUR, {"A": address_held_n, "B": data_held_n}, control_at)
    write_fire = edit.cell("and", "AND3x1" + FLAVOUR, {"A": address_ready, "B": data_ready, "C": not_both_held},
                           control_at)

    # word address 0x008: bit 5 of the byte address set, bits 11:2 otherwise clear
    def held_address(bit):
        return flop_output(rf"^u_control\.address_q\\\[{bit}\\\]\$")

    held_clear = [held_address(bit) for bit in (2, 3, 4, 6, 7, 8, 9, 10, 11)]
    held_set = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": held_address(5)}, control_at)
    held_low = edit.cell("and", "AND5x1" + FLAVOUR, dict(zip("ABCDE", held_clear[:5])), control_at)
    held_match = edit.cell("and", "AND5x1" + FLAVOUR, dict(zip("ABCDE", held_clear[5:] + [held_low])), control_at)
    held_match = edit.cell("and", "AND2x2" + FLAVOUR, {"A": held_match, "B": held_set}, control_at)
    port_bits = [netlist.input_port(f"s_axil_awaddr[{bit}]") for bit in (2, 3, 4, 6, 7, 8, 9, 10, 11)]
    port_clear = [edit.cell("nor", "NOR3x1" + FLAVOUR, dict(zip("ABC", port_bits[at:at + 3])), control_at)
                  for at in (0, 3, 6)]
    port_match = edit.cell("and", "AND4x1" + FLAVOUR, dict(zip("ABCD", port_clear + [
        netlist.input_port("s_axil_awaddr[5]")])), control_at)
    address_match = edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": address_held, "A2": held_match,
                                                         "B1": address_held_n, "B2": port_match}, control_at)
    key_write = edit.cell("and", "AND2x2" + FLAVOUR, {"A": write_fire, "B": address_match}, control_at)

    reset_axil = flop_output(r"^u_axil_reset\.reset_q\$")
    reset_core_axil = flop_output(r"^u_core_axil_reset\.reset_q\$")
    key_default = edit.cell("nor", "NOR2x1" + FLAVOUR, {"A": reset_axil, "B": reset_core_axil}, control_at)

    def lane_strobe(lane):
        held = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": flop_output(rf"^u_control\.strobe_q\\\[{lane}\\\]\$")},
                         control_at)
        return edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": data_held, "A2": held, "B1": data_held_n,
                                                    "B2": netlist.input_port(f"s_axil_wstrb[{lane}]")}, control_at)

    def write_bit(bit):
        held = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": flop_output(rf"^u_control\.data_q\\\[{bit}\\\]\$")},
                         control_at)
        return edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": data_held, "A2": held, "B1": data_held_n,
                                                    "B2": netlist.input_port(f"s_axil_wdata[{bit}]")}, control_at)

    masks = {}
    register_flops = []
    for register, lane, bits, gate in (("key_field_mask", 0, range(6), "u_key_field_gate"),
                                       ("key_kind_mask", 1, range(8, 13), "u_key_kind_gate")):
        load = edit.cell("ao", "AO21x1" + FLAVOUR, {"A1": key_write, "A2": lane_strobe(lane), "B": key_default},
                         control_at)
        gated = edit.cell("clock_gate", "ICGx1" + FLAVOUR, {"CLK": axil_leaf, "ENA": load, "SE": control_scan_enable},
                          control_at, name=f"u_control.{gate}.u_cell", output="GCLK")
        for index, bit in enumerate(bits):
            data = edit.cell("or", "OR2x2" + FLAVOUR, {"A": key_default, "B": write_bit(bit)}, control_at)
            name = escaped(f"u_control.{register}[{index}]") + "$_DFF_P_"
            stored_n = edit.cell("register", "SDFHx1" + FLAVOUR, {"CLK": gated, "D": data, "SE": control_scan_enable},
                                 control_at, name=name, output="QN")
            register_flops.append(name)
            masks[bit] = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": stored_n}, control_at)

    # read leg: KEY_FIELDS at 0x020, and the ID register's version 2 at 0x000
    read_at = centroid(netlist, netlist.find(r"^u_control\.s_axil_rdata\\\["))
    read_fire = edit.cell("and", "AND2x2" + FLAVOUR, {"A": netlist.input_port("s_axil_arvalid"),
                                                      "B": netlist.output_port("s_axil_arready")}, read_at)
    read_bits = [netlist.input_port(f"s_axil_araddr[{bit}]") for bit in (2, 3, 4, 6, 7, 8, 9, 10, 11)]
    read_clear = [edit.cell("nor", "NOR3x1" + FLAVOUR, dict(zip("ABC", read_bits[at:at + 3])), read_at)
                  for at in (0, 3, 6)]
    read_word = edit.cell("and", "AND3x2" + FLAVOUR, dict(zip("ABC", read_clear)), read_at)
    read_bit5 = netlist.input_port("s_axil_araddr[5]")
    select_keys = edit.cell("and", "AND3x2" + FLAVOUR, {"A": read_word, "B": read_bit5, "C": read_fire}, read_at)
    read_bit5_n = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": read_bit5}, read_at)
    select_id = edit.cell("and", "AND3x2" + FLAVOUR, {"A": read_word, "B": read_bit5_n, "C": read_fire}, read_at)
    select_id_n = edit.cell("inverter", "INVx1" + FLAVOUR, {"A": select_id}, read_at)

    def patch_read(bit, kind, master, pins):
        flop = netlist.one(rf"^u_control\.s_axil_rdata\\\[{bit}\\\]\$")
        old = netlist.net(flop, "D")
        pins = {pin: (old if net == "D" else net) for pin, net in pins.items()}
        new = edit.cell(kind, master + FLAVOUR, pins, netlist.location(flop))
        edit.move(flop, "D", new)

    for bit, mask in masks.items():
        patch_read(bit, "read", "AO21x1", {"A1": select_keys, "A2": mask, "B": "D"})
    patch_read(16, "read", "AND2x2", {"A": "D", "B": select_id_n})
    patch_read(17, "read", "OR2x2", {"A": "D", "B": select_id})

    # slot enables, decoded from each slot's kind in the extractor's cycle
    enables = {}
    for slot, bits in KIND_BITS.items():
        at = centroid(netlist, [keys[bit] for bit in bits])
        b0, b1, b2 = [netlist.net(keys[bit], "D") for bit in bits]
        n0, n1, n2 = [edit.cell("inverter", "INVx1" + FLAVOUR, {"A": net}, at) for net in (b0, b1, b2)]
        kind23 = edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": b0, "A2": masks[10], "B1": n0, "B2": masks[9]}, at)
        kind1 = edit.cell("and", "AND2x2" + FLAVOUR, {"A": b0, "B": masks[8]}, at)
        low = edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": b1, "A2": kind23, "B1": n1, "B2": kind1}, at)
        kind45 = edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": b0, "A2": masks[12], "B1": n0, "B2": masks[11]}, at)
        high = edit.cell("and", "AND2x2" + FLAVOUR, {"A": n1, "B": kind45}, at)
        enables[slot] = edit.cell("ao", "AO22x1" + FLAVOUR, {"A1": b2, "A2": high, "B1": n2, "B2": low}, at)

    selection = {}
    for field, bits in FIELDS.items():
        for bit in bits:
            selection[bit] = masks[field]
    for slot, bits in SLOTS.items():
        for bit in bits:
            selection[bit] = enables[slot]

    # each key flop takes its selected bit, and a copy beside it takes the record's loads
    # a load behind an odd number of inverters reads the copy through an inverter of its own
    moved = collections.Counter()
    problems = []
    copies = {}

    def record_loads(net, inverted, found):
        for instance, pin in netlist.loads[net]:
            if instance == "PIN":
                found.append((instance, pin, inverted))
            elif instance in tree:
                moved["tree"] += 1
            elif instance in hash_cone:
                if not PASSING.match(netlist.master_name(instance)):
                    problems.append(f"{instance} reads {net} for the hash and for other ends")
                    continue
                flips = bool(INVERTING.match(netlist.master_name(instance)))
                record_loads(netlist.net(instance, "Y"), inverted != flips, found)
            elif pin == "SI" or scan_only(instance):
                moved["scan"] += 1
            else:
                found.append((instance, pin, inverted))

    def scan_only(instance):
        if not PASSING.match(netlist.master_name(instance)):
            return False
        output = netlist.net(instance, "Y")
        return all(pin == "SI" or (load != "PIN" and scan_only(load)) for load, pin in netlist.loads[output])

    for bit in wanted:
        key = keys[bit]
        at = netlist.location(key)
        fields = netlist.net(key, "D")
        selected = edit.cell("mask", "AND2x2" + FLAVOUR, {"A": fields, "B": selection[bit]}, at)
        edit.move(key, "D", selected)
        name = escaped(f"u_hash.record_fields_q[{bit}]") + "$_DFF_P_"
        copy = edit.cell("record", netlist.master_name(key),
                         {"CLK": twin[netlist.net(key, "CLK")], "D": fields, "SE": netlist.net(key, "SE")},
                         at, name=name, output="QN")
        copies[bit] = (name, copy)
        found = []
        record_loads(netlist.net(key, "QN"), False, found)
        true_value = None
        for instance, pin, inverted in found:
            if inverted:
                if true_value is None:
                    true_value = edit.cell("record_inverter", "INVx1" + FLAVOUR, {"A": copy}, at)
                edit.move(instance, pin, true_value)
                moved["inverted"] += 1
            else:
                edit.move(instance, pin, copy)
                moved["direct"] += 1
    report.append(f"record loads moved to the copies: {moved['direct']} direct, {moved['inverted']} through "
                  f"an inverter; left on the key flops: {moved['tree']} tree and {moved['scan']} scan loads")
    if problems:
        raise lefdef.InputError(f"{len(problems)} shared loads, first: {problems[0]}")

    # scan: each copy stands ahead of its key flop, and the register follows a data flop of the slave
    def scan_successor(net):
        stops = []
        for instance, pin in netlist.loads[net]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    stops.append((instance, pin))
                continue
            if pin == "SI":
                stops.append((instance, pin))
                continue
            name = netlist.master_name(instance)
            if (PASSING.match(name) or name.startswith("DLL")) and instance not in hash_cone:
                following = netlist.pins_of[instance].get("Y", netlist.pins_of[instance].get("Q"))
                if following is not None and scan_successor(following):
                    stops.append((instance, pin))
        return stops

    def insert_chain(after, flops):
        net = netlist.net(after, "QN")
        stops = scan_successor(net)
        if len(stops) != 1:
            raise lefdef.InputError(f"the scan chain after {after} forks or ends: {stops}")
        instance, pin = stops[0]
        previous = net
        for name, output in flops:
            for cell in edit.cells:
                if cell["name"] == name:
                    cell["pins"]["SI"] = previous
            previous = output
        if instance == "PIN":
            raise lefdef.InputError(f"{after} ends its chain at {pin}")
        edit.move(instance, pin, previous)

    register_outputs = [(cell["name"], cell["pins"]["QN"]) for cell in edit.cells if cell["kind"] == "register"]
    insert_chain(control[0], register_outputs)

    # the copies of each chain's key flops stand together, in chain order, ahead of its first key
    # flop, so that only one scan path enters their later clock from the key flops' leaves
    def chain_next(net):
        found = []
        for instance, pin in netlist.loads[net]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append((instance, pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif PASSING.match(netlist.master_name(instance)) or netlist.master_name(instance).startswith("DLL"):
                following = netlist.pins_of[instance].get("Y", netlist.pins_of[instance].get("Q"))
                if following is not None:
                    found.extend(chain_next(following))
        return found

    chain_lengths = []
    key_names = {name: bit for bit, name in keys.items()}
    placed = set()
    for chain in range(16):
        net = netlist.port_net[f"scan_in[{chain}]"]
        order = []
        while True:
            stops = chain_next(net)
            if len(stops) != 1:
                raise lefdef.InputError(f"chain {chain} forks or ends after {len(order)} flops at {net}: {stops}")
            instance, pin = stops[0]
            if instance == "PIN":
                break
            order.append(instance)
            net = netlist.net(instance, "QN")
        in_chain = [key_names[name] for name in order if name in key_names and key_names[name] in copies]
        if in_chain:
            first = keys[in_chain[0]]
            previous = netlist.net(first, "SI")
            for bit in in_chain:
                name, output = copies[bit]
                for cell in edit.cells:
                    if cell["name"] == name:
                        cell["pins"]["SI"] = previous
                previous = output
                placed.add(bit)
            edit.move(first, "SI", previous)
        added = len(in_chain) + (len(register_outputs) if control[0] in order else 0)
        chain_lengths.append(f"{len(order)}+{added}")
    if placed != set(wanted):
        raise lefdef.InputError(f"{len(set(wanted) - placed)} key flops are on no chain")
    report.append("chain lengths: " + " ".join(chain_lengths))

    # every new cell has its inputs
    for cell in edit.cells:
        library_master = library.master(cell["master"])
        for pin in library_master.signal_inputs():
            if pin not in cell["pins"]:
                raise lefdef.InputError(f"{cell['name']} ({cell['master']}) leaves {pin} open")

    counts = collections.Counter(cell["kind"] for cell in edit.cells)
    report.append("new cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    report.append(f"new cells in all: {len(edit.cells)}, pins moved: {len(edit.connects)}")
    json.dump({"cells": edit.cells, "connects": edit.connects, "resizes": edit.resizes, "report": report}, open(arguments.output, "w"),
              indent=1)

    # the same edit as tcl lists for the layout scripts
    def braced(text):
        if any(character in text for character in "{}") or text.endswith("\\"):
            raise lefdef.InputError(f"cannot quote {text}")
        return "{" + text + "}"

    with open(arguments.output.rsplit(".", 1)[0] + ".tcl", "w") as script:
        script.write("set edit_cells {\n")
        for cell in edit.cells:
            pins = " ".join(f"{braced(pin)} {braced(net)}" for pin, net in cell["pins"].items())
            script.write(f"  {{{braced(cell['name'])} {cell['master']} {cell['at'][0]} {cell['at'][1]} {{{pins}}}}}\n")
        script.write("}\nset edit_connects {\n")
        for connect in edit.connects:
            script.write(f"  {{{braced(connect['inst'])} {connect['pin']} {braced(connect['net'])}}}\n")
        script.write("}\nset edit_resizes {\n")
        for resize in edit.resizes:
            script.write(f"  {{{braced(resize['inst'])} {resize['master']}}}\n")
        script.write("}\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except lefdef.InputError as error:
        sys.exit(f"keys_edit: {error}")
