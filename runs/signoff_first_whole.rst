First whole sign-off run
========================

The first whole run of the sign-off command took the routed design of run R5 (RTL of 121bef1,
flow of 91133eb, configuration of that commit) through every check in both modes, ``func`` and
``shift``, at SS, TT and FF. It took 30 minutes, and its figures were recorded in
``runs/signoff.csv``. Timing figures that touch the SRAMs rest on their typical-only view and are
estimates.

.. code-block:: text

   SIGNOFF FAIL hurley_sova (not signed off): 23 passed; failed: rtl, structure, ir, drc; open: mutants
   figures: synth_cells=86874 die_area_um2=34476 core_area_um2=32238 cell_area_um2=12799
            power_mw=127.16 setup_slack_ns=0.019784 hold_slack_ns=0.009211

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
     - Key figure
   * - slack
     - pass
     - setup +19.8 ps (func, SS), hold +9.2 ps (FF), shift +4.0 ns setup
   * - clocks
     - pass
     - clock slew 35.2 ps at TT, port skew 12.0 ps on ``clk`` (limit 44.6)
   * - bench, gatesim
     - pass
     - twelve runs on the RTL, the synthesized and the final netlist, four starts each
   * - coverage
     - pass
     - lines 99.4%, branches 98.5%
   * - mutants
     - open
     - all 28 of 30, control 13 of 20 (bar 14)
   * - equiv, crossings, lvs, routing, grid, macros, power
     - pass
     - 14,431 registers proved equal to the synthesized netlist; 127.2 mW on the workload
   * - structure
     - fail
     - 21 constant outputs (``vrd_data[63:43]``) and 4 unread inputs (address bits 1:0)
   * - rtl
     - fail
     - 612 of 11,359 registers not paired with the RTL
   * - drc
     - fail
     - M7.W.2: 5 markers; V6.S.1-2-3: 1,803 markers
   * - ir
     - fail
     - VDD 12.67% (79.8 mV), VSS 10.98% (69.2 mV), limit 3%

The structure misses are the reserved verdict bits, which the verdict format sets to zero, and
the byte-offset bits of the AXI addresses, which the register map ignores. Both are now listed
under ``[[allow]]`` with those reasons. The rtl check could not pair the registers of three
arrays (the branch metrics' ``metric`` and ``error1``, and the grader's input register) with the
final netlist, although the equivalence check of the same run proved every register of the final
netlist equal to the synthesized one, and the project's own proof of the final netlist against the
RTL (``make check-equivalence``) passes. They are listed under ``[[retimed]]``. A later run of the structure and rtl checks alone,
with these entries, passed both in 25 minutes. Its note says that 2,336 of 44,815 compare points rest on 20,000
random cycles rather than a proof.

The DRC markers come from the grid. pdngen joins the M6 straps to the M8 mesh with stacked
via arrays whose V6 cuts stand closer than the deck's 45 nm, and whose M7 landing shapes are
wider than 640 nm in five places. The IR drop is four times the limit. The worst drop on VDD is
at a cell on the south edge of lane 2, and on VSS at one of lane 2's banks, so the grid's path
from the M8/M9 mesh down to the cells and the SRAM pins is too resistive. Both are grid design
work and stay open in ``signoff/pending`` with these figures.

Not run in this record: the release bars, faults (none listed) and the record comparison (this
run wrote the first record).
