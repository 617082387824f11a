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


def free_area(keepout):
    processor = pya.TilingProcessor()
    processor.threads = 8
    processor.tile_size(200.0, 200.0)
    processor.input("inside", inside)
    processor.input("keepout", keepout)
    result = pya.Region()
    processor.output("free", result)
    processor.queue("_output(free, (inside & _tile) - keepout)")
    processor.execute("fill area")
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


# Activ first, in large tiles, then GatPoly where Activ fill left room
# The seal ring draws Activ and GatPoly of its own, outside every cell.
cells_clear = outlines.sized(round(1.5 * um))
devices_clear = region(1, 0).sized(round(1.0 * um)) + region(5, 0).sized(round(1.1 * um)) + region(6, 0).sized(round(1.1 * um))
activ_area = free_area(cells_clear + devices_clear + region(1, 23))
fill(activ_area, 1, 4.6, 4.8, 1.6, "ACTIV_FILL")
activ_fill = region(1, 22)
poly_area = free_area(cells_clear + devices_clear + activ_fill.sized(round(1.1 * um)) + region(5, 23))
fill(poly_area, 5, 5.0, 1.4, 1.1, "GATPOLY_FILL")

# Metal1 to Metal5: bars along the layer's direction, then 1 um squares between the
# wires of the core, where the bars find no room and the 800 um windows need 25%.
for number, width, height in [(8, 2.0, 5.0), (10, 5.0, 2.0), (30, 2.0, 5.0), (50, 5.0, 2.0), (67, 2.0, 5.0)]:
    keepout = region(number, 0).sized(round(0.42 * um)) + region(number, 23) + region(number, 24) + region(160, 0)
    fill(free_area(keepout), number, width, height, 1.2, f"METAL{number}_FILL")
    keepout += region(number, 22).sized(round(0.6 * um))
    fill(free_area(keepout), number, 1.0, 1.0, 0.6, f"METAL{number}_SMALL_FILL")

# the two top metals
for number, width, height in [(126, 10.0, 5.0), (134, 5.0, 10.0)]:
    keepout = region(number, 0).sized(round(4.9 * um)) + region(number, 23) + region(number, 24) + region(160, 0)
    fill(free_area(keepout), number, width, height, 3.05, f"METAL{number}_FILL")

layout.write(gds_path)  # noqa: F821
print(f"gds: {top.name} written to {gds_path} with {layout.cells()} cells")
