import argparse
import os
import sys

import odb

LIMIT = 0.35
SLVT_SUFFIX = "_ASAP7_75t_SL"
# Fillers, taps and decaps come in every Vt flavour but hold no logic, and the tiles and SRAMs are hard macros,
# so none of them is counted on either side of the share. Tie cells count as logic, as in the placement report.
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def finish(passed, text):
    print(f"VT SHARE {'PASS' if passed else 'FAIL'}  {text}")
    sys.stdout.flush()
    # openroad's Python prints a traceback for SystemExit
    os._exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    path = parser.parse_args().odb

    if not os.path.isfile(path):
        finish(False, f"{path}: no such database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    except Exception as error:
        finish(False, f"{path}: unreadable ({error})")

    cells = slvt = physical = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += 1
        elif name.startswith(PHYSICAL_PREFIXES):
            physical += 1
        else:
            cells += 1
            slvt += name.endswith(SLVT_SUFFIX)
    if cells == 0:
        finish(False, f"{path}: no logic cells")

    share = slvt / cells
    finish(share <= LIMIT,
           f"{path}: SLVT {slvt} of {cells} logic cells, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%), "
           f"{physical} physical cells and {macros} macros not counted")


main()
