# Share of SLVT cells (masters ending in _SL) at each level and over the whole hierarchy.
# Run as openroad -python -no_init -no_splash -exit scripts/check_slvt.py [--build DIR] [LEVEL ...]

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_levels as levels

MAX_PCT = 35.0

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("levels", nargs="*", default=["indri_bank", "indri_engine", "indri_dir"])
arguments = parser.parse_args()

# Copies of each level in the hierarchy
copies = {"indri_dir": 1}
for level in levels.PARTITIONS.values():
    copies[level] = copies.get(level, 0) + 1

failed = False
unread = False
total_cells = 0
total_slvt = 0
for level in arguments.levels:
    try:
        stage, path = levels.newest(arguments.build, level)
        block = levels.read_block(path, arguments.build)
    except levels.Missing as error:
        failed |= not levels.report(False, f"slvt_share {level}", str(error))
        unread = True
        continue

    # Logic cells only: no macro, partition, tap, fill or decap
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or levels.is_fill(master):
            continue
        if master.getName().startswith("DECAP"):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        failed |= not levels.report(False, f"slvt_share {level}", f"no logic cells in {path}")
        unread = True
        continue
    share = 100.0 * slvt / cells
    failed |= not levels.report(share <= MAX_PCT, f"slvt_share {level}",
                                f"{share:.1f}% ({slvt} of {cells} cells) at {os.path.basename(path)} (at most {MAX_PCT:.0f}%)")
    total_cells += copies.get(level, 1) * cells
    total_slvt += copies.get(level, 1) * slvt

# The hierarchy counts only when every level was read
if sorted(arguments.levels) == sorted(copies):
    if unread:
        failed |= not levels.report(False, "slvt_share hierarchy", "not measured, since a level could not be read")
    else:
        share = 100.0 * total_slvt / total_cells
        failed |= not levels.report(share <= MAX_PCT, "slvt_share hierarchy",
                                    f"{share:.1f}% ({total_slvt} of {total_cells} cells in 4 banks, the engine and the top) "
                                    f"(at most {MAX_PCT:.0f}%)")

sys.exit(1 if failed else 0)
