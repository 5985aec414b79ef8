# ----------------------------------------------------------------------------
# test_ahb.py : registers, staging and ERROR responses
# ----------------------------------------------------------------------------

import pytest

from model import ahb as registers
from model.ahb import Ahb
from model.decoder import NUM_LANES, Core
from model.script import Run

RESETS = {
    registers.CONTROL: 0, registers.STATUS: 1, registers.SCALE: 0x10, registers.WALK_LIMIT: 0xF,
    registers.HASH_SEED: 0, registers.BIAS_EN: 0xFF, registers.LANE_SEL: 0, registers.PARAM: NUM_LANES,
    registers.STEP_COUNT: 0, registers.HOP_COUNT: 0, registers.LIMIT_COUNT: 0,
}


@pytest.mark.parametrize("address", sorted(RESETS))
def test_reset_values(address, bad):
    bus = Ahb(Core())
    expected = RESETS[address] + (1 if bad else 0)
    assert (bus.read(address) == (True, expected)) != bad


# Arc word staged from four writes; the top part writes the word
def test_arc_staging(bad):
    core = Core()
    bus = Ahb(core)
    for part, data in enumerate((0x11111111, 0x22222222, 0x33333333)):
        bus.write(registers.arc_address(5, part), data)
    before = core.arc[5]
    bus.write(registers.arc_address(5, 3), 0x44444444)
    bus.write(registers.arc_address(6, 3), 0x55555555)
    expected = 0x44444444_33333333_22222222_11111111
    second = (expected & ((1 << 96) - 1)) | (0x55555555 << 96)
    readback = bus.read(registers.arc_address(6, 2))
    figures = (before, core.arc[5], core.arc[6] ^ (1 if bad else 0), readback)
    assert (figures == (0, expected, second, (True, 0x33333333))) != bad


# State word: top part is 1; a word written twice keeps the second value
def test_state_written_twice(bad):
    core = Core()
    bus = Ahb(core)
    for value in (0xFFFFFFFF_FFFFFFFF, 0x01234567_89ABCDEF):
        bus.write(registers.state_address(9, 0), value & 0xFFFFFFFF)
        bus.write(registers.state_address(9, 1), value >> 32)
    assert (core.state[9] == 0x01234567_89ABCDEF + (1 if bad else 0)) != bad


# ERROR cases and the sticky access error
@pytest.mark.parametrize("case", ["unmapped", "unaligned", "lane_sel", "running_arc",
                                  "running_state_write", "running_beam_write"])
def test_errors(case, bad):
    core = Core()
    bus = Ahb(core)
    if case == "unmapped":
        okay = bus.read(0x0002C)[0]
    elif case == "unaligned":
        okay = bus.write(registers.SCALE + 1, 0)
    elif case == "lane_sel":
        bus.write(registers.LANE_SEL, NUM_LANES)
        okay = bus.read(registers.arc_address(0, 0))[0]
    else:
        bus.write(registers.CONTROL, 1)
        if case == "running_arc":
            okay = bus.read(registers.arc_address(0, 0))[0]
        elif case == "running_state_write":
            okay = bus.write(registers.state_address(0, 1), 0)
        else:
            okay = bus.write(registers.beam_address(0, 1), 0)
    status = bus.read(registers.STATUS)[1]
    bus.write(registers.STATUS, registers.STATUS_ACCESS)
    cleared = bus.read(registers.STATUS)[1]
    figures = (okay, status, cleared, core.irq)
    assert (figures == (False, 0x401, 1 + (1 if bad else 0), 0)) != bad


# Beam and ring reads are allowed while running
def test_running_reads(bad):
    core = Core()
    bus = Ahb(core)
    core.bp1[40] = 0xABCD << 96
    bus.write(registers.CONTROL, 1)
    figures = (bus.read(registers.bp_address(1, 40, 3)), core.access_error)
    assert (figures == ((True, 0xABCD + (1 if bad else 0)), 0)) != bad


# Counters clear on a write; register widths
def test_counters_and_widths(bad):
    core = Core()
    bus = Ahb(core)
    core.hop_count = 77
    bus.write(registers.HOP_COUNT, 0x1234)
    bus.write(registers.WALK_LIMIT, 0xFFFFFFF9)
    bus.write(registers.LANE_SEL, 0xFFFFFFF7)
    figures = (bus.read(registers.HOP_COUNT)[1], bus.read(registers.WALK_LIMIT)[1], bus.read(registers.LANE_SEL)[1])
    assert (figures == (0, 9, 7 + (1 if bad else 0))) != bad


# Lane power-up reads under +sram_fill: the selected lane's pattern, for a
# word that no write has reached; a written word is refused
def test_power_up_reads(bad):
    run = Run("power_up")
    run.write(registers.LANE_SEL, 3)
    figures = (run.read_power_up(registers.state_address(9, 1)), run.read_power_up(registers.arc_address(255, 3)))
    run.write_word(registers.state_address, 2, 9 if bad else 10, 0)
    try:
        run.read_power_up(registers.state_address(9, 0))
        refused = False
    except AssertionError:
        refused = True
    assert figures == ((True, 0x0008_0915), (True, 0x0008_FF3A))
    assert refused == bad
