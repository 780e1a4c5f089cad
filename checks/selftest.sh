#!/usr/bin/env bash
# ==============================================================================
# selftest.sh    Each own check run on a bad copy of its input
# ==============================================================================
#
# Usage: checks/selftest.sh [case ...]
#
# The cases are scan, insertion, utilization, clock-slew, fourstate,
# fourstate-one-pipe, fourstate-final, floorplan, reset-paths, gds-antenna and, with SPARES=1, spares, all of them by default,
# and the ECO revision's macros and floorplan-eco, the one-pipe derivative's
# floorplan-one-pipe, and the speed grade's fourstate-90 and floorplan-90.
# BUILD names the build folder to copy from, ECO the ECO revision's,
# ONE_PIPE the derivative's, GRADE_90 the speed grade's, PARASITICS the
# slow-corner parasitics of the base's final database, and WORK the scratch
# folder.
#
# Each case copies the Makefile and the flow files into a folder of its own,
# puts one bad input into that copy's build folder and runs the check's own
# make target there. A case passes only when the check fails with the line
# that names the fault, so a check that stops for another reason, or one that
# already fails on the good input for another item, does not count.

set -euo pipefail
cd "$(dirname "$0")/.."

build=$(realpath -m "${BUILD:-build/bmc}")
eco=$(realpath -m "${ECO:-build/bmc_eco}")
one_pipe=$(realpath -m "${ONE_PIPE:-build/bmc_one_pipe}")
grade_90=$(realpath -m "${GRADE_90:-build/bmc_90}")
parasitics=$(realpath -m "${PARASITICS:-build/checks/parasitics/ss_100C_1v60.spef}")
work=$(realpath -m "${WORK:-build/selftest}")

if [ $# -gt 0 ]; then
    cases=("$@")
else
    cases=(scan insertion utilization clock-slew fourstate fourstate-one-pipe fourstate-final floorplan reset-paths gds-antenna)
    # The spare clusters exist only in a base built with SPARES=1
    if [ "${SPARES:-0}" = 1 ]; then cases+=(spares); fi
fi

# Case folders
prepare() {
    rm -rf "$1"
    mkdir -p "$1/build/bmc" "$1/build/bmc_eco" "$1/build/bmc_one_pipe" "$1/build/bmc_90" "$1/build/checks/parasitics"
    cp -r Makefile design.json designs checks constraints flow rtl tb "$1"
}

# Bad inputs

bad_scan() {
    python3 - "$build/final.v" "$1/build/bmc/final.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
swap = {"2": "3", "3": "2"}
pattern = re.compile(r"\(scan_in\[([23])\]\)")
found = sorted(match.group(1) for match in pattern.finditer(text))
if "2" not in found or "3" not in found:
    sys.exit("scan_in[2] or scan_in[3] drives no pin")
open(sys.argv[2], "w").write(pattern.sub(lambda match: f"(scan_in[{swap[match.group(1)]}])", text))
EOF
    ln -s "$build/scan_chains.txt" "$1/build/bmc/scan_chains.txt"
}

bad_insertion() {
    python3 - "$parasitics" "$1/build/checks/parasitics/ss_100C_1v60.spef" <<'EOF'
import sys

source, target = sys.argv[1:]
chosen = set()
scaled = 0
section = net = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*"):
            words = line.split()
            if section == "map" and len(words) == 2 and words[0][1:].isdigit():
                if "clk_band" in words[1]:
                    chosen.add(words[0])
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                section, net = "net", words[1]
            elif words[0] == "*RES":
                section = "resistors"
            elif words[0] in ("*CONN", "*CAP", "*END"):
                section = None
        elif section == "resistors" and net in chosen and len(line.split()) == 4:
            words = line.split()
            words[3] = f"{float(words[3]) * 20:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
        writer.write(line)
if not scaled:
    sys.exit("no resistor of a clk_band net found")
print(f"{scaled} resistors on {len(chosen)} clk_band nets scaled by 20")
EOF
    ln -s "$build/final.odb" "$1/build/bmc/final.odb"
}

bad_utilization() {
    cat > "$1/shrink.py" <<'EOF'
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
core = block.getCoreArea()
shrink = (core.xMax() - core.xMin()) // 30
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - shrink, core.yMax()))
odb.write_db(database, sys.argv[2])
print(f"core east edge moved {shrink / block.getDbUnitsPerMicron():.2f} um west")
sys.stdout.flush()
os._exit(0)
EOF
    openroad -python -no_init -no_splash "$1/shrink.py" "$build/floorplan.odb" "$1/build/bmc/floorplan.odb"
    ln -s "$build/synth.v" "$1/build/bmc/synth.v"
    ln -s "$build/final.odb" "$1/build/bmc/final.odb"
}

bad_clock_slew() {
    echo "set_max_transition 0.5 -clock_path [all_clocks]" >> "$1/constraints/bmc_func.sdc"
}

bad_fourstate() {
    python3 - "$1/rtl/bmc_store.sv" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"\n *init_done *<= *1'b0;", "", text)
if count != 1:
    sys.exit(f"{count} reset assignments of init_done, not one")
open(sys.argv[1], "w").write(text)
EOF
}

bad_fourstate_one_pipe() {
    bad_fourstate "$1"
}

bad_fourstate_90() {
    bad_fourstate "$1"
}

bad_fourstate_final() {
    python3 - "$build/final.v" "$1/build/bmc/final.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"sky130_fd_sc_hd__sdfrtp_(\d+) (\\u_store\.init_done +\([^;]*?)\s*\.RESET_B\([^)]*\),")
text, count = instance.subn(r"sky130_fd_sc_hd__sdfxtp_\1 \2", text)
if count != 1:
    sys.exit(f"{count} resettable init_done flops, not one")
open(sys.argv[2], "w").write(text)
EOF
}

bad_reset_paths() {
    python3 - "$build/synth.v" "$1/build/bmc/synth.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.compile(r"(\\u_band_reset_core\.\S+ +\([^;]*?\.RESET_B\()core_rst_n(\))")
text, count = flop.subn(r"\1rst_band_n\2", text)
if count != 2:
    sys.exit(f"{count} flops of u_band_reset_core reset by core_rst_n, not two")
open(sys.argv[2], "w").write(text)
print("both flops of u_band_reset_core reset by rst_band_n")
EOF
}

# A copy of a database with u_acc moved 40 um west: case folder, database, copy
move_accumulator() {
    cat > "$1/move.py" <<'EOF'
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macros = [instance for instance in block.getInsts()
          if instance.getMaster().isBlock() and instance.getName().startswith("u_acc.")]
if len(macros) != 1:
    print(f"{len(macros)} accumulator macros, not one")
    sys.stdout.flush()
    os._exit(1)
status = macros[0].getPlacementStatus()
x, y = macros[0].getLocation()
macros[0].setPlacementStatus("PLACED")
macros[0].setLocation(x - 40 * block.getDbUnitsPerMicron(), y)
macros[0].setPlacementStatus(status)
odb.write_db(database, sys.argv[2])
print(f"{macros[0].getName()} moved 40 um west")
sys.stdout.flush()
os._exit(0)
EOF
    openroad -python -no_init -no_splash "$1/move.py" "$2" "$3"
}

bad_floorplan() {
    move_accumulator "$1" "$build/global_place.odb" "$1/build/bmc/place.odb"
}

bad_spares() {
    cat > "$1/spare.py" <<'EOF'
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
spare = block.findInst("spare_000_mux2_2_1")
if spare is None:
    print("no spare_000_mux2_2_1")
    sys.stdout.flush()
    os._exit(1)
units = block.getDbUnitsPerMicron()
spare.setPlacementStatus("PLACED")
spare.setLocation(1550 * units, 300 * units)
spare.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
print("spare_000_mux2_2_1 moved into the channel between u_work00 and u_work01")
sys.stdout.flush()
os._exit(0)
EOF
    openroad -python -no_init -no_splash "$1/spare.py" "$build/global_place.odb" "$1/build/bmc/place.odb"
}

bad_floorplan_one_pipe() {
    move_accumulator "$1" "$one_pipe/global_place.odb" "$1/build/bmc_one_pipe/place.odb"
}

bad_floorplan_90() {
    move_accumulator "$1" "$grade_90/global_place.odb" "$1/build/bmc_90/place.odb"
}

bad_macros() {
    move_accumulator "$1" "$eco/final.odb" "$1/build/bmc_eco/final.odb"
    ln -s "$build/final.odb" "$1/build/bmc/final.odb"
}

bad_gds_antenna() {
    python3 - "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds" "$1/build/bmc" <<'EOF'
import sys

import klayout.db as db

kit, folder = sys.argv[1:]
cells = db.Layout()
cells.read(kit)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bmc")
inverter = layout.create_cell("sky130_fd_sc_hd__inv_1")
inverter.copy_tree(cells.cell("sky130_fd_sc_hd__inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# Via stack on the input's label, then 1 mm of met3 with no driver
label = next(shape.text for shape in inverter.shapes(layout.layer(67, 5)).each()
             if shape.is_text() and shape.text.string == "A")
x, y = label.x, label.y
for (number, datatype), half in [((67, 44), 85), ((68, 20), 250), ((68, 44), 75), ((69, 20), 250),
                                 ((69, 44), 100), ((70, 20), 250)]:
    top.shapes(layout.layer(number, datatype)).insert(db.Box(x - half, y - half, x + half, y + half))
top.shapes(layout.layer(70, 20)).insert(db.Box(x, y - 150, x + 1000000, y + 150))
layout.write(f"{folder}/final.gds")

open(f"{folder}/final.def", "w").write(
    "VERSION 5.8 ;\nDESIGN bmc ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    "COMPONENTS 1 ;\n    - u_probe sky130_fd_sc_hd__inv_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n"
    "NETS 1 ;\n    - probe_net ( u_probe A ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")
print(f"inv_1 input at ({x / 1000:.3f}, {y / 1000:.3f}) um with 1 mm of met3")
EOF
}

bad_floorplan_eco() {
    ln -s "$build/final.odb" "$1/build/bmc_eco/final.odb"
    ln -s "$eco/bmc_eco.pins" "$1/build/bmc_eco/bmc_eco.pins"
}

# Cases
# Each target takes the case's inputs as they are (-o), since make would
# otherwise try to rebuild them from a flow that the copy has not run.
declare -A input target expected
input[scan]="a netlist with scan_in[2] and scan_in[3] swapped"
target[scan]="-o build/bmc/final.v check-scan"
expected[scan]='^FAIL  chain 2 +scan_out\[2\] does not trace back'

input[insertion]="parasitics with the clk_band nets' resistance scaled by 20"
target[insertion]="-o build/bmc/final.odb -o build/checks/parasitics/ss_100C_1v60.spef check-insertion MODES=func CORNERS=ss_100C_1v60"
expected[insertion]='^FAIL  func +ss_100C_1v60 +clk_band '

input[utilization]="a floorplan whose core is 1/30 narrower"
target[utilization]="-o build/bmc/synth.v -o build/bmc/floorplan.odb -o build/bmc/final.odb check-utilization"
expected[utilization]='^FAIL  start '

input[clock-slew]="an SDC with a -clock_path slew limit"
target[clock-slew]="check-clock-slew"
expected[clock-slew]='^FAIL  clock slew '

input[fourstate]="RTL whose init_done flop has no reset value"
target[fourstate]="fourstate"
expected[fourstate]='^FOURSTATE FAIL'

input[fourstate-one-pipe]="RTL whose init_done flop has no reset value, elaborated for the one-pipe derivative"
target[fourstate-one-pipe]="fourstate LEVEL=bmc_one_pipe"
expected[fourstate-one-pipe]='^FOURSTATE FAIL'

input[fourstate-90]="RTL whose init_done flop has no reset value, with the speed grade's GRADE"
target[fourstate-90]="fourstate LEVEL=bmc_90"
expected[fourstate-90]='^FOURSTATE FAIL'

input[fourstate-final]="a netlist whose init_done flop has no reset"
target[fourstate-final]="-o build/bmc/final.v fourstate-final"
expected[fourstate-final]='^FOURSTATE FAIL'

input[reset-paths]="a synthesized netlist whose u_band_reset_core flops are reset by rst_band_n"
target[reset-paths]="-o build/bmc/synth.v check-reset-paths"
expected[reset-paths]='^FAIL  band reset +rst_band_n reaches .*u_band_reset_core\.'

input[floorplan]="a global placement with u_acc moved 40 um west"
target[floorplan]="-o build/bmc/place.odb check-floorplan"
expected[floorplan]='^FAIL keep-outs '

input[spares]="a global placement with a spare gate moved into the middle of the channel between the south work banks"
target[spares]="-o build/bmc/place.odb check-floorplan SPARES=1"
expected[spares]='^FAIL spare keep-outs '

input[floorplan-one-pipe]="a one-pipe global placement with u_acc moved 40 um west, off the inner snapshot column"
target[floorplan-one-pipe]="-o build/bmc_one_pipe/place.odb check-floorplan LEVEL=bmc_one_pipe"
expected[floorplan-one-pipe]='^FAIL arrangement '

input[floorplan-90]="a speed-grade global placement with u_acc moved 40 um west"
target[floorplan-90]="-o build/bmc_90/place.odb check-floorplan LEVEL=bmc_90"
expected[floorplan-90]='^FAIL keep-outs '

input[gds-antenna]="a GDS of one inv_1 whose input carries 1 mm of met3 and no driver"
target[gds-antenna]="-o build/bmc/final.gds -o build/bmc/final.def check-gds-antenna"
expected[gds-antenna]='^met3  ratio [0-9]+ against 400 .*u_probe/A \(net probe_net\)'

input[macros]="an ECO database with u_acc moved 40 um west"
target[macros]="-o build/bmc/final.odb -o build/bmc_eco/final.odb check-macros-eco"
expected[macros]='^FAIL  placement +u_acc'

input[floorplan-eco]="the base's final database, whose coefficient pins are on the north edge"
target[floorplan-eco]="-o build/bmc_eco/final.odb -o build/bmc_eco/bmc_eco.pins check-floorplan-eco"
expected[floorplan-eco]='^FAIL pin sides '

# Runs
# The case's make is cleared of the caller's flags and variables, which could
# point it back at the real build folder.
unset MAKEFLAGS MAKEOVERRIDES LEVEL
failed=0
mkdir -p "$work"
for name in "${cases[@]}"; do
    if [ -z "${input[$name]+set}" ]; then
        echo "FAIL  selftest $name  is no case"
        failed=$((failed + 1))
        continue
    fi
    folder=$work/$name
    label=$(printf 'selftest %-16s' "$name")
    start=$SECONDS
    prepare "$folder"

    # Bad input
    # The builder runs outside any condition, which would switch off errexit
    # inside it and hide a failed step.
    set +e
    ( set -e; "bad_${name//-/_}" "$folder" ) > "$folder/bad_input.log" 2>&1
    status=$?
    set -e
    if [ $status -ne 0 ]; then
        echo "FAIL  $label could not build ${input[$name]}, see $folder/bad_input.log"
        failed=$((failed + 1))
        continue
    fi

    # Check
    status=0
    read -ra arguments <<< "${target[$name]}"
    make --no-print-directory -C "$folder" "${arguments[@]}" > "$folder/check.log" 2>&1 || status=$?
    line=$(grep -m 1 -E "${expected[$name]}" "$folder/check.log" || true)

    # Verdict
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "pass  $label fails on ${input[$name]} ($((SECONDS - start)) s)"
        echo "      $line"
    elif [ $status -eq 0 ]; then
        echo "FAIL  $label passes on ${input[$name]}, see $folder/check.log"
        failed=$((failed + 1))
    else
        echo "FAIL  $label stopped without the expected line on ${input[$name]}, see $folder/check.log"
        failed=$((failed + 1))
    fi
done

if [ $failed -eq 0 ]; then
    echo "SELFTEST PASSED: ${#cases[@]} checks fail on their bad inputs, ${SECONDS} s"
    exit 0
fi
echo "SELFTEST FAILED: $failed of ${#cases[@]} checks not seen to fail, ${SECONDS} s"
exit 1
