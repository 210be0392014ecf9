#!/usr/bin/env python3
"""Runs the checks of every landing and prints one line a check and a closing count."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Both speed grades: GRADE as make takes it, and the grade's tile and top
GRADES = {"1470": ("", "rdc_tile", "rdc_top"), "1600": ("1600", "rdc_tile_1600", "rdc_top_1600")}
LEVELS = [level for _, tile, top in GRADES.values() for level in (tile, top)]

# Flow targets: both levels through detailed routing and the routed ECO stage
FLOW_TARGETS = ["views-tile", "final-top"]

# The stage whose database the early sign-off judges before routing, and the routed one that
# the floorplan and scan targets are held to, as make signoff holds them. The tile's
# utilization window is a target of the routed tile, which the placed tile of release 1.2
# (66.9%) lies under until repair and the clock tree add their cells (67.7%).
PLACED_DEF = {level: "build/%s/3_place.def" % level for level in LEVELS}
FINAL_DEF = {level: "build/%s/6_final.def" % level for level in LEVELS}
STAGES = ["6_final", "5_route", "4_cts", "3_place"]


def run(name, command, log, timeout):
    """Runs a command into a log and returns (name, ok, detail, seconds)."""
    start = time.time()
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, False, "timed out after %d s (log %s)" % (timeout, log), time.time() - start
    text = open(log, errors="replace").read()
    verdict = re.findall(r"^(SIGNOFF \w+)", text, re.M)
    closing = re.findall(r"^(\d+ passed, \d+ failed.*)$", text, re.M)
    detail = verdict[-1] if verdict else (closing[-1] if closing else "exit %d" % status)
    return name, status == 0, "%s (log %s)" % (detail, log), time.time() - start


def pending_keys():
    keys = set()
    path = os.path.join(ROOT, "signoff/pending")
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def stage_figures(level):
    """Setup and hold slack of the latest stage that the flow reached."""
    for stage in STAGES:
        path = os.path.join(ROOT, "build", level, "reports", stage + ".figures")
        if os.path.isfile(path):
            figures = dict(line.split(None, 1) for line in open(path) if line.strip())
            return stage, {key: value.strip() for key, value in figures.items()}
    return None, {}


def slack_checks(keys):
    results = []
    for level in LEVELS:
        stage, figures = stage_figures(level)
        if stage is None:
            results.append(("%s slack" % level, False, "no stage figures under build/%s/reports" % level, 0))
            continue
        for kind in ("setup", "hold"):
            key = "%s.%s_wns" % (level, kind)
            try:
                value = float(figures["%s_wns_ps" % kind])
            except (KeyError, ValueError):
                results.append((key, False, "%s.figures has no %s_wns_ps" % (stage, kind), 0))
                continue
            ok = value >= 0.0 or key in keys
            note = "" if value >= 0.0 else (" listed in signoff/pending" if key in keys else " not listed in signoff/pending")
            results.append((key, ok, "%s %.1f ps at %s%s" % (kind, value, stage, note), 0))
    return results


def router_checks(keys):
    """Violations left by the last detailed routing of each level that has routed."""
    results = []
    for level in LEVELS:
        # The top's ECO routes its nets again after the main detailed routing
        logs = [os.path.join(ROOT, "build", level, "logs", name) for name in ("5_route.log", "5_2_eco.log")]
        logs = [log for log in logs if os.path.isfile(log)]
        if not logs:
            continue
        key = "%s.router_drc" % level
        counts = []
        for log in logs:
            counts += re.findall(r"Number of violations = (\d+)", open(log, errors="replace").read())
        if not counts:
            results.append((key, False, "no violation count in %s" % ", ".join(os.path.basename(l) for l in logs), 0))
            continue
        count = int(counts[-1])
        ok = count == 0 or key in keys
        results.append((key, ok, "%d violations after detailed routing%s" % (
            count, "" if count == 0 else (" listed in signoff/pending" if key in keys else "")), 0))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    logs = os.path.join(ROOT, "build", "ci")
    threads = str(args.jobs)
    results = []

    # Function, model and the flow of each grade side by side
    first = {
        "model checks": (["python3", "model/check_model.py"], 1200),
        "model self-test": (["python3", "model/check_model.py", "--self-test"], 1200),
        "vectors regenerate": (["python3", "model/gen_cases.py", "--verify"], 1200),
        "four-state": (["make", "THREADS=" + threads, "check-four-state"], 1200),
    }
    for grade, tile, top in GRADES.values():
        # Coverage and mutants read only the RTL and the bench, which both grades share
        groups = "lock,design,bench" if grade else "lock,design,bench,coverage,mutants"
        for level in (tile, top):
            first["signoff %s function" % level] = (["signoff", "run", "signoff/%s.toml" % level, "-j", threads,
                                                     "--only", groups,
                                                     "--out", "build/signoff/%s.function" % level], 3600)
        first["flow %s" % top] = (["make", "GRADE=" + grade, "THREADS=" + threads] + FLOW_TARGETS, 7200)

    # Judged once a grade's flow has ended. One make at a time on a grade's build folders,
    # since the stage keys are rewritten in place.
    second = {}
    for grade, tile, top in GRADES.values():
        checks = []
        for level in (tile, top):
            checks.append(("signoff %s early" % level,
                           (["signoff", "run", "signoff/%s.toml" % level, "-j", threads, "--early",
                             PLACED_DEF[level], "--out", "build/signoff/%s.early" % level], 3600)))
            macro = ["--macro-lef", "build/%s/views/rdc_tile.lef" % tile] if level == top else []
            checks.append(("floorplan %s" % level,
                           (["python3", "checks/floorplan_check.py", level.replace("_1600", ""),
                             FINAL_DEF[level]] + macro, 600)))
        targets = ["equiv-tile", "equiv-top", "check-vt", "check-scan-tile", "check-scan-top", "flat-top"]
        if grade:
            targets += ["check-dropin"]
        else:
            targets += ["equiv-selftest", "check-selftest", "check-latency", "flat-top-selftest",
                        "check-dropin-selftest"]
        checks.append(("netlist checks %s" % top,
                       (["make", "GRADE=" + grade, "THREADS=" + threads] + targets, 3600)))
        second["flow %s" % top] = dict(checks)

    def submit(pool, name, command, timeout):
        return pool.submit(run, name, command, os.path.join(logs, name.replace(" ", "_") + ".log"), timeout)

    workers = len(first) + sum(len(checks) for checks in second.values())
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        waiting = {submit(pool, name, command, timeout) for name, (command, timeout) in first.items()}
        while waiting:
            done, waiting = concurrent.futures.wait(waiting, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                results.append(future.result())
                name, ok, detail, seconds = results[-1]
                print("%s  %s: %s, %.0f s" % ("PASS" if ok else "FAIL", name, detail, seconds), flush=True)
                if name in second:
                    if ok:
                        waiting |= {submit(pool, n, c, t) for n, (c, t) in second[name].items()}
                    else:
                        for skipped in second[name]:
                            results.append((skipped, False, "not run, its flow failed", 0))
                            print("FAIL  %s: not run, its flow failed" % skipped, flush=True)

    # Slack of the flow's last stage against signoff/pending
    for name, ok, detail, seconds in slack_checks(pending_keys()) + router_checks(pending_keys()):
        results.append((name, ok, detail, seconds))
        print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)

    failed = [r for r in results if not r[1]]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
