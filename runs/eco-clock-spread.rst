Partition ECO: clock buffers of the gated trees spread apart
============================================================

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
-----------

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
------------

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
----------------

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
-----------

LVS, antennas, clock slew and the electrical checks were not run, nor the partition's
views or the top's flat timing with the moved clock buffers. The skew across the
hierarchy was not measured again. DRC ran on sign-off's sample of the die's windows only.
