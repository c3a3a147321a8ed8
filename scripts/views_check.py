import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--document", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--tracks", required=True)
parser.add_argument("--copies", type=int, default=8)
parser.add_argument("--reference-lef")
options = parser.parse_args()

faults = 0


def fault(text):
    global faults
    faults += 1
    print(f"FAULT: {text}")


def read(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fault(f"cannot read {path}: {error}")
        return None


def nm(value):
    return round(float(value) * 1000)


def bits(text):
    # a port name from a table, a netlist or a liberty bus: name or name[msb:lsb]
    match = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


views = Path(options.views)
files = {
    "gds": views / f"{options.name}.gds",
    "lef": views / f"{options.name}.lef",
    "ss": views / f"{options.name}_ss.lib",
    "ff": views / f"{options.name}_ff.lib",
    "netlist": views / f"{options.name}.v",
    "chains": views / f"{options.name}_scan_chains.txt",
    "spef": views / f"{options.name}.spef",
    "func": views / f"{options.name}_func.sdc",
    "shift": views / f"{options.name}_shift.sdc",
}
for path in files.values():
    if not path.is_file():
        fault(f"{path} is missing")

# tables of the integration document
def simple_tables(text):
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+ *", lines[index]):
            index += 1
            continue
        columns = [match.span() for match in re.finditer(r"=+", lines[index])]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if re.fullmatch(r"=+( +=+)+ *", line):
                borders += 1
            elif line.strip():
                cells = []
                for number, (start, end) in enumerate(columns):
                    stop = len(line) if number == len(columns) - 1 else columns[number + 1][0]
                    cells.append(line[start:stop].strip())
                if not cells[0] and rows and borders == 2:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        tables.append(rows)
    return tables


document = read(options.document) or ""
pin_rows = None
placement_rows = None
for rows in simple_tables(document):
    if rows and rows[0] == ["edge", "layer", "direction", "ports", "timing", "count"]:
        pin_rows = rows[1:]
    if rows and rows[0] == ["placement", "value"]:
        placement_rows = rows[1:]
if pin_rows is None:
    fault(f"{options.document}: no pin table (edge, layer, direction, ports, timing, count)")
    pin_rows = []
if placement_rows is None:
    fault(f"{options.document}: no placement table (placement, value)")
    placement_rows = []

table = {}
for edge, layer, direction, listed, timing, count in pin_rows:
    names = [bit for port in re.findall(r"``([^`]+)``", listed) for bit in bits(port)]
    if not count.isdigit() or len(names) != int(count):
        fault(f"{options.document}: row '{listed}' names {len(names)} pins, its count is {count}")
    for name in names:
        if name in table:
            fault(f"{options.document}: {name} stands in two rows")
        table[name] = {"edge": edge, "layer": layer, "direction": direction, "timing": timing.strip("`")}
signal_pins = {name for name, row in table.items() if row["direction"] in ("input", "output")}
supply_pins = {name for name, row in table.items() if row["direction"] == "supply"}
print(f"document: {len(signal_pins)} signal pins and {len(supply_pins)} supply pins in the pin table")

# netlist ports and cells
netlist = read(files["netlist"]) or ""
ports = {}
header = re.search(rf"\bmodule\s+{re.escape(options.name)}\b(.*?)\bendmodule", netlist, re.S)
if not header:
    fault(f"{files['netlist']}: no module {options.name}")
    body = ""
else:
    body = header.group(1)
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            for bit in bits(name.strip() + (width or "")):
                ports[bit] = direction
print(f"netlist: {len(ports)} port bits")

cells = {}
drivers = {}
for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
    if master in ("input", "output", "inout", "wire", "module"):
        continue
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
    cells[name.lstrip("\\")] = (master, pins)
    for pin in ("Y", "Q", "QN", "GCLK"):
        if pin in pins:
            drivers[pins[pin]] = (name.lstrip("\\"), pin)


def compare_ports(view, found):
    if not found:
        fault(f"{view}: no pins read")
        return
    for name in sorted(set(ports) - set(found)):
        fault(f"{view} pin {name} is missing")
    for name in sorted(set(found) - set(ports)):
        fault(f"{view} pin {name} is not a port of the netlist")
    for name in sorted(set(found) & set(ports)):
        if found[name] != ports[name]:
            fault(f"{view} pin {name} is an {found[name]}, the netlist's port an {ports[name]}")


compare_ports("document", {name: table[name]["direction"] for name in signal_pins})

# abstract
def lef_statements(text):
    text = re.sub(r"#.*", "", text)
    return re.findall(r"[^\s;]+|;", text)


def read_abstract(path):
    tokens = lef_statements(read(path) or "")
    macro = {"pins": {}, "obstructions": {}, "size": None}
    position = 0
    context = []
    pin = None
    layer = None
    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "MACRO" and tokens[position + 1] == options.name:
                context = ["macro"]
                position += 2
                continue
            if not context:
                position += 1
                continue
            if word == "END":
                following = tokens[position + 1] if position + 1 < len(tokens) else ""
                if context[-1] == "pin" and following == pin:
                    position += 1
                elif context[-1] == "macro" and following == options.name:
                    position += 1
                context.pop()
                position += 1
                continue
            statement = []
            while position < len(tokens) and tokens[position] != ";" and tokens[position] not in ("PORT", "OBS"):
                statement.append(tokens[position])
                if statement[0] == "PIN" and len(statement) == 2:
                    break
                position += 1
            if statement and statement[0] == "PIN":
                pin = statement[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "polygons": []}
                context.append("pin")
            elif position < len(tokens) and tokens[position] == "PORT":
                context.append("port")
            elif position < len(tokens) and tokens[position] == "OBS":
                context.append("obstruction")
            elif statement:
                keyword = statement[0]
                if keyword == "SIZE" and context[-1] == "macro":
                    macro["size"] = (nm(statement[1]), nm(statement[3]))
                elif keyword == "DIRECTION" and context[-1] == "pin":
                    macro["pins"][pin]["direction"] = statement[1].lower()
                elif keyword == "USE" and context[-1] == "pin":
                    macro["pins"][pin]["use"] = statement[1]
                elif keyword == "LAYER":
                    layer = statement[1]
                elif keyword == "RECT":
                    box = tuple(nm(value) for value in statement[-4:])
                    if context[-1] == "port":
                        macro["pins"][pin]["shapes"].append((layer, box))
                    elif context[-1] == "obstruction":
                        macro["obstructions"].setdefault(layer, []).append(box)
                elif keyword == "POLYGON" and context[-1] == "port":
                    values = statement[3:] if statement[1] == "MASK" else statement[1:]
                    macro["pins"][pin]["polygons"].append((layer, tuple(nm(value) for value in values)))
                elif context[-1] == "port" and keyword != "CLASS":
                    fault(f"{path}: pin {pin} has a {keyword} in its port, which is not read")
            position += 1
    except (IndexError, ValueError) as error:
        fault(f"{path}: unreadable lef ({error!r})")
    return macro


macro = read_abstract(files["lef"])

if macro["size"] is None:
    fault(f"{files['lef']}: no macro {options.name} with a SIZE")
    width, height = 0, 0
else:
    width, height = macro["size"]
    print(f"lef: outline {width / 1000} x {height / 1000} um, {len(macro['pins'])} pins")

lef_signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
compare_ports("lef", lef_signals)


def edge_of(box):
    x0, y0, x1, y1 = box
    edges = []
    if x0 == 0:
        edges.append("west")
    if x1 == width:
        edges.append("east")
    if y0 == 0:
        edges.append("south")
    if y1 == height:
        edges.append("north")
    return edges


for name in sorted(lef_signals):
    shapes = macro["pins"][name]["shapes"]
    if not shapes:
        fault(f"lef pin {name} has no shape")
        continue
    row = table.get(name)
    for shape_layer, box in shapes:
        edges = edge_of(box)
        if len(edges) != 1:
            fault(f"lef pin {name} touches {len(edges)} edges of the outline")
        elif row and edges[0] != row["edge"]:
            fault(f"lef pin {name} is on the {edges[0]} edge, {options.document} gives {row['edge']}")
        if row and shape_layer != row["layer"]:
            fault(f"lef pin {name} is on {shape_layer}, {options.document} gives {row['layer']}")

spans = {}
for name in lef_signals:
    for shape_layer, (x0, y0, x1, y1) in macro["pins"][name]["shapes"]:
        edges = edge_of((x0, y0, x1, y1))
        along = (x0 + x1) / 2000 if edges[:1] in (["south"], ["north"]) else (y0 + y1) / 2000
        spans.setdefault((tuple(edges), shape_layer), []).append(along)
for (edges, shape_layer), places in sorted(spans.items()):
    print(f"lef: {'/'.join(edges)} edge, {shape_layer}: {len(places)} pins from {min(places)} to {max(places)} um")

for name in sorted(supply_pins):
    pin = macro["pins"].get(name)
    if pin is None:
        fault(f"lef supply pin {name} is missing")
        continue
    if pin["use"] not in ("POWER", "GROUND"):
        fault(f"lef pin {name} is not a supply pin")
    layers = {shape_layer for shape_layer, _ in pin["shapes"]}
    if layers != {table[name]["layer"]}:
        fault(f"lef supply pin {name} is on {sorted(layers)}, {options.document} gives {table[name]['layer']}")
for name, pin in macro["pins"].items():
    if pin["use"] in ("POWER", "GROUND") and name not in supply_pins:
        fault(f"lef supply pin {name} is not in the pin table")

# the abstract against the release that it replaces in the same slot
def geometry(pin):
    return Counter([(layer, "rect", box) for layer, box in pin["shapes"]] + [(layer, "polygon", points) for layer, points in pin["polygons"]])


def shown(shapes):
    shapes = sorted(shapes.elements())
    words = [f"{layer} {'' if kind == 'rect' else 'polygon '}{' '.join(str(value / 1000) for value in values)}"
             for layer, kind, values in shapes[:4]]
    if len(shapes) > 4:
        words.append(f"{len(shapes) - 4} more")
    return ", ".join(words) or "nothing"


if options.reference_lef:
    before = faults
    reference = read_abstract(options.reference_lef)
    if reference["size"] is None:
        fault(f"lef size: {options.reference_lef} has no macro {options.name} with a SIZE")
    else:
        if reference["size"] != macro["size"]:
            fault(f"lef size {' x '.join(str(value / 1000) for value in reference['size'])} um in the reference, "
                  f"{' x '.join(str(value / 1000) for value in macro['size'] or (0, 0))} um here")
        for name in sorted(set(reference["pins"]) - set(macro["pins"])):
            fault(f"lef pin {name} is missing, the reference has it")
        for name in sorted(set(macro["pins"]) - set(reference["pins"])):
            fault(f"lef pin {name} is not in the reference")
        for name in sorted(set(macro["pins"]) & set(reference["pins"])):
            old, new = reference["pins"][name], macro["pins"][name]
            for key in ("direction", "use"):
                if old[key] != new[key]:
                    fault(f"lef pin {name} has {key} {new[key]}, {old[key]} in the reference")
            old_shapes, new_shapes = geometry(old), geometry(new)
            if old_shapes != new_shapes:
                fault(f"lef pin {name} moved: {shown(old_shapes - new_shapes)} in the reference, {shown(new_shapes - old_shapes)} here")
    if faults == before:
        print(f"reference lef: {options.reference_lef}, size and {len(reference['pins'])} pins equal")

# m1 to m7 carry the block's signals, m8 its inner straps and m9 the supply pins, so each is covered
# whole; the parent's grid then stops at the macro and reaches the pins from above
for name in [f"M{number}" for number in range(1, 10)]:
    if (0, 0, width, height) not in macro["obstructions"].get(name, []):
        fault(f"lef: {name} is not obstructed over the whole outline")
print(f"lef: obstructions on {', '.join(name for name in macro['obstructions'] if name.startswith('M'))}")

# supply straps as the parent sees them in either orientation; shorter pieces are the pads of via stacks
shapes = [(box, name) for name in supply_pins for _, box in macro["pins"].get(name, {"shapes": []})["shapes"]]
straps = sorted((box[0] + box[2], name) for box, name in shapes if box[3] - box[1] > 0.9 * height)
pieces = [(box, name) for box, name in shapes if box[3] - box[1] <= 0.9 * height]
if len(straps) > 2:
    centres = [centre for centre, _ in straps]
    pitches = sorted({centres[index + 1] - centres[index] for index in range(len(centres) - 1)})
    if len(pitches) != 1 or any(straps[index][1] == straps[index + 1][1] for index in range(len(straps) - 1)):
        fault(f"lef: supply straps are not evenly spaced with the nets alternating ({[pitch / 2000 for pitch in pitches]} um)")
    print(f"lef: {len(straps)} supply straps on M9 every {pitches[0] / 2000} um, "
          f"R0 first {straps[0][1]} at {straps[0][0] / 2000} um and {straps[1][1]} at {straps[1][0] / 2000} um from the west edge, "
          f"MY first {straps[-1][1]} at {(2 * width - straps[-1][0]) / 2000} um and {straps[-2][1]} at {(2 * width - straps[-2][0]) / 2000} um")
    for (x0, y0, x1, y1), name in pieces:
        print(f"lef: {name} also has a piece of {(x1 - x0) / 1000} x {(y1 - y0) / 1000} um at x {x0 / 1000}, y {y0 / 1000} um")
else:
    fault("lef: fewer than three supply straps")

# track grid: pitch from the kit's technology lef, offset from the platform's track script
directions = {}
lef_pitches = {}
for name, text in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", read(options.tech_lef) or "", re.S | re.M):
    match = re.search(r"DIRECTION (\w+)", text)
    if match:
        directions[name] = match.group(1)
    match = re.search(r"\bPITCH ([\d.]+)", text)
    if match:
        lef_pitches[name] = nm(match.group(1))
tracks = {}
for name, x_offset, x_pitch, y_offset, y_pitch in re.findall(
        r"make_tracks (\w+) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)", read(options.tracks) or ""):
    if directions.get(name) == "HORIZONTAL":
        tracks[name] = ("y", nm(y_offset), nm(y_pitch))
    elif directions.get(name) == "VERTICAL":
        tracks[name] = ("x", nm(x_offset), nm(x_pitch))
pin_layers = sorted({row["layer"] for name, row in table.items() if name in signal_pins})
for name in pin_layers:
    if name not in tracks:
        fault(f"no track grid for {name} in {options.tracks}")
    elif tracks[name][2] != lef_pitches.get(name):
        fault(f"{name} tracks every {tracks[name][2]} nm, the technology lef's pitch is {lef_pitches.get(name)} nm")
    else:
        print(f"tracks: {name} {directions[name].lower()} every {tracks[name][2] / 1000} um from {tracks[name][1] / 1000} um")

# eight copies in a row, orientations alternating
rules = {}
for key, value in placement_rows:
    numbers = re.findall(r"\d+(?:\.\d+)?", value)
    key = key.replace("``", "")
    if key == "orientations":
        rules["orientations"] = re.findall(r"``(\w+)``", value)
    elif numbers:
        rules[key] = [nm(number) for number in numbers]
needed = ["keep-out on every side", "channel east of an R0 copy", "channel east of an MY copy",
          "origin of an R0 copy, x", "origin of an MY copy, x", "origin of every copy, y"]
for key in needed:
    if key not in rules:
        fault(f"{options.document}: placement table has no row '{key}'")
if rules.get("orientations") != ["R0", "MY"]:
    fault(f"{options.document}: placement table does not allow R0 and MY")
if all(key in rules for key in needed) and width and all(name in tracks for name in pin_layers):
    keep_out = rules["keep-out on every side"][0]
    step = {"R0": rules["origin of an R0 copy, x"], "MY": rules["origin of an MY copy, x"]}
    start_y, modulus_y = rules["origin of every copy, y"]
    x = step["R0"][0] + 100 * step["R0"][1]
    y = start_y + 10 * modulus_y
    copies = []
    for number in range(options.copies):
        orientation = "R0" if number % 2 == 0 else "MY"
        offset, modulus = step[orientation]
        if (x - offset) % modulus:
            fault(f"copy {number} ({orientation}) at x {x / 1000} um is off its origin grid")
        copies.append((number, orientation, x, y))
        x += width + rules[f"channel east of an {orientation} copy"][0]
    off_track = 0
    for number, orientation, x, y in copies:
        for name in lef_signals:
            for shape_layer, (x0, y0, x1, y1) in macro["pins"][name]["shapes"]:
                if orientation == "MY":
                    x0, x1 = width - x1, width - x0
                axis, offset, pitch = tracks.get(shape_layer, ("x", 0, 1))
                doubled = 2 * x + x0 + x1 if axis == "x" else 2 * y + y0 + y1
                if (doubled - 2 * offset) % (2 * pitch):
                    off_track += 1
                    if off_track <= 10:
                        fault(f"copy {number} ({orientation}): pin {name} at {axis} {doubled / 2000} um is off the {shape_layer} tracks")
    if off_track > 10:
        fault(f"{off_track - 10} more pins off their tracks")
    for first in copies:
        for second in copies:
            if first[0] < second[0]:
                left = max(first[2], second[2]) - keep_out
                right = min(first[2], second[2]) + width + keep_out
                if right > left:
                    fault(f"copies {first[0]} and {second[0]}: outlines with keep-out overlap by {(right - left) / 1000} um")
    span = copies[-1][2] + width - copies[0][2]
    print(f"placement: {len(copies)} copies, " + ", ".join(f"{orientation} at {(x - copies[0][2]) / 1000}" for _, orientation, x, _ in copies)
          + f" um; row {span / 1000} um wide, {(span + 2 * keep_out) / 1000} um with keep-out")
    if not off_track:
        print(f"placement: every pin of every copy lies on its {'/'.join(pin_layers)} track")

# liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\[\]!+\-\']+|[(){}:;,]', text)


def liberty_group(tokens, position):
    # tokens[position] is the name of a group; returns the group and the position after it
    kind = tokens[position]
    arguments = []
    position += 2
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
        position += 1
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
    position += 2
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = []
            position += 2
            while tokens[position] not in (";", "}") and not (len(value) and tokens[position + 1] in (":", "(")):
                value.append(tokens[position].strip('"'))
                position += 1
            group["attributes"][name] = " ".join(value)
            if tokens[position] == ";":
                position += 1
        else:
            close = position + 2
            while tokens[close] != ")":
                close += 1
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, position = liberty_group(tokens, position)
                group["groups"].append(child)
            else:
                group["attributes"][name] = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if tokens[position] == ";":
                    position += 1
    return group, position + 1


def read_liberty(path):
    text = read(path)
    if text is None:
        return None
    try:
        tokens = liberty_tokens(text)
        library, _ = liberty_group(tokens, 0)
    except (IndexError, ValueError) as error:
        fault(f"{path}: unreadable liberty ({error!r})")
        return None
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [options.name]]
    if len(cells) != 1:
        fault(f"{path}: no cell {options.name}")
        return None
    types = {group["arguments"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    templates = {group["arguments"][0]: group["attributes"] for group in library["groups"] if group["kind"].endswith("_template")}
    pins = {}

    def add_pin(group, inherited):
        attributes = dict(inherited)
        attributes.update(group["attributes"])
        arcs = {}
        for timing in group["groups"]:
            if timing["kind"] != "timing":
                continue
            related = timing["attributes"].get("related_pin", "")
            kind = timing["attributes"].get("timing_type", "combinational")
            tables = {}
            for values in timing["groups"]:
                if "values" in values["attributes"]:
                    rows = [[float(number) for number in entry.split(",")] for entry in values["attributes"]["values"]]
                    template = templates.get(values["arguments"][0], {})
                    axes = [values["attributes"].get(axis) or template.get(axis, ["0"]) for axis in ("index_1", "index_2")]
                    tables[values["kind"]] = tuple([float(number) for number in axis[0].split(",")] for axis in axes) + (rows,)
            arcs[(related, kind)] = tables
        pins[group["arguments"][0]] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true", "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add_pin(group, {})
        elif group["kind"] == "bus":
            members = [child for child in group["groups"] if child["kind"] == "pin"]
            bus_type = types.get(group["attributes"].get("bus_type"), {})
            expected = set(bits(f"{group['arguments'][0]}[{bus_type.get('bit_from')}:{bus_type.get('bit_to')}]"))
            if expected != {child["arguments"][0] for child in members}:
                fault(f"{path}: bus {group['arguments'][0]} lists other bits than its type {group['attributes'].get('bus_type')}")
            for child in members:
                add_pin(child, {key: value for key, value in group["attributes"].items() if key == "direction"})
    return pins


def interpolate(index, values, point):
    for number in range(len(index) - 1):
        if index[number] <= point <= index[number + 1]:
            share = (point - index[number]) / (index[number + 1] - index[number])
            return values[number] + share * (values[number + 1] - values[number])
    return values[0] if point < index[0] else values[-1]


def at(table, transition, load=0.0):
    # a table at an input transition and, for two axes, an output load
    first, second, rows = table
    if len(rows) == 1:
        return interpolate(first, rows[0], transition)
    return interpolate(first, [interpolate(second, row, load) for row in rows], transition)


models = {corner: read_liberty(files[corner]) for corner in ("ss", "ff")}
clocks = sorted(name for name in signal_pins if table[name]["timing"] == "clock")
for corner, pins in models.items():
    if pins is None:
        continue
    compare_ports(f"{corner} liberty", {name: pin["direction"] for name, pin in pins.items()})
    for name in sorted(set(pins) & signal_pins):
        pin = pins[name]
        timing = table[name]["timing"]
        kinds = {kind for _, kind in pin["arcs"]}
        related = {clock for clock, _ in pin["arcs"]}
        if pin["clock"] != (timing == "clock"):
            fault(f"{corner} liberty pin {name} is {'' if pin['clock'] else 'not '}a clock, {options.document} gives {timing}")
        if timing == "clock":
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                fault(f"{corner} liberty clock {name} has no insertion delay")
        elif timing in ("static", "unread"):
            if kinds:
                fault(f"{corner} liberty pin {name} is timed ({', '.join(sorted(kinds))}), {options.document} gives {timing}")
        elif timing == "reset":
            if "setup_rising" not in kinds or "hold_rising" in kinds:
                fault(f"{corner} liberty reset {name} has {', '.join(sorted(kinds)) or 'no arcs'}, not setup alone")
        elif timing in clocks:
            wanted = {"setup_rising", "hold_rising"} if pin["direction"] == "input" else {"rising_edge"}
            if kinds != wanted or related != {timing}:
                fault(f"{corner} liberty pin {name} has {sorted(pin['arcs']) or 'no arcs'}, {options.document} gives {', '.join(sorted(wanted))} from {timing}")
        else:
            fault(f"{options.document}: {name} has timing '{timing}', which is no clock, static, unread or reset")

if models["ss"] and models["ff"]:
    same = 0
    for name in sorted(set(models["ss"]) & set(models["ff"]) & signal_pins):
        slow, fast = models["ss"][name]["arcs"], models["ff"][name]["arcs"]
        if set(slow) != set(fast):
            fault(f"pin {name} has other arcs at SS than at FF")
        for key in set(slow) & set(fast):
            if slow[key] and slow[key] == fast[key]:
                same += 1
                if same <= 5:
                    fault(f"pin {name}: {key[1]} from {key[0]} is the same at SS and FF")
    if same > 5:
        fault(f"{same - 5} more arcs are the same at SS and FF")
    for corner, pins in models.items():
        for clock in clocks:
            arcs = pins.get(clock, {"arcs": {}})["arcs"]
            tree = [arcs.get(("", kind)) or arcs.get((clock, kind)) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            if all(tree) and all("cell_rise" in part for part in tree):
                print(f"liberty {corner}: {clock} insertion delay {at(tree[0]['cell_rise'], 20):.1f} to {at(tree[1]['cell_rise'], 20):.1f} ps "
                      f"(rising, 20 ps at the pin)")
            outputs = [at(pins[name]["arcs"][(clock, "rising_edge")]["cell_rise"], 20, 10) for name in pins
                       if (clock, "rising_edge") in pins[name]["arcs"] and "cell_rise" in pins[name]["arcs"][(clock, "rising_edge")]]
            if outputs:
                print(f"liberty {corner}: {clock} to outputs {min(outputs):.1f} to {max(outputs):.1f} ps (rising, 20 ps at the clock pin, 10 fF)")

# scan chains, traced through the netlist's buffers and inverters
def source(net):
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            inversions += "INV" in master
            net = pins["A"]
        elif pin == "GCLK":
            net = pins["CLK"]
        else:
            return name, pin, inversions
    return net.lstrip("\\").strip(), None, inversions


chain_text = read(files["chains"]) or ""
chains = 0
lockups = []
lengths = []
current = None


def close_chain(chain):
    if chain is None:
        return
    if chain["flops"] != chain["length"]:
        fault(f"chains: chain {chain['index']} lists {chain['flops']} flops, its header {chain['length']}")
    driver = source(chain["out"])
    if driver[:2] != chain["previous"]:
        fault(f"chains: {chain['out']} is fed from {driver[0]}, not from the chain's last cell")
    inverted = chain["inverted"] ^ bool(driver[2] % 2)
    if inverted != (chain["polarity"] == "inverted"):
        fault(f"chains: chain {chain['index']} is {'inverted' if inverted else 'true'}, its header says {chain['polarity']}")
    lengths.append(chain["length"])
    domains = ", ".join(f"{count} on {clock}" for clock, count in chain["domains"].items())
    print(f"chains: chain {chain['index']}, {chain['length']} flops ({domains}), {'inverted' if inverted else 'true'}")


for number, line in enumerate(chain_text.splitlines(), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        close_chain(current)
        current = None
        if len(words) != 6 or not words[1].isdigit() or not words[4].isdigit() or words[5] not in ("inverted", "true"):
            fault(f"chains:{number}: unreadable header: {line}")
            continue
        index = int(words[1])
        if ports.get(words[2]) != "input" or ports.get(words[3]) != "output":
            fault(f"chains: chain {index} runs from {words[2]} to {words[3]}, which are no scan input and output")
        current = {"index": index, "out": words[3], "length": int(words[4]), "polarity": words[5], "flops": 0,
                   "previous": (words[2], None), "inverted": False, "domains": {}}
        chains += 1
    elif current is None or len(words) != 4 or words[3] not in ("inverting", "lockup"):
        fault(f"chains:{number}: unreadable line: {line}")
    else:
        name, master, domain, kind = words
        if name not in cells:
            fault(f"chains: {name} is not in the netlist")
            continue
        if cells[name][0] != master:
            fault(f"chains: {name} is a {cells[name][0]}, the chain file says {master}")
        pins = cells[name][1]
        data, output = ("SI", "QN") if kind == "inverting" else ("D", "Q")
        if data not in pins or output not in pins or "CLK" not in pins:
            fault(f"chains: {name} has no {data}, {output} and CLK")
            continue
        driver = source(pins[data])
        if driver[:2] != current["previous"]:
            fault(f"chains: chain {current['index']}: {name} is fed from {driver[0]}, not from {current['previous'][0]}")
        clock = source(pins["CLK"])[0]
        if clock != domain:
            fault(f"chains: {name} is clocked by {clock}, the chain file says {domain}")
        current["inverted"] ^= bool(driver[2] % 2) ^ (kind == "inverting")
        current["flops"] += kind == "inverting"
        if kind == "inverting":
            current["domains"][domain] = current["domains"].get(domain, 0) + 1
        current["previous"] = (name, output)
        if kind == "lockup":
            lockups.append(f"{name} in chain {current['index']}")
close_chain(current)
scan_inputs = [name for name in ports if name.startswith("scan_in[")]
if chains != len(scan_inputs) or not chains:
    fault(f"chains: {chains} chains for {len(scan_inputs)} scan inputs")
else:
    print(f"chains: {chains} chains of {min(lengths)} to {max(lengths)} flops, lockup latches: {', '.join(lockups) or 'none'}")

# parasitics: the design and its ports
spef_ports = {}
design = None
try:
    with open(files["spef"]) as spef:
        names = {}
        section = None
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                port = names.get(words[0], words[0]).replace("\\", "")
                spef_ports[port] = {"I": "input", "O": "output", "B": "inout"}.get(words[1])
except (OSError, UnicodeDecodeError) as error:
    fault(f"cannot read {files['spef']}: {error}")
if design != options.name:
    fault(f"{files['spef']}: design {design}, not {options.name}")
compare_ports("spef", spef_ports)

# constraints of both modes
for mode in ("func", "shift"):
    text = read(files[mode]) or ""
    periods = dict((clock, period) for period, clock in re.findall(r"create_clock\s.*?-period\s+([\d.]+)\s.*?get_ports\s+(\w+)", text))
    for clock in clocks:
        if clock not in periods:
            fault(f"{files[mode]}: no clock on {clock}")
    print(f"sdc {mode}: " + ", ".join(f"{clock} {periods[clock]} ps" for clock in clocks if clock in periods))

# layout: the top cell fits the outline, and the cells without layout are the netlist's macros
try:
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(files["gds"]))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.name]:
        fault(f"{files['gds']}: top cells {tops}, not {options.name}")
    else:
        box = layout.top_cell().dbbox()
        if nm(box.left) < 0 or nm(box.bottom) < 0 or nm(box.right) > width or nm(box.top) > height:
            fault(f"{files['gds']}: layout reaches {box}, beyond the outline")
        masters = {master for master, _ in cells.values()}
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != options.name)
        for name in empty:
            if name not in masters:
                fault(f"{files['gds']}: {name} has no layout and is no cell of the netlist")
        print(f"gds: {layout.cells()} cells, left for the chip-level merge: {', '.join(empty) or 'none'}")
except Exception as error:
    fault(f"cannot read {files['gds']}: {error}")

if faults:
    print(f"VIEWS CHECK FAIL: {faults} faults")
    sys.exit(1)
print("VIEWS CHECK PASS")
