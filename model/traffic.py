# ----------------------------------------------------------------------------
# traffic.py : contact-name graphs and decode step traffic
# ----------------------------------------------------------------------------

import random

from model.graph import compile_graph

SYLLABLES = (
    "an", "na", "ma", "ri", "jo", "el", "la", "da", "vid", "sa",
    "ra", "mi", "ke", "li", "tom", "ben", "al", "ex", "kat", "ie",
    "son", "ber", "ger", "wal", "ter", "lu", "cas", "em", "ma", "ol",
    "iv", "er", "no", "ah", "ch", "lo", "e", "zo", "ha", "rry",
)


def token_table(rng):
    numbers = rng.sample(range(1, 4096), 120)
    names = sorted(set(SYLLABLES))
    table = dict(zip(names, numbers[:len(names)]))
    others = numbers[len(names):]
    return table, others


def contact_phrases(rng, count, table):
    syllables = sorted(table)
    names = []
    seen = set()
    while len(names) < count:
        length = rng.choice((2, 2, 3, 3, 4))
        name = tuple(rng.choice(syllables) for _ in range(length))
        if name in seen:
            continue
        seen.add(name)
        names.append(name)
        if rng.random() < 0.2 and len(names) < count and length < 4:
            longer = name + (rng.choice(syllables),)
            if longer not in seen:
                seen.add(longer)
                names.append(longer)
    phrases = []
    for name in names:
        tokens = [table[s] for s in name]
        phrases.append((tokens, None))
    return phrases


def weigh(phrases, rng):
    weights = {}
    result = []
    for tokens, _ in phrases:
        row = []
        for depth in range(len(tokens)):
            key = tuple(tokens[:depth + 1])
            if key not in weights:
                weights[key] = rng.randint(1, 5)
            row.append(weights[key])
        result.append((tokens, row))
    return result


def backoff_by_depth(path):
    return -(len(path) % 3)


def contact_graph(seed, count=40):
    rng = random.Random(seed)
    table, others = token_table(rng)
    phrases = weigh(contact_phrases(rng, count, table), rng)
    graph = compile_graph(phrases, backoff=backoff_by_depth)
    return graph, table, others


class Decoder:

    def __init__(self, graph, others, rng):
        self.graph = graph
        self.others = others
        self.rng = rng
        self.children = {}
        for state in graph.states():
            self.children[state] = graph.children(state)

    def logprob(self):
        return -1 - int(self.rng.expovariate(1 / 12.0))

    def token_for(self, state, walk):
        rng = self.rng
        children = self.children.get(state, [])
        draw = rng.random()
        if state == 0:
            if draw < 0.5:
                return rng.choice(children)
            if draw < 0.8:
                return rng.choice(self.others)
            return 0
        if walk and draw < 0.5:
            if rng.random() < 0.5:
                return rng.choice(self.others)
            return rng.choice(self.children[0])
        if children and draw < 0.8:
            return rng.choice(children)
        return 0

    def candidates(self, hypotheses, walk):
        valid = [slot for slot, hyp in enumerate(hypotheses) if hyp is not None]
        candidates = []
        for _ in range(64):
            slot = valid[min(self.rng.randrange(len(valid)), self.rng.randrange(len(valid)))]
            token = self.token_for(hypotheses[slot][0], walk)
            candidates.append((slot, token, self.logprob()))
        return candidates
