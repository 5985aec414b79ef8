#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty.py : timing view's port arcs against the block's timing
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE      = Path(__file__).resolve().parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TIMEOUT   = 3600     # s for the timing session
TOLERANCE = 2.0      # ps
PLANTED   = 5.0      # ps by which --plant moves one table
PORTS     = re.compile(r"^(cand_|res_|ahb_)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r"""
    /\*.*?\*/                    # block comment
  | "(?:[^"\\]|\\.)*"            # string
  | [{}();:,]
  | [^\s{}();:,"]+
""", re.S | re.X)


def liberty_groups(text):
    """Nested groups: (kind, arguments, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def arguments():
        nonlocal position
        if tokens[position] != "(":
            raise CheckError(f"Liberty: '(' expected at token {position}, found {tokens[position]}")
        position += 1
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, values):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                attributes[name] = tokens[position].strip('"')
                position += 1
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values_inner = arguments()
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values_inner))
                else:
                    attributes[name] = values_inner
                    if tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"Liberty: unexpected token {tokens[position]} after {name}")
        position += 1
        return (kind, values, attributes, children)

    try:
        if tokens[position] != "library":
            raise CheckError("Liberty: no library group")
        position += 1
        values = arguments()
        if tokens[position] != "{":
            raise CheckError("Liberty: library group has no body")
        position += 1
        return group("library", values)
    except IndexError:
        raise CheckError("Liberty: file ends inside a group") from None


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, load):
    """A scalar, or a one-index table over load, interpolated linearly."""
    kind, _, attributes, _ = table
    values = numbers(attributes.get("values", []))
    if "index_1" not in attributes:
        if len(values) != 1:
            raise CheckError(f"Liberty: {kind} has {len(values)} values and no index")
        return values[0]
    if "index_2" in attributes:
        raise CheckError(f"Liberty: {kind} has two indices; only scalars and one index are read")
    index = numbers(attributes["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"Liberty: {kind} has {len(index)} index points and {len(values)} values")
    if load is None:
        raise CheckError(f"Liberty: {kind} is indexed by load, and the port has no load")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (load - low) / (high - low) * (values[segment + 1] - values[segment])


def liberty_arcs(path, loads, output_kind="late"):
    """{(port, kind, edge): {related pin: ps}} of the link and AHB ports.

    A clock-to-output arc is of kind output_kind: "late" in the view of the
    latest arrivals, "early" in the view of the earliest ones."""
    text = path.read_text()
    if not text.startswith("/* bsd timing view"):
        raise CheckError(f"{path}: first line does not name the run and commit")
    library = liberty_groups(text)
    if library[2].get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library[2].get('time_unit')}, not 1ps")
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == ["bsd"]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named bsd")
    arcs = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": output_kind}
    tables = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
              output_kind: ("cell_rise", "cell_fall")}
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    for pin in pins:
        if not PORTS.match(pin[1][0]):
            continue
        port = pin[1][0]

        # A timer adds an output pin's own capacitance, which holds the
        # block's wire to the pin, to the load that it looks the table up at.
        load = None
        if port in loads:
            try:
                load = loads[port] + float(pin[2].get("capacitance", "0"))
            except ValueError:
                raise CheckError(f"{path}: pin {port} capacitance {pin[2]['capacitance']} is no number") from None
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            timing_type = timing[2].get("timing_type")
            if timing_type not in kinds:
                raise CheckError(f"{path}: pin {port} has an arc of type {timing_type}, which is not checked")
            kind = kinds[timing_type]
            related = timing[2].get("related_pin")
            for edge, name in zip(("rise", "fall"), tables[kind]):
                found = [child for child in timing[3] if child[0] == name]
                if len(found) != 1:
                    raise CheckError(f"{path}: pin {port} {timing_type} has {len(found)} {name} tables")
                by_clock = arcs.setdefault((port, kind, edge), {})
                if related in by_clock:
                    raise CheckError(f"{path}: pin {port} has two {timing_type} arcs related to {related}")
                by_clock[related] = table_value(found[0], load if kind == output_kind else None)
    return arcs


# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------
def output_loads(path):
    """Port loads in fF from set_load in the mode's SDC."""
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", re.M)
    for load, braced, bare in pattern.findall(path.read_text()):
        for port in (braced or bare).split():
            loads[port] = float(load)
    if not loads:
        raise CheckError(f"{path}: no set_load found")
    return loads


def run_timing(views, odb, sdc, corner, work):
    out = work / "port_timing.txt"
    environment = dict(os.environ, PORT_ODB=str(odb), PORT_SPEF=str(views / "bsd.spef"), PORT_SDC=str(sdc),
                       PORT_CORNER=corner, PORT_OUT=str(out), FLOW_HOME=FLOW_HOME)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "port_timing.tcl")]
    with open(work / "port_timing.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timing session ran past {TIMEOUT} s") from None
    if result.returncode != 0 or not out.is_file():
        raise CheckError(f"timing session failed (exit {result.returncode}); see {work / 'port_timing.log'}")
    return out


REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]?\s*(.*?)\s*$")
REPORT_TIME = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")


def path_figure(text, port, direction, where):
    """(kind side, clock, ps) of one path of a report_checks full_clock_expanded report."""
    path_type = re.search(r"^Path Type: (max|min)$", text, re.M)
    clocked = re.search(r"^(Endpoint|Startpoint): .*?clocked by (\S+?)\)", text, re.M | re.S)
    if not path_type or not clocked:
        raise CheckError(f"{where}: a path without type or clock")
    launch, capture, arrival = [], [], None
    for line in text.splitlines():
        timed = REPORT_TIME.match(line)
        if timed and timed.group(2) == "data arrival time" and arrival is None:
            arrival = float(timed.group(1))
            continue
        if timed and timed.group(2) == "data required time":
            break
        match = REPORT_LINE.match(line)
        if match:
            (launch if arrival is None else capture).append((float(match.group(1)), float(match.group(2)),
                                                             match.group(3)))
    if arrival is None or not launch:
        raise CheckError(f"{where}: a path without data arrival time")
    if direction == "input":
        port_time = [time for _, time, text_ in launch if text_ == f"{port} (in)"]
        clock_pin = [index for index, (_, _, text_) in enumerate(capture) if text_ == "clock uncertainty"]
        library = [delay for delay, _, text_ in capture if text_ in ("library setup time", "library hold time")]
        pessimism = [delay for delay, _, text_ in capture if text_ == "clock reconvergence pessimism"]
        if len(port_time) != 1 or len(clock_pin) != 1 or clock_pin[0] < 2 or len(library) != 1:
            raise CheckError(f"{where}: a setup or hold path that cannot be read")
        if pessimism and pessimism[0] != 0.0:
            raise CheckError(f"{where}: clock reconvergence pessimism on a path from a port")
        edge = capture[0][1]
        latency = capture[clock_pin[0] - 1][1] - edge
        data = arrival - port_time[0]
        value = data - (latency + library[0]) if path_type.group(1) == "max" else latency + library[0] - data
    else:
        value = arrival - launch[0][1]
    return path_type.group(1), clocked.group(2), value


def block_figures(path):
    """{(pass, port, kind, edge): (clock, ps) or None}."""
    figures = {}
    text = path.read_text()
    records = re.split(r"^@@ ", text, flags=re.M)
    if records[0].strip():
        raise CheckError(f"{path}: text before the first record")
    kinds = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "late", ("output", "min"): "early"}
    for record in records[1:]:
        header, _, body = record.partition("\n")
        fields = header.split()
        if len(fields) != 4 or fields[2] not in ("input", "output"):
            raise CheckError(f"{path}: bad record line '{header}'")
        pass_name, port, direction, edge = fields
        for (side, _), kind in kinds.items():
            if side == direction:
                figures[(pass_name, port, kind, edge)] = None
        body = body.strip()
        if body == "No paths found.":
            continue
        paths = re.split(r"^(?=Startpoint: )", body, flags=re.M)
        if paths[0].strip():
            raise CheckError(f"{path}: record '{header}' has text before its first path")
        for text in paths[1:]:
            side, clock, value = path_figure(text, port, direction, f"{path} record '{header}'")
            kind = kinds[(direction, side)]
            if figures[(pass_name, port, kind, edge)] is not None:
                raise CheckError(f"{path}: record '{header}' holds two {kind} paths")
            figures[(pass_name, port, kind, edge)] = (clock, value)
    return figures


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
PLANTS = {
    # fault: (view, port, timing type, table, ps added, miss that the check must report)
    "setup": ("late", "cand_data[0]", "setup_rising", "rise_constraint", PLANTED, "cand_data[0] setup rise:"),
    "early": ("early", "res_data[0]", "rising_edge", "cell_rise", -PLANTED, "res_data[0] early rise:"),
}


def plant(source, target, fault):
    """Adds PLANTS[fault]'s ps to every value of one table of one port."""
    _, port, timing_type, table, delta, _ = PLANTS[fault]
    text = source.read_text()
    start = text.find(f'pin("{port}")')
    arc = text.find(f"timing_type : {timing_type};", start)
    group = text.find(f"{table}(", arc)
    values = re.compile(r'values\("([^"]*)"\)').search(text, group)
    following = text.find('pin("', start + 1)
    if start < 0 or arc < 0 or group < 0 or not values or (0 <= following < values.start()):
        raise CheckError(f"no {timing_type} {table} table of {port} to plant a fault in")
    old = [float(value) for value in values.group(1).split(",")]
    new = ",".join(f"{value + delta:.5f}" for value in old)
    target.write_text(text[:values.start()] + f'values("{new}")' + text[values.end():])
    print(f"planted: {timing_type} {table} of {port} {delta:+.1f} ps ({old[0]:.3f} -> {old[0] + delta:.3f} ps first)")


def compare(arcs, figures, tolerance):
    misses = []
    worst = {}
    ocv = {}
    counted = 0
    unarced = []
    ports = sorted({key[1] for key in figures})
    for port in ports:
        for kind in ("setup", "hold", "late", "early"):
            for edge in ("rise", "fall"):
                if ("nominal", port, kind, edge) not in figures:
                    continue
                block = figures[("nominal", port, kind, edge)]
                derated = figures.get(("sdc", port, kind, edge))
                model = arcs.get((port, kind, edge), {})
                if block is None and not model:
                    unarced.append(f"{port} {kind} {edge}")
                    continue
                if block is None or block[0] not in model:
                    side = "the block's timing" if block is None else "the timing view"
                    misses.append(f"{port} {kind} {edge}: an arc that {side} lacks")
                    continue
                for clock in sorted(set(model) - {block[0]}):
                    misses.append(f"{port} {kind} {edge}: an arc related to {clock}, which the block's worst path "
                                  f"does not reach")
                counted += 1
                model = (block[0], model[block[0]])
                difference = model[1] - block[1]
                if abs(difference) > abs(worst.get(kind, (0.0, ""))[0]):
                    worst[kind] = (difference, f"{port} {edge}")
                if abs(difference) > tolerance:
                    misses.append(f"{port} {kind} {edge}: view {model[1]:.2f} ps, block {block[1]:.2f} ps, "
                                  f"difference {difference:+.2f} ps")
                if derated:
                    # A derate moves the late figures up and the early ones down.
                    optimism = derated[1] - model[1] if kind != "early" else model[1] - derated[1]
                    if optimism > ocv.get(kind, (0.0, ""))[0]:
                        ocv[kind] = (optimism, f"{port} {edge}")
    for key in arcs:
        if ("nominal", key[0], key[1], key[2]) not in figures:
            misses.append(f"{key[0]} {key[1]} {key[2]}: an arc on a port that the check does not time")
    return counted, unarced, worst, ocv, misses


def same_constraints(late, early):
    """The early view's setup and hold arcs must be the late view's."""
    misses = []
    for key in sorted(set(late) | set(early)):
        if key[1] not in ("setup", "hold"):
            continue
        if late.get(key) != early.get(key):
            misses.append(f"{key[0]} {key[1]} {key[2]}: the early view's arc {early.get(key)} differs from the late "
                          f"view's {late.get(key)}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--odb", type=Path, required=True, help="routed database")
    parser.add_argument("--corner", choices=("SS", "TT", "FF"), required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="check a copy of the views with this fault")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the comparison finds the fault")
    parser.add_argument("--timing", type=Path, help="port paths of an earlier run at this corner, read in place of "
                                                    "a new timing session")
    arguments = parser.parse_args()

    try:
        views = arguments.views
        liberty = views / f"bsd_{arguments.corner}.lib"
        liberty_early = views / f"bsd_{arguments.corner}_early.lib"
        sdc = views / "work" / "bsd_views.sdc"
        for path in (liberty, liberty_early, sdc, views / "bsd.spef", views / "bsd_func.sdc", arguments.odb):
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        if arguments.work.exists():
            shutil.rmtree(arguments.work)
        arguments.work.mkdir(parents=True)
        if arguments.plant:
            if PLANTS[arguments.plant][0] == "late":
                planted = arguments.work / liberty.name
                plant(liberty, planted, arguments.plant)
                liberty = planted
            else:
                planted = arguments.work / liberty_early.name
                plant(liberty_early, planted, arguments.plant)
                liberty_early = planted

        loads = output_loads(views / "bsd_func.sdc")
        arcs = liberty_arcs(liberty, loads)
        arcs_early = liberty_arcs(liberty_early, loads, output_kind="early")
        if arguments.timing:
            if not arguments.timing.is_file():
                raise CheckError(f"missing file {arguments.timing}")
            timing = arguments.timing
            print(f"port paths read from {timing}")
        else:
            timing = run_timing(views, arguments.odb, sdc, arguments.corner, arguments.work)
        figures = block_figures(timing)
        merged = dict(arcs)
        merged.update({key: value for key, value in arcs_early.items() if key[1] == "early"})
        counted, unarced, worst, ocv, misses = compare(merged, figures, arguments.tolerance)
        misses += same_constraints(arcs, arcs_early)
    except CheckError as error:
        print(f"check_liberty: {error}")
        print("FAIL")
        return 1

    print(f"corner {arguments.corner}: {counted} arcs compared, tolerance {arguments.tolerance} ps")
    unread = sorted({entry.split()[0] for entry in unarced})
    if unread:
        print(f"  {len(unarced)} port edges without arc or path, on {len(unread)} ports: {' '.join(unread)}")
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            print(f"  {kind:5s} largest difference {worst[kind][0]:+.3f} ps at {worst[kind][1]}")
    for kind in ("setup", "hold", "late", "early"):
        if kind in ocv:
            print(f"  {kind:5s} the SDC's derates add up to {ocv[kind][0]:.1f} ps at {ocv[kind][1]}; "
                  f"the view leaves them to the integrator")
    for miss in misses[:40]:
        print(f"  miss: {miss}")
    if len(misses) > 40:
        print(f"  ... {len(misses) - 40} more misses")
    failed = bool(misses)
    if arguments.expect_fail:
        expected = PLANTS[arguments.plant][5] if arguments.plant else None
        found = expected is not None and any(miss.startswith(expected) for miss in misses)
        print("planted fault found: PASS" if found else "planted fault not found: FAIL")
        return 0 if found else 1
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
