#!/bin/bash
# AHB-Lite slave under dir_rst_n with the reset's arrival split across two fab_clk edges
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/slave_reset}
mkdir -p "$build"
cd "$root"

iverilog -g2012 -o "$build/slave_reset.vvp" -s indri_ahb_slave_reset_tb \
  rtl/common/indri_sync2.sv rtl/top/indri_ahb_slave.sv \
  tests/unit/top/indri_ahb_slave_reset_tb.sv > "$build/build.log" 2>&1 \
  || { echo "FAIL: Icarus build"; tail -20 "$build/build.log"; exit 1; }
vvp -n "$build/slave_reset.vvp" > "$build/run.log" 2>&1
cat "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "^ERROR:\|BENCH FAIL" "$build/run.log"
