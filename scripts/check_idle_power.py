#!/usr/bin/env python3
# Idle against full-load standard-cell power (at most 15%), measured on the routed netlists.
# Run as python3 scripts/check_idle_power.py [--build DIR] [--out DIR] [--sources DIR] after every level is finished.

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

MAX_PCT = 15.0
MAX_UNREAD = 20
PERIOD_NS = 1.111
INSTANCES = {"top": "indri_dir", "u_bank0": "indri_bank", "u_bank1": "indri_bank", "u_bank2": "indri_bank",
             "u_bank3": "indri_bank", "u_engine": "indri_engine"}
LEVELS = ["indri_bank", "indri_engine", "indri_dir"]
CORNERS = ["slow", "typical"]
WINDOWS = ["full", "idle"]

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--out", default="build/idle_power")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--sources", default=".", help="root of the bench, package and models, such as a drop's patched copy")
parser.add_argument("--dry-run", action="store_true", help="print the bench's build and run commands, measure nothing")
parser.add_argument("--log", help="the bench's log of a gate-level workload run, instead of a new run")
parser.add_argument("--trace", action="append", default=[], metavar="WINDOW=VCD",
                    help="a trace already dumped for a window, with --log")
arguments = parser.parse_args()

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(repository, "scripts"))
import liberty_cells

os.chdir(repository)
os.makedirs(arguments.out, exist_ok=True)
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} idle_power: {text}")
    sys.exit(0 if ok else 1)


# Windows from the bench's own figures: the sustained workload, then the idle stretch after it
def bench_windows(log):
    with open(log) as stream:
        text = stream.read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.eE]+)", text, re.M)}
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        verdict(False, f"the workload run on the routed netlists did not pass, see {log}")
    for name in ["workload_start_ns", "idle_start_ns", "idle_end_ns"]:
        if name not in figures:
            verdict(False, f"the workload run printed no FIGURE {name}")
    windows = {"full": (figures["workload_start_ns"], figures["idle_start_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    if not all(end - start > 100 * PERIOD_NS for start, end in windows.values()):
        verdict(False, f"a window shorter than 100 cycles in {windows}")
    return windows


# Scope of the slice in a trace, the instance scopes below it, and its first and last times in ns
def trace_outline(path):
    scope = []
    below = {}
    dut = None
    scale = 1e-3
    first = last = None
    with open(path, "rb") as stream:
        for raw in stream:
            line = raw.decode(errors="replace")
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = " ".join(words[1:]) if len(words) > 2 else stream.readline().decode().strip()
                found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
                scale = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
                if scope[-2:] == ["bench", "dut"] and dut is None:
                    dut = list(scope)
                elif dut and scope[:-1] == dut:
                    below[words[2]] = 0
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and dut and len(scope) > len(dut) and scope[:len(dut)] == dut:
                below[scope[len(dut)]] = below.get(scope[len(dut)], 0) + 1
            elif words[0] == "$enddefinitions":
                break
        for raw in stream:
            if raw.startswith(b"#"):
                first = int(raw[1:]) * scale
                break
        size = os.path.getsize(path)
        stream.seek(max(0, size - 65536))
        for raw in stream.read().splitlines():
            if raw.startswith(b"#"):
                last = int(raw[1:]) * scale
    return dut, below, first, last


def check_trace(window, path, span):
    dut, below, first, last = trace_outline(path)
    if dut is None:
        verdict(False, f"{path} has no scope bench.dut")
    for instance in INSTANCES:
        if instance != "top" and not below.get(instance):
            verdict(False, f"{path} has no signals under {instance}")
    start, end = span
    if first is None or last is None or abs(first - start) > PERIOD_NS or abs(last - end) > PERIOD_NS:
        verdict(False, f"{path} runs from {first} to {last} ns, not over the {window} window {start} to {end} ns")
    return "/".join(dut)


# A given bench log and traces are checked before the build is looked at
if arguments.log:
    if not os.path.exists(arguments.log):
        verdict(False, f"{arguments.log} is missing")
    windows = bench_windows(arguments.log)
traces = {}
for item in arguments.trace:
    window, _, path = item.partition("=")
    if window not in WINDOWS or not os.path.exists(path) or not arguments.log:
        verdict(False, f"--trace {item} needs a window ({', '.join(WINDOWS)}), an existing VCD and --log")
    traces[window] = (path, check_trace(window, path, windows[window]))

# Inputs of every level
netlists = {}
databases = {}
for level in LEVELS:
    folder = os.path.join(arguments.build, level)
    for path in [os.path.join(folder, name) for name in ["final.v", "final.odb", "final_slow.spef"]]:
        if not os.path.exists(path):
            verdict(False, f"{path} is missing")
    netlists[level] = os.path.join(folder, "final.v")
    databases[level] = (os.path.join(folder, "final.odb"), os.path.join(folder, "final_slow.spef"))
finals = {level: os.path.getmtime(netlists[level]) for level in LEVELS}
if finals["indri_dir"] < max(finals["indri_bank"], finals["indri_engine"]):
    print("  note: a partition's netlist is newer than the top's, so the top was finished on older views")

if set(traces) != set(WINDOWS):
    # Cell models from the TT Liberty of every flavor
    models = os.path.join(arguments.out, "cells.v")
    libraries = sorted(os.path.join(kit, "lib/NLDM", name) for name in os.listdir(os.path.join(kit, "lib/NLDM"))
                       if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(R|L|SL)VT_TT_nldm_2[0-9]+\.lib(\.gz)?$", name))
    try:
        new_text = liberty_cells.models(libraries, netlists.values())[0]
    except liberty_cells.Failure as error:
        verdict(False, str(error))
    if not os.path.exists(models) or open(models).read() != new_text:
        with open(models, "w") as stream:
            stream.write(new_text)

    # Bench on the netlists. The package gives the bench its constants and holds no logic.
    def source(path):
        return os.path.normpath(os.path.join(arguments.sources, path))

    if not os.path.exists(source("designs/indri_dir.json")):
        verdict(False, f"{source('designs/indri_dir.json')} is missing")
    with open(source("designs/indri_dir.json")) as stream:
        design = json.load(stream)
    design["bench"]["inc"] = [source(folder) for folder in design["bench"]["inc"]]
    sources = [source("rtl/common/indri_pkg.sv"), models, source("sim/fakeram_256x128.sv"),
               source("sim/fakeregfile_128x64.sv")] + [netlists[level] for level in LEVELS] \
        + [source(path) for path in design["bench"]["files"]] + ["scripts/idle_power_gates.sv"]
    missing = [path for path in sources + design["bench"]["inc"] if not os.path.exists(path)]
    if missing:
        verdict(False, f"{missing[0]} is missing")

    # The workload run as the design lists it, with the revision's own plusargs
    workload = next((entry.split() for entry in design["bench"].get("plusargs", [])
                     if "+test=workload" in entry.split()), None)
    if workload is None:
        verdict(False, f"{source('designs/indri_dir.json')} lists no +test=workload run")

    # Signals named with a leading underscore (most of Yosys's cells) are traced only on request.
    # The SRAM model keeps its last read in a cycle without ce_in, as a real macro's output would.
    objects = os.path.join(arguments.out, "obj")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "+define+INDRI_SRAM_HOLD",
               "--trace-max-array", "255",
               "--trace-max-width", "65536", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(arguments.threads), "--top-module", "indri_power_gates", "--x-assign", "unique",
               "--x-initial", "unique", "-Mdir", objects, "-o", "bench"] \
        + [f"-I{folder}" for folder in design["bench"]["inc"]] + sources
    digest = hashlib.sha1(" ".join(command).encode())
    for path in sources + [os.path.join(folder, name) for folder in design["bench"]["inc"]
                           for name in sorted(os.listdir(folder))]:
        with open(path, "rb") as stream:
            digest.update(stream.read())
    stamp = os.path.join(objects, "sources.sha1")
    binary = os.path.join(objects, "bench")
    if arguments.dry_run:
        print(" ".join(command))
        print(" ".join([binary] + workload + [f"+period_ns={PERIOD_NS}"]))
        print("idle_power: dry run, nothing measured")
        sys.exit(1)
    if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
        shutil.rmtree(objects, ignore_errors=True)
        with open(os.path.join(arguments.out, "build.log"), "w") as stream:
            if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode:
                verdict(False, f"the bench on the netlists did not build, see {arguments.out}/build.log")
        with open(stamp, "w") as stream:
            stream.write(digest.hexdigest())

    def simulate(name, plusargs):
        log = os.path.join(arguments.out, f"{name}.log")
        with open(log, "w") as stream:
            try:
                status = subprocess.run([binary] + workload + [f"+period_ns={PERIOD_NS}"] + plusargs,
                                        stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
            except subprocess.TimeoutExpired:
                verdict(False, f"the {name} run timed out, see {log}")
        if status:
            verdict(False, f"the {name} run ended with exit {status}, see {log}")
        return log

    # Whole run without a trace, for the verdict and the windows
    if not arguments.log:
        windows = bench_windows(simulate("workload", []))

    # One traced run a window. The clock must run through both, with requests in the full window only.
    for window in WINDOWS:
        if window in traces:
            continue
        start, end = windows[window]
        path = os.path.join(arguments.out, f"{window}.vcd")
        log = simulate(window, [f"+vcd={path}", f"+start_ns={start}", f"+end_ns={end}"])
        with open(log) as stream:
            text = stream.read()
        found = re.search(r"^WINDOW END \S+ edges (\d+) requests (\d+)", text, re.M)
        if "BENCH FAIL" in text or not found:
            verdict(False, f"the {window} window's run did not reach the window's end, see {log}")
        edges, requests = int(found.group(1)), int(found.group(2))
        if abs(edges - (end - start) / PERIOD_NS) > 2:
            verdict(False, f"dir_clk rose {edges} times in the {window} window of {(end - start) / PERIOD_NS:.0f} cycles")
        if (requests == 0) == (window == "full"):
            verdict(False, f"{requests} requests in the {window} window")
        traces[window] = (path, check_trace(window, path, windows[window]))


# Power of each level, one openroad session a level
def measure(level):
    database, spef = databases[level]
    runs = " ".join(f"{instance} {window} {traces[window][0]} "
                    f"{traces[window][1] if instance == 'top' else traces[window][1] + '/' + instance}"
                    for instance, owner in INSTANCES.items() if owner == level for window in WINDOWS)
    environment = dict(os.environ, LEVEL=level, POWER_DB=database, POWER_SPEF=spef, POWER_RUNS=runs,
                       POWER_MAX_UNREAD=str(MAX_UNREAD), BUILD_DIR=os.path.join(arguments.build, level),
                       LIB_DIR=os.environ.get("LIB_DIR", os.path.join(arguments.build, "lib")))
    log_path = os.path.join(arguments.out, f"{level}.log")
    with open(log_path, "w") as stream:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                     "scripts/idle_power.tcl"], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log_path) as stream:
        return level, status, log_path, stream.read().splitlines()


results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(3, arguments.threads))) as pool:
    sessions = list(pool.map(measure, LEVELS))
for level, status, log_path, lines in sessions:
    for line in lines:
        words = line.split()
        if words[:1] == ["POWER"]:
            instance, window, corner = words[1:4]
            results[instance, window, corner] = float(words[4])
        elif words[:1] == ["ANNOTATED"]:
            print(f"  {' '.join(words[1:])}")
        elif words[:1] == ["UNREAD"]:
            print(f"    unread {' '.join(words[3:])}")
    if status:
        failure = next((line for line in lines if line.startswith(("FAIL", "Error"))), f"exit {status}")
        verdict(False, f"{level}: {failure}, see {log_path}")

missing = [(instance, window, corner) for instance in INSTANCES for window in WINDOWS for corner in CORNERS
           if (instance, window, corner) not in results]
if missing:
    verdict(False, f"no power for {missing[0]}")

# Sum over the hierarchy and judge each corner
rows = [f"windows: full load {windows['full'][0]:.1f} to {windows['full'][1]:.1f} ns, "
        f"idle {windows['idle'][0]:.1f} to {windows['idle'][1]:.1f} ns"]
for instance in INSTANCES:
    row = "  ".join(f"{corner} {results[instance, 'full', corner]:.3f} / {results[instance, 'idle', corner]:.3f} mW"
                    for corner in CORNERS)
    rows.append(f"{instance:9s} full / idle: {row}")
shares = {}
for corner in CORNERS:
    full = sum(results[instance, "full", corner] for instance in INSTANCES)
    idle = sum(results[instance, "idle", corner] for instance in INSTANCES)
    if full <= 0:
        verdict(False, f"no full-load power at the {corner} corner")
    shares[corner] = (100.0 * idle / full, idle, full)
rows.append("caveat: the SRAMs have typical views only, at both corners. Their pin loads and output slews enter "
            "the cells' power, their own power is left out.")
for row in rows:
    print(f"  {row}")
text = "; ".join(f"{corner} {share:.1f}% ({idle:.2f} of {full:.2f} mW)" for corner, (share, idle, full) in shares.items())
with open(os.path.join(arguments.out, "result.txt"), "w") as stream:
    stream.write("\n".join(rows + [text]) + "\n")
worst = max(shares, key=lambda corner: shares[corner][0])
verdict(shares[worst][0] <= MAX_PCT, f"{text} (at most {MAX_PCT:.0f}%; simulated activity of the routed netlists, "
        "SRAM read data held between reads, extracted parasitics)")
