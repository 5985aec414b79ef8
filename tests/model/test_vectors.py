# ----------------------------------------------------------------------------
# test_vectors.py : committed bench vectors match the generator
# ----------------------------------------------------------------------------

import os
import re

import pytest

from model.scenarios import RUNS
from model.script import HEADER

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
PATTERNS = {
    "link": re.compile(r"[0-9A-F]{66}"),
    "ahb":  re.compile(r"[0-9A-F]{14}"),
    "res":  re.compile(r"[0-9A-F]{65}"),
}


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    for build in RUNS:
        build().write_files(str(directory))
    return directory


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


@pytest.mark.parametrize("name", [build.__name__ for build in RUNS])
@pytest.mark.parametrize("kind", sorted(PATTERNS))
def test_current(generated, name, kind, bad):
    fresh = read_lines(os.path.join(generated, f"{name}.{kind}.hex"))
    committed = read_lines(os.path.join(CASES, f"{name}.{kind}.hex"))
    if bad:
        fresh[1] = fresh[1][:-1] + ("1" if fresh[1][-1] == "0" else "0")
    assert (fresh == committed) != bad


@pytest.mark.parametrize("name", [build.__name__ for build in RUNS])
@pytest.mark.parametrize("kind", sorted(PATTERNS))
def test_format(generated, name, kind, bad):
    lines = read_lines(os.path.join(generated, f"{name}.{kind}.hex"))
    if bad:
        lines[-1] = "1" + lines[-1][1:]
    body = lines[1:]
    good = (lines[0] == HEADER
            and all(PATTERNS[kind].fullmatch(line) for line in body)
            and body[-1][0] == "0")
    assert good != bad
