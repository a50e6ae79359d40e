Hurley-SOVA design review
=========================

The plan was reviewed before any design work began. Each reading was independent and was given
only the requirements and the plan. The readers worked concrete cases through the plan step by
step (normal traffic, resets and mode changes, timing and floorplan budgets) and reported only the
faults they could show with a failing case. Findings R1 to R13 come from the first round and C1
to C6 from a second reading of the revised plan. C7 came up later, while a directed test of the
late-reference rule was written. D1 to D5 come from a reading of the four-lane derivative's plan
(its hardened lane, channel, power grid, scan and views), given only the requirements, that plan
and the released design. Every fix below is now in the specification.

A finding is serious when the block would hang, lose or misreport a verdict, or miss its rate, or
when a level could not be routed or signed off as planned. It is minor when a budget or an
estimate was wrong but the block would still work. Bench runs are named by their plusarg
(``+test=edges``). Since commit 14117b4 the seed of a run (``+seed=N``, 1 when none is given)
draws the timing of every valid/ready port as well as the first seq of each track: gaps between
sample beats and between reference beats, low stretches of ``vrd_ready`` and slowed AXI
handshakes. The workload run sends its samples without gaps and the latency run holds
``vrd_ready`` high, so that both figures keep their definitions. A row stays open until its test or
run exists and passes.
"Passes" means that the named runs and checks pass at commit ad433fd: all twelve bench runs in
the sign-off command's bench check, the model's self-checks, and the floorplan check and early
sign-off run on the placed design (runs P8 and CI). C6 passes with the directed sequences of the
``late_ref`` run added at a later commit. R12 passes with the clock tree of run R5 (hold +10.0 ps at FF
after the tree, 2,340 hold buffers, SRAM inputs +17.7 ps) and the first whole sign-off run (hold
+9.2 ps at FF). C1 passes with the reset runs and the crossing check of that run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 38 8 30 14 5

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - D started every block with an empty tracker register, so a bit near the start of a block
       was compared only with competitors spawned inside that block. An error event with a
       path-metric difference of 0 across a block edge left its bits at a high margin, and about
       105 of the 1,024 bits of a segment got margins that were too high.
     - serious
     - T spawns trackers over the last 16 steps of its block and hands them to D with its final
       state at the period boundary.
     - ``+test=edges``, with margins compared against the reference model
     - passes
   * - R2
     - With one coefficient set per lane, the next segment's words either overwrote the set still
       scoring the previous segment's last 30 samples, or the opening waited about 48 cycles for
       the lane to drain. Each lane lost about 84 cycles a segment against the 79 available
       (1.035 Gb/s per lane where 1.040 Gb/s is needed).
     - serious
     - Two sets per lane. A marker that travels with the first sample switches to the new set,
       and the target and threshold are snapshotted with it.
     - ``+test=workload``, with lane_throughput_pct at least 92.9 and bit-exact verdicts
     - passes
   * - R3
     - The plan let the source send whole segments one after another. The single sample stream
       then stays on one lane and the block reaches about 1.1 Gb/s in all.
     - serious
     - The source must send one beat of each open segment in turn. The interface specification
       gives the rate for other orders.
     - ``+test=workload``, in the required source order
     - passes
   * - R4
     - The latency budget left out the beats queued ahead in the lane FIFO. With the queue full
       the latency came to 303 to 312 cycles instead of the 288 budgeted.
     - minor
     - A two-beat FIFO with credits, and a budget of capped stages counted from the full-FIFO
       case (306 cycles).
     - ``+test=latency``, with verdict_latency_cycles at most 320
     - passes
   * - R5
     - A core reset at beat 70 of a segment made beat 71 look like the first beat of the next
       segment, and from then on every reference of that track was graded against the wrong
       segment.
     - serious
     - The tags carry ``smp_first``, ``smp_seq``, ``ref_first`` and ``ref_seq``. Beats of a
       track with no open segment are dropped until a first beat, and the grader pairs a
       reference with its segment by track and segment number.
     - ``+test=core_reset``
     - passes
   * - R6
     - A reference arriving after its segment had been graded filled a slot that nothing read,
       and the next reference of that track then stopped the whole port. A buffer manager that
       sent one track's references eight deep starved the grading of all other tracks.
     - serious
     - A segment graded without its reference frees the slot, and the rest of that reference is
       discarded as it arrives. References come in sample order, at most two segments ahead per
       track.
     - ``+test=late_ref``
     - passes
   * - R7
     - With ``rst_n`` held and ``aresetn`` released, coefficient writes were answered OKAY and
       dropped. With ``aresetn`` asserted alone, lanes opened segments with a zero target and
       reported hundreds of errors in normal-looking verdicts.
     - serious
     - Each domain sees the synchronized reset of the other. AXI accepts nothing while either
       domain is in reset, and no segment opens while the AXI domain is in reset or enable is
       clear.
     - ``+test=core_reset`` and ``+test=axi_reset``
     - passes
   * - R8
     - A table-read completion valid for one ``clk`` cycle between two ``aclk`` edges was never
       seen by the AXI side. Static timing passes such a path.
     - serious
     - Requests and completions between the domains are levels, held until the other side
       acknowledges them.
     - ``+test=axi_phase``, with one completion for each request assertion
     - passes
   * - R9
     - A track rewritten word by word during traffic let a segment open with new coefficients
       for patterns 0 to 7 and old ones for patterns 8 to 15.
     - serious
     - A 512-bit staging buffer and a commit write that names the track. The commit copy and a
       lane load exclude each other on the table.
     - ``+test=commit_race``
     - passes
   * - R10
     - The first two samples of a segment saw an all-zero history, so e1 = -t(a_k-1, a_k-2),
       which reaches ``|g0| + |g1|``, biased the first branch metrics.
     - minor
     - e1 and e2 are zero at the first sample of a segment, and e2 at the second.
     - model self-check, and the model comparison in every bench run
     - passes
   * - R11
     - Holding a beat by its tag made ready depend on the tag in the same cycle. That leaves
       893 - 360 - 360 - 27 = 146 ps at the reference port, and on AXI the 890 + 890 + 54 ps
       needed is more than the 1,786 ps period.
     - serious
     - Every ready output comes from a flip-flop, with one-beat holding registers.
     - floorplan check script (ready outputs from flip-flops) and placed timing (no port-to-port
       path)
     - passes
   * - R12
     - The SRAM clock tap, taken about 50 ps early, was meant to cover the macros' 50 ps hold.
       At FF the tap is only 25 to 30 ps early, so up to 1,825 SRAM inputs still need about
       33 ps.
     - minor
     - Keep the tap, budget up to three hold buffers per SRAM input in the pin channels, and
       check FF hold after the clock tree.
     - FF hold report after the clock tree, and the hold-buffer count in ``runs/``
     - passes
   * - R13
     - Four 83 um lanes and a 115 um hub needed 447 um on a 444 um core, and the 42 um
       coefficient table could not stand above a 43.2 um reference group in a 74 um strip.
     - minor
     - The table stands between the two reference groups, the AXI slave sits above the banks of
       lane 0, and the widths follow the outline set at RTL freeze.
     - floorplan check script and the placed layout picture
     - passes
   * - C1
     - The output of the AXI reset synchronizer changed between ``clk`` edges when ``aresetn``
       was asserted. One flip-flop took the old value and another the new one, and a lane could
       be marked busy with nothing open.
     - serious
     - Two plain flip-flops follow each asynchronously cleared synchronizer. All synchronous
       resets of the domain, and the reset state sent to the other domain, come from the second.
     - ``+test=core_reset`` and ``+test=axi_reset``, and the crossing check
     - passes
   * - C2
     - Verdicts carried no segment number, so after a core reset the buffer manager assigned a
       track's verdicts to the segment one off.
     - serious
     - The verdict carries the 2-bit seq.
     - verdict format (seq field), checked in every bench run
     - passes
   * - C3
     - With enable clear, an opening beat waiting in the holding register blocked the beats of
       the open segments behind it in the same stream, so those segments could never finish.
     - serious
     - While opening is disabled, opening beats are accepted and dropped, and their references
       are released.
     - ``+test=disable``
     - passes
   * - C4
     - Every competitor spawned in the last block of a segment ends in the best final state, so
       the last three bits of a segment could never be low-margin.
     - serious
     - At the end of a segment T also starts seven trackers, one from each other final state,
       with its metric excess over the best state as the reliability.
     - ``+test=edges``, with competitors at segment ends
     - passes
   * - C5
     - ``aresetn`` asserted during a commit copy left a set in the table that was partly new and
       partly old.
     - serious
     - The staging buffer and the commit track are not reset, the core finishes a copy it has
       started, and the AXI ready outputs stay low after ``aresetn`` until the copy is done.
     - ``+test=axi_reset``, with a reset during a commit
     - passes
   * - C6
     - After a core reset, the late-reference rule kept discarding good references, and every
       fourth segment of a track lost its check.
     - serious
     - A reference begins before its segment's 121st sample beat, and a discard mark lasts
       from its segment's lookup to that beat. The sample beats of a segment lost to the reset
       release its reference.
     - ``+test=late_ref``, after a core reset
     - passes
   * - C7
     - A lookup that found no reference took a complete reference of seq + 2, not yet looked up,
       for seq - 2 still in grading, and set a discard. The reference four segments on was then
       dropped, and that segment lost its check. The source rule "at most two segments ahead"
       also left open where it counts from.
     - serious
     - A slot goes into grading at its lookup, and a lookup never touches a slot in grading. A
       reference may begin at most two segments ahead of the oldest segment of its track not yet
       sent in full, and the testbench checks its own source against it.
     - ``+test=late_ref``, track 7 sequences, one of them with the lookup of seq s + 1 ready
       before that of seq s
     - passes
   * - D1
     - With the register file in an AXI column at the west end, the coefficient table in the hub
       read the 512-bit staging buffer over lanes 0 and 1, about 593 nets. With lane 0's 108 port
       nets and about 100 scan nets, the channel over lane 1 needed about 800 nets against about
       360 usable tracks in 8 um.
     - serious
     - The AXI slave and register file sit in the hub beside the table, so only the 106 AXI port
       nets run in the channel. The channel is 35 rows (9.45 um) and carries 322 nets over lane 1
       on 531 usable tracks (run C9).
     - the top level's global route with no overflow in the channel and its congestion map in
       ``runs/`` (C9: no gcell edge short of tracks), and the floorplan check (channel height, no
       top-level signal over a lane; run X4)
     - passes
   * - D2
     - The lane's supply pins were planned on M6. M6 and M8 both run horizontally, so the top
       level's M8 could reach them only through M7, which the lane's abstract blocks. Release
       1.0's first grid joined M6 to M8 only where an M6 strap lay under an M8 strap, and it gave
       12.67% IR drop and 1,808 DRC markers (run W1).
     - serious
     - The lane keeps release 1.0's vertical M7 straps as its supply pins, and its abstract
       blocks M7 everywhere but over them.
     - the top level's ``grid``, ``macros``, ``routing`` (no shorts) and ``ir`` checks, and DRC
       on the merged GDS (run XW3: all pass, IR 0.77%)
     - passes
   * - D3
     - With 1.5% for the top level and 1.5% for each lane, the two levels use the whole 3% below
       the block's M9 pins, and at about 270 mA the chip's grid, bumps and package are left no
       share. A split of 1.0% and 0.5% was not taken, because the top level's figure covers the
       hub cells' whole stack from M9 to M1, which came to 1.15% in release 1.0's flat run.
     - minor
     - The 3% stays the block's, as the specification gives it. A script of the project adds the
       top level's drop at each lane's supply pins to that lane's own drop and holds the sum to
       3%, and the integration notes give the sum and what remains for the chip.
     - that script in ``make signoff``, with its figures in the README (run X5 on LW5 and XW4:
       at most 1.01% at a lane's cells, on VSS, the top level's 2.6 mV at the lane's pins plus
       the lane's own 3.78 mV, which leaves 1.99% of the 3% to the chip; in run X4 the script had
       read the lanes' power from the power table, 0 W, and stopped)
     - passes
   * - D4
     - The top level is timed at SS, TT and FF, but the lane's Liberty was planned at SS and FF
       only. At TT the 135 pins of each lane had no model, so the cross-level paths went untimed
       or the check could not run.
     - serious
     - The lane's Liberty is written at SS, TT and FF, each in a session with that corner alone.
     - the top level's ``slack`` and ``clocks`` checks at all three corners, with the three
       models named under the lane's macro (run XW3: both pass)
     - passes
   * - D5
     - With lane 0 at the west end, the 238 AXI, scan and test pins could stand only on the
       channel's 10 um of the west edge, a pitch of 42 nm against M4's 48 nm.
     - serious
     - A west column of top-level rows, about 6 um wide, with the pins spread along the whole
       west edge as in release 1.0.
     - the floorplan check of pin sides, and the top level's ``routing`` check (runs X4 and
       XW3: both pass)
     - passes

Two points were noted and left to the design, with no failing case to show yet. The static IR
drop of 3% per rail is 18.9 mV at about 143 mA, which needs less than 0.13 ohm per rail from bump
to cell, and only a grid run can show that. The power density is about 2.7 W/mm2, so the mesh on
M8 and M9 must be dense. Both are judged by the IR-drop check at sign-off, which gave 0.99% on
VDD and 0.68% on VSS in run W3, fed at every M9 strap. That is the block's own share
of the drop. A run with the bump array as sources waits for the chip's bump pitch.
