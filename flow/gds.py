# Final GDS from the routed DEF, with the kit's layouts in place of the LEF views
#
# klayout -n sg13g2 -zz -r flow/gds.py -rd def_path=final.def -rd gds_path=final.gds
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["1024x32", "256x48", "256x32", "512x32"]

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{kind}_c2_bm_bist.lef") for kind in srams]
layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", f"RM_IHPSG13_1P_{kind}_c2_bm_bist.gds") for kind in srams]

# Every macro takes its cell from the kit's GDS, never its LEF abstract.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_path, options)  # noqa: F821 (given with -rd)
top = layout.top_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, for example {', '.join(missing[:5])}")

um = 1000
threads = int(globals().get("threads", 8))  # -rd threads=N


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def region(number, datatype=0):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


# Seal ring along the die edge from the kit's cell generator, drawn flat into the top cell
die = top.bbox()
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("gds: the kit's cell library SG13_dev is not loaded (klayout -n sg13g2)")
generator = library.layout().pcell_declaration("sealring")
edge_box = next(float(p.default.rstrip("u")) for p in generator.get_parameters() if p.name == "edgeBox")
ring = layout.add_pcell_variant(library, generator.id(), {
    "w": f"{die.width() / um - 2 * edge_box}u", "l": f"{die.height() / um - 2 * edge_box}u"})
top.insert(pya.CellInstArray(ring, pya.Trans(die.left, die.bottom))).flatten()
layout.cleanup()

# A metal-only change keeps the fill of its base's GDS on every layer that it leaves
# alone (-rd fill_from=BASE.gds -rd fill_layers=8,10,30), and fills only the layers
# that it changes. New vias must not move the base layers' fill through the cells'
# keep-out, so nothing is recomputed there.
fill_numbers = [1, 5, 8, 10, 30, 50, 67, 126, 134]
fill_from = globals().get("fill_from")
if fill_from:
    generated = {int(number) for number in globals().get("fill_layers", "").split(",") if number}
    if not generated or not generated <= set(fill_numbers):
        raise SystemExit(f"gds: fill_layers must name fill layers among {fill_numbers}")
    base = pya.Layout()
    base.read(fill_from)
    for number in fill_numbers:
        if number not in generated:
            shapes = base.top_cell().shapes(base.layer(number, 22))
            if shapes.is_empty():
                raise SystemExit(f"gds: {fill_from} has no fill on {number}/22")
            top.shapes(layer(number, 22)).insert(shapes)
            print(f"gds: {shapes.size()} fill shapes on {number}/22 kept from {fill_from}")
else:
    generated = set(fill_numbers)

# Fill goes inside the seal ring, in tiles. Device layers keep 1.5 um clear of every
# cell, whose own layers are never covered; metals keep their spacing to every wire.
seal = region(39, 0)
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("gds: the seal ring has no inside")
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
cells_clear = outlines.sized(round(1.5 * um))

# A device shape sized by 1.1 um reaches at most 1.56 um from itself, so one lying
# 2 um or more inside the cells' keep-out cannot move its edge. Only the shapes that
# touch the rest of the die are read and sized, since the SRAMs' arrays alone hold
# millions and take minutes to size.
edge_band = pya.Region(die) - cells_clear.sized(-round(2.0 * um))


def near_free(number, datatype=0):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layer(number, datatype), edge_band, False))


def free_area(keepout):
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.tile_size(200.0, 200.0)
    processor.input("inside", inside)
    processor.input("keepout", keepout)
    result = pya.Region()
    processor.output("free", result)
    processor.queue("_output(free, (inside & _tile) - keepout)")
    processor.execute("fill area")
    return result


# Metal keep-outs are sized tile by tile from the layout, on all threads. The 2 um
# border holds every wire that the largest spacing can reach into the tile.
def tiling():
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(200.0, 200.0)
    processor.tile_border(2.0, 2.0)
    return processor


def free_metal(number, spacing, zone=None):
    processor = tiling()
    # The processor holds no reference to a region input: keep the clipped one
    # in a name until execute returns, or its shapes are freed under the threads.
    area = inside if zone is None else inside & zone
    processor.input("inside", area)
    for name, datatype in [("wires", 0), ("nofill", 23), ("slits", 24)]:
        processor.input(name, layout, top.cell_index(), layer(number, datatype))
    processor.input("blocked", layout, top.cell_index(), layer(160, 0))
    processor.var("spacing", spacing)
    result = pya.Region()
    processor.output("free", result)
    processor.queue("_output(free, (inside & _tile) - (wires.sized(spacing) + nofill + slits + blocked))")
    processor.execute("metal fill area")
    return result


def clear_of(area, number, spacing):
    processor = tiling()
    processor.input("area", area)
    processor.input("fill", layout, top.cell_index(), layer(number, 22))
    processor.var("spacing", spacing)
    result = pya.Region()
    processor.output("free", result)
    processor.queue("_output(free, (area & _tile) - fill.sized(spacing))")
    processor.execute("metal fill area")
    return result


def fill(area, number, width, height, space, name):
    pattern = layout.create_cell(name)
    pattern.shapes(layer(number, 22)).insert(pya.Box(0, 0, round(width * um), round(height * um)))
    holder = layout.create_cell(name + "_HOLDER")
    step_x = round((width + space) * um)
    step_y = round((height + space) * um)
    holder.fill_region(area, pattern.cell_index(), pya.Box(0, 0, step_x, step_y),
                       pya.Vector(step_x, 0), pya.Vector(0, step_y), pya.Point(0, 0))
    holder.flatten(True)  # also drops the pattern cell
    count = holder.shapes(layer(number, 22)).size()
    top.shapes(layer(number, 22)).insert(holder.shapes(layer(number, 22)))
    layout.delete_cell(holder.cell_index())
    print(f"gds: {count} fill shapes on {number}/22")
    return count


# Activ first, in large tiles
# The seal ring draws Activ and GatPoly of its own, outside every cell.
if len({1, 5} & generated) == 1:
    raise SystemExit("gds: Activ and GatPoly fill are laid together, so fill_layers names both or neither")
if {1, 5} <= generated:
    devices_clear = near_free(1).sized(round(1.0 * um)) + near_free(5).sized(round(1.1 * um)) + near_free(6).sized(round(1.1 * um))
    activ_area = free_area(cells_clear + devices_clear + region(1, 23))
    fill(activ_area, 1, 4.6, 4.8, 1.6, "ACTIV_FILL")
    activ_fill = region(1, 22)

    # GatPoly where its own rules allow: 1.1 um from the device layers, wells and TRANS
    poly_keepout = cells_clear + region(5, 23)
    for number, datatype in [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)]:
        poly_keepout += near_free(number, datatype).sized(round(1.1 * um))
    poly_legal = free_area(poly_keepout)

    # Each Activ tile gets a GatPoly cap 0.185 um larger all round, on the same grid, as the
    # kit's own fill lays poly over Activ fill (end cap 0.18 um). The caps keep 1.23 um
    # apart and stay under the 5 um maximum width. The cells alone leave the global GatPoly
    # density under its 15% minimum, and the bars below add little.
    cap = layout.create_cell("GATPOLY_CAP")
    cap.shapes(layer(5, 22)).insert(pya.Box(0, 0, round(4.97 * um), round(5.17 * um)))
    holder = layout.create_cell("GATPOLY_CAP_HOLDER")
    holder.fill_region(poly_legal, cap.cell_index(), pya.Box(0, 0, round(4.97 * um), round(5.17 * um)),
                       pya.Vector(round(6.2 * um), 0), pya.Vector(0, round(6.4 * um)), pya.Point(-round(0.185 * um), -round(0.185 * um)))
    holder.flatten(True)
    print(f"gds: {holder.shapes(layer(5, 22)).size()} GatPoly caps on 5/22")
    top.shapes(layer(5, 22)).insert(holder.shapes(layer(5, 22)))
    layout.delete_cell(holder.cell_index())

    # then plain GatPoly bars clear of the Activ tiles that got no cap
    poly_area = free_area(poly_keepout + activ_fill.sized(round(1.1 * um)) + region(5, 22).sized(round(1.1 * um)))
    fill(poly_area, 5, 5.0, 1.4, 1.1, "GATPOLY_FILL")


# Density of Metal1 to Metal5 with fill in the deck's 800 um windows, which step by
# 400 um and add a last row and column flush with the die's top and right edges.
# One pass of 400 um tiles from the origin gives the areas of each tile's pieces,
# cut where the last window starts, and every window sums the pieces it covers.
class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, areas, dbu, clip):
        self.areas[(ix, iy)] = areas


def window_starts(length):
    count = max(1 + int((length - 800) // 400), 1)
    starts = [400 * index for index in range(count)]
    if length > 800 + 400 * (count - 1):
        starts.append(length - 800)
    return starts


def window_densities(numbers):
    width, height = die.width() / um, die.height() / um
    xs, ys = window_starts(width), window_starts(height)
    step = 400 * um
    cuts_x = sorted({round(x * um) % step for x in xs} | {0, step})
    cuts_y = sorted({round(y * um) % step for y in ys} | {0, step})
    pieces = [(left, bottom, right, upper) for left, right in zip(cuts_x, cuts_x[1:])
              for bottom, upper in zip(cuts_y, cuts_y[1:])]
    boxes = ", ".join(f"(r & Region.new(Box.new(x + {left}, y + {bottom}, x + {right}, y + {upper}))).area"
                      for left, bottom, right, upper in pieces)
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(0, 0)
    columns, rows = -(-die.width() // step), -(-die.height() // step)
    processor.tiles(columns, rows)
    receivers = {}
    for number in numbers:
        processor.input(f"m{number}", layout, top.cell_index(), layer(number, 0))
        processor.input(f"f{number}", layout, top.cell_index(), layer(number, 22))
        processor.input(f"s{number}", layout, top.cell_index(), layer(number, 24))
        receivers[number] = TileAreas()
        processor.output(f"a{number}", receivers[number])
        processor.queue(f"var r = (m{number} + f{number}) - s{number}; var x = _tile.bbox.left; var y = _tile.bbox.bottom; "
                        f"_output(a{number}, [{boxes}])")
    processor.execute("metal density")
    densities = {}
    for number in numbers:
        if len(receivers[number].areas) != columns * rows:
            raise SystemExit(f"gds: {len(receivers[number].areas)} of {columns * rows} density tiles came back on {number}/0")
        areas = {}
        for (ix, iy), values in receivers[number].areas.items():
            for (left, bottom, _, _), area in zip(pieces, values):
                areas[(ix * step + left, iy * step + bottom)] = area
        for x in xs:
            for y in ys:
                x0, y0 = round(x * um), round(y * um)
                area = sum(value for (px, py), value in areas.items() if x0 <= px < x0 + 2 * step and y0 <= py < y0 + 2 * step)
                densities[(number, x, y)] = area * layout.dbu ** 2 / 800.0 ** 2
    return densities


# Metal1 to Metal5: bars along the layer's direction, then 1 um squares between the
# wires of the core, where the bars find no room and the 800 um windows need 25%.
for number, width, height in [(8, 2.0, 5.0), (10, 5.0, 2.0), (30, 2.0, 5.0), (50, 5.0, 2.0), (67, 2.0, 5.0)]:
    if number not in generated:
        continue
    area = free_metal(number, round(0.42 * um))
    fill(area, number, width, height, 1.2, f"METAL{number}_FILL")
    fill(clear_of(area, number, round(0.6 * um)), number, 1.0, 1.0, 0.6, f"METAL{number}_SMALL_FILL")

# Windows under 28% (the rule asks 25%), mostly routed logic around the SRAMs, are
# filled again at the rule's 0.42 um spacing, each array's origin taken from its
# polygon. The free area is drawn 5 nm wider and snapped, so that every origin lands
# on the grid. Arrays of two polygons that meet at a corner can come closer than the
# spacing, so one shape of each such pair is dropped.
target = 0.28
bars = {number: size for number, size in {8: (2.0, 5.0), 10: (5.0, 2.0), 30: (2.0, 5.0), 50: (5.0, 2.0),
                                           67: (2.0, 5.0)}.items() if number in generated}
densities = window_densities(sorted(bars))
short = {}
for number in bars:
    zone = pya.Region()
    for (layer_number, x, y), density in densities.items():
        if layer_number == number and density < target:
            short.setdefault(number, []).append((x, y))
            zone.insert(pya.Box(round(x * um), round(y * um), round((x + 800) * um), round((y + 800) * um)))
            print(f"gds: {number}/0 window ({x:.0f}, {y:.0f}) at {density:.1%} is filled again")
    if zone.is_empty():
        continue
    zone.merge()
    kept = region(number, 22).not_inside(zone)
    top.shapes(layer(number, 22)).clear()
    top.shapes(layer(number, 22)).insert(kept)
    spacing = round(0.42 * um)
    area = clear_of(free_metal(number, spacing + 5, zone), number, spacing + 5).merged().snapped(5, 5)
    for width, height in [bars[number], (1.0, 1.0)]:
        pattern = layout.create_cell(f"METAL{number}_DENSE_PATTERN")
        box = pya.Box(0, 0, round(width * um), round(height * um))
        pattern.shapes(layer(number, 22)).insert(box)
        holder = layout.create_cell(f"METAL{number}_DENSE_HOLDER")
        holder.fill_region_multi(area, pattern.cell_index(), box, pya.Vector(box.width() + spacing, 0),
                                 pya.Vector(0, box.height() + spacing), pya.Vector(spacing, spacing), None, pya.Box())
        holder.flatten(True)
        placed = pya.Region(holder.shapes(layer(number, 22)))
        close = placed.space_check(spacing)
        placed = placed.not_interacting(close.second_edges())
        print(f"gds: {placed.count()} dense fill shapes on {number}/22, {close.count()} dropped as too close")
        top.shapes(layer(number, 22)).insert(placed)
        layout.delete_cell(holder.cell_index())
        area -= placed.sized(spacing)

if short:
    densities = window_densities(sorted(short))
    for number, windows in short.items():
        for x, y in windows:
            print(f"gds: {number}/0 window ({x:.0f}, {y:.0f}) now at {densities[(number, x, y)]:.1%}")

# the two top metals
for number, width, height in [(126, 10.0, 5.0), (134, 5.0, 10.0)]:
    if number not in generated:
        continue
    keepout = region(number, 0).sized(round(4.9 * um)) + region(number, 23) + region(number, 24) + region(160, 0)
    fill(free_area(keepout), number, width, height, 3.05, f"METAL{number}_FILL")

# every fill shape on the 5 nm grid
for number in fill_numbers:
    off = [shape.bbox() for shape in top.shapes(layer(number, 22)).each()
           if any(value % 5 for value in (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top))]
    if off:
        raise SystemExit(f"gds: {len(off)} fill shapes on {number}/22 lie off the 5 nm grid, for example {off[0]}")

layout.write(gds_path)  # noqa: F821
print(f"gds: {top.name} written to {gds_path} with {layout.cells()} cells")
