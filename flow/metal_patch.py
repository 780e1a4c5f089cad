#!/usr/bin/env python3
# ==============================================================================
# metal_patch.py    Spare-cell patch of the metal-only revision
# ==============================================================================

import argparse
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist

KIT_PREFIX    = "sky130_fd_sc_hd__"
SPARE_NAME    = re.compile(r"spare_\d+_(\w+)_\d+$")
CLOCK_CELLS   = re.compile(r"(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp)")
BUFFER_CELLS  = re.compile(r"(buf|dlygate)_\d+$")
# Spare flops are counted at every drive strength, since a base run can
# carry sdfrtp_4 spares in place of sdfrtp_2
FLOP_SPARE    = re.compile(r"sdfrtp_\d+$")
CHANGE_LIMIT  = 20

# A net is matched to the base only when each value occurs in this many
# patterns. Rarer nets are traced further, because a sparse decode can agree
# with an unrelated base net on every pattern that was tried.
MINORITY      = 16

# yosys gate, spare cell and the cell's pin for each gate pin
GATE_CELLS = {
    "$_NOT_":  ("inv_2",   {"A": "A", "Y": "Y"}),
    "$_NAND_": ("nand2_2", {"A": "A", "B": "B", "Y": "Y"}),
    "$_NOR_":  ("nor2_2",  {"A": "A", "B": "B", "Y": "Y"}),
    "$_XOR_":  ("xor2_2",  {"A": "A", "B": "B", "Y": "X"}),
    "$_MUX_":  ("mux2_2",  {"A": "A0", "B": "A1", "S": "S", "Y": "X"}),
    "$_AOI3_": ("a21oi_2", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
    "$_OAI3_": ("o21ai_2", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
}


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
FUNCTION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!&|+*^()']")


def function_tokens(text):
    tokens = []
    for token in FUNCTION_TOKEN.findall(text):
        operand_start = token[0].isalnum() or token[0] in "_(!"
        operand_end = tokens and (tokens[-1][0].isalnum() or tokens[-1][0] == "_" or tokens[-1] == ")")
        if operand_start and operand_end:
            tokens.append("&")
        if token == "'":
            raise PatchError(f"liberty: postfix negation in '{text}' is not read")
        tokens.append(token)
    return tokens


def compile_function(text):
    names = []
    pieces = []
    for token in function_tokens(text):
        if token[0].isalpha() or token[0] == "_":
            if token not in names:
                names.append(token)
            pieces.append(f"v_{token}")
        else:
            pieces.append({"!": "~", "+": "|", "*": "&", "1": "mask", "0": "0"}.get(token, token))
    source = f"lambda mask, {', '.join('v_' + name for name in names)}: ({' '.join(pieces)}) & mask"
    return names, eval(source)


def verilog_function(text, wires):
    pieces = []
    for token in function_tokens(text):
        if token[0].isalpha() or token[0] == "_":
            pieces.append(wires[token])
        else:
            pieces.append({"!": "~", "+": "|", "*": "&", "1": "1'b1", "0": "1'b0"}.get(token, token))
    return " ".join(pieces)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.state_attributes = {}
        self.compiled = {}

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def evaluator(self, pin):
        if pin not in self.compiled:
            self.compiled[pin] = compile_function(self.pins[pin]["function"])
        return self.compiled[pin]


def read_liberty(path):
    with open(path) as reader:
        text = reader.read()
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            stack.append(group)
            argument = argument.strip()
            if group == "cell":
                cell = cells.setdefault(argument.strip('"'), LibertyCell(argument.strip('"')))
            elif cell and len(stack) == 3 and group == "pin":
                pin = cell.pins.setdefault(argument.strip('"'), {})
            elif cell and len(stack) == 3 and group in ("ff", "latch", "statetable"):
                cell.state = group
                cell.state_attributes["names"] = [name.strip().strip('"') for name in argument.split(",")]
        elif close:
            if stack:
                stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None
        elif cell and len(stack) == 3:
            value = value.strip().strip('"')
            if stack[2] == "pin" and pin is not None and attribute in ("direction", "function"):
                pin[attribute] = value
            elif stack[2] in ("ff", "latch"):
                cell.state_attributes[attribute] = value
    if not cells:
        raise PatchError(f"liberty: no cells in {path}")
    return cells


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

CONSTANT = {"0": "const0", "1": "const1"}


def read_netlist(path):
    try:
        modules = netlist.read_verilog(path)
    except netlist.NetlistError as error:
        raise PatchError(f"{path}: {error}")
    if len(modules) != 1:
        raise PatchError(f"{path}: {len(modules)} modules, a flat netlist of one module is expected")
    module = next(iter(modules.values()))
    module.path = path
    return module


# ------------------------------------------------------------------------------
# Simulation model
# ------------------------------------------------------------------------------

class Model:
    """Nets, their drivers and a levelized order of the logic cells."""

    def __init__(self, module, liberty):
        self.path = module.path
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.driver = {}
        self.sources = {}
        self.registers = {}
        self.tie = {}
        self.cells = {}
        self.pin_net = {}
        logic = []
        black_boxes = []

        for bit, direction in module.ports.items():
            if direction == "input":
                net = self.find(bit)
                self.driver[net] = ("port", bit)
                self.sources[net] = (f"port:{bit}", False)

        for name, (cell_type, connections) in module.instances.items():
            pins = {}
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    pins[key] = self.find(bit)
            for key, net in pins.items():
                self.pin_net[(name, key)] = net
            cell = liberty.get(cell_type)
            if cell is None:
                black_boxes.append((name, cell_type, pins))
                continue
            self.cells[name] = (cell_type, pins)
            for pin in cell.outputs():
                if pin not in pins:
                    continue
                net = pins[pin]
                function = cell.pins[pin].get("function")
                if net in self.driver and function in ("0", "1") and self.tie.get(net) == function:
                    continue
                if net in self.driver or net in CONSTANT.values():
                    raise PatchError(f"{self.path}: net {net} is driven by {name}/{pin} and {self.driver.get(net, 'a constant')}")
                self.driver[net] = (name, pin)
                if function in ("0", "1"):
                    self.tie[net] = function
                if cell.state == "ff" and function in cell.state_attributes["names"]:
                    complement = cell.state_attributes["names"].index(function) == 1
                    self.sources[net] = (f"reg:{name}", complement)
                    self.registers[name] = (cell_type, pins)
                elif cell.state or function is None:
                    self.sources[net] = (f"state:{name}/{pin}", False)
                else:
                    logic.append((name, cell, pin))

        for name, cell_type, pins in black_boxes:
            self.cells[name] = (cell_type, pins)
            for key, net in pins.items():
                if net not in self.driver and net not in CONSTANT.values():
                    self.driver[net] = (name, key)
                    self.sources[net] = (f"macro:{name}/{key}", False)

        self.order = self.levelize(logic, liberty)

    def find(self, net):
        parent = self.parent
        root = net
        while root in parent:
            root = parent[root]
        while net in parent and parent[net] != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if right in CONSTANT.values():
            left, right = right, left
        if left in CONSTANT.values() and right in CONSTANT.values():
            raise PatchError(f"{self.path}: constants 0 and 1 tied together")
        self.parent[right] = left

    def levelize(self, logic, liberty):
        steps = []
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, cell, pin in logic:
            names, function = cell.evaluator(pin)
            pins = self.cells[name][1]
            inputs = []
            for input_pin in names:
                if input_pin not in pins:
                    raise PatchError(f"{self.path}: {name} ({cell.name}) leaves input {input_pin} open")
                inputs.append(pins[input_pin])
            step = (function, inputs, pins[pin], name)
            pending = {net for net in inputs if self.driver.get(net, ("",))[0] in self.cells and net not in self.sources}
            if pending:
                waiting[id(step)] = [step, len(pending)]
                for net in pending:
                    users[net].append(id(step))
            else:
                ready.append(step)
        while ready:
            step = ready.pop()
            steps.append(step)
            for user in users.pop(step[2], []):
                entry = waiting[user]
                entry[1] -= 1
                if entry[1] == 0:
                    ready.append(entry[0])
                    del waiting[user]
        if waiting:
            stuck = sorted(entry[0][3] for entry in waiting.values())[:5]
            raise PatchError(f"{self.path}: {len(waiting)} cells on combinational loops, e.g. {stuck}")
        return steps

    def undriven(self):
        used = {net for _, inputs, _, _ in self.order for net in inputs}
        used |= {pins["D"] for _, pins in self.registers.values() if "D" in pins}
        return sorted(net for net in used if net not in self.driver and net not in CONSTANT.values())

    def simulate(self, stimulus, keys=None):
        mask = stimulus.mask
        values = {"const0": 0, "const1": mask}
        for net in self.undriven():
            values[net] = 0
        for net, (key, complement) in self.sources.items():
            if keys and key.startswith("reg:"):
                key = keys[key[4:]]
            value = stimulus.value(key)
            values[net] = value ^ mask if complement else value
        for function, inputs, output, _ in self.order:
            values[output] = function(mask, *[values[net] for net in inputs])
        return values

    def register_d(self, register):
        pins = self.registers[register][1]
        if "D" not in pins:
            raise PatchError(f"{self.path}: register {register} has no D pin")
        return pins["D"]


# ------------------------------------------------------------------------------
# Random patterns
# ------------------------------------------------------------------------------

class Stimulus:
    """Values shared by both netlists, keyed by port, register and macro pin.

    Half of the blocks are uniform. The rest are sparse, dense, or give each
    variable a bias of its own, so that wide decodes such as an address
    compare against a constant are hit more than a few times."""

    BLOCK = 512

    def __init__(self, seed, patterns):
        self.seed = seed
        self.blocks = max(patterns // self.BLOCK, 8)
        self.width = self.blocks * self.BLOCK
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=16).digest()
        generator = random.Random(int.from_bytes(digest, "big"))
        value = 0
        for block in range(self.blocks):
            share = block * 8 // self.blocks
            if share < 4:
                depth, dense = 0, False
            elif share == 4:
                depth, dense = 4, False
            elif share == 5:
                depth, dense = 4, True
            else:
                depth, dense = generator.choice([1, 2, 3, 4]), generator.random() < 0.5
            word = generator.getrandbits(self.BLOCK)
            for _ in range(depth):
                other = generator.getrandbits(self.BLOCK)
                word = word | other if dense else word & other
            value |= word << (block * self.BLOCK)
        self.cache[key] = value
        return value

    def varied(self, value):
        ones = value.bit_count()
        return MINORITY <= ones <= self.width - MINORITY


# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

def match_registers(base, patched, stimulus):
    """Base register of each patched one, by name and then by D function.

    Synthesis does not name the bits of a multi-dimensional array alike from
    run to run. A register whose D differs under its own name is therefore
    paired with the one free base register of equal D, and the pairing is
    repeated until it settles, since each pass can settle the next stage."""
    values_base = base.simulate(stimulus)
    base_d = {register: values_base[base.register_d(register)] for register in base.registers}
    pairs = {register: register for register in patched.registers if register in base.registers}
    for _ in range(64):
        values = patched.simulate(stimulus, register_keys(patched, pairs))
        patched_d = {register: values[patched.register_d(register)] for register in patched.registers}
        settled = {register for register, partner in pairs.items() if patched_d[register] == base_d[partner]}
        taken = {pairs[register] for register in settled}
        free = defaultdict(list)
        for register, value in base_d.items():
            if register not in taken:
                free[value].append(register)
        claims = defaultdict(list)
        for register in sorted(set(patched.registers) - settled):
            options = free.get(patched_d[register], [])
            if len(options) == 1 and pairs.get(register) != options[0]:
                claims[options[0]].append(register)
        claims = {partner: claimants[0] for partner, claimants in claims.items() if len(claimants) == 1}
        if not claims:
            break
        owners = {partner: register for register, partner in pairs.items()}
        for partner, register in claims.items():
            if partner in owners:
                del pairs[owners[partner]]
            pairs[register] = partner
    return pairs


def register_keys(patched, pairs):
    return {register: f"reg:{pairs[register]}" if register in pairs else f"new:{register}"
            for register in patched.registers}


def register_domain(model, liberty, register):
    cell_type, pins = model.registers[register]
    cell = liberty[cell_type]
    attributes = cell.state_attributes
    reset_pin = None
    reset_value = None
    for attribute, value in (("clear", 0), ("preset", 1)):
        if attribute in attributes:
            reset_pin = re.sub(r"[!() ]", "", attributes[attribute])
            reset_value = value
    clock_pin = re.sub(r"[!() ]", "", attributes.get("clocked_on", "CLK"))
    clocks = trace_ports(model, liberty, pins.get(clock_pin), "clk", through_flops=False)
    resets = trace_ports(model, liberty, pins.get(reset_pin), "rst", through_flops=True) if reset_pin else []
    return clocks, resets, reset_value


def trace_ports(model, liberty, net, prefix, through_flops):
    found = set()
    seen = set()
    pending = [net] if net else []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name == "port":
            if pin.startswith(prefix):
                found.add(pin)
            continue
        cell_type, pins = model.cells[name]
        cell = liberty.get(cell_type)
        if cell is None:
            continue
        if cell.state == "ff":
            if not through_flops:
                continue
            attributes = cell.state_attributes
            inputs = [re.sub(r"[!() ]", "", attributes[key]) for key in ("clear", "preset") if key in attributes]
        else:
            inputs = cell.inputs()
        pending.extend(pins[input_pin] for input_pin in inputs if input_pin in pins)
    return sorted(found)


# ------------------------------------------------------------------------------
# Cut points
# ------------------------------------------------------------------------------

def base_candidates(base, values_base, stimulus):
    candidates = {}
    for net, value in values_base.items():
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or SPARE_NAME.search(driver[0]) or not stimulus.varied(value):
            continue
        name, pin = driver
        cell_type = base.cells[name][0]
        # A register's output comes first: a rarely enabled register's next
        # state agrees with its output on almost every pattern, and trial
        # M00 cut the ID read at such a multiplexer, which equivalence failed
        rank = (-1 if name in base.registers else 2 if CLOCK_CELLS.search(cell_type) else 1 if BUFFER_CELLS.search(cell_type) else 0, name)
        reference = f"{name}/{pin}"
        current = candidates.get(value)
        if current is None or rank < current[0]:
            candidates[value] = (rank, reference)
    return candidates


def find_cone(patched, liberty, values_patched, candidates, stimulus, targets, new_registers):
    """Walk back from the targets' D nets to nets the base already carries."""
    mask = stimulus.mask
    cuts = {}
    cone = []
    seen = set()
    pending = [patched.register_d(register) for register in targets]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in CONSTANT.values():
            cuts[net] = ("const:" + net[-1], False)
            continue
        source = patched.sources.get(net)
        if source and source[0].startswith("reg:") and source[0][4:] in new_registers:
            cuts[net] = (source[0], source[1])
            continue
        value = values_patched.get(net, 0)
        if stimulus.varied(value):
            if value in candidates:
                cuts[net] = ("base:" + candidates[value][1], False)
                continue
            if value ^ mask in candidates:
                cuts[net] = ("base:" + candidates[value ^ mask][1], True)
                continue
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port" or source:
            label = driver[1] if driver and driver[0] == "port" else source[0] if source else net
            raise PatchError(f"cone: {label} (net {net}) has no equal in the base netlist")
        name, pin = driver
        cell_type, pins = patched.cells[name]
        cell = liberty[cell_type]
        names, _ = cell.evaluator(pin)
        cone.append((name, cell, pin, {input_pin: pins[input_pin] for input_pin in names}, net))
        pending.extend(pins[input_pin] for input_pin in names)
    return cuts, cone


# ------------------------------------------------------------------------------
# Mapping onto spare cell types
# ------------------------------------------------------------------------------

def cone_verilog(cuts, cone, outputs):
    references = sorted({reference for reference, _ in cuts.values() if not reference.startswith("const:")})
    inputs = {reference: f"i{index}" for index, reference in enumerate(references)}
    wires = {}
    lines = []
    for index, net in enumerate(sorted(set(cuts) | {net for *_, net in cone})):
        wires[net] = f"w{index}"
    for net, (reference, complement) in sorted(cuts.items()):
        if reference.startswith("const:"):
            lines.append(f"  assign {wires[net]} = 1'b{reference[6:]};")
        else:
            lines.append(f"  assign {wires[net]} = {'~' if complement else ''}{inputs[reference]};")
    for name, cell, pin, pins, net in cone:
        expression = verilog_function(cell.pins[pin]["function"], {key: wires[value] for key, value in pins.items()})
        lines.append(f"  assign {wires[net]} = {expression};")
    ports = [f"input {name}" for name in inputs.values()] + [f"output o{index}" for index in range(len(outputs))]
    for index, net in enumerate(outputs):
        lines.append(f"  assign o{index} = {wires[net]};")
    declarations = [f"  wire {wire};" for wire in wires.values()]
    text = "module cone (" + ", ".join(ports) + ");\n" + "\n".join(declarations + lines) + "\nendmodule\n"
    return text, inputs


# Mappings tried on the cone, the smallest is kept
GATE_TYPES = "NAND,NOR,XOR,MUX,AOI3,OAI3"
MAPPINGS = {
    "single":  f"abc -g {GATE_TYPES}",
    "double":  f"abc -g {GATE_TYPES}; opt_clean; abc -g {GATE_TYPES}",
    "reduced": f"freduce; opt_clean; abc -g {GATE_TYPES}",
}


def map_cone(verilog, folder, yosys):
    source = os.path.join(folder, "cone.v")
    with open(source, "w") as writer:
        writer.write(verilog)
    results = {}
    for label, mapping in MAPPINGS.items():
        target = os.path.join(folder, f"cone_{label}.json")
        script = (f"read_verilog {source}; hierarchy -top cone; proc; opt; techmap; opt -fast; "
                  f"{mapping}; opt_clean -purge; write_json {target}")
        run = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            raise PatchError(f"yosys ({label}): {run.stderr.strip() or run.stdout.strip()}")
        with open(target) as reader:
            module = json.load(reader)["modules"]["cone"]
        for cell in module["cells"].values():
            if cell["type"] not in GATE_CELLS:
                raise PatchError(f"yosys ({label}): gate {cell['type']} has no spare cell type")
        results[label] = module
    label = min(results, key=lambda key: len(results[key]["cells"]))
    return label, results[label], {key: len(module["cells"]) for key, module in results.items()}


def module_gates(module, inputs, outputs):
    names = {}
    for reference, port in inputs.items():
        names[module["ports"][port]["bits"][0]] = reference
    gates = []
    for index, (_, cell) in enumerate(sorted(module["cells"].items())):
        spare, pin_map = GATE_CELLS[cell["type"]]
        bit = cell["connections"]["Y"][0]
        names[bit] = f"new:n{index}"
    for index, (_, cell) in enumerate(sorted(module["cells"].items())):
        spare, pin_map = GATE_CELLS[cell["type"]]
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            pins[pin_map[pin]] = f"const:{bit}" if isinstance(bit, str) else names[bit]
        gates.append({"name": f"g{index}", "cell": spare, "pins": pins})
    references = []
    for index in range(len(outputs)):
        bit = module["ports"][f"o{index}"]["bits"][0]
        references.append(f"const:{bit}" if isinstance(bit, str) else names[bit])
    return gates, references


# ------------------------------------------------------------------------------
# Patch evaluation
# ------------------------------------------------------------------------------

class PatchValues:
    """Values of patch references over the base, its new registers and gates."""

    def __init__(self, base, values_base, stimulus, keys):
        self.base = base
        self.values_base = values_base
        self.stimulus = stimulus
        self.keys = keys
        self.gates = {}

    def __call__(self, reference):
        kind, _, name = reference.partition(":")
        if kind == "const" and name in ("0", "1"):
            return self.stimulus.mask if name == "1" else 0
        if kind == "reg":
            if not self.keys.get(name, "").startswith("new:"):
                raise PatchError(f"patch: {reference} is not a new register")
            return self.stimulus.value(self.keys[name])
        if kind == "new":
            return self.gates.get(reference)
        if kind == "base":
            instance, _, pin = name.rpartition("/")
            net = self.base.pin_net.get((instance, pin))
            if net is None or self.base.driver.get(net) != (instance, pin):
                raise PatchError(f"patch: {reference} is not a driver pin of the base")
            return self.values_base[net]
        raise PatchError(f"patch: reference {reference} is not understood")

    def evaluate(self, gates, liberty):
        self.gates = {}
        pending = list(gates)
        while pending:
            waiting = []
            for gate in pending:
                cell = liberty.get(KIT_PREFIX + gate["cell"])
                if cell is None or len(cell.outputs()) != 1:
                    raise PatchError(f"patch: gate {gate['name']} has unknown cell {gate['cell']}")
                output = cell.outputs()[0]
                names, function = cell.evaluator(output)
                missing = [pin for pin in names + [output] if pin not in gate["pins"]]
                if missing:
                    raise PatchError(f"patch: gate {gate['name']} leaves pins {missing} open")
                arguments = [self(gate["pins"][pin]) for pin in names]
                if any(argument is None for argument in arguments):
                    waiting.append(gate)
                    continue
                target = gate["pins"][output]
                if not target.startswith("new:") or target in self.gates:
                    raise PatchError(f"patch: gate {gate['name']} drives {target}, which is no free new net")
                self.gates[target] = function(self.stimulus.mask, *arguments)
            if len(waiting) == len(pending):
                raise PatchError(f"patch: gates {[gate['name'] for gate in waiting]} are on a loop or read undriven nets")
            pending = waiting


def sweep_gates(gates, references, liberty, values, candidates):
    """Drop gates whose output the base already carries, then unused gates."""
    values.evaluate(gates, liberty)
    replaced = {}
    for target, value in values.gates.items():
        if values.stimulus.varied(value) and value in candidates:
            replaced[target] = "base:" + candidates[value][1]
    gates = [{"name": gate["name"], "cell": gate["cell"],
              "pins": {pin: replaced.get(reference, reference) for pin, reference in gate["pins"].items()}}
             for gate in gates if output_reference(gate, liberty) not in replaced]
    references = [replaced.get(reference, reference) for reference in references]
    while True:
        used = set(references)
        for gate in gates:
            used.update(reference for reference in gate["pins"].values() if reference != output_reference(gate, liberty))
        kept = [gate for gate in gates if output_reference(gate, liberty) in used]
        if len(kept) == len(gates):
            break
        gates = kept
    renamed = {output_reference(gate, liberty): f"new:n{index}" for index, gate in enumerate(gates)}
    gates = [{"name": f"g{index}", "cell": gate["cell"],
              "pins": {pin: renamed.get(reference, reference) for pin, reference in gate["pins"].items()}}
             for index, gate in enumerate(gates)]
    return gates, [renamed.get(reference, reference) for reference in references], len(replaced)


def output_reference(gate, liberty):
    return gate["pins"][liberty[KIT_PREFIX + gate["cell"]].outputs()[0]]


def check_patch(patch, base, patched, liberty, stimulus, keys):
    """Failures of the patch applied to the base, against the patched netlist."""
    values = PatchValues(base, base.simulate(stimulus), stimulus, keys)
    values_patched = patched.simulate(stimulus, keys)
    values.evaluate(patch["gates"], liberty)
    for entry in patch["changed"]:
        if entry["instance_in_base"] not in base.registers:
            raise PatchError(f"check: {entry['instance_in_base']} is not a register of the base")
    failures = []
    for entry in patch["changed"] + patch["new"]:
        value = values(entry["d"])
        expected = values_patched[patched.register_d(entry["register"])]
        if value is None or value != expected:
            failures.append((entry["register"], (expected ^ (value or 0)).bit_count()))
    return failures


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_report(path, lines):
    if not path:
        return
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as writer:
        writer.write("\n".join(lines) + "\n")


def spare_counts(base):
    counts = Counter()
    for name, (cell_type, _) in base.cells.items():
        match = SPARE_NAME.search(name)
        if match:
            cell = cell_type.removeprefix(KIT_PREFIX)
            counts["sdfrtp" if FLOP_SPARE.match(cell) else cell] += 1
    return counts


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare-cell patch of the metal-only revision")
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--check", metavar="PATCH", help="check a written patch instead of making one")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--yosys", default=shutil.which("yosys") or "yosys")
    parser.add_argument("--keep", metavar="FOLDER", help="keep the cone and its mappings in this folder")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.out:
        parser.error("--out is needed unless --check is given")

    start = time.monotonic()
    lines = []
    errors = []

    def note(text):
        lines.append(text)
        print(text)

    try:
        liberty = read_liberty(arguments.liberty)
        base = Model(read_netlist(arguments.base), liberty)
        base_synth = Model(read_netlist(arguments.base_synth), liberty)
        patched = Model(read_netlist(arguments.patched), liberty)
        note(f"base          {arguments.base}: {len(base.cells)} cells, {len(base.registers)} registers")
        note(f"base synth    {arguments.base_synth}: {len(base_synth.cells)} cells, {len(base_synth.registers)} registers")
        note(f"patched       {arguments.patched}: {len(patched.cells)} cells, {len(patched.registers)} registers")
        for label, model in (("base", base), ("base synth", base_synth), ("patched", patched)):
            undriven = model.undriven()
            if undriven:
                note(f"warning: {label} has {len(undriven)} undriven nets read by logic, held at 0 ({undriven[:3]})")

        # Register pairs
        pairs = match_registers(base_synth, patched, Stimulus(arguments.seed, 2048))
        keys = register_keys(patched, pairs)
        renamed = sorted(register for register, partner in pairs.items() if register != partner)
        note(f"pairs         {len(pairs)} registers paired with the base, {len(renamed)} of them under another name")

        if arguments.check:
            with open(arguments.check) as reader:
                patch = json.load(reader)
            failures = check_patch(patch, base, patched, liberty, Stimulus(arguments.seed + 1000, arguments.patterns), keys)
            for register, count in failures:
                errors.append(f"check: D of {register} differs from the patched netlist in {count} patterns")
            if not failures:
                note(f"check         {arguments.check}: every D equals the patched netlist's")
            return finish(errors, lines, note, arguments, start)

        # Signatures
        stimulus = Stimulus(arguments.seed, arguments.patterns)
        values_base = base.simulate(stimulus)
        values_synth = base_synth.simulate(stimulus)
        values_patched = patched.simulate(stimulus, keys)
        note(f"patterns      {stimulus.width} (seed {arguments.seed})")

        # Base synthesis against the routed base
        drift = [register for register in sorted(base_synth.registers)
                 if register in base.registers
                 and values_synth[base_synth.register_d(register)] != values_base[base.register_d(register)]]
        missing = sorted(set(base_synth.registers) - set(base.registers))
        note(f"base          {len(drift)} registers whose D differs between the base synthesis and the routed base")
        if drift:
            errors.append(f"base: D differs between synthesis and routed netlist for {drift[:10]}")
        if missing:
            errors.append(f"base: registers of the synthesis missing in the routed netlist: {missing[:10]}")

        # Changed and new registers
        changed = []
        for register, partner in sorted(pairs.items()):
            difference = values_synth[base_synth.register_d(partner)] ^ values_patched[patched.register_d(register)]
            if difference:
                changed.append((register, difference.bit_count()))
        for register, partner in sorted(pairs.items()):
            before = register_domain(base_synth, liberty, partner)
            after = register_domain(patched, liberty, register)
            if before != after:
                errors.append(f"changes: {register} goes from clock, reset and value {before} to {after}, "
                              f"which wiring cannot change")
        new = sorted(set(patched.registers) - set(pairs))
        removed = sorted(set(base_synth.registers) - set(pairs.values()))
        if len(changed) + len(new) > CHANGE_LIMIT:
            names = [register for register, _ in changed] + new
            raise PatchError(f"changes: {len(names)} registers differ, more than {CHANGE_LIMIT}: {names}")
        if not changed and not new:
            raise PatchError("changes: no register differs between the base and the patched synthesis")
        if removed:
            note(f"note: registers only in the base synthesis: {removed}")
        note("")
        note("Changed registers                                     patterns differing")
        for register, count in changed:
            partner = "" if pairs[register] == register else f"  (base {pairs[register]})"
            note(f"  {register:<52}{count:>8}{partner}")

        new_entries = []
        note("")
        note("New registers                                         clock      reset   value")
        for register in new:
            clocks, resets, reset_value = register_domain(patched, liberty, register)
            clock = clocks[0] if len(clocks) == 1 else None
            reset = resets[0].removeprefix("rst_").removesuffix("_n") if len(resets) == 1 else None
            if clock is None:
                errors.append(f"new: {register} reaches clock ports {clocks or 'none'}, one is needed")
            if reset_value is None:
                errors.append(f"new: {register} has no reset ({patched.registers[register][0]}), "
                              f"its spare sdfrtp resets to 0")
            elif reset_value == 1:
                errors.append(f"new: {register} resets to 1, its spare sdfrtp resets to 0")
            elif reset is None:
                errors.append(f"new: {register} reaches reset ports {resets or 'none'}, one is needed")
            note(f"  {register:<52}{clock or 'none':<11}{reset or 'none':<8}{'none' if reset_value is None else reset_value}")
            new_entries.append({"register": register, "clock": clock, "reset": reset, "reset_value": reset_value})

        # Cone and cut points
        targets = [register for register, _ in changed] + new
        candidates = base_candidates(base, values_base, stimulus)
        cuts, cone = find_cone(patched, liberty, values_patched, candidates, stimulus, targets, set(new))
        note("")
        note(f"Cone          {len(cone)} cells of the patched netlist between {len(cuts)} cut nets and {len(targets)} D inputs")
        note("Cut points    (patched net, base reference)")
        for net, (reference, complement) in sorted(cuts.items(), key=lambda item: item[1]):
            note(f"  {net:<52}{'~' if complement else ' '}{reference}")

        # Mapping
        outputs = [patched.register_d(register) for register in targets]
        verilog, inputs = cone_verilog(cuts, cone, outputs)
        if arguments.keep:
            os.makedirs(arguments.keep, exist_ok=True)
            label, module, tried = map_cone(verilog, arguments.keep, arguments.yosys)
        else:
            with tempfile.TemporaryDirectory() as folder:
                label, module, tried = map_cone(verilog, folder, arguments.yosys)
        gates, references = module_gates(module, inputs, outputs)
        mapped = len(gates)
        values = PatchValues(base, values_base, stimulus, keys)
        gates, references, replaced = sweep_gates(gates, references, liberty, values, candidates)
        for entry, reference in zip(new_entries, references[len(changed):]):
            entry["d"] = reference
        patch = {
            "changed": [{"register": register, "instance_in_base": pairs[register], "d": reference}
                        for (register, _), reference in zip(changed, references)],
            "new": [{key: entry[key] for key in ("register", "d", "clock", "reset", "reset_value")}
                    for entry in new_entries],
            "gates": gates,
        }
        used = Counter(gate["cell"] for gate in gates)
        if new:
            used["sdfrtp"] += len(new)
        available = spare_counts(base)
        note("")
        note(f"Gates         {len(gates)}, of {mapped} by '{label}' (tried {', '.join(f'{key} {value}' for key, value in tried.items())}), "
             f"after {replaced} outputs were found in the base")
        note("  cell        used  spare")
        for cell in sorted(used):
            note(f"  {cell:<12}{used[cell]:>4}  {available.get(cell, 0):>5}")
            if available and used[cell] > available.get(cell, 0):
                errors.append(f"spares: {used[cell]} {cell} needed, the base carries {available.get(cell, 0)}")
        if not available:
            note("note: the base netlist carries no spare cells, so their supply was not checked")
        constants = sorted({reference for gate in gates for reference in gate["pins"].values() if reference.startswith("const:")})
        if constants:
            note(f"note: gate inputs tied to {constants}")
        note("D inputs")
        for entry in patch["changed"] + patch["new"]:
            note(f"  {entry['register']:<52}{entry['d']}")

        # Check on fresh patterns
        failures = check_patch(patch, base, patched, liberty, Stimulus(arguments.seed + 1000, arguments.patterns), keys)
        for register, count in failures:
            errors.append(f"check: D of {register} differs from the patched netlist in {count} patterns")
        note("")
        note(f"Check         {'failed' if failures else 'every D equals the patched netlist (seed ' + str(arguments.seed + 1000) + ')'}")

        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as writer:
            json.dump(patch, writer, indent=2)
            writer.write("\n")
    except PatchError as error:
        errors.append(str(error))
    return finish(errors, lines, note, arguments, start)


def finish(errors, lines, note, arguments, start):
    note("")
    for error in errors:
        note(f"error: {error}")
    note(f"Run time      {time.monotonic() - start:.1f} s")
    note("METAL PATCH " + ("FAILED" if errors else "PASSED"))
    write_report(arguments.report, lines)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
