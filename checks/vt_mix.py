#!/usr/bin/env python3
"""Holds the SLVT share of each level's own cells to its limit, from a placed or routed DEF."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 35.0
PLANNED_PCT = {"rdc_tile": 30.0}
MACROS = ("rdc_tile",)

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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


# DEF reading
def read_components(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise ValueError("no DESIGN line")
    block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block.group(2), re.M)
    if len(components) != int(block.group(1)):
        raise ValueError("COMPONENTS gives %s, %d read" % (block.group(1), len(components)))
    return design.group(1), components


def count_flavours(components, macros):
    counts = {"L": 0, "SL": 0, "R": 0}
    physical = 0
    macro_count = 0
    unknown = set()
    for _, master in components:
        kit = KIT_CELL.match(master)
        if kit:
            if PHYSICAL_ONLY.match(kit.group(1)):
                physical += 1
            else:
                counts[kit.group(2)] += 1
        elif master in macros:
            macro_count += 1
        else:
            unknown.add(master)
    return counts, physical, macro_count, unknown


def check_level(path, result, limit, macros, levels):
    if not os.path.isfile(path):
        result.check(False, "layout", "%s is missing" % path)
        return
    try:
        design, components = read_components(path)
    except ValueError as error:
        result.check(False, "layout", "%s: %s" % (path, error))
        return
    counts, physical, macro_count, unknown = count_flavours(components, macros)
    levels[design] = (counts, macro_count)
    total = sum(counts.values())
    result.check(total > 0 and not unknown, "%s cells" % design,
                 "%d logic cells, %d tap, fill and decap cells and %d macros set aside, unknown masters: %s" % (
                     total, physical, macro_count, ", ".join(sorted(unknown)[:5]) or "none"))
    if total == 0:
        return
    share = 100.0 * counts["SL"] / total
    planned = PLANNED_PCT.get(design)
    note = ", planned about %.0f%%" % planned if planned else ""
    result.check(share <= limit, "%s SLVT share" % design,
                 "%.1f%% (SLVT %d, LVT %d, RVT %d), limit %.0f%%%s" % (
                     share, counts["SL"], counts["L"], counts["R"], limit, note))


# Bad inputs
# Each case damages the small top layout in tests/cases/checks and must fail the named item.
# The clean layout holds 7 SLVT of 20 logic cells (35%), beside SLVT taps, fill and decap.
SELF_TEST_CASES = [
    ("one more SLVT cell", "rdc_top SLVT share", "- logic_0 INVx1_ASAP7_75t_L", "- logic_0 INVx1_ASAP7_75t_SL"),
    ("unknown macro", "rdc_top cells", "- u_tile_r0_p0 rdc_tile", "- u_tile_r0_p0 rdc_other"),
    ("unended section", "layout", "END COMPONENTS", "END PARTS"),
    ("wrong count", "layout", "COMPONENTS 25 ;", "COMPONENTS 26 ;"),
]


def self_test(root):
    good = os.path.join(root, "tests/cases/checks/vt_top.def")
    command = [sys.executable, os.path.abspath(__file__)]
    failures = 0
    clean = subprocess.run(command + [good], capture_output=True, text=True)
    print("%s  self-test undamaged layout: %s" % ("PASS" if clean.returncode == 0 else "FAIL",
                                                   "passes" if clean.returncode == 0 else "fails"))
    failures += 0 if clean.returncode == 0 else 1
    missing = subprocess.run(command + [good + ".missing"], capture_output=True, text=True)
    caught = missing.returncode != 0 and "FAIL  layout:" in missing.stdout
    print("%s  self-test missing layout: %s" % ("PASS" if caught else "FAIL", "caught" if caught else "missed"))
    failures += 0 if caught else 1
    text = open(good).read() if os.path.isfile(good) else ""
    for case, item, old, new in SELF_TEST_CASES:
        if old not in text:
            print("FAIL  self-test %s: the damage does not apply" % case)
            failures += 1
            continue
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
            handle.write(text.replace(old, new, 1))
        run = subprocess.run(command + [handle.name], capture_output=True, text=True)
        os.unlink(handle.name)
        caught = run.returncode != 0 and ("FAIL  %s:" % item) in run.stdout
        print("%s  self-test %s: %s" % ("PASS" if caught else "FAIL", case, "caught" if caught else "missed"))
        failures += 0 if caught else 1
    total = len(SELF_TEST_CASES) + 2
    print("%d passed, %d failed" % (total - failures, failures))
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_files", nargs="*")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--macro", action="append", default=list(MACROS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.root)

    result = Result()
    if not args.def_files:
        result.check(False, "layout", "no DEF given")
    levels = {}
    for path in args.def_files:
        check_level(path, result, args.limit, set(args.macro), levels)

    # The whole block, each tile counted once for every copy in the top. It stays within the
    # limit whenever both levels do, so it is reported, not judged.
    if "rdc_tile" in levels and "rdc_top" in levels:
        tile, _ = levels["rdc_tile"]
        top, copies = levels["rdc_top"]
        slvt = top["SL"] + copies * tile["SL"]
        total = sum(top.values()) + copies * sum(tile.values())
        print("block SLVT share: %.1f%% (SLVT %d of %d logic cells, %d tiles and the top)" % (
            100.0 * slvt / total, slvt, total, copies))
    print("%d passed, %d failed" % (result.passed, result.failed))
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
