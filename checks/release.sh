#!/bin/bash
# Release run: the signoff command's release bars at each level, after a whole make signoff has passed.
# Both levels run side by side, each into a folder of its own under build/signoff/release; the top's
# levels check reads the partition's run under build/signoff/ispp_plane, which make signoff wrote.
set -o pipefail
cd "$(dirname "$0")/.."

logs=build/checks/logs
jobs=${SIGNOFF_JOBS:-8}
mkdir -p "$logs" build/signoff/release
started=$SECONDS
for name in ispp_plane stomp_ispp; do
  (
    begin=$SECONDS
    signoff run "signoff/$name.toml" -j "$jobs" --release --out "build/signoff/release/$name" \
      > "$logs/release_$name.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$logs/release_$name.result"
  ) &
done
wait

failed=0
for name in ispp_plane stomp_ispp; do
  read -r status seconds < "$logs/release_$name.result" || status=missing
  verdict=$(grep '^SIGNOFF ' "$logs/release_$name.log" | tail -n 1)
  echo "release: $name: ${verdict:-no verdict} (exit $status, $seconds s), log in $logs/release_$name.log"
  [[ $status == 0 && $verdict == "SIGNOFF PASS"* ]] || failed=$((failed + 1))
done
if [[ $failed -gt 0 ]]; then
  echo "release: FAIL ($failed of 2 levels, $((SECONDS - started)) s in all)"
  exit 1
fi
echo "release: PASS (2 levels, $((SECONDS - started)) s in all)"
