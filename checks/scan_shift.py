#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chain trace and shift simulation of a netlist
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LEF = f"{KIT}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
CELL_MODELS = [f"{KIT}/sky130_fd_sc_hd/verilog/primitives.v", f"{KIT}/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SRAM_LEFS = [f"{KIT}/sky130_sram_macros/lef/{sram}.lef" for sram in SRAMS]
SRAM_MODELS = [f"tb/models/{sram}.v" for sram in SRAMS] + ["tb/models/sram_1rw1r_model.v"]

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w+$")
LATCH = re.compile(r"sky130_fd_sc_hd__dlx\w+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")

CLOCKS = ["clk_band"] + ["clk_core"] * 7


def report(ok, item, text):
    print(f"{'pass' if ok else 'FAIL'}  {item:<10} {text}")
    return ok


class Design:

    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.sources = {}
        for target, source in module.assigns:
            self.add_driver(target, ("assign", source))
        for name, (cell, pins) in module.instances.items():
            if cell not in directions:
                raise netlist.NetlistError(f"cell {cell} of {name} is in no LEF")
            for pin, bits in pins.items():
                direction = directions[cell].get(pin) or next(
                    (value for key, value in directions[cell].items() if key.startswith(pin + "[")), None)
                if direction is None:
                    raise netlist.NetlistError(f"{name} ({cell}) has no pin {pin}")
                if direction == "output":
                    for bit in bits:
                        self.add_driver(bit, (name, pin))
        for bit, direction in module.ports.items():
            if direction == "input":
                self.add_driver(bit, ("port", bit))

    def add_driver(self, bit, driver):
        if bit in self.drivers:
            raise netlist.NetlistError(f"net {bit} has two drivers")
        self.drivers[bit] = driver

    def pin(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise netlist.NetlistError(f"{instance}/{pin} is not connected to one net")
        return bits[0]

    def clock_source(self, bit):
        cache = self.sources
        path = []
        while bit not in cache:
            path.append(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                cache[bit] = f"undriven net {bit}"
                break
            if driver[0] == "port":
                cache[bit] = bit
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = self.module.instances[driver[0]][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                bit = self.pin(driver[0], "A")
            elif CLOCK_GATE.match(cell):
                bit = self.pin(driver[0], "CLK")
            else:
                cache[bit] = f"{driver[0]} ({cell})"
                break
            if len(path) > 1000:
                cache[bit] = "a loop"
        for step in path:
            cache[step] = cache[bit]
        return cache[bit]

    def trace(self, chain):
        """The flops from scan_in to scan_out, first flop first, and whether the chain inverts."""
        bit = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        flops = []
        inverted = False
        seen = set()
        while True:
            if bit in seen:
                raise netlist.NetlistError(f"the path loops at net {bit}")
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                raise netlist.NetlistError(f"net {bit} is undriven")
            if driver[0] == "port":
                if bit != start:
                    raise netlist.NetlistError(f"the chain starts at port {bit}")
                return list(reversed(flops)), inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin = driver
            cell = self.module.instances[instance][0]
            if SCAN_FLOP.match(cell):
                flops.append(instance)
                inverted ^= pin == "Q_N"
                bit = self.pin(instance, "SCD")
            elif BUFFER.match(cell):
                bit = self.pin(instance, "A")
            elif INVERTER.match(cell):
                inverted = not inverted
                bit = self.pin(instance, "A")
            elif LATCH.match(cell):
                inverted ^= pin == "Q_N"
                bit = self.pin(instance, "D")
            else:
                raise netlist.NetlistError(f"{instance} ({cell}) drives net {bit} in the chain")


def simulate(netlist_path, lengths, inversions, out, seed, timeout):
    binary = os.path.join(out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", binary,
                       "-s", "scan_shift_tb", "checks/scan_shift_tb.sv", netlist_path]
    for library in CELL_MODELS + SRAM_MODELS:
        compile_command += ["-l", library]
    run_command = ["vvp", "-n", binary, f"+seed={seed}"]
    run_command += [f"+length{c}={length}" for c, length in enumerate(lengths)]
    run_command += [f"+invert{c}={int(inverted)}" for c, inverted in enumerate(inversions)]
    log_path = os.path.join(out, "scan_shift.log")
    with open(log_path, "w") as log:
        for command in (compile_command, run_command):
            log.write(" ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout)
            log.write(result.stdout)
            if result.returncode != 0:
                return None, f"{command[0]} stopped with code {result.returncode} (see {log_path})"
    return result.stdout, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--order", help="chain order written by the stitching stage, to compare")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Netlist
    try:
        module = netlist.read_verilog(arguments.netlist)["bmc"]
        design = Design(module, netlist.read_lef_directions([CELL_LEF] + SRAM_LEFS))
    except (OSError, KeyError, netlist.NetlistError) as error:
        report(False, "netlist", f"{arguments.netlist}: {error}")
        return 1
    passed = True

    # Chains from the netlist
    lengths = []
    inversions = []
    on_chains = set()
    with open(os.path.join(arguments.out, "chains.txt"), "w") as listing:
        for chain, clock in enumerate(CLOCKS):
            try:
                flops, inverted = design.trace(chain)
            except netlist.NetlistError as error:
                passed &= report(False, f"chain {chain}", f"scan_out[{chain}] does not trace back to scan_in[{chain}]: {error}")
                lengths.append(0)
                inversions.append(False)
                continue
            clocks = {}
            for flop in flops:
                source = design.clock_source(design.pin(flop, "CLK"))
                clocks[source] = clocks.get(source, 0) + 1
            strays = {source: count for source, count in clocks.items() if source != clock}
            doubled = on_chains.intersection(flops)
            on_chains.update(flops)
            lengths.append(len(flops))
            inversions.append(inverted)
            text = f"{len(flops)} flops from scan_in[{chain}] to scan_out[{chain}], {clocks.get(clock, 0)} on {clock}"
            if inverted:
                text += ", inverting"
            if strays:
                text += ", " + ", ".join(f"{count} on {source}" for source, count in strays.items())
            if doubled:
                text += f", {len(doubled)} also on an earlier chain"
            passed &= report(bool(flops) and not strays and not doubled, f"chain {chain}", text)
            listing.write(f"chain {chain} {clock} {len(flops)}\n")
            listing.writelines(f"  {flop}\n" for flop in flops)

    # Agreement with the stitching stage's order
    if arguments.order:
        stitched = {}
        try:
            with open(arguments.order) as handle:
                for line in handle:
                    if line.strip():
                        chain, flop = line.split()
                        stitched.setdefault(int(chain), []).append(flop.replace("\\", ""))
        except (OSError, ValueError) as error:
            passed &= report(False, "order", f"{arguments.order}: {error}")
        else:
            traced = {}
            with open(os.path.join(arguments.out, "chains.txt")) as handle:
                for line in handle:
                    if line.startswith("chain"):
                        chain = int(line.split()[1])
                        traced[chain] = []
                    else:
                        traced[chain].append(line.strip())
            differ = [str(chain) for chain in range(len(CLOCKS)) if stitched.get(chain) != traced.get(chain)]
            passed &= report(not differ, "order", f"{arguments.order} lists "
                             + ", ".join(str(len(stitched.get(chain, []))) for chain in range(len(CLOCKS)))
                             + " flops" + (f", differing from the netlist on chains {', '.join(differ)}" if differ else
                                           ", in the netlist's order"))

    # Every flop on a chain
    scan_flops = {name for name, (cell, pins) in module.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = {name for name, (cell, pins) in module.instances.items()
                   if PLAIN_FLOP.match(cell) and not SCAN_FLOP.match(cell)}
    off_chains = sorted(scan_flops - on_chains)
    text = f"{len(scan_flops)} scan flops, {len(on_chains)} on the chains, {len(plain_flops)} plain flops"
    if off_chains:
        text += f"; off the chains: {', '.join(off_chains[:3])}" + (" ..." if len(off_chains) > 3 else "")
    passed &= report(not off_chains and not plain_flops and scan_flops == on_chains, "coverage", text)

    # Shift simulation
    if not all(lengths):
        report(False, "shift", "not simulated, since a chain did not trace")
        return 1
    try:
        output, log_path = simulate(arguments.netlist, lengths, inversions, arguments.out, arguments.seed,
                                    arguments.timeout)
    except subprocess.TimeoutExpired:
        report(False, "shift", f"the simulation ran past {arguments.timeout} s")
        return 1
    if output is None:
        report(False, "shift", log_path)
        return 1
    results = {int(c): text for c, text in re.findall(r"^chain (\d+): (.*)$", output, re.M)}
    for chain in range(len(CLOCKS)):
        counts = re.fullmatch(r"length \d+, (\d+) bits compared, (\d+) wrong, (\d+) unknown", results.get(chain, ""))
        if not counts:
            passed &= report(False, f"shift {chain}", f"no result in {log_path}")
        else:
            compared, wrong, unknown = map(int, counts.groups())
            passed &= report(compared > 0 and wrong == 0 and unknown == 0, f"shift {chain}", results[chain])
    if not re.search(r"^SCAN SHIFT (PASS|FAIL)", output, re.M):
        passed &= report(False, "shift", f"the bench gave no verdict (see {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
