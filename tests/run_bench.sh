#!/usr/bin/env bash
# Build and run the chip and tile testbenches with Verilator
# Usage: tests/run_bench.sh [chip|channel|core|all] [run ...], building in build/tb/ or $BUILD

set -u
cd "$(dirname "$0")/.."

KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
PERIOD_NS=7.14
BUILD=${BUILD:-build/tb}
WHICH=${1:-all}
shift || true
SELECTED=("$@")

CHIP_RUNS=(workload resets fifo adc_stop delay claim spi steer steer_still steer_disturb channels test_mode)
CHANNEL_RUNS=(workload track_id7 wrap wrap_id13 swing resets stopped_reset)
CORE_RUNS=(ten_channels)

# Ten-channel core bench, built from the chip's RTL list
CORE_BENCH=(tb/tlt_spi_host.sv tb/tlt_adc_source.sv tb/tlt_core_tb.sv)

KIT_MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$BUILD/kit_pads.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)


# List a design's RTL and bench files from its design.json, or its RTL and the bench files given
design_files() {
  python3 - "$@" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + (sys.argv[2:] or design["bench"]["files"])))
EOF
}

# Build one bench
build() {
  local name=$1 top=$2 design=$3
  shift 3
  local files
  files=$(design_files "$design" "$@") || return 1
  mkdir -p "$BUILD/$name"
  echo "run_bench: building $top"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module "$top" -Mdir "$BUILD/$name/obj" $files "${KIT_MODELS[@]}" >"$BUILD/$name/build.log" 2>&1; then
    echo "run_bench: $top did not build, see $BUILD/$name/build.log"
    grep -m 20 "%Error" "$BUILD/$name/build.log"
    return 1
  fi
}

# Run a list of plusargs and print each verdict
run_all() {
  local name=$1 top=$2
  shift 2
  local failed=0 start end verdict
  for run in "$@"; do
    start=$(date +%s.%N)
    "$BUILD/$name/obj/V$top" "+test=$run" "+period_ns=$PERIOD_NS" >"$BUILD/$name/$run.log" 2>&1
    end=$(date +%s.%N)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$BUILD/$name/$run.log" | tail -1)
    if [ "$(grep -v '^- ' "$BUILD/$name/$run.log" | grep -v '^$' | tail -1)" != "BENCH PASS" ] ||
       grep -q -E "BENCH FAIL|%Error|Assertion failed" "$BUILD/$name/$run.log"; then
      verdict="BENCH FAIL"
      failed=1
    fi
    printf "run_bench: %-8s %-12s %-10s %6.1f s\n" "$name" "test=$run" "$verdict" "$(echo "$end - $start" | bc)"
    grep -E "^FIGURE" "$BUILD/$name/$run.log" | sed 's/^/run_bench:   /'
  done
  return $failed
}

tests/kit_pads.sh "$BUILD/kit_pads.v" || { echo "run_bench: can't write the pad models"; exit 1; }
status=0
if [ "$WHICH" = chip ] || [ "$WHICH" = all ]; then
  runs=("${CHIP_RUNS[@]}")
  [ ${#SELECTED[@]} -gt 0 ] && runs=("${SELECTED[@]}")
  if build chip tlt_chip_tb designs/tlt_chip.json; then
    run_all chip tlt_chip_tb "${runs[@]}" || status=1
  else
    status=1
  fi
fi
if [ "$WHICH" = channel ] || [ "$WHICH" = all ]; then
  runs=("${CHANNEL_RUNS[@]}")
  [ ${#SELECTED[@]} -gt 0 ] && runs=("${SELECTED[@]}")
  if build channel tlt_channel_tb designs/tlt_channel.json; then
    run_all channel tlt_channel_tb "${runs[@]}" || status=1
  else
    status=1
  fi
fi
if [ "$WHICH" = core ] || [ "$WHICH" = all ]; then
  runs=("${CORE_RUNS[@]}")
  [ ${#SELECTED[@]} -gt 0 ] && runs=("${SELECTED[@]}")
  if build core tlt_core_tb designs/tlt_chip.json "${CORE_BENCH[@]}"; then
    run_all core tlt_core_tb "${runs[@]}" || status=1
  else
    status=1
  fi
fi
exit $status
