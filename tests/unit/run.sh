#!/bin/sh
# ============================================================================
# run.sh  Build and run the clk_core unit testbenches
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAMS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

KIT="$CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v $SRAMS/sky130_sram_2kbyte_1rw1r_32x512_8.v $SRAMS/sky130_sram_1kbyte_1rw1r_32x256_8.v"

# Sources of each bench
sources() {
  case $1 in
    uw_correlator_tb)  echo "rtl/uw_correlator.sv" ;;
    shadow_manager_tb) echo "rtl/shadow_manager.sv rtl/snapshot_skid.sv rtl/event_counter.sv rtl/sram_256x32.sv" ;;
    frame_selector_tb) echo "rtl/frame_selector.sv rtl/symbol_slicer.sv rtl/output_fifo.sv rtl/event_counter.sv rtl/align_buffer.sv rtl/sram_512x32.sv" ;;
    core_domain_tb)    echo "rtl/core_domain.sv rtl/shadow_manager.sv rtl/snapshot_skid.sv rtl/uw_correlator.sv rtl/align_buffer.sv rtl/frame_selector.sv rtl/symbol_slicer.sv rtl/output_fifo.sv rtl/event_counter.sv rtl/sram_512x32.sv rtl/sram_256x32.sv" ;;
    *) return 1 ;;
  esac
}

BENCHES=${*:-"uw_correlator_tb shadow_manager_tb frame_selector_tb core_domain_tb"}
FAILED=""

for BENCH in $BENCHES; do
  FILES=$(sources "$BENCH") || { echo "FAIL $BENCH: unknown bench"; FAILED="$FAILED $BENCH"; continue; }
  OUT=$BUILD/$BENCH
  mkdir -p "$OUT"
  cd "$ROOT"

  # The kit's models print every SRAM access, so only bench lines are kept
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
       --top-module "$BENCH" -Mdir "$OUT/obj" -o "$BENCH" \
       "tests/unit/$BENCH.sv" $FILES rtl/clock_gate.sv $KIT > "$OUT/build.log" 2>&1; then
    "$OUT/obj/$BENCH" > "$OUT/run.log" 2>&1
    STATUS=$?
    grep -E "^(ERROR|PASS|FAIL|NOTE)|%Error|%Fatal" "$OUT/run.log" | head -40
    if [ $STATUS -ne 0 ] || ! grep -q "^PASS $BENCH" "$OUT/run.log"; then
      FAILED="$FAILED $BENCH"
    fi
  else
    tail -20 "$OUT/build.log"
    echo "FAIL $BENCH: build"
    FAILED="$FAILED $BENCH"
  fi
done

if [ -n "$FAILED" ]; then
  echo "FAILED:$FAILED"
  exit 1
fi
echo "ALL PASSED"
