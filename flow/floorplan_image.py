# Floorplan picture of the final DEF: core outline, macros, cells coloured by unit, pins by interface
# Run: klayout -zz -r flow/floorplan_image.py -rd def_file=X.def -rd technology=X.lyt -rd out=X.png
#      -rd width=600 -rd height=750

import re
import xml.etree.ElementTree as ElementTree

import pya

# The -rd values arrive as globals, so they are copied before any other name is bound
settings = globals()
def_path = settings["def_file"]
technology_path = settings["technology"]
out_path = settings["out"]
image_width = int(settings["width"])
image_height = int(settings["height"])

# Units by the first level of the instance name, in legend order
UNITS = [
    ("u_fifo", "FIFO", 0x4A7FD0),
    ("u_beam", "beamformer", 0x3AA655),
    ("u_energy", "energy", 0xE08A2E),
    ("u_decision", "decision", 0xB0308F),
    ("u_mask", "mask", 0xD23C3C),
    ("u_bridge", "bridge", 0x2AA8B0),
    ("u_regfile", "register file", 0x8C6D3F),
    ("u_occ", "clock controllers", 0x202020),
    ("", "tree, repair, other", 0xB4B4B4),
]

# Interfaces by port name
INTERFACES = [
    (re.compile(r"smp_|clk_smp|rst_smp_n"), "sample", 0x1F4FA0),
    (re.compile(r"grant_"), "grant", 0xB02020),
    (re.compile(r"h"), "AHB", 0x1B7A2E),
    (re.compile(r""), "clock, reset, test", 0x303030),
]

MACRO_NAMES = [
    (re.compile(r"g_beam\[(\d)\]"), "W"),
    (re.compile(r"g_floor\[(\d)\]"), "F"),
    (re.compile(r"g_history\[(\d)\]"), "H"),
]

PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    # A backslash-escaped slash belongs to a flat name, such as a tree buffer's
    first = re.split(r"(?<!\\)/", name)[0]
    if first == name:
        return len(UNITS) - 1
    for index, (prefix, _, _) in enumerate(UNITS[:-1]):
        if first.startswith(prefix):
            return index
    return len(UNITS) - 1


# Cell and site sizes from the LEF files that the technology lists
technology = ElementTree.parse(technology_path).getroot()
sizes = {}
for entry in technology.iter("lef-files"):
    macro = None
    with open(entry.text.strip()) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF: outline, rows, components and pins
scale = 1000.0
die = None
core = None
cells = []
macros = []
pins = []
section = None
pending = ""
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in re.findall(r"-?\d+", line)]
            die = [n / scale for n in numbers[:4]]
        elif words[0] == "ROW":
            x, y = float(words[3]) / scale, float(words[4]) / scale
            count, step = int(words[7]), float(words[11]) / scale
            row = (x, y, x + count * step, y + sizes[words[2]][1])
            core = row if core is None else (min(core[0], row[0]), min(core[1], row[1]),
                                             max(core[2], row[2]), max(core[3], row[3]))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            pending += " " + line.strip()
            if not pending.endswith(";"):
                continue
            statement, pending = pending.split(), ""
            name, master = statement[1], statement[2]
            if PHYSICAL_ONLY.match(master) or "(" not in statement:
                continue
            at = statement.index("(")
            x, y = float(statement[at + 1]) / scale, float(statement[at + 2]) / scale
            cell_width, cell_height = sizes[master]
            if statement[at + 4] in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box = (x, y, x + cell_width, y + cell_height)
            if master.startswith("fakeram"):
                macros.append((name, box))
            else:
                cells.append((unit_of(name), box))
        elif section == "PINS":
            pending += " " + line.strip()
            if not pending.endswith(";"):
                continue
            statement, pending = pending, ""
            name = statement.split()[1]
            shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
            if "USE POWER" in statement or "USE GROUND" in statement or not shape or not place:
                continue
            x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
            pins.append((name, x, y))

if die is None or core is None or not cells or not macros or not pins:
    raise RuntimeError(f"floorplan_image: {def_path} gave no outline, rows, cells, macros or pins")

# Layout to draw: one layer per unit and interface
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


def new_layer(number):
    return layout.layer(pya.LayerInfo(number, 0))


unit_layers = [new_layer(10 + index) for index in range(len(UNITS))]
interface_layers = [new_layer(40 + index) for index in range(len(INTERFACES))]
macro_layer = new_layer(60)
outline_layer = new_layer(61)
text_layer = new_layer(62)

for unit, (x0, y0, x1, y1) in cells:
    top.shapes(unit_layers[unit]).insert(box(x0, y0, x1, y1))

for name, (x0, y0, x1, y1) in macros:
    top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
    label = name
    for pattern, letter in MACRO_NAMES:
        found = pattern.search(name.replace("\\", ""))
        if found:
            label = letter + found.group(1)
            break
    text = pya.DText(label, pya.DTrans((x0 + x1) / 2, (y0 + y1) / 2))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# Core outline as the rows' extent
top.shapes(outline_layer).insert(box(*core))
top.shapes(outline_layer).insert(box(*die))

# Pins as marks standing out of their edge
mark = 2.5
for name, x, y in pins:
    interface = next(i for i, (pattern, _, _) in enumerate(INTERFACES) if pattern.match(name))
    if x <= die[0] + 0.5:
        shape = box(die[0] - mark, y - 0.3, die[0], y + 0.3)
    elif x >= die[2] - 0.5:
        shape = box(die[2], y - 0.3, die[2] + mark, y + 0.3)
    elif y <= die[1] + 0.5:
        shape = box(x - 0.3, die[1] - mark, x + 0.3, die[1])
    else:
        shape = box(x - 0.3, die[3], x + 0.3, die[3] + mark)
    top.shapes(interface_layers[interface]).insert(shape)

# Legend under the die, three columns
entries = [(unit_layers[i], text) for i, (_, text, _) in enumerate(UNITS)]
entries += [(interface_layers[i], text + " pins") for i, (_, text, _) in enumerate(INTERFACES)]
die_width = die[2] - die[0]
column_width = die_width / 3
rows = (len(entries) + 2) // 3
for index, (layer, text) in enumerate(entries):
    column, row = index // rows, index % rows
    x = die[0] + column * column_width
    y = die[1] - 8 - row * 7
    top.shapes(layer).insert(box(x, y - 2, x + 4, y + 2))
    label = pya.DText(text, pya.DTrans(x + 6, y))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, colour, fill=True, frame=None):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)


for layer, (_, _, colour) in zip(unit_layers, UNITS):
    show(layer, colour)
show(macro_layer, 0xE6E6E6, frame=0x707070)
show(outline_layer, 0x000000, fill=False)
for layer, (_, _, colour) in zip(interface_layers, INTERFACES):
    show(layer, colour)
show(text_layer, 0x000000, fill=False)

view.max_hier()
margin = 4.0
legend_depth = 8 + rows * 7
span_y = die[3] - die[1] + legend_depth + 2 * margin
span_x = max(die_width + 2 * margin, span_y * image_width / image_height)
span_y = span_x * image_height / image_width
centre_x = (die[0] + die[2]) / 2
top_y = die[3] + margin
view.zoom_box(pya.DBox(centre_x - span_x / 2, top_y - span_y, centre_x + span_x / 2, top_y))
view.save_image(out_path, image_width, image_height)
print(f"floorplan_image: {out_path}, {len(cells)} cells, {len(macros)} macros, {len(pins)} pins")
