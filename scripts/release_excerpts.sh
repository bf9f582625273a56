#!/bin/sh
# Writes the excerpts of a release run that runs/release-X.txt holds, from the run's build folder
# and the printed output of its make signoff, make handoff and signoff lock.
# usage: scripts/release_excerpts.sh RELEASE COMMIT BUILD SIGNOFF_LOG LOCK_LOG > runs/release-RELEASE.txt
set -eu
[ $# -eq 5 ] || { echo "usage: $0 RELEASE COMMIT BUILD SIGNOFF_LOG LOCK_LOG" >&2; exit 2; }
release=$1; commit=$2; build=$3; signoff_log=$4; lock_log=$5
for file in "$build/signoff-steps.txt" "$signoff_log" "$lock_log" "$build/handoff/MANIFEST" \
    "$build/xtalk/part/xtalk.txt" "$build/xtalk/plane/xtalk.txt" "$build/xtalk/flat/xtalk.txt" \
    "$build/glitch/part/glitch.txt" "$build/glitch/plane/glitch.txt" "$build/glitch/flat/glitch.txt"; do
  [ -s "$file" ] || { echo "$0: missing or empty: $file" >&2; exit 1; }
done

echo "Release $release at $commit: excerpts of the release run's reports (make signoff SIGNOFF_FLAGS=--release, then make handoff), written by scripts/release_excerpts.sh"
echo
echo "== build/signoff-steps.txt"
cat "$build/signoff-steps.txt"
echo
echo "== sign-off verdicts"
grep -E '^(PASS|FAIL|N/A) +[a-z]+ +|^SIGNOFF ' "$signoff_log"
grep -E '^(PASS|FAIL) [a-z]+(/[A-Za-z0-9_]+)?: ' "$signoff_log"
echo
echo "== project checks"
grep -E '^(bench fourstate|bench latereset|flat timing|group margins|scan shift|floorplan check|slvt check|ir check|least:|table address aim|known misses of|merged reading|merged layout|xtalk|glitch)' "$signoff_log"

# a report's first block, up to its first empty line
head_block() {
  echo
  echo "== $1 (head)"
  sed '/^$/q' "$build/${1#build/}" | sed '/^$/d'
}
head_block build/xtalk/part/xtalk.txt
head_block build/xtalk/plane/xtalk.txt
head_block build/xtalk/flat/xtalk.txt

for level in part plane flat; do
  echo
  echo "== build/glitch/$level/glitch.txt (both forms per bar)"
  sed -n '/^both forms per bar/,/^nets over a bar in the aligned form/p' "$build/glitch/$level/glitch.txt"
done

echo
echo "== handoff"
grep -m 1 '^commit ' "$build/handoff/MANIFEST"
tail -n 3 "$build/handoff/MANIFEST"
echo
echo "== lock"
tail -n 1 "$lock_log"
