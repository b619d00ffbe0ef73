"""Level databases for the layout checks. read_block needs openroad -python."""

import os
import sys

STAGES = ["floorplan", "gpl", "place", "cts", "route", "final"]
PARTITIONS = {"u_bank0": "indri_bank", "u_bank1": "indri_bank", "u_bank2": "indri_bank", "u_bank3": "indri_bank",
              "u_engine": "indri_engine"}
KIT_MACROS = ["fakeram_256x128", "fakeregfile_128x64"]


class Missing(Exception):
    pass


def stage_file(build, level, stage):
    for extension in (".odb", ".def"):
        path = os.path.join(build, level, stage + extension)
        if os.path.exists(path):
            return path
    return None


def newest(build, level):
    """The last stage of the level's current run, as (stage, path).

    A stage file older than the floorplan is left over from an earlier run, so
    it is passed over. A stage rerun by hand can leave an earlier stage newer
    than a later one, so the order of the later stages is not relied on."""
    found = None
    start = stage_file(build, level, STAGES[0])
    for stage in STAGES:
        path = stage_file(build, level, stage)
        if path is None:
            continue
        if start and found and os.path.getmtime(path) < os.path.getmtime(start):
            continue
        found = (stage, path)
    if found is None:
        raise Missing(f"no database of {level} under {build}")
    return found


def read_block(path, build="build"):
    """The top block of an .odb, or of a .def read over the kit's LEF, the partitions' views and any LEF beside it."""
    import odb

    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        database = odb.read_db(database, path)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
        lefs += [os.path.join(platform, f"{macro}.lef") for macro in KIT_MACROS]
        lefs += [os.path.join(build, level, "views", f"{level}.lef") for level in ("indri_bank", "indri_engine")]
        folder = os.path.dirname(path)
        lefs += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".lef"))
        for lef in lefs:
            if os.path.exists(lef):
                odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    chip = database.getChip() if database else None
    if chip is None or chip.getBlock() is None:
        raise Missing(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER")


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    sys.stdout.flush()
    return ok
