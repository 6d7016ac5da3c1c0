#!/bin/bash
# ============================================================================
# make_signoff.sh : make signoff, every level from its sources
# ============================================================================
# The builds follow one another, since the block reads the tile's views.
# Each build runs on the flow's own cores (TOP_CPUS), and each sign-off run
# and own check that does not feed the next build runs beside it on the
# other cores (SIGNOFF_SIDE_CPUS):
#
#   tile build -> block build -> block sign-off --------> hand-off -> flat timing, views
#              \-> tile sign-off \-> database checks -/
#
# The own checks that read only the databases run beside the block's
# sign-off, each on one core of CHECK_CPUS at a time (idle power compiles
# its gate-level bench on all of them). Flat timing and the views read the
# sign-off runs and follow them.
#
# A step that fails does not stop the steps that do not read its output;
# every failure is listed at the end, and the exit status is 1 if any.
# SIGNOFF_FLAGS is passed to both sign-off runs (--record for the run that
# writes their rows of runs/signoff.csv).

set -u -o pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
SIDE_CPUS=${SIGNOFF_SIDE_CPUS:-0-6}
BLOCK_CPUS=${SIGNOFF_BLOCK_CPUS:-0-8}
CHECK_CPUS=${SIGNOFF_CHECK_CPUS:-9-14}
ALL_CPUS=${SIGNOFF_ALL_CPUS:-0-$(( $(nproc) - 1 ))}
FLAGS=${SIGNOFF_FLAGS:-}
LOGS=build/make_signoff
DATABASE_CHECKS=(check-floorplan top-check check-pin-alignment pin-orders-check check-cells idle-power
                 scan-shift-tile scan-shift-top four-state spares-final)
RUN_CHECKS=(flat-timing check-views)

mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

say() { echo "make signoff: $(date -u '+%Y-%m-%d %H:%M') $*"; }

# step NAME COMMAND... : runs the command with its output in LOGS/NAME.log
# and writes its exit status to LOGS/NAME.status.
step() {
    local name=$1
    shift
    say "$name started"
    "$@" > "$LOGS/$name.log" 2>&1
    local status=$?
    echo "$status" > "$LOGS/$name.status"
    if [ "$status" -eq 0 ]; then say "$name passed"; else say "$name failed (exit $status, $LOGS/$name.log)"; fi
    return "$status"
}

side() { taskset -c "$SIDE_CPUS" "$@"; }

# pool CPUS CHECK... : each check as a step of its own, one core of the
# range CPUS each, as many at once as the range has cores.
pool() {
    local range=$1
    shift
    local -a free
    mapfile -t free < <(seq "${range%-*}" "${range#*-}")
    local -A running=()
    local check cpu finished
    for check in "$@"; do
        while [ "${#free[@]}" -eq 0 ]; do
            wait -n -p finished "${!running[@]}"
            free+=("${running[$finished]}")
            unset "running[$finished]"
        done
        cpu=${free[0]}
        free=("${free[@]:1}")
        step "check-$check" taskset -c "$cpu" $MAKE --no-print-directory "$check" \
            FLAT_CPUS="$cpu" SCAN_CPUS="$cpu" PIN_ORDERS_CPUS="$cpu" HANDOFF_CPUS="$cpu" TOP_CPUS="$cpu" \
            POWER_CPU="$range" &
        running[$!]=$cpu
    done
    if [ "${#running[@]}" -gt 0 ]; then wait "${!running[@]}"; fi
}

# 1. Tile
step tile-build $MAKE --no-print-directory tile-gds tile-views
step tile-signoff side $SIGNOFF run signoff/rx_timing_tile.toml $FLAGS &
tile_signoff=$!

# 2. Block, on the tile's views
step top-build $MAKE --no-print-directory top-gds top-bumps

# 3. Block sign-off, with the checks that read only the databases beside it.
# Its levels check reads the tile's finished run, which a block build that
# has nothing to redo would otherwise overtake.
wait "$tile_signoff"
step top-signoff taskset -c "$BLOCK_CPUS" $SIGNOFF run signoff/rx_timing.toml $FLAGS &
top_signoff=$!
pool "$CHECK_CPUS" "${DATABASE_CHECKS[@]}"
wait "$top_signoff"

# 4. Hand-off views, then the checks that read the sign-off runs
step handoff $MAKE --no-print-directory handoff HANDOFF_CPUS="$ALL_CPUS"
pool "$ALL_CPUS" "${RUN_CHECKS[@]}"

# Verdicts and failures
failed=""
for name in tile-build tile-signoff top-build top-signoff handoff "${DATABASE_CHECKS[@]/#/check-}" \
            "${RUN_CHECKS[@]/#/check-}"; do
    status=$(cat "$LOGS/$name.status" 2> /dev/null || echo missing)
    [ "$status" = 0 ] || failed="$failed $name"
done
for name in tile-signoff top-signoff; do
    echo "$name: $(grep -E '^SIGNOFF ' "$LOGS/$name.log" 2> /dev/null | tail -1 || true)"
done
if [ -n "$failed" ]; then
    say "failed:$failed"
    exit 1
fi
say "every level SIGNOFF PASS or OPEN, own checks passed"
