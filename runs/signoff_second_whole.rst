Second whole sign-off run (W2)
==============================

W2 repeats the whole sign-off run on the mended grid, with the RTL of 121bef1 and the layout built
at b1abb3a (the same layout as R6). It took 31 minutes on eight cores and recorded its figures in
``signoff.csv``.

Every check passes except the control mutants, which stay on the open list at 13 of 20 (the bar
is 14). The grid's DRC and IR misses of W1 are gone.

.. list-table::
   :header-rows: 1

   * - Check
     - W1
     - W2
   * - setup slack, worst of modes and corners
     - +19.8 ps
     - +17.2 ps
   * - hold slack at FF
     - +9.2 ps
     - +8.0 ps
   * - static IR drop VDD / VSS
     - 12.67% / 10.98%
     - 1.39% / 0.79%
   * - DRC markers judged
     - 1,808
     - 0
   * - power on the workload run
     - 127.2 mW
     - 127.2 mW
   * - structure, rtl
     - failed
     - pass

Report lines::

    PASS  slack        42 of 42 items passed, 409 s
    PASS  ir           2 of 2 items passed, 1554 s
    PASS  drc          3 of 3 items passed, 1623 s
    OPEN  mutants      1 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF OPEN hurley_sova (not signed off): 27 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The IR check fed each rail over its 44 M9 pin shapes, which is the block's share of the drop with
the chip's bumps and mesh outside it. The DRC deck ran on 72 of the die's 360 windows, and 98,843
markers in 17 rules that stock blocks also break were not judged.
