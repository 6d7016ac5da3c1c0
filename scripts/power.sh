#!/usr/bin/env bash
# ============================================================================
# power.sh : idle against full-load power, steps and verdict
# ============================================================================

# Usage, from the project root (scripts/power.mk sets the environment):
#   scripts/power.sh cells DIR                kit models for every VT flavour
#   scripts/power.sh snapshot SOURCE COPY     netlist copy, or netlist of a database
#   scripts/power.sh verilate DIR CELLS       gate-level testbench
#   scripts/power.sh rtl DIR                  RTL testbench, for the windows
#   scripts/power.sh windows RTL_DIR FILE     each run's window from the RTL
#   scripts/power.sh simulate RUN BIN WINDOWS VCD [DEPTH]
#   scripts/power.sh measure RUN VCD REPORT
#   scripts/power.sh verdict IDLE_REPORT FULL_REPORT
set -euo pipefail

step=${1:?step}
shift
cpu=${POWER_CPU:-10}
run_pinned() { taskset -c "$cpu" "$@"; }
# The gate-level bench compiles with one job for each core of POWER_CPU; the
# simulation itself runs on one thread, so the figures do not depend on it.
jobs=$(taskset -c "$cpu" nproc) || fail "POWER_CPU $cpu is not a core list"
fail() { echo "POWER FAIL $*"; exit 1; }
passed() { grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"; }
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
scope=TOP.rx_timing_tb.dut
design=${POWER_DESIGN:-design.json}
package=${POWER_PACKAGE:-rtl/rx_timing_pkg.sv}
bench=${POWER_BENCH_DIR:-tb}

case $step in

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only, so each file is copied once for every
# flavour with the suffix renamed. The UDPs inside are guarded by defines
# and are compiled once. Each module's internal wires are kept out of the
# trace, which holds the cells' pins alone. The flip-flops and latches come
# from tb/power_cells.v, and the clock gates keep the kit's latch models.
cells)
    dir=${1:?directory}
    rm -rf "$dir"
    mkdir -p "$dir"
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                 SIMPLE_RVT_TT_201020; do
        source_file=$kit_models/asap7sc7p5t_$group.v
        [[ -f $source_file ]] || fail "missing kit model $source_file"
        for vt in R L SL; do
            awk '
                /^module / {
                    inside = 1
                    keep = $2 !~ /^(DFF|SDF|DHL|DLL)/
                    if (keep) print "/*verilator tracing_on*/"
                }
                inside && !keep { if (/^endmodule/) inside = 0; next }
                /^[ \t]*\/\/ Function/ { print "\t/*verilator tracing_off*/" }
                { print }
                /^endmodule/ { inside = 0 }
            ' "$source_file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$dir/${group/RVT/${vt}VT}.v"
        done
    done
    for vt in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" tb/power_cells.v > "$dir/SEQUENTIAL_${vt}VT.v"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit_models/empty.v" > "$dir/PHYSICAL_${vt}VT.v"
    done
    ls "$dir"/*.v > "$dir/files.txt"
    ;;

# ----------------------------------------------------------------------------
# Netlist snapshot
# ----------------------------------------------------------------------------
# The simulation and the power run read one copy, which is replaced only
# when its source's content changes, so a flow that rewrites the source
# meanwhile cannot split them. A placed database gives its netlist here.
snapshot)
    source_file=${1:?netlist or database}
    out=${2:?snapshot}
    [[ -f $source_file ]] || fail "missing file $source_file"
    mkdir -p "$(dirname "$out")"
    if [[ $source_file == *.odb ]]; then
        printf 'read_db %s\nwrite_verilog %s\n' "$source_file" "$out.new" > "$out.tcl"
        run_pinned openroad -no_init -no_splash -exit "$out.tcl" > "$out.log" 2>&1 \
            || fail "no netlist from $source_file, see $out.log"
    else
        cp "$source_file" "$out.new"
    fi
    if cmp -s "$out.new" "$out"; then
        rm "$out.new"
    else
        mv "$out.new" "$out"
        echo "power: $out taken from $source_file"
    fi
    ;;

# ----------------------------------------------------------------------------
# Gate-level testbench
# ----------------------------------------------------------------------------
verilate)
    dir=${1:?directory}
    cells=${2:?cell models}
    for file in "$POWER_TOP_NETLIST" "$POWER_TILE_NETLIST"; do
        [[ -f $file ]] || fail "missing netlist $file"
    done
    libraries=()
    while read -r file; do libraries+=(-v "$file"); done < "$cells/files.txt"
    rm -rf "$dir"
    start=$(date +%s)
    run_pinned verilator --cc --exe --build -j "$jobs" --threads 1 --timing --trace-vcd --trace-underscore \
        --top-module rx_timing_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1" --Mdir "$dir" -o Vrx_timing_tb \
        "$package" "$POWER_TILE_NETLIST" "$POWER_TOP_NETLIST" "${libraries[@]}" \
        "$bench/rx_timing_bench_model.sv" "$bench/rx_timing_tb.sv" "$bench/power_main.cpp"
    echo "power: gate-level testbench built in $(( $(date +%s) - start )) s"
    ;;

rtl)
    dir=${1:?directory}
    read -r -a rtl_files <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
    rm -rf "$dir"
    run_pinned verilator --binary --timing -j 1 --top-module rx_timing_tb -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --Mdir "$dir" -o Vrx_timing_tb "${rtl_files[@]}" \
        "$kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        "$bench/rx_timing_bench_model.sv" "$bench/rx_timing_tb.sv"
    ;;

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# Each run prints the span it measures. The power window is its first
# POWER_CYCLES clk cycles, a sample short enough for the gate-level run.
windows)
    dir=${1:?rtl directory}
    out=${2:?windows file}
    : > "$out.tmp"
    for run in idle workload; do
        log=$(dirname "$out")/rtl_$run.log
        run_pinned "$dir/Vrx_timing_tb" +test=$run +period_ns="$POWER_PERIOD_NS" > "$log" 2>&1 || true
        passed "$log" || fail "RTL run $run did not pass, see $log"
        case $run in
            idle)     first=idle_start_ns; last=idle_end_ns ;;
            workload) first=load_start_ns; last=load_end_ns ;;
        esac
        start=$(awk -v name=$first '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
        end=$(awk -v name=$last '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
        [[ -n $start && -n $end ]] || fail "RTL run $run printed no window, see $log"
        seed=$(sed -n 's/^rx_timing_tb: test [a-z_]*, seed \([0-9]*\),.*/\1/p' "$log")
        [[ -n $seed ]] || fail "RTL run $run printed no seed, see $log"
        stop=$(awk -v s="$start" -v n="$POWER_CYCLES" -v p="$POWER_PERIOD_NS" 'BEGIN { printf "%.3f", s + n * p }')
        awk -v s="$stop" -v e="$end" 'BEGIN { exit !(s <= e) }' \
            || fail "$run window $start to $end ns is shorter than $POWER_CYCLES cycles"
        echo "$run $start $stop $end $seed" >> "$out.tmp"
    done
    mv "$out.tmp" "$out"
    cat "$out"
    ;;

# ----------------------------------------------------------------------------
# Gate-level run with its activity
# ----------------------------------------------------------------------------
simulate)
    run=${1:?run}
    binary=${2:?testbench}
    windows=${3:?windows file}
    vcd=${4:?vcd}
    depth=${5:-99}
    read -r _ start stop end seed < <(awk -v r="$run" '$1 == r' "$windows")
    [[ -n ${seed:-} ]] || fail "no window for $run in $windows"
    log=${vcd%.vcd}_sim.log
    rm -f "$vcd"
    begin=$(date +%s)
    if ! run_pinned "$binary" +test="$run" +period_ns="$POWER_PERIOD_NS" +power_vcd="$vcd" \
            +power_scope="$scope" +power_depth="$depth" +power_from_ns="$start" +power_to_ns="$stop" \
            > "$log" 2>&1; then
        fail "gate-level run $run failed, see $log"
    fi
    passed "$log" || fail "gate-level run $run did not pass, see $log"
    grep -q "^rx_timing_tb: test $run, seed $seed," "$log" || fail "gate-level $run did not run with seed $seed"
    case $run in
        idle)     first=idle_start_ns ;;
        workload) first=load_start_ns ;;
    esac
    seen=$(awk -v name=$first '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    [[ $seen == "$start" ]] || fail "gate-level $run window starts at ${seen:-nothing}, not at $start ns"
    [[ -s $vcd ]] || fail "no activity written for $run"
    echo "power: $run from $start to $stop ns, $(( $(date +%s) - begin )) s, $(du -h "$vcd" | cut -f1)"
    ;;

# ----------------------------------------------------------------------------
# Power of one run
# ----------------------------------------------------------------------------
measure)
    run=${1:?run}
    vcd=${2:?vcd}
    report=${3:?report}
    log=${report%.rpt}_sta.log
    rm -f "$report"
    begin=$(date +%s)
    POWER_RUN=$run POWER_VCD=$vcd POWER_SCOPE=${scope//./\/} POWER_REPORT=$report \
        run_pinned sta -no_init -no_splash -exit scripts/power.tcl > "$log" 2>&1 || true
    line=$(grep -E '^POWER (FAIL|[a-z]+ )' "$log" | tail -n 1 || true)
    [[ -n $line ]] || fail "$run: OpenSTA gave no result, see $log"
    echo "$line"
    [[ $line != "POWER FAIL"* ]] || exit 1
    [[ -s $report ]] || fail "$run: no report $report"
    echo "power: $run measured in $(( $(date +%s) - begin )) s"
    ;;

# ----------------------------------------------------------------------------
# Ratio against the limit
# ----------------------------------------------------------------------------
verdict)
    idle_report=${1:?idle report}
    full_report=${2:?full-load report}
    for file in "$idle_report" "$full_report"; do
        [[ -s $file ]] || fail "missing report $file"
    done
    idle_mw=$(awk '$1 == "total_mw" { print $2 }' "$idle_report")
    full_mw=$(awk '$1 == "total_mw" { print $2 }' "$full_report")
    [[ -n $idle_mw && -n $full_mw ]] || fail "a report has no total_mw line"
    for file in "$idle_report" "$full_report"; do
        cat "$file"
        echo
    done
    awk -v i="$idle_mw" -v f="$full_mw" -v limit="$POWER_LIMIT_PCT" 'BEGIN {
        if (!(f > 0)) { print "POWER FAIL full-load power is " f " mW"; exit 1 }
        ratio = 100 * i / f
        verdict = ratio <= limit ? "PASS" : "FAIL"
        printf "idle_mw        %.3f\nfull_mw        %.3f\nidle_pct       %.2f\nlimit_pct      %.1f\n", i, f, ratio, limit
        printf "POWER %s idle %.3f mW is %.2f%% of full load %.3f mW (limit %.1f%%)\n", verdict, i, ratio, f, limit
        exit verdict != "PASS"
    }'
    ;;

*)
    fail "unknown step $step"
    ;;
esac
