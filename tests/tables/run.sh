#!/bin/bash
# =============================================================================
# run.sh
# Datasheet table check rejects bad inputs
# =============================================================================
#
# Usage: tests/tables/run.sh [GENERATED]
# GENERATED holds the tables and raw records of `make tables`, by default
# build/tables. Each case must fail for its own reason only.

set -u
cd "$(dirname "$0")/../.."

generated=${1:-build/tables}
work=$generated/test
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

check() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.out" 2>&1
  local status=$?
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
    if grep -qF -- "$pattern" "$work/$name.out"; then
      echo "  ok: $name"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "  FAILED: $name (exit $status, expected $expect with '$pattern', see $work/$name.out)"
  failed=$((failed + 1))
}

tables() { python3 scripts/datasheet_tables.py "$@"; }

# Committed tables as generated
check committed pass "9 passed, 0 failed" tables compare "$generated" doc/tables

# One committed figure changed: the M9 pitch back to 25 um
mkdir -p "$work/perturbed"
cp doc/tables/*.rst "$work/perturbed/"
sed -i '/^vcvt \+M9 /s/12\.500/25.000/' "$work/perturbed/power_grid.rst"
check perturbed fail "power_grid.rst differs" tables compare "$generated" "$work/perturbed"

# One committed table missing
mkdir -p "$work/missing"
cp doc/tables/*.rst "$work/missing/"
rm "$work/missing/freeze_budget.rst"
check missing fail "freeze_budget.rst is missing" tables compare "$generated" "$work/missing"

# A tile func view without its maximum clock tree path
for corner in ss tt ff; do
  python3 - build/vcvt_tile/vcvt_tile_func_$corner.lib "$work/vcvt_tile_func_$corner.lib" <<'PY'
import sys
text = open(sys.argv[1]).read()
if "max_clock_tree_path" not in text:
    sys.exit(f"{sys.argv[1]} has no max_clock_tree_path to remove")
open(sys.argv[2], "w").write(text.replace("max_clock_tree_path", "combinational"))
PY
done
mkdir -p "$work/view"
cp -r "$generated/raw" "$work/view/raw"
check view fail "lacks min or max clock tree paths" \
  tables generate --reuse --out "$work/view" --tile-views "$work/vcvt_tile_func_{corner}.lib"

# A tile func view with release 1.3's scalar clock tree paths
for corner in ss tt ff; do
  python3 - build/vcvt_tile/vcvt_tile_func_$corner.lib "$work/scalar_func_$corner.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = r'cell_(rise|fall)\((\w+)\) \{\s*index_1\("[^"]*"\);\s*values\("([^",]+),[^"]*"\);\s*\}'
text, count = re.subn(pattern, r'cell_\1(scalar) {\n          values("\3");\n        }', text)
if count != 4:
    sys.exit(f"{sys.argv[1]}: {count} clock tree tables, not 4")
open(sys.argv[2], "w").write(text)
PY
done
mkdir -p "$work/scalar"
cp -r "$generated/raw" "$work/scalar/raw"
check scalar fail "is not a table over the clock slew" \
  tables generate --reuse --out "$work/scalar" --tile-views "$work/scalar_func_{corner}.lib"

# A tile func view whose latest rising tree path has lost an index point
for corner in ss tt ff; do
  python3 - build/vcvt_tile/vcvt_tile_func_$corner.lib "$work/short_func_$corner.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("timing_type : max_clock_tree_path;")
found = re.compile(r'index_1\("[^",]+, ').search(text, start)
if not found:
    sys.exit(f"{sys.argv[1]}: no max_clock_tree_path table to shorten")
open(sys.argv[2], "w").write(text[:found.start()] + 'index_1("' + text[found.end():])
PY
done
mkdir -p "$work/short"
cp -r "$generated/raw" "$work/short/raw"
check short fail "indices and" \
  tables generate --reuse --out "$work/short" --tile-views "$work/short_func_{corner}.lib"

# The tile's flow views missing
mkdir -p "$work/flow"
cp -r "$generated/raw" "$work/flow/raw"
check flow fail "missing input: $work/absent/vcvt_tile_ss.lib" \
  tables generate --reuse --out "$work/flow" --tile-flow-views "$work/absent/vcvt_tile_{corner}.lib"

# A VDD bump source moved 2 um off its strap
sed '0,/\["M9", 8\.480, 26\.105\]/s//["M9", 10.480, 26.105]/' signoff/vcvt.toml > "$work/vcvt.toml"
mkdir -p "$work/bump"
cp -r "$generated/raw" "$work/bump/raw"
check bump fail "lies on no VDD strap" tables generate --reuse --out "$work/bump" --toml "$work/vcvt.toml"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
