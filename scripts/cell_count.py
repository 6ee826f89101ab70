#!/usr/bin/env python3
import argparse
import collections
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import lefdef

TOP = "(top)"


def attribute(design, library, named, unnamed):
    # synthesis and repair name most logic cells without hierarchy, so each such cell is given to
    # the unit whose registers and macros its output feeds, cone by cone
    components = {component.name: component for component in design.components}
    sinks = collections.defaultdict(list)
    for net, connections in design.nets.items():
        drivers = []
        loads = []
        for instance, pin in connections:
            component = components.get(instance)
            if component is None:
                continue
            if pin in library.master(component.master).outputs():
                drivers.append(instance)
            else:
                loads.append(instance)
        for driver in drivers:
            sinks[driver].extend(loads)
    label = dict(named)
    for component in design.components:
        if library.master(component.master).is_block():
            label[component.name] = lefdef.top_prefix(component.name)
    open_cells = set(unnamed)
    while open_cells:
        found = {}
        for instance in open_cells:
            votes = collections.Counter(label[sink] for sink in sinks[instance] if sink in label)
            if votes:
                found[instance] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
        open_cells -= set(found)
    for instance in open_cells:
        label[instance] = TOP
    return label


def main():
    parser = argparse.ArgumentParser(description="Cells as placed, by top-level instance, and utilization.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the ASAP7 platform)")
    arguments = parser.parse_args()

    try:
        library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
        design = lefdef.read_def(arguments.def_file, skip=("SPECIALNETS", "VIAS"))
        core = lefdef.core_box(design, library)
    except lefdef.InputError as error:
        print(f"FAIL cell_count: {error}")
        return 2

    named = {}
    unnamed = []
    size = {}
    physical = collections.Counter()
    physical_area = collections.Counter()
    macros = collections.Counter()
    macro_area = 0.0
    unplaced = []
    for component in design.components:
        master = library.masters.get(component.master)
        if master is None or master.width is None:
            print(f"FAIL cell_count: {lefdef.plain_name(component.name)} is a {component.master}, "
                  "which has no SIZE in the LEF files read")
            return 2
        if component.status == "UNPLACED":
            unplaced.append(lefdef.plain_name(component.name))
            continue
        area = master.width * master.height
        if master.is_block():
            macros[component.master] += 1
            macro_area += area
        elif master.is_physical():
            kind = "tap" if master.subkind == "WELLTAP" or master.kind == "ENDCAP" else "fill and decap"
            physical[kind] += 1
            physical_area[kind] += area
        elif master.is_standard():
            size[component.name] = area
            prefix = lefdef.top_prefix(component.name)
            sequential = any(use == "CLOCK" for direction, use in master.pins.values())
            if prefix != TOP or sequential:
                named[component.name] = prefix
            else:
                unnamed.append(component.name)
        else:
            print(f"FAIL cell_count: cannot count {component.master} of LEF class {master.kind}")
            return 2

    if unplaced:
        for name in unplaced[:20]:
            print(f"  not placed: {name}")
        print(f"FAIL cell_count: {len(unplaced)} components are not placed")
        return 1
    if not size:
        print(f"FAIL cell_count: {arguments.def_file} holds no placed standard cells")
        return 2
    try:
        label = attribute(design, library, named, unnamed)
    except lefdef.InputError as error:
        print(f"FAIL cell_count: {error}")
        return 2

    by_name = collections.Counter(named.values())
    cells = collections.Counter(label[name] for name in size)
    area = collections.Counter()
    for name, value in size.items():
        area[label[name]] += value
    total_cells = len(size)
    total_area = sum(size.values())

    core_width = design.um(core[2] - core[0])
    core_height = design.um(core[3] - core[1])
    core_area = core_width * core_height
    die_width = design.um(design.die[2] - design.die[0])
    die_height = design.um(design.die[3] - design.die[1])
    print(f"design {design.name}, die {die_width:.2f} x {die_height:.2f} um, "
          f"core {core_width:.2f} x {core_height:.2f} um = {core_area:.0f} um2")
    print()
    print("Cells named by their hierarchy, and the others given to the unit whose registers they feed:")
    print(f"{'instance':24} {'named':>8} {'given':>8} {'cells':>8} {'area_um2':>10} {'share':>7}")
    for prefix in sorted(cells, key=lambda name: (name == TOP, name)):
        print(f"{prefix:24} {by_name[prefix]:8d} {cells[prefix] - by_name[prefix]:8d} {cells[prefix]:8d} "
              f"{area[prefix]:10.1f} {100.0 * cells[prefix] / total_cells:6.1f}%")
    print(f"{'standard cells':24} {len(named):8d} {len(unnamed):8d} {total_cells:8d} {total_area:10.1f}")
    for kind in ("tap", "fill and decap"):
        print(f"{kind + ' cells':42} {physical[kind]:8d} {physical_area[kind]:10.1f}")
    for name, count in sorted(macros.items()):
        master = library.master(name)
        print(f"{name:42} {count:8d} {count * master.width * master.height:10.1f}")
    print()

    utilization = 100.0 * (total_area + physical_area["tap"] + macro_area) / core_area
    density = 100.0 * (total_area + physical_area["tap"]) / (core_area - macro_area)
    print(f"utilization (standard cells, taps and macros over the core): {utilization:.1f}%")
    print(f"standard-cell density (over the core less the macros): {density:.1f}%")
    print(f"PASS cell_count: {total_cells} standard cells, {sum(macros.values())} macros, "
          f"utilization {utilization:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
