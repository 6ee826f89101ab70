import glob
import gzip
import hashlib
import os
import re


class InputError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def plain_name(name):
    return name.replace("\\", "")


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subkind = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.pin_rects = {}

    def is_block(self):
        return self.kind == "BLOCK"

    def is_physical(self):
        return self.kind == "ENDCAP" or (self.kind == "CORE" and self.subkind in ("WELLTAP", "SPACER"))

    def is_standard(self):
        return self.kind in ("CORE", "ENDCAP")

    def signal_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.routing_layers = []
        self.vias = {}
        self.sites = {}

    def master(self, name):
        found = self.masters.get(name)
        if found is None:
            raise InputError(f"master {name} is in no LEF file read")
        return found

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise InputError(f"layer {layer} is not a routing layer of the technology LEF")
        return self.routing_layers.index(layer) + 1


def default_lef_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set, so the kit's LEF files can't be found (or give --lef)")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {flow_home}/platforms/asap7/lef")
    return files


def read_lefs(paths):
    library = Library()
    for path in paths:
        read_lef(path, library)
    if not library.masters:
        raise InputError("the LEF files hold no MACRO")
    return library


def read_lef(path, library):
    skip_until = None
    master = None
    pin = None
    in_port = False
    port_layer = None
    in_obs = False
    layer = None
    site = None
    via = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skip_until is not None:
                if words[:len(skip_until)] == skip_until:
                    skip_until = None
                continue
            if via is not None:
                if words[0] == "LAYER" and len(words) > 1:
                    library.vias[via].append(words[1].rstrip(";"))
                if words == ["END", via]:
                    via = None
                continue
            if site is not None:
                if words[0] == "SIZE":
                    try:
                        library.sites[site] = (float(words[1]), float(words[3]))
                    except (ValueError, IndexError):
                        raise InputError(f"{path}:{number}: cannot parse: {line.strip()}")
                if words == ["END", site]:
                    site = None
                continue
            if layer is not None:
                if words[:2] == ["TYPE", "ROUTING"] and layer not in library.routing_layers:
                    library.routing_layers.append(layer)
                if words == ["END", layer]:
                    layer = None
                continue
            if master is None:
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                elif words[0] == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif words[0] == "SITE" and len(words) > 1:
                    site = words[1]
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    library.vias[via] = []
                elif words[0] in ("VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    skip_until = ["END", words[1]]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    skip_until = ["END", words[0]]
                elif words[0] == "BEGINEXT":
                    skip_until = ["ENDEXT"]
                continue
            if pin is not None:
                if in_port:
                    if words[0] == "END":
                        in_port = False
                    elif words[0] == "LAYER":
                        port_layer = words[1]
                    elif words[0] == "RECT":
                        try:
                            values = [float(word) for word in words[1:5]]
                        except ValueError:
                            raise InputError(f"{path}:{number}: cannot parse: {line.strip()}")
                        master.pin_rects.setdefault(pin, []).append((port_layer, *values))
                    continue
                if words == ["END", pin]:
                    pin = None
                elif words[0] == "DIRECTION":
                    direction, use = master.pins[pin]
                    master.pins[pin] = (words[1], use)
                elif words[0] == "USE":
                    direction, use = master.pins[pin]
                    master.pins[pin] = (direction, words[1])
                elif words[0] == "PORT":
                    in_port = True
                continue
            if in_obs:
                if words[0] == "END":
                    in_obs = False
                continue
            if words == ["END", master.name]:
                if master.name not in library.masters:
                    library.masters[master.name] = master
                master = None
            elif words[0] == "CLASS":
                master.kind = words[1].rstrip(";")
                if len(words) > 2 and words[2] != ";":
                    master.subkind = words[2].rstrip(";")
            elif words[0] == "SIZE":
                try:
                    master.width = float(words[1])
                    master.height = float(words[3])
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: cannot parse: {line.strip()}")
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ("", "SIGNAL")
            elif words[0] == "OBS":
                in_obs = True
    if master is not None or pin is not None:
        raise InputError(f"{path}: ends inside a MACRO")


# placed design

SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS",
            "COMPONENTMASKSHIFT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"[^"]*"|\S+')


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.use = "SIGNAL"
        self.direction = None
        self.ports = []


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self.blockages = []

    def um(self, value):
        return value / self.dbu


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_def(path, skip=()):
    design = Design(path)
    lines = []
    skipping = None
    with open_text(path) as handle:
        for line in handle:
            if skipping is not None:
                if line.split() == ["END", skipping]:
                    skipping = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in skip and words[0] in SECTIONS:
                skipping = words[0]
                continue
            lines.append(line)
    if skipping is not None:
        raise InputError(f"{path}: ends inside {skipping}")
    tokens = TOKEN.findall("".join(lines))
    if not tokens:
        raise InputError(f"{path}: no DEF statements")
    position = 0
    section = None
    declared = 0
    counted = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position >= len(tokens):
            raise InputError(f"{path}: statement without ';' from '{' '.join(tokens[start:start + 6])}'")
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        word = tokens[position]
        if section is not None:
            if word == "END":
                if position + 1 >= len(tokens) or tokens[position + 1] != section:
                    raise InputError(f"{path}: section {section} is not closed")
                if section in ("COMPONENTS", "PINS", "NETS") and counted != declared:
                    raise InputError(f"{path}: {section} declares {declared} items and holds {counted}")
                position += 2
                section = None
                continue
            items = statement()
            if not items or items[0] != "-":
                raise InputError(f"{path}: cannot parse in {section}: {' '.join(items[:8])}")
            counted += 1
            try:
                if section == "COMPONENTS":
                    design.components.append(parse_component(items))
                elif section == "PINS":
                    design.pins.append(parse_pin(items))
                elif section == "NETS":
                    name, connections, layers, use = parse_net(items)
                    design.nets[name] = connections
                    if layers:
                        design.net_layers[name] = (use, layers)
                elif section == "SPECIALNETS":
                    name, connections, layers, use = parse_net(items)
                    design.special_layers[name] = (use, layers)
                elif section == "BLOCKAGES":
                    design.blockages.append(parse_blockage(items))
            except (ValueError, IndexError, KeyError):
                raise InputError(f"{path}: cannot parse in {section}: {' '.join(items[:12])}")
            continue
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "DESIGN":
            position += 2
            break
        if word == "BEGINEXT":
            while position < len(tokens) and tokens[position] != "ENDEXT":
                position += 1
            position += 1
            continue
        if word == "PROPERTYDEFINITIONS":
            while position + 1 < len(tokens) and tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                position += 1
            position += 2
            continue
        items = statement()
        keyword = items[0] if items else ""
        try:
            if keyword in SECTIONS:
                section = keyword
                declared = int(items[1]) if len(items) > 1 else 0
                counted = 0
            elif keyword == "DESIGN":
                design.name = items[1]
            elif keyword == "UNITS":
                design.dbu = int(items[3])
            elif keyword == "DIEAREA":
                points = numbers_in(items[1:])
                xs = points[0::2]
                ys = points[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                design.rows.append(parse_row(items))
            elif keyword not in STATEMENTS:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}: cannot parse: {' '.join(items[:10])}")
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if design.dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise InputError(f"{path}: no DIEAREA")
    return design


def numbers_in(items):
    return [int(item) for item in items if item not in ("(", ")")]


def parse_row(items):
    x = int(items[3])
    y = int(items[4])
    count_x = 1
    count_y = 1
    step_x = 0
    step_y = 0
    if "DO" in items:
        at = items.index("DO")
        count_x = int(items[at + 1])
        count_y = int(items[at + 3])
        if "STEP" in items:
            at = items.index("STEP")
            step_x = int(items[at + 1])
            step_y = int(items[at + 2])
    return {"name": items[1], "site": items[2], "x": x, "y": y, "orient": items[5],
            "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y}


def parse_component(items):
    component = Component(items[1], items[2])
    at = 3
    while at < len(items):
        if items[at] != "+":
            raise ValueError
        keyword = items[at + 1]
        at += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            component.status = keyword
            if items[at] != "(" or items[at + 3] != ")":
                raise ValueError
            component.x = int(items[at + 1])
            component.y = int(items[at + 2])
            component.orient = items[at + 4]
            if component.orient not in ORIENTATIONS:
                raise ValueError
            at += 5
        elif keyword == "UNPLACED":
            component.status = "UNPLACED"
        elif keyword == "HALO":
            if items[at] == "SOFT":
                at += 1
            component.halo = tuple(int(value) for value in items[at:at + 4])
            at += 4
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            at += 1
        elif keyword == "ROUTEHALO":
            at += 3
        elif keyword == "PROPERTY":
            while at < len(items) and items[at] != "+":
                at += 1
        else:
            raise ValueError
    return component


def parse_pin(items):
    pin = Pin(items[1])
    port = None
    at = 2
    while at < len(items):
        if items[at] != "+":
            raise ValueError
        keyword = items[at + 1]
        at += 2
        if keyword == "NET":
            pin.net = items[at]
            at += 1
        elif keyword == "DIRECTION":
            pin.direction = items[at]
            at += 1
        elif keyword == "USE":
            pin.use = items[at]
            at += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"rects": [], "placed": None}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"rects": [], "placed": None}
                pin.ports.append(port)
            layer = items[at]
            at += 1
            while items[at] != "(":
                at += 2 if items[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            x1, y1 = int(items[at + 1]), int(items[at + 2])
            x2, y2 = int(items[at + 5]), int(items[at + 6])
            port["rects"].append((layer, x1, y1, x2, y2))
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"rects": [], "placed": None}
                pin.ports.append(port)
            if items[at] != "(" or items[at + 3] != ")" or items[at + 4] not in ORIENTATIONS:
                raise ValueError
            port["placed"] = (int(items[at + 1]), int(items[at + 2]), items[at + 4])
            at += 5
        elif keyword in ("POLYGON", "VIA", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                         "ANTENNAPINMAXCUTCAR", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while at < len(items) and items[at] != "+":
                at += 1
        else:
            raise ValueError
    return pin


def parse_net(items):
    name = items[1]
    connections = []
    at = 2
    while at < len(items) and items[at] == "(":
        close = items.index(")", at)
        group = items[at + 1:close]
        if len(group) < 2:
            raise ValueError
        connections.append((group[0], group[1]))
        at = close + 1
    layers = set()
    use = "SIGNAL"
    while at < len(items):
        word = items[at]
        following = items[at + 1] if at + 1 < len(items) else ""
        if word == "+" and following in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layers.add(items[at + 2])
        elif word == "+" and following == "SHIELD":
            layers.add(items[at + 3])
        elif word == "NEW":
            layers.add(following)
        elif word == "+" and following == "USE":
            use = items[at + 2]
        at += 1
    return name, connections, layers, use


def parse_blockage(items):
    kind = items[1]
    soft = False
    rects = []
    layer = None
    at = 2
    if kind == "LAYER":
        layer = items[2]
        at = 3
    elif kind != "PLACEMENT":
        raise ValueError
    while at < len(items):
        word = items[at]
        if word == "+" and items[at + 1] == "SOFT":
            soft = True
            at += 2
        elif word == "+" and items[at + 1] == "PARTIAL":
            soft = True
            at += 3
        elif word == "+" and items[at + 1] in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            at += 3
        elif word == "+":
            at += 2
        elif word == "RECT":
            values = numbers_in(items[at + 1:at + 9])
            rects.append((min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
            at += 9
        elif word == "POLYGON":
            at += 1
            points = []
            while at < len(items) and items[at] == "(":
                points.extend(numbers_in(items[at:at + 4]))
                at += 4
            xs = points[0::2]
            ys = points[1::2]
            rects.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            raise ValueError
    return {"kind": kind, "soft": soft, "layer": layer, "rects": rects}


def component_box(design, library, component):
    master = library.master(component.master)
    width = round(master.width * design.dbu)
    height = round(master.height * design.dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(design, library):
    if not design.rows:
        raise InputError(f"{design.path}: no ROW statements, so the core is unknown")
    x2 = None
    y2 = None
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise InputError(f"site {row['site']} is in no LEF file read")
        width = round(site[0] * design.dbu)
        height = round(site[1] * design.dbu)
        right = row["x"] + max(row["step_x"], width) * (row["count_x"] - 1) + width
        top = row["y"] + max(row["step_y"], height) * (row["count_y"] - 1) + height
        x2 = right if x2 is None else max(x2, right)
        y2 = top if y2 is None else max(y2, top)
    x1 = min(row["x"] for row in design.rows)
    y1 = min(row["y"] for row in design.rows)
    return x1, y1, x2, y2


def top_prefix(name):
    name = plain_name(name)
    cut = len(name)
    for separator in (".", "/"):
        at = name.find(separator)
        if at > 0:
            cut = min(cut, at)
    if cut == len(name):
        return "(top)"
    return name[:cut]


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "specparam", "genvar", "integer", "timescale"}


def read_verilog_cells(path, top=None):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = VERILOG_TOKEN.findall(text)
    if not tokens:
        raise InputError(f"{path}: no Verilog statements")
    modules = {}
    current = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if current is None:
            if word != "module":
                raise InputError(f"{path}: cannot parse outside a module near '{' '.join(tokens[position:position + 6])}'")
            name = plain_name(tokens[position + 1])
            current = []
            modules[name] = current
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
            continue
        if word == "endmodule":
            current = None
            position += 1
            continue
        start = position
        depth = 0
        while position < len(tokens) and not (tokens[position] == ";" and depth == 0):
            if tokens[position] in ("(", "{", "["):
                depth += 1
            elif tokens[position] in (")", "}", "]"):
                depth -= 1
            position += 1
        if position >= len(tokens):
            raise InputError(f"{path}: statement without ';' near '{' '.join(tokens[start:start + 6])}'")
        items = tokens[start:position]
        position += 1
        if not items or items[0] in DECLARATIONS:
            continue
        try:
            current.extend(parse_instances(items))
        except (ValueError, IndexError):
            raise InputError(f"{path}: cannot parse: {' '.join(items[:10])}")
    if current is not None:
        raise InputError(f"{path}: ends inside a module")
    if not modules:
        raise InputError(f"{path}: no module")
    return flatten(modules, top, path)


def skip_group(items, at):
    opening = items[at]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    while True:
        if items[at] == opening:
            depth += 1
        elif items[at] == closing:
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def parse_instances(items):
    master = plain_name(items[0])
    if not re.match(r"[A-Za-z_\\]", items[0]):
        raise ValueError
    at = 1
    if items[at] == "#":
        at = skip_group(items, at + 1)
    found = []
    while at < len(items):
        name = plain_name(items[at])
        if not re.match(r"[A-Za-z_\\]", items[at]):
            raise ValueError
        at += 1
        if items[at] == "[":
            at = skip_group(items, at)
        if items[at] != "(":
            raise ValueError
        at = skip_group(items, at)
        found.append((master, name))
        if at < len(items):
            if items[at] != ",":
                raise ValueError
            at += 1
    if not found:
        raise ValueError
    return found


def flatten(modules, top, path):
    if top is None:
        used = {master for cells in modules.values() for master, name in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{path}: cannot tell the top module among {', '.join(tops) or 'none'}")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    leaves = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise InputError(f"{path}: module hierarchy too deep at {module}")
        for master, name in modules[module]:
            if master in modules:
                walk(master, prefix + name + "/", depth + 1)
            else:
                leaves.append((master, prefix + name))

    walk(top, "", 0)
    return leaves


def read_cells(path, top=None):
    if path.endswith(".def") or path.endswith(".def.gz"):
        design = read_def(path, skip=("NETS", "SPECIALNETS", "PINS", "BLOCKAGES", "VIAS"))
        return [(component.master, plain_name(component.name)) for component in design.components]
    if path.endswith(".v") or path.endswith(".v.gz") or path.endswith(".sv"):
        return read_verilog_cells(path, top)
    raise InputError(f"{path}: neither a DEF (.def) nor a Verilog netlist (.v)")


# wiring of a routed design, read line by line, with each net's shapes kept as a count and a
# digest per layer

class NetWiring:
    def __init__(self, connections, use, layers):
        self.connections = connections
        self.use = use
        self.layers = layers


class Wiring:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = {}
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.special_nets = {}
        self.sections = set()


def def_statements(path):
    section = None
    declared = 0
    counted = 0
    block = None
    pending = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = TOKEN.findall(line)
            if not tokens or tokens[0].startswith("#"):
                continue
            if block is not None:
                if tokens[:2] == ["END", block] or (block == "BEGINEXT" and tokens[0] == "ENDEXT"):
                    block = None
                continue
            if not pending:
                if tokens[0] == "END" and len(tokens) == 2:
                    if tokens[1] == "DESIGN" and section is None:
                        return
                    if tokens[1] != section:
                        raise InputError(f"{path}:{number}: END {tokens[1]} outside that section")
                    if counted != declared:
                        raise InputError(f"{path}: {section} declares {declared} items and holds {counted}")
                    yield "END", [section]
                    section = None
                    continue
                if section is None and tokens[0] in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                    block = tokens[0]
                    continue
            pending.extend(tokens)
            if ";" not in tokens:
                continue
            while ";" in pending:
                at = pending.index(";")
                items = pending[:at]
                pending = pending[at + 1:]
                if section is None and items and items[0] in SECTIONS:
                    section = items[0]
                    try:
                        declared = int(items[1]) if len(items) > 1 else 0
                    except ValueError:
                        raise InputError(f"{path}:{number}: cannot parse: {' '.join(items[:4])}")
                    counted = 0
                    yield "BEGIN", [section]
                    continue
                if section is not None:
                    if not items or items[0] != "-":
                        raise InputError(f"{path}:{number}: cannot parse in {section}: {' '.join(items[:8])}")
                    counted += 1
                yield section, items
    raise InputError(f"{path}: ends without END DESIGN")


def via_layers(items):
    layers = []
    at = 2
    while at < len(items):
        if items[at] == "+" and items[at + 1] == "LAYERS":
            layers.extend(items[at + 2:at + 5])
            at += 5
        elif items[at] == "+" and items[at + 1] in ("RECT", "POLYGON"):
            if items[at + 2] not in layers:
                layers.append(items[at + 2])
            at += 3
        else:
            at += 1
    return layers


def statement_digest(items):
    return hashlib.blake2b(" ".join(items).encode(), digest_size=16).hexdigest()


class Shapes:
    def __init__(self, wiring, library, net):
        self.wiring = wiring
        self.library = library
        self.net = net
        self.by_layer = {}

    def add(self, layer, shape):
        self.by_layer.setdefault(layer, []).append(shape)

    def via(self, name, x, y, extra):
        found = self.wiring.vias.get(name)
        if found is not None:
            layers, digest = found
        elif name in self.library.vias:
            layers, digest = self.library.vias[name], ""
        else:
            raise InputError(f"{self.wiring.path}: net {self.net} uses via {name}, which neither the DEF "
                             "nor the LEF files define")
        for layer in layers:
            self.add(layer, ("via", name, digest, x, y) + tuple(extra))
        return [layer for layer in layers if layer in self.library.routing_layers]

    def digests(self, rule):
        result = {}
        for layer, shapes in self.by_layer.items():
            shapes.sort(key=repr)
            text = repr((rule, shapes))
            result[layer] = (len(shapes), hashlib.blake2b(text.encode(), digest_size=16).hexdigest())
        return result


def read_point(items, at, previous):
    # ( x y [extension] ), where * repeats the previous coordinate
    close = items.index(")", at)
    values = items[at + 1:close]
    if len(values) not in (2, 3):
        raise ValueError
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


PATH_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}


def read_path(items, at, special, shapes):
    # from the layer after ROUTED, FIXED, COVER or NOSHIELD up to the next '+' or the end
    while True:
        layer = items[at]
        at += 1
        width = None
        if special:
            width = int(items[at])
            at += 1
        options = []
        while at < len(items):
            if items[at] == "+" and items[at + 1] in ("SHAPE", "STYLE", "MASK"):
                options.extend(items[at + 1:at + 3])
                at += 3
            elif items[at] in PATH_OPTIONS:
                count = PATH_OPTIONS[items[at]]
                options.extend(items[at:at + 1 + count])
                at += 1 + count
            else:
                break
        options = tuple(options)
        previous = None
        mask = None
        virtual = False
        while at < len(items):
            word = items[at]
            if word == "(":
                point, at = read_point(items, at, previous)
                if previous is not None and not virtual:
                    ends = sorted([previous, point], key=lambda end: (end[0], end[1], end[2] or 0))
                    shapes.add(layer, ("wire", width, options, mask, ends[0], ends[1]))
                previous = point
                mask = None
                virtual = False
            elif word == "MASK":
                mask = items[at + 1]
                at += 2
            elif word == "VIRTUAL":
                virtual = True
                at += 1
            elif word == "RECT":
                if previous is None or items[at + 1] != "(" or items[at + 6] != ")":
                    raise ValueError
                dx1, dy1, dx2, dy2 = (int(value) for value in items[at + 2:at + 6])
                shapes.add(layer, ("rect", mask, previous[0] + dx1, previous[1] + dy1,
                                   previous[0] + dx2, previous[1] + dy2))
                mask = None
                at += 7
            elif word == "NEW" or word == "+":
                break
            else:
                if previous is None:
                    raise ValueError
                extra = [mask]
                at += 1
                if at < len(items) and items[at] in ORIENTATIONS:
                    extra.append(items[at])
                    at += 1
                if at < len(items) and items[at] == "DO":
                    extra.extend(items[at:at + 7])
                    at += 7
                metals = shapes.via(word, previous[0], previous[1], extra)
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                mask = None
        if at < len(items) and items[at] == "NEW":
            at += 1
            continue
        return at


NET_SKIPPED = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
               "FREQUENCY": 1, "VOLTAGE": 1, "XTALK": 1, "FIXEDBUMP": 0, "SHIELDNET": 1}


def read_net_wiring(wiring, library, items, special):
    name = items[1]
    connections = []
    at = 2
    while at < len(items) and items[at] == "(":
        close = items.index(")", at)
        group = items[at + 1:close]
        if len(group) < 2:
            raise ValueError
        connections.append((group[0], group[1]))
        at = close + 1
    shapes = Shapes(wiring, library, plain_name(name))
    use = "SIGNAL"
    rule = None
    while at < len(items):
        if items[at] != "+":
            raise ValueError
        keyword = items[at + 1]
        at += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = read_path(items, at, special, shapes)
        elif keyword == "SHIELD":
            at = read_path(items, at + 1, special, shapes)
        elif keyword == "NONDEFAULTRULE":
            rule = wiring.rules.get(items[at], items[at])
            at += 1
        elif keyword == "RECT" and special:
            layer = items[at]
            at += 1
            if items[at] in ("+", "MASK"):
                at += 3 if items[at] == "+" else 2
            first, at = read_point(items, at, None)
            second, at = read_point(items, at, first)
            shapes.add(layer, ("rect", None, min(first[0], second[0]), min(first[1], second[1]),
                               max(first[0], second[0]), max(first[1], second[1])))
        elif keyword == "POLYGON" and special:
            layer = items[at]
            at += 1
            points = []
            previous = None
            while at < len(items) and items[at] == "(":
                previous, at = read_point(items, at, previous)
                points.append(previous)
            shapes.add(layer, ("polygon", tuple(points)))
        elif keyword == "VIA" and special:
            via = items[at]
            at += 1
            extra = [None]
            if items[at] in ORIENTATIONS:
                extra.append(items[at])
                at += 1
            previous = None
            while at < len(items) and items[at] == "(":
                previous, at = read_point(items, at, previous)
                shapes.via(via, previous[0], previous[1], extra)
        elif keyword == "PROPERTY":
            while at < len(items) and items[at] != "+":
                at += 1
        elif keyword in NET_SKIPPED:
            if keyword == "USE":
                use = items[at]
            at += NET_SKIPPED[keyword]
        else:
            raise ValueError
    return name, NetWiring(tuple(sorted(connections)), use, shapes.digests(rule))


def read_wiring(path, library):
    wiring = Wiring(path)
    for section, items in def_statements(path):
        if section in ("BEGIN", "END"):
            wiring.sections.add(items[0])
            continue
        try:
            if section is None:
                keyword = items[0] if items else ""
                if keyword == "DESIGN":
                    wiring.name = items[1]
                elif keyword == "UNITS":
                    wiring.dbu = int(items[3])
                elif keyword == "DIEAREA":
                    wiring.die = tuple(items[1:])
                elif keyword == "ROW":
                    wiring.rows[items[1]] = tuple(items[2:])
                elif keyword not in STATEMENTS:
                    raise ValueError
            elif section == "COMPONENTS":
                component = parse_component(items)
                wiring.components[component.name] = component
            elif section == "PINS":
                wiring.pins[items[1]] = tuple(items[2:])
            elif section == "VIAS":
                wiring.vias[items[1]] = (via_layers(items), statement_digest(items))
            elif section == "NONDEFAULTRULES":
                wiring.rules[items[1]] = statement_digest(items)
            elif section == "NETS":
                name, net = read_net_wiring(wiring, library, items, False)
                wiring.nets[name] = net
            elif section == "SPECIALNETS":
                name, net = read_net_wiring(wiring, library, items, True)
                wiring.special_nets[name] = net
        except (ValueError, IndexError, KeyError):
            raise InputError(f"{path}: cannot parse in {section or 'the header'}: {' '.join(items[:12])}")
    if wiring.dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if wiring.die is None:
        raise InputError(f"{path}: no DIEAREA")
    return wiring
