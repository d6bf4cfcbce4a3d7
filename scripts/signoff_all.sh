#!/usr/bin/env bash
# Sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
status=0

# Build every level to GDS
# The partitions run side by side to GDS and through their ECO stage, then
# the top on their routed views and through its own ECO stage.
echo "signoff: building the partitions and the top"
make --no-print-directory -j2 fft_lane-final fft_split-final fft_lane_THREADS=6 fft_split_THREADS=4 || status=1
make --no-print-directory -j2 fft_lane-eco fft_split-eco fft_lane_THREADS=4 fft_split_THREADS=4 || status=1
make --no-print-directory fft_engine-final TOP_THREADS=12 || status=1
make --no-print-directory fft_engine-eco TOP_THREADS=12 || status=1

# Take stepping A's routed top to stepping B in metal
echo "signoff: stepping B"
make --no-print-directory respin || status=1

# Run the sign-off of the partitions, then of the top
for level in fft_lane fft_split fft_engine; do
  echo "signoff: $level"
  signoff run "signoff/$level.toml" -j "$cores" --out "build/signoff/$level" || status=1
done

# Run the sign-off of stepping B, on the patched copy of the RTL and bench
echo "signoff: fft_engine stepping B"
make --no-print-directory eco-rtl || status=1
signoff run signoff/fft_engine_b.toml -j "$cores" --out build/signoff/fft_engine_b || status=1

# Run the project's own checks
python3 scripts/check_floorplan.py --level all || status=1
bash scripts/flat_timing.sh || status=1
python3 scripts/idle_power.py || status=1
python3 scripts/scan_shift.py --level all || status=1
python3 scripts/four_state.py --view both || status=1
python3 scripts/respin_ready.py || status=1
python3 scripts/slvt_share.py || status=1
python3 scripts/spare_coverage.py || status=1

# Run the own checks that read a netlist and parasitics on stepping B too
bash scripts/own_checks_b.sh || status=1

# Write the hand-off views of both steppings
make --no-print-directory handoff || status=1

if [[ $status -ne 0 ]]; then
  echo "signoff: FAILED"
fi
exit $status
