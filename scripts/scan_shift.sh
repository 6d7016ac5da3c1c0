#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : trace and shift every scan chain of a netlist
# ============================================================================
# Usage: scripts/scan_shift.sh tile|block OUT_DIR CELLS_DIR NETLIST...
# SCAN_SIM selects icarus or verilator, SCAN_EXTRA the cycles shifted
# beyond the longest chain.

set -u -o pipefail

level=$1
out=$2
cells=$3
shift 3
netlists=("$@")
sim=${SCAN_SIM:-icarus}
extra=${SCAN_EXTRA:-}

fail() {
    echo "scan-shift $level: FAIL, $*" | tee -a "$out/report.txt"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
: > "$out/report.txt"

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
case $level in
    tile)  design=rx_timing_tile; chains=4;  define=() ;;
    block) design=rx_timing;      chains=10; define=(-DBLOCK) ;;
    *)     fail "unknown level $level" ;;
esac
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done
for model in models.v combinational.v; do
    [ -s "$cells/$model" ] || fail "cell models $cells/$model are missing"
done
case $sim in
    icarus)    tools=(sta iverilog vvp) ;;
    verilator) tools=(sta verilator) ;;
    *)         fail "unknown simulator $sim" ;;
esac
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------
SCAN_NETLISTS="${netlists[*]}" SCAN_DESIGN=$design SCAN_CHAINS=$chains SCAN_OUT=$out \
    sta -no_init -no_splash -exit scripts/scan_shift.tcl > "$out/trace.log" 2>&1
trace_status=$?
[ -s "$out/trace.txt" ] && [ -s "$out/expected.txt" ] || fail "trace stopped, see $out/trace.log"
[ "$(wc -l < "$out/expected.txt")" -eq "$chains" ] || fail "trace lists the wrong number of chains"
cat "$out/trace.txt"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
longest=$(awk '$2 > max { max = $2 } END { print max + 0 }' "$out/expected.txt")
[ "$longest" -gt 0 ] || fail "no chain could be traced, nothing to shift"
extra=${extra:-$longest}
plusargs=(+expected="$out/expected.txt" +result="$out/shift.txt" +extra="$extra")

start=$(date +%s)
if [ "$sim" = icarus ]; then
    iverilog -g2012 "${define[@]}" -o "$out/shift.vvp" -s scan_shift_tb \
        tb/scan_shift_tb.sv "${netlists[@]}" "$cells/models.v" > "$out/compile.log" 2>&1 \
        || fail "iverilog stopped, see $out/compile.log"
    vvp -n "$out/shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 \
        || fail "vvp stopped, see $out/sim.log"
else
    # The tile is built once as its own block, so its 16 instances share one
    # model.
    printf '`verilator_config\nhier_block -module "rx_timing_tile"\n' > "$out/shift.vlt"
    hierarchy=()
    [ "$level" = block ] && hierarchy=(--hierarchical "$out/shift.vlt")
    verilator --binary --timing -j 1 "${define[@]}" "${hierarchy[@]}" --top-module scan_shift_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -o shift \
        tb/scan_shift_tb.sv "${netlists[@]}" "$cells/combinational.v" tb/scan_shift_cells.sv \
        > "$out/compile.log" 2>&1 || fail "verilator stopped, see $out/compile.log"
    "$out/obj/shift" "${plusargs[@]}" > "$out/sim.log" 2>&1 \
        || fail "simulation stopped, see $out/sim.log"
fi
echo "shift: $sim, $(( $(date +%s) - start )) s" >> "$out/report.txt"
[ -s "$out/shift.txt" ] || fail "simulation wrote no result, see $out/sim.log"
grep -q '^cycles ' "$out/shift.txt" || fail "simulation result is incomplete"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
awk -v chains="$chains" '
    FNR == NR && /^chain / { status[$2] = $0; sub(/^.*polarity [01]  /, "", status[$2]); next }
    /^chain / {
        verdict = $NF
        if (status[$2] != "traced") verdict = "FAIL"
        printf "chain %-2d length %-5s compared %-5s mismatches %-5s %s  %s\n",
            $2, ($4 < 0 ? "-" : $4), $8, $10, verdict, status[$2]
        if (verdict == "PASS") passed++
        seen++
    }
    END { if (seen != chains) exit 1; printf "chains passed %d of %d\n", passed, chains; exit (passed != chains) }
' "$out/trace.txt" "$out/shift.txt" >> "$out/report.txt"
report_status=$?
grep '^scan flops' "$out/trace.txt" >> "$out/report.txt"
grep '^cycles' "$out/shift.txt" >> "$out/report.txt"

if [ $report_status -ne 0 ] || [ $trace_status -ne 0 ]; then
    cat "$out/report.txt"
    echo "scan-shift $level: FAIL"
    exit 1
fi
cat "$out/report.txt"
echo "scan-shift $level: PASS"
