#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list.py : GDS layers that differ between base and change
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def fail(message):
    sys.exit("mask_list: " + message)


def layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
    if not names:
        fail(f"no layers in {path}")
    return names


# ----------------------------------------------------------------------------
# One GDS file by cell name
# ----------------------------------------------------------------------------

class Gds:
    def __init__(self, path, top_name=None):
        # Net names ride on shapes as properties, and they are no part of a mask.
        options = db.LoadLayoutOptions()
        options.properties_enabled = False
        self.layout = db.Layout()
        try:
            self.layout.read(path, options)
        except RuntimeError as error:
            fail(f"can't read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")

        # The two top cells are paired whatever their names.
        self.top = top_name or tops[0].name
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.names[tops[0].cell_index()] = self.top
        self.cells = {name: index for index, name in self.names.items()}
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}

        # Own shapes and instances
        self.own = {}
        self.instances = {}
        self.children = {}
        for cell in self.layout.each_cell():
            name = self.names[cell.cell_index()]
            self.own[name] = {layer: cell.shapes(index).size() for layer, index in self.layers.items()
                              if not cell.shapes(index).is_empty()}
            placed = collections.Counter()
            children = collections.Counter()
            for instance in cell.each_inst():
                child = self.names[instance.cell_index]
                placed[(child, instance.to_s().split(" ", 1)[1])] += 1
                children[child] += instance.size()
            self.instances[name] = placed
            self.children[name] = children

        # Layers held below each cell
        self.held = {}
        for index in self.layout.each_cell_bottom_up():
            name = self.names[index]
            self.held[name] = set(self.own[name])
            for child in self.children[name]:
                self.held[name] |= self.held[child]

        # Flat shape count per layer
        occurrences = collections.Counter({self.top: 1})
        for index in self.layout.each_cell_top_down():
            name = self.names[index]
            for child, count in self.children[name].items():
                occurrences[child] += occurrences[name] * count
        self.flat = collections.Counter()
        for name, counts in self.own.items():
            for layer, count in counts.items():
                self.flat[layer] += occurrences[name] * count

        self.moved = set()
        self.placed = None

    def shapes(self, name, layer):
        if layer not in self.own[name]:
            return []
        cell = self.layout.cell(self.cells[name])
        return sorted(str(shape) for shape in cell.shapes(self.layers[layer]).each())

    def windows(self, layer, shape_keys, instance_keys):
        if layer not in self.layers:
            return []
        index = self.layers[layer]
        top = self.layout.cell(self.cells[self.top])
        boxes = [shape.bbox() for shape in top.shapes(index).each() if str(shape) in shape_keys] if shape_keys else []
        if instance_keys and self.placed is None:
            self.placed = collections.defaultdict(list)
            for instance in top.each_inst():
                key = (self.names[instance.cell_index], instance.to_s().split(" ", 1)[1])
                if key in self.moved:
                    self.placed[key].append(instance)
        for key in instance_keys:
            boxes += [instance.bbox(index) for instance in self.placed[key]]
        return [box for box in boxes if not box.empty()]

    def geometry(self, layer, window, store):
        if layer not in self.layers:
            return db.Region(), []
        index = self.layers[layer]
        top = self.layout.cell(self.cells[self.top])
        if window is None:
            region = db.Region(top.begin_shapes_rec(index), store)
            texts = db.Texts(top.begin_shapes_rec(index))
        else:
            region = db.Region(db.RecursiveShapeIterator(self.layout, top, index, window, False))
            texts = db.Texts(db.RecursiveShapeIterator(self.layout, top, index, window, False))
        return region, sorted(str(text) for text in texts.each())


def multiset_difference(first, second):
    first = collections.Counter(first)
    second = collections.Counter(second)
    return sum((first - second).values()) + sum((second - first).values())


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: mask_list.py BASE_GDS CHANGE_GDS OUTPUT_RST")
    base_path, change_path, output = sys.argv[1:]
    names = layer_names()
    base = Gds(base_path)
    change = Gds(change_path, base.top)
    if abs(base.layout.dbu - change.layout.dbu) > 1e-12:
        fail(f"database units differ: {base.layout.dbu} and {change.layout.dbu} um")

    # Shape and instance differences by layer
    shape_counts = collections.defaultdict(dict)
    instance_counts = collections.Counter()
    top_shapes = collections.defaultdict(lambda: (set(), set()))
    top_instances = collections.defaultdict(lambda: (set(), set()))
    whole = set()
    for name in sorted(set(base.cells) & set(change.cells)):
        for layer in set(base.own[name]) | set(change.own[name]):
            first = base.shapes(name, layer)
            second = change.shapes(name, layer)
            if first != second:
                shape_counts[layer][name] = multiset_difference(first, second)
                if name == base.top:
                    top_shapes[layer] = (set(first) - set(second), set(second) - set(first))
                else:
                    whole.add(layer)

        # A cell found in one file only is reached through a differing instance here.
        removed = base.instances[name] - change.instances[name]
        added = change.instances[name] - base.instances[name]
        for key, count in (removed + added).items():
            for layer in base.held.get(key[0], set()) | change.held.get(key[0], set()):
                instance_counts[layer] += count
                if name == base.top:
                    top_instances[layer][0 if key in removed else 1].add(key)
                    base.moved.add(key)
                    change.moved.add(key)
                else:
                    whole.add(layer)

    # Geometry of each such layer
    # A difference can only show inside the boxes of the differing shapes and instances, so the merged
    # polygons and the texts are compared there. A changed cell definition is compared over the whole top.
    store = db.DeepShapeStore()
    xor_areas = {}
    same_geometry = []
    for layer in sorted(set(shape_counts) | set(instance_counts)):
        window = None
        if layer not in whole:
            window = db.Region()
            for gds, side in ((base, 0), (change, 1)):
                for box in gds.windows(layer, top_shapes[layer][side], top_instances[layer][side]):
                    window.insert(box.enlarged(1, 1))
            window.merge()
        first, first_texts = base.geometry(layer, window, store)
        second, second_texts = change.geometry(layer, window, store)
        xor = first ^ second
        if xor.is_empty() and first_texts == second_texts:
            same_geometry.append(layer)
        else:
            xor_areas[layer] = xor.area() * base.layout.dbu ** 2

    # Every layer must have a name in the kit's map, differing or not.
    present = set(base.layers) | set(change.layers)
    unknown = sorted(layer for layer in present if layer not in names)
    differing = sorted(set(xor_areas) | set(unknown))

    rows = []
    metal = []
    changed = []
    for layer in differing:
        name = names.get(layer, f"unknown {layer[0]}/{layer[1]}")
        notes = [f"{count} shape{'' if count == 1 else 's'}" + ("" if cell == base.top else f" in {cell}")
                 for cell, count in sorted(shape_counts[layer].items())]
        if instance_counts[layer]:
            notes.append(f"instances differ ({instance_counts[layer]})")
        if layer not in names:
            kind = "unknown"
            if layer in xor_areas:
                changed.append(name)
        elif name.split(".")[0] in METAL_LAYERS:
            kind = "metal"
            metal.append(name)
        else:
            kind = "base"
            changed.append(name)
        area = f"{xor_areas[layer]:.3f}" if xor_areas.get(layer) else "texts" if layer in xor_areas else "none"
        rows.append([name, f"{layer[0]}/{layer[1]}", kind, str(base.flat[layer]), str(change.flat[layer]),
                     ", ".join(notes) or "no name in the layer map", area])

    if changed:
        summary = f"MASKS: base layers changed ({', '.join(changed)})"
    elif unknown:
        summary = f"MASKS: unknown layers ({', '.join(f'{layer[0]}/{layer[1]}' for layer in unknown)})"
    else:
        summary = f"MASKS: metal-only ({len(metal)} layers: {', '.join(metal) or 'none'})"

    # Report
    lines = table(["layer", "GDS", "class", "shapes in base", "shapes in change", "difference", "XOR um2"], rows) \
        if rows else ["No layer differs."]
    if same_geometry:
        lines += ["", "Shapes or instances differ, but polygons and texts are the same, on " +
                  ", ".join(names.get(layer, f"unknown {layer[0]}/{layer[1]}") for layer in same_geometry) + "."]
    out = []
    out.append("..")
    out.append("   " + "-" * 76)
    out.append(f"   {os.path.basename(output)} : GDS layers that differ between base and change")
    out.append("   " + "-" * 76)
    out.append("")
    out.append("=" * 9)
    out.append("Mask list")
    out.append("=" * 9)
    out.append("")
    out.append("This file is generated by ``scripts/mask_list.py`` and is not edited by hand.")
    out.append(f"It compares ``{change_path}`` with the base ``{base_path}`` layer by layer.")
    out.append("Shape counts are flat. Differing shapes and instances are counted in each cell definition,")
    out.append("and the XOR area is that of the merged polygons.")
    out.append("")
    out += lines
    out.append("")
    out.append(summary)
    out.append("")
    try:
        with open(output, "w") as handle:
            handle.write("\n".join(out))
    except OSError as error:
        fail(f"can't write {output}: {error}")

    print("\n".join(lines))
    print(summary)
    sys.exit(1 if changed or unknown else 0)


if __name__ == "__main__":
    main()
