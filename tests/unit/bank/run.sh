#!/bin/bash
# Unit test of the bank partition: Verilator runs from two random start states, the
# expected failures with a bypass, a wake or the parity unlock check taken away, and
# four-state Icarus runs, one of which must catch an unknown control output
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/bank_rtl/unit}
mkdir -p "$build"
cd "$root"

rtl="rtl/common/indri_pkg.sv rtl/common/indri_sram_256x128.sv rtl/bank/indri_bank_fifo.sv rtl/bank/indri_bank_entry_check.sv
  rtl/bank/indri_bank_plru.sv rtl/bank/indri_bank_write_buffer.sv rtl/bank/indri_bank_lookup.sv
  rtl/bank/indri_bank_update.sv rtl/bank/indri_bank_output_queue.sv rtl/bank/indri_bank.sv
  sim/fakeram_256x128.sv"
bench="tests/unit/bank/indri_bank_tb.sv"
status=0

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module indri_bank_tb -Mdir "$build/obj" \
  $rtl $bench > "$build/verilator.log" 2>&1 || { echo "FAIL: Verilator build"; tail -20 "$build/verilator.log"; exit 1; }

for seed in 1 2; do
  log=$build/run.$seed.log
  "$build/obj/Vindri_bank_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  if [ "$(grep -c '^PASS' "$log")" = 1 ] && ! grep -q "ERROR\|Assertion failed" "$log"; then
    echo "pass: seed $seed"
    grep "^FIGURE\|^coverage" "$log"
  else
    echo "FAIL: seed $seed ($log)"
    status=1
  fi
done

# each check must fail once on a broken bank or a broken sender
for fault in bypass wake unlock; do
  log=$build/fault_$fault.log
  "$build/obj/Vindri_bank_tb" +fault=$fault > "$log" 2>&1
  if grep -q "^ERROR" "$log" && ! grep -q "^PASS" "$log"; then
    echo "pass: fault $fault caught"
  else
    echo "FAIL: fault $fault not caught ($log)"
    status=1
  fi
done

# four-state run: no control output unknown after reset
iverilog -g2012 -o "$build/icarus.vvp" -s indri_bank_tb $rtl $bench > "$build/icarus_build.log" 2>&1 \
  || { echo "FAIL: Icarus build"; status=1; }
if [ -f "$build/icarus.vvp" ]; then
  log=$build/icarus.log
  vvp -n "$build/icarus.vvp" +short > "$log" 2>&1
  if [ "$(grep -c '^PASS' "$log")" = 1 ] && ! grep -q "ERROR" "$log"; then
    echo "pass: Icarus"
  else
    echo "FAIL: Icarus ($log)"
    status=1
  fi
  log=$build/icarus_unknown.log
  vvp -n "$build/icarus.vvp" +short +fault=unknown > "$log" 2>&1
  if grep -q "unknown control output" "$log" && ! grep -q "^PASS" "$log"; then
    echo "pass: fault unknown caught"
  else
    echo "FAIL: fault unknown not caught ($log)"
    status=1
  fi
fi

exit $status
