#!/bin/bash
set -u
build=$1
cases=$build/cases
logs=$build/test
rm -rf "$cases" "$logs"
mkdir -p "$cases" "$logs"
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$name: passed"
  else
    failed=$((failed + 1))
    echo "$name: FAILED, see $logs/$name.log"
  fi
}

# UNIT TESTS
mkdir -p "$build/unit"
"$build/model_tests" "$build/unit" > "$logs/unit.log" 2>&1
unit_status=$?
unit_counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$logs/unit.log" | tail -n 1)
if [ -z "$unit_counts" ]; then
  failed=$((failed + 1))
  echo "unit tests: FAILED, no result line in $logs/unit.log"
else
  unit_passed=${unit_counts%% passed*}
  unit_failed=${unit_counts#*, }
  unit_failed=${unit_failed%% failed}
  passed=$((passed + unit_passed))
  failed=$((failed + unit_failed))
  if [ "$unit_status" -ne 0 ] && [ "$unit_failed" -eq 0 ]; then failed=$((failed + 1)); fi
  echo "unit tests: $unit_passed passed and $unit_failed failed, exit $unit_status"
fi

# REFERENCES AND SCRIPTS
# panel: repeats, N runs and a final T run that makes n a multiple of 64, locate at L = 20 and 21
# fragments: hundreds of short segments, so separators and segment starts are frequent, and so are
# walks that end at a segment start
seedmodel=$build/seedmodel
panel=$cases/panel
fragments=$cases/fragments
mkdir -p "$panel" "$fragments"

make_panel() {
  $seedmodel reference --out "$panel/reference.fa" --bases 30000 --sequences 3 --seed 31 --tail 40 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l20.txt" --reads 150 --seed 32 \
    --substitutions 0.02 --segment-starts 12 --segment-ends 2 --length 20 --stride 10 --budget 4 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l15.txt" --reads 100 --seed 33 \
    --read-length 100 --substitutions 0.02 --segment-starts 3 --length 15 --stride 7 --budget 8 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l21.txt" --reads 100 --seed 34 \
    --substitutions 0.02 --segment-starts 3 --segment-ends 2 --length 21 --stride 5 --budget 2 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l31.txt" --reads 100 --seed 35 \
    --substitutions 0.02 --segment-starts 3 --length 31 --stride 3 --budget 1 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/exact.txt" --reads 50 --seed 36 \
    --length 20 --stride 10 --mismatch 0 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l20_locate.txt" --reads 150 --seed 37 \
    --substitutions 0.02 --segment-starts 12 --segment-ends 2 --length 20 --stride 5 --budget 5 --locate 1 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l21_plain.txt" --reads 20 --seed 38 \
    --substitutions 0.02 --length 21 --stride 10 --budget 4 &&
  $seedmodel reads --reference "$panel/reference.fa" --out "$panel/l21_locate.txt" --reads 100 --seed 39 \
    --substitutions 0.02 --segment-starts 3 --segment-ends 2 --length 21 --stride 4 --budget 8 --locate 1 &&
  cat "$panel"/l20.txt "$panel"/l15.txt "$panel"/l21.txt "$panel"/l31.txt "$panel"/exact.txt \
    "$(dirname "$0")/../../tests/cases/model/edge.script" "$panel"/l20_locate.txt \
    "$(dirname "$0")/../../tests/cases/model/locate.script" "$panel"/l21_plain.txt "$panel"/l21_locate.txt \
    > "$panel/script.txt"
}

make_fragments() {
  $seedmodel reference --out "$fragments/reference.fa" --bases 6000 --sequences 2 --seed 41 --n-runs 300 --tail 20 &&
  $seedmodel reads --reference "$fragments/reference.fa" --out "$fragments/l15.txt" --reads 100 --seed 42 \
    --read-length 60 --substitutions 0.03 --segment-starts 400 --segment-ends 20 --length 15 --stride 3 --budget 8 &&
  $seedmodel reads --reference "$fragments/reference.fa" --out "$fragments/l21.txt" --reads 100 --seed 43 \
    --read-length 60 --substitutions 0.03 --segment-starts 400 --length 21 --stride 1 --budget 5 &&
  $seedmodel reads --reference "$fragments/reference.fa" --out "$fragments/l15_locate.txt" --reads 100 --seed 44 \
    --read-length 60 --substitutions 0.03 --segment-starts 400 --segment-ends 20 --length 15 --stride 3 --budget 8 \
    --locate 1 &&
  $seedmodel reads --reference "$fragments/reference.fa" --out "$fragments/l21_locate.txt" --reads 100 --seed 45 \
    --read-length 60 --substitutions 0.03 --segment-starts 400 --length 21 --stride 2 --budget 5 --locate 1 &&
  cat "$fragments"/l15.txt "$fragments"/l21.txt "$fragments"/l15_locate.txt "$fragments"/l21_locate.txt \
    > "$fragments/script.txt"
}

check panel_inputs make_panel
check fragments_inputs make_fragments

# MODEL AGAINST THE DIRECT SCAN
run_case() {
  local dir=$1
  $seedmodel index --reference "$dir/reference.fa" --case "$dir" &&
  $seedmodel search --case "$dir" --script "$dir/script.txt" --trace "$dir/trace.txt" &&
  "$build/directscan" check --reference "$dir/reference.fa" --script "$dir/script.txt" \
    --seeds "$dir/seeds.txt" --expected "$dir/expected.txt"
}

check panel_scan run_case "$panel"
check fragments_scan run_case "$fragments"

# Written by the unit tests: seeds of 8 and 9 occurrences, and one whose five variants show B.
check repeats_scan run_case "$build/unit/repeats"

# The bound n must have been looked up in its own row, which exists only because of the extra row.
row_n() {
  local n
  n=$(awk '$1 == "n" { print $2 }' "$panel/index/params.txt")
  echo "n $n, row $((n / 64)), n mod 64 = $((n % 64))"
  [ -n "$n" ] && [ $((n % 64)) -eq 0 ] && grep -q " row $((n / 64)) " "$panel/trace.txt"
}
check panel_row_n row_n

# DAMAGED INDEX
# One count word is raised by one. The direct scan must then report a difference (exit 1), and
# any other outcome, including a crash, fails this check.
damaged() {
  local dir=$cases/damaged
  mkdir -p "$dir"
  cp -r "$panel/index" "$panel/reference.fa" "$panel/script.txt" "$dir/" &&
  "$build/directscan" damage --case "$dir" --trace "$panel/trace.txt" --seeds "$panel/seeds.txt" &&
  $seedmodel search --case "$dir" --script "$dir/script.txt" || return 1
  "$build/directscan" check --reference "$dir/reference.fa" --script "$dir/script.txt" \
    --seeds "$dir/seeds.txt" --expected "$dir/expected.txt"
  local status=$?
  echo "direct scan exit $status on the damaged index"
  [ "$status" -eq 1 ]
}
check damaged_index_caught damaged

# DAMAGED SAMPLE
# One sample word is raised by one, so a located position moves and the scan must report it.
damaged_sample() {
  local dir=$cases/damaged_sample
  mkdir -p "$dir"
  cp -r "$panel/index" "$panel/reference.fa" "$panel/script.txt" "$dir/" &&
  "$build/directscan" damage-sample --case "$dir" --trace "$panel/trace.txt" &&
  $seedmodel search --case "$dir" --script "$dir/script.txt" || return 1
  "$build/directscan" check --reference "$dir/reference.fa" --script "$dir/script.txt" \
    --seeds "$dir/seeds.txt" --expected "$dir/expected.txt" > "$dir/scan.txt"
  local status=$?
  cat "$dir/scan.txt"
  echo "direct scan exit $status on the damaged sample"
  [ "$status" -eq 1 ] && grep -q "^DIFFERS .*: position [0-9]* is " "$dir/scan.txt"
}
check damaged_sample_caught damaged_sample

# SWAPPED POSITIONS
# The first two positions of a located seed change places in seeds.txt, ranks kept, so only the
# order check of the scan can see it.
swapped_positions() {
  local dir=$cases/swapped
  mkdir -p "$dir"
  awk '
    $1 == "position" && !done { if (held) { print "position 0", $3, $4; print "position 1", first; done = 1; held = 0; next }
                               if ($2 == 0) { first = $3 " " $4; held = 1; next } }
    held { print "position 0", first; held = 0 }
    { print }' "$panel/seeds.txt" > "$dir/seeds.txt" || return 1
  if cmp -s "$panel/seeds.txt" "$dir/seeds.txt"; then echo "no seed with two positions"; return 1; fi
  "$build/directscan" check --reference "$panel/reference.fa" --script "$panel/script.txt" \
    --seeds "$dir/seeds.txt" > "$dir/scan.txt"
  local status=$?
  cat "$dir/scan.txt"
  echo "direct scan exit $status on swapped positions"
  [ "$status" -eq 1 ] && grep -q "^DIFFERS .*: position 0 is " "$dir/scan.txt"
}
check swapped_positions_caught swapped_positions

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
