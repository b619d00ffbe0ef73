#!/usr/bin/env python3
# Static IR drop of each level from its sign-off report, against the split between levels.
# Run as python3 scripts/check_ir_split.py [--reports DIR] [--suffix _REVISION] after signoff run at every level.

import argparse
import hashlib
import json
import os
import re
import sys

PARTITION_PCT = 1.0
TOP_PCT = 2.0
SUM_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/signoff")
parser.add_argument("--suffix", default="", help="suffix of a revision's configurations and report folders, such as _coarse")
arguments = parser.parse_args()

failed = False


def report(ok, name, text):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    failed |= not ok


def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hashing.update(chunk)
    return hashing.hexdigest()


# Drop of each rail in percent of the supply, from the ir check's drop/NET items
def rail_drops(level):
    path = os.path.join(arguments.reports, level + arguments.suffix, "report.json")
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing; run signoff on signoff/{level}{arguments.suffix}.toml")
    with open(path) as stream:
        content = json.load(stream)
    check = content.get("checks", {}).get("ir")
    if check is None or "ir" in content.get("not_run", []):
        raise ValueError(f"{path} has no ir check")

    # A report made before the layout changed says nothing about it
    layouts = [name for name in content.get("inputs", {}) if name.endswith(".odb")]
    if not layouts:
        raise ValueError(f"{path} names no layout database among its inputs")
    for name in layouts:
        if os.path.exists(name) and digest(name) != content["inputs"][name]:
            raise ValueError(f"{path} was made on an earlier {name}")

    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        found = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not found:
            raise ValueError(f"{path}: item {item['name']} gives no drop: {item.get('text', '')!r}")
        drops[net] = float(found.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check measured no rail ({check.get('status')})")

    # The figure is the worst rail, so it must agree with the items
    figure = check.get("figures", {}).get("ir_drop_pct", content.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        raise ValueError(f"{path}: ir_drop_pct {figure:.4g} is not the worst rail of {drops}")
    return drops


levels = {"indri_bank": PARTITION_PCT, "indri_engine": PARTITION_PCT, "indri_dir": TOP_PCT}
measured = {}
for level, limit in levels.items():
    try:
        measured[level] = rail_drops(level)
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        report(False, f"ir_split {level}", str(error))
        continue
    text = ", ".join(f"{net} {value:.3f}%" for net, value in sorted(measured[level].items()))
    report(max(measured[level].values()) <= limit, f"ir_split {level}", f"{text} (at most {limit:g}% a rail)")

# Drops add from the top's pins down to a partition's cells
if len(measured) == len(levels):
    rails = set(measured["indri_dir"])
    partitions = [level for level in levels if level != "indri_dir"]
    if any(set(measured[level]) != rails for level in partitions):
        report(False, "ir_split sum", f"the levels measured different rails: "
               + "; ".join(f"{level} {sorted(measured[level])}" for level in levels))
    else:
        for net in sorted(rails):
            worst = max(partitions, key=lambda level: measured[level][net])
            total = measured["indri_dir"][net] + measured[worst][net]
            report(total <= SUM_PCT, f"ir_split sum {net}",
                   f"{total:.3f}% (top {measured['indri_dir'][net]:.3f}% and {worst} {measured[worst][net]:.3f}%, "
                   f"at most {SUM_PCT:g}%)")
else:
    report(False, "ir_split sum", "not measured, since a level has no figure")

sys.exit(1 if failed else 0)
