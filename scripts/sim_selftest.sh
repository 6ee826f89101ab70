#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/sim_selftest.sh LAYOUT_NETLIST SYNTH_NETLIST" >&2
  exit 2
fi
scan_netlist=$1
synth_netlist=$2
scripts=$(dirname "$0")
work=build/sim/selftest
passed=0
failed=0

for netlist in "$scan_netlist" "$synth_netlist"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL sim selftest: $netlist is missing or empty"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "ok   $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# $1 label, $2 pass or fail, $3 a line the log must hold, then the make target and its variables
run_case() {
  local label=$1 want=$2 pattern=$3
  shift 3
  local target=$1
  mkdir -p "$work/$label"
  make --no-print-directory "$@" SIM_DIR="$work/$label" > "$work/$label.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$work/$label.log" | tail -n 1)
  if [ "$want" = pass ] && [ "$status" -eq 0 ] && [ -n "$summary" ]; then
    record pass "$target $label passes: $summary"
  elif [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -qE "$pattern" "$work/$label.log"; then
    record pass "$target $label fails: $(grep -E "$pattern" "$work/$label.log" | head -n 1)"
  else
    record fail "$target $label exits $status, see $work/$label.log"
  fi
}

# the real design passes
run_case scan_good pass "" scan-shift SCAN_NETLIST="$scan_netlist"
run_case xcheck_good pass "" xcheck XCHECK_NETLIST="$synth_netlist"

# a chain cut by a scan input tied low
python3 "$scripts/break_netlist.py" "$scan_netlist" "$work/si_tied.v" --tie-low @6000 SI
run_case si_tied fail '^FAIL chain' scan-shift SCAN_NETLIST="$work/si_tied.v"

# two chains crossed by swapped scan inputs
python3 "$scripts/break_netlist.py" "$scan_netlist" "$work/si_swapped.v" --swap @1000 @9000 SI
run_case si_swapped fail '^FAIL chain' scan-shift SCAN_NETLIST="$work/si_swapped.v"

# s_axil_rvalid without its reset
mkdir -p "$work/rtl"
rtl_copy=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  cp "$file" "$work/rtl/"
  rtl_copy+=("$work/rtl/$(basename "$file")")
done
python3 - "$work/rtl/control_regs.sv" <<'EOF'
import sys

path = sys.argv[1]
text = open(path).read()
reset = "    if (axil_reset)\n      s_axil_rvalid <= 1'b0;\n    else if"
if reset not in text:
    sys.exit(f"{path}: no reset of s_axil_rvalid to take away")
open(path, "w").write(text.replace(reset, "    if"))
EOF
if [ $? -eq 0 ]; then
  run_case rvalid_unreset fail '^FAIL rtl s_axil_rvalid' \
    xcheck-rtl XCHECK_RTL="${rtl_copy[*]}"
else
  record fail "rvalid_unreset: the RTL copy could not be made"
fi

# the AXI4-Lite reset register held inactive in the synthesized netlist
reset_register=$(grep -oE '\\u_axil_reset\.reset_q\S*' "$synth_netlist" | head -n 1)
if [ -n "$reset_register" ]; then
  python3 "$scripts/break_netlist.py" "$synth_netlist" "$work/reset_tied.v" \
    --tie-low "$reset_register" D
  run_case reset_tied fail '^FAIL netlist s_axil_(b|r)valid' \
    xcheck-netlist XCHECK_NETLIST="$work/reset_tied.v"
else
  record fail "reset_tied: no register u_axil_reset.reset_q in $synth_netlist"
fi

echo "sim-selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
