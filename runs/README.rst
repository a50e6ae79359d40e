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

Synthesis slacks (S1, S2) are the synthesis tool's estimate with ideal clocks and fan-out wires,
before any repair. Areas of synthesis runs include the macros (9,370 um2 with four lanes, 7,925
with three). Placement areas are standard cells alone. The overflow of P7 is that of a global
route on the placed design.

Records: ``first_synthesis.rst`` (lane count), ``placement.rst`` (the placed timing).
