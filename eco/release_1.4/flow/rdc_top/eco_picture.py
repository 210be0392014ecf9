"""Close-up of release 1.4's metal ECO on the routed top, drawn with KLayout.

Reads the ECO'd DEF, the list of rerouted nets and the spares used, and draws the cells
in a window around the AXI slave's changed logic as outlines, the spares used filled,
the gates of 1.3 whose pins moved in another colour, and the rerouted nets' wiring by
layer (M2 blue, M3 red, M4 green). Every other net's wiring is left out.

usage: eco_picture.py DEF ECO_NETS ECO_SPARES OUT.png LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WINDOW = (0.0, 114.0, 8.5, 151.5)  # um: west edge of the die, groups 38 and 39 and the slave
PIXELS_PER_UM = 36
WIRE_UM = {"M2": 0.05, "M3": 0.05, "M4": 0.05}


def fail(message):
    print(f"eco_picture: {message}")
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 6:
        fail(__doc__)
    def_file, nets_file, spares_file, out = sys.argv[1:5]
    sizes = macro_sizes(sys.argv[5:])
    text = open(def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    eco_nets = {line.strip() for line in open(nets_file) if line.strip()}
    used = {}
    moved = set()
    for line in open(spares_file):
        words = line.split()
        if words and not words[0] == "opened":
            used[words[2]] = words[0].removeprefix("eco_")
        elif words:
            moved.update(words[1:])
    # 1.3's gates with a pin on a new net, and the gate whose output was opened
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(eco_\S+)", entry)
        if match:
            for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+")[0]):
                inst = inst.replace("\\", "")
                if not inst.startswith("spare_"):
                    moved.add(inst)
    if len(used) == 0 or len(eco_nets) == 0:
        fail("no spares or no rerouted nets listed")
    x0, y0, x1, y1 = WINDOW

    layout = db.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("rdc_top_eco_closeup")
    layers = {key: layout.layer(number, 0) for key, number in
              [("cell", 10), ("spare", 11), ("used", 12), ("moved", 13), ("M2", 2), ("M3", 3), ("M4", 4),
               ]}

    def box(x, y, w, h):
        return db.Box(int(x * unit), int(y * unit), int((x + w) * unit), int((y + h) * unit))

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    drawn = 0
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components):
        x, y = int(x) / unit, int(y) / unit
        if not (x0 - 2 <= x <= x1 and y0 - 2 <= y <= y1) or master not in sizes:
            continue
        w, h = sizes[master]
        name = name.replace("\\", "")
        if name in used:
            kind = "used"
        elif name in moved:
            kind = "moved"
        elif name.startswith("spare_"):
            kind = "spare"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box(x, y, w, h))
        drawn += 1

    segments = 0
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in eco_nets:
            continue
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^N+]*)", entry):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body)
            last = None
            for px, py in points:
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                if last is not None and layer in WIRE_UM:
                    half = int(WIRE_UM[layer] * unit / 2)
                    wire = db.Box(min(last[0], x) - half, min(last[1], y) - half,
                                  max(last[0], x) + half, max(last[1], y) + half)
                    top.shapes(layers[layer]).insert(wire)
                    segments += 1
                last = (x, y)
    if drawn == 0 or segments == 0:
        fail(f"{drawn} cells and {segments} wire segments in the window")

    gds = out.removesuffix(".png") + ".gds"
    layout.write(gds)
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.clear_layers()
    styles = [(12, 0xffa000, 0xffa000, 0), (13, 0x00e0e0, 0x00e0e0, 0), (4, 0x20c020, 0x20c020, 0),
              (3, 0xff3030, 0xff3030, 0), (2, 0x4060ff, 0x4060ff, 0), (11, 0xc8b400, 0x302a00, 1),
              (10, 0x707070, 0x202020, 1)]
    for number, frame, fill, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    target = db.DBox(x0, y0, x1, y1)
    view.zoom_box(target)
    width = int((x1 - x0) * PIXELS_PER_UM)
    height = int((y1 - y0) * PIXELS_PER_UM)
    view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
    print(f"eco_picture: {drawn} cells, {segments} wire segments of {len(eco_nets)} nets, {out}")


main()
