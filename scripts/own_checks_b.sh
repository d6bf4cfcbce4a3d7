#!/usr/bin/env bash
# The project's own checks on stepping B
#
# Stepping B is the respin's database (make respin, build/eco) over stepping
# A's partitions. Its checks read the netlist and parasitics of its sign-off
# (signoff run signoff/fft_engine_b.toml): flat timing and skew over all
# levels in both modes, scan shift through every chain with the new flops in
# them, four-state reset on the gates, and idle power. The drop is
# sign-off's own ir check of the same configuration.
set -uo pipefail
cd "$(dirname "$0")/.."

signoff_b=${STEPPING_B_SIGNOFF:-build/signoff/fft_engine_b}
out=${STEPPING_B_OUT:-build/stepping_b}
lane=build/fft_lane/results/asap7/fft_lane/base/7_eco
split=build/fft_split/results/asap7/fft_split/base/7_eco
status=0

for file in build/eco/rtl/fft_engine.sv "$signoff_b/layout/final.v" "$signoff_b/parasitics/SS.spef" "$signoff_b/parasitics/FF.spef" \
    "$signoff_b/parasitics/TT.spef" "$lane.v" "$lane.spef" "$split.v" "$split.spef"; do
  if [[ ! -f $file ]]; then
    echo "own_checks_b: $file is missing; run make eco-rtl, make respin and stepping B's sign-off first"
    exit 1
  fi
done
mkdir -p "$out/netlists"

# Flat timing and skew over all levels, in both modes
bash scripts/flat_timing.sh --signoff "fft_engine=$signoff_b" --out "$out/flat_timing" || status=1

# Scan shift through every chain of the top, the new flops among them
python3 scripts/scan_shift.py --level fft_engine --netlist "$signoff_b/layout/final.v" "$lane.v" "$split.v" \
  --work "$out/scan_fft_engine" || status=1

# Four-state reset on the gates
python3 scripts/four_state.py --view gate --netlist "$signoff_b/layout/final.v" "$lane.v" "$split.v" \
  --work "$out/four_state" || status=1

# Idle power against full load, with the typical parasitics
ln -sf "$(realpath "$signoff_b/layout/final.v")" "$out/netlists/fft_engine.v"
ln -sf "$(realpath "$signoff_b/parasitics/TT.spef")" "$out/netlists/fft_engine.spef"
for level in fft_lane fft_split; do
  base=build/$level/results/asap7/$level/base/7_eco
  ln -sf "$(realpath "$base.v")" "$out/netlists/$level.v"
  ln -sf "$(realpath "$base.spef")" "$out/netlists/$level.spef"
done
# The workload is recorded on stepping B's patched RTL (make eco-rtl), since
# the replay holds the netlists to the RTL's outputs, and stepping B's head
# of column is a cycle earlier than stepping A's
python3 scripts/idle_power.py --netlists "$out/netlists" --rtl-copy build/eco --out "$out/idle_power" || status=1

if [[ $status -ne 0 ]]; then
  echo "own_checks_b: FAILED"
else
  echo "own_checks_b: every check passed"
fi
exit $status
