#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef.py : abstract against the netlist and the routed database
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE    = Path(__file__).resolve().parent
TIMEOUT = 1800     # s for the database session
EPSILON = 0.0005   # um, half the database unit
SIGNAL_TOP   = 7   # signals on M1 to M7
SUPPLY_LAYER = "M9"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    """Size, pins {name: {direction, use, shapes}} and obstructions {layer: [rects]}."""
    text = path.read_text()
    if not text.startswith("# bsd abstract: run "):
        raise CheckError(f"{path}: first line does not name the run and commit")
    macro = re.search(r"^MACRO bsd\n(.*?)^END bsd$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no MACRO bsd")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+bsd\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size or not foreign:
        raise CheckError(f"{path}: no SIZE or FOREIGN in MACRO bsd")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        name, block = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None,
                      "shapes": shapes(block)}
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        raise CheckError(f"{path}: {declared} PIN statements, {len(pins)} read")
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    obstructions = {}
    for layer, rect in shapes(obstruction.group(1)) if obstruction else []:
        obstructions.setdefault(layer, []).append(rect)
    return (float(size.group(1)), float(size.group(2))), (float(foreign.group(1)), float(foreign.group(2))), \
        pins, obstructions


def shapes(block):
    """[(layer, (x0, y0, x1, y1))] of LAYER and RECT statements."""
    found = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise CheckError(f"abstract: unread line '{line.strip()}'")
            found.append((layer, tuple(float(word) for word in words[1:])))
        elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
            raise CheckError(f"abstract: unread line '{line.strip()}'")
    return found


# ----------------------------------------------------------------------------
# Netlist and routed database
# ----------------------------------------------------------------------------
def netlist_ports(path):
    """{port bit: input or output} of module bsd."""
    text = path.read_text()
    module = re.search(r"^module bsd\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path}: no module bsd")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module bsd declares no port")
    return ports


def block_terms(odb, work):
    out = work / "block_terms.txt"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "block_terms.tcl")]
    environment = {"TERMS_ODB": str(odb), "TERMS_OUT": str(out)}
    with open(work / "block_terms.log", "w") as log:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"database session ran past {TIMEOUT} s") from None
    if result.returncode != 0 or not out.is_file():
        raise CheckError(f"database session failed (exit {result.returncode}); see {work / 'block_terms.log'}")
    die = None
    terms = {}
    straps = {}
    for line in out.read_text().splitlines():
        words = line.split()
        if words[0] == "die" and len(words) == 5:
            die = tuple(float(word) for word in words[1:])
        elif words[0] == "term" and len(words) == 9:
            name, io_type, sig_type, layer = words[1:5]
            term = terms.setdefault(name, {"io": io_type, "sig": sig_type, "shapes": []})
            term["shapes"].append((layer, tuple(float(word) for word in words[5:])))
        elif words[0] == "strap" and len(words) == 8:
            net, layer, level = words[1:4]
            straps.setdefault(net, []).append((layer, int(level), tuple(float(word) for word in words[4:])))
        else:
            raise CheckError(f"{out}: unread line '{line}'")
    if die is None:
        raise CheckError(f"{out}: no die area")
    return die, terms, straps


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def same(first, second):
    return all(abs(a - b) <= EPSILON for a, b in zip(first, second))


def shape_set(shapes):
    return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes)


def edges(rect, width, height):
    found = set()
    if abs(rect[0]) <= EPSILON:
        found.add("west")
    if abs(rect[2] - width) <= EPSILON:
        found.add("east")
    if abs(rect[1]) <= EPSILON:
        found.add("south")
    if abs(rect[3] - height) <= EPSILON:
        found.add("north")
    return found


def plant_pin_layer(source, target):
    """Moves the first signal pin's shape to another layer."""
    text = source.read_text()
    match = re.search(r"^  PIN (\S+)\n.*?^      LAYER (M\d) ;", text, re.S | re.M)
    if not match:
        raise CheckError("no signal pin to plant a fault in")
    layer = "M4" if match.group(2) != "M4" else "M5"
    target.write_text(text[:match.start(2)] + layer + text[match.end(2):])
    print(f"planted: pin {match.group(1)} moved from {match.group(2)} to {layer}")
    return match.group(1)


def compare(size, foreign, pins, obstructions, ports, die, terms, straps):
    misses = []
    width, height = die[2] - die[0], die[3] - die[1]
    if die[0] != 0 or die[1] != 0:
        misses.append(f"die origin at ({die[0]}, {die[1]}), not (0, 0)")
    if not same(size, (width, height)):
        misses.append(f"SIZE {size[0]} x {size[1]} um, die {width} x {height} um")
    if not same(foreign, (0.0, 0.0)):
        misses.append(f"FOREIGN offset {foreign}, not 0 0")

    # Signal pins
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    signal_terms = {name for name, term in terms.items() if term["sig"] not in ("POWER", "GROUND")}
    for name in sorted(signal_pins ^ set(ports)):
        misses.append(f"{name}: {'in the abstract only' if name in signal_pins else 'not in the abstract'}"
                      f" (netlist {'has' if name in ports else 'lacks'} it)")
    for name in sorted(signal_pins ^ signal_terms):
        misses.append(f"{name}: {'not a block term' if name in signal_pins else 'block term not in the abstract'}")
    by_edge = {}
    by_layer = {}
    for name in sorted(signal_pins & set(ports) & signal_terms):
        pin, term = pins[name], terms[name]
        if pin["direction"] != directions[ports[name]] or pin["direction"] != term["io"]:
            misses.append(f"{name}: DIRECTION {pin['direction']}, netlist {ports[name]}, block term {term['io']}")
        if not pin["shapes"]:
            misses.append(f"{name}: no shape")
            continue
        if shape_set(pin["shapes"]) != shape_set(term["shapes"]):
            misses.append(f"{name}: shapes {shape_set(pin['shapes'])}, block term {shape_set(term['shapes'])}")
        pin_edges = set().union(*(edges(rect, width, height) for _, rect in pin["shapes"]))
        term_edges = set().union(*(edges(rect, width, height) for _, rect in term["shapes"]))
        if len(pin_edges) != 1 or pin_edges != term_edges:
            misses.append(f"{name}: edge {sorted(pin_edges)}, block term {sorted(term_edges)}")
        planned = "west" if name.startswith(("cand_", "res_")) else "south"
        if pin_edges != {planned}:
            misses.append(f"{name}: edge {sorted(pin_edges)}, planned on the {planned} edge")
        for edge in pin_edges:
            by_edge[edge] = by_edge.get(edge, 0) + 1
        for layer in {layer for layer, _ in pin["shapes"]}:
            by_layer[layer] = by_layer.get(layer, 0) + 1
            if not re.fullmatch(r"M\d", layer) or int(layer[1:]) > SIGNAL_TOP:
                misses.append(f"{name}: pin on {layer}, above the signal layers M1 to M{SIGNAL_TOP}")

    # Supply pins on the top strap layer
    levels = [level for wires in straps.values() for _, level, _ in wires]
    if not levels:
        raise CheckError("the routed database has no supply strap")
    top = max(levels)
    top_layer = {layer for wires in straps.values() for layer, level, _ in wires if level == top}.pop()
    if top_layer != SUPPLY_LAYER:
        misses.append(f"top supply straps on {top_layer}, not {SUPPLY_LAYER}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            misses.append(f"{net}: no supply pin")
            continue
        if pin["use"] != use:
            misses.append(f"{net}: USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {top_layer}:
            misses.append(f"{net}: pin layers {sorted(layers)}, not {top_layer} alone")
        wanted = [(layer, rect) for layer, level, rect in straps.get(net, []) if level == top]
        if shape_set(pin["shapes"]) != shape_set(wanted):
            misses.append(f"{net}: {len(pin['shapes'])} pin shapes, {len(wanted)} {top_layer} straps in the database")

    # Obstructions on every routing layer below the supply pins
    strap_layers = {layer: level for wires in straps.values() for layer, level, _ in wires}
    for layer in sorted(obstructions):
        if layer == top_layer:
            misses.append(f"obstruction on {layer}, the supply pins' layer")
    for level in range(1, top):
        layer = f"M{level}"
        rects = obstructions.get(layer, [])
        if not any(same(rect, die) for rect in rects):
            misses.append(f"{layer}: no obstruction over the whole die")
    unknown = set(obstructions) - {f"M{level}" for level in range(1, top)}
    for layer in sorted(unknown - {top_layer}):
        misses.append(f"obstruction on {layer}, which is no routing layer below {top_layer}")
    return misses, by_edge, by_layer, top_layer, len(signal_pins), strap_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--odb", type=Path, required=True, help="routed database")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--plant", choices=("pin_layer",), help="check a copy of the abstract with this fault")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the comparison finds the fault")
    arguments = parser.parse_args()

    try:
        lef = arguments.views / "bsd.lef"
        netlist = arguments.views / "bsd.v"
        for path in (lef, netlist, arguments.odb):
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        if arguments.work.exists():
            shutil.rmtree(arguments.work)
        arguments.work.mkdir(parents=True)
        planted = None
        if arguments.plant:
            copy = arguments.work / lef.name
            planted = plant_pin_layer(lef, copy)
            lef = copy

        size, foreign, pins, obstructions = read_lef(lef)
        ports = netlist_ports(netlist)
        die, terms, straps = block_terms(arguments.odb, arguments.work)
        misses, by_edge, by_layer, top_layer, count, _ = compare(size, foreign, pins, obstructions, ports, die,
                                                                 terms, straps)
    except CheckError as error:
        print(f"check_lef: {error}")
        print("FAIL")
        return 1

    print(f"abstract {size[0]} x {size[1]} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; "
          f"{count} signal pins, {len(ports)} netlist ports")
    print("  pins by edge: " + ", ".join(f"{edge} {number}" for edge, number in sorted(by_edge.items())))
    print("  pins by layer: " + ", ".join(f"{layer} {number}" for layer, number in sorted(by_layer.items())))
    print(f"  supply pins on {top_layer}: VDD {len(pins.get('VDD', {}).get('shapes', []))} shapes, "
          f"VSS {len(pins.get('VSS', {}).get('shapes', []))} shapes")
    print(f"  obstructions on {', '.join(sorted(obstructions))}")
    for miss in misses[:40]:
        print(f"  miss: {miss}")
    if len(misses) > 40:
        print(f"  ... {len(misses) - 40} more misses")
    if arguments.expect_fail:
        found = any(miss.startswith(f"{planted}: shapes") for miss in misses)
        print("planted fault found: PASS" if found else "planted fault not found: FAIL")
        return 0 if found else 1
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
