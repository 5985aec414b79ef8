# ----------------------------------------------------------------------------
# scenarios.py : the twelve bench runs
# ----------------------------------------------------------------------------

import copy
import random

from model import ahb as registers
from model.decoder import NUM_LANES, pack_beat, pack_hyp
from model.graph import compile_graph
from model.script import Run, beam_of, cand_beats, hyp_records
from model.traffic import Decoder, contact_graph

RST_CLK_CYCLES  = 28    # rst_n in a scan window, 25.5 ns
RST_HCLK_CYCLES = 10    # hresetn in a scan window, 25 ns
SCAN_CLK_CYCLES = 2400  # bound of a scan window, about three times its 32 writes
SCAN_EXIT_SCALE = 0x5A  # SCALE write refused at the end of a scan window

# Minimum reset lengths of the specification, section 9
RST_MIN_CLK_CYCLES  = 10    # rst_n, 9.09 ns
RST_MIN_HCLK_CYCLES = 2     # hresetn, 5 ns

# A register write takes 8 hclk cycles (22 clk cycles) from its address
# phase to its response, so reset delays of 0 to 25 clk cycles after the
# bus offers it meet every cycle of its crossing.
SWEEP_CLK_CYCLES = 26
SWEEP_OFFSETS_PS = (445, 45, 745)    # rst_n falls 10 ps, 410 ps or 620 ps before a rising clk edge
SWEEP_SETTLE     = 2            # hclk cycles from the release of rst_n to the next transfer

# Single steps in run names against STATUS reads, one hclk cycle (2.75 clk
# cycles) later each time, over more than one step's length
IDLE_SWEEP_HCLK_CYCLES = 16

# Unchecked beam and backpointer reads in run trace, about 22 clk cycles each,
# issued from the start of its eight-stream part to past its tracebacks
TRACE_READS = 120

# Run protocol: hops of the last candidate's walk before a cut step, one for
# each state of the K chain
WALK_HOPS = 15

# Run reset_ahb: a 32-step utterance of stream 7, whose traceback reads the
# ring for 32 clk cycles; a bp0 read offered a number of clk cycles after its
# last beat; hresetn at its minimum length a number of clk cycles after that.
TRACE_RESET_STEPS     = 32
TRACE_RESET_READ_WAIT = 4
TRACE_RESET_DELAYS    = (8, 14)

# Run ahb: lane words read before the first lane write, under +sram_fill.
# The core reset reaches the flops through two synchroniser flops that start
# in any state, so the flops act on their start state for at most two clk
# edges and are reset at the third. A lane's SRAM write at an edge takes the
# configuration unit's request flop as it stood before that edge, so at most
# three edges write, one word each.
POWER_UP_WORDS   = (0, 85, 170, 255)
PRE_RESET_WRITES = 3

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
def decode(run, decoder, rng, streams, steps, walk_rate, lengths, measure=False, order="round"):
    beams = {stream: None for stream in streams}
    left = {stream: 0 for stream in streams}
    for number in range(steps):
        if order == "round":
            stream = streams[number % len(streams)]
        else:
            stream = rng.choice(streams)
        sou = 0
        if beams[stream] is None:
            beams[stream] = [(0, 0)]
            left[stream] = rng.randint(*lengths)
            sou = 1
        left[stream] -= 1
        eou = int(left[stream] == 0)
        walk = rng.random() < walk_rate
        candidates = decoder.candidates(beams[stream], walk)
        result = run.step(stream, beams[stream], candidates, sou, eou, measure)
        beams[stream] = None if eou else beam_of(result)
    return beams


def read_counters(run):
    run.link_to_bus()
    run.poll_idle()
    run.read(registers.STATUS)
    run.read(registers.STEP_COUNT)
    run.read(registers.HOP_COUNT)
    run.read(registers.LIMIT_COUNT)


def finish(run):
    run.drain()
    read_counters(run)
    run.bus_to_link()
    return run


# ----------------------------------------------------------------------------
# Hand-built graphs
# ----------------------------------------------------------------------------
A, B, C, D, E, F, G = 0x101, 0x202, 0x303, 0x404, 0x505, 0x606, 0x707
K, L, M, N, X, Y, Z = 0x811, 0x922, 0xA33, 0xB44, 0xC55, 0xD66, 0xE77


CHAIN_PHRASES = [
    ([A, B, C, D, E], [2, 2, 2, 2, 2]),
    ([B, C, D, E],    [1, 1, 1, 1]),
    ([C, D, E],       [1, 1, 1]),
    ([D, E],          [1, 1]),
    ([E, G],          [3, 3]),
    ([C, D, F],       [1, 1, 4]),
]


def chain_graph(extra=()):
    return compile_graph(CHAIN_PHRASES + list(extra), backoff=lambda path: -1)


def ladder_graph(depth):
    phrases = [([A] * n, [1] * n) for n in range(2, depth + 1, 2)]
    phrases.append(([B, A], [2, 2]))
    return compile_graph(phrases, backoff=lambda path: -(len(path) % 2))


def names_graph():
    phrases = [
        ([A, N, N, A],    [3, 2, 2, 3]),
        ([B],             [4]),
        ([A, B, D],       [3, 3, 5]),
        ([K, L, M, N],    [6, 6, 6, 6]),
        ([E, L],          [1, 1]),
    ]
    return compile_graph(phrases, backoff=lambda path: -1 if len(path) > 1 else 0)


def small_graph(seeds=range(256)):
    phrases = [
        ([A, B],    [5, 5]),
        ([A, C],    [5, 1]),
        ([B, C, D], [2, 2, 2]),
        ([C],       [3]),
        ([D, A, B], [1, 1, 9]),
    ]
    return compile_graph(phrases, backoff=-1, seeds=seeds)


def load_and_start(run, graph, **settings):
    run.load_graph(graph)
    run.start(**settings)


# ----------------------------------------------------------------------------
# 1 workload
# ----------------------------------------------------------------------------
def workload():
    run = Run("workload")
    graph, _, others = contact_graph(11)
    rng = random.Random(101)
    load_and_start(run, graph, scale=0x20)
    decode(run, Decoder(graph, others, rng), rng, list(range(8)), 216, 0.12, (6, 16), measure=True)
    return finish(run)


# ----------------------------------------------------------------------------
# 2 walks
# ----------------------------------------------------------------------------
def walks():
    run = Run("walks")
    graph = chain_graph()
    rng = random.Random(202)
    load_and_start(run, graph)
    deep = [graph.state_of(path) for path in ([A, B, C, D, E], [B, C, D, E], [A, B, C, D],
                                               [C, D, E], [A, B, C], [D, E], [A, B], [C, D])]
    tokens = (G, F, X, E, A, D, 0)
    for number in range(40):
        stream = number % 3
        hypotheses = [(state, -3 * slot) for slot, state in enumerate(deep)]
        rng.shuffle(hypotheses)
        candidates = [(rng.randrange(8), rng.choice(tokens), -rng.randint(1, 30)) for _ in range(56)]

        # Last beat walks
        first = [slot for slot, (state, _) in enumerate(hypotheses) if state == deep[0]][0]
        candidates += [(first, rng.choice((X, G)), -rng.randint(1, 30)) for _ in range(8)]

        # Candidate i goes to lane i mod 6, so 60 to 63 end lanes 0 to 3. On
        # odd steps the last three candidates of lane 4 or lane 5 walk from the
        # deepest state and every other candidate from 42 on is a blank, so
        # that this lane finishes the step last.
        if number % 2 == 1:
            lane = NUM_LANES - 2 + (number // 2) % 2
            for index in range(42, 64):
                parent, token, logprob = candidates[index]
                if index % NUM_LANES == lane:
                    candidates[index] = (first, X, logprob)
                else:
                    candidates[index] = (parent, 0, logprob)
        run.step(stream, hypotheses, candidates, sou=int(number < 3))
    return finish(run)


# ----------------------------------------------------------------------------
# 3 walklimit
# ----------------------------------------------------------------------------
def walklimit():
    run = Run("walklimit")
    graph = ladder_graph(10)
    rng = random.Random(303)
    load_and_start(run, graph, walk_limit=3)
    rung = [0] + [graph.state_of([A] * n) for n in range(1, 11)]

    # No walk
    run.step(0, [(0, 0)], [(0, A, -1), (0, Z, -2), (0, 0, -3)], sou=1)
    run.drain()
    run.link_to_bus()
    run.wait_irq(0, 20)

    # Chains over the limit
    run.link_to_bus()
    hypotheses = [(rung[10], 0), (rung[3], -1), (rung[4], -2), (rung[2], -3)]
    candidates = [(rng.randrange(4), rng.choice((Z, A, B, 0)), -rng.randint(1, 20)) for _ in range(60)]
    candidates += [(0, Z, -1), (1, Z, -1), (2, Z, -1), (3, Z, -1)]
    run.step(1, hypotheses, candidates, sou=1)
    run.wait_irq(1, 400)
    run.drain()
    run.link_to_bus()
    run.poll_idle()
    run.read(registers.STATUS)
    run.read(registers.LIMIT_COUNT)
    run.read(registers.HOP_COUNT)

    # W1C clear
    run.write(registers.STATUS, registers.STATUS_WALK)
    run.wait_irq(0, 40)
    run.read(registers.STATUS)
    run.write(registers.LIMIT_COUNT, 0)
    run.read(registers.LIMIT_COUNT)

    # Limit of zero
    run.write(registers.CONTROL, 0)
    run.write(registers.WALK_LIMIT, 0)
    run.read(registers.WALK_LIMIT)
    run.start()
    run.step(2, [(rung[2], 0), (0, -1)], [(0, Z, -1), (1, Z, -1), (0, A, -2), (1, A, -2)], sou=1)
    run.wait_irq(1, 400)
    run.drain()
    read_counters(run)
    run.write(registers.STATUS, registers.STATUS_WALK)
    run.wait_irq(0, 40)
    run.bus_to_link()
    return run


# ----------------------------------------------------------------------------
# 4 blanks_ties
# ----------------------------------------------------------------------------
def blanks_ties():
    run = Run("blanks_ties")
    graph = small_graph()
    ab = graph.state_of([A, B])
    bc = graph.state_of([B, C])
    load_and_start(run, graph, bias_en=0xF7)

    # Blanks, invalid records, ties
    hypotheses = [(ab, 0), None, (bc, -4), (0, -4)]
    candidates = [
        (0, 0, -5), (2, 0, -1), (3, 0, -1), (1, 0, 0),
        (0, 1, C, 10), (0, 0, A, 10), (1, 2, D, -1), (0, 3, A, -1),
        (3, A, -1), (3, A, -1), (2, D, -5), (0, 0, -5),
        (0, 1, 0, 100), (3, C, 0), (2, 0, -1), (3, B, 1),
    ]
    run.step(0, hypotheses, candidates, sou=1)

    # Ties across dispatch rows: tokens off the graph miss at the root, so
    # every candidate of a block fuses to the same score and the index decides.
    for first, second in ((-7, -7), (-9, -7)):
        candidates = [(0, 0xE00 + index, first if index < 32 else second) for index in range(64)]
        run.step(1, [(0, 0)], candidates, sou=1)

    # Merge of close scores
    # Row 0 fills the running list with 0x700 down to 0x200. Row 1 entries 0
    # to 4 land just above running entries 1 to 5 and equal them above score
    # bit 6, 5, 4, 3 or 2, which decides their compare.
    upper = [0x700, 0x600, 0x500, 0x400, 0x300, 0x200]
    lower = [0x640, 0x520, 0x410, 0x308, 0x204, 0x101]
    candidates = [(0, 0xE00 + index, score) for index, score in enumerate(upper + lower)]
    run.step(1, [(0, 0)], candidates, sou=1)

    # Fewer than eight valid
    run.step(1, [(0, 0), (ab, -1)], [(0, A, -3), (1, 0, -3), (0, 0, -2)], sou=1)

    # Saturation
    hypotheses = [(0, 32000), (0, -32000), (ab, 30000)]
    candidates = [(0, 0, 32000), (0, A, 32000), (1, 0, -32000), (2, 0, 5000),
                  (1, B, -1000), (0, 0, 767), (2, C, 2000), (1, 0, -768)]
    run.step(2, hypotheses, candidates, sou=1)

    # Biasing off on stream 3
    # The link pauses before stream 3's step, so each lane takes its first
    # candidate in the cycle it arrives, while its compare register still holds
    # stream 2's bias enable. Lane 4's candidate is a direct hit.
    for stream in (2, 3):
        if stream == 3:
            run.link_wait(20)
        run.step(stream, [(0, 0), (graph.state_of([A]), -2)],
                 [(0, A, -4), (1, B, -4), (1, C, -4), (0, D, -4), (0, C, -4), (0, B, -4), (1, X, -4)])

    # End of utterance
    run.step(0, [(graph.state_of([A]), 0), (graph.state_of([B, C]), -1), (0, -2)],
             [(0, 0, -1), (1, 0, -1), (2, 0, -1), (0, B, -3), (1, D, -3), (2, C, -3)], eou=1)

    # SCALE 0 and 0xFF
    for scale in (0x00, 0xFF):
        run.stop()
        run.start(scale=scale)
        for stream in (4, 3):
            run.step(stream, [(0, 0), (graph.state_of([D, A]), -1), (ab, -3)],
                     [(0, A, -2), (1, B, -2), (2, X, -2), (0, D, -2), (1, 0, -2), (2, 0, -30)],
                     sou=1)
        run.step(5, [(0, -32768), (0, 32767)],
                 [(1, D, -20000), (0, D, -32768), (1, B, 32767), (0, 0, 10)], sou=1)

        # A failed partial match on each lane: deltas of -1 to -4 set bits 8
        # to 15, so at SCALE 0xFF every partial product carries the sign bits.
        run.step(4, [(0, 0), (ab, -3), (graph.state_of([D, A]), -1)],
                 [(1, X, -2), (2, D, -2), (1, D, -2), (2, X, -2), (1, X, -3), (2, D, -3), (0, A, -2)],
                 sou=1)

    # HASH_SEED bits 2:0 = 5: the state key of the arc hash rotates by 5.
    # Every other run's graph has a rotate amount of 0, 1, 2 or 6. The same
    # graph is placed again and only the changed words are written. Each lane
    # takes two hits from states other than the root, whose state keys are
    # not 0, so the rotate changes every issue address.
    placed = small_graph(seeds=range(5, 256, 8))
    assert placed.seed & 7 == 5
    run.stop()
    run.load_graph(placed, changed_only=True)
    run.start(scale=0x10)
    hypotheses = [(placed.state_of(path), -slot) for slot, path in enumerate(([A], [B], [B, C], [D], [D, A]))]
    tokens = (B, C, C, D, A, B)
    parents = (0, 0, 1, 2, 3, 4)
    candidates = [(parents[index % 6], tokens[index % 6], -1 - index // 6) for index in range(12)]
    result = run.step(5, hypotheses, candidates, sou=1)
    assert all(hypothesis[0] != 0 for hypothesis in beam_of(result) if hypothesis is not None)
    return finish(run)


# ----------------------------------------------------------------------------
# 5 names
# ----------------------------------------------------------------------------
def path_step(run, stream, hypotheses, token, sou=0, eou=0, extra=()):
    candidates = [(0, token, -1)] + list(extra)
    return run.step(stream, hypotheses, candidates, sou, eou)


def names():
    run = Run("names")
    graph = names_graph()
    load_and_start(run, graph)

    # Completed name, then a miss
    hypotheses = [(0, 0)]
    for number, token in enumerate((A, N, N, A, X)):
        result = path_step(run, 0, hypotheses, token, sou=int(number == 0), extra=[(0, 0, -9)])
        hypotheses = beam_of(result)

    # Suffix name
    hypotheses = [(0, 0)]
    for number, token in enumerate((A, B, X)):
        result = path_step(run, 1, hypotheses, token, sou=int(number == 0), extra=[(0, 0, -9)])
        hypotheses = beam_of(result)

    # Unfinished name at the end
    hypotheses = [(0, 0)]
    for number, token in enumerate((E, L, Y, K, L)):
        result = path_step(run, 2, hypotheses, token, sou=int(number == 0), extra=[(0, 0, -9)])
        hypotheses = beam_of(result)
    # The rival leads only once the unfinished part is taken off at the end.
    rival = -5 - hypotheses[1][1]
    candidates = [(0, 0, -1), (1, 0, rival)]
    probe = copy.deepcopy(run.core)
    plain = probe.commit_step(hyp_records(2, hypotheses, 0, 0), cand_beats(candidates))
    final = run.step(2, hypotheses, candidates, eou=1)
    assert plain.ranked[0].index != final.ranked[0].index

    # STATUS reads while single steps run. Only the last two candidates are
    # valid, so the sorter has nothing until the lanes' last entries reach
    # it, after the ingress has its credits back. The link lets the bus go
    # once the hypothesis beat is out, and the reads start one hclk cycle
    # later each time. STATUS.idle must read 0 until the step's TOKEN beat
    # is out; the bench checks that in this run.
    run.drain()
    hypotheses = [(0, 0)]
    candidates = [(0, 0, 0, 0)] * 62 + [(0, A, -1), (0, B, -9)]
    for delay in range(IDLE_SWEEP_HCLK_CYCLES):
        last = delay == IDLE_SWEEP_HCLK_CYCLES - 1
        run.beat(1, pack_beat(hyp_records(3, hypotheses, int(delay == 0), int(last))))
        run.link_to_bus()
        run.bus_idle(delay)
        for _ in range(2):
            run.read_unchecked(registers.STATUS)
        result = None
        for data in cand_beats(candidates):
            _, result = run.beat(0, data)
        hypotheses = beam_of(result)
        run.drain()
        run.bus_to_link()
    return finish(run)


# ----------------------------------------------------------------------------
# 6 interleave
# ----------------------------------------------------------------------------
def interleave():
    run = Run("interleave")
    graph, _, others = contact_graph(66, count=14)
    rng = random.Random(606)
    load_and_start(run, graph)
    decode(run, Decoder(graph, others, rng), rng, list(range(8)), 80, 0.3, (3, 12), order="random")
    return finish(run)


# ----------------------------------------------------------------------------
# 7 trace
# ----------------------------------------------------------------------------
def trace():
    run = Run("trace")
    graph, _, others = contact_graph(77, count=10)
    rng = random.Random(707)
    decoder = Decoder(graph, others, rng)
    load_and_start(run, graph)

    # Ring wrap, back-to-back utterances
    beam_0 = [(0, 0)]
    lengths_1 = [3, 1, 5, 2, 13, 12, 4]
    beam_1 = [(0, 0)]
    step_1 = 0
    for number in range(40):
        result = run.step(0, beam_0, decoder.candidates(beam_0, rng.random() < 0.3),
                          sou=int(number == 0), eou=int(number == 39))
        beam_0 = beam_of(result)
        while lengths_1:
            eou = int(step_1 == lengths_1[0] - 1)
            result = run.step(1, beam_1, decoder.candidates(beam_1, False),
                              sou=int(step_1 == 0), eou=eou)
            beam_1 = beam_of(result)
            step_1 += 1
            if not eou:
                break
            lengths_1.pop(0)
            beam_1 = [(0, 0)]
            step_1 = 0

    # One-step utterance whose path comes from hypothesis slot 1, so that the
    # traceback ends on slot 1. The next utterance of the stream waits for
    # that traceback, and its own must start again at slot 0: its slots 0 and
    # 1 hold different tokens.
    result = run.step(2, [(0, 0), (0, 0)], [(1, E, -1), (0, G, -40)], sou=1, eou=1)
    assert result.ranked[0].parent == 1
    result = run.step(2, [(0, 0), (0, 0)], [(0, E, -1), (1, G, -40)], sou=1, eou=1)
    assert result.ranked[0].parent == 0 and result.ranked[0].token != result.ranked[1].token

    # Beam and backpointer reads while the next utterances commit and trace
    # back (interface, section 10.3): each read waits for a free SRAM cycle.
    run.link_to_bus()
    for number in range(TRACE_READS):
        window = number % 3
        if window == 0:
            run.read_unchecked(registers.bp_address(0, number % 256, number // 3 % 4))
        elif window == 1:
            run.read_unchecked(registers.bp_address(1, number % 256, number // 3 % 4))
        else:
            run.read_unchecked(registers.beam_address(number % 128, number // 3 % 2))

    # Eight streams ending together
    lengths = {0: 33, 1: 25, 2: 24, 3: 13, 4: 12, 5: 2, 6: 1, 7: 32}
    beams = {stream: [(0, 0)] for stream in lengths}
    for number in range(33):
        for stream in range(8):
            start = 33 - lengths[stream]
            if number < start:
                continue
            eou = int(number == 32)
            result = run.step(stream, beams[stream], decoder.candidates(beams[stream], False),
                              sou=int(number == start), eou=eou)
            beams[stream] = beam_of(result)
    return finish(run)


# ----------------------------------------------------------------------------
# 8 ahb
# ----------------------------------------------------------------------------
def ahb():
    run = Run("ahb")
    first = small_graph()
    second, _, others = contact_graph(88, count=8)
    rng = random.Random(808)

    # Reset values
    for address in (registers.CONTROL, registers.STATUS, registers.SCALE, registers.WALK_LIMIT, registers.HASH_SEED,
                    registers.BIAS_EN, registers.LANE_SEL, registers.PARAM, registers.STEP_COUNT,
                    registers.HOP_COUNT, registers.LIMIT_COUNT):
        run.read(address)

    # Register widths
    for address, value in ((registers.SCALE, 0xFFFFFF5A), (registers.WALK_LIMIT, 0xFFFFFFF9),
                           (registers.HASH_SEED, 0x12345678), (registers.BIAS_EN, 0xA5A5A5A5),
                           (registers.LANE_SEL, 0xFFFFFFF7), (registers.CONTROL, 0xFFFFFFFE)):
        run.write(address, value)
        run.read(address)

    # Lane power-up words. The run has +sram_fill, under which the bench's
    # SRAM models start each lane's arc and state words with a pattern of the
    # lane's own (Bench vector files, SRAM power-up contents). Writes go to
    # every lane, so only these words show which lane a read comes from.
    # Before the core reset acts, the flops' start state can write up to
    # PRE_RESET_WRITES words of each SRAM, so of each SRAM's reads that many
    # may differ; a read from another lane, or an OR of lanes, differs in
    # all of them.
    for lane in range(run.core.num_lanes):
        run.write(registers.LANE_SEL, lane)
        for address_of, parts in ((registers.arc_address, 4), (registers.state_address, 2)):
            for number, word in enumerate(POWER_UP_WORDS):
                run.read_power_up(address_of(word, number % parts))
            run.changed_at_most(PRE_RESET_WRITES)

    # First graph and steps
    run.load_graph(first)
    run.write(registers.LANE_SEL, 0)
    run.start(scale=0x10, walk_limit=0xF, bias_en=0xFF)
    decoder = Decoder(first, [X, Y, Z], rng)
    decode(run, decoder, rng, [0, 5], 12, 0.5, (4, 5))
    run.stop()

    # Lane memory readback
    used = [word for word, value in enumerate(first.arc_image) if value][:4] + [255]
    for lane in (0, run.core.num_lanes - 1):
        run.write(registers.LANE_SEL, lane)
        for word in used:
            for part in range(4):
                run.read(registers.arc_address(word, part))
        for word in (0, 1, 2, 255):
            for part in range(2):
                run.read(registers.state_address(word, part))

    # Beam and ring readback
    for word in list(range(0, 8)) + list(range(88, 96)):
        for part in range(2):
            run.read(registers.beam_address(word, part))
    for memory in (0, 1):
        for word in (0, 1, 160, 161):
            for part in range(4):
                run.read(registers.bp_address(memory, word, part))

    # ERROR responses
    for address in (0x0002C, 0x0FFFC, 0x11000, 0x20800, 0x30400, 0x60000, 0xFFFFC):
        run.read(address)
        run.write(address, 0xDEADBEEF)
    run.read(0x00006)
    run.write(registers.LANE_SEL, run.core.num_lanes)
    run.read(registers.arc_address(used[0], 0))
    run.read(registers.state_address(0, 0))
    run.write(registers.LANE_SEL, 0xF)
    run.read(registers.arc_address(used[0], 1))
    run.read(registers.STATUS)
    run.wait_irq(1, 40)
    run.write(registers.STATUS, registers.STATUS_ACCESS)
    run.read(registers.STATUS)
    run.wait_irq(0, 40)
    run.write(registers.LANE_SEL, 0)

    # Access while running
    run.write(registers.CONTROL, 1)
    run.read(registers.arc_address(used[0], 0))
    run.write(registers.arc_address(used[0], 3), 0)
    run.read(registers.state_address(1, 0))
    run.write(registers.state_address(1, 1), 0)
    run.write(registers.beam_address(0, 1), 0)
    run.write(registers.bp_address(1, 0, 3), 0)
    run.read(registers.beam_address(8, 0))
    run.read(registers.bp_address(0, 0, 0))
    run.read(registers.STATUS)
    run.write(registers.STATUS, 0xFFFFFFFF)
    run.read(registers.STATUS)
    run.write(registers.CONTROL, 0)

    # Words written twice
    run.staging_known = False
    for word, first_value, second_value in ((7, (1 << 128) - 1, 0x0123456789ABCDEF_FEDCBA9876543210),
                                            (200, 0x5555 << 70, 0)):
        run.write_word(lambda w, p: registers.bp_address(0, w, p), 4, word, first_value)
        run.write_word(lambda w, p: registers.bp_address(0, w, p), 4, word, second_value)
        for part in range(4):
            run.read(registers.bp_address(0, word, part))
    run.write_word(registers.beam_address, 2, 127, 0xFFFF_FFFF_FFFF_FFFF)
    run.write_word(registers.beam_address, 2, 127, 0x1234_5678_0000_0000)
    run.read(registers.beam_address(127, 0))
    run.read(registers.beam_address(127, 1))

    # Second graph
    changed = [word for word in range(256) if first.arc_image[word] != second.arc_image[word]][:6]
    for word in changed[:4]:
        run.write_word(registers.arc_address, 4, word, second.arc_image[word] ^ ((1 << 128) - 1))
    run.load_graph(second, changed_only=True)
    # The configuration unit holds the last commit read word until the next
    # commit access. A backpointer read whose bits 95:64 are not 0 leaves
    # them there while the arc reads below gather their parts.
    okay, held = run.read(registers.bp_address(0, 7, 2))
    assert okay and held != 0
    for word in changed:
        for part in range(4):
            run.read(registers.arc_address(word, part))
    run.read(registers.HASH_SEED)

    # Steps on the second graph
    run.start()
    decode(run, Decoder(second, others, rng), rng, [1, 2, 3], 18, 0.3, (5, 7))
    finish(run)
    scan_shift(run, rng)
    return run


def scan_shift(run, rng):
    # Memory words written while scan_en is high must keep their contents.
    # In a netlist the flops shift in the window, so the first clk edge after
    # scan_en falls can make one SRAM access from the shifted state: of the
    # two words of each SRAM, one may change.
    memories = (
        (registers.arc_address, 4, (0x3C, 0xC3)),
        (registers.state_address, 2, (0x5A, 0xA5)),
        (registers.beam_address, 2, (0x11, 0x6E)),
        (lambda word, part: registers.bp_address(0, word, part), 4, (0x2D, 0xD2)),
        (lambda word, part: registers.bp_address(1, word, part), 4, (0x4B, 0xB4)),
    )
    run.link_to_bus()
    run.write(registers.CONTROL, 0)
    run.poll_idle()
    run.staging_known = False
    writes = []
    for address_of, parts, words in memories:
        for word in words:
            value = rng.getrandbits(32 * parts)
            run.write_word(address_of, parts, word, value)
            inverse = value ^ ((1 << (32 * parts)) - 1)
            writes += [(address_of(word, part), inverse >> (32 * part)) for part in range(parts)]
    run.bus_to_link()
    run.scan_window(writes, SCAN_CLK_CYCLES, RST_CLK_CYCLES, RST_HCLK_CYCLES, worst_phase=True)

    # A SCALE write at the first hclk edge after hresetn's release, while
    # test_mode is still 1 and rst_n still 0: the core reset is seen in hclk
    # directly, so the write gets ERROR and is not performed (specification,
    # section 9; interface, section 10.10). test_mode falls at the worst
    # phase for a request toggle that the write would have set.
    run.first_after(bus_side=True)
    run.write_refused(registers.SCALE, SCAN_EXIT_SCALE)

    # Readback after both resets
    run.link_to_bus()
    run.bus_idle(12)
    run.read(registers.STATUS)
    run.read(registers.SCALE)
    for lane in range(run.core.num_lanes):
        run.write(registers.LANE_SEL, lane)
        for address_of, _, words in memories[:2]:
            for word in words:
                run.read_kept(address_of(word, 0))
            run.changed_at_most(1)
    run.write(registers.LANE_SEL, 0)
    for address_of, _, words in memories[2:]:
        for word in words:
            run.read_kept(address_of(word, 0))
        run.changed_at_most(1)
    run.bus_to_link()


# ----------------------------------------------------------------------------
# 9 protocol
# ----------------------------------------------------------------------------
def protocol():
    run = Run("protocol")
    graph = chain_graph([([K] * WALK_HOPS, [1] * WALK_HOPS)])
    rng = random.Random(909)
    load_and_start(run, graph)
    abcde = graph.state_of([A, B, C, D, E])
    plain = [(rng.randrange(2), rng.choice((A, B, X, 0)), -rng.randint(1, 20)) for _ in range(64)]

    # Tenth beat
    run.step(0, [(0, 0), (0, -1)], plain, sou=1)
    run.link_wait(20)
    run.beat(0, 0x0F0F_0F0F)
    run.drain()
    run.link_to_bus()
    run.poll_idle()
    run.read(registers.STATUS)
    run.write(registers.STATUS, registers.STATUS_PROTOCOL)
    run.read(registers.STATUS)
    run.bus_to_link()

    # Early cand_sop
    run.beat(1, pack_beat(hyp_records(1, [(0, 0)], 1, 0)))
    for number in range(4):
        run.beat(0, 0x8001_0000 | number)
    run.step(1, [(0, 0)], plain[:16], sou=1)

    # Disagreeing hypothesis records
    records = hyp_records(2, [(0, 0)] * 7, 1, 0)
    records[7] = pack_hyp(1, 0, 0, 3, 1, 0)
    run.beat(1, pack_beat(records))
    for number in range(8):
        run.beat(0, 0x8002_0000 | number)
    run.beat(1, pack_beat(hyp_records(2, [], 1, 0)))

    # Stray beat
    run.beat(0, 0xFFFF_FFFF)

    # Dropped step after a walk
    candidates = plain[:56] + [(0, X, -1)] * 8
    run.step(2, [(abcde, 0), (0, -2)], candidates, sou=1)
    run.beat(1, pack_beat(hyp_records(3, [(0, 0)], 1, 1)))
    for number in range(6):
        run.beat(0, 0x8000_0000 | (A << 16) | number)
    run.step(2, [(abcde, 0), (0, -1)], candidates)
    run.step(3, [(0, 0)], plain, sou=1, eou=1)
    run.drain()

    # Dropped steps closed just after a commit. A lone hypothesis beat of
    # stream 2 follows a step of stream 1, then 1 to 7 candidate beats of
    # stream 2 follow a step whose last candidate walks 15 hops from K^15.
    # A step of stream 3 cuts each, back to back. With up to three candidate
    # beats the sorter closes the dropped step while the commit of stream 1
    # still writes its beam, so an abort close meets the beam writes.
    ladder = graph.state_of([K] * WALK_HOPS)
    hypotheses = [(0, 0), (0, -1), (ladder, -2)]
    walking = plain[:63] + [(2, X, -1)]
    for beats in range(8):
        run.step(1, hypotheses, walking if beats else plain, sou=1)
        run.beat(1, pack_beat(hyp_records(2, [(0, 0)], 1, 0)))
        for number in range(beats):
            run.beat(0, 0x8000_0000 | (A << 16) | (beats << 4) | number)
        run.step(3, [(0, 0), (0, -3)], plain, sou=1)
    return finish(run)


# ----------------------------------------------------------------------------
# Reset sweeps
# ----------------------------------------------------------------------------
# Each iteration offers a SCALE write and applies the reset a delay later,
# from before its address phase to after its response, so that the reset
# meets every cycle of the request and acknowledge toggles. The second
# sweep has one transfer more before the write, so that the toggles rise in
# one sweep and fall in the other.
def sweep_values(rng):
    # Two SCALE values, neither of them the reset value
    return rng.sample([value for value in range(1, 256) if value != 0x10], 2)


# rst_n falls at both offsets after each delay. The bus waits after the
# release until the synchronised reset has ended in hclk, so every later
# transfer makes a handshake, and the four of each iteration leave the
# toggles where the reset left them.
def core_sweep(run, rng):
    for parity in (0, 1):
        for delay in range(SWEEP_CLK_CYCLES):
            for offset in SWEEP_OFFSETS_PS:
                flight, after = sweep_values(rng)
                if parity:
                    run.read(registers.SCALE)
                run.bus_to_link()
                run.write(registers.SCALE, flight)
                run.link_wait(delay)
                run.reset_core(RST_MIN_CLK_CYCLES, offset_ps=offset)
                run.link_to_bus()

                # A write in flight is never performed after the reset.
                run.bus_idle(SWEEP_SETTLE)
                run.read(registers.SCALE)
                run.read(registers.SCALE)
                run.write(registers.SCALE, after)
                run.read(registers.SCALE)


def bus_sweep(run, rng):
    for parity in (0, 1):
        for delay in range(SWEEP_CLK_CYCLES):
            flight, after = sweep_values(rng)
            if parity:
                run.read(registers.SCALE)
            run.bus_to_link()

            # The write in flight is cut or ends before the reset, and is
            # performed at most once. The next write meets the first hclk
            # edge after the release and overwrites it.
            run.write(registers.SCALE, flight)
            run.first_after(bus_side=True)
            run.write(registers.SCALE, after)
            run.read(registers.SCALE)
            run.link_wait(delay)
            run.reset_bus(RST_MIN_HCLK_CYCLES)


def both_sweep(run, rng):
    for parity in (0, 1):
        for delay in range(SWEEP_CLK_CYCLES):
            flight, after = sweep_values(rng)
            if parity:
                run.read(registers.SCALE)
            run.bus_to_link()
            run.write(registers.SCALE, flight)
            run.first_after(bus_side=False)
            run.read_refused(registers.SCALE)
            run.link_wait(delay)
            run.reset_bus(RST_MIN_HCLK_CYCLES)
            run.reset_core(RST_MIN_CLK_CYCLES, offset_ps=SWEEP_OFFSETS_PS[delay % 2])
            run.read(registers.SCALE)
            run.write(registers.SCALE, after)
            run.read(registers.SCALE)


# ----------------------------------------------------------------------------
# 10 reset_core
# ----------------------------------------------------------------------------
def reset_core():
    run = Run("reset_core")
    graph = small_graph()
    rng = random.Random(1010)
    decoder = Decoder(graph, [X, Y, Z], rng)
    load_and_start(run, graph, scale=0x30)
    decode(run, decoder, rng, [0, 1], 6, 0.3, (3, 3))
    run.drain()

    # Reset in mid-traffic: a step half sent and beam reads in flight
    run.link_to_bus()
    for word in range(6):
        run.read_unchecked(registers.beam_address(word, 0))
    run.step(6, [(0, 0)], decoder.candidates([(0, 0)], False), sou=1)
    run.beat(1, pack_beat(hyp_records(7, [(0, 0)], 1, 0)))
    for number in range(3):
        run.beat(0, 0x8000_0000 | number)
    run.section()
    run.reset_core(RST_MIN_CLK_CYCLES, release_beat=True)
    run.link_to_bus()

    # Beat in the first clk cycle after the reset, and a step
    # The step is held at the link until run is set.
    run.bus_idle(8)
    run.read(registers.SCALE)
    run.read(registers.CONTROL)
    run.start(notify=False, scale=0x30)
    decode(run, decoder, rng, [0, 2], 4, 0.0, (2, 2))
    run.drain()

    # Reset with a read in flight
    # Idle first, because commit writes to the SRAMs can trail the results.
    run.link_to_bus()
    run.poll_idle()
    run.bus_to_link()
    run.read_unchecked(registers.STEP_COUNT)
    run.link_wait(4)
    run.section()
    run.reset_core(RST_MIN_CLK_CYCLES)
    run.link_to_bus()
    run.bus_idle(8)
    run.read(registers.STATUS)
    run.read(registers.STEP_COUNT)

    # Access in the first hclk cycle after the reset: ERROR
    run.bus_to_link()
    run.first_after(bus_side=False)
    run.read_refused(registers.SCALE)
    run.read(registers.SCALE)
    run.reset_core(RST_MIN_CLK_CYCLES)
    run.link_to_bus()

    # Reset in each cycle of a transfer
    core_sweep(run, rng)

    # Minimum length at the worst phase, with the request toggle at 1
    # A pulse one clk cycle shorter leaves the old toggle at the clk side's
    # compare, and the write is performed again after the reset.
    run.write(registers.SCALE, sweep_values(rng)[0])
    run.bus_to_link()
    run.reset_core(RST_MIN_CLK_CYCLES, worst_phase=True)
    run.link_to_bus()
    run.bus_idle(SWEEP_SETTLE)
    run.read(registers.SCALE)
    run.drain()

    run.start(scale=0x30)
    decode(run, decoder, rng, [3, 4], 6, 0.3, (3, 3))
    run.drain()

    # SRAM contents kept
    run.link_to_bus()
    run.poll_idle()
    for word in range(0, 16):
        run.read(registers.beam_address(word, 0))
    for word in (0, 1, 32, 33):
        run.read(registers.bp_address(0, word, 0))
    run.read(registers.STEP_COUNT)
    run.bus_to_link()
    return run


# ----------------------------------------------------------------------------
# 11 reset_ahb
# ----------------------------------------------------------------------------
def reset_ahb():
    run = Run("reset_ahb")
    graph = small_graph()
    rng = random.Random(1111)
    decoder = Decoder(graph, [X, Y, Z], rng)
    load_and_start(run, graph, scale=0x24, walk_limit=5)
    run.drain()

    # AHB reset while decoding
    # The empty section ends at the reset, so the results that follow it are still checked.
    run.section()
    decode(run, decoder, rng, [0, 1, 2], 6, 0.3, (4, 4))
    run.link_to_bus()
    run.read_unchecked(registers.HOP_COUNT)
    run.first_after(bus_side=True)
    run.read(registers.SCALE)
    run.link_wait(4)
    run.section()
    run.reset_bus(RST_MIN_HCLK_CYCLES, release_beat=True)
    run.link_to_bus()

    # Access and beat in the first cycle after the release
    run.read(registers.WALK_LIMIT)
    run.read(registers.CONTROL)
    decode(run, decoder, rng, [3, 4], 6, 0.3, (3, 3))
    run.drain()

    # Reset in each cycle of a transfer
    run.link_to_bus()
    bus_sweep(run, rng)
    run.bus_to_link()
    trace_read_reset(run, decoder)
    run.section()
    decode(run, decoder, rng, [5, 6], 6, 0.3, (3, 3))
    return finish(run)


# hresetn while a backpointer read waits for a traceback. The read reaches the
# configuration block, which ends it only after the traceback's ring reads
# (interface, section 5), later than the crossing's clk side leaves its reset.
# Its reply must be dropped (specification, section 9.1): the transfer that
# meets the first hclk edge after the release gets its own read data, and so
# does each one after it.
def trace_read_reset(run, decoder):
    run.drain()
    run.section()
    for delay in TRACE_RESET_DELAYS:
        beam = [(0, 0)]
        for number in range(TRACE_RESET_STEPS):
            eou = int(number == TRACE_RESET_STEPS - 1)
            result = run.step(7, beam, decoder.candidates(beam, False), sou=int(number == 0), eou=eou)
            beam = beam_of(result)
        run.link_wait(TRACE_RESET_READ_WAIT)
        run.link_to_bus()
        run.read_unchecked(registers.bp_address(0, TRACE_RESET_STEPS, 0))
        run.first_after(bus_side=True)
        run.read(registers.SCALE)
        run.read(registers.WALK_LIMIT)
        run.read(registers.HASH_SEED)
        run.link_wait(delay)
        run.reset_bus(RST_MIN_HCLK_CYCLES)
        run.bus_to_link()
        run.drain()
        run.section()


# ----------------------------------------------------------------------------
# 12 reset_both
# ----------------------------------------------------------------------------
def reset_both():
    run = Run("reset_both")
    first = small_graph()
    rng = random.Random(1212)
    load_and_start(run, first)
    decode(run, Decoder(first, [X, Y, Z], rng), rng, [0, 1], 4, 0.3, (4, 4))
    run.drain()

    # Both resets, with steps in flight
    # The bus waits for the release of rst_n, the later of the two.
    run.link_to_bus()
    run.first_after(bus_side=False)
    run.read_refused(registers.SCALE)
    decode(run, Decoder(first, [X, Y, Z], rng), rng, [2], 2, 0.0, (9, 9))
    run.section()
    # The link script goes on once hresetn is low, so rst_n overlaps it.
    run.reset_bus(RST_MIN_HCLK_CYCLES)
    run.reset_core(RST_MIN_CLK_CYCLES, release_beat=True)
    run.link_to_bus()

    # New run
    second = names_graph()
    run.bus_idle(8)
    run.read(registers.STATUS)
    run.load_graph(second, changed_only=True)
    run.start(scale=0x18)
    decode(run, Decoder(second, [X, Y, Z, A, K], rng), rng, [0, 1, 2, 3], 24, 0.3, (3, 7))
    run.drain()

    # Both resets in each cycle of a transfer
    run.link_to_bus()
    run.write(registers.CONTROL, 0)
    run.poll_idle()
    both_sweep(run, rng)
    run.bus_to_link()
    run.drain()
    return finish(run)


RUNS = (workload, walks, walklimit, blanks_ties, names, interleave,
        trace, ahb, protocol, reset_core, reset_ahb, reset_both)
