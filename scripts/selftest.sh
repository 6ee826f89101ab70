#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/selftest.sh PLACED.def [SETTINGS.tcl]" >&2
  exit 2
fi
good_def=$1
good_settings=${2:-flow/settings.tcl}
scripts=$(dirname "$0")
work=build/checks/selftest
passed=0
failed=0

if [ ! -s "$good_def" ] || [ ! -s "$good_settings" ]; then
  echo "FAIL selftest: $good_def or $good_settings is missing or empty"
  exit 2
fi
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

run_check() {
  local check=$1
  shift
  python3 "$scripts/$check.py" "$@" > "$work/last.log" 2>&1
}

# every check passes on the good input
for check in vt_share banned_cells cell_count; do
  if run_check "$check" "$good_def"; then
    record pass "$check passes on $good_def"
  else
    record fail "$check fails on $good_def: $(tail -n 1 "$work/last.log")"
  fi
done
if run_check floorplan_check "$good_def" --settings "$good_settings"; then
  record pass "floorplan_check passes on $good_def"
else
  record fail "floorplan_check fails on $good_def: $(tail -n 1 "$work/last.log")"
fi

# a broken copy must fail with exit 1 and name what broke
expect_failure() {
  local label=$1 pattern=$2 check=$3
  shift 3
  run_check "$check" "$@"
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/last.log")
  cp "$work/last.log" "$work/$label.log"
  if [ "$status" -eq 1 ] && [[ "$verdict" == FAIL*"$pattern"* ]]; then
    record pass "$check fails on $label: $verdict"
  else
    record fail "$check on $label exits $status: $verdict"
  fi
}

def_edit() {
  awk -v mode="$1" '
    /^DIEAREA/ { die_x1 = $3; die_y1 = $4; die_x2 = $7; die_y2 = $8 }
    /^ROW / && core_x == "" { core_x = $4; core_y = $5 }
    /^[A-Z]+ [0-9]+ ;/ { section = $1 }
    /^END / { section = "" }
    mode == "slvt" && section == "COMPONENTS" { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") }
    mode == "banned" && /^COMPONENTS / {
      print "COMPONENTS " ($2 + 1) " ;"
      print "    - selftest_banned XOR2x1_ASAP7_75t_R + PLACED ( " core_x " " core_y " ) N ;"
      next
    }
    mode == "unplaced" && section == "COMPONENTS" && !done && /(PLACED|FIXED) \(/ {
      sub(/(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "UNPLACED")
      done = 1
    }
    mode == "pin_north" && section == "PINS" && /^ *- s_axis_/ && !done { target = 1 }
    mode == "pin_north" && target && /(PLACED|FIXED) \(/ {
      sub(/\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "( " int((die_x1 + die_x2) / 2) " " die_y2 " ) S")
      target = 0
      done = 1
    }
    (mode == "fifo_rotated" || mode == "fifo_west") && section == "COMPONENTS" && / fakeram7_64x256 / && !done { target = 1 }
    mode == "fifo_rotated" && target && /(PLACED|FIXED) \(/ {
      sub(/\) [A-Z]+ ;/, ") S ;")
      target = 0
      done = 1
    }
    mode == "fifo_west" && target && /(PLACED|FIXED) \(/ {
      match($0, /\( -?[0-9]+ /)
      $0 = substr($0, 1, RSTART - 1) "( " core_x " " substr($0, RSTART + RLENGTH)
      target = 0
      done = 1
    }
    mode == "chain_cut" && section == "NETS" && !done && match($0, /\( [^ ]+ SI \)/) {
      $0 = substr($0, 1, RSTART - 1) substr($0, RSTART + RLENGTH)
      done = 1
    }
    mode == "moved" && section == "COMPONENTS" && /PLACED \(/ && ++placed % 5 == 0 {
      match($0, /\( -?[0-9]+ /)
      $0 = substr($0, 1, RSTART - 1) "( " (substr($0, RSTART + 2, RLENGTH - 3) + 54) " " substr($0, RSTART + RLENGTH)
    }
    mode == "outline" && /^DIEAREA/ {
      $0 = "DIEAREA ( " die_x1 " " die_y1 " ) ( " die_x2 " " int(die_y2 * 1.1) " ) ;"
    }
    { print }
  ' "$good_def" > "$work/$1.def"
  if cmp -s "$good_def" "$work/$1.def"; then
    echo "FAIL selftest: the $1 edit changed nothing in $good_def"
    failed=$((failed + 1))
  fi
}

settings_edit() {
  sed -E "s/^set $2 .*/set $2 $3/" "$good_settings" > "$work/$1.tcl"
  if cmp -s "$good_settings" "$work/$1.tcl"; then
    echo "FAIL selftest: $good_settings has no 'set $2' to change"
    failed=$((failed + 1))
  fi
}

def_edit slvt
expect_failure slvt vt_share vt_share "$work/slvt.def"

def_edit banned
expect_failure banned banned_cells banned_cells "$work/banned.def"

def_edit unplaced
expect_failure unplaced cell_count cell_count "$work/unplaced.def"

def_edit outline
expect_failure outline outline floorplan_check "$work/outline.def" --settings "$good_settings"

settings_edit utilization utilization 0.60
expect_failure utilization utilization floorplan_check "$good_def" --settings "$work/utilization.tcl"

def_edit fifo_west
expect_failure fifo_west keepouts floorplan_check "$work/fifo_west.def" --settings "$good_settings"

def_edit pin_north
expect_failure pin_north pins floorplan_check "$work/pin_north.def" --settings "$good_settings"

def_edit fifo_rotated
expect_failure fifo_rotated macro_orientation floorplan_check "$work/fifo_rotated.def" --settings "$good_settings"

def_edit chain_cut
expect_failure chain_cut scan_chains floorplan_check "$work/chain_cut.def" --settings "$good_settings"

settings_edit top_layer signal_layers M2-M9
expect_failure top_layer routing_layers floorplan_check "$good_def" --settings "$work/top_layer.tcl"

# the eco's changed-instance report: none between a layout and itself, and a fifth of the
# instances moved by one site is over the limit
if run_check eco_changes "$good_def" "$good_def" --limit 12; then
  record pass "eco_changes passes on $good_def against itself"
else
  record fail "eco_changes fails on $good_def against itself: $(tail -n 1 "$work/last.log")"
fi
def_edit moved
expect_failure moved eco_changes eco_changes "$good_def" "$work/moved.def" --limit 12

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
