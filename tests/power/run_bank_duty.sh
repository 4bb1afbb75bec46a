#!/usr/bin/env bash
# Register bank enable duty and hold checks
# Usage: tests/power/run_bank_duty.sh BUILD_FOLDER [TEST ...], running +test=workload by default, with extra Verilator
# options in BANK_DUTY_OPTIONS and the build jobs in BANK_DUTY_JOBS

set -u
cd "$(dirname "$0")/../.."

KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
BUILD=${1:?give the build folder}
shift
TESTS=("$@")
[ ${#TESTS[@]} -eq 0 ] && TESTS=(workload)
PERIOD_NS=7.14
JOBS=${BANK_DUTY_JOBS:-4}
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

# Write pad models with directed pad pins
tests/kit_pads.sh "$BUILD/kit_pads.v" || { echo "run_bank_duty: can't write the pad models"; exit 1; }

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

# Check one run's log, and write its bank and planned enable tables
check_run() {
  local test=$1 log=$BUILD/$1.log
  local misses plans

  # Fail unless the bench passed and the monitor printed both tables
  if ! grep -q "^BENCH PASS" "$log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "run_bank_duty: the $test run did not pass, see $log"
    return 1
  fi
  if ! grep -q "^BANK_TOTAL" "$log" || [ "$(grep -c '^BANK ' "$log")" -eq 0 ]; then
    echo "run_bank_duty: the monitor printed no bank table for $test, see $log"
    return 1
  fi
  plans=$(grep -c '^PLAN ' "$log")
  if [ "$plans" -ne 9 ]; then
    echo "run_bank_duty: the monitor printed $plans planned enables for $test, not 9, see $log"
    return 1
  fi

  # Write the tables
  grep -E "^BANK(_HEADER|_TOTAL)? " "$log" | sed -E 's/^BANK(_HEADER)? //' >"$BUILD/bank_duty_$test.txt"
  grep -E "^PLAN(_HEADER)? " "$log" | sed -E 's/^PLAN(_HEADER)? //' >"$BUILD/plan_enables_$test.txt"
  [ "$test" = workload ] && cp "$BUILD/bank_duty_$test.txt" "$BUILD/bank_duty.txt"
  echo "run_bank_duty: $test: $(grep -c '^BANK ' "$log") banks and $plans planned enables," \
    "$(grep '^BANK_RELEASES' "$log" | cut -d' ' -f2) core reset releases, $(grep '^BANK_TOTAL' "$log" | cut -d' ' -f2-)"

  # Print the planned enables
  grep "^PLAN " "$log" | awk '{printf "run_bank_duty:   %-22s duty %s changed %s %s %s %s\n", $2, $7, $8, $9, $10, $11}'

  # Note the loads that a planned enable leaves out. They fail only where the gated copy differs from the bank in a
  # cycle that uses it, since a planned enable may skip a load that nothing reads.
  if grep "^PLAN " "$log" | grep -v "USE_MISSED_" | grep -q "MISSED_"; then
    echo "run_bank_duty: $test: planned enables that skip loads that are not used:"
    grep "^PLAN " "$log" | grep -v "USE_MISSED_" | grep "MISSED_" | sed -E 's/^PLAN /run_bank_duty:   /'
  fi

  # Fail if a bank changed while its enable was false, at any edge or at a release edge, or if a planned enable's
  # gated copy differed from its bank where the bank is used
  misses=$(( $(grep "^BANK " "$log" | grep -c "MISSED_") + $(grep "^PLAN " "$log" | grep -c "USE_MISSED_") ))
  if [ "$misses" -ne 0 ]; then
    echo "run_bank_duty: $test: $misses banks failed the hold, release or use check:"
    grep "^BANK " "$log" | grep "MISSED_" | sed -E 's/^BANK /run_bank_duty:   /'
    grep "^PLAN " "$log" | grep "USE_MISSED_" | sed -E 's/^PLAN /run_bank_duty:   /'
    grep -E "^bank_duty: .* (changed|differs) " "$log" | head -30 | sed 's/^bank_duty: /run_bank_duty:   first: /'
    return 1
  fi

  # Fail if the release check never ran on a gated bank
  if [ "$(grep -E "^(BANK|PLAN) " "$log" | grep -c -E " release_0( |$)")" -ne 0 ]; then
    echo "run_bank_duty: $test: the release check never ran on these banks:"
    grep -E "^(BANK|PLAN) " "$log" | grep -E " release_0( |$)" | sed -E 's/^(BANK|PLAN) /run_bank_duty:   /'
    return 1
  fi
}

# Run each test from the repository root, where the bench finds its data
failed=()
for test in "${TESTS[@]}"; do
  echo "run_bank_duty: running +test=$test"
  start=$(date +%s)
  "$BUILD/obj/Vtlt_chip_tb" "+test=$test" "+period_ns=$PERIOD_NS" >"$BUILD/$test.log" 2>&1
  end=$(date +%s)
  echo "run_bank_duty: $test finished in $((end - start)) s"
  check_run "$test" || failed+=("$test")
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_bank_duty: FAIL in ${failed[*]}"
  exit 1
fi
echo "run_bank_duty: PASS in ${TESTS[*]}"
