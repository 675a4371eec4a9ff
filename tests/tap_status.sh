#!/usr/bin/env bash
# TAP status crossing
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the TAP source from the argument, else the project's
tap=${1:-rtl/ispp_tap.sv}
work=build/tests/tap_status
mkdir -p "$work"
started=$SECONDS

fail() {
  echo "tap_status: FAIL, $1"
  exit 1
}

# Leave out the clk connection for a TAP without a clk port
[[ -f $tap ]] || fail "missing $tap"
defines=""
grep -Eq '^\s*input\s+logic\s+clk,' "$tap" || defines="-DTAP_WITHOUT_CLK"

# Compile the TAP with its synchronizer
echo "tap_status: compiling $tap $defines"
iverilog -g2012 $defines -s tap_status_tb -o "$work/bench.vvp" tb/tap_status_tb.sv "$tap" rtl/ispp_sync.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed"; }

# Run at 50 ns and at random tck periods, each with a random phase against clk
runs="seed=1,tck_ps=50000 seed=2,tck_ps=50000 seed=3 seed=4"
logs=""
for run in $runs; do
  log="$work/${run//[=,]/_}.log"
  logs="$logs $log"
  vvp -n "$work/bench.vvp" $(echo "+$run" | sed 's/,/ +/g') +captures=400 > "$log" 2>&1
  grep -E '^tap_status: seed' "$log"
  grep -E '^tap_status: FAIL ' "$log" | grep -v ' FAIL seed ' | head -3
  grep -E '^tap_status: .* (failed after|(directed|random) captures)' "$log"
  grep -E '^tap_status: (PASS|FAIL) seed' "$log" || echo "tap_status: FAIL, no verdict in $log"
done

# Sum the runs
awk -v runs="$(echo $runs | wc -w)" -v seconds=$((SECONDS - started)) '
  /^tap_status: (PASS|FAIL) seed/ {
    judged++
    if ($2 == "PASS") passed++
    for (field = 1; field <= NF; field++) {
      if ($field == "captures,") captures += $(field - 1)
      if ($field == "limit") limit = $(field + 1); sub(/,$/, "", limit)
      if ($field == "floor") floor = $(field + 1)
      if ($field == "first" && $(field + 1) == "current" && (newest == "" || $(field + 2) + 0 < newest + 0)) newest = $(field + 2)
      if ($field == "age") {
        if (low == "" || $(field + 1) + 0 < low + 0) low = $(field + 1)
        if (high == "" || $(field + 3) + 0 > high + 0) high = $(field + 3)
      }
    }
  }
  END {
    verdict = (judged == runs && passed == runs) ? "PASS" : "FAIL"
    printf "tap_status: %s, %d of %d runs passed, %d captures, age %s to %s tck cycles (limit %s), newest state first current %s tck cycles before (floor %s), %d s\n",
           verdict, passed, runs, captures, low, high, limit, newest, floor, seconds
    exit verdict != "PASS"
  }
' $logs
