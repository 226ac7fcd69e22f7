#!/usr/bin/env bash
# usage: SIM_BUILD='command' scripts/throughput_content.sh SOURCE_DIR [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

# SIM_BUILD takes Verilator's options and builds a binary of the bench
sim_build=${SIM_BUILD:?set SIM_BUILD to the simulator command}
source_dir=${1:?give the patched copy of revision C}
out=${2:-build/throughput_content}
threads=${THREADS:-4}

# the bench's content cases, on a copy of revision C's sources
rm -rf "$out" && mkdir -p "$out"
cp -r "$source_dir" "$out/source"
patch --no-backup-if-mismatch -s -p1 -d "$out/source" < tests/cases/throughput_content/stimulus.patch

# PROJ_LANES is a package parameter, so one lane takes a changed copy of the package
for lanes in 2 1; do
  build=$out/lanes$lanes
  mkdir -p "$build"
  package=$out/source/rtl/vrt_pkg.sv
  if [ "$lanes" = 1 ]; then
    sed 's/parameter int PROJ_LANES = 2;/parameter int PROJ_LANES = 1;/' "$package" > "$build/vrt_pkg.sv"
    grep -q 'parameter int PROJ_LANES = 1;' "$build/vrt_pkg.sv"
    package=$build/vrt_pkg.sv
  fi
  python3 - "$out/source" "$package" > "$build/files.f" <<'PY'
import json, sys
source, package = sys.argv[1], sys.argv[2]
design = json.load(open('designs/shuksan_vrt_c.json'))
copied = 'build/revision_c/source'
files = [package if path.endswith('/vrt_pkg.sv') else path for path in design['files']]
files += ['sim/fakeram_256x64.sv', 'sim/fakeregfile_64x64.sv', 'sim/ICGx1_ASAP7_75t_R.sv'] + design['bench']['files']
print('\n'.join(source + path[len(copied):] if path.startswith(copied + '/') else path for path in files))
PY
  $sim_build --binary --timing --top-module vrt_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" -I"$out/source/tb" --Mdir "$build/obj" -o vrt_tb -f "$build/files.f" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
done

# pattern, stripe aimed at, seed
cases=(
  "static 1 1" "vector 1 1" "random 1 1" "random 1 2" "random 1 3"
  "converge 1 1" "converge 2 1" "bank 1 1" "bank_converge 1 1" "bank_converge 2 1"
)
status=0
for lanes in 2 1; do
  build=$out/lanes$lanes
  for entry in "${cases[@]}"; do
    read -r pattern focus seed <<< "$entry"
    log=$build/$pattern.focus$focus.seed$seed.log
    code=0
    timeout 1800 "$build/obj/vrt_tb" +test=content +pattern=$pattern +focus=$focus +seed=$seed > "$log" 2>&1 || code=$?
    cycles=$(grep -E '^content .* field [2-5]:' "$log" | sed -E 's/.*: ([0-9]+) cycles prev.*/\1/' | tr '\n' ' ' || true)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$(wc -w <<< "$cycles")" -ne 4 ]; then
      status=1
    fi
    printf 'content %-13s stripe %s seed %s lanes %s: fields 2 to 5 %s(%s, exit %s)\n' "$pattern" "$focus" "$seed" "$lanes" \
      "${cycles:-none }" "${verdict:-no verdict}" "$code"
  done
done
exit $status
