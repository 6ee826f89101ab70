#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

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


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design and the flow settings "
                                                 "to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF, after scan stitching")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's Tcl settings")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the ASAP7 platform)")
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
