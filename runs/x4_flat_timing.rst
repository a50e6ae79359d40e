Flat timing in shift mode: the lane's model against its netlist
==============================================================

Flat timing (``make x4-flat-timing``) links both levels' netlists with their extractions and holds
each level's sign-off to itself within 5 ps. On the first full pass (run X4) the functional mode
agreed, but shift mode did not, on the scan enable into lane 3:

.. code-block:: text

   FAIL  top agrees setup       flat cross-level 2425.3 ps (+6.1 ps for the budgets' reference),
         signed off 2493.2 ps (scan_en to g_lane[3].u_lane/scan_en), -61.8 ps (within 5)

At FF the gap was 30.5 ps. The flat path runs from the ``scan_en`` port through the top level's
buffers to lane 3's pin, and on through the lane's enable tree (1,015 ps at SS) to a scan
flip-flop's SE pin. The top level's sign-off stops at the pin with the setup arc of the lane's
model.

Cause
-----

We wrote the lane's SS model again from the same layout with the lane's derates in the view
constraints. The scan enable's setup arc moved from 831.5 to 887.8 ps (at the smallest slews),
while the clock-to-output arcs stayed the same to the last digit (``feed_credit``, 383.51 ps).
The timer therefore writes a model's setup and hold arcs with the derates in force and its delay
arcs without them. At the top level, the 5% derate applies to the model's delay arcs but not to
its check arcs. The old views were written without derates, so every setup and hold arc of the
lane left out 5% of the lane's own data path and clock path. On the enable tree that is about
50 ps of data and 9 ps of clock at SS, the 61.8 ps that flat timing found. In the functional mode
the paths from the pins to the first registers are short, so the same error stayed under 5 ps.

Fix
---

``constraints/sova_lane/views.sdc`` now sets the lane's derates (5%, and 10% on its SRAMs), as in
its own modes. The top level keeps its derates, which then apply to the model's delay arcs alone,
as before. Timing the top level of the first full pass (XW4's netlist and extraction) with a
model written so, the scan enable into lane 3 signed off at 2,436.2 ps against the flat 2,431.4 ps
(4.8 ps apart, within the 5 ps). The derate accounts for the whole gap, so the input slew, the
load at the pin and the top level's long net to lane 3 were not examined on their own. Putting
the lane's derates in the model also tightens its hold arcs by about 19 ps at SS, which the top level's repair now sees.

.. list-table:: Top level against flat timing on the scan enable into lane 3 (ps)
   :header-rows: 1

   * - Run
     - Lane's model
     - Corner
     - Signed off
     - Flat, with the reference shift
     - Apart
   * - X4
     - without derates
     - SS
     - 2,493.2
     - 2,431.4
     - -61.8
   * - X4
     - without derates
     - FF
     -
     -
     - -30.5
   * - X6 (XW5, LW6)
     - with derates
     - SS
     - 1,976.3
     - 1,973.3
     - -3.0
   * - X8 (MS2's layouts, L6 and XR12)
     - with derates
     - SS
     - 2,587.7
     - 2,583.6
     - -4.1
   * - X8 (MS2's layouts, L6 and XR12)
     - with derates
     - FF
     - 3,760.6
     - 3,760.4
     - -0.2

The new lane layouts have a longer enable tree than the first pass's, so the absolute slacks moved.
Run X6 was made on the top level XR7 before its ECO margin changed, and is kept for the
shift-mode figure only. Run X8 is ``make x4-checks`` on the main build, whose layouts and sign-off
inputs are byte for byte those of MS2, with the whole runs LW8 and XW8. Flat timing passes in both
modes at SS and FF: every level agrees with its sign-off within 5 ps, the worst by 4.1 ps (the
scan enable into lane 3 in shift at SS), and the ``x4_flat_timing`` row leaves the pending list.
