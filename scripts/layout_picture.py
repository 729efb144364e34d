# Layout picture by unit
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd map=UNIT_MAP -rd out=PICTURE.png -rd run=RUN
# UNIT_MAP comes from scripts/unit_attribution.py. -rd marked=FILE draws the
# boxes that FILE gives (x0 y0 x1 y1 in um, one a line) on top, enlarged, as
# cells added by an ECO.

import sys

import klayout.db as db
import klayout.lay as lay

# Legend entries in drawing order, as unit, label and colour
legend = [
    ("clock_gen", "clock_gen", 0x000080),
    ("front_end", "front_end", 0xE41A1C),
    ("queue", "bank_queue x8", 0xFFD700),
    ("bank_window0", "bank_window, banks 0-3", 0x8DD3C7),
    ("bank_window1", "bank_window, banks 4-7", 0xBEBADA),
    ("bank_window2", "bank_window, banks 8-11", 0xFB8072),
    ("bank_window3", "bank_window, banks 12-15", 0x80B1D3),
    ("bank_window4", "bank_window, banks 16-19", 0xFDB462),
    ("bank_window5", "bank_window, banks 20-23", 0xB3DE69),
    ("bank_window6", "bank_window, banks 24-27", 0xFCCDE5),
    ("bank_window7", "bank_window, banks 28-31", 0xBC80BD),
    ("bank_timing", "bank_timing", 0x1B7837),
    ("picker", "picker", 0x2166AC),
    ("refresh", "refresh", 0x00CED1),
    ("command_encoder", "command_encoder", 0xFF7F00),
    ("rank_engine", "rank_engine", 0x8C510A),
    ("events", "rank_engine.u_events", 0xD8B365),
    ("compute", "rank_engine.u_compute", 0x543005),
    ("vector", "rank_engine.u_vector", 0x01665E),
    ("rank_ram", "rank_ram x2", 0x00E5A0),
    ("ring_node", "ring_node", 0xE7298A),
    ("ahb_regs", "ahb_regs", 0x762A83),
    ("clock", "clock tree", 0x000000),
    ("macro", "fakeregfile_64x64", 0x606060),
    ("tap", "well tap", 0xA0A0A0),
    ("filler", "filler", 0xF2F2F2),
    ("unattributed", "unattributed", 0xFF00FF),
    ("eco", "added by the ECO", 0xFF0000),
]
colours = {unit: colour for unit, _, colour in legend}

map_file = globals().get("map")
target = globals().get("out", "placement.png")
run = globals().get("run", "")
marked_file = globals().get("marked")
marked_boxes = []
if marked_file:
    with open(marked_file) as handle:
        for line in handle:
            if line.strip():
                marked_boxes.append(db.DBox(*[float(value) for value in line.split()[:4]]).enlarged(0.8, 0.8))
    if not marked_boxes:
        print(f"layout_picture: {marked_file} gives no box")
        sys.exit(1)
if not map_file:
    sys.exit("layout_picture: no unit map given")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("twinspot_sched")
layers = {}
for number, (unit, _, _) in enumerate(legend, 1):
    layers[unit] = layout.layer(number, 0, unit)
ink = layout.layer(200, 0, "ink")
label_ink = layout.layer(201, 0, "label")
font = db.TextGenerator.default_generator()


def write_text(text, x, y, height, layer, vertical=False):
    """Put text as polygons with its lower left corner at x, y in um."""
    region = font.text(text, layout.dbu, height)
    rotation = db.ICplxTrans(1.0, 90.0 if vertical else 0.0, False, 0, 0)
    shift = db.ICplxTrans(1.0, 0.0, False, int(x / layout.dbu), int(y / layout.dbu))
    top.shapes(layer).insert(region.transformed(shift * rotation))


# Read the unit map. Fillers go first so that cells are drawn over them.
count = 0
die = None
macros = []
with open(map_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*[float(value) for value in fields[1:5]])
            continue
        if len(fields) != 6 or fields[0] not in layers:
            sys.exit(f"layout_picture: {map_file}:{number}: line not understood")
        unit = fields[0]
        box = db.DBox(*[float(value) for value in fields[1:5]])
        top.shapes(layers[unit]).insert(box)
        if unit == "macro":
            macros.append((fields[5], box))
        count += 1
if die is None:
    sys.exit(f"layout_picture: {map_file} has no die line")
for box in marked_boxes:
    top.shapes(layers["eco"]).insert(box)
print("layout_picture: read", count, "instances")

# Outline and macro names
outline = db.DPolygon(die).to_itype(layout.dbu)
top.shapes(ink).insert(db.Region(outline).sized(150) - db.Region(outline))
for name, box in macros:
    short = name.split(".")[0]
    height = 2.2
    write_text(short, box.center().x + height / 2, box.bottom + 1.5, height, label_ink, vertical=True)

# Legend to the right of the die
row = 4.6
x = die.right + 8
y = die.top - row
write_text(f"Run {run}, cells by unit" if run else "Cells by unit", x, y + 1.0, 3.2, ink)
y -= row * 1.3
for unit, label, _ in legend:
    if unit in ("unattributed", "eco") and top.shapes(layers[unit]).is_empty():
        continue
    swatch = db.DBox(x, y, x + 5.0, y + 3.2)
    top.shapes(layers[unit]).insert(swatch)
    top.shapes(ink).insert(db.Region(swatch.to_itype(layout.dbu)).sized(60) - db.Region(swatch.to_itype(layout.dbu)))
    write_text(label, x + 7.0, y + 0.3, 2.6, ink)
    y -= row

# Draw each layer in its colour
shapes_file = target + ".oas"
layout.write(shapes_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(shapes_file, True)
view.max_hier()
names = {layout.get_info(layer).layer: unit for unit, layer in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    source = properties.source_layer
    if source == 200:
        colour = 0x000000
    elif source == 201:
        colour = 0xFFFFFF
    else:
        colour = colours[names[source]]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    node.next()
view.zoom_box(db.DBox(die.left - 2, die.bottom - 2, die.right + 78, die.top + 2))
view.save_image(target, 1500, 790)
print("layout_picture: wrote", target)
