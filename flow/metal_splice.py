#!/usr/bin/env python3
# ==============================================================================
# metal_splice.py    Routed changed nets spliced into the connected DEF
# ==============================================================================

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    i = start + 1
    while i < end:
        if lines[i].lstrip().startswith("- "):
            first = i
            name = lines[i].split()[1]
            while not lines[i].rstrip().endswith(";"):
                i += 1
            entries[name] = (first, i + 1)
        i += 1
    return entries


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    connected = open(args.connected).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]

    connected_entries = net_entries(connected)
    routed_entries = net_entries(routed)

    # DEF escapes the bus brackets that the database's names carry plain
    replacements = {}
    missing = []
    for name in names:
        key = next((candidate for candidate in (name, name.replace("[", "\\[").replace("]", "\\]"))
                    if candidate in connected_entries and candidate in routed_entries), None)
        if key is None:
            missing.append(name)
            continue
        first, last = routed_entries[key]
        replacements[connected_entries[key][0]] = (connected_entries[key][1], routed[first:last])
    if missing:
        sys.exit(f"metal_splice: nets not found in both DEFs: {' '.join(missing[:10])}")

    out = []
    i = 0
    while i < len(connected):
        if i in replacements:
            end, entry = replacements[i]
            out.extend(entry)
            i = end
        else:
            out.append(connected[i])
            i += 1
    open(args.out, "w").write("\n".join(out))
    print(f"metal_splice: {len(replacements)} routed nets spliced into {args.out}")


if __name__ == "__main__":
    main()
