# ----------------------------------------------------------------------------
# ahb.py : register file and memory windows seen from AHB
# ----------------------------------------------------------------------------

CONTROL     = 0x00
STATUS      = 0x04
SCALE       = 0x08
WALK_LIMIT  = 0x0C
HASH_SEED   = 0x10
BIAS_EN     = 0x14
LANE_SEL    = 0x18
PARAM       = 0x1C
STEP_COUNT  = 0x20
HOP_COUNT   = 0x24
LIMIT_COUNT = 0x28

ARC_BASE   = 0x10000
STATE_BASE = 0x20000
BEAM_BASE  = 0x30000
BP0_BASE   = 0x40000
BP1_BASE   = 0x50000

STATUS_IDLE     = 1 << 0
STATUS_PROTOCOL = 1 << 8
STATUS_WALK     = 1 << 9
STATUS_ACCESS   = 1 << 10

# name, base, bytes, parts, lane
WINDOWS = (
    ("arc",   ARC_BASE,   0x1000, 4, True),
    ("state", STATE_BASE, 0x0800, 2, True),
    ("beam",  BEAM_BASE,  0x0400, 2, False),
    ("bp0",   BP0_BASE,   0x1000, 4, False),
    ("bp1",   BP1_BASE,   0x1000, 4, False),
)


def window_of(address):
    for name, base, size, parts, lane in WINDOWS:
        if base <= address < base + size:
            offset = address - base
            word = offset // (4 * parts)
            part = (offset // 4) % parts
            return name, word, part, parts, lane
    return None


def arc_address(word, part):
    return ARC_BASE + word * 16 + part * 4


def state_address(word, part):
    return STATE_BASE + word * 8 + part * 4


def beam_address(word, part):
    return BEAM_BASE + word * 8 + part * 4


def bp_address(memory, word, part):
    return (BP0_BASE if memory == 0 else BP1_BASE) + word * 16 + part * 4


class Ahb:
    """The caller states idle, which depends on timing the model omits."""

    def __init__(self, core):
        self.core = core

    def _error(self):
        self.core.access_error = 1
        return False

    def status(self, idle):
        core = self.core
        return ((STATUS_IDLE if idle else 0)
                | (STATUS_PROTOCOL if core.protocol_error else 0)
                | (STATUS_WALK if core.walk_error else 0)
                | (STATUS_ACCESS if core.access_error else 0))

    def _window_allowed(self, lane, write, idle):
        core = self.core
        if lane and core.lane_sel >= core.num_lanes and not write:
            return False
        if lane or write:
            return core.run == 0 and idle
        return True

    # ------------------------------------------------------------------------
    # Read
    # ------------------------------------------------------------------------
    def read(self, address, idle=True):
        core = self.core
        if address & 3:
            return self._error(), 0
        registers = {
            CONTROL:     lambda: core.run,
            STATUS:      lambda: self.status(idle),
            SCALE:       lambda: core.scale,
            WALK_LIMIT:  lambda: core.walk_limit,
            HASH_SEED:   lambda: core.hash_seed,
            BIAS_EN:     lambda: core.bias_en,
            LANE_SEL:    lambda: core.lane_sel,
            PARAM:       lambda: core.num_lanes,
            STEP_COUNT:  lambda: core.step_count,
            HOP_COUNT:   lambda: core.hop_count,
            LIMIT_COUNT: lambda: core.limit_count,
        }
        if address in registers:
            return True, registers[address]()
        window = window_of(address)
        if window is None:
            return self._error(), 0
        name, word, part, parts, lane = window
        if not self._window_allowed(lane, False, idle):
            return self._error(), 0
        memory = getattr(core, name)
        return True, (memory[word] >> (32 * part)) & 0xFFFFFFFF

    # ------------------------------------------------------------------------
    # Write
    # ------------------------------------------------------------------------
    def write(self, address, data, idle=True):
        core = self.core
        data &= 0xFFFFFFFF
        if address & 3:
            return self._error()
        if address == CONTROL:
            core.run = data & 1
        elif address == STATUS:
            if data & STATUS_PROTOCOL:
                core.protocol_error = 0
            if data & STATUS_WALK:
                core.walk_error = 0
            if data & STATUS_ACCESS:
                core.access_error = 0
        elif address == SCALE:
            core.scale = data & 0xFF
        elif address == WALK_LIMIT:
            core.walk_limit = data & 0xF
        elif address == HASH_SEED:
            core.hash_seed = data & 0xFF
        elif address == BIAS_EN:
            core.bias_en = data & 0xFF
        elif address == LANE_SEL:
            core.lane_sel = data & 0xF
        elif address == PARAM:
            pass
        elif address == STEP_COUNT:
            core.step_count = 0
        elif address == HOP_COUNT:
            core.hop_count = 0
        elif address == LIMIT_COUNT:
            core.limit_count = 0
        else:
            window = window_of(address)
            if window is None:
                return self._error()
            name, word, part, parts, lane = window
            if not self._window_allowed(lane, True, idle):
                return self._error()
            shift = 32 * part
            core.staging = (core.staging & ~(0xFFFFFFFF << shift)) | (data << shift)
            if part == parts - 1:
                memory = getattr(core, name)
                memory[word] = core.staging & ((1 << (32 * parts)) - 1)
        return True
