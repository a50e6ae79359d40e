First synthesis and the lane count
==================================

The first synthesis of the full RTL, with four lanes, at 892.8 ps and SS, with registers kept one
for one, gave these figures (run S1, RTL of commit b94e774):

.. code-block:: text

   cells 118101
   registers 17473
   area 23543.191

That is 48% over the planned 80,000 cells. A lane alone came to about 24,200 cells (3,355
registers), of which the branch metrics take about 16,000: the 32 predictor products, 16 squares
and 16 scale products are each a full multiplier at these widths, and their pipeline registers
add to that. A lane synthesized at a relaxed 1,300 ps still needed 21,238 cells, so the plan's
19,000 per lane was low for this function rather than the RTL carrying extra logic. The hub
(about 5,900 cells) and the grading unit (about 9,200 with its SRAMs) are also above their plan,
mostly in registers, since every ASAP7 flip-flop output is inverted and needs an inverter.

.. list-table:: Lane count against the planned 80,000 cells
   :header-rows: 1

   * - LANES
     - Cells
     - Distance from 80,000
   * - 4
     - 118,101 (synthesized)
     - +38,101
   * - 3
     - 89,204 (synthesized, run S2)
     - +9,204
   * - 2
     - about 65,000 (estimate: one lane less)
     - about -15,000

We set ``LANES`` to 3, which comes nearest the plan. The design then has 12 + 8 + 1 = 21 SRAMs and
verifies 32 tracks at three quarters of the top tape speed. The workload run with three lanes gives
a lane throughput of 93.84%, above the 92.9% needed, and a largest verdict latency of 302 cycles.
No function was cut, and nothing was added to reach a size.
