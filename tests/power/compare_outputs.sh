#!/usr/bin/env bash
# Chip outputs against a reference commit's RTL
# Usage: tests/power/compare_outputs.sh REFERENCE_COMMIT BUILD_FOLDER [RUN ...], comparing the RTL of the working tree,
# or of the tree in OUTPUT_COMPARE_TREE, with the RTL of REFERENCE_COMMIT in every cycle of the chip bench's runs

set -u
cd "$(dirname "$0")/../.."
REPOSITORY=$(pwd)

KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
REFERENCE=${1:?give the reference commit}
BUILD=${2:?give the build folder}
shift 2
RUNS=("$@")
[ ${#RUNS[@]} -eq 0 ] && RUNS=(workload resets fifo adc_stop delay claim spi steer channels test_mode)
TREE=${OUTPUT_COMPARE_TREE:-$REPOSITORY}
PERIOD_NS=7.14
JOBS=2
PARALLEL=4
OUTPUTS="dac_clk dac_data fe_gain irq lock pps spi_miso"

KIT_MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$BUILD/kit_pads.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# Export the reference commit's RTL and the compared tree's RTL
commit=$(git rev-parse --verify --quiet "$REFERENCE^{commit}") || {
  echo "compare_outputs: $REFERENCE is not a commit"
  exit 1
}
[ -d "$TREE/rtl" ] && [ -f "$TREE/designs/tlt_chip.json" ] || {
  echo "compare_outputs: $TREE holds no rtl/ or designs/tlt_chip.json"
  exit 1
}
rm -rf "$BUILD/reference" "$BUILD/compared"
mkdir -p "$BUILD/reference" "$BUILD/compared"
if ! git archive "$commit" rtl designs | tar -x -C "$BUILD/reference"; then
  echo "compare_outputs: can't export rtl/ and designs/ of $commit"
  exit 1
fi
cp -r "$TREE/rtl" "$TREE/designs" "$BUILD/compared/"
echo "compare_outputs: reference $commit, compared tree $TREE"
git -C "$TREE" status --short rtl designs 2>/dev/null | sed 's/^/compare_outputs:   uncommitted: /'

# Check that the trace covers every output port of the chip top on both sides
for side in reference compared; do
  ports=$(python3 - "$BUILD/$side/rtl/tlt_chip.sv" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+tlt_chip\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no tlt_chip header")
names = re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(1))
print(" ".join(sorted(names)))
EOF
  ) || { echo "compare_outputs: can't read the ports of tlt_chip in $side"; exit 1; }
  if [ "$ports" != "$OUTPUTS" ]; then
    echo "compare_outputs: $side's tlt_chip has the outputs '$ports', the trace writes '$OUTPUTS'"
    exit 1
  fi
done

# Write pad models with directed pad pins
tests/kit_pads.sh "$BUILD/kit_pads.v" || { echo "compare_outputs: can't write the pad models"; exit 1; }

# Build the chip bench with the trace bound into it, the RTL from one side and the locked bench from the repository
build() {
  local side=$1 files
  files=$(python3 - "$BUILD/$side" "$REPOSITORY" <<'EOF'
import json, os, sys
side, repository = sys.argv[1:3]
design = json.load(open(os.path.join(side, "designs/tlt_chip.json")))
paths = [os.path.join(side, name) for name in design["files"]]
paths += [os.path.join(repository, name) for name in design["bench"]["files"]]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
print(" ".join(paths))
EOF
  ) || { echo "compare_outputs: can't list the files of $side"; return 1; }
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --threads 1 -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module tlt_chip_tb -Mdir "$BUILD/$side/obj" $files tests/power/output_trace.sv "${KIT_MODELS[@]}" \
      >"$BUILD/$side/build.log" 2>&1; then
    echo "compare_outputs: the $side bench did not build, see $BUILD/$side/build.log"
    grep -m 20 "%Error" "$BUILD/$side/build.log"
    return 1
  fi
}

echo "compare_outputs: building both benches"
start=$(date +%s)
build reference &
reference_build=$!
build compared &
compared_build=$!
status=0
wait "$reference_build" || status=1
wait "$compared_build" || status=1
[ "$status" -eq 0 ] || exit 1
echo "compare_outputs: built in $(($(date +%s) - start)) s"

# Run every run on both sides from the repository root, where the bench finds its data
run_one() {
  local side=$1 run=$2
  "$BUILD/$side/obj/Vtlt_chip_tb" "+test=$run" "+period_ns=$PERIOD_NS" "+output_trace=$BUILD/$side/$run.trace" \
    >"$BUILD/$side/$run.log" 2>&1
}

echo "compare_outputs: running ${RUNS[*]} on both sides"
start=$(date +%s)
for run in "${RUNS[@]}"; do
  rm -f "$BUILD/reference/$run.trace" "$BUILD/compared/$run.trace"
  for side in reference compared; do
    while [ "$(jobs -rp | wc -l)" -ge "$PARALLEL" ]; do
      wait -n
    done
    run_one "$side" "$run" &
  done
done
wait
echo "compare_outputs: ran in $(($(date +%s) - start)) s"

# Check each run's bench verdict on both sides, then compare the traces line by line
failed=()
for run in "${RUNS[@]}"; do
  verdict=pass
  traced=yes
  for side in reference compared; do
    log=$BUILD/$side/$run.log
    if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ] ||
       grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
      echo "compare_outputs: $run: the $side bench did not pass, see $log"
      verdict=fail
    fi
    trace=$BUILD/$side/$run.trace
    if [ ! -s "$trace" ] || ! tail -1 "$trace" | grep -q "^end [0-9]*$"; then
      echo "compare_outputs: $run: the $side trace is missing or unfinished, see $trace"
      verdict=fail
      traced=no
    fi
  done
  if [ "$traced" = yes ]; then
    difference=$(cmp "$BUILD/reference/$run.trace" "$BUILD/compared/$run.trace" 2>&1)
    if [ -n "$difference" ]; then
      line=$(echo "$difference" | sed -n -E 's/.* line ([0-9]+).*/\1/p')
      echo "compare_outputs: $run: the outputs differ at line ${line:-?} of the traces"
      echo "compare_outputs:   $(head -1 "$BUILD/reference/$run.trace")"
      if [ -n "$line" ]; then
        echo "compare_outputs:   reference $(sed -n "${line}p" "$BUILD/reference/$run.trace")"
        echo "compare_outputs:   compared  $(sed -n "${line}p" "$BUILD/compared/$run.trace")"
      else
        echo "compare_outputs:   $difference"
      fi
      verdict=fail
    fi
  fi
  if [ "$verdict" = pass ]; then
    printf "compare_outputs: %-10s BENCH PASS on both, outputs equal in %s cycles\n" "$run" \
      "$(tail -1 "$BUILD/compared/$run.trace" | cut -d' ' -f2)"
  else
    failed+=("$run")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "compare_outputs: FAIL in ${failed[*]}"
  exit 1
fi
echo "compare_outputs: PASS, every output equal in every cycle of ${RUNS[*]}"
