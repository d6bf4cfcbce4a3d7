#!/usr/bin/env bash
# Engine testbench at 256 points per lane

set -euo pipefail
cd "$(dirname "$0")/../.."

build_dir=build/tb256

# copy the RTL with the smaller size
rm -rf "$build_dir/rtl"
mkdir -p "$build_dir/rtl"
cp rtl/*.sv "$build_dir/rtl/"
sed -i 's/POINTS_PER_LANE = 1024;/POINTS_PER_LANE = 256;/' "$build_dir/rtl/fft_pkg.sv"
if ! grep -q "POINTS_PER_LANE = 256;" "$build_dir/rtl/fft_pkg.sv"; then
  echo "run_256: POINTS_PER_LANE not found in rtl/fft_pkg.sv"
  exit 1
fi
echo "run_256: RTL copied to $build_dir/rtl with POINTS_PER_LANE = 256"

RTL_DIR="$build_dir/rtl" BUILD_DIR="$build_dir" RUNS="${RUNS:-+test=workload +seed=1
+test=tlast +seed=3
+test=registers +seed=4
+test=constant +seed=9
+test=init_held_beat +seed=13
+test=reg_reset_twice +seed=14
+test=read_across_reset +seed=15}" tests/bench/run_bench.sh
