Partition ECO: clock buffers spread apart
=========================================

Release 1.1 replaces this ECO and its hold round with the stages of
``runs/eco-root-spread.rst``. The scripts and make targets named here are those of release
1.0, commit 3fe8e43.

This ECO is the second of the partition's two and starts from the strap ECO's layout
(``runs/eco-straps.rst``). Its figures come from the release run named in the README, and
the same figures came from a whole run on the development build with the scripts of
fd66891 (SIGNOFF FAIL there on ``record`` alone, since ``runs/signoff.csv`` had
no row for the configuration yet).

Cause
-----

Every gated bank holds a row of check states across all 64 lanes, so the root buffers of
the ten gated trees all want the same point, and the clock stage stood each of them over a
strap's via stack. In the frozen layout 15 clock buffers of total drive 218 stand within
7 um of (92.7, 63.6) um, on the M5 pair at 92.6 um, and they set the worst drop of both
rails (0.440% on VDD, 0.485% on VSS). The strap ECO added straps beside them, which took
the spot to 0.340% and 0.387%, but it stayed the worst VSS spot of the partition.

Change
------

The ECO runs in two rounds, each a make stage on a copy of the last database:

#. ``eco/ldpc_window/clock_spread.tcl`` (``make eco-window-clock-spread``) finds the root
   buffers by query (the clock buffers driven by a clock gate) and takes every clock buffer
   within 7 um of their middle. Strongest first, each gets the nearest rail-to-M5 via stack
   within 11 um that no other buffer of the cluster holds within 5 um across or half an M6
   pitch along the strap. The buffers are legalised with every other cell locked and their
   25 nets are routed again. There is no repair in this round, since the flow's own
   extraction misreads hold between the check-state banks by up to 10 ps.
#. ``eco/ldpc_window/clock_hold.tcl`` (``make eco-window-clock-hold``) reads sign-off's
   parasitics of the first round's layout, which ``make`` takes from a run of
   ``signoff/ldpc_window.eco_clock_spread.toml -D round=clock_spread --only parasitics``.
   Each end with less than 2 ps of hold at either corner gets one BUFx2 at its pin, and the
   timing is updated and the ends searched again, for up to three rounds. The script fails
   if an end is still short or setup at the slow corner goes negative. The new buffers are
   legalised with every other cell locked and their nets routed again.

The first round moved the 15 buffers by up to 9 um, onto the stacks of the pair at
92.6 um, of the strap ECO's straps at 87.2 and 98.0 um, and rows up to 10 um away:

.. code-block:: text

   eco: 15 clock buffers of total drive 218 within 7.0 um of 92.69 63.64 um
   eco:   clkbuf_0__10227_ now at 97.956 62.775 um
   eco:   clkbuf_0__10226_ now at 87.318 63.585 um
   eco:   clkbuf_leaf_2_clk_core now at 92.178 54.675 um
   eco: 15 clock buffers moved
   eco: 25 nets routed again

On sign-off's parasitics of that layout, 495 ends missed hold at the fast corner, by up to
13.5 ps, between lanes and between check-state banks, because the trunk buffers of the
cluster moved with the roots:

.. code-block:: text

   fail hold/func/FF: -0.01349 ns (at least 0), lane[18].u_lane.own_sign$_DFF_P_/QN to
     lane[46].u_lane.c2v[1][2]$_DFF_P_/SI; 495 of 20290 endpoints miss, by 1.565 ns in all

The hold round found 808 ends under its 2 ps margin in the first pass and 10 in the
second, added 818 BUFx2 and routed 1,629 nets again with no router marker:

.. code-block:: text

   eco hold start: fast setup WNS 295.3 TNS 0.0, hold WNS -13.6 TNS -1575.4 ps
   eco: round 1, 808 ends under 2.0 ps of hold
   eco: round 2, 10 ends under 2.0 ps of hold
   eco: round 3, 0 ends under 2.0 ps of hold
   eco: 818 hold buffers added

Sign-off's configuration ``signoff/ldpc_window.eco_clock_spread.toml`` starts from the
frozen ``final.def``, keeps the logic, pins, pin order and outline, and holds M7 to M9 and
V6 to V8. Its target is a goal of 0.43% on ``ir_drop_pct``: with the cluster spread, the
worst spot of either rail lies elsewhere in the lane array or at (101, 15) um.

Result
------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   drop/VDD  0.4219 % (at most 0.6), 2.66 mV at rebuffer1919 (100.872, 15.39)
   drop/VSS  0.38556 % (at most 0.6), 2.43 mV at u_control.inverse_select[11]$_SDFF_PP0_ (41.769, 68.04)
   ir_drop_pct 0.4219 (at most 0.43)

.. list-table:: Partition before and after the clock-spread ECO
   :header-rows: 1

   * - figure
     - frozen layout
     - after the strap ECO
     - after both ECOs
   * - worst drop, VDD
     - 0.440% at (89.7, 64.0)
     - 0.422% at (100.9, 15.4)
     - 0.422% at (100.9, 15.4)
   * - worst drop, VSS
     - 0.485% at (92.8, 64.3)
     - 0.387% at (92.8, 64.3)
     - 0.386% at (41.7, 68.0)
   * - at the root buffers, VDD and VSS
     - 0.440%, 0.485%
     - 0.340%, 0.387%
     - 0.243%, 0.258%
   * - setup, func and shift, SS
     - +62.0 ps
     - +51.1 ps
     - +51.1 ps
   * - hold, func and shift, FF
     - +1.52 ps
     - +1.04 ps
     - +1.86 ps
   * - cells moved and added
     - -
     - 0 and 0
     - 15 and 818
   * - power at the virus run
     - 41.8 mW
     - 41.8 mW
     - 41.9 mW
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0

.. image:: ../doc/images/ir/eco/ldpc_window_straps_VSS.png
   :width: 420

.. image:: ../doc/images/ir/eco/ldpc_window_final_VSS.png
   :width: 420

The pictures are drawn by ``scripts/ir_maps`` from the strap ECO's and this ECO's runs of
the release run. The VDD maps are beside them in ``doc/images/ir/eco``.

The 818 hold buffers cost 0.04 mW. Their count is large for 495 failing ends because the
first pass buffers every end within 2 ps of hold, and the margin covers the change that
the new buffers' own wires make. The spot at (101, 15) um, between the channel macros, is
now the partition's worst on VDD, and neither ECO reaches it.

Earlier trials
--------------

The first versions of this ECO moved the buffers by up to 15 um and repaired timing on the
flow's own extraction in the first round. On the frozen layout that repair added 1,397 hold
buffers, and sign-off still found 1,092 ends short of hold by up to 16.7 ps
(``runs/eco-new-layout.rst``). The hold round then mended scan inputs only, and stopped on
its guard. The released version drops the first round's repair and mends every end on
sign-off's parasitics.
