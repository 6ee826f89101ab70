import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def find_instance(text, name):
    # a netlist name is either plain or escaped and ended by a space
    start = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"no instance {name}")
    end = text.index(";", start.end())
    return start.end(), end


def pin_span(text, name, pin):
    start, end = find_instance(text, name)
    match = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"{name} has no pin {pin}")
    return match.start(1), match.end(1)


def resolve(text, name):
    # @N names the Nth scan flop of the netlist
    if name.startswith("@"):
        flops = SCAN_FLOP.findall(text)
        return flops[int(name[1:]) % len(flops)][1]
    return name


def main():
    parser = argparse.ArgumentParser(
        description="writes a netlist copy with one connection changed")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--tie-low", nargs=2, metavar=("INSTANCE", "PIN"))
    parser.add_argument("--swap", nargs=3, metavar=("INSTANCE", "INSTANCE", "PIN"))
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    if arguments.tie_low:
        name, pin = arguments.tie_low
        name = resolve(text, name)
        start, end = pin_span(text, name, pin)
        print(f"{name} {pin}: {text[start:end]} tied low")
        text = text[:start] + "1'b0" + text[end:]
    elif arguments.swap:
        first, second, pin = arguments.swap
        first, second = resolve(text, first), resolve(text, second)
        spans = sorted([pin_span(text, first, pin), pin_span(text, second, pin)])
        (first_start, first_end), (second_start, second_end) = spans
        first_net, second_net = text[first_start:first_end], text[second_start:second_end]
        print(f"{first} and {second}: {pin} nets {first_net} and {second_net} swapped")
        text = (text[:first_start] + second_net + text[first_end:second_start] + first_net
                + text[second_end:])
    else:
        parser.error("give --tie-low or --swap")

    open(arguments.copy, "w").write(text)


if __name__ == "__main__":
    main()
