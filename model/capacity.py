# ----------------------------------------------------------------------------
# capacity.py : placed graph size of the compiler (specification, section 4.1)
#
# Generates the figure of specification 4.1: the fraction of random graphs
# that compile_graph places, against the arc count.
#
#   python3 -m model.capacity            (about 6 minutes at one thread)
#
# A set is a list of biasing names of two to five tokens each. Tokens are
# drawn uniformly from 1 to 4095; every arc weight is 1. Names share a
# prefix only by chance. A set grows name by name until its trie holds the
# target arc count exactly (a name that would overshoot the target, or leave
# one arc over, is drawn again). Each set has its own fixed random seed, so
# the output repeats. Each set is compiled with compile_graph at its default
# settings (64 random numberings after the first, all 256 HASH_SEED values,
# rng_seed 1). A trie of N arcs has N + 1 states, so 511 arcs is the largest
# graph within 512 states. Arc counts run from 20 to 511 in steps of 20,
# then in steps of 5 between the largest count up to which every set placed
# and the smallest at which none did. A set that is not placed and has three
# first tokens with one t8 value (section 4.4) is counted apart: the root is
# state 0 under every numbering, so no numbering or seed places it.
# ----------------------------------------------------------------------------

import random
import sys
import time

from model.graph import MAX_STATES, GraphError, compile_graph

SETS = 40
COARSE = list(range(20, 500, 20)) + [500, MAX_STATES - 1]
FINE_STEP = 5


def draw_set(arcs, set_index):
    """Names of two to five tokens whose trie has exactly `arcs` arcs."""
    rng = random.Random(1_000_003 * arcs + set_index)
    prefixes = set()
    phrases = []
    left = arcs
    while left:
        length = rng.randint(2, 5)
        tokens = [rng.randint(1, 0xFFF) for _ in range(length)]
        new = [tuple(tokens[:i + 1]) for i in range(length)
               if tuple(tokens[:i + 1]) not in prefixes]
        if not new or len(new) > left or left - len(new) == 1:
            continue
        prefixes.update(new)
        phrases.append((tokens, [1] * length))
        left -= len(new)
    return phrases


def t8(token):
    return (token & 0xFF) ^ ((token >> 8) << 4)


def root_limited(phrases):
    """True when three first tokens share t8. The root is always state 0 and
    every seed maps equal r to one bucket, so no numbering or seed places
    such a set (specification, section 4.4)."""
    firsts = {tokens[0] for tokens, _ in phrases}
    values = [t8(token) for token in firsts]
    return max(values.count(value) for value in set(values)) >= 3


def placed(phrases):
    try:
        compile_graph(phrases)
    except GraphError:
        return False
    return True


roots = {}


def sweep(counts, results):
    for arcs in counts:
        if arcs in results:
            continue
        start = time.time()
        count = limited = 0
        for index in range(SETS):
            phrases = draw_set(arcs, index)
            if placed(phrases):
                count += 1
            elif root_limited(phrases):
                limited += 1
        results[arcs] = count
        roots[arcs] = limited
        print(f"{arcs:4d} arcs  {count:2d} of {SETS} placed  {count / SETS:4.2f}  "
              f"{limited:2d} not placed with three first tokens of one t8  "
              f"({time.time() - start:4.1f} s)", flush=True)


def half_point(results):
    """Arc count at which the placed fraction crosses 0.5, linear between
    the two counts that bracket it."""
    points = sorted(results.items())
    for (a0, c0), (a1, c1) in zip(points, points[1:]):
        f0, f1 = c0 / SETS, c1 / SETS
        if f0 >= 0.5 >= f1 and f0 != f1:
            return a0 + (f0 - 0.5) * (a1 - a0) / (f0 - f1), a0, a1
    return None, None, None


def structured():
    """Graphs built to the hash's structure (specification, section 4.4)."""
    rows = []
    # 511 names of one token each, tokens 1 to 511: from the root, t8 takes
    # each of its 256 values twice.
    phrases = [([token], [1]) for token in range(1, 512)]
    rows.append(("511 one-token names, tokens 1 to 511", phrases))
    # The same count of one-token names with tokens drawn at random.
    rng = random.Random(7)
    tokens = rng.sample(range(1, 0x1000), 511)
    rows.append(("511 one-token names, tokens drawn at random",
                 [([token], [1]) for token in tokens]))
    # Two-token names: 31 first tokens, each followed by the 15 second
    # tokens 0x010 to 0x0F0 (t8 = j << 4, a coset of one 4-bit subspace).
    # With the first (breadth-first) numbering, states 1 to 31 leave two
    # free ways in each group of 16 buckets; the first tokens take them.
    seconds = [j << 4 for j in range(1, 16)]
    firsts = []
    for c in range(1, 16):
        firsts += [c, c ^ 0x10]        # t8 of buckets c and c ^ 0x10
    firsts += [0x30]                   # t8 = 0x30, low nibble 0: a free way
    phrases = [([first, second], [1, 1]) for first in firsts for second in seconds]
    rows.append(("two-token names: 31 first tokens x 15 aligned second tokens",
                 phrases))
    rng = random.Random(8)
    firsts = rng.sample(range(1, 0x1000), 31)
    seconds = rng.sample(range(1, 0x1000), 15)
    phrases = [([first, second], [1, 1]) for first in firsts for second in seconds]
    rows.append(("two-token names: 31 random first tokens x 15 random second tokens",
                 phrases))
    for title, phrases in rows:
        arcs = len({tuple(tokens[:i + 1]) for tokens, _ in phrases
                    for i in range(len(tokens))})
        try:
            graph = compile_graph(phrases)
            result = f"placed, HASH_SEED 0x{graph.seed:02X}"
        except GraphError as error:
            result = f"not placed ({error})"
        print(f"  {title}: {arcs} arcs, {result}")


def main():
    start = time.time()
    print("Placed graph size of the model's compiler (specification 4.1)")
    print(f"{SETS} sets a count; names of 2 to 5 tokens, tokens uniform in "
          "1..4095, weights 1; compile_graph defaults (64 tries, 256 seeds)")
    results = {}
    sweep(COARSE, results)
    full = max(a for a in COARSE if all(results[b] == SETS for b in COARSE if b <= a))
    none = min(a for a in COARSE if a > full and results[a] == 0)
    print(f"fine steps of {FINE_STEP} arcs from {full} to {none}")
    sweep(range(full + FINE_STEP, none, FINE_STEP), results)
    all_placed = [a for a, c in sorted(results.items()) if c == SETS]
    largest = max(a for a in all_placed
                  if all(results[b] == SETS for b in results if b <= a))
    half, below, above = half_point(results)
    none_from = min(a for a, c in results.items()
                    if all(results[b] == 0 for b in results if b >= a))
    print()
    print("Table (arcs, placed, fraction, not placed with a root t8 triple)")
    for arcs, count in sorted(results.items()):
        print(f"  {arcs:4d}  {count:2d}/{SETS}  {count / SETS:4.2f}  {roots[arcs]:2d}")
    print()
    print(f"largest arc count with all {SETS} sets placed (and all below it): {largest}")
    if half is None:
        print("half point: not bracketed")
        return 1
    print(f"half placed at {half:.0f} arcs (between {below} and {above})")
    print(f"no set placed from {none_from} arcs up")
    print()
    print("Structured cases")
    structured()
    print(f"run time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
