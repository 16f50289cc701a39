Partition ECO: straps and vias
==============================

This ECO is the first of the partition's two. It starts from a copy of the frozen
``final.odb`` and adds supply metal only. Its figures come from the release run named in
the README, and the same figures came from a whole run of the same scripts on the
development build with the scripts of fd66891 (SIGNOFF FAIL there on ``record`` alone, since
``runs/signoff.csv`` had no row for the configuration yet).

Cause
-----

In the frozen layout's whole run the worst drop of both rails lay in the lane array, at
the root buffers of the ten gated clock trees (``runs/ir-hotspots.rst``):

.. code-block:: text

   drop/VDD  0.44048 % (at most 0.6), 2.77 mV at lane[21].u_lane.c2v[2][0]$_DFF_P_ (89.667, 63.99)
   drop/VSS  0.48524 % (at most 0.6), 3.06 mV at clkbuf_0__10231_ (92.772, 64.26)

Fifteen clock buffers of total drive 218 stand over the via stacks of the M5 pair at
92.6 um, between 58 and 69 um, so their current goes up two stacks of V2 to V4 cuts.
Every M5 strap stays at 10.8 um, twice the platform's pitch, so that the 576-bit shifter
buses keep about 97% of the M5 tracks, and no other strap is within 10 um of the cluster.
The rows above the macros' halos, the worst spot of the layout before the code-rate
change, are fed from the M6 pair above alone because the core's M5 straps stop at the
first rail above each halo.

Change
------

``eco/ldpc_window/straps.tcl`` (``make eco-window-straps``) finds both places by query and
adds metal on M5 and below:

* each core strap that stops above a halo is carried down over the macro to the M6 strap
  below, where the other rail's macro straps leave room, and a strap of the same rail is
  added half a pitch to either side, over the next two M6 periods (10 carried down, 17
  added);
* each rail gets a strap half a pitch to either side of the pair under the root buffers,
  from the M6 strap below the box (86, 58) to (100, 69) um to the one above it, at 87.1 to
  87.3 um and 97.9 to 98.1 um from 56.5 to 73.4 um (4 straps);
* every new strap gets the grid's own via stack on each rail of its net that it crosses and
  a V5 via on each M6 strap of its net, 386 stacks in all.

The 1,638 signal nets whose wires come within 0.1 um of the new metal are routed again from
fresh guides, and the script fails on any router marker near the new metal or on those
nets. The router left none.

Sign-off's configuration ``signoff/ldpc_window.eco_straps.toml`` starts from the frozen
``final.def`` and keeps the netlist, clock tree, placement, base layers, pins, pin order and
outline. It holds M7 to M9 and V6 to V8. Its target is a goal of 0.44% on ``ir_drop_pct``,
below both rails' spots at the cluster, since the project's own estimate of the drop
(``analyze_power_grid`` on the ECO's database with the frozen run's instance power) put
the next spot, 0.42% on VDD at (101, 15) um, above the cluster after the change. The locked
limits already set ``ir_drop_pct``, and a second value for it under ``[limits]`` is refused,
so the target is a goal.

Result
------

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD  0.4219 % (at most 0.6), 2.66 mV at rebuffer1919 (100.872, 15.39)
   drop/VSS  0.38651 % (at most 0.6), 2.44 mV at clkbuf_0__10231_ (92.772, 64.26)
   ir_drop_pct 0.4219 (at most 0.44)

The drop at the cluster is the worst of each rail's voltage file within the box (86, 58)
to (100, 69) um, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each run.

.. list-table:: Partition before and after the strap ECO
   :header-rows: 1

   * - figure
     - frozen layout
     - after the ECO
   * - worst drop, VDD
     - 0.440% at (89.7, 64.0)
     - 0.422% at (100.9, 15.4)
   * - worst drop, VSS
     - 0.485% at (92.8, 64.3)
     - 0.387% at (92.8, 64.3)
   * - at the root buffers, VDD and VSS
     - 0.440%, 0.485%
     - 0.340%, 0.387%
   * - setup, func and shift, SS
     - +62.0 ps
     - +51.1 ps
   * - hold, func and shift, FF
     - +1.52 ps
     - +1.04 ps
   * - cells added and moved
     - -
     - 0 and 0
   * - signal nets routed again
     - -
     - 1,638
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0

Setup fell by 10.9 ps because some of the rerouted nets detour round the new straps. The
path that sets it is unchanged in kind, between the check-state banks and the lanes, and
keeps 51 ps.

.. image:: ../doc/images/ir/eco/ldpc_window_frozen_VSS.png
   :width: 420

.. image:: ../doc/images/ir/eco/ldpc_window_straps_VSS.png
   :width: 420

The pictures are drawn by ``scripts/ir_maps`` from the frozen layout's and the ECO's runs
of the release run. The VDD maps are beside them in ``doc/images/ir/eco``.

Earlier trials
--------------

Versions of this script ran on the layout before the code-rate change, where the rows above
the halos were the worst spot at 0.508% on VDD, and took it to 0.333%. On the frozen layout
the strap ECO first ran alone with the halo part only, as a trial
(``runs/eco-new-layout.rst``). The straps beside the root buffers were added after it.
