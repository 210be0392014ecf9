#!/usr/bin/env python3
"""Answers to surviving mutants: equivalence with the original under the specified core reset,
or a bench run that fails on the mutant."""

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

REPOSITORY = Path(__file__).resolve().parent.parent
ICG_MODEL = "tb/cells/icg_cell_model.sv"
GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")
POPPY = os.environ.get("POPPY", "poppy")


# Source tree
# The proofs can run on a patched copy of rtl/, tb/ and tests/ (--root) with a top design file
# whose paths point into it (--design). Those paths are made relative to the copy, so every
# edit below names its file as in rtl/. The tile's design file names the same tree as the
# repository's and is read as it is.
def source_options():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--root", default=str(REPOSITORY))
    parser.add_argument("--design", default=str(REPOSITORY / "design.json"))
    options, _ = parser.parse_known_args()
    for path in (options.root, options.design):
        if not os.path.exists(path):
            sys.exit(f"FAIL  mutant proofs: {path} does not exist")
    return Path(os.path.abspath(options.root)), Path(options.design)


def relative_design(path, root):
    design = json.loads(Path(path).read_text())
    relative = lambda name: os.path.relpath(os.path.abspath(REPOSITORY / name), root)
    design["files"] = [relative(name) for name in design["files"]]
    design["bench"]["files"] = [relative(name) for name in design["bench"]["files"]]
    return design


ROOT, TOP_DESIGN_FILE = source_options()
TILE_DESIGN = json.loads((REPOSITORY / "designs/rdc_tile.json").read_text())
TOP_DESIGN = relative_design(TOP_DESIGN_FILE, ROOT)
TILE_FILES = TILE_DESIGN["files"]
TOP_FILES = TOP_DESIGN["files"]

# Each proof names the level, the edits that make the mutant (file, line, text, replacement),
# the reset and the expected verdict. A proof with "cuts" lets the flops that drive those
# names take any value, the same in both copies. That only widens the inputs of the rest.
PROOFS = {
    # The top's reset reaches reader 0's tiles and the actuator control two edges later,
    # unchanged, so the reset rule of the tile and module proofs holds there. The removal
    # proofs of the stream's history reset rest on it too.
    "top-reset-link": {
        "mutant": "rdc_top with stub tiles: tile_r0_p1.rst_n and u_actuator_ctrl.reset_active "
                  "follow rst_n two edges later",
        "top": "rdc_top",
        "files": TOP_FILES,
        "sides": ("stubbed",),
        "edits": [("rtl/rdc_tile.sv", 36, ");", None,
                   "37,$c\\  (* keep *) logic probe_rst_n;\\n  assign probe_rst_n = rst_n;\\nendmodule")],
        "clock": "clk",
        "reset": ("rst_n", 0),
        "constants": {"scan_en": 0},
        "probes": {"tile_rst_n": "\\u_tile_r0_p1.probe_rst_n",
                   "actuator_reset": "\\u_actuator_ctrl.reset_active"},
        "extra": """
  reg [1:0] reset_history = 2'd0;
  reg [1:0] age = 2'd0;
  always @(posedge clk) begin
    reset_history <= {reset_history[0], in_reset};
    if (age != 2'd2)
      age <= age + 2'd1;
  end
""",
        "assertion": "age != 2'd2 || (stubbed_probe_tile_rst_n == !reset_history[1] && "
                     "stubbed_probe_actuator_reset == reset_history[1])",
        "check_from_start": True,
        "expect": "equivalent",
    },
    # The equivalence checker proves this one at the module, from a reset of 16 cycles and
    # with the reset free after it.
    "top-17": {
        "mutant": "rtl/rdc_actuator_ctrl.sv:53: refill_count[5] stuck at 0 in 'refill_count[a] - 6'd1'",
        "top": "rdc_actuator_ctrl",
        "files": ["rtl/rdc_pkg.sv", "rtl/rdc_actuator_ctrl.sv"],
        "edits": [("rtl/rdc_actuator_ctrl.sv", 53,
                   "refill_count[a] - 6'd1;", "{1'b0, refill_count[a][4:0]} - 6'd1;")],
        "checker": "eqcheck",
        "clock": "clk",
        "reset": ("reset_active", 1),
        "constants": {},
        "expect": "equivalent",
    },
}

# Self-tests: the same proofs on mutants that do change an output. Each must end with a
# difference.
SELF_TESTS = {
    "selftest-top-reset-link": dict(PROOFS["top-reset-link"], edits=[
        *PROOFS["top-reset-link"]["edits"],
        ("rtl/rdc_reset_pipe.sv", 31, "tile_rst_n <= {4{!reset_q1}};", "tile_rst_n <= {4{!reset_q2}};"),
    ], mutant="the tiles' reset taken one edge later", expect="different"),
    "selftest-top-17": dict(PROOFS["top-17"], edits=[
        ("rtl/rdc_actuator_ctrl.sv", 53,
         "refill_count[a] - 6'd1;", "{refill_count[a][5], 1'b0, refill_count[a][3:0]} - 6'd1;")],
        mutant="rtl/rdc_actuator_ctrl.sv:53: refill_count[4] stuck at 0", expect="different"),
}

# Survivor 100 of the tile in four parts: three inductions of a written invariant and a check
# of the tile's structure. The two gradient parts read the same free products in both copies. That cut is sound because the
# product stage is one register on the module's own inputs and reset, which the mutant leaves
# alone, so both copies hold the same products from the first edge on.
EQ_TAPS = int(re.search(r"parameter int EQ_TAPS = (\d+);", (ROOT / "rtl/rdc_pkg.sv").read_text()).group(1))
GRADIENT_FILES = ["rtl/rdc_pkg.sv", "rtl/rdc_clock_gate.sv", "rtl/rdc_csa_stage.sv", "rtl/rdc_lms_gradient.sv"]
PRODUCT_CUT = [
    ("rtl/rdc_lms_gradient.sv", 19, "output logic [15:0] lms_data",
     "output logic [15:0] lms_data, input logic [16:0] proof_products [2 * EQ_TAPS]"),
    ("rtl/rdc_lms_gradient.sv", 90, "assign product_sum_q[tap] = reduced_q[0];",
     "assign product_sum_q[tap] = proof_products[2 * tap];"),
    ("rtl/rdc_lms_gradient.sv", 91, "assign product_carry_q[tap] = reduced_q[1];",
     "assign product_carry_q[tap] = proof_products[2 * tap + 1];"),
]
SURVIVOR_100 = ("rtl/rdc_lms_gradient.sv", 109, "active_q | restart;", "active_q | ~restart;")
CONTROL = ["active_q", "count_q", "length_code_q", "sending_q", "send_step_q", "first_q", "add_q", "end_q"]
GRADIENT_PROBES = {name: name for name in CONTROL}
GRADIENT_PROBES.update({f"sum_q_{tap}": f"\\sum_q[{tap}]" for tap in range(EQ_TAPS)})
GRADIENT_PROBES.update({f"hold_q_{tap}": f"\\hold_q[{tap}]" for tap in range(EQ_TAPS)})


def equal(names):
    return " &&\n      ".join(f"original_probe_{name} == mutant_probe_{name}" for name in names)


# The gradient's phase, stepped on its own clock edges: none before the first reset, then
# reset, waiting for the first restart, and restarted.
GRADIENT_PHASE = """
  localparam [1:0] NONE = 2'd0;
  localparam [1:0] RESET = 2'd1;
  localparam [1:0] WAITING = 2'd2;
  localparam [1:0] RESTARTED = 2'd3;
  reg [1:0] phase = NONE;

  always @(posedge clk)
    if ({edge})
      if ({reset})
        phase <= RESET;
      else if (phase == RESET)
        phase <= WAITING;
      else if (phase == WAITING && {restart})
        phase <= RESTARTED;
"""

TILE_100_BEFORE = GRADIENT_PHASE.format(edge="1'b1", reset="reset", restart="restart") + """
  // What the tile gives the gradient (tile-100-link)
  always @* begin
    if (phase == RESET)
      assume (!restart);
    if (phase == RESET || phase == WAITING)
      assume (!armed);
  end

  // Invariant
  always @* begin
    if (phase == RESET || phase == WAITING)
      assert ({original_lms_valid, original_lms_tap, original_lms_data,
               mutant_lms_valid, mutant_lms_tap, mutant_lms_data} == 42'd0);
    if (phase == WAITING)
      assert (mutant_probe_active_q);
  end
"""

TILE_100_AFTER = f"""
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // The first edge takes a restart while the mutant is already active, which
  // tile-100-before-restart proves for the first restart after every reset. A later reset
  // is left to that proof.
  always @* begin
    assume (!reset);
    if (!started)
      assume (restart && mutant_probe_active_q);
  end

  // Invariant
  always @* begin
    if (started) begin
      assert (original_probe_active_q && mutant_probe_active_q);
      assert ({equal(name for name in CONTROL if name not in ("active_q", "send_step_q"))});
      assert ({equal(f"sum_q_{tap}" for tap in range(EQ_TAPS))});
      assert ({{original_lms_valid, original_lms_tap, original_lms_data}} ==
              {{mutant_lms_valid, mutant_lms_tap, mutant_lms_data}});
      if (original_probe_sending_q) begin
        assert (original_probe_send_step_q == mutant_probe_send_step_q);
        if (original_probe_send_step_q == 5'd0)
          assert (original_probe_end_q);
        else
          assert ({equal(f"hold_q_{tap}" for tap in range(EQ_TAPS))});
      end
    end
  end
"""

# The link is checked on the original tile. The nets it reads lie outside the gradient, so
# they are the same in the mutant. The clock gate is an enable here, as in the other proofs.
TILE_100_LINK = GRADIENT_PHASE.format(edge="original_probe_gradient_edge",
                                      reset="original_probe_gradient_reset",
                                      restart="original_probe_gradient_restart") + """
  // What tile-100-before-restart assumes, on every cycle
  always @* begin
    if (phase == RESET)
      assert (!original_probe_gradient_restart);
    if (phase == RESET || phase == WAITING)
      assert (!original_probe_gradient_armed);
  end
"""

TILE_100_OUTPUTS = [
    "select -assert-count 1 t:rdc_lms_gradient",
    "cd rdc_tile",
    "select -set outputs c:u_lms_gradient %co1 w:* %i",
    "select -assert-none @outputs o:lms_* %d",
    "select -assert-none o:lms_* @outputs %d",
    "select -set cone o:* o:lms_* %d c:u_lms_gradient %ci1 w:* %i %u %ci*:-rdc_lms_gradient",
    "select -assert-none @cone @outputs %i",
]

PROOFS.update({
    "tile-100-before-restart": {
        "mutant": "rtl/rdc_lms_gradient.sv:109, gradient only: lms_ outputs 0 and the mutant "
                  "active from the first edge after reset until the first restart",
        "top": "rdc_lms_gradient",
        "files": GRADIENT_FILES,
        "shared_edits": PRODUCT_CUT,
        "edits": [SURVIVOR_100],
        "checker": "sby",
        "clock": "clk",
        "constants": {"scan_en": 0},
        "probes": GRADIENT_PROBES,
        "invariant": TILE_100_BEFORE,
        "expect": "proved",
    },
    "tile-100-after-restart": {
        "mutant": "rtl/rdc_lms_gradient.sv:109, gradient only: from a restart taken while the "
                  "mutant is active, equal state and outputs until the next reset",
        "top": "rdc_lms_gradient",
        "files": GRADIENT_FILES,
        "shared_edits": PRODUCT_CUT,
        "edits": [SURVIVOR_100],
        "checker": "sby",
        "clock": "clk",
        "constants": {"scan_en": 0},
        "probes": GRADIENT_PROBES,
        "invariant": TILE_100_AFTER,
        "expect": "proved",
    },
    "tile-100-link": {
        "mutant": "rdc_tile: no restart on the gradient's first edge after reset, and armed low "
                  "until its first restart",
        "top": "rdc_tile",
        "files": TILE_FILES,
        "sides": ("original",),
        "edits": [],
        "checker": "sby",
        "clock": "clk",
        "constants": {"scan_en": 0},
        "probes": {"gradient_edge": "\\u_clock_gate.u_icg.ENA", "gradient_reset": "\\u_lms_gradient.reset",
                   "gradient_restart": "\\u_lms_gradient.restart", "gradient_armed": "\\u_lms_gradient.armed"},
        "invariant": TILE_100_LINK,
        "expect": "proved",
    },
    "tile-100-outputs": {
        "mutant": "rdc_tile with the gradient as a black box: one instance, its outputs go only "
                  "to the lms_ ports, and no other output or gradient input depends on them",
        "top": "rdc_tile",
        "files": TILE_FILES,
        "sides": ("original",),
        "edits": [("rtl/rdc_lms_gradient.sv", 6, "module rdc_lms_gradient",
                   "(* blackbox *) module rdc_lms_gradient")],
        "checker": "structure",
        "selections": TILE_100_OUTPUTS,
        "expect": "proved",
    },
})

SELF_TESTS.update({
    "selftest-tile-100-before-restart": dict(
        PROOFS["tile-100-before-restart"], mode="bmc", depth=40,
        invariant=TILE_100_BEFORE.replace("assume (!armed);", "assume (1'b1);"),
        mutant="survivor 100 with armed free before the first restart", expect="disproved"),
    "selftest-tile-100-after-restart": dict(
        PROOFS["tile-100-after-restart"], mode="bmc", depth=10,
        invariant=TILE_100_AFTER.replace("assume (restart && mutant_probe_active_q);", "assume (restart);"),
        mutant="survivor 100 with the first restart taken while the mutant may be idle",
        expect="disproved"),
    "selftest-tile-100-link": dict(
        PROOFS["tile-100-link"], mode="bmc", depth=10,
        edits=[("rtl/rdc_tile.sv", 175, "restart_q <= 1'b0;", "restart_q <= lms_restart;")],
        mutant="rdc_tile with restart_q loaded during reset", expect="disproved"),
    "selftest-tile-100-outputs": dict(
        PROOFS["tile-100-outputs"], edits=[
            *PROOFS["tile-100-outputs"]["edits"],
            ("rtl/rdc_tile.sv", 195, ".restart      (restart_q),", ".restart      (restart_q | lms_valid),")],
        mutant="rdc_tile with lms_valid fed back into the gradient's restart", expect="disproved"),
})

# Survivor 8 of the top is a tile mutant that the tile's own bench catches. The top can't show
# it: its update takes a result only while the reader's phase 0 tile has lms_valid set, and the
# other tiles then hold the same armed flag and send the same words.
SURVIVOR_8 = ("rtl/rdc_tile.sv", 182, "if (reset_q || !clk_en_q) begin", "if (reset_q || !1'b1) begin")

PROOFS["top-8"] = {
    "mutant": "rtl/rdc_tile.sv:182: clk_en_q stuck at 1 in '!clk_en_q' (lms_armed_q), "
              "tile bench runs with a stop during a batch",
    "top": "rdc_tile",
    "files": TILE_FILES,
    "edits": [SURVIVOR_8],
    "checker": "bench",
    "runs": ["tile_datapath", "tile_settings"],
    "expect": "caught",
}

# tile_workload has no stop, so the mutant must pass it
SELF_TESTS["selftest-top-8"] = dict(PROOFS["top-8"], runs=["tile_workload"],
                                    mutant="survivor 8 in a run without a stop", expect="missed")

# The same mutation in the phase 0 tile of reader 1 alone, run on the top. That tile gives the
# update its valid flag and tap, so a word it sends on the two edges after the refill reaches
# the coefficients. g13_refill_batch stops actuator 0 so that a batch ends 23 edges after the
# restart, and r7_batches restarts it while a 1024-sample batch of reader 1 is being sent.
PROOFS["top-8-phase0"] = {
    "mutant": "rtl/rdc_tile.sv:182 in u_tile_r1_p0 alone: clk_en_q stuck at 1 in '!clk_en_q' "
              "(lms_armed_q), top bench runs",
    "top": "rdc_top",
    "files": TOP_FILES + ["rdc_tile_mutant.sv"],
    "edits": [
        ("rtl/rdc_tile.sv>rdc_tile_mutant.sv", 6, "module rdc_tile", "module rdc_tile_mutant"),
        ("rtl/rdc_tile.sv>rdc_tile_mutant.sv", *SURVIVOR_8[1:]),
        ("rtl/rdc_top.sv", 548, "rdc_tile u_tile_r1_p0 (", "rdc_tile_mutant u_tile_r1_p0 ("),
    ],
    "checker": "bench",
    "design": TOP_DESIGN,
    "runs": ["g13_refill_batch", "r7_batches"],
    "expect": "caught",
}

# In the phase 1 tile, where the drawn mutant sits, the update never reads the flag
SELF_TESTS["selftest-top-8-phase0"] = dict(PROOFS["top-8-phase0"], edits=[
    *PROOFS["top-8-phase0"]["edits"][:2],
    ("rtl/rdc_top.sv", 578, "rdc_tile u_tile_r1_p1 (", "rdc_tile_mutant u_tile_r1_p1 ("),
], runs=["g13_refill_batch"], mutant="survivor 8 in u_tile_r1_p1, as drawn", expect="missed")

# Survivor 6 of the top: bit 4 of u_tile_r0_p2.u_eq_stream.a_last_q reads 1. a_last_q is read
# only through the multiplexer below, while phase_two_q is low, and phase_two_q loads
# tile_phase == 2 on every edge. The first edge after power-up can still pass the bit into
# two_before_history, so the proof waits until every stream register has been loaded from the
# shared inputs, which takes seven edges (own_history is the deepest).
SYNC_LEN = int(re.search(r"parameter int SYNC_LEN = (\d+);", (ROOT / "rtl/rdc_pkg.sv").read_text()).group(1))
EQ_STREAM_SIZE = [
    ("rtl/rdc_sample_stream.sv", 3, "parameter int WIDTH = 9,", "parameter int WIDTH = 8,"),
    ("rtl/rdc_sample_stream.sv", 4, "parameter int LENGTH = 16", f"parameter int LENGTH = {SYNC_LEN + 3}"),
]
SURVIVOR_6 = ("rtl/rdc_sample_stream.sv", 58, "phase_two_q ? a_now_q : a_last_q;",
              "phase_two_q ? a_now_q : {a_last_q[7:5], 1'b1, a_last_q[3:0]};")
STREAM_6_EDGES = 7
STREAM_6 = f"""
  reg [2:0] edges = 3'd0;

  always @(posedge clk)
    if (edges != 3'd{STREAM_6_EDGES})
      edges <= edges + 3'd1;

  always @*
    if (edges == 3'd{STREAM_6_EDGES})
      assert (original_relative == mutant_relative);
"""

PROOFS["top-6"] = {
    "mutant": "rtl/rdc_sample_stream.sv:40: a_last_q[4] stuck at 1, stream alone with tile_phase 2: "
              f"relative agrees from the {STREAM_6_EDGES}th edge on, from any two states",
    "top": "rdc_sample_stream",
    "files": ["rtl/rdc_sample_stream.sv"],
    "shared_edits": EQ_STREAM_SIZE,
    "edits": [SURVIVOR_6],
    "checker": "sby",
    "clock": "clk",
    "constants": {"tile_phase": 2},
    "invariant": STREAM_6,
    "depth": STREAM_6_EDGES + 3,
    "expect": "proved",
}

# The top ties u_tile_r0_p2's tile_phase to 2 and gives it the reset that top-reset-link
# checks for u_tile_r0_p1
PROOFS["top-6-link"] = {
    "mutant": "rdc_top with stub tiles: u_tile_r0_p2.tile_phase is 2 on every cycle and its "
              "rst_n follows rst_n two edges later",
    "top": "rdc_top",
    "files": TOP_FILES,
    "sides": ("stubbed",),
    "edits": [("rtl/rdc_tile.sv", 36, ");", None,
               "37,$c\\  (* keep *) logic [1:0] probe_phase;\\n  assign probe_phase = tile_phase;"
               "\\n  (* keep *) logic probe_rst_n;\\n  assign probe_rst_n = rst_n;\\nendmodule")],
    "clock": "clk",
    "reset": ("rst_n", 0),
    "constants": {"scan_en": 0},
    "probes": {"tile_phase": "\\u_tile_r0_p2.probe_phase",
               "tile_rst_n": "\\u_tile_r0_p2.probe_rst_n"},
    "extra": PROOFS["top-reset-link"]["extra"],
    "assertion": "stubbed_probe_tile_phase == 2'd2 && "
                 "(age != 2'd2 || stubbed_probe_tile_rst_n == !reset_history[1])",
    "check_from_start": True,
    "expect": "equivalent",
}

SELF_TESTS["selftest-top-6"] = dict(
    PROOFS["top-6"], mode="bmc", depth=STREAM_6_EDGES + 3, constants={"tile_phase": 1},
    mutant="survivor 6 in a stream with tile_phase 1, where a_last_q is read", expect="disproved")
SELF_TESTS["selftest-top-6-link"] = dict(
    PROOFS["top-6-link"], edits=[
        *PROOFS["top-6-link"]["edits"],
        ("rtl/rdc_top.sv", 469, ".tile_phase      (2'd2),", ".tile_phase      (2'd1),")],
    mutant="rdc_top with u_tile_r0_p2 strapped to phase 1", expect="different")

# The first attempt at survivor 100, on the whole tile: pdr ran 30 minutes without an answer,
# and the equivalence checker found no relation between the registers. The parts above prove
# it instead. These run by name only.
OPEN = {
    "tile-100": {
        "mutant": "rtl/rdc_lms_gradient.sv:109: restart inverted in 'active_q | restart'",
        "top": "rdc_tile",
        "files": TILE_FILES,
        "edits": [("rtl/rdc_lms_gradient.sv", 109, "active_q | restart;", "active_q | ~restart;")],
        "clock": "clk",
        "reset": ("rst_n", 0),
        "constants": {"scan_en": 0},
        "cuts": ["*u_lms_gradient.g_product*bit_q"],
        "expect": "equivalent",
    },
}
# Survivor 6 on the whole tile, from zeros: pdr had no answer after 600 s. The tile sees the
# top's rst_n two edges late, so a rule of 14 cycles starts the comparison where the top's would.
OPEN["tile-6"] = {
    "mutant": "rtl/rdc_sample_stream.sv:40: a_last_q[4] stuck at 1 in u_eq_stream of a tile "
              "with tile_phase 2, all tile outputs compared",
    "top": "rdc_tile",
    "files": TILE_FILES + ["rdc_sample_stream_mutant.sv"],
    "edits": [
        ("rtl/rdc_sample_stream.sv>rdc_sample_stream_mutant.sv", 2,
         "module rdc_sample_stream #(", "module rdc_sample_stream_mutant #("),
        ("rtl/rdc_sample_stream.sv>rdc_sample_stream_mutant.sv", *SURVIVOR_6[1:]),
        ("rtl/rdc_tile.sv", 130, "rdc_sample_stream #(.WIDTH(8)", "rdc_sample_stream_mutant #(.WIDTH(8)"),
    ],
    "clock": "clk",
    "reset": ("rst_n", 0),
    "reset_cycles": 14,
    "constants": {"scan_en": 0, "tile_phase": 2},
    "expect": "equivalent",
}
OPEN["selftest-tile-6"] = dict(OPEN["tile-6"], constants={"scan_en": 0, "tile_phase": 1},
                               mutant="survivor 6 in a tile with tile_phase 1", expect="different")
OPEN["selftest-tile-100"] = dict(
    OPEN["tile-100"],
    edits=[("rtl/rdc_lms_gradient.sv", 109, "active_q | restart;", "active_q & restart;")],
    mutant="rtl/rdc_lms_gradient.sv:109: 'active_q | restart' made 'active_q & restart'",
    expect="different")

RESET_CYCLES = 16


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed (exit {result.returncode}), see {log}")


def sed_literal(text):
    return re.sub(r"([\\/.*\[\]^$&])", r"\\\1", text)


def write_copies(proof, work):
    """Copy the RTL for each side, put in the first side the files of an earlier release where
    the proof names one, and apply the shared edits to every copy, the original edits to the
    first side's copy and the edits to the last side's, all by sed.

    An edit is (file, line, text, replacement), or (file, line, text, None, sed expression)
    where the line must hold the text before the expression runs.
    """
    sides = proof.get("sides", ("original", "mutant"))
    for side in sides:
        shutil.copytree(ROOT / "rtl", work / side / "rtl")
    if "release" in proof:
        revision, names = proof["release"]
        for name in names:
            old = subprocess.run(["git", "-C", str(REPOSITORY), "show", f"{revision}:{name}"], check=True,
                                 capture_output=True, text=True).stdout
            (work / sides[0] / name).write_text(old)
    edits = [(side, edit) for side in sides for edit in proof.get("shared_edits", [])]
    edits += [(sides[0], edit) for edit in proof.get("original_edits", [])]
    edits += [(sides[-1], edit) for edit in proof["edits"]]
    for side, (target, line, old, new, *expression) in edits:
        source, _, created = target.partition(">")
        path = work / side / (created or source)
        if created and not path.exists():
            shutil.copy(ROOT / source, path)
        lines = path.read_text().splitlines()
        if old not in lines[line - 1]:
            raise RuntimeError(f"{source}:{line} no longer holds '{old}'")
        before = path.read_text()
        if not expression:
            expression = [f"{line}s/{sed_literal(old)}/{sed_literal(new)}/"]
        subprocess.run(["sed", "-i", "-e", expression[0], str(path)], check=True)
        if path.read_text() == before:
            raise RuntimeError(f"{source}:{line}: sed changed nothing")


def elaborate(proof, work, side, notes):
    """Flatten one copy and write it as plain Verilog for the miter."""
    folder = work / side
    created = {target.partition(">")[2] for target, *_ in proof["edits"]} - {""}
    last = proof.get("sides", ("original", "mutant"))[-1]
    files = [str(folder / name) for name in proof["files"] if side == last or name not in created]
    script = folder / "elaborate.ys"
    script.write_text("\n".join([
        f"read_slang --top {proof['top']} --single-unit --ignore-assertions --ignore-timing "
        + " ".join([str(ROOT / ICG_MODEL)] + files),
        f"hierarchy -top {proof['top']}",
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        f"write_json {folder / 'ports.json'}",
        f"write_verilog -noattr {folder / 'flat.v'}",
        "",
    ]))
    run(["yosys", "-q", str(script)], folder / "elaborate.log", folder)
    text = (folder / "flat.v").read_text()
    text = clock_gates_as_enables(text, notes)
    text = add_probes(text, proof["top"], proof.get("probes", {}))
    text = text.replace(f"module {proof['top']}(", f"module {proof['top']}_{side}(", 1)
    (work / f"{side}.v").write_text(text)


def clock_gates_as_enables(text, notes):
    """Turn each flop behind the kit's clock gate into a flop with that gate's enable.

    The gate's latch is open while the clock is low and its enable comes from flops on the
    same clock, so at every rising edge the gated flop loads exactly when ENA | SE is 1. A gate
    on the output of another gate takes the free clock and both enables.
    """
    pattern = re.compile(r"assign (\\\S+ (?:\[\d+\] )?|\S+) = (\\\S+ (?:\[\d+\] )?|\S+) & (\\\S+)\.enable_latch ;")
    gates = pattern.findall(text)
    latches = re.findall(r"reg (\\\S+)\.enable_latch ;", text)
    if sorted(latches) != sorted(prefix for _, _, prefix in gates):
        raise RuntimeError("a clock gate of the flat netlist has no recognised output")
    sources = {}
    for gated, clock, prefix in gates:
        if f"wire {prefix}.ENA ;" not in text or f"wire {prefix}.SE ;" not in text:
            raise RuntimeError(f"clock gate {prefix}: no ENA or SE wire in the flat netlist")
        sources[gated.strip()] = (clock, f"{prefix}.ENA  | {prefix}.SE ")
    for gated, clock, prefix in gates:
        root, enables = clock, [sources[gated.strip()][1]]
        while root.strip() in sources:
            root, enable = sources[root.strip()]
            enables.append(enable)
        header = f"always @(posedge {gated})"
        count = text.count(header)
        if count == 0:
            raise RuntimeError(f"clock gate {prefix}: no flop on {gated}")
        condition = " & ".join(f"({enable})" for enable in enables) if len(enables) > 1 else enables[0]
        text = text.replace(header, f"always @(posedge {root}) if ({condition})")
        notes.append(f"  clock gate {prefix[1:]}: {count} flops on {gated.strip()} take "
                     + ("its enable" if len(enables) == 1 else f"{len(enables)} enables"))
    return text


def harness(proof, ports, reset_cycles):
    """Both copies on the same inputs, the reset held to its rule, and the check."""
    clock = proof["clock"]
    reset, active = proof["reset"]
    sides = proof.get("sides", ("original", "mutant"))
    inputs = {}
    outputs = {}
    for side in sides:
        for name, port in ports[side].items():
            table = inputs if port["direction"] == "input" else outputs
            table.setdefault(name, len(port["bits"]))
    free = [(name, width) for name, width in inputs.items()
            if name not in (clock, reset) and name not in proof["constants"]]

    lines = ["module mutant_miter ("]
    lines.append(f"  input {clock},")
    lines.append("  input reset_request" + ("," if free else ""))
    for index, (name, width) in enumerate(free):
        comma = "," if index < len(free) - 1 else ""
        lines.append(f"  input [{width - 1}:0] {name}{comma}")
    lines.append(");")
    lines.append(f"""
  // Until the first reset of {reset_cycles} cycles the reset may do anything. After it, every
  // assertion lasts at least {reset_cycles} cycles and the check applies.
  reg [5:0] low_cycles = 6'd0;
  reg running = 1'b0;
  reg reset_done = 1'b0;
  wire reset_allowed_off = !reset_done || running || low_cycles >= 6'd{reset_cycles};
  wire in_reset = reset_request || !reset_allowed_off;

  always @(posedge {clock}) begin
    running <= !in_reset;
    low_cycles <= !in_reset ? 6'd0 : (low_cycles >= 6'd{reset_cycles} ? low_cycles : low_cycles + 6'd1);
    if (low_cycles >= 6'd{reset_cycles})
      reset_done <= 1'b1;
  end
""")
    for side in sides:
        lines += instance(proof, ports[side], side, {reset: "in_reset" if active else "!in_reset"})
    lines.append(proof.get("extra", ""))
    if "assertion" in proof:
        check = proof["assertion"]
    else:
        compared = [name for name in outputs if not name.startswith("probe_")]
        left = ", ".join(f"original_{name}" for name in compared)
        right = ", ".join(f"mutant_{name}" for name in compared)
        check = f"{{{left}}} == {{{right}}}"
    guard = "1'b1" if proof.get("check_from_start") else "reset_done"
    lines.append(f"  always @* if ({guard}) assert ({check});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def instance(proof, side_ports, side, driven):
    """One copy in the miter: its outputs on wires named after the side, its inputs on the
    miter's own, except the clock, the constants and the nets given in driven."""
    lines = []
    connections = []
    for name, port in side_ports.items():
        width = len(port["bits"])
        if name == proof["clock"]:
            connections.append(f".{name}({name})")
        elif name in driven:
            connections.append(f".{name}({driven[name]})")
        elif name in proof["constants"]:
            connections.append(f".{name}({width}'d{proof['constants'][name]})")
        elif port["direction"] == "input":
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire [{width - 1}:0] {side}_{name};")
            connections.append(f".{name}({side}_{name})")
    lines.append(f"  {proof['top']}_{side} {side} (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    return lines


def induction_harness(proof, ports):
    """Both copies on the same free inputs, followed by the proof's own assumptions and
    invariant."""
    sides = proof.get("sides", ("original", "mutant"))
    inputs = {}
    for side in sides:
        for name, port in ports[side].items():
            if port["direction"] == "input" and name != proof["clock"] and name not in proof["constants"]:
                inputs.setdefault(name, len(port["bits"]))
    declarations = [f"  input {proof['clock']}"] + [f"  input [{width - 1}:0] {name}"
                                                   for name, width in inputs.items()]
    lines = ["module mutant_miter (", ",\n".join(declarations), ");", ""]
    for side in sides:
        lines += instance(proof, ports[side], side, {})
    lines.append(proof["invariant"])
    lines.append("endmodule\n")
    return "\n".join(lines)


def add_probes(text, top, probes):
    """Bring internal nets of the flat netlist out as ports named probe_*."""
    if not probes:
        return text
    header = f"module {top}("
    declarations = []
    for name, net in probes.items():
        match = re.search(r"(?:wire|reg) (?:\[(\d+):0\] )?" + re.escape(net) + " ?;", text)
        if not match:
            raise RuntimeError(f"probe {name}: no net {net} in the flat netlist")
        width = int(match.group(1) or 0) + 1
        declarations.append(f"  output [{width - 1}:0] probe_{name};\n  assign probe_{name} = {net} ;\n")
    text = text.replace(header, header + "".join(f"probe_{name}, " for name in probes), 1)
    position = text.rindex("endmodule")
    return text[:position] + "".join(declarations) + text[position:]


def prove_with_checker(proof, work, notes):
    """The same claim with the equivalence checker: both copies from one reset, then free."""
    inputs = work / "in"
    inputs.mkdir()
    for side in ("original", "mutant"):
        created = {target.partition(">")[2] for target, *_ in proof["edits"]} - {""}
        files = [str(work / side / name) for name in proof["files"]
                 if side == "mutant" or name not in created]
        run([GATESYN, "ref", "--top", proof["top"], "--threads", "1", "-o", str(inputs / f"{side}.ref.v"),
             *files], work / f"{side}.ref.log", work)

    # The checker reads gate cells on the candidate side, so the mutant's reference is
    # mapped to Yosys's gates with its names kept.
    (work / "lower.ys").write_text("\n".join([
        "read_verilog -icells in/mutant.ref.v",
        f"hierarchy -top {proof['top']}",
        "techmap",
        "opt_clean",
        "dffunmap",
        "setundef -zero",
        "opt_clean -purge",
        "write_verilog -noattr -noexpr in/mutant.v",
        "",
    ]))
    run(["yosys", "-q", "lower.ys"], work / "lower.log", work)

    reset, active = proof["reset"]
    constants = ", ".join(f"{name}: {value}" for name, value in proof["constants"].items())
    (work / "job.yaml").write_text("\n".join([
        "input_paths:",
        "  - ['in/original.ref.v']",
        "  - ['in/mutant.v']",
        f"verilog_design1_top: '{proof['top']}'",
        f"verilog_design2_top: '{proof['top']}'",
        "mode: reset",
        f"reset: {{{reset}: {active}}}",
        f"reset_cycles: {proof.get('reset_cycles', RESET_CYCLES)}",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: ['{proof['clock']}']",
        *([f"constants: {{{constants}}}"] if constants else []),
        "budget_wall_s: 600",
        "threads: 1",
        "report_json: 'report.json'",
        "log_file: 'checker.log'",
        "",
    ]))
    start = time.time()
    with open(work / "checker.out", "w") as handle:
        result = subprocess.run([EQCHECK, "--config", "job.yaml"], cwd=work.resolve(),
                                stdout=handle, stderr=subprocess.STDOUT)
    verdict = {0: "equivalent", 1: "different"}.get(result.returncode, "undecided")
    line = next((text for text in (work / "checker.out").read_text().splitlines() if "Verdict" in text), "")
    notes.append(f"  eqcheck exit {result.returncode} after {time.time() - start:.0f} s: "
                 f"{line.partition('Verdict: ')[2][:100]} (log {work / 'checker.out'})")
    return verdict


def prove_by_induction(proof, work, ports, time_limit, notes):
    """k-induction of the written invariant with SymbiYosys, or a bounded search where the
    proof gives mode bmc. Only a pass of both the base case and the induction step proves. A
    failed induction step ends as UNKNOWN, and FAIL always comes with a trace from the initial
    state."""
    (work / "miter.sv").write_text(induction_harness(proof, ports))
    sides = proof.get("sides", ("original", "mutant"))
    mode = proof.get("mode", "prove")
    depth = proof.get("depth", 1)
    (work / "proof.sby").write_text("\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        f"timeout {time_limit}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        *[f"read_verilog {side}.v" for side in sides],
        "read_verilog -formal -sv miter.sv",
        "prep -top mutant_miter",
        "flatten",
        "opt_clean",
        "tee -q -o miter.stat stat",
        "",
        "[files]",
        *[str(work / f"{side}.v") for side in sides],
        str(work / "miter.sv"),
        "",
    ]))
    start = time.time()
    try:
        with open(work / "sby.log", "w") as handle:
            subprocess.run(["sby", "-j", "1", "-f", "proof.sby"], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=time_limit + 120, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        pass
    log = (work / "sby.log").read_text()
    status = re.search(r"DONE \((\w+), rc=", log)
    status = status.group(1) if status else "none"
    failed_step = re.findall(r"Checking assertions in step (\d+)", log.partition("Assert failed")[0])
    verdict = {"PASS": "proved", "FAIL": "disproved"}.get(status, "undecided")
    detail = f", assertion failed in step {failed_step[-1]}" if verdict == "disproved" and failed_step else ""
    notes.append(f"  {mode} depth {depth}: {status}, {verdict} after {time.time() - start:.0f} s{detail} "
                 f"(log {work / 'sby.log'})")
    return verdict


def check_structure(proof, work, notes):
    """Yosys selections on one unflattened copy. Each must hold for a pass."""
    folder = work / proof["sides"][-1]
    files = [str(ROOT / ICG_MODEL)] + [str(folder / name) for name in proof["files"]]
    script = folder / "structure.ys"
    script.write_text("\n".join([
        f"read_slang --top {proof['top']} --single-unit --ignore-assertions --ignore-timing " + " ".join(files),
        f"hierarchy -top {proof['top']}",
        "proc",
        "opt_clean",
        *proof["selections"],
        "",
    ]))
    start = time.time()
    with open(folder / "structure.log", "w") as handle:
        result = subprocess.run(["yosys", "-q", str(script)], cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    log = (folder / "structure.log").read_text()
    failed = re.search(r"ERROR: Assertion failed: (.*)", log)
    if result.returncode == 0:
        verdict = "proved"
    elif failed:
        verdict = "disproved"
    else:
        raise RuntimeError(f"yosys failed (exit {result.returncode}), see {folder / 'structure.log'}")
    detail = f": {failed.group(1)[:100]}" if failed else ""
    notes.append(f"  selections {verdict} after {time.time() - start:.0f} s{detail} "
                 f"(log {folder / 'structure.log'})")
    return verdict


def run_bench(proof, work, notes):
    """The tile or top bench on the original and the mutated copy. The mutant is caught when
    every named run passes on the original and ends on the mutant with output mismatches."""
    design = proof.get("design", TILE_DESIGN)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    created = {target.partition(">")[2] for target, *_ in proof["edits"]} - {""}
    passed = {}
    for side in ("original", "mutant"):
        folder = work / side
        files = [str(folder / name) for name in proof["files"] if side == "mutant" or name not in created]
        files += [str(ROOT / ICG_MODEL)] + [str(ROOT / name) for name in bench["files"]]
        for test in proof["runs"]:
            log = folder / f"{test}.log"
            start = time.time()
            with open(log, "w") as handle:
                result = subprocess.run([POPPY, "sim", "--threads", "1", "--timescale", bench["timescale"],
                                         "--seed", "1", "--cache", str(folder / "cache"), *files,
                                         "--top", bench["top"], f"+test={test}", f"+period_ns={period}",
                                         f"+cases={ROOT / 'tests/cases'}"],
                                        cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
            text = log.read_text()
            lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
            passed[side, test] = (result.returncode == 0 and "BENCH FAIL" not in text
                                  and lines[-1:] == ["BENCH PASS"])
            mismatch = re.search(r"MISMATCH cycle \d+: \S+", text)
            if not passed[side, test] and not mismatch:
                raise RuntimeError(f"{side} {test} failed without an output mismatch, see {log}")
            detail = "BENCH PASS" if passed[side, test] else mismatch.group(0)
            notes.append(f"  {side} {test}: {detail} after {time.time() - start:.0f} s (log {log})")

    failing = [test for test in proof["runs"] if not passed["original", test]]
    if failing:
        raise RuntimeError(f"the original fails {' '.join(failing)}")
    return "missed" if any(passed["mutant", test] for test in proof["runs"]) else "caught"


def probe_width(netlist, name):
    match = re.search(rf"output \[(\d+):0\] probe_{name};", netlist.read_text())
    return int(match.group(1)) + 1


def prove(name, proof, build, time_limit, notes):
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    notes.append(f"{name}: {proof['mutant']}")
    write_copies(proof, work)
    if proof.get("checker") == "eqcheck":
        return prove_with_checker(proof, work, notes)
    if proof.get("checker") == "structure":
        return check_structure(proof, work, notes)
    if proof.get("checker") == "bench":
        return run_bench(proof, work, notes)
    sides = proof.get("sides", ("original", "mutant"))
    for side in sides:
        elaborate(proof, work, side, notes)

    ports = {}
    for side in sides:
        design = json.loads((work / side / "ports.json").read_text())
        ports[side] = design["modules"][proof["top"]]["ports"]
        for name in proof.get("probes", {}):
            width = probe_width(work / f"{side}.v", name)
            ports[side][f"probe_{name}"] = {"direction": "output", "bits": [0] * width}
    if proof.get("checker") == "sby":
        return prove_by_induction(proof, work, ports, time_limit, notes)
    reset_cycles = proof.get("reset_cycles", RESET_CYCLES)
    (work / "miter.sv").write_text(harness(proof, ports, reset_cycles))

    cuts = []
    for pattern in proof.get("cuts", []):
        cuts.append(f"select -assert-min 1 w:*{pattern} %ci1:+[Q] t:* %i")
        cuts.append(f"cutpoint w:*{pattern} %ci1:+[Q] t:* %i")
    (work / "miter.ys").write_text("\n".join([
        *[f"read_verilog {side}.v" for side in sides],
        "read_verilog -formal -sv miter.sv",
        "prep -top mutant_miter",
        "flatten",
        "chformal -lower",
        "setundef -zero -init",
        "opt",
        *cuts,
        "opt",
        "setundef -undriven -anyseq",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "tee -q -o miter.stat stat",
        "write_aiger -zinit -map miter.aim miter.aig",
        "",
    ]))
    run(["yosys", "-q", "miter.ys"], work / "miter.log", work)

    start = time.time()
    engine = proof.get("engine", "pdr -T {limit}").format(limit=time_limit)
    command = ["yosys-abc", "-c", f"read_aiger miter.aig; print_stats; {engine}"]
    try:
        run(command, work / "abc.log", work, timeout=time_limit + 60)
    except subprocess.TimeoutExpired:
        pass
    log = (work / "abc.log").read_text()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", log)
    if re.search(r"was asserted in frame", log):
        verdict = "different"
    elif "Property proved" in log or "UNSATISFIABLE" in log:
        verdict = "equivalent"
    else:
        verdict = "undecided"
    frame = re.search(r"asserted in frame (\d+)", log)
    size = f"{stats.group(3)} flops, {stats.group(4)} AND gates" if stats else "no AIG statistics"
    detail = f", first difference in frame {frame.group(1)}" if frame else ""
    notes.append(f"  {size}, {engine.split()[0]} {verdict} after {time.time() - start:.0f} s{detail} "
                 f"(log {work / 'abc.log'})")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs or self-tests to run, else all but the open ones")
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for each ABC run")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    parser.add_argument("--root", help="source tree that holds rtl/, tb/ and tests/, else the repository")
    parser.add_argument("--design", help="top design file, else design.json")
    args = parser.parse_args()

    table = dict(PROOFS, **SELF_TESTS, **OPEN)
    names = args.names or list(PROOFS) + list(SELF_TESTS)
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit(f"unknown proof: {' '.join(unknown)}")
    build = Path(args.build).resolve()

    def attempt(name):
        notes = []
        try:
            verdict = prove(name, table[name], build, args.time_limit, notes)
        except (RuntimeError, OSError) as error:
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
