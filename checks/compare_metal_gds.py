# ============================================================================
# compare_metal_gds.py
# Metal-only release compared with its base, layer by layer
# ============================================================================

# Run with KLayout's Python. Both GDS files are flattened tile by tile, so
# that the comparison runs on every core and stays within memory.

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = ["V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
ABOVE = ["V7", "M8", "V8", "M9", "V9"]
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
TILE = 20.0
RELEASES = ("start", "final")

parser = argparse.ArgumentParser()
parser.add_argument("--start-gds", required=True)
parser.add_argument("--final-gds", required=True)
parser.add_argument("--start-def", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--tolerance", type=float, default=0.003, help="um")
parser.add_argument("--threads", type=int, default=min(os.cpu_count() or 1, 12))
arguments = parser.parse_args()

lines = []
failures = []


def say(text=""):
    lines.append(text)
    print(text, flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL: {text}")


class Unreadable(Exception):
    pass


def to_number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Unreadable(f"{where}: '{token}' is not a number") from None


def um(box):
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    root = tree.getroot()

    names = {}
    lefdef_map = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef_map)
    if not entries:
        raise Unreadable(f"{path} holds no LEF/DEF layer map")
    for name, layer, datatype in entries:
        names[(int(layer), int(datatype))] = name

    # The layer properties name the front-end layers that the DEF does not.
    properties_name = root.findtext("layer-properties_file")
    if not properties_name:
        raise Unreadable(f"{path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(os.path.abspath(path)), properties_name)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {properties_path}: {error}") from None
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not title:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        if title[-1] == "drawing":
            title = title[:-1]
        names.setdefault(key, " ".join(title))

    blockage_name = None
    if root.findtext("reader-options/lefdef/produce-placement-blockages") == "true":
        blockage_name = root.findtext("reader-options/lefdef/placement-blockage-layer")
    return names, blockage_name


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def lef_tokens(path):
    try:
        with open(path, encoding="utf-8") as lef:
            text = lef.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if not token.startswith("#")]


def lef_block(tokens, index, name, path):
    statements = []
    current = []
    while index < len(tokens):
        if not current and tokens[index] == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            return statements, index + 2
        if tokens[index] == ";":
            statements.append(current)
            current = []
        else:
            current.append(tokens[index])
        index += 1
    raise Unreadable(f"{path}: no END {name}")


def read_lef(path):
    tokens = lef_tokens(path)
    layers = {}
    vias = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        if token in ("PROPERTYDEFINITIONS", "UNITS"):
            _, index = lef_block(tokens, index + 1, token, path)
        elif token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            index += 2
            header = []
            while token == "VIA" and tokens[index].upper() in ("DEFAULT", "GENERATED"):
                header.append(tokens[index])
                index += 1
            statements, index = lef_block(tokens, index, name, path)
            if token == "LAYER":
                layers[name] = lef_layer(name, statements, path)
            elif token == "VIA":
                vias[name] = lef_via(name, statements, path)
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    if not layers or not vias:
        raise Unreadable(f"{path} holds no layers or no vias")
    return layers, vias


def lef_layer(name, statements, path):
    layer = {"type": None, "width": None, "extension": None}
    for statement in statements:
        if statement[0] == "TYPE" and layer["type"] is None:
            layer["type"] = statement[1]
        elif statement[0] == "WIDTH" and layer["width"] is None:
            layer["width"] = to_number(statement[1], f"{path} layer {name}")
        elif statement[0] == "WIREEXTENSION":
            layer["extension"] = to_number(statement[1], f"{path} layer {name}")
    return layer


# A via that cannot be read is kept with its error, and fails only where a
# changed net uses it.
def lef_via(name, statements, path):
    shapes = []
    layer = None
    for statement in statements:
        keyword = statement[0]
        values = statement[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT" and layer:
            x1, y1, x2, y2 = (to_number(value, f"{path} via {name}") for value in values[:4])
            shapes.append((layer, db.DPolygon(db.DBox(x1, y1, x2, y2))))
        elif keyword == "POLYGON" and layer:
            coordinates = [to_number(value, f"{path} via {name}") for value in values]
            points = [db.DPoint(x, y) for x, y in zip(coordinates[0::2], coordinates[1::2])]
            shapes.append((layer, db.DPolygon(points)))
        elif keyword == "RESISTANCE":
            continue
        else:
            return {"error": f"{path} via {name}: cannot read '{keyword}'"}
    return {"shapes": shapes}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

SECTIONS = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "NETS")


def def_statements(text, path, section):
    statements = []
    for chunk in re.split(r"\n(?=\s*- )", text):
        tokens = chunk.split()
        if not tokens:
            continue
        if tokens[0] != "-" or tokens[-1] != ";" or len(tokens) < 3:
            raise Unreadable(f"{path}: cannot read {section} statement '{' '.join(tokens[:6])} ...'")
        statements.append(tokens)
    return statements


def read_def(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from None

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    design = {"path": path, "units": int(units.group(1))}

    for section in SECTIONS:
        found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\b", text, re.MULTILINE | re.DOTALL)
        statements = def_statements(found.group(2), path, section) if found else []
        declared = int(found.group(1)) if found else 0
        if section == "NETS" and not found:
            raise Unreadable(f"{path} has no NETS section")
        if len(statements) != declared:
            raise Unreadable(f"{path}: {section} declares {declared} statements and holds {len(statements)}")
        design[section] = statements
    return design


def def_point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise Unreadable(f"{where}: expected '(' and found '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: cannot read point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" and previous else to_number(values[0], where)
    y = previous[1] if values[1] == "*" and previous else to_number(values[1], where)
    extension = to_number(values[2], where) if len(values) == 3 else None
    return (x, y, extension), end + 1


def def_vias(design):
    vias = {}
    scale = 1.0 / design["units"]
    for tokens in design["VIAS"]:
        name = tokens[1]
        where = f"{design['path']} via {name}"
        shapes = []
        rule = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unreadable(f"{where}: cannot read '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points = []
                while tokens[index] == "(":
                    point, index = def_point(tokens, index, points[-1] if points else None, where)
                    points.append(db.DPoint(point[0] * scale, point[1] * scale))
                if keyword == "RECT":
                    if len(points) != 2:
                        raise Unreadable(f"{where}: RECT needs two points")
                    shapes.append((layer, db.DPolygon(db.DBox(points[0], points[1]))))
                else:
                    shapes.append((layer, db.DPolygon(points)))
            elif keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = tokens[index]
                index += 1
            elif keyword == "LAYERS":
                rule[keyword] = tokens[index:index + 3]
                index += 3
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = [to_number(token, where) for token in tokens[index:index + 2]]
                index += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = [to_number(token, where) for token in tokens[index:index + 4]]
                index += 4
            else:
                raise Unreadable(f"{where}: cannot read '+ {keyword}'")
        if rule:
            vias[name] = rule_via(rule, scale, where)
        else:
            vias[name] = {"shapes": shapes}
    return vias


# Cut array centred on the origin, metal enclosures and offsets around it,
# and the whole via moved by ORIGIN, as the DEF reference defines them.
def rule_via(rule, scale, where):
    if "PATTERN" in rule:
        return {"error": f"{where}: cut patterns are not read"}
    for keyword in ("LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE"):
        if keyword not in rule:
            return {"error": f"{where}: VIARULE via without {keyword}"}
    bottom, cut, top = rule["LAYERS"]
    cut_width, cut_height = (value * scale for value in rule["CUTSIZE"])
    space_x, space_y = (value * scale for value in rule["CUTSPACING"])
    rows, columns = (int(value) for value in rule.get("ROWCOL", [1, 1]))
    origin_x, origin_y = (value * scale for value in rule.get("ORIGIN", [0, 0]))
    bottom_x, bottom_y, top_x, top_y = (value * scale for value in rule["ENCLOSURE"])
    offsets = [value * scale for value in rule.get("OFFSET", [0, 0, 0, 0])]

    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    array = db.DBox(-width / 2, -height / 2, width / 2, height / 2)
    shapes = [
        (bottom, db.DPolygon(array.enlarged(bottom_x, bottom_y).moved(offsets[0], offsets[1]))),
        (top, db.DPolygon(array.enlarged(top_x, top_y).moved(offsets[2], offsets[3]))),
    ]
    for row in range(rows):
        for column in range(columns):
            left = array.left + column * (cut_width + space_x)
            bottom_edge = array.bottom + row * (cut_height + space_y)
            shapes.append((cut, db.DPolygon(db.DBox(left, bottom_edge, left + cut_width, bottom_edge + cut_height))))
    return {"shapes": [(layer, shape.moved(origin_x, origin_y)) for layer, shape in shapes]}


def def_rules(design):
    rules = {}
    for tokens in design["NONDEFAULTRULES"]:
        name = tokens[1]
        where = f"{design['path']} rule {name}"
        layers = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unreadable(f"{where}: cannot read '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "LAYER":
                layer = {"width": None, "extension": None}
                layers[tokens[index]] = layer
                index += 1
                while tokens[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    value = to_number(tokens[index + 1], where) / design["units"]
                    if tokens[index] == "WIDTH":
                        layer["width"] = value
                    elif tokens[index] == "WIREEXT":
                        layer["extension"] = value
                    index += 2
            elif keyword == "HARDSPACING":
                continue
            elif keyword in ("VIA", "VIARULE"):
                index += 1
            elif keyword in ("MINCUTS", "PROPERTY"):
                index += 2
            else:
                raise Unreadable(f"{where}: cannot read '+ {keyword}'")
        rules[name] = layers
    return rules


def placement_blockages(design):
    boxes = []
    scale = 1.0 / design["units"]
    for tokens in design["BLOCKAGES"]:
        if tokens[1] != "PLACEMENT":
            continue
        for index, token in enumerate(tokens):
            if token == "RECT":
                first, after = def_point(tokens, index + 1, None, design["path"])
                second, _ = def_point(tokens, after, first, design["path"])
                boxes.append(db.DBox(first[0] * scale, first[1] * scale, second[0] * scale, second[1] * scale))
    return boxes


def statement_map(statements, path, section):
    found = {}
    for tokens in statements:
        if tokens[1] in found:
            raise Unreadable(f"{path}: {section} holds {tokens[1]} twice")
        found[tokens[1]] = tokens
    return found


# ----------------------------------------------------------------------------
# Wiring of one net
# ----------------------------------------------------------------------------

ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
VALUE_KEYS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK")


def split_net(tokens, where):
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    connections = tokens[2:index]
    rule = None
    wiring = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise Unreadable(f"{where}: cannot read '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTE_KEYS:
            start = index
            while tokens[index] not in ("+", ";"):
                index += 1
            wiring.append((keyword, tokens[start:index]))
        elif keyword in VALUE_KEYS:
            index += 1
        elif keyword == "NONDEFAULTRULE":
            rule = tokens[index]
            index += 1
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise Unreadable(f"{where}: cannot read '+ {keyword}'")
    return connections, rule, wiring


class Technology:
    def __init__(self, layers, lef_vias, design_vias, rules):
        self.layers = layers
        self.vias = dict(lef_vias)
        self.vias.update(design_vias)
        self.rules = rules

    def width(self, layer, rule, where):
        if layer not in self.layers or self.layers[layer]["width"] is None:
            raise Unreadable(f"{where}: no width for layer {layer}")
        if rule and self.rules.get(rule, {}).get(layer, {}).get("width") is not None:
            return self.rules[rule][layer]["width"]
        return self.layers[layer]["width"]

    def extension(self, layer, rule, width):
        if rule and self.rules.get(rule, {}).get(layer, {}).get("extension") is not None:
            return self.rules[rule][layer]["extension"]
        if self.layers[layer]["extension"] is not None:
            return self.layers[layer]["extension"]
        return width / 2


def segment(first, second, width, extension):
    x1, y1, extension1 = first
    x2, y2, extension2 = second
    extension1 = extension if extension1 is None else extension1
    extension2 = extension if extension2 is None else extension2
    half = width / 2
    if y1 == y2:
        (low, low_extension), (high, high_extension) = sorted([(x1, extension1), (x2, extension2)])
        return db.DBox(low - low_extension, y1 - half, high + high_extension, y1 + half)
    if x1 == x2:
        (low, low_extension), (high, high_extension) = sorted([(y1, extension1), (y2, extension2)])
        return db.DBox(x1 - half, low - low_extension, x1 + half, high + high_extension)
    return None


# Shapes are collected per LEF layer, in microns. A via switches the path
# to its other routing layer, as the DEF reference defines it.
def net_shapes(tokens, technology, units, where):
    _, net_rule, wiring = split_net(tokens, where)
    shapes = collections.defaultdict(list)
    scale = 1.0 / units
    for _, path_tokens in wiring:
        index = 0
        while index < len(path_tokens):
            if path_tokens[index] == "NEW":
                index += 1
            layer = path_tokens[index]
            index += 1
            rule = net_rule
            previous = None
            while index < len(path_tokens) and path_tokens[index] != "NEW":
                token = path_tokens[index]
                if token == "TAPER":
                    rule = None
                    index += 1
                elif token == "TAPERRULE":
                    rule = path_tokens[index + 1]
                    index += 2
                elif token == "MASK":
                    index += 2
                elif token == "(":
                    point, index = def_point(path_tokens, index, previous, where)
                    if previous is not None:
                        width = technology.width(layer, rule, where)
                        extension = technology.extension(layer, rule, width)
                        box = segment(previous, point, width * units, extension * units)
                        if box is None:
                            raise Unreadable(f"{where}: diagonal wire on {layer}")
                        shapes[layer].append(db.DPolygon(box * scale))
                    previous = point
                elif token == "RECT":
                    if previous is None:
                        raise Unreadable(f"{where}: RECT without a point")
                    values = path_tokens[index + 1:index + 7]
                    if len(values) != 6 or values[0] != "(" or values[5] != ")":
                        raise Unreadable(f"{where}: cannot read RECT")
                    x1, y1, x2, y2 = (to_number(value, where) for value in values[1:5])
                    box = db.DBox(previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)
                    shapes[layer].append(db.DPolygon(box * scale))
                    index += 7
                elif token == "VIRTUAL":
                    point, index = def_point(path_tokens, index + 1, previous, where)
                    previous = (point[0], point[1], None)
                elif token == "STYLE":
                    raise Unreadable(f"{where}: wire styles are not read")
                else:
                    if previous is None:
                        raise Unreadable(f"{where}: via {token} without a point")
                    via = technology.vias.get(token)
                    if via is None:
                        raise Unreadable(f"{where}: unknown via {token}")
                    if "error" in via:
                        raise Unreadable(via["error"])
                    index += 1
                    orientation = db.DTrans.R0
                    if index < len(path_tokens) and path_tokens[index] in ORIENTATIONS:
                        orientation = ORIENTATIONS[path_tokens[index]]
                        index += 1
                    placement = db.DTrans(orientation, db.DVector(previous[0] * scale, previous[1] * scale))
                    for via_layer, shape in via["shapes"]:
                        shapes[via_layer].append(shape.transformed(placement))
                    routing = sorted({via_layer for via_layer, _ in via["shapes"]
                                      if technology.layers.get(via_layer, {}).get("type") == "ROUTING"})
                    if layer in routing and len(routing) == 2:
                        layer = routing[1] if routing[0] == layer else routing[0]
                    previous = (previous[0], previous[1], None)
    return shapes


# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

def changed_nets(designs, technology_of):
    nets = [statement_map(design["NETS"], design["path"], "NETS") for design in designs]
    names = sorted(set(nets[0]) | set(nets[1]))
    changed = []
    for name in names:
        statements = [release_nets.get(name) for release_nets in nets]
        if statements[0] == statements[1]:
            continue
        wirings = []
        for design, tokens in zip(designs, statements):
            where = f"{design['path']} net {name}"
            wirings.append(None if tokens is None else split_net(tokens, where))
        if None not in wirings and wirings[0][1:] == wirings[1][1:]:
            say(f"note: net {name} changed its connections only")
            continue
        changed.append((name, statements))

    coverage = collections.defaultdict(list)
    table = []
    for name, statements in changed:
        row = [name]
        for design, tokens, technology in zip(designs, statements, technology_of):
            if tokens is None:
                row.append("-")
                continue
            where = f"{design['path']} net {name}"
            shapes = net_shapes(tokens, technology, design["units"], where)
            for layer, polygons in shapes.items():
                coverage[layer].extend(polygons)
            row.append(sum(len(polygons) for polygons in shapes.values()))
        table.append(row)
    return table, coverage


def changed_special_nets(designs):
    nets = [statement_map(design["SPECIALNETS"], design["path"], "SPECIALNETS") for design in designs]
    return sorted(name for name in set(nets[0]) | set(nets[1]) if nets[0].get(name) != nets[1].get(name))


# ----------------------------------------------------------------------------
# Tiled comparison
# ----------------------------------------------------------------------------

# Only shapes whose lower left corner lies in the tile are kept, because
# every tile sees the whole of each shape that touches it.
class OwnedShapes(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = []

    def put(self, ix, iy, tile, result, dbu, clip):
        for polygon in result.each():
            corner = polygon.bbox().p1
            if tile.left <= corner.x < tile.right and tile.bottom <= corner.y < tile.top:
                self.polygons.append(polygon)


def compare_layers(layouts, keys, threads):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    results = {}
    for position, key in enumerate(keys):
        for release, layout in zip("ab", layouts):
            index = layout.layer(key[0], key[1])
            processor.input(f"{release}{position}", layout.top_cell().begin_shapes_rec(index))
        xor = db.Region()
        only = (OwnedShapes(), OwnedShapes())
        processor.output(f"x{position}", xor)
        processor.output(f"oa{position}", only[0])
        processor.output(f"ob{position}", only[1])
        processor.queue(
            f"_output(x{position}, a{position} ^ b{position}); "
            f"var ra = a{position}.dup(); ra.merged_semantics = false; "
            f"var rb = b{position}.dup(); rb.merged_semantics = false; "
            f"_output(oa{position}, ra.not_in(rb), false); _output(ob{position}, rb.not_in(ra), false)")
        results[key] = (xor, only)
    processor.execute("GDS layer comparison")
    return {key: (xor.merged(), [receiver.polygons for receiver in only]) for key, (xor, only) in results.items()}


# Flat shape and text counts from the hierarchy, which is much faster than
# flattening every layer once more.
def flat_counts(layout):
    multiplicity = collections.Counter({layout.top_cell().cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        for instance in cell.each_inst():
            multiplicity[instance.cell_index] += multiplicity[cell_index] * instance.cell_inst.size()
    shapes = collections.Counter()
    texts = collections.Counter()
    for cell_index, count in multiplicity.items():
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            text_count = sum(1 for _ in cell.shapes(index).each(db.Shapes.STexts))
            shapes[key] += count * (cell.shapes(index).size() - text_count)
            texts[key] += count * text_count
    return shapes, texts


def flat_texts(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return collections.Counter()
    found = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check():
    started = time.time()
    for path in (arguments.start_gds, arguments.final_gds, arguments.start_def, arguments.final_def,
                 arguments.lyt, arguments.tech_lef):
        if not os.path.isfile(path):
            raise Unreadable(f"cannot read {path}: no such file")
    names, blockage_name = read_layer_map(arguments.lyt)
    numbers = {name: key for key, name in names.items()}
    for name in ROUTING + ABOVE:
        if name not in numbers:
            raise Unreadable(f"{arguments.lyt} maps no layer {name}")
    routing_keys = {numbers[name] for name in ROUTING}
    above_layers = {numbers[name][0] for name in ABOVE}

    layers, lef_vias = read_lef(arguments.tech_lef)
    designs = [read_def(path) for path in (arguments.start_def, arguments.final_def)]
    technology_of = [Technology(layers, lef_vias, def_vias(design), def_rules(design)) for design in designs]

    layouts = []
    for path in (arguments.start_gds, arguments.final_gds):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"cannot read {path}: {error}") from None
        top = layout.cell(arguments.top)
        if top is None:
            raise Unreadable(f"{path} has no cell {arguments.top}")
        if len(layout.top_cells()) != 1:
            raise Unreadable(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise Unreadable(f"the GDS files differ in database unit ({layouts[0].dbu}, {layouts[1].dbu})")
    dbu = layouts[0].dbu
    read_time = time.time() - started
    say(f"Start  {arguments.start_gds}  {arguments.start_def}")
    say(f"Final  {arguments.final_gds}  {arguments.final_def}")
    say()

    # Changed nets
    table, coverage_shapes = changed_nets(designs, technology_of)
    say(f"{len(table)} nets with changed routing (wiring shapes in start and final):")
    say(f"  {'net':<32} {'start':>7} {'final':>7}")
    for name, start_count, final_count in table:
        say(f"  {name:<32} {start_count:>7} {final_count:>7}")
    say()
    for name in changed_special_nets(designs):
        fail(f"special net {name} changed, and special wiring is not read")
    coverage = {}
    tolerance = int(round(arguments.tolerance / dbu))
    for layer, polygons in coverage_shapes.items():
        if layer not in numbers:
            raise Unreadable(f"net wiring on layer {layer}, which {arguments.lyt} does not map")
        region = db.Region()
        for polygon in polygons:
            region.insert(polygon.to_itype(dbu))
        coverage[numbers[layer]] = region.sized(tolerance)

    # Layer classes
    keys = {numbers[name] for name in ABOVE}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    classes = {}
    blockages = None
    for key in sorted(keys):
        if key[0] in above_layers:
            classes[key] = "above"
        elif key in routing_keys:
            classes[key] = "routing"
        elif key in names:
            classes[key] = "base"
        else:
            # The DEF reader numbers its placement blockage layer itself, so
            # the layer is known by its shapes, which are the DEF's blockages.
            if blockages is None:
                blockages = [db.Region([box.to_itype(dbu) for box in placement_blockages(design)])
                             for design in designs]
            shapes = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*key))) for layout in layouts]
            if blockage_name and all(not region.is_empty() and (region ^ blockage).is_empty()
                                     for region, blockage in zip(shapes, blockages)):
                names[key] = blockage_name
                classes[key] = "base"
            else:
                fail(f"cannot map layer {key[0]}/{key[1]} to a layer of {arguments.lyt}")

    # Shapes and texts
    compared = sorted(key for key, kind in classes.items() if kind != "above")
    results = compare_layers(layouts, compared, arguments.threads)
    compare_time = time.time() - started - read_time

    say(f"{'layer':<16} {'GDS':>7} {'class':<8} {'start':>9} {'final':>9} {'start':>8} {'final':>8} "
        f"{'only in':>7} {'only in':>7} {'XOR':>11} {'XOR':>6} {'outside':>10}")
    say(f"{'':<16} {'':>7} {'':<8} {'shapes':>9} {'shapes':>9} {'texts':>8} {'texts':>8} "
        f"{'start':>7} {'final':>7} {'um2':>11} {'shapes':>6} {'nets um2':>10}")
    problems = []
    notes = []
    totals = [flat_counts(layout) for layout in layouts]
    for key in sorted(classes):
        kind = classes[key]
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, label)
        counts = [shapes[key] for shapes, _ in totals]
        text_totals = [texts[key] for _, texts in totals]
        if kind == "above":
            say(f"{name:<16} {label:>7} {kind:<8} {counts[0]:>9} {counts[1]:>9} "
                f"{text_totals[0]:>8} {text_totals[1]:>8}")
            for release, count, text_count in zip(RELEASES, counts, text_totals):
                if count or text_count:
                    problems.append(f"{name} ({label}) holds {count} shapes and {text_count} texts in {release}")
            continue

        xor, only = results[key]
        region = coverage.get(key, db.Region())
        outside = xor - region
        only_outside = [db.Region(polygons) - region for polygons in only]
        xor_area = xor.area() * dbu * dbu
        outside_area = outside.area() * dbu * dbu
        say(f"{name:<16} {label:>7} {kind:<8} {counts[0]:>9} {counts[1]:>9} "
            f"{text_totals[0]:>8} {text_totals[1]:>8} {len(only[0]):>7} {len(only[1]):>7} "
            f"{xor_area:>11.5f} {xor.count():>6} {outside_area:>10.5f}")

        text_counts = [flat_texts(layout, key) if any(text_totals) else collections.Counter() for layout in layouts]
        text_difference = (text_counts[0] - text_counts[1]) + (text_counts[1] - text_counts[0])
        if text_difference:
            string, x, y = next(iter(text_difference))
            problems.append(f"{name} ({label}) texts differ: {sum(text_difference.values())} texts, "
                            f"first '{string}' at ({x * dbu:.3f}, {y * dbu:.3f})")
        # The router's VIA12 pads of the changed nets land on M1 inside the
        # cell pins. A base layer must keep its geometry exactly, and only
        # shapes of the changed nets' wiring that merge into it may differ.
        if kind == "base":
            moved = [region_only for region_only in only_outside if not region_only.is_empty()]
            if not xor.is_empty() or moved:
                where = (xor if not xor.is_empty() else moved[0]).bbox().to_dtype(dbu)
                problems.append(f"base layer {name} ({label}) differs: {len(only[0])} shapes only in start, "
                                f"{len(only[1])} only in final, XOR {xor_area:.5f} um2, near {um(where)} um")
            elif only[0] or only[1]:
                notes.append(f"note: {name} ({label}) keeps its geometry, and {len(only[0]) + len(only[1])} shapes "
                    f"that differ lie on the changed nets' wiring")
        elif not outside.is_empty():
            first = sorted(outside.each(), key=lambda polygon: -polygon.area())[:3]
            places = ", ".join(um(polygon.bbox().to_dtype(dbu)) for polygon in first)
            problems.append(f"{name} ({label}) differs by {outside_area:.5f} um2 in {outside.count()} shapes "
                            f"off the changed nets' wiring, at {places} um")
    say()
    for note in notes:
        say(note)

    for problem in problems:
        fail(problem)
    base = [key for key, kind in classes.items() if kind == "base"]
    routing = [key for key, kind in classes.items() if kind == "routing"]
    if not problems and not failures:
        say(f"pass: {len(base)} base layers are equal, and {' '.join(ABOVE)} are empty")
        say(f"pass: {len(routing)} layers from V1 to M7 differ only on the wiring of {len(table)} changed nets "
            f"(tolerance {arguments.tolerance * 1000:.0f} nm)")
    say(f"read in {read_time:.0f} s, compared in {compare_time:.0f} s, {time.time() - started:.0f} s in all")


try:
    check()
except Unreadable as error:
    fail(f"cannot run: {error}")
except Exception as error:
    fail(f"cannot run: {type(error).__name__}: {error}")

try:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w", encoding="utf-8") as report:
        report.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {arguments.report}: {error}")
if failures:
    print("Metal GDS comparison: failed")
    sys.exit(1)
print("Metal GDS comparison: passed")
