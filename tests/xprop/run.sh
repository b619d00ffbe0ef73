#!/bin/bash
# Four-state Icarus run of indri_dir: exits non-zero on an unknown control output or any failure.
# Extra arguments go to the simulator, for example +hold_reset.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/xprop
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "xprop: $tool not found"; exit 2; }
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "xprop: FLOW_HOME is not set"
  exit 2
fi

# RTL in the design's own order, then the memory models and the kit's clock gate model
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("designs/indri_dir.json"))["files"]))') || exit 2
models="sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in $rtl $models tests/xprop/xprop_tb.sv; do
  [ -f "$file" ] || { echo "xprop: missing $file"; exit 2; }
done

iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb $rtl $models tests/xprop/xprop_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$out/compile.log"
  echo "xprop: iverilog failed"
  exit 1
fi

vvp -n "$out/xprop.vvp" "$@" > "$out/run.log" 2>&1
status=$?
# Icarus prints a failed RTL assertion as "ERROR: file:line"
grep -E "XPROP|error|Error|^ERROR" "$out/run.log"
if [ $status -ne 0 ] || grep -q "^ERROR" "$out/run.log" || ! grep -q "^XPROP PASS" "$out/run.log"; then
  echo "xprop: FAIL (see $out/run.log)"
  exit 1
fi
echo "xprop: PASS"
