import os
import re
import subprocess
import sys

import pya

SETTINGS = ["klayout_tech", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "cells_without_layout"]


def read_settings():
    script = "source flow/settings.tcl\n"
    script += "".join(f'puts "{name}=[join ${name} {{ }}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = dict(line.split("=", 1) for line in result.stdout.splitlines())
    return {name: values[name].split() for name in SETTINGS}


# klayout exits with 0 on sys.exit with a message, so failures print and exit with 1
def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def lef_macros(files):
    names = set()
    for path in files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def gds_cells(files):
    names = set()
    for path in files:
        library = pya.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


settings = read_settings()
top_name = os.environ["TOP"]
lefs = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
empty_allowed = re.compile("|".join(settings["cells_without_layout"]))

# the technology's lef paths count from the folder of the def, so the run names them in full
technology = pya.Technology()
technology.load(settings["klayout_tech"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file}: no cell {top_name}")

# cells of the lef views are emptied and filled from the kit's gds, vias keep their shapes
masters = lef_macros(settings["cell_lefs"] + settings["macro_lefs"])
drawn = gds_cells(settings["cell_gds"])
missing = []
vias = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters:
        if cell.name not in drawn and not empty_allowed.fullmatch(cell.name):
            missing.append(cell.name)
        cell.clear()
    else:
        vias += 1
if missing:
    fail(f"no layout for {len(missing)} cells, first {sorted(missing)[0]}")
if vias == 0:
    fail(f"{def_file}: no vias were read, so the lef views were not found")

for path in settings["cell_gds"]:
    layout.read(path)

# only the design's own tree goes into the gds
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != top_name]
print(f"gds: {len(empty)} cells without layout ({', '.join(sorted(empty))}), {vias} via cells")
stream.write(gds_file)
