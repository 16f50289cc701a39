Flat timing and the partition's timing views
============================================

``make flat-timing`` times both levels flat: the top's final netlist with its
extracted parasitics, and the partition's netlist with the parasitics of its
whole sign-off run, read once for each copy. The top alone is timed by the
partition's Liberty views, which ``flow/ldpc_window/views.tcl`` writes one corner
a session.

First misses
------------

After the top's channels were opened to buffers (228b904), the top alone met
setup by 120 ps, but flat timing missed it:

.. code-block:: text

   flat_timing: func slow setup worst -15.450 ps, total -57.593 ps, 6 failing endpoints
   flat_timing: func fast hold worst -2.552 ps, total -22.277 ps, 18 failing endpoints
        -15.4 ps  u_window_xi -> ldpc_slice  u_window_xi/lane[24].u_lane.mark_out$_DFF_P_/QN -> u_gather.burst_mark[24]$_DFF_P_/D
         -2.6 ps  ldpc_slice -> ldpc_slice  u_gather.od_data[9]$_SDFF_PP0_/QN -> od_data[9]

The flat path reached the partition's clock pin at 239.3 ps and its register at
520.3 ps, 281 ps inside the partition. The slow view gave 117 to 189 ps for the
partition's clock tree, so the top had balanced its own tree to a partition that
is clocked about 80 ps earlier than it is.

Cause
-----

The view session extracted the partition and timed the parasitics straight from
the extractor. The same session, reading back the SPEF that it had just written,
gave 197 to 281 ps, and so did the SPEF of the partition's sign-off run, which
flat timing reads. Every stage of the tree and of the output path was slower from
the file, for example ``rebuffer3777`` (INVx1) at 70.7 ps against 13.3 ps,
although the net's total capacitance (6.2 and 6.6 fF) and resistance (1,056 and
1,049 ohm) agreed. The via resistances were the kit's in both sessions.

Fix
---

``views.tcl`` now reads the written SPEF back before ``write_timing_model``
(35dd298). The slow view's clock tree became 208 to 268 ps and the fast view's
111 to 157 ps. The top's flow also keeps 25 ps more hold on the ``od_`` outputs
(ab04ff5), because timed flat the registers' mean clock arrival, from which the
output budgets count, includes the partitions' registers.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - build
     - func setup, slow
     - func hold, fast
     - shift hold, fast
   * - earlier session, first views
     - +31.6
     - -5.0
     - -5.0
   * - channels open, first views
     - -15.4
     - -2.6
     - -2.6
   * - views from the read-back SPEF, od_ hold margin
     - +48.6
     - +1.5
     - +1.5

The last row's hold figure lies inside a partition, as in the partition's own
sign-off run (+1.47 ps at FF). The figures of the signed-off layout are in the
README.

Not understood
--------------

Why the extractor's own annotation times so much faster than its written file
was not found. Until it is, the timing figures of the flow's route and finish
stages, which time the extractor's annotation, can differ from sign-off's, which
is the reference. The partition's flow reported +28.7 ps of setup after routing
and its sign-off +50.8 ps, so the difference does not always have the same sign.
