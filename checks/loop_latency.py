#!/usr/bin/env python3
"""Holds the timing-loop latency that the bench measured to its bound."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

BOUND_CYCLES = 20
FIGURE_LINE = re.compile(r"^FIGURE loop_latency_cycles (\S+)\s*$", re.M)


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


# Sources
# A bench log must come from a run that passed and give the figure once.
def latency_from_log(text):
    values = set(FIGURE_LINE.findall(text))
    if not values:
        raise ValueError("no line FIGURE loop_latency_cycles")
    if len(values) > 1:
        raise ValueError("several figures: %s" % ", ".join(sorted(values)))
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        raise ValueError("the run did not end with BENCH PASS")
    return float(values.pop())


def check_source(path, result, bound):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        result.check(False, name, "%s is missing" % path)
        return
    text = open(path).read()
    try:
        latency = latency_from_log(text)
    except ValueError as error:
        result.check(False, name, str(error))
        return
    result.check(latency <= bound, name, "loop latency %g cycles, bound %d" % (latency, bound))


# Bad inputs
# Each case damages one of the small inputs in tests/cases/checks and must fail.
SELF_TEST_CASES = [
    ("latency over the bound", "latency_bench.log", "loop_latency_cycles 15", "loop_latency_cycles 21"),
    ("figure missing from the log", "latency_bench.log", "FIGURE loop_latency_cycles 15\n", ""),
    ("failed run", "latency_bench.log", "BENCH PASS", "BENCH FAIL: watchdog expired"),
    ("two figures", "latency_bench.log", "FIGURE loop_latency_cycles 15\n",
     "FIGURE loop_latency_cycles 15\nFIGURE loop_latency_cycles 16\n"),
]


def self_test(root):
    folder = os.path.join(root, "tests/cases/checks")
    command = [sys.executable, os.path.abspath(__file__)]
    failures = 0
    inputs = [os.path.join(folder, name) for name in ("latency_bench.log",)]
    clean = subprocess.run(command + inputs, capture_output=True, text=True)
    print("%s  self-test undamaged inputs: %s" % ("PASS" if clean.returncode == 0 else "FAIL",
                                                   "pass" if clean.returncode == 0 else "fail"))
    failures += 0 if clean.returncode == 0 else 1
    missing = subprocess.run(command + [os.path.join(folder, "absent.log")], capture_output=True, text=True)
    caught = missing.returncode != 0
    print("%s  self-test missing log: %s" % ("PASS" if caught else "FAIL", "caught" if caught else "missed"))
    failures += 0 if caught else 1
    for case, name, old, new in SELF_TEST_CASES:
        path = os.path.join(folder, name)
        text = open(path).read() if os.path.isfile(path) else ""
        if old not in text:
            print("FAIL  self-test %s: the damage does not apply" % case)
            failures += 1
            continue
        suffix = os.path.splitext(name)[1]
        with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as handle:
            handle.write(text.replace(old, new, 1))
        run = subprocess.run(command + [handle.name], capture_output=True, text=True)
        os.unlink(handle.name)
        caught = run.returncode != 0 and "FAIL  " in run.stdout
        print("%s  self-test %s: %s" % ("PASS" if caught else "FAIL", case, "caught" if caught else "missed"))
        failures += 0 if caught else 1
    total = len(SELF_TEST_CASES) + 2
    print("%d passed, %d failed" % (total - failures, failures))
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="*", help="bench logs of the phase-step run")
    parser.add_argument("--bound", type=int, default=BOUND_CYCLES)
    parser.add_argument("--root", default=".")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.root)

    result = Result()
    if not args.sources:
        result.check(False, "sources", "no bench log given")
    for path in args.sources:
        check_source(path, result, args.bound)
    print("%d passed, %d failed" % (result.passed, result.failed))
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
