#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: scripts/spares_selftest.sh TAPEOUT.def [SETTINGS.tcl]" >&2
  exit 2
fi
good_def=$1
good_settings=${2:-flow/settings.tcl}
scripts=$(dirname "$0")
work=build/checks/spares_selftest
passed=0
failed=0

if [ ! -s "$good_def" ] || [ ! -s "$good_settings" ]; then
  echo "FAIL spares_selftest: $good_def or $good_settings is missing or empty"
  exit 2
fi
if ! grep -q '^ *- spare_[a-z]*[0-9]*_flop_[0-9]* ' "$good_def"; then
  echo "FAIL spares_selftest: $good_def holds no spare flop"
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
  python3 "$scripts/floorplan_check.py" "$@" --settings "$good_settings" > "$work/last.log" 2>&1
}

# every edit works on the first spare flop of the layout and on its group
spare_edit() {
  awk -v mode="$1" '
    FNR == 1 { pass++ }
    function cut(text, piece,    at) {
      at = index(text, piece)
      if (at == 0) return text
      return substr(text, 1, at - 1) substr(text, at + length(piece))
    }
    function join_net(text, net, piece,    head) {
      head = "    - " net " "
      if (index(text, head) != 1) return text
      return head piece " " substr(text, length(head) + 1)
    }
    pass == 1 {
      if (flop == "" && $1 == "-" && $2 ~ /^spare_[a-z]+[0-9]+_flop_[0-9]+$/) {
        flop = $2
        group = flop
        sub(/_flop_[0-9]+$/, "", group)
      }
      if ($1 == "-") current = $2
      if (group != "" && index($0, "( " group "_tielo_0 L )")) tie = current
      if (flop != "" && index($0, "( " flop " SI )")) chain = current
      next
    }
    FNR == 1 && (tie == "" || chain == "") {
      print "no tie net or chain net for " flop > "/dev/stderr"
      exit 1
    }
    mode == "se_tied" {
      $0 = cut($0, "( " flop " SE )")
      $0 = join_net($0, tie, "( " flop " SE )")
    }
    mode == "clk_open" { $0 = cut($0, "( " flop " CLK )") }
    mode == "kind_missing" && /^COMPONENTS [0-9]+ ;/ { $0 = "COMPONENTS " ($2 - 1) " ;" }
    mode == "kind_missing" && $1 == "-" && $2 == group "_buf4_0" { next }
    mode == "kind_missing" { gsub("\\( " group "_buf4_0 [A-Za-z0-9]+ \\)", "") }
    mode == "input_off_tie" {
      $0 = cut($0, "( " group "_nand2_0 A )")
      $0 = join_net($0, chain, "( " group "_nand2_0 A )")
    }
    mode == "banned" && $1 == "-" && $2 == group "_nand2_1" { sub(/ NAND2xp5_ASAP7_75t_R /, " XOR2x1_ASAP7_75t_R ") }
    mode == "no_spares" { gsub(/spare_/, "extra_") }
    { print }
    END { if (pass == 2) print flop, group > "'"$work/$1.names"'" }
  ' "$good_def" "$good_def" > "$work/$1.def" || { echo "FAIL spares_selftest: the $1 edit stopped"; exit 2; }
  if cmp -s "$good_def" "$work/$1.def"; then
    echo "FAIL spares_selftest: the $1 edit changed nothing in $good_def"
    failed=$((failed + 1))
  fi
  read -r flop group < "$work/$1.names"
}

# a broken copy must fail with exit 1, with a FAIL line of the item that names what broke
expect_failure() {
  local label=$1 item=$2 detail=$3
  shift 3
  run_check "$@"
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/last.log")
  cp "$work/last.log" "$work/$label.log"
  if [ "$status" -eq 1 ] && [[ "$verdict" == "FAIL floorplan_check:"*"$item"* ]] && \
     grep -qF "FAIL $item: $detail" "$work/$label.log"; then
    record pass "floorplan_check fails on $label: $(grep -m 1 -F "FAIL $item: $detail" "$work/$label.log" | sed 's/^ *//')"
  else
    record fail "floorplan_check on $label exits $status without 'FAIL $item: $detail': $verdict"
  fi
}

if run_check "$good_def" --spares; then
  record pass "floorplan_check --spares passes on $good_def"
else
  record fail "floorplan_check --spares fails on $good_def: $(tail -n 1 "$work/last.log")"
fi
cp "$work/last.log" "$work/good.log"

spare_edit se_tied
expect_failure se_tied spare_flops "$flop SE is on" "$work/se_tied.def" --spares

spare_edit clk_open
expect_failure clk_open spare_flops "$flop CLK is not connected" "$work/clk_open.def" --spares

spare_edit kind_missing
expect_failure kind_missing spare_groups "group ${group#spare_} holds 0 buf4 cells" "$work/kind_missing.def" --spares

spare_edit input_off_tie
expect_failure input_off_tie spare_ties "${group}_nand2_0 A on" "$work/input_off_tie.def" --spares

# the metal revision's mode reports the same input as a spare in use
if run_check "$work/input_off_tie.def" --spares-used && grep -q "^  used ${group}_nand2_0: A on" "$work/last.log"; then
  record pass "floorplan_check --spares-used passes on input_off_tie and lists ${group}_nand2_0 in use"
else
  record fail "floorplan_check --spares-used on input_off_tie: $(tail -n 1 "$work/last.log")"
fi
cp "$work/last.log" "$work/input_off_tie_used.log"

spare_edit banned
expect_failure banned spare_groups "${group}_nand2_1 is a XOR2x1_ASAP7_75t_R, which the kit update bans" \
  "$work/banned.def" --spares

spare_edit no_spares
expect_failure no_spares spare_groups "no spare cells" "$work/no_spares.def" --spares

echo "spares_selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
