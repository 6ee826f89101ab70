#!/usr/bin/env python3
"""Connection edit that passes the core reset's assertion through its s_axil_aclk synchronizer, found on a routed layout."""
import argparse
import json
import math
import re
import sys

sys.dont_write_bytecode = True

import lefdef
from keys_edit import Netlist, PASSING, INVERTING

SYNCHRONIZER = "u_core_axil_reset"
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="*")
    arguments = parser.parse_args()

    library = lefdef.read_lefs(arguments.lef or lefdef.default_lef_files())
    design = lefdef.read_def(arguments.def_file, skip=("SPECIALNETS", "FILLS"))
    netlist = Netlist(design, library)
    connects = []
    report = []

    first = netlist.one(rf"^{SYNCHRONIZER}\.u_first$")
    second = netlist.one(rf"^{SYNCHRONIZER}\.u_second$")
    registered = netlist.one(rf"^{SYNCHRONIZER}\.reset_q\$")

    # the second flop is set by the reset pin's net, the one that clears the first flop
    reset_net = netlist.net(first, "RESETN")
    if netlist.net(second, "SETN") != reset_net:
        raise lefdef.InputError(f"{second}/SETN is not on {reset_net}, the net of {first}/RESETN")
    high_net = netlist.net(first, "SETN")
    high_driver = netlist.driver.get(high_net, ("", ""))[0]
    if not high_driver or high_driver == "PIN" or not TIE_HIGH.match(netlist.master_name(high_driver)):
        raise lefdef.InputError(f"{first}/SETN is on {high_net}, which no tie-high cell drives")
    connects.append({"inst": second, "pin": "SETN", "net": high_net})
    report.append(f"{second}/SETN: {reset_net} -> {high_net} ({high_driver})")

    # the registered flop's data is the inverted synchronized reset; every other load of it, ahead
    # of the buffers that lead to the flop, is on the path to the readies and gets a constant 0
    chain = []
    net = netlist.net(registered, "D")
    while True:
        chain.append(net)
        source, pin = netlist.driver[net]
        if source == "PIN" or not PASSING.match(netlist.master_name(source)):
            break
        if INVERTING.match(netlist.master_name(source)):
            raise lefdef.InputError(f"inverter {source} between the logic and {registered}/D")
        net = netlist.net(source, "A")
    logic = source
    report.append(f"{registered}/D from {logic} ({netlist.master_name(logic)}) through {len(chain) - 1} buffers")
    on_chain = {registered} | {netlist.driver[net][0] for net in chain[:-1]}
    ready_loads = [(instance, pin) for net in chain for instance, pin in netlist.loads[net]
                   if instance not in on_chain]
    if not ready_loads:
        raise lefdef.InputError(f"no load besides {registered} on the inverted synchronized reset")

    # each load goes to the nearest tie-low net that no spare cell drives
    ties = []
    for instance in netlist.cells:
        if TIE_LOW.match(netlist.master_name(instance)) and not instance.startswith("spare_"):
            output = netlist.pins_of[instance].get("L")
            if output is not None:
                ties.append((instance, output))
    if not ties:
        raise lefdef.InputError("no tie-low cell outside the spares")
    for instance, pin in ready_loads:
        if instance == "PIN":
            raise lefdef.InputError("the inverted synchronized reset drives a port")
        x, y = netlist.location(instance)
        tie, low_net = min(ties, key=lambda tie: math.hypot(netlist.location(tie[0])[0] - x,
                                                             netlist.location(tie[0])[1] - y))
        distance = math.hypot(netlist.location(tie)[0] - x, netlist.location(tie)[1] - y) / design.dbu
        connects.append({"inst": instance, "pin": pin, "net": low_net})
        report.append(f"{instance}/{pin} ({netlist.master_name(instance)}): {netlist.net(instance, pin)} -> "
                      f"{low_net} ({tie}, {distance:.1f} um away)")

    json.dump({"connects": connects, "report": report}, open(arguments.output, "w"), indent=1)
    with open(arguments.output.rsplit(".", 1)[0] + ".tcl", "w") as script:
        script.write("set metal_connects {\n")
        for connect in connects:
            script.write(f"  {{{{{connect['inst']}}} {connect['pin']} {{{connect['net']}}}}}\n")
        script.write("}\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except lefdef.InputError as error:
        sys.exit(f"readies_edit: {error}")
