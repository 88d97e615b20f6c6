#!/usr/bin/env bash
# ============================================================================
# ci.sh : CI steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh

threads=${THREADS:-8}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Function lanes: testbench, coverage and mutants at each level
function_lane() {
  local level=$1
  step "${level}_function" signoff_run "signoff/$level.toml" "build/ci/so_$level" \
    -j 4 --only lock,design,bench,coverage,mutants
}

# Physical lane: tile through global placement, constraints of both levels,
# floorplan and scan targets
physical_lane() {
  step tile_place      make rast_tile-ci-place THREADS="$threads"
  step tile_early      signoff_run signoff/rast_tile.toml build/ci/so_tile_early \
                         -j 4 --early build/rast_tile/4_1_global.odb
  step floorplan_check make check-floorplan-tile check-floorplan-selftest
  step engine_synth    make rast_engine-synth THREADS="$threads"
  step engine_early    signoff_run signoff/rast_engine.toml build/ci/so_engine_early \
                         -j 4 --early build/rast_engine/1_synth.v
}

function_lane rast_tile &
function_lane rast_engine &
physical_lane &
wait

summary 7
