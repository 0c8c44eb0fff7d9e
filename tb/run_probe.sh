#!/bin/sh
# Usage: run_probe.sh RUN [DEPTH]; plays an extra run (tb/run_extra.sh writes its cases) with
# the admission probe around the bench and prints the probe's figures.
set -u
cd "$(dirname "$0")/.."

run=${1:?name an extra run}
depth=${2:-8}
build=build/probe
out=build/extra/$run

if [ ! -f $out/run.cfg ]; then
  echo "no cases for $run, write them with tb/run_extra.sh $run"
  exit 1
fi

mkdir -p $build
{
  echo rtl/eure_pkg.sv
  ls rtl/*.sv | grep -v eure_pkg.sv
  ls rtl/macro_models/*.sv
  echo tb/cell_models.sv
  echo tb/eure_tb.sv
  echo tb/admission_probe.sv
} > $build/files.f

if ! verilator --binary --timing -j 4 --top-module admission_probe -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -GDEPTH=$depth \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $build/obj -f $build/files.f \
    > $build/build.log 2>&1; then
  grep -m 10 "%Error" $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi

test=$(sed -n 's/^test=//p' $out/run.cfg)
root=$PWD
cd $out
timeout 1200 $root/$build/obj/Vadmission_probe +verilator+seed+1 +test=$test +period_ns=0.941176 \
  +watchdog_ns=2000000 +verilator+error+limit+1000 ${PROBE_ARGS:-} > probe.log 2>&1
status=$?
grep -E "^PROBE|BENCH (PASS|FAIL)$" probe.log | grep -v "PROBE overflow"
echo "$(grep -c "BENCH FAIL" probe.log) failures"
echo "$(grep -c 'PROBE overflow' probe.log) overflow events, exit $status, log $out/probe.log"
