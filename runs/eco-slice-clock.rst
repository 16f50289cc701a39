Top ECO: clock balance between the top and its partitions
==========================================================

The top of release 1.1 is rebuilt by the unchanged flow on the partition's new views. Its
first sign-off run passed, but the skew across the hierarchy came out over the
specification's limit, so release 1.1 adds a clock ECO of the top. The figures below come
from the release run named in the README unless a line names another run.

Cause
-----

``scripts/hierarchy_skew`` on the first sign-off run of the rebuilt top (its netlist and
parasitics given with ``--netlist`` and ``--spef`` while the run went on), with the final
partition's sign-off files:

.. code-block:: text

   slow corner, latency midway between early and late, in ps
     clock    instance     registers   least    mean    most
     clk_core ldpc_slice        2534   377.7   399.3   423.2
     clk_core u_window_xi       9839   466.2   481.6   498.8
     clk_core u_window_xq       9839   466.9   482.4   499.5
     clk_core u_window_yi       9839   440.1   455.5   472.7
     clk_core u_window_yq       9839   452.9   468.3   485.5
     clk_core: spread 121.8 ps over 41890 registers in the top and 4 partitions
   FAIL: worst spread 121.8 ps (clk_core, slow), limit 100 ps, goal 60 ps

The top's tree is shorter than release 1.0's (the clock stage's mean register arrival 433 ps
against 561 ps), and its clock log places each partition's clock pin so that the view's
earliest sink, a register file at 217 ps, arrives with the top's mean:

.. code-block:: text

   clock: partition view latency 216.95 to 283.58 ps at slow
   clock: slow registers' mean arrival 433.2 ps
   clock: slow u_window_xi pin 231.7 ps, its sinks 448.6 to 515.2 ps, the latest +82.1 ps from the top's mean
   clock: slow u_window_yi pin 212.5 ps, its sinks 429.5 to 496.1 ps, the latest +62.9 ps from the top's mean

In release 1.0 the same placement left the partitions' latest registers 43 to 50 ps after
the top's mean, and the skew was 93.8 ps. The flow's scripts stay as they are, so the fix is an
ECO on the routed top. Every top register and every top register file hangs below one
buffer (``clkbuf_5_0_0_clk_core``), and each partition's clock pin ends a chain of
single-load buffers (two to three below ``clkbuf_2_0_0_clk_core``).

Change
------

``eco/ldpc_slice/clock_balance.tcl`` (``make eco-slice``) works on a copy of the top's
``final.odb`` and times it on its own extraction. It finds the top's tree root and each
partition's chain by query.

#. Each partition whose latest register lies more than 10 ps after the earliest partition's
   has the input of the buffer at its pin moved one level up its own chain, and the buffer
   left without a load is removed (``clkbuf_4_1__f``, ``clkbuf_4_2__f`` and ``clkbuf_4_0__f``).
   The buffer at the pin stays, since it drives the long wire to the pin.
#. A BUFx4f goes in front of the top's tree root, at its input pin, until the top's latest
   register comes within 5 ps of the partitions' latest, at most five. Each moves every top
   register and register file by the same amount, about 21 ps at the slow corner, so the
   top's own paths keep their skew.

The touched clock nets are routed again after each step, and the script fails on any router
marker of the ECO.

.. code-block:: text

   eco start: top registers 376.8 to 418.9 ps, spread with the partitions' latest 120.8 ps
   eco partitions: top registers 376.5 to 418.6 ps, spread with the partitions' latest 107.9 ps
   eco delay 0: top registers 397.3 to 439.5 ps, spread with the partitions' latest 87.1 ps
   eco delay 1: top registers 418.8 to 460.9 ps, spread with the partitions' latest 65.6 ps
   eco delay 2: top registers 440.4 to 482.6 ps, spread with the partitions' latest 44.0 ps
   eco clock balance: slow setup WNS 42.9 TNS 0.0, hold WNS 38.2 TNS 0.0 ps
   eco clock balance: fast setup WNS 373.2 TNS 0.0, hold WNS 13.5 TNS 0.0 ps

Moving the clock between the levels changes the paths across the partitions' pins. Before the
ECO, the top's own timing with the partition views gave these worst interface paths, which
leave room for the 60 ps shift:

.. code-block:: text

   top->window setup 188.4  u_registers.mark_level[3]$_SDFFE_PP0P_/QN -> u_window_xq/cfg_mark_level[3]
   top->window hold   46.7  lane[2].u_distributor.in_start$_SDFF_PP0_/QN -> u_window_yi/in_start
   window->top setup  58.1  u_window_xq/out_valid -> u_gather.slot_frame[0][3]$_SDFFE_PP0P_/D
   window->top hold   72.3  u_window_yq/out_dec[63] -> u_gather.burst_dec[63]$_DFF_P_/D

Sign-off's configuration ``signoff/ldpc_slice.eco_clock_balance.toml`` shares the top's
settings (``signoff/ldpc_slice.common.toml``), starts from the rebuilt top's ``final.def``,
keeps the logic, pins, pin order and outline, and holds M8, M9 and V8. The top's views and
hand-off come from the ECO's layout.

Attempts
--------

Both earlier versions ran on a copy of the rebuilt top with the script's own timing.

.. list-table::
   :header-rows: 1

   * - attempt
     - spread with the partitions' latest
     - outcome
   * - each partition's clock pin moved up to the ancestor net nearest the target
     - 120.8 to 96.4 ps
     - dropped: the pins then hung on long unbuffered wires, and the top's registers moved
       12 ps later with the heavier shared net
   * - the buffer at each pin fed from the ancestor net nearest the target
     - 120.8 to 83.6 ps
     - dropped: all four ended on one net, whose long wires slowed them
   * - one level of each late chain skipped, then delay in front of the top's root (released)
     - 120.8 to 44.0 ps
     - kept

The first delay buffer of the released version was placed 100 um from the root in a trial
that had left the fill in the rows, and added 100 ps. The script now takes the fill out first.

Result
------

``make hierarchy-skew`` and ``make flat-timing`` on the release run, with the final
partition's sign-off files:

.. code-block:: text

   slow corner, latency midway between early and late, in ps
     clk_core ldpc_slice        2534   441.4   463.0   486.9
     clk_core u_window_xi       9839   452.9   468.3   485.5
     clk_core u_window_xq       9839   454.1   469.5   486.7
     clk_core u_window_yi       9839   440.6   456.0   473.1
     clk_core u_window_yq       9839   434.5   450.0   467.1
     clk_core: spread 52.4 ps over 41890 registers in the top and 4 partitions
   PASS: worst spread 55.8 ps (clk_core, fast), limit 100 ps, goal 60 ps
   flat_timing: PASS: worst setup 56.6 ps (func slow), worst hold 0.5 ps (func fast)

.. list-table:: Top before and after its clock ECO, release run
   :header-rows: 1

   * - figure
     - release 1.0
     - rebuilt top (``ldpc_slice``)
     - after the ECO (``ldpc_slice.eco_clock_balance``)
   * - skew across the hierarchy
     - 93.8 ps
     - 121.8 ps (first run's parasitics)
     - 55.8 ps
   * - flat timing, setup and hold
     - +47.2 ps, +1.8 ps
     - hold -2.5 ps at ``od_data`` in an estimate on the flow's own extraction
     - +56.6 ps, +0.5 ps
   * - setup at SS, hold at FF (top alone)
     - +61.5 ps, +13.1 ps
     - +53.9 ps, +12.9 ps
     - +65.5 ps, +12.9 ps
   * - top's mean clock latency (sign-off ``clock_latency_ns``)
     - -
     - 399.3 ps
     - 463.1 ps
   * - static drop, VDD and VSS
     - 1.544%, 1.464%
     - 1.543%, 1.463%
     - 1.543%, 1.463%
   * - power at the virus run
     - 193.3 mW
     - 193.0 mW
     - 193.0 mW
   * - cells added, removed, moved
     - -
     - -
     - 3, 3, 0
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The ECO made the top's registers 64 ps later and three partitions 13 to 18 ps earlier. The
hold of the flat design, +0.5 ps at the fast corner, is the partition's own (+0.53 ps), and
its ports' budgets still count from the registers' mean arrival. The flow's own estimate of
the rebuilt top, before the ECO, gave -2.5 ps of flat hold at the ``od_data`` ports, whose
budget counts from that mean. The ECO's release runs and the excerpts are named in the README.

Not checked
-----------

* The ECO places its delay buffers by the layout tool's legaliser next to the root, and the
  tree below the root keeps its structure. No other place for the delay was tried.
* The partitions' order of arrival changed, and ``u_window_yq`` is now the earliest.
