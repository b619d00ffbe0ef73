#!/usr/bin/env python3
"""Writes the directed transaction vectors that the testbench's directed run reads."""

import sys
from pathlib import Path

from indri_ref import (GETM, GETS, PUTM, PUTS, Directory, make_line, TYPE_NAMES, REPLY_NAMES)

# Vector word, 192 bits, one a line
FIELDS = {
    "op": (0, 4),
    "kind": (4, 3),
    "src": (7, 8),
    "line": (15, 38),
    "reply": (53, 3),
    "inv_count": (56, 4),
    "trap": (60, 1),
    "trap_kind": (61, 3),
    "invs": (64, 64),
    "state": (128, 3),
    "count": (131, 3),
    "pointers": (134, 32),
    "victim": (166, 1),
}
OP_END = 0
OP_REQUEST = 1


def pack(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def core_field(cores):
    """Core identifiers packed 8 bits each, the first lowest."""
    return sum(core << (8 * index) for index, core in enumerate(cores))


def scenario():
    """(kind, src, line, note) in the order sent, covering every row of both tables."""
    steps = []

    def send(kind, src, line, note):
        steps.append((kind, src, line, note))

    x = make_line(0, 1, 0x1A2B3)
    send(GETS, 1, x, "GetS miss, free way")
    send(GETS, 1, x, "GetS S, src a sharer")
    send(GETS, 2, x, "GetS S, insert")
    send(GETS, 3, x, "GetS S, insert")
    send(GETS, 4, x, "GetS S, insert to count 4")
    send(GETS, 2, x, "GetS S, src a sharer at count 4")
    send(GETS, 5, x, "GetS S, count 4: read overflow")
    send(GETS, 6, x, "GetS O: read overflow")
    send(PUTS, 3, x, "PutS O: put owned")
    send(PUTS, 9, x, "PutS O, src not listed: put owned")
    send(PUTS, 1, x, "PutS O: put owned, the entry stays O")
    send(GETM, 7, x, "GetM O after put owned reports: write owned")
    send(GETS, 7, x, "GetS M, src the owner")
    send(GETM, 7, x, "GetM M, src the owner")
    send(GETS, 8, x, "GetS M, another owner: pending write")
    send(GETM, 8, x, "GetM S, src the only sharer: upgrade")
    send(GETM, 9, x, "GetM M, another owner: pending write")
    send(PUTM, 9, x, "PutM M, src listed")
    send(PUTS, 9, x, "PutS miss: stale Put")

    y = make_line(1, 2, 0x0C0DE)
    send(GETM, 10, y, "GetM miss, free way")
    send(PUTS, 11, y, "PutS M, src not listed: stale Put")
    send(PUTM, 10, y, "PutM M, src listed")
    send(GETS, 12, y, "GetS miss, free way")
    send(GETS, 13, y, "GetS S, insert")
    send(GETM, 12, y, "GetM S, src a sharer with others: pending write")
    send(PUTM, 12, y, "PutM M, src listed")
    for core in (16, 17, 18):
        send(GETS, core, y, "GetS, build sharers")
    send(PUTS, 17, y, "PutS S, src listed: remove and pack")
    send(GETS, 19, y, "GetS S, insert after packing")
    send(PUTM, 16, y, "PutM S, src listed")
    send(GETM, 20, y, "GetM S: pending write in pointer order")
    send(PUTM, 20, y, "PutM M, src listed")

    z = make_line(2, 3, 0x7FFFF)
    for core in (21, 22, 23, 24, 25):
        send(GETS, core, z, "GetS, up to read overflow")
    send(GETM, 26, z, "GetM O: write owned")
    send(GETM, 21, z, "GetM M, another owner: pending write")
    send(PUTM, 21, z, "PutM M, src listed")
    for core in (30, 31, 32, 33, 34):
        send(GETS, core, z, "GetS, up to read overflow")
    send(GETM, 32, z, "GetM O, src a software sharer: write owned")
    send(PUTM, 32, z, "PutM M, src listed")

    w = make_line(3, 9, 0x00042)
    for kind in (4, 5, 6, 7):
        send(kind, 40, w, "reserved type")
    send(GETS, 40, w, "GetS miss after reserved types")
    send(PUTS, 40, w, "PutS S, src listed")
    send(GETS, 41, w, "GetS miss, free way")
    send(GETM, 42, w, "GetM S, src not a sharer: pending write")
    send(PUTM, 42, w, "PutM M, src listed")

    for index in range(8):
        send(GETS, 50, make_line(3, 4, 0x100 + index), "GetS, fill a set with S lines")
    victim_s = make_line(3, 4, 0x200)
    send(GETS, 51, victim_s, "GetS miss, no free way: S victim")
    send(GETS, 51, victim_s, "GetS retry after the victim")
    for index in range(8):
        send(GETM, 52, make_line(3, 5, 0x300 + index), "GetM, fill a set with M lines")
    victim_m = make_line(3, 5, 0x400)
    send(GETM, 53, victim_m, "GetM miss, no free way: M victim")
    send(GETM, 53, victim_m, "GetM retry after the victim")
    return steps


def vectors():
    directory = Directory()
    rows = []
    for kind, src, line, note in scenario():
        outcome = directory.request(kind, src, line)
        state, pointers = directory.entry(line)
        word = pack(op=OP_REQUEST, kind=kind, src=src, line=line, reply=outcome.reply,
                    inv_count=len(outcome.invs), trap=int(outcome.trap is not None),
                    trap_kind=outcome.trap or 0, invs=core_field(outcome.invs), state=state,
                    count=len(pointers), pointers=core_field(pointers),
                    victim=int(outcome.victim is not None))
        kind_name = TYPE_NAMES[kind] if kind < 4 else f"type {kind}"
        rows.append(f"{word:048x} // {kind_name} core {src}: {note}; {outcome!r}")
    rows.append(f"{pack(op=OP_END):048x} // end")
    return rows


def main():
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parents[2] / "tests/cases/directed_tables.hex"
    rows = vectors()
    header = "// Generated by model/ref/gen_directed.py from the reference model; do not edit by hand."
    target.write_text("\n".join([header] + rows) + "\n")
    print(f"{target}: {len(rows) - 1} requests")


if __name__ == "__main__":
    main()
