#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  -  placed design against the floorplan and scan plan
# ===========================================================================

import argparse
import math
import os
import re
import subprocess
import sys

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

# Macros by use, from the unit that holds them. DEF names MX as FS and R0
# as N.
USES = (
    ("matrix", "u_rls.", "FS"),
    ("probe", "u_probe.", "FS"),
    ("prefix", "u_prefix.", "N"),
    ("queue", "u_diff_queue.", "N"),
)

REGISTER_PORTS = ("reg_",)
TEST_PORTS = ("scan_",)
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
FIRST_STAGE = re.compile(r"(^|\.)meta(\$|\[|$)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PORT_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
ANTENNA = "sg13g2_antennanp"

SPARE_GRID = re.compile(r"^spare_grid_(\d+)_(\d+)_(\w+)$")
SPARE_CLUSTER = re.compile(r"^spare_cluster_(\d+)_(\w+)$")
SPARE_TIE = re.compile(r"^spare_(grid_\d+_\d+|cluster_\d+)_tie\d+$")
STATE_CELL = re.compile(r"^sg13g2_\w*(df|dl(?!ygate)|lgcp)")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|s?lgcp)")
CLOCK_PINS = ("CLK", "GCLK")
CLOCK_PORTS = ("clk", "reg_clk")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_config(paths):
    """Settings as make sees them, with every variable expanded."""
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(?:export\s+)?(\w+)\s*[:?]?=", line)
                if match:
                    names.add(match.group(1))
    rule = "print:\n" + "".join("\t@echo '%s=$(%s)'\n" % (name, name) for name in sorted(names))
    files = [word for path in paths for word in ("-f", path)]
    result = subprocess.run(["make", "-s"] + files + ["-f", "-", "print"], input=rule,
                            capture_output=True, text=True, check=True)
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def read_lef_sizes(paths):
    sizes = {}
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.die = None
        self.units = 1000.0
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.rows = []
        self.special_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in match.groups())

        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
            x, y, count, _, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units, y / self.units + ROW_HEIGHT))

        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orientation)

        for statement in self.section(text, "PINS"):
            name = unescape(statement.split()[1])
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[name] = {
                "net": unescape(net.group(1)) if net else name,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
            }

        for statement in self.section(text, "NETS"):
            name = unescape(statement.split()[1])
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
            self.nets[name] = [(unescape(component), pin) for component, pin in members]

        for statement in self.section(text, "BLOCKAGES"):
            match = re.search(r"PLACEMENT.*?PARTIAL\s+([\d.]+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            if match:
                density = float(match.group(1))
                box = tuple(int(value) / self.units for value in match.groups()[1:])
                self.blockages.append((density, box))

        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))

    @staticmethod
    def section(text, keyword):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box_of(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_of(die, margin):
    margin_x = math.ceil(margin / SITE_WIDTH - 1e-9) * SITE_WIDTH
    margin_y = math.ceil(margin / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    height = die[3] - die[1] - 2 * margin_y
    width = math.floor((die[2] - die[0] - 2 * margin_x) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    return (die[0] + margin_x, die[1] + margin_y, die[0] + margin_x + width, die[1] + margin_y + height)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = {}

    def check(self, group, condition, text):
        if not condition:
            self.failures.setdefault(group, []).append(text)

    def print(self, groups):
        for group in groups:
            faults = self.failures.get(group, [])
            print("%-12s %s" % (group, "fail" if faults else "pass"))
            for fault in faults[:10]:
                print("    " + fault)
            if len(faults) > 10:
                print("    and %d more" % (len(faults) - 10))


def macros_by_use(design):
    found = {use: [] for use, _, _ in USES}
    others = []
    for name, component in design.components.items():
        if not component[0].startswith("RM_"):
            continue
        uses = [use for use, unit, _ in USES if name.startswith(unit)]
        if uses:
            found[uses[0]].append(name)
        else:
            others.append(name)
    return {use: sorted(names) for use, names in found.items()}, sorted(others)


def check_macros(design, sizes, settings, report):
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["PROBE_CHANNEL"])
    core = core_of(design.die, float(settings["CORE_MARGIN"]))
    uses, others = macros_by_use(design)
    probe_count = int(settings.get("PROBE_BANKS") or 6)
    counts = {"matrix": 2, "probe": probe_count, "prefix": 1, "queue": 1}
    orientation = {use: turned for use, _, turned in USES}
    report.check("macros", not others, "macros of no known use: %s" % ", ".join(others))

    boxes = {}
    for use, count in counts.items():
        names = uses[use]
        report.check("macros", len(names) == count, "%d %s macros, expected %d" % (len(names), use, count))
        for name in names:
            component = design.components[name]
            report.check("macros", component[3] == orientation[use],
                         "%s is %s, expected %s" % (name, component[3], orientation[use]))
            box = box_of(component, sizes)
            report.check("macros", box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                         and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6, "%s lies outside the core" % name)
            boxes[name] = box

    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            report.check("macros", not overlaps(grown(boxes[name], halo), boxes[other]),
                         "%s is within the halo of %s" % (other, name))

    # Matrix banks on the south edge, probe buffers A west and B east, the
    # prefix buffer and queue in the north corners.
    for name in uses["matrix"]:
        report.check("macros", abs(boxes[name][1] - core[1]) < ROW_HEIGHT, "%s is off the south edge" % name)
    probes = uses["probe"]
    half = len(probes) // 2
    for side, bank_names in (("west", probes[:half]), ("east", probes[half:])):
        bank_names = sorted(bank_names, key=lambda bank: boxes[bank][1])
        for name in bank_names:
            edge = boxes[name][0] - core[0] if side == "west" else core[2] - boxes[name][2]
            report.check("macros", edge < SITE_WIDTH + 1e-6, "%s is off the %s edge" % (name, side))
        for lower, upper in zip(bank_names, bank_names[1:]):
            gap = boxes[upper][1] - boxes[lower][3]
            report.check("macros", gap >= channel - 1e-6, "channel above %s is %.2f um" % (lower, gap))
            mouth_x = boxes[lower][2] + halo if side == "west" else boxes[lower][0] - halo
            found = [box for _, box in design.blockages
                     if box[1] <= boxes[lower][3] + 1e-6 and box[3] >= boxes[upper][1] - 1e-6
                     and (abs(box[0] - mouth_x) < 1 or abs(box[2] - mouth_x) < 1)]
            report.check("keepouts", bool(found), "no partial blockage at the mouth of the channel above %s" % lower)
    for name in uses["prefix"] + uses["queue"]:
        report.check("macros", core[3] - boxes[name][3] < ROW_HEIGHT, "%s is off the north edge" % name)
    for name in uses["prefix"]:
        report.check("macros", boxes[name][0] - core[0] < SITE_WIDTH + 1e-6, "prefix buffer %s is off the west corner" % name)
    for name in uses["queue"]:
        report.check("macros", core[2] - boxes[name][2] < SITE_WIDTH + 1e-6, "queue %s is off the east corner" % name)
    return boxes


def check_keepouts(design, sizes, settings, boxes, report):
    halo = float(settings["MACRO_HALO"])
    zones = [grown(box, halo - 0.01) for box in boxes.values()]
    for name, component in design.components.items():
        if name in boxes:
            continue
        box = box_of(component, sizes)
        for zone in zones:
            if overlaps(box, zone):
                report.check("keepouts", False, "%s lies within a macro halo" % name)
                break
    for row in design.rows:
        for zone in zones:
            if overlaps(row, zone):
                report.check("keepouts", False, "row at y %.2f enters a macro halo" % row[1])
                break


def check_outline(design, sizes, settings, netlist_cells, report):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = float(settings["DIE_ASPECT"])
    report.check("outline", abs(width / height - aspect) < 1e-3, "die is %.2f x %.2f um, not %g:1" % (width, height, aspect))

    core = core_of(die, float(settings["CORE_MARGIN"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = component[0]
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_"):
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    print("utilization  %.1f%% placed, %.0f um2 cells, %.0f um2 macros, core %.2f x %.2f um"
          % (utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1]))
    report.check("outline", utilization <= target + 0.5, "placed utilization %.1f%% is over %g%%" % (utilization, target))
    if settings.get("UTILIZATION_BAND") is not None:
        band = float(settings["UTILIZATION_BAND"])
        report.check("outline", abs(utilization - target) <= band,
                     "utilization %.1f%% is more than %g points from %g%%" % (utilization, band, target))

    # A grade that takes the base's place keeps the base's die height, and
    # the die follows from it by the aspect alone.
    if settings.get("FIXED_DIE_HEIGHT"):
        report.check("outline", abs(height - float(settings["FIXED_DIE_HEIGHT"])) < 1e-3,
                     "die height %.2f um is not the fixed %s um" % (height, settings["FIXED_DIE_HEIGHT"]))

    # The core must follow from the synthesized area by the sizing rule.
    elif netlist_cells is not None:
        synth_area = 0.0
        for master, count in netlist_cells.items():
            scan = re.sub(r"^sg13g2_dfrbp(q?)_", r"sg13g2_sdfrbp\1_", master)
            if scan in sizes and not master.startswith("RM_"):
                synth_area += count * sizes[scan][0] * sizes[scan][1]
        expected = (synth_area * float(settings["CELL_GROWTH"]) + macro_area) / (target / 100.0)
        report.check("outline", abs(core_area / expected - 1.0) < 0.02,
                     "core %.0f um2 against %.0f um2 from the synthesized area" % (core_area, expected))


def check_pins(design, settings, order, report):
    top = design.die[3]
    middle = (design.die[0] + design.die[2]) / 2
    north = []
    for name, pin in design.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            report.check("layers", pin["layer"] == "TopMetal1", "supply pin %s on %s" % (name, pin["layer"]))
            continue
        if pin["at"] is None:
            report.check("pins", False, "%s is not placed" % name)
            continue
        x, y = pin["at"]
        report.check("layers", pin["layer"] in SIGNAL_LAYERS, "%s on %s" % (name, pin["layer"]))
        if name in order:
            report.check("pins", y > top - 2.0, "%s is not on the north edge" % name)
            north.append((x, name))
        else:
            report.check("pins", y < design.die[1] + 2.0, "%s is not on the south edge" % name)
            if name.startswith(REGISTER_PORTS):
                report.check("pins", x < middle, "%s is east of the centre" % name)
            if name.startswith(TEST_PORTS):
                report.check("pins", x > middle, "%s is west of the centre" % name)
    placed = [name for _, name in sorted(north)]
    report.check("pins", placed == order, "north pins are not in the order of the interface datasheet")


def check_layers(design, settings, report):
    report.check("layers", settings.get("MIN_ROUTING_LAYER") == "Metal2", "lowest signal layer %s" % settings.get("MIN_ROUTING_LAYER"))
    report.check("layers", settings.get("MAX_ROUTING_LAYER") == "Metal5", "highest signal layer %s" % settings.get("MAX_ROUTING_LAYER"))
    report.check("layers", "TopMetal2" not in design.special_layers, "the grid uses TopMetal2")


def check_chains(design, directions, settings, report):
    pins_of = {}
    for net, members in design.nets.items():
        for component, pin in members:
            pins_of[(component, pin)] = net

    def master(component):
        return design.components[component][0]

    def output(component):
        for (name, pin), net in ((key, value) for key, value in pins_of.items() if key[0] == component):
            if directions.get((master(name), pin)) == "OUTPUT":
                return net
        return None

    def readers(net, seen):
        found = []
        for component, pin in design.nets.get(net, []):
            if component == "PIN":
                found.append(("PIN", pin))
            elif directions.get((master(component), pin)) == "INPUT":
                if PASS_THROUGH.match(master(component)) and component not in seen:
                    seen.add(component)
                    following = output_net.get(component)
                    if following:
                        found.extend(readers(following, seen))
                else:
                    found.append((component, pin))
        return found

    output_net = {}
    driver = {}
    for (component, pin), net in pins_of.items():
        if component != "PIN" and directions.get((master(component), pin)) == "OUTPUT":
            output_net[component] = net
            driver[net] = (component, pin)

    def clock_port(component):
        net = pins_of.get((component, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            ports = [pin for name, pin in design.nets[net] if name == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source = driver[net][0]
            net = pins_of.get((source, "CLK")) or pins_of.get((source, "A"))
        return None

    flops = {name for name, component in design.components.items() if component[0].startswith("sg13g2_sdf")}
    report.check("chains", bool(flops), "no scan flip-flops")
    visited = set()
    count = int(settings["SCAN_CHAINS"])
    lengths = []
    for chain in range(count):
        port_net = design.pins.get("scan_in[%d]" % chain, {}).get("net")
        net = port_net
        length = 0
        previous = None
        domain = "reg_clk" if chain == 0 else "clk"
        while True:
            targets = readers(net, set()) if net else []
            following = [component for component, pin in targets if pin == "SCD" and component in flops]
            ends = [pin for component, pin in targets if component == "PIN" and pin == "scan_out[%d]" % chain]
            if ends and not following:
                break
            if len(following) != 1:
                report.check("chains", False, "chain %d breaks after %s" % (chain, previous or "its input"))
                break
            current = following[0]
            if current in visited:
                report.check("chains", False, "chain %d loops at %s" % (chain, current))
                break
            visited.add(current)
            report.check("chains", clock_port(current) == domain,
                         "%s in chain %d is clocked from %s" % (current, chain, clock_port(current)))
            if previous and FIRST_STAGE.search(previous):
                data = [component for component, pin in readers(output_net[previous], set()) if pin == "D"]
                report.check("chains", data == [current], "first stage %s is not followed by its second stage" % previous)
            previous = current
            net = output_net.get(current)
            length += 1
        if previous:
            report.check("chains", not FIRST_STAGE.search(previous), "chain %d ends on first stage %s" % (chain, previous))
        lengths.append(length)
    print("chains       %s" % " ".join(str(length) for length in lengths))
    missed = flops - visited
    report.check("chains", not missed, "%d scan flip-flops are in no chain" % len(missed))


def check_ports(design, buffered, report):
    ports_of = {}
    for name, pin in design.pins.items():
        if pin["net"] not in ("VDD", "VSS"):
            ports_of.setdefault(pin["net"], []).append(name)
    for net, names in sorted(ports_of.items()):
        report.check("ports", len(names) == 1, "ports %s share net %s" % (" and ".join(sorted(names)), net))
    if not buffered:
        return
    for net, names in sorted(ports_of.items()):
        cells = [design.components[component][0] for component, _ in design.nets.get(net, [])
                 if component != "PIN" and design.components[component][0] != ANTENNA]
        report.check("ports", len(cells) == 1 and PORT_BUFFER.match(cells[0]),
                     "%s reaches %s, not one buffer of its own" % (names[0], ", ".join(cells) or "no cell"))


def check_gates(design, settings, report):
    driver = {}
    buffer_input = {}
    for net, members in design.nets.items():
        for component, pin in members:
            if component != "PIN" and pin in ("X", "Y", "L_HI", "L_LO"):
                driver[net] = component
            elif pin == "A":
                buffer_input[component] = net

    # Repair may put inverter pairs into the scan enable tree.
    def from_scan_enable(net):
        inversions = 0
        for _ in range(40):
            if ("PIN", "scan_en") in design.nets.get(net, []):
                return inversions % 2 == 0
            source = driver.get(net)
            if source is None:
                return False
            master = design.components[source][0]
            if re.match(r"^sg13g2_inv_", master):
                inversions += 1
            elif not re.match(r"^sg13g2_buf_", master):
                return False
            net = buffer_input.get(source)
        return False

    enable_net = {}
    for net, members in design.nets.items():
        for component, pin in members:
            if pin == "SCE":
                enable_net[component] = net
    gates = sorted(name for name, component in design.components.items()
                   if component[0] == settings["CLOCK_GATE_CELL"])
    report.check("gates", bool(gates), "no clock gates")
    for name in gates:
        net = enable_net.get(name)
        report.check("gates", net is not None and from_scan_enable(net),
                     "clock gate %s has its test enable on %s, not on scan_en" % (name, net or "no net"))
    print("gates        %d clock gates" % len(gates))


def check_spares(design, directions, settings, used_allowed, report):
    tie_master = settings["SPARE_TIE"]
    tie_limit = int(settings["SPARE_TIE_LOADS"])
    kinds = sorted(settings["SPARE_KINDS"].split())
    words = settings["SPARE_CLUSTER"].split()
    cluster_counts = {kind: int(number) for kind, number in zip(words[0::2], words[1::2])}

    pins_of = {}
    for net, members in design.nets.items():
        for component, pin in members:
            pins_of[(component, pin)] = net

    def master(component):
        return design.components[component][0]

    def direction(component, pin):
        if component == "PIN":
            return None
        return directions.get((master(component), pin))

    signal_pins = {}
    for (cell, pin), way in directions.items():
        signal_pins.setdefault((cell, way), []).append(pin)

    output_nets = {}
    driver = {}
    for (component, pin), net in pins_of.items():
        if direction(component, pin) == "OUTPUT":
            output_nets.setdefault(component, []).append(net)
            driver[net] = component

    # Names
    grid = {}
    cluster = []
    ties = []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        if SPARE_TIE.match(name):
            report.check("spares", component[0] == tie_master, "tie %s is a %s" % (name, component[0]))
            ties.append(name)
            continue
        match = SPARE_GRID.match(name) or SPARE_CLUSTER.match(name)
        if not match:
            report.check("spares", False, "%s is no spare name" % name)
            continue
        report.check("spares", component[0] == "sg13g2_" + match.groups()[-1],
                     "%s is a %s, not the kind in its name" % (name, component[0]))
        if match.re is SPARE_GRID:
            grid.setdefault(match.groups()[:2], []).append(name)
        else:
            cluster.append(name)
    spares = sorted(cluster + [name for names in grid.values() for name in names])
    report.check("spares", bool(spares), "no spare cells")

    # Counts by kind
    for (line, column), names in sorted(grid.items()):
        found = sorted(master(name) for name in names)
        report.check("spares", found == kinds, "grid group %s_%s holds %s" % (line, column, " ".join(found)))
    found = {}
    for name in cluster:
        found[master(name)] = found.get(master(name), 0) + 1
    for kind in sorted(set(found) | set(cluster_counts)):
        report.check("spares", found.get(kind, 0) == cluster_counts.get(kind, 0),
                     "cluster holds %d of %s, expected %d" % (found.get(kind, 0), kind, cluster_counts.get(kind, 0)))

    # Tie nets
    tie_nets = {net for net, component in driver.items() if master(component) == tie_master}
    for name in sorted(ties):
        net = pins_of.get((name, "L_LO")) or pins_of.get((name, "L_HI"))
        report.check("spares", net == name + "_net", "tie %s drives net %s" % (name, net))
        if net is None:
            continue
        loads = len(design.nets[net]) - 1
        report.check("spares", loads <= tie_limit, "tie net %s has %d loads, more than %d" % (net, loads, tie_limit))

    # Clock nets through buffers, inverters and clock gates, scan nets
    # through buffers and inverters
    def forward(nets, cells):
        found = set(nets)
        waiting = list(nets)
        while waiting:
            net = waiting.pop()
            for component, pin in design.nets.get(net, []):
                if direction(component, pin) == "INPUT" and cells.match(master(component)):
                    for following in output_nets.get(component, []):
                        if following not in found:
                            found.add(following)
                            waiting.append(following)
        return found

    def port_nets(test):
        return {pin["net"] for name, pin in design.pins.items() if test(name)}

    clock_nets = forward(port_nets(lambda name: name in CLOCK_PORTS), TREE_CELL)
    scan_nets = forward(port_nets(lambda name: name.startswith(TEST_PORTS)), PASS_THROUGH)
    for net, members in design.nets.items():
        pins = [pin for component, pin in members if component != "PIN" and direction(component, pin) != "OUTPUT"]
        if any(pin in CLOCK_PINS for _, pin in members):
            clock_nets.add(net)
        if any(pin == "SCE" for _, pin in members) or pins and all(pin == "SCD" for pin in pins):
            scan_nets.add(net)
    clock_nets -= tie_nets
    scan_nets -= tie_nets

    # Each spare unused and tied off, or used by a fix
    used = []
    for name in spares:
        kind = master(name)
        report.check("spares", not STATE_CELL.match(kind), "%s holds state (%s)" % (name, kind))
        inputs = sorted(signal_pins.get((kind, "INPUT"), []))
        outputs = sorted(signal_pins.get((kind, "OUTPUT"), []))
        report.check("spares", bool(inputs or outputs), "no pin directions for %s" % kind)
        for pin in inputs + outputs:
            net = pins_of.get((name, pin))
            report.check("spares", net not in clock_nets, "%s/%s is on clock net %s" % (name, pin, net))
            report.check("spares", net not in scan_nets, "%s/%s is on scan net %s" % (name, pin, net))
        floating = [pin for pin in inputs if pins_of.get((name, pin)) is None]
        report.check("spares", not floating, "%s has open inputs %s" % (name, " ".join(floating)))
        logic = [pin for pin in inputs if pins_of.get((name, pin)) not in tie_nets | {None}]
        driving = [pin for pin in outputs if pins_of.get((name, pin)) and len(design.nets[pins_of[(name, pin)]]) > 1]
        if not logic and not driving:
            continue
        used.append(name)
        report.check("spares", used_allowed, "%s is used (%s)" % (name, " ".join(logic + driving)))
        report.check("spares", driving or not outputs, "%s is used but drives nothing" % name)
    print("spares       %d grid groups, %d cluster cells, %d tie cells, %d used"
          % (len(grid), len(cluster), len(ties), len(used)))


def read_netlist_cells(path):
    counts = {}
    ties = {}
    macros = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            net = re.search(r"\.L_(?:HI|LO)\((.*?)\)", body)
            if net:
                ties[net.group(1).strip()] = "1" if master == "sg13g2_tiehi" else "0"
        if master.startswith("RM_IHPSG13"):
            macros[name] = dict(re.findall(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", body, re.S))
    return counts, ties, macros


def check_ties(ties, macros, settings, report):
    def values(text):
        text = text.strip()
        bits = [bit.strip() for bit in text.strip("{}").split(",")] if text.startswith("{") else [text]
        result = []
        for bit in bits:
            literal = re.match(r"(\d+)'b([01]+)$", bit)
            if literal:
                result.extend(literal.group(2))
            else:
                result.append(ties.get(bit, "?"))
        return set(result)

    expected = 4 + int(settings.get("PROBE_BANKS") or 6)
    report.check("ties", len(macros) == expected, "%d macros in the netlist, expected %d" % (len(macros), expected))
    for name, pins in macros.items():
        for pin, text in pins.items():
            if pin.endswith("_DLY") or pin.endswith("_BM") and "BIST" not in pin:
                report.check("ties", values(text) == {"1"}, "%s/%s is not tied high" % (name, pin))
            elif "_BIST_" in pin:
                report.check("ties", values(text) == {"0"}, "%s/%s is not tied low" % (name, pin))
        for port in ("A", "B"):
            if any(pin.startswith(port + "_") for pin in pins):
                report.check("ties", port + "_DLY" in pins, "%s/%s_DLY is not connected" % (name, port))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def north_pin_order(path):
    order = []
    state = "idle"
    with open(path) as handle:
        for line in handle:
            if state == "idle" and "code-block::" in line:
                state = "options"
            elif state == "options":
                if ":name: north-pin-order" in line:
                    state = "body"
                elif not re.match(r"^\s+:\w", line):
                    state = "idle"
            elif state == "body":
                if not line.strip():
                    if order:
                        break
                elif line.startswith("  "):
                    order.append(line.strip())
                else:
                    break
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="make files of the settings, later ones overriding")
    parser.add_argument("--netlist")
    parser.add_argument("--checks", default="outline,macros,keepouts,pins,ports,layers,chains,gates,spares,ties")
    parser.add_argument("--port-buffers", action="store_true", help="every port net reaches one buffer")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--expect-fault", help="pattern that one of the expected faults must match")
    parser.add_argument("--utilization-band", help="points that the utilization may lie from its target")
    parser.add_argument("--used-spares-allowed", action="store_true", help="spares may carry a fix")
    parser.add_argument("--lef", nargs="+", help="LEF files instead of those of the config")
    arguments = parser.parse_args()

    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    settings = read_config(arguments.config)
    if arguments.utilization_band is not None:
        settings["UTILIZATION_BAND"] = arguments.utilization_band
    lefs = arguments.lef or [settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split()
    sizes, directions = read_lef_sizes(lefs)
    design = Def(arguments.def_path)
    groups = arguments.checks.split(",")
    report = Report()

    netlist_cells = None
    if arguments.netlist:
        netlist_cells, ties, macros = read_netlist_cells(arguments.netlist)
        if "ties" in groups:
            check_ties(ties, macros, settings, report)
    elif "ties" in groups:
        groups.remove("ties")

    if "outline" in groups:
        check_outline(design, sizes, settings, netlist_cells, report)
    boxes = {}
    if "macros" in groups or "keepouts" in groups:
        boxes = check_macros(design, sizes, settings, report)
    if "keepouts" in groups:
        check_keepouts(design, sizes, settings, boxes, report)
    if "pins" in groups:
        order = north_pin_order(settings["PIN_ORDER_DOC"])
        report.check("pins", bool(order), "no north pin order in %s" % settings["PIN_ORDER_DOC"])
        check_pins(design, settings, order, report)
    if "ports" in groups:
        check_ports(design, arguments.port_buffers, report)
    if "layers" in groups:
        check_layers(design, settings, report)
    if "chains" in groups:
        check_chains(design, directions, settings, report)
    if "gates" in groups:
        check_gates(design, settings, report)
    if "spares" in groups:
        check_spares(design, directions, settings, arguments.used_spares_allowed, report)

    report.print(groups)
    failed = any(report.failures.get(group) for group in groups)
    if arguments.expect_fail:
        # A case that fails for another reason than its own proves nothing.
        if arguments.expect_fault:
            faults = [fault for group in groups for fault in report.failures.get(group, [])
                      if re.search(arguments.expect_fault, fault)]
            failed = bool(faults)
            if faults:
                print("expected fault: %s" % faults[0])
        print("expected a failure: %s" % ("seen" if failed else "not seen"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
