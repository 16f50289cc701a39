IR hot spots at the virus power
===============================

This record lists where the static drop of each rail peaks at each level, and why. Drops
are in percent of the 0.63 V supply, against the top's 1.8% and the partition's 0.6% at the
virus power (see the specification, Power grid and IR drop). The first section holds the
top's spread-current estimate of release 1.1; the partition's spots of release 1.1 are in
``runs/eco-root-spread.rst``. The next section holds the layouts of release 1.0, and the
later sections the layouts before the code-rate change, where the hot spots were first
studied.

Release 1.1: the top's drop with the partitions' current spread
---------------------------------------------------------------

``make ir-spread-slice THREADS=8`` ran on the build of the release ``make signoff`` of
c1b5abc. It solved the grid of the top's clock ECO layout
(``build/ldpc_slice/eco_clock_balance/final.odb``) with the cell power of that layout's
sign-off run and 41.85 mW for each partition, 193.00 mW in all, in 31 seconds. This is an
estimate of the project's own, not a sign-off figure.

.. list-table:: Worst drop of the top, spread estimate against sign-off
   :header-rows: 1

   * - rail
     - estimate, worst pin
     - sign-off ``ir``
   * - VDD
     - 1.30% (8.22 mV) at ``clkbuf_ram_4`` (195.5, 280.0)
     - 1.543%, where ``u_window_xq``'s current enters
   * - VSS
     - 1.44% (9.09 mV) at ``clkbuf_ram_4`` (195.5, 279.7)
     - 1.463%, where ``u_window_yq``'s current enters

Both worst pins are ``clkbuf_ram_4``, which clocks the gather's decision register file
(``u_gather.u_decisions.regfile.u_macro``), in the rows at the notch's west-facing edge,
where the bump array ends. ``eco/ldpc_slice/spread_ir.tcl`` run by hand on the frozen top
of the same build (``build/ldpc_slice/final.odb``, the layout before the clock ECO, with the
cell power of its own sign-off run) gave the same pin and the same 1.30% and 1.44%, so the
top's clock ECO, which adds three delay
buffers at its tree root, leaves the estimate where it was. The spot is 0.50 points under
the top's 1.8% share on VDD and 0.36 points under it on VSS. The release 1.0 section
below quotes 0.87% and 1.20% for the release 1.0 top; that estimate was not run again on
the release 1.0 build, and the difference was not traced.

.. image:: ../doc/images/ir/eco/ldpc_slice_spread_VSS.png
   :width: 550

The VDD map is beside it in ``doc/images/ir/eco``; both are drawn by
``eco/ldpc_slice/spread_map.py`` from the estimate's voltage files.

Release 1.0
-----------

The figures come from the voltage files of the whole sign-off runs of the ``make signoff``
run of c9873a8 (``build/signoff/NAME/ir``). The spots are the worst pin of each 10 um
square, read with a short script of the project's own, and the causes come from the
routed databases.

.. list-table:: Hot spots of the frozen ``ldpc_window`` and what the ECOs did to them
   :header-rows: 1

   * - rail
     - place (um)
     - cause
     - frozen
     - after both ECOs
   * - VSS
     - (92.8, 64.3), ``clkbuf_0__10231_``
     - 15 clock buffers, the roots of the ten gated trees among them, over the via stacks
       of one M5 pair
     - 0.485%
     - 0.258%
   * - VDD
     - (89.7, 64.0), ``lane[21]``
     - the same cluster, on the VDD rails beside it
     - 0.440%
     - 0.243%
   * - VDD
     - (100.9, 15.4), ``rebuffer1919``
     - rows east of the flag register file at the south edge, 5 um from the nearest M5
       pair
     - 0.422%
     - 0.422%
   * - VSS
     - (60, 30), above the channel macros
     - rows above the macros' halos, fed from the M6 pair above only
     - 0.417%
     - 0.214%
   * - VSS
     - (41.7, 68.0), ``u_control.inverse_select[11]``
     - lane array, away from clock buffers
     - 0.365%
     - 0.386%

The worst drop of the partition after its ECOs is 0.422% on VDD and 0.386% on VSS
(``runs/eco-straps.rst``, ``runs/eco-clock-spread.rst``). The spot at (100.9, 15.4) um,
east of the macro row, is left, because it is 0.18 points under the partition's share. The
spot at (41.7, 68.0) um rose by 0.02 points after the ECOs and became the worst of VSS,
and its cause was not traced.

.. list-table:: Hot spots of ``ldpc_slice``, on the partitions' final views
   :header-rows: 1

   * - rail
     - drop
     - place (um)
     - cause
   * - VDD
     - 1.544%
     - (260.4, 53.8), middle of ``u_window_xq``'s pins
     - each partition's current taken into the middle of each of its M6 pins
   * - VDD
     - 1.538%
     - (260.4, 168.3), middle of ``u_window_yq``'s pins
     - as above, for the partition at the notch's inner corner
   * - VSS
     - 1.464%
     - (260.4, 167.9), ``u_window_yq``
     - as above, fed sideways because the notch has no bumps
   * - VSS
     - 1.115%
     - (6, 350), ``lane[3].u_deskew`` register file
     - top of the west arm, with no bump row above y = 325 um
   * - VDD
     - 1.07%
     - (250 to 260, 220), strip between ``u_window_yq`` and the notch
     - channel cells fed through the mesh from bumps south of the notch

The top has no ECO. Its worst spots are where sign-off's solver injects the partitions'
current, and that current comes down M8 and M9 from bumps that the notch keeps away, which
straps on M2 to M7 do not change (``runs/eco-slice-straps.rst``). The top keeps 0.26 points
of its 1.8% share.

``make ir-spread-slice``, the project's own estimate with each partition's current spread
over its supply pins (``analyze_power_grid`` on the top's database, marked as an estimate
and not a sign-off figure), gives 0.87% on VDD at ``u_window_yq`` (260.4, 168.3) and 1.20% on
VSS at the ``lane[3].u_deskew`` register file (6.3, 359.7) on the release layout, so the top
grid holds its 1.8% share under that model as well.

.. image:: ../doc/images/ir/ldpc_slice_spread_VSS.png
   :width: 550

Layouts before the code-rate change
-----------------------------------

The figures below read the voltage files of the whole sign-off runs under ``build/signoff``
of that time (the partition's run of 2026-12-20 11:18 UTC and the top's of 13:53 UTC, both
SIGNOFF PASS), the solver's current files beside them, the instance power of the same runs
(``power/instances.tsv``) and the routed databases. The top's run read the DEF from before
the top was finished again at 14:10, so its figures are those of that DEF. You can draw the
maps again with ``make ir-maps``. The pictures of these runs were replaced by those of
release 1.0 and stand in the history before c9873a8.

Partition, before the code-rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hot spots of ``ldpc_window``
   :header-rows: 1

   * - rail
     - drop
     - place (um)
     - cause
   * - VDD
     - 3.20 mV, 0.508%
     - (23.76, 39.15), rows above the message macros
     - first rows above the macro halos, fed from the M6 pair above only
   * - VSS
     - 2.88 mV, 0.457%
     - (23.87, 39.42), same rows
     - as above
   * - VDD
     - 3.04 mV, 0.482%
     - (65.72, 39.15), above the channel macros
     - as above, over the shorter macros (halos end at 32.16 um)
   * - VDD
     - 2.89 mV, 0.459%
     - (57.08, 33.75), beside ``u_channel_dec``
     - as above, with ``clkbuf_macro_3`` (BUFx12f, 26 uW) in the rows
   * - VSS
     - 2.71 mV, 0.429%
     - (45.20, 60.48), lane array
     - four leaf clock buffers and 0.28 mW of cells within 5 um
   * - VSS
     - 2.66 mV, 0.422%
     - (94.77, 61.02), middle of the lane array
     - root buffers of the ten gated trees packed on two straps
   * - VDD
     - 2.57 mV, 0.408%
     - (95.85, 60.75), same cluster
     - as above

The worst spot lies in the rows between the message macros' halos (which end at 37.76 um)
and the M6 pair at 40.33 and 40.71 um. The core's M5 straps stop at the first rail above
the halos (VDD at 38.05 um, VSS at 38.32 um), so they reach the M6 pair above but not the
one below, which runs over the macros. The ground rail on the halo's edge (37.80 um) has no
via to M5 from 6.1 to 49.3 um. The clock stage already blocks the rows beside rail stretches
that no via reaches, and it lifts the macros' clock branch buffers (``clkbuf_macro_0`` to
``_2``, 26 uW each) 3 um above the halos. The spot itself holds ``clkbuf_macro_1`` and
``clkbuf_leaf_21_clk_core`` with 0.21 mW of cells within 5 um. The same pattern repeats over
the channel and flag macros, whose straps stop above halos at 32.16 um.

The second spot is a cluster of 13 clock buffers around (97, 61): the root buffers of the
ten gated trees (nine BUFx16f and one BUFx24, 21 to 24 uW each) with three leaf buffers. Every
gated bank spans all 64 lanes, so all ten roots want the same point, and the clock stage
then stood each buffer over a strap's via stack. The roots ended one above the other on two
straps (x = 92.6 and 103.4 um), and one of them feeds seven buffers within 3 um.

Spots in the lane array away from clock buffers stay under 0.41%. The 576-bit shifter buses
run vertically on M5 and M6, and the M5 straps keep twice the platform's pitch (10.8 um) so
that those buses keep about 97% of the M5 tracks over the lanes. Added M5 straps can
therefore go only where the maps call for them, on a track half a pitch from a grid strap,
and every signal net that they cross must be routed again.

Top, before the code-rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hot spots of ``ldpc_slice`` in the sign-off run
   :header-rows: 1

   * - rail
     - drop
     - place (um)
     - cause
   * - VDD
     - 9.75 mV, 1.547%
     - (260.38, 53.82), middle of ``u_window_xq``'s pins
     - each partition's current taken into the middle of each of its M6 pins
   * - VDD
     - 9.71 mV, 1.542%
     - (260.38, 168.30), middle of ``u_window_yq``'s pins
     - as above, for the partition at the notch's inner corner
   * - VSS
     - 9.25 mV, 1.468%
     - (260.38, 167.9), ``u_window_yq``
     - as above, fed sideways because the notch has no bumps
   * - VDD
     - 1.070%
     - (256.8, 224.4), strip between ``u_window_yq`` and the notch
     - channel cells fed through the mesh from bumps south of the notch
   * - VDD
     - 1.035%
     - (261.8, 107.2), horizontal channel between ``xq`` and ``yq``
     - as above, between the two partitions' injection lines
   * - VDD
     - 1.034%
     - (195.9, 314.6), beside the gather's register files
     - rows at the notch's west-facing edge, with no bump east of them
   * - VSS
     - 1.112%
     - (6.3, 359.7), ``lane[3].u_deskew`` register file
     - top of the west arm, with no bump row above y = 325 um

The sign-off solver takes each partition's 41.97 mW into the middle of each of its 19 M6
supply pins, so all of it enters the top's grid along the partition's vertical centre line.
That makes the partition instances the worst spots of both rails, and the east column is
worse than the west because the notch takes away the bumps north of ``u_window_yq``
(VSS 1.468% against 1.035% for ``u_window_yi``). The partitions at the inner corner
therefore draw their current sideways through M8 and M9. The channels beside the notch
carry only channel cells and buffers, and their drop (about 1.07%) is the mesh's own
spreading drop between distant bumps. The top's grid was shaped under this model, as
``runs/slice-ir-grid.rst`` records, and passes it with 0.25 points of the top's 1.8%.

Estimate with the partitions' current spread, before the code-rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is an estimate of the project's own, not a sign-off figure. ``make ir-spread-slice``
solves the top's grid of the current ``build/ldpc_slice/final.odb`` with the analysis of
the layout tool (``analyze_power_grid``, ``eco/ldpc_slice/spread_ir.tcl``). It loads every
cell with its power from the top's sign-off run, each register file with 3 mW more, and
each partition with its own run's 41.97 mW, 193.9 mW in all. The solver spreads a
partition's current over the nodes of its supply pins, which run the partition's whole
width every 5.4 um, so the current enters much as it does in the real partition. The bumps
are the 20 um landings of ``build/ldpc_slice/VDD.vsrc`` and ``VSS.vsrc``, and the sheet and
via resistances are the kit's values that sign-off's IR check uses. It took under two
minutes on 4 threads.

.. list-table:: Worst drop of the top, estimate against sign-off
   :header-rows: 1

   * - place
     - VDD estimate
     - VDD sign-off
     - VSS estimate
     - VSS sign-off
   * - worst of the die
     - 1.251% at ``clkbuf_ram_5`` (195.8, 314.6)
     - 1.547% at ``u_window_xq``
     - 1.197% at ``lane[3].u_deskew`` (6.3, 359.7)
     - 1.468% at ``u_window_yq``
   * - ``u_window_xi``, ``xq``, ``yi``, ``yq``
     - 0.50, 0.49, 0.42, 0.87%
     - 1.12, 1.55, 0.71, 1.54%
     - 0.66, 0.56, 0.40, 0.68%
     - 0.98, 1.28, 1.04, 1.47%
   * - strip beside the notch
     - 0.844%
     - 1.070%
     - 0.644%
     - 0.982%

With the partitions' current spread, the top's grid holds its 1.8% share with at least
0.55 points to spare on both rails, and the partitions are no longer the worst spots. The
worst spots move to the top's own register files: the clock buffer of the gather's
register files (``clkbuf_ram_5``) in the rows west of ``u_gather.u_marks`` at the notch's
west-facing edge, and the pins of the north-most deskew register file. Both lie at edges
where the bump array ends. The drop at ``u_window_yq``, the partition at the notch's inner
corner, stays nearly twice that of the other partitions (0.87% on VDD), which is the
sideways feed that the notch causes.

Not checked here
~~~~~~~~~~~~~~~~

The estimate uses the bump landings as whole squares, where sign-off feeds the strap
points under each landing, and it was not compared with sign-off's solver on a grid where
both models should agree. The top's sign-off maps belong to the DEF from before 14:10,
not to the current ``final.def``. The partition's drop is not part of the top's figures,
and neither level's current density was judged.
