Runs
====

Each row is a run that reached a stage and decided something. Slacks are at the
slow corner unless marked, hold at the fast corner after the clock tree; "ideal"
means before the clock tree. A record of the run stands beside this file where
the last column names one.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement, RTL of 86a7037
     - ldpc_window
     - global placement
     - +34.0 (ideal)
     - 0
     - -8.8 (ideal)
     - -
     - -
     - 8,565 (56%)
     - ``window-backend.rst``
   * - first routing
     - ldpc_window
     - detailed route
     - +28.7
     - 0
     - +6.7
     - 7 edges over a 25% reserve
     - 1,126 router markers
     - 8,959
     - ``window-backend.rst``
   * - final, whole sign-off
     - ldpc_window
     - sign-off
     - +50.8
     - 0
     - +1.47
     - 0
     - 0 router markers; DRC pass
     - 8,959 (57.97%)
     - ``window-backend.rst``
   * - first placement, stand-in partition view
     - ldpc_slice
     - global placement
     - -162
     - -504
     - -18.9 (ideal)
     - -
     - -
     - 1,681 of cells
     - ``slice-early-ir.rst``
   * - placement with scan
     - ldpc_slice
     - global placement
     - -176
     - -519
     - -4.9 (ideal)
     - -
     - -
     - 70,348 (die rows)
     - -
   * - first whole sign-off
     - ldpc_slice
     - sign-off
     - -1.4
     - -1.4
     - +9.6
     - 0
     - 0 router markers; DRC and LVS pass
     - 132,693 (die)
     - ``slice-signoff.rst``
   * - second whole sign-off, after the crossings, gatesim and scan-budget fixes
     - ldpc_slice
     - sign-off
     - +31.7
     - 0
     - +12.3
     - 0
     - 0 router markers; DRC and LVS pass; IR 2.76% (fail)
     - 132,693 (die)
     - ``slice-signoff.rst``
   * - whole sign-off again, rebuilt from an empty build folder
     - ldpc_window
     - sign-off
     - +50.8
     - 0
     - +1.47
     - 0
     - 0 router markers; DRC pass
     - 8,959 (57.97%)
     - ``signoff-ldpc_window.txt``
   * - channels under soft blockages with rows and taps
     - ldpc_slice
     - sign-off ``--only electrical,slack``
     - +120.3
     - 0
     - +8.5
     - 0
     - -
     - 132,693 (die)
     - -
   * - flat timing with the first views
     - both
     - flat timing
     - -15.4
     - -57.6
     - -2.6
     - -
     - -
     - -
     - ``slice-flat-timing.rst``
   * - grid experiments A, B, E, F and G
     - ldpc_slice
     - sign-off ``--only power,ir``
     - -
     - -
     - -
     - 0
     - -
     - 132,693 (die)
     - ``slice-ir-grid.rst``
   * - third whole sign-off: views from the read-back SPEF, grid G, ``--record``
     - ldpc_slice
     - sign-off, SIGNOFF PASS
     - +71.5
     - 0
     - +10.7
     - 0
     - 0 router markers; DRC and LVS pass; IR 1.55% and 1.47%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - partition straps ECO, first version, on the layout before the code-rate change
     - ldpc_window
     - sign-off ``--only`` 7 checks
     - +44.9
     - 0
     - +1.24
     - 0
     - DRC pass (sampled windows)
     - 16,843 (die)
     - ``eco-trials.rst``
   * - partition clock-spread ECO, round 1, same layout
     - ldpc_window
     - sign-off ``--only`` 9 checks
     - +39.5
     - 0
     - -6.06
     - 0
     - DRC pass (sampled windows)
     - 16,843 (die)
     - ``eco-trials.rst``
   * - partition clock-spread ECO, round 2 (one buffer a scan input), same layout
     - ldpc_window
     - sign-off ``--only`` 9 checks
     - +39.5
     - 0
     - +1.04
     - 0
     - DRC pass (sampled windows)
     - 16,843 (die)
     - ``eco-trials.rst``
   * - top straps ECO, same layouts
     - ldpc_slice
     - sign-off ``--only`` power, IR, timing
     - +71.5
     - 0
     - +10.7
     - 0
     - not run; the hot spot missed its target
     - 132,693 (die)
     - ``eco-slice-straps.rst``
   * - code-rate change: partition, layout of 1e70269, ``--only slack``
     - ldpc_window
     - sign-off ``--only slack``
     - +62.0
     - 0
     - +1.52
     - 0
     - -
     - 16,843 (die)
     - ``code-rate-closure.rst``
   * - code-rate change: partition, first whole run (``record`` against the frozen row)
     - ldpc_window
     - sign-off, SIGNOFF FAIL on ``record`` only
     - +62.0
     - 0
     - +1.52
     - 0
     - 0 router markers; DRC pass
     - 16,843 (die)
     - ``code-rate-closure.rst``
   * - code-rate change: top on the new partition's views, layout checks
     - ldpc_slice
     - sign-off, 20 checks, ``goals`` without the bench
     - +74.6
     - 0
     - +12.6
     - 0
     - DRC, LVS and IR pass
     - 132,693 (die)
     - ``code-rate-closure.rst``
   * - partition ECOs (straps, clock spread) on the new frozen layout, trial
     - ldpc_window
     - sign-off ``--only`` 8 checks
     - +52.6
     - 0
     - -16.7
     - 0
     - not run
     - 16,843 (die)
     - ``eco-new-layout.rst``
   * - ``make signoff`` with ``--record`` on a clean clone of 589410d
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +62.0
     - 0
     - +1.52
     - 0
     - 0 router markers; DRC and LVS pass; IR 0.44% and 0.49%
     - 16,843 (die)
     - ``signoff-ldpc_window.txt``
   * - ``make signoff`` with ``--record`` on a clean clone of 589410d
     - ldpc_slice
     - sign-off, SIGNOFF PASS
     - +74.6
     - 0
     - +12.6
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - released clock-spread ECO, first round alone (no repair), sign-off ``--only parasitics,slack``
     - ldpc_window
     - sign-off, SIGNOFF FAIL on hold
     - +51.1
     - 0
     - -13.5, 495 ends
     - 0
     - not run
     - 16,843 (die)
     - ``eco-clock-spread.rst``
   * - first clean ``make signoff`` of fd66891, ``--record --release``
     - both
     - layouts and ECOs; stopped at the top's views stamp
     - -
     - -
     - -
     - -
     - -
     - -
     - this file
   * - clean ``make signoff`` of c9873a8, first call with ``--record --release``
     - both
     - layouts, ECOs and views; every ``signoff run`` refused the flags together
     - -
     - -
     - -
     - -
     - -
     - -
     - this file
   * - release 1.0: ``make signoff`` with ``--record`` on a clean clone of c9873a8, frozen layout
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +62.0
     - 0
     - +1.52
     - 0
     - DRC and LVS pass; IR 0.44% and 0.49%
     - 16,843 (die)
     - ``signoff-ldpc_window.txt``
   * - release 1.0, strap ECO
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +1.04
     - 0
     - DRC and LVS pass; IR 0.42% and 0.39%
     - 16,843 (die)
     - ``eco-straps.rst``
   * - release 1.0, clock-spread ECO and hold round (final partition)
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +1.86
     - 0
     - DRC and LVS pass; IR 0.42% and 0.39%
     - 16,843 (die)
     - ``eco-clock-spread.rst``
   * - release 1.0, top on the final partition's views
     - ldpc_slice
     - sign-off, SIGNOFF PASS
     - +61.5
     - 0
     - +13.1
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - root spread, roots beside the trunk's ``clkbuf_1_0_0`` (development build), sign-off ``--only ir``
     - ldpc_window
     - sign-off, SIGNOFF PARTIAL
     - -
     - -
     - -
     - -
     - IR 0.441% and 0.413% at the moved root
     - 16,843 (die)
     - ``eco-root-spread.rst``
   * - root spread, cheapest pair of root and stack (development build), sign-off ``--only ir,slack``
     - ldpc_window
     - sign-off, SIGNOFF FAIL on hold
     - +49.8
     - 0
     - -3.9, 25 ends
     - 0
     - IR 0.348% and 0.381%; root cluster 0.264% on VSS
     - 16,843 (die)
     - ``eco-root-spread.rst``
   * - root spread with the rail rule and its hold round (development build), sign-off ``--only ir,slack``
     - ldpc_window
     - sign-off, SIGNOFF PARTIAL
     - +57.2
     - 0
     - +0.53
     - 0
     - IR 0.348% and 0.381%; root cluster 0.249% and 0.232%
     - 16,843 (die)
     - ``eco-root-spread.rst``
   * - ``make signoff`` with ``--record`` on a clean clone of 700783d, partition's final ECO
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +57.2
     - 0
     - +0.53
     - 0
     - DRC and LVS pass; IR 0.348% and 0.381%
     - 16,843 (die)
     - ``eco-root-spread.rst``
   * - the same build, top rebuilt on the new views, before its clock ECO
     - ldpc_slice
     - sign-off stopped by hand, after ``slack`` had passed, once a later make call with another thread count had rebuilt the layouts under it; skew across the hierarchy 121.8 ps on the run's parasitics
     - -
     - -
     - -
     - -
     - -
     - 132,693 (die)
     - ``eco-slice-clock.rst``
   * - top clock ECO, first versions on a copy of the rebuilt top (ECO session's own timing)
     - ldpc_slice
     - ECO stage
     - +41.9
     - 0
     - +13.5
     - -
     - 0 router markers; spread with the partitions 96.4 and 83.6 ps
     - 132,693 (die)
     - ``eco-slice-clock.rst``
   * - release 1.1, first pass: ``make signoff`` with ``--record`` on a clean clone of 42b814c, frozen partition
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +62.0
     - 0
     - +1.52
     - 0
     - DRC and LVS pass; IR 0.44% and 0.49%
     - 16,843 (die)
     - ``signoff-ldpc_window.txt``
   * - release 1.1 first pass on 42b814c, strap ECO
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +1.04
     - 0
     - DRC and LVS pass; IR 0.42% and 0.39%
     - 16,843 (die)
     - ``signoff-ldpc_window.eco_straps.txt``
   * - release 1.1 first pass on 42b814c, rail feeds, root spread and root hold (final partition)
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +57.2
     - 0
     - +0.53
     - 0
     - DRC and LVS pass; IR 0.35% and 0.38%
     - 16,843 (die)
     - ``eco-root-spread.rst``
   * - release 1.1 first pass on 42b814c, top rebuilt on the final partition's views
     - ldpc_slice
     - sign-off, SIGNOFF PASS; skew across the hierarchy 121.8 ps
     - +53.9
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - release 1.1 first pass on 42b814c, top clock ECO (final top)
     - ldpc_slice
     - sign-off, SIGNOFF PASS; skew 55.8 ps, flat timing +56.6 and +0.5 ps
     - +65.5
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``eco-slice-clock.rst``
   * - release 1.1: ``make signoff`` with ``--record`` on a clean clone of c1b5abc, frozen partition
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +62.0
     - 0
     - +1.52
     - 0
     - DRC and LVS pass; IR 0.44% and 0.49%
     - 16,843 (die)
     - ``signoff-ldpc_window.txt``
   * - release 1.1 on c1b5abc, strap ECO
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +1.04
     - 0
     - DRC and LVS pass; IR 0.42% and 0.39%
     - 16,843 (die)
     - ``signoff-ldpc_window.eco_straps.txt``
   * - release 1.1 on c1b5abc, final partition
     - ldpc_window
     - sign-off, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +57.2
     - 0
     - +0.53
     - 0
     - DRC and LVS pass; IR 0.35% and 0.38%
     - 16,843 (die)
     - ``signoff-ldpc_window.eco_root_spread.txt``
   * - release 1.1 on c1b5abc, top on the final partition's views
     - ldpc_slice
     - sign-off, SIGNOFF PASS
     - +53.9
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - release 1.1 on c1b5abc, top clock ECO (final top)
     - ldpc_slice
     - sign-off, SIGNOFF PASS; skew 55.8 ps, flat timing +56.6 and +0.5 ps; ``--release`` SIGNOFF PASS
     - +65.5
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.eco_clock_balance.txt``
   * - release 1.2: ``make signoff`` with ``--record`` on a clean clone of f18473c, frozen partition
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +62.0
     - 0
     - +1.52
     - 0
     - DRC and LVS pass; IR 0.44% and 0.49%
     - 16,843 (die)
     - ``signoff-ldpc_window.txt``
   * - release 1.2 on f18473c, strap ECO
     - ldpc_window
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +1.04
     - 0
     - DRC and LVS pass; IR 0.42% and 0.39%
     - 16,843 (die)
     - ``signoff-ldpc_window.eco_straps.txt``
   * - release 1.2 on f18473c, final partition
     - ldpc_window
     - sign-off, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +57.2
     - 0
     - +0.53
     - 0
     - DRC and LVS pass; IR 0.35% and 0.38%
     - 16,843 (die)
     - ``signoff-ldpc_window.eco_root_spread.txt``
   * - release 1.2 on f18473c, top on the final partition's views
     - ldpc_slice
     - sign-off, SIGNOFF PASS
     - +53.9
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - release 1.2 on f18473c, top clock ECO (final top)
     - ldpc_slice
     - sign-off, SIGNOFF PASS; skew 55.8 ps, flat timing +56.6 and +0.5 ps; ``--release`` SIGNOFF PASS
     - +65.5
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.eco_clock_balance.txt``
   * - 1.2 GHz grade, development build: first partition layout at 833 ps
     - ldpc_window_1200
     - sign-off, SIGNOFF FAIL on ``ir`` and ``electrical``
     - +30.7
     - 0
     - +3.5
     - 0
     - DRC and LVS pass; IR 0.93% and 0.63%; 33 slew misses
     - 16,843 (die)
     - ``grade-1200-closure.rst``, ``grade-1200-partition-ir.rst``
   * - 1.2 GHz grade, development build: partition ECO, first version
     - ldpc_window_1200
     - ECO stopped by its own marker check
     - -
     - -
     - -
     - -
     - 66 router markers of the ECO
     - -
     - ``grade-1200-partition-ir.rst``
   * - 1.2 GHz grade, development build: top on the ECO's views, without ``drc`` and the bench
     - ldpc_slice_1200
     - sign-off of 22 groups, all passed but ``levels`` and ``goals``, which wanted the bench and the partition's record; skew 81.4 ps
     - +13.6
     - 0
     - +8.9
     - 0
     - LVS pass; IR 1.77% and 1.68%
     - 132,693 (die)
     - ``grade-1200-top.rst``
   * - release 1.3: ``make GRADE=1200 signoff`` with ``--record`` on a clean clone of 2be5ca7, frozen grade partition
     - ldpc_window_1200
     - sign-off, SIGNOFF FAIL on ``ir`` and ``electrical``, now listed open
     - +30.7
     - 0
     - +3.5
     - 0
     - DRC and LVS pass; IR 0.93% and 0.63%
     - 16,843 (die)
     - ``signoff-ldpc_window_1200.txt``
   * - release 1.3 on 2be5ca7, grade partition ECO (final partition)
     - ldpc_window_1200
     - sign-off, SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +30.7
     - 0
     - +3.5
     - 0
     - DRC and LVS pass; IR 0.54% and 0.55%
     - 16,843 (die)
     - ``signoff-ldpc_window_1200.eco_spot_straps.txt``
   * - release 1.3 on 2be5ca7, grade top (final top)
     - ldpc_slice_1200
     - sign-off, SIGNOFF PASS; skew 81.4 ps, flat timing +14.7 and +3.5 ps; ``--release`` SIGNOFF PASS
     - +13.6
     - 0
     - +8.9
     - 0
     - DRC and LVS pass; IR 1.77% and 1.68%
     - 132,693 (die)
     - ``signoff-ldpc_slice_1200.txt``
   * - release 1.4, development build of 7914f24: base partition, three configurations (unchanged layouts, mended top RTL and new bench)
     - ldpc_window
     - sign-off, SIGNOFF PASS at each
     - +57.2 (final)
     - 0
     - +0.5 (final)
     - 0
     - DRC and LVS pass; IR 0.35% and 0.38% (final)
     - 16,843 (die)
     - ``signoff-ldpc_window*.txt``
   * - release 1.4 on 7914f24, base top laid out again from the mended RTL
     - ldpc_slice
     - sign-off, SIGNOFF PASS
     - +52.9
     - 0
     - +12.9
     - 0
     - one router marker (M5 spacing at ``od_valid[2]``, as before); DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``
   * - release 1.4 on 7914f24, base top clock ECO (final top); its run in ``make signoff`` was stopped for lack of memory and run again alone
     - ldpc_slice
     - sign-off, SIGNOFF PASS; skew 64.2 ps (goal missed), flat timing +52.7 and +0.5 ps
     - +52.9
     - 0
     - +12.9
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.eco_clock_balance.txt``, ``top-mends.rst``
   * - release 1.4 on 7914f24, grade partition, frozen and ECO (unchanged layouts)
     - ldpc_window_1200
     - frozen SIGNOFF OPEN (``ir``, ``electrical`` pending); ECO SIGNOFF PASS
     - +30.7 (ECO)
     - 0
     - +3.5 (ECO)
     - 0
     - DRC and LVS pass; IR 0.54% and 0.55% (ECO)
     - 16,843 (die)
     - ``signoff-ldpc_window_1200*.txt``
   * - release 1.4 on 7914f24, grade top laid out again from the mended RTL (final top)
     - ldpc_slice_1200
     - sign-off, SIGNOFF PASS; skew 47.0 ps, flat timing +30.4 and +3.5 ps
     - +38.3
     - 0
     - +11.1
     - 0
     - one router marker (M5 spacing at ``od_valid[2]``, as before); DRC and LVS pass; IR 1.77% and 1.68%
     - 132,693 (die)
     - ``signoff-ldpc_slice_1200.txt``, ``top-mends.rst``
   * - release 1.5, ``make signoff-grades`` on a clean clone of 44bdbca: base partition, three configurations (unchanged layouts)
     - ldpc_window
     - sign-off, SIGNOFF PASS at each
     - +57.2 (final)
     - 0
     - +0.5 (final)
     - 0
     - DRC and LVS pass; IR 0.35% and 0.38% (final)
     - 16,843 (die)
     - -
   * - release 1.5 on 44bdbca, base top laid out again from the mended RTL, frozen and clock ECO
     - ldpc_slice
     - sign-off, SIGNOFF FAIL at both on ``clocks`` (port skew 49.7 ps against 47.05 ps); skew 77.2 ps
     - +59.7
     - 0
     - +12.2
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``eco-port-skew.rst``
   * - release 1.5 on 44bdbca, grade partition and top, built without SLVT by ``make signoff-grades``
     - ldpc_slice_1200
     - sign-off, top SIGNOFF FAIL on ``slack`` (setup -20.2 ps, 16 endpoints from ``u_window_xq/out_valid``)
     - -20.2
     - -159.9
     - -
     - 0
     - -
     - 132,693 (die)
     - -
   * - release 1.5: ``make signoff`` with ``--record`` on a clean clone of da88c7e, base partition, three configurations (unchanged layouts)
     - ldpc_window
     - sign-off, SIGNOFF PASS at each
     - +57.2 (final)
     - 0
     - +0.5 (final)
     - 0
     - DRC and LVS pass; IR 0.35% and 0.38% (final)
     - 16,843 (die)
     - ``signoff-ldpc_window*.txt``
   * - release 1.5 on da88c7e, base top laid out again from the mended RTL (frozen)
     - ldpc_slice
     - sign-off, SIGNOFF OPEN (``clocks`` pending, port skew 49.7 ps)
     - +59.7
     - 0
     - +12.2
     - 0
     - one router marker (M5 spacing at ``od_valid[2]``, as before); DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.txt``, ``eco-port-skew.rst``
   * - release 1.5 on da88c7e, base top clock ECO with the port-register step (final top)
     - ldpc_slice
     - sign-off, SIGNOFF PASS; port skew 31.5 ps, skew 56.3 ps (goal met), flat timing +56.8 and +0.5 ps
     - +59.7
     - 0
     - +12.2
     - 0
     - DRC and LVS pass; IR 1.54% and 1.46%
     - 132,693 (die)
     - ``signoff-ldpc_slice.eco_clock_balance.txt``, ``eco-port-skew.rst``, ``full-buffer-cut.rst``
   * - release 1.5: ``make GRADE=1200 signoff`` with ``--record`` on a clean clone of 0d67e0f, grade partition, frozen and ECO
     - ldpc_window_1200
     - frozen SIGNOFF OPEN (``ir``, ``electrical`` pending); ECO SIGNOFF PASS, 8 straps where release 1.4's build placed 7
     - +30.7 (ECO)
     - 0
     - +3.5 (ECO)
     - 0
     - DRC and LVS pass; IR 0.54% and 0.55% (ECO)
     - 16,843 (die)
     - ``signoff-ldpc_window_1200*.txt``
   * - release 1.5 on 0d67e0f, grade top laid out again from the mended RTL (final top)
     - ldpc_slice_1200
     - sign-off, SIGNOFF PASS; port skew 38.0 ps, skew 90.9 ps (goal missed), flat timing +11.5 and +3.4 ps
     - +7.7
     - 0
     - +11.1
     - 0
     - one router marker (M5 spacing at ``od_valid[2]``, as before); DRC and LVS pass; IR 1.77% and 1.68%
     - 132,693 (die)
     - ``signoff-ldpc_slice_1200.txt``, ``grade-1200-latency.rst``

The release runs of release 1.5 are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean clone of da88c7e (base, exit 0 after 5,247 s) and ``make GRADE=1200 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of 0d67e0f (grade, exit 2 after 3,669 s on the skew
goal alone), each with an empty build folder and HOME set to a new folder, the grade's started
as the base's top runs ended. The first try, ``make signoff-grades`` on a clean clone of
44bdbca, showed the port skew of the base top (``eco-port-skew.rst``) and built the grade
without SLVT, because the base's call exported its VT list into the grade's call. Its grade
top missed setup by 20.2 ps, and its figures are not kept. 0d67e0f drops that variable before
the grade's call. CI passed 15 of 15 steps on a clean clone of ddad67c in 676 s. No
``--release`` run was made in release 1.5.

The release runs of release 1.4 are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and
``make GRADE=1200 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the development build of
7914f24, whose every stage was made from an empty build folder in that release's session,
the grade's run started 49 minutes after the base's. With both runs side by side, memory ran
out and the kernel stopped the base top's final configuration,
``ldpc_slice.eco_clock_balance``, in mid-run. That configuration was run again on its own
with ``--record`` on the same build (SIGNOFF PASS, 30 checks), and the base's
``slvt-share``, ``ir-maps``, ``virus-duty``, ``hierarchy-skew`` and ``flat-timing``, which
read its files, were run again after it. The base run took 4,956 s and ended with exit 2 (the
scripts that lacked that run's files, and the skew goal); the grade's took 4,040 s and ended
with exit 0. No ``--release`` run and no clean-clone run was made in release 1.4.

The release run of the 1.2 GHz grade is ``make GRADE=1200 signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of 2be5ca7 with an empty build folder and HOME set
to a new folder. It built both levels of the grade, the partition's ECO (with its own
sign-off run of ``ir`` and ``parasitics`` on the frozen layout) and the hand-off views, ran
the grade's three configurations and the project's scripts, and ended with exit 2 after
6,403 s: the frozen partition failed ``ir`` and ``electrical``, as its ECO expects, and
``make hierarchy-skew`` failed on the 60 ps goal at 81.4 ps. Every other script passed. The
``--release`` runs followed on that build, each with its own ``--out``: SIGNOFF PASS for
``ldpc_window_1200.eco_spot_straps`` (30 checks, 2,169 s at ``-j 4``, beside the top's whole run) and
SIGNOFF PASS for ``ldpc_slice_1200`` (30 checks, ``drc`` included, 3,400 s at ``-j 6``, started as the top's whole run ended), in ``signoff-release-1200.txt``. The base grade was
not run again in release 1.3 (see the README). CI passed 15 of 15 steps on a clean clone of
2be5ca7 in 1,190 s, beside that release run.

The first clean ``make signoff`` of the released ECOs, on fd66891, built both levels and the
ECOs and then stopped, because the top's views stamp still named the partition's old views
folder, which only an older build held. c9873a8 fixes the path. The last whole pass is that
of release 1.0: ``make signoff`` with ``SIGNOFF_FLAGS=--record``
on a clean clone of c9873a8 with an empty build folder. Its first call had both ``--record``
and ``--release``, which sign-off refuses together, so it built every layout, the ECOs and
the views and then stopped at the first ``signoff run``. The second call, with ``--record``
alone, found every layout up to date, ran the four whole sign-off runs (SIGNOFF PASS at
each) and the project's scripts (all passed). ``signoff run --release`` of
``ldpc_window``, ``ldpc_window.eco_clock_spread`` and ``ldpc_slice`` on that build, each
with its own ``--out``, then gave SIGNOFF PASS. The console excerpts are in
``signoff-*.txt``.

The first whole pass of release 1.1 was ``make signoff`` with ``SIGNOFF_FLAGS=--record``
on a clean clone of 42b814c with an empty build folder, which ran the five sign-off
configurations (SIGNOFF PASS at each) and the project's scripts. Every script passed but
``virus_duty``, which failed on the top ECO's delay buffers (``cannot be given a unit``);
cf843af adds them to its clock tree row, and ``make virus-duty`` then passed on the same
build. ``signoff run --release`` of the partition's final configuration passed on that
build. The top's had passed 27 checks, ``mutants`` included, and its ``drc`` had not
finished when that session ended.

The whole pass of release 1.1 as released was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of c1b5abc with an empty build folder and HOME
set to a new folder. It built every layout and ECO, ran the five sign-off configurations
(SIGNOFF PASS at each, every figure the same as on 42b814c) and the project's scripts (all
passed, ``virus_duty`` included), and ended with exit 0 after 7,869 s. ``signoff run
--release`` of the final configuration of each level followed on that build, each with its
own ``--out``: SIGNOFF PASS for ``ldpc_window.eco_root_spread-root_hold`` (30 checks,
2,042 s at ``-j 5``, beside the top's whole runs) and for ``ldpc_slice.eco_clock_balance``
(31 checks, ``drc`` included, 3,611 s at ``-j 9``), in ``signoff-release.txt`` as of commit 14272ba. ``make
ir-spread-slice THREADS=8`` on the same build gave the top's spread estimate
(``ir-hotspots.rst``). An earlier clean clone of
700783d, before the top's clock ECO existed, showed the top's skew of 121.8 ps, and its
top run was stopped once a make call with another thread count had rebuilt its layouts.

The last whole pass is that of release 1.2: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of f18473c with an empty build folder and HOME set
to a new folder. It built every layout and ECO, ran the five sign-off configurations
(SIGNOFF PASS at each) and the project's scripts (all passed), and ended with exit 0 after
8,958 s. Release 1.2 changes only the testbench, the model, the cases and documents, and
every figure of the five reports equals that of the release 1.1 run on c1b5abc except the
bench's: mutants caught, coverage and RTL simulation time. ``runs/signoff.csv`` came out
unchanged. ``signoff run --release`` of the final configuration of each level followed on
that build, each with its own ``--out``: SIGNOFF PASS for
``ldpc_window.eco_root_spread-root_hold`` (30 checks, 2,955 s at ``-j 5``, beside the top's
whole runs) and for ``ldpc_slice.eco_clock_balance`` (31 checks, ``drc`` included, 3,683 s
at ``-j 8``, started beside the top's ``drc`` of the whole runs), in
``signoff-release.txt``. CI passed 11 of 11 steps on a clean clone of f18473c in 832 s,
beside the layout stages of that run.

Other runs that decided something: ``decoder-threshold.rst`` (the message rule and
the accepted error rate, before and after the code-rate change), ``mutants.rst`` (the
cases that mutants showed weak, and the cases and proofs for the survivors of release 1.1),
``lane-stop-corner.rst`` (the frame end of a lane that stops near a position start),
``frame-length.rst`` (FRAME.length loads during traffic), ``grade-1200-closure.rst``,
``grade-1200-partition-ir.rst`` and ``grade-1200-top.rst`` (the 1.2 GHz grade), ``virus-duty.rst`` (the duty of each unit and register file
under the power virus), ``eco-trials.rst`` (the ECOs' first versions), ``ir-hotspots.rst`` (the IR hot spots of both levels and
an estimate of the top's drop with the partitions' current spread over their area).
