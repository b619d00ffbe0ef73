# Engine unit testbench on Verilator and Icarus
ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/engine_rtl/unit
SEED ?= 1
PW_ENTRIES ?=

RTL = $(ROOT)/rtl/common/indri_pkg.sv \
      $(ROOT)/rtl/engine/indri_engine_pkg.sv \
      $(ROOT)/rtl/common/indri_rf_128x64.sv \
      $(ROOT)/rtl/engine/indri_engine_credit_buffer.sv \
      $(ROOT)/rtl/engine/indri_engine_locked_lines.sv \
      $(ROOT)/rtl/engine/indri_engine_trap_queue.sv \
      $(ROOT)/rtl/engine/indri_engine_pending_writes.sv \
      $(ROOT)/rtl/engine/indri_engine_fanout.sv \
      $(ROOT)/rtl/engine/indri_engine_handler.sv \
      $(ROOT)/rtl/engine/indri_engine_out_arbiter.sv \
      $(ROOT)/rtl/engine/indri_engine.sv \
      $(ROOT)/sim/fakeregfile_128x64.sv
BENCH = indri_engine_tb.sv

.PHONY: all verilator icarus lint clean

all: lint verilator icarus

lint:
	verilator --lint-only -Wall --top-module indri_engine lint.vlt $(RTL)

$(BUILD)/verilator/Vindri_engine_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 4 \
	  --top-module indri_engine_tb -Mdir $(BUILD)/verilator -o Vindri_engine_tb $(RTL) $(BENCH)

verilator: $(BUILD)/verilator/Vindri_engine_tb
	$< +seed=$(SEED)

$(BUILD)/icarus/indri_engine_tb.vvp: $(RTL) $(BENCH)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s indri_engine_tb -o $@ $(RTL) $(BENCH)

icarus: $(BUILD)/icarus/indri_engine_tb.vvp
	vvp -n $< +seed=$(SEED)

clean:
	rm -rf $(BUILD)
