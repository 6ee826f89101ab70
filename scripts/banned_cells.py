#!/usr/bin/env python3
import argparse
import re
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import lefdef

# XOR2x1, XNOR2x1 and FAx1 in every Vt, and every SLVT flip-flop and latch
BANNED_ANY_VT = re.compile(r"^(XOR2x1|XNOR2x1|FAx1)_ASAP7_75t_[A-Z]+$")
BANNED_SLVT = re.compile(r"^(DFF|DFH|SDF|DHL|DLL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_SL$")


def main():
    parser = argparse.ArgumentParser(description="Instances of the cells that the kit update bans.")
    parser.add_argument("design", help="placed DEF or Verilog netlist")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    arguments = parser.parse_args()

    try:
        library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
        cells = lefdef.read_cells(arguments.design, arguments.top)
    except lefdef.InputError as error:
        print(f"FAIL banned_cells: {error}")
        return 2
    if not cells:
        print(f"FAIL banned_cells: {arguments.design} holds no instances")
        return 2

    banned = sorted(name for name in library.masters
                    if BANNED_ANY_VT.match(name) or BANNED_SLVT.match(name))
    if not banned:
        print("FAIL banned_cells: the LEF files name none of the banned cells, so the list is wrong")
        return 2
    print(f"banned masters ({len(banned)}): {' '.join(banned)}")

    banned = set(banned)
    offenders = [(instance, master) for master, instance in cells if master in banned]
    for instance, master in offenders:
        print(f"  {instance} {master}")

    if offenders:
        print(f"FAIL banned_cells: {len(offenders)} of {len(cells)} instances use a banned master")
        return 1
    print(f"PASS banned_cells: none of {len(cells)} instances uses a banned master")
    return 0


if __name__ == "__main__":
    sys.exit(main())
