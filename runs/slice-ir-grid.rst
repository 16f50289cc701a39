Top IR drop: the grid over the partitions
=========================================

The first whole sign-off of the top failed its static IR check on both rails
(VDD 2.35%, VSS 2.76% against the top's 1.8%), with the worst drop at each
partition instance. The runs below took the top's netlist of 228b904 through the
flow with each grid, and judged it with ``signoff run signoff/ldpc_slice.toml
--only power,ir``. Each partition counts with the 41.97 mW of its own whole run,
and the top's total is 193.5 mW in every row.

Cause
-----

The solver's current files (``ir/VSS.current.csv``) show where each partition's
current enters the top's grid. It is not spread over the partition's area. Each
of the 19 M6 supply pins of a rail takes its share (about 3.5 mA) at the middle
of the pin, which lies on the partition's vertical centre line (x = 84.24 um in
the west column and 260.376 um in the east column). From there the current ran
along the 0.288 um M6 pin to the nearest M7 strap of its rail, up to 3 um away,
then through one V6 array and along M7 to M8. On the first grid that local path
added about 8 mV to the mesh's own drop, which was 9.2 mV on VSS at the notch's
inner corner above YQ.

A real partition draws its current along the whole length of its pins through
its own M5 and M6 grid, so this model is pessimistic for the top. The grid was
still changed until the check passed under it, because every change also
strengthens the real grid.

Changes and figures
-------------------

.. list-table:: Worst static drop at the virus power (limit 1.8%)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first grid: M7 straps 0.288 um every 2.7 um alternating, M8 and M9 1.6 um
       straps at 5.2 um
     - 2.35% (XI)
     - 2.76% (YQ)
   * - A: M7 in pairs at a 4.296 um pitch, a strap of each rail 0.192 um from
       each partition's centre line
     - 1.76% (XQ)
     - 2.06% (YQ)
   * - B: as A with 0.576 um M7 straps
     - 1.83%
     - 2.10%
   * - E: as A, plus a second pair with each rail 0.768 um from the centre line
     - 1.55%
     - 1.85%
   * - F: as A, with M8 and M9 straps of 2.0 um at 6.0 um
     - 1.67%
     - 1.57%
   * - G: E and F together, kept
     - 1.55% (XQ)
     - 1.47% (YQ)

The pitch of 4.296 um is the distance between the two columns' centre lines,
176.136 um, over 41, so both columns get the same pattern. Wider M7 straps (B)
moved the straps away from the centre line and lost more than the extra V6 cuts
gained. The second pair (E) splits each pin's current between two V6 arrays and
two M7 straps. The wider mesh (F) lowers the spreading drop in M8 and M9 towards
the bumps, which is most of what remains at the notch's inner corner; 2.0 um is
the widest wire that the technology allows on those layers.

The whole sign-off run of the committed grid gives the figures in
``signoff-ldpc_slice.txt``.

Not checked here
----------------

The experiments ran power and IR only. Routing, DRC and timing of grid G were
judged by the whole run that followed. The drop inside each partition (0.508% in
its own run) is not part of these figures.
