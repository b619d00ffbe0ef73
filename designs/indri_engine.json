{
  "top": "indri_engine",
  "files": [
    "rtl/common/indri_pkg.sv",
    "rtl/engine/indri_engine_pkg.sv",
    "rtl/common/indri_rf_128x64.sv",
    "rtl/engine/indri_engine_credit_buffer.sv",
    "rtl/engine/indri_engine_locked_lines.sv",
    "rtl/engine/indri_engine_trap_queue.sv",
    "rtl/engine/indri_engine_pending_writes.sv",
    "rtl/engine/indri_engine_fanout.sv",
    "rtl/engine/indri_engine_handler.sv",
    "rtl/engine/indri_engine_out_arbiter.sv",
    "rtl/engine/indri_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dir_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "dir_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "indri_tb",
    "files": [
      "rtl/common/indri_sync2.sv",
      "rtl/common/indri_reset_sync.sv",
      "rtl/common/indri_clock_gate.sv",
      "rtl/common/indri_sram_256x128.sv",
      "rtl/bank/indri_bank_fifo.sv",
      "rtl/bank/indri_bank_entry_check.sv",
      "rtl/bank/indri_bank_plru.sv",
      "rtl/bank/indri_bank_write_buffer.sv",
      "rtl/bank/indri_bank_lookup.sv",
      "rtl/bank/indri_bank_update.sv",
      "rtl/bank/indri_bank_output_queue.sv",
      "rtl/bank/indri_bank.sv",
      "rtl/top/indri_fifo.sv",
      "rtl/top/indri_event_counter.sv",
      "rtl/top/indri_ingress.sv",
      "rtl/top/indri_switch.sv",
      "rtl/top/indri_merge.sv",
      "rtl/top/indri_msg_port.sv",
      "rtl/top/indri_ack_port.sv",
      "rtl/top/indri_handler_port.sv",
      "rtl/top/indri_gate_control.sv",
      "rtl/top/indri_regfile.sv",
      "rtl/top/indri_ahb_slave.sv",
      "rtl/top/indri_dir.sv",
      "tb/indri_tb_pkg.sv",
      "tb/indri_tb_ahb.sv",
      "tb/indri_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/directed_tables.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=traps",
      "+test=trap_queue",
      "+test=writes",
      "+test=full",
      "+test=same_set",
      "+test=parity",
      "+test=idle",
      "+test=reset_dir",
      "+test=reset_fab,reset_both +seed=3",
      "+test=random +seed=7"
    ],
    "instance": "dut.u_engine"
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/indri_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/indri_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
