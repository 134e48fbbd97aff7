#!/usr/bin/env bash
# The release bars at both levels and on the ECO's top, on the layouts that make
# signoff built and recorded. signoff takes --release and --record only in runs of their own, so this
# comes after 'make signoff SIGNOFF_ARGS=--record'.
set -uo pipefail

build=${BUILD:-build}
tile_jobs=${SIGNOFF_TILE_JOBS:-4}
top_jobs=${SIGNOFF_JOBS:-8}

release() {
    local level=$1 jobs=$2
    echo "=== release $level ($(date -u +%H:%M:%S))"
    signoff run signoff/$level.toml -j "$jobs" --out "$build/signoff/$level-release" --release \
        > "$build/logs/release_$level.log" 2>&1
    local status=$?
    echo "=== release $level done ($(date -u +%H:%M:%S))"
    tail -3 "$build/logs/release_$level.log"
    return $status
}

# The three side by side, the tile on fewer jobs since its run is the shorter
mkdir -p "$build/logs"
release acq_tile "$tile_jobs" &
tile=$!
release mendipite_acq_eco "$(( (top_jobs + 1) / 2 ))" &
eco=$!
release mendipite_acq "$(( (top_jobs + 1) / 2 ))"
top_status=$?
wait $tile
tile_status=$?
wait $eco
eco_status=$?
[ "$tile_status" -eq 0 ] && [ "$top_status" -eq 0 ] && [ "$eco_status" -eq 0 ]
