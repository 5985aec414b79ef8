.. ---------------------------------------------------------------------------
.. spec.rst : bsd decoder specification
.. ---------------------------------------------------------------------------

======================================================
bsd: contextual-biasing transducer beam-search decoder
======================================================

1. Overview
===========

The block ``bsd`` takes one decode step at a time from the neural accelerator
over a 256-bit valid/ready link, looks up each candidate token in a compiled
contact-name graph, adds the scaled graph weight to the candidate's
log-probability, keeps the best eight of 64 candidates and returns the new beam.
At the end of an utterance it returns the best path's tokens (TRACE).
Configuration and graph loading use a 32-bit AHB-Lite slave on its own clock.

The sizing parameter ``NUM_LANES`` (6 to 10) sets the number of lookup lanes.
The block is built with 6 lanes. The requirements (sections Scope and
Function) estimate about 50,000 cells and fix the lane count by trial
synthesis, and 6 is the count whose synthesis comes nearest that size. The
flow's synthesis gives 68,158 cells at
6 lanes, 75,996 at 7 lanes and
78,847 at 8 lanes, on commit
ef68b35 with NUM_LANES set at synthesis (a later commit adds the barrier collector and the admission rule: 68,215 cells at 6 lanes on 1084540).

Each lane holds a private copy of the graph in one arc SRAM
(``fakeram_256x128``) and one state SRAM (``fakeram_256x64``). The commit unit
holds the beam SRAM (``fakeram7_128x64``) and two backpointer SRAMs
(``fakeram_256x128``). At 6 lanes the block has 15 SRAMs: 12 in the lanes
and 3 in the commit unit. They are 8 ``fakeram_256x128``, 6
``fakeram_256x64`` and 1 ``fakeram7_128x64``.

Clocks: ``clk`` (core, 909 ps) and ``hclk`` (AHB, 2.5 ns), asynchronous.

2. Ports
========

The ports are listed in the table below. Every input and output of the link
has a register at the port.

================  =====  =======  ===============================================
Port              Dir    Width    Function
================  =====  =======  ===============================================
clk               in     1        core clock
rst_n             in     1        core reset, active low, asynchronous assert
hclk              in     1        AHB clock
hresetn           in     1        AHB reset, active low, released on an hclk edge
cand_valid        in     1        link beat valid
cand_ready        out    1        link beat accepted when valid and ready
cand_sop          in     1        beat is a hypothesis beat (start of step)
cand_data         in     256      eight 32-bit records, record i at bits 32i+31:32i
res_valid         out    1        result beat valid
res_ready         in     1        result beat taken when valid and ready
res_type          out    2        0 BEAM, 1 TOKEN, 2 TRACE
res_last          out    1        last beat of a packet
res_data          out    256      eight 32-bit records
ahb_hsel          in     1        AHB-Lite slave select
ahb_haddr         in     20       byte address
ahb_htrans        in     2        IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite        in     1
ahb_hsize         in     3        only 2 (32 bits) is accepted
ahb_hburst        in     3        not used, every beat is taken as single
ahb_hprot         in     4        not used
ahb_hwdata        in     32
ahb_hready        in     1        fabric HREADY
ahb_hrdata        out    32
ahb_hreadyout     out    1
ahb_hresp         out    1        0 OKAY, 1 ERROR
ahb_irq           out    1        high while any sticky error is set
scan_en           in     1        scan shift enable
test_mode         in     1        test mode
scan_in           in     16       scan chain inputs
scan_out          out    16       scan chain outputs (tied low in the RTL)
================  =====  =======  ===============================================

3. Link formats
===============

3.1 Hypothesis record
---------------------

=======  ======  =================================================
Bits     Field   Meaning
=======  ======  =================================================
31       valid
30:22    state   graph state, 9 bits
21:6     score   16-bit signed, log domain
5:3      stream  0 to 7
2        sou     start of utterance
1        eou     end of utterance
0        spare   sent as 0, ignored
=======  ======  =================================================

3.2 Candidate record
--------------------

=======  ========  ==============================================
Bits     Field     Meaning
=======  ========  ==============================================
31       valid
30:28    parent    hypothesis slot 0 to 7
27:16    token     12 bits, 0 is blank
15:0     logprob   16-bit signed
=======  ========  ==============================================

A candidate is valid when its valid bit is 1 and its parent's hypothesis
record is valid. The candidate index is ``beat * 8 + position``, where beat is
0 to 7 among the candidate beats and position is the record number 0 to 7.

3.3 Step framing
----------------

A step is one hypothesis beat (``cand_sop`` = 1) followed by eight candidate
beats (``cand_sop`` = 0). The step is complete at its ninth beat and always
stands. Stream, sou and eou come from record 0 of the hypothesis beat.

Link errors set the sticky protocol error (STATUS bit 8):

* A hypothesis beat whose record 0 is invalid, or any of whose valid records
  has stream, sou or eou different from record 0, drops the step before
  anything is admitted, whatever CONTROL.run holds. Invalid records are not
  compared, because a BEAM beat looped back has all-zero invalid slots.
* A ``cand_sop`` before the ninth beat drops the partial step. Candidates of
  the partial step that already reached the lanes are discarded, its output
  credits are returned, and the new hypothesis beat starts a new step. Their
  walks count in HOP_COUNT, LIMIT_COUNT and STATUS.walk.
* A beat with ``cand_sop`` = 0 outside a step is discarded.

3.4 Admission
-------------

A hypothesis beat is admitted when CONTROL.run is 1, the output buffer has
room for the step's BEAM and TOKEN beats, and the stream has no traceback
pending. The link enters a three-beat input buffer, and admission is decided
at its head. A held hypothesis beat therefore stops the link once the buffer
is full, so up to three beats are accepted behind it before ``cand_ready``
falls. The traceback-pending bit of a
stream is set when a step with eou = 1 is admitted, and cleared when its
TRACE beats have been queued for output or the step is dropped.

Candidates go to the lanes in dispatch rows of 6, in index order, one row a
cycle. A step's 64 candidates take 11 rows (ceil(64 / 6)), 10 rows of 6 and
a last row of 4. Row r holds candidates 6r to 6r + 5, and candidate i goes
to lane i mod 6, so the last row uses lanes 0 to 3. Each lane has a
four-entry input FIFO. A row is dispatched only when every lane that it
uses has a free entry. The ingress counts the free entries of each lane,
and a lane's pops reach that count one cycle late, because they cross the
die. A beat carries 8 candidates and the lanes take 6 a cycle, so in
sustained traffic the input buffer fills and ``cand_ready`` falls within a
step.

The eighth candidate beat (candidates 56 to 63) takes two rows: row 9
(candidates 54 to 59) and row 10 (candidates 60 to 63). The ingress does
not accept a step's eighth candidate beat while the lane FIFOs hold more
than one row ahead of it. The beat's two rows then follow its acceptance
without a wait, and the step latency of section 10 holds when the link
sends beats back to back.

4. Graph
========

4.1 Graph contents
------------------

A graph has up to 512 states and 512 arcs. State 0 is the root. Each lane
holds an identical copy, and AHB writes to the arc and state windows go to all
lanes.

* acc(s): sum of arc weights on the path from the root to s.
* bank(s): acc of the deepest final state on the path from the root to s
  (0 if none).
* u(s) = acc(s) - bank(s), the unfinished part. u is 0 at a final state.
* fail(s): the failure state (longest proper suffix of s that is a state).
* backoff(s): 7-bit signed weight added when a walk leaves s.

A graph of names is a trie: N arcs take N + 1 states, so it holds at most 511
arcs. The model's compiler places every graph of up to 80 arcs drawn as random
names of two to five tokens, tokens uniform in 1 to 4095 (40 of 40 sets at 20,
40, 60 and 80 arcs), half of those of 153 arcs and none from 195 arcs up;
511 arcs are placed only for graphs whose tokens are aligned to the hash
(section 4.4), such as 511 one-token names with tokens 1 to 511
(``python3 -m model.capacity``). This is a miss against the requirement of
512 arcs: random names place in full up to 80 arcs, in half at 153 arcs.
Two causes stand in section 4.4: the root is state 0 under every numbering, so
three first tokens with one t8 value are never placed (every miss from 85 to
135 arcs), and seed[7:3] and the last step of the hash leave the bucket loads
unchanged, so the 256 seeds give at most 8 distinct bucket loads a
numbering.

4.2 Arc SRAM
------------

Word address = hash(state, token, seed). A 128-bit word holds two arcs:
way 0 in bits 63:0 and way 1 in bits 127:64.

=======  ========  ==============================================
Bits     Field     Meaning
=======  ========  ==============================================
63       valid
62:54    src       source state
53:42    token
41:33    dst       destination state
32:25    weight    8-bit signed
24:17    dst_u     8-bit signed, u of the destination state
16:0     spare     written as 0
=======  ========  ==============================================

A probe (s, t) hits when a way is valid and its src equals s and its token
equals t. A graph never places the same (src, token) in both ways.

4.3 State SRAM
--------------

State s is at word s[8:1]; s[0] = 0 selects bits 31:0, 1 selects 63:32.

=======  ========  ==============================================
Bits     Field     Meaning
=======  ========  ==============================================
31:23    fail      failure state
22:16    backoff   7-bit signed
15:8     acc       8-bit signed
7:0      u         8-bit signed
=======  ========  ==============================================

4.4 Hash
--------

All values are 8 bits; rotl(x, n) rotates left by n, and << shifts left
with the result cut to 8 bits.

::

  t8 = token[7:0] ^ {token[11:8], 4'b0000}
  s8 = state[7:0] ^ {7'b0000000, state[8]}
  r  = rotl(s8, seed[2:0]) ^ t8 ^ {seed[7:3], 3'b000}
  h  = r ^ ((r << 1) & (r << 2))

Each step is a bijection of 8 bits: for a given token and seed, the 256
values of s8 give the 256 buckets.

The graph compiler in the model chooses the state numbering and the seed so
that no bucket takes three arcs; a graph it cannot place is rejected with the
largest bucket load reported.

5. Lookup and fusion
====================

5.1 Walk
--------

For a candidate with parent state s0 and token t:

* Blank (t = 0): the new state is s0 and the graph delta is 0. No SRAM is read,
  except on an eou step (5.3).
* Invalid candidate: no SRAM is read; the result is invalid.
* Otherwise the lane probes (s, t) with s = s0. On a hit the new state is the
  arc's dst. On a miss at s != root, the walk leaves s, s becomes fail(s), and
  the lane probes again in the next cycle. A miss at the root ends at the root.
* After WALK_LIMIT hops, a further miss at a state other than the root ends
  the walk at the root and sets the sticky walk-limit error (STATUS bit 9).
  That state counts as left.

Delta, with left states s0 .. s(k-1):

* k = 0, hit: delta = weight.
* k = 0, miss at the root: delta = 0.
* k >= 1: delta = sum of backoff(si) for i < k, minus u(s0), plus sum of
  bank(si) for 1 <= i < k, plus either acc(sk) + weight after a hit at sk, or 0
  when the walk ends at the root.

A completed name therefore keeps its bonus, and so does the deepest completed
name on the path to each state that the walk leaves after the first. A
completed name that lies inside the state where the walk hits gets no bonus.

5.2 Fusion
----------

::

  scaled = (delta * SCALE) >>> 4          (delta 16-bit signed, SCALE 8-bit unsigned)
  fused  = sat16(pscore + logprob + scaled)

If the stream's BIAS_EN bit is 0, scaled is 0. The walk and the reported
delta are unchanged.

5.3 End of utterance
--------------------

On a step with eou = 1 the delta of every valid candidate also subtracts u of
its new state: dst_u of the hit arc, u(s0) of a blank (its state record is
read), 0 at the root. An unfinished match therefore loses its bonus before
the final beam is ranked.

6. Ranking and results
======================

6.1 Order
---------

Valid candidates are ranked by fused score, highest first. Equal scores are
ranked by lower candidate index. The best eight form the new beam; slots
beyond the number of valid candidates are invalid.

6.2 Normalisation
-----------------

Each stream keeps a 32-bit offset O. With f0 the best fused score:

* slot i score = sat16(fi - f0), so the best is 0;
* O becomes f0 on an sou step, else O + f0 (32-bit wrap);
* an empty beam leaves O unchanged, on an sou step too.

6.3 Result packets
------------------

Per committed step one packet of two beats: BEAM (``res_last`` = 0) then TOKEN
(``res_last`` = 1).

* BEAM record i: valid, new state, normalised score, stream, sou = 0,
  eou = the step's eou, spare 0. An invalid slot is all zeros.
* TOKEN record i (token_rec): valid, parent, token, delta (16-bit signed).
  An invalid slot is all zeros.

On an eou step, the TRACE of the stream follows in 1 to 3 beats, each a packet
of its own with ``res_last`` = 1. Step packets may pass between TRACE beats.
TRACE beats of one stream leave in beat order.

TRACE beat:

==========  ============================================================
Record      Contents
==========  ============================================================
0           31:29 stream, 28:27 beat number, 26:21 depth (0 to 32),
            20 truncated (length > 32), 19:16 zero, 15:0 length
            (steps since the stream's last sou step, saturating at 65535)
1           absolute best score O, 32-bit signed
2 to 7      twelve 16-bit token slots, slot j in record 2 + j/2, bits
            15:0 for even j and 31:16 for odd j; token in bits 11:0
==========  ============================================================

The path starts at slot 0 of the final beam and follows parents back through
the backpointer ring. depth = min(length, 32). Slot j of beat b holds the
token of time position b * 12 + j, oldest first; blanks are included as 0.
Beats = ceil(depth / 12). Unused slots are 0. An empty final beam traces from
its all-zero slot 0 (token 0, parent 0).

7. Commit and memories
======================

* Beam SRAM: per stream, 8 current and 8 next words at address
  {stream, half, slot}. Word = {absolute score of the slot (O + normalised
  score, 32 bits), BEAM record (32 bits)}. An invalid slot's word is
  {O, 0}. A commit writes the eight slots to the next half and swaps the
  halves.
* Backpointer ring: one 256-bit word per step at {stream, position}, position
  = steps since sou, modulo 32. Bits 127:0 (TOKEN records 0 to 3) go to SRAM
  bp0 and bits 255:128 (records 4 to 7) to bp1. The sou step writes position 0.

8. Configuration (AHB-Lite)
===========================

8.1 Transfers
-------------

Only 32-bit (HSIZE 2), aligned transfers are accepted. Every register and
memory access crosses to ``clk`` and inserts wait states. IDLE and BUSY
transfers get a zero-wait OKAY. ERROR is the two-cycle response. An access to
an unmapped address, of another size, or unaligned, gets ERROR and sets the
sticky access error (STATUS bit 10). So does any access that section 8.3
refuses.

8.2 Registers
-------------

=======  ===========  =====  =======  ==========================================
Offset   Name         Acc    Reset    Function
=======  ===========  =====  =======  ==========================================
0x00     CONTROL      RW     0        bit 0 run
0x04     STATUS       R/W1C  1        bit 0 idle (RO), bit 8 protocol error,
                                      bit 9 walk-limit error, bit 10 access error
0x08     SCALE        RW     0x10     bits 7:0
0x0C     WALK_LIMIT   RW     0xF      bits 3:0
0x10     HASH_SEED    RW     0        bits 7:0
0x14     BIAS_EN      RW     0xFF     bit n enables biasing for stream n
0x18     LANE_SEL     RW     0        bits 3:0, lane 0 to 5 read by the arc and
                                      state windows
0x1C     PARAM        RO     6        bits 3:0 NUM_LANES
0x20     STEP_COUNT   RC     0        committed steps; a write clears it
0x24     HOP_COUNT    RC     0        failure hops, one per probe after the
                                      first (WALK_LIMIT for a walk that the
                                      limit ends); a write clears it
0x28     LIMIT_COUNT  RC     0        walks ended by WALK_LIMIT; a write clears it
=======  ===========  =====  =======  ==========================================

idle = no step admitted and not yet committed or dropped, no commit SRAM write
outstanding, no traceback pending or running, output buffer empty and no beat
held at the link. A write to PARAM is ignored and gets OKAY.

8.3 Memory windows
------------------

==================  ========  ===========  ==================================
Window              Memory    Word bits    Word address
==================  ========  ===========  ==================================
0x10000 - 0x10FFF   arc       128          haddr[11:4], part haddr[3:2]
0x20000 - 0x207FF   state     64           haddr[10:3], part haddr[2]
0x30000 - 0x303FF   beam      64           haddr[9:3], part haddr[2]
0x40000 - 0x40FFF   bp0       128          haddr[11:4], part haddr[3:2]
0x50000 - 0x50FFF   bp1       128          haddr[11:4], part haddr[3:2]
==================  ========  ===========  ==================================

Part 0 is word bits 31:0. A write stores its part in a 128-bit staging
register; the write to the top part (3 for 128-bit words, 1 for 64-bit words)
writes the whole word to the memory, with the other parts from the staging
register. Arc and state writes go to every lane whatever LANE_SEL holds;
reads come from LANE_SEL's lane (a read with LANE_SEL of 6 or more gets
ERROR). Arc and state accesses, and
beam and backpointer writes, are allowed only while CONTROL.run is 0 and
STATUS.idle is 1; otherwise ERROR. Beam and backpointer reads are allowed at
any time and take free SRAM cycles.

9. Clocks, resets and test
==========================

* ``rst_n``: asserted asynchronously, synchronised by two flops in each domain.
  It resets the whole ``clk`` domain (registers to reset values, streams,
  queues, counters, sticky errors) and both ends of the crossing. SRAM contents
  are kept. A reset in the eight cycles after a step closes can leave some of
  its beam slots unwritten (they keep their old words), even after its TOKEN
  beat has left. It sets each stream's O, utterance length and ring position
  to 0 and makes beam half 0 current, so the stream's first commit writes
  half 1.
* ``hresetn``: asserted and released on an hclk edge, as AHB requires. The AHB
  slave's address-phase and response flops are reset by it directly, so the
  slave takes an address phase in the first hclk cycle after release. It
  resets the AHB slave and both ends of the crossing, not the core.
* While the crossing is in reset the AHB slave inserts wait states; while the
  ``clk`` domain is in reset it answers every transfer with ERROR and starts no
  handshake. While ``rst_n`` is synchronised low, ``cand_ready`` and
  ``res_valid`` are 0.
* Minimum reset length: 9.09 ns (10 ``clk`` cycles) for ``rst_n`` and 5 ns
  (2 ``hclk`` cycles) for ``hresetn``, derived in section 9.2.
* Crossing: request toggle hclk to clk and acknowledge toggle clk to hclk,
  each through a two-flop synchroniser; address, data and read data held
  stable while a toggle is in flight. Interrupt: the OR of the sticky errors
  crosses by a two-flop synchroniser; ``ahb_irq`` is an hclk flop.
* Scan: ``scan_en`` forces every SRAM ``ce_in`` low. ``test_mode`` = 1 makes
  each reset synchroniser's output follow its reset port directly.
  Every flop is a mux-D scan flop (SDFH, output QN, so each stage inverts).
  Chains are stitched by location after global placement: chains 0 to 14
  on ``clk`` (867 or 868 flops each,
  in vertical strips from west to east, north along a strip's west half
  and back south along its east half) and chain 15 on ``hclk`` (125
  flops). ``scan_in[i]`` drives the first flop's SI; the last flop's QN
  drives ``scan_out[i]`` through a buffer. No chain ends on a
  synchroniser's first stage. In shift mode both clocks run at 10 ns.


9.1 Reset of one domain
-----------------------

The effect of each reset is given in the table below. The core reset is
the synchronised ``rst_n`` in ``clk``. It is asserted from the second
``clk`` edge after ``rst_n`` falls to the second ``clk`` edge after it
rises, and one edge later when the first synchroniser flop resolves late.
The same holds in ``hclk`` for the copy of ``rst_n`` that the AHB slave
and the crossing's ``hclk`` side use.

=============  ===========================  ===========================  ==========================
Reset          Cleared                      Ports while in reset         Keeps running
=============  ===========================  ===========================  ==========================
``rst_n``      every ``clk`` flop, both     ``cand_ready`` and           AHB slave, which answers
               ends of the crossing         ``res_valid`` 0; every AHB   ERROR and starts no
                                            transfer gets ERROR          handshake
``hresetn``    AHB slave, both ends of the  ``ahb_hreadyout`` 1,         core: steps, results,
               crossing                     ``ahb_hresp`` 0, no address  registers; an access that
                                            phase taken                  the core has taken ends
=============  ===========================  ===========================  ==========================

No port accepts a transfer while the logic behind it is in reset.
``cand_ready`` and ``res_valid`` are 0 from the third ``clk`` edge after
``rst_n`` falls until at least the third edge after it rises, so a beat
driven from the rise is accepted at the fourth edge at the earliest. A transfer whose address phase is taken while
``rst_n`` is low, or at the first ``hclk`` edge after it rises, gets ERROR.
At the second edge either response can occur, because the synchroniser may
resolve late. The configuration block ends an access that it has taken
under ``hresetn``, and its reply is dropped, because the crossing's
``clk`` side is in reset.

9.2 Minimum reset lengths
-------------------------

The minimum lengths follow from the crossing. The request toggle is cleared
on the ``hclk`` side and reaches the ``clk`` side's compare through three
flops (``u_sync_request`` and ``request_late``). The ``clk`` side must stay
in reset until that compare holds the cleared toggle. Otherwise it takes the
old toggle as a new request and performs the last transfer again (review
finding DR-8). The acknowledge toggle is cleared on the ``clk`` side and
reaches the ``hclk`` side's compare through three ``hclk`` flops. It must
be there before the first request after the release, or that request ends
at once with the old reply. The ``clk`` domain itself needs one edge of
reset, because every flop resets synchronously.

The bounds below take the worst phase of each reset edge against both
clocks. A synchroniser flop that resolves late acts as a reset edge just
after the clock edge, which the worst phase already covers, so only the
flops' setup and hold window is added.

* ``rst_n``: the ``hclk`` side clears the request toggle at most 3
  ``hclk`` periods after ``rst_n`` falls (7.5 ns). After the rise the
  ``clk`` compare holds the toggle as sampled at the last ``clk`` edge
  before the rise, so the toggle must be cleared one ``clk`` period
  (0.909 ns) before it. The request path needs 8.41 ns. The acknowledge
  path needs 3 ``clk`` periods (2.73 ns). The minimum is 10 ``clk``
  cycles, 9.09 ns, 0.68 ns above the request path.
* ``hresetn``: the ``hclk`` side clears the request toggle at the first
  ``hclk`` edge of the reset, and the ``clk`` compare holds a toggle
  sampled at most one ``clk`` period before the release. The request path
  needs 1 ``hclk`` period plus 1 ``clk`` period (3.41 ns). The
  acknowledge toggle is cleared at most 3 ``clk`` periods after the fall
  (2.73 ns). The first request after the release compares against the
  acknowledge sampled at the last ``hclk`` edge of the reset, N ``hclk``
  periods after the fall. The minimum is N = 2 (5 ns), with 2.27 ns to
  spare on the acknowledge path and 1.59 ns on the request path.
* Both resets: the crossing's reset in each domain is the OR of the two,
  so overlapping pulses hold it at least as long as either pulse alone.

A pulse of 25 ns (10 ``hclk`` cycles) also covers both paths of each
reset, with 16.6 ns to spare. The minimum is set at the bound instead, so
that a pulse one cycle shorter fails a test.

The bench applies every reset pulse of runs ``reset_core``, ``reset_ahb``
and ``reset_both`` at these lengths. Run ``reset_core`` also applies one
``rst_n`` pulse at the worst phase of the request path, with the request
toggle at 1. That pulse falls 5 ps after a rising ``hclk`` edge that a
rising ``clk`` edge follows 10 to 40 ps later, and it rises 15 to 45 ps
before a ``clk`` edge. The plusarg ``+reset_cut=1`` makes every pulse of
these runs one cycle of its own clock shorter, and ``make
bench-reset-bad`` requires that runs ``reset_core`` and ``reset_ahb`` then
fail on read data and pass without it.

The table below gives the runs on the RTL of commit 1084540 (unchanged at
54e6325), with the bench of the change that added the worst-phase pulse.
The passing runs are those of ``signoff run signoff/bsd.toml --only
lock,design,bench,coverage,mutants``; the runs with ``+reset_cut=1`` are
those of ``make bench-reset-bad``.

============================  =======  =======  =========================================
Run                           Pulses   Cycles   Result
============================  =======  =======  =========================================
``reset_core``                160      38,028   pass
``reset_core +reset_cut=1``   160      37,202   fail, expected: the worst-phase pulse
                                                of 9 ``clk`` cycles leaves the old
                                                request toggle at the ``clk`` compare,
                                                and the next read of SCALE returns 0
                                                for 0x10.
                                                The other 159 pulses of 9 cycles pass,
                                                because their phases do not reach the
                                                worst case.
``reset_ahb``                 55       20,874   pass
``reset_ahb +reset_cut=1``    1        15,378   fail, expected: after a 1-cycle
                                                ``hresetn`` the first read meets the old
                                                acknowledge toggle and returns 0 for 0x24
                                                without reaching the core
``reset_both``                53 + 53  23,569   pass, from a random start (Verilator
                                                seed 3)
``reset_both +reset_cut=1``   53 + 53  23,531   pass: overlapping pulses of 9 ``clk``
                                                and 1 ``hclk`` cycles hold the crossing
                                                long enough
============================  =======  =======  =========================================

Run ``reset_both`` starts from random flops and SRAM words
(``+verilator+rand+reset+2 +verilator+seed+3``) and applies the power-on
resets at their minimum lengths (``+por_core=10 +por_bus=2``). The bench
fails the run when the outputs of flops read 0 before the first clock edge,
because then the start was not random. The design's assertions are
enabled by the synchronised core reset, which is random until its
synchroniser has taken two edges, so the bench switches assertions off
until the third falling ``hclk`` edge, while ``rst_n`` is still low. From
Verilator seeds 1 to 40 all runs pass. With the assertions left on, 17 of
the 40 stop at the first ``clk`` edge (``bsd_sorter.sv`` line 139 in 15,
``bsd_commit.sv`` line 519 and ``bsd_commit_buffer.sv`` line 146 in one
each).

Run ``reset_ahb`` also applies ``hresetn`` twice while a traceback reads
the ring, with a bp0 read taken before the reset and waiting behind the
traceback; its reply is dropped, and SCALE, WALK_LIMIT and HASH_SEED read
from the first ``hclk`` edge after the release return their own values.
Run ``ahb`` ends its scan window with ``rst_n`` low and ``test_mode`` 1;
``hresetn`` rises in that window, and a SCALE write at the first ``hclk``
edge after it gets ERROR and is not performed. ``test_mode`` then falls at
the first falling ``clk`` edge after a rising ``hclk`` edge, and ``rst_n``
rises in the functional mode. The pulse counts and cycles of run ``reset_ahb``
above are those of the bench that added these steps
(runs/mutants-seed3.rst); ``make bench-reset-bad`` on it gave the
failures that the table states.

The twelve bench runs take 2.66 s of simulation together in sign-off's
bench check (``--only lock,design,bench,coverage,mutants -j 2``, three
such runs side by side with a layout run), against its 40 s budget. Not
run: ``rst_n`` in test mode, where ``test_mode`` bypasses the
synchronisers and the bounds above are not derived; ``hresetn`` released
in test mode other than in run ``ahb``'s one pulse; ``rst_n`` while a
traceback reads the ring; and a worst-phase pulse of ``hresetn``, whose
phase against ``clk`` the bench does not choose.

10. Pipeline
============

Cycles after the eighth candidate beat is accepted (failure-free, res_ready
high, at most one row ahead in the lane FIFOs): 1 dispatch of row 9; 2
dispatch of row 10, the step's last row; 3 hash and SRAM issue; 4 tag
compare and way select (a miss re-issues here); 5 graph delta; 6 scale to a
carry-save sum; 7 fuse add; 8 saturate; 9 sorter input register; 10 and 11
group sort; 12 merge; 13 normalise and format; 14 result register,
``res_valid``. Budget 14 of 14 cycles. The second dispatch row of the eighth
beat takes the cycle that was left at 8 lanes, where the beat took one row.

Lanes start a step's candidates only when every lane has finished the previous
step, walks included (each lane registers the sequence number of the last step
it finished). A sorter group therefore never holds two steps, and the sorter
keeps one running list: the merge that closes a step writes the best register
and empties the list.

The barrier reads the other lanes' registers across the die, so it gates only
the FIFO pointers and the compare stage's busy flag. The head entry's SRAM
reads are issued whether the barrier is open or not, and a read under a
closed barrier is repeated in the next cycle. HASH_SEED, WALK_LIMIT and SCALE
reach each lane through a register of its own, one cycle after the
configuration unit's. A write while the decoder runs is allowed. The
candidates of a step in flight may then see the old or the new value, and
one walk may use both, since each hop reads them again. A walk whose hop
count has passed a lowered WALK_LIMIT runs on to the root or to its 16th
hop. Software changes these registers while CONTROL.run is 0.
A lane window read picks its 32-bit part in the lane, beside the SRAMs.

The bench measures two figures on the workload run:

* step issue: clk cycles from the first to the eighth candidate beat accepted,
  inclusive; at most 11 (ceil(64 / 6)).
* step latency: clk cycles from the edge that accepts the eighth candidate
  beat to the first cycle of ``res_valid`` with that step's BEAM beat; at most
  14.

Both are taken on failure-free steps that follow a failure-free step. A walk
at the end of one step holds the next step's first candidates at the lane
barrier, so that step's issue includes the walk's cycles.

11. Floorplan
=============

The outline is a rectangle of 3:2 width to height. Its core is sized at
53% utilisation from the synthesised cell area and the macro area. Every
SRAM is 16.72 um wide in its LEF abstract. The 15 SRAMs at 6 lanes take
15,810.4 um2: 8 of 16.72 x 84.00 um, 6 of 16.72 x 42.00 um and 1 of
16.72 x 21.60 um. The synthesis of commit 1084540 gives 9,220.1 um2 of
cells, so the core is 266.166 x 177.390 um
(53.0%). The outline is fixed at
RTL freeze.

* Macro row: flush with the north core edge, 126 um tall. West to east: a
  20 um column for the link registers, the backpointer pair, lanes 0 to 5.
  Each lane is a column with its arc SRAM (84 um) over its state SRAM
  (42 um); the arc SRAM is flipped so that both SRAMs' address, enable and
  clock pins meet at the column's middle. Lanes are paired and mirrored
  (0 and 1, 2 and 3, 4 and 5), so each pair's pins face one shared
  channel. The backpointer pair faces a channel of its own. The row
  therefore holds 8 SRAM columns and 4 channels. With each channel at its
  18 um minimum it needs 20 + 8 x 16.72 + 4 x 18 = 225.76 um. The core's
  spare width widens the 4 channels evenly, to 27.98 um each.
* Lane regions: six, one a lane, the half of its pair's channel that
  its SRAM pins face (12.85 to 12.91 um
  wide), from the core top 5.22 um into the band (1,686 to 1,694 um2,
  0.37 to 0.38 filled by the lane's 629 to 636 um2 of cells at global
  placement, flow of commit 1084540).
  The lane's cells are its members. A top-level cell that the tools place
  in a lane box, or nearer to one than to any free row, such as a tree
  buffer or a repeater, joins that lane. Other units' cells are moved out
  of the boxes before every legalisation. No soft blockage is used,
  because global placement counts one over a lane box as fixed area of the
  region under it.
* Sorter region: one box across the band under the middle of the lane
  row, from the core's south edge to the lane regions (128.36 to 223.07 um
  in x, 4,373 um2), for the sorter and the step-barrier collector (2,186
  um2 of cells at global placement, 0.50 filled). The sorter takes every
  lane's results and the collector every lane's step number, so no lane is
  more than half the row from either. The merge loop needs the sorter
  compact: a box sized for 0.36 fill stalled the placement repair at
  -54 ps (runs/place-8.rst).
* Placement density: the cells outside the regions, over the free rows,
  give the band's fill; global placement takes that fill over 0.80, and
  never less than the densest region's fill plus 0.05 (0.55 at 1084540,
  band fill 0.274).
* Signal wires in placement are estimated with an RC fitted to a trial
  global route (``make rc-fit``, ``flow/wire_rc_fit.tcl``): R 48.6 ohm/um,
  C 0.2046 fF/um, against the platform's 32.3 ohm/um and 0.1733 fF/um.
  The placement repair keeps 20 ps of setup margin for the tree.
* South band, the core height less the macro row, 51.39 um: ingress and result registers along the west
  edge, the commit unit and the beam SRAM in the west, the sorter at the
  centre, configuration and the crossing by their pins.
* Pins: ``cand_*`` and ``res_*`` on the west edge; ``clk`` at the centre
  of the south edge, the AHB port, ``hclk`` and the resets west of it, the
  scan and test ports east of it. No pins on the north and east edges.
* Power: M1 and M2 followpins; M5 and M6 straps over the whole core,
  joining the SRAMs' M4 pins; M7, M8 and M9 straps at a 10.8 um pitch, so
  that every SRAM has a strap pair over it. The block's supply pins are
  its M9 straps. Signals use M2 to M7.

12. Clocking
============

``clk`` enters at the centre of the south edge. Every flop and all 15
SRAM clock pins are sinks of one tree, with insertion delay at most 350 ps
at SS and skew at most 80 ps. Each lane gives the tree 2 SRAM clock pins
and 850 flops. The commit
unit gives 3 SRAM clock pins. The tree has 13,024 sinks in all (clock tree stage of commit 5d52de1).
Clock gates are inferred in synthesis (ICG
cells), and their test enable is on ``scan_en``. ``hclk`` clocks the AHB
slave, the crossing's ``hclk`` side and the interrupt flop only.

The tree is built in six steps (``flow/cts_pre.tcl``, ``flow/cts.mk``,
``flow/cts_post.tcl``, ``flow/clock_balance.tcl``).

1. The SRAM clock pins are disconnected, so that the tree builder does not
   give the SRAMs a macro tree of their own.
2. The tree builder runs with SLVT buffers (BUFx4f to BUFx16f, root
   BUFx24) and clock wires estimated on M5 and M6, and groups clock gates
   within 20 um.
3. Each SRAM is hung on a copy of the leaf buffer of its nearest flops.
   The copy sits beside the SRAM and drives its clock pin (25 fF) alone.
4. Every clock net that drives only tree cells (buffers, inverters, clock
   gates) is a trunk: it gets a rule of double spacing on M4 to M7, at
   the layers' default width. M1 to M5 allow rectangles only, and M6 and
   M7 allow only the widths of their width table (0.032, 0.16, 0.288,
   0.416 and 0.544 um), so the trunk has no double width.
5. Every net is routed globally (a trial route with the flow's layers),
   and a balancing script times the tree on the parasitics of those
   routes: it removes the builder's delay chains and dummy loads, buffers
   the port, moves the clock gates to SLVT, bypasses buffer levels below
   them, clones a clock gate whose flops it drives with more than 42 ps
   of slew at SS (the clone takes the far half of the flops), and delays
   the early branches until every sink lies within 70 ps of the latest.
   A delayed branch is lifted until its latest sink is 20 ps under the
   latest of the block, so that the mean arrival nears the port
   registers. Changed nets are routed again after each round. A tree
   whose latest sink is over 350 ps or whose skew is over 80 ps on those
   parasitics stops the flow.
6. Before global routing, a flop that lies more than 35 um from its leaf
   buffer moves to the nearest leaf within 20 um under the same clock
   gate.

Clock nets are routed on M4 to M6 (``flow/route_layers.tcl``). Insertion, skew, hold-buffer area and
the SLVT share are measured over every sink by the project's clock report.

