# ----------------------------------------------------------------------------
# test_step.py : fusion, ranking, normalisation, memories and traceback
# ----------------------------------------------------------------------------

import pytest

from model.decoder import unpack_beat, unpack_hyp, unpack_token
from model.script import cand_beats, hyp_records
from tests.model.conftest import K, L, X, loaded_core, names_graph


def step(core, stream, hypotheses, candidates, sou=0, eou=0):
    return core.commit_step(hyp_records(stream, hypotheses, sou, eou), cand_beats(candidates))


def beam_fields(result):
    return [unpack_hyp(record) for record in unpack_beat(result.beam_beat)]


# Fusion: scaled = (delta * SCALE) >>> 4, then a saturating sum
@pytest.mark.parametrize("scale, pscore, path, token, logprob, eou, fused", [
    (0xFF, 0,      (),     K, 0,    0, 95),
    (0xFF, 0,      (K, L), 0, 0,    1, -192),
    (0x10, 0,      (K, L), 0, 0,    1, -12),
    (0x00, 0,      (),     K, 0,    0, 0),
    (0xFF, 32000,  (),     K, 700,  0, 32767),
    (0xFF, -32000, (K, L), 0, -700, 1, -32768),
    (0x10, 32767,  (),     X, 0,    0, 32767),
])
def test_fusion(scale, pscore, path, token, logprob, eou, fused, bad):
    graph = names_graph()
    core = loaded_core(graph)
    core.scale = scale
    result = step(core, 0, [(graph.state_of(path), pscore)], [(0, token, logprob)], eou=eou)
    assert (result.candidates[0].fused == fused + (1 if bad else 0)) != bad


# Bias disabled for the stream: same delta, no scaled weight
def test_bias_disable(bad):
    graph = names_graph()
    core = loaded_core(graph)
    core.bias_en = 0xFF & ~(1 << 5)
    result = step(core, 5, [(0, -4)], [(0, K, -3)])
    candidate = result.candidates[0]
    assert ((candidate.delta, candidate.fused) == (6, -7 + (1 if bad else 0))) != bad


# Ties go to the lower candidate index
def test_tie_order(bad):
    core = loaded_core(names_graph())
    candidates = [(0, X, -9)] * 2 + [(0, X, -5)] + [(0, X, -9)] * 2 + [(0, X, -5)] * 4
    candidates += [(1, 0, -5)]
    result = step(core, 0, [(0, 0), (0, 0)], candidates)
    order = [c.index for c in result.ranked]
    expected = [2, 5, 6, 7, 8, 9, 0, 1]
    if bad:
        expected = [5, 2] + expected[2:]
    assert (order == expected) != bad


# Normalisation and the stream offset
def test_normalisation(bad):
    core = loaded_core(names_graph())
    first = step(core, 1, [(0, 0)], [(0, X, -7), (0, X, -9)], sou=1)
    second = step(core, 1, [(0, 0), (0, -2)], [(0, X, -3), (1, X, -3)])
    third = step(core, 1, [(0, 32767), (0, -32768)], [(0, X, 0), (1, X, 0)])
    figures = (
        first.offset, [f["score"] for f in beam_fields(first)[:2]],
        second.offset, [f["score"] for f in beam_fields(second)[:2]],
        third.offset, [f["score"] for f in beam_fields(third)[:2]],
    )
    expected = (
        0xFFFFFFF9, [0, -2],
        0xFFFFFFF6, [0, -2],
        (0xFFFFFFF6 + 32767) & 0xFFFFFFFF, [0, -32768 + (1 if bad else 0)],
    )
    assert (figures == expected) != bad


# Empty beam: offset kept, BEAM and TOKEN all zeros
def test_empty_beam(bad):
    core = loaded_core(names_graph())
    step(core, 2, [(0, 0)], [(0, X, -4)], sou=1)
    result = step(core, 2, [(0, 0), None], [(1, X, -4), (0, 0, X, -1)])
    figures = (result.offset, result.beam_beat, result.token_beat)
    assert (figures == (0xFFFFFFFC, 0, (1 if bad else 0))) != bad


# Beam SRAM words and ring words of a committed step
def test_memories(bad):
    graph = names_graph()
    core = loaded_core(graph)
    step(core, 3, [(0, 0)], [(0, K, -1), (0, X, -2)], sou=1)
    result = step(core, 3, [(graph.state_of([K]), 0), (0, -9)], [(0, L, -1), (1, 0, -2)])
    kl = graph.state_of([K, L])
    offset = 5 + 5
    beam_word = core.beam[3 * 16 + 0 * 8 + 0]
    ring_word = core.bp0[3 * 32 + 1] | (core.bp1[3 * 32 + 1] << 128)
    slot0 = unpack_hyp(beam_word & 0xFFFFFFFF)
    token0 = unpack_token(ring_word & 0xFFFFFFFF)
    figures = (beam_word >> 32, slot0["state"], token0["token"], token0["delta"], ring_word)
    expected = (offset + (1 if bad else 0), kl, L, 6, result.token_beat)
    assert (figures == expected) != bad


# Traceback: 40 steps wrap the 32-step ring
def test_traceback_wrap(bad):
    core = loaded_core(names_graph())
    hypotheses = [(0, 0)]
    result = None
    for number in range(40):
        result = step(core, 3, hypotheses, [(0, 0x10 + number, -1), (0, 0, -5)],
                      sou=int(number == 0), eou=int(number == 39))
        hypotheses = [(f["state"], f["score"]) for f in beam_fields(result)[:2]]
    tokens = []
    headers = []
    for beat in result.trace:
        records = unpack_beat(beat)
        headers.append(records[0])
        for j in range(12):
            tokens.append((records[2 + j // 2] >> (16 * (j % 2))) & 0xFFFF)
    expected_tokens = [0x10 + n for n in range(8, 40)] + [0] * 4
    expected_headers = [(3 << 29) | (b << 27) | (32 << 21) | (1 << 20) | 40 for b in range(3)]
    if bad:
        expected_tokens[0] += 1
    assert ((tokens, headers) == (expected_tokens, expected_headers)) != bad


# Traceback follows parents, not slot 0
def test_traceback_parents(bad):
    core = loaded_core(names_graph())
    first = step(core, 4, [(0, 0)], [(0, 0x11, -1), (0, 0x12, -2)], sou=1)
    hypotheses = [(f["state"], f["score"]) for f in beam_fields(first)[:2]]
    second = step(core, 4, hypotheses, [(1, 0x13, -1), (0, 0x14, -5)])
    hypotheses = [(f["state"], f["score"]) for f in beam_fields(second)[:2]]
    third = step(core, 4, hypotheses, [(1, 0x15, -1), (0, 0x16, -9)], eou=1)
    records = unpack_beat(third.trace[0])
    figures = (len(third.trace), records[0], records[1], records[2], records[3])
    expected = (1, (4 << 29) | (3 << 21) | 3, third.offset,
                0x11 | (0x14 << 16), 0x15 + (1 if bad else 0))
    assert (figures == expected) != bad
