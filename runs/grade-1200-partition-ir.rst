1.2 GHz grade: partition drop spots and scan-enable slew
=========================================================

The grade's frozen partition layout (``ldpc_window_1200``) passed timing at 833 ps in
its first whole sign-off run of the development build, and failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 33 pins over; worst lane[54].u_lane.mark_out$_DFF_P_/SE 0.3999 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.92873 % (at most 0.6), 5.85 mV at rebuffer4229 (56.943, 32.67)
         fail drop/VSS: 0.63 % (at most 0.6), 3.97 mV at _41781_ (57.51, 32.94)

Cause
-----

The drop map (``ir/VDD.voltage.csv``) puts every pin over 0.6% on one VDD rail, at
y = 32.67 um from x = 53.35 to 64 um, and the VSS spot on the rail above it. These rails
are the first above the halo of the channel SRAMs, whose tops lie at 30.16 um. The
core's M5 straps stop at 32.65 um there and the SRAMs' own M5 straps stop at 30.16 um,
so the rail is fed only from its far end. The clock stage keeps cells off the first
3.5 um of such a rail end, but the grade's cells beside that stretch draw 13% more
current than the base grade's. The base grade had mended the same rows with its strap
ECO, whose spots were found on the base layout. The next spots, 0.54% to 0.57%, lie
on other rails under the same kind of stretch.

The slew misses are all on the scan-enable tree: a few long branches that global
routing underestimated, driven by inverters that the placement's repair had sized for
its estimates. The flow's repairs skip nets that carry a constant, and the functional
constraints hold ``scan_en`` at 0.

Fix
---

``eco/ldpc_window/spot_straps.tcl`` (configuration ``ldpc_window_1200.eco_spot_straps``)
reads the frozen layout's own sign-off run of ``ir`` and ``parasitics``, made by the
make flow with its own ``--out``:

- it frees ``scan_en`` and ``scan_mode`` from case analysis and runs the slew repair
  with a 10% margin on sign-off's parasitics, which added 3 buffers and resized 4 cells;
- it takes every supply pin over 0.55% as a spot and, for the worst spot not yet within
  3 um of a new strap of its rail, adds an M5 strap on the nearest track of the nearest
  core strap's columns that is clear of all M5 metal and crosses the spot's rail, from
  the rail's M6 strap below to the one above, with a via stack on each rail crossed;
- it routes again the 192 nets that the new metal touches or the repair changed, and
  fails on any router marker of its own.

.. code-block:: text

   eco: 124 supply pins over 0.55% of drop
   eco: VDD strap at 53.328 um from 29.913 to 35.601 um, 5 rail stacks, for 0.929% at (53.352, 32.670) um
   eco: VDD strap at 56.880 um from 29.913 to 35.601 um, 5 rail stacks, for 0.929% at (56.943, 32.670) um
   eco: VSS strap at 53.760 um from 29.529 to 35.217 um, 5 rail stacks, for 0.630% at (53.352, 32.940) um
   eco: VSS strap at 57.600 um from 29.529 to 35.217 um, 5 rail stacks, for 0.630% at (57.510, 32.940) um
   eco: VDD strap at 60.480 um from 29.913 to 35.601 um, 5 rail stacks, for 0.603% at (60.183, 32.670) um
   eco: VDD strap at 64.416 um from 29.913 to 35.601 um, 5 rail stacks, for 0.578% at (64.476, 32.670) um
   eco: VSS strap at 100.320 um from 13.329 to 19.017 um, 9 rail stacks, for 0.573% at (100.359, 16.200) um
   eco: 7 straps added
   eco: 192 nets routed again
   eco: 0 router markers of the ECO

The first version of the script failed on itself and was mended before any figure was
taken: it reused the first strap of a rail as the track origin, which put one strap
4 nm beside a core strap, and took straps that stopped short of the spot's rail, and
66 router markers stopped it. Its repair also changed no cell until the scan controls
were freed from case analysis.

Figures
-------

.. list-table:: Partition of the 1.2 GHz grade, whole sign-off runs of the development build
   :header-rows: 1

   * - figure
     - frozen layout
     - after the ECO
   * - static drop, VDD (limit 0.6%, ECO goal 0.55%)
     - 0.929% at (56.94, 32.67) um
     - 0.540% at (11.23, 40.77) um
   * - static drop, VSS
     - 0.630% at (57.51, 32.94) um
     - 0.547% at (42.50, 38.34) um
   * - pins over the slew limit
     - 33, worst 0.400 ns
     - 0
   * - setup at SS
     - +30.7 ps
     - +30.7 ps
   * - hold at FF
     - +3.5 ps
     - +3.5 ps
   * - virus power
     - 47.94 mW
     - 47.94 mW
   * - cells added
     - -
     - 3
   * - verdict
     - FAIL (``electrical``, ``ir``)
     - every check but ``record`` passed; ``record`` needs ``--record``

The plan had scaled the base grade's frozen map to 0.51/0.56% with SLVT leakage. The
grade's frozen layout came out lower than that everywhere but on the one unfed rail.
The spots after the ECO are ordinary rows between straps, and the summed drop with the
top is in the README.
