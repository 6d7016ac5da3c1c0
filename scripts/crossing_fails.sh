#!/usr/bin/env bash
# ============================================================================
# crossing_fails.sh : crossing hold assertions on patched RTL
# ============================================================================
# Usage: scripts/crossing_fails.sh OUT_DIR RUN PATCH MESSAGE [PATCH MESSAGE]...
# Each PATCH is applied to a copy of rtl/, the bench is built with Verilator
# and run as +test=RUN, and the run must stop on an assertion whose message
# holds MESSAGE. CROSSING_JOBS sets the compile jobs.

set -u -o pipefail

out=$1
run=$2
shift 2
jobs=${CROSSING_JOBS:-5}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
    echo "crossing-assertions-fail: FAIL, $*"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
for tool in verilator patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ $# -gt 0 ] && [ $(( $# % 2 )) -eq 0 ] || fail "give each patch with its message"
for model in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [ -s "$cells/$model" ] || fail "kit model $cells/$model is missing"
done
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json cannot be read"
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
    || fail "design.json has no bench files"

# ----------------------------------------------------------------------------
# One patched copy and one run for each patch
# ----------------------------------------------------------------------------
while [ $# -gt 0 ]; do
    patch_file=$1
    message=$2
    shift 2
    name=$(basename "$patch_file" .patch)
    copy=$out/$name
    [ -s "$patch_file" ] || fail "patch $patch_file is missing or empty"

    mkdir -p "$copy"
    cp -r rtl "$copy/"
    patch -p1 -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 \
        || fail "$name does not apply, see $copy/patch.log"

    # Each run stops within a few hundred ns, so the model is compiled
    # without optimization, which halves the build.
    sources=()
    for file in $rtl; do sources+=("$copy/$file"); done
    verilator --binary --timing -j "$jobs" --top-module rx_timing_tb -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$copy/obj" "${sources[@]}" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" $bench > "$copy/compile.log" 2>&1 \
        || fail "verilator stopped on $name, see $copy/compile.log"

    timeout 120 "$copy/obj/Vrx_timing_tb" +test="$run" +period_ns=1.0 > "$copy/run.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$copy/run.log"; then
        fail "$name passed the $run run"
    fi
    [ $status -eq 124 ] && fail "$name: the $run run timed out, see $copy/run.log"
    found=$(grep -m1 -F "Assertion failed" "$copy/run.log" | grep -F "$message") \
        || fail "$name: the $run run did not stop on the assertion, see $copy/run.log"
    echo "crossing-assertions-fail: $name stopped as it must: $found"
done
