# ----------------------------------------------------------------------------
# graph.py : phrase graph compiler, hash and memory images
# ----------------------------------------------------------------------------

import random
from collections import deque

import numpy as np

MAX_STATES = 512
MAX_ARCS   = 512
ARC_WORDS  = 256
STATE_WORDS = 256


class GraphError(ValueError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def rotl8(value, count):
    count &= 7
    return ((value << count) | (value >> (8 - count))) & 0xFF


# ----------------------------------------------------------------------------
# Hash (specification, section 4.4)
# ----------------------------------------------------------------------------
def hash_index(state, token, seed):
    t8 = (token & 0xFF) ^ (((token >> 8) & 0xF) << 4)
    s8 = (state & 0xFF) ^ ((state >> 8) & 1)
    r = rotl8(s8, seed & 7) ^ t8 ^ (seed & 0xF8)
    return r ^ ((r << 1) & (r << 2) & 0xFF)


def _rotl8_array(values, count):
    count &= 7
    return ((values << count) | (values >> (8 - count))) & 0xFF


def hash_array(states, tokens, seed):
    t8 = (tokens & 0xFF) ^ (((tokens >> 8) & 0xF) << 4)
    s8 = (states & 0xFF) ^ ((states >> 8) & 1)
    r = _rotl8_array(s8, seed & 7) ^ t8 ^ (seed & 0xF8)
    return r ^ ((r << 1) & (r << 2) & 0xFF)


# ----------------------------------------------------------------------------
# Record packing (specification, sections 4.2 and 4.3)
# ----------------------------------------------------------------------------
def pack_arc(src, token, dst, weight, dst_u):
    return ((1 << 63)
            | ((src & 0x1FF) << 54)
            | ((token & 0xFFF) << 42)
            | ((dst & 0x1FF) << 33)
            | ((weight & 0xFF) << 25)
            | ((dst_u & 0xFF) << 17))


def unpack_arc(word):
    return {
        "valid":  (word >> 63) & 1,
        "src":    (word >> 54) & 0x1FF,
        "token":  (word >> 42) & 0xFFF,
        "dst":    (word >> 33) & 0x1FF,
        "weight": signed(word >> 25, 8),
        "dst_u":  signed(word >> 17, 8),
    }


def pack_state(fail, backoff, acc, u):
    return (((fail & 0x1FF) << 23)
            | ((backoff & 0x7F) << 16)
            | ((acc & 0xFF) << 8)
            | (u & 0xFF))


def unpack_state(record):
    return {
        "fail":    (record >> 23) & 0x1FF,
        "backoff": signed(record >> 16, 7),
        "acc":     signed(record >> 8, 8),
        "u":       signed(record, 8),
    }


# ----------------------------------------------------------------------------
# Compiled graph
# ----------------------------------------------------------------------------
class Graph:

    def __init__(self, nodes, arcs, number, seed):
        self.nodes = nodes
        self.arcs = arcs
        self.number = number
        self.seed = seed
        self.arc_image = [0] * ARC_WORDS
        self.state_image = [0] * STATE_WORDS
        self.way = {}
        self._build_images()

    def _build_images(self):
        ordered = sorted(self.arcs, key=lambda a: (self.number[a[0]], a[1]))
        for src, token, dst, weight in ordered:
            s = self.number[src]
            d = self.number[dst]
            address = hash_index(s, token, self.seed)
            word = self.arc_image[address]
            arc = pack_arc(s, token, d, weight, self.nodes[dst]["u"])
            if word & ((1 << 64) - 1) == 0:
                self.arc_image[address] = word | arc
                self.way[(s, token)] = (address, 0)
            else:
                self.arc_image[address] = word | (arc << 64)
                self.way[(s, token)] = (address, 1)
        for node_id, node in enumerate(self.nodes):
            s = self.number[node_id]
            record = pack_state(self.number[node["fail"]], node["backoff"],
                                node["acc"], node["u"])
            self.state_image[s >> 1] |= record << (32 * (s & 1))

    # Lookups
    def state_of(self, tokens):
        node_id = 0
        for token in tokens:
            node_id = self.nodes[node_id]["children"][token]
        return self.number[node_id]

    def node_of_state(self, state):
        for node_id, number in enumerate(self.number):
            if number == state:
                return self.nodes[node_id]
        raise KeyError(state)

    def record(self, state):
        node = self.node_of_state(state)
        return {
            "fail": self.number[node["fail"]],
            "backoff": node["backoff"],
            "acc": node["acc"],
            "bank": node["bank"],
            "u": node["u"],
            "final": node["final"],
        }

    def children(self, state):
        node = self.node_of_state(state)
        return sorted(node["children"])

    def states(self):
        return list(self.number)


# ----------------------------------------------------------------------------
# Compiler
# ----------------------------------------------------------------------------
def _build_trie(phrases, backoff):
    nodes = [{"children": {}, "final": False, "depth": 0, "path": ()}]
    arcs = {}
    for tokens, weights in phrases:
        if len(tokens) == 0 or len(tokens) != len(weights):
            raise GraphError("phrase needs one weight per token")
        node_id = 0
        for token, weight in zip(tokens, weights):
            if not 1 <= token <= 0xFFF:
                raise GraphError(f"token {token} out of range 1 to 4095")
            if not fits(weight, 8):
                raise GraphError(f"arc weight {weight} outside 8-bit signed range")
            children = nodes[node_id]["children"]
            if token in children:
                child = children[token]
                if arcs[(node_id, token)][1] != weight:
                    raise GraphError(f"arc {nodes[child]['path']} has two weights")
            else:
                child = len(nodes)
                nodes.append({
                    "children": {},
                    "final": False,
                    "depth": nodes[node_id]["depth"] + 1,
                    "path": nodes[node_id]["path"] + (token,),
                })
                children[token] = child
                arcs[(node_id, token)] = (child, weight)
            node_id = child
        nodes[node_id]["final"] = True
    if len(nodes) > MAX_STATES:
        raise GraphError(f"{len(nodes)} states, limit {MAX_STATES}")
    if len(arcs) > MAX_ARCS:
        raise GraphError(f"{len(arcs)} arcs, limit {MAX_ARCS}")

    # Failure pointers and weights
    root = nodes[0]
    root.update(fail=0, acc=0, bank=0, u=0, backoff=0)
    queue = deque()
    for token, child in root["children"].items():
        nodes[child]["fail"] = 0
        queue.append((0, token, child))
    order = []
    while queue:
        parent, token, node_id = queue.popleft()
        order.append(node_id)
        node = nodes[node_id]
        if parent != 0:
            state = nodes[parent]["fail"]
            while token not in nodes[state]["children"] and state != 0:
                state = nodes[state]["fail"]
            node["fail"] = nodes[state]["children"].get(token, 0)
        node["acc"] = nodes[parent]["acc"] + arcs[(parent, token)][1]
        node["bank"] = node["acc"] if node["final"] else nodes[parent]["bank"]
        node["u"] = node["acc"] - node["bank"]
        if callable(backoff):
            node["backoff"] = backoff(node["path"])
        elif isinstance(backoff, dict):
            node["backoff"] = backoff.get(node["path"], 0)
        else:
            node["backoff"] = backoff
        for name in ("acc", "u"):
            if not fits(node[name], 8):
                raise GraphError(f"{name} {node[name]} of {node['path']} outside 8-bit signed range")
        if not fits(node["backoff"], 7):
            raise GraphError(f"backoff {node['backoff']} of {node['path']} outside 7-bit signed range")
        for child_token, child in node["children"].items():
            queue.append((node_id, child_token, child))
    arc_list = [(src, token, dst, weight) for (src, token), (dst, weight) in arcs.items()]
    return nodes, arc_list, order


def _max_loads(src_numbers, tokens):
    loads = np.zeros(256, dtype=np.int64)
    for seed in range(256):
        index = hash_array(src_numbers, tokens, seed)
        loads[seed] = np.bincount(index, minlength=256).max() if len(index) else 0
    return loads


def compile_graph(phrases, backoff=0, tries=64, rng_seed=1, seeds=range(256)):
    # seeds: the HASH_SEED values the placement may take, all 256 by default
    seeds = list(seeds)
    if not seeds or any(not 0 <= seed < 256 for seed in seeds):
        raise GraphError(f"HASH_SEED choices {seeds} not within 0 to 255")
    nodes, arcs, order = _build_trie(phrases, backoff)
    count = len(nodes)
    rng = random.Random(rng_seed)
    tokens = np.array([a[1] for a in arcs], dtype=np.int64)
    best_load = None
    for attempt in range(tries + 1):
        if attempt == 0:
            number = [0] * count
            for position, node_id in enumerate(order):
                number[node_id] = position + 1
        else:
            pool = rng.sample(range(1, MAX_STATES), count - 1)
            number = [0] + pool
        src_numbers = np.array([number[a[0]] for a in arcs], dtype=np.int64)
        loads = _max_loads(src_numbers, tokens)
        seed = min(seeds, key=lambda value: (loads[value], value))
        load = int(loads[seed])
        if best_load is None or load < best_load:
            best_load = load
        if load <= 2:
            return Graph(nodes, arcs, number, seed)
    raise GraphError(f"graph cannot be placed: largest bucket load {best_load}")
