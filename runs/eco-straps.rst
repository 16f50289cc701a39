Partition ECO: straps and vias above the macro halos
====================================================

These are trial runs on the pre-change layout, the partition's ``final.odb`` of 14:07 before
the code-rate change. The released ECO will run on the new frozen layout.

The partition's worst drop lay in the first rows above the macros' halos
(``runs/ir-hotspots.rst``). The core's M5 straps stop on the first rail above each halo, so
those rows are fed from the M6 pair above alone, and the ground rail on the message macros'
halo edge has no via to M5 for 43 um.

The ECO ``eco/ldpc_window/straps.tcl`` (``make eco-window-straps``) copies the final
database to ``build/ldpc_window/eco_straps/`` and finds by query every M5 strap that starts
within one M6 pitch above a macro halo. It carries each such strap down over the macro to
the M6 strap of its rail below, where the other rail's macro straps leave room, and adds a
strap of the same rail half a pitch to either side where the M5 tracks are free. An added
strap runs from the M6 strap below the halo edge over the next two M6 periods. Every new
strap gets the grid's own via stack on each rail of its net that it crosses, and a V5 via
on each M6 strap of its net. The signal nets whose wires come within 0.1 um of the new
metal are routed again. The script fails if the router leaves a marker near the new metal
or on a rerouted net.

Sign-off's configuration is ``signoff/ldpc_window.eco_straps.toml``. It starts from the
frozen ``final.def``, keeps the netlist, clock tree, placement, base layers, pins and
outline, and holds every layer above M6. Its target is a goal of 0.45% on ``ir_drop_pct``,
which puts the rows above the halos below the next spots of the lane array. The locked
limits already set ``ir_drop_pct``, and sign-off refuses a second value for it under
``[limits]`` even when it is tighter, so the target is a goal.

First version
-------------

The first version of the script added straps over one M6 period only. It carried 10 straps
down, added 17 and placed 100 rail via stacks, and the router moved 439 nets with no
marker. ``signoff run signoff/ldpc_window.eco_straps.toml --only
power,ir,grid,frozen,routing,slack,drc --out build/ir_eco/window_straps -j 4`` gave:

.. code-block:: text

   FAIL  frozen       7 of 18 items passed, 354 s
   PASS  slack        36 of 36 items passed, 914 s
   PASS  routing      6 of 6 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1854 s
   drop/VDD   0.47587 % (at most 0.6), 3 mV at _58991_ (65.718, 39.15)
   drop/VSS   0.43079 % (at most 0.6), 2.71 mV at rebuffer3822 (45.252, 60.48)

``frozen`` failed because the configuration then listed M1 to M6 under ``layers``, which
sign-off reads as the layers to hold and not as those that may change. The configuration now
holds M7 to M9 and V6 to V8. The other items of ``frozen`` passed (netlist, clock tree,
placement, base layers, pins, pin order, outline), with 447 nets routed again.

.. list-table:: First version, before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst drop VDD
     - 0.508% at (23.76, 39.15)
     - 0.476% at (65.72, 39.15)
   * - worst drop VSS
     - 0.457% at (23.87, 39.42)
     - 0.431% at (45.25, 60.48)
   * - VDD, rows above the message macros
     - 0.508%
     - 0.363%
   * - VSS, rows above the message macros
     - 0.457%
     - 0.407%
   * - VDD, rows above the channel macros at (65.7, 39.15)
     - 0.482%
     - 0.476%
   * - VDD beside ``u_channel_dec`` at (57.1, 33.8)
     - 0.459%
     - 0.383%
   * - setup, func, SS
     - +50.8 ps
     - +44.9 ps
   * - hold, func and shift, FF
     - +1.47 ps
     - +1.24 ps
   * - setup, shift, SS
     - +5,563 ps
     - +5,563 ps
   * - cells added, moved, resized
     - 
     - 0, 0, 0
   * - DRC (sign-off deck, 38 of 187 windows), router markers
     - 0, 0
     - 0, 0

The "before" column is the partition's whole sign-off run in ``build/signoff/ldpc_window``
on the same frozen ``final.def``. The rows above the message macros fell by 0.15 points on
VDD, but the spot above the channel macros, 7 um above their halos, kept 0.476%, because
the added straps there ended at the first M6 pair. The target of 0.45% was therefore missed
on VDD (the run left out ``goals``). The script now carries the added straps over a second
M6 period, which covers that spot, at the cost of 979 rerouted nets in place of 439.

Committed version
-----------------

The committed script carried 10 straps down, added 17 over two M6 periods and placed 270
rail via stacks, and the router moved 979 nets with no marker. ``signoff run
signoff/ldpc_window.eco_straps.toml --only frozen --out build/ir_eco/window_straps_frozen -j
4`` passed all 13 items with the corrected ``layers`` (no cell added, moved or resized, 966
nets routed again). Its drop, timing and DRC were not run on this layout alone. The
clock-spreading ECO (``runs/eco-clock-spread.rst``) starts from it, and its runs show the
rows above the macros with this version in place, since the clock buffers that it moves lie
15 um or more away from them:

.. list-table:: Committed version, from the clock-spreading ECO's first round
   :header-rows: 1

   * - figure
     - before
     - after
   * - VDD, rows above the message macros
     - 0.508%
     - 0.333%
   * - VSS, rows above the message macros
     - 0.457%
     - 0.223%
   * - VDD and VSS, rows above the channel macros
     - 0.482%, 0.409%
     - 0.382%, 0.311%
   * - worst drop of the die, VDD and VSS
     - 0.508%, 0.457%
     - 0.402%, 0.428% (lane array)

With both ECOs in place the goal of 0.45% holds on both rails. Signal wire on M5 grew by
81 um (65,966 um before, 66,047 um after the first round) and the router closed with no
marker, so the added straps left the shifter buses enough tracks in these rows.

Not checked
-----------

LVS and antennas were not run, and DRC ran on sign-off's sample of 38 windows only. The
partition's views for the top were not written from the ECO's layout.
