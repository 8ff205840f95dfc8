# =============================================================================
# assert.sh
# Checks shared by the bad-input tests of the project's scripts
# =============================================================================
#
# Sourced by tests/flat/run.sh, tests/model/run.sh and tests/handoff/run.sh.
# check runs one condition and counts it in passed or failed; the caller
# ends with a non-zero exit when failed is not 0.

passed=0
failed=0

check() {
  if "$@"; then
    echo "  ok: $*"
    passed=$((passed + 1))
  else
    echo "  FAILED: $*"
    failed=$((failed + 1))
  fi
}

# has FILE TEXT, lacks FILE TEXT: TEXT stands in FILE, or does not
has() { grep -qF -- "$2" "$1"; }
lacks() { ! grep -qF -- "$2" "$1"; }

# exited STATUS_FILE, succeeded STATUS_FILE: the exit status written there
exited() { [ "$(cat "$1")" -ne 0 ]; }
succeeded() { [ "$(cat "$1")" -eq 0 ]; }
