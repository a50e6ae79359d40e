Lane port budgets by pin group
==============================

The lane had been closed against one budget of 400 ps at every pin (functional mode, counted from
the mean clock arrival at its registers, 0 ps on the hold side). The budget check (``make
x4-budgets``, ``checks/budgets.py``) on the first full pass (runs X4 and X5, on the sign-off
runs LW5 and XW4) found 72 pins where the top level takes more:

.. code-block:: text

   g_lane[2].u_lane input max: 526.8 ps at scan_in[9]
   g_lane[3].u_lane output max: 581.3 ps at scan_out[1]
   FAIL g_lane[2].u_lane/feed_data[8] input max 405.6 ps
   FAIL g_lane[3].u_lane/busy output max 451.0 ps
   FAIL g_lane[3].u_lane/feed_credit output max 469.1 ps
   FAIL g_lane[3].u_lane/dec_bit[0] output min -2.2 ps
   budgets SS: FAIL (87 faults)

The budgets had been set before the top level was placed. The chain registers of the lanes' scan
paths stand in the west column by the scan pins, so lanes 2 and 3 meet them across the whole
strip. Lane 3's credit pins lie a lane's width east of the hub's feed stages. At FF the result
stages that capture the decision and segment outputs are clocked up to 14 ps after the lane's
registers, so they need the lane to hold its outputs that long. A second cause showed only when
the budgets were derived again: the top level's layout never saw them.

Fix
---

The budgets are now set by pin group, each from the worst of the four lanes in the top level's
routed layouts, with 20 ps of setup margin (40 ps on the scan pins) and 15 ps of hold margin for
the next layout, rounded to 10 ps. The specification's section Timing across the levels gives the
derivation and the table. The lane's constraints (``constraints/sova_lane/func.sdc``) and its
configuration (``signoff/sova_lane.toml``) carry the same values, and the check reads each pin's
budget from both and stops where they differ. Its test (``tests/x4_budgets_fails.sh``) gained a
case in which the default group is cut to nothing while the named groups are widened, and only
the default group's inputs fail (32 faults on the first full pass's layout).

The first derivation, from XW4, gave 570 ps to the scan inputs, 610 ps to the scan outputs and
-30 ps to the decision and segment outputs. Every change of the lane's constraints lays the lane
out again, so each derivation was followed by a new lane, new views and a new top level:

.. list-table:: Derivations and the layouts that checked them
   :header-rows: 1

   * - Budgets from
     - Lane, top level
     - Over budget on the next top level
     - Change
   * - XW4 (first full pass)
     - L4, XR8
     - lane 2 ``scan_out[9]`` 611.5 ps of 610
     - scan pins get 40 ps: 590 and 660 ps
   * - XR8
     - L5, XR10
     - lane 0 ``dec_pos_d[2]`` -30.9 ps of -30 (SS)
     - hold budgets from both corners: -50 ps
   * - XR10
     - L6, XR11
     - lane 2 ``feed_data[30]`` 451.4 ps of 430, ``scan_out[8]`` 691.9 ps of 660
     - the top level's layout held to the budgets
   * - (unchanged)
     - L6, XR12
     - none, at SS or FF
     -

The top level's layout did not keep to any budget, because it never saw one. It timed the lanes
by their own model, which left 80 to 100 ps of slack at most lane pins, so repair did not touch
those paths, and they moved with every new placement. The scan outputs took up to 581.3, 611.5,
639.0 and 691.9 ps on XW4, XR8, XR10 and XR11. Each new derivation changed the lane's constraints,
which lays the lane out again, and so chased the next layout.

The top level's layout stages now time the lanes at SS by a copy of the lane's model held to the
budgets (``flow/hurley_sova_x4/lane_budget_model.py``, made by ``x4/x4.mk`` beside the top
level's flow). Each data input's setup arc is raised to at least the period less the setup
uncertainty, the lane's mean register clock and the pin's budget, and each output's late
clock-to-output arc to at least the mean register clock plus the period, less the uncertainty and
the budget. The lane's views now report that mean clock (204.1 ps on L6, against 204.2 ps in its
sign-off run LW8). Sign-off and the own checks keep the lane's real model. A trial on a copy of
XR11's build (T9) first showed the idea: every budget met at SS and FF, with setup +22.5 ps after
the ECO stage.

.. code-block:: text

   lane budget model: 84 inputs and 49 outputs held to their budgets, counted from a mean register clock of 204.1 ps
   budget input 0 to 430 ps: taken up to 330.9 at g_lane[2].u_lane/feed_data[6], down to 65.9 at g_lane[1].u_lane/feed_data[19]
   budget input 0 to 590 ps: taken up to 550.6 at g_lane[3].u_lane/scan_in[4], down to 154.7 at g_lane[0].u_lane/scan_in[4]
   budget output -50 to 400 ps: taken up to 261.6 at g_lane[1].u_lane/seg_done, down to -26.0 at g_lane[2].u_lane/dec_pos_d[2]
   budget output -10 to 490 ps: taken up to 315.5 at g_lane[3].u_lane/busy, down to 27.4 at g_lane[1].u_lane/busy
   budget output 0 to 660 ps: taken up to 515.6 at g_lane[3].u_lane/scan_out[6], down to 130.8 at g_lane[1].u_lane/scan_out[5]
   budgets SS: PASS

Where a budget grew, the lane's inside path still fits, because each lane chain opens and closes
on a flip-flop by its scan pins and every lane output comes from a register. Timed on L4 at the
first derivation's budgets, the scan inputs kept 45.1 ps and the scan outputs 112.0 ps inside,
and the decision outputs 42.5 ps of hold at FF.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First full pass (LW5, XW4, X5)
     - Closure (MS2, with X8 on its layouts)
   * - Lane setup, hold at sign-off
     - +14.0 ps, +8.9 ps
     - +14.8 ps, +9.7 ps
   * - Pins over budget, SS and FF
     - 72 (87 faults)
     - none
   * - Worst scan input taken
     - 541.2 ps of 400 (lane 3)
     - 550.6 ps of 590 (lane 3)
   * - Worst scan output taken
     - 581.3 ps of 400 (lane 3)
     - 515.6 ps of 660 (lane 3)
   * - Worst credit output taken
     - 469.1 ps of 400 (lane 3)
     - 315.5 ps of 490 (lane 3)
   * - Least decision output hold taken
     - -13.6 ps of 0 (FF)
     - -26.0 ps of -50 (SS)

The ``x4_budgets`` row leaves the pending list.

Not done: the chain registers were left in the west column. Moving them beside the lanes they
serve would shorten the scan budgets but lengthen the path from the scan ports, which the
functional mode times with the block's own 330 ps budget.
