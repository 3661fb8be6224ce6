#!/usr/bin/env python3
# ===========================================================================
# compare_masks.py  -  layer-by-layer comparison of two GDS files
# ===========================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ["Metal%d" % number for number in range(1, 6)] + ["Via%d" % number for number in range(1, 5)]
MASK_PURPOSES = ("drawing", "pin", "label", "text")
SHOWN = 10


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------

def default_layer_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    for path in (os.path.join(flow_home, "platforms", "ihp-sg13g2", "sg13g2.lyp"),
                 os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")):
        if os.path.isfile(path):
            return path
    raise SystemExit("compare_masks: no layer properties file of the kit, give --layer-map")


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise SystemExit("compare_masks: no layers in %s" % path)
    return names


def allowed_layers(items, names):
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for item in items:
        numbers = re.match(r"^(\d+)/(\d+)$", item)
        if numbers:
            allowed.add((int(numbers.group(1)), int(numbers.group(2))))
        elif "." in item:
            if item not in by_name:
                raise SystemExit("compare_masks: no layer %s in the layer map" % item)
            allowed.add(by_name[item])
        else:
            found = [by_name[item + "." + purpose] for purpose in MASK_PURPOSES if item + "." + purpose in by_name]
            if not found:
                raise SystemExit("compare_masks: no layer %s in the layer map" % item)
            allowed.update(found)
    return allowed


# ---------------------------------------------------------------------------
# One GDS file
# ---------------------------------------------------------------------------

def shape_text(shape):
    if shape.is_text():
        return "T" + str(shape.text)
    if shape.is_box():
        return "B" + str(shape.box)
    if shape.is_path():
        return "P" + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "G" + str(shape.polygon)
    return "S" + str(shape)


class Mask:
    def __init__(self, path, top_name, allowed, sites_wanted=False):
        if not os.path.isfile(path):
            raise SystemExit("compare_masks: no file %s" % path)
        self.layout = db.Layout()
        self.layout.read(path)
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise SystemExit("compare_masks: no cell %s in %s" % (top_name, path))
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise SystemExit("compare_masks: %s has %d top cells, give --top" % (path, len(tops)))
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Cells drawn on allowed layers alone, such as the router's vias
        self.metal_cells = set()
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            used = [key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()]
            if used and all(key in allowed for key in used) \
                    and all(child in self.metal_cells for child in cell.each_child_cell()):
                self.metal_cells.add(index)
        self.flat_names = {self.layout.cell(index).name for index in self.top.each_child_cell()
                           if index in self.metal_cells}

        self.cells = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() != self.top.cell_index():
                self.cells[cell.name] = self.digest(cell)
        self.instances = collections.Counter(self.instance_text(instance) for instance in self.top.each_inst()
                                             if instance.cell_index not in self.metal_cells)
        self.placed = collections.defaultdict(list)
        for instance in self.top.each_inst():
            if instance.cell_index not in self.metal_cells:
                self.placed[self.instance_text(instance)].append(
                    (instance.cell_index, instance.cplx_trans, instance.bbox()))
        self.instance_regions = {}

        # Layers of the instances that differ, before the cells go
        self.differing = set()

        # Top shapes with the metal cells flattened into them
        self.kept_layout = self.layout.dup() if sites_wanted else None
        self.layout.delete_cells([index for index in self.top.each_child_cell() if index not in self.metal_cells])
        self.top.flatten(True)

    def instance_region(self, texts, key):
        """Shapes on one layer of the listed top instances, flattened."""
        region = db.Region()
        if self.kept_layout is None or key not in self.layers:
            return region
        layer = self.layers[key]
        for text in texts:
            for cell_index, trans, _ in self.placed[text]:
                cell = self.kept_layout.cell(cell_index)
                region.insert(db.Region(cell.begin_shapes_rec(layer)).transformed(trans))
        return region

    def instance_text(self, instance):
        text = "%s %s" % (self.layout.cell(instance.cell_index).name, instance.cplx_trans)
        if instance.is_regular_array():
            text += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
        return text

    def digest(self, cell):
        layers = {}
        for key, index in self.layers.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                text = "\n".join(sorted(shape_text(shape) for shape in shapes.each()))
                layers[key] = hashlib.sha1(text.encode()).hexdigest()
        instances = "\n".join(sorted(self.instance_text(instance) for instance in cell.each_inst()))
        return layers, hashlib.sha1(instances.encode()).hexdigest()

    def count(self, key):
        return self.top.shapes(self.layers[key]).size() if key in self.layers else 0

    def region(self, key):
        return db.Region(self.top.shapes(self.layers[key])) if key in self.layers else db.Region()

    def texts(self, key):
        if key not in self.layers:
            return []
        return sorted(str(shape.text) for shape in self.top.shapes(self.layers[key]).each(db.Shapes.STexts))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("fixed", help="GDS of the fixed revision")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--allowed", default=",".join(METAL_LAYERS),
                        help="layers that may change: Name (its drawing, pin, label and text), Name.purpose or L/D")
    parser.add_argument("--layer-map", help="KLayout layer properties of the kit")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--sites", help="rectangles in microns, x1 y1 x2 y2 a line, where top instances may "
                                        "differ, such as a functional ECO's cells; each layer's change is then measured")
    arguments = parser.parse_args()

    start = time.time()
    names = read_layer_names(arguments.layer_map or default_layer_map())
    allowed = allowed_layers([item for item in arguments.allowed.split(",") if item], names)
    base = Mask(arguments.base, arguments.top, allowed, bool(arguments.sites))
    fixed = Mask(arguments.fixed, arguments.top, allowed, bool(arguments.sites))
    sites = db.Region()
    if arguments.sites:
        for line in open(arguments.sites):
            words = line.split("#", 1)[0].split()
            if len(words) == 4:
                x1, y1, x2, y2 = (round(float(value) / base.layout.dbu) for value in words)
                sites.insert(db.Box(x1, y1, x2, y2))
        if sites.is_empty():
            raise SystemExit("compare_masks: no site in %s" % arguments.sites)
        sites.merge()
    lines = ["base   %s" % arguments.base, "fixed  %s" % arguments.fixed, ""]

    # Child cells
    flat = base.flat_names & fixed.flat_names
    changed_in_cells = set()
    cell_faults = []
    for name in sorted(set(base.cells) | set(fixed.cells)):
        if name in flat or name not in fixed.cells and name in base.flat_names \
                or name not in base.cells and name in fixed.flat_names:
            continue
        if name not in base.cells or name not in fixed.cells:
            cell_faults.append("%s is only in the %s" % (name, "fixed" if name in fixed.cells else "base"))
            continue
        base_layers, base_instances = base.cells[name]
        fixed_layers, fixed_instances = fixed.cells[name]
        keys = {key for key in set(base_layers) | set(fixed_layers) if base_layers.get(key) != fixed_layers.get(key)}
        changed_in_cells |= keys
        if keys or base_instances != fixed_instances:
            where = ", ".join(names.get(key, "%d/%d" % key) for key in sorted(keys))
            cell_faults.append("%s differs%s%s" % (name, " on " + where if where else "",
                                                   " in its instances" if base_instances != fixed_instances else ""))

    # Top instances other than metal cells
    only_base = base.instances - fixed.instances
    only_fixed = fixed.instances - base.instances
    instance_changes = sum(only_base.values()) + sum(only_fixed.values())
    if arguments.sites:
        # Instances may differ only inside the sites.
        outside = []
        for mask, texts in ((base, only_base), (fixed, only_fixed)):
            for text in texts:
                for _, _, box in mask.placed[text]:
                    if not (db.Region(box) - sites).is_empty():
                        outside.append(text)
        instance_faults = ["instance outside the sites: %s" % text for text in sorted(outside)[:SHOWN]]
        site_changes = instance_changes
        instance_changes = len(outside)
    else:
        instance_faults = ["instance only in the base: %s" % text for text in sorted(only_base.elements())[:SHOWN]]
        instance_faults += ["instance only in the fixed: %s" % text for text in sorted(only_fixed.elements())[:SHOWN]]

    # Layers
    if arguments.sites:
        lines.append("%-8s %-20s %10s %10s  %-8s %-8s %-7s %12s %12s" % ("layer", "name", "base", "fixed", "top", "cells",
                                                                      "allowed", "change_um2", "outside_um2"))
    else:
        lines.append("%-8s %-20s %10s %10s  %-8s %-8s %s" % ("layer", "name", "base", "fixed", "top", "cells", "allowed"))
    changed = []
    layer_faults = []
    for key in sorted(set(base.layers) | set(fixed.layers)):
        name = names.get(key, "-")
        difference = base.region(key) ^ fixed.region(key)
        top_changed = not difference.is_empty() or base.texts(key) != fixed.texts(key)
        if arguments.sites:
            # A layer's change: its top shapes and those of the instances
            # that differ, base against fixed
            change = difference | (base.instance_region(only_base, key) ^ fixed.instance_region(only_fixed, key))
            outside = change - sites if key not in allowed else db.Region()
            area = change.area() * base.layout.dbu ** 2
            top_changed = top_changed or not change.is_empty()
            lines.append("%-8s %-20s %10d %10d  %-8s %-8s %-7s %12.3f %12.3f" % (
                "%d/%d" % key, name, base.count(key), fixed.count(key), "changed" if top_changed else "equal",
                "changed" if key in changed_in_cells else "equal", "yes" if key in allowed else "no", area,
                outside.area() * base.layout.dbu ** 2))
            if not outside.is_empty():
                layer_faults.append("%s (%d/%d) changed outside the sites, %.3f um2"
                                    % (name, key[0], key[1], outside.area() * base.layout.dbu ** 2))
            if top_changed:
                changed.append(name if name != "-" else "%d/%d" % key)
            continue
        lines.append("%-8s %-20s %10d %10d  %-8s %-8s %s" % (
            "%d/%d" % key, name, base.count(key), fixed.count(key), "changed" if top_changed else "equal",
            "changed" if key in changed_in_cells else "equal", "yes" if key in allowed else "no"))
        if top_changed:
            changed.append(name if name != "-" else "%d/%d" % key)
            if key not in allowed:
                layer_faults.append("%s (%d/%d) changed, %.3f um2 of difference"
                                    % (name, key[0], key[1], difference.area() * base.layout.dbu ** 2))

    # Summary
    lines.append("")
    if arguments.sites:
        lines.append("instances  %d in the base, %d in the fixed, %d differ inside the sites and %d outside"
                     % (sum(base.instances.values()), sum(fixed.instances.values()), site_changes, instance_changes))
        lines.append("sites      %.3f um2" % (sites.area() * base.layout.dbu ** 2))
    else:
        lines.append("instances  %d in the base, %d in the fixed, %d differ (vias and other metal cells as shapes)"
                     % (sum(base.instances.values()), sum(fixed.instances.values()), instance_changes))
    lines.append("cells      %d compared, %d differ"
                 % (len(set(base.cells) | set(fixed.cells)) - len(flat), len(cell_faults)))
    faults = layer_faults + cell_faults + instance_faults
    total = len(layer_faults) + len(cell_faults) + instance_changes
    for fault in faults[:2 * SHOWN]:
        lines.append("    " + fault)
    if total > min(len(faults), 2 * SHOWN):
        lines.append("    and %d more" % (total - min(len(faults), 2 * SHOWN)))
    failed = total > 0
    if failed:
        verdict = "fail, %d layers, %d cells and %d instances differ that must stay as they are" \
            % (len(layer_faults), len(cell_faults), instance_changes)
    elif changed:
        verdict = "pass, changed only on %s" % ", ".join(changed)
    else:
        verdict = "pass, every layer equal"
    lines.append("verdict    %s" % verdict)
    lines.append("time       %.1f s" % (time.time() - start))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if arguments.expect_fail:
        print("expected a failure: %s" % ("seen" if failed else "not seen"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
