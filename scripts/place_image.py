"""Picture of the placed block from the flow's DEF: macros, cells coloured by unit, spares, pins by interface and the keep-out."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, keepout = sys.argv[1], sys.argv[2], float(sys.argv[3])
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
lefs = [
    os.path.join(platform, "lef/sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]

# Master sizes in microns
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# Die and placed components
text = open(definition).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units_per_micron for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S)

# Units by instance name, first match wins
units = [
    ("spare_", 0xe02020),
    ("u_search_engine", 0xf0a030),
    ("u_residual_unit", 0x40a040),
    ("u_record_store", 0x9050c0),
    ("u_field_statistics", 0x30a0a0),
    ("u_cadence", 0x30a0a0),
    ("u_register", 0x906030),
    ("u_cur_", 0xc8b820),
    ("u_prev_", 0xc8b820),
    ("u_ref_", 0xc8b820),
    ("", 0xb8b8b8),
]


def unit_colour(name):
    return next(colour for prefix, colour in units if name.startswith(prefix))


# Unnamed gates take the unit of the named cells on their nets, over a few rounds
names = {name: name.replace("\\", "") for name, *_ in placed}
neighbours = {}
nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
for net in (nets.group(1).split(";") if nets else []):
    members = [name for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net) if name != "PIN"]
    if len(members) > 40:
        continue
    for member in members:
        neighbours.setdefault(member, []).extend(other for other in members if other != member)
colours = {name: unit_colour(clean) for name, clean in names.items()}
grey = units[-1][1]
for _ in range(4):
    for name in names:
        if colours[name] != grey:
            continue
        votes = [colours[other] for other in neighbours.get(name, []) if colours.get(other, grey) != grey]
        if votes:
            colours[name] = max(set(votes), key=votes.count)

# Pins by interface
interfaces = [
    ("cur_", 0x2060ff),
    ("prev_", 0x00b000),
    ("ref_", 0x00b000),
    ("rec_", 0xb000b0),
    ("dec_", 0xb000b0),
    ("reg_", 0x804000),
    ("", 0x000000),
]
pins = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
pin_places = []
for pin in (pins.group(1).split(";") if pins else []):
    found = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin, re.S)
    if found:
        pin_places.append((found.group(1), int(found.group(2)) / units_per_micron, int(found.group(3)) / units_per_micron))

picture = db.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("ivtc")
layers = {colour: picture.layer(index, 0) for index, (_, colour) in enumerate(units)}
pin_layers = {colour: picture.layer(200 + index, 0) for index, (_, colour) in enumerate(interfaces)}
macro_layer = picture.layer(100, 0)
keepout_layer = picture.layer(101, 0)
die_layer = picture.layer(102, 0)

for name, master, x, y, orientation in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units_per_micron
    bottom = int(y) / units_per_micron
    box = db.DBox(left, bottom, left + width, bottom + height)
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(box)
        continue
    canvas.shapes(layers[colours[name]]).insert(box)

# Pins as 24 um squares, so that the sides show at this scale
for name, x, y in pin_places:
    colour = next(colour for prefix, colour in interfaces if name.startswith(prefix))
    canvas.shapes(pin_layers[colour]).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))

canvas.shapes(keepout_layer).insert(db.DBox(die[2] - keepout, die[1], die[2], die[1] + keepout))
canvas.shapes(die_layer).insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, colour, dither, frame=None):
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layer).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)


show(keepout_layer, 0xc02020, 5)
show(macro_layer, 0x3050a0, 0, 0x203070)
for colour, layer in layers.items():
    show(layer, colour, 0)
for colour, layer in pin_layers.items():
    show(layer, colour, 0)
show(die_layer, 0x000000, 1)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 660)
