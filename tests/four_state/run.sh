#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
sram_model=${1:-tb/fakeram_256x128.sv}
out=build/tb/four_state
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fdir_top.json"))["files"]))')
for file in $files "$sram_model"; do
  if [ ! -f "$file" ]; then
    echo "FOUR STATE FAIL missing $file"
    exit 1
  fi
done

if ! iverilog -g2012 -o "$out/sim.vvp" -s fdir_four_state_tb $files "$sram_model" tests/four_state/icg_model.v \
    tests/four_state/fdir_four_state_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "FOUR STATE FAIL compile"
  exit 1
fi

vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -qx 'FOUR STATE PASS' "$out/sim.log"
