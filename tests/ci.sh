#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing count.
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# DOCUMENTS, MODEL AND UNIT BENCHES
step documents bash -c 'for f in doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'
step model python3 -m pytest -q model
step unit_front bash tb/unit/run_front.sh
step unit_core bash tb/unit/run_core.sh
step unit_back bash tb/unit/run_back.sh
step reset_x make reset-x
step extra_latency bash -c 'sh tb/run_bench.sh && make extra-runs EXTRA_RUNS="unrelated_latency_w1 unrelated_latency_w2 unrelated_latency_w3 unrelated_latency_w4"'

# SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
step signoff_lock signoff lock
step signoff_function signoff run signoff/eure_mmt.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci

# FLOW THROUGH PLACEMENT
step flow_place make ci-place
step shift_proof make shift-proof
step equivalence make equivalence
step signoff_early make ci-early
step floorplan_check make ci-check-floorplan
step scan_shift make scan-sim SCAN_LAYOUT=build/ci_place/eure_mmt.def \
  SCAN_CHAINS=build/ci_place/flow/reports/asap7/eure_mmt/base/scan_chains.txt

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
