#!/usr/bin/env python3
# ==============================================================================
# gen_reciprocal_table.py    Writes the updater's reciprocal table module
# ==============================================================================
"""Write rtl/bmc_reciprocal_rom.sv, the table r = floor(2^24 / m), m = 256 to 511."""

import pathlib
import sys

ENTRIES = 256
WIDTH = 17
PER_LINE = 8


def entries():
    return [(1 << 24) // (ENTRIES + index) for index in range(ENTRIES)]


def render():
    values = entries()
    if max(values).bit_length() > WIDTH:
        sys.exit("reciprocal wider than %d bits" % WIDTH)

    # Highest entry first, so that entry i sits at bits [17*i +: 17]
    ordered = list(reversed(values))
    lines = []
    for start in range(0, ENTRIES, PER_LINE):
        chunk = ", ".join("17'd%5d" % value for value in ordered[start:start + PER_LINE])
        separator = "," if start + PER_LINE < ENTRIES else ""
        lines.append("    " + chunk + separator)

    rule = "// " + "=" * 78
    return "\n".join([
        rule,
        "// bmc_reciprocal_rom.sv    Reciprocal table, written by gen_reciprocal_table.py",
        rule,
        "",
        "module bmc_reciprocal_rom (",
        "  input  logic [7:0]  index,",
        "  output logic [16:0] reciprocal",
        ");",
        "",
        "  // floor(2^24 / (256 + index))",
        "  localparam logic [%d:0] TABLE = {" % (ENTRIES * WIDTH - 1),
    ] + lines + [
        "  };",
        "",
        "  assign reciprocal = TABLE[17*index +: 17];",
        "",
        "endmodule",
        "",
    ])


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "bmc_reciprocal_rom.sv"
    target.write_text(render())


if __name__ == "__main__":
    main()
