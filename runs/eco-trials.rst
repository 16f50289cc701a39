ECO trials on the layout before the code-rate change
====================================================

These are the first versions of the partition's two ECOs, tried on the layout before the
code-rate change. The released versions and their records are ``eco-straps.rst`` and
``eco-clock-spread.rst``. The file names and make targets below are those of the trial scripts.

Straps and vias above the macro halos
-------------------------------------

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
~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

LVS and antennas were not run, and DRC ran on sign-off's sample of 38 windows only. The
partition's views for the top were not written from the ECO's layout.

Clock buffers of the gated trees spread apart
---------------------------------------------

These are trial runs on the pre-change layout. The ECO starts from the strap ECO's layout
(``runs/eco-straps.rst``), which started from the partition's ``final.odb`` of 14:07
before the code-rate change, so the figures below show both ECOs together. The released
ECOs will run on the new frozen layout.

Every gated bank holds a row of check states across all 64 lanes, so the root buffers of
the ten gated trees all want the same point, and the clock stage stood each of them over a
strap's via stack. They ended one above the other on two straps near (97, 61) um, 13 clock
buffers within 7 um, with 0.41% of drop on VDD and 0.42% on VSS (``runs/ir-hotspots.rst``).

The ECO runs in two rounds, each a make stage on a copy of the last database:

#. ``eco/ldpc_window/clock_spread.tcl`` (``make eco-window-clock-spread``) finds the root
   buffers by query (the clock buffers driven by a clock gate), takes every clock buffer
   within 7 um of their middle, and gives each one, strongest first, the nearest strap via
   stack within 20 um that no other buffer of the cluster holds within 5 um across or one
   M6 pitch along the strap. The buffers are legalised with every other cell locked, their
   nets are routed again, and setup and hold are repaired on estimated wires.
#. ``eco/ldpc_window/clock_hold.tcl`` (``make eco-window-clock-hold``) reads sign-off's
   parasitics of the first round's layout and puts one BUFx2 in front of every scan input
   with less than 1 ps of hold at the fast corner. The new buffers are legalised with every
   other cell locked and their nets routed again.

Sign-off's configuration is ``signoff/ldpc_window.eco_clock_spread.toml``, with
``-D round=clock_spread`` for the first round and the default ``clock_hold`` for the
second. It starts from the frozen ``final.def``, keeps the logic, pins, pin order and
outline, and holds every layer above M6. Its target is a goal of 0.44% on ``ir_drop_pct``:
with the cluster spread, the worst drop of either rail should be the lane array's own spot
(0.43% on VSS), with the strap ECO's rows in place.

First round
~~~~~~~~~~~

The first round moved the 13 buffers by 0 to 15 um (``clkbuf_0__10231_`` from (92.8, 63.6)
to (92.8, 72.5), for example), and the repair on estimated wires found nothing to mend. It
routed 26 nets again. ``signoff run signoff/ldpc_window.eco_clock_spread.toml --only
power,ir,grid,frozen,routing,slack,drc,placement,goals --out
build/ir_eco/window_clock_spread -j 4``, run while the configuration's files still named the
first round's layout (what ``-D round=clock_spread`` selects now), gave SIGNOFF FAIL on hold:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 746 s
         fail hold/func/FF: -0.006062 ns (at least 0),
           u_check_states.complete_row[1].u_bank.q[536]$_DFFE_PP_/QN to
           u_check_states.complete_row[2].u_bank.q[536]$_DFFE_PP_/SI;
           52 of 20288 endpoints miss, by 0.0771 ns in all
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  goals        2 of 2 items passed, 0 s
   ir_drop_pct   0.42794 (at most 0.44)

The moved roots shifted the gated banks against each other, and the scan paths from one
bank into the next, which met hold with a few ps, lost up to 7 ps at the fast corner. The
flow's own extraction read them 7 ps better than sign-off (+0.7 ps), so the first round's
repair saw nothing. In trials of the second round, the timer's repair on sign-off's
parasitics added 771 buffers and sized 113 cells with a margin of 1 ps, and 748 buffers
with none, for these 52 ends. The second round therefore inserts one buffer at each end.

Second round
~~~~~~~~~~~~

The second round (``make eco-window-clock-hold
WINDOW_CLOCK_SPEF=build/ir_eco/window_clock_spread/parasitics``) found 82 scan inputs under
1 ps of hold on sign-off's parasitics (all 52 failing ends among them), added 82 BUFx2 and routed 164 nets again with no router marker.
Its sign-off run is recorded below.

``signoff run signoff/ldpc_window.eco_clock_spread.toml --only
power,ir,grid,frozen,routing,slack,drc,placement,goals --out build/ir_eco/window_clock_hold
-j 4`` gave SIGNOFF PARTIAL, with every check that it ran passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 306 s
   PASS  slack        36 of 36 items passed, 635 s
   PASS  ir           2 of 2 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1708 s
   PASS  goals        2 of 2 items passed, 0 s
   hold/func/FF   0.001039 ns (at least 0), u_check_states.complete_row[4].u_bank.q[517]$_DFFE_PP_/QN
                  to u_check_states.accumulating[425]$_DFF_P_/SI
   ir_drop_pct    0.42794 (at most 0.44)

Before and after
~~~~~~~~~~~~~~~~

"Before" is the partition's whole sign-off run in ``build/signoff/ldpc_window`` on the
frozen ``final.def``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - strap ECO and first round
     - second round
   * - worst drop VDD
     - 0.508% at (23.76, 39.15)
     - 0.402% at (44.31, 66.15)
     - 0.402% at (44.31, 66.15)
   * - worst drop VSS
     - 0.457% at (23.87, 39.42)
     - 0.428% at (45.25, 60.48)
     - 0.428% at (45.25, 60.48)
   * - gated trees' root cluster, VDD and VSS
     - 0.408%, 0.422%
     - 0.322%, 0.307%
     - 0.322%, 0.307%
   * - rows above the message macros, VDD and VSS
     - 0.508%, 0.457%
     - 0.333%, 0.223%
     - 0.333%, 0.223%
   * - rows above the channel macros, VDD and VSS
     - 0.482%, 0.409%
     - 0.382%, 0.311%
     - 0.382%, 0.311%
   * - setup, func, SS
     - +50.8 ps
     - +39.5 ps
     - +39.5 ps
   * - hold, func and shift, FF
     - +1.47 ps
     - -6.06 ps (52 ends)
     - +1.04 ps
   * - setup, shift, SS
     - +5,563 ps
     - +5,556 ps
     - +5,556 ps
   * - cells added, moved, resized (against the frozen layout)
     - 
     - 0, 14, 0
     - 82, 14, 0
   * - nets routed again (against the frozen layout)
     - 
     - 1,228
     - 1,393
   * - DRC (sign-off deck, sample windows), router markers
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off counts 14 cells moved in the first round: the 13 buffers and one cell that the
repair step moved although it found no path to mend.

.. image:: ../doc/images/ir/ldpc_window_eco_VDD.png
   :width: 550

.. image:: ../doc/images/ir/ldpc_window_eco_VSS.png
   :width: 550

The maps are those of the first round's run, drawn by ``scripts/ir_maps --run
ldpc_window=build/ir_eco/window_clock_spread``. The second round's drop is the same to the
microvolt at both worst spots.

The worst drop of both rails now lies in the lane array, at cells that no ECO here moves
(``rebuffer485`` and ``rebuffer3822``). Setup at the slow corner lost 11.3 ps, from the
rerouted nets of the strap ECO (5.9 ps in its first version alone) and the moved roots.

Not checked
~~~~~~~~~~~

LVS, antennas, clock slew and the electrical checks were not run, nor the partition's
views or the top's flat timing with the moved clock buffers. The skew across the
hierarchy was not measured again. DRC ran on sign-off's sample of the die's windows only.
