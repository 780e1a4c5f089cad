# ==============================================================================
# utilization.py    Starting and final utilization over the core
# ==============================================================================

# Run by 'openroad -python', which provides the odb module.

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

TARGET = 45.0
TOLERANCE = 0.1


def report(ok, item, text):
    print(f"{'pass' if ok else 'FAIL'}  {item:<8} {text}")
    return ok


def load(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"there is no {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def area(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / scale ** 2


def master_area(block, master):
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", default="build/bmc/synth.v")
    parser.add_argument("--floorplan", default="build/bmc/floorplan.odb")
    parser.add_argument("--final", default="build/bmc/final.odb")
    arguments = parser.parse_args()
    passed = True

    # Starting figure: synthesized cells and macros over the floorplan's core
    try:
        floorplan_database, floorplan = load(arguments.floorplan)
        module = netlist.read_verilog(arguments.synth)["bmc"]
    except (OSError, KeyError, netlist.NetlistError) as error:
        report(False, "start", str(error))
        return 1
    masters = {master.getName(): master for library in floorplan_database.getLibs() for master in library.getMasters()}
    core = area(floorplan, floorplan.getCoreArea())
    cells = macros = 0.0
    unknown = set()
    for cell, pins in module.instances.values():
        master = masters.get(cell)
        if master is None:
            unknown.add(cell)
        elif master.isBlock():
            macros += master_area(floorplan, master)
        else:
            cells += master_area(floorplan, master)
    start = 100.0 * (cells + macros) / core
    text = (f"{start:.2f}% = ({cells:,.0f} um2 of cells + {macros:,.0f} um2 of macros) / {core:,.0f} um2 of core, "
            f"target {TARGET:.0f} +- {TOLERANCE}")
    if unknown:
        text += f"; cells without a master: {', '.join(sorted(unknown))}"
    passed &= report(not unknown and abs(start - TARGET) <= TOLERANCE, "start", text)

    # Final figure: placed cells and macros over the same core
    try:
        final_database, final = load(arguments.final)
    except OSError as error:
        report(False, "final", str(error))
        return 1
    final_box = final.getCoreArea()
    floorplan_box = floorplan.getCoreArea()
    same_core = [final_box.xMin(), final_box.yMin(), final_box.xMax(), final_box.yMax()] == \
                [floorplan_box.xMin(), floorplan_box.yMin(), floorplan_box.xMax(), floorplan_box.yMax()]
    passed &= report(same_core, "core", f"final core {area(final, final_box):,.0f} um2, floorplan core {core:,.0f} um2")

    sums = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
    unplaced = 0
    for instance in final.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        if master.isBlock():
            group = "macros"
        elif kind == "CORE_WELLTAP":
            group = "taps"
        elif kind == "CORE_SPACER":
            group = "fill"
        else:
            group = "cells"
        sums[group] += master_area(final, master)
        if not instance.isPlaced():
            unplaced += 1
    final_core = area(final, final_box)
    figure = 100.0 * (sums["cells"] + sums["macros"]) / final_core
    with_taps = 100.0 * (sums["cells"] + sums["taps"] + sums["macros"]) / final_core
    passed &= report(unplaced == 0 and abs(sums["macros"] - macros) < 1.0, "final",
                     f"{figure:.2f}% = ({sums['cells']:,.0f} um2 of cells + {sums['macros']:,.0f} um2 of macros) / "
                     f"{final_core:,.0f} um2 of core; {with_taps:.2f}% with {sums['taps']:,.0f} um2 of taps; "
                     f"fill and decap ({sums['fill']:,.0f} um2) not counted; {unplaced} cells unplaced")
    return 0 if passed else 1


# The embedded interpreter reports SystemExit as an error, so the code is
# passed to the process directly.
if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
