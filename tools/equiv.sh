#!/usr/bin/env bash
# Proof of one level's last netlist against its RTL, run by equivalence.mk
set -euo pipefail

: "${DESIGN:?}" "${LEVEL_BUILD:?}" "${RTL_FILES:?}" "${CLOCKS:?}" "${WORK:?}"
BLACKBOX=${BLACKBOX:-}
JOB_LINES=${JOB_LINES:-}

rm -rf "$WORK"
mkdir -p "$WORK/in"

# Latest stage of the level
stage=
for name in 6_final 5_route 4_cts 3_place 2_floorplan 1_synth; do
  if [[ -e $LEVEL_BUILD/$name.v || -e $LEVEL_BUILD/$name.odb ]]; then
    stage=$name
    break
  fi
done
if [[ -z $stage ]]; then
  echo "$DESIGN: no netlist or database in $LEVEL_BUILD"
  exit 1
fi
echo "$stage" > "$WORK/stage"
echo "$DESIGN: proving stage $stage against the RTL"

# Netlist
# Stages 2 to 5 leave only a database, so their netlist is written here, without the cells
# that only fill rows.
if [[ -e $LEVEL_BUILD/$stage.v ]]; then
  cp "$LEVEL_BUILD/$stage.v" "$WORK/netlist.v"
else
  STAGE_DB=$LEVEL_BUILD/$stage.odb NETLIST=$WORK/netlist.v \
    $LAYPNR -exit -no_splash -threads "$THREADS" tools/equiv_netlist.tcl > "$WORK/netlist.log" 2>&1 \
    || { tail -20 "$WORK/netlist.log"; exit 1; }
fi

# Reference
# The RTL ties the scan outputs that the flow stitches later, and with scan_en held at 0 the
# chains are not seen, so scan_out is taken off the reference and off a copy of the netlist.
libraries=$(echo "source $FLOW_LIB/kit.tcl; puts [kit_liberty_files SS]" | tclsh)
options=()
for library in $libraries; do
  options+=(--lib "$library")
done
for module in $BLACKBOX; do
  options+=(--blackbox "$module")
done
$GATESYN ref --top "$DESIGN" --threads "$THREADS" "${options[@]}" -y "$RTL_DIR" +libext+.sv --remove-port scan_out \
  --findings "$WORK/in/ref.findings" -o "$WORK/in/ref.v" $RTL_FILES > "$WORK/ref.log" 2>&1 \
  || { tail -20 "$WORK/ref.log"; exit 1; }
grep -vE '^(wire|memory|module|file|box) ' "$WORK/in/ref.findings" | sed "s/^/$DESIGN: reference finding: /" || true

python3 tools/equiv_remove_ports.py "$WORK/netlist.v" "$WORK/in/net.v" --top "$DESIGN" --port scan_out

# Hints
# The stages of synthesis name the black boxes without defining them, and the checker then
# leaves them all out, so each copy gets the boxes' ports appended.
cp -rL "$LEVEL_BUILD/stages" "$WORK/in/stages"
if [[ -n $BLACKBOX ]]; then
  for file in "$WORK"/in/stages/*.v; do
    cat "$WORK/in/ref.v.boxes" >> "$file"
  done
fi

# Self-test
# One gate of the netlist is inverted, and the run passes only if the checker finds it.
expected=0
if [[ -n ${MUTANT:-} ]]; then
  python3 tools/equiv_mutate.py "$WORK/in/net.v" "$WORK/in/net.v"
  expected=1
fi

# Job
quoted=()
for library in $libraries; do
  quoted+=("'$library'")
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(IFS=,; echo "${quoted[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(sed "s/\([^ ]*\)/'\1'/g; s/ /, /g" <<< "$CLOCKS")]"
  echo "constants: {scan_en: 0}"
  if [[ -n $JOB_LINES ]]; then
    echo "$JOB_LINES"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $BUDGET_S"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$WORK/job.yaml"

# Proof
# The checker refuses inputs in its working folder and paths through a symbolic link, so it
# runs in the real path of the work folder and reads from in/ below it. Only exit 0 passes,
# since exit 2 (no answer) can hide a real fault or a spent budget.
cd "$(realpath "$WORK")"
start=$(date +%s)
status=0
$EQCHECK --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
if [[ -s report.json ]]; then
  python3 -c 'import json, sys; print("hints:", json.load(open(sys.argv[1])).get("hints", "")[:200])' report.json
fi
echo "$DESIGN: stage $stage, exit $status after $(( $(date +%s) - start )) s (pass on $expected)"
[[ $status -eq $expected ]]
