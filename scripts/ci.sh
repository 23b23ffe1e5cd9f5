#!/usr/bin/env bash
set -u
THREADS=${THREADS:-8}
BUILD=${BUILD:-build}
out=$BUILD/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (see $out/$name.log)"
        tail -15 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# only the .hex files are generated, the other test inputs there are written by hand
same_cases() {
    local fresh=$1 committed=$2
    diff -q <(cd "$fresh" && ls *.hex) <(cd "$committed" && ls *.hex) || return 1
    for file in "$fresh"/*.hex; do
        cmp -s "$file" "$committed/$(basename "$file")" || { echo "differs: $committed/$(basename "$file")"; return 1; }
    done
}

cases_current() {
    local fresh=$out/cases
    rm -rf "$fresh"
    mkdir -p "$fresh"
    DJT_CASES_DIR=$fresh python3 model/gen_cases.py || return 1
    same_cases "$fresh" tests/cases
}

tile_flow() {
    make tile-gpl THREADS="$THREADS" BUILD="$BUILD" \
        && signoff run signoff/djt_tile.toml --early "$BUILD/djt_tile/global_place.odb" --out "$out/djt_tile.early" \
        && make tile-check-gpl THREADS="$THREADS" BUILD="$BUILD"
}

top_flow() {
    make top-synth THREADS="$THREADS" BUILD="$BUILD" \
        && signoff run signoff/murex_djt.toml --early "$BUILD/murex_djt/synth.v" --out "$out/murex_djt.early"
}

# The top's floorplan and grid stand on views of the placed tile, since CI routes no tile.
top_stage() {
    make "$@" TILE_VIEWS_FROM=global_place THREADS="$THREADS" BUILD="$BUILD"
}

# bench and mutants of both levels, beside the flow
signoff run signoff/djt_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/djt_tile.function" \
    > "$out/djt_tile.function.log" 2>&1 &
tile_function=$!
signoff run signoff/murex_djt.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/murex_djt.function" \
    > "$out/murex_djt.function.log" 2>&1 &
top_function=$!

step model python3 model/test_djt_model.py
step cases cases_current
step xcheck make xcheck BUILD="$BUILD"
step tile_flow tile_flow
step top_flow top_flow
step top_floorplan top_stage top-check-floorplan
step top_floorplan_fault top_stage top-check-floorplan-fault
step top_pdn top_stage top-pdn

step djt_tile_function wait $tile_function
step murex_djt_function wait $top_function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
