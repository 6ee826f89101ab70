import os
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    top = os.environ.get("TOP", "decap_slice")
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?;(.*?)\bendmodule\b", text, re.S)
    if body is None:
        sys.exit(f"{path}: no module {top}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body.group(1), re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances[name] = (master, pins)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body.group(1), re.M))
    return instances, assigns


def trace(chain, instances, drivers, assigns):
    # walk back from scan_out to scan_in through flops, lockup latches and repeaters
    flops = []
    lockups = 0
    repeaters = 0
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        net = assigns.get(net, net)
        if net == f"scan_in[{chain}]":
            return flops, lockups, repeaters, inversions, "complete"
        if net in seen:
            return flops, lockups, repeaters, inversions, f"loop at {net}"
        seen.add(net)
        if net not in drivers:
            return flops, lockups, repeaters, inversions, f"ends at {net}"
        name, pin = drivers[net]
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif LOCKUP.match(master):
            lockups += 1
            net = pins.get("D", "")
        elif BUFFER.match(master):
            repeaters += 1
            net = pins.get("A", "")
        elif INVERTER.match(master):
            repeaters += 1
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, lockups, repeaters, inversions, f"ends at {master} {name}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py NETLIST CHAINS EXPECTED.hex")
    path, chains, expected_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    instances, assigns = read_netlist(path)

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))

    lengths = []
    inverted = []
    on_chains = {}
    print("chain  flops  lockups  repeaters  inverts  path")
    for chain in range(chains):
        flops, lockups, repeaters, inversions, state = trace(chain, instances, drivers, assigns)
        for flop in flops:
            on_chains[flop] = on_chains.get(flop, 0) + 1
        complete = state == "complete"
        lengths.append(len(flops) if complete else 0)
        inverted.append(inversions % 2 if complete else 0)
        polarity = "yes" if inversions % 2 else "no"
        print(f"{chain:>5}  {len(flops):>5}  {lockups:>7}  {repeaters:>9}  {polarity:>7}  {state}")
    shared = sum(1 for count in on_chains.values() if count > 1)
    print(f"scan flops: {scan_flops} in the netlist, {len(on_chains)} on chains, "
          f"{shared} on more than one")

    # read by the testbench with $readmemh: lengths, inversions, then the scan flop count
    with open(expected_path, "w") as expected:
        for chain in range(chains):
            expected.write(f"{lengths[chain]:x} // chain {chain} length\n")
        for chain in range(chains):
            expected.write(f"{inverted[chain]:x} // chain {chain} inverted\n")
        expected.write(f"{scan_flops:x} // scan flops\n")


if __name__ == "__main__":
    main()
