#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import subprocess
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import banned_cells
import lefdef

ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_UM = 14.0
CHAINS = 16
CHAIN_BALANCE = 0.10
TOP_SIGNAL_LAYER = "M7"
FIFO_MASTER = "fakeram7_64x256"
FIFO_COUNT = 4
DESCRIPTOR_MASTER = "fakeram7_128x64"

WEST_PINS = ["s_axis_*", "s_axil_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in*"]
EAST_PINS = ["m_axis_*", "scan_out*"]

SETTINGS = ["utilization", "aspect_ratio", "macro_channel", "macro_halo",
            "signal_layers", "clock_layers", "pin_layers", "scan_chains"]

# the scan path may pass buffers, inverters and lockup latches
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
LATCHES = re.compile(r"^(DHL|DLL)")

# orientations that keep macro pins on a west or east edge, and whether they mirror it
MIRROR_X = {"N": False, "FN": True, "S": True, "FS": False}
FACING = {"west": "east", "east": "west"}

# spare cells: the name of each, the zones, and the mix that every group holds
SPARE_NAME = re.compile(r"^spare_([a-z]+)(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_ZONES = ("grid", "control", "output", "stage")
SPARE_MIX = {
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "nand2": ("NAND2xp5_ASAP7_75t_R", 3),
    "nor2": ("NOR2xp33_ASAP7_75t_R", 3),
    "inv": ("INVx1_ASAP7_75t_R", 3),
    "aoi21": ("AOI21xp5_ASAP7_75t_R", 1),
    "oai21": ("OAI21xp5_ASAP7_75t_R", 1),
    "aoi22": ("AOI22xp5_ASAP7_75t_R", 1),
    "buf2": ("BUFx2_ASAP7_75t_R", 1),
    "buf4": ("BUFx4_ASAP7_75t_R", 1),
    "delay": ("HB2xp67_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
}
SPARE_GATES = ("nand2", "nor2", "inv", "aoi21", "oai21", "aoi22", "buf2", "buf4", "delay")
CONTROL_CLOCK = "s_axil_aclk"
CORE_CLOCK = "clk"
SCAN_ENABLE = "scan_en"

# the registers near which a metal fix is most likely, one zone each
CONTROL_ANCHOR = re.compile(r"^u_control\.(address_|data_|strobe_q|s_axil_|key_)")
OUTPUT_ANCHOR = re.compile(r"^(u_output\.(second_valid|u_first_gate|u_second_gate)|u_hash\.valid_q)")
STAGE_ANCHOR = re.compile(r"^g_stage\[(\d+)\]\.u_stage\.(primary_kinds_q|override_class_q|class0_action_q|"
                          r"next_context_q|length_mode_q|terminal_q|field_select_q|id_kind_q)")


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []

    def item(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            for problem in problems[:20]:
                print(f"  FAIL {name}: {problem}")
            if len(problems) > 20:
                print(f"  FAIL {name}: {len(problems) - 20} more")
        else:
            self.passed.append(name)
            print(f"  ok   {name}: {summary}")


def read_settings(path):
    lefdef.open_text(path).close()
    script = f"if {{[catch {{source {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n" + "".join(
        f"if {{[info exists {name}]}} {{ puts \"{name}=[set {name}]\" }}\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise lefdef.InputError(f"{path}: tclsh could not read it: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise lefdef.InputError(f"{path}: sets no {', '.join(missing)}")
    return values


def layer_numbers(text):
    numbers = [int(number) for number in re.findall(r"M(\d+)", text)]
    if not numbers:
        raise lefdef.InputError(f"cannot read layers from '{text}'")
    return numbers


def box_gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return dx, dy


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_side(library, master_name):
    master = library.master(master_name)
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin, rects in master.pin_rects.items():
        direction, use = master.pins[pin]
        if use in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in rects:
            distances = {"west": x1, "east": master.width - x2, "south": y1, "north": master.height - y2}
            counts[min(distances, key=distances.get)] += 1
    side = max(counts, key=counts.get)
    if counts[side] == 0:
        raise lefdef.InputError(f"{master_name} has no signal pin shapes in its LEF")
    return side


def facing(side, orient):
    if orient not in MIRROR_X:
        return None
    if side in FACING and MIRROR_X[orient]:
        return FACING[side]
    return side


def core_aspect(design, core):
    return (core[2] - core[0]) / (core[3] - core[1])


def check_outline(report, design, core, settings):
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    aspect = width / height
    problems = []
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        problems.append(f"die {width:.2f} x {height:.2f} um has aspect {aspect:.3f} "
                        f"(core {core_aspect(design, core):.3f}), not {ASPECT:.0f}:1 "
                        f"within {100 * ASPECT_TOLERANCE:.0f}%")
    setting = float(settings["aspect_ratio"])
    if setting < 1.0:
        setting = 1.0 / setting
    if abs(setting / ASPECT - 1.0) > ASPECT_TOLERANCE:
        problems.append(f"the settings give aspect_ratio {settings['aspect_ratio']}")
    report.item("outline", problems, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")


def check_utilization(report, design, library, core, settings):
    cell_area = 0.0
    for component in design.components:
        master = library.master(component.master)
        if master.is_physical() and master.subkind == "SPACER":
            continue
        cell_area += master.width * master.height
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    placed = 100.0 * cell_area / core_area
    setting = float(settings["utilization"])
    if setting <= 1.0:
        setting *= 100.0
    problems = []
    if abs(setting - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"the settings start at {setting:.1f}%, not {UTILIZATION:.0f}% "
                        f"within {UTILIZATION_TOLERANCE} points")
    report.item("utilization", problems, f"set to {setting:.1f}%, {placed:.1f}% as placed "
                                          "(standard cells, taps and macros over the core)")


def macro_boxes(design, library):
    macros = []
    for component in design.components:
        if library.master(component.master).is_block():
            if component.status == "UNPLACED":
                raise lefdef.InputError(f"macro {lefdef.plain_name(component.name)} is not placed")
            macros.append((component, lefdef.component_box(design, library, component)))
    return macros


def check_keepouts(report, design, library, core, macros, settings):
    channel = CHANNEL_UM * design.dbu
    problems = []
    if float(settings["macro_channel"]) < CHANNEL_UM:
        problems.append(f"the settings give macro_channel {settings['macro_channel']} um")
    sides = {}
    for component, box in macros:
        side = pin_side(library, component.master)
        sides[component.name] = facing(side, component.orient)
    narrowest = None
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            one, one_box = macros[first]
            other, other_box = macros[second]
            dx, dy = box_gap(one_box, other_box)
            names = f"{lefdef.plain_name(one.name)} and {lefdef.plain_name(other.name)}"
            if dx < 0 and dy < 0:
                problems.append(f"{names} overlap")
                continue
            gap = max(dx, dy)
            if gap == 0:
                if dy < 0:
                    west, east = (one, other) if one_box[0] < other_box[0] else (other, one)
                    if sides[west.name] == "east" or sides[east.name] == "west":
                        problems.append(f"{names} abut with pins on the shared edge")
                continue
            if gap < channel:
                problems.append(f"{names} stand {design.um(gap):.2f} um apart")
            narrowest = gap if narrowest is None else min(narrowest, gap)

    fifos = [(component, box) for component, box in macros if component.master == FIFO_MASTER]
    if fifos:
        setback = min(box[0] for component, box in fifos) - core[0]
        if setback < channel:
            problems.append(f"the FIFO row stands {design.um(setback):.2f} um from the west edge of the core")
    else:
        setback = None

    halo = float(settings["macro_halo"]) * design.dbu
    keepouts = []
    for component, box in macros:
        if component.halo is not None:
            left, bottom, right, top = component.halo
            keepouts.append((lefdef.plain_name(component.name),
                             (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
        else:
            keepouts.append((lefdef.plain_name(component.name), grow(box, halo)))
    soft = [rect for blockage in design.blockages
            if blockage["kind"] == "PLACEMENT" for rect in blockage["rects"]]
    buffers_in_channels = 0
    for component in design.components:
        master = library.master(component.master)
        if master.is_block() or master.is_physical() or component.status == "UNPLACED":
            continue
        box = lefdef.component_box(design, library, component)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                problems.append(f"{lefdef.plain_name(component.name)} lies in the keep-out of {name}")
        for rect in soft:
            if overlaps(box, rect):
                if BUFFERS.match(component.master):
                    buffers_in_channels += 1
                else:
                    problems.append(f"{lefdef.plain_name(component.name)} lies in a placement blockage")
    summary = f"{len(macros)} macros, narrowest gap {design.um(narrowest or 0):.2f} um"
    if setback is not None:
        summary += f", FIFO row {design.um(setback):.2f} um from the west edge"
    summary += f", {len(soft)} blocked channels, {buffers_in_channels} buffers in them"
    report.item("keepouts", problems, summary)


def check_pins(report, design):
    x1, y1, x2, y2 = design.die
    tolerance = design.dbu
    problems = []
    counts = {"west": 0, "east": 0}
    for pin in design.pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        name = lefdef.plain_name(pin.name)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PINS):
            wanted = "west"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in EAST_PINS):
            wanted = "east"
        else:
            problems.append(f"{name} belongs to no edge")
            continue
        placed = [port for port in pin.ports if port["placed"] is not None]
        if not placed:
            problems.append(f"{name} is not placed")
            continue
        for port in placed:
            px, py, orient = port["placed"]
            corners = []
            for layer, rx1, ry1, rx2, ry2 in port["rects"] or [("", 0, 0, 0, 0)]:
                for cx, cy in ((rx1, ry1), (rx2, ry2)):
                    tx, ty = lefdef.transform(orient, cx, cy)
                    corners.append((px + tx, py + ty))
            distances = {
                "west": min(x for x, y in corners) - x1,
                "east": x2 - max(x for x, y in corners),
                "south": min(y for x, y in corners) - y1,
                "north": y2 - max(y for x, y in corners),
            }
            edge = min(distances, key=distances.get)
            if distances[edge] > tolerance:
                problems.append(f"{name} lies {design.um(distances[edge]):.2f} um inside the {edge} edge")
            elif edge != wanted:
                problems.append(f"{name} is on the {edge} edge, not the {wanted}")
            else:
                counts[edge] += 1
    if counts["west"] + counts["east"] == 0 and not problems:
        problems.append("no signal pins")
    report.item("pins", problems, f"{counts['west']} on the west edge, {counts['east']} on the east edge, "
                                   "none on the north or south")


def stage_number(name):
    match = re.search(r"(\d+)", lefdef.plain_name(name))
    return int(match.group(1)) if match else None


def check_macro_orientation(report, design, library, core, macros):
    channel = CHANNEL_UM * design.dbu
    problems = []
    fifos = sorted(((component, box) for component, box in macros if component.master == FIFO_MASTER),
                   key=lambda item: item[1][0])
    descriptors = [(component, box) for component, box in macros if component.master == DESCRIPTOR_MASTER]
    if len(fifos) != FIFO_COUNT:
        problems.append(f"{len(fifos)} {FIFO_MASTER} macros, not {FIFO_COUNT}")
    else:
        side = pin_side(library, FIFO_MASTER)
        if len({box[1] for component, box in fifos}) != 1:
            problems.append("the FIFO macros do not stand in one row")
        if fifos[0][1][1] - core[1] >= channel:
            problems.append(f"the FIFO row stands {design.um(fifos[0][1][1] - core[1]):.2f} um "
                            "above the south edge of the core")
        for first in (0, 2):
            west, west_box = fifos[first]
            east, east_box = fifos[first + 1]
            orients = (west.orient, east.orient)
            if orients != ("FN", "N") and orients != ("N", "FN"):
                problems.append(f"{lefdef.plain_name(west.name)} and {lefdef.plain_name(east.name)} "
                                f"are {west.orient} and {east.orient}, not a mirrored pair (MY and R0)")
            elif facing(side, west.orient) != "east" or facing(side, east.orient) != "west":
                problems.append(f"{lefdef.plain_name(west.name)} and {lefdef.plain_name(east.name)} "
                                "turn their pins away from each other")
            elif east_box[0] - west_box[2] < channel:
                problems.append(f"the pin channel of {lefdef.plain_name(west.name)} and "
                                f"{lefdef.plain_name(east.name)} is {design.um(east_box[0] - west_box[2]):.2f} um")

    if not descriptors:
        problems.append(f"no {DESCRIPTOR_MASTER} macros")
    numbered = []
    for component, box in descriptors:
        name = lefdef.plain_name(component.name)
        number = stage_number(name)
        if number is None:
            problems.append(f"cannot tell the stage of {name}")
            continue
        numbered.append((number, box[0], name))
        if component.orient not in MIRROR_X:
            problems.append(f"{name} is {component.orient}, so its pins face north or south")
        if core[3] - box[3] >= channel:
            problems.append(f"{name} stands {design.um(core[3] - box[3]):.2f} um below the north edge of the core")
    if len({number for number, x, name in numbered}) != len(numbered):
        problems.append("two descriptor macros belong to one stage")
    by_stage = [name for number, x, name in sorted(numbered)]
    by_place = [name for number, x, name in sorted(numbered, key=lambda item: item[1])]
    if by_stage != by_place:
        problems.append("descriptor macros from west to east: " + ", ".join(by_place))
    report.item("macro_orientation", problems,
                f"{len(fifos)} FIFO macros as two mirrored pairs, {len(descriptors)} descriptor macros "
                "at the north edge in stage order")


def connectivity(design):
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance != "*":
                pins_of.setdefault(instance, {})[pin] = net
    return pins_of


def check_chains(report, design, library, settings):
    problems = []
    if int(settings["scan_chains"]) != CHAINS:
        problems.append(f"the settings give {settings['scan_chains']} chains")
    components = {component.name: component for component in design.components}
    pins_of = connectivity(design)
    scan_flops = set()
    other_flops = []
    for component in design.components:
        master = library.master(component.master)
        if "SI" in master.pins and "SE" in master.pins:
            scan_flops.add(component.name)
        elif re.match(r"^(DFF|DFH|ASYNC)", component.master):
            other_flops.append(lefdef.plain_name(component.name))
    port_net = {}
    for pin in design.pins:
        port_net[lefdef.plain_name(pin.name)] = pin.net

    def next_stops(net):
        found = []
        queue = [net]
        seen = {net}
        while queue and len(seen) < 512:
            current = queue.pop(0)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    name = lefdef.plain_name(pin)
                    if name.startswith("scan_out"):
                        found.append(("port", name))
                    continue
                if instance == "*":
                    continue
                component = components.get(instance)
                if component is None:
                    raise lefdef.InputError(f"net {current} names {instance}, which is no component")
                if instance in scan_flops:
                    if pin == "SI":
                        found.append(("flop", instance))
                    continue
                master = library.master(component.master)
                passes = BUFFERS.match(component.master) or LATCHES.match(component.master)
                if passes and pin in master.signal_inputs():
                    for output in master.outputs():
                        following = pins_of.get(instance, {}).get(output)
                        if following is not None and following not in seen:
                            seen.add(following)
                            queue.append(following)
        return found

    lengths = {}
    chained = set()
    for index in range(CHAINS):
        source = f"scan_in[{index}]"
        net = port_net.get(source)
        if net is None:
            problems.append(f"no connected pin {source}")
            continue
        length = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                what = "ends" if not stops else "forks to " + ", ".join(lefdef.plain_name(name) for kind, name in stops[:4])
                problems.append(f"chain {index} {what} after {length} flops")
                break
            kind, name = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            if name in chained:
                problems.append(f"{lefdef.plain_name(name)} is on two chains, or chain {index} loops")
                break
            chained.add(name)
            length += 1
            master = library.master(components[name].master)
            outputs = [pins_of.get(name, {}).get(output) for output in master.outputs()]
            outputs = [output for output in outputs if output is not None]
            if len(outputs) != 1:
                problems.append(f"chain {index} stops at {lefdef.plain_name(name)}, whose output is not connected")
                break
            net = outputs[0]
        lengths[index] = length

    loose = sorted(lefdef.plain_name(name) for name in scan_flops - chained)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    if lengths and min(lengths.values()) > 0:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        if longest > (1.0 + CHAIN_BALANCE) * shortest:
            problems.append(f"chain lengths run from {shortest} to {longest}, "
                            f"more than {100 * CHAIN_BALANCE:.0f}% apart")
    elif not problems:
        problems.append("no chains")
    summary = (f"{len(lengths)} chains of {min(lengths.values(), default=0)} to "
               f"{max(lengths.values(), default=0)} flops, {len(chained)} of {len(scan_flops)} scan flops, "
               f"{len(other_flops)} flops without scan")
    report.item("scan_chains", problems, summary)


def check_layers(report, design, library, settings):
    top = library.layer_index(TOP_SIGNAL_LAYER)
    problems = []
    for name in ("signal_layers", "clock_layers", "pin_layers"):
        numbers = layer_numbers(settings[name])
        if max(numbers) > top or min(numbers) < 1:
            problems.append(f"the settings give {name} {settings[name]}")
    for pin in design.pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        for port in pin.ports:
            for layer, *rect in port["rects"]:
                if library.layer_index(layer) > top:
                    problems.append(f"pin {lefdef.plain_name(pin.name)} is on {layer}")
    for net, (use, layers) in design.net_layers.items():
        high = [layer for layer in layers if layer in library.routing_layers and library.layer_index(layer) > top]
        if high and use not in ("POWER", "GROUND"):
            problems.append(f"net {lefdef.plain_name(net)} is routed on {', '.join(sorted(high))}")
    power_layers = set()
    for net, (use, layers) in design.special_layers.items():
        high = [layer for layer in layers if layer in library.routing_layers and library.layer_index(layer) > top]
        if high and use not in ("POWER", "GROUND"):
            problems.append(f"special net {lefdef.plain_name(net)} ({use}) is on {', '.join(sorted(high))}")
        if use in ("POWER", "GROUND"):
            power_layers.update(layers)
    report.item("routing_layers", problems,
                f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                f"pins {settings['pin_layers']}, routed signal nets {len(design.net_layers)}, "
                f"power on {' '.join(sorted(power_layers)) or 'no layer yet'}")


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.components = {component.name: component for component in design.components}
        self.pins_of = connectivity(design)
        self.ports = {lefdef.plain_name(pin.name): pin for pin in design.pins}

    def master(self, instance):
        return self.library.master(self.components[instance].master)

    def net(self, instance, pin):
        return self.pins_of.get(instance, {}).get(pin)

    def port_net(self, port):
        pin = self.ports.get(port)
        if pin is None or pin.net is None or pin.net not in self.design.nets:
            raise lefdef.InputError(f"no connected port {port}")
        return pin.net

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                port = self.ports.get(lefdef.plain_name(pin))
                if port is not None and port.direction == "INPUT":
                    return "port", lefdef.plain_name(pin)
            elif instance != "*" and instance in self.components:
                if pin in self.master(instance).outputs():
                    return "cell", instance
        return None

    def tree(self, port):
        # nets below a port through buffers and inverters, with their inversion
        root = self.port_net(port)
        inverted = {root: False}
        queue = [root]
        while queue:
            current = queue.pop(0)
            for instance, pin in self.design.nets[current]:
                if instance in ("PIN", "*") or instance not in self.components:
                    continue
                master_name = self.components[instance].master
                if not BUFFERS.match(master_name) or pin not in self.master(instance).signal_inputs():
                    continue
                flips = master_name.startswith(("INV", "CKINV"))
                for output in self.master(instance).outputs():
                    following = self.net(instance, output)
                    if following is not None and following not in inverted:
                        inverted[following] = inverted[current] != flips
                        queue.append(following)
        return inverted

    def is_scan_flop(self, instance):
        pins = self.master(instance).pins
        return "SI" in pins and "SE" in pins


def find_spares(design):
    spares = []
    problems = []
    for component in design.components:
        name = lefdef.plain_name(component.name)
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            problems.append(f"{name} does not follow spare_<zone><group>_<kind>_<index>")
            continue
        zone, group, kind, index = match.groups()
        if zone not in SPARE_ZONES:
            problems.append(f"{name} is in zone {zone}, which is none of {', '.join(SPARE_ZONES)}")
            continue
        if kind not in SPARE_MIX:
            problems.append(f"{name} is of kind {kind}, which the mix does not hold")
            continue
        spares.append({"component": component, "name": name, "zone": zone, "group": f"{zone}{int(group)}",
                       "number": int(group), "kind": kind})
    return spares, problems


def check_spare_groups(report, design, library, spares, naming_problems, stages):
    problems = list(naming_problems)
    if not spares and not problems:
        problems.append("no spare cells (no component named spare_*)")
    banned = (banned_cells.BANNED_ANY_VT, banned_cells.BANNED_SLVT)
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
        component = spare["component"]
        wanted = SPARE_MIX[spare["kind"]][0]
        if any(pattern.match(component.master) for pattern in banned):
            problems.append(f"{spare['name']} is a {component.master}, which the kit update bans")
        elif component.master != wanted:
            problems.append(f"{spare['name']} is a {component.master}, not a {wanted}")
        if component.status == "UNPLACED":
            problems.append(f"{spare['name']} is not placed")
        if spare["zone"] == "stage" and spare["number"] not in stages:
            problems.append(f"{spare['name']} names stage {spare['number']}, which the design does not have")
    for group, members in sorted(groups.items()):
        counts = collections.Counter(spare["kind"] for spare in members)
        for kind, (master, count) in SPARE_MIX.items():
            if counts[kind] != count:
                problems.append(f"group {group} holds {counts[kind]} {kind} cells, not {count}")
    group_zones = collections.Counter(members[0]["zone"] for members in groups.values())
    summary = (f"{len(spares)} spare cells in {len(groups)} groups ("
               + ", ".join(f"{zone} {group_zones[zone]}" for zone in SPARE_ZONES)
               + f"), each group of {sum(count for master, count in SPARE_MIX.values())} cells as the mix gives")
    report.item("spare_groups", problems, summary)
    return groups


def tie_nets(netlist, members):
    nets = {}
    for spare in members:
        if spare["kind"] in ("tielo", "tiehi"):
            outputs = netlist.master(spare["component"].name).outputs()
            nets[spare["kind"]] = netlist.net(spare["component"].name, outputs[0]) if outputs else None
    return nets


def spare_use(netlist, spare, ties, members, chain_loads):
    # what makes a spare one in use, as a list of its pins and where they go
    instance = spare["component"].name
    master = netlist.master(instance)
    kind = spare["kind"]
    tie_set = {net for net in ties.values() if net is not None}
    found = []
    if kind in SPARE_GATES:
        for pin in master.signal_inputs():
            net = netlist.net(instance, pin)
            if net is not None and net not in tie_set:
                found.append(f"{pin} on {lefdef.plain_name(net)}")
        for pin in master.outputs():
            net = netlist.net(instance, pin)
            if net is not None:
                found.append(f"{pin} drives {lefdef.plain_name(net)}")
    elif kind in ("tielo", "tiehi"):
        own = {spare["component"].name for spare in members}
        tie = ties.get(kind)
        if tie is not None:
            others = [(other, pin) for other, pin in netlist.design.nets[tie]
                      if other not in own]
            for other, pin in others[:3]:
                name = "port" if other == "PIN" else lefdef.plain_name(other)
                found.append(f"{master.outputs()[0]} drives {name} {lefdef.plain_name(pin)}")
    elif kind == "flop":
        net = netlist.net(instance, "D")
        if net is not None and net not in tie_set:
            found.append(f"D on {lefdef.plain_name(net)}")
        for other, pin in chain_loads.get(instance, [])[:3]:
            name = "port" if other == "PIN" else lefdef.plain_name(other)
            found.append(f"QN drives {name} {lefdef.plain_name(pin)}")
    return found


def chain_stops(netlist, net):
    # scan inputs that a net reaches through buffers, inverters and lockup latches, and the other
    # pins on the way
    stops = []
    others = []
    queue = [net]
    seen = {net}
    while queue and len(seen) < 512:
        current = queue.pop(0)
        for instance, pin in netlist.design.nets.get(current, []):
            if instance == "PIN":
                if lefdef.plain_name(pin).startswith("scan_out"):
                    stops.append((instance, pin))
                else:
                    others.append((instance, pin))
                continue
            if instance == "*" or instance not in netlist.components:
                continue
            master = netlist.master(instance)
            if pin in master.outputs():
                continue
            if netlist.is_scan_flop(instance):
                (stops if pin == "SI" else others).append((instance, pin))
                continue
            master_name = netlist.components[instance].master
            if (BUFFERS.match(master_name) or LATCHES.match(master_name)) and pin in master.signal_inputs():
                for output in master.outputs():
                    following = netlist.net(instance, output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
                continue
            others.append((instance, pin))
    return stops, others


def scan_source(netlist, net, scan_enable):
    # what drives a scan input, back through buffers and inverters, or why it is no chain
    for _ in range(64):
        if net in scan_enable:
            return f"is on {lefdef.plain_name(net)} of the scan_en tree"
        found = netlist.driver(net)
        if found is None:
            return f"is on {lefdef.plain_name(net)}, which nothing drives"
        kind, name = found
        if kind == "port":
            return None if name.startswith("scan_in") else f"is driven by port {name}"
        master = netlist.master(name)
        master_name = netlist.components[name].master
        if master.subkind in ("TIEHIGH", "TIELOW"):
            return f"is tied by {lefdef.plain_name(name)} ({master_name})"
        if netlist.is_scan_flop(name) or LATCHES.match(master_name):
            return None
        if not BUFFERS.match(master_name):
            return f"is driven by {lefdef.plain_name(name)} ({master_name}), not by the chain"
        inputs = [netlist.net(name, pin) for pin in master.signal_inputs()]
        if len(inputs) != 1 or inputs[0] is None:
            return f"is driven by {lefdef.plain_name(name)}, whose input is not connected"
        net = inputs[0]
    return "passes more than 64 buffers"


def check_spare_connections(report, netlist, groups, tapeout):
    problems = []
    used = {}
    chain_loads = {}
    flop_problems = []
    scan_enable = netlist.tree(SCAN_ENABLE)
    clocks = {CORE_CLOCK: netlist.tree(CORE_CLOCK), CONTROL_CLOCK: netlist.tree(CONTROL_CLOCK)}
    flops = 0
    for group, members in sorted(groups.items()):
        ties = tie_nets(netlist, members)
        on_clock = collections.Counter()
        for spare in members:
            instance = spare["component"].name
            name = spare["name"]
            master = netlist.master(instance)
            kind = spare["kind"]
            inputs = master.signal_inputs() if kind in SPARE_GATES else ["D"] if kind == "flop" else []
            for pin in inputs:
                if netlist.net(instance, pin) is None:
                    problems.append(f"{name} {pin} is not connected")
            if kind in ("tielo", "tiehi") and ties.get(kind) is None:
                problems.append(f"{name} {master.outputs()[0]} is not connected")
            if kind != "flop":
                continue

            flops += 1
            net = netlist.net(instance, "SE")
            if net is None:
                flop_problems.append(f"{name} SE is not connected")
            elif net not in scan_enable:
                flop_problems.append(f"{name} SE is on {lefdef.plain_name(net)}, not on the scan_en tree")
            elif scan_enable[net]:
                flop_problems.append(f"{name} SE is on {lefdef.plain_name(net)}, which carries scan_en inverted")
            net = netlist.net(instance, "CLK")
            if net is None:
                flop_problems.append(f"{name} CLK is not connected")
            else:
                below = [port for port, tree in clocks.items() if net in tree]
                if not below:
                    flop_problems.append(f"{name} CLK is on {lefdef.plain_name(net)}, below neither "
                                         f"{CORE_CLOCK} nor {CONTROL_CLOCK}")
                elif clocks[below[0]][net]:
                    flop_problems.append(f"{name} CLK is on {lefdef.plain_name(net)}, which carries "
                                         f"{below[0]} inverted")
                else:
                    on_clock[below[0]] += 1
            net = netlist.net(instance, "SI")
            if net is None:
                flop_problems.append(f"{name} SI is not connected")
            else:
                why = scan_source(netlist, net, scan_enable)
                if why is not None:
                    flop_problems.append(f"{name} SI {why}")
            net = netlist.net(instance, "QN")
            if net is None:
                flop_problems.append(f"{name} QN is not connected, so it ends no chain")
            else:
                stops, others = chain_stops(netlist, net)
                if not stops:
                    flop_problems.append(f"{name} QN on {lefdef.plain_name(net)} reaches no scan input "
                                         "or scan_out port")
                chain_loads[instance] = others
        flop_count = sum(1 for spare in members if spare["kind"] == "flop")
        if members[0]["zone"] == "control":
            wanted = {CONTROL_CLOCK: 1, CORE_CLOCK: flop_count - 1}
        else:
            wanted = {CONTROL_CLOCK: 0, CORE_CLOCK: flop_count}
        if sum(on_clock.values()) == flop_count and any(on_clock[port] != wanted[port] for port in wanted):
            flop_problems.append(f"group {group} has " + " and ".join(
                f"{on_clock[port]} flops on {port}'s tree" for port in wanted) + ", not " + " and ".join(
                f"{wanted[port]}" for port in wanted))

        for spare in members:
            found = spare_use(netlist, spare, ties, members, chain_loads)
            if found:
                used[spare["name"]] = found

    if tapeout:
        for name, found in sorted(used.items()):
            for use in found:
                problems.append(f"{name} {use}, where a spare of the tape-out revision is tied and free")
        summary = ("every spare gate on its group's tie nets with its output open, no tie driving "
                   "another group's cells, every flop's D on a tie net")
        report.item("spare_ties", problems, summary)
    else:
        for name, found in sorted(used.items()):
            print(f"  used {name}: {', '.join(found)}")
        report.item("spare_ties", problems, f"{len(used)} spares in use, the rest on their ties "
                                            "with every input connected")
    report.item("spare_flops", flop_problems,
                f"{flops} spare flops with SE on the scan_en tree, CLK below {CORE_CLOCK} or {CONTROL_CLOCK} "
                "and SI and QN in a chain")
    return used


def anchors(netlist, library, stages):
    patterns = [("control", CONTROL_ANCHOR, None), ("output", OUTPUT_ANCHOR, None)]
    patterns += [(f"stage{stage}", STAGE_ANCHOR, stage) for stage in sorted(stages)]
    found = {}
    for zone, pattern, stage in patterns:
        centers = []
        for component in netlist.design.components:
            if component.status == "UNPLACED":
                continue
            match = pattern.match(lefdef.plain_name(component.name))
            if match is None or (stage is not None and int(match.group(1)) != stage):
                continue
            box = lefdef.component_box(netlist.design, library, component)
            centers.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        found[zone] = (sum(x for x, y in centers) / len(centers),
                       sum(y for x, y in centers) / len(centers)) if centers else None
    return found


def spare_figures(report, netlist, library, spares, groups, used, stages):
    design = netlist.design
    standard_area = 0.0
    standard_cells = 0
    for component in design.components:
        master = library.master(component.master)
        if master.is_standard() and not master.is_physical():
            standard_area += master.width * master.height
            standard_cells += 1
    mix = collections.Counter((spare["kind"], spare["component"].master) for spare in spares)
    spare_area = 0.0
    print("  spare cells by kind and master:")
    print(f"    {'kind':8}{'master':24}{'cells':>7}{'area_um2':>10}")
    for kind in SPARE_MIX:
        for (found, master_name), count in sorted(mix.items()):
            if found == kind:
                master = library.master(master_name)
                area = count * master.width * master.height
                spare_area += area
                print(f"    {kind:8}{master_name:24}{count:7d}{area:10.2f}")
    print(f"    {'total':32}{len(spares):7d}{spare_area:10.2f}")
    if standard_cells:
        print(f"  spare share: {100.0 * spare_area / standard_area:.3f}% of the standard-cell area "
              f"({standard_area:.1f} um2), {100.0 * len(spares) / standard_cells:.3f}% of the "
              f"{standard_cells} standard cells")
    group_zones = collections.Counter(members[0]["zone"] for members in groups.values())
    print("  groups by zone: " + ", ".join(f"{zone} {group_zones[zone]}" for zone in SPARE_ZONES))

    centroids = {}
    for group, members in groups.items():
        boxes = [lefdef.component_box(design, library, spare["component"]) for spare in members
                 if spare["component"].status != "UNPLACED"]
        if boxes:
            centroids[group] = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                                sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    free = {kind: set() for kind in SPARE_MIX}
    for spare in spares:
        if spare["name"] not in used and spare["group"] in centroids:
            free[spare["kind"]].add(spare["group"])

    problems = []
    farthest = 0.0
    places = anchors(netlist, library, stages)
    print("  distance in um from each zone's anchor to the centroid of the nearest group with a free spare "
          "of each kind (Manhattan):")
    print(f"    {'zone':9}{'anchor x, y um':>16}  " + "".join(f"{kind:>7}" for kind in SPARE_MIX)
          + "  nearest group")
    for zone, place in places.items():
        if place is None:
            problems.append(f"no placed instance marks the anchor of zone {zone}")
            continue
        cells = []
        for kind in SPARE_MIX:
            reach = [abs(centroids[group][0] - place[0]) + abs(centroids[group][1] - place[1])
                     for group in free[kind]]
            if reach:
                farthest = max(farthest, design.um(min(reach)))
                cells.append(f"{design.um(min(reach)):7.1f}")
            else:
                cells.append(f"{'-':>7}")
        nearest = min(centroids, key=lambda group: abs(centroids[group][0] - place[0])
                      + abs(centroids[group][1] - place[1]), default="-")
        anchor = f"{design.um(place[0]):.1f}, {design.um(place[1]):.1f}"
        print(f"    {zone:9}{anchor:>16}  " + "".join(cells) + f"  {nearest}")
    missing = [kind for kind in SPARE_MIX if not free[kind]]
    summary = f"{len(places)} zone anchors, each within {farthest:.1f} um of a free spare of every kind"
    if missing:
        summary = f"{len(places)} zone anchors, no free spare of kind {' '.join(missing)}"
    report.item("spare_reach", problems, summary)


def check_spares(report, design, library, tapeout):
    netlist = Netlist(design, library)
    stages = {int(match.group(1)) for match in
              (STAGE_ANCHOR.match(lefdef.plain_name(component.name)) for component in design.components) if match}
    spares, naming_problems = find_spares(design)
    groups = check_spare_groups(report, design, library, spares, naming_problems, stages)
    if not spares:
        return
    used = check_spare_connections(report, netlist, groups, tapeout)
    spare_figures(report, netlist, library, spares, groups, used, stages)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design and the flow settings "
                                                 "to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF, after scan stitching")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's Tcl settings")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the ASAP7 platform)")
    spares = parser.add_mutually_exclusive_group()
    spares.add_argument("--spares", action="store_true",
                        help="check the spare cells of a tape-out revision, where every spare is tied and free")
    spares.add_argument("--spares-used", action="store_true",
                        help="check the spare cells of a metal-only revision, and list those in use")
    arguments = parser.parse_args()

    report = Report()
    try:
        library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
        settings = read_settings(arguments.settings)
        design = lefdef.read_def(arguments.def_file)
        core = lefdef.core_box(design, library)
        for component in design.components:
            library.master(component.master)
        macros = macro_boxes(design, library)
        print(f"{arguments.def_file}, settings {arguments.settings}")
        check_outline(report, design, core, settings)
        check_utilization(report, design, library, core, settings)
        check_keepouts(report, design, library, core, macros, settings)
        check_pins(report, design)
        check_macro_orientation(report, design, library, core, macros)
        check_chains(report, design, library, settings)
        check_layers(report, design, library, settings)
        if arguments.spares or arguments.spares_used:
            check_spares(report, design, library, arguments.spares)
    except (lefdef.InputError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL floorplan_check: {error}")
        return 2

    if report.failed:
        print(f"FAIL floorplan_check: {' '.join(report.failed)}")
        return 1
    print(f"PASS floorplan_check: {' '.join(report.passed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
