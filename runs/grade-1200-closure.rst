1.2 GHz grade: timing closure at 833 ps
=======================================

The grade was closed in one attempt, with all the fixes that the base grade's paths
and the plan justified put into the first run. Synthesis ran at 833 ps with SLVT
added to LVT and RVT for logic cells only (flip-flops, clock gates and buffers barred
in SLVT), and the layout ran the base grade's floorplan, grid, placement, clock tree,
routing and finish scripts unchanged, with ``make GRADE=1200``. No second or third
attempt was needed, so no miss stands in ``signoff/pending``.

Cause of the gap
----------------

Release 1.2's partition closed at +57.2 ps at 941 ps, so its worst paths needed about
884 ps with uncertainty, and 833 ps needed about 51 ps more on those paths and on every
path near them. The base grade's worst paths are lane paths (check-to-variable
messages into ``v2c_out``), which run through full adders and majority gates of the
min-sum update, and the port paths ``out_mark`` and ``out_dec``. Synthesis at 941 ps
had left them in LVT and RVT, with a worst slack of -61 ps before any repair.

Synthesis at 833 ps, with SLVT free for logic, put 1,397 SLVT cells (3.5%) on the
critical cones and gave -65.5 ps before any repair, on the BIST address path
``u_march.address[0]`` to ``u_march.address[1]``, which the layout repair then closed.
With SLVT also allowed for flip-flops and buffers, the same synthesis gave -131.3 ps
and SLVT buffers and flip-flops (52 BUFx24 and 23 flip-flops), which the grade bars.

Stage by stage
--------------

Slacks of the partition at the slow corner, in ps, from the flow's logs of the
development build and from sign-off. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - base grade, 941 ps (release 1.2 build)
     - 1.2 GHz grade, 833 ps
   * - synthesis, ideal clocks, before repair
     - -61.1
     - -65.5
   * - placement, ideal clocks
     - 0 failing
     - 0 failing, worst +29.3 (``out_mark[44]``), lanes +36.6
   * - clock tree, after repair
     - +20.5, hold +7.3
     - +26.2, hold +7.4
   * - global route, before repair
     - -21.7
     - +1.8
   * - global route, after repair
     - +28.9
     - +19.9
   * - finish, flow's own extraction
     - +129.0
     - +73.9
   * - sign-off, frozen layout
     - +62.0, hold +1.52
     - +30.7, hold +3.5
   * - sign-off, after the ECOs
     - +57.2, hold +0.53
     - +30.7, hold +3.5

The grade's frozen layout then failed only ``electrical`` (33 scan-enable pins over
the 0.32 ns slew limit, worst 0.40 ns) and ``ir`` (0.93% on VDD), which its ECO mends
(``grade-1200-partition-ir.rst``).

Worst paths after closure
-------------------------

Sign-off's five worst setup paths of the partition's ECO layout are all lane paths in
``func`` at SS, and the worst carries one SLVT inverter among LVT adders:

.. code-block:: text

   30.7 lane  lane[54].u_lane.c2v[1][0]  -> lane[54].u_lane.v2c_out[8]
   32.7 lane  lane[54].u_lane.c2v[2][0]  -> lane[54].u_lane.v2c_out[5]
   33.1 lane  lane[54].u_lane.c2v[2][0]  -> lane[54].u_lane.v2c_out[2]
   35.5 lane  lane[17].u_lane.dec_q      -> lane[17].u_lane.v2c_out[1]
   35.6 lane  lane[33].u_lane.c2v[1][0]  -> lane[33].u_lane.v2c_out[8]

The partition's worst output path (``bist_busy``) has +107.9 ps and its worst hold
end (a scan path, QN into SI) +3.5 ps at FF. The top's worst setup path at sign-off
is a partition output, ``u_window_xq/out_valid`` into ``u_gather.ready``, at +13.6 ps,
and flat timing across the hierarchy gives +17.2 ps of setup and +3.5 ps of hold on the
flow's extraction of the top, and +14.7 ps and +3.5 ps in the release run on sign-off's
parasitics.

Threshold mix
-------------

.. list-table:: Final netlists (``make slvt-share GRADE=1200``)
   :header-rows: 1

   * - level
     - cells
     - SLVT
     - LVT
     - RVT
     - SLVT share
     - SLVT leakage
   * - ``ldpc_window``
     - 47,977
     - 1,576
     - 4,945
     - 41,456
     - 3.28%
     - 0.077 mW, 0.16% of 47.94 mW
   * - ``ldpc_slice`` (own cells)
     - 18,928
     - 831
     - 3,002
     - 15,095
     - 4.39%
     - 0.048 mW, 0.02% of 221.2 mW
   * - whole slice
     - 210,836
     - 7,135
     - 22,782
     - 180,919
     - 3.38%
     - 0.35 mW, 0.16% of 221.2 mW

The plan had allowed for up to 10,000 SLVT cells and 1 to 1.5 mW of leakage a
partition. Synthesis at the grade's own period placed far fewer, so the SLVT leakage
adds 0.35 mW to the slice's virus power at SS.

Not done
--------

The worst paths were not sorted by class at placement and global route in a session
of their own. The flow's logs give five endpoints at each stage, and all are lane and
output-port paths, as after sign-off. The figures above come from the development
build. The release run's figures are in the README.
