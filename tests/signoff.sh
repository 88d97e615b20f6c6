#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, sign-off and the project's checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
source tests/steps.sh

threads=${THREADS:-8}
log_dir=build/signoff_steps
rm -rf "$log_dir"
mkdir -p "$log_dir"

# The tile first, since the engine reads its views
step tile_layout     make rast_tile-final-views THREADS="$threads"
step tile_signoff    signoff_run signoff/rast_tile.toml build/signoff/rast_tile -j "$threads"
step engine_layout   make rast_engine-final-views THREADS="$threads"
step engine_signoff  signoff_run signoff/rast_engine.toml build/signoff/rast_engine -j "$threads"

# The project's own checks of what the command does not measure, each
# beside its self-test
for check in flat-timing flat-timing-shift models clock-tree timing-selftest \
             scan-flush-tile scan-flush-engine scan-selftest \
             xcheck xcheck-selftest \
             layout-tile layout-engine layout-selftest; do
  step "check_$check" make "check-$check"
done

summary 17
