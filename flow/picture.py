import os
import re
import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_DEF"]
image = os.environ["PICTURE_PNG"]

# cell sizes from the libraries' abstracts
sizes = {}
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
    + [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
for lef in lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# colour of each unit's cells, west to east along the data flow
unit_colours = {
    "u_feat_in": 0x8c564b, "u_skip_in": 0xc49c94, "u_wgt_in": 0x7f7f7f, "u_wgt_regs": 0xbcbd22,
    "u_lat": 0x1f77b4, "u_merge": 0xff7f0e, "u_smooth": 0x2ca02c, "u_out_rq": 0xd62728,
    "u_out": 0x9467bd, "u_seq": 0x17becf, "u_cfg": 0xe377c2,
}
other_colour = 0xd9d9d9
macro_colour = 0x303030

# cells named in PICTURE_MARK are drawn in black over the rest, 2 um across so that one cell shows
marked = set()
if os.environ.get("PICTURE_MARK"):
    marked = {line.split()[0] for line in open(os.environ["PICTURE_MARK"]) if line.strip()}
mark_colour = 0x101010

drawing = pya.Layout()
drawing.dbu = 1.0 / units
sheet = drawing.create_cell("fpn_merge")
layer_of = {}


def layer(colour):
    if colour not in layer_of:
        layer_of[colour] = drawing.layer(len(layer_of), 0)
    return layer_of[colour]


sheet.shapes(layer(0x000000)).insert(pya.Box(die[0], die[1], die[2], die[3]))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M | re.S)
marks = []
for entry in components.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    name, master, x, y, orientation = match.groups()
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    width = int(width * units)
    height = int(height * units)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fake"):
        colour = macro_colour
    else:
        unit = re.split(r"[./\\]", name.lstrip("\\"))[0]
        colour = unit_colours.get(unit, other_colour)
    if name in marked:
        center = box.center()
        box = pya.Box(center.x - units, center.y - units, center.x + units, center.y + units)
        marks.append(box)
        continue
    sheet.shapes(layer(colour)).insert(box)

for box in marks:
    sheet.shapes(layer(mark_colour)).insert(box)

pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_layer = layer(0xff0000)
for entry in pins.split(";"):
    placed = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", entry)
    if placed and "USE SIGNAL" in entry or (placed and "USE CLOCK" in entry):
        x, y = int(placed.group(1)), int(placed.group(2))
        sheet.shapes(pin_layer).insert(pya.Box(x - 700, y - 700, x + 700, y + 700))

view = pya.LayoutView()
view.show_layout(drawing, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for colour, index in layer_of.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if colour == 0x000000 else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 800, 512)
