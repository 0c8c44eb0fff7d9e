#!/bin/sh
# Usage: run_bench.sh [--build-only]; QUEUE_DEPTH=n builds the block with bank queues of n
# entries into build/verif<n>.
set -u
cd "$(dirname "$0")/.."

build=build/verif${QUEUE_DEPTH:-}
tests="workload latency burst window wrap admission scrub resets ring wrap_stalled_bank admit_stalled_bank stall_neighbours"
period=0.941176

# SOURCES
# The bench instantiates the block with its default parameters, so another queue depth is
# built from a copy of the top level with that default changed.
mkdir -p $build
top=rtl/eure_mmt.sv
if [ -n "${QUEUE_DEPTH:-}" ]; then
  top=$build/eure_mmt.sv
  sed 's/^\(  parameter int BANK_QUEUE_DEPTH = \)[0-9]*/\1'"$QUEUE_DEPTH"'/' rtl/eure_mmt.sv > $top
  if ! grep -q "^  parameter int BANK_QUEUE_DEPTH = $QUEUE_DEPTH\$" $top; then
    echo "no BANK_QUEUE_DEPTH default found in rtl/eure_mmt.sv"
    exit 1
  fi
fi
{
  echo rtl/eure_pkg.sv
  ls rtl/*.sv | grep -v -e eure_pkg.sv -e eure_mmt.sv
  echo $top
  ls rtl/macro_models/*.sv
  echo tb/cell_models.sv
  echo tb/eure_tb.sv
} > $build/files.f

echo "building into $build/obj"
if ! verilator --binary --timing -j 4 --top-module eure_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $build/obj -f $build/files.f \
    > $build/build.log 2>&1; then
  grep -m 10 "%Error" $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi
if [ "${1:-}" = "--build-only" ]; then
  exit 0
fi

failed=0
total=0
for test in $tests; do
  log=$build/run.$test.log
  start=$(date +%s.%N)
  $build/obj/Veure_tb +verilator+seed+1 +test=$test +period_ns=$period > $log 2>&1
  seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
  total=$(awk "BEGIN { print $total + ${seconds:-0} }")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo "$test: pass (${seconds:-?} s)"
  else
    failed=$((failed + 1))
    echo "$test: FAIL (${seconds:-?} s), $(grep -c 'BENCH FAIL' $log) failures, see $log"
    grep -m 5 "BENCH FAIL" $log | sed 's/^/  /'
  fi
  grep "^FIGURE" $log | sed 's/^/  /'
done

echo "$total s over all tests"
if [ $failed -ne 0 ]; then
  echo "$failed of $(echo $tests | wc -w) tests failed"
  exit 1
fi
echo "all tests pass"
