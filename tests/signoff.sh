#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, sign-off and the project's checks
# ============================================================================
# The engine's layout is the long path (about seven hours), so everything
# else runs beside it: the engine's synthesis beside the tile's first
# stages, the tile's routing, sign-off and checks beside the engine's
# placement, tree and routing, and the engine's checks beside its sign-off.
# Each sign-off records its figures in runs/signoff.csv, which the release
# run compares (commit the file after a run that passes).
# Two make runs never work on one level at once. Each level's thread count
# is pinned here, since a stage repeats exactly only at a fixed count.
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh

tile_threads=${TILE_THREADS:-8}            # tile to its early views
tile_late_threads=${TILE_LATE_THREADS:-3}  # tile from detailed route, beside the engine
engine_threads=${ENGINE_THREADS:-12}       # engine from floorplan to views
engine_signoff_threads=${ENGINE_SIGNOFF_THREADS:-10}
log_dir=build/signoff_steps
rm -rf "$log_dir"
mkdir -p "$log_dir"

# A step that runs only when every step named before the colon passed;
# otherwise it is recorded as failed without running
after() {
  local needed=() name
  while [ "$1" != : ]; do needed+=("$1"); shift; done
  shift
  name=$1
  for need in "${needed[@]}"; do
    if ! grep -q '^passed' "$log_dir/$need.status" 2>/dev/null; then
      echo "not run: $need did not pass" >"$log_dir/$name.log"
      echo "failed 0" >"$log_dir/$name.status"
      return 0
    fi
  done
  step "$@"
}

# The tile to its early views, and the engine's synthesis beside it
step tile_early    make rast_tile-early-views THREADS="$tile_threads" &
step engine_synth  make rast_engine-synth THREADS="$engine_threads" &
wait

# The tile's last stages, then its sign-off and own checks, beside the
# engine's placement, tree and routing (which read the tile's early views).
# The engine's ECO waits for the routed tile's views alone.
tile_lane() {
  after tile_early : tile_layout   make DESIGN=rast_tile final-views THREADS="$tile_late_threads"
  after tile_layout : tile_signoff signoff_run signoff/rast_tile.toml build/signoff/rast_tile \
    -j "$tile_late_threads" --record
  local check
  for check in scan-flush-tile scan-selftest layout-tile models-tile xcheck xcheck-selftest; do
    after tile_layout : "check_$check" make "check-$check" TIMING_THREADS="$tile_late_threads"
  done
}

# The engine's checks that read both routed levels, beside its sign-off
engine_checks() {
  local check
  for check in flat-timing flat-timing-shift models-engine clock-tree timing-selftest \
               pair-timing pair-selftest layout-engine layout-selftest scan-flush-engine; do
    after engine_layout : "check_$check" make "check-$check" TIMING_THREADS=4
  done
}

# The engine to its detailed route; then, once the tile is routed, its
# ECO, final database and views, its sign-off and its checks
engine_lane() {
  after tile_early engine_synth : engine_route make DESIGN=rast_engine route THREADS="$engine_threads"
  while [ ! -e "$log_dir/tile_layout.status" ]; do sleep 20; done
  after engine_route tile_layout : engine_layout make DESIGN=rast_engine final-views THREADS="$engine_threads"
  after engine_layout : engine_signoff signoff_run signoff/rast_engine.toml build/signoff/rast_engine \
    -j "$engine_signoff_threads" --record &
  engine_checks &
  wait
}

tile_lane &
engine_lane &
wait

summary 23
