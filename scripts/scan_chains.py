#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py  -  traces the scan chains of a flat netlist
# ===========================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", re.S)
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.assigns = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "endmodule", "//")):
                continue
            match = ASSIGN.match(statement)
            if match:
                target, source = match.groups()
                self.assigns[target] = source
                self.loads.setdefault(source, []).append((None, target))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError("netlist: statement not understood: %s" % statement[:80])
            cell, name, connections = match.groups()
            self.cells[name] = cell
            pins = dict(PIN.findall(connections))
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def reached(self, net):
        """Pins reached from a net through buffers, inverters and assigns,
        each with the parity of the inversions on the way."""
        found = []
        start = net
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net != start and SCAN_OUT.match(net):
                found.append((None, net, parity))
            for inst, pin in self.loads.get(net, []):
                if inst is None:
                    found.append((None, pin, parity))
                    pending.append((pin, parity))
                    continue
                cell = self.cells[inst]
                if BUFFER.match(cell):
                    pending.append((self.pins[inst]["X"], parity))
                elif INVERTER.match(cell):
                    pending.append((self.pins[inst]["Y"], parity ^ 1))
                else:
                    found.append((inst, pin, parity))
        return found

    def clock_port(self, inst):
        net = self.pins[inst]["CLK"]
        for _ in range(64):
            if net not in self.driver:
                return net
            source, _ = self.driver[net]
            pins = self.pins[source]
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                return None
        return None


def trace(netlist, chain_count):
    chains = []
    used = set()
    for chain in range(chain_count):
        port_in = "scan_in[%d]" % chain
        port_out = "scan_out[%d]" % chain
        members = []
        parity = 0
        net = port_in
        while True:
            reached = netlist.reached(net)
            flops = [(inst, bit) for inst, pin, bit in reached
                     if inst is not None and pin == "SCD" and SCAN_FLOP.match(netlist.cells[inst])]
            ports = [bit for inst, pin, bit in reached if inst is None and pin == port_out]
            if len(flops) > 1:
                raise ValueError("chain %d: %s feeds %d scan inputs" % (chain, net, len(flops)))
            if not flops:
                if not ports:
                    raise ValueError("chain %d: %s reaches neither a flip-flop nor %s"
                                     % (chain, net, port_out))
                parity ^= ports[0]
                break
            inst, bit = flops[0]
            if inst in used:
                raise ValueError("chain %d: %s is already in a chain" % (chain, inst))
            used.add(inst)
            members.append(inst)
            parity ^= bit
            net = netlist.pins[inst]["Q"]
        chains.append({"chain": chain, "members": members, "inverted": parity,
                       "clocks": sorted({str(netlist.clock_port(inst)) for inst in members})})

    flops = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    left = [inst for inst in flops if inst not in used]
    return chains, len(flops), left


def logged_lengths(path):
    with open(path) as log:
        for line in log:
            match = re.match(r"scan: chain lengths ([\d ]+)$", line.strip())
            if match:
                return [int(word) for word in match.group(1).split()]
    raise ValueError("%s: no line of chain lengths" % path)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--log", help="stitch log whose chain lengths must match")
    parser.add_argument("--added", type=int, default=0,
                        help="flip-flops that an ECO put into one chain, which is then that much longer")
    parser.add_argument("--clocks", default="reg_clk clk clk clk clk clk clk clk",
                        help="clock port of each chain")
    parser.add_argument("--include", help="write the lengths as a SystemVerilog include")
    parser.add_argument("--members", help="write each chain's flip-flops, one a line")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            netlist = Netlist(source.read())
        chains, flop_count, left = trace(netlist, args.chains)
    except (OSError, ValueError) as problem:
        print("error: %s" % problem, file=sys.stderr)
        return 1

    problems = []
    clocks = args.clocks.split()
    for chain in chains:
        length = len(chain["members"])
        print("chain %d  length %5d  clock %-8s %s" % (chain["chain"], length, " ".join(chain["clocks"]),
                                                    "inverted" if chain["inverted"] else "plain"))
        if chain["clocks"] != [clocks[chain["chain"]]]:
            problems.append("chain %d is clocked by %s, not %s"
                            % (chain["chain"], " ".join(chain["clocks"]), clocks[chain["chain"]]))
        if chain["inverted"]:
            problems.append("chain %d inverts the data" % chain["chain"])
    if left:
        problems.append("%d of %d scan flip-flops are in no chain, such as %s" % (len(left), flop_count, left[0]))
    lengths = [len(chain["members"]) for chain in chains]
    if args.log:
        expected = logged_lengths(args.log)
        grown = [index for index, (got, was) in enumerate(zip(lengths, expected)) if got != was]
        if len(expected) != len(lengths) or (args.added == 0 and grown) or \
                (args.added and (len(grown) != 1 or lengths[grown[0]] - expected[grown[0]] != args.added)):
            problems.append("lengths %s differ from the stitch log's %s%s" % (
                lengths, expected, " with %d added to one chain" % args.added if args.added else ""))

    if args.include:
        with open(args.include, "w") as include:
            include.write("localparam int CHAINS = %d;\n" % len(lengths))
            include.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
    if args.members:
        with open(args.members, "w") as members:
            for chain in chains:
                for inst in chain["members"]:
                    members.write("%d %s\n" % (chain["chain"], inst))

    for problem in problems:
        print("error: " + problem, file=sys.stderr)
    print("%d scan flip-flops in %d chains" % (sum(lengths), len(lengths)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
