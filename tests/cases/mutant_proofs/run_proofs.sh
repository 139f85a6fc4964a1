#!/usr/bin/env bash
# Dictionary mutant proofs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/mutant_proofs}
source=$build/src

# Copy the sources
rm -rf "$source"
mkdir -p "$source"
cp "$here"/*.sby "$here"/*.sv "$source/"
cp "$root/rtl/trenc_dictionary.sv" "$root/rtl/trenc_path_builder.sv" "$root/rtl/trenc_segment_queue.sv" "$source/"

# Build the edited copies
build_copy() {
  local edit=$1
  local original=$2
  local lines=$3
  local copy=$source/$edit.sv

  sed -f "$here/$edit.sed" "$root/rtl/$original" > "$copy"

  # Stop if an edit did not land, because an unchanged copy proves nothing
  local changed
  changed=$(diff "$root/rtl/$original" "$copy" | grep -c '^>')
  if [ "$changed" -ne "$lines" ]; then
    echo "$edit: expected $lines changed lines, found $changed"
    exit 1
  fi
  echo "$edit: copy built from $original"
}

build_copy mutant_14 trenc_dictionary.sv 2
build_copy mutant_14_way_1 trenc_dictionary.sv 2
build_copy mutant_16 trenc_dictionary.sv 2
build_copy mutant_16_no_flush trenc_dictionary.sv 2
build_copy anchor_no_reset trenc_path_builder.sv 1

# Run each task against its expected result
failures=0

for run in dictionary_mutants:mutant_14:PASS \
           dictionary_mutants:mutant_16:PASS \
           anchor_order:anchor:PASS \
           dictionary_mutants:mutant_14_way_1:FAIL \
           dictionary_mutants:mutant_16_free:FAIL \
           dictionary_mutants:mutant_16_no_flush:FAIL \
           anchor_order:anchor_no_reset:FAIL; do
  IFS=: read -r file task expected <<< "$run"
  echo "$task: running, expecting $expected"

  start=$(date +%s)
  (cd "$source" && timeout 1200 sby -f -d "$build/$task" "$file.sby" "$task" > "$build/$task.log" 2>&1)
  elapsed=$(( $(date +%s) - start ))

  result=$(awk '{print $1}' "$build/$task/status" 2>/dev/null)
  result=${result:-ERROR}
  echo "$task: $result in $elapsed s"
  grep -E "summary: (engine_0|successful|counterexample|  failed)" "$build/$task.log" | sed 's/^/    /'

  if [ "$result" != "$expected" ]; then
    echo "$task: MISMATCH, expected $expected"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "mutant proofs: $failures task(s) gave an unexpected result"
  exit 1
fi
echo "mutant proofs: all tasks gave the expected result"
