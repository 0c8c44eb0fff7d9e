#!/usr/bin/env bash
# Unit testbenches of the arbiter, collector and fitter.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_back
mkdir -p "$build"

rtl=$root/rtl
unit=$root/tb/unit
common=("$rtl/eure_pkg.sv")
memory=("$rtl/sram_const.sv" "$rtl/clock_gate.sv" "$rtl/macro_models/fakeram_256x64.sv" "$unit/back_icg_model.sv")

declare -A sources
sources[back_arbiter_tb]="$rtl/road_arbiter.sv"
sources[back_flow_tb]="$rtl/road_arbiter.sv $rtl/cand_collect.sv"
sources[back_fitter_tb]="$rtl/track_fitter.sv ${memory[*]}"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(back_arbiter_tb back_flow_tb back_fitter_tb)
fi

status=0
for bench in "${benches[@]}"; do
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -j 4 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
    --Mdir "$build/$bench" --top-module "$bench" -o "$bench" \
    "${common[@]}" ${sources[$bench]} "$unit/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { echo "$bench: build failed, see $build/$bench.build.log"; status=1; continue; }
  if "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+1 > "$build/$bench.log" 2>&1; then
    grep -E "^$bench" "$build/$bench.log"
  else
    grep -m 20 "FAIL" "$build/$bench.log" || tail -n 5 "$build/$bench.log"
    echo "$bench FAILED"
    status=1
  fi
done
exit $status
