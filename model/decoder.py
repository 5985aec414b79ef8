# ----------------------------------------------------------------------------
# decoder.py : bit-exact model of the bsd core clock domain
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from model.graph import hash_index, signed, unpack_arc, unpack_state

RES_BEAM  = 0
RES_TOKEN = 1
RES_TRACE = 2

NUM_LANES  = 6
STREAMS    = 8
BEAM       = 8
BEATS      = 8
RING_DEPTH = 32
TRACE_SLOTS = 12


def sat16(value):
    return max(-32768, min(32767, value))


def pack_beat(records):
    beat = 0
    for i, record in enumerate(records):
        beat |= (record & 0xFFFFFFFF) << (32 * i)
    return beat


def unpack_beat(beat):
    return [(beat >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


# ----------------------------------------------------------------------------
# Link records (specification, sections 3.1, 3.2 and 6.3)
# ----------------------------------------------------------------------------
def pack_hyp(valid, state, score, stream, sou, eou):
    return (((valid & 1) << 31)
            | ((state & 0x1FF) << 22)
            | ((score & 0xFFFF) << 6)
            | ((stream & 7) << 3)
            | ((sou & 1) << 2)
            | ((eou & 1) << 1))


def unpack_hyp(record):
    return {
        "valid":  (record >> 31) & 1,
        "state":  (record >> 22) & 0x1FF,
        "score":  signed(record >> 6, 16),
        "stream": (record >> 3) & 7,
        "sou":    (record >> 2) & 1,
        "eou":    (record >> 1) & 1,
    }


def pack_cand(valid, parent, token, logprob):
    return (((valid & 1) << 31)
            | ((parent & 7) << 28)
            | ((token & 0xFFF) << 16)
            | (logprob & 0xFFFF))


def unpack_cand(record):
    return {
        "valid":   (record >> 31) & 1,
        "parent":  (record >> 28) & 7,
        "token":   (record >> 16) & 0xFFF,
        "logprob": signed(record, 16),
    }


def pack_token(valid, parent, token, delta):
    return pack_cand(valid, parent, token, delta)


def unpack_token(record):
    return {
        "valid":  (record >> 31) & 1,
        "parent": (record >> 28) & 7,
        "token":  (record >> 16) & 0xFFF,
        "delta":  signed(record, 16),
    }


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
@dataclass
class Beat:
    kind: int
    last: int
    data: int


@dataclass
class Candidate:
    index: int
    valid: bool
    parent: int = 0
    token: int = 0
    state: int = 0
    delta: int = 0
    fused: int = 0
    hops: int = 0
    limit: bool = False
    walked: bool = False


@dataclass
class StepResult:
    stream: int
    sou: int
    eou: int
    candidates: list
    ranked: list
    beam_beat: int
    token_beat: int
    offset: int
    trace: list = field(default_factory=list)

    @property
    def failure_free(self):
        return not any(c.walked for c in self.candidates)


# ----------------------------------------------------------------------------
# Core clock domain
# ----------------------------------------------------------------------------
class Core:
    def __init__(self, num_lanes=NUM_LANES):
        self.num_lanes = num_lanes
        self.arc = [0] * 256
        self.state = [0] * 256
        self.beam = [0] * 128
        self.bp0 = [0] * 256
        self.bp1 = [0] * 256
        self.reset()

    # Core reset
    def reset(self):
        self.run = 0
        self.scale = 0x10
        self.walk_limit = 0xF
        self.hash_seed = 0
        self.bias_en = 0xFF
        self.lane_sel = 0
        self.step_count = 0
        self.hop_count = 0
        self.limit_count = 0
        self.protocol_error = 0
        self.walk_error = 0
        self.access_error = 0
        self.staging = 0
        self.offset = [0] * STREAMS
        self.half = [0] * STREAMS
        self.ring_next = [0] * STREAMS
        self.length = [0] * STREAMS
        self.in_step = False
        self.hyp = None
        self.cand_beats = []
        self.output = []
        self.steps = []

    @property
    def irq(self):
        return int(bool(self.protocol_error or self.walk_error or self.access_error))

    # ------------------------------------------------------------------------
    # Memory views
    # ------------------------------------------------------------------------
    def state_record(self, s):
        word = self.state[(s >> 1) & 0xFF]
        return unpack_state((word >> (32 * (s & 1))) & 0xFFFFFFFF)

    def probe(self, s, token):
        word = self.arc[hash_index(s, token, self.hash_seed)]
        for way in range(2):
            arc = unpack_arc((word >> (64 * way)) & ((1 << 64) - 1))
            if arc["valid"] and arc["src"] == s and arc["token"] == token:
                return arc
        return None

    # ------------------------------------------------------------------------
    # Walk and delta (specification, sections 5.1 and 5.3)
    # ------------------------------------------------------------------------
    def walk(self, s0, token, eou):
        if token == 0:
            delta = -self.state_record(s0)["u"] if eou else 0
            return s0, signed(delta, 16), 0, False, False
        s = s0
        hops = 0
        left = []
        while True:
            arc = self.probe(s, token)
            if arc is not None:
                if not left:
                    delta = arc["weight"]
                else:
                    delta = self.state_record(s)["acc"] + arc["weight"]
                end = arc["dst"]
                end_u = arc["dst_u"]
                limit = False
                break
            if s == 0:
                delta = 0
                end = 0
                end_u = 0
                limit = False
                break
            left.append(s)
            if hops == self.walk_limit:
                delta = 0
                end = 0
                end_u = 0
                limit = True
                break
            s = self.state_record(s)["fail"]
            hops += 1
        if left:
            delta -= self.state_record(s0)["u"]
            for i, si in enumerate(left):
                record = self.state_record(si)
                delta += record["backoff"]
                if i >= 1:
                    delta += record["acc"] - record["u"]
        if eou:
            delta -= end_u
        return end, signed(delta, 16), hops, limit, bool(left)

    # ------------------------------------------------------------------------
    # One complete step
    # ------------------------------------------------------------------------
    def commit_step(self, hyp_records, cand_beats):
        hypotheses = [unpack_hyp(r) for r in hyp_records]
        stream = hypotheses[0]["stream"]
        sou = hypotheses[0]["sou"]
        eou = hypotheses[0]["eou"]
        bias = (self.bias_en >> stream) & 1

        # Lookup and fusion
        candidates = []
        for beat_number, beat in enumerate(cand_beats):
            for position, record in enumerate(unpack_beat(beat)):
                fields = unpack_cand(record)
                index = beat_number * 8 + position
                parent = hypotheses[fields["parent"]]
                if not (fields["valid"] and parent["valid"]):
                    candidates.append(Candidate(index, False))
                    continue
                state, delta, hops, limit, walked = self.walk(parent["state"], fields["token"], eou)
                scaled = (delta * self.scale) >> 4 if bias else 0
                fused = sat16(parent["score"] + fields["logprob"] + scaled)
                candidates.append(Candidate(index, True, fields["parent"], fields["token"],
                                            state, delta, fused, hops, limit, walked))
                self.hop_count = (self.hop_count + hops) & 0xFFFFFFFF
                if limit:
                    self.limit_count = (self.limit_count + 1) & 0xFFFFFFFF
                    self.walk_error = 1

        # Ranking
        valid = [c for c in candidates if c.valid]
        ranked = sorted(valid, key=lambda c: (-c.fused, c.index))[:BEAM]

        # Normalisation and offset
        if ranked:
            best = ranked[0].fused
            if sou:
                self.offset[stream] = best & 0xFFFFFFFF
            else:
                self.offset[stream] = (self.offset[stream] + best) & 0xFFFFFFFF
        offset = self.offset[stream]

        # BEAM and TOKEN beats
        beam_records = []
        token_records = []
        for slot in range(BEAM):
            if slot < len(ranked):
                c = ranked[slot]
                score = sat16(c.fused - ranked[0].fused)
                beam_records.append(pack_hyp(1, c.state, score, stream, 0, eou))
                token_records.append(pack_token(1, c.parent, c.token, c.delta))
            else:
                beam_records.append(0)
                token_records.append(0)
        beam_beat = pack_beat(beam_records)
        token_beat = pack_beat(token_records)

        # Beam SRAM
        half = 1 - self.half[stream]
        for slot in range(BEAM):
            score = signed(beam_records[slot] >> 6, 16)
            absolute = (offset + score) & 0xFFFFFFFF
            self.beam[stream * 16 + half * 8 + slot] = (absolute << 32) | beam_records[slot]
        self.half[stream] = half

        # Backpointer ring
        if sou:
            position = 0
            self.length[stream] = 1
        else:
            position = self.ring_next[stream]
            self.length[stream] = min(self.length[stream] + 1, 0xFFFF)
        self.ring_next[stream] = (position + 1) % RING_DEPTH
        address = stream * RING_DEPTH + position
        self.bp0[address] = token_beat & ((1 << 128) - 1)
        self.bp1[address] = token_beat >> 128

        result = StepResult(stream, sou, eou, candidates, ranked, beam_beat, token_beat, offset)
        self.output.append(Beat(RES_BEAM, 0, beam_beat))
        self.output.append(Beat(RES_TOKEN, 1, token_beat))
        self.step_count = (self.step_count + 1) & 0xFFFFFFFF

        # Traceback
        if eou:
            result.trace = self.traceback(stream, position)
            for data in result.trace:
                self.output.append(Beat(RES_TRACE, 1, data))
        self.steps.append(result)
        return result

    def traceback(self, stream, position):
        length = self.length[stream]
        depth = min(length, RING_DEPTH)
        truncated = int(length > RING_DEPTH)
        tokens = []
        slot = 0
        for back in range(depth):
            address = stream * RING_DEPTH + (position - back) % RING_DEPTH
            word = self.bp0[address] | (self.bp1[address] << 128)
            record = unpack_token((word >> (32 * slot)) & 0xFFFFFFFF)
            tokens.append(record["token"])
            slot = record["parent"]
        tokens.reverse()
        beats = []
        for beat_number in range((depth + TRACE_SLOTS - 1) // TRACE_SLOTS):
            records = [0] * 8
            records[0] = ((stream << 29) | (beat_number << 27) | (depth << 21)
                          | (truncated << 20) | length)
            records[1] = self.offset[stream]
            for j in range(TRACE_SLOTS):
                time = beat_number * TRACE_SLOTS + j
                if time < depth:
                    records[2 + j // 2] |= tokens[time] << (16 * (j % 2))
            beats.append(pack_beat(records))
        return beats

    # ------------------------------------------------------------------------
    # Link framing (specification, section 3.3)
    # ------------------------------------------------------------------------
    def link_beat(self, sop, data):
        if sop:
            if self.in_step:
                self.protocol_error = 1
                self.in_step = False
            records = unpack_beat(data)
            hypotheses = [unpack_hyp(r) for r in records]
            first = hypotheses[0]
            agree = all((h["stream"], h["sou"], h["eou"]) == (first["stream"], first["sou"], first["eou"])
                        for h in hypotheses if h["valid"])
            if not first["valid"] or not agree:
                self.protocol_error = 1
                return None
            self.in_step = True
            self.hyp = records
            self.cand_beats = []
            return None
        if not self.in_step:
            self.protocol_error = 1
            return None
        self.cand_beats.append(data)
        if len(self.cand_beats) < BEATS:
            return None
        self.in_step = False
        return self.commit_step(self.hyp, self.cand_beats)
