#!/bin/bash
# Register file under fab_rst_n with the handshake clear split across two edges
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/regfile_reset}
mkdir -p "$build"
cd "$root"

iverilog -g2012 -o "$build/regfile_reset.vvp" -s indri_regfile_reset_tb \
  rtl/common/indri_pkg.sv rtl/common/indri_sync2.sv rtl/top/indri_event_counter.sv \
  rtl/top/indri_regfile.sv tests/unit/top/indri_regfile_reset_tb.sv > "$build/build.log" 2>&1 \
  || { echo "FAIL: Icarus build"; tail -20 "$build/build.log"; exit 1; }
vvp -n "$build/regfile_reset.vvp" > "$build/run.log" 2>&1
cat "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "ERROR\|BENCH FAIL" "$build/run.log"
