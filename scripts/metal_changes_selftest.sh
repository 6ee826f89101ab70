#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/metal_changes_selftest.sh TAPEOUT.def" >&2
  exit 2
fi
good_def=$1
scripts=$(dirname "$0")
work=build/checks/metal_changes_selftest
passed=0
failed=0

if [ ! -s "$good_def" ]; then
  echo "FAIL metal_changes_selftest: $good_def is missing or empty"
  exit 2
fi
if ! grep -q '^ *- spare_[a-z]*[0-9]*_nand2_0 ' "$good_def"; then
  echo "FAIL metal_changes_selftest: $good_def holds no spare nand2"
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

# moved: the first placed cell one site to the east. rewired: input A of the first spare nand2
# moved from its tie net to the net on the group's first flop's SI, with a via from M5 to M6
# added to that net
metal_edit() {
  awk -v mode="$1" '
    FNR == 1 { pass++ }
    pass == 1 {
      if (site == "" && $1 == "ROW" && $11 == "STEP") site = $12
      if (gate == "" && $1 == "-" && $2 ~ /^spare_[a-z]+[0-9]+_nand2_0$/) {
        gate = $2
        group = gate
        sub(/_nand2_0$/, "", group)
      }
      if ($1 == "-") current = $2
      if (gate != "" && index($0, "( " gate " A )")) tie = current
      if (group != "" && index($0, "( " group "_flop_0 SI )")) chain = current
      next
    }
    FNR == 1 && (site == "" || tie == "" || chain == "") {
      print "no site, tie net or chain net in the layout" > "/dev/stderr"
      exit 1
    }
    mode == "moved" && !done && $1 == "-" && match($0, /\+ PLACED \( -?[0-9]+ /) {
      x = substr($0, RSTART + 11, RLENGTH - 12)
      $0 = substr($0, 1, RSTART - 1) "+ PLACED ( " (x + site) " " substr($0, RSTART + RLENGTH)
      done = 1
      print $2 > "'"$work/$1.names"'"
    }
    mode == "rewired" && $1 == "-" { current = $2 }
    mode == "rewired" && index($0, "( " gate " A )") {
      at = index($0, "( " gate " A )")
      $0 = substr($0, 1, at - 1) substr($0, at + length("( " gate " A )"))
    }
    mode == "rewired" && $1 == "-" && $2 == chain { sub(/^    - [^ ]+ /, "&( " gate " A ) ") }
    mode == "rewired" && current == chain && !done && $1 == "+" && $2 == "ROUTED" && $4 == "(" {
      print
      $0 = "      NEW M5 ( " $5 " " $6 " ) VIA56"
      done = 1
      print gate, tie, chain > "'"$work/$1.names"'"
    }
    { print }
  ' "$good_def" "$good_def" > "$work/$1.def" || { echo "FAIL metal_changes_selftest: the $1 edit stopped"; exit 2; }
  if cmp -s "$good_def" "$work/$1.def" || [ ! -s "$work/$1.names" ]; then
    echo "FAIL metal_changes_selftest: the $1 edit changed nothing in $good_def"
    failed=$((failed + 1))
  fi
}

# a cell one site away fails, and nothing else is reported as changed
metal_edit moved
read -r moved < "$work/moved.names"
python3 "$scripts/metal_changes.py" "$good_def" "$work/moved.def" > "$work/moved.log" 2>&1
status=$?
if [ "$status" -eq 1 ] && grep -qF "FAIL components: ${moved//\\/} is " "$work/moved.log" && \
   grep -q "^FAIL metal_changes: components; nets changed 0, special nets changed 0, masks changed none, cells rewired 0$" \
     "$work/moved.log"; then
  record pass "metal_changes fails on moved: $(grep -m 1 'FAIL components:' "$work/moved.log" | sed 's/^ *//')"
else
  record fail "metal_changes on moved exits $status: $(tail -n 1 "$work/moved.log")"
fi

# a spare input on another net, with a via added there, passes with those changes counted
metal_edit rewired
read -r gate tie chain < "$work/rewired.names"
gate=${gate//\\/}
tie=${tie//\\/}
chain=${chain//\\/}
python3 "$scripts/metal_changes.py" "$good_def" "$work/rewired.def" > "$work/rewired.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && \
   grep -qF "  net $chain: pins, wiring on M5 M6 V5" "$work/rewired.log" && \
   grep -qF "  net $tie: pins, wiring unchanged" "$work/rewired.log" && \
   grep -qF "nets changed: 2 of " "$work/rewired.log" && \
   grep -F "  used $gate (" "$work/rewired.log" | grep -qF "): A moves from $tie to $chain" && \
   grep -q "^PASS metal_changes: .*, masks changed M5 M6 V5, cells rewired 1$" "$work/rewired.log"; then
  record pass "metal_changes passes on rewired: $(tail -n 1 "$work/rewired.log")"
else
  record fail "metal_changes on rewired exits $status without the changes made: $(tail -n 1 "$work/rewired.log")"
fi

echo "metal_changes_selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
