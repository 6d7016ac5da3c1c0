#!/usr/bin/env bash
# ============================================================================
# four_state.sh : unknown-state reset check in Icarus
# ============================================================================
# Usage: scripts/four_state.sh NAME OUT_DIR CELLS_DIR SOURCE...
# FOUR_STATE_SETTLE sets the clk cycles after the release of rst_n before
# the outputs are checked, FOUR_STATE_BENCH the testbench file.

set -u -o pipefail

name=$1
out=$2
cells=$3
shift 3
sources=("$@")
settle=${FOUR_STATE_SETTLE:-0}
bench=${FOUR_STATE_BENCH:-tb/four_state_tb.sv}

fail() {
    echo "four-state $name: FAIL, $*" | tee -a "$out/report.txt"
    exit 1
}

rm -rf "$out"
mkdir -p "$out/src"
: > "$out/report.txt"

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ ${#sources[@]} -gt 0 ] || fail "no source given"
[ -s "$cells/models.v" ] || fail "cell models $cells/models.v are missing"
# Copies in folders of their own, because two netlists can share a name
copies=()
for source in "${sources[@]}"; do
    [ -s "$source" ] || fail "source $source is missing or empty"
    folder=$out/src/${#copies[@]}
    mkdir -p "$folder"
    cp "$source" "$folder/"
    copies+=("$folder/$(basename "$source")")
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Icarus has no concurrent assertions, so -gsupported-assertions skips the
# crossing checks of the RTL instead of stopping on them.
compile() {
    iverilog -g2012 -gsupported-assertions -o "$out/four_state.vvp" -s four_state_tb \
        "$bench" "${copies[@]}" "$cells/models.v" > "$out/compile.log" 2>&1
}

compile || fail "iverilog stopped, see $out/compile.log"

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
start=$(date +%s)
vvp -n "$out/four_state.vvp" +result="$out/result.txt" +settle="$settle" > "$out/sim.log" 2>&1 \
    || fail "vvp stopped, see $out/sim.log"
echo "simulation: $(( $(date +%s) - start )) s" >> "$out/report.txt"
[ -s "$out/result.txt" ] || fail "simulation wrote no result, see $out/sim.log"
cat "$out/result.txt" >> "$out/report.txt"
grep ' ps .*: .* is ' "$out/sim.log" | head -5 >> "$out/report.txt"
cat "$out/report.txt"

verdict=$(tail -1 "$out/result.txt")
if [ "$verdict" != PASS ]; then
    echo "four-state $name: FAIL"
    exit 1
fi
echo "four-state $name: PASS"
