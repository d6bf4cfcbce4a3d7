#!/usr/bin/env bash
# Flat threshold round of the top: choose the swaps in the flat session
#
# usage: eco_flat.sh RESULTS INPUT SWAPS LOG_DIR THREADS
#
# Times the top's stage INPUT (its netlist and parasitics in RESULTS) flat
# with the partitions' netlists and parasitics (FLAT_NETLIST_fft_lane,
# FLAT_SPEF_fft_lane and the same for fft_split), chooses the swaps in
# function mode at SS and keeps those that hold at FF in both modes
# (flow/fft_engine/eco_flat_select.tcl). SWAPS is the list it writes.

set -uo pipefail
if [[ $# -ne 5 ]]; then
  echo "usage: $0 RESULTS INPUT SWAPS LOG_DIR THREADS"
  exit 2
fi
results=$1
input=$2
swaps=$3
log_dir=$4
threads=$5
export FLAT_NETLIST_fft_engine=$results/$input.v
export FLAT_SPEF_fft_engine=$results/$input.spef
for variable in FLAT_NETLIST_fft_lane FLAT_SPEF_fft_lane FLAT_NETLIST_fft_split FLAT_SPEF_fft_split \
    ECO_FLAT_MARGIN ECO_FLAT_CELLS ECO_HOLD_MARGIN FLOW_HOME; do
  if [[ -z ${!variable:-} ]]; then
    echo "eco_flat: $variable is not set"
    exit 1
  fi
done
export ECO_FLAT_SWAPS=$swaps
mkdir -p "$log_dir"
rm -f "$swaps"

for session in "select func slow" "hold func fast" "hold shift fast"; do
  read -r role mode corner <<< "$session"
  log=$log_dir/7_eco_6_${role}_${mode}.log
  echo "eco_flat: $role in $mode mode at $corner, log in $log"
  FLAT_ROLE=$role FLAT_MODE=$mode FLAT_CORNER=$corner \
    sta -no_init -exit -threads "$threads" flow/fft_engine/eco_flat_select.tcl > "$log" 2>&1
  status=$?
  grep "^eco_flat: .*: \(step\|result\|swap \|FAIL\|.* kept\)" "$log"
  if [[ $status -ne 0 ]] || ! grep -q "^eco_flat: .*: result:" "$log"; then
    tail -n 5 "$log"
    echo "eco_flat: the $role session in $mode mode at $corner FAILED"
    exit 1
  fi
done
echo "eco_flat: $(grep -vc '^#' "$swaps") swaps in $swaps"
