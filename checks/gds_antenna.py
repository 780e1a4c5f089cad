# ==============================================================================
# gds_antenna.py    Antenna ratios of a GDS, macros included
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Layers of sky130A as (number, datatype): drawing, pin and label of each
# conductor, and the technology LEF's thickness and side-area ratio against
# diffusion area (ANTENNADIFFSIDEAREARATIO PWL)
DIFF, POLY, LICON = (65, 20), (66, 20), (66, 44)
LI_RATIO    = [(0, 75), (0.0125, 75), (0.0225, 85.125), (22.5, 10200)]
METAL_RATIO = [(0, 400), (0.0125, 400), (0.0225, 2609), (22.5, 11600)]
CONDUCTORS = [
    ("li1",  (67, 20), (67, 16), (67, 5), 0.1,  LI_RATIO),
    ("mcon", (67, 44), None,     None,    None, None),
    ("met1", (68, 20), (68, 16), (68, 5), 0.35, METAL_RATIO),
    ("via",  (68, 44), None,     None,    None, None),
    ("met2", (69, 20), (69, 16), (69, 5), 0.35, METAL_RATIO),
    ("via2", (69, 44), None,     None,    None, None),
    ("met3", (70, 20), (70, 16), (70, 5), 0.8,  METAL_RATIO),
    ("via3", (70, 44), None,     None,    None, None),
    ("met4", (71, 20), (71, 16), (71, 5), 0.8,  METAL_RATIO),
]


def pwl(table, x):
    if x <= table[0][0]:
        return table[0][1]
    for (x0, y0), (x1, y1) in zip(table, table[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return table[-1][1]


# ------------------------------------------------------------------------------
# Placement of the DEF, to name what the GDS holds
# ------------------------------------------------------------------------------

def read_lef_cells(paths):
    sizes, inputs = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if re.search(r"DIRECTION\s+INPUT", pin_body) and not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    pins.add(pin)
            inputs[name] = pins
    return sizes, inputs


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[(master, int(x), int(y))] = name.replace("\\", "")
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0]):
            nets[(inst.replace("\\", ""), pin.replace("\\", ""))] = net
    return units, places, nets


# ------------------------------------------------------------------------------
# Partial nets of each conductor
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", default="li1,met1,met2,met3,met4")
    args = parser.parse_args()

    sizes, inputs = read_lef_cells(args.lef)
    units, places, def_nets = read_def(args.def_file)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"gds antenna: {args.gds}, top cell {top.name}", flush=True)

    def layer(number):
        found = layout.find_layer(*number)
        return found if found is not None else layout.layer(*number)

    violations = []
    checked = 0
    empty = []
    wanted = args.layers.split(",")
    for stage, (name, _, _, _, thickness, table) in enumerate(CONDUCTORS):
        if thickness is None or name not in wanted:
            continue
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = args.threads
        diff = l2n.make_layer(layer(DIFF), "diff")
        poly = l2n.make_layer(layer(POLY), "poly")
        licon = l2n.make_layer(layer(LICON), "licon")
        gate = poly & diff
        source_drain = diff - poly
        l2n.register(gate, "gate")
        l2n.register(source_drain, "sd")
        l2n.connect(gate)
        l2n.connect(poly)
        l2n.connect(source_drain)
        l2n.connect(licon)
        l2n.connect(gate, poly)
        l2n.connect(poly, licon)
        l2n.connect(source_drain, licon)

        # Conductors up to this one, pins merged with the drawing
        below = licon
        for other, drawing, pin, label, _, _ in CONDUCTORS[:stage + 1]:
            shapes = l2n.make_layer(layer(drawing), other)
            if pin is not None:
                shapes = shapes + l2n.make_layer(layer(pin), other + "_pin")
                l2n.register(shapes, other + "_all")
            l2n.connect(shapes)
            l2n.connect(below, shapes)
            if label is not None:
                texts = l2n.make_text_layer(layer(label), other + "_label")
                l2n.connect(shapes, texts)
            below = shapes
        conductor = below

        l2n.extract_netlist()
        expression = (
            "var g = area; var s = perimeter(metal) * thickness; var d = area(sd);"
            "put('gate', g); put('side', s); put('diff', d); put('cluster', net.cluster_id); put('circuit', net.qname);"
            "skip(g <= 0 || s <= 0)"
        )
        result = l2n.evaluate_nets(gate, {"metal": conductor, "sd": source_drain}, expression, {"thickness": thickness})
        netlist = l2n.netlist()
        seen = set()
        for polygon in result.each():
            properties = polygon.properties()
            cluster = properties["cluster"]
            circuit = properties["circuit"]
            if (circuit, cluster) in seen:
                continue
            seen.add((circuit, cluster))
            checked += 1
            g, s, d = properties["gate"], properties["side"], properties["diff"]
            ratio, limit = s / g, pwl(table, d)
            if ratio <= limit:
                continue
            loads = []
            owner = netlist.circuit_by_name(circuit.split(":")[0])
            net = owner.net_by_cluster_id(cluster) if owner is not None else None
            if net is not None:
                for subcircuit_pin in net.each_subcircuit_pin():
                    subcircuit = subcircuit_pin.subcircuit()
                    master = subcircuit.circuit_ref().name
                    pin_name = subcircuit_pin.pin().name()
                    if master not in sizes:
                        continue
                    width, height = sizes[master]
                    box = subcircuit.trans * db.DBox(0, 0, width, height)
                    key = (master, round(box.left * units), round(box.bottom * units))
                    instance = places.get(key, f"{master}@({box.left:.2f},{box.bottom:.2f})")
                    if pin_name in inputs.get(master, ()):
                        loads.append((instance, pin_name))
            violations.append((name, ratio, limit, g, s, d, loads, polygon.bbox().center()))
        print(f"gds antenna: {name}: {len(seen)} partial nets with a gate", flush=True)
        if not seen:
            empty.append(name)

    violations.sort(key=lambda item: -item[1] / item[2])
    with open(args.report, "w") as report:
        for name, ratio, limit, g, s, d, loads, center in violations:
            named = ", ".join(f"{inst}/{pin} (net {def_nets.get((inst, pin), '?')})" for inst, pin in loads) or f"no named load, gate at {center}"
            line = f"{name}  ratio {ratio:.0f} against {limit:.0f}  gate {g:.4f} um2  side {s:.1f} um2  diffusion {d:.3f} um2  {named}"
            report.write(line + "\n")
    for line in open(args.report).read().splitlines()[:40]:
        print(line)
    if violations:
        print(f"FAIL  gds antenna  {len(violations)} partial nets over the ratio, see {args.report}")
        return 1
    if empty:
        print(f"FAIL  gds antenna  no partial net with a gate was read on {', '.join(empty)}")
        return 1
    print(f"pass  gds antenna  {checked} partial nets within the ratio")
    return 0


if __name__ == "__main__":
    sys.exit(main())
