#!/usr/bin/env python3
"""Holds a level's LEF abstract to its GDS and final DEF: outline, pins, obstructions and notch.

Runs in a Python that has KLayout's module (the machine's $PYTHON_EXE)."""

import argparse
import re
import sys

SHOWN_FAILURES = 10

# Notch clearance, in nm
# Half of each layer's minimum spacing (the kit's technology LEF for metals, its DRC deck for
# vias), which the top keeps from both inner edges of the notch so that the analog front end
# can keep the other half. Cell layers all take half of the well's vertical spacing (108 nm),
# the widest of their rules.
NOTCH_CLEARANCE_NM = {
    "M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20,
    "V0": 9, "V1": 9, "V2": 9, "V3": 9, "V4": 17, "V5": 17, "V6": 23, "V7": 23, "V8": 29,
}
CELL_LAYER_CLEARANCE_NM = 54

# Pin access, in nm
# The spacing that a wire of the SoC keeps from an obstruction of the block. A router takes
# an obstruction as wide metal, and the kit's spacing table asks 72 nm beside wide metal
# on M4 to M7. Every signal pin needs a slot of this spacing around it, free of obstructions
# of its layer, out to the nearest edge of the outline.
ACCESS_SPACING_NM = {"M1": 18, "M2": 18, "M3": 18, "M4": 72, "M5": 72, "M6": 72, "M7": 72, "M8": 40, "M9": 40}

# GDS layer numbers of the kit's metals and vias, every datatype (drawing, pin) alike
GDS_LAYER_NAMES = {
    19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
    18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8",
}


# LEF reading, in nanometres
def nm(value):
    return int(round(float(value) * 1000))


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro["name"]:
                raise ValueError("%s holds more than one macro" % path)
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obstructions = True
            pin = None
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None:
                raise ValueError("%s line %d: RECT without a layer" % (path, number))
            values = [word for word in words[1:] if word not in (";", "MASK")]
            if len(values) != 4:
                raise ValueError("%s line %d: RECT not understood" % (path, number))
            box = tuple(nm(value) for value in values)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["rects"].append((layer, box))
            else:
                raise ValueError("%s line %d: RECT outside a pin or OBS" % (path, number))
        elif key in ("POLYGON", "VIA"):
            raise ValueError("%s line %d: %s shapes are not read by this check" % (path, number, key))
        elif key == "END" and len(words) > 1 and words[1] != ";" and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and in_obstructions and len(words) <= 2:
            in_obstructions = False
    if not macro["name"] or not macro["size"]:
        raise ValueError("%s has no macro with a size" % path)
    return macro


# DEF reading: die, pins and blockages
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000.0 / units

    def to_nm(value):
        return int(round(int(value) * scale))

    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))
    xs = [to_nm(x) for x, y in points]
    ys = [to_nm(y) for x, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))
    pins = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section(text, "PINS"), re.S):
        name, rest = match.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        pin = {"direction": direction.group(1) if direction else None, "rects": []}
        for port in re.split(r"\+\s+PORT", rest):
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if shapes and not place:
                raise ValueError("DEF pin %s has a shape but no placement" % name)
            if re.search(r"\+\s+(POLYGON|VIA)\b", port):
                raise ValueError("DEF pin %s has shapes that this check does not read" % name)
            for layer, x0, y0, x1, y1 in shapes:
                origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                turn = ORIENTATIONS[orientation]
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                box = (to_nm(origin_x + min(c[0] for c in corners)), to_nm(origin_y + min(c[1] for c in corners)),
                       to_nm(origin_x + max(c[0] for c in corners)), to_nm(origin_y + max(c[1] for c in corners)))
                pin["rects"].append((layer, box))
        pins[name] = pin
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for kind, x0, y0, x1, y1 in re.findall(
                r"-\s+(PLACEMENT|LAYER\s+\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                match.group(1), re.S):
            blockages.append((kind.split()[-1], (to_nm(x0), to_nm(y0), to_nm(x1), to_nm(y1))))
    return {"die": die, "pins": pins, "blockages": blockages}


# GDS reading
def layer_map(path):
    text = open(path).read()
    maps = {body for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S) if body.strip()}
    if len(maps) != 1:
        raise ValueError("%s has %d layer maps, not one" % (path, len(maps)))
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", maps.pop()):
        layers[name] = (int(number), int(datatype))
    return layers


class Gds:
    def __init__(self, path, top_name, layers):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell for cell in self.layout.top_cells()]
        if len(tops) != 1 or tops[0].name != top_name:
            raise ValueError("%s has top cells %s, not %s alone" % (path, [cell.name for cell in tops], top_name))
        self.top = tops[0]
        self.scale = self.layout.dbu * 1000.0
        self.layers = layers

    def index(self, name):
        if name not in self.layers:
            return None
        number, datatype = self.layers[name]
        return self.layout.find_layer(number, datatype)

    def to_nm(self, box):
        return (int(round(box.left * self.scale)), int(round(box.bottom * self.scale)),
                int(round(box.right * self.scale)), int(round(box.top * self.scale)))

    def to_dbu(self, box):
        return self.db.Box(*[int(round(value / self.scale)) for value in box])

    def top_boxes(self, name):
        index = self.index(name)
        if index is None:
            return []
        boxes = []
        for shape in self.top.shapes(index).each():
            if shape.is_text():
                continue
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                raise ValueError("a pin shape on %s is not a rectangle" % name)
            boxes.append(self.to_nm(shape.bbox()))
        return boxes

    def labels(self, name):
        index = self.index(name)
        if index is None:
            return []
        found = []
        for shape in self.top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                found.append((text.string, int(round(text.x * self.scale)), int(round(text.y * self.scale))))
        return found

    def outside(self, index, allowed_boxes, frame):
        """Drawn shapes of one layer, anywhere below the top, that reach outside the allowed boxes
        within the frame: their count, area in um2 and bounding box in nm."""
        db = self.db
        allowed = db.Region()
        for box in allowed_boxes:
            allowed.insert(self.to_dbu(box))
        rest = (db.Region(self.to_dbu(frame)) - allowed).decompose_trapezoids_to_region()
        found = db.Region()
        for polygon in rest.each():
            iterator = self.top.begin_shapes_rec_overlapping(index, polygon.bbox())
            found += db.Region(iterator) & db.Region(polygon)
        return found.count(), found.area() * self.layout.dbu * self.layout.dbu, self.to_nm(found.bbox())

    def markers(self, blockages):
        """Layers outside the map whose top-level shapes are all placement blockages of the DEF,
        as the GDS merge streams them"""
        found = []
        mapped = {self.index(name) for name in self.layers}
        for index in self.layout.layer_indexes():
            if index in mapped:
                continue
            boxes = [self.to_nm(shape.bbox()) for shape in self.top.shapes(index).each()]
            if boxes and all(box in blockages for box in boxes):
                found.append(index)
        return found

    def shapes_in(self, box, skipped):
        """Shapes of every other layer that overlap the inside of a box: by layer, their count
        and bounding box in nm"""
        db = self.db
        inner = self.to_dbu(box).enlarged(-1, -1)
        found = {}
        for index in self.layout.layer_indexes():
            if index in skipped:
                continue
            region = db.Region(self.top.begin_shapes_rec_overlapping(index, inner)) & db.Region(self.to_dbu(box))
            region &= db.Region(inner)
            if not region.is_empty():
                info = self.layout.get_info(index)
                found["%d/%d" % (info.layer, info.datatype)] = (region.count(), self.to_nm(region.bbox()))
        return found

    def shapes_near(self, notch, clearance_of, skipped):
        """Shapes of every other layer that come closer to the notch's two inner edges than their
        layer's clearance: by layer, the layer's name, their count and the smallest gap in nm"""
        db = self.db
        found = {}
        for index in self.layout.layer_indexes():
            if index in skipped:
                continue
            info = self.layout.get_info(index)
            clearance = clearance_of(info.layer)
            band = (notch[0] - clearance, notch[1], notch[2], notch[3] + clearance)
            inner = self.to_dbu(band).enlarged(-1, -1)
            region = db.Region(self.top.begin_shapes_rec_overlapping(index, inner)) & db.Region(inner)
            if region.is_empty():
                continue
            gap = min(max(notch[0] - box[2], box[1] - notch[3])
                      for box in (self.to_nm(polygon.bbox()) for polygon in region.each()))
            found["%d/%d" % (info.layer, info.datatype)] = (
                GDS_LAYER_NAMES.get(info.layer, "cell layer"), region.count(), gap)
        return found

    def loose_in(self, layer, slot, pin):
        """Shapes of a metal, drawing and pin alike, inside a slot that do not touch its pin,
        so belong to another net: their count and bounding box in nm"""
        db = self.db
        found = db.Region()
        for name in (layer, layer + ".PIN"):
            index = self.index(name)
            if index is not None:
                found += db.Region(self.top.begin_shapes_rec_overlapping(index, self.to_dbu(slot)))
        found = (found & db.Region(self.to_dbu(slot))).merged()
        loose = found.not_interacting(db.Region(self.to_dbu(pin)))
        return loose.count(), self.to_nm(loose.bbox())

    def name(self, index):
        info = self.layout.get_info(index)
        return "%d/%d" % (info.layer, info.datatype)


# Checks
class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def um(value):
    return "%.3f" % (value / 1000.0)


def box_text(box):
    return "(%s %s %s %s)" % tuple(um(value) for value in box)


def overlaps_inside(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def report(result, name, problems, detail):
    for problem in problems[:SHOWN_FAILURES]:
        print("FAIL  %s: %s" % (name, problem))
    if len(problems) > SHOWN_FAILURES:
        print("      and %d more" % (len(problems) - SHOWN_FAILURES))
    result.check(not problems, name, detail if not problems else "differences: %d" % len(problems))


def compare_pins(lef, other, what):
    problems = []
    for name in sorted(set(lef) | set(other)):
        if name not in other:
            problems.append("%s is in the LEF, not in the %s" % (name, what))
            continue
        if name not in lef:
            problems.append("%s is in the %s, not in the LEF" % (name, what))
            continue
        ours = sorted(lef[name]["rects"])
        theirs = sorted(other[name]["rects"])
        if ours != theirs:
            shown = [r for r in ours if r not in theirs][:2]
            problems.append("%s: LEF %s, %s %s" % (
                name, ", ".join("%s %s" % (layer, box_text(box)) for layer, box in shown) or "same shapes",
                what, ", ".join("%s %s" % (layer, box_text(box)) for layer, box in theirs if (layer, box) not in ours)
                or "same shapes"))
        elif other[name].get("direction") and lef[name]["direction"] != other[name]["direction"]:
            problems.append("%s: direction %s in the LEF, %s in the %s" % (
                name, lef[name]["direction"], other[name]["direction"], what))
    return problems


def metal_layers(layers):
    return sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))


def via_layers(layers):
    return sorted((name for name in layers if re.fullmatch(r"V\d+", name)), key=lambda name: int(name[1:]))


def clearance_of(layer):
    return NOTCH_CLEARANCE_NM.get(layer, CELL_LAYER_CLEARANCE_NM)


def notch_band(notch, clearance):
    """The notch grown by a clearance across its two inner edges"""
    return (notch[0] - clearance, notch[1], notch[2], notch[3] + clearance)


def edge_of(box, die, notch):
    x0, y0, x1, y1 = box
    if notch:
        reach = max(NOTCH_CLEARANCE_NM.values())
        if notch[3] <= y0 <= notch[3] + reach and x0 >= notch[0]:
            return "notch north"
        if notch[0] - reach <= x1 <= notch[0] and y1 <= notch[3]:
            return "notch west"
    if y1 == die[3]:
        return "north"
    if y0 == die[1]:
        return "south"
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    return "inside"


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def access_slot(layer, box, die, notch):
    """The side from which a pin is reached, the nearest edge of the outline, and its slot:
    the pin grown by its layer's spacing sideways and inwards and run out to that edge"""
    spacing = ACCESS_SPACING_NM[layer]
    x0, y0, x1, y1 = box
    reach = {"west": (x0 - die[0], die[0]), "east": (die[2] - x1, die[2]),
             "south": (y0 - die[1], die[1]), "north": (die[3] - y1, die[3])}
    if notch:
        if y1 <= notch[3] and x1 <= notch[0]:
            reach["east"] = (notch[0] - x1, notch[0])
        if x0 >= notch[0] and y0 >= notch[3]:
            reach["south"] = (y0 - notch[3], notch[3])
    side = min(reach, key=lambda name: reach[name][0])
    edge = reach[side][1]
    slot = {"west": (edge, y0 - spacing, x1 + spacing, y1 + spacing),
            "east": (x0 - spacing, y0 - spacing, edge, y1 + spacing),
            "south": (x0 - spacing, edge, x1 + spacing, y1 + spacing),
            "north": (x0 - spacing, y0 - spacing, x1 + spacing, edge)}[side]
    return side, slot


def check_pin_access(result, level, lef, die, notch, gds):
    slots = []
    problems = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["rects"]:
            if layer not in ACCESS_SPACING_NM:
                problems.append("%s: pin on %s, a layer without a spacing for the check" % (name, layer))
                continue
            side, slot = access_slot(layer, box, die, notch)
            slots.append((name, layer, box, side, slot))
            obstructions = lef["obstructions"].get(layer, [])
            covering = [other for other in obstructions if touches(other, box)]
            blocking = [other for other in obstructions if overlaps_inside(other, slot)]
            if covering:
                problems.append("%s %s %s: covered or touched by the obstruction %s" % (
                    name, layer, box_text(box), box_text(covering[0])))
            elif blocking:
                problems.append("%s %s %s: no path of %d nm to the %s edge, obstruction %s in %s" % (
                    name, layer, box_text(box), ACCESS_SPACING_NM[layer], side, box_text(blocking[0]),
                    box_text(slot)))
    report(result, level + " pin access", problems,
           "%d signal pin shapes, each with a slot of its layer's spacing (%s nm) free of obstructions "
           "out to the edge" % (len(slots), "/".join("%s %d" % (layer, ACCESS_SPACING_NM[layer]) for layer in
                                                    sorted({slot[1] for slot in slots}))))
    problems = []
    for name, layer, box, side, slot in slots:
        count, extent = gds.loose_in(layer, slot, box)
        if count:
            problems.append("%s %s: %d shapes of another net within %s in its slot %s" % (
                name, layer, count, box_text(extent), box_text(slot)))
    report(result, level + " pin access in the GDS", problems,
           "no shape of another net in the %d slots" % len(slots))


def supply_notes(level, lef):
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, box in pin["rects"]}):
            boxes = [box for rect_layer, box in pin["rects"] if rect_layer == layer]
            vertical = sum(box[3] - box[1] > box[2] - box[0] for box in boxes) > len(boxes) / 2
            widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
            centres = sorted(((box[0] + box[2]) / 2) if vertical else ((box[1] + box[3]) / 2) for box in boxes)
            pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            print("note: %s %s on %s: %d %s straps, %s um wide, pitch %s um" % (
                level, name, layer, len(boxes), "vertical" if vertical else "horizontal",
                "/".join(um(width) for width in widths), "/".join(um(pitch) for pitch in pitches) or "none"))


def check_level(result, args):
    level = args.level
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        layers = layer_map(args.lyt)
    except (OSError, ValueError, AttributeError) as error:
        result.check(False, level, "cannot read an input: %s" % error)
        return
    try:
        gds = Gds(args.gds, level, layers)
    except ImportError:
        result.check(False, level, "the Python module klayout is missing; run with $PYTHON_EXE")
        return
    except (OSError, RuntimeError, ValueError) as error:
        result.check(False, level, "cannot read %s: %s" % (args.gds, error))
        return

    # Outline
    width, height = lef["size"]
    die = design["die"]
    boundary = gds.top_boxes("DIEAREA")
    outline = (0, 0, width, height)
    result.check(lef["name"] == level and die == outline and boundary == [outline], level + " outline",
                 "LEF %s %s x %s um, DEF die %s, GDS boundary %s" % (
                     lef["name"], um(width), um(height), box_text(die),
                     ", ".join(box_text(box) for box in boundary) or "none"))

    # Pins against the DEF and the GDS
    report(result, level + " pins against the DEF", compare_pins(lef["pins"], design["pins"], "DEF"),
           "%d pins with the same names, layers and rectangles" % len(lef["pins"]))
    drawn_pins = {}
    problems = []
    for layer in metal_layers(layers):
        if layer + ".PIN" not in layers:
            continue
        boxes = gds.top_boxes(layer + ".PIN")
        wanted = sorted(box for pin in lef["pins"].values() for rect_layer, box in pin["rects"] if rect_layer == layer)
        if sorted(boxes) != wanted:
            extra = [box for box in boxes if box not in wanted]
            missing = [box for box in wanted if box not in boxes]
            problems.append("%s: %d pin shapes in the GDS, %d in the LEF; only in the GDS %s; only in the LEF %s" % (
                layer, len(boxes), len(wanted), " ".join(box_text(box) for box in extra[:3]) or "none",
                " ".join(box_text(box) for box in missing[:3]) or "none"))
        for text, x, y in gds.labels(layer + ".LABEL"):
            pin = lef["pins"].get(text)
            if pin is None:
                problems.append("label %s on %s names no LEF pin" % (text, layer))
            elif not any(rect_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                         for rect_layer, box in pin["rects"]):
                problems.append("label %s on %s at (%s %s) lies on none of its LEF shapes" % (text, layer, um(x), um(y)))
            else:
                drawn_pins[text] = True
    for name in sorted(set(lef["pins"]) - set(drawn_pins)):
        problems.append("%s has no label on its LEF shapes in the GDS" % name)
    report(result, level + " pins against the GDS", problems,
           "every LEF pin shape is a pin shape of the GDS and the reverse, every pin labelled on its shape")

    # Obstructions: every drawn shape lies under the obstruction or a pin of its layer, and every
    # via under the obstruction or a pin of the metal above it
    frame = (die[0] - 10000, die[1] - 10000, die[2] + 10000, die[3] + 10000)
    pin_boxes = {}
    for pin in lef["pins"].values():
        for layer, box in pin["rects"]:
            pin_boxes.setdefault(layer, []).append(box)
    problems = []
    covered = []
    for layer in metal_layers(layers) + via_layers(layers):
        index = gds.index(layer)
        if index is None:
            continue
        if layer.startswith("M"):
            allowed = lef["obstructions"].get(layer, []) + pin_boxes.get(layer, [])
        else:
            above = "M%d" % (int(layer[1:]) + 1)
            allowed = lef["obstructions"].get(above, []) + pin_boxes.get(above, [])
        count, area, extent = gds.outside(index, allowed, frame)
        if count:
            problems.append("%s: %d shapes, %.3f um2 within %s, outside the LEF's obstructions%s" % (
                layer, count, area, box_text(extent), "" if layer.startswith("M") else " and pins of the metal above"))
        elif not gds.top.bbox_per_layer(index).empty():
            covered.append(layer)
    report(result, level + " obstructions against the GDS", problems,
           "the drawn shapes of %s lie under the LEF's obstructions and pins" % " ".join(covered))
    unused = [layer for layer in lef["obstructions"]
              if layer in layers and gds.top.bbox_per_layer(gds.index(layer)).empty()]
    if unused:
        print("note: %s obstructions on layers without drawn shapes: %s" % (level, " ".join(unused)))

    # Notch
    notch = None
    if args.notch:
        notch = (die[2] - nm(args.notch[0]), die[1], die[2], die[1] + nm(args.notch[1]))
        blocked = ["%s %s" % (layer, box_text(box)) for layer, boxes in sorted(lef["obstructions"].items())
                   for box in boxes if overlaps_inside(box, notch_band(notch, clearance_of(layer)))]
        result.check(not blocked, level + " notch obstructions",
                     "notch %s and its clearance free on all %d obstructed layers" % (
                         box_text(notch), len(lef["obstructions"]))
                     if not blocked else "obstructions reach into the notch %s or its clearance: %s" % (
                         box_text(notch), ", ".join(blocked[:5])))
        entering = ["%s %s %s" % (name, layer, box_text(box)) for name, pin in sorted(lef["pins"].items())
                    for layer, box in pin["rects"] if overlaps_inside(box, notch_band(notch, clearance_of(layer)))]
        on_edge = sum(1 for pin in lef["pins"].values() if any(edge_of(box, die, notch).startswith("notch")
                                                             for layer, box in pin["rects"]))
        result.check(not entering, level + " notch pins",
                     "no pin shape inside the notch or its clearance, %d pins on its edges" % on_edge
                     if not entering else "pin shapes inside the notch or its clearance: %s" % ", ".join(entering[:5]))
        markers = gds.markers([box for kind, box in design["blockages"] if kind == "PLACEMENT"])
        skipped = markers + [gds.index("DIEAREA")]
        if markers:
            print("note: %s layers %s hold only the DEF's placement blockages and are left out" % (
                level, " ".join(gds.name(index) for index in markers)))
        drawn = gds.shapes_in(notch, skipped)
        result.check(not drawn, level + " notch in the GDS",
                     "no shape of any layer inside the notch" if not drawn else "shapes inside the notch: %s" % (
                         ", ".join("%s %d within %s" % (layer, count, box_text(extent))
                                   for layer, (count, extent) in sorted(drawn.items()))))
        near = gds.shapes_near(notch, lambda number: clearance_of(GDS_LAYER_NAMES.get(number)), skipped)
        result.check(not near, level + " notch clearance in the GDS",
                     "every layer keeps its clearance (%s nm, cell layers %d nm) from the notch's inner edges" % (
                         "/".join("%s %d" % item for item in sorted(NOTCH_CLEARANCE_NM.items())
                                  if item[0] in ("M1", "M4", "M6", "M8")), CELL_LAYER_CLEARANCE_NM)
                     if not near else "shapes within their clearance of the notch: %s" % ", ".join(
                         "%s (%s) %d, nearest %d nm" % (layer, names_of, count, gap)
                         for layer, (names_of, count, gap) in sorted(near.items())))
        closing = [box for kind, box in design["blockages"] if kind == "PLACEMENT" and box == notch]
        result.check(bool(closing), level + " notch in the DEF",
                     "a placement blockage covers exactly the notch" if closing
                     else "no placement blockage of the DEF covers exactly %s" % box_text(notch))

    # Pin access
    check_pin_access(result, level, lef, die, notch, gds)

    # Notes for integration
    edges = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = {edge_of(box, die, notch) for layer, box in pin["rects"]}
        for side in sides:
            edges[side] = edges.get(side, 0) + 1
    print("note: %s signal pins by edge: %s" % (level, ", ".join(
        "%s %d" % (side, count) for side, count in sorted(edges.items()))))
    supply_notes(level, lef)


# Damage for the self-test: one signal pin moved by one track along its edge, the obstruction
# of one layer closed over the notch, or one pin's slot closed again
def damage(kind, source, target):
    lines = open(source).read().split("\n")
    if kind == "access":
        pins = read_lef(source)["pins"]
        name = min(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["rects"])
        layer, box = pins[name]["rects"][0]
        start = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
        for number in range(start[0] if start else len(lines), len(lines)):
            if lines[number].strip() == "LAYER %s ;" % layer:
                grown = (box[0] - 24, box[1] - 24, box[2] + 24, box[3] + 24)
                lines.insert(number + 1, "     RECT %s %s %s %s ;" % tuple(um(value) for value in grown))
                open(target, "w").write("\n".join(lines))
                print("damaged the %s obstruction at line %d to cover pin %s" % (layer, number + 2, name))
                return 0
    if kind == "pin":
        for number, line in enumerate(lines):
            match = re.match(r"(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)", line)
            if match and any(re.match(r"\s*USE SIGNAL", previous) for previous in lines[max(0, number - 6):number]):
                moved = "%s%.3f%s%.3f%s" % (match.group(1), float(match.group(2)) + 0.144, match.group(3),
                                            float(match.group(4)) + 0.144, match.group(5))
                lines[number] = moved
                open(target, "w").write("\n".join(lines))
                print("damaged line %d: %s -> %s" % (number + 1, line.strip(), moved.strip()))
                return 0
    if kind == "notch":
        size = [re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines]
        size = [match.groups() for match in size if match]
        start = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
        for number in range(start[0] if start else len(lines), len(lines) - 2):
            if size and lines[number].strip() == "LAYER M5 ;":
                lines[number + 1:number + 3] = ["     RECT 0 0 %s %s ;" % size[0]]
                open(target, "w").write("\n".join(lines))
                print("damaged the M5 obstruction at line %d to cover the whole die" % (number + 2))
                return 0
    print("FAIL  damage %s: no place to apply it in %s" % (kind, source))
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lyt")
    parser.add_argument("--notch", nargs=2, metavar=("WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--damage", nargs=3, metavar=("KIND", "SOURCE", "TARGET"))
    args = parser.parse_args()
    if args.damage:
        return damage(*args.damage)
    result = Result()
    if not all((args.level, args.lef, args.def_file, args.gds, args.lyt)):
        result.check(False, "arguments", "--level, --lef, --def, --gds and --lyt are all needed")
    else:
        check_level(result, args)
    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
