import argparse
import json
import os
import time

import klayout.db as db

FILLER = 22
NOFILL = 23

# layer and its fill passes as (width, height, pitch in x, pitch in y) in um
ACTIV = (1, [(4.6, 4.6, 5.6, 5.6), (2.4, 2.4, 3.4, 3.4), (1.2, 1.2, 2.2, 2.2)])
# Metal1 between the rails of a row has room for bars of 1.6 um or less.
METALS = [
    (8, [(4.0, 4.0, 5.2, 5.2), (4.4, 1.6, 5.0, 2.4), (1.6, 1.6, 2.4, 2.4)]),
    (10, [(4.0, 4.0, 5.2, 5.2), (1.6, 1.6, 2.4, 2.4)]),
    (30, [(4.0, 4.0, 5.2, 5.2), (1.6, 1.6, 2.4, 2.4)]),
    (50, [(4.0, 4.0, 5.2, 5.2), (1.6, 1.6, 2.4, 2.4)]),
    (67, [(4.0, 4.0, 5.2, 5.2)]),
]
TOP_METAL1 = (126, [(8.0, 8.0, 11.0, 11.0)])
GRID = 0.005


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "python",
                        "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    with open(path) as file:
        return json.load(file)["drc_rules"]


def free_space(layout, top, keepouts, outlines, tile):
    """Area open to fill, found tile by tile. Each keep-out has its layers with their spacings,
    the distance from the die's edge, and the spacing from cell outlines where those count."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = 4
    processor.tile_size(tile, tile)
    processor.frame = top.dbbox()
    spacings = [spacing for layers, _, _ in keepouts.values() for _, _, spacing in layers]
    spacings += [spacing for _, _, spacing in keepouts.values() if spacing is not None]
    border = max(spacings) + 1.0
    processor.tile_border(border, border)
    processor.input("outlines", outlines)

    results = {}
    for name, (layers, distance, outline_spacing) in keepouts.items():
        inputs = []
        for number, datatype, spacing in layers:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            source = f"{name}_{number}_{datatype}"
            processor.input(source, top.begin_shapes_rec(index))
            inputs.append(f"{source}.sized({round(spacing / layout.dbu)})")
        keep = " + ".join(inputs) if inputs else "Region.new"
        if outline_spacing is not None:
            keep += f" + outlines.sized({round(outline_spacing / layout.dbu)})"
        results[name] = db.Region()
        processor.output(name, results[name])
        edge = round(distance / layout.dbu)
        processor.queue(f"_output({name}, (_tile & _frame.sized(-{edge})) - ({keep}))")

    processor.execute("fill keep-outs")
    return results


def fill(layout, region, passes, spacing):
    """Boxes of each pass where they fit, the later passes in what the earlier left."""
    scratch = layout.create_cell("fill_scratch")
    marker = layout.layer(0, 0)
    grid = round(GRID / layout.dbu)
    boxes = []
    remaining = region.merged()
    for width, height, pitch_x, pitch_y in passes:
        shape = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        cell = layout.create_cell("fill_shape")
        cell.shapes(marker).insert(shape)
        # Snapping below moves two boxes of different passes by up to one grid step apart, so
        # the later pass keeps two steps more than the rule from the earlier boxes.
        left = db.Region()
        gap = round((spacing + 2 * GRID) / layout.dbu)
        margin = db.Vector(gap, gap)
        scratch.fill_region(remaining, cell.cell_index(), shape, db.Vector(round(pitch_x / layout.dbu), 0),
                            db.Vector(0, round(pitch_y / layout.dbu)), None, left, margin, None)

        # The pattern's origin is chosen for each polygon, so boxes are moved down onto the
        # drawing grid. The keep-outs carry a margin larger than that move.
        for polygon in db.Region(scratch.begin_shapes_rec(marker)).each():
            box = polygon.bbox()
            boxes.append(box.moved(db.Vector(-(box.left % grid), -(box.bottom % grid))))
        scratch.clear_insts()
        cell.delete()
        remaining = left
    scratch.delete()

    # The pattern of neighbouring polygons can come closer than the filler spacing where they
    # meet, so a box that comes too close to an earlier one is dropped.
    limit = round(spacing / layout.dbu)
    bucket = round(10.0 / layout.dbu)
    buckets = {}
    kept = []
    for box in boxes:
        keys = [(x, y) for x in range((box.left - limit) // bucket, (box.right + limit) // bucket + 1)
                for y in range((box.bottom - limit) // bucket, (box.top + limit) // bucket + 1)]
        near = False
        for key in keys:
            for other in buckets.get(key, ()):
                gap_x = max(other.left - box.right, box.left - other.right)
                gap_y = max(other.bottom - box.top, box.bottom - other.top)
                if gap_x < limit and gap_y < limit:
                    near = True
                    break
            if near:
                break
        if near:
            continue
        kept.append(box)
        for key in keys:
            buckets.setdefault(key, []).append(box)
    kept.sort(key=lambda box: (box.left, box.bottom, box.right, box.top))
    return kept


def main():
    parser = argparse.ArgumentParser(description="Add the kit's filler shapes to the merged GDS.")
    parser.add_argument("--gds", default="build/layout/merged.gds")
    parser.add_argument("--out", default="build/layout/final.gds")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--metal1-pitch", type=float, default=METALS[0][1][0][2],
                        help="pitch of the large Metal1 fill squares, in um")
    parser.add_argument("--metal1-small-pitch", type=float, default=METALS[0][1][2][2],
                        help="pitch of the small Metal1 fill squares, in um")
    parser.add_argument("--metal5-pitch", type=float, default=METALS[4][1][0][2],
                        help="pitch of the Metal5 fill squares, in um")
    arguments = parser.parse_args()
    start = time.time()
    rules = kit_rules()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = db.Region(top.bbox())

    # cell and macro outlines
    outlines = db.Region()
    macros = db.Region()
    macro_cells = set()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
        if instance.cell.name.startswith("RM_"):
            macros.insert(instance.bbox())
            macro_cells.add(instance.cell)

    # drawn shapes, pins and no-fill marks of a layer
    def drawn(number, spacing):
        return [(number, 0, spacing), (number, 2, spacing), (number, NOFILL, 0.0)]

    # Every device shape lies inside a cell or macro outline, so the outlines, widened by the
    # largest of the kit's spacings from Activ filler to Activ, Cont, GatPoly, NWell and TRANS,
    # keep the filler clear of them all.
    margin = 0.08
    device_spacing = max(rules[name] for name in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e")) + margin
    keepouts = {"activ": ([(ACTIV[0], NOFILL, 0.0)], rules["AFil_b"], device_spacing)}
    metal_spacing = rules["MFil_c"] + margin
    for number, _ in METALS:
        keepouts[f"metal_{number}"] = (drawn(number, metal_spacing), rules["MFil_b"], None)
    keepouts["top_metal1"] = (drawn(TOP_METAL1[0], rules["TM1Fil_c"] + margin), rules["TM1Fil_b"], None)

    free = free_space(layout, top, keepouts, outlines, arguments.tile)
    print(f"fill: keep-outs in {time.time() - start:.0f} s")

    # A layer that the macros' own layouts draw on gets no fill over them.
    macro_layers = {layout.get_info(index).layer for index in layout.layer_indexes() for cell in macro_cells
                    if not cell.begin_shapes_rec(index).at_end()}
    plan = [("activ", ACTIV, rules["AFil_b"])]
    # A block whose macros cover more of its die can ask for denser Metal1 fill, since the
    # macros count as empty in the global density.
    metals = [(number, passes) for number, passes in METALS]
    small = arguments.metal1_small_pitch
    metals[0] = (METALS[0][0], [(4.0, 4.0, arguments.metal1_pitch, arguments.metal1_pitch), METALS[0][1][1],
                                (1.6, 1.6, small, small)])
    metals[4] = (METALS[4][0], [(4.0, 4.0, arguments.metal5_pitch, arguments.metal5_pitch)])
    plan += [(f"metal_{number}", (number, passes), rules["MFil_b"]) for number, passes in metals]
    plan += [("top_metal1", TOP_METAL1, rules["TM1Fil_b"])]
    for name, (number, passes), spacing in plan:
        region = free[name]
        if number in macro_layers:
            region -= macros
        boxes = fill(layout, region, passes, spacing)
        shapes = top.shapes(layout.layer(number, FILLER))
        for box in boxes:
            shapes.insert(box)
        area = sum(box.area() for box in boxes) * layout.dbu ** 2
        print(f"fill: layer {number}/{FILLER}, {len(boxes)} shapes, {area:.0f} um2, "
              f"{100 * area / (die.area() * layout.dbu ** 2):.2f}% of the die")

    # no time stamps, so that the same inputs give the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"fill: {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
