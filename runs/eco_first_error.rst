First-error ECO (release 1.1)
=============================

Release 1.1 adds the first_error field to the verdict (bits 52:43, the lowest bit index whose
decision differs from the reference). It is made as a functional ECO on release 1.0's routed
design after its timing ECO stage: release 1.0's RTL, scripts and database stay as they are,
``eco/*.patch`` change a copy of the sources in ``build/eco/src``, and ``flow/functional_eco.tcl``
puts the new logic into the routed database. The ECO is signed off on its own configuration,
``signoff/hurley_sova_eco.toml``, with the same locked limits, a ``[frozen]`` table that starts
from release 1.0's ``final.def``, and bounds of its own as goals.

How the ECO is made
-------------------

The patched RTL is synthesized with release 1.0's set-up. ``flow/eco_patch.py`` compares that
netlist with the routed layout: 177 registers are new, and no register of release 1.0 and no
macro reads them. It copies the fan-in cone of each new register and of the ten changed outputs
back to registers, input ports and macros of the layout. A copied gate whose twin (same function,
same input nets on the same pins) already stands in the layout is not copied, unless it reads a
port's buffer. That found 47 gates. Inputs that the copy reads (``vrd_ready``, ``rst_n`` and
``test_mode``) get a buffer of their own beside the port's, so that the nets behind the port's
buffer keep their loads. The ten port buffers of ``vrd_data[52:43]`` are taken off the tie cells
and driven by the new logic. Every new flop is a scan flop. It joins the clock leaf of its
nearest flop on an ungated leaf, at most four new flops a leaf, and the scan chain in front of
its nearest flop in a chain with room, never at a chain's ends. The longest chain grows from 228
to 239 flops (the limit is 5%).

``flow/functional_eco.tcl`` removes the fillers, applies the edits, places new cells at the mean
of what they connect to and legalizes them with every cell of the release locked, routes the
changed nets (incremental global route, then detailed route), and extracts. Repair then works
on the new logic alone. Cells of the release are set dont-touch, except those on setup paths that
the patch left short of the ECO's margin (15 ps setup, 10 ps hold), which may be sized but never
moved. A sized cell that no longer fits in its place goes back to its old size. Two rounds of
repair, routing and extraction met the margins.

The ECO's timing is read by ``flow/corner_timing.tcl``, one mode and corner a session, from the
DEF with the extraction read ahead of the constraints. It then picks sign-off's reference
register for the port budgets and gives the same slacks: on release 1.0 the same register
(``g_lane[1].u_lane.u_schedule.sram_decode``, 301.2 ps at SS) and +14.2 ps, where the layout
stages' two-corner sessions had read the budgets from a register 6.5 ps earlier.

Trials
------

Each trial is a build of the main folder, judged by sign-off's ``slack`` or ``frozen`` checks or by
the per-corner timing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - first RTL patch (minimum taken in the comparison stage), new logic on the output net of
       ``vrd_ready``'s buffer, no repair
     - setup -221.2 ps, ``compare_error`` to ``first_error`` through twelve gates of xp33 and xp5
       cells up to 25 um apart; ``out_first`` from ``vrd_ready`` -134.5 ps; release 1.0's
       ``vrd_ready`` path to ``out_data[36]`` -5.6 ps
   * - T2
     - candidate registered ahead of the minimum; the field read at the port from a ring stepped
       by each transfer
     - setup -422.4 ps (the minimum's comparator, cells 34 um apart), ``vrd_data[47]`` output
       -89.3 ps through the ring's read multiplexer, ``out_data`` -7.0 ps
   * - T3
     - queue entries written at every push with an output register; own port buffers; repair of
       new cells
     - setup -2.3 ps (``first_error``), ``vrd_ready`` to ``out_data`` +1.0 ps
   * - T4
     - no twin taken behind a port buffer; release cells on short paths sized; two repair rounds
     - setup +19.8 ps, hold +10.2 ps, but ``frozen`` failed: repair had moved
       ``out_data[20]`` 1.9 um while sizing it
   * - T5
     - release cells keep their places
     - the netlist-against-synthesis proof found new flops on gated clock leaves (``NOT-EQUIVALENT``)
   * - T6
     - new flops only on ungated leaves (3d32774)
     - setup +20.6 ps, hold +10.2 ps; whole sign-off 29 passed, ``record`` without a row for the
       ECO's configuration

T3 lost 13.2 ps on the ``vrd_ready`` path for three reasons. The 177 new flops moved the mean
clock arrival, and sign-off's reference register changed from ``sram_decode`` (301.2 ps) to a
``patterns`` register at 304.9 ps, which costs 3.7 ps. The ECO's own buffer on the port net costs
3.4 ps (the port net went from 1.1 to 1.7 fF). The copy had also taken the gate ``_107189_`` as a
twin, whose output (``out_free``) is the head of the path. T4 stopped taking twins behind a port
buffer and let repair size six cells of the release on that path, which won the margin back.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 568: 177 scan flops, 382 gates, 3 port buffers, 6 cells of repair
   * - Cells of release 1.0 resized
     - 6, all on the ``vrd_ready`` path: ``_102135_`` and ``_102277_`` (INVxp67 to INVx1),
       ``_157248_`` and ``_157259_`` (AOI211xp5 LVT to AOI211x1 RVT), ``rebuffer2323`` (INVx5 to
       INVx6), ``rebuffer6389`` (BUFx6f to BUFx10)
   * - Cells moved or removed
     - 0 and 0
   * - Nets routed again
     - 996 by sign-off's count (856 whose pins changed, the rest rerouted by the router beside them)
   * - New flops' clock arrival
     - within 5.5 ps of the other flops on their leaves at SS
   * - Longest scan chain
     - 239 flops (release 1.0: 228)

The new cells sit around the verdict queue and the grader between the hub's SRAM banks, with the
three port buffers beside their ports (``rst_n`` on the north edge, ``test_mode`` on the west
and ``vrd_ready`` on the south).

.. image:: eco_first_error.png
   :alt: Release 1.1's added cells in red on the routed layout, macros in grey

Timing before and after
-----------------------

Per-corner sessions as sign-off reads them (release 1.0 from its W6 layout, release 1.1 from T6).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Setup, functional, SS
     - +14.2 ps, ``vrd_ready`` to ``out_data[36]``
     - +20.6 ps, ``vrd_ready`` to ``out_data[10]``
   * - Setup through added cells, SS
     - 
     - +21.0 ps, to ``first_error[0][9]``
   * - Setup, functional, FF
     - +230.1 ps
     - +231.4 ps
   * - Hold, SS
     - +29.1 ps
     - +29.1 ps
   * - Hold, FF
     - +9.2 ps, ``patterns[501]`` scan input
     - +10.2 ps, ``patterns[879]`` scan input
   * - Hold through added cells, FF
     - 
     - +26.5 ps, to ``first_candidate[1][4]``
   * - Setup in shift, SS and FF
     - +3.18 and +4.10 ns
     - +3.09 and +4.06 ns

The ``vrd_ready`` path before and after, at SS:

.. code-block:: text

   release 1.0
     301.2 ^ g_lane[1].u_lane.u_schedule.sram_decode$_DFF_P_/CLK     (reference register)
     705.1 v vrd_ready (in)
     797.4 v _107189_/Y (OR2x6)            8 loads, 12.2 fF
     906.3 ^ rebuffer6389/Y (BUFx6f)
    1053.9 ^ _157259_/Y (AOI211xp5)        108.0 ps, slew 197 ps
    1087.9 v out_data[36]/D                slack +14.2
   release 1.1
     305.0 ^ g_lane[1].u_lane.patterns[1010]$_DFFE_PP_/CLK            (reference register)
     711.7 ^ vrd_ready (in)                the ECO's port buffer beside hold9583
     795.7 ^ _107189_/Y (OR2x6)
     932.3 v rebuffer4055/Y (BUFx6f)
    1072.7 ^ out_data[10]/D                slack +20.6

Proofs and checks
-----------------

Sign-off's ``equiv`` compares the ECO's netlist with the patched RTL's synthesis and ``rtl`` with
the patched RTL. The project's own equivalence step proves the same in two steps: the netlist
against the synthesis register by register (a job file in ``tools/``), then the synthesis
against the patched RTL with its own stages, as for release 1.0. The first step failed on T5,
which is how the gated leaves were found, and ``tests/eco_equivalence_fails.sh`` shows it failing
on a netlist in which ``out_first[0]`` takes bit 1's data. The abstract of release 1.1 has the
same 456 pins, shapes and size as release 1.0's (``checks/lef_pins_equal.py``, shown failing on a
moved and a missing pin by ``tests/lef_pins_equal_fails.sh``).

The patched bench checks first_error in every verdict of every run, and ``edges`` runs nine
directed cases on every lane: the only error at bit 0, the only error at bit 1023, errors at 17
and 900, errors at 38 and 101 in block 0 (38 graded last), errors at 1000 in T's block 7 and 780
in D's block 6 (780 graded last), errors at 897 and 1021 both in T, errors at 512 and 520 with
none below 512, a segment with no reference, and one with half a reference. Throughput stays at
93.84% and latency at 302 cycles. The bench's check was seen to fail with its expectation off by
one and with a directed value set wrong. Sign-off's mutants on the patched RTL (T6) catch 29 of
30 and 14 of 20 control mutants. The draw put one mutant in the new logic (``first_found[1]``
inverted), which ``axi_reset`` caught. The seven survivors are release 1.0's, listed in "Third
whole sign-off run". A draw with ``--seed 2`` on T1's patch put three mutants in the new logic,
all caught. It was not repeated on the final patch.

Release run, W7
---------------

We cloned 3d32774 beside the specification's lock, linked ``build/`` to an empty folder and ran,
with an empty home folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record THREADS=8

It rebuilt release 1.0 (W7B, byte for byte W6's DEF and netlist) and the ECO on it (W7, the same
DEF as T6), ran the whole sign-off on both configurations and the own checks on both netlists,
and took 69 minutes.

.. code-block:: text

   SIGNOFF PASS hurley_sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 443 s
         note: clock_tree: frozen.except allows 177 changes
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  rtl          7 of 7 items passed, 1220 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hurley_sova-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: PASS (64 chains of 211 to 239 flops shift with the expected length and polarity)
   lef pins: PASS (456 pins and the size equal)
   equivalence: PASS (netlist against synthesis, exit 0 after 3 s)
   equivalence: PASS (exit 0 after 28 s)

``--record`` wrote the ECO's 15 figures as rows named ``hurley_sova-eco`` beside release 1.0's rows
in ``runs/signoff.csv``, and rewrote release 1.0's rows with the same values, so the record check
holds both configurations. The release run (``signoff run signoff/hurley_sova_eco.toml
--release``, W7R) followed on the same build and ended in SIGNOFF PASS with 30 checks, ``lock``
and ``record`` (17 of 17 figures within their bounds) among them, in 23 minutes.

Left unchecked
--------------

- The capacitance correlation is not run on release 1.1. The ECO does not redo the global route,
  so the correlation check (``make correlate``) runs on release 1.0's layout only, and its
  pending row stands for that configuration.
- The ECO's repair times the new logic in a session with both corners, whose port budgets count
  from another register than sign-off's. Its margins (15 ps setup, 10 ps hold) cover that, and
  the per-corner sessions and sign-off judge the result.
- The directed cases build their references from table set A, so they run only in ``edges``.
- Timing, power and IR figures rest on the SRAMs' typical-only views and are estimates.
