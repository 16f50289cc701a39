Top ECO: straps across the register file halos
==============================================

This is a trial run on the pre-change layout, the top's ``final.odb`` of 14:10 before the
code-rate change. The ECO is not released, and its script and sign-off configuration were
removed at fd66891 (they stand in the history before it). The top's worst drop lies where
sign-off takes each partition's current into the middle of its supply pins, fed through M8
and M9 from bumps that the notch keeps away, and straps on M2 to M7 did not move it. The
top keeps 0.25 points of its 1.8% share without an ECO.

The ECO ``eco/ldpc_slice/straps.tcl`` (``make eco-slice-straps``) copies the top's final
database to ``build/ldpc_slice/eco_straps/``, finds the macros whose own metal stays below
M5 (the six register files, not the partitions), and carries each of their M5 straps
across the north and south halos to the next M6 strap of its rail, with a via stack on
every rail of that rail it crosses. A strap that would come within 1 um of a port, or
nearer than a spacing to the other rail's metal, is left as it is. The signal nets whose
wires come within 0.1 um of the new metal are routed again, and the script fails on any
router marker near the new metal or on a rerouted net.

The target was the top's own spot beside the gather's register files at the notch's
west-facing edge (1.034% on VDD at (195.9, 314.6) um in the sign-off run), where the first
rails past the macros' edges have no via for the macro's width. Sign-off's configuration is
``signoff/ldpc_slice.eco_straps.toml``. Its goal holds sign-off's worst figure at 1.55%,
since that figure sits at a partition's pins, which this ECO does not reach.

Run
---

``signoff run signoff/ldpc_slice.eco_straps.toml --only power,ir,grid,frozen,routing,slack,goals
--out build/ir_eco/slice_straps -j 4`` gave SIGNOFF FAIL. Every check passed, and ``goals``
reported an error for the three locked goals whose figures come from checks left out of
the run (``bench_step_cycles``, ``bench_latency_cycles``, ``die_area_um2``). Its own goal
passed:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 150 s
   PASS  ir           2 of 2 items passed, 983 s
   ir_drop_pct   1.5473 (at most 1.55)

The layout tool carried 184 straps and placed 372 rail via stacks, and routed 192 nets again
with no marker of its own. The one marker that its router reports (M5 spacing between
``od_valid[2]`` and VDD at (207.91, 230.72) um) is in the start layout too, and sign-off's
routing check finds no violation.

Before and after
----------------

The "before" column is the whole sign-off run in ``build/signoff/ldpc_slice``, which read
the DEF from before the top was finished again at 14:10. The current layout was not run
through sign-off without the ECO, so the small differences at the spots may come from
that DEF as much as from the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst drop VDD (``u_window_xq``'s pins)
     - 1.547%
     - 1.547%
   * - worst drop VSS (``u_window_yq``'s pins)
     - 1.468%
     - 1.468%
   * - VDD beside the gather's register files, (195.9, 314.6)
     - 1.034%
     - 1.045%
   * - VSS at ``lane[3].u_deskew``, (6.3, 359.7)
     - 1.112%
     - 1.065%
   * - setup, func, SS
     - +71.5 ps
     - +71.5 ps
   * - hold, func and shift, FF
     - +10.7 ps
     - +10.7 ps
   * - setup, shift, SS
     - +327.9 ps
     - +327.9 ps
   * - cells added, moved, resized
     - 
     - 0, 0, 0
   * - nets routed again (sign-off's count)
     - 
     - 124
   * - router markers (sign-off)
     - 0
     - 0

What failed
-----------

The ECO missed its target. The worst VDD pin of the spot is ``clkbuf_ram_5``, the clock
branch buffer of the gather's register files, in the rows west of ``u_gather.u_marks`` and
1.2 um from a core strap. Those rows do not cross the north or south halos that the ECO
mends. They lie where the bump array ends at the notch, so the likely cause is the mesh's
spreading drop from the nearest bumps, which M5 straps do not reach. This was not proved
by a run. Only the VSS spot at the north-most deskew register file improved, by 0.05
points.

Not checked
-----------

DRC and LVS were not run on this layout, nor the timing of the partition views against it.
The ``goals`` errors come from the partial run and say nothing of the layout.
