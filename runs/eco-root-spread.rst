Partition ECOs of release 1.1: rail feeds, root spread and hold
================================================================

Release 1.1 keeps the strap ECO of release 1.0 (``runs/eco-straps.rst``) and replaces its
clock-spread ECO and hold round (``runs/eco-clock-spread.rst``) with three new stages on a
copy of the strap ECO's database. Release 1.0 cleared the root cluster's drop, but it
raised the partition's latest register latency by 27 ps, took 818 hold buffers and moved
neither of the level's worst drops. The figures below come from the release run named in
the README unless a line names another run.

Cause
-----

``scripts/clock_latency`` reads sign-off's DEF and parasitics of each layout, traces every
register's clock pin back to its clock gate or the clock port, and reports the latency of
each gated tree and bank. It was run on the sign-off runs of release 1.0's build
(``--run frozen=... --run straps=... --run release_1.0_spread=... --run release_1.0=...``).
At the slow corner, midway between early and late arrival:

.. code-block:: text

   tree                   bank                                   regs   frozen                  straps                  release_1.0
   base_row[0].u_bank     u_check_states.base_row[0].u_bank       640   263.3 / 269.9 / 277.5   265.9 / 272.8 / 280.7   278.4 / 285.2 / 292.5
   complete_row[0].u_bank u_check_states.complete_row[0].u_bank   640   264.0 / 272.2 / 281.6   266.4 / 274.7 / 284.7   276.7 / 284.2 / 292.6
   complete_row[1].u_bank u_check_states.complete_row[1].u_bank   640   265.4 / 274.4 / 281.3   267.5 / 276.2 / 283.2   290.7 / 297.8 / 305.4
   complete_row[2].u_bank u_check_states.complete_row[2].u_bank   640   272.6 / 279.4 / 285.8   276.1 / 283.7 / 289.8   298.0 / 305.7 / 312.3
   complete_row[6].u_bank u_check_states.complete_row[6].u_bank   640   270.6 / 277.6 / 289.8   272.9 / 279.8 / 292.7   293.6 / 301.3 / 313.5
   free                   lane[*].u_lane                         1600   262.4 / 276.5 / 286.7   262.2 / 277.4 / 289.9   270.0 / 287.8 / 320.2
   u_accumulating_gate    u_check_states                         1920   263.8 / 270.3 / 277.2   264.4 / 270.4 / 276.9   271.0 / 278.7 / 288.5
   all registers                                                 9839   262.4 / 273.6 / 289.8   262.2 / 275.0 / 292.7   270.0 / 288.3 / 320.2

The release 1.0 spread moved 14 clock buffers. Five of them are trunk buffers of the free
tree, and they made the late end of the spread:

.. code-block:: text

   straps to release_1.0, slow corner: 14 clock buffers moved
     clkbuf_leaf_76_clk_core  BUFx10   (92.77, 65.75) to (87.53, 68.17), 7.67 um; input +27.3 ps;   29 registers below +31.2 ps
     clkbuf_leaf_74_clk_core  BUFx10   (92.77, 58.19) to (93.04, 53.59), 4.86 um; input +26.4 ps;   30 registers below +30.7 ps
     clkbuf_4_13__f_clk_core  BUFx6f   (92.77, 68.44) to (97.96, 68.17), 5.45 um; input +24.2 ps;  142 registers below +30.0 ps
     clkbuf_2_3_0_clk_core    BUFx4    (92.75, 66.28) to (87.34, 70.61), 9.72 um; input +15.6 ps;  257 registers below +27.1 ps
     clkbuf_leaf_2_clk_core   BUFx12f  (92.56, 63.31) to (92.18, 54.67), 9.02 um; input  +5.4 ps;  257 registers below +27.1 ps
     clkbuf_0__10226_         BUFx16f  (92.56, 62.77) to (87.32, 63.59), 6.05 um; input +19.5 ps;  640 registers below +22.0 ps
     clkbuf_0__10225_         BUFx24   (92.56, 61.70) to (92.56, 58.73), 2.97 um; input +17.6 ps;  640 registers below +21.6 ps
     clkbuf_0__10230_         BUFx16f  (92.77, 66.83) to (92.50, 72.50), 5.94 um; input +18.6 ps;  640 registers below +21.5 ps
     clkbuf_leaf_0_clk_core   BUFx12f  (92.56, 63.85) to (87.32, 65.47), 6.86 um; input  +0.4 ps; 2159 registers below +10.2 ps
     clkbuf_leaf_1_clk_core   BUFx12f  (92.77, 63.59) to (98.06, 65.75), 7.45 um; input  +4.5 ps; no register below, only clock gates

The branch of ``clkbuf_leaf_2``, ``clkbuf_2_3_0``, ``clkbuf_4_13__f`` and
``clkbuf_leaf_74`` and ``_76`` carries the latest lane registers (``lane[47]``, 320.2 ps),
and this is the 36 ps rise of the partition's latest flip-flop seen flat. ``clkbuf_leaf_2``
and ``clkbuf_leaf_1`` also drive the clock gates, which then arrive 8 to 14 ps later. The
rerouted gate-to-root wires added the rest of each gated tree's 9 to 22 ps.

Each end that missed hold on the spread layout (before its hold round) is charged to the
first moved buffer that clocks the capturing register and not the launching one:

.. code-block:: text

   release_1.0_spread, fast corner: 499 ends miss hold
     clkbuf_0__10230_                            181 ends, worst   -8.6 ps
     clkbuf_0__10226_                            124 ends, worst  -12.3 ps
     clkbuf_0__10225_                            104 ends, worst  -12.4 ps
     (no moved buffer on the capture side alone)  37 ends, worst   -4.8 ps
     clkbuf_0__10227_                             29 ends, worst   -6.3 ps
     clkbuf_leaf_0_clk_core                       16 ends, worst   -7.5 ps
     clkbuf_leaf_2_clk_core                        4 ends, worst  -13.6 ps
     clkbuf_0__10233_                              4 ends, worst   -3.3 ps

The three banks whose roots moved farthest (complete rows 1, 2 and 6, 21 to 22 ps later)
capture from banks and lanes that moved less. The script's own timing session counts 499
ends where sign-off counted 495.

Two more findings of the trace:

* The worst VDD drop, 0.422% at (100.9, 15.4) um, sits on rail ends east of the flag
  register file. The rows there start at 97.36 um, beside the macro's blockage, and the
  first via stack of each of their 52 rails stands at 103.5 um, so 55% of the drop lies in
  the 6.2 um of unfed rail.
* The release 1.0 VSS spot at (41.8, 68.0) um rose by 0.02 points without a change of
  current or grid there. The hold round had legalised four buffers into that row, and the
  solver then placed its M1 nodes on that rail differently. Five leaf clock buffers (62 uW)
  on the M5 pair at 38.6 um load the spot.
* The TIELO ``_71828_`` drives eight BUFx2 (``_71830_`` to ``_71837_``) whose outputs
  have no net. Synthesis ties each scan output low through one buffer, and the place stage's
  chain stitching (``stitch_output`` in ``flow/common/stitch.tcl``) takes the ports and
  destroys a tie that drives them directly, but leaves these buffers. They are the eight
  drivers without parasitics that every timing session reported.

Change
------

Three make stages follow the strap ECO, each on a copy of the last database:

#. ``eco/ldpc_window/rail_feeds.tcl`` (``make eco-window-rail-feeds``) removes the tie and
   its buffers found by query (a tie whose net feeds only unloaded buffers), and adds M5
   straps. For each group of rail ends whose first stack stands more than 5 um in, a strap
   goes half a pitch inside the end, from the M6 strap below the group to the one above,
   on the track of any same-rail piece already there. For the lane array spot, each rail
   gets a strap half a pitch east of its nearest strap, over one M6 period above and below.
   Every strap gets a stack on each rail it crosses and a V5 via on each M6 strap.
#. ``eco/ldpc_window/root_spread.tcl`` (``make eco-window-root-spread``) moves only the
   eight roots of gated trees within 7 um of the roots' middle. The trunk buffers stay. A
   root's candidate stacks lie within 11 um, at least 5 um across or half an M6 pitch along
   the strap from every other clock buffer within 18 um, and off the rails of a clock
   buffer on the next strap. The cost of a stack is how much longer the wire from the
   root's clock gate gets, and the cheapest pair of root and stack is taken first. The
   moved roots' 16 nets are routed again, and each tree's latency is compared with the
   start on the same extraction.
#. ``eco/ldpc_window/root_hold.tcl`` (``make eco-window-root-hold``) reads sign-off's
   parasitics of the root spread layout, which ``make`` takes from a run of
   ``signoff/ldpc_window.eco_root_spread.toml -D round=root_spread --only parasitics``. It
   sizes up cells on the setup paths under 53.5 ps at the slow corner, without buffers, then
   puts one BUFx2 at each end with less than 0.5 ps of hold at either corner, for up to
   three rounds. The new and resized cells are legalised with all others locked and their
   nets routed again.

The hold round keeps reading sign-off's parasitics, as release 1.0 did, rather than fitting
the flow's RC to them. The partition's finish stage and release 1.0's ECOs extracted without
``-for_timing``, and the layout tool hands an extraction to the timer only with it
(``tools/README.rst``), so their slack never rested on their own extraction. With that option the strap layout's fast-corner hold read +1.0 ps
in the ECO session against sign-off's +1.04 ps, and the root hold layout -0.3 ps against
sign-off's +0.5 ps.

Sign-off's configuration ``signoff/ldpc_window.eco_root_spread.toml`` starts from the frozen
``final.def``, keeps the logic, pins, pin order and outline, and holds M7 to M9 and V6 to
V8. Its goals are the release's: ``ir_drop_pct`` at most 0.422, ``setup_slack_ns`` at least
0.0511, ``hold_slack_ns`` at least 0, ``power_mw`` at most 41.9 and ``cells_added`` at most
100. The project's scripts hold the rest (``make hold-buffers-window``,
``make ir-spots-window``, ``make hierarchy-skew`` with a 60 ps goal).

Attempts
--------

Every attempt ran on the development build. Tree changes are the ECO session's own, at the
slow corner, against the start on the same extraction. Hold is the session's fast corner
before any hold round.

.. list-table::
   :header-rows: 1

   * - attempt
     - tree latency change
     - hold before repair
     - outcome
   * - roots alone, stack nearest the old gate distance, strongest root first, only the
       cluster's trunk held
     - -1.4 to +8.3 ps
     - -6.7 ps, TNS -35.5 ps
     - kept as the basis
   * - each root moved with its clock gate
     - +2.3 to +10.0 ps, free tree +2.1 ps
     - -5.8 ps, TNS -72.3 ps
     - dropped: the trunk's longer wires into the gates delay every tree
   * - first attempt, then gates sized up one step for trees over 2 ps, two rounds
     - -1.1 to +9.2 ps; an unmoved bank went from +0.4 to +2.0 ps
     - -7.8 ps, TNS -42.4 ps
     - dropped: a larger gate loads the trunk net that feeds the other gates
   * - stack nearest the gate, strongest root first
     - -0.4 to +8.3 ps
     - -5.8 ps, TNS -49.6 ps
     - no better than the first
   * - stack nearest the gate, root with the costliest best stack first
     - -1.2 to +7.8 ps
     - -4.6 ps, TNS -65.2 ps
     - sign-off ``--only ir``: a root beside ``clkbuf_1_0_0`` at (91.2, 53.7) um gave
       0.441% VDD and 0.413% VSS, so every clock buffer within 18 um is now held
   * - cheapest pair first, 11 um reach
     - -1.9 to +9.1 ps
     - -3.1 ps, TNS -11.9 ps
     - sign-off ``--only ir,slack``: setup +49.8 ps, hold -3.9 ps (25 ends), root cluster
       VSS 0.264% on the rail between the trunk and a root on the next strap
   * - as before, roots kept off a neighbour's rails (released)
     - -1.0 to +8.4 ps
     - -1.8 ps, TNS -7.0 ps
     - with the hold round: sign-off setup +57.2 ps, hold +0.53 ps, root cluster 0.249% and
       0.232%
   * - released version, then each gate of a tree over 2.5 ps moved half way to its root
     - +1.0 to +7.0 ps, free tree +2.4 ps
     - -0.8 ps, TNS -2.8 ps
     - dropped: every tree moved later with the trunk's longer wires

Three ways of restoring a moved tree's latency were tried (moving the gate with its root,
sizing the gate, moving the gate half way), and each shifted the trees that share the
trunk's nets into the gates. The released ECO therefore restores no tree. It keeps the
trunk in place and chooses stacks by the gate wire, so the free tree and the unmoved banks
keep their latency. On sign-off's parasitics four of the eight moved trees stay within 3.2 ps
of the strap layout, and four come 5.9 to 11.4 ps later (below).

Result
------

The stages' own lines in the release run:

.. code-block:: text

   eco: _71828_ TIELOx1_ASAP7_75t_L on _41471_ drives 8 buffers without a load
   eco: VDD strap for 52 rail ends at 97.362 um at 98.112 um from 2.913 to 29.913 um, 49 rail stacks
   eco: VSS strap for 52 rail ends at 97.362 um at 97.920 um from 2.529 to 29.529 um, 49 rail stacks
   eco: VSS strap for 6 rail ends at 53.298 um at 54.508 um from 29.952 to 40.617 um, 15 rail stacks
   eco: VDD strap for the lane array spot at 44.112 um from 62.313 to 78.801 um, 29 rail stacks
   eco: VSS strap for the lane array spot at 43.872 um from 61.929 to 78.417 um, 29 rail stacks
   eco: 351 signal nets touch the new supply metal
   eco:   clkbuf_0__10230_ to the stack at 97.980 66.690 um, 5.213 um from its gate before and 0.535 um after
   eco:   clkbuf_0__10227_ to the stack at 87.324 59.940 um, 3.917 um from its gate before and 10.715 um after
   eco hold start: fast setup WNS 303.5 TNS 0.0, hold WNS -2.6 TNS -20.1 ps
   eco: 5 cells resized for setup
   eco setup sized: slow setup WNS 56.4 TNS 0.0, hold WNS 14.7 TNS 0.0 ps
   eco: round 1, 36 ends under 0.5 ps of hold
   eco: 36 hold buffers added

The VDD strap for the 10 rail ends at 53.3 um above the channel macros found no clear track
and was not added. Sign-off's latency of the final layout, against the strap layout (slow
corner, least / mean / most):

.. code-block:: text

   tree                   straps                  root_hold
   base_row[1].u_bank     263.9 / 268.7 / 273.9   269.1 / 276.3 / 281.6
   complete_row[0].u_bank 266.4 / 274.7 / 284.7   279.5 / 286.1 / 293.7
   complete_row[3].u_bank 267.5 / 278.1 / 288.0   274.9 / 285.0 / 292.6
   complete_row[6].u_bank 272.9 / 279.8 / 292.7   269.2 / 278.5 / 294.9
   u_accumulating_gate    264.4 / 270.4 / 276.9   268.8 / 276.3 / 283.0
   free, lane[*].u_lane   262.2 / 277.4 / 289.9   262.3 / 277.4 / 289.8
   all registers          262.2 / 275.0 / 292.7   262.3 / 277.8 / 294.9

   root_spread, fast corner: 25 ends miss hold
     clkbuf_0__10224_                            20 ends, worst   -2.6 ps
     clkbuf_0__10227_                             4 ends, worst   -0.7 ps
     clkbuf_0__10226_                             1 ends, worst   -1.3 ps

.. list-table:: Partition: frozen layout, release 1.0 and release 1.1
   :header-rows: 1

   * - figure
     - frozen
     - release 1.0
     - release 1.1
   * - latest register, SS
     - 289.8 ps
     - 320.2 ps
     - 294.9 ps
   * - register latency spread (sign-off ``clock_skew_ns``)
     - 27.3 ps
     - 50.2 ps
     - 32.9 ps
   * - setup, SS
     - +62.0 ps
     - +51.1 ps
     - +57.2 ps
   * - hold, FF
     - +1.52 ps
     - +1.86 ps
     - +0.53 ps
   * - worst drop, VDD
     - 0.440% at (89.7, 64.0)
     - 0.422% at (100.9, 15.4)
     - 0.348% at (65.6, 91.0)
   * - worst drop, VSS
     - 0.485% at (92.8, 64.3)
     - 0.386% at (41.8, 68.0)
     - 0.381% at (64.5, 91.3)
   * - root cluster box, VDD and VSS
     - 0.440%, 0.485%
     - 0.243%, 0.258%
     - 0.249%, 0.232%
   * - power at the virus run
     - 41.8 mW
     - 41.9 mW
     - 41.85 mW
   * - cells added, removed, resized, moved by the ECOs
     - -
     - 818, 0, 0, 14
     - 36, 9, 5, 10
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0

The root cluster box is (85.7, 56.6) to (99.7, 70.6) um, the reach of the roots' moves. The
maps of the final layout are ``doc/images/ir/eco/ldpc_window_root_hold_VDD.png`` and
``_VSS.png``, beside those of the frozen and strap layouts. The partition's worst spots
after release 1.1 lie in the north-west lane rows, at ``rebuffer435`` on VSS and at
(65.6, 91.0) um on VDD, where no ECO has added metal.

Not checked
-----------

* The partition's hold margin is +0.53 ps at FF. A 2 ps margin in the hold round took 82
  buffers in a trial on the development build and was not released.
* The four moved trees that came 5.9 to 11.4 ps later keep that shift. No lever that was tried
  restored them without moving other trees.
* The lane array straps were added at a listed spot, since no query on clock-buffer power
  singled it out. The rail-end rule found its ends by query.
