#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Targets of each level
LEVELS = {
    "rdc_tile": {
        "outline_um": (46.170, 82.620),
        "notch_um": None,
        "utilization_pct": (67.0, 73.0),
        "top_signal_layer": "M6",
        "supply_pin_layer": "M6",
        "layout_scripts": ["flow/rdc_tile/setup.tcl", "flow/rdc_tile/place.tcl", "flow/rdc_tile/clock.tcl",
                           "flow/rdc_tile/route.tcl"],
        "pin_sides": [
            (r"xch_.*", {"E", "W"}),
            (r".*", {"S"}),
        ],
        "chains": 4,
        "chain_domains": None,
        "macros": {},
    },
    "rdc_top": {
        "outline_um": (394.794, 198.720),
        "notch_um": (186.894, 83.700),
        "utilization_pct": None,
        "top_signal_layer": "M7",
        "supply_pin_layer": "M9",
        "layout_scripts": ["flow/rdc_top/setup.tcl", "flow/rdc_top/place.tcl", "flow/rdc_top/clock.tcl",
                           "flow/rdc_top/route.tcl"],
        "pin_sides": [
            (r"det_.*", {"N"}),
            (r"(s_axi_.*|axi_clk|rst_n|scan_.*)", {"W"}),
            (r"(adc_data|vga_code|pi_coarse).*", {"NOTCH_N", "NOTCH_W"}),
            (r"clk", {"NOTCH_CORNER"}),
        ],
        "chains": 21,
        "tile_chains": 16,
        "chain_domains": {20: r"u_axi_slave\."},
        "macros": {
            "u_tile_r[0-3]_p[0-2]": {"north": "N", "south": "FS"},
        },
        "channel_max_um": 10.0,
    },
}

SIDE_TOLERANCE_UM = 1.0
CORNER_TOLERANCE_UM = 2.0


# DEF reading
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [tuple(int(v) / units for v in point) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count_x, step_x / units))
    components = {}
    block = section(text, "COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", block, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    block = section(text, "PINS")
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", block, re.S):
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }
    nets = {}
    wire_layers = set()
    block = section(text, "NETS")
    for match in re.finditer(r"-\s+(\S+)(.*?);", block, re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            wire_layers.add(layer)
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for kind, x0, y0, x1, y1 in re.findall(
                r"-\s+(PLACEMENT|LAYER\s+\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                match.group(1)):
            blockages.append((kind.split()[0], int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "blockages": blockages}


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("DEF has no %s section" % name)
    return match.group(1)


# LEF sizes
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE":
                sizes[current] = (float(words[1]), float(words[3]))
            elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
                current = None
    return sizes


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


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def pin_side(pin, box, notch):
    x, y = pin["x"], pin["y"]
    x0, y0, x1, y1 = box
    if notch:
        notch_x0, notch_y1 = notch
        if abs(x - notch_x0) <= CORNER_TOLERANCE_UM and abs(y - notch_y1) <= CORNER_TOLERANCE_UM:
            return "NOTCH_CORNER"
        if abs(y - notch_y1) <= SIDE_TOLERANCE_UM and x >= notch_x0 - SIDE_TOLERANCE_UM:
            return "NOTCH_N"
        if abs(x - notch_x0) <= SIDE_TOLERANCE_UM and y <= notch_y1 + SIDE_TOLERANCE_UM:
            return "NOTCH_W"
    if abs(y - y0) <= SIDE_TOLERANCE_UM:
        return "S"
    if abs(y - y1) <= SIDE_TOLERANCE_UM:
        return "N"
    if abs(x - x0) <= SIDE_TOLERANCE_UM:
        return "W"
    if abs(x - x1) <= SIDE_TOLERANCE_UM:
        return "E"
    return "inside"


def notch_of(die, blockages):
    """The corner of the south-east notch (its west x and north y): from the die's polygon, or
    from the placement blockage that closes the south-east corner of a rectangular die."""
    if len(die) <= 2:
        x1 = max(p[0] for p in die)
        y0 = min(p[1] for p in die)
        corners = [(b[1], b[4]) for b in blockages
                   if b[0] == "PLACEMENT" and abs(b[3] - x1) < 0.01 and abs(b[2] - y0) < 0.01]
        if not corners:
            return None
        return max(corners, key=lambda corner: (x1 - corner[0]) * corner[1])
    xs = sorted({p[0] for p in die})
    ys = sorted({p[1] for p in die})
    inner = [p for p in die if p[0] not in (xs[0], xs[-1]) and p[1] not in (ys[0], ys[-1])]
    if len(inner) != 1:
        return None
    return inner[0]


def trace_chains(design, sizes):
    """Follows each scan input port through SI pins, buffers, inverters and lock-up latches, to a scan output."""
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    components = design["components"]

    def next_hops(net):
        hops = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    hops.append(("port", pin))
                continue
            master = components.get(instance, ("",))[0]
            if pin == "SI" or (pin.startswith("scan_in") and instance in macro_names):
                hops.append(("cell", instance, pin))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                hops.append(("buffer", instance, "Y"))
            elif master.startswith("DLLx") and pin == "D":
                # A lock-up latch between two clock trees
                hops.append(("buffer", instance, "Q"))
        return hops

    def reach(net, visited):
        """Scan inputs and scan output ports behind a net, through buffers and inverters."""
        visited.add(net)
        found = []
        for hop in next_hops(net):
            if hop[0] == "buffer":
                out = pin_nets.get((hop[1], hop[2]))
                if out and out not in visited:
                    found.extend(reach(out, visited))
            else:
                found.append(hop)
        return found

    macro_names = {name for name, value in components.items() if value[0] not in sizes or not value[0].endswith(("_L", "_SL", "_R"))}
    chains = {}
    for port, info in design["pins"].items():
        match = re.fullmatch(r"scan_in(?:\\?\[(\d+)\\?\])?", port)
        if not match:
            continue
        index = int(match.group(1) or 0)
        members = []
        net = info["net"]
        end = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            cells = reach(net, set())
            if len(cells) != 1:
                end = "fork at net %s" % net if cells else None
                break
            hop = cells[0]
            if hop[0] == "port":
                end = hop[1]
                break
            instance, pin = hop[1], hop[2]
            members.append(instance)
            if pin == "SI":
                net = pin_nets.get((instance, "QN")) or pin_nets.get((instance, "Q"))
            else:
                tile_pin = pin.replace("scan_in", "scan_out")
                net = pin_nets.get((instance, tile_pin))
        chains[index] = (members, end)
    return chains


# Bad inputs
# Each case damages the small tile layout in tests/cases/checks and must fail the named check.
SELF_TEST_CASES = [
    ("outline", "DIEAREA ( 0 0 ) ( 10000 10000 )", "DIEAREA ( 0 0 ) ( 10000 10270 )"),
    ("pin sides", "PLACED ( 10000 2000 )", "PLACED ( 5000 0 )"),
    ("chain ends", "( flop_2 QN )", "( flop_1 SI )"),
    ("chain members", "( PIN scan_in[3] ) ( flop_3 SI )", "( PIN scan_in[3] ) ( flop_2 SI )"),
    ("routing layers", "LAYER M4 ( 0 -10 )", "LAYER M7 ( 0 -10 )"),
    ("utilization", "DO 140 BY 1", "DO 200 BY 1"),
    ("supply pins", "LAYER M6 ( -5000 -144 ) ( 5000 144 ) + FIXED ( 5000 8000 )",
     "LAYER M5 ( -5000 -144 ) ( 5000 144 ) + FIXED ( 5000 8000 )"),
    ("spares", "flop_3", "spare_0_sdfh_0", "every"),
]


def self_test(root):
    import subprocess
    import tempfile
    good = os.path.join(root, "tests/cases/checks/mini_tile.def")
    text = open(good).read()
    failures = 0
    command = [sys.executable, os.path.abspath(__file__), "rdc_tile"]
    small = ["--outline", "10", "10"]
    clean = subprocess.run(command + [good, "--root", root] + small, capture_output=True, text=True)
    if clean.returncode != 0:
        print("FAIL  self-test: the undamaged layout fails\n" + clean.stdout)
        failures += 1
    for check, old, new, *every in SELF_TEST_CASES:
        if old not in text:
            print("FAIL  self-test %s: the damage does not apply" % check)
            failures += 1
            continue
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
            handle.write(text.replace(old, new) if every else text.replace(old, new, 1))
        run = subprocess.run(command + [handle.name, "--root", root] + small, capture_output=True, text=True)
        os.unlink(handle.name)
        caught = run.returncode != 0 and ("FAIL  %s:" % check) in run.stdout
        print("%s  self-test %s: %s" % ("PASS" if caught else "FAIL", check, "caught" if caught else "missed"))
        failures += 0 if caught else 1
    print("%d passed, %d failed" % (len(SELF_TEST_CASES) + 1 - failures, failures))
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--root", default=".")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="another outline in um, for the self-test's small layout")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.root)
    if args.outline:
        LEVELS[args.level]["outline_um"] = tuple(args.outline)
    target = LEVELS[args.level]
    result = Result()

    if not os.path.isfile(args.def_file):
        result.check(False, "layout", "%s is missing" % args.def_file)
        print("%d passed, %d failed" % (result.passed, result.failed))
        return 1
    design = read_def(args.def_file)
    lefs = glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_*.lef")) + args.macro_lef
    sizes = read_lef_sizes(lefs)
    components = design["components"]

    # Placement
    unplaced = [name for name, value in components.items() if value[1] is None]
    result.check(not unplaced, "placement", "%d instances, %d unplaced" % (len(components), len(unplaced)))
    unknown = sorted({value[0] for value in components.values() if value[0] not in sizes})
    result.check(not unknown, "views", "masters without a LEF size: %s" % (", ".join(unknown[:5]) or "none"))

    # Utilization
    if target["utilization_pct"]:
        core = sum(count * step * 0.27 for _, _, count, step in design["rows"])
        cells = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in components.values()
                    if value[0] in sizes and not value[0].startswith(("FILLER", "DECAP", "FILLERxp")))
        low, high = target["utilization_pct"]
        utilization = 100.0 * cells / core if core else 0.0
        result.check(low <= utilization <= high, "utilization",
                     "%.1f%% of the core (%.0f of %.0f um2), target %.0f to %.0f%%" % (utilization, cells, core, low, high))

    # Frozen outline
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    box = (min(xs), min(ys), max(xs), max(ys))
    notch = notch_of(design["die"], design["blockages"])
    width, height = box[2] - box[0], box[3] - box[1]
    frozen_width, frozen_height = target["outline_um"]
    same = abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001
    detail = "die %.3f x %.3f um, frozen %.3f x %.3f um" % (width, height, frozen_width, frozen_height)
    if target["notch_um"]:
        notch_size = (box[2] - notch[0], notch[1] - box[1]) if notch else (0.0, 0.0)
        same = same and all(abs(a - b) < 0.001 for a, b in zip(notch_size, target["notch_um"]))
        detail += ", notch %.3f x %.3f um, frozen %.3f x %.3f um" % (notch_size + target["notch_um"])
    result.check(same, "outline", detail)

    # Pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        side = pin_side(pin, box, notch)
        for pattern, allowed in target["pin_sides"]:
            if re.fullmatch(pattern, base):
                if side not in allowed:
                    wrong.append("%s on %s" % (name, side))
                break
    result.check(not wrong, "pin sides", "%d signal pins, wrong: %s" % (
        sum(1 for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")), ", ".join(wrong[:6]) or "none"))

    # Supply pins
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    result.check(supply_layers == {target["supply_pin_layer"]}, "supply pins",
                 "layers %s, target %s" % (sorted(l for l in supply_layers if l) or "none", target["supply_pin_layer"]))

    # Routing layers
    top = layer_number(target["top_signal_layer"])
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and (layer_number(pin["layer"]) or 0) > top]
    high_wires = sorted(l for l in design["wire_layers"] if (layer_number(l) or 0) > top)
    result.check(not high_pins and not high_wires, "routing layers",
                 "signal pins above %s: %d, signal wires above it: %s" % (target["top_signal_layer"], len(high_pins), high_wires or "none"))
    settings = []
    for script in target["layout_scripts"]:
        path = os.path.join(args.root, script)
        if os.path.isfile(path):
            for match in re.finditer(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)", open(path).read()):
                settings.append((script, match.group(1)))
    bad = [s for s in settings if layer_number(s[1]) > top]
    result.check(bool(settings) and not bad, "layer settings",
                 "%s" % (", ".join("%s: %s" % s for s in settings) or "no set_routing_layers found"))

    # Macros
    for pattern, orientations in target["macros"].items():
        macros = {name: value for name, value in components.items() if re.fullmatch(pattern, name)}
        result.check(len(macros) == 12, "macro count", "%d instances of %s" % (len(macros), pattern))
        if not macros:
            continue
        middle = sum(value[2] for value in macros.values()) / len(macros)
        wrong = ["%s %s" % (name, value[3]) for name, value in macros.items()
                 if value[3] != (orientations["north"] if value[2] > middle else orientations["south"])]
        result.check(not wrong, "macro orientation", "north row %s, south row %s, wrong: %s" % (
            orientations["north"], orientations["south"], ", ".join(wrong) or "none"))
        gaps = []
        for row in ("north", "south"):
            members = sorted((value[1], name) for name, value in macros.items() if (value[2] > middle) == (row == "north"))
            for (x_left, left), (x_right, right) in zip(members, members[1:]):
                width = sizes.get(components[left][0], (0, 0))[0]
                gaps.append((x_right - x_left - width, left, right))
        limit = target["channel_max_um"]
        over = ["%s-%s %.2f" % (left, right, gap) for gap, left, right in gaps if gap > limit or gap < 0]
        result.check(gaps and not over, "channels", "%d channels, widest %.2f um, limit %.1f um, wrong: %s" % (
            len(gaps), max(g[0] for g in gaps) if gaps else 0.0, limit, ", ".join(over) or "none"))
        if notch:
            notch_x0, notch_y1 = notch
            inside = [name for name, value in components.items()
                      if value[1] is not None and value[1] >= notch_x0 and value[2] < notch_y1 - 0.01]
            result.check(not inside, "notch keep-out", "%d instances inside the notch" % len(inside))
        else:
            result.check(False, "notch keep-out", "the die is not an L outline")

    # Scan chains
    chains = trace_chains(design, sizes)
    result.check(len(chains) == target["chains"], "chain count", "%d scan inputs, target %d" % (len(chains), target["chains"]))
    # Spare flops stand outside the chains, so that using one leaves every chain as it was
    flops = {name for name, value in components.items() if re.match(r"SDF[HL]", value[0])}
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    on_chain = {}
    broken = []
    for index, (members, end) in sorted(chains.items()):
        expected = "scan_out[%d]" % index if target["chains"] > 1 else "scan_out"
        if end is None or end.replace("\\", "") != expected:
            broken.append("chain %d ends at %s" % (index, end))
        for member in members:
            on_chain.setdefault(member, []).append(index)
    if target.get("tile_chains"):
        for index in range(target["tile_chains"]):
            tiles = [m for m in chains.get(index, ([], None))[0] if m not in flops]
            if len(tiles) != 3:
                broken.append("chain %d passes %d tiles" % (index, len(tiles)))
    result.check(not broken, "chain ends", ", ".join(broken) or "every chain runs from scan_in[i] to scan_out[i]")
    missing = sorted(flops - set(on_chain))
    twice = sorted(name for name, indexes in on_chain.items() if len(indexes) > 1 and name in flops)
    spares_on_chain = sorted(spares & set(on_chain))
    result.check(not spares_on_chain, "spares", "%d spare flops, %d on a chain%s" % (
        len(spares), len(spares_on_chain), (": " + ", ".join(spares_on_chain[:3])) if spares_on_chain else ""))
    result.check(flops and not missing and not twice, "chain members",
                 "%d scan flops, %d on no chain, %d on two; lengths %s" % (
                     len(flops), len(missing), len(twice),
                     " ".join(str(sum(1 for m in chains[i][0] if m in flops)) for i in sorted(chains))))
    if target["chain_domains"]:
        mixed = []
        for index, (members, _) in chains.items():
            for chain_index, pattern in target["chain_domains"].items():
                own = [m for m in members if m in flops and re.match(pattern, m)]
                if index == chain_index and len(own) != sum(1 for m in members if m in flops):
                    mixed.append("chain %d holds other flops" % index)
                if index != chain_index and own:
                    mixed.append("chain %d holds %d flops of chain %d" % (index, len(own), chain_index))
        result.check(not mixed, "chain clocks", ", ".join(mixed) or "no chain mixes clk and axi_clk flops")

    print("%d passed, %d failed" % (result.passed, result.failed))
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
