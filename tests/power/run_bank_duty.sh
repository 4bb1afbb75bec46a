#!/usr/bin/env bash
# Register bank enable duty on the workload run
# Usage: tests/power/run_bank_duty.sh BUILD_FOLDER, with extra Verilator options in BANK_DUTY_OPTIONS

set -u
cd "$(dirname "$0")/../.."

KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
BUILD=${1:?give the build folder}
PERIOD_NS=7.14
JOBS=4
OPTIONS=${BANK_DUTY_OPTIONS:-}

KIT_MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$BUILD/kit_pads.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# Write pad models with directed pad pins, as tests/run_bench.sh does
mkdir -p "$BUILD"
{
  echo "// Pad cell models for Verilator, written by tests/power/run_bank_duty.sh"
  echo "\`timescale 1ns/10ps"
  echo "module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);"
  echo "  assign p2c = pad;"
  echo "endmodule"
  for drive in 4mA 16mA; do
    echo "module sg13g2_IOPadOut$drive (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);"
    echo "  assign pad = c2p;"
    echo "endmodule"
  done
  for supply in Vdd Vss IOVdd IOVss; do
    echo "module sg13g2_IOPad$supply (inout iovdd, inout iovss, inout vdd, inout vss);"
    echo "endmodule"
  done
} >"$BUILD/kit_pads.v"

# List the chip's RTL and bench files
files=$(python3 - designs/tlt_chip.json <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))
EOF
) || { echo "run_bank_duty: can't read designs/tlt_chip.json"; exit 1; }

# Build the chip bench with the monitor bound into it
echo "run_bank_duty: building tlt_chip_tb with the bank monitor in $BUILD"
# shellcheck disable=SC2086
if ! verilator --binary --timing --threads 1 -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $OPTIONS \
    --top-module tlt_chip_tb -Mdir "$BUILD/obj" $files tests/power/bank_duty.sv "${KIT_MODELS[@]}" \
    >"$BUILD/build.log" 2>&1; then
  echo "run_bank_duty: the bench did not build, see $BUILD/build.log"
  grep -m 20 "%Error" "$BUILD/build.log"
  exit 1
fi

# Run the workload from the repository root, where the bench finds its data
echo "run_bank_duty: running +test=workload"
start=$(date +%s)
"$BUILD/obj/Vtlt_chip_tb" +test=workload "+period_ns=$PERIOD_NS" >"$BUILD/workload.log" 2>&1
end=$(date +%s)
echo "run_bank_duty: workload finished in $((end - start)) s"

# Fail unless the bench passed and the monitor printed its table
if ! grep -q "^BENCH PASS" "$BUILD/workload.log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$BUILD/workload.log"; then
  echo "run_bank_duty: the workload run did not pass, see $BUILD/workload.log"
  exit 1
fi
if ! grep -q "^BANK_TOTAL" "$BUILD/workload.log" || [ "$(grep -c '^BANK ' "$BUILD/workload.log")" -eq 0 ]; then
  echo "run_bank_duty: the monitor printed no table, see $BUILD/workload.log"
  exit 1
fi

# Fail if a bank with a hold multiplexer changed while its enable was false
misses=$(grep "^BANK " "$BUILD/workload.log" | grep -c "MISSED_")
if [ "$misses" -ne 0 ]; then
  echo "run_bank_duty: $misses banks changed while their enable was false:"
  grep "^BANK " "$BUILD/workload.log" | grep "MISSED_" | sed 's/^BANK /run_bank_duty:   /'
  exit 1
fi

# Write the table
grep -E "^BANK(_HEADER|_TOTAL)? " "$BUILD/workload.log" | sed -E 's/^BANK(_HEADER)? //' >"$BUILD/bank_duty.txt"
echo "run_bank_duty: $(grep -c '^BANK ' "$BUILD/workload.log") banks written to $BUILD/bank_duty.txt"
grep "^BANK_TOTAL" "$BUILD/workload.log" | sed 's/^/run_bank_duty: /'
