#!/usr/bin/env python3
# ===========================================================================
# sim_fault.py  -  copies a netlist with one deliberate fault
# ===========================================================================

import argparse
import re
import sys

from scan_chains import Netlist, trace


def reconnect(text, cell, inst, pin, net):
    """Connect one pin of one instance to another net, or leave it open."""
    found = re.search(r"^\s*%s\s+%s\s*\(" % (cell, re.escape(inst)), text, re.M)
    if not found:
        raise ValueError("no instance %s" % inst)
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, lambda _: ".%s(%s)" % (pin, net),
                             statement)
    if count != 1:
        raise ValueError("%s has no pin %s" % (inst, pin))
    return text[:start] + changed + text[end:]


def chain_fault(text, kind, chain, position):
    netlist = Netlist(text)
    members = trace(netlist, chain + 1)[0][chain]["members"]
    if not 0 < position < len(members) - 1:
        raise ValueError("chain %d has no inner position %d" % (chain, position))
    inst = members[position]
    if kind == "open":
        # The scan input of one flip-flop is left unconnected.
        print("open: %s.SCD" % inst)
        return reconnect(text, netlist.cells[inst], inst, "SCD", "")

    # The next flip-flop takes the scan input of this one, so that the
    # chain is one bit short and still passes data.
    following = members[position + 1]
    source = netlist.pins[inst]["SCD"]
    print("skip: %s, %s.SCD from %s" % (inst, following, source))
    return reconnect(text, netlist.cells[following], following, "SCD", source + " ")


def reset_fault(text, pattern):
    """Leave open the reset pin of the first flip-flop whose name matches."""
    netlist = Netlist(text)
    for inst, cell in netlist.cells.items():
        if cell.startswith("sg13g2_sdf") and re.search(pattern, inst):
            print("open: %s.RESET_B, was %s" % (inst, netlist.pins[inst]["RESET_B"]))
            return reconnect(text, cell, inst, "RESET_B", "")
    raise ValueError("no flip-flop matches %s" % pattern)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one deliberate fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["chain-open", "chain-skip", "reset-open"])
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--instance", default=r"^\\u_core_reset\.stable",
                        help="flip-flop whose reset pin is left open")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.fault == "reset-open":
        text = reset_fault(text, args.instance)
    else:
        text = chain_fault(text, args.fault.split("-")[1], args.chain, args.position)
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
