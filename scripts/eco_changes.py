#!/usr/bin/env python3
import argparse
import re
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import lefdef

SKIPPED = ("NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "VIAS")
FILL = re.compile(r"^FILLER")


def placements(path):
    design = lefdef.read_def(path, skip=SKIPPED)
    return {lefdef.plain_name(component.name): (component.master, component.x, component.y, component.orient)
            for component in design.components}


def main():
    parser = argparse.ArgumentParser(description="Instances that an ECO added, removed, resized or moved.")
    parser.add_argument("start", help="DEF of the signed-off layout")
    parser.add_argument("eco", help="DEF of the ECO's layout")
    parser.add_argument("--limit", type=float, required=True, help="largest share of changed instances, percent")
    parser.add_argument("--list", type=int, default=10, help="changed instances listed of each kind")
    parser.add_argument("--cells-only", action="store_true",
                        help="judge only the share without fill, for a target counted on cells")
    arguments = parser.parse_args()

    try:
        start = placements(arguments.start)
        eco = placements(arguments.eco)
    except lefdef.InputError as error:
        print(f"FAIL eco_changes: {error}")
        return 2
    if not start or not eco:
        print("FAIL eco_changes: a layout holds no instances")
        return 2

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    kept = set(start) & set(eco)
    resized = sorted(name for name in kept if start[name][0] != eco[name][0])
    moved = sorted(name for name in kept if start[name][1:] != eco[name][1:])
    changed = set(added) | set(removed) | set(resized) | set(moved)

    # fill outnumbers the cells six to one, so the share is also taken without it
    def is_fill(name):
        return bool(FILL.match((start.get(name) or eco.get(name))[0]))

    cells = [name for name in start if not is_fill(name)]
    changed_cells = [name for name in changed if not is_fill(name)]
    share = 100.0 * len(changed) / len(start)
    share_cells = 100.0 * len(changed_cells) / len(cells)

    print(f"{'kind':<10}{'all':>10}{'without fill':>14}")
    for kind, names in [("added", added), ("removed", removed), ("resized", resized), ("moved", moved)]:
        print(f"{kind:<10}{len(names):>10}{sum(not is_fill(name) for name in names):>14}")
    print(f"{'changed':<10}{len(changed):>10}{len(changed_cells):>14}  (each instance once)")
    print(f"{'total':<10}{len(start):>10}{len(cells):>14}  (signed-off layout)")
    print(f"{'share %':<10}{share:>10.3f}{share_cells:>14.3f}  (limit: under {arguments.limit:g})")
    for kind, names in [("added", added), ("removed", removed), ("resized", resized), ("moved", moved)]:
        for name in names[:arguments.list]:
            before = start.get(name, ("-",))[0]
            after = eco.get(name, ("-",))[0]
            print(f"  {kind} {name} {before} -> {after}")

    share = share_cells if arguments.cells_only else max(share, share_cells)
    if share >= arguments.limit:
        print(f"FAIL eco_changes: {share:.3f} % of the instances changed, against under {arguments.limit:g} %")
        return 1
    print(f"PASS eco_changes: at most {share:.3f} % of the instances changed, against under {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
