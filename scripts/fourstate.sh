#!/usr/bin/env bash
# usage: SIM_RUN='command' scripts/fourstate.sh [OUT_DIR] [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

# SIM_RUN compiles and runs, in four states, the file list given as its last argument
sim_run=${SIM_RUN:?set SIM_RUN to the simulator command}
out=${1:-build/fourstate}
rtl=${2:-rtl}
mkdir -p "$out"

# the design's sources, with the memory and clock gate models
python3 - "$rtl" > "$out/files.f" <<'PY'
import json, sys
rtl = sys.argv[1].rstrip('/')
for path in json.load(open('designs/shuksan_vrt.json'))['files']:
    print(rtl + path[len('rtl'):] if path.startswith('rtl/') else path)
PY
printf '%s\n' sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv \
  tests/fourstate/vrt_fourstate_tb.sv >> "$out/files.f"

status=0
$sim_run "$out/files.f" > "$out/run.log" 2>&1 || status=$?
grep -E '^(ERROR|four-state)' "$out/run.log" || true

if [ "$status" -ne 0 ] || ! grep -q '^FOURSTATE PASS$' "$out/run.log" || grep -q '^FOURSTATE FAIL$' "$out/run.log"; then
  echo "four-state check failed (exit $status), see $out/run.log"
  exit 1
fi
echo "four-state check passed"
