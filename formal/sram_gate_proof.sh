#!/usr/bin/env bash
# exit status: 0 proved equal, 1 a port differs (counterexample written), 2 undecided or error
#
# slice6/sram_gate.patch puts a clock gate in front of the clock of every macro in sram_window
# and sram_descriptor, enabled by the macro's own chip enable. Each patched wrapper is proved
# equal to the release's wrapper, with the macro models inside both copies, by these claims:
#   W1 sram_window: from a state in which both copies hold the same macro contents and output
#      registers, and with the same inputs, read_data and that state are equal in both copies
#      at every cycle
#   D1 the same for sram_descriptor
#   G  a register on the gated clock of clock_gate, with the enable from a port that may change
#      at any time and test_enable at 0, holds the same value at every cycle as a register on
#      clk that loads under the same enable
# W1 and D1 are proved unbounded by k-induction at depth 1, because equal state is itself the
# invariant. They are proved on copies in which formal/macro_enable.pl has removed the gates and
# clocks each macro from clk under its gate's enable, through a copy of the model in which every
# always_ff block is taken under that enable. G is the multiclock check of formal/gate_check.sv
# on the gate cell as a latch and an AND (formal/icg_cell.sv), with the enable and test_enable
# tied as the wrappers tie them. Every register of the models (memory words and rd_out) is
# loaded on its clock edge with a value of the model's inputs and state at that edge, and the
# free data of the check stands for any such value, so G gives that each gated macro acts
# exactly as its enabled copy. With W1 and D1 the gated wrappers therefore equal the release's
# wrappers at every cycle. Only the wrappers change, so by induction over the cycles the rest of
# the derivative sees the same read data and drives the same wrapper inputs, and the derivative
# with the patch equals the one without it from reset, provided both start with the same macro
# contents. A cover run on each miter shows a write, a cycle with the gate closed and a read of
# the written word, so the start assumption does not make the claims vacuous.
#
# Limits: both copies must start in the same state, because the macros have no reset and
# their contents at power-up are unknown. The rewrite from gate to enable is covered by the
# one-cell multiclock check and the rewrite script's own counts only, and the gated wrappers
# were not run on two clocks as a whole. The proofs have no delays, so the gate's setup from
# the enable and the skew it adds to the macro clock pins are left to timing sign-off. The
# macro models stand for the macros, whose function is not checked here.
set -uo pipefail

usage() {
  echo "usage: formal/sram_gate_proof.sh [patch | wrong] [OUT_DIR]" >&2
  exit 2
}

variant=${1:-patch}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/sram_gate_proof/$variant}
ports_depth=${PORTS_DEPTH:-8}
task_timeout=${TASK_TIMEOUT:-1200}

# the wrong variant gates the descriptor macro by its write enable, so reads lose their edge
case $variant in
  patch) from=""; to="" ;;
  wrong) from="^+    .enable(ce),"; to="+    .enable(we)," ;;
  *) usage ;;
esac

for tool in sby yosys yosys-smtbmc yices-smt2 z3 perl patch timeout; do
  command -v "$tool" > /dev/null || { echo "UNDECIDED: $tool is not on PATH"; exit 2; }
done

rm -rf "$out"
mkdir -p "$out/rtl"
cd "$out" || exit 2
out=$(pwd)

# patched copies of the wrappers
cp "$root/slice6/sram_gate.patch" sram_gate.patch || exit 2
if [ -n "$from" ]; then
  sed "s/$from/$to/" "$root/slice6/sram_gate.patch" > sram_gate.patch
  diff "$root/slice6/sram_gate.patch" sram_gate.patch > variant.diff
  changed=$(grep -c '^>' variant.diff)
  if [ "$changed" -ne 1 ]; then
    echo "UNDECIDED: the variant $variant changed $changed lines of slice6/sram_gate.patch, not 1"
    exit 2
  fi
fi

cp "$root/rtl/sram_window.sv" "$root/rtl/sram_descriptor.sv" rtl/ || exit 2
patch -p1 -s --batch -d "$out" -i "$out/sram_gate.patch" ||
  { echo "UNDECIDED: slice6/sram_gate.patch does not apply to the wrappers alone"; exit 2; }

# clock-enable copies of the patched wrappers and their models
for wrapper in window descriptor; do
  perl "$root/formal/macro_enable.pl" < "rtl/sram_$wrapper.sv" |
    sed "s/^module sram_$wrapper (/module sram_${wrapper}_gated (/" > "${wrapper}_gated.sv"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^module sram_${wrapper}_gated (" "${wrapper}_gated.sv"; then
    echo "UNDECIDED: the clock gates of the patched sram_$wrapper could not be turned into enables"
    exit 2
  fi
done
for model in fakeram7_64x256 fakeram7_128x64; do
  perl "$root/formal/macro_enable.pl" --model < "$root/models/$model.sv" > "${model}_enabled.sv" ||
    { echo "UNDECIDED: models/$model.sv could not be given a clock enable"; exit 2; }
done

window_files="sram_miter.sv sram_window.sv window_gated.sv fakeram7_64x256.sv fakeram7_64x256_enabled.sv"
descriptor_files="sram_miter.sv sram_descriptor.sv descriptor_gated.sv fakeram7_128x64.sv fakeram7_128x64_enabled.sv"

# the miters run on z3, because yices had not finished the window's induction step after 20
# minutes, where z3 takes under a second
cat > proof.sby << EOF
[tasks]
window_claims window claims
descriptor_claims descriptor claims
window_witness window witness
descriptor_witness descriptor witness
window_ports window ports
descriptor_ports descriptor ports
gate

[options]
claims: mode prove
claims: depth 1
witness: mode cover
witness: depth 4
ports: mode bmc
ports: depth $ports_depth
gate: mode prove
gate: depth 6
gate: multiclock on

[engines]
gate: smtbmc yices
~gate: smtbmc z3

[script]
window_claims: read_slang --top window_miter $window_files
window_witness: read_slang -D WITNESS --top window_miter $window_files
window_ports: read_slang -D PORTS --top window_miter $window_files
descriptor_claims: read_slang --top descriptor_miter $descriptor_files
descriptor_witness: read_slang -D WITNESS --top descriptor_miter $descriptor_files
descriptor_ports: read_slang -D PORTS --top descriptor_miter $descriptor_files
window: prep -top window_miter
descriptor: prep -top descriptor_miter
~gate: memory_map
~gate: select -assert-none t:\$mem_v2
~gate: opt -fast
gate: read_slang --top gate_use gate_use.sv gate_check.sv icg_cell.sv clock_gate.sv
gate: prep -top gate_use

[file gate_use.sv]
// the wrappers' gates: enable from a port, test_enable at 0
module gate_use (
  input logic       clk,
  input logic       enable,
  input logic [3:0] data
);

  gate_check u_check (
    .clk(clk),
    .enable_input(enable),
    .enable_registered(1'b0),
    .scan_en(1'b0),
    .data(data)
  );

endmodule

[files]
$root/formal/sram_miter.sv
$root/formal/gate_check.sv
$root/formal/icg_cell.sv
$root/rtl/clock_gate.sv
$root/rtl/sram_window.sv
$root/rtl/sram_descriptor.sv
$root/models/fakeram7_64x256.sv
$root/models/fakeram7_128x64.sv
window_gated.sv
descriptor_gated.sv
fakeram7_64x256_enabled.sv
fakeram7_128x64_enabled.sv
EOF

run_task() {
  local start verdict
  start=$(date +%s)
  timeout "$task_timeout" sby -f proof.sby "$1" > "$1.log" 2>&1
  verdict=$(grep -o 'DONE ([A-Z]*' "$1.log" | tail -n 1 | cut -c7-)
  echo "$1: ${verdict:-TIMEOUT} in $(( $(date +%s) - start )) s" | tee -a summary.txt
  [ "$verdict" = "$2" ]
}

echo "variant $variant:" > summary.txt
[ -f variant.diff ] && sed 's/^/  /' variant.diff >> summary.txt
cat summary.txt

# W1 and D1
proved=1
failed=()
for wrapper in window descriptor; do
  run_task "${wrapper}_claims" PASS || { proved=0; failed+=("$wrapper"); }
done

if [ "$proved" -eq 1 ]; then
  run_task gate PASS || proved=0
  run_task window_witness PASS || proved=0
  run_task descriptor_witness PASS || proved=0
  if [ "$proved" -eq 1 ]; then
    echo "EQUAL: read_data of sram_window and sram_descriptor with gated macro clocks equals the" \
      "release's at every cycle from the same state (unbounded, k-induction, with the gate check)" |
      tee -a summary.txt
    exit 0
  fi
  echo "UNDECIDED: W1 and D1 hold, but the gate check or a witness did not pass" | tee -a summary.txt
  exit 2
fi

# a real difference at read_data from the same state
differs=0
for wrapper in "${failed[@]}"; do
  if run_task "${wrapper}_ports" FAIL; then
    differs=1
    grep -m 1 'Assert failed in' "${wrapper}_ports.log" |
      sed "s/.*Assert failed in/read_data of sram_$wrapper differs:/" | tee -a summary.txt
    grep -m 1 'failed assertion' "${wrapper}_ports.log" | sed 's/.* step /at step /' | tee -a summary.txt
    echo "  counterexample in $out/proof_${wrapper}_ports/engine_0/trace.vcd" | tee -a summary.txt
  fi
done
if [ "$differs" -eq 1 ]; then
  echo "NOT EQUAL: the $variant variant changes read_data" | tee -a summary.txt
  exit 1
fi
echo "UNDECIDED: ${failed[*]} not proved, and no read_data difference within $ports_depth cycles" |
  tee -a summary.txt
exit 2
