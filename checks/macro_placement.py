# ==============================================================================
# macro_placement.py    Macros of a revision against its start database
# ==============================================================================

# Run by 'openroad -python', which provides the odb module.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import load, report


def macros(path):
    database, block = load(path)
    scale = block.getDbUnitsPerMicron()
    found = {}
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            x, y = instance.getLocation()
            found[instance.getName()] = (instance.getMaster().getName(), x / scale, y / scale,
                                         instance.getOrient(), instance.getPlacementStatus())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()
    try:
        before, after = macros(arguments.start), macros(arguments.final)
    except OSError as error:
        report(False, "macros", str(error))
        return 1
    if not before:
        report(False, "macros", f"{arguments.start} holds no macro")
        return 1

    passed = report(before.keys() == after.keys(), "macros",
                    f"{len(after)} in the final database, {len(before)} at the start")
    for name in sorted(before.keys() & after.keys()):
        master, x, y, orient, status = after[name]
        was = before[name]
        text = f"{name} {master} at ({x:.3f}, {y:.3f}) {orient} {status}"
        if was != after[name]:
            text += f", was at ({was[1]:.3f}, {was[2]:.3f}) {was[3]} {was[4]}"
        passed &= report(was == after[name], "placement", text)
    return 0 if passed else 1


# The embedded interpreter reports SystemExit as an error, so the code is
# passed to the process directly.
if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
