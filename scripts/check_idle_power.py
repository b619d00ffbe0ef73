#!/usr/bin/env python3
# Idle against full-load standard-cell power (at most 15%), an estimate: each level on its own netlist,
# with flop, port and macro outputs from the workload run's VCD and the rest propagated by OpenSTA.
# Run as python3 scripts/check_idle_power.py [--stage STAGE] [--out DIR] after every level is built.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MAX_PCT = 15.0
PERIOD_NS = 1.111
INSTANCES = {"top": "indri_dir", "u_bank0": "indri_bank", "u_bank1": "indri_bank", "u_bank2": "indri_bank",
             "u_bank3": "indri_bank", "u_engine": "indri_engine"}
CORNERS = ["slow", "typical"]

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--out", default="build/idle_power")
parser.add_argument("--stage", default="final",
                    help="database of each level, or newest; any stage but final is timed on placement parasitics")
parser.add_argument("--vcd", help="a workload VCD already dumped, with --log, instead of a new simulation")
parser.add_argument("--log", help="the bench's log of that run")
parser.add_argument("--threads", default="2")
arguments = parser.parse_args()

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(repository, "scripts"))
import layout_levels as levels

os.chdir(repository)
os.makedirs(arguments.out, exist_ok=True)


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} idle_power: {text}")
    sys.exit(0 if ok else 1)


# Windows from the bench's own figures: the sustained workload, then the idle stretch after it
def bench_windows(log):
    with open(log) as stream:
        text = stream.read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.eE]+)", text, re.M)}
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        verdict(False, f"the workload run did not pass, see {log}")
    for name in ["workload_start_ns", "idle_start_ns", "idle_end_ns"]:
        if name not in figures:
            verdict(False, f"the workload run printed no FIGURE {name}")
    windows = {"full": (figures["workload_start_ns"], figures["idle_start_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    if not all(end > start for start, end in windows.values()):
        verdict(False, f"empty window in {windows}")
    return windows


if arguments.vcd:
    if not arguments.log or not os.path.exists(arguments.vcd) or not os.path.exists(arguments.log):
        verdict(False, "--vcd needs an existing VCD and the --log of its run")
    vcd, log = arguments.vcd, arguments.log
    windows = bench_windows(log)

# Inputs of every level
databases = {}
stages = {}
for level in sorted(set(INSTANCES.values())):
    stage = arguments.stage
    if stage == "newest":
        try:
            stage = levels.newest(arguments.build, level)[0]
        except levels.Missing as error:
            verdict(False, str(error))
    database = os.path.join(arguments.build, level, f"{stage}.odb")
    spef = os.path.join(arguments.build, level, "final_slow.spef") if stage == "final" else ""
    for path in [database, spef]:
        if path and not os.path.exists(path):
            verdict(False, f"{path} is missing")
    databases[level] = (database, spef)
    stages[level] = stage

# Workload run, traced
if not arguments.vcd:
    with open("designs/indri_dir.json") as stream:
        design = json.load(stream)
    kit_cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                             "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = ["sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv", kit_cells] + design["files"] \
        + design["bench"]["files"] + ["scripts/idle_power_trace.sv"]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        verdict(False, f"{missing[0]} is missing")

    # The SRAM contents (256 words and more) stay out of the trace
    objects = os.path.join(arguments.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-array", "255", "--trace-max-width", "65536",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-j", arguments.threads, "--top-module", "indri_power_trace", "--x-assign", "unique",
               "--x-initial", "unique", "-Mdir", objects, "-o", "bench"] \
        + [f"-I{folder}" for folder in design["bench"]["inc"]] + sources
    with open(os.path.join(arguments.out, "build.log"), "w") as stream:
        if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode:
            verdict(False, f"the traced bench did not build, see {arguments.out}/build.log")

    vcd = os.path.join(arguments.out, "workload.vcd")
    log = os.path.join(arguments.out, "workload.log")
    with open(log, "w") as stream:
        subprocess.run([os.path.join(objects, "bench"), "+test=workload", f"+period_ns={PERIOD_NS}", f"+vcd={vcd}"],
                       stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    windows = bench_windows(log)


# Toggles and time at 1 of every bit in each window. A bit toggles only between
# known values; time at 1 counts while it is known to be 1.
def read_vcd(path, windows):
    scale = 1e-3
    signals = {}
    names = []
    scope = []
    edges = sorted({edge for window in windows.values() for edge in window})
    snapshots = {}
    now = 0

    def snapshot(time):
        taken = {}
        for code, signal in signals.items():
            high = list(signal["high"])
            ones = signal["value"] & signal["known"]
            while ones:
                lowest = ones & -ones
                bit = lowest.bit_length() - 1
                high[bit] += time - signal["rise"][bit]
                ones ^= lowest
            taken[code] = (list(signal["toggles"]), high)
        return taken

    def change(code, value):
        signal = signals.get(code)
        if signal is None:
            return
        width = signal["width"]
        if len(value) < width:
            value = (value[0] if value[0] in "xXzZ" else "0") * (width - len(value)) + value
        if set(value) <= {"0", "1"}:
            new, known = int(value, 2), (1 << width) - 1
        else:
            new = int("".join("1" if c == "1" else "0" for c in value), 2)
            known = int("".join("1" if c in "01" else "0" for c in value), 2)
        old_ones = signal["value"] & signal["known"]
        new_ones = new & known
        flipped = (signal["value"] ^ new) & signal["known"] & known
        while flipped:
            lowest = flipped & -flipped
            signal["toggles"][lowest.bit_length() - 1] += 1
            flipped ^= lowest
        rising = new_ones & ~old_ones
        while rising:
            lowest = rising & -rising
            signal["rise"][lowest.bit_length() - 1] = now
            rising ^= lowest
        falling = old_ones & ~new_ones
        while falling:
            lowest = falling & -falling
            bit = lowest.bit_length() - 1
            signal["high"][bit] += now - signal["rise"][bit]
            falling ^= lowest
        signal["value"], signal["known"] = new, known

    with open(path) as stream:
        header = True
        for line in stream:
            if header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    unit = " ".join(words[1:]) if len(words) > 2 else next(stream).strip()
                    found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
                    scale = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    bits = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5]) if len(words) > 6 else None
                    high, low = (int(bits.group(1)), int(bits.group(2) or bits.group(1))) if bits else (None, None)
                    names.append((".".join(scope), name, code, width, high, low))
                    if code not in signals:
                        signals[code] = {"width": width, "value": 0, "known": 0, "toggles": [0] * width,
                                         "high": [0.0] * width, "rise": [0.0] * width}
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if line[0] == "#":
                now = int(line[1:]) * scale
                while edges and now > edges[0]:
                    snapshots[edges[0]] = snapshot(edges[0])
                    edges.pop(0)
            elif line[0] in "01xXzZ":
                change(line[1:].strip(), line[0])
            elif line[0] in "bB":
                value, code = line[1:].split()
                change(code, value)
    for edge in edges:
        snapshots[edge] = snapshot(edge)
    return names, snapshots


names, snapshots = read_vcd(vcd, windows)
if not names:
    verdict(False, f"{vcd} holds no signals")
prefix = next((scope for scope, name, *_ in names if scope.endswith(".bench.dut")), None)
if prefix is None:
    verdict(False, f"{vcd} has no scope bench.dut")

# One activity file per instance and window: bit name under the instance, toggles a ns, duty
activity = os.path.join(arguments.out, "activity")
os.makedirs(activity, exist_ok=True)
clock_runs = {}
for instance in INSTANCES:
    scope_prefix = prefix if instance == "top" else f"{prefix}.{instance}"
    for window, (start, end) in windows.items():
        span = end - start
        path = os.path.join(activity, f"{instance}_{window}.txt")
        with open(path, "w") as stream:
            for scope, name, code, width, high, low in names:
                if scope != scope_prefix and not scope.startswith(scope_prefix + "."):
                    continue
                local = scope[len(scope_prefix) + 1:]
                stem = f"{local}.{name}" if local else name
                toggles_start, high_start = snapshots[start][code]
                toggles_end, high_end = snapshots[end][code]
                for bit in range(width):
                    toggles = toggles_end[bit] - toggles_start[bit]
                    duty = min(1.0, max(0.0, (high_end[bit] - high_start[bit]) / span))
                    if high is None:
                        label = stem
                    else:
                        label = f"{stem}[{low + bit if high >= low else low - bit}]"
                    stream.write(f"{label} {toggles / span:.6g} {duty:.6g}\n")
                if instance != "top" and stem == "dir_clk":
                    clock_runs[instance, window] = (toggles_end[0] - toggles_start[0]) / 2 / (span / PERIOD_NS)

# Power of each level, one openroad session a level
results = {}
for level in sorted(set(INSTANCES.values())):
    database, spef = databases[level]
    runs = " ".join(f"{instance} {window} {os.path.join(activity, f'{instance}_{window}.txt')}"
                    for instance, owner in INSTANCES.items() if owner == level for window in windows)
    environment = dict(os.environ, LEVEL=level, POWER_DB=database, POWER_SPEF=spef, POWER_RUNS=runs,
                       BUILD_DIR=os.path.join(arguments.build, level), LIB_DIR=os.path.join(arguments.build, "lib"))
    log_path = os.path.join(arguments.out, f"{level}.log")
    with open(log_path, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", arguments.threads,
                                 "scripts/idle_power.tcl"], env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=3600).returncode
    with open(log_path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        words = line.split()
        if words[:1] == ["POWER"]:
            instance, window, corner = words[1:4]
            results[instance, window, corner] = float(words[4])
        elif words[:1] == ["ANNOTATED"]:
            print(f"  {' '.join(words[1:])}")
    if status:
        failure = next((line for line in lines if line.startswith(("FAIL", "Error"))), f"exit {status}")
        verdict(False, f"{level}: {failure}, see {log_path}")

missing = [(instance, window, corner) for instance in INSTANCES for window in windows for corner in CORNERS
           if (instance, window, corner) not in results]
if missing:
    verdict(False, f"no power for {missing[0]}")

# Sum over the hierarchy and judge each corner
print(f"  windows: full load {windows['full'][0]:.1f} to {windows['full'][1]:.1f} ns, "
      f"idle {windows['idle'][0]:.1f} to {windows['idle'][1]:.1f} ns")
for instance in INSTANCES:
    row = "  ".join(f"{corner} {results[instance, 'full', corner]:.3f} / {results[instance, 'idle', corner]:.3f} mW"
                    for corner in CORNERS)
    clock = ""
    if (instance, "full") in clock_runs:
        clock = f", clock on {100 * clock_runs[instance, 'full']:.0f}% / {100 * clock_runs[instance, 'idle']:.1f}% of cycles"
    print(f"  {instance:9s} full / idle: {row}{clock}")
shares = {}
for corner in CORNERS:
    full = sum(results[instance, "full", corner] for instance in INSTANCES)
    idle = sum(results[instance, "idle", corner] for instance in INSTANCES)
    if full <= 0:
        verdict(False, f"no full-load power at the {corner} corner")
    shares[corner] = (100.0 * idle / full, idle, full)
worst = max(shares, key=lambda corner: shares[corner][0])
if set(stages.values()) == {"final"}:
    parasitics = "extracted parasitics"
else:
    parasitics = "placement parasitics on " + ", ".join(f"{level} {stage}.odb" for level, stage in sorted(stages.items()))
text = "; ".join(f"{corner} {share:.1f}% ({idle:.2f} of {full:.2f} mW)" for corner, (share, idle, full) in shares.items())
verdict(shares[worst][0] <= MAX_PCT, f"{text} (at most {MAX_PCT:.0f}%; estimate, propagated activity, {parasitics})")
