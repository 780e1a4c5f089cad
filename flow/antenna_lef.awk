# ==============================================================================
# antenna_lef.awk    Antenna gate areas of a run-time LEF copy
# ==============================================================================

# The SRAM abstracts carry no antenna values, so check_antennas and the
# repair would take a net that ends at an SRAM input for one without a gate
# and leave it unprotected. Each input pin without an ANTENNAGATEAREA gets
# 0.06 um2, the gate of a small cell.
#
# The kit's diode_2 gives its DIODE pin a gate area equal to its diffusion,
# although the cell has no gate, so each diode that the repair added counted
# as 0.43 um2 of gate. Pins of an antenna cell lose their gate area.

/^MACRO[ \t]/ {
    antenna_cell = 0
}

/^[ \t]*CLASS[ \t]+CORE[ \t]+ANTENNACELL/ {
    antenna_cell = 1
}

/^[ \t]*PIN[ \t]/ {
    inside = 1
    pin = $2
    count = 0
    gate = 0
    input = 0
}

inside {
    if ($1 == "ANTENNAGATEAREA") {
        if (antenna_cell) next
        gate = 1
    }
    lines[++count] = $0
    if ($1 == "DIRECTION" && $2 == "INPUT") input = 1
    if ($1 == "END" && $2 == pin) {
        for (i = 1; i <= count; i++) {
            print lines[i]
            if (input && !gate && !antenna_cell && lines[i] ~ /^[ \t]*DIRECTION[ \t]+INPUT/) {
                indent = lines[i]
                sub(/DIRECTION.*/, "", indent)
                print indent "ANTENNAGATEAREA 0.06 ;"
            }
        }
        inside = 0
    }
    next
}

{ print }
