#!/bin/sh
# Usage: run_extra.sh [RUN ...]; EXTRA_JOBS=n runs n at a time (default 2), QUEUE_DEPTH=n plays
# them on the bench that QUEUE_DEPTH=n tb/run_bench.sh builds.
set -u
cd "$(dirname "$0")/.."

depth=${QUEUE_DEPTH:-}
bench=$PWD/build/verif$depth/obj/Veure_tb
out=build/extra$depth
jobs=${EXTRA_JOBS:-2}
period=0.941176

# BENCH
# The runs play cases through the bench that tb/run_bench.sh builds. A bench older than
# the RTL or the testbench would judge a design other than the one in the tree.
if [ ! -x $bench ]; then
  echo "no bench at $bench, build it with${depth:+ QUEUE_DEPTH=$depth} tb/run_bench.sh"
  exit 1
fi
newer=$(find rtl tb/eure_tb.sv tb/cell_models.sv -name '*.sv' -newer $bench | head -n 3)
if [ -n "$newer" ]; then
  echo "bench at $bench is older than:" $newer
  echo "rebuild it with${depth:+ QUEUE_DEPTH=$depth} tb/run_bench.sh"
  exit 1
fi

# RUNS
# Each run writes its cases into its own folder, as tests/cases, and plays them from there.
runs=${*:-$(python3 -c 'import sys; sys.path.insert(0, "tests"); import gen_cases; print(*gen_cases.EXTRA_RUNS)')}
if [ -z "$runs" ]; then
  echo "no extra runs named"
  exit 1
fi

play() {
  run=$1
  mkdir -p $out/$run
  rm -f $out/$run/run.status $out/$run/run.log
  # cases are drawn from fixed seeds, so they are written again only after a generator change
  if [ -n "$(find tests/gen_cases.py model/eure_model.py -newer $out/$run/run.cfg 2>/dev/null)" ] \
      || [ ! -f $out/$run/run.cfg ]; then
    rm -f $out/$run/run.cfg
    if ! python3 tests/gen_cases.py --extra $out --depth ${depth:-8} $run > $out/$run/cases.log 2>&1; then
      echo "case generation failed" > $out/$run/run.log
      echo generation > $out/$run/run.status
      return
    fi
  fi
  test=$(sed -n 's/^test=//p' $out/$run/run.cfg)
  cd $out/$run
  timeout 1200 $bench +verilator+seed+1 +test=$test +period_ns=$period \
    +watchdog_ns=2000000 > run.log 2>&1
  echo $? > run.status
}

# in batches of $jobs
mkdir -p $out
set -- $runs
while [ $# -gt 0 ]; do
  batch=""
  while [ $# -gt 0 ] && [ $(echo $batch | wc -w) -lt $jobs ]; do
    play $1 &
    batch="$batch $!"
    shift
  done
  wait $batch
done

# VERDICTS
# A run passes only with the bench's pass line, no failure, a clean exit and every case
# compared.
failed=0
for run in $runs; do
  log=$out/$run/run.log
  status=$(cat $out/$run/run.status 2>/dev/null || echo missing)
  cases=$(sed -n 's/^cases=//p' $out/$run/run.cfg 2>/dev/null)
  compared=$(grep -c "candidates seen" $log 2>/dev/null)
  if [ "$status" = 0 ] && grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log \
      && [ -n "$cases" ] && [ "${compared:-0}" = "$cases" ]; then
    echo "$run: pass"
  else
    failed=$((failed + 1))
    echo "$run: FAIL (exit $status, $(grep -c 'BENCH FAIL' $log) failures, ${compared:-0} of $cases cases compared), see $log"
    grep -m 6 "BENCH FAIL" $log | sed 's/^/  /'
    lost=$(sed -n 's/.*HITS_ACCEPTED grew by \(-*[0-9]*\) for \([0-9]*\) hits offered.*/\1 \2/p' $log \
      | awk '{ n += $2 - $1 } END { print n + 0 }')
    echo "  hits lost $lost, $(grep -c 'unexpected candidate' $log) unexpected and" \
      "$(grep -c 'missing candidate' $log) missing candidates"
  fi
  grep -E "latency worst|overflows|hits not sent|^FIGURE" $log | sed 's/^/  /'
done

if [ $failed -ne 0 ]; then
  echo "$failed of $(echo $runs | wc -w) runs failed"
  exit 1
fi
echo "all runs pass"
