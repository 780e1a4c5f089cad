#!/usr/bin/env python3
# ==============================================================================
# retarget_count.py    Cells and nets that the ECO changed
# ==============================================================================

import argparse
import re
import sys

FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+$")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(" ;\n") if statement.strip()]


def read(path):
    with open(path) as reader:
        text = reader.read()
    cells = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1]
        nets[name] = " ".join(statement.split()[2:])
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        (old_cells, old_nets), (new_cells, new_nets) = read(arguments.base), read(arguments.eco)
    except (OSError, ValueError) as error:
        sys.exit(f"retarget_count: {error}")

    # Fill is taken out and put back, so it is not counted
    old_cells = {name: cell for name, cell in old_cells.items() if not FILL.match(cell[0])}
    new_cells = {name: cell for name, cell in new_cells.items() if not FILL.match(cell[0])}
    both = old_cells.keys() & new_cells.keys()
    added = new_cells.keys() - old_cells.keys()
    removed = old_cells.keys() - new_cells.keys()
    resized = {name for name in both if old_cells[name][0] != new_cells[name][0]}
    moved = {name for name in both if old_cells[name][1] != new_cells[name][1]}
    rerouted = {name for name in new_nets if old_nets.get(name) != new_nets[name]}

    def diodes(names, cells):
        return sum(bool(DIODE.match(cells[name][0])) for name in names)

    rows = [
        ("cells added", len(added), diodes(added, new_cells)),
        ("cells removed", len(removed), diodes(removed, old_cells)),
        ("cells resized", len(resized), 0),
        ("cells moved", len(moved), diodes(moved, new_cells)),
        ("nets rerouted", len(rerouted), None),
    ]
    with open(arguments.out, "w") as writer:
        writer.write(f"{'change':<16} {'count':>7} {'diodes':>7}\n")
        for label, count, diode_count in rows:
            writer.write(f"{label:<16} {count:>7} {'' if diode_count is None else diode_count:>7}\n")
        writer.write(f"\n{'added + moved':<16} {len(added) + len(moved):>7}\n")
        for label, names in (("added", added), ("moved", moved), ("resized", resized)):
            writer.write(f"\n{label}:\n")
            writer.writelines(f"  {name} {new_cells[name][0]}\n" for name in sorted(names))
    with open(arguments.out) as reader:
        sys.stdout.write("".join(reader.readlines()[:8]))


if __name__ == "__main__":
    main()
