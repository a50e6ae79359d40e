Runs
====

Every run that decided something is listed here. Timing is at SS (0.63 V, 100 C) with the
functional constraints, 5% OCV and the specified uncertainty. Until the clock tree is built the
clocks are ideal, so the hold column is only an early view. Figures that depend on the SRAMs rest
on their typical-only timing view and are estimates. The records below the table give the paths
and the reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage
     - Cells
     - WNS clk / aclk (ps)
     - TNS clk (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - b94e774, LANES = 4
     - synthesis
     - 118,101
     - -339 / (estimate)
     - -307,143
     -
     -
     -
     - 23,543
   * - P1
     - before 035c561, LANES = 4
     - placement
     - 123,343
     - -291.8 / met
     - -34,100
     -
     -
     -
     - 16,408
   * - P4
     - before 035c561, LANES = 4
     - placement
     - 118,133
     - -40.6 / met
     - -1,058
     - 17.1 / 43.7
     -
     -
     - 15,884
   * - P7
     - before 035c561, LANES = 4
     - placement
     - 115,856
     - +26.1 / met
     - 0
     -
     - 0
     -
     -
   * - S2
     - 035c561, LANES = 3
     - synthesis
     - 89,204
     - -227 / (estimate)
     - -265,004
     -
     -
     -
     - 18,689
   * - P8
     - 035c561, LANES = 3
     - placement
     - 93,532
     - -18.5 / +242.1
     - -32.7
     - 20.5 / 22.2
     - not run
     -
     - 12,442

   * - P9
     - 121bef1 (RTL), 91133eb (flow)
     - placement
     - 90,825
     - +24.9 / +241.6
     - 0
     - 17.7 / 29.6
     - -
     - -
     - 12,397
   * - R5
     - 121bef1 (RTL), 91133eb (flow)
     - clock tree
     -
     - +2.1 / +54.5
     - 0
     - +10.0 / +13.8 (FF)
     - -
     - -
     - 12,675
   * - R5
     - 121bef1 (RTL), 91133eb (flow)
     - global route
     -
     - +14.2 / +44.4
     - 0
     - +8.8 / +13.9 (FF)
     - 1 edge, by one track
     - -
     - 12,799
   * - R5
     - 121bef1 (RTL), 91133eb (flow)
     - routed, extracted
     -
     - +12.8 / +42.1
     - 0
     - +9.5 / +14.4 (FF)
     - -
     - 0
     - 12,799

   * - W1
     - 121bef1 (RTL), 91133eb (flow)
     - whole sign-off
     - 86,874 (synthesized)
     - +19.8 (worst of both clocks)
     - 0
     - +9.2 (FF)
     -
     - 1,808 (grid vias)
     - 12,799

   * - R6
     - 121bef1 (RTL), 168aee3 (grid)
     - routed, drc, ir, routing and slack checks
     -
     - +17.2 (worst of both clocks)
     - 0
     - +8.0 (FF)
     - none
     - 0
     -

   * - W2
     - 121bef1 (RTL), b1abb3a (layout as R6)
     - whole sign-off
     - 86,874 (synthesized)
     - +17.2 (worst of both clocks)
     - 0
     - +8.0 (FF)
     -
     - 0
     - 12,815

   * - S3
     - bbb4259, LANES = 3
     - synthesis
     - 85,864 (sign-off count)
     - (estimate)
     -
     -
     -
     -
     -
   * - P10
     - bbb4259
     - placement
     - 89,842
     - +23.3 / +334.1
     - 0
     - 18.4 / 40.2
     - -
     - -
     - 12,304
   * - R7
     - bbb4259
     - global route
     -
     - +23.2 / +50.2
     - 0
     - +9.5 / +14.8 (FF)
     - none
     - -
     -
   * - R7
     - bbb4259
     - routed, extracted
     -
     - +21.0 / +59.8
     - 0
     - +8.6 / +15.1 (FF)
     - -
     - 0
     - 12,752
   * - W3
     - bbb4259 (RTL), 6391931 (build)
     - whole sign-off, SIGNOFF PASS
     - 85,864 (synthesized)
     - +30.8 (worst of both clocks)
     - 0
     - +8.3 (FF)
     -
     - 0
     - 12,752
   * - W4
     - bbb4259 (RTL), 1f096e1 (build)
     - whole sign-off, SIGNOFF PASS
     - 85,864 (synthesized)
     - +30.8 (worst of both clocks)
     - 0
     - +8.3 (FF)
     -
     - 0
     - 12,752
   * - E1
     - bbb4259, trial without repair at global route
     - routed, extracted
     -
     - -8.4 / +94.2
     - -35.9
     - -2.8 / +7.0 (FF)
     -
     - 0
     -
   * - E1
     - bbb4259, trial without repair at global route
     - ECO
     -
     - +3.2 / +94.2
     - 0
     - +7.0 / +14.8 (FF)
     -
     - 0
     -
   * - E2
     - bbb4259, trial without hold repair
     - routed, extracted
     -
     - -6.5 / +96.0
     - -23.4
     - -30.7 / +14.7 (FF)
     -
     - 0
     -
   * - E2
     - bbb4259, trial without hold repair
     - ECO
     -
     - +1.1 / +96.0
     - 0
     - +5.1 / +14.7 (FF)
     -
     - 0
     -
   * - R8
     - bbb4259 (RTL), 7d3ed40 (build)
     - global route, capacitance model
     -
     - +27.3 / +58.0
     - 0
     - +9.0 / +14.7 (FF)
     - none
     -
     -
   * - R8
     - bbb4259 (RTL), 7d3ed40 (build)
     - routed, extracted; macros, grid, routing and slack checks pass
     -
     - +21.0 / +59.8
     - 0
     - +8.6 / +15.1 (FF)
     -
     - 0
     -
   * - S4
     - bbb4259 (RTL), 6d9c364 (build)
     - synthesis, registers named as the RTL's elaboration
     - 85,263
     - +5 (estimate)
     -
     -
     -
     -
     - 18,468
   * - P11
     - bbb4259 (RTL), 6d9c364 (build)
     - placement
     - 88,831
     - +28.7 / +195.2
     - 0
     - +18.2 / +40.0 (ideal)
     -
     -
     - 12,267
   * - R9
     - bbb4259 (RTL), 6d9c364 (build)
     - clock tree
     -
     - +15.2 / +175.4
     - 0
     - +10.0 / +10.4 (FF)
     -
     -
     -
   * - R9
     - bbb4259 (RTL), 6d9c364 (build)
     - global route, capacitance model
     -
     - +14.3 / +136.4
     - 0
     - +10.0 / +13.5 (FF)
     - 11 tracks
     -
     - 20,751
   * - R9
     - bbb4259 (RTL), 6d9c364 (build)
     - routed on the stage's guides, extracted as sign-off does; ECO found nothing
     -
     - +20.7 / +142.6
     - 0
     - +9.2 / +11.6 (FF)
     -
     - 0
     - 20,751
   * - R9
     - bbb4259 (RTL), 6d9c364 (build)
     - macros, grid, routing and slack checks, correlation
     -
     - +14.2 / +140.4 (sign-off)
     - 0
     - +9.2 (FF)
     -
     - 0
     -
   * - W5
     - 00aeea8 (release 1.0, clean checkout)
     - whole sign-off, SIGNOFF PASS, own checks pass
     - 85,242
     - +14.2 / +140.4
     - 0
     - +9.2 (FF)
     -
     - 0
     - 34,476 (die)

   * - W6
     - cfe284e (clean checkout beside the specification's lock)
     - whole sign-off, SIGNOFF PASS with lock judged, own checks pass; netlist and layout as W5;
       the release run on its build (W6R) passes with lock and record
     - 85,242
     - +14.2 / +140.4
     - 0
     - +9.2 (FF)
     -
     - 0
     - 34,476 (die)
   * - D1
     - f9e7ce2, long nets keep two free tracks on M4 to M7 (trial)
     - global route
     -
     - -252.4 / +55.2 (ruled wires priced as unruled)
     - -625.0
     - +6.0 / +11.3 (FF)
     - 1 track
     -
     -
   * - D2
     - f9e7ce2, two free tracks on M2 to M7 (trial)
     - routed on D1's clock tree, extracted as sign-off does
     -
     - -36.5 / +85.5
     - -150.3
     - -5.6 / +11.4 (FF)
     -
     - 0
     - 20,883
   * - D3
     - f9e7ce2, one free track on M2 to M7 (trial)
     - routed on D1's clock tree, extracted as sign-off does
     -
     - -0.3 / +90.7
     - -0.3
     - +3.9 / +12.1 (FF)
     -
     - 0
     - 20,838
   * - D3
     - f9e7ce2, one free track on M2 to M7 (trial)
     - sign-off's routing, slack and parasitics checks on the routed layout; slack fails
     -
     - -0.4 (sign-off)
     -
     - +3.9 (FF)
     -
     - 0
     -
   * - N0
     - 4596ece, synthesis without the register list (as d066812^)
     - global route, placement seeds 1 to 4
     - 85,885 (synthesized)
     - +4.2 to +24.3 / +193.3 to +307.6
     - 0
     - +8.0 to +9.1 (FF)
     -
     -
     -
   * - N1
     - 4596ece (synthesis as W5)
     - global route, placement seeds 1 to 4
     - 85,263 (synthesized)
     - +9.9 to +36.9 / +136.4 to +190.6
     - 0
     - +8.5 to +10.0 (FF)
     -
     -
     -
   * - N2
     - 4596ece, setup repair aimed 30 ps past the clock (not adopted)
     - global route, placement seeds 1 to 4
     - 85,263 (synthesized)
     - -3.1 to +49.6 / +210.2 to +222.8
     - -3.1 (seed 4)
     - +8.7 to +9.4 (FF)
     -
     -
     -
   * - T1
     - 78814cb (first RTL patch), ECO on W6's layout, no repair
     - ECO, routed, extracted
     - +547 added
     - -221.2 / met
     -
     - +9.2 (FF)
     -
     - 0
     -
   * - T2
     - candidate registered, field in a ring read at the port
     - ECO, routed, extracted
     - +589 added
     - -422.4 / met
     -
     - +8.5 (FF)
     -
     - 0
     -
   * - T3
     - queue entries at every push, own port buffers, repair of new cells
     - ECO, routed, extracted
     - +571 added
     - -2.3 / met
     -
     - +10.2 (FF)
     -
     - 0
     -
   * - T4
     - no twin behind a port buffer, released cells on short paths sized
     - ECO, routed, extracted
     - +571 added, 8 resized, 1 moved
     - +19.8 / met
     - 0
     - +10.2 (FF)
     -
     - 0
     -
   * - T6
     - 3d32774, new flops on ungated leaves, released cells keep their places
     - ECO, whole sign-off
     - +568 added, 6 resized, 0 moved
     - +20.6 / +140.4
     - 0
     - +10.2 (FF)
     -
     - 0 judged
     -
   * - W7B
     - clean checkout of 3d32774, release 1.0's configuration
     - whole sign-off
     - 85,242 (synthesized)
     - +14.2 / +140.4
     - 0
     - +9.2 (FF)
     -
     - 0 judged
     - 12,666
   * - W7
     - clean checkout of 3d32774, the ECO's configuration
     - whole sign-off
     - +568 added, 6 resized, 0 moved
     - +20.6 / +140.4
     - 0
     - +10.2 (FF)
     -
     - 0 judged
     - 12,760
   * - L1
     - 8ba69d2, lane of the four-lane derivative
     - placement
     - 24,819
     - +36.2 / -
     - 0
     - +17.6
     - 0
     -
     - 3,380
   * - L2
     - 8ba69d2, lane
     - ECO stage, routed
     - 26,323 (placed)
     - +8.6 / -
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 3,498
   * - LW2
     - L2's layout, the lane's configuration
     - whole sign-off
     - 24,147 (synthesized)
     - +4.0 / -
     - 0
     - +9.6 (FF)
     -
     - 0 judged
     - 3,498
   * - LS1
     - ed89016, lane of the four-lane derivative
     - synthesis
     - 24,151
     - +1 / - (estimate)
     -
     -
     -
     -
     - 4,419
   * - XS1
     - ed89016, four-lane top level, lanes as black boxes
     - synthesis
     - 15,324
     - +4 / (estimate)
     -
     -
     -
     -
     - 5,595
   * - L3
     - 3f6f204, lane (the same layout at a92d7f2)
     - ECO stage, routed
     - 26,272 (placed)
     - +18.2 / -
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 3,477
   * - XR1
     - 3f6f204, four-lane top level with the lane's reset register
     - ECO stage, routed
     - 
     - -43.0 / -2.6
     - -1,098.9
     - +12.2 (FF)
     -
     - 0
     -
   * - XR2
     - 7aa57cb, top level with the scan stages
     - ECO stage, routed
     -
     - +12.2 / +8.2
     - 0
     - +9.9 (FF)
     -
     - 0
     -
   * - XR3
     - a92d7f2, top level with the bypass cells
     - ECO stage, routed
     - 21,051 (placed)
     - +40.0 / +190.6
     - 0
     - +10.0 (FF)
     - 21 edges over the derated capacity (C9)
     - 0
     - 3,059
   * - XR6
     - 920b67c, top level with the lead of 181 ps and the held port nets
     - ECO stage, routed
     - 22,686 (placed)
     - +32.3 / +124.7
     - 0
     - +11.6 (FF)
     -
     - 0
     - 3,256
   * - LW3
     - L3's layout, the lane's configuration
     - whole sign-off
     - 24,464 (synthesized)
     - +14.0 / -
     - 0
     - +8.9 (FF)
     -
     - 0 judged
     - 3,477
   * - XW1
     - XR3's layout, the top level's configuration
     - whole sign-off
     - 15,424 (synthesized)
     - +49.1 / met
     - 0
     - +10.1 (FF)
     -
     - 0 judged
     - 3,059
   * - XW3
     - XR6's layout, the top level's configuration
     - whole sign-off
     - 15,424 (synthesized)
     - +42.7 / met
     - 0
     - +11.6 (FF)
     -
     - 0 judged
     - 3,256
   * - LW5
     - a6b14e9, CI's clean build, the lane's configuration
     - whole sign-off
     - 24,464 (synthesized)
     - +14.0 / -
     - 0
     - +8.9 (FF)
     -
     - 0 judged
     - 3,477
   * - XW4
     - a6b14e9, CI's clean build, the top level's configuration
     - whole sign-off
     - 15,424 (synthesized)
     - +42.7 / met
     - 0
     - +11.6 (FF)
     -
     - 0 judged
     - 3,256
   * - L4
     - 4d9f151 to 167898c, lane, budgets by pin group, own layer values
     - routed, ECO
     - 24,400 (synthesized)
     - +7.2 / -
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 3,497
   * - LW6
     - L4, the lane's configuration
     - whole sign-off
     - 24,396 (synthesized)
     - +7.4 / -
     - 0
     - +8.4 (FF)
     - -
     - 0 judged
     - 3,497
   * - XR7
     - 167898c, top level on L4's views, derived lead, own layer values
     - routed, ECO
     - 15,424 (synthesized)
     - +6.0 / met
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,111
   * - XW5
     - XR7, the top level's configuration
     - whole sign-off (FAIL: levels, record)
     - 15,424 (synthesized)
     - +4.1 / met
     - 0
     - +9.8 (FF)
     - -
     - 0 judged
     - 3,111
   * - XR8
     - 98fdd9f, XR7 with 20 ps of setup in the ECO stage
     - routed, ECO
     - 15,424 (synthesized)
     - +24.3 / met
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,111
   * - XW7
     - XR8, the top level's configuration, --record
     - whole sign-off
     - 15,424 (synthesized)
     - +22.3 / met
     - 0
     - +9.8 (FF)
     - -
     - 0 judged
     - 3,111
   * - L5
     - 266c6d1, lane, scan budgets 590 and 660 ps
     - routed, ECO
     - 24,396 (synthesized)
     - +5.3 / -
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - -
   * - LW7
     - L5, the lane's configuration
     - whole sign-off
     - 24,396 (synthesized)
     - +13.6 / -
     - 0
     - +8.8 (FF)
     - -
     - 0 judged
     - 3,484
   * - XR10
     - 40f080d, top level on L5's views
     - routed, ECO
     - 15,424 (synthesized)
     - +31.7 / met
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - -
   * - L6
     - 685b4bc, lane, decision outputs held to -50 ps
     - routed, ECO
     - 24,396 (synthesized)
     - +9.7 / -
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - -
   * - LW8
     - L6, the lane's configuration
     - whole sign-off
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - -
   * - XR11
     - 685b4bc, top level on L6's views
     - routed, ECO
     - 15,424 (synthesized)
     - +22.2 / met
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - -
   * - XR12
     - 4fb3939, top level on L6's views, laid out against the lane's budget model
     - routed, ECO
     - 15,424 (synthesized)
     - +21.2 / met (budget model); +15.5 signed off
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - -
   * - MS2 lane
     - 4fb3939, clean checkout, make signoff, --record
     - whole sign-off
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - -
   * - MS2 top
     - 4fb3939, clean checkout, make signoff, --record
     - whole sign-off
     - 15,424 (synthesized)
     - +15.5 / met
     - 0
     - +9.9 (FF)
     - -
     - 0 judged
     - -
   * - XR12R
     - 9c6fc2b, top level on L6's views, four threads, a build of its own
     - routed, ECO
     - 15,424 (synthesized)
     - +21.2 / met (global route -19.6)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - -
   * - MS3
     - 9c6fc2b, clean checkout, make signoff
     - layouts of all four configurations; stopped in release 1.0's sign-off for MS4
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - T10
     - d8f599d's change on 9c6fc2b, top level, second setup repair at global route, four threads
     - routed, ECO
     - 15,424 (synthesized)
     - +38.7 / met (global route +44.0)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - -
   * - T10W
     - T10, the top level's configuration, no lane run beside it
     - whole sign-off (levels and record fail for want of the lane's run)
     - 15,424 (synthesized)
     - +33.1 / met
     - 0
     - +10.6 (FF)
     - -
     - 0 judged
     - 3,131
   * - XR13
     - d8f599d, top level in MS4, eight threads (DEF and netlist equal to T10's)
     - routed, ECO
     - 15,424 (synthesized)
     - +38.7 / met (global route +44.0)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - -
   * - MS4 lane
     - d8f599d, clean checkout, make signoff, --record
     - whole sign-off
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - 3,483
   * - MS4 top
     - d8f599d, clean checkout, make signoff, --record
     - whole sign-off
     - 15,424 (synthesized)
     - +33.1 / met
     - 0
     - +10.6 (FF)
     - -
     - 0 judged
     - 3,131
   * - X9
     - 13c5559, make x4-correlate on MS4's build
     - own check
     - -
     - global route +44.0 / +172.7 against +33.1 / +170.4
     - -
     - -
     - -
     - -
     - -
   * - MS4R lane
     - MS4's build, the lane's configuration, --release
     - whole sign-off, release bars
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - 3,483
   * - MS4R top
     - MS4's build, the top level's configuration, --release
     - whole sign-off, release bars
     - 15,424 (synthesized)
     - +33.1 / met
     - 0
     - +10.6 (FF)
     - -
     - 0 judged
     - 3,131
   * - V1
     - 13c5559, make x4-views x4-check-views on MS4's build
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - MS5
     - 13c5559, clean checkout, make signoff, --record
     - layouts equal to MS4's; release 1.0's sign-off killed out of memory; release 1.1, lane and top level PASS with MS4's figures; the checks across the levels not ended at this record
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - RB1
     - 79c929b, mended reference buffer, main build
     - release 1.0's layout and the derivative, ECO stage
     - -
     - +27.0 (release 1.0), +11.4 (top level) / met
     - 0
     - +7.2 (release 1.0, FF)
     - -
     - -
     - -
   * - RB1S
     - 79c929b, release 1.0's configuration, whole sign-off
     - sign-off
     - 86,200
     - met / met
     - 0
     - +7.2 (FF)
     - -
     - 0 judged
     - 12,848
   * - RB2
     - 9caef52, main build
     - top level and release 1.1's ECO
     - -
     - -38.3 (top level, vrd_ready), -292.8 (ECO) / met
     - -800 (top level)
     - +12.4 (top level)
     - -
     - -
     - -
   * - RB3
     - 13af1b5, main build
     - top level, release 1.0, ECO (port buffer behind the delay cell, not kept)
     - -
     - +21.0 (top level), +22.1 (release 1.0), -45.8 (ECO) / met
     - 0 (ECO failing)
     - +11.8 (top level)
     - -
     - -
     - -
   * - RB4
     - b6930c0, three lanes with first_error from the sources, main build
     - routed, ECO stage; sign-off failed only structure
     - 87,079 (synthesized)
     - +12.3 / met
     - 0
     - +7.1 (FF)
     - -
     - -
     - -
   * - MS6 three lanes
     - 87827da, clean checkout, make signoff, --record
     - whole sign-off (OPEN: mutants listed)
     - 87,079 (synthesized)
     - +12.3 / met (global route -7.2)
     - 0
     - +7.2 (FF)
     - -
     - 0 judged
     - 13,061
   * - MS6 lane
     - 87827da, clean checkout, make signoff, --record
     - whole sign-off
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - 3,483
   * - MS6 top
     - 87827da, clean checkout, make signoff, --record
     - whole sign-off
     - 15,847 (synthesized)
     - +24.5 / met (global route +23.3)
     - 0
     - +11.8 (FF)
     - -
     - 0 judged
     - 3,187
   * - RS1 three lanes
     - 12a6ff7, reference buffer after the port's new rule, main build
     - routed, ECO stage; sign-off's routed checks
     - 86,226 (synthesized)
     - +19.7 / met (ECO stage +21.1, global route +16.4)
     - 0
     - +7.5 (FF)
     - -
     - 0 judged
     - -
   * - RS1 top (CC0)
     - 12a6ff7, main build, the lane unchanged
     - routed, ECO stage; sign-off's routed checks
     - 16,564 (synthesized)
     - +13.1 / met (ECO stage +20.0, global route +27.2)
     - 0
     - +9.5 (FF)
     - -
     - 0 judged
     - -
   * - CC1
     - 12a6ff7 with the top level's layer values and model fitted to CC0 alone (not kept)
     - routed; sign-off's routed checks
     - 16,564 (synthesized)
     - +22.8 / met (global route +15.8)
     - 0
     - +11.6 (FF)
     - -
     - 0 judged
     - -
   * - CC2, CC3
     - 93da2e6, layer values and model fitted to three layouts together
     - routed; sign-off's routed checks
     - 16,564 (synthesized)
     - +22.3 / met (global route +32.8)
     - 0
     - +10.1 (FF)
     - -
     - 0 judged
     - -
   * - MS7 three lanes
     - 0d5a75e, clean checkout, make signoff, --record
     - whole sign-off (OPEN: mutants listed)
     - 86,205 (synthesized)
     - +19.7 / met (global route +16.4)
     - 0
     - +7.5 (FF)
     - -
     - 0 judged
     - 12,907
   * - MS7 lane
     - 0d5a75e, clean checkout, make signoff, --record
     - whole sign-off
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - 3,483
   * - MS7 top
     - 0d5a75e, clean checkout, make signoff, --record
     - whole sign-off
     - 16,551 (synthesized)
     - +22.3 / met (global route +32.8)
     - 0
     - +10.1 (FF)
     - -
     - 0 judged
     - 3,229
   * - MS8 three lanes
     - eb5429d, clean checkout, make signoff, --record
     - whole sign-off (OPEN: mutants listed)
     - 86,910 (synthesized)
     - +18.3 / met (global route +14.0)
     - 0
     - +8.9 (FF)
     - -
     - 0 judged
     - -
   * - MS8 lane
     - eb5429d, clean checkout, make signoff, --record
     - whole sign-off
     - 24,396 (synthesized)
     - +14.8 / -
     - 0
     - +9.7 (FF)
     - -
     - 0 judged
     - -
   * - MS8 top
     - eb5429d, clean checkout, make signoff, --record
     - whole sign-off
     - 16,530 (synthesized)
     - +16.1 / met (global route -0.4)
     - 0
     - +11.5 (FF)
     - -
     - 0 judged
     - -

Synthesis slacks (S1, S2) are the synthesis tool's estimate with ideal clocks and fan-out wires,
before any repair. Areas of synthesis runs include the macros (9,370 um2 with four lanes, 7,925
with three). Placement areas are standard cells alone. The overflow of P7 is that of a global
route on the placed design.

From the clock tree on, setup is at SS and hold at FF on propagated clocks, and after routing the
wires are extracted. R5 used 2,340 hold buffers. The overflow of R5 is one global-route edge over
the derated capacity by one track; detailed routing ended with no violation.

Records: ``first_synthesis.rst`` (lane count), ``placement.rst`` (the placed timing),
``clock_tree_and_routing.rst`` (trees, SRAM taps, routing and the layer fit),
``signoff_first_whole.rst`` (the first whole sign-off run, W1), ``grid.rst`` (the grid's DRC and
IR fix, R6), ``signoff_second_whole.rst`` (the whole run on the mended grid, W2),
``signoff_third_whole.rst`` (the reference-lookup fix, S3 to W4, and the surviving mutants),
``eco.rst`` (the ECO stage on the trial builds E1 and E2, with sign-off's slack before and after),
``release_1_0.rst`` (W5, the release run),
``correlation.rst`` (the global route against sign-off's extraction and timing, R8, B1, C1, and
the rule trials D1 to D3)
``synthesis_naming.rst`` (the register names of synthesis against the setup margin, N0 to N2)
``eco_first_error.rst`` (release 1.1's first-error ECO, T1 to T6, W7, W7B and the release
run W7R, which passed with ``lock`` and ``record``), ``lane_first_placement.rst`` (the
four-lane derivative's lane, L1, L2 and its whole sign-off runs LW1 and LW2),
``x4_first_synthesis.rst`` (the derivative's first synthesis and outline, LS1, XS1, XF1, LF1),
``x4_channel.rst`` (the channel study, C1 to C9), ``x4_first_placement.rst`` (the top level's
first placement and routing), ``x4_first_full_pass.rst`` (the first full pass: L3, XR1 to XR6,
the whole runs LW3, LW4, XW1 to XW3 and the trials XT1 to XT3, and their repeat LW5 and XW4 on
CI's clean build of a6b14e9) and ``x4_checks.rst`` (the own checks across the levels, X1 to X5
and MS2's). The closure of the derivative is in ``x4_budgets.rst`` (the lane's port budgets by pin
group, L4 to L6, XR7 to XR12, the budget model's trial T9), ``x4_flat_timing.rst`` (the lane's
views with their derates, X6), ``x4_clock_lead.rst`` (the lanes' lead from the lane's views),
``x4_correlation.rst`` (each level's own layer values and capacitance model, F1 to F7, and the
channel-edge trial T7 and T8) and ``x4_mutants.rst`` (the top level's surviving mutants, M1 and
M2). MS2 is one ``make signoff`` from a clean checkout of 4fb3939 with all four configurations.
XR12R (XR12 built again on another machine), the second setup repair at the top level's global
route (T10, T10W) and the layout XR13 that it gave in MS4 are in ``x4_correlation.rst``, section
"The top level's WNS at global route". MS3, a ``make signoff`` from a clean checkout of 9c6fc2b,
was stopped in release 1.0's sign-off once T10 had shown the change, and its layouts of releases
1.0 and 1.1 and of the lane served to show that MS4 built them again byte for byte. MS4 is one
``make signoff`` from a clean checkout of d8f599d, its own checks and X9 are in ``x4_checks.rst``,
and MS4R, V1 and the release are in ``release_2_0.rst``. The picture ``x4_routed.png`` is XR13,
drawn by ``flow/picture.tcl`` from MS4's final DEF at 1,400 pixels wide. XR9,
the top level on L5 with the ECO stage's first lead tolerance of 4 ps, is in ``x4_clock_lead.rst``.
XW5 failed ``levels`` and ``record`` because it started before LW6 had written its report, so it
found no run of the lane and drew no lane power.

T1 to T6 are functional ECOs on W6's routed layout (the W5 layout) in the main build folder, and
their cell figures count what the ECO added. ``eco_first_error.png`` is the picture that
``flow/eco_picture.py`` draws from W7's DEF and list of added cells.

S4, P11 and R9 are the build of 6d9c364, in CI and in the main build alike. Its synthesis names every
register as the elaboration of the RTL by Yosys with slang does. The synthesis estimate fell from
+13 to +5 ps and the signed-off setup margin from +30.8 ps (W4) to +14.2 ps (R9). From the clock
tree on, the stage summaries time the functional mode as sign-off does, so aclk no longer shows
the reset bypass. The global route of R9 is timed on the estimate rescaled by the capacitance
model fitted on B1, and R9 is the first layout that the model was not fitted on.

R8 rebuilt R7's layout unchanged. Its global route is timed on the estimate rescaled by the
capacitance model, which moves the global-route figures only.

RS1 and the trials CC0 to CC3 are in ``reference_segments.rst`` and ``x4_correlation.rst``
(section "The top level's fall after release 2.0"), MS4B there being release 2.0's top level
built again from d8f599d, which gave MS4's figures. MS7 is one ``make signoff`` from a clean
checkout of 0d5a75e; its record is ``reference_segments.rst``. MS8 is the same from a clean checkout of eb5429d,
and the trials T1 to T3N of its layout are in ``reference_segments.rst``, section "Layouts of
the mend".

RTL freeze is at 121bef1. The one later RTL change, bbb4259, answers review row C7, which a
failing directed test showed. The outline is frozen with the freeze: a core of 440.6 x 73.2 um (8,159
sites by 271 rows) and a die of 444.9 x 77.5 um, from 62% utilization of the synthesized cells
with scan plus the macros at 6:1.
