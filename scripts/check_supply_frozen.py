#!/usr/bin/env python3
# ===========================================================================
# check_supply_frozen.py  -  supply wiring of two DEFs compared
# ===========================================================================

import argparse
import collections
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")

# Words that end one piece of special wiring and start the next
ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                  "FIXEDBUMP")


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = re.sub(r"#[^\n]*", "", match.group(1))
    return [part.split() for part in body.split(";") if part.split()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        self.scale = 1000.0 / int(units.group(1)) if units else 1.0
        self.vias = {}
        for words in statements(text, "VIAS"):
            if words[0] == "-":
                self.vias[words[1]] = " ".join(words[2:])
        self.nets = {}
        for words in statements(text, "SPECIALNETS"):
            if words[0] == "-" and words[1] in SUPPLY_NETS:
                self.nets[words[1]] = self.wiring(words[2:])

    def coordinate(self, word):
        return str(round(float(word) * self.scale))

    def wiring(self, words):
        """Pieces of wiring as words in nanometres, with via definitions
        written out, and the net's connections as a piece of their own."""
        pieces = collections.Counter()
        connections = []
        index = 0
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.append(" ".join(words[index:end + 1]))
            index = end + 1
        pieces["connections " + " ".join(sorted(connections))] += 1

        # A piece after NEW keeps the status of the one before, so that the
        # order of the pieces does not matter.
        status = ""
        piece = []
        previous = []

        def close():
            if piece:
                pieces[" ".join(piece)] += 1

        while index < len(words):
            word = words[index]
            if word == "NEW" or (word == "+" and index + 1 < len(words)
                                 and words[index + 1] in ROUTING_STATUS + ("RECT", "POLYGON", "VIA")):
                close()
                previous = []
                if word == "+":
                    keyword = words[index + 1]
                    if keyword in ROUTING_STATUS:
                        status = keyword
                    piece = [keyword if keyword not in ROUTING_STATUS else status]
                    index += 2
                else:
                    piece = [status]
                    index += 1
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in NET_ATTRIBUTES:
                close()
                piece = []
                pieces["attribute " + " ".join(words[index + 1:index + 3])] += 1
                index += 3
                continue
            if word == "(":
                end = words.index(")", index)
                point = words[index + 1:end]
                resolved = []
                for position, value in enumerate(point):
                    if value == "*" and position < len(previous):
                        resolved.append(previous[position])
                    elif re.fullmatch(r"-?\d+(\.\d+)?", value):
                        resolved.append(self.coordinate(value))
                    else:
                        resolved.append(value)
                previous = resolved
                piece.append("(" + " ".join(resolved) + ")")
                index = end + 1
                continue
            if word in self.vias:
                piece.append("%s{%s}" % (word, self.vias[word]))
            elif re.fullmatch(r"-?\d+", word) and piece and piece[-1] not in ("+", "SHAPE", "STYLE", "MASK"):
                piece.append(self.coordinate(word))
            else:
                piece.append(word)
            index += 1
        close()
        return pieces


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF whose supply wiring is frozen")
    parser.add_argument("final", help="DEF that must keep it")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--show", type=int, default=5, help="differences printed for each net")
    arguments = parser.parse_args()

    start = Def(arguments.start)
    final = Def(arguments.final)
    failed = False
    for net in SUPPLY_NETS:
        if net not in start.nets or net not in final.nets:
            print("FAIL %s: missing from %s" % (net, arguments.start if net not in start.nets else arguments.final))
            failed = True
            continue
        lost = start.nets[net] - final.nets[net]
        gained = final.nets[net] - start.nets[net]
        count = sum(start.nets[net].values())
        if not lost and not gained:
            print("PASS %s: %d pieces of supply wiring unchanged" % (net, count))
            continue
        failed = True
        print("FAIL %s: %d of %d pieces lost, %d new" % (net, sum(lost.values()), count, sum(gained.values())))
        for label, pieces in (("lost", lost), ("new", gained)):
            for piece in sorted(pieces)[:arguments.show]:
                print("    %-4s %s" % (label, piece))

    if arguments.expect_fail:
        print("expected a failure: %s" % ("seen" if failed else "not seen"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
