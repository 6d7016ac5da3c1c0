#!/bin/bash
# ============================================================================
# make_signoff.sh : make signoff, every level from its sources
# ============================================================================
# The builds follow one another, since the block reads the tile's views.
# Each build runs on the flow's own cores (TOP_CPUS), and each sign-off run
# and own check that does not feed the next build runs beside it on the
# other cores (SIGNOFF_SIDE_CPUS):
#
#   tile build -> block build -> block sign-off -> hand-off -> own checks
#              \-> tile sign-off
#
# The block's sign-off has every core, because nothing else runs by then.
#
# The own checks run one at a time. Each is pinned to one side core, but
# idle power compiles its gate-level bench on every core, since the builds
# are done by then.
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
FLAGS=${SIGNOFF_FLAGS:-}
LOGS=build/make_signoff
# One side core for each own check, every core for idle power
ALL_CPUS=${SIGNOFF_ALL_CPUS:-0-$(( $(nproc) - 1 ))}
SIDE_PINS=(FLAT_CPUS=2 POWER_CPU="$ALL_CPUS" SCAN_CPUS=4 PIN_ORDERS_CPUS=5 HANDOFF_CPUS=4-5)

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

# 1. Tile
step tile-build $MAKE --no-print-directory tile-gds tile-views
step tile-signoff side $SIGNOFF run signoff/rx_timing_tile.toml $FLAGS &
tile_signoff=$!

# 2. Block, on the tile's views
step top-build $MAKE --no-print-directory top-gds top-bumps
step top-signoff $SIGNOFF run signoff/rx_timing.toml $FLAGS

# 3. Hand-off views and own checks, which read both sign-off runs
wait "$tile_signoff"
step handoff $MAKE --no-print-directory handoff "${SIDE_PINS[@]}"
step own-checks $MAKE --no-print-directory own-checks "${SIDE_PINS[@]}"

# Verdicts and failures
failed=""
for name in tile-build tile-signoff top-build top-signoff handoff own-checks; do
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
