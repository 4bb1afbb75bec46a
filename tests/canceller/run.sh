#!/usr/bin/env bash
# Canceller unit test: runs the testbench on every canceller case of the reference model, at each slot phase.
# Usage: tests/canceller/run.sh [directory holding the canc_* cases, default tests/cases]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases}
build=$root/build/rtl_canceller/bench
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# Find the cases
shopt -s nullglob
directories=("$cases"/canc_*/)
if [ ${#directories[@]} -eq 0 ]; then
  echo "run.sh: no canc_* case in $cases"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build the testbench on one thread
echo "run.sh: building in $build"
mkdir -p "$build"
if ! verilator --binary --timing --assert -j 1 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tlt_canceller_tb --Mdir "$build" -o tlt_canceller_tb \
    "$root/tests/canceller/sram.vlt" \
    "$root/rtl/tlt_canceller.sv" "$root/rtl/tlt_canceller_update.sv" "$root/rtl/tlt_canceller_product.sv" \
    "$root/rtl/tlt_replica.sv" "$root/rtl/tlt_replica_bank.sv" "$root/rtl/tlt_clock_gate.sv" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/canceller/tlt_canceller_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run.sh: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each case at the four phases of the receive slot against the replica writes
passed=0
failed=0
for directory in "${directories[@]}"; do
  name=$(basename "$directory")
  for phase in 0 1 2 3; do
    log=$build/$name.phase$phase.log
    echo "run.sh: $name, phase $phase"
    "$build/tlt_canceller_tb" +case="${directory%/}" +phase=$phase > "$log" 2>&1
    status=$?
    grep -v "^- " "$log" | tail -n 4
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "PASS" ] && ! grep -q "Assertion failed\|%Error" "$log"; then
      passed=$((passed + 1))
    else
      echo "run.sh: $name phase $phase FAILED, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
