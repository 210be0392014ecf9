#!/usr/bin/env python3
"""Read eqcheck's report of one ECO difference run and hold it to the list of changed registers."""

import argparse
import json
import re
import sys


def read_points(path):
    points = []
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if line:
                points.append(line)
    return points


def register_of(point):
    """Register name of a flop's data point, such as u_axi_slave.aw_held$_DFFE_PP_:data, else None."""
    match = re.fullmatch(r"(.+?)\$[^$:]*:data", point)
    return match.group(1) if match else None


def main():
    try:
        return check()
    except (KeyError, TypeError, AttributeError) as error:
        print(f"FAIL  report section missing or malformed: {error!r}")
        return 1


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--points", required=True, help="file of the registers allowed to differ")
    parser.add_argument("--run", choices=["cut", "diff"], required=True,
                        help="cut: the listed registers are free and nothing may differ; "
                        "diff: exactly the listed registers' data points differ")
    parser.add_argument("--exit", type=int, required=True, help="the checker's exit status")
    parser.add_argument("--box-pins", type=int, required=True, help="macro input pins to compare")
    args = parser.parse_args()

    problems = []
    try:
        with open(args.report) as source:
            report = json.load(source)
        comparison = report["comparison"]
        counted = report["counted"]
        designs = report["designs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  report {args.report} unreadable or incomplete: {error}")
        return 1

    print(f"verdict {report['verdict']} (exit {args.exit}), "
          f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared, "
          f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} box pins, "
          f"{report.get('resources', {}).get('wall_s', 0):.1f} s")
    for assumption in report.get("assumes", []):
        print(f"assumed: {assumption}")

    # Coverage of the comparison
    if report["exit_code"] != args.exit:
        problems.append(f"report exit {report.get('exit_code')} against the process's {args.exit}")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        problems.append("not every comparable point was compared")
    if counted["box_pins_compared"] != args.box_pins:
        problems.append(f"{counted.get('box_pins_compared')} box pins compared, {args.box_pins} expected")
    if counted["instances_dropped"] != [0, 0] or counted["sinks_let_off"] != 0:
        problems.append("instances dropped or sinks let off")
    if any(counted["no_source_let_off"]):
        problems.append("points without a source let off")
    for design in designs:
        points = design["compare_points"]
        free = design["free_variables"]
        if points["one_sided"] or free["one_sided"]:
            problems.append(f"{design['role']}: points or registers without a partner")
        if points["open"] or points["broken"] or any(points["skipped"].values()):
            problems.append(f"{design['role']}: points open, broken or skipped")
    if report["mode"]["strictness"] != "strict":
        problems.append(f"registers compared in mode {report['mode']['strictness']}, not one to one")

    # A pass names its pairs, a difference comes with a diagnosis.
    if args.exit == 0:
        registers = report["registers"]
        if registers["unpaired"] != [0, 0] or [registers["paired"]] * 2 != counted["stores"]:
            problems.append("registers left unpaired")

        # The checker pairs a renamed or inverted register by its behaviour, and a metal-only
        # ECO renames none, so such a pair fails here.
        for old, new in registers["renamed"]:
            print(f"RENAMED  {old} -> {new}")
        if registers["renamed_count"] or registers["turned_count"] or registers["clones"]:
            problems.append(f"{registers['renamed_count']} registers renamed, {registers['turned_count']} "
                            f"inverted, {registers['clones']} cloned")
        if comparison["sat_result"] != "UNSAT":
            problems.append(f"solver result {comparison['sat_result']}")
    if args.exit == 1:
        diagnosis = report["diagnosis"]
        if diagnosis["undecided"] or diagnosis["open"] or diagnosis["unmatched"]:
            problems.append("points undecided or open, or registers unmatched")

    # Points that differ
    listed = read_points(args.points)
    differing = [difference["golden"] for difference in comparison["differences"]]
    if comparison["differences_truncated"]:
        problems.append("the list of differences was cut short")
    if len(differing) != comparison["differences_found"]:
        problems.append("differences found and listed disagree")
    outside = 0
    for point in differing:
        allowed = args.run == "diff" and register_of(point) in listed
        print(f"{'differs' if allowed else 'DIFFERS, not allowed'}  {point}")
        outside += not allowed
    if outside:
        problems.append(f"{outside} points differ that may not")

    if args.run == "cut":
        if args.exit != 0 or report["verdict"] != "EQUIVALENT":
            problems.append(f"verdict {report['verdict']}, exit {args.exit}, where only EQUIVALENT passes")
    else:
        if args.exit != 1 or report["verdict"] != "NOT-EQUIVALENT":
            problems.append(f"verdict {report['verdict']}, exit {args.exit}, where the listed registers must differ")
        found = {register_of(point) for point in differing}
        for register in listed:
            if register not in found:
                problems.append(f"{register} is listed but does not differ")

    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"{args.run} run: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
