#!/usr/bin/env bash
# Proof that the ECO netlist of the top differs from release 1.3's only at the listed registers, run by eco_diff.mk
set -euo pipefail

: "${TOP_BUILD:?}" "${ECO_BUILD:?}" "${TILE_BUILD:?}" "${POINTS:?}" "${WORK:?}"
MUTANT_WITHIN=${MUTANT_WITHIN:-}

reference=$TOP_BUILD/6_final.v
candidate=$ECO_BUILD/6_final.v
tile=$TILE_BUILD/6_final.v
for file in "$reference" "$candidate" "$tile" "$POINTS"; do
  if [[ ! -s $file ]]; then
    echo "eco-diff: $file is missing or empty"
    exit 1
  fi
done
echo "eco-diff: $candidate against $reference"

rm -rf "$WORK"
mkdir -p "$WORK"

# Tile as a black box
# Every instance is compared at its input pins, so the count of those pins is checked too.
input_bits=$(python3 tools/eco_diff_netlist.py box "$tile" "$WORK/tile_box.v" --module rdc_tile)
tiles=$(grep -cE '^\s*rdc_tile\s' "$reference" || true)
box_pins=$(( input_bits * tiles ))
echo "eco-diff: $tiles tiles with $input_bits input pins each"

# Self-test
# One more gate of the ECO netlist is changed, outside the listed registers' logic.
cp "$candidate" "$WORK/eco.v"
if [[ -n $MUTANT_WITHIN ]]; then
  python3 tools/equiv_mutate.py "$WORK/eco.v" "$WORK/eco.v" --within "$MUTANT_WITHIN"
fi

libraries=$(echo "source $FLOW_LIB/kit.tcl; puts [kit_liberty_files SS]" | tclsh)
quoted=()
for library in $libraries; do
  quoted+=("'$library'")
done

# Runs
# The job names no mode, so registers are paired one to one by name and every pin of every
# flop, latch and clock gate is a compare point. The cut run gives the listed registers free
# next states in both netlists and must end EQUIVALENT. The diff run keeps them and must
# show a difference at exactly the listed registers' data pins.
prove() {
  local run=$1 golden=$2 revised=$3
  local folder=$WORK/$run
  mkdir -p "$folder/in"
  cp "$golden" "$folder/in/reference.v"
  cp "$revised" "$folder/in/eco.v"
  cp "$WORK/tile_box.v" "$folder/in/tile_box.v"
  {
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/tile_box.v']"
    echo "  - ['in/eco.v', 'in/tile_box.v']"
    echo "verilog_design1_top: 'rdc_top'"
    echo "verilog_design2_top: 'rdc_top'"
    echo "liberty_files: [$(IFS=,; echo "${quoted[*]}")]"
    echo "clock: ['clk', 'axi_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "max_reported_differences: 100000"
    echo "budget_wall_s: $BUDGET_S"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"

  local start status=0
  start=$(date +%s)
  (cd "$(realpath "$folder")" && $EQCHECK --config job.yaml > eqcheck.out 2>&1) || status=$?
  echo "$status" > "$folder/exit"
  echo "eco-diff: $run run, exit $status after $(( $(date +%s) - start )) s"
  grep -h "Verdict" "$folder/eqcheck.out" || tail -5 "$folder/eqcheck.out"
  python3 tools/eco_diff_report.py "$folder/report.json" --points "$POINTS" --run "$run" \
    --exit "$status" --box-pins "$box_pins" | tee "$folder/result.txt"
  return "${PIPESTATUS[0]}"
}

python3 tools/eco_diff_netlist.py cut "$reference" "$WORK/reference_cut.v" --top rdc_top --points "$POINTS"
python3 tools/eco_diff_netlist.py cut "$WORK/eco.v" "$WORK/eco_cut.v" --top rdc_top --points "$POINTS"

passed=1
prove cut "$WORK/reference_cut.v" "$WORK/eco_cut.v" || passed=0
prove diff "$reference" "$WORK/eco.v" || passed=0

if [[ -z $MUTANT_WITHIN ]]; then
  echo "eco-diff: $([[ $passed -eq 1 ]] && echo PASS || echo FAIL)"
  [[ $passed -eq 1 ]]
  exit
fi

# The self-test passes only on a real difference outside the list, not on a check that
# could not run.
caught=0
if [[ $passed -eq 0 && $(cat "$WORK/cut/exit") -eq 1 ]] && grep -q "DIFFERS, not allowed" "$WORK/cut/result.txt"; then
  caught=1
fi
echo "eco-diff self-test: $([[ $caught -eq 1 ]] && echo "PASS (the changed gate was found)" || echo FAIL)"
[[ $caught -eq 1 ]]
