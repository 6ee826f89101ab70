#!/usr/bin/env bash
# exit status: 0 proved equal, 1 a port differs (counterexample written), 2 undecided or error
#
# The proof is compositional, because a miter that holds the bank contents of both copies
# does not get past its first steps. Both copies of ingress_fifo run with their window banks
# cut away, the read data shared, and these claims are proved unbounded by k-induction:
#   C1 every output is equal in both copies at every cycle
#   C2 the ports of bank A are equal
#   C3 the ports of bank B are equal, except in cycles where the mutant copy writes bank B
#      and the reference neither writes nor reads it
#   C4 such cycles occur only while reset is asserted or in the first cycle after its
#      release, and the reference writes no bank in them
# The read rule is proved on the reference alone: it never reads a bank B entry that it has
# not written since the last reset.
#
# Together they give equal outputs with the banks in place, by induction over the cycles.
# While every read so far returned the same data to both copies, the two copies are a trace of
# the cut miter, so C1 to C4 hold up to now. Bank A sees the same ports in both copies (C2),
# so its contents and reads are equal. Let the reference read bank B entry e in cycle t, and
# let r be the last cycle before t with reset asserted. The read rule gives a cycle w, with
# r < w < t, in which the reference writes e. Cycle w is not one of the cycles of C3, by C4,
# and no cycle after w up to t is one either, because after r only cycle r + 1 can be. So
# both copies write the same data into e in cycle w and make the same writes from then to t,
# and e holds the same data in both when it is read. The mutant reads the same entry in that
# cycle (C3). In a cycle of C3 the mutant writes, so the bank model holds its read data in both
# copies. If reset was not asserted before t, C4 leaves no cycle of C3 before t, and the
# bank B ports have been equal throughout. So the next read data
# are equal as well, and every output of ingress_fifo is equal at every cycle. The argument
# assumes that both copies start in the same state, bank contents included, and that scan_en
# is 0. It assumes nothing about the length of reset, so it holds for any reset that
# reset_sync gives.
#
# The copies under proof come from clock_enable.pl, which clocks the registers of each clock
# gate from clk under the gate's enable or scan_en, so the proofs run on a single clock. A
# multiclock check proves this on one gate cell with the kit's latch and AND, with an enable
# from a register on clk and from a port that may change at any time. The same check of the
# whole ingress_fifo, gated against enabled, was tried and did not finish, so the text
# transformation itself is checked only by the script's own counts.
set -uo pipefail

usage() {
  echo "usage: formal/mutant_proof.sh [hold_b_reset | hold_b_drain] [OUT_DIR]" >&2
  exit 2
}

mutant=${1:-hold_b_reset}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/mutant_proof/$mutant}
ports_depth=${PORTS_DEPTH:-24}
task_timeout=${TASK_TIMEOUT:-1200}

# mutations of rtl/ingress_fifo.sv, each on exactly one line
case $mutant in
  hold_b_reset) from="hold_b_valid <= 1'b0;"; to="hold_b_valid <= 1'b1;" ;;
  hold_b_drain) from="(hold_b_valid \&\& !bank_b_free)"; to="(hold_b_valid)" ;;
  *) usage ;;
esac

for tool in sby yosys yosys-smtbmc yices-smt2 perl timeout; do
  command -v "$tool" > /dev/null || { echo "UNDECIDED: $tool is not on PATH"; exit 2; }
done

rm -rf "$out"
mkdir -p "$out"
cd "$out" || exit 2
out=$(pwd)

# clock-enable copies of the rtl
perl "$root/formal/clock_enable.pl" < "$root/rtl/ingress_fifo.sv" > reference.sv ||
  { echo "UNDECIDED: the clock gates of rtl/ingress_fifo.sv could not be turned into enables"; exit 2; }
sed -e 's/^module ingress_fifo (/module ingress_fifo_mutant (/' -e "s/$from/$to/" reference.sv > mutant.sv

sed 's/^module ingress_fifo_mutant (/module ingress_fifo (/' mutant.sv | diff reference.sv - > mutation.diff
changed=$(grep -c '^>' mutation.diff)
if [ "$changed" -ne 1 ]; then
  echo "UNDECIDED: the mutation $mutant changed $changed lines of rtl/ingress_fifo.sv, not 1"
  exit 2
fi

cut_read="--blackboxed-module sram_window --top"
cat > proof.sby << EOF
[tasks]
claims
reads
gate
witness
ports

[options]
claims: mode prove
claims: depth 1
reads: mode prove
reads: depth 2
gate: mode prove
gate: depth 6
gate: multiclock on
witness: mode cover
witness: depth 4
ports: mode bmc
ports: depth $ports_depth

[engines]
smtbmc yices

[script]
claims: read_slang $cut_read ingress_miter ingress_miter.sv sram_cut.sv reference.sv mutant.sv
witness: read_slang -D WITNESS $cut_read ingress_miter ingress_miter.sv sram_cut.sv reference.sv mutant.sv
ports: read_slang -D PORTS $cut_read ingress_miter ingress_miter.sv sram_cut.sv reference.sv mutant.sv
reads: read_slang -D READ_RULE $cut_read ingress_miter ingress_miter.sv sram_cut.sv reference.sv
gate: read_slang --top gate_check gate_check.sv icg_cell.sv clock_gate.sv
gate: prep -top gate_check
~gate: read_verilog -formal -sv -overwrite sram_cut.sv
~gate: hierarchy -top ingress_miter
~gate: flatten
reads: select -assert-count 2 t:\$anyseq
claims: select -assert-count 4 t:\$anyseq
witness: select -assert-count 4 t:\$anyseq
ports: select -assert-count 4 t:\$anyseq
~gate: prep -top ingress_miter
~gate: memory_map
~gate: opt -fast

[files]
$root/formal/ingress_miter.sv
$root/formal/gate_check.sv
$root/formal/fifo_state.svh
$root/formal/icg_cell.sv
$root/formal/sram_cut.sv
$root/rtl/clock_gate.sv
reference.sv
mutant.sv
EOF

run_task() {
  local start verdict
  start=$(date +%s)
  timeout "$task_timeout" sby -f proof.sby "$1" > "$1.log" 2>&1
  verdict=$(grep -o 'DONE ([A-Z]*' "$1.log" | tail -n 1 | cut -c7-)
  echo "$1: ${verdict:-TIMEOUT} in $(( $(date +%s) - start )) s" | tee -a summary.txt
  [ "$verdict" = "$2" ]
}

echo "mutation $mutant:" > summary.txt
sed 's/^/  /' mutation.diff >> summary.txt
cat summary.txt

# C1 to C4 on the two copies without bank contents
if run_task claims PASS; then
  proved=1
  run_task reads PASS || proved=0
  run_task gate PASS || proved=0
  run_task witness PASS || proved=0
  if [ "$proved" -eq 1 ]; then
    echo "EQUAL: every output of ingress_fifo with $mutant equals the reference at every cycle" \
      "(unbounded, k-induction, with the read rule and clock-enable check)" | tee -a summary.txt
    exit 0
  fi
  echo "UNDECIDED: C1 to C4 hold, but the read rule, the gate check or the witness did not pass" | tee -a summary.txt
  exit 2
fi

# a real port difference from reset, at ports that do not see the bank contents
if run_task ports FAIL; then
  grep -m 1 'Assert failed in' ports.log | sed 's/.*Assert failed in/port difference:/' | tee -a summary.txt
  grep -m 1 'failed assertion' ports.log | sed 's/.* step /at step /' | tee -a summary.txt
  echo "NOT EQUAL: counterexample in $out/proof_ports/engine_0/trace.vcd" | tee -a summary.txt
  exit 1
fi
echo "UNDECIDED: C1 to C4 not proved, and no port difference within $ports_depth cycles of reset" |
  tee -a summary.txt
exit 2
