#!/bin/bash
# =============================================================================
# run.sh
# Four-state reset simulation of vcvt in Icarus
# =============================================================================
#
# Usage: tests/xprop/run.sh [SOURCE_ROOT]
# SOURCE_ROOT holds design.json and the RTL it lists (default: this checkout).

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$repo}" && pwd)
build=$repo/build/xprop
mkdir -p "$build"

# RTL and SRAM model from the design description
mapfile -t sources < <(python3 - "$source_root" <<'EOF'
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
files = list(design["files"])
for macro in design.get("macros", []):
    files += macro.get("model", [])
for name in files:
    print(os.path.join(root, name))
EOF
)

# Compile
# The "constant selects in always_*" notes only widen sensitivity lists, so
# they are dropped from the printed log.
if ! iverilog -g2012 -o "$build/vcvt_reset_x.vvp" -s vcvt_reset_x_tb \
    "$repo/tb/unit/ICGx1_ASAP7_75t_L.sv" "${sources[@]}" \
    "$repo/tests/xprop/vcvt_reset_x_tb.sv" > "$build/iverilog.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/iverilog.log" | head -40
  echo "XPROP FAIL: Icarus could not compile the design"
  exit 1
fi

# Simulate
status=0
vvp -n "$build/vcvt_reset_x.vvp" > "$build/vvp.log" 2>&1 || status=$?
cat "$build/vvp.log"

if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$build/vvp.log"; then
  echo "XPROP FAIL: simulation exit status $status"
  exit 1
fi
