#!/usr/bin/env python3
# Scan-enable checks in a level's shift-mode Liberty: the scan_en pin must carry a
# setup and a hold check, or the chip's shift timing would pass any scan_en arrival.
# Run as python3 scripts/check_liberty_scan.py LIBERTY...

import re
import sys

PIN = "scan_en"
NEEDED = ("setup_rising", "hold_rising")


def group_body(text, start):
    """Text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def check(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        return False, f"cannot read: {error}"
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    library = re.match(r"\s*library\s*\(", text)
    if not library:
        return False, "no library group at the start"
    try:
        whole = group_body(text, library.end())
    except ValueError as error:
        return False, f"library group: {error}"
    rest = text[text.index("{", library.end()) + len(whole) + 2:]
    if rest.strip():
        return False, "text after the library group"
    pins = [match.start() for match in re.finditer(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % PIN, text)]
    if len(pins) != 1:
        return False, f"{len(pins)} pin groups named {PIN}"
    try:
        body = group_body(text, pins[0])
    except ValueError as error:
        return False, str(error)
    found = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_body(body, timing.start())
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", arc)
        related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", arc)
        if not kind or not related:
            return False, "a timing group without timing_type or related_pin"
        found.setdefault(kind.group(1), set()).add(related.group(1).strip())
    missing = [kind for kind in NEEDED if kind not in found]
    if missing:
        return False, f"{PIN} has no {' or '.join(missing)} check"
    return True, "; ".join(f"{kind} to {', '.join(sorted(found[kind]))}" for kind in NEEDED)


if len(sys.argv) < 2:
    print("FAIL liberty_scan: no Liberty given")
    sys.exit(1)

passed = True
for path in sys.argv[1:]:
    ok, detail = check(path)
    passed &= ok
    print(f"{'PASS' if ok else 'FAIL'} liberty_scan {path}: {detail}")
sys.exit(0 if passed else 1)
