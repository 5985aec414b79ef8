.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and concurrent requests of bsd
.. ---------------------------------------------------------------------------

=============
bsd interface
=============

1. Design
=========

The block ``bsd`` is a beam-search decoder with contextual biasing. At its
west edge it takes decode steps from the neural accelerator on a 256-bit
valid/ready link (``cand_``) and returns the new beam, the chosen tokens and,
at the end of each utterance, the best path (``res_``). At its south edge a
32-bit AHB-Lite slave on its own clock (``ahb_``) loads the graph, sets the
parameters and reads status, counters and every SRAM. An interrupt, the scan
ports and two resets complete the port list. Record formats, the walk, the
ranking and the reset rules are those of the specification, cited below by
section.

2. Ports
========

Every port is listed in the table below. The reset column gives the value an
output takes while the reset of its domain is applied (``rst_n`` for ``clk``
ports, ``hresetn`` for ``hclk`` ports).

================  ===  =====  =========  =====  ===========================================
Port              Dir  Width  Clock      Reset  Protocol
================  ===  =====  =========  =====  ===========================================
clk               in   1                        core clock, 909 ps
rst_n             in   1      async             core reset, active low (section 9)
hclk              in   1                        AHB clock, 2.5 ns, asynchronous to clk
hresetn           in   1      hclk              AHB reset, active low (section 9)
cand_valid        in   1      clk               candidate link (section 3)
cand_ready        out  1      clk        0      candidate link
cand_sop          in   1      clk               1 marks a hypothesis beat
cand_data         in   256    clk               eight 32-bit records
res_valid         out  1      clk        0      result stream (section 4)
res_ready         in   1      clk               result stream
res_type          out  2      clk        0      0 BEAM, 1 TOKEN, 2 TRACE
res_last          out  1      clk        0      last beat of a packet
res_data          out  256    clk        0      eight 32-bit records
ahb_hsel          in   1      hclk              AHB-Lite slave (section 5)
ahb_haddr         in   20     hclk              byte address
ahb_htrans        in   2      hclk              only bit 1 is read
ahb_hwrite        in   1      hclk
ahb_hsize         in   3      hclk              2 is the only size accepted
ahb_hburst        in   3      hclk              not read
ahb_hprot         in   4      hclk              not read
ahb_hwdata        in   32     hclk
ahb_hready        in   1      hclk              fabric HREADY
ahb_hrdata        out  32     hclk       0
ahb_hreadyout     out  1      hclk       1
ahb_hresp         out  1      hclk       0      0 OKAY, 1 ERROR
ahb_irq           out  1      hclk       0      interrupt (section 8)
scan_en           in   1      static            scan shift enable (section 8)
test_mode         in   1      static            test mode
scan_in           in   16     clk, hclk         chains 0 to 14 on clk, 15 on hclk
scan_out          out  16     clk, hclk  0      tied 0 in the RTL, chain outputs when stitched
================  ===  =====  =========  =====  ===========================================

3. Candidate link
=================

A beat is accepted at a rising edge of ``clk`` at which ``cand_valid`` and
``cand_ready`` are both 1. At most one beat is accepted in a cycle.
``cand_ready`` comes from a register and does not depend on ``cand_valid``
in the same cycle, so the accelerator may wait for ``cand_ready`` before it
raises ``cand_valid``.

The block samples ``cand_sop`` and ``cand_data`` only with an accepted beat.
It ignores both while ``cand_valid`` is 0, and it samples nothing while
``cand_ready`` is 0, so a beat that is changed or withdrawn before it is
accepted has no effect on the block.

Beats form steps of one hypothesis beat and eight candidate beats
(specification, section 3.3). A hypothesis beat is admitted under the
conditions of section 3.4. The link enters a three-beat input buffer, so up
to three beats are accepted behind a held hypothesis beat before
``cand_ready`` falls. The link
is in order, so every beat behind a held hypothesis beat waits with it,
whatever its stream. Admission depends on CONTROL.run only for hypothesis
beats, so a step admitted before run is cleared takes its candidate beats
and completes. Steps may follow each other without idle cycles.

The block has 6 lanes, which take 6 candidates a cycle against 8 in a beat.
In sustained traffic ``cand_ready`` therefore also falls within a step. A
failure-free step takes its eight candidate beats in at most 11 cycles
(specification, section 10). ``cand_ready`` is 0 for a step's eighth
candidate beat while the lane FIFOs hold more than one dispatch row ahead of
it (specification, section 3.4). Each failure hop holds its lane for one
cycle and can hold the link with it.

``rst_n`` passes two synchroniser flops in ``clk``. ``cand_ready`` is
therefore 0 no later than the third rising ``clk`` edge after ``rst_n``
falls, and stays 0 while the synchronised reset lasts. A beat accepted
between the fall of ``rst_n`` and that edge is lost with its step.
``hresetn`` has no effect on the link.

4. Result stream
================

A beat is taken at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` comes from a register and does not
wait for ``res_ready``. Once ``res_valid`` is 1, ``res_valid``,
``res_type``, ``res_last`` and ``res_data`` hold their values until the beat
is taken. Only ``rst_n`` withdraws a beat that has not been taken. While
``res_valid`` is 0 the other three outputs may change and carry no meaning.
``res_ready`` may stay low for any number of cycles. The block then holds its
beat and, through the output credits of section 3.4, stops admitting steps.

The contents of BEAM, TOKEN and TRACE beats are given in section 6.3 of the
specification. Their order on ``res_`` follows these rules:

* The beat after a BEAM beat (``res_last`` = 0) is the TOKEN beat
  (``res_last`` = 1) of the same step.
* Step packets leave in the order in which their hypothesis beats were
  accepted. A dropped step sends nothing.
* The TRACE beats of an utterance leave after the TOKEN beat of its eou step
  and before any beat of the stream's next step, in beat order. Step packets
  of other streams may pass between them.
* The order of TRACE beats of different streams against each other is free.

``res_valid`` is 0 no later than the third rising ``clk`` edge after
``rst_n`` falls. A packet can be cut by the reset after its BEAM beat, and
results not yet taken are lost.

5. AHB-Lite slave
=================

The slave takes an address phase at a rising edge of ``hclk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
IDLE and BUSY get a zero-wait OKAY. Every transfer taken is a single 32-bit
transfer, whatever ``ahb_hburst`` holds. ``ahb_hwdata`` is sampled at the
edge that ends the first cycle of the data phase and, as AHB requires, stays
valid until the data phase ends.

Each transfer is answered from the ``clk`` domain through the crossing of
section 9 of the specification. The slave holds one transfer at a time and
takes the next address phase in the last cycle of the data phase.
``ahb_hrdata`` is valid in the last cycle of an OKAY read and has no meaning
at other times.

An ERROR response takes two cycles, the first with ``ahb_hresp`` 1 and
``ahb_hreadyout`` 0, the second with both 1. The slave inserts the same wait
states before it as before an OKAY. A transfer gets ERROR in the cases
listed below.

* The address lies outside the registers and the memory windows.
* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0.
* An arc or state window access is made while CONTROL.run is 1 or
  STATUS.idle is 0.
* An arc or state window read is made while LANE_SEL is 6 (NUM_LANES) or
  more.
* A beam, bp0 or bp1 window write is made while CONTROL.run is 1 or
  STATUS.idle is 0.
* The core reset is seen in ``hclk`` (section 9).

Every case but the last sets STATUS.access. Apart from that bit, a refused
access changes no register, SRAM word or staging part.

The wait states of each kind of access are listed in the table below. A
wait state is a data-phase cycle with ``ahb_hreadyout`` 0 and ``ahb_hresp``
0. The counts were measured on commit 9dcd509, at 8 lanes, by a simulation
monitor beside the bench's runs, with ``clk`` at 909 ps, ``hclk`` at 2.5 ns
and the bench's one clock phase. The count depends on that phase and on
how the synchronisers resolve, so a checker must accept any count.

========================================  =====================================
Access                                    Wait states                  
========================================  =====================================
register read or write                    7
window write to a part below the top      7
window write to the top part              9
arc or state read                         9
beam or backpointer read, SRAM free       9
refused access                            7, then the two ERROR cycles
any transfer while the core is in reset   at least 1, then the two ERROR cycles
========================================  =====================================

A beam read waits in addition while a commit writes the beam SRAM, which
takes 8 consecutive ``clk`` cycles a step. A backpointer read waits while a
commit writes the ring (1 cycle a step) and while a traceback reads it (up to
32 cycles an utterance). Both figures come from the RTL and were not
measured.

6. Registers
============

The registers are listed in the table below. RW registers read back what
was written in their defined bits. R/W1C bits are cleared by writing 1. The
RC counters read their count, and any write clears them whatever its data.
Undefined bits read 0, and writes to them are ignored.

======  ===========  =====  =====  ==========================================
Offset  Name         Acc    Reset  Function and side effects
======  ===========  =====  =====  ==========================================
0x00    CONTROL      RW     0      bit 0 run, which admits steps while 1
0x04    STATUS       R/W1C  0x1    bit 0 idle (RO), sticky bits 8 protocol,
                                   9 walk-limit and 10 access error
0x08    SCALE        RW     0x10   bits 7:0, see 10.4
0x0C    WALK_LIMIT   RW     0xF    bits 3:0, see 10.4
0x10    HASH_SEED    RW     0      bits 7:0, see 10.4
0x14    BIAS_EN      RW     0xFF   bit n for stream n, see 10.4
0x18    LANE_SEL     RW     0      bits 3:0, lane 0 to 5 read by the arc and
                                   state windows
0x1C    PARAM        RO     6      bits 3:0 NUM_LANES (6), a write is ignored
0x20    STEP_COUNT   RC     0      adds 1 per committed step
0x24    HOP_COUNT    RC     0      adds the failure hops of every lane, one
                                   per probe after the first (WALK_LIMIT
                                   for a walk that the limit ends)
0x28    LIMIT_COUNT  RC     0      adds 1 per walk ended by WALK_LIMIT
======  ===========  =====  =====  ==========================================

A register write takes effect in the core before the slave responds, so a
read after the OKAY returns the new value. A read returns the value at the
clk cycle in which the core takes the request, which is several cycles
before the response. STATUS.idle is defined in section 8.2 of the
specification. The bench (run names) checks each STATUS read that returns
idle = 1: every hypothesis beat taken before its address phase must have
its TOKEN beat out 3 hclk cycles before its response. A dropped step does not count in STEP_COUNT. The counters are
32 bits wide and wrap.

7. Memory windows
=================

The memory windows are listed in the table below. Word contents are given
in sections 4.2, 4.3 and 7 of the specification, and the address of a word
and its 32-bit part in section 8.3.

==================  ======  ====  ========================  ====================
Window              Memory  Bits  Read                      Write
==================  ======  ====  ========================  ====================
0x10000 to 0x10FFF  arc     128   stopped and idle, from    stopped and idle, to
                                  lane LANE_SEL             every lane
0x20000 to 0x207FF  state   64    stopped and idle, from    stopped and idle, to
                                  lane LANE_SEL             every lane
0x30000 to 0x303FF  beam    64    at any time               stopped and idle
0x40000 to 0x40FFF  bp0     128   at any time               stopped and idle
0x50000 to 0x50FFF  bp1     128   at any time               stopped and idle
==================  ======  ====  ========================  ====================

Stopped and idle means CONTROL.run is 0 and STATUS.idle is 1. A read
returns one 32-bit part and reads the whole SRAM word to do so, so the parts
of one word come from separate SRAM reads. A write stores its part in the
128-bit staging register, and a write to the top part (3 for 128-bit words,
1 for 64-bit words) writes the word to the SRAM, with the lower parts taken
from the staging register. The staging register has no reset value, so the
first word written after power-up or a reset must be written in all its
parts.

8. Interrupt, scan and test
===========================

``ahb_irq`` is 1 while any of STATUS bits 8, 9 and 10 is 1. It is a level,
not a pulse. The OR of the sticky bits is registered in ``clk``, passes a
two-flop synchroniser into ``hclk`` and is registered again there, so
``ahb_irq`` follows a set or a clear within one ``clk`` cycle and three
``hclk`` edges, or one edge more when the synchroniser resolves late. It is
0 while ``hresetn`` is low, and it falls after ``rst_n``, which clears the
sticky bits.

``scan_en`` and ``test_mode`` are 0 in the functional mode and 1 in scan
shift, where both clocks run at 10 ns. While ``scan_en`` is 1 no SRAM is
enabled, so scan shift leaves every SRAM word unchanged. While ``test_mode``
is 1 each reset synchroniser's output follows its reset port. The RTL does
not read ``scan_in`` and ties ``scan_out`` to 0. The chains are stitched
after placement as section 9 of the specification describes.

9. Resets
=========

Each reset must stay low for at least its minimum length, 10 ``clk``
cycles (9.09 ns) for ``rst_n`` and 2 ``hclk`` cycles (5 ns) for ``hresetn``
(specification, section 9.2). The effects of each are given in section 9 of
the specification. Seen at the ports they are these:

* ``rst_n`` alone stops the link as sections 3 and 4 describe, loses every
  step in flight, restarts every stream and sets every register of section 6 to
  its reset value. SRAM contents are kept. A reset in the eight cycles after
  a step closes can leave some of its beam slots unwritten (they keep their
  old words), even after its TOKEN beat has left. A reply registered at the
  second ``hclk`` edge after ``rst_n`` falls is the core's own (OKAY when
  performed); later replies, until two ``hclk`` edges after it rises, are
  ERROR, and the AHB slave starts no handshake. After the release
  CONTROL.run is 0, so no step is admitted until software sets it.
* ``hresetn`` alone holds ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at 0 and
  takes no transfer. The core goes on decoding. The slave takes an address
  phase in the first ``hclk`` cycle after release and inserts wait states
  until the crossing has left its reset.
* Both together have the effects of each.

10. Concurrent requests
=======================

Each case below names requests that can meet on one address or resource,
gives the outcome or states that the order is free, and says what the
bench checks. The bench and its generated scripts were read on commit
9dcd509, at 8 lanes, where all twelve runs pass. At 6 lanes, on the RTL of
commit 1084540 (unchanged at 54e6325), all twelve runs pass, with the reset
runs of section 10.10.

10.1 AHB transfers against each other
-------------------------------------

The slave holds one transfer until its response, so transfers reach the
core in bus order and never overlap. The bench, the only master, checks the
response and read data of every transfer.

10.2 Lane window access against the decoder
-------------------------------------------

An arc or state access while CONTROL.run is 1, or while STATUS.idle is 0
because a step runs, commits or traces back, gets ERROR and sets
STATUS.access. No SRAM is accessed and no lookup is disturbed. Idle also
needs an empty output buffer and no beat held at the link. A hypothesis beat
held at the link while run is 0 therefore keeps every lane window access and
every beam or backpointer write refused until run is set or ``rst_n`` is
applied, and results left untaken on ``res_`` do the same.

The bench (run ahb) checks ERROR for arc and state reads and writes and for
beam and bp1 writes while run is 1 with the decoder idle. It does not make
any window access while a step is in flight, commits or traces back, nor
while run is 0 and the decoder is still busy.

10.3 Beam and backpointer reads against commit and traceback
------------------------------------------------------------

A read is allowed at any time and waits for a cycle in which the commit unit
does not use that SRAM (section 5). It returns the word as it stands in the
cycle of the read, so against a commit of that word the order is free. The
parts of one word are read by separate transfers and may come from
different steps.

The bench (run ahb) checks beam and backpointer reads with run at 1 and the
decoder idle, and readback while stopped. Run trace makes 120 reads of
beam, bp0 and bp1 while eight streams commit and trace back; their data is
not checked, since the order is free, but each read must end, or the
bench's watchdog fails the run.

10.4 Parameter writes against a step in flight
----------------------------------------------

A write to SCALE, WALK_LIMIT or HASH_SEED while the decoder runs is allowed.
Each lane takes these through a register of its own one cycle after the
configuration unit, so the candidates of a step in flight may see the old
or the new value, and one walk may use both (specification, section 10).
A walk whose hop count has passed a lowered WALK_LIMIT runs on to the root
or to its 16th hop. Every step whose hypothesis
beat is accepted after the write's OKAY sees only the new value.

BIAS_EN is read once a step, when its hypothesis beat is admitted, so every
candidate of a step uses one value. A step admitted after the write has
reached the core uses the new value, and for a step admitted while the
write crosses the order is free. A write of CONTROL.run = 0 stops
admission, and steps already admitted finish with their results and
tracebacks. LANE_SEL affects only later reads.

The bench changes these registers only while stopped and idle, or before
the first step. It does not write any of them while a step is in flight.

10.5 Counter writes against counting
------------------------------------

Events counted in the clk cycle of a clearing write are kept, so the count
after the clear holds them. Hops and walk-limit ends pass two registers
before they count, so an event within a few cycles of the write may fall on
either side, and that order is free. No event is lost or counted twice.

The bench reads the counters only after STATUS.idle is 1 and clears
LIMIT_COUNT only while idle (run walklimit). It does not write or read a
counter while it counts.

10.6 Sticky error cleared in the cycle it is set
------------------------------------------------

When a W1C write and a new set of the same bit fall in one clk cycle, the
set wins and the bit stays 1, as does ``ahb_irq``. A set in an earlier cycle
is cleared by the write. STATUS.access cannot meet its clear, because a
refused access and a STATUS write are separate transfers.

The bench clears each sticky bit while idle and checks STATUS read after
the clear (runs walklimit, ahb and protocol) and ``ahb_irq`` falling within
40 ``hclk`` cycles (runs walklimit and ahb). It never sets a bit in the
cycle of its clear.

10.7 TRACE beats against step results
-------------------------------------

Step beats take the output before TRACE beats, and the order rules of
section 4 hold. A TRACE beat enters the output buffer only in a cycle in
which no step closes and no TOKEN beat is due. The TOKEN beat is due in the
cycle after its BEAM beat, so a TRACE beat never enters between the two
beats of a step packet. Between TRACE beats and the step packets of other
streams the order is free.

The bench keeps one queue for BEAM and TOKEN beats and one for the TRACE
beats of each stream, and checks every beat against the head of its queue.
It checks the framing of every beat in every run, with random back-pressure
in runs trace and interleave. It does not check the order between queues.

10.8 Traceback against the next step of the same stream
-------------------------------------------------------

A hypothesis beat of a stream whose traceback is pending is not admitted
until its TRACE beats are queued (specification, section 3.4). The ring and
the offset that the traceback reads are therefore never overwritten, and
the new step's results follow the TRACE beats. Beats of other streams
behind the held beat wait with it. A dropped eou step clears the pending
bit.

The bench (run trace) sends the next utterance at once after seven
utterances of one stream, ends eight streams in consecutive steps, and runs
an utterance of more than 32 steps, and checks every TRACE beat. Run
protocol drops an eou step and later sends an eou step of the same stream,
which would stall the run if the pending bit stayed set. The bench does not
check that ``cand_ready`` falls within three beats while the step is held.

10.9 Staging register against interleaved window writes
-------------------------------------------------------

One staging register serves every window. Each write of part p overwrites
staging part p, whatever its window and word address. The top-part write
alone chooses the memory and the word, and takes the lower parts as the
last writes left them, from any window. Reads and refused writes leave the
staging register unchanged.

The bench (every graph load, and run ahb) skips a part whose value the
staging register already holds, across words and across the arc and state
windows, and reads back words written twice. It does not check that a
refused write leaves the staging register unchanged, nor the staging
register after a reset, because its scripts write every part again then.

10.10 Reset against a transfer
------------------------------

The outcome of an AHB transfer that meets ``rst_n`` depends on the
``hclk`` edge at which its address phase is taken, as the table below
gives. The rule is that of section 9.1 of the specification.

==================================  ==========  ==========================================
Address phase taken                 Response    Effect in the core
==================================  ==========  ==========================================
before ``rst_n`` falls, reply in    OKAY        performed; a register write is then
``hclk`` before the core reset                  undone by the reset
is seen there
before ``rst_n`` falls, reply       ERROR       a window write may or may not have
later                                           reached the SRAM, so that order is free;
                                                a register write is undone
while ``rst_n`` is low, or at the   ERROR       none
first ``hclk`` edge after it rises
at the second edge after the rise   OKAY or     performed when OKAY
                                    ERROR
later                               as without  as without a reset
                                    a reset
==================================  ==========  ==========================================

Under ``hresetn`` the transfer in flight ends without a response, and the
fabric is in reset with the slave. The core completes an access that it
has taken, so a write in flight may or may not be performed, and is
performed at most once, before any later transfer. A transfer whose address
phase is taken at the first ``hclk`` edge after the release waits until
the crossing's ``clk`` side has left its reset and gets its normal
response. While ``hresetn`` is low no address phase is taken, whatever the
master drives. After either reset at its minimum length no request is
repeated or invented.

On the link, a beat accepted before ``rst_n`` is lost with its step, and
results not taken are lost. A beat driven from the rise of ``rst_n`` is
accepted at the fourth ``clk`` edge after the rise at the earliest, the
first at which ``cand_ready`` can be 1 again. ``hresetn`` does not affect
the link.

The bench applies these rules to every transfer of every run: it requires
ERROR where the table gives ERROR, takes either response where it gives
both, and otherwise checks the response and read data against the script.
Runs ``reset_core``, ``reset_ahb`` and ``reset_both`` check the following,
with every pulse at its minimum length.

* Each reset alone in mid-traffic: ``rst_n`` in mid-step with beam reads
  in flight, ``hresetn`` while six steps decode and a read is in flight.
* A link beat driven from the release of each reset (the hypothesis beat
  of the next step) and an AHB transfer at the first ``hclk`` edge after
  it: ERROR after ``rst_n``, the normal response after ``hresetn``.
* Both resets together with steps in flight, from a random start (run
  ``reset_both``, specification section 9.2).
* A reset in each cycle of a transfer. The bus offers a SCALE write and
  the reset falls 0 to 25 ``clk`` cycles later, so that it meets every
  phase of the request and acknowledge toggles of the crossing. Each sweep
  runs twice, the second time with one transfer more before the write, so
  that the toggles rise in one pass and fall in the other. ``rst_n`` falls
  at three points of each ``clk`` cycle (10, 410 and 620 ps before a rising
  edge), in 156 pulses. ``hresetn`` falls in 52 pulses, and both resets
  together in 52 pairs. After each pulse the bench reads SCALE (the reset
  value after ``rst_n``), writes a new value and reads it back.
* The bench counts the handshakes since each reset and records, at each
  fall, the cycle of the data phase that it meets and the direction of
  that transfer's toggles. A SCALE write's data phase is 22 ``clk``
  cycles. Run ``reset_core`` prints that ``rst_n`` fell in ``clk`` cycles
  0 to 23 of a data phase with rising toggles and 0 to 22 with falling
  ones. Runs ``reset_ahb`` and ``reset_both`` print that ``hresetn`` fell
  in ``hclk`` cycles 0 to 7 in both directions. In ``reset_both``
  ``hresetn`` falls first and ends the transfer, so ``rst_n`` meets none.
* One ``rst_n`` pulse at the worst phase of the request path, with the
  request toggle at 1 (specification, section 9.2).
* While ``hresetn`` is low the bench offers NONSEQ transfers at random
  addresses and checks that ``ahb_hreadyout`` stays 1.
* ``cand_ready`` and ``res_valid`` are 0 from the third ``clk`` edge
  after ``rst_n`` falls until the third edge after it rises.
* ``hresetn`` while a traceback reads the ring (run ``reset_ahb``, two
  passes): a bp0 read waits behind the traceback of a 32-step utterance
  (section 5: up to 32 ``clk`` cycles), and ``hresetn`` falls 8 or 14
  ``clk`` cycles after the read is offered, for 2 ``hclk`` cycles. The
  reply of the read taken before the reset is dropped (specification,
  section 9.1); SCALE, WALK_LIMIT and HASH_SEED are read from the first
  ``hclk`` edge after the release and must return their own values.
* A transfer at the end of the scan window (run ``ahb``): ``test_mode`` 1,
  ``scan_en`` 0, ``rst_n`` 0, and a SCALE write at the first ``hclk`` edge
  after ``hresetn`` rises gets ERROR and is not performed; a SCALE read
  after both resets returns the reset value. ``test_mode`` falls at the
  first falling ``clk`` edge after a rising ``hclk`` edge, the phase at
  which a request toggle set in test mode would reach the ``clk`` side
  as it leaves its reset. ``rst_n`` rises in the functional mode.

The bench does not check whether a window write cut by a reset reached the
SRAM. The bp0 read cut by ``hresetn`` during a traceback is unchecked: its
reply is dropped.

10.11 Framing errors on the link
--------------------------------

An early ``cand_sop``, a stray beat, a tenth beat and a hypothesis beat with
disagreeing records have the outcomes of section 3.3 of the specification.
At the ports each such beat is accepted, STATUS.protocol is set, a
dropped step sends no packet, a completed step sends its packet, and the
hypothesis beat that cut a step starts a new one.

The bench (run protocol) sends a tenth beat after a 20-cycle gap, an early
``cand_sop`` after four and after six candidate beats, the second after a
step whose last beat walks, a hypothesis beat with one disagreeing record,
one with record 0 invalid, and a stray beat. It then sends, back to back,
a step of stream 1, a cut step of stream 2 and a step of stream 3, eight
times. The cut step is a hypothesis beat alone the first time, and a
hypothesis beat with 1 to 7 candidate beats the other seven times, each
after a stream-1 step whose last candidate walks 15 hops. The sorter
closes a cut step of up to three candidate beats 3 to 7 cycles after the
commit of stream 1, while its beam writes run. The run checks every result
and STATUS.protocol.

10.12 Tracebacks of two streams
-------------------------------

A step carries one stream, so two streams end in consecutive steps at the
earliest. Each eou commit sets its stream's pending bit. The traceback
engine serves one stream at a time and sends all TRACE beats of one
utterance before it starts the next. It chooses the next stream round
robin, from the stream after the one it served last, so the order between
the TRACE packets of two streams depends on that stream and is free for a
receiver. A stream's next step waits for its own traceback only (section
10.8).

The bench (run trace) ends eight streams in consecutive steps and checks
each stream's TRACE beats against its own queue. It does not check the
order between streams.

11. Bench checks at the ports
=============================

The bench also checks in every run that each result beat holds until taken
(a real test only in runs trace and interleave, where ``res_ready`` is
random), that an idle slave gives a zero-wait OKAY, that every ERROR has
exactly two cycles, and ``ahb_irq`` within stated bounds. Its link driver
holds each beat until accepted and, in run interleave, drives random
``cand_sop`` and ``cand_data`` while ``cand_valid`` is 0. It never drives
``ahb_hsize`` other than 2, BUSY or SEQ, or ``ahb_hsel`` low outside a
reset. It does not count wait states, and it holds ``scan_en``,
``test_mode`` and ``scan_in`` at 0.
