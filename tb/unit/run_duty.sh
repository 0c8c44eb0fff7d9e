#!/bin/sh
# Duty of every clock gate enable on the workload run of the top-level testbench.
set -u
cd "$(dirname "$0")/../.."

build=${DUTY_BUILD:-build/duty}
mkdir -p $build
{
  echo rtl/eure_pkg.sv
  ls rtl/*.sv | grep -v eure_pkg.sv
  ls rtl/macro_models/*.sv
  echo tb/cell_models.sv
  echo tb/eure_tb.sv
  echo tb/unit/duty_probe.sv
} > $build/files.f

if ! verilator --binary --timing -j 4 --top-module eure_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $build/obj -f $build/files.f \
    > $build/build.log 2>&1; then
  grep -m 10 "%Error" $build/build.log
  echo "duty: build failed, see $build/build.log"
  exit 1
fi

$build/obj/Veure_tb +verilator+seed+1 +test=workload +period_ns=0.941176 > $build/workload.log 2>&1
if ! grep -q "^BENCH PASS" $build/workload.log; then
  echo "duty: the workload run did not pass, see $build/workload.log"
  exit 1
fi

# The bind lists the entry gates of an 8-entry queue, one a slot.
depth=$(sed -n 's/^  parameter int BANK_QUEUE_DEPTH = \([0-9]*\)$/\1/p' rtl/eure_mmt.sv)
python3 - "$build/workload.log" "$depth" <<'PY'
import re
import sys

line = re.compile(r"^DUTY \S*\.u_duty_([a-z]+)(\.\w+)? (\d+) (\d+) (\d+)$")
asserted = {}
cycles = {}
probes = {}
for text in open(sys.argv[1]):
    if not text.startswith("DUTY"):
        continue
    match = line.match(text.strip())
    if not match:
        sys.exit(f"duty: unparsed line: {text.strip()}")
    group = match.group(1)
    asserted[group] = asserted.get(group, 0) + int(match.group(4))
    cycles[group] = cycles.get(group, 0) + int(match.group(5))
    probes[group] = probes.get(group, 0) + 1
expected = {"slot": 16, "merge": 16, "test": 16, "port": 16, "history": 16, "visit": 16, "cand": 16,
            "entry": 16 * int(sys.argv[2] or 0)}
for group, count in expected.items():
    if probes.get(group) != count:
        sys.exit(f"duty: {probes.get(group, 0)} enables of group {group} counted, expected {count}")
    if cycles[group] == 0:
        sys.exit(f"duty: no cycle counted for group {group}")
print(f"{'group':10} {'enables':>7} {'duty':>7}")
for group in expected:
    print(f"{group:10} {probes[group]:>7} {100.0 * asserted[group] / cycles[group]:>6.1f}%")
PY
