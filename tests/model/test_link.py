# ----------------------------------------------------------------------------
# test_link.py : step framing and protocol drops
# ----------------------------------------------------------------------------

from model.decoder import pack_beat, pack_hyp
from model.script import cand_beats, hyp_records
from tests.model.conftest import K, L, X, loaded_core, names_graph

HYPS  = [(0, 0), (0, -3)]
CANDS = [(0, K, -1), (1, X, -2), (0, 0, -4), (1, K, -6)]


def send_step(core, stream, sou=1, beats=8):
    core.link_beat(1, pack_beat(hyp_records(stream, HYPS, sou, 0)))
    result = None
    for data in cand_beats(CANDS)[:beats]:
        result = core.link_beat(0, data)
    return result


def reference():
    core = loaded_core(names_graph())
    return send_step(core, 0)


# cand_sop at the fifth beat drops the partial step; the next step stands
def test_early_sop(bad):
    core = loaded_core(names_graph())
    send_step(core, 0, beats=4)
    result = send_step(core, 0)
    expected = reference().beam_beat ^ (1 if bad else 0)
    figures = (core.protocol_error, core.step_count, result.beam_beat)
    assert (figures == (1, 1, expected)) != bad


# Disagreeing records drop the step; its candidate beats are stray
def test_disagreeing_hypotheses(bad):
    core = loaded_core(names_graph())
    records = hyp_records(0, HYPS, 1, 0)
    records[7] = pack_hyp(1, 0, 0, 1, 1, 0)
    core.link_beat(1, pack_beat(records))
    outcomes = [core.link_beat(0, data) for data in cand_beats(CANDS)]
    figures = (core.protocol_error, core.step_count, outcomes.count(None))
    assert (figures == (1, 0, 8 + (1 if bad else 0))) != bad


# An invalid record of another stream is not compared
def test_invalid_record_other_stream(bad):
    core = loaded_core(names_graph())
    records = hyp_records(3, HYPS, 1, 0)
    records[7] = pack_hyp(0, 0, 0, 5, 0, 1)
    core.link_beat(1, pack_beat(records))
    outcomes = [core.link_beat(0, data) for data in cand_beats(CANDS)]
    figures = (core.protocol_error, core.step_count, outcomes.count(None))
    assert (figures == (0, 1, 7 + (1 if bad else 0))) != bad


# Record 0 invalid drops the step
def test_invalid_record_zero(bad):
    core = loaded_core(names_graph())
    records = hyp_records(0, [None, (0, 0)], 1, 0)
    core.link_beat(1, pack_beat(records))
    figures = (core.protocol_error, core.in_step)
    assert (figures == (1, bool(bad))) != bad


# A tenth beat is discarded; the completed step stands
def test_tenth_beat(bad):
    core = loaded_core(names_graph())
    result = send_step(core, 0)
    error_before = core.protocol_error
    core.link_beat(0, cand_beats(CANDS)[0])
    figures = (error_before, core.protocol_error, core.step_count, len(core.output), result.beam_beat)
    expected = (0, 1, 1, 2, reference().beam_beat ^ (1 if bad else 0))
    assert (figures == expected) != bad


# A dropped step after a step whose last candidate walks
def test_drop_after_walk(bad):
    graph = names_graph()
    kl = graph.state_of([K, L])
    candidates = CANDS + [(1, 0, -9)] * 59 + [(0, X, -1)]

    def walking_step(core):
        core.link_beat(1, pack_beat(hyp_records(2, [(kl, 0), (0, -3)], 1, 0)))
        for data in cand_beats(candidates):
            result = core.link_beat(0, data)
        return result

    core = loaded_core(graph)
    walking = walking_step(core)
    core.link_beat(1, pack_beat(hyp_records(3, HYPS, 1, 1)))
    core.link_beat(0, cand_beats(CANDS)[0])
    following = send_step(core, 2)
    fresh = loaded_core(graph)
    expected = (True, walking_step(fresh).beam_beat, send_step(fresh, 2).beam_beat, 2, 0)
    figures = (walking.candidates[63].walked, walking.beam_beat,
               following.beam_beat ^ (1 if bad else 0), core.step_count, core.length[3])
    assert (figures == expected) != bad


# rst_n keeps every SRAM and clears registers and streams
def test_reset_keeps_memories(bad):
    core = loaded_core(names_graph())
    send_step(core, 6)
    memories = (list(core.arc), list(core.state), list(core.beam), list(core.bp0), list(core.bp1))
    core.reset()
    kept = (core.arc, core.state, core.beam, core.bp0, core.bp1) == memories
    figures = (kept, core.step_count, core.offset[6], core.scale)
    assert (figures == (True, 0, 0, 0x10 + (1 if bad else 0))) != bad
