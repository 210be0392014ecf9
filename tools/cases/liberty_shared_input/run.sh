#!/bin/bash
# One AO32x1 with A2 and A3 on one net in each timer and in ngspice, from the repository root:
# tools/cases/liberty_shared_input/run.sh [OUT]
set -euo pipefail

case_dir=runs/liberty_shared_input
out=${1:-build/cases/liberty_shared_input}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_LIB=flow/lib
pdk=${PDK_ROOT:-/opt/pdk}/asap7
mkdir -p "$out"

# Timers
timer() {
  local name=$1 log=$out/$2.log
  shift 2
  if ! "$@" "$case_dir/case.tcl" > "$log" 2>&1 || [ "$(grep -c '^case: ' "$log")" -ne 4 ]; then
    echo "FAIL  $name: no result, see $log"
    exit 1
  fi
  printf '%-34s' "$name"
  awk '/^case: / { printf "  %8s", $4 } END { print "" }' "$log"
}

printf '%-34s  %8s  %8s  %8s  %8s\n' "timer, b to y in ps" "max rise" "max fall" "min rise" "min fall"
timer "sta" sta sta -no_init -no_splash -exit
timer "openroad" openroad openroad -no_init -no_splash -exit -threads 1
timer "laypnr, default" laypnr_default laypnr -no_splash -exit -threads 1
CASE_SETTINGS=tools/views_settings.tcl timer "laypnr, tools/views_settings.tcl" laypnr_settings \
  laypnr -no_splash -exit -threads 1

# Transistor level
# The kit's cell netlist names its FinFETs M and gives them a width, and ngspice's BSIM-CMG
# model wants N names and no width, so the cell is copied out with both changed.
awk '/^\* Design:/ { keep = ($3 == "AO32x1_ASAP7_75t_L") } keep' "$pdk/netlist/asap7sc7p5t_28_L.sp" \
  | sed -E -e 's/^M([0-9]+)/NM\1/' -e '/^NM/s/ W=[0-9.e-]+//' > "$out/ao32x1.sp"
ln -sf "$pdk/models/ngspice/7nm_SS.pm" "$out/7nm_SS.pm"
echo "osdi $pdk/models/osdi/bsimcmg.osdi" > "$out/.spiceinit"
cp "$case_dir/ao32x1_tied.sp" "$out/"
if ! (cd "$out" && ngspice -b ao32x1_tied.sp > ngspice.log 2>&1) || [ "$(grep -cE '^(rise|fall)_' "$out/ngspice.log")" -ne 18 ]; then
  echo "FAIL  ngspice: no result, see $out/ngspice.log"
  exit 1
fi
echo
printf '%-34s  %8s  %8s\n' "ngspice, B1 B2 and inputs switched" "rise" "fall"
for side in 00 01 10; do
  for inputs in tied a2 a3; do
    case $inputs in
      tied) name=tied$side label="A2 and A3" ;;
      a2) name=a2_$side label="A2 alone" ;;
      a3) name=a3_$side label="A3 alone" ;;
    esac
    printf '%-34s' "$side  $label"
    for edge in rise fall; do
      awk -v key="${edge}_$name" '$1 == key { printf "  %8.2f", $3 * 1e12 }' "$out/ngspice.log"
    done
    echo
  done
done
