#!/usr/bin/env python3
"""Holds each Liberty view's arcs to the routed level's own timing of them at the same corner."""

import argparse
import re
import sys

# An arc passes within the larger of these, as sign-off rebuilds a Liberty view
LIMIT_PS = 0.5
LIMIT_SHARE = 0.01

FAMILIES = {
    "setup": "setup",
    "hold": "hold",
    "max": "clock to output, late",
    "min": "clock to output, early",
    "tree": "clock tree",
}
SHOWN_FAILURES = 10


# Liberty reading
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("unreadable Liberty near: %r" % text[position:position + 40])
            return
        position = match.end()
        comment, string, mark, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ValueError("Liberty ends inside a group")
        token = stream[index]
        index += 1
        return token

    def group_body(group):
        while True:
            kind, value = take()
            if kind == "mark" and value == "}":
                return group
            if kind != "word":
                raise ValueError("unexpected %r in group %s" % (value, group.kind))
            name = value
            kind, value = take()
            if kind == "mark" and value == ":":
                parts = []
                while True:
                    kind, value = take()
                    if kind == "mark" and value == ";":
                        break
                    parts.append(value)
                group.attributes[name] = " ".join(parts)
            elif kind == "mark" and value == "(":
                args = []
                while True:
                    kind, value = take()
                    if kind == "mark" and value == ")":
                        break
                    if kind == "word":
                        args.append(value)
                kind, value = take()
                if kind == "mark" and value == "{":
                    group.groups.append(group_body(Group(name, args)))
                elif kind == "mark" and value == ";":
                    group.complex.setdefault(name, []).append(args)
                else:
                    index -= 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError("unexpected %r after %s" % (value, name))

    kind, value = take()
    if value != "library":
        raise ValueError("file does not begin with a library group")
    take()
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    take()
    return group_body(Group("library", args))


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        values = [numbers(row) for args in group.complex.get("values", []) for row in args]
        if name == "scalar":
            self.variables, self.indexes = [], []
        else:
            if name not in templates:
                raise ValueError("table template %s is not defined" % name)
            variables, indexes = templates[name]
            self.variables = list(variables)
            self.indexes = list(indexes)
            for number in (1, 2):
                key = "index_%d" % number
                if key in group.complex:
                    self.indexes[number - 1] = numbers(group.complex[key][0][0])
        self.values = values
        sizes = [len(index) for index in self.indexes]
        if len(sizes) == 0 and (len(values) != 1 or len(values[0]) != 1):
            raise ValueError("scalar table with %d rows" % len(values))
        if len(sizes) == 1 and (len(values) != 1 or len(values[0]) != sizes[0]):
            raise ValueError("table of %s does not match its index" % name)
        if len(sizes) == 2 and (len(values) != sizes[0] or any(len(row) != sizes[1] for row in values)):
            raise ValueError("table of %s does not match its indexes" % name)

    def at(self, conditions):
        if not self.indexes:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise ValueError("no condition for table variable %s" % variable)
            points.append(conditions[variable])
        if len(self.indexes) == 1:
            return interpolate(self.indexes[0], self.values[0], points[0])
        column = [interpolate(self.indexes[1], row, points[1]) for row in self.values]
        return interpolate(self.indexes[0], column, points[0])


def interpolate(index, values, point):
    """Linear between the two points around, and from the end pair outside the index."""
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def liberty_arcs(path):
    """Every arc of the one cell as {key: (table, table variable conditions to use)}."""
    library = parse_liberty(open(path).read())
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        indexes = [numbers(group.complex["index_%d" % number][0][0]) for number in range(1, len(variables) + 1)]
        templates[group.args[0]] = (variables, indexes)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, not one" % (path, len(cells)))
    arcs = {}
    ignored = {}
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        if bus.children("timing"):
            raise ValueError("bus %s has arcs of its own, which this check does not read" % bus.args[0])
        pins += bus.children("pin")
    for pin in pins:
        name = pin.args[0]
        edges = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    arcs[("check", name, related, check, edge)] = (tables["%s_constraint" % edge], "constraint", 0.0)
            elif kind == "rising_edge":
                edges.setdefault(related, []).append((timing, tables))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    arcs[("tree", name, name, side, edge)] = (tables["cell_%s" % edge], "tree", 0.0)
            elif kind in ("min_pulse_width", "minimum_period"):
                ignored[kind] = ignored.get(kind, 0) + 1
            else:
                raise ValueError("pin %s has an arc of type %s, which this check does not read" % (name, kind))
        # An output's own capacitance is the wire inside the block, which the delay tables
        # count in their load and OpenSTA adds to the net's load, driver pin included
        own = float(pin.attributes.get("capacitance", "0").strip('"'))
        for related, groups in edges.items():
            early = [tables for timing, tables in groups if "sdf_cond" in timing.attributes]
            late = [tables for timing, tables in groups if "sdf_cond" not in timing.attributes]
            if len(groups) == 1:
                early = late = [groups[0][1]]
            if len(early) != 1 or len(late) != 1:
                raise ValueError("pin %s has %d clock-to-output groups for %s" % (name, len(groups), related))
            for side, tables in (("max", late[0]), ("min", early[0])):
                for edge in ("rise", "fall"):
                    arcs[("delay", name, related, side, edge)] = (tables["cell_%s" % edge], "delay", own)
    return arcs, ignored


# Routed timing
def read_timing(path):
    timing = {"clocks": {}, "slews": {}, "loads": {}, "arcs": {}, "through": [], "open": [], "unread": [],
              "corner": None}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "corner" and len(words) == 2:
            timing["corner"] = words[1]
        elif kind == "clock" and len(words) == 4:
            timing["clocks"][words[1]] = (words[2], words[3])
        elif kind == "slew" and len(words) == 4:
            timing["slews"][words[1]] = (float(words[2]), float(words[3]))
        elif kind == "load" and len(words) == 3:
            timing["loads"][words[1]] = float(words[2])
        elif kind == "check" and len(words) == 7:
            port, clock, check, edge, value, endpoint = words[1:]
            timing["arcs"][("check", port, clock, check, edge)] = (float(value), endpoint)
        elif kind == "delay" and len(words) == 6:
            port, clock, side, edge, value = words[1:]
            timing["arcs"][("delay", port, clock, side, edge)] = (float(value), "")
        elif kind == "tree" and len(words) == 6:
            port, clock, side, edge, value = words[1:]
            timing["arcs"][("tree", port, clock, side, edge)] = (float(value), "")
        elif kind in ("open", "unread") and len(words) == 2:
            timing[kind].append(words[1])
        elif kind == "through" and len(words) == 4:
            timing["through"].append(words[1:])
        else:
            raise ValueError("%s line %d is not understood: %s" % (path, number, line.strip()))
    if not timing["corner"] or not timing["clocks"]:
        raise ValueError("%s names no corner or no clock" % path)
    return timing


def routed_arcs(timing):
    """The routed timing keyed as the Liberty is, with clocks given by their ports."""
    ports = {clock: port for clock, (port, mean) in timing["clocks"].items()}
    arcs = {}
    for (kind, port, clock, side, edge), value in timing["arcs"].items():
        if clock not in ports:
            raise ValueError("clock %s has no port" % clock)
        arcs[(kind, port, ports[clock], side, edge)] = value
    return arcs


def conditions(key, timing, use, own=0.0):
    kind, port, related, side, edge = key
    clock_slew = timing["slews"].get(related)
    if clock_slew is None:
        raise ValueError("no slew at the clock port %s" % related)
    if use == "constraint":
        data_slew = timing["slews"].get(port)
        if data_slew is None:
            raise ValueError("no slew at %s" % port)
        return {"related_pin_transition": clock_slew[0],
                "constrained_pin_transition": data_slew[0 if edge == "rise" else 1]}
    if use == "delay":
        if port not in timing["loads"]:
            raise ValueError("no load at %s" % port)
        return {"input_net_transition": clock_slew[0],
                "total_output_net_capacitance": timing["loads"][port] + own}
    return {"input_net_transition": clock_slew[0 if edge == "rise" else 1]}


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


def family(key):
    return "tree" if key[0] == "tree" else key[3]


def describe(key):
    kind, port, related, side, edge = key
    if kind == "check":
        return "%s %s %s to %s" % (port, edge, side, related)
    if kind == "delay":
        return "%s %s %s from %s" % (port, edge, side, related)
    return "%s %s %s" % (port, edge, side)


def check_view(result, level, corner, liberty_path, timing_path):
    name = "%s %s" % (level, corner)
    try:
        liberty, ignored = liberty_arcs(liberty_path)
        timing = read_timing(timing_path)
        routed = routed_arcs(timing)
    except (OSError, ValueError, KeyError, IndexError) as error:
        result.check(False, name, "cannot read the view or its timing: %s" % error)
        return
    if timing["corner"] != corner:
        result.check(False, name, "%s was timed at %s" % (timing_path, timing["corner"]))
        return

    # Arcs on one side only
    only_liberty = sorted(set(liberty) - set(routed))
    only_routed = sorted(set(routed) - set(liberty))
    result.check(not only_liberty and not only_routed, name + " arcs",
                 "%d in the view, %d timed; %s" % (
                     len(liberty), len(routed),
                     "the same set" if not only_liberty and not only_routed else
                     "only in the view: %s; only timed: %s" % (
                         ", ".join(describe(key) for key in only_liberty[:SHOWN_FAILURES]) or "none",
                         ", ".join(describe(key) for key in only_routed[:SHOWN_FAILURES]) or "none")))
    result.check(not timing["through"], name + " paths through",
                 "no input reaches an output" if not timing["through"] else
                 "%d input-to-output paths, which the view has no arc for" % len(timing["through"]))

    # Values
    groups = {}
    for key in sorted(set(liberty) & set(routed)):
        table, use, own = liberty[key]
        try:
            value = table.at(conditions(key, timing, use, own))
        except ValueError as error:
            result.check(False, name, "arc %s: %s" % (describe(key), error))
            continue
        timed, endpoint = routed[key]
        difference = value - timed
        limit = max(LIMIT_PS, LIMIT_SHARE * abs(timed))
        groups.setdefault(family(key), []).append((abs(difference) <= limit, abs(difference), difference,
                                                     value, timed, limit, key))
    for kind in FAMILIES:
        rows = groups.get(kind, [])
        if not rows:
            continue
        failures = [row for row in rows if not row[0]]
        worst = max(rows, key=lambda row: row[1])
        for ok, size, difference, value, timed, limit, key in failures[:SHOWN_FAILURES]:
            print("FAIL  %s %s: %s view %.2f ps, routed %.2f ps, %+.2f ps beyond %.2f" % (
                name, FAMILIES[kind], describe(key), value, timed, difference, limit))
        if len(failures) > SHOWN_FAILURES:
            print("      and %d more" % (len(failures) - SHOWN_FAILURES))
        result.check(not failures, "%s %s" % (name, FAMILIES[kind]),
                     "%d arcs, %d outside the limit, worst %+.2f ps at %s (view %.2f, routed %.2f)" % (
                         len(rows), len(failures), worst[2], describe(worst[6]), worst[3], worst[4]))
    if ignored:
        print("note: %s %s not compared: %s" % (level, corner, ", ".join(
            "%d %s" % (count, kind) for kind, count in sorted(ignored.items()))))
    if timing["open"]:
        print("note: %s %s inputs without a delay in the SDC, timed from a zero delay: %s" % (
            level, corner, " ".join(timing["open"])))
    if timing["unread"]:
        print("note: %s %s inputs that no register reads: %s" % (level, corner, " ".join(timing["unread"])))
    means = ", ".join("%s %s ps" % (clock, mean) for clock, (port, mean) in sorted(timing["clocks"].items()))
    print("note: %s %s mean register clock arrival: %s" % (level, corner, means))


def check_sdc(result, level, path):
    try:
        text = open(path).read()
    except OSError as error:
        result.check(False, level + " views SDC", "cannot read: %s" % error)
        return
    lines = [line for line in text.splitlines() if re.match(r"\s*set_driving_cell\b", line)]
    result.check(not lines and "create_clock" in text, level + " views SDC",
                 "no set_driving_cell, clocks defined" if not lines and "create_clock" in text else
                 "%d set_driving_cell lines" % len(lines) if lines else "no create_clock in %s" % path)


# Damage for the self-test: every value of one setup arc moved by 5 ps
def damage(source, target):
    text = open(source).read()
    match = re.search(r'timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\((.*?)\);', text, re.S)
    if not match:
        print("FAIL  damage: no setup arc in %s" % source)
        return 1
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%g" % (float(number.group(0)) + 5.0), match.group(1))
    pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]
    open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])
    print("damaged the setup arc (rise) of %s by +5 ps in %s" % (pin, target))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("LEVEL", "CORNER", "LIB", "TIMING"))
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("LEVEL", "SDC"))
    parser.add_argument("--damage", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()
    if args.damage:
        return damage(*args.damage)
    result = Result()
    if not args.view:
        result.check(False, "views", "no view named")
    for level, path in args.sdc:
        check_sdc(result, level, path)
    for level, corner, liberty, timing in args.view:
        check_view(result, level, corner, liberty, timing)
    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
