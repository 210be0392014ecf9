#!/usr/bin/env python3
"""Holds a candidate LEF abstract of a macro to a reference one, so that either fits the same place."""

import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NAME = "lef drop-in"
SHOWN_DIFFERENCES = 20
MACRO_ITEMS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_ITEMS = ("DIRECTION", "USE", "SHAPE")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
TOKEN = re.compile(r'"[^"]*"|"[^"]*$|#.*|;|[^\s;"#]+')


class ReadError(Exception):
    pass


# Tokens
# A comment runs from # to the end of its line, outside quoted text. The comments are kept
# apart so that the report can say what was left out.
def read_tokens(path):
    tokens = []
    comments = []
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError("cannot open %s: %s" % (path, error))
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            word = match.group(0)
            if word.startswith("#"):
                comments.append((number, word))
            elif word.startswith('"') and (len(word) == 1 or not word.endswith('"')):
                raise ReadError("%s line %d: quoted text without its closing quote" % (path, number))
            else:
                tokens.append((word, number))
    return tokens, comments


def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def text_of(value):
    return format(value.normalize(), "f") if value else "0"


def normal(words):
    """Words of a statement with every number in one form, so 198.72 and 198.720 agree"""
    return tuple(text_of(number(word)) if number(word) is not None else word for word in words)


# Reading
class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens, self.comments = read_tokens(path)
        self.position = 0
        if not self.tokens:
            raise ReadError("%s holds no LEF statement" % path)

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 1
        raise ReadError("%s line %d: %s" % (self.path, line, message))

    def next(self, inside):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside %s, so it is cut short" % inside)
        word, line = self.tokens[self.position]
        self.position += 1
        return word, line

    def statement(self, keyword, inside):
        words = []
        while True:
            word, line = self.next("%s (%s)" % (keyword, inside))
            if word == ";":
                return words
            words.append(word)

    def name_after(self, keyword, inside):
        word, line = self.next(inside)
        if word == ";":
            self.fail("%s without a name" % keyword, line)
        return word

    def end(self, name, inside):
        word, line = self.next(inside)
        if word != name and self.position == len(self.tokens):
            self.fail("the file ends on END %s inside %s, so it is cut short" % (word, inside), line)
        if word != name:
            self.fail("END %s where END %s was expected" % (word, name), line)

    def library(self):
        header = {}
        macros = []
        while True:
            if self.position >= len(self.tokens):
                self.fail("the file ends without END LIBRARY, so it is cut short")
            word, line = self.next("the library")
            if word in HEADER_STATEMENTS:
                header[word] = normal(self.statement(word, "the header"))
            elif word == "UNITS":
                header["UNITS"] = self.block("UNITS")
            elif word == "PROPERTYDEFINITIONS":
                header["PROPERTYDEFINITIONS"] = self.block("PROPERTYDEFINITIONS")
            elif word == "MACRO":
                macros.append(self.macro(self.name_after("MACRO", "the library"), line))
            elif word == "END":
                closing, closing_line = self.next("END LIBRARY")
                if closing != "LIBRARY":
                    self.fail("END %s at the library level" % closing, closing_line)
                if self.position < len(self.tokens):
                    self.fail("statements after END LIBRARY", self.tokens[self.position][1])
                break
            else:
                self.fail("statement %s is not read by this check" % word, line)
        if len(macros) != 1:
            self.fail("%d macros, where this check compares exactly one" % len(macros))
        return header, macros[0]

    def block(self, keyword):
        statements = []
        while True:
            word, line = self.next(keyword)
            if word == "END":
                self.end(keyword, keyword)
                return sorted(statements)
            statements.append(normal([word] + self.statement(word, keyword)))

    def macro(self, name, line):
        macro = {"name": name, "line": line, "items": {}, "properties": {}, "pins": {}, "obstructions": Counter()}
        inside = "MACRO %s" % name
        while True:
            word, line = self.next(inside)
            if word in MACRO_ITEMS:
                macro["items"].setdefault(word, []).append(normal(self.statement(word, inside)))
            elif word == "PROPERTY":
                self.property(macro["properties"], inside)
            elif word == "PIN":
                pin_name = self.name_after("PIN", inside)
                if pin_name in macro["pins"]:
                    self.fail("pin %s is defined twice" % pin_name, line)
                macro["pins"][pin_name] = self.pin(pin_name)
            elif word == "OBS":
                if macro["obstructions"]:
                    self.fail("a second OBS", line)
                macro["obstructions"] = self.shapes("OBS in %s" % inside, port=False)[1]
            elif word == "END":
                self.end(name, inside)
                break
            else:
                self.fail("statement %s in %s is not read by this check" % (word, inside), line)
        for key in macro["items"]:
            macro["items"][key].sort()
        return macro

    def property(self, properties, inside):
        words = self.statement("PROPERTY", inside)
        if len(words) < 2:
            self.fail("PROPERTY without a name and a value")
        properties[words[0]] = tuple(words[1:])

    def pin(self, name):
        pin = {"items": {}, "properties": {}, "ports": []}
        inside = "PIN %s" % name
        while True:
            word, line = self.next(inside)
            if word in PIN_ITEMS:
                if word in pin["items"]:
                    self.fail("%s given twice in %s" % (word, inside), line)
                pin["items"][word] = normal(self.statement(word, inside))
            elif word == "PROPERTY":
                self.property(pin["properties"], inside)
            elif word == "PORT":
                pin["ports"].append(self.shapes("PORT of %s" % inside, port=True))
            elif word == "END":
                self.end(name, inside)
                break
            else:
                self.fail("statement %s in %s is not read by this check" % (word, inside), line)
        pin["ports"].sort(key=port_key)
        return pin

    # Shapes of a PORT or of OBS, as a count of each (layer, shape), since their order is free
    def shapes(self, inside, port):
        port_class = ()
        layer = None
        found = Counter()
        while True:
            word, line = self.next(inside)
            if word == "LAYER":
                layer = " ".join(normal(self.statement(word, inside)))
                if not layer:
                    self.fail("LAYER without a name", line)
            elif word == "CLASS" and port:
                port_class = normal(self.statement(word, inside))
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail("%s before any LAYER in %s" % (word, inside), line)
                found[(layer, self.shape(word, self.statement(word, inside), line))] += 1
            elif word == "END":
                return port_class, found
            else:
                self.fail("statement %s in %s is not read by this check" % (word, inside), line)

    def shape(self, kind, words, line):
        mask = ""
        if words[:1] == ["MASK"] and len(words) > 1:
            mask = "MASK " + words[1]
            words = words[2:]
        values = [number(word) for word in words]
        if None in values or len(values) % 2:
            self.fail("%s %s is not a list of points" % (kind, " ".join(words)), line)
        points = [(values[index], values[index + 1]) for index in range(0, len(values), 2)]
        if kind == "RECT":
            if len(points) != 2:
                self.fail("RECT with %d points" % len(points), line)
            (x0, y0), (x1, y1) = points
            points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
        else:
            if len(points) > 3 and points[0] == points[-1]:
                points.pop()
            if len(points) < 3:
                self.fail("POLYGON with %d points" % len(points), line)
            points = polygon_key(points)
        return kind, mask, tuple(points)


# A polygon's points may start at any corner and run either way round
def polygon_key(points):
    turns = []
    for ring in (points, points[::-1]):
        for start in range(len(ring)):
            turns.append(tuple(ring[start:] + ring[:start]))
    return list(min(turns))


def port_key(port):
    port_class, found = port
    return (port_class, sorted(found.items()))


def read(path):
    reader = Reader(path)
    header, macro = reader.library()
    return {"path": path, "header": header, "macro": macro, "comments": reader.comments}


# Comparison
def shape_text(item):
    layer, (kind, mask, points) = item
    words = [layer, kind] + ([mask] if mask else [])
    for x, y in points:
        words += [text_of(x), text_of(y)]
    return " ".join(words)


def counted(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def shapes_text(found, limit=2):
    items = sorted(found.elements())
    shown = ", ".join(shape_text(item) for item in items[:limit])
    return shown + (" and %d more" % (len(items) - limit) if len(items) > limit else "")


def words_text(value):
    if value is None:
        return "not given"
    if isinstance(value, list):
        return "; ".join(" ".join(words) for words in value) or "not given"
    return " ".join(value) or "empty"


def numbers_in(words):
    return [number(word) for word in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|-?\.\d+", " ".join(words))]


def compare_properties(where, reference, candidate, differences, ignored):
    for name in sorted(set(reference) | set(candidate)):
        ours, theirs = reference.get(name), candidate.get(name)
        if ours == theirs:
            continue
        if numbers_in(ours or ()) == numbers_in(theirs or ()):
            ignored.append("%sPROPERTY %s, which differs only in text (%s, %s)" % (
                where, name, words_text(ours), words_text(theirs)))
        else:
            differences.append("%sPROPERTY %s: reference %s, candidate %s" % (
                where, name, words_text(ours), words_text(theirs)))


def compare_ports(name, reference, candidate):
    if reference == candidate:
        return None
    ours = sum((found for port_class, found in reference), Counter())
    theirs = sum((found for port_class, found in candidate), Counter())
    only_ours, only_theirs = ours - theirs, theirs - ours
    if not only_ours and not only_theirs:
        return "pin %s: the same shapes, grouped in %s in the reference and %d in the candidate or with " \
               "another PORT CLASS" % (name, counted(len(reference), "PORT"), len(candidate))
    return "pin %s: %s only in the reference (%s), %d only in the candidate (%s)" % (
        name, counted(sum(only_ours.values()), "shape"), shapes_text(only_ours) or "none",
        sum(only_theirs.values()), shapes_text(only_theirs) or "none")


def compare(reference, candidate):
    differences = []
    ignored = []
    ours, theirs = reference["macro"], candidate["macro"]

    # Header and comments
    for key in sorted(set(reference["header"]) | set(candidate["header"])):
        if reference["header"].get(key) != candidate["header"].get(key):
            ignored.append("header %s (%s, %s)" % (key, words_text(reference["header"].get(key)),
                                                    words_text(candidate["header"].get(key))))
    comment_texts = [[text for line, text in lef["comments"]] for lef in (reference, candidate)]
    if comment_texts[0] != comment_texts[1]:
        ignored.append("comments that differ (reference %d, candidate %d), the first of each %r and %r" % (
            len(comment_texts[0]), len(comment_texts[1]), (comment_texts[0] or ["none"])[0],
            (comment_texts[1] or ["none"])[0]))
    if ours["name"] != theirs["name"]:
        ignored.append("the MACRO name (%s, %s)" % (ours["name"], theirs["name"]))

    # Macro
    for key in MACRO_ITEMS:
        if ours["items"].get(key) != theirs["items"].get(key):
            differences.append("%s: reference %s, candidate %s" % (
                key, words_text(ours["items"].get(key)), words_text(theirs["items"].get(key))))
    compare_properties("", ours["properties"], theirs["properties"], differences, ignored)

    # Pins
    for name in sorted(set(ours["pins"]) - set(theirs["pins"])):
        differences.append("pin %s: only in the reference" % name)
    for name in sorted(set(theirs["pins"]) - set(ours["pins"])):
        differences.append("pin %s: only in the candidate" % name)
    for name in sorted(set(ours["pins"]) & set(theirs["pins"])):
        pin, other = ours["pins"][name], theirs["pins"][name]
        for key in PIN_ITEMS:
            if pin["items"].get(key) != other["items"].get(key):
                differences.append("pin %s: %s reference %s, candidate %s" % (
                    name, key, words_text(pin["items"].get(key)), words_text(other["items"].get(key))))
        difference = compare_ports(name, pin["ports"], other["ports"])
        if difference:
            differences.append(difference)
        compare_properties("pin %s: " % name, pin["properties"], other["properties"], differences, ignored)

    # Obstructions
    layers = sorted({layer for layer, shape in ours["obstructions"]} |
                    {layer for layer, shape in theirs["obstructions"]})
    for layer in layers:
        mine = Counter({item: count for item, count in ours["obstructions"].items() if item[0] == layer})
        yours = Counter({item: count for item, count in theirs["obstructions"].items() if item[0] == layer})
        only_ours, only_theirs = mine - yours, yours - mine
        if only_ours or only_theirs:
            differences.append("OBS %s: %s only in the reference (%s), %d only in the candidate (%s)" % (
                layer, counted(sum(only_ours.values()), "shape"), shapes_text(only_ours) or "none",
                sum(only_theirs.values()), shapes_text(only_theirs) or "none"))
    return differences, ignored, layers


def main(arguments):
    if len(arguments) != 2:
        print("FAIL  %s: usage lef_dropin.py REFERENCE_LEF CANDIDATE_LEF" % NAME)
        return 2
    lefs = []
    unread = []
    for role, path in zip(("reference", "candidate"), arguments):
        try:
            lefs.append(read(path))
        except ReadError as error:
            unread.append("FAIL  %s: cannot read the %s: %s" % (NAME, role, error))
    if unread:
        print("\n".join(unread))
        return 2
    reference, candidate = lefs

    differences, ignored, layers = compare(reference, candidate)
    for item in ignored:
        print("note: ignored %s" % item)
    for difference in differences[:SHOWN_DIFFERENCES]:
        print("FAIL  %s: %s" % (NAME, difference))
    if len(differences) > SHOWN_DIFFERENCES:
        print("      and %d more" % (len(differences) - SHOWN_DIFFERENCES))
    if differences:
        print("FAIL  %s: %s" % (NAME, counted(len(differences), "difference")))
        return 1

    macro = reference["macro"]
    port_shapes = sum(sum(found.values()) for pin in macro["pins"].values() for port_class, found in pin["ports"])
    print("PASS  %s: %s in %s and %s agree, SIZE %s, %s with %s, %s on %s" % (
        NAME, macro["name"], reference["path"], candidate["path"], words_text(macro["items"].get("SIZE")),
        counted(len(macro["pins"]), "pin"), counted(port_shapes, "port shape"),
        counted(sum(macro["obstructions"].values()), "obstruction shape"), counted(len(layers), "layer")))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Exception as error:
        print("FAIL  %s: the check stopped on %s: %s" % (NAME, type(error).__name__, error))
        sys.exit(2)
