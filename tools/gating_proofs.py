#!/usr/bin/env python3
"""Proofs that the register clock gates of release 1.2 change no output of their module."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs as proofs  # noqa: E402

ROOT = proofs.ROOT
GATESYN = proofs.GATESYN
EQCHECK = proofs.EQCHECK

# Last commit of release 1.1
RELEASE = "3aea23a5e4549251283f4d34cba567e12ee8d081"

# The checker needs the gate's Liberty to read it as a clock gate. The lowered candidate keeps
# the cell as a box.
ICG_CELL = "ICGx1_ASAP7_75t_L"
ICG_BOX = f"""(* blackbox *)
module {ICG_CELL} (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

# Each module of release 1.2 that holds register clock gates, against the same module of
# release 1.1. Registers are paired one to one and start equal, scan_en is held at 0 and the
# kit's gate stands for the enable of the flops behind it.
MODULES = {
    "gating-tile-settings": {"top": "rdc_tile_settings", "clocks": ["clk"]},
    "gating-lms-gradient": {"top": "rdc_lms_gradient", "clocks": ["clk"]},
    "gating-regfile": {"top": "rdc_regfile", "clocks": ["clk"]},
}

PROOFS = {name: dict(module, edits=[], expect="equivalent",
                     change=f"rtl/{module['top']}.sv of release 1.1 against the current one")
          for name, module in MODULES.items()}

# Self-tests: one enable term dropped or one select wrong in the release 1.2 copy. Each must
# end with a difference.
SELF_TESTS = {
    "selftest-gating-tile-settings": dict(
        MODULES["gating-tile-settings"], expect="different",
        change="coefficient gates without reset",
        edits=[("rtl/rdc_tile_settings.sv", ".enable      (reset | (write_q & address_q[4:1]",
                ".enable      ((write_q & address_q[4:1]")]),
    "selftest-gating-tile-settings-select": dict(
        MODULES["gating-tile-settings"], expect="different",
        change="coefficient gates opened by the address of the other tap pair",
        edits=[("rtl/rdc_tile_settings.sv", "address_q[4:1] == 4'(pair)", "address_q[4:1] == 4'(pair ^ 1)")]),
    "selftest-gating-lms-gradient": dict(
        MODULES["gating-lms-gradient"], expect="different",
        change="hold gate without end_q",
        edits=[("rtl/rdc_lms_gradient.sv", ".enable      (reset | end_q),", ".enable      (reset),")]),
    "selftest-gating-regfile": dict(
        MODULES["gating-regfile"], expect="different",
        change="read gate without reset_active",
        edits=[("rtl/rdc_regfile.sv", ".enable      (reset_active | read_pending),",
                ".enable      (read_pending),")]),
}

def seq_liberty():
    """The kit's slow LVT sequential library, which holds the clock gate."""
    script = f"source {ROOT / 'flow/lib/kit.tcl'}; puts [kit_liberty_files SS]"
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    files = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                           env=environment).stdout.split()
    found = [name for name in files if "_SEQ_LVT_" in name]
    if len(found) != 1 or not Path(found[0]).exists():
        raise RuntimeError(f"no single SEQ_LVT library among {files}")
    return found[0]


def edit(path, old, new):
    """Replace text that stands on exactly one line of the file."""
    lines = path.read_text().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if old in line]
    if len(found) != 1:
        raise RuntimeError(f"{path.name}: {len(found)} lines hold '{old}'")
    lines[found[0]] = lines[found[0]].replace(old, new)
    path.write_text("".join(lines))


def write_sources(proof, work):
    """Release 1.1's rtl/ as the golden and the current one, with the proof's edits, as the
    candidate. The golden gets an unused scan_en input after clk, so that both have the same
    ports."""
    golden = work / "golden"
    golden.mkdir()
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", RELEASE, "rtl"], capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(golden)], input=archive.stdout, check=True)
    path = golden / "rtl" / f"{proof['top']}.sv"
    lines = path.read_text().splitlines(keepends=True)
    clock = [number for number, line in enumerate(lines) if re.fullmatch(r"\s*input\s+logic\s+clk,\s*", line)]
    if len(clock) != 1:
        raise RuntimeError(f"{path}: {len(clock)} clk input lines")
    lines.insert(clock[0] + 1, lines[clock[0]].replace("clk,", "scan_en,"))
    path.write_text("".join(lines))

    candidate = work / "candidate"
    shutil.copytree(ROOT / "rtl", candidate / "rtl")
    for file, old, new in proof["edits"]:
        edit(candidate / file, old, new)
    return golden / "rtl", candidate / "rtl"


def reference(top, rtl, library, output, log, work):
    proofs.run([GATESYN, "ref", "--top", top, "--threads", "1", "--lib", library, "-y", str(rtl), "+libext+.sv",
                "--findings", f"{output}.findings", "-o", str(output), str(rtl / "rdc_pkg.sv"),
                str(rtl / f"{top}.sv")], log, work)
    kinds = [line.split()[0] for line in Path(f"{output}.findings").read_text().splitlines() if line.strip()]
    return sorted({kind for kind in kinds if kind not in ("wire", "memory", "module", "file", "box")})


def prove(name, proof, build, notes):
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    (work / "in").mkdir(parents=True)
    notes.append(f"{name}: {proof['change']}")
    golden_rtl, candidate_rtl = write_sources(proof, work)
    library = seq_liberty()

    # References
    top = proof["top"]
    for side, rtl in (("golden", golden_rtl), ("candidate", candidate_rtl)):
        findings = reference(top, rtl, library, work / "in" / f"{side}.ref.v", work / f"{side}.ref.log", work)
        if findings:
            notes.append(f"  {side} reference findings: {' '.join(findings)}")

    # The checker reads gate cells on the candidate side, so its reference is mapped to Yosys's
    # gates with its names and the kit's clock gates kept.
    (work / "icg_box.v").write_text(ICG_BOX)
    (work / "lower.ys").write_text("\n".join([
        "read_verilog -lib icg_box.v",
        "read_verilog -icells in/candidate.ref.v",
        f"hierarchy -top {top}",
        "techmap",
        "opt_clean",
        "dffunmap",
        "setundef -zero",
        "opt_clean -purge",
        "write_verilog -noattr -noexpr in/candidate.v",
        "",
    ]))
    proofs.run(["yosys", "-q", "lower.ys"], work / "lower.log", work)
    gates = (work / "in/candidate.v").read_text().count(f"{ICG_CELL} ")
    notes.append(f"  {gates} clock gates in the candidate")
    if gates == 0:
        raise RuntimeError("the candidate holds no clock gate")

    clocks = ", ".join(f"'{clock}'" for clock in proof["clocks"])
    (work / "job.yaml").write_text("\n".join([
        "input_paths:",
        "  - ['in/golden.ref.v']",
        "  - ['in/candidate.v']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: ['{library}']",
        "registers: paired",
        "clock_gates: as_enables",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: [{clocks}]",
        "constants: {scan_en: 0}",
        *proof.get("job", []),
        "budget_wall_s: 300",
        "threads: 1",
        "report_json: 'report.json'",
        "log_file: 'checker.log'",
        "",
    ]))

    # Only exit 0 proves and only exit 1 shows a difference. Any other end is undecided.
    start = time.time()
    try:
        with open(work / "checker.out", "w") as handle:
            result = subprocess.run([EQCHECK, "--config", "job.yaml"], cwd=work.resolve(), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=420)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    verdict = {0: "equivalent", 1: "different"}.get(status, "undecided")
    output = (work / "checker.out").read_text()
    line = next((text for text in output.splitlines() if "Verdict" in text), "no verdict line")
    notes.append(f"  eqcheck exit {status} after {time.time() - start:.1f} s: "
                 f"{line.partition('Verdict: ')[2][:160]} (log {work / 'checker.out'})")
    report = work / "report.json"
    if report.exists():
        data = json.loads(report.read_text())
        notes.append(f"  registers {data.get('counted', {}).get('stores')}, "
                     f"outputs compared {data.get('counted', {}).get('outputs_compared')}")
        if verdict == "different":
            notes.append(f"  {data.get('why', '')[:160]}")
    elif verdict != "undecided":
        verdict = "undecided"
        notes.append("  no report.json")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs or self-tests to run, else all")
    parser.add_argument("--build", default="build/gating_proofs")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    args = parser.parse_args()

    table = dict(PROOFS, **SELF_TESTS)
    names = args.names or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit(f"unknown proof: {' '.join(unknown)}")
    build = Path(args.build).resolve()

    def attempt(name):
        notes = []
        try:
            verdict = prove(name, table[name], build, notes)
        except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
            verdict = f"error: {error}"
        return notes, verdict

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, (notes, verdict) in zip(names, pool.map(attempt, names)):
            print("\n".join(notes))
            expected = table[name]["expect"]
            if verdict == expected:
                print(f"PASS  {name}: {verdict}")
            else:
                print(f"FAIL  {name}: {verdict}, expected {expected}")
                failed += 1
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
