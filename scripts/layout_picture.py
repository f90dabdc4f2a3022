# ============================================================================
# layout_picture.py  Small PNG of a level for the README
# ============================================================================
# Run by KLayout as klayout -zz -r, with its inputs given by -rd.

import os
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

START = time.time()


def words(name):
    return globals().get(name, "").split()


def fail(text):
    print(f"layout_picture: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Values given by -rd
top_path = globals().get("top", "")
output   = globals().get("output", "")
width    = int(globals().get("width", "800"))
if not top_path or not output or not words("lefs"):
    fail("top, lefs and output must be given")

# The reader takes a relative LEF path from the DEF's folder and, where it
# finds no file there, places that macro's instances as if it were empty.
lefs = [os.path.abspath(path) for path in words("lefs")]

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# The reader places every instance from its LEF macro, so a turned instance
# lands on its DEF location without help. It draws no outline for a macro,
# and each cell gets its LEF SIZE as one box on the outline layer.
OUTLINE = db.LayerInfo("OUTLINE")

# Filler and decap cells fill every gap of a routed level and tap cells
# stand in columns across its rows, so at this size they would cover the
# logic. The via cells of the wires are dropped with them.
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL", "VIA")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{path} cannot be read: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name is not None:
                sizes[name] = (float(fields[1]), float(fields[3]))
                name = None
    return sizes


def read_def(path, wires):
    options = db.LoadLayoutOptions()
    config  = options.lefdef_config
    config.lef_files                   = lefs
    config.read_lef_with_def           = False
    config.produce_cell_outlines       = True
    config.cell_outline_layer          = "OUTLINE"
    config.produce_routing             = wires
    config.produce_special_routing     = False
    config.produce_pins                = False
    config.produce_lef_pins            = False
    config.produce_via_geometry        = False
    config.produce_obstructions        = False
    config.produce_blockages           = False
    config.produce_placement_blockages = False
    config.produce_regions             = False
    config.produce_labels              = False
    config.produce_lef_labels          = False

    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.top_cells():
        fail(f"{path} holds no design")

    dropped = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(LEFT_OUT)]
    layout.delete_cells(dropped)

    outline = layout.layer(OUTLINE)
    for cell in layout.each_cell():
        if cell.name in sizes:
            cell_width, cell_height = sizes[cell.name]
            cell.shapes(outline).insert(db.DBox(0, 0, cell_width, cell_height))
    return layout


sizes  = lef_sizes(lefs)
layout = read_def(top_path, bool(words("wires")))
top    = layout.top_cell()
print(f"layout_picture: {top_path} read in {time.time() - START:.0f} s", file=sys.stderr)

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# A block's abstract cell is filled with the block's placed design, so its
# content exists once and every placement shows it with its own orientation.
# The block's own wires are not read.
block_names = set()
for entry in words("blocks"):
    name, path = entry.split("=", 1)
    abstract = layout.cell(name)
    if abstract is None:
        fail(f"{top_path} has no block {name}")
    block = read_def(path, False)
    abstract.clear_shapes()
    abstract.copy_tree(block.top_cell())
    block_names.add(name)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each outline moves to the layer of its cell's class.
CLASSES = (
    ("die",   db.LayerInfo(100, 0), 0x404040, 0xffffff, 1),
    ("block", db.LayerInfo(101, 0), 0x2b6ca3, 0xdbe8f5, 0),
    ("macro", db.LayerInfo(102, 0), 0x9c4a12, 0xf0a35e, 0),
    ("cell",  db.LayerInfo(103, 0), 0x2e7d32, 0x7cbf7f, 0),
)
layers  = {name: layout.layer(info) for name, info, *_ in CLASSES}
outline = layout.find_layer(OUTLINE)
if outline is None:
    fail(f"{top_path} gave no outlines")

for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        kind = "die"
    elif cell.name in block_names:
        kind = "block"
    elif "_ASAP7_75t_" in cell.name:
        kind = "cell"
    else:
        kind = "macro"
    shapes = cell.shapes(outline)
    cell.shapes(layers[kind]).insert(shapes)
    shapes.clear()

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Each routing layer that is drawn gets a colour of its own. The supply
# grid is not read, because its M8 and M9 mesh covers the whole die at this
# size.
WIRE_COLOURS = (0xc2185b, 0x1a237e, 0x00897b, 0x6a1b9a, 0xef6c00, 0x5d4037)
wire_classes = []
for number, name in enumerate(words("wires")):
    found = [info for info in layout.layer_infos() if info.name == name]
    if not found:
        fail(f"{top_path} has no wires on {name}")
    colour = WIRE_COLOURS[number % len(WIRE_COLOURS)]
    wire_classes.append((name, found[0], colour, colour, 0))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color",        "#ffffff")
view.set_config("grid-visible",            "false")
view.set_config("text-visible",            "false")
view.set_config("full-hierarchy-new-cell", "true")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, info, frame, fill, dither in CLASSES + tuple(wire_classes):
    node = lay.LayerPropertiesNode()
    node.source         = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color    = frame
    node.fill_color     = fill
    node.dither_pattern = dither
    node.width          = 1
    view.insert_layer(view.end_layers(), node)

box    = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))

# Each pixel is drawn from three by three samples with lines a third of a
# pixel wide, so a bus of wires packed closer than a pixel shows as a shade
# and the cells below it stay visible.
OVERSAMPLING = 3
view.save_image_with_options(output, width, height, 1, OVERSAMPLING, 1.0 / OVERSAMPLING, db.DBox(), False)

# ----------------------------------------------------------------------------
# Generator note
# ----------------------------------------------------------------------------
# The picture names its generator and sources in a text chunk after the
# PNG header.
text  = f"Generated by scripts/layout_picture.py from {top_path} {' '.join(words('blocks'))}"
body  = b"Comment\0" + text.encode()
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
with open(output, "rb") as picture:
    data = picture.read()
if data[12:16] != b"IHDR":
    fail(f"{output} is no PNG")
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(output, "wb") as picture:
    picture.write(data[:header_end] + chunk + data[header_end:])
print(f"wrote {output}, {width} x {height} px, from {top_path} in {time.time() - START:.0f} s")
