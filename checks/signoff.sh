#!/bin/bash
# Full sign-off run
set -o pipefail
cd "$(dirname "$0")/.."

logs=build/checks/logs
mkdir -p "$logs"
started=$SECONDS
names=()
verdicts=()
times=()

# Run one step to its log, print its last lines, and carry on whatever it returns
# A sign-off run that ends OPEN exits 0, but it is not signed off, so it counts against the total.
step() {
  local name=$1
  local lines=$2
  shift 2
  local begin=$SECONDS
  echo "signoff: $name: $*"
  "$@" > "$logs/signoff_$name.log" 2>&1
  local status=$?
  tail -n "$lines" "$logs/signoff_$name.log" | sed "s/^/  /"
  names+=("$name")
  times+=($((SECONDS - begin)))
  if [[ $status -eq 0 ]] && grep -q '^SIGNOFF OPEN' "$logs/signoff_$name.log"; then
    verdicts+=(open)
  elif [[ $status -eq 0 ]]; then
    verdicts+=(pass)
  else
    verdicts+=("FAIL ($status)")
  fi
  echo "signoff: $name ${verdicts[-1]} after $((SECONDS - begin)) s, log in $logs/signoff_$name.log"
}

# Build the partition, then the top on the partition's own views
step ispp_plane_build 5 make ispp_plane-final ispp_plane-views
step stomp_ispp_build 5 make stomp_ispp-final

# Write the hand-off views of both levels
step handoff 5 make handoff

# Sign off each level, the partition first
step ispp_plane_signoff 3 signoff run signoff/ispp_plane.toml -j 8
step stomp_ispp_signoff 3 signoff run signoff/stomp_ispp.toml -j 8

# Run the project's own checks
step scan_shift_ispp_plane 3 python3 checks/scan_shift.py ispp_plane
step scan_shift_stomp_ispp 3 python3 checks/scan_shift.py stomp_ispp
step four_state 2 checks/four_state.sh
step flat_timing 14 python3 checks/flat_timing.py --source signoff
step targets 30 python3 checks/targets.py

# Summarize
failed=0
echo
printf "%-24s %-10s %8s\n" step result seconds
for i in "${!names[@]}"; do
  printf "%-24s %-10s %8d\n" "${names[$i]}" "${verdicts[$i]}" "${times[$i]}"
  [[ ${verdicts[$i]} == pass ]] || failed=$((failed + 1))
done
echo
if [[ $failed -gt 0 ]]; then
  echo "signoff: FAIL ($failed of ${#names[@]} steps, $((SECONDS - started)) s in all)"
  exit 1
fi
echo "signoff: PASS (${#names[@]} steps, $((SECONDS - started)) s in all)"
