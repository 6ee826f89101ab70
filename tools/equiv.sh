#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/detail/decap_slice.v}
stages=${2:-build/flow/synth/stages}
top=${TOP:-decap_slice}
root=$(pwd -P)

if [ ! -s "$netlist" ]; then
  echo "FAIL equivalence: $netlist is missing or empty"
  exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "${EQUIV_DIR:=build/checks/equiv}"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# libraries of the flow, macros last
mapfile -t libraries < <(tclsh <<'EOF'
source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] { puts $lib }
EOF
)
if [ ${#libraries[@]} -eq 0 ]; then
  echo "FAIL equivalence: flow/settings.tcl gives no libraries"
  exit 2
fi
library_args=()
liberty=()
for lib in "${libraries[@]}"; do
  library_args+=(--lib "$lib")
  liberty+=("'$lib'")
done

# netlist copy without scan outputs, taps, fill or decap, which have no function
copy_netlist() {
  python3 - "$1" "$2" "$top" "${3:-}" <<'EOF_COPY'
import collections
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module {top}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: {top} has no port scan_out")
ports = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"{source}: cannot find the declaration of scan_out")
text, removed = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\)\s*;\s*$", "", text, flags=re.M)

# lockup latches have no partner in the rtl, so each one that feeds scan inputs alone, also
# through the repair's buffers and inverter pairs, becomes a buffer, which scan_en at 0 leaves unread
instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\(\s*(\.[^;]*)\)\s*;", re.M)
cells = {}
loads = collections.defaultdict(list)
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (cell, pins, match)
    for pin, net in pins.items():
        loads[net].append((name, pin))

def scan_input_only(net, driver):
    if re.sub(r"\[\d+\]$", "", net) in ports:
        return False
    for name, pin in loads[net]:
        if name == driver:
            continue
        cell, pins, _ = cells[name]
        if cell.startswith(("BUF", "HB", "INV")) and pin == "A":
            if not scan_input_only(pins["Y"], name):
                return False
        elif not (cell.startswith("SDF") and pin == "SI"):
            return False
    return True

lockups = []
for name, (cell, pins, match) in cells.items():
    if not name.startswith("scan_lockup_"):
        continue
    if not re.match(r"DLLx\d+_", cell) or set(pins) != {"CLK", "D", "Q"}:
        sys.exit(f"{source}: {name} is a {cell}, not a lockup latch")
    if not scan_input_only(pins["Q"], name):
        sys.exit(f"{source}: {name} drives more than scan inputs")
    buffer = re.sub(r"^DLLx\d+", "BUFx2", cell)
    lockups.append((match.span(), f"{buffer} {name} (.A({pins['D']}), .Y({pins['Q']}));"))

# a spare flop not in use (its data input on a tie cell) feeds scan inputs alone, so it becomes a
# buffer on its chain too, and has no partner to find
ties = {}
for name, (cell, pins, match) in cells.items():
    if cell.startswith(("TIEHI", "TIELO")):
        ties[pins.get("H", pins.get("L"))] = name
spares = []
for name, (cell, pins, match) in cells.items():
    if not name.startswith("spare_") or not cell.startswith("SDF"):
        continue
    if pins.get("D") not in ties:
        continue
    if not scan_input_only(pins["QN"], name):
        sys.exit(f"{source}: spare flop {name} drives more than scan inputs")
    buffer = re.sub(r"^SDFHx\d+", "BUFx2", cell)
    spares.append((match.span(), f"{buffer} {name} (.A({pins['SI']}), .Y({pins['QN']}));"))

for (start, end), line in sorted(lockups + spares, reverse=True):
    text = text[:start] + " " + line + text[end:]


# a spare flop in use takes the name of the register that it implements, from the edit's list, so
# that registers pair by name; a wrong pairing fails the proof
renamed = 0
if len(sys.argv) > 4 and sys.argv[4]:
    for line in open(sys.argv[4]):
        if not line.strip():
            continue
        old, new = line.split()
        text, count = re.subn(r"(\b\w+[ \t]+)" + re.escape(old) + r"(\s*\()", lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"{source}: {old} is not one instance")
        renamed += 1

open(target, "w").write(text)
print(f"netlist copy: scan_out taken off, {removed} tap, fill and decap cells dropped, "
      f"{len(lockups)} lockup latches and {len(spares)} spare flops made buffers, {renamed} renamed")
EOF_COPY
}

# reference from the rtl, scan outputs taken off, or a synthesized netlist named in EQUIV_REFERENCE
if [ -n "${EQUIV_REFERENCE:-}" ]; then
  if [ ! -s "$EQUIV_REFERENCE" ]; then
    echo "FAIL equivalence: the reference $EQUIV_REFERENCE is missing or empty"
    exit 2
  fi
  copy_netlist "$EQUIV_REFERENCE" "$work/in/ref.v" || { echo "FAIL equivalence: cannot copy $EQUIV_REFERENCE"; exit 2; }
  : > "$work/in/ref.v.boxes"
  : > "$work/in/ref.findings"
else
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a sources <<< "$RTL_FILES"
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
if [ ${#sources[@]} -eq 0 ]; then
  echo "FAIL equivalence: design.json lists no RTL files"
  exit 2
fi
gatesyn ref --top "$top" "${library_args[@]}" \
  --blackbox fakeram7_64x256 --blackbox fakeram7_128x64 \
  --remove-port scan_out \
  --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/out/ref.log" 2>&1 || {
  tail -n 20 "$work/out/ref.log"
  echo "FAIL equivalence: the reference could not be written"
  exit 2
}
fi

copy_netlist "$netlist" "$work/in/netlist.v" "${EQUIV_RENAME:-}" || { echo "FAIL equivalence: cannot copy $netlist"; exit 2; }

# the rtl's own x, undriven nets and case pragmas leave values open, which the checker takes as
# don't-care only with free registers, so they stop the proof
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true)
if [ -n "$open_values" ]; then
  echo "$open_values" | head -n 10
  echo "FAIL equivalence: the reference leaves values open, and paired registers need them fixed"
  exit 2
fi

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi
sed -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" -e "s|@HINTS@|$hints|" \
  -e "s|@TOP@|$top|" "$root/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
tail -n 15 out/run.log
if [ "$status" -eq 0 ]; then
  echo "PASS equivalence: $netlist equals ${EQUIV_REFERENCE:-the RTL} register by register with scan_en and test_mode at 0"
else
  echo "FAIL equivalence: eqcheck exits $status on $netlist (log in $EQUIV_DIR/out)"
fi
exit "$status"
