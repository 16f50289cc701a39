Partition ECOs on the layout of the code-rate change
====================================================

The strap and clock-spread ECOs of ``eco-trials.rst`` were written on the layout before
the code-rate change. They were run once on the partition's new frozen layout (``make
eco-window-straps eco-window-clock-spread eco-window-clock-hold``, main at 589410d, 8
threads), as a trial, while the clean ``make signoff`` run went on. The released versions,
which this trial led to, are recorded in ``eco-straps.rst`` and ``eco-clock-spread.rst``.

Hot spots of the new layout
---------------------------

The partition's whole sign-off run in the clean ``make signoff`` run of 589410d
gave these worst drops at the virus power:

.. code-block:: text

   drop/VDD  0.44048 % (at most 0.6), 2.77 mV at lane[21].u_lane.c2v[2][0]$_DFF_P_ (89.667, 63.99)
   drop/VSS  0.48524 % (at most 0.6), 3.06 mV at clkbuf_0__10231_ (92.772, 64.26)

The rows above the macro halos are no longer the worst spot. The worst VSS drop
now sits at the root buffers of the gated clock trees: 15 clock buffers of
total drive 218 stand within 7 um of (92.69, 63.64) um, in the lane array.

Trial
-----

The strap ECO added its straps and rail vias above the halos and routed 1,008
signal nets again with no router marker. The clock-spread ECO then moved the 15
buffers by up to 12 um. Its own repair, on the extractor's in-session
annotation, added 1,397 hold buffers and resized 48 cells, and routed 2,888 nets
again. Sign-off on that layout
(``signoff run signoff/ldpc_window.eco_clock_spread.toml -D round=clock_spread
--only power,ir,grid,frozen,routing,slack,placement,electrical``):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 195 s
   FAIL  slack        32 of 36 items passed, 528 s
     fail hold/func/FF: -0.016688 ns, u_check_states.accumulating[429]$_DFF_P_/QN to
       u_check_states.complete_row[6].u_bank.q[429]$_DFFE_PP_/D; 1092 of 20290 endpoints miss
   PASS  ir           2 of 2 items passed, 1018 s
   drop/VDD  0.48159 % at clkbuf_0__10233_ (90.99, 75.33)
   drop/VSS  0.47492 % at clkbuf_0__10233_ (90.99, 75.6)

The hold round (``eco/ldpc_window/clock_hold.tcl``), which mends scan inputs
only, stopped on its own guard: 697 of the failing ends are check-state
registers and not scan inputs.

.. list-table:: Partition before and after the trial
   :header-rows: 1

   * - figure
     - frozen layout
     - straps and clock spread
   * - worst drop, VDD and VSS
     - 0.440%, 0.485%
     - 0.482%, 0.475%
   * - setup at SS
     - +62.0 ps
     - +52.6 ps
   * - hold at FF
     - +1.52 ps
     - -16.7 ps, 1,092 endpoints
   * - cells added and moved
     - -
     - 1,397 added, 15 moved
   * - DRC
     - pass
     - not run

Result and cause
----------------

The trial lowered the worst VSS drop by 0.01 points and raised the worst VDD drop
by 0.04 points, because the moved buffer ``clkbuf_0__10233_`` became the new
VDD hot spot 11 um north of the old cluster. Moving the roots apart changed the
arrival of the gated trees they drive, which broke hold between the check-state
banks. The ECO therefore needs a hold repair of register-to-register paths on
sign-off's parasitics, and a target chosen from this layout's hot spots, before
it can be released. Neither was done, and no whole sign-off run was made on an
ECO configuration.
