#!/usr/bin/env python3
import argparse
import re
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import lefdef

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
    parser.add_argument("design", help="placed DEF or Verilog netlist")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
        cells = lefdef.read_cells(arguments.design, arguments.top)
    except lefdef.InputError as error:
        print(f"FAIL vt_share: {error}")
        return 2

    counts = {name: 0 for name in VT_NAMES.values()}
    physical = 0
    blocks = 0
    for master_name, instance in cells:
        master = library.masters.get(master_name)
        if master is None:
            print(f"FAIL vt_share: {instance} is a {master_name}, which is in no LEF file read")
            return 2
        if master.is_block():
            blocks += 1
            continue
        if master.is_physical():
            physical += 1
            continue
        match = re.search(r"_ASAP7_75t_(SRAM|SL|R|L)$", master_name)
        if match is None:
            print(f"FAIL vt_share: cannot tell the Vt of {master_name} ({instance})")
            return 2
        counts[VT_NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_share: {arguments.design} holds no standard cells")
        return 2
    print(f"{arguments.design}")
    print(f"{'Vt':6} {'cells':>8} {'share':>7}")
    for name, count in counts.items():
        print(f"{name:6} {count:8d} {100.0 * count / total:6.2f}%")
    print(f"{'total':6} {total:8d}   (not counted: {physical} tap, fill and decap cells, {blocks} macros)")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.2f}% of {total} standard cells, limit {arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
