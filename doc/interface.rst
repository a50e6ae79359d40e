Hurley-SOVA interface
=====================

This is what is seen at the ports and registers of ``hurley_sova``. The detection itself, the
verdict format and the reference pairing rules are in the Hurley-SOVA specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.8928 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, phase-aligned divide by two of ``clk``
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample beat handshake
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - eight 8-bit samples, sample 0 in bits 7:0
   * - ``smp_track``, ``smp_seq``, ``smp_first``
     - in
     - 5, 2, 1
     - ``clk``
     - sample tag
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - ``clk``
     - reference beat handshake
   * - ``ref_data``
     - in
     - 64
     - ``clk``
     - written bits, bit i of beat w is position 64 w + i
   * - ``ref_track``, ``ref_seq``, ``ref_first``
     - in
     - 5, 2, 1
     - ``clk``
     - reference tag
   * - ``vrd_valid``, ``vrd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - verdict handshake
   * - ``vrd_data``
     - out
     - 64
     - ``clk``
     - verdict
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64, 64
     - ``clk`` or ``aclk``
     - scan chains

Every valid and ready output comes from a flip-flop, and no path runs from an input port to an
output port without a flip-flop. A transfer happens in a cycle in which valid and ready are both
high. The AXI ports carry 106 pins.

Registers
---------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are ignored. Writes honour
``s_axi_wstrb``. An address that is not listed, and a write to a read-only register, is answered
with SLVERR (2'b10) and changes nothing. A read of such an address returns zero. Bits without a
field read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - INFO
     - RO
     - lanes (3:0) = ``LANES``, version (15:8) = 1
   * - 0x004
     - CTRL
     - RW
     - enable (0): segments may open
   * - 0x008
     - STATUS
     - RO
     - core_reset (0), commit_busy (1), lane_busy (11:8), one bit per lane
   * - 0x00C
     - TARGET
     - RW
     - g0 (7:0), g1 (15:8), signed
   * - 0x010
     - THRESHOLD
     - RW
     - threshold (6:0)
   * - 0x014
     - COMMIT
     - RW
     - track (4:0): a write with byte 0 enabled copies the staging buffer into the table for this
       track, and its write response is sent when the copy is done. A read gives the track of
       the last COMMIT write with byte 0 that the slave carried out, even if an AXI reset then
       stopped its copy.
   * - 0x400 .. 0x43C
     - STAGING
     - RW
     - word w of the set, bits 32 h + 31 .. 32 h, at 0x400 + 8 w + 4 h. Not reset.
   * - 0x800 .. 0xFFC
     - TABLE
     - RO
     - table word 8 t + w of track t, half h, at 0x800 + 64 t + 8 w + 4 h. The read response
       waits for the core.

All registers but STAGING and COMMIT are reset by ``aresetn`` to zero. COMMIT holds the commit
track, which is kept through ``aresetn`` so that a copy under way finishes for the right track.
lane_busy is set from the opening of a segment on the lane until the segment's verdict has left
the verdict port, so it stays set while a verdict waits in the queue. The slave takes no access
while the core is in reset or a commit copy runs, so commit_busy always reads 0 and core_reset
reads 1 only in a read taken just as a core reset begins.

Sample port
-----------

Cycles are counted on ``clk``, and a transfer in a cycle takes effect at the edge that ends it.
While no beat has to wait, ``smp_ready`` stays high and the source may send a beat in every
cycle. A beat whose (track, seq) matches an open segment goes to the lane of that segment. The
lane takes one beat every eight cycles into its two-entry FIFO, and the dispatcher sends only into
free entries.

The source must send one beat of each open segment in turn and keep at most ``LANES`` segments
open. With segments A, B, C and D open, the stream is A0, B0, C0, D0, A1, B1 and so on, where A1
is beat 1 of segment A. When A has sent its 128th beat, the next segment's opening beat takes the
place of A in the rotation. Each lane then gets every fourth beat, which is the only order in
which all four lanes stay busy. A segment opened beyond ``LANES`` cannot be served. Its opening
beat blocks the stream, and the open segments behind it can never finish.

An opening beat (E below) waits when no lane is free, when no verdict queue entry can be
reserved, or while the coefficient table is busy with a lane load, a commit copy or a table
read. A beat for a lane whose FIFO has no free entry waits in the same way.

.. list-table:: An opening beat that waits
   :header-rows: 1

   * - Cycle
     - Ports
     - Inside
   * - 0
     - ``smp_valid``, ``smp_ready`` and ``smp_first`` high, E transfers
     -
   * - 1
     - ``smp_ready`` may still be high, and a beat that transfers now is kept behind E
     - E cannot open and waits in the holding register
   * - 2 to n
     - ``smp_ready`` low
     - E waits
   * - n
     -
     - E takes the lowest-numbered free lane. Eight coefficient words and the snapshot word go
       down the feed bus, one per cycle, and E follows them.
   * - after n
     - ``smp_ready`` rises in the cycle after E has moved on, and falls again if the beat kept
       behind it must wait in turn
     -

No beat is lost or overtaken while ``smp_ready`` is low.

With another source order the block still detects every segment correctly, but at a lower rate,
because a lane takes one beat every eight cycles and its FIFO holds only two. A run of more
than two beats of one segment stalls the whole stream until that lane has taken them.

.. list-table:: Rate by source order (four lanes)
   :header-rows: 1

   * - Source order
     - Lanes busy
     - Rate
   * - one beat of each of four open segments in turn
     - 4
     - up to 4.48 Gb/s, of which 4.16 Gb/s is needed
   * - one beat of each of two open segments in turn
     - 2
     - about 2.2 Gb/s
   * - whole segments one after another
     - 1
     - about 1.1 Gb/s, one lane at a time

Reference port
--------------

A reference beat transfers like a sample beat. While no beat waits, the port takes a beat at
least every second cycle, except that it pauses while the reference buffer serves a lookup or
release or the grader reads the bank of the held beat, for at most 12 ``LANES`` cycles in a row.
The rate stays far above what the references need. A reference is 16 beats in order, the first
with ``ref_first`` set, and references of different tracks may be interleaved beat by beat. Each
track's references come in the order of its segments. A reference may begin only when it is at
most two segments ahead of the oldest segment of its track that has not been sent in full, and
only before the 121st sample beat of its own segment has transferred. The 2-bit seq cannot tell a
reference from that of the segment four before or after it, and these rules keep them apart.

The grader looks up a segment's reference when the lane starts to write the segment's block 2.
That happens after the segment's 32nd sample beat has transferred, so a reference whose 16th
beat has transferred by then is always in time. A reference that completes after the 32nd
sample beat may or may not be in time. A reference that is not complete at the lookup gives a
verdict with no_reference set, and the rest of it is dropped as it arrives (Hurley-SOVA
specification, Reference buffer).

Each track has two slots, one for even and one for odd seq. A first beat whose slot still holds
the reference of the segment two before it waits in the holding register, and ``ref_ready`` is
low from the next cycle. Every reference beat behind it waits as well, whatever its track.
``ref_ready`` rises again once the slot is freed, which is when the older segment's verdict is
formed or its reference is released. A segment is therefore graded only if its reference can
enter after the verdict of the segment two before it in its track is formed and still be complete
at its lookup. A segment that opens right after the last beat of a graded segment two before it in
its track, as with two open segments of one track in turn, gets no_reference.

The buffer manager may also send, under the same rules, the references of segments whose opening
beats the block dropped or that it lost to a core reset. The block drops the sample beats of such
a segment, and each of them that transferred after the reference began releases it, so the
reference holds its slot at the latest until a few cycles after the segment's last sample beat,
and a first beat that needs the slot waits until then. A dropped beat acts only on a reference
whose first beat transferred before it, however long the beat waits in the block, so it never
frees or drops the reference of the segment four on, which is in time under the rules above. A
reference sent outside these rules may be graded against another segment of its track with the
same seq.

Verdict port
------------

``vrd_valid`` rises with ``vrd_data`` when a verdict reaches the head of the queue, and both stay
unchanged until the cycle in which ``vrd_ready`` is high. The verdict leaves at the end of that
cycle, and the next queued verdict can follow. The buffer manager may hold ``vrd_ready`` high.

The verdict's fields are given in the plan's verdict table. From release 1.1, bits 52:43 carry
first_error, the lowest bit index whose decision differs from the reference (errors at bits 17
and 900 give 17, an error at bit 1023 alone gives 1023, and a segment without reference gives
0). In release 1.0 these bits are zero, as bits 63:53 are in both releases, so a buffer manager
that ignores them works with either. Ports, timing and latency are the same in both releases.

Verdicts leave in the order in which their segments finish decoding, which is not the order in
which they opened, so the buffer manager matches them by track and seq. A low ``vrd_ready`` does
not stall detection. However, every open segment holds a queue entry until its verdict has left,
so once all ``2 LANES`` entries are in use no segment opens and the sample port stalls behind the
waiting opening beat.

AXI4-Lite
---------

Cycles are counted on ``aclk``. The slave carries out one access at a time, and its ready outputs
are low while it is idle. When the slave is idle and sees ``s_axi_awvalid`` and ``s_axi_wvalid``
both high, it raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and address and
data transfer in that cycle. It takes a read the same way with ``s_axi_arready``, but only in a
cycle in which neither ``s_axi_awvalid`` nor ``s_axi_wvalid`` is high, so a write offered at the
same time goes first. The master must hold each valid until its transfer, as AXI requires. The
slave starts nothing while either domain is in reset, while a commit copy runs, or while a
completion from the core has not yet fallen.

A write to a register goes as follows.

.. list-table:: A write to CTRL
   :header-rows: 1

   * - Cycle
     - Ports
     - Inside
   * - 0
     - ``s_axi_awvalid`` and ``s_axi_wvalid`` high
     - the idle slave sees a whole write
   * - 1
     - ``s_axi_awready`` and ``s_axi_wready`` high, address and data transfer
     -
   * - 2
     - ready outputs low
     - CTRL is written at the end of the cycle
   * - 3 on
     - ``s_axi_bvalid`` high with OKAY until the cycle in which ``s_axi_bready`` is high
     - the core already sees the new value
   * - after the response
     -
     - the slave is idle and can take the next access one cycle later

A read of a register other than TABLE goes the same way on AR and R, with ``s_axi_rdata`` and
``s_axi_rresp`` held while ``s_axi_rvalid`` is high. An address that is not listed and a write to
a read-only register are answered with SLVERR as described under Registers. A master that offers
a write address without its data holds off every read until the data comes.

Requests from the AXI slave to the core (a commit or a table read) and the completions that come
back are levels. The slave raises a request and holds it. The core carries it out, raises its
completion and holds that until the request falls. The slave sees the completion on its next
``aclk`` edge, which is at most two ``clk`` cycles later, drops the request and gives the
response. The core then drops the completion, and the next request waits until it has fallen.
Each request therefore gets exactly one completion, whichever ``clk`` phase it starts on.

A commit goes as follows.

#. A write to COMMIT with ``s_axi_wstrb[0]`` set starts it, and STATUS.commit_busy is set. A
   write to COMMIT without byte 0 changes nothing and is answered with OKAY.
#. If a lane load is reading the table or is about to start, the copy starts once its eight
   reads are done. Otherwise it starts at once.
#. The core copies the eight staging words into table words 8 t to 8 t + 7, one per ``clk``
   cycle. No lane load or table read starts meanwhile.
#. The core raises its completion. The slave clears commit_busy and gives the write response
   with OKAY.

A read of TABLE goes the same way. The slave passes word 8 t + w to the core, which reads it
once no lane load or copy holds the table and returns it with its completion. The slave then
gives half h in ``rdata`` with OKAY.

Resets at the ports
-------------------

Each reset is asserted at once and released on the clock of its domain, through a synchronizer
and two plain flip-flops. The logic of a domain and its port outputs therefore enter reset on
the third edge of its clock after the reset falls, and leave it on the fifth edge after the reset
rises. With ``test_mode`` high the reset acts at once. What the block does inside is in the
Hurley-SOVA specification (Clocks, resets and test). At the ports it looks as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Event
     - Sample and reference ports
     - Verdict port
     - AXI
   * - ``rst_n`` falls
     - ``smp_ready`` and ``ref_ready`` fall on the third edge. Beats that transferred before
       then belong to segments that the reset discards.
     - ``vrd_valid`` falls on the third edge. Queued verdicts and those of open segments are
       lost. A verdict that transferred before then is valid.
     - No transfer is accepted once the slave sees the core in reset. An access waiting for the
       core is answered with SLVERR (``rdata`` zero). A COMMIT answered so may have left a
       mixed set for its track and must be repeated.
   * - ``rst_n`` held
     - no transfer
     - no verdict
     - no transfer
   * - ``rst_n`` rises
     - The ready outputs rise. Sample beats are dropped until a first beat, and reference beats
       likewise.
     - Verdicts come only from segments opened after the release.
     - The slave accepts again once it sees the core out of reset. The registers keep their
       values, and the table keeps its sets.
   * - ``aresetn`` falls or is held
     - Beats are accepted as usual. Opening beats are dropped and their references released,
       and those segments get no verdict. Open segments finish with the set they hold.
     - Verdicts of open segments come as usual.
     - No transfer from the third edge. A write taken on the second edge is not carried out, and
       its response is lost. A response not yet given is lost. A commit copy already started
       finishes, and one not yet started does not happen, so the track keeps a whole set.
   * - ``aresetn`` rises
     - Opening beats are still dropped, because enable is clear.
     - as usual
     - The slave accepts once the core is out of reset and any commit copy has finished.
       Registers read zero except STAGING, COMMIT and the read-only fields, and the table keeps
       its sets.

An access or beat offered in the first cycle after a reset rises is not taken in that cycle. The
slave or port takes it when its ready output rises, and the master or source must hold it until
then. After ``aresetn`` alone, software writes TARGET and THRESHOLD and sets enable again. The
sets in the table stay valid, and only a COMMIT that got no response has to be repeated.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Place
     - Requests
     - Outcome
   * - table words of track t
     - a commit of track t and the lane load of a segment of track t
     - Whichever starts first holds the table until its eight words are done, and the other
       waits. When both are ready to start in one cycle, the lane load goes first. The segment
       gets the whole old set or the whole new one, and a segment that opens after the COMMIT
       response always gets the new set.
   * - coefficient table
     - a TABLE read and a lane load or commit copy
     - The read waits for the load or copy. A read that was pending together with a COMMIT write
       returns the committed word, because the write goes first.
   * - dispatcher
     - two open segments of one track with different seq
     - Allowed and independent. Each has its own lane, set, snapshot, reference slot (seq mod 2)
       and verdict.
   * - dispatcher
     - a beat with ``smp_first`` set whose (track, seq) is already open
     - It is a beat of the open segment and goes to its lane.
   * - reference slot of a track
     - a first beat while the slot for its seq is still occupied
     - The beat waits in the holding register and ``ref_ready`` falls, as described under
       Reference port.
   * - verdict queue
     - two verdicts formed in one cycle
     - The lower lane's verdict is queued first and leaves first.
   * - AXI slave
     - a write and a read offered together
     - The write goes first, and the read is taken once no write is offered.
   * - AXI slave
     - any access while either domain is in reset
     - Not accepted until both domains are out of reset, as described under Resets at the
       ports.
   * - TARGET, THRESHOLD
     - a write and a segment opening
     - The snapshot is taken when the segment opens. Segments that open after the write
       response use the new value. For one opening in the same cycle as the write, the order
       is free.
   * - STAGING
     - a write and a commit copy
     - They cannot meet, because the slave carries out one access at a time and the copy ends
       before the COMMIT write is answered.

Four-lane derivative
--------------------

The four-lane derivative (``hurley_sova_x4``) has release 1.1's ports, pins, port budgets,
registers and verdict format, with the ports on the same edges. Only what depends on ``LANES``
differs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Four-lane derivative
   * - INFO lanes (3:0)
     - 3
     - 4 (version stays 1)
   * - STATUS lane_busy
     - bits 10:8, bit 11 zero
     - bits 11:8
   * - verdict lane (8:7)
     - 0 to 2
     - 0 to 3
   * - open segments, verdict queue entries
     - at most 3, 6
     - at most 4, 8
   * - tracks verified
     - 32 at up to 97.5 Mb/s
     - 32 at up to 130 Mb/s
   * - scan chains
     - 64, the longest 239 flip-flops (run W7)
     - 0 to 15 in the top level, 16 + 12k to 27 + 12k in lane k, the longest about 303
       flip-flops

At 130 Mb/s the 32 tracks need 4.16 Gb/s of the 4.48 Gb/s that four lanes give, so each lane
must be busy with useful bits for at least 92.9% of its cycles. The workload run measures a lane
throughput of 94.70% (``make x4-bench``), which is about 4.24 Gb/s. That holds only for the
source order of Sample port (one beat of each of four open segments in turn), and other orders
give the rates of the table there. The verdict latency is unchanged (302 cycles in the latency
run, at most 320).
