#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
METAL_PURPOSES = {"drawing", "pin", "filler", "text"}
NUMBER = re.compile(r"^(\d+)/(\d+)$")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")


class Failure(Exception):
    pass


def kit_names(path):
    names = {}
    for element in ElementTree.parse(path).getroot().iter():
        if element.tag not in ("properties", "group-members"):
            continue
        name = element.findtext("name")
        match = SOURCE.match(element.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5]) or 'none'})")
    return layout, tops[0]


# Boxes and rectangular boundaries compare as the same polygon, because the GDS writer may emit
# either for one shape.
def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    if shape.is_path():
        return shape.path
    if shape.is_text():
        return shape.text
    if shape.is_edge():
        return shape.edge
    return str(shape)


class Contents:
    def __init__(self, path):
        self.path = path
        self.layout, self.top = read_gds(path)
        self.name_of = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.index_of = {name: index for index, name in self.name_of.items()}
        self.number_of = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.number_of[index] = (info.layer, info.datatype)
        self.flat_counts = {}

    def shapes(self, cell_name, layer):
        counts = Counter()
        index = self.index_of.get(cell_name)
        if index is None:
            return counts
        for number, shapes in self.layer_shapes(index):
            if number == layer:
                for shape in shapes.each():
                    counts[shape_key(shape)] += 1
        return counts

    def layer_shapes(self, index):
        cell = self.layout.cell(index)
        for layer_index, number in self.number_of.items():
            shapes = cell.shapes(layer_index)
            if not shapes.is_empty():
                yield number, shapes

    def instances(self, cell_name):
        placements = Counter()
        index = self.index_of.get(cell_name)
        if index is None:
            return placements
        for instance in self.layout.cell(index).each_inst():
            transformation = instance.cplx_trans
            array = None
            if instance.is_regular_array():
                array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
            placements[(self.name_of[instance.cell_index], transformation.disp.x, transformation.disp.y,
                        transformation.angle, transformation.is_mirror(), transformation.mag, array)] += 1
        return placements

    def flat(self, cell_name):
        if cell_name in self.flat_counts:
            return self.flat_counts[cell_name]
        counts = Counter()
        index = self.index_of.get(cell_name)
        if index is not None:
            for number, shapes in self.layer_shapes(index):
                counts[number] += shapes.size()
            for instance in self.layout.cell(index).each_inst():
                repeat = instance.na * instance.nb if instance.is_regular_array() else 1
                for number, count in self.flat(self.name_of[instance.cell_index]).items():
                    counts[number] += count * repeat
        self.flat_counts[cell_name] = counts
        return counts

    def used_layers(self):
        used = set()
        for cell in self.layout.each_cell():
            for number, _ in self.layer_shapes(cell.cell_index()):
                used.add(number)
        return used


    def placed_box(self, key, layer):
        child, x, y, angle, mirror, magnification, array = key
        index = self.layout.find_layer(*layer)
        box = self.layout.cell(self.index_of[child]).bbox(index).transformed(
            db.ICplxTrans(magnification, angle, mirror, db.Vector(x, y)))
        if array:
            a = db.Vector(array[0], array[1]) * (array[4] - 1)
            b = db.Vector(array[2], array[3]) * (array[5] - 1)
            box = box + box.moved(a) + box.moved(b) + box.moved(a + b)
        return box


def compare(earlier, later):
    only_earlier = Counter()
    only_later = Counter()
    placed_earlier = Counter()
    placed_later = Counter()
    cells = defaultdict(set)
    windows = defaultdict(list)

    for name in sorted(set(earlier.index_of) | set(later.index_of)):
        layers = set()
        for contents in (earlier, later):
            if name in contents.index_of:
                layers |= {number for number, _ in contents.layer_shapes(contents.index_of[name])}
        for layer in layers:
            before = earlier.shapes(name, layer)
            after = later.shapes(name, layer)
            if before == after:
                continue
            only_earlier[layer] += sum((before - after).values())
            only_later[layer] += sum((after - before).values())
            if name != earlier.top.name:
                cells[layer].add(name)
                windows[layer] = None
            elif windows[layer] is not None:
                for key in (before - after) + (after - before):
                    if isinstance(key, str):
                        windows[layer] = None
                        break
                    if not isinstance(key, db.Text):
                        windows[layer].append(key.bbox())

        # placements, under every layer that the placed cell carries
        before = earlier.instances(name)
        after = later.instances(name)
        if before == after:
            continue
        for contents, extra, shapes, placed in ((earlier, before - after, only_earlier, placed_earlier),
                                               (later, after - before, only_later, placed_later)):
            for key, count in extra.items():
                child, array = key[0], key[-1]
                repeat = count * (array[4] * array[5] if array else 1)
                for layer, flat in contents.flat(child).items():
                    if not flat:
                        continue
                    shapes[layer] += flat * repeat
                    placed[layer] += count
                    if name != earlier.top.name:
                        windows[layer] = None
                    elif windows[layer] is not None:
                        windows[layer].append(contents.placed_box(key, layer))
    return only_earlier, only_later, placed_earlier, placed_later, cells, windows


# The merged shapes of both files are compared only inside the boxes of the shapes and placements
# that differ, since everything outside them is the same in both, and a flat comparison of the
# whole die takes minutes.
def merged_difference(earlier, later, layer, boxes):
    window = db.Region()
    for box in boxes or []:
        window.insert(box)
    regions = []
    for contents in (earlier, later):
        index = contents.layout.find_layer(*layer)
        if index is None:
            regions.append(db.Region())
        elif boxes is None:
            regions.append(db.Region(contents.top.begin_shapes_rec(index)))
        else:
            shapes = db.RecursiveShapeIterator(contents.layout, contents.top, index, window, False)
            regions.append(db.Region(shapes) & window)
    return (regions[0] ^ regions[1]).area() * earlier.layout.dbu ** 2


def held_layers(items, names):
    held = set()
    for item in items:
        match = NUMBER.match(item)
        if match:
            found = {(int(match.group(1)), int(match.group(2)))}
        else:
            found = {number for number, name in names.items() if name == item or name.split(".")[0] == item}
        if not found:
            raise Failure(f"held layer {item} is neither a layer name of the kit nor a layer/datatype number")
        held |= found
    return held


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers whose shapes differ between two GDS files of one block.")
    parser.add_argument("--earlier", required=True, help="GDS of the earlier release")
    parser.add_argument("--later", required=True, help="GDS of the later release")
    parser.add_argument("--out", required=True, help="list of the layers that differ")
    parser.add_argument("--held", nargs="+", default=[], metavar="LAYER",
                        help="layers that must not differ: kit names (Activ, Activ.filler) or LAYER/DATATYPE")
    parser.add_argument("--metal-only", action="store_true",
                        help="hold every layer but the drawing, pin, filler and text layers of Metal1 to Metal5 and Via1 to Via4")
    parser.add_argument("--lyp", help="layer properties of the kit (default: the kit's KLayout .lyp)")
    arguments = parser.parse_args()

    start = time.time()
    lyp = arguments.lyp or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        names = kit_names(lyp)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer names of {lyp}: {error}")

    earlier = Contents(arguments.earlier)
    later = Contents(arguments.later)
    if earlier.top.name != later.top.name:
        raise Failure(f"the top cells differ: {earlier.top.name} in {arguments.earlier}, {later.top.name} in {arguments.later}")
    if abs(earlier.layout.dbu - later.layout.dbu) > 1e-12:
        raise Failure(f"the database units differ: {earlier.layout.dbu} and {later.layout.dbu} um")
    read_time = time.time() - start

    present = earlier.used_layers() | later.used_layers()
    held = held_layers(arguments.held, names)
    if arguments.metal_only:
        for number in present:
            layer, _, purpose = names.get(number, "").partition(".")
            if layer not in METAL_LAYERS or purpose not in METAL_PURPOSES:
                held.add(number)

    only_earlier, only_later, placed_earlier, placed_later, cells, windows = compare(earlier, later)
    differing = sorted(set(only_earlier) | set(only_later) | set(placed_earlier) | set(placed_later))
    merged = {}
    for number in differing:
        if windows[number] is None or windows[number]:
            merged[number] = f"{merged_difference(earlier, later, number, windows[number]):.3f}"

    lines = [f"earlier {arguments.earlier}", f"later   {arguments.later}",
             f"{'layer':<8} {'name':<20} {'earlier':>8} {'later':>8} {'placed':>8} {'placed':>8} {'merged':>10}  cells",
             f"{'':<8} {'':<20} {'shapes':>8} {'shapes':>8} {'earlier':>8} {'later':>8} {'xor um2':>10}"]
    for number in differing:
        changed = sorted(cells[number])
        listed = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
        lines.append(f"{number[0]}/{number[1]}".ljust(8) + f" {names.get(number, '-'):<20} "
                     f"{only_earlier[number]:8d} {only_later[number]:8d} "
                     f"{placed_earlier[number]:8d} {placed_later[number]:8d} {merged.get(number, '-'):>10}  {listed or '-'}")
    lines.append(f"gds layers: {len(differing)} of {len(present)} layers differ")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))

    failures = []
    for number in differing:
        if number in held:
            failures.append(f"held layer {names.get(number, '-')} ({number[0]}/{number[1]}) differs "
                            f"(shapes only in the earlier file {only_earlier[number]}, only in the later {only_later[number]})")
    print(f"gds layers: {len(held)} held, read in {read_time:.1f} s, compared in {time.time() - start - read_time:.1f} s")
    for item in failures:
        print(f"GDS LAYERS FAILED: {item}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"GDS LAYERS FAILED: {error}")
        sys.exit(1)
