Hurley-SOVA specification
=========================

Hurley-SOVA is the write-verify detector of the tape controller. The drive writes 32 tracks at
once and reads them back behind the write head. The read-channel front end delivers equalized
samples in segments of 1,024 samples per track, and the data-set buffer manager delivers the bits
that were written. We detect each segment with a pattern-dependent noise-predictive (PDNP) Viterbi
detector and a soft-output traceback, compare the decisions with the written bits, and return one
64-bit verdict per segment: bit errors, low-margin bits and the longest error burst. The buffer
manager uses the verdicts to decide which segments to rewrite before ECC.

The block is one flat level (``hurley_sova``) on ASAP7 with three lanes, about 90,000 cells and 21
SRAM macros. The core clock ``clk`` runs at 1.12 GHz (0.8928 ns) and the AXI4-Lite clock ``aclk`` at
560 MHz, both at SS, 0.63 V, 100 C. This document is the specification that the RTL, the
reference model in ``model/`` and the testbench are written from. Port timing and the register map
are in the interface specification, "Hurley-SOVA interface".

Rates and sizes
---------------

Thirty-two tracks at 130 Mb/s need 4.16 Gb/s. One lane detects one channel bit per cycle, which is
1.12 Gb/s at 1.12 GHz, so four lanes give 4.48 Gb/s. Each lane must therefore be busy with useful
bits for at least 4.16 / 4.48 = 92.9% of its cycles, and the remaining 7% (about 79 cycles per
segment) covers segment turnaround. Two lanes serve half tape speed. The number of lanes is the
parameter ``LANES`` (2 to 4). The first synthesis with four lanes gave about 118,000 cells against
the planned 80,000, and three lanes (about 89,000) came nearest the plan, so ``LANES`` is 3. Three
lanes verify the 32 tracks at three quarters of the top tape speed. The four-lane derivative
(see Four-lane derivative below) covers the top speed in two levels.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Value
   * - Segment
     - 1,024 samples, 128 sample beats of 8 samples, 16 reference beats of 64 bits
   * - Block
     - 128 trellis steps, one survivor bank
   * - Tracks
     - 32, tagged by ``track[4:0]`` and a per-track segment number ``seq[1:0]``
   * - Trellis
     - 8 states, 16 branches, radix 2
   * - SRAMs
     - 4 x fakeram7_128x64 per lane, 8 x fakeram7_128x64 reference, 1 x fakeram_256x64
       coefficients (21 with three lanes)

Data flow
---------

Samples enter from the north over the hub. The dispatcher binds each new segment to a free lane,
reads that track's coefficient set from the coefficient table, and sends the set and then the
segment's beats along the feed bus. The lane computes branch metrics, runs the add-compare-select
(ACS) recursion, writes survivor words into its banks, and traces back with soft output. Its
decisions go to the grader in the hub, which compares them with the reference from the reference
buffer and pushes one verdict into the verdict queue.

Sample interface and dispatcher
-------------------------------

A sample beat carries eight 8-bit two's-complement samples. Sample 0 (bits 7:0) is the earliest.
The tag is ``smp_track``, ``smp_seq`` and ``smp_first``. A segment is exactly 128 beats of one
(track, seq) pair, and only the first of them has ``smp_first`` set. A track's segments open in
the order of their seq.

The source sends one beat of each open segment in turn and keeps at most ``LANES`` segments open.
Because a lane takes one beat every eight cycles, only this order gives full rate. Two or more open
segments of one track are allowed when their segment numbers differ, and they are handled
independently. The segments that follow them in the track are not graded, however, because their
references cannot enter in time (interface specification, Reference port).

The dispatcher keeps one entry per lane with the (track, seq) that it is feeding and a beat count.
An accepted beat is handled as follows.

#. If its (track, seq) matches an entry, it is sent to that lane, whatever ``smp_first`` says.
   After the 128th beat the entry is freed, and the lane is free for the next segment.
#. Otherwise, if ``smp_first`` is clear, the beat is dropped. This is how the block finds the
   framing again after its own reset.
#. Otherwise it opens a segment. While opening is disabled (enable bit clear, or the AXI domain in
   reset) the opening beat is accepted and dropped, and the rest of the segment is dropped by
   rule 2, whose beats release that segment's reference (see below). Otherwise
   the beat waits in the holding register until a lane is free, a verdict queue entry can be
   reserved and the coefficient table is not busy. It then takes the lowest-numbered free lane.
   An opening beat that waits is dropped in the same way if opening becomes disabled meanwhile.

Opening a segment sends nine words down the feed bus to the lane's idle coefficient set: eight
coefficient words read from the table (one per cycle) and one snapshot word with the tag, the
target and the threshold. The segment's beats follow. A lane accepts beats into a two-entry FIFO
and the dispatcher keeps a credit count per lane, so it only sends into free entries. The feed bus
is one 64-bit bus with a lane address and a word kind, registered at each lane boundary, and it
runs west to lanes 0 and 1 and east to lanes 2 and 3 (lane 2 alone with three lanes).

The sample port has a one-beat holding register. ``smp_ready`` is a flip-flop output that falls in
the cycle after a beat has to wait.

Lane
----

Branch metrics
~~~~~~~~~~~~~~

The state after step k is the last three bits (a_k, a_k-1, a_k-2), numbered s = 4 a_k + 2 a_k-1
+ a_k-2. A branch is the 4-bit pattern a = (a_k, a_k-1, a_k-2, a_k-3), numbered 8 a_k + 4 a_k-1 +
2 a_k-2 + a_k-3. It leaves state 4 a_k-1 + 2 a_k-2 + a_k-3 and enters state s, so branch 2s + j
enters state s from state 2 (s mod 4) + j.

The ideal sample is t(a_k, a_k-1) = g0 x_k + g1 x_k-1 with x = 2a - 1, where g0 and g1 are the
signed 8-bit target taps. The four values of t are exact 10-bit signed numbers. For a branch the
three errors are

* e0 = y_k - t(a_k, a_k-1)
* e1 = y_k-1 - t(a_k-1, a_k-2)
* e2 = y_k-2 - t(a_k-2, a_k-3)

each an exact 10-bit signed number. At the first sample of a segment e1 and e2 are zero, and at
the second sample e2 is zero. This keeps an all-zero history from biasing the first metrics.

The coefficients of pattern a are p1 and p2 (signed 8 bits, six fraction bits), scale (unsigned 8
bits) and bias (unsigned 8 bits). The whitened error and the metric are

* F = 64 e0 - p1 e1 - p2 e2 (exact)
* f = (F + 32) >> 6, an arithmetic shift, then saturated to -128 .. 127
* bm = min(255, bias + ((scale f^2 + 128) >> 8))

This is the PDNP metric of "Multitrack Detection for Magnetic Recording", section 1.3.2, with the
predictor taps p1 and p2, the inverse noise variance as scale and the log-variance as bias.

Coefficient sets
~~~~~~~~~~~~~~~~

A set is 16 patterns of 32 bits in eight 64-bit words. Word w holds pattern 2w in bits 31:0 and
pattern 2w + 1 in bits 63:32. A pattern's 32 bits are p1 (7:0), p2 (15:8), scale (23:16) and
bias (31:24). The table holds the set of track t in words 8t to 8t + 7.

The snapshot word holds track (4:0), seq (9:8), g0 (23:16), g1 (31:24) and the threshold (38:32).

Each lane holds two sets with their snapshots. A new segment's words fill the idle set, and a
marker that travels with the segment's first sample switches the branch metrics to it, so the
previous segment's tail is scored with its own set and no gap is needed.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 12-bit numbers compared modulo 4096. With metrics of at most 255 the spread of
the eight metrics stays below 1,020, so the difference of two candidates read as a signed 12-bit
number always has the right sign and no normalization is needed. The eight path metrics that
enter the first step of a segment are zero.

For state s, the candidates are c_j = PM[2 (s mod 4) + j] + bm[2s + j] (mod 4096), j = 0, 1. The
decision d_s is 1 when c_1 - c_0, read as a signed 12-bit number, is negative, and 0 otherwise, so
a tie keeps j = 0. The new metric is c_d and the path-metric difference is the magnitude of c_1 - c_0 (signed 12-bit
difference) saturated to 127. The eight ACS units close in one cycle.

A step writes one 64-bit survivor word: decision d_s in bit s (7:0) and the difference of state s
in bits 8 + 7s + 6 .. 8 + 7s. The best state of a step is the one with the lowest metric (modulo
compare), the lowest number on a tie.

Traceback from state s at step k gives the bit a_k = s >> 2 and the state at step k - 1, which is
2 (s mod 4) + d_s read from the survivor word of step k.

Survivor banks and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane works in periods. In period p it writes block p into bank p mod 4, the trace pointer T
works on bank p - 1 and the decode pointer D on bank p - 3. Bank p - 2 waits. Each bank therefore
has one agent per cycle, so the single-port macros suffice.

* T traces block p - 1 from its last step to its first, starting from that block's best final
  state. It ends holding the state at the last step of block p - 2.
* D decodes block p - 3 from its last step to its first, starting from the state that T found in
  period p - 1. It gives one decision and its margin per step.
* When block p - 1 is the last block of its segment, T also gives decisions: it decodes that block
  from the best final state of the segment.

T and D read one word per step, at addresses 127 down to 0. The write side writes one word per
accepted sample. A period starts when the previous period's reads are all issued and the previous
block is completely written. Within a period the reads run at one per cycle and the writes at the
sample rate. When no segment is in progress, a period with no write (a flush period) runs while T
has a block to trace. A new segment may begin writing in such a period, into its bank p, and the
period then lasts until that block is written. D decodes a segment's block 6 as soon as T has
finished block 7, in the bank that no other agent uses then, so a segment that opens inside a flush
period does not delay the previous segment's verdict. This changes no decision.

For a segment written in periods P to P + 7, this gives:

.. list-table:: Block order of one segment
   :header-rows: 1

   * - Period
     - Write
     - T
     - D
   * - P + 2
     - block 2
     - trace block 1
     - (previous segment)
   * - P + 3 .. P + 7
     - blocks 3 .. 7
     - trace blocks 2 .. 6
     - decode blocks 0 .. 4
   * - P + 8
     - next segment
     - decode block 7
     - decode block 5
   * - P + 9
     - next segment
     - trace next segment's block 0
     - decode block 6

Soft output
~~~~~~~~~~~

Both pointers carry 16 competitor trackers in a shift register. At every step a pointer in state
s spawns a tracker on the discarded branch into s: its state is 2 (s mod 4) + (1 - d_s) and its
reliability is the path-metric difference of s. Every tracker then follows its own survivor path
through the same word, one step per cycle. After 16 steps a tracker drops out of the register, and
it drops out earlier when its state equals the pointer's state at the same step (the paths have
merged).

At each step where a pointer gives a decision, the margin of that bit is the smallest reliability
of the live trackers whose bit (state >> 2) differs from the decision, or 127 when there is none.
A bit is low-margin when its margin is below the segment's threshold.

A bit near the start of block b needs competitors spawned in block b + 1, which D never reads. T
reads block b + 1 in the period before, so T's trackers (spawned at every step, of which the last
16 survive) are handed to D with T's final state at the period boundary, and D starts block b with
them.

At the end of a segment, T starts the last block from the best final state, and also starts
seven more trackers, one from each other final state, with its metric excess over the best state
(saturated to 127) as reliability. These live for 16 steps like the others. Without them the last
three bits of every segment could never be low-margin, because every spawned competitor ends in
the best final state.

The timing within a step is exact, because the model and the RTL must agree bit for bit. When a
pointer handles step k, its register holds the trackers spawned at steps k + 1 to k + 16, each
with its state at step k. The margin of bit k is formed from them first. Then every tracker and
the pointer move through the word of step k, a tracker whose new state equals the pointer's new
state is dropped, and the tracker spawned at step k enters with its state at step k - 1. The
final-state trackers are handled as if spawned at step 1024, so they are compared at steps 1023
down to 1008. T starts every trace with an empty register, apart from the final-state trackers of
a segment's last block, and D's register is replaced by T's at every block start. The pointers
give decisions in reverse order within a block.

Reference buffer
----------------

The reference port delivers 16 beats of 64 written bits per segment. Bit i of beat w is the
written bit of position 64 w + i. The tag is ``ref_track``, ``ref_seq`` and ``ref_first``, with the
same meaning as for samples. References arrive in the order of their segments per track, and
references of different tracks may be interleaved beat by beat. A reference may begin only when it
is at most two segments ahead of the oldest segment of its track that has not been sent in full,
and only before the 121st sample beat of its own segment has transferred. For example, with
segments 4, 5 and 6 of a track open, the reference of segment 7 may begin only after segment 4's
last beat, and the reference of segment 4 only before its 121st beat. A reference that begins
therefore belongs to the oldest segment of its track not yet sent in full or to one of the two
after it, and these three have different seq values. The second rule keeps a late reference apart
from the one four segments on, which has the same seq.

Each track has two slots of 16 words, slot = seq mod 2, in bank track / 4 at word
32 (track mod 4) + 16 slot + beat. So 32 tracks x 2 slots x 16 words fill the eight banks.

A slot is empty, filling (with its seq and beat count), complete, or in grading once its segment
has looked it up. Each track also has a discard mark for each of the four seq values, set by a
lookup that finds no complete reference of its seq. The mark is cleared when the dispatcher sends
that segment's 121st sample beat to its lane. Until then only the marked segment's own reference
can begin with that seq, since the reference four segments on may begin only once the segment
after the marked one has been sent in full. The dispatcher also reports sample beats that it
drops because no open segment takes them. Such a beat belongs to a segment whose opening was
dropped or that the block lost to a core reset, and a reference with its track and seq that began
before the beat transferred belongs to that segment and will never be read. A reference of that
tag that began later belongs to the segment four on, since the lost segment had to be sent in full
first. A dropped beat can wait behind another beat in the dispatcher's two-entry buffer for many
cycles (an opening beat while its set is loaded or while it waits for a lane, or a beat whose lane
FIFO is full), so the dispatcher marks each buffered beat when a first reference beat with its
track and seq transfers in the beat's own cycle or while the beat waits, and never reports a
marked beat. An accepted reference beat is handled as follows.

#. A first beat is dropped with the rest of its reference if the mark of its seq is set while it
   is held, or if a sample beat with its track and seq is reported while it is held.
#. If a slot of the track is filling this seq, the beat is written there.
#. If it is a first beat and the slot for its seq is empty, or holds a complete reference of the
   same seq that was never looked up, the slot starts filling. That older reference belongs to a
   segment four back and nothing will read it. A filling other slot of the track is abandoned.
#. If it is a first beat and that slot is otherwise occupied, the beat waits in the holding
   register until the slot is freed, and ``ref_ready`` falls.
#. Otherwise the beat is dropped.

When a segment's decoding starts (see below), the grader looks up its reference. If the slot is
complete for that seq, the segment is graded against it, and the slot is freed by that segment's
release when its verdict is formed. Otherwise the verdict says no reference and counts only
low-margin bits, and the seq is marked. A slot filling that seq is freed at once, so the rest of
the reference is dropped by rule 5. A slot in grading is only ever freed by its own segment's
release, so a lookup with the same tag never touches it.

A reported sample beat frees an unread slot of its track and seq, unless a first beat starts
filling that slot in the same cycle. The references of a segment whose opening was dropped, or
that the block lost to a core reset, are therefore freed by the first of that segment's beats that
transfers after the reference began, or dropped by rule 1. A reference begins before its
segment's 121st beat, so at least eight of that segment's beats follow its first beat. At most two
of them are still in the dispatcher's buffer when the reference four on may begin, so the slot is
free again before that reference arrives.

A reference that breaks the rules of the port can still be stored and never read. At each lookup
of seq s, an unread reference of seq s - 1 in the other slot is released unless a segment of that
track and seq has opened and still waits for its lookup. The reference in this slot with the
other tag is released in the same way when the first beat of seq s waits behind it, because it
must then be seq s - 2. Segments of a track open in order, so such a reference belongs to a
segment that will never look it up.

The held beat of the port goes in any cycle without a control action or a fetch from its bank.
In a window of W cycles there are at most 2 ``LANES`` control actions (a lookup and a release per
lane) and at most 3 + W / 32 fetches per stream, so the beat waits at most 12 ``LANES`` cycles in
a row. The dispatcher's reports do not take the port.

Lookups are taken as they come. A lookup waits only for releases and the lookups of lower lanes,
which takes a few cycles (at most two in the testbench runs). That is far less than the period
before D decodes block 0, whatever order the source sends its segments in.

A segment's decoding starts when its lane begins the period that writes its block 2 (after 256
samples), one period before D decodes block 0. The reference must be complete by then.

Grader and verdicts
-------------------

The grader has two comparison streams per lane, one for D and one for T. Each stream compares its
decisions with the reference bits as they come, one bit per cycle, and counts bit errors and
low-margin bits. Reference words are fetched ahead, so the comparison never waits.

The longest burst is the longest run of consecutive positions in error within the segment. The
decoding order (blocks 0 to 5 by D, then 7 by T, then 6 by D, each in reverse) is joined by keeping
for every block the run at its low end, the run at its high end and whether it is in error
throughout.

The verdict is formed when the segment's last block has been decoded and is pushed into the
verdict queue.

.. list-table:: Verdict
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - track
     - the segment's track
   * - 6:5
     - seq
     - the segment's number within the track
   * - 8:7
     - lane
     - the lane that detected it
   * - 19:9
     - errors
     - decisions that differ from the reference (0 without reference)
   * - 30:20
     - low_margin
     - bits with margin below the threshold
   * - 41:31
     - burst
     - longest run of errors (0 without reference)
   * - 42
     - no_reference
     - the reference was not complete when decoding started
   * - 52:43
     - first_error
     - lowest bit index (0 to 1023) whose decision differs from the reference; 0 when errors
       is 0 or no_reference is set (from release 1.1; zero in release 1.0)
   * - 63:53
     - (reserved)
     - zero

The first_error field lets the data-set buffer manager restart a rewrite at the first bad bit
rather than at the segment's start. Because the streams grade in decoding order, "first" means
the lowest index, not the error graded first. For example, errors at bits 17 and 900 give 17.
Errors at bits 100 and 17 give 17 as well, although block 0 is graded from its top down and bit
100 comes first. A single error at bit 1023 gives 1023, and a segment without reference gives 0
whatever its decisions are. Each lane
registers its candidate (the D stream's index if D is in error, else T's, since T's block 7 lies
above every D index) and keeps the minimum, cleared where the counts are cleared.

The queue has ``2 LANES`` entries. A segment reserves an entry when it opens and the entry is
released when its verdict leaves on the port, so a lane never waits to push a verdict. When two
verdicts are formed in one cycle, the lower lane's is queued first. ``vrd_valid`` comes from a
flip-flop.

Latency
-------

The latency of a segment is counted from its last accepted sample beat to the cycle in which its
verdict is first offered, with no contention on the verdict port. The budget below is a cap on the
RTL's stages in the case where the lane's FIFO is full when the last beat arrives.

.. list-table:: Latency budget
   :header-rows: 1

   * - Step
     - Cycles
   * - holding register, dispatcher and feed bus to the farthest lane
     - 5
   * - two beats ahead in the FIFO, then the last beat
     - 24
   * - branch metrics
     - 8
   * - ACS, survivor write, best-state search
     - 4
   * - T decodes the last block, then D decodes block 6
     - 256
   * - SRAM read pipeline
     - 3
   * - grader, verdict queue, output register
     - 6
   * - total (limit 320)
     - 306

Control
-------

The register file is on ``aclk`` and is reset by ``aresetn``. A coefficient set is written into a
512-bit staging buffer and committed to the table by one write that names the track. The commit
copies eight words into the table on ``clk``. A commit and a lane load exclude each other on the
table, so a segment always gets a whole old set or a whole new one. Debug reads of the table go
through the same request path.

Requests and completions between the two domains are levels held until the other side answers,
because ``aclk`` samples only every second ``clk`` edge. The staging buffer and the commit track
are not reset. A copy that has started is finished even if ``aresetn`` is asserted, and the AXI
ready outputs stay low after ``aresetn`` until the core reports that the copy is done.

The target and threshold are copied into the lane's idle set when a segment opens, so a change
applies to segments opened after it.

Clocks, resets and test
-----------------------

``aclk`` is a phase-aligned divide by two of ``clk``, made outside the block and delivered on its
own port. The two clocks are timed together as synchronous, and paths between them get one core
period.

Each reset goes through a two-flop synchronizer with asynchronous assertion in its own domain,
followed by two plain flip-flops on the same clock. All synchronous resets of that domain and the
reset state sent to the other domain come from the last of them, so a reset assertion reaches the
logic on a clock edge. Only control state is reset. ``test_mode`` bypasses the synchronizers so
that the tester controls the resets.

.. list-table:: Resets
   :header-rows: 1

   * - Event
     - Behaviour
   * - ``rst_n`` asserted alone
     - Lanes, dispatcher, reference buffer, grader and verdict queue are cleared. No sample or
       reference beat is accepted and no verdict is offered. AXI accepts no transfer, and an access
       waiting for the core is answered with SLVERR.
   * - ``rst_n`` released
     - Sample beats are dropped until a first beat, and reference beats until a first beat.
   * - ``aresetn`` asserted alone
     - Registers are cleared (enable, target, threshold), the staging buffer is kept. No segment
       opens: opening beats are dropped. Open segments finish with the set they hold.
   * - ``aresetn`` released
     - AXI accepts transfers once the core is out of reset and any commit copy has finished.

Modes are ``func`` and ``shift``. In shift both clock ports run at 100 MHz with ``test_mode``
held high. ``scan_en`` is timed in shift as an input from the tester on the shift clock (5 ns
budget outside, as for the scan ports), because its buffer tree switches every scan mux between
shift and capture and no other mode times it. There are 64 scan chains, each within one clock domain. Clock gates are ICG
cells behind a wrapper with ``scan_en`` on the test enable. Each lane has three: one for the
datapath while the lane is idle and one for each coefficient set.

Floorplan
---------

The die is a 6:1 strip between the read-channel front end (north) and the buffer manager (south).
From west to east: lane 0, lane 1, hub, lane 2 and, with four lanes, lane 3. The longest feed-bus
run is then two lanes. Each lane's four banks form a 2 x 2 group on the south edge, the west column mirrored so
that all pins face a central channel that holds the traceback pointers, trackers and the SRAM
inputs' hold buffers. The hub's reference banks form two 2 x 2 groups on the south edge with the
grader and the upright coefficient table between them, and the dispatcher above them by the
sample pins. The AXI slave sits at the west end above lane 0's banks.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
   * - samples, ``clk``, ``rst_n``
     - north, over the hub
   * - reference, verdicts
     - south, under the hub
   * - AXI4-Lite, ``aclk``, ``aresetn``, scan and test
     - west

Signals route on M1 to M7 (the router uses M2 to M7, and M1 only for pin access). The grid has
M1 followpin rails, M5 and M6 straps (M5 over every SRAM to reach its M4 supply pins) and a mesh
on M8 and M9. The outline is set at RTL freeze so that
standard cells with scan plus macros fill 62% of the core.

Timing plan
-----------

The period is 893 ps with 27 ps of setup uncertainty on ``clk`` and 54 ps on ``aclk``, 8 ps of
hold uncertainty and 5% OCV. Two loops cannot be pipelined. The ACS step (add, compare, select) is
planned at about 470 ps. The traceback step (SRAM clock to output of 218 ps plus 10% for the
typical-only view, 8:1 decision select, setup) is planned at about 420 ps. The SRAM clock pins are
tapped about 50 ps early, which gives the traceback loop more time. The typical-only SRAM view
keeps a 50 ps hold at every corner, so up to three hold buffers are budgeted on each SRAM input
and hold is checked at FF after the clock tree. Everything else is feed-forward and is pipelined in
the RTL. Timing figures that depend on the SRAMs rest on their typical-only view and are
estimates.

Four-lane derivative
--------------------

The four-lane derivative ``hurley_sova_x4`` has release 1.1's function with ``LANES`` = 4. It
verifies the 32 tracks at the top tape speed of 130 Mb/s and has the planned 16 + 8 + 1 = 25
SRAMs. Four lanes synthesize to about 112,000 cells, which is more than the sign-off command
handles in one level on ASAP7 (about 110,000). We therefore harden the lane ``sova_lane`` once and
place it four times as ``g_lane[0..3].u_lane``. The top level holds the hub (dispatcher,
reference buffer, grader, verdict queue and coefficient table), the AXI slave and register file,
the lanes' feed and result stages and the 9 hub SRAMs. Clocks, corner, modes, port budgets and pin
edges are those of releases 1.0 and 1.1, which keep three lanes and do not change.

The derivative's RTL is release 1.1's with ``LANES`` = 4 and twelve scan ports each way on the
lane, made by a patch on a copy of release 1.1's sources (``make x4-src``). Release 1.1's
testbench runs on it unchanged and reads the lane count from INFO. All its runs pass
(``make x4-bench``), with a lane throughput of 94.70% and a verdict latency of 302 cycles.
A second testbench of the top level (``x4/tb/target_tb.sv``, ``make x4-target-bench``) writes
the bitwise complements of the main cases' target and threshold and checks every verdict on all
four lanes against the reference model, so that each bit of both registers is seen at 0 and at 1.

The derivative's RTL is frozen at commit a92d7f2, the sources of its first full pass. A later
change to ``x4/1_lanes.patch`` or ``x4/models`` needs a reason from a report, a review finding or
a failing test, written in its commit.

Sizes
~~~~~

.. list-table:: Sizes of the derivative
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells, first synthesis
     - Registers, estimate
     - Registers, first synthesis
     - SRAMs
   * - lane, each
     - 24,000
     - 24,151
     - 3,400
     - 3,634
     - 4 x fakeram7_128x64
   * - top level, own
     - 22,000
     - 15,324
     - 4,200
     - 4,457
     - 8 x fakeram7_128x64, 1 x fakeram_256x64
   * - all levels
     - 118,000
     - 111,928
     - 17,800
     - 18,993
     - 25

The first synthesis of each level (``make lane-synth`` and ``make x4-synth``) keeps the lanes as
instances in the top level. The lane came in close to its estimate. The top level's estimate was
the flat four-lane synthesis (run S1) less four lanes, and its own synthesis came out 6,700 cells
lower. Each level is well inside what sign-off handles in one level.

Outline
~~~~~~~

The outline follows the release's rule: every standard cell of both levels with scan, plus the
25 SRAMs, fills 62% of a 6:1 core. From the first synthesis (``make x4-outline``):

#. With every flip-flop counted as its scan twin, the four lanes take 13,231.9 um2 (3,308.0 um2
   each) and the top level 2,479.3 um2.
#. The 24 fakeram7_128x64 (16.72 x 21.6 um) and the fakeram_256x64 (16.72 x 42.0 um) take
   9,369.9 um2.
#. At 62% the core is 40,453.5 um2.
#. At 6:1 that is 304 rows by 9,127 sites, 492.858 x 82.080 um.
#. With 2.16 um between core and die edge, the die is 497.178 x 86.400 um (42,956.18 um2).

The die area is the top level's goal ``die_area_um2`` (at most 42,957 um2) in the specification's
locked limits, which also hold the top level's cell ceiling of 31,000 (twice its own 15,424
synthesized cells). The goal stands in the limits only, not again in the configuration.

Strip and channel
~~~~~~~~~~~~~~~~~

From west to east the strip holds the west column, lane 0, lane 1, the hub, lane 2 and lane 3.
The hub's width is set by its macros. Each reference group is 2 x 16.72 + 12 = 45.44 um wide (two
banks and the pin channel between them), the 16.72 um table stands between the two groups, and
2 um halos at six edges bring the hub to 2 x 45.44 + 16.72 + 12 = 119.6 um. Four lanes of 1,700
sites (91.8 um) take 367.2 um. The remaining 6.06 um at the west end is the west column, which
holds the buffers of the AXI, scan and test pins spread along the whole west edge, as in
release 1.0. They would not fit on the channel's 10 um of that edge. In the layout each lane's
die carries a margin of 4 sites at its west and east edges (92.232 um), the lanes stand on a
92.448 um pitch so that a mirrored lane's pins stay on the M5 tracks, the west column is
6.048 um and the hub 117.288 um, whose halos share the lanes' margins.

The hub keeps the release's arrangement: the reference banks in two groups on the south edge, the
upright table between them, the dispatcher by the sample pins and the grader and verdict queue by
the verdict pins. The AXI slave and register file also sit in the hub, beside the table, because
the 512-bit staging buffer feeds the table and a bus that wide does not fit in the channel. The
AXI paths have room for the longer wires, with 890 ps outside on a 1,786 ps period.

A channel of top-level rows runs along the north edge over all four lanes. It was planned at 37
rows (9.99 um), so that a lane's core is 304 - 37 = 267 rows tall. The lane's die adds a row of
margin at its north and south edges (269 rows, 72.630 um), so the channel is 35 rows (9.45 um). The channel holds the extra feed and result stages of lanes 0 and 3
and carries every top-level net that passes a lane, because the lane's abstract blocks M1 to M7
over its whole outline. Over lane 1, the busiest stretch, it carries about 330 nets:

* lane 0's 108 port nets (71 inputs, 37 outputs)
* the 106 AXI nets between the west pins and the hub
* 104 scan nets, 72 for lanes 1 to 3 and 32 for the top level's chains
* a few clock, reset and test nets

At about 45 usable horizontal tracks per micron (an estimate), these need about 7.3 um, and the
rest is left for the pin access of the channel's own cells. The height stands once a global route
of the top level, with the lanes as blockages, shows no overflow in the channel. That route runs
before the lane is hardened, because every row added to the channel comes off the lanes. The
route of the placed top level (runs C8 and C9) carries 322 nets over lane 1 on 531 usable tracks
of M2, M4 and M6 (61%), with no gcell edge short of tracks, so the 35 rows stand.

Lane floorplan
~~~~~~~~~~~~~~

The lane's core is 1,700 sites by 267 rows (91.800 x 72.090 um, 6,617.8 um2), and its die
with the margins 92.232 x 72.630 um. The core holds
3,308.0 um2 of cells with scan and four banks of 361.2 um2 (1,444.8 um2), which is 71.8%. That is
denser than release 1.0, whose core was 63.6% full after placement (run P8), because the hub's
width is fixed by its macros and the channel's area comes out of the lanes.

The four banks form release 1.0's 2 x 2 group on the south edge, with their pins facing the 12 um
channel between them, where the traceback pointers, their trackers and the SRAM inputs' hold
buffers are placed. The ACS array sits above the banks, and the FIFO and branch metrics sit at the
pin end. The signal pins are at the hub end of the north edge, under the channel. Lanes 0 and 1
are placed as drawn and lanes 2 and 3 are mirrored about the y axis (MY), so every lane's pins
face the hub.

The lane is narrower and lower than a lane's region in release 1.0, where three lanes and the hub
shared a core of 440.586 x 73.170 um. The paths between the banks and the pointers therefore
change, and the traceback step must be timed again on the lane's first placement.

Timing across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

Every path between the levels runs from a register in one level to a register in the other. The
top level's feed stage drives the lane's inputs, which reach a lane register through at most a
few gates. Every lane output comes from a register and goes to the top level's result stage.
Lanes 0 and 3 keep the two feed and two result stages that the RTL gives them, and the latency
stays at 302 cycles.

Each lane port has a budget in the functional mode: the time that the top level takes outside
the lane, counted from the mean clock arrival at the lane's registers. The lane is closed on the
rest of the period (892.8 ps less 27 ps of uncertainty and the budget). In shift the budget is
5 ns, as at the block's ports. The budgets are set in the lane's own constraints and
configuration, since the locked limits leave a partition's budgets to the project, and a script
of the project holds the two levels to each other at SS and FF.

The budgets are derived by pin group from the top level's routed layouts, taking the worst of the
four lanes. A setup budget is what the top level takes at SS plus at least 20 ps, rounded up to
10 ps, and never under the 400 ps of the default entry. The scan pins get 40 ps, because their
paths cross the whole strip in the channel. A hold budget is what the top level takes at SS or
FF, whichever is less, less at least 15 ps, rounded down to 10 ps, and never above 0. The first
derivation came from the first full pass (XW4, run X5). Two later layouts each went past one
group (the scan outputs by 1.5 ps on XR8, the decision outputs' hold side by 0.9 ps on XR10),
and those groups were derived again.

.. list-table:: Lane port budgets (functional mode, ps)
   :header-rows: 1

   * - Pins
     - Derived from, worst lane
     - Setup budget
     - Hold side, least
     - Hold budget
     - Left inside the lane
   * - ``feed_valid``, ``feed_kind``, ``feed_index``, ``feed_first``
     - 356.5 (XW4)
     - 400
     - 15.5 (XW4, FF)
     - 0
     - 465.8
   * - ``feed_data``
     - 405.6 (XW4)
     - 430
     - 17.6 (XW4, FF)
     - 0
     - 435.8
   * - ``rst_n``
     - 304.9 (XW4)
     - 400
     - 57.6 (XW4, FF)
     - 0
     - 465.8
   * - ``scan_in``
     - 541.2 (XW4)
     - 590
     - 83.9 (XW4, FF)
     - 0
     - 275.8
   * - ``busy``, ``feed_credit``
     - 469.1 (XW4)
     - 490
     - 11.8 (XW4, FF)
     - -10
     - 375.8
   * - ``dec_*``, ``seg_*``
     - 309.4 (XW4)
     - 400
     - -30.9 (XR10, SS)
     - -50
     - 465.8
   * - ``scan_out``
     - 611.5 (XR8)
     - 660
     - 20.4 (XW4, FF)
     - 0
     - 205.8

``scan_en`` is held in the functional mode and keeps the default entry. The scan pins meet the
chain registers in the west column, so lanes 2 and 3 take over 500 ps there. Each lane chain
opens and closes on a flip-flop by its scan pins, so the lane needs little of the period inside.
The decision and segment outputs go to result stages that needed them held up to 39 ps past the
lane's mean clock (lane 0 at SS on XR10), so the lane holds them that much longer. On these
budgets the lane closed at +14.8 ps of setup and +9.7 ps of hold (layout L6, run LW8).

Budgets only hold if the top level's layout is made to them. The lane's own model gave the top
level 80 to 100 ps of slack at most lane pins, so repair left those paths alone, and they moved by
up to 50 ps from one layout to the next (the scan outputs took up to 581, 611, 639 and 692 ps on
XW4, XR8, XR10 and XR11). The top level's layout stages therefore time the lanes at SS by a copy of the lane's
model (``flow/hurley_sova_x4/lane_budget_model.py``) in which each data input's setup arc is at
least 892.8 - 27 ps, less the lane's mean register clock (204.1 ps, from its views) and the
budget, and each output's late clock-to-output arc at least that mean plus 892.8 - 27 ps less the
budget. Repair then keeps every path within its budget. Sign-off, flat timing and the budget check
read the lane's own model. On XR12 the top level takes at most 330.9 ps of the 430 on
``feed_data``, 550.6 of 590 on ``scan_in``, 515.6 of 660 on ``scan_out`` and 315.5 of 490 on the
credits, and -26.0 ps on the decision outputs' hold side.

The lane's timing models are written with its on-chip variation (5%, and 10% on its SRAMs), as in
its own modes. The timer writes a model's setup and hold arcs with the derates in force but its
delay arcs without them, and the top level derates the delay arcs only. A model without derates
therefore left 5% of the lane's inside path out of every check arc, which showed as 62 ps between
flat timing and the top level on the scan enable tree (run X4).

The top level's clock tree drives each lane's ``clk`` pin ahead of the top level's own registers,
so that the registers at both ends of a cross-level path are clocked together. The lead is the
middle of the clock insertion at the lane's port registers, the 1,259 registers on the paths from
and to its data pins. The lane's views report it at SS by late arrival: 199.9 to 219.9 ps on L6,
so the lead is 209.9 ps. A lane's lead in the top level is measured from the late clock arrival
at its pin to the mean late arrival at the top level's registers at the far ends of its data
pins. The lanes get a small tree of their own from the clock port. The tree stage delays the
register tree at its root by whole root buffers until every lane's lead reaches the lead less
15 ps, since routing lengthened the lead by 19 to 38 ps a lane on the first full pass. The ECO
stage then delays the clock pin of each lane more than 10 ps over the lead (half the smallest
clock buffer's delay) by a buffer, sized to land nearest the lead. aclk's tree is delayed to
within 12 ps of clk's registers, because the two clocks are timed together.

.. list-table:: Lanes' clock lead at SS, late arrival, target 209.9 ps (XR12, ps)
   :header-rows: 1

   * - Lane
     - Routed
     - After the ECO stage
   * - 0
     - 230.4
     - 209.2
   * - 1
     - 227.6
     - 208.4
   * - 2
     - 230.4
     - 210.4
   * - 3
     - 230.2
     - 210.2

The skew at the port registers across the levels is then bounded by half the spread of the lane's
port registers (10.0 ps), the error of each lane's lead (at most 1.5 ps on XR12) and the spread of
the top level's far-end registers. Flat timing measures 12.7 ps at SS and 10.3 ps at FF
(run X8 on MS2's layouts), which leaves 31.9 ps of the 44.6 ps.

Flat timing is a script of the project. It links the final netlists of both levels with their
parasitics and times both modes at SS and FF. Its worst cross-level paths, setup and hold must
agree with the two levels' sign-off runs, and it gives the skew at the port registers across the
levels. A mismatch between the lane's model and the top level's tree shows up only there.

Power
~~~~~

Each lane has M1 followpin rails, M5 and M6 straps (M5 over every bank) and vertical M7 straps at
release 1.0's pitch of 5.4 um. The M7 straps are the lane's supply pins, and its abstract blocks
M7 everywhere else, so the top level's horizontal M8 straps land on them through V7 cuts. M6
cannot serve as the pin layer, because M6 and M8 both run horizontally and meet only through M7.
The top level has the same lower grid in the hub, the channel and the west column, and the M8 and
M9 mesh over the whole strip, with the M9 straps as the block's supply pins.

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is the block's, and it is shared
between the levels because their drops add. The top level may drop 1.5% from its M9 pins to every
cell and every lane supply pin, and each lane 1.5% from its pins to its cells. Each share is a
limit of that level's sign-off. A script of the project adds, for each lane, the top level's drop
at that lane's supply pins and the lane's own drop, and holds the sum to 3%. The derivative is
estimated at about 170 mW at SS, which is about 270 mA at 0.63 V. Neither level's grid has been
run yet.

Scan
~~~~

The block keeps 64 chains, each within one clock domain, with every scan port on the west edge.

.. list-table:: Scan chains of the derivative
   :header-rows: 1

   * - Chains
     - Level
     - Flip-flops
     - Per chain
     - Stitched in
   * - 0 to 15
     - top level
     - 4,457
     - about 279
     - the top level's layout
   * - 16 + 12k to 27 + 12k
     - lane k
     - 3,634 in each lane
     - about 303
     - the lane's layout, to its own scan pins

The RTL connects ``scan_in`` and ``scan_out`` bits 16 + 12k to 27 + 12k to lane k's scan ports, so
lane 0 has chains 16 to 27 and lane 3 chains 52 to 63. The lanes' scan nets run in the channel.
The longest chain is about 303 flip-flops, against 228 in release 1.0 (run W5). The scan shift
simulation runs through all 64 chains on the netlists of both levels linked together.

Sign-off of the two levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has two sign-off configurations, ``sova_lane`` and ``hurley_sova_x4``, each with
its own limits. The lane is signed off as a level of its own, with its port budgets in its
configuration. It has no testbench of its own, and the top level's testbench tests it where it
stands (``dut.g_lane[0].u_lane``). The top level is signed off with the four lanes as macros, given
by views written from the lane's signed-off layout.

.. list-table:: Views of the lane
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - outline, signal pins at the hub end of the north edge, the M7 supply straps as pins, M1 to
       M7 blocked elsewhere
   * - GDS
     - the lane's layout with the standard cells merged
   * - Liberty
     - timing models at SS, TT and FF, each written in a session with that corner alone

The top level is timed at SS, TT and FF, so the lane needs a model at each corner. The models are
written without a driving cell on the clock port, because the top level's tree drives that pin
and a driving cell would be counted into every arc.

The project's scripts cover what the sign-off command does not judge across the levels: flat
timing, the two levels' port budgets against each other, the skew at the port registers, scan
shift, reset to known values, the SLVT share over the cells of both levels, each level's IR drop
within its share and the sum for each lane, both floorplans, and both correlation targets at each
level.
