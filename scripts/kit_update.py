#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

BANNED_ANY_VT = re.compile(r"^(XOR2x1|XNOR2x1|FAx1)_ASAP7_75t_[A-Z]+$")
RAISED_LAYERS = range(2, 6)
RAISE = 1.08


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_masters(paths):
    masters = set()
    for path in paths:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return masters


# flip-flops are the cells with an ff group, which latches and clock gates lack
def liberty_flops(paths):
    flops = set()
    for path in paths:
        cell = None
        with open_text(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    return flops


# capacitance columns of every table of a raised layer, resistance tables untouched
def raise_rules(source, target):
    metal = None
    scaled = 0
    with open(source) as rules, open(target, "w") as out:
        for line in rules:
            header = re.match(r"Metal (\d+) (\w+)", line)
            if header:
                metal = int(header.group(1))
                table = header.group(2)
                out.write(line)
                continue
            fields = line.split()
            if (metal in RAISED_LAYERS and table != "RESOVER" and len(fields) == 4
                    and not line.startswith(("DIST", "WIDTH", "END"))):
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    out.write(line)
                    continue
                values[1] *= RAISE
                values[2] *= RAISE
                out.write(" ".join(f"{value:g}" for value in values) + "\n")
                scaled += 1
                continue
            out.write(line)
    return scaled


def raise_layer_values(source, target):
    scaled = []
    with open(source) as values, open(target, "w") as out:
        for line in values:
            found = re.match(r"(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)(.*)", line)
            if found and int(found.group(2)) in RAISED_LAYERS:
                line = f"{found.group(1)}{float(found.group(3)) * RAISE:.6E}{found.group(4)}\n"
                scaled.append(f"M{found.group(2)}")
            out.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description="The kit update, derived from the installed kit.")
    parser.add_argument("platform", help="the kit's platform folder")
    parser.add_argument("out", help="folder for the banned cells and the raised wire values")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    cell_lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_*.lef")))
    slvt_libs = sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM", "asap7sc7p5t_SEQ_SLVT_*.lib*")))
    rules = os.path.join(arguments.platform, "rcx_patterns.rules")
    layer_values = os.path.join(arguments.platform, "setRC.tcl")
    missing = [path for path in [rules, layer_values] if not os.path.isfile(path)]
    if not cell_lefs or not slvt_libs or missing:
        print(f"FAIL kit_update: cell LEFs, SLVT sequential Liberty or {missing} not found in {arguments.platform}")
        return 2

    masters = lef_masters(cell_lefs)
    logic = sorted(name for name in masters if BANNED_ANY_VT.match(name))
    flops = sorted(name for name in liberty_flops(slvt_libs) if name.endswith("_SL"))
    for stem in ["XOR2x1", "XNOR2x1", "FAx1"]:
        if not any(name.startswith(stem + "_") for name in logic):
            print(f"FAIL kit_update: the kit has no {stem} cell, so the update cannot be read from it")
            return 2
    if not flops:
        print("FAIL kit_update: no SLVT flip-flop found in the kit's Liberty")
        return 2
    with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as out:
        out.write("\n".join(logic + flops) + "\n")

    scaled_rows = raise_rules(rules, os.path.join(arguments.out, "rcx_patterns.rules"))
    scaled_layers = raise_layer_values(layer_values, os.path.join(arguments.out, "setRC.tcl"))
    if not scaled_rows or scaled_layers != [f"M{layer}" for layer in RAISED_LAYERS]:
        print(f"FAIL kit_update: raised {scaled_rows} rule rows and layers {scaled_layers}, expected M2 to M5")
        return 2

    print(f"banned: {len(logic)} XOR2x1, XNOR2x1 and FAx1 cells, {len(flops)} SLVT flip-flops")
    print(f"raised by {RAISE}: {scaled_rows} capacitance rows of the extraction rules and the layer values of "
          f"{' '.join(scaled_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
