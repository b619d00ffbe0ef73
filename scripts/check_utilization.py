# Partition utilization at the floorplan (51%) and at the last stage built (at most 56%).
# The drop starts in the base's frozen floorplan with more logic, so with --drop its
# floorplan is held to the 56% ceiling as well.
# Run as openroad -python -no_init -no_splash -exit scripts/check_utilization.py [--build DIR] [--drop] [LEVEL ...]

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_levels as levels

START_PCT = 51.0
MAX_PCT = 56.0

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--drop", action="store_true")
parser.add_argument("levels", nargs="*", default=["indri_bank", "indri_engine"])
arguments = parser.parse_args()


# Cells with scan flops, taps and macros over the core. Fill is left out, since the
# final database has every row filled.
def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not levels.is_fill(master):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


failed = False
for level in arguments.levels:
    try:
        path = levels.stage_file(arguments.build, level, "floorplan") or os.path.join(arguments.build, level, "floorplan.odb")
        start = utilization(levels.read_block(path, arguments.build))
    except levels.Missing as error:
        failed |= not levels.report(False, f"utilization_start {level}", str(error))
    else:
        if arguments.drop:
            failed |= not levels.report(start <= MAX_PCT, f"utilization_start {level}",
                                        f"{start:.2f}% at the floorplan (at most {MAX_PCT:.0f}%)")
        else:
            # 51% is stated to the whole percent, so a figure that rounds to it meets it
            ok = abs(start - START_PCT) < 0.5
            failed |= not levels.report(ok, f"utilization_start {level}",
                                        f"{start:.2f}% at the floorplan (target {START_PCT:.0f}%)")

    try:
        stage, path = levels.newest(arguments.build, level)
        final = utilization(levels.read_block(path, arguments.build))
    except levels.Missing as error:
        failed |= not levels.report(False, f"utilization_final {level}", str(error))
    else:
        failed |= not levels.report(final <= MAX_PCT, f"utilization_final {level}",
                                    f"{final:.2f}% at {os.path.basename(path)} (at most {MAX_PCT:.0f}%)")

sys.exit(1 if failed else 0)
