#!/usr/bin/env bash
# Unit testbench of the mappers, crossbar, bank queues and road banks.
# Usage: run_core.sh [CASE ...]; DEPTH=n sets the queue depth (default 8).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_core
depth=${DEPTH:-8}
case $depth in
  8 | 16) ;;
  *) echo "core_tb: queue depth $depth, the queue takes 8 or 16"; exit 1 ;;
esac
cells="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
obj=$build/depth$depth
mkdir -p "$obj"

cd "$root"
rtl=(
  rtl/eure_pkg.sv
  rtl/clock_gate.sv
  rtl/sram_road.sv
  rtl/macro_models/fakeregfile_64x64.sv
  rtl/hit_mapper.sv
  rtl/bank_queue.sv
  rtl/road_xbar.sv
  rtl/issue_select.sv
  rtl/window_test.sv
  rtl/road_scrubber.sv
  rtl/road_bank.sv
)

# The kit's cell models carry timing checks and specify blocks that Verilator skips.
cat > "$build/cells.vlt" <<'VLT'
`verilator_config
lint_off -file "*/asap7sc7p5t_*"
VLT

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(coalesce forward scrub aged admission window age5 stall replace_and_move_up stronger_at_take drop_with_own_road
         next_drop_at_take released_fires_again waiting_dropped window_one_next reset_stalled reset_idle visit_bound
         visit_same_row visit_forwarded visit_sticky visit_tail visit_merge_alone visit_slot_alone visit_offsets
         forward_periods hold hold_far hold_near hold_next hold_next_newer visit_delay mapper latency random)
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -GDEPTH="$depth" --top-module core_tb --Mdir "$obj" -o core_tb \
  "$build/cells.vlt" "${rtl[@]}" "$cells" tb/unit/core_tb.sv > "$obj/build.log" 2>&1 \
  || { echo "core_tb: build failed, see $obj/build.log"; tail -n 20 "$obj/build.log"; exit 1; }

# LISTED MISSES
# A case listed in tb/unit/core_misses still runs and prints its failure, but fails the
# run only if it passes, so that a mended case leaves the list.
misses=tb/unit/core_misses
if [ ! -f "$misses" ]; then
  echo "core_tb: no list of misses at $misses"
  exit 1
fi
listed() {
  awk -F'\t' -v name="$1" '$1 == name { found = 1 } END { exit !found }' "$misses"
}

status=0
for name in "${cases[@]}"; do
  log=$obj/$name.log
  if "$obj/core_tb" +test="$name" +seed="${SEED:-1}" > "$log" 2>&1 && grep -q "^PASS core_tb $name" "$log"; then
    grep -v "^- " "$log" | grep -v "^PASS" | sed "s/^/  /" || true
    if listed "$name"; then
      echo "core_tb $name (depth $depth): PASS, but listed as a miss in $misses"
      status=1
    else
      echo "core_tb $name (depth $depth): PASS"
    fi
  else
    grep -m 12 "FAIL\|Assertion\|Error" "$log" || tail -n 5 "$log"
    if listed "$name"; then
      echo "core_tb $name (depth $depth): FAIL, listed miss ($log)"
    else
      echo "core_tb $name (depth $depth): FAIL ($log)"
      status=1
    fi
  fi
done
exit $status
