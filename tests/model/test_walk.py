# ----------------------------------------------------------------------------
# test_walk.py : lane walk and delta rules on small graphs
# ----------------------------------------------------------------------------

import pytest

from tests.model.conftest import A, B, D, K, L, M, N, X, ladder_graph, loaded_core, names_graph


def walk_path(core, graph, path, token, eou=0):
    return core.walk(graph.state_of(path), token, eou)


# Single walks: (path, token, eou) -> (new path, delta, hops)
@pytest.mark.parametrize("path, token, eou, end, delta, hops", [
    ((),           A, 0, (A,),         3,   0),
    ((),           X, 0, (),           0,   0),
    ((A, N, N),    A, 0, (A, N, N, A), 3,   0),
    ((A, N, N, A), X, 0, (),           0,   2),
    ((A, B),       X, 0, (),           -2,  2),
    ((A, N),       B, 0, (B,),         -1,  1),
    ((A, N, N, A), B, 0, (A, B),       6,   1),
    ((K, L),       0, 0, (K, L),       0,   0),
    ((K, L),       0, 1, (K, L),       -12, 0),
    ((K,),         L, 1, (K, L),       -6,  0),
    ((K, L),       M, 1, (K, L, M),    6,   0),
    ((A, N, N, A), B, 1, (A, B),       0,   1),
    ((),           X, 1, (),           0,   0),
    ((B,),         0, 1, (B,),         0,   0),
])
def test_delta(path, token, eou, end, delta, hops, bad):
    graph = names_graph()
    core = loaded_core(graph)
    state, got, got_hops, limit, _ = walk_path(core, graph, path, token, eou)
    expected = (graph.state_of(end), delta + (1 if bad else 0), hops, False)
    assert ((state, got, got_hops, limit) == expected) != bad


# DR-2: a completed name keeps its bonus when the next token breaks it
def test_completed_name_keeps_bonus(bad):
    graph = names_graph()
    core = loaded_core(graph)
    state = 0
    total = 0
    for token in (A, N, N, A, X):
        state, delta, _, _, _ = core.walk(state, token, 0)
        total += delta
    assert (total == 10 + (1 if bad else 0)) != bad


# Suffix name: "b" inside "a b d"; tokens a, b, x keep w(b) = 4
def test_suffix_name_keeps_bonus(bad):
    graph = names_graph()
    core = loaded_core(graph)
    state = 0
    deltas = []
    for token in (A, B, X):
        state, delta, _, _, _ = core.walk(state, token, 0)
        deltas.append(delta)
    assert ((deltas, sum(deltas)) == ([3, 3, -2], 4 + (1 if bad else 0))) != bad


# Backoff of each state left: -2 at "a b", -3 at "b"
def test_backoff(bad):
    graph = names_graph(backoff={(A, B): -2, (B,): -3})
    core = loaded_core(graph)
    _, delta, _, _, _ = walk_path(core, graph, (A, B), X)
    assert (delta == -2 - 3 - 6 + 4 + (1 if bad else 0)) != bad


# Unfinished name at the end of the utterance loses its bonus
def test_eou_unfinished(bad):
    graph = names_graph()
    core = loaded_core(graph)
    state = 0
    total = 0
    for token, eou in ((K, 0), (L, 0), (0, 1)):
        state, delta, _, _, _ = core.walk(state, token, eou)
        total += delta
    assert (total == 0 + (1 if bad else 0)) != bad


# Walk limit on A^5 (u 1; banks 4, 2, 2, 0 on the states left)
@pytest.mark.parametrize("limit, delta, hops, hit", [
    (15, 7, 5, False),
    (5,  7, 5, False),
    (4,  7, 4, True),
    (2,  5, 2, True),
    (0,  -1, 0, True),
])
def test_walk_limit(limit, delta, hops, hit, bad):
    graph = ladder_graph()
    core = loaded_core(graph)
    core.walk_limit = limit
    state, got, got_hops, got_hit, _ = core.walk(graph.state_of([A] * 5), X, 0)
    expected = (0, delta + (1 if bad else 0), hops, hit)
    assert ((state, got, got_hops, got_hit) == expected) != bad
