#!/usr/bin/env bash
set -uo pipefail

scripts=$(dirname "$0")
work=build/checks/def_splice_selftest
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
passed=0
failed=0

if [ ! -s "$tech_lef" ]; then
  echo "FAIL def_splice selftest: no technology LEF at $tech_lef"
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

# a small layout: two held nets with wiring, and a tie net that gains a load from the other tie net
write_layout() {
  cat > "$work/$1.def" <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 4 ;
    - tie_a TIELOx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tie_b TIELOx1_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - other INVx1_ASAP7_75t_R + PLACED ( 5076 4320 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 4320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 ) ;
END SPECIALNETS
NETS 4 ;
$2
END NETS
END DESIGN
EOF
}

held_nets='    - out ( other Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M2 ( 5130 4365 ) ( 19980 * )
      NEW M3 ( 19980 4365 ) VIA23_1_3_36_36 ;
    - mid ( load Y ) ( other A ) + USE SIGNAL
      + ROUTED M3 ( 5148 1161 ) ( * 4365 )
      NEW M2 ( 5148 1161 ) VIA23 ;'
edited_nets="$held_nets
    - tie_a_net ( tie_a L ) + USE SIGNAL ;
    - tie_b_net ( tie_b L ) ( load A ) + USE SIGNAL ;"
routed_nets="$held_nets
    - tie_a_net ( tie_a L ) + USE SIGNAL ;
    - tie_b_net ( tie_b L ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 5103 1125 ) ( 9099 * )
      NEW M1 ( 5103 1125 ) VIA12
      NEW M1 ( 9099 1125 ) VIA12 ;"
start_nets="$held_nets
    - tie_a_net ( tie_a L ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1107 1125 ) ( 5103 * ) ;
    - tie_b_net ( tie_b L ) + USE SIGNAL ;"

write_layout edited "$edited_nets"
write_layout routed "$routed_nets"
write_layout start "$start_nets"
printf 'tie_a_net\ntie_b_net\n' > "$work/nets.txt"

run_splice() {
  python3 "$scripts/def_splice.py" splice "$work/edited.def" "$1" "$work/nets.txt" "$work/out.def" \
    --lef "$tech_lef" > "$work/last.log" 2>&1
}

run_compare() {
  python3 "$scripts/def_splice.py" compare "$@" --lef "$tech_lef" > "$work/last.log" 2>&1
}

expect() {
  local wanted=$1 label=$2 status=$3
  local verdict
  verdict=$(tail -n 1 "$work/last.log")
  cp "$work/last.log" "$work/$label.log"
  if { [ "$wanted" = pass ] && [ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]; } ||
     { [ "$wanted" = fail ] && [ "$status" -ne 0 ] && [[ "$verdict" == FAIL* ]]; }; then
    record pass "$label: $verdict"
  else
    record fail "$label exits $status: $verdict"
  fi
}

# the splice of a good route, and the result against the layout before the edit
run_splice "$work/routed.def"
expect pass splice $?
cp "$work/out.def" "$work/good.def"
run_compare "$work/start.def" "$work/good.def" "$work/nets.txt"
expect pass against_start $?
if [ "$(grep -c '^ *+ ROUTED M2 ( 5103 1125 ) ( 9099 \* )$' "$work/good.def")" -ne 1 ]; then
  record fail "the spliced layout lacks the routed wire of tie_b_net"
fi

# a changed copy of the spliced layout must fail against the edited one
broken() {
  local label=$1
  shift
  sed "$@" "$work/good.def" > "$work/$label.def"
  if cmp -s "$work/good.def" "$work/$label.def"; then
    record fail "the $label edit changed nothing"
    return
  fi
  run_compare "$work/edited.def" "$work/$label.def" "$work/nets.txt" --edited
  expect fail "$label" $?
}

broken held_wire 's/( 5130 4365 ) ( 19980 \* )/( 5130 4365 ) ( 19944 * )/'
broken component_moved 's/load INVx1_ASAP7_75t_R + PLACED ( 5076 1080 )/load INVx1_ASAP7_75t_R + PLACED ( 5130 1080 )/'
broken special_net 's/FOLLOWPIN ( 0 1080 ) ( 20000 1080 )/FOLLOWPIN ( 0 1080 ) ( 19000 1080 )/'
broken pin_moved 's/PLACED ( 20000 4320 ) N/PLACED ( 20000 4860 ) N/'
broken connection 's/( tie_b L ) ( load A )/( tie_b L ) ( other A )/'
broken unrouted -e '/ROUTED M2 ( 5103 1125 )/,/VIA12 ;/d' \
  -e 's/^\(    - tie_b_net .*\) + USE SIGNAL$/\1 + USE SIGNAL ;/'
broken wiring_unread 's/NEW M1 ( 9099 1125 ) VIA12/NEW M1 ( 9099 1125 ) VIA99/'

# the splice refuses a route with other connections or with a via that the layout lacks
sed 's/( tie_b L ) ( load A ) + USE SIGNAL$/( tie_b L ) + USE SIGNAL/' "$work/routed.def" \
  > "$work/routed_connections.def"
run_splice "$work/routed_connections.def"
expect fail routed_connections $?
new_via='    - via_new + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -9 ) ( 9 9 ) ;'
sed "s/NEW M1 ( 9099 1125 ) VIA12/NEW M1 ( 9099 1125 ) via_new/; s/^VIAS 1 ;/VIAS 2 ;\n$new_via/" \
  "$work/routed.def" > "$work/routed_new_via.def"
run_splice "$work/routed_new_via.def"
expect fail routed_new_via $?

echo "def_splice selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
