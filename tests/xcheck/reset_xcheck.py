#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : four-state reset check of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))

from gate_models import REPOSITORY, CheckError, compile_and_run, macro_files, module_ports  # noqa: E402
from gate_models import write_cell_models, write_stubs                                    # noqa: E402

DEFAULT_NETLIST = REPOSITORY / "build/flow/results/asap7/bsd/base/6_final.v"
SPECIFICATION   = REPOSITORY / "doc/spec.rst"
TESTBENCH       = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"
TIMEOUT         = 1800     # s for each of iverilog and vvp


def minimum_reset_ns():
    """The specification's minimum reset length."""
    if not SPECIFICATION.is_file():
        raise CheckError(f"missing file {SPECIFICATION}")
    match = re.search(r"Minimum reset length:\s*([\d.]+)\s*ns", SPECIFICATION.read_text())
    if not match:
        raise CheckError(f"{SPECIFICATION} gives no minimum reset length")
    return float(match.group(1))


def masters_of(path):
    """Cell types instantiated in a flat netlist."""
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
    return {match.group(1) for match in instance.finditer(path.read_text())} - {"module"}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a netlist.")
    parser.add_argument("--netlist", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build/xcheck")
    parser.add_argument("--reset-ns", type=float,
                        help="reset length, default the specification's minimum; 0 never asserts it")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the check fails, for a bad reset or netlist")
    arguments = parser.parse_args()

    for path in (arguments.netlist, TESTBENCH):
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    reset_ns = minimum_reset_ns() if arguments.reset_ns is None else arguments.reset_ns
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    cells = write_cell_models(work)
    macros = macro_files()
    stubs = write_stubs(work, masters_of(arguments.netlist), module_ports(cells + macros))
    sources = [TESTBENCH] + cells + macros + [stubs, arguments.netlist]
    code, output, compiled, simulated = compile_and_run(work, "reset_xcheck_tb", sources,
                                                        {"reset_ns": reset_ns}, TIMEOUT)
    lines = [line for line in output.splitlines() if line.startswith("reset_xcheck:")]
    print(f"netlist {arguments.netlist}, reset {reset_ns:g} ns")
    for line in lines:
        print(line)
    print(f"iverilog {compiled:.0f} s, vvp {simulated:.0f} s")

    passed = code == 0 and any(line.startswith("reset_xcheck: PASS") for line in lines) \
        and not any(line.startswith("reset_xcheck: FAIL") for line in lines)
    failed = any(line.startswith("reset_xcheck: FAIL") for line in lines)
    if arguments.expect_fail:
        if failed and not passed:
            print("RESET XCHECK BAD-INPUT TEST PASS: the check failed as expected")
            return 0
        print("RESET XCHECK BAD-INPUT TEST FAIL: the check did not fail")
        return 1
    if passed:
        print("RESET XCHECK PASS")
        return 0
    if not lines:
        print(f"RESET XCHECK FAIL: no result from the testbench (vvp exit {code}), see {work}/vvp.log")
    else:
        print("RESET XCHECK FAIL")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESET XCHECK FAIL: {error}")
        sys.exit(1)
