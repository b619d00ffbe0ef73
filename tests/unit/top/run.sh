#!/bin/bash
# Unit test of the top level with stand-in partitions: Verilator runs, the
# expected assertion failure, and a four-state Icarus run
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/unit}
mkdir -p "$build"
cd "$root"

cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="rtl/common/indri_pkg.sv rtl/common/indri_sync2.sv rtl/common/indri_reset_sync.sv
  rtl/common/indri_clock_gate.sv rtl/top/indri_fifo.sv rtl/top/indri_ingress.sv
  rtl/top/indri_switch.sv rtl/top/indri_merge.sv rtl/top/indri_msg_port.sv
  rtl/top/indri_ack_port.sv rtl/top/indri_handler_port.sv rtl/top/indri_gate_control.sv
  rtl/top/indri_event_counter.sv rtl/top/indri_regfile.sv rtl/top/indri_ahb_slave.sv rtl/top/indri_dir.sv"
bench="tests/unit/top/indri_partition_stubs.sv tests/unit/top/indri_dir_tb.sv"
status=0

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique --top-module indri_dir_tb -Mdir "$build/obj" \
  $rtl $bench "$cell_model" > "$build/verilator.log" 2>&1 || { echo "FAIL: Verilator build"; tail -20 "$build/verilator.log"; exit 1; }

# each test from two random start states
for test in traffic resets sweep; do
  for seed in 1 2; do
    log=$build/$test.$seed.log
    "$build/obj/Vindri_dir_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "Assertion failed\|ERROR\|BENCH FAIL" "$log"; then
      echo "pass: $test seed $seed"
    else
      echo "FAIL: $test seed $seed ($log)"
      status=1
    fi
  done
done

# the gate assertion must fire on a request through a closed gate
log=$build/gate_fault.log
"$build/obj/Vindri_dir_tb" +test=gate_fault > "$log" 2>&1
if grep -q "g_bank_gate_check\[0\].request_gated" "$log" && ! grep -q "^BENCH PASS" "$log"; then
  echo "pass: gate_fault caught"
else
  echo "FAIL: gate_fault not caught ($log)"
  status=1
fi

# event counter through several wraps
verilator --binary --timing -Wno-fatal --top-module indri_event_counter_tb -Mdir "$build/counter" \
  rtl/top/indri_event_counter.sv tests/unit/top/indri_event_counter_tb.sv > "$build/counter_build.log" 2>&1 \
  && "$build/counter/Vindri_event_counter_tb" > "$build/counter.log" 2>&1
if grep -q "^BENCH PASS" "$build/counter.log" && ! grep -q "ERROR" "$build/counter.log"; then
  echo "pass: event counter"
else
  echo "FAIL: event counter"
  status=1
fi

# four-state run
iverilog -g2012 -o "$build/icarus.vvp" -s indri_dir_tb $rtl $bench "$cell_model" > "$build/icarus_build.log" 2>&1 \
  || { echo "FAIL: Icarus build"; status=1; }
if [ -f "$build/icarus.vvp" ]; then
  for test in traffic resets sweep; do
    log=$build/icarus_$test.log
    vvp -n "$build/icarus.vvp" +test=$test > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
      echo "pass: Icarus $test"
    else
      echo "FAIL: Icarus $test ($log)"
      status=1
    fi
  done
fi

exit $status
