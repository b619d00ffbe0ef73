#!/usr/bin/env python3
"""Writes designs/NAME.json for the top and both partitions from one file list."""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

COMMON = [
    "rtl/common/indri_pkg.sv",
    "rtl/common/indri_sync2.sv",
    "rtl/common/indri_reset_sync.sv",
    "rtl/common/indri_clock_gate.sv",
]
BANK = [
    "rtl/common/indri_sram_256x128.sv",
    "rtl/bank/indri_bank_fifo.sv",
    "rtl/bank/indri_bank_entry_check.sv",
    "rtl/bank/indri_bank_plru.sv",
    "rtl/bank/indri_bank_write_buffer.sv",
    "rtl/bank/indri_bank_lookup.sv",
    "rtl/bank/indri_bank_update.sv",
    "rtl/bank/indri_bank_output_queue.sv",
    "rtl/bank/indri_bank.sv",
]
ENGINE = [
    "rtl/engine/indri_engine_pkg.sv",
    "rtl/common/indri_rf_128x64.sv",
    "rtl/engine/indri_engine_credit_buffer.sv",
    "rtl/engine/indri_engine_locked_lines.sv",
    "rtl/engine/indri_engine_trap_queue.sv",
    "rtl/engine/indri_engine_pending_writes.sv",
    "rtl/engine/indri_engine_fanout.sv",
    "rtl/engine/indri_engine_handler.sv",
    "rtl/engine/indri_engine_out_arbiter.sv",
    "rtl/engine/indri_engine.sv",
]
TOP = [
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
]
BENCH = [
    "tb/indri_tb_pkg.sv",
    "tb/indri_tb_ahb.sv",
    "tb/indri_tb.sv",
]
RUNS = [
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
    "+test=random +seed=7",
]
DIR_CLOCK = {"port": "dir_clk", "period_ns": 1.111, "target_ns": 1.111}
FAB_CLOCK = {"port": "fab_clk", "period_ns": 4.0, "target_ns": 4.0}


def bench(files, instance=None):
    table = {"top": "indri_tb", "files": files + BENCH, "inc": ["tb"], "data": ["tests/cases/directed_tables.hex"],
             "seconds": 40, "plusargs": RUNS}
    if instance:
        table["instance"] = instance
    return table


def design(top, files, clocks, reset, bench_table, macros, more_resets=None):
    table = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench_table,
        "spec": "doc/interface.rst",
        "model": "model/ref/indri_ref.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [f"sdc/{top}.func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        table["more_resets"] = more_resets
    return table


def main():
    partition_reset = {"port": "dir_rst_n", "active": "low", "sync": True}
    everything = COMMON + BANK + ENGINE + TOP
    levels = {
        "indri_dir": design("indri_dir", everything, [DIR_CLOCK, FAB_CLOCK],
                            {"port": "dir_rst_n", "active": "low", "sync": False}, bench([]),
                            ["fakeram_256x128", "fakeregfile_128x64", "indri_bank", "indri_engine"],
                            [{"port": "fab_rst_n", "active": "low", "sync": False}]),
        "indri_bank": design("indri_bank", COMMON[:1] + BANK, [DIR_CLOCK], partition_reset,
                             bench([f for f in everything if f not in COMMON[:1] + BANK], "dut.u_bank0"),
                             ["fakeram_256x128"]),
        "indri_engine": design("indri_engine", COMMON[:1] + ENGINE, [DIR_CLOCK], partition_reset,
                               bench([f for f in everything if f not in COMMON[:1] + ENGINE], "dut.u_engine"),
                               ["fakeregfile_128x64"]),
    }
    missing = [f for table in levels.values() for f in table["files"] + table["bench"]["files"] if not (ROOT / f).is_file()]
    if missing:
        sys.exit("missing files: " + " ".join(sorted(set(missing))))
    for name, table in levels.items():
        text = json.dumps(table, indent=2) + "\n"
        (ROOT / "designs" / f"{name}.json").write_text(text)


if __name__ == "__main__":
    main()
