#!/usr/bin/env python3
"""Holds each stand-alone SDC to the project's SDC: no helper, and the same slack at every corner."""

import argparse
import re
import sys

LIMIT_PS = 0.5
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff", re.M)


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


def read_report(path):
    report = {"port": {}, "budget": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("sdc", "corner", "helper", "setup", "hold"):
            report[words[0]] = words[1]
        elif len(words) == 4 and words[0] in ("port", "budget"):
            report[words[0]][words[1]] = (words[2], words[3])
        elif len(words) == 5 and words[0] == "reference":
            report.setdefault("references", {})[words[1]] = words[2:]
        else:
            raise ValueError("%s line %d is not understood: %s" % (path, number, line.strip()))
    for key in ("sdc", "corner", "helper", "setup", "hold"):
        if key not in report:
            raise ValueError("%s gives no %s" % (path, key))
    if not report["port"] or set(report["port"]) != set(report["budget"]):
        raise ValueError("%s lists no port, or not each port twice" % path)
    return report


def difference(ours, theirs):
    """Slack difference in ps, None where both are untimed, or the words that differ"""
    if ours == "none" and theirs == "none":
        return None
    if "none" in (ours, theirs):
        return "%s against %s" % (theirs, ours)
    return float(ours) - float(theirs)


def check_sdc(result, name, path):
    try:
        text = open(path).read()
    except OSError as error:
        result.check(False, name + " stands alone", "cannot read: %s" % error)
        return
    helper = HELPER.findall(text)
    references = len(re.findall(r"-reference_pin \[get_pins \{[^}]+\}\]", text))
    result.check(not helper and references > 0, name + " stands alone",
                 "no helper, reference pins named: %d" % references if not helper and references
                 else "helper words %s, reference pins named: %d" % (sorted(set(word.strip() for word in helper)), references))


def check_pair(result, name, project_path, handoff_path):
    try:
        project = read_report(project_path)
        handoff = read_report(handoff_path)
    except (OSError, ValueError) as error:
        result.check(False, name, "cannot read the timing: %s" % error)
        return
    problems = []
    if project["helper"] != "1":
        problems.append("the project's SDC ran without the helper")
    if handoff["helper"] != "0":
        problems.append("the stand-alone SDC brought the helper in")
    if project["corner"] != handoff["corner"]:
        problems.append("corners %s and %s" % (project["corner"], handoff["corner"]))
    details = []
    for kind in ("setup", "hold"):
        gap = difference(handoff[kind], project[kind])
        if gap is None or isinstance(gap, str):
            problems.append("%s slack %s" % (kind, gap or "untimed in both"))
            continue
        details.append("%s %s against %s ps (%+.3f)" % (kind, handoff[kind], project[kind], gap))
        if abs(gap) > LIMIT_PS:
            problems.append("%s slack differs by %+.3f ps" % (kind, gap))
    result.check(not problems, name, "; ".join(problems + details))

    # Every port without reconvergence credit, so that a budget changed on a port off the
    # worst path shows too. With the credit, which follows the register that a budget counts
    # from, the port slacks are only noted.
    problems, worst, timed = compare_ports(project["budget"], handoff["budget"])
    for problem in problems[:10]:
        print("FAIL  %s budgets: %s" % (name, problem))
    result.check(not problems and timed > 0, name + " budgets",
                 "%d port slacks without reconvergence credit, worst difference %s" % (timed, worst)
                 if not problems else "%d port slacks differ" % len(problems))
    problems, worst, timed = compare_ports(project["port"], handoff["port"])
    print("note: %s port slacks with reconvergence credit: worst difference %s" % (name, worst))


def compare_ports(project, handoff):
    problems = []
    worst = (0.0, "")
    timed = 0
    for port in sorted(set(project) | set(handoff)):
        if port not in project or port not in handoff:
            problems.append("%s is timed in one session only" % port)
            continue
        for side, ours, theirs in zip(("setup", "hold"), handoff[port], project[port]):
            gap = difference(ours, theirs)
            if gap is None:
                continue
            if isinstance(gap, str):
                problems.append("%s %s slack %s" % (port, side, gap))
                continue
            timed += 1
            if abs(gap) > abs(worst[0]):
                worst = (gap, "%s %s" % (port, side))
            if abs(gap) > LIMIT_PS:
                problems.append("%s %s slack %s against %s ps" % (port, side, ours, theirs))
    text = "%+.3f ps%s" % (worst[0], " at " + worst[1] if worst[1] else "")
    return problems, text, timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("LEVEL", "MODE", "SDC"))
    parser.add_argument("--pair", nargs=5, action="append", default=[],
                        metavar=("LEVEL", "MODE", "CORNER", "PROJECT", "STANDALONE"))
    args = parser.parse_args()
    result = Result()
    if not args.sdc or not args.pair:
        result.check(False, "arguments", "no SDC or no pair of timing reports named")
    for level, mode, path in args.sdc:
        check_sdc(result, "%s %s" % (level, mode), path)
    for level, mode, corner, project, handoff in args.pair:
        check_pair(result, "%s %s %s" % (level, mode, corner), project, handoff)
    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
