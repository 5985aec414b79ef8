# ----------------------------------------------------------------------------
# test_clock_report.py : clock report on a built tree and on faults
# ----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPT     = REPOSITORY / "flow" / "clock_report.tcl"
INPUTS     = Path(__file__).with_name("clock_inputs.tcl")
JOBS       = int(os.environ.get("CLOCK_TEST_JOBS", "3"))
TIMEOUT    = 900

# Each figure: its limit line, whether reaching the limit fails, and the
# failure that the report prints for it
FIGURES = {
    "insertion_ps":         ("insertion_limit_ps",         False, r"insertion \S+ ps is over"),
    "skew_clk_ps":          ("skew_clk_limit_ps",          False, r"clk skew \S+ ps is over"),
    "hold_buffer_area_pct": ("hold_buffer_area_limit_pct", True,  r"hold buffers \S+ of cell area"),
    "slvt_cell_pct":        ("slvt_cell_limit_pct",        False, r"SLVT \S+ of cells is over"),
}
FIGURE_LINE = re.compile(r"^(\w+)\s+(-?\d+(?:\.\d+)?)\s+(ps|%)$")
FAILURE     = r"FLW-0983\] Clock report: "
FAULTS      = ["chain", "floating", "slvt", "hold", "unknown"]
KIT         = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def database(name):
    value = os.environ.get(name, "")
    if not value or not Path(value).is_file():
        pytest.fail(f"{name} must name a database, and is '{value}'")
    return Path(value)


def openroad(script, environment, log):
    # One thread per session, JOBS sessions at once
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    result = subprocess.run(command, cwd=REPOSITORY, env={**os.environ, **environment},
                            capture_output=True, text=True, timeout=TIMEOUT)
    log.write_text(result.stdout + result.stderr)
    return result


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = FIGURE_LINE.match(line.strip())
        if not match:
            raise AssertionError(f"{path}: line not understood: '{line}'")
        figures[match.group(1)] = float(match.group(2))
    for name, (limit, _, _) in FIGURES.items():
        if name not in figures or limit not in figures:
            raise AssertionError(f"{path}: {name} or {limit} is missing")
    return figures


def misses(figures, name):
    limit, at_limit_fails, _ = FIGURES[name]
    if at_limit_fails:
        return figures[name] >= figures[limit]
    return figures[name] > figures[limit]


class Run:
    def __init__(self, folder, odb, environment):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        settings = {"CLOCK_ODB": str(odb), "CLOCK_OUT": str(folder), "CLOCK_SPEF": ""}
        settings.update(environment)
        self.log    = folder / "openroad.log"
        self.result = openroad(SCRIPT, settings, self.log)
        self.text   = self.log.read_text()
        report      = folder / "clock.rpt"
        self.report = report.read_text() if report.is_file() else ""
        figures     = folder / "clock_figures.txt"
        self.figures = read_figures(figures) if figures.is_file() else None

    def failed_with(self, pattern):
        return re.search(FAILURE + pattern, self.text) is not None

    def latest_sink(self):
        match = re.search(r"^Latest sinks\n\s+\S+ ps\s+\S+\s+(\S+)$", self.report, re.M)
        return match.group(1) if match else None


def kit_without(folder, missing, stand_in=None):
    # A FLOW_HOME of links to the kit's libraries, one of them missing or
    # replaced by a link to another library
    shutil.rmtree(folder, ignore_errors=True)
    libraries = folder / "platforms" / "asap7" / "lib" / "NLDM"
    libraries.mkdir(parents=True)
    for library in KIT.iterdir():
        if not library.name.startswith(missing):
            (libraries / library.name).symlink_to(library)
    if stand_in:
        (libraries / (missing + "nldm_stand_in.lib")).symlink_to(KIT / stand_in)
    return folder


def strip_clock_nets(source, target):
    # Drops the parasitics of every net that the tree builder made
    kept, removed, skipping = [], 0, False
    for line in source.read_text().splitlines(keepends=True):
        if line.startswith("*D_NET "):
            skipping = line.split()[1].startswith("clknet_")
            removed += skipping
        if not skipping:
            kept.append(line)
        if skipping and line.startswith("*END"):
            skipping = False
    target.write_text("".join(kept))
    return removed


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    work = Path(os.environ.get("CLOCK_TEST_WORK") or tmp_path_factory.mktemp("clock"))
    work.mkdir(parents=True, exist_ok=True)
    built  = database("CLOCK_TEST_ODB")
    placed = database("CLOCK_TEST_PLACED_ODB")

    # Faulty copies and the parasitics of the built tree
    outputs = {kind: work / f"{kind}.odb" for kind in FAULTS}
    outputs["spef"] = work / "built.spef"
    with ThreadPoolExecutor(JOBS) as pool:
        made = {kind: pool.submit(openroad, INPUTS,
                                  {"KIND": kind, "INPUT_ODB": str(built), "OUTPUT": str(output)},
                                  work / f"make_{kind}.log")
                for kind, output in outputs.items()}
    for kind, future in made.items():
        if future.result().returncode != 0 or not outputs[kind].is_file():
            pytest.fail(f"making the {kind} input failed, see {work / f'make_{kind}.log'}")
    partial = work / "partial.spef"
    if strip_clock_nets(outputs["spef"], partial) == 0:
        pytest.fail("the parasitics hold no clock tree net")

    missing_library = kit_without(work / "kit_missing", "asap7sc7p5t_OA_LVT_SS_")
    nanosecond_unit = kit_without(work / "kit_unit", "asap7sc7p5t_AO_RVT_SS_", "fakeram_256x64.lib")

    cases = {
        "built":           (built, {}),
        "placed":          (placed, {}),
        "spef":            (built, {"CLOCK_SPEF": str(outputs["spef"])}),
        "partial_spef":    (built, {"CLOCK_SPEF": str(partial)}),
        "absent_spef":     (built, {"CLOCK_SPEF": str(work / "absent.spef")}),
        "absent_odb":      (work / "absent.odb", {}),
        "missing_library": (built, {"FLOW_HOME": str(missing_library)}),
        "nanosecond_unit": (built, {"FLOW_HOME": str(nanosecond_unit)}),
    }
    cases.update({kind: (outputs[kind], {}) for kind in FAULTS})
    with ThreadPoolExecutor(JOBS) as pool:
        futures = {name: pool.submit(Run, work / name, odb, environment)
                   for name, (odb, environment) in cases.items()}
    results = {name: future.result() for name, future in futures.items()}
    results["chain_flop"] = re.search(r"Clock pin of (\S+) behind",
                                      (work / "make_chain.log").read_text()).group(1)
    return results


# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------
def test_built_tree_verdict_matches_figures(runs):
    built = runs["built"]
    assert built.figures is not None, f"no figures, see {built.log}"
    missed = [name for name in FIGURES if misses(built.figures, name)]
    for name, (_, _, pattern) in FIGURES.items():
        assert built.failed_with(pattern) == (name in missed), name
    for pattern in ["sinks have no single clock arrival", "SRAM clock pins are sinks",
                    "no clock tree", "have no parasitics"]:
        assert not built.failed_with(".*" + pattern), pattern
    assert (built.result.returncode == 0) == (not missed)
    assert ("RESULT PASS" in built.report) == (not missed)


def test_parasitics_file_gives_the_estimate(runs):
    built, spef = runs["built"], runs["spef"]
    assert "Parasitics   read_spef" in spef.report
    assert spef.figures is not None, f"no figures, see {spef.log}"
    for name in FIGURES:
        assert abs(spef.figures[name] - built.figures[name]) <= 0.5, name
    assert spef.result.returncode == built.result.returncode


# ----------------------------------------------------------------------------
# One fault each
# ----------------------------------------------------------------------------
def test_late_sink_fails_insertion_and_skew(runs):
    built, chain = runs["built"], runs["chain"]
    assert chain.figures is not None, f"no figures, see {chain.log}"
    for name in ["insertion_ps", "skew_clk_ps"]:
        assert misses(chain.figures, name), name
        assert chain.figures[name] >= built.figures[name] + 100, name
        assert chain.failed_with(FIGURES[name][2]), name
    flop = runs["chain_flop"].replace("\\", "")
    assert chain.latest_sink() == flop + "/CLK"
    assert chain.result.returncode != 0


def test_unclocked_sinks_fail(runs):
    floating = runs["floating"]
    assert floating.failed_with("2 sinks have no single clock arrival")
    assert floating.failed_with(r"18 of 19 SRAM clock pins are sinks with an arrival")
    assert floating.result.returncode != 0


def test_slvt_swap_fails_share(runs):
    built, slvt = runs["built"], runs["slvt"]
    assert slvt.figures is not None, f"no figures, see {slvt.log}"
    assert misses(slvt.figures, "slvt_cell_pct")
    assert slvt.figures["slvt_cell_pct"] >= built.figures["slvt_cell_pct"] + 50
    assert slvt.failed_with(FIGURES["slvt_cell_pct"][2])
    assert slvt.result.returncode != 0


def test_added_hold_buffers_fail_share(runs):
    built, hold = runs["built"], runs["hold"]
    assert hold.figures is not None, f"no figures, see {hold.log}"
    assert misses(hold.figures, "hold_buffer_area_pct")
    assert hold.figures["hold_buffer_area_pct"] >= built.figures["hold_buffer_area_pct"] + 10
    assert hold.failed_with(FIGURES["hold_buffer_area_pct"][2])
    assert hold.result.returncode != 0


def test_database_without_tree_fails(runs):
    placed = runs["placed"]
    assert placed.failed_with(r"clock clk has \d+ sinks and no clock tree")
    assert placed.result.returncode != 0


def test_parasitics_without_clock_nets_fail(runs):
    partial = runs["partial_spef"]
    assert partial.failed_with(r"\d+ clock nets have no parasitics")
    assert partial.result.returncode != 0


def test_absent_parasitics_file_fails(runs):
    absent = runs["absent_spef"]
    assert re.search(r"FLW-0981\] Parasitics .* not found", absent.text)
    assert absent.result.returncode != 0


def test_absent_database_fails(runs):
    absent = runs["absent_odb"]
    assert re.search(r"FLW-0981\] Database .* not found", absent.text)
    assert absent.result.returncode != 0


def test_cell_without_library_fails(runs):
    unknown = runs["unknown"]
    assert re.search(r"FLW-0982\] Cell UNKNOWNx1_ASAP7_75t_R has no SS library view", unknown.text)
    assert unknown.result.returncode != 0


def test_missing_kit_library_fails(runs):
    missing = runs["missing_library"]
    assert re.search(r"FLW-0982\] Expected one SS library for OA LVT, found 0", missing.text)
    assert missing.result.returncode != 0


def test_library_in_nanoseconds_first_fails(runs):
    unit = runs["nanosecond_unit"]
    assert re.search(r"FLW-0982\] Time unit is not 1 ps", unit.text)
    assert unit.result.returncode != 0
