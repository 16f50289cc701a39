Port skew of the rebuilt base top
=================================

The base top laid out again from the mended RTL of release 1.5 (44bdbca) failed one sign-off
item in both its configurations, the frozen layout ``ldpc_slice`` and its clock ECO
``ldpc_slice.eco_clock_balance``. Every other check of both passed. The run was ``make
signoff-grades THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 44bdbca:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 146 s
           fail port_skew/func/SS/clk_core: 0.049726 ns (at most 0.04705), lane[3].u_framer.port_data[13]$_DFF_P_/CLK at 0.5357, mean 0.4859; 20 of 153 port registers over
   SIGNOFF FAIL ldpc_slice (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off holds every register on a port path within 5% of the period (47.05 ps) of the
registers' mean clock arrival, from which the port budgets count. The 1.2 GHz grade's top,
laid out by the same scripts with its own clock settings, kept its port registers within 15 ps
of the mean (the ECO script's estimate on that layout), so only the base needed a mend.

Cause
-----

The late registers are the framers' port registers of lanes 2 and 3, at the north end of the
west arm, and they are also the top's latest registers (535.5 ps in ``make hierarchy-skew``).
Their branch of the tree, from the top's root, read at the slow corner on the ECO's own
extraction:

.. code-block:: text

   clkbuf_5_0_0_clk_core  BUFx5    out 250.1 ps  2 loads
   clkbuf_6_1_0_clk_core  BUFx4    out 298.6 ps  1 load
   clkbuf_7_1_0_clk_core  BUFx6f   out 324.0 ps  1 load
   clkbuf_8_2_0_clk_core  BUFx3    out 386.7 ps  4 loads, one of them the BUFx24 below
   clkbuf_9_2__f_clk_core BUFx24   out 465.1 ps  24 leaves
   clkbuf_leaf_33_clk_core BUFx10  out 531.2 ps  24 registers

The BUFx3 drives the large input of the BUFx24 in a 62.7 ps stage.

Mend
----

The base top's clock ECO (``eco/ldpc_slice/clock_balance.tcl``) gains a step ahead of its
delay buffers. It finds the port registers by query, as the registers reached from a ``dm_``
input or reaching an ``od_`` output through logic alone. For each one later than 3% of the
period after the mean, it sizes up to BUFx12f the slowest buffer weaker than BUFx12 on its
chain, among those whose registers all lie more than half that after the mean. Here it sized
the BUFx3 alone. The frozen layout keeps its miss, which stands in ``signoff/pending`` as
``ldpc_slice:clocks``.

Two earlier versions of the step were run on the development build, which holds the same
frozen top (its DEF has the same SHA-256 as the clean clone's), and were dropped:

* Moving each late leaf buffer's input one level up its chain put six more loads on one net.
  The port registers came within 30.5 ps, but the top's latest register went to 570.8 ps and
  hold at the fast corner to -21.8 ps.
* Sizing the slowest weak buffer on each late chain also took the BUFx5 that clocks lane 1's
  framer, so the mean moved with the branch and the worst port register stayed 45.1 ps from
  it.

.. list-table:: Base top, slow corner
   :header-rows: 1

   * - figure
     - frozen layout
     - clock ECO before this step (release 1.5 of 44bdbca)
     - clock ECO with this step
   * - worst port register from the mean, ECO estimate
     - 45.9 ps
     - 45.9 ps
     - 32.4 ps
   * - worst port register from the mean, sign-off ``port_skew``
     - 49.7 ps
     - 49.7 ps
     - 31.5 ps (``--only clocks`` on the development build)
   * - top registers with the partitions' latest, ECO estimate
     - 73.0 ps
     - 73.0 ps
     - 50.4 ps
   * - setup and hold, ECO estimate
     - +48.6 and +12.7 ps
     - +48.9 and +12.7 ps
     - +45.4 and +12.7 ps

The whole sign-off of the ECO configuration with this step is in the README's release 1.5
section.
