#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/unit_front"
cells="${root}/tb/cell_models.sv"
mkdir -p "${build}"

rtl=(
  rtl/eure_pkg.sv
  rtl/sync_cell.sv
  rtl/reset_sync.sv
  rtl/clock_gate.sv
  rtl/sram_road.sv
  rtl/sram_const.sv
  rtl/hit_fifo.sv
  rtl/lane_rx.sv
  rtl/csr_core.sv
  rtl/ring_node.sv
  rtl/macro_models/fakeregfile_64x64.sv
  rtl/macro_models/fakeram_256x64.sv
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(front_sram_tb front_lane_tb front_ring_tb)
fi

cd "${root}"
failed=0
for bench in "${benches[@]}"; do
  obj="${build}/${bench}"
  log="${build}/${bench}.log"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
      -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --top-module "${bench}" -Mdir "${obj}" \
      "${rtl[@]}" "${cells}" "tb/unit/${bench}.sv" > "${obj}.build.log" 2>&1; then
    echo "${bench}: BUILD FAILED (${obj}.build.log)"
    failed=1
    continue
  fi
  if "${obj}/V${bench}" > "${log}" 2>&1 && grep -q "^PASS ${bench}" "${log}"; then
    echo "${bench}: PASS"
  else
    echo "${bench}: FAIL (${log})"
    grep -m 5 "FAIL" "${log}" || tail -n 5 "${log}"
    failed=1
  fi
done
exit "${failed}"
