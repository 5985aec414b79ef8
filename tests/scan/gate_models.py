# ----------------------------------------------------------------------------
# gate_models.py : ASAP7 cell models and Icarus runs for netlists
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
FLOW_HOME  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
MACROS     = REPOSITORY / "tb" / "macros"

CELL_GROUPS   = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS    = ["R", "L", "SL"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# The netlist has no delays, while its clock buffers and clock gates each add
# a delta step. A flop on a later delta could then capture its neighbour's
# new value, so every flop and latch output is given 20 ps here.
OUTPUT_DELAY = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


class CheckError(Exception):
    pass


def kit_files():
    files = []
    for group in CELL_GROUPS:
        found = sorted(KIT_MODELS.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise CheckError(f"ASAP7 model of group {group} not found once in {KIT_MODELS}")
        files.append(found[0])
    return files


def macro_files():
    files = sorted(MACROS.glob("*.v"))
    if not files:
        raise CheckError(f"no SRAM models in {MACROS}")
    return files


def write_cell_models(work):
    """Writes RVT, LVT and SLVT models with flop output delays; returns their paths."""
    text = "".join(path.read_text() for path in kit_files())
    text, delayed = OUTPUT_DELAY.subn(r"\1buf #(0.02) (\2, \3);", text)
    if delayed == 0:
        raise CheckError("no flop output found in the ASAP7 sequential models")
    paths = []
    for threshold in THRESHOLDS:
        path = work / f"cells_{threshold}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        paths.append(path)
    return paths


def module_ports(paths):
    """Output pin names of every module in the given model files."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in paths:
        text = path.read_text()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = set()
            for match in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
                pins.update(pin.strip() for pin in match.group(1).split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def write_stubs(work, masters, known):
    """Empty modules for the physical-only cells that the netlist holds."""
    missing = sorted(master for master in masters if master not in known)
    stubs = [master for master in missing if PHYSICAL_ONLY.match(master)]
    others = [master for master in missing if not PHYSICAL_ONLY.match(master)]
    if others:
        raise CheckError(f"no model for {len(others)} cell types, first {others[0]}")
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {master};\nendmodule\n" for master in stubs))
    return path


def compile_and_run(work, top, sources, plusargs, timeout):
    """Compiles with iverilog and runs vvp: exit code, output, compile and run seconds."""
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(path) for path in sources]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog ran past {timeout} s")
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry" not in line]
        raise CheckError("iverilog failed: " + " | ".join(errors[:5]))
    compiled = time.monotonic() - started

    command = ["vvp", "-n", str(image)] + [f"+{key}={value}" for key, value in plusargs.items()]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("vvp is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp ran past {timeout} s")
    output = result.stdout + result.stderr
    (work / "vvp.log").write_text(output)
    return result.returncode, output, compiled, time.monotonic() - started
