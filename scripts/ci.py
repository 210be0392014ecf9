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
LEVELS = ["rdc_tile", "rdc_top", "rdc_top_eco"]

# Flow targets: both levels through detailed routing and the ECO, then release 1.4's metal
# change on the routed top
FLOW_TARGETS = ["views-tile", "final-top", "final-eco"]

# The stage whose database the early sign-off judges before routing, and the routed one that
# the floorplan and scan targets are held to, as make signoff holds them. The tile's
# utilization window is a target of the routed tile, which the placed tile of release 1.2
# (66.9%) lies under until repair and the clock tree add their cells (67.7%).
PLACED_DEF = {"rdc_tile": "build/rdc_tile/3_place.def", "rdc_top": "build/rdc_top/3_place.def"}
FINAL_DEF = {"rdc_tile": "build/rdc_tile/6_final.def", "rdc_top": "build/rdc_top/6_final.def"}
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
        # The ECO's incremental routing comes after the main detailed routing, and the metal
        # change's routing of its own nets after both
        logs = [os.path.join(ROOT, "build", level, "logs", name)
                for name in ("5_route.log", "5_2_eco.log", "7_2_route.log")]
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

    # Function, model and the flow side by side
    first = {
        "signoff rdc_tile function": (["signoff", "run", "signoff/rdc_tile.toml", "-j", threads,
                                       "--only", "lock,design,bench,coverage,mutants",
                                       "--out", "build/signoff/rdc_tile.function"], 3600),
        "signoff rdc_top function": (["signoff", "run", "signoff/rdc_top.toml", "-j", threads,
                                      "--only", "lock,design,bench,coverage,mutants",
                                      "--out", "build/signoff/rdc_top.function"], 3600),
        "signoff rdc_top_eco function": (["bash", "-c", "make eco-src && signoff run signoff/rdc_top_eco.toml -j "
                                          + threads + " --only lock,design,bench"
                                          + " --out build/signoff/rdc_top_eco.function"], 3600),
        "model checks": (["python3", "model/check_model.py"], 1200),
        "model self-test": (["python3", "model/check_model.py", "--self-test"], 1200),
        "vectors regenerate": (["python3", "model/gen_cases.py", "--verify"], 1200),
        "four-state": (["make", "THREADS=" + threads, "check-four-state"], 1200),
        "flow": (["make", "THREADS=" + threads] + FLOW_TARGETS, 7200),
    }
    # Judged once the flow has ended
    second = {}
    for level in ["rdc_tile", "rdc_top"]:
        def_file = PLACED_DEF[level]
        second["signoff %s early" % level] = (["signoff", "run", "signoff/%s.toml" % level, "-j", threads,
                                                "--early", def_file, "--out", "build/signoff/%s.early" % level], 3600)
        macro = ["--macro-lef", "build/rdc_tile/views/rdc_tile.lef"] if level == "rdc_top" else []
        second["floorplan %s" % level] = (["python3", "checks/floorplan_check.py", level, FINAL_DEF[level]] + macro,
                                          600)
    # One make at a time on the build folder, since the stage keys are rewritten in place
    second["netlist checks"] = (["make", "THREADS=" + threads, "equiv-tile", "equiv-top", "equiv-selftest",
                                 "check-vt", "check-scan-tile", "check-scan-top", "check-latency",
                                 "check-selftest", "flat-top", "flat-top-selftest", "eco-diff"], 3600)

    def submit(pool, name, command, timeout):
        return pool.submit(run, name, command, os.path.join(logs, name.replace(" ", "_") + ".log"), timeout)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(first) + len(second)) as pool:
        waiting = {submit(pool, name, command, timeout) for name, (command, timeout) in first.items()}
        while waiting:
            done, waiting = concurrent.futures.wait(waiting, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                results.append(future.result())
                name, ok, detail, seconds = results[-1]
                print("%s  %s: %s, %.0f s" % ("PASS" if ok else "FAIL", name, detail, seconds), flush=True)
                if name == "flow":
                    if ok:
                        waiting |= {submit(pool, n, c, t) for n, (c, t) in second.items()}
                    else:
                        for skipped in second:
                            results.append((skipped, False, "not run, the flow failed", 0))
                            print("FAIL  %s: not run, the flow failed" % skipped, flush=True)

    # Slack of the flow's last stage against signoff/pending
    for name, ok, detail, seconds in slack_checks(pending_keys()) + router_checks(pending_keys()):
        results.append((name, ok, detail, seconds))
        print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)

    failed = [r for r in results if not r[1]]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
