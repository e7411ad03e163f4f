#!/usr/bin/env bash
# =============================================================================
# run_demod_units.sh  Build and run the demodulator unit benches
# =============================================================================
#
# Usage: tests/unit/run_demod_units.sh [BUILD_DIR]
# RTL_DIR may point at another copy of rtl/ to run the benches against it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/demod}
rtl=${RTL_DIR:-$root/rtl}
bench=$root/tests/unit

if [ -z "${PDK_ROOT:-}" ] || ! command -v verilator > /dev/null; then
  echo "FAIL run_demod_units: PDK_ROOT or verilator missing"
  exit 1
fi

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=(-v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v")
options=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=
         --timescale 1ns/1ps)
demod_sources=(clock_gate protection_demod seed_loader front_end farrow_evaluator elastic_buffer
               equalizer carrier_recovery sine_table)
carrier_sources=(clock_gate carrier_recovery sine_table)

failures=0
results=()

# Build one bench: name, folder, then the RTL modules it needs. PARAMETERS
# may hold -G options for the bench.
build_bench() {
  local name=$1
  local folder=$2
  shift 2
  local files=()
  for module in "$@"; do
    files+=("$rtl/$module.sv")
  done
  mkdir -p "$build/$folder"
  if ! verilator "${options[@]}" ${PARAMETERS:-} --top-module "$name" -Mdir "$build/$folder/obj" \
       "${models[@]}" "${files[@]}" "$bench/$name.sv" > "$build/$folder/build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$folder/build.log"
    return 1
  fi
}

# Run one bench: name, folder, label, then its arguments. The bench exits
# non-zero on a failed check.
run_bench() {
  local name=$1
  local folder=$2
  local label=$3
  shift 3
  local log=$build/$folder/$label.log
  if "$build/$folder/obj/V$name" "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    results+=("PASS $label")
  else
    grep -E "FAIL" "$log" | head -5
    results+=("FAIL $label, see $log")
    failures=$((failures + 1))
  fi
}

if build_bench protection_demod_tb demod_16 "${demod_sources[@]}"; then
  for test in exact exact256 carrier slow fast hold seed channel; do
    run_bench protection_demod_tb demod_16 "demod_$test" "+test=$test"
  done
  run_bench protection_demod_tb demod_16 demod_qam64 +test=qam +order=2
  run_bench protection_demod_tb demod_16 demod_qam64_phase0 +test=qam +order=2 +phase=0
  run_bench protection_demod_tb demod_16 demod_qam256 +test=qam +order=3
  for order in 2 3; do
    run_bench protection_demod_tb demod_16 "demod_qam_seed_error_$order" +test=qam "+order=$order" +error=1.5e-4
  done
  for order in 1 2 3; do
    run_bench protection_demod_tb demod_16 "demod_unlocked_$order" +test=unlocked "+order=$order"
  done
else
  results+=("FAIL protection_demod_tb build")
  failures=$((failures + 1))
fi

# The ends of the accepted EQ_TAPS range
for taps in 8 20; do
  if PARAMETERS="-GEQ_TAPS=$taps" build_bench protection_demod_tb "demod_$taps" "${demod_sources[@]}"; then
    for test in exact channel; do
      run_bench protection_demod_tb "demod_$taps" "demod_${test}_$taps" "+test=$test"
    done
  else
    results+=("FAIL protection_demod_tb build at $taps taps")
    failures=$((failures + 1))
  fi
done

if build_bench carrier_recovery_tb carrier "${carrier_sources[@]}"; then
  run_bench carrier_recovery_tb carrier carrier_loop
else
  results+=("FAIL carrier_recovery_tb build")
  failures=$((failures + 1))
fi

printf '%s\n' "${results[@]}"
if [ "$failures" -ne 0 ]; then
  echo "FAIL run_demod_units: $failures failed"
  exit 1
fi
echo "PASS run_demod_units"
