#!/usr/bin/env python3
import argparse
import collections
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import floorplan_check
import lefdef

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
VIA_LAYERS = [f"V{number}" for number in range(1, 9)]


def compare_frame(tapeout, metal):
    problems = []
    if tapeout.dbu != metal.dbu:
        problems.append(f"UNITS differ: {tapeout.dbu} and {metal.dbu} per um")
    if tapeout.die != metal.die:
        problems.append(f"DIEAREA differs: {' '.join(tapeout.die)} and {' '.join(metal.die)}")
    for what, before, after in (("ROW", tapeout.rows, metal.rows), ("PIN", tapeout.pins, metal.pins)):
        for name in sorted(set(before) | set(after)):
            if name not in after:
                problems.append(f"{what} {lefdef.plain_name(name)} is only in the tape-out layout")
            elif name not in before:
                problems.append(f"{what} {lefdef.plain_name(name)} is only in the metal layout")
            elif before[name] != after[name]:
                problems.append(f"{what} {lefdef.plain_name(name)} differs")
    return problems


def placement(component):
    return component.master, component.status, component.x, component.y, component.orient


def describe(component):
    if component.status == "UNPLACED":
        return f"{component.master} UNPLACED"
    return f"{component.master} {component.status} ( {component.x} {component.y} ) {component.orient}"


def compare_components(tapeout, metal):
    problems = []
    for name in sorted(set(tapeout.components) | set(metal.components)):
        before = tapeout.components.get(name)
        after = metal.components.get(name)
        if after is None:
            problems.append(f"{lefdef.plain_name(name)} ({before.master}) is only in the tape-out layout")
        elif before is None:
            problems.append(f"{lefdef.plain_name(name)} ({after.master}) is only in the metal layout")
        elif placement(before) != placement(after):
            problems.append(f"{lefdef.plain_name(name)} is {describe(before)} in the tape-out layout "
                            f"and {describe(after)} in the metal layout")
    return problems


def compare_nets(before, after):
    # each net that differs, with what differs: its pins or its wiring on some layers
    changes = {}
    for name in set(before) | set(after):
        old = before.get(name)
        new = after.get(name)
        if old is None:
            changes[name] = ("added", sorted(new.layers))
        elif new is None:
            changes[name] = ("removed", sorted(old.layers))
        else:
            layers = sorted(layer for layer in set(old.layers) | set(new.layers)
                            if old.layers.get(layer) != new.layers.get(layer))
            if old.connections != new.connections or layers:
                changes[name] = ("pins" if old.connections != new.connections else "", layers)
    return changes


def pins_by_instance(wiring):
    pins_of = {}
    for net, wires in wiring.nets.items():
        for instance, pin in wires.connections:
            if instance not in ("PIN", "*"):
                pins_of.setdefault(instance, {})[pin] = net
    return pins_of


def spares_of(wiring):
    spares = {}
    for name, component in wiring.components.items():
        match = floorplan_check.SPARE_NAME.match(lefdef.plain_name(name))
        if match is not None and match.group(3) in floorplan_check.SPARE_MIX:
            zone, group, kind, index = match.groups()
            spares[name] = (f"{zone}{int(group)}", kind)
    return spares


def spare_use(library, tapeout, metal, spares):
    # a spare is in use once any of its pins is on another net than at tape-out, or a net that it
    # drives gains loads, which covers ties and flops alike
    before = pins_by_instance(tapeout)
    after = pins_by_instance(metal)
    used = {}
    for name, (group, kind) in sorted(spares.items()):
        if name not in metal.components:
            continue
        master = library.master(metal.components[name].master)
        old = before.get(name, {})
        new = after.get(name, {})
        found = []
        for pin in sorted(set(old) | set(new)):
            if old.get(pin) != new.get(pin):
                found.append(f"{pin} moves from {lefdef.plain_name(old.get(pin) or 'no net')} "
                             f"to {lefdef.plain_name(new.get(pin) or 'no net')}")
        for pin in master.outputs():
            net = new.get(pin)
            if net is not None and net == old.get(pin) and net in tapeout.nets and net in metal.nets:
                gained = set(metal.nets[net].connections) - set(tapeout.nets[net].connections)
                found += [f"{pin} drives {lefdef.plain_name(other)} {other_pin}" for other, other_pin in sorted(gained)]
        if found:
            used[name] = found
    return used


def main():
    parser = argparse.ArgumentParser(description="What a metal-only revision changes against its tape-out "
                                                 "revision, which must keep every cell where it was.")
    parser.add_argument("tapeout", help="routed DEF of the tape-out revision")
    parser.add_argument("metal", help="routed DEF of the metal-only revision")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--without-spares", action="store_true",
                        help="the tape-out layout has no spare cells, so none are counted")
    arguments = parser.parse_args()

    try:
        library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
        tapeout = lefdef.read_wiring(arguments.tapeout, library)
        metal = lefdef.read_wiring(arguments.metal, library)
        for wiring in (tapeout, metal):
            unread = wiring.sections & {"FILLS", "SLOTS"}
            if unread:
                raise lefdef.InputError(f"{wiring.path} holds {' and '.join(sorted(unread))}, "
                                        "which this comparison does not read")
            if not wiring.components or not wiring.nets:
                raise lefdef.InputError(f"{wiring.path} holds no components or no nets")
    except lefdef.InputError as error:
        print(f"FAIL metal_changes: {error}")
        return 2
    print(f"tape-out {arguments.tapeout}, metal {arguments.metal}")
    failed = []

    # placement and frame
    problems = compare_components(tapeout, metal)
    print(f"components: {len(tapeout.components)} in the tape-out layout, {len(metal.components)} "
          f"in the metal layout, {len(problems)} added, removed, moved or resized")
    for problem in problems:
        print(f"  FAIL components: {problem}")
    if problems:
        failed.append("components")
    problems = compare_frame(tapeout, metal)
    print(f"outline, rows and pins: {len(problems)} differences")
    for problem in problems:
        print(f"  FAIL frame: {problem}")
    if problems:
        failed.append("frame")

    # spare cells
    spares = spares_of(tapeout)
    if not spares and not arguments.without_spares:
        print(f"  FAIL spares: {arguments.tapeout} holds no spare cells (no component named spare_*)")
        failed.append("spares")
    elif spares:
        used = spare_use(library, tapeout, metal, spares)
        available = collections.Counter(kind for group, kind in spares.values())
        taken = collections.Counter(spares[name][1] for name in used)
        missing = [name for name in spares if name not in metal.components]
        print()
        print(f"spare cells used: {len(used)} of {len(spares)}")
        print(f"  {'kind':8}{'available':>10}{'used':>6}{'free':>6}")
        for kind in floorplan_check.SPARE_MIX:
            print(f"  {kind:8}{available[kind]:10d}{taken[kind]:6d}{available[kind] - taken[kind]:6d}")
        for name, found in sorted(used.items()):
            print(f"  used {lefdef.plain_name(name)} ({metal.components[name].master}): {', '.join(found)}")
        if missing:
            print(f"  {len(missing)} spares are missing from the metal layout, so their use is not judged")

    # nets
    changes = compare_nets(tapeout.nets, metal.nets)
    special = compare_nets(tapeout.special_nets, metal.special_nets)
    added = sorted(name for name, (what, layers) in changes.items() if what == "added")
    removed = sorted(name for name, (what, layers) in changes.items() if what == "removed")
    print()
    print(f"nets changed: {len(changes)} of {len(tapeout.nets)} ({len(added)} added, {len(removed)} removed, "
          f"{sum(what == 'pins' for what, layers in changes.values())} with other pins), "
          f"special nets changed: {len(special)}")
    for kind, found in (("net", changes), ("special net", special)):
        for name in sorted(found):
            what, layers = found[name]
            if layers:
                wiring = f"wiring on {' '.join(layers)}"
            else:
                wiring = "not routed" if what in ("added", "removed") else "wiring unchanged"
            print(f"  {kind} {lefdef.plain_name(name)}: {', '.join(filter(None, [what, wiring]))}")

    # masks
    layers = ROUTING_LAYERS + VIA_LAYERS
    seen = {layer for found in (changes, special) for what, names in found.values() for layer in names}
    layers += sorted(seen - set(layers))
    print()
    print("masks changed (a net counts on a layer when any wire or via shape of it there differs):")
    print(f"  {'layer':7}{'changed':>8}{'nets':>7}{'special':>9}")
    for layer in layers:
        nets = sum(layer in names for what, names in changes.values())
        power = sum(layer in names for what, names in special.values())
        print(f"  {layer:7}{'yes' if nets or power else 'no':>8}{nets:7d}{power:9d}")
    masks = [layer for layer in layers if any(layer in names for found in (changes, special)
                                              for what, names in found.values())]

    # cells on other nets
    before = pins_by_instance(tapeout)
    after = pins_by_instance(metal)
    cells = sorted(name for name in set(before) | set(after) if before.get(name, {}) != after.get(name, {}))
    print()
    print(f"cells whose connections changed: {len(cells)}")
    for name in cells:
        component = metal.components.get(name) or tapeout.components.get(name)
        master = component.master if component is not None else "no component"
        print(f"  {lefdef.plain_name(name)} {master}")

    summary = (f"nets changed {len(changes)}, special nets changed {len(special)}, "
               f"masks changed {' '.join(masks) or 'none'}, cells rewired {len(cells)}")
    if failed:
        print(f"FAIL metal_changes: {' '.join(failed)}; {summary}")
        return 1
    print(f"PASS metal_changes: every cell, the outline, rows and pins as at tape-out; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
