#!/usr/bin/env python3
"""Proofs that the logic removed in release 1.2 changed nothing: the module of release 1.1
against the current one, built and checked as in mutant_proofs.py."""

import argparse
import concurrent.futures
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs as proofs  # noqa: E402

# Last commit of release 1.1
RELEASE = "3aea23a5e4549251283f4d34cba567e12ee8d081"

def rtl_line(name, text):
    """Line of the file that holds the text, which must be unique."""
    lines = (proofs.ROOT / name).read_text().splitlines()
    found = [number for number, line in enumerate(lines, 1) if text in line]
    if len(found) != 1:
        raise SystemExit(f"{name}: {len(found)} lines hold '{text}'")
    return found[0]


def tile_line(text):
    return rtl_line("rtl/rdc_tile.sv", text)


# Both streams read as free values while reset_q is high. The original side is the current
# tile itself.
HAVOC_WIDTH = "9*(EQ_TAPS+15)+8*(SYNC_LEN+3)"
HAVOC = "reset_q ?"
STREAM_HAVOC = [
    ("rtl/rdc_tile.sv", tile_line("output logic [3:0]  scan_out"), "output logic [3:0]  scan_out",
     f"output logic [3:0]  scan_out, input logic [{HAVOC_WIDTH}-1:0] proof_havoc"),
    ("rtl/rdc_tile.sv", tile_line("logic [8:0] interp_stream [STREAM_LENGTH];"),
     "logic [8:0] interp_stream [STREAM_LENGTH];",
     "logic [8:0] interp_stream [STREAM_LENGTH]; logic [8:0] interp_stream_raw [STREAM_LENGTH]; "
     "for (genvar word = 0; word < STREAM_LENGTH; word++) begin : g_proof_interp "
     f"assign interp_stream[word] = {HAVOC} proof_havoc[9*word +: 9] : interp_stream_raw[word]; end"),
    ("rtl/rdc_tile.sv", tile_line(".relative   (interp_stream)"), ".relative   (interp_stream)",
     ".relative   (interp_stream_raw)"),
    ("rtl/rdc_tile.sv", tile_line("logic [7:0] eq_stream [SYNC_LEN + 3];"), "logic [7:0] eq_stream [SYNC_LEN + 3];",
     "logic [7:0] eq_stream [SYNC_LEN + 3]; logic [7:0] eq_stream_raw [SYNC_LEN + 3]; "
     "for (genvar word = 0; word < SYNC_LEN + 3; word++) begin : g_proof_eq "
     f"assign eq_stream[word] = {HAVOC} proof_havoc[9*STREAM_LENGTH + 8*word +: 8] : eq_stream_raw[word]; end"),
    ("rtl/rdc_tile.sv", tile_line(".relative   (eq_stream)"), ".relative   (eq_stream)",
     ".relative   (eq_stream_raw)"),
]

# Stream sizes of the two instances in rdc_tile
SYNC_LEN = int(re.search(r"parameter int SYNC_LEN = (\d+);", (proofs.ROOT / "rtl/rdc_pkg.sv").read_text()).group(1))
STREAM_SIZES = {"interp": (9, proofs.EQ_TAPS + 15), "eq": (8, SYNC_LEN + 3)}
STREAM_FILES = ["rtl/rdc_sample_stream.sv"]


def stream_parameters(width, length):
    """Both copies take the instance's sizes as their defaults."""
    edits = [("rtl/rdc_sample_stream.sv", 3, "parameter int WIDTH = 9,", f"parameter int WIDTH = {width},"),
             ("rtl/rdc_sample_stream.sv", 4, "parameter int LENGTH = 16", f"parameter int LENGTH = {length}")]
    return [edit for edit in edits if edit[2] != edit[3]]


# The stream alone, release 1.1 against the current one, from any state. The reset may do
# anything until it has been high for RESET_CYCLES cycles in a row. From then on it stays high
# for at least that long once it rises, and the outputs must agree whenever it is low. The
# three sample inputs are 0 from the third edge of every reset, which the tile and the top
# show below. The count saturates, so k-induction needs a depth above the reset length.
STREAM_RULE = """
  reg [4:0] reset_run = 5'd0;
  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (!reset)
      reset_run <= 5'd0;
    else if (reset_run < 5'd{hold})
      reset_run <= reset_run + 5'd1;
    if (reset && reset_run >= 5'd{hold} - 5'd1)
      reset_done <= 1'b1;
  end

  // Reset rule and inputs in reset
  always @* begin
    if (reset_done && reset_run != 5'd0 && reset_run < 5'd{hold})
      assume (reset);
    if (reset && reset_run >= 5'd2)
      assume ({zeros} == 0);
  end

  // Check
  always @* begin
    assert (reset_run <= 5'd{hold});
    if (reset_done && !reset)
      assert (original_relative == mutant_relative);
  end
"""

STREAM_ZEROS = "{own_sample, sample_a, sample_b}"
STREAM_DEPTH = 24


def stream_proof(instance, hold=proofs.RESET_CYCLES, zeros=STREAM_ZEROS):
    width, length = STREAM_SIZES[instance]
    return {
        "mutant": f"rtl/rdc_sample_stream.sv of release 1.1 against the current one at WIDTH {width}, "
                  f"LENGTH {length}, outputs compared while reset is low",
        "top": "rdc_sample_stream",
        "files": STREAM_FILES,
        "release": (RELEASE, STREAM_FILES),
        "shared_edits": stream_parameters(width, length),
        "edits": [],
        "checker": "sby",
        "clock": "clk",
        "constants": {},
        "invariant": STREAM_RULE.format(hold=hold, zeros=zeros),
        "depth": STREAM_DEPTH,
        "expect": "proved",
    }


# What the tile gives both streams: reset_q follows rst_n one edge later and resets both, it
# holds the datapath clock gate open, the own samples and the exchange outputs are 0 on the
# cycle after a reset cycle, and the sibling samples enter from the exchange ports unchanged.
TILE_STREAM_PROBES = {
    "interp_reset": "\\u_interp_stream.reset",
    "eq_reset": "\\u_eq_stream.reset",
    "reset_q": "reset_q",
    "gate_enable": "\\u_clock_gate.u_icg.ENA",
    "interp_own": "\\u_interp_stream.own_sample",
    "interp_a": "\\u_interp_stream.sample_a",
    "interp_b": "\\u_interp_stream.sample_b",
    "eq_own": "\\u_eq_stream.own_sample",
    "eq_a": "\\u_eq_stream.sample_a",
    "eq_b": "\\u_eq_stream.sample_b",
}

TILE_STREAM_INPUTS = """
  reg reset_before = 1'b0;
  reg rst_n_before = 1'b1;
  reg started = 1'b0;

  always @(posedge clk) begin
    reset_before <= original_probe_reset_q;
    rst_n_before <= rst_n;
    started <= 1'b1;
  end

  always @* begin
    if (started)
      assert (original_probe_reset_q == !rst_n_before);
    assert (original_probe_interp_reset == original_probe_reset_q);
    assert (original_probe_eq_reset == original_probe_reset_q);
    if (original_probe_reset_q)
      assert (original_probe_gate_enable);
    if (reset_before)
      assert ({original_probe_interp_own, original_probe_eq_own,
               original_xch_interp_out, original_xch_eq_out} == 34'd0);
    assert ({original_probe_interp_a, original_probe_interp_b, original_probe_eq_a, original_probe_eq_b} ==
            {xch_interp_in_a, xch_interp_in_b, xch_eq_in_a, xch_eq_in_b});
  end
"""

# The top with stub tiles. Each stub keeps the tile's reset register and exchange outputs
# that are 0 after a reset cycle and free otherwise, which removal-stream-tile proves of the
# real tile. Every tile must then see its own reset register follow rst_n three edges later
# and its exchange inputs at 0 on the cycle after a reset cycle.
TILES = [f"r{reader}_p{phase}" for reader in range(4) for phase in range(3)]
STUB_TILE = r"""
  logic reset_q;
  logic [16:0] free_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
    free_q <= adc_word[16:0];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      xch_interp_out <= '0;
      xch_eq_out <= '0;
    end else begin
      xch_interp_out <= free_q[8:0];
      xch_eq_out <= free_q[16:9];
    end
  end

  (* keep *) logic probe_reset_q;
  (* keep *) logic [33:0] probe_exchange_in;
  assign probe_reset_q = reset_q;
  assign probe_exchange_in = {xch_interp_in_a, xch_interp_in_b, xch_eq_in_a, xch_eq_in_b};
endmodule"""
STUB_EDIT = ("rtl/rdc_tile.sv", tile_line("output logic [3:0]  scan_out") + 1, ");", None,
             f"{tile_line('output logic [3:0]  scan_out') + 2},$c\\" + STUB_TILE.strip("\n").replace("\n", "\\n"))

TOP_EXCHANGE_EXTRA = """
  reg [2:0] reset_history = 3'd0;
  reg [11:0] tile_reset_before = 12'd0;
  reg [2:0] age = 3'd0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], in_reset};
    tile_reset_before <= {%s};
    if (age != 3'd3)
      age <= age + 3'd1;
  end
""" % ", ".join(f"stubbed_probe_reset_{tile}" for tile in reversed(TILES))

TOP_EXCHANGE_CHECK = " &&\n      ".join(
    f"(age < 3'd2 || !tile_reset_before[{index}] || stubbed_probe_exchange_{tile} == 34'd0) && "
    f"(age < 3'd3 || stubbed_probe_reset_{tile} == reset_history[2])"
    for index, tile in enumerate(TILES))

TOP_EXCHANGE_PROBES = {}
for tile in TILES:
    TOP_EXCHANGE_PROBES[f"reset_{tile}"] = f"\\u_tile_{tile}.probe_reset_q"
    TOP_EXCHANGE_PROBES[f"exchange_{tile}"] = f"\\u_tile_{tile}.probe_exchange_in"

REMOVALS = {
    # The detector's error without its saturation, which no input can reach. The equivalence
    # checker compares the module of release 1.1 with the current one.
    "removal-detector": {
        "mutant": "rtl/rdc_detector.sv of release 1.1 against the current one, without the "
                  "error's saturation",
        "top": "rdc_detector",
        "files": ["rtl/rdc_detector.sv"],
        "release": (RELEASE, ["rtl/rdc_detector.sv"]),
        "edits": [],
        "checker": "eqcheck",
        "clock": "clk",
        "reset": ("reset", 1),
        "constants": {},
        "expect": "equivalent",
    },
    # The streams without their history reset. Each instance alone agrees with release 1.1
    # whenever its reset is low, given zero samples late in every reset. The tile and the top
    # give it those, and the tile's outputs ignore both streams while reset_q is high.
    "removal-stream-interp": stream_proof("interp"),
    "removal-stream-eq": stream_proof("eq"),
    "removal-stream-tile": {
        "mutant": "rdc_tile: reset_q follows rst_n, resets both streams and opens the datapath "
                  "clock, and own and exchange samples are 0 on the cycle after a reset cycle",
        "top": "rdc_tile",
        "files": proofs.TILE_FILES,
        "sides": ("original",),
        "edits": [],
        "checker": "sby",
        "clock": "clk",
        "constants": {"scan_en": 0},
        "probes": TILE_STREAM_PROBES,
        "invariant": TILE_STREAM_INPUTS,
        "depth": 2,
        "expect": "proved",
    },
    "removal-stream-top": {
        "mutant": "rdc_top with stub tiles: every tile's reset register follows rst_n three "
                  "edges later, and its exchange inputs are 0 on the cycle after a reset cycle",
        "top": "rdc_top",
        "files": proofs.TOP_FILES,
        "sides": ("stubbed",),
        "edits": [STUB_EDIT],
        "clock": "clk",
        "reset": ("rst_n", 0),
        "constants": {"scan_en": 0},
        "cuts": ["u_tile_*.free_q"],
        "probes": TOP_EXCHANGE_PROBES,
        "extra": TOP_EXCHANGE_EXTRA,
        "assertion": TOP_EXCHANGE_CHECK,
        "check_from_start": True,
        "expect": "equivalent",
    },
    "removal-stream-havoc": {
        "mutant": "rdc_tile with the outputs of both streams replaced by free values while reset_q is high",
        "top": "rdc_tile",
        "files": proofs.TILE_FILES,
        "edits": STREAM_HAVOC,
        "clock": "clk",
        "reset": ("rst_n", 0),
        "constants": {"scan_en": 0},
        # As in top-93-havoc of release 1.1: latch correspondence pairs every flop of the two
        # copies, the combinational check covers every state, and bmc3 finds a real difference
        # where that fails.
        "engine": "lcorr -C 1000000 -S 1000000; print_stats; sat; bmc3 -F 100 -T {limit}",
        "expect": "equivalent",
    },
}

# Each self-test changes the claim so that it must fail
TOP_R0_P1_RESET = rtl_line("rtl/rdc_top.sv", "rdc_tile u_tile_r0_p1 (") + 2
SELF_TESTS = {
    "selftest-removal-detector": dict(
        REMOVALS["removal-detector"],
        original_edits=[("rtl/rdc_detector.sv", 73, "(error_wide > 10'sd127) ? 8'sd127",
                         "(error_wide > 10'sd126) ? 8'sd126")],
        mutant="release 1.1 detector saturating at 126", expect="different"),
    # Ten own words need ten zero edges after the first two
    "selftest-removal-stream-interp": dict(
        stream_proof("interp", hold=11), mode="bmc", depth=40,
        mutant="the interpolated stream with resets of 11 cycles", expect="disproved"),
    "selftest-removal-stream-eq": dict(
        stream_proof("eq", zeros="{sample_a, sample_b}"), mode="bmc", depth=40,
        mutant="the equalized stream with own_sample free in reset", expect="disproved"),
    "selftest-removal-stream-tile": dict(
        REMOVALS["removal-stream-tile"], mode="bmc", depth=10,
        edits=[("rtl/rdc_fir.sv", rtl_line("rtl/rdc_fir.sv", "eq_copy <= '0;"), "eq_copy <= '0;",
                "eq_copy <= equalized;")],
        mutant="rdc_tile whose FIR does not reset its exchange copy", expect="disproved"),
    "selftest-removal-stream-top": dict(
        REMOVALS["removal-stream-top"], edits=[
            STUB_EDIT,
            ("rtl/rdc_top.sv", TOP_R0_P1_RESET, "(tile_rst_n[0])", "(rst_n)")],
        mutant="rdc_top with tile r0_p1 on rst_n itself", expect="different"),
    "selftest-removal-stream-havoc": dict(
        REMOVALS["removal-stream-havoc"],
        edits=[(file, line, old, new.replace(HAVOC, "!reset_q ?")) for file, line, old, new in STREAM_HAVOC],
        mutant="the streams' outputs free while reset_q is low", expect="different"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs or self-tests to run, else all")
    parser.add_argument("--build", default="build/removal_proofs")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for each ABC run")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    args = parser.parse_args()

    table = dict(REMOVALS, **SELF_TESTS)
    names = args.names or list(table)
    unknown = [name for name in names if name not in table]
    if unknown:
        sys.exit(f"unknown proof: {' '.join(unknown)}")
    build = Path(args.build).resolve()

    def attempt(name):
        notes = []
        try:
            verdict = proofs.prove(name, table[name], build, args.time_limit, notes)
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
