#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/detail/decap_slice.v}
stages=${2:-build/flow/synth/stages}
top=decap_slice
root=$(pwd -P)

if [ ! -s "$netlist" ]; then
  echo "FAIL equivalence: $netlist is missing or empty"
  exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p build/checks/equiv
work=$(cd build/checks/equiv && pwd -P)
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

# reference from the rtl, scan outputs taken off
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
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

# netlist copy without scan outputs, taps, fill or decap, which have no function
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF' || { echo "FAIL equivalence: cannot copy $netlist"; exit 2; }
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
open(target, "w").write(text)
print(f"netlist copy: scan_out taken off, {removed} tap, fill and decap cells dropped")
EOF

# the rtl's own x, undriven nets and case pragmas leave values open
golden_x=free
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true)
if [ -n "$open_values" ]; then
  golden_x=dont_care
  echo "the reference leaves values open, so an x of the RTL may take any value:"
  echo "$open_values" | head -n 10
fi

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi
sed -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" -e "s|@HINTS@|$hints|" -e "s|@GOLDEN_X@|$golden_x|" \
  "$root/tools/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
tail -n 15 out/run.log
if [ "$status" -eq 0 ]; then
  echo "PASS equivalence: $netlist equals the RTL with scan_en and test_mode at 0"
else
  echo "FAIL equivalence: eqcheck exits $status on $netlist (log in build/checks/equiv/out)"
fi
exit "$status"
