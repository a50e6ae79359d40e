Lanes' clock lead and the skew at the port registers
===================================================

The top level clocks each lane's ``clk`` pin ahead of its own registers, so that the registers at
both ends of a path across the levels are clocked together. Flat timing holds the clock arrival at
each lane register on a port path to within 5% of the period (44.6 ps) of the mean arrival at the
top-level registers at the other ends. On the first full pass the lead was a setting of 181 ps,
chosen between two routed measurements, and flat timing (run X4) found:

.. code-block:: text

   port registers of g_lane[0].u_lane: 1259 in the lane, 108 in the top at 332.6 ps mean; worst 44.0 ps
   port registers of g_lane[3].u_lane: 1259 in the lane, 108 in the top at 350.6 ps mean; worst 18.9 ps
   PASS  port skew across levels 44.0 ps at most, limit 44.6 ps

Cause
-----

Measured on XW4's extraction at SS, each lane's pin against the mean of its own far-end registers
gave leads of 176.3, 176.9, 194.5 and 201.1 ps for lanes 0 to 3. The lane's port registers sat
198.2 to 229.9 ps behind its pin (LW5, with the driving cell), so lanes 0 and 1 were clocked
about 30 ps late against the middle of that range. Two things made the spread. The tree stage
measured the lead against the mean of all top-level registers and the latest lane pin, not
against each lane's own far-end registers, which for lanes 2 and 3 sit up to 18 ps later in the
hub. And the lead grew during routing by 19 to 38 ps a lane (tree stage 156.7 to 162.7 ps on
placement estimates), so a target set on the tree stage could not hold every lane.

Fix
---

The lead is now derived, per lane, from the lane's views and the top level's routed layout:

#. The lane's views report the late clock insertion at its 1,259 port registers at SS. The lead
   is the middle of that range: 216.9 ps on L4 (210.7 to 223.2) and 209.9 ps on the final lane L6
   (199.9 to 219.9).
#. The tree stage delays the register tree at its root until every lane's lead, measured against
   its own far-end registers, reaches the lead less 15 ps, below the least growth that routing
   gave a lane on the first full pass.
#. The ECO stage measures each lane's lead on the routed extraction and delays the pin of each
   lane more than 10 ps over the lead by a clock buffer, sized to land nearest the lead. The
   10 ps is half the delay of the smallest clock buffer, 19 ps at SS: with 4 ps, lane 0 of XR9
   went from 4.5 ps over the lead to 14.6 ps under it.

.. list-table:: Leads at SS, late arrival (ps)
   :header-rows: 1

   * - Layout
     - Target
     - Tree stage, least
     - Routed, lanes 0 to 3
     - After the ECO stage, lanes 0 to 3
   * - XR7 (L4)
     - 216.9
     - 221.6
     - 240.4, 227.3, 239.9, 239.7
     - 217.9, 207.4, 218.3, 218.4
   * - XR12 (L6)
     - 209.9
     - 202.7
     - 230.4, 227.6, 230.4, 230.2
     - 209.2, 208.4, 210.4, 210.2

.. list-table:: Skew at the port registers across the levels (flat timing, ps)
   :header-rows: 1

   * - Run
     - Functional SS
     - Functional FF
     - Margin to 44.6 ps
   * - X4 (first full pass)
     - 44.0
     - 40.3
     - 0.6
   * - X6 (XR7, L4)
     - 15.6
     - 16.0
     - 28.6
   * - X8 (XR12, L6, the layouts of MS2)
     - 12.7
     - 10.3
     - 31.9

The skew left is half the spread of the lane's port registers (10.0 ps on L6), the error of each
lane's lead (at most 1.5 ps on XR12) and the spread of the far-end registers. A new route moves
the leads, but the ECO stage measures them again on that route, so the margin does not rest on
one route's lead.

Cost
----

The register tree now starts later (seven or eight root buffers against five, and a mean late
arrival of 415 ps against 366 ps at SS on XR7), and the longer tree adds to the on-chip variation
that every port path of the top level carries, since the port budgets count from the mean register
arrival. On XR7 the sample inputs into the dispatcher came out of routing with 6.0 ps (4.1 ps
signed off in XW5, and -1.9 ps in flat timing, which counts the budgets from the mean over both
levels). The top level's ECO stage now keeps 20 ps of setup instead of 5, which resized 12 cells
on those paths (XR8: +24.3 ps in the flow, +22.3 ps signed off in XW7).
