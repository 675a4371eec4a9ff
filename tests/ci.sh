#!/usr/bin/env bash
# Project checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=""

# Run one named check and count its outcome
check() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Require the installed tools
for tool in signoff yosys openroad verilator iverilog klayout; do
  command -v "$tool" >/dev/null || { echo "ci: $tool is not installed"; exit 1; }
done

# Compare the locked limits
check lock signoff lock

# Run bench, coverage and mutants at both levels
check top-function signoff run signoff/stomp_ispp.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/top-function
check plane-function signoff run signoff/ispp_plane.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/plane-function

# Check that the TAP captures one clk state at a time
check tap-status bash tests/tap_status.sh

# Place the partition and check its floorplan
check plane-place make ispp_plane-place
check plane-floorplan make ispp_plane-check

# Hold each level's constraints to the limits
check plane-early signoff run signoff/ispp_plane.toml -j "$jobs" --early build/ispp_plane/place.odb --out build/ci/plane-early
check top-synth make stomp_ispp-synth
# Lay the top's power grid on the partition's interim views; the stage stops on TopMetal2 closer than the kit's wide-metal space
check top-pdn make stomp_ispp-pdn
check top-early signoff run signoff/stomp_ispp.toml -j "$jobs" --early build/stomp_ispp/synth.v --out build/ci/top-early

echo "ci: failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
