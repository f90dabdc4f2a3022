# ============================================================================
# layout_picture.py  Small PNG of a level for the README
# ============================================================================
# Run by KLayout (klayout -zz -r), with these values given by -rd: top (the
# level's DEF), blocks (NAME=DEF of each hardened block, drawn in place of
# its abstract), lefs, output, width in pixels and, for a routed level,
# wires (the routing layers whose signal wires are drawn). Cells are drawn as
# their outlines, in one colour for standard cells, one for SRAM macros and
# one for the blocks, and each routing layer in a colour of its own.

import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


def words(name):
    return globals().get(name, "").split()


def fail(text):
    print(f"layout_picture: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# Outlines are drawn for the die areas, and each placed cell as its LEF
# SIZE, which the reader does not draw for a cell. Of the routing, only
# signal wires are read. Pins, supply straps and obstructions would hide the
# cells at this scale.
OUTLINE = db.LayerInfo("OUTLINE")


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


def read_def(path):
    options = db.LoadLayoutOptions()
    config  = options.lefdef_config
    config.lef_files               = words("lefs")
    config.read_lef_with_def       = False
    config.produce_cell_outlines   = True
    config.cell_outline_layer      = "OUTLINE"
    config.produce_pins            = False
    config.produce_lef_pins        = False
    config.produce_routing         = bool(words("wires"))
    config.produce_special_routing = False
    config.produce_via_geometry    = False
    config.produce_obstructions    = False
    config.produce_blockages       = False
    config.produce_placement_blockages = False
    config.produce_regions         = False
    config.produce_labels          = False
    config.produce_lef_labels      = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.top_cells():
        fail(f"{path} holds no design")

    # The supply grid's vias come as cells of their own and are dropped.
    vias = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
    layout.delete_cells(vias)
    outline = layout.layer(OUTLINE)
    for cell in layout.each_cell():
        if cell.name in sizes:
            width, height = sizes[cell.name]
            cell.shapes(outline).insert(db.DBox(0, 0, width, height))

    # The reader puts each instance's origin on the DEF location, since the
    # cells were empty when it placed them. DEF gives the lower left corner
    # of the turned cell, so a mirrored or rotated instance is moved by the
    # corner of its turned outline.
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            turn   = db.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
            corner = (turn * instance.cell.bbox()).p1
            if corner.x or corner.y:
                instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                          instance.trans.disp - db.Vector(corner.x, corner.y))
    return layout


top_path = globals().get("top", "")
output   = globals().get("output", "")
width    = int(globals().get("width", "800"))
if not top_path or not output or not words("lefs"):
    fail("top, lefs and output must be given")

sizes  = lef_sizes(words("lefs"))
layout = read_def(top_path)
top    = layout.top_cell()

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# A block's abstract cell is emptied and filled with the block's own placed
# design, which lands in every placement with the abstract's orientation.
for entry in words("blocks"):
    name, path = entry.split("=", 1)
    abstract = layout.cell(name)
    if abstract is None:
        fail(f"{top_path} has no block {name}")
    block = read_def(path)
    abstract.clear_shapes()
    abstract.copy_tree(block.top_cell())

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each outline moves to the layer of its cell's class. Filler and decap
# cells, which a routed level has in every gap, are left out.
CLASSES = (
    ("die",   db.LayerInfo(100, 0), 0x606060, 0xffffff, False),
    ("block", db.LayerInfo(101, 0), 0x2b6ca3, 0xdbe8f5, True),
    ("macro", db.LayerInfo(102, 0), 0x9c4a12, 0xf0a35e, True),
    ("cell",  db.LayerInfo(103, 0), 0x2e7d32, 0x5fb062, True),
)
layers = {name: layout.layer(info) for name, info, *_ in CLASSES}
outline = layout.find_layer(OUTLINE)
if outline is None:
    fail(f"{top_path} gave no outlines")

block_names = {entry.split("=", 1)[0] for entry in words("blocks")}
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
    if not cell.name.startswith(("FILLER", "DECAP")):
        cell.shapes(layers[kind]).insert(shapes)
    shapes.clear()

# Each routing layer that is drawn gets a colour of its own.
WIRE_COLOURS = (0x7b1fa2, 0xc2185b, 0xf57c00, 0x0097a7, 0x303f9f, 0x5d4037, 0x455a64)
wire_classes = []
for number, name in enumerate(words("wires")):
    found = [info for info in layout.layer_infos() if info.name == name]
    if not found:
        fail(f"{top_path} has no wires on {name}")
    colour = WIRE_COLOURS[number % len(WIRE_COLOURS)]
    wire_classes.append((name, found[0], colour, colour, True))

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
for name, info, frame, fill, filled in CLASSES + tuple(wire_classes):
    node = lay.LayerPropertiesNode()
    node.source      = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = frame
    node.fill_color  = fill
    node.dither_pattern = 0 if filled else 1
    node.width       = 1
    view.insert_layer(view.end_layers(), node)

box    = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(output, width, height)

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
print(f"wrote {output}, {width} x {height} px, from {top_path}")
