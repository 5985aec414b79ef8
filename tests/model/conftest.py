# ----------------------------------------------------------------------------
# conftest.py : shared graphs and a loaded core for the model tests
# ----------------------------------------------------------------------------

import pytest

from model.decoder import Core
from model.graph import compile_graph

A, B, D, K, L, M, N, X = 0x101, 0x202, 0x404, 0x811, 0x922, 0xA33, 0xB44, 0xC55


def loaded_core(graph):
    core = Core()
    core.arc = list(graph.arc_image)
    core.state = list(graph.state_image)
    core.hash_seed = graph.seed
    return core


def names_graph(backoff=0):
    phrases = [
        ([B],          [4]),
        ([A, B, D],    [3, 3, 5]),
        ([A, N, N, A], [3, 2, 2, 3]),
        ([K, L, M],    [6, 6, 6]),
    ]
    return compile_graph(phrases, backoff=backoff)


def ladder_graph():
    phrases = [([A] * 2, [1] * 2), ([A] * 4, [1] * 4), ([A] * 6, [1] * 6)]
    return compile_graph(phrases)


@pytest.fixture(params=[False, True], ids=["figure", "corrupted"])
def bad(request):
    """Each check runs once on its figure and once on a corrupted figure,
    which it must reject."""
    return request.param
