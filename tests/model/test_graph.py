# ----------------------------------------------------------------------------
# test_graph.py : hash, compiler placement and rejection
# ----------------------------------------------------------------------------

from collections import Counter

import pytest

from model.capacity import SETS, draw_set
from model.graph import GraphError, compile_graph, hash_index
from tests.model.conftest import A, B, D, K, L, M, N, loaded_core, names_graph


# Hash values worked by hand from the specification, section 4.4
@pytest.mark.parametrize("state, token, seed, value", [
    (0x1FF, 0xABC, 0x2D, 0x6F),
    (0x000, 0x001, 0x00, 0x01),
    (0x100, 0x100, 0x00, 0x11),
    (0x0FF, 0x000, 0x00, 0x03),
])
def test_hash(state, token, seed, value, bad):
    expected = value ^ (0x40 if bad else 0)
    assert (hash_index(state, token, seed) == expected) != bad


# Every bucket is reached: for each seed and token, the 256 values of the
# state's low bits give the 256 buckets (requirements, Function: 512 arcs in
# two-way buckets).
@pytest.mark.parametrize("token", [0x000, 0x001, 0x0FF, 0x5A3, 0xFFF])
def test_hash_buckets(token, bad):
    reached = min(len({hash_index(state, token, seed) for state in range(256)})
                  for seed in range(256))
    expected = 256 + (1 if bad else 0)
    assert (reached == expected) != bad


# Trie fields
@pytest.mark.parametrize("path, fail, acc, bank, u", [
    ((A,),           (),     3,  0,  3),
    ((A, B),         (B,),   6,  0,  6),
    ((A, B, D),      (),     11, 11, 0),
    ((A, N, N, A),   (A,),   10, 10, 0),
    ((B,),           (),     4,  4,  0),
    ((K, L),         (),     12, 0,  12),
])
def test_trie_fields(path, fail, acc, bank, u, bad):
    graph = names_graph()
    record = graph.record(graph.state_of(path))
    expected = (graph.state_of(fail), acc, bank, u + (1 if bad else 0))
    assert ((record["fail"], record["acc"], record["bank"], record["u"]) == expected) != bad


# Placement: every arc is found by a probe of its own bucket
def test_placement(bad):
    graph = names_graph()
    core = loaded_core(graph)
    found = 0
    for src, token, dst, weight in graph.arcs:
        arc = core.probe(graph.number[src], token)
        if arc and arc["dst"] == graph.number[dst] and arc["weight"] == weight:
            found += 1
    ways = sum(((word >> 63) & 1) + ((word >> 127) & 1) for word in graph.arc_image)
    expected = len(graph.arcs) + (1 if bad else 0)
    assert ((found, ways) == (expected, expected)) != bad


# Rejection with the largest bucket load: three tokens with one token key
# (section 4.4) fall in one bucket from the same state at every seed.
def test_rejection_load(bad):
    tokens = [0x001, 0x111, 0x221]
    phrases = [([token], [1]) for token in tokens]
    best = min(max(Counter(hash_index(0, token, seed) for token in tokens).values())
               for seed in range(256))
    with pytest.raises(GraphError) as error:
        compile_graph(phrases, tries=0)
    expected = best + (1 if bad else 0)
    assert (best == 3 and f"largest bucket load {expected}" in str(error.value)) != bad


# Capacity: 511 names of one token each (512 states, 511 arcs, all from the
# root) place with the compiler's first numbering.
def test_capacity_root(bad):
    phrases = [([token], [1]) for token in range(1, 512)]
    graph = compile_graph(phrases, tries=0)
    ways = sum(((word >> 63) & 1) + ((word >> 127) & 1) for word in graph.arc_image)
    expected = 511 + (1 if bad else 0)
    assert (ways == expected) != bad


# Range checks: the boundary compiles, one past it is rejected
@pytest.mark.parametrize("phrases, backoff", [
    ([([A], [127])], 0),
    ([([A, B], [100, 27])], 0),
    ([([A, B], [-100, -28])], 0),
    ([([A, B], [1, 1])], 63),
])
def test_ranges(phrases, backoff, bad):
    if bad:
        tokens, weights = phrases[-1]
        weights = weights[:-1] + [weights[-1] + (1 if weights[-1] > 0 else -1)]
        phrases = phrases[:-1] + [(tokens, weights)]
        backoff = backoff + 1 if backoff else 0
    if bad:
        with pytest.raises(GraphError):
            compile_graph(phrases, backoff=backoff)
    else:
        compile_graph(phrases, backoff=backoff)


def test_conflicting_weights(bad):
    phrases = [([A, B], [1, 2]), ([A, D], [1 + (1 if bad else 0), 3])]
    if bad:
        with pytest.raises(GraphError):
            compile_graph(phrases)
    else:
        compile_graph(phrases)


# Placed graph size (specification, section 4.1; figure from
# `python3 -m model.capacity`): all 40 random sets of names of two to five
# tokens with 80 arcs place. At 100 arcs 4 of the 40 sets do not place (three
# first tokens with one t8), so the corrupted figure fails.
def test_capacity_random_names(bad):
    arcs = 100 if bad else 80
    count = 0
    for index in range(SETS):
        try:
            compile_graph(draw_set(arcs, index))
            count += 1
        except GraphError:
            pass
    assert (count == SETS) != bad
