# Placed cells coloured by unit, from a placed DEF (klayout -z -r, with -rd def_path and image_path)

import os
import re

import pya

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]

# channel colours in channel order, kept apart from the other groups' colours
CHANNEL_COLOURS = ["#d62728", "#ff7f0e", "#e6c200", "#8c564b", "#bcbd22", "#ff9896"]

# legend entries after the channels: name, colour, instance-path patterns
GROUPS = [
    ("fit engine", "#1f77b4", [r"u_core\.u_fit_engine\."]),
    ("host interface (parser, builder, rx, tx)", "#2ca02c",
     [r"u_core\.u_packet_(parser|builder)\.", r"u_core\.u_host_(rx|tx)\."]),
    ("dump writer and ring arbiter", "#17becf", [r"u_core\.u_dump_writer\.", r"u_core\.u_ring_arbiter\."]),
    ("sample port", "#e377c2", [r"u_core\.u_sample_port\."]),
    ("BIST controller and collars", "#9467bd", [r"u_core\.u_bist_(controller|collar_\w+)\."]),
    ("TAP and shift phase", "#000000", [r"u_core\.u_(tap_controller|shift_phase)\."]),
    ("SRAM read registers", "#7f3f00", [r"u_core\.u_(ref_mem\d|dump_mem|state_mem|out_mem)\."]),
    ("repair and scan buffers, top level", "#909090", []),
]

sizes, classes = {}, {}
for name in LEFS:
    master = None
    with open(os.path.join(KIT, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS" and master not in classes:
                classes[master] = words[1]

with open(def_path) as text:
    data = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", data).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", data).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", data, re.M | re.S).group(1)

# one legend entry for each channel that the DEF holds
channels = sorted({int(index) for index in re.findall(r"^\s*- u_core\.g_channel\\?\[(\d+)\\?\]\.u_channel\.", components, re.M)})
if not channels:
    raise RuntimeError(f"units picture: {def_path} has no channel cells (u_core.g_channel[N].u_channel)")
if len(channels) > len(CHANNEL_COLOURS):
    raise RuntimeError(f"units picture: {len(channels)} channels, but colours for only {len(CHANNEL_COLOURS)}")
GROUPS = [(f"channel {index}", colour, [rf"u_core\.g_channel\[{index}\]\."])
          for index, colour in zip(channels, CHANNEL_COLOURS)] + GROUPS

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("medll_chip")
layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
sram_layer = layout.layer(100, 0)
pad_layer = layout.layer(101, 0)
matchers = [re.compile("|".join(patterns)) if patterns else None for _, _, patterns in GROUPS]

# cells and macros
srams = []
counts = [0] * len(GROUPS)
for item in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = item.groups()
    name = name.replace("\\", "")
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    kind = classes.get(master)
    if kind == "BLOCK":
        srams.append((name.split(".")[-2], box))
        top.shapes(sram_layer).insert(box)
    elif kind == "PAD":
        top.shapes(pad_layer).insert(box)
    elif kind == "CORE":
        group = next((index for index, match in enumerate(matchers) if match and match.match(name)), len(GROUPS) - 1)
        counts[group] += 1
        top.shapes(layers[group]).insert(box)

# die outline
frame = layout.layer(103, 0)
top.shapes(frame).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
                                    pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])], 4.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def style(layer_index, fill, frame_colour, width=0):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


style(pad_layer, 0xe8e8e8, 0x909090, 1)
for layer_index, (_, colour, _) in zip(layers, GROUPS):
    style(layer_index, int(colour[1:], 16), int(colour[1:], 16))
style(sram_layer, 0xdcdcdc, 0x000000, 2)
style(frame, 0x000000, 0x000000)

# die on the left, legend on the right
width, height = 1520, 1000
scale = (height - 20) / (die[3] - die[1])
area = pya.DBox(die[0] - 10 / scale, die[1] - 10 / scale, die[0] + (width - 10) / scale, die[3] + 10 / scale)
view.save_image_with_options(image_path, width, height, 0, 0, 0, area, False)


def pixel(x, y):
    return (x - area.left) * scale, (area.top - y) * scale


# Text goes on with Qt's painter, since KLayout's own text generator draws capitals only.
# Qt's fonts need the viewer's application, so this runs under -z, not -zz, where they crash.
image = pya.QImage(image_path)
if image.isNull():
    raise RuntimeError(f"units picture: {image_path} was not drawn")
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setPen(pya.QColor(0, 0, 0))
painter.setFont(pya.QFont("DejaVu Sans", 13))
for name, box in srams:
    left, top_edge = pixel(box.left, box.top)
    right, bottom = pixel(box.right, box.bottom)
    painter.drawText(pya.QRect(int(left), int(top_edge), int(right - left), int(bottom - top_edge)),
                     int(pya.Qt.AlignCenter), name)

left = int(pixel(die[2], die[3])[0]) + 30
y = 40
painter.setFont(pya.QFont("DejaVu Sans", 15, pya.QFont.Bold))
painter.drawText(left, y, "placed cells by unit")
painter.setFont(pya.QFont("DejaVu Sans", 13))
entries = [(f"{label} ({counts[index]} cells)", colour) for index, (label, colour, _) in enumerate(GROUPS)]
entries.append(("SRAM", "#dcdcdc"))
for label, colour in entries:
    y += 34
    painter.fillRect(left, y - 18, 22, 22, pya.QColor(colour))
    painter.drawRect(left, y - 18, 22, 22)
    painter.drawText(left + 34, y, label)
painter.end()
if not image.save(image_path):
    raise RuntimeError(f"units picture: {image_path} not written")
print(f"units picture: {image_path}, {sum(counts)} cells, {len(srams)} SRAMs")
