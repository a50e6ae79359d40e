Release 1.0
===========

Release 1.0 of Hurley-SOVA is commit 00aeea8. We cloned it into an empty folder,
linked ``build/`` to an empty folder and ran, with an empty home folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8

That built everything from synthesis to GDS, ran the whole sign-off (run W5), and then the
project's own checks and the correlation check on W5's output. It took 30 minutes. The
``signoff.csv`` that ``--record`` wrote in the clone is the one committed in ``runs/``. Afterwards
``signoff run signoff/hurley_sova.toml --release`` ran on the same build (run W5R).

The clone had no specification lock beside it, so W5 reports its ``lock`` check as not
applicable. ``signoff lock`` in the working repository, where the lock is present, passes (0 of 1
locked files missing or changed).

Whole sign-off, W5
------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  slack        42 of 42 items passed, 370 s
   PASS  lvs          7 of 7 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  drc          3 of 3 items passed, 877 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  rtl          7 of 7 items passed, 1198 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS hurley_sova: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

Every other check (design, size, structure, crossings, placement, macros, grid, routing, power,
corners, parasitics, electrical, clocks, sdc, constrained, exceptions, gatesim) passed as well. The
rtl check passes without a retimed entry: 12,722 of the registers' next states are proved and the
rest, the products of the branch-metric multipliers, rest on 64 random runs of 20,000 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - W5
     - W4 (previous whole run)
   * - Setup at SS, functional mode
     - +14.2 ps
     - +30.8 ps
   * - Hold, worst corner (FF)
     - +9.2 ps
     - +8.3 ps
   * - Setup in shift at SS
     - +3.18 ns
     - +4.14 ns
   * - Synthesized cells
     - 85,242
     - 85,864
   * - Die area
     - 34,475.8 um2 (goal at most 34,476)
     - 34,475.8 um2
   * - IR drop, VDD and VSS
     - 0.84% and 1.15%
     - 0.99% and 0.68%
   * - Power on the workload run at SS
     - 126.5 mW
     - 127.0 mW
   * - Coverage, lines and branches
     - 99.6% and 98.8%
     - 99.4% and 98.6%
   * - Mutants, all and control
     - 29 of 30 and 14 of 20
     - 29 of 30 and 14 of 20
   * - Throughput and latency
     - 93.84% and 302 cycles
     - 93.84% and 302 cycles

The setup margin fell because synthesis now names every register as the elaboration of the RTL
names it, which the rtl check needs, and its estimate moved from +13 to +5 ps. The worst paths
are the ACS loop of lane 2 (``path_metric[36]`` to ``path_metric[64]``, +41.0 ps) and, worst of
all, the verdict port input ``vrd_ready`` into the verdict queue (+14.2 ps). The traceback step
has +121.2 ps from a survivor bank's read data to the trace state. In shift the worst setup path is
now ``scan_en`` into a scan enable (+3.18 ns), which the shift mode times since this release. Timing, power and IR rest on
the SRAMs' typical-only views and are estimates.

Own checks and correlation
--------------------------

.. code-block:: text

   floorplan check: all passed
   scan shift: PASS (64 chains of 211 to 228 flops shift with the expected length and polarity)
   reset x: PASS (2500 cycles after both resets, no unknown control output; ...)
   slvt share: PASS (0.0% SLVT, limit 32%; 93867 cells: LVT 35433 (37.7%), RVT 58434 (62.3%), ...)
   views: PASS (454 ports in the LEF and both models; 151 clock-to-output arcs faster at the fast corner)
   equivalence: PASS (exit 0 after 29 s)

   all       6919       65.7%  0.864 1.000 1.149
   signal    6452       64.8%  0.862 0.999 1.154
   clock      467       78.4%  0.904 1.009 1.108
   aclk               136.4            140.4              4.0
   clk                 14.3             14.2             -0.1
   open: correlation_capacitance (65.7% of nets over 20 um within 10%), listed in signoff/pending
   correlate: PASS

The ECO stage found nothing to repair on this layout and kept the routed design unchanged. The
capacitance correlation stays open at 65.7% against 90%, as ``signoff/pending`` lists it, and the
WNS correlation is met for both clocks. The record "Capacitance correlation of the global route"
gives the attempts and what limits them.

Release bars, W5R
-----------------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hurley_sova: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run repeats every check with the release bars and adds ``record``, which holds the
figures to ``runs/signoff.csv``: all 17 matched. Its verdict is SIGNOFF PASS. The bars judge only
the command's own checks, and the capacitance correlation is a row of the project's own in
``signoff/pending``, so it does not show there. It is still open: the requirements' hand-over asks
for both correlation targets met in one signed-off run.

Release 1.0 rebuilt beside the lock, W6 and W6R
-----------------------------------------------

The changes after release 1.0 (the ECO stage judging setup and hold at both corners, the
correlation scripts and records) leave the layout as it was, so release 1.0 stands. To show it,
and to have the ``lock`` check judged, we cloned cfe284e into a folder beside the specification's
lock, linked ``build/`` to an empty folder and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``
(run W6), then ``signoff run signoff/hurley_sova.toml --release`` on the same build (run W6R).

W6 rebuilt the same netlist and the same ``final.def`` byte for byte, and its extraction differs
from W5's only in the date line. Every figure of its ``report.json`` equals W5's but for the
simulator's run time, and the ``signoff.csv`` it wrote equals the committed one. The ECO stage
found nothing (setup +20.7 ps at SS and +232.0 ps at FF, hold +29.1 ps at SS and +9.2 ps at FF).
The own checks and the correlation check passed with W5's figures.

.. code-block:: text

   W6   PASS  lock         2 of 2 items passed, 0 s
   W6   SIGNOFF PASS hurley_sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record
   W6R  PASS  lock         2 of 2 items passed, 0 s
   W6R  PASS  record       17 of 17 items passed, 0 s
   W6R  SIGNOFF PASS hurley_sova: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults

Not checked
-----------

No run had the chip's bumps as power sources, because their pitch is not fixed. The SRAMs have
only typical timing views. DRC counts only the classes beyond a stock block's, and LVS traces the
GDS's metal and vias to the cells' pins without a device deck.
