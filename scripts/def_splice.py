#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# no bytecode in the checkout
sys.dont_write_bytecode = True

import lefdef

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = path
        self.before = []
        self.count = None
        self.nets = collections.OrderedDict()
        self.after = []
        self.vias = {}


def read_layout(path):
    layout = Layout(path)
    with lefdef.open_text(path) as handle:
        lines = handle.read().split("\n")
    at = 0
    while at < len(lines) and lines[at].split()[:1] != ["NETS"]:
        at += 1
    if at == len(lines):
        raise lefdef.InputError(f"{path}: no NETS section")
    layout.before = lines[:at]
    layout.count = lines[at]
    at += 1
    while True:
        if at == len(lines):
            raise lefdef.InputError(f"{path}: NETS is not closed")
        words = lines[at].split()
        if words == ["END", "NETS"]:
            break
        if words[:1] != ["-"] or len(words) < 2:
            raise lefdef.InputError(f"{path}:{at + 1}: cannot parse in NETS: {lines[at].strip()[:80]}")
        first = at
        while lines[at].split()[-1:] != [";"]:
            at += 1
            if at == len(lines) or lines[at].split()[:1] == ["-"]:
                raise lefdef.InputError(f"{path}:{first + 1}: net {words[1]} does not end with ';'")
        if words[1] in layout.nets:
            raise lefdef.InputError(f"{path}:{first + 1}: net {words[1]} is given twice")
        layout.nets[words[1]] = lines[first:at + 1]
        at += 1
    layout.after = lines[at:]
    layout.vias = read_vias(layout.before, path)
    return layout


# the layers of each via that the def defines, from its layer list or its shapes
def read_vias(lines, path):
    vias = {}
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif words == ["END", "VIAS"]:
            inside = False
        elif inside:
            text.append(line)
    for item in " ".join(text).split(";"):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise lefdef.InputError(f"{path}: cannot parse in VIAS: {item.strip()[:80]}")
        layers = []
        for at, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[at + 1:at + 4])
            elif word == "RECT" and words[at + 1] not in layers:
                layers.append(words[at + 1])
        if not layers:
            raise lefdef.InputError(f"{path}: via {words[1]} has no layers")
        vias[words[1]] = layers
    return vias


class Technology:
    def __init__(self):
        self.kinds = {}
        self.order = []
        self.vias = {}


def read_technology(path):
    technology = Technology()
    layer = None
    via = None
    definitions = False
    with lefdef.open_text(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif layer is None and via is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[0] == "LAYER" and len(words) > 1:
                    layer = words[1]
                    technology.order.append(layer)
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    technology.vias[via] = []
            elif layer is not None:
                if words[0] == "TYPE" and layer not in technology.kinds:
                    technology.kinds[layer] = words[1]
                elif words == ["END", layer]:
                    layer = None
            else:
                if words[0] == "LAYER":
                    technology.vias[via].append(words[1])
                elif words == ["END", via]:
                    via = None
    if not technology.vias or "CUT" not in technology.kinds.values():
        raise lefdef.InputError(f"{path}: no vias or cut layers, so it is no technology LEF")
    return technology


def entry_tokens(lines):
    return " ".join(lines).split()


def split_entry(lines):
    tokens = entry_tokens(lines)
    if tokens[-1] != ";":
        raise ValueError
    tokens = tokens[:-1]
    start = None
    for at in range(len(tokens) - 1):
        if tokens[at] == "+" and tokens[at + 1] in ROUTING:
            start = at
            break
    if start is None:
        return tokens, []
    end = start + 2
    while end < len(tokens) and tokens[end] != "+":
        end += 1
    return tokens[:start] + tokens[end:], tokens[start:end]


def routed_wiring_lines(lines, routing):
    for at, line in enumerate(lines):
        if line.split()[:2] == routing[:2]:
            if entry_tokens(lines[at:]) == routing + [";"]:
                return lines[at:]
            return None
    return None


def connections(tokens):
    return collections.Counter(CONNECTION.findall(" ".join(tokens)))


# shapes of a net's wiring: path segments and patches on their layer, vias at their point
def wiring_shapes(routing, layout, technology):
    shapes = []
    at = 0
    layer = None
    point = None

    def coordinate(word, previous):
        if word == "*":
            if previous is None:
                raise ValueError
            return previous
        return int(word)

    while at < len(routing):
        word = routing[at]
        if word == "+" or word == "NEW":
            at += 1
            if word == "+":
                at += 1
                if routing[at - 1] == "SHIELD":
                    at += 1
            layer = routing[at]
            point = None
            at += 1
            while at < len(routing) and routing[at] in ("TAPER", "TAPERRULE", "STYLE"):
                at += 1 if routing[at] == "TAPER" else 2
        elif word == "(":
            close = routing.index(")", at)
            values = routing[at + 1:close]
            x = coordinate(values[0], point[0] if point else None)
            y = coordinate(values[1], point[1] if point else None)
            extension = values[2] if len(values) > 2 else None
            if point is not None:
                shapes.append((layer, "wire", *sorted([point, (x, y, extension)], key=str)))
            point = (x, y, extension)
            at = close + 1
        elif word == "VIRTUAL":
            point = None
            at += 1
        elif word == "MASK":
            at += 2
        elif word == "RECT":
            close = routing.index(")", at)
            shapes.append((layer, "patch", point[:2], tuple(int(value) for value in routing[at + 2:close])))
            at = close + 1
        else:
            layers = layout.vias.get(word) or technology.vias.get(word)
            if not layers or point is None:
                raise lefdef.InputError(f"{layout.path}: via {word} is defined in neither the def nor the LEF")
            for via_layer in layers:
                shapes.append((via_layer, "via", point[:2], word))
            if layer in layers:
                others = [name for name in layers if name != layer and technology.kinds.get(name) == "ROUTING"]
                if others:
                    layer = others[0]
            at += 1
    return shapes


def layer_shapes(layout, names, technology):
    shapes = collections.Counter()
    for name in names:
        if name in layout.nets:
            head, routing = split_entry(layout.nets[name])
            shapes.update(wiring_shapes(routing, layout, technology))
    return shapes


# every line outside the changed nets as it was, and the changed nets with the same connections
# unless the comparison is against the layout before the edit
def compare(before, after, changed, edited):
    faults = []
    if len(before.before) != len(after.before):
        faults.append(f"{len(before.before)} lines before NETS become {len(after.before)}")
    for number, (old, new) in enumerate(zip(before.before, after.before), 1):
        if old != new:
            faults.append(f"line {number} before NETS differs: {old.strip()[:60]} | {new.strip()[:60]}")
            break
    if before.after != after.after:
        faults.append("the lines after NETS differ")
    if edited and before.count != after.count:
        faults.append(f"NETS count {before.count.strip()} becomes {after.count.strip()}")

    held = [name for name in before.nets if name not in changed]
    missing = [name for name in held if name not in after.nets]
    if missing:
        faults.append(f"{len(missing)} held nets are gone, first {missing[0]}")
    added = [name for name in after.nets if name not in before.nets and name not in changed]
    if added:
        faults.append(f"{len(added)} nets that are not on the list were added, first {added[0]}")
    differing = [name for name in held if name in after.nets and before.nets[name] != after.nets[name]]
    if differing:
        faults.append(f"{len(differing)} held nets differ, first {differing[0]}")
    if edited and [name for name in before.nets] != [name for name in after.nets]:
        faults.append("the nets are in another order")

    for name in changed:
        if edited and (name not in before.nets or name not in after.nets):
            faults.append(f"changed net {name} is missing")
            continue
        old_head, old_routing = split_entry(before.nets[name]) if name in before.nets else ([], [])
        new_head, new_routing = split_entry(after.nets[name]) if name in after.nets else ([], [])
        if edited:
            if old_routing:
                faults.append(f"changed net {name} had wiring in the edited def")
            if old_head != new_head:
                faults.append(f"changed net {name}: its connections or properties differ")
        pins = sum(connections(new_head).values())
        if pins > 1 and not new_routing:
            faults.append(f"changed net {name} has {pins} pins and no wiring")
    return faults


def report_layers(before, after, changed, technology):
    old = layer_shapes(before, changed, technology)
    new = layer_shapes(after, changed, technology)
    order = {name: at for at, name in enumerate(technology.order)}
    layers = sorted({shape[0] for shape in old} | {shape[0] for shape in new},
                    key=lambda name: order.get(name, len(order)))
    print(f"{'layer':<8}{'kind':<9}{'shapes before':>15}{'shapes after':>14}  mask")
    changed_layers = []
    for layer in layers:
        old_here = collections.Counter({shape: count for shape, count in old.items() if shape[0] == layer})
        new_here = collections.Counter({shape: count for shape, count in new.items() if shape[0] == layer})
        differs = old_here != new_here
        if differs:
            changed_layers.append(layer)
        kind = "cut" if technology.kinds.get(layer) == "CUT" else "metal"
        print(f"{layer:<8}{kind:<9}{sum(old_here.values()):>15}{sum(new_here.values()):>14}  "
              f"{'changed' if differs else 'same'}")
    return changed_layers


def read_names(path):
    with lefdef.open_text(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if len(set(names)) != len(names):
        raise lefdef.InputError(f"{path}: a net is listed twice")
    return names


def splice(arguments):
    edited = read_layout(arguments.edited)
    routed = read_layout(arguments.routed)
    changed = read_names(arguments.nets)
    technology = read_technology(arguments.lef)

    lines = []
    spliced = 0
    for name, entry in edited.nets.items():
        if name not in changed:
            lines.extend(entry)
            continue
        if name not in routed.nets:
            raise lefdef.InputError(f"{arguments.routed}: no net {name}")
        head, old_routing = split_entry(entry)
        routed_head, routing = split_entry(routed.nets[name])
        if old_routing:
            raise lefdef.InputError(f"{arguments.edited}: changed net {name} still has wiring")
        if connections(head) != connections(routed_head):
            raise lefdef.InputError(f"net {name} has other connections in the routed def")
        if not routing:
            lines.extend(entry)
            continue
        for word in routing:
            if word in routed.vias and word not in edited.vias and word not in technology.vias:
                raise lefdef.InputError(f"the router made via {word}, which the edited def does not define")

        # the wiring's own lines as the router's session wrote them, behind the edited net's head
        wiring = routed_wiring_lines(routed.nets[name], routing)
        if wiring is None:
            raise lefdef.InputError(f"{arguments.routed}: the wiring of net {name} is not on lines of its own")
        lines.extend(entry[:-1] + [entry[-1].rstrip()[:-1].rstrip()] + wiring)
        spliced += 1
    missing = [name for name in changed if name not in edited.nets]
    if missing:
        raise lefdef.InputError(f"{arguments.edited}: no changed net {missing[0]}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(edited.before + [edited.count] + lines + edited.after))
    print(f"splice: wiring of {spliced} of {len(changed)} changed nets written to {arguments.out}")
    return check(arguments.edited, arguments.out, changed, technology, True)


def check(before_path, after_path, changed, technology, edited):
    before = read_layout(before_path)
    after = read_layout(after_path)
    faults = compare(before, after, changed, edited)
    changed_layers = report_layers(before, after, changed, technology)
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL def_splice: {after_path} differs from {before_path} outside the wiring of the changed nets "
              f"({len(faults)} {'fault' if len(faults) == 1 else 'faults'})")
        return 1
    print(f"PASS def_splice: {after_path} equals {before_path} outside the changed nets, whose wiring changes "
          f"{', '.join(changed_layers) or 'no layer'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Wiring of changed nets spliced into an edited DEF, and the "
                                     "comparison of two DEF files outside the changed nets.")
    commands = parser.add_subparsers(dest="command", required=True)
    spliced = commands.add_parser("splice", help="the routed wiring of the changed nets put into the edited DEF")
    spliced.add_argument("edited", help="edited DEF, without wiring on the changed nets")
    spliced.add_argument("routed", help="DEF of the routing session")
    spliced.add_argument("nets", help="changed nets, one a line")
    spliced.add_argument("out", help="DEF to write")
    spliced.add_argument("--lef", required=True, help="technology LEF, for its vias and layers")
    compared = commands.add_parser("compare", help="two DEF files compared outside the changed nets")
    compared.add_argument("before")
    compared.add_argument("after")
    compared.add_argument("nets", help="changed nets, one a line")
    compared.add_argument("--lef", required=True, help="technology LEF, for its vias and layers")
    compared.add_argument("--edited", action="store_true",
                          help="before is the edited DEF, so the changed nets keep their connections")
    arguments = parser.parse_args()

    try:
        if arguments.command == "splice":
            return splice(arguments)
        changed = read_names(arguments.nets)
        return check(arguments.before, arguments.after, changed, read_technology(arguments.lef), arguments.edited)
    except lefdef.InputError as error:
        print(f"FAIL def_splice: {error}")
        return 2
    except (ValueError, IndexError, TypeError) as error:
        print(f"FAIL def_splice: cannot parse a net's wiring ({error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
