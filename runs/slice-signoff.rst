First whole sign-off of the top
===============================

The top was routed with the partition's views and signed off whole
(``signoff run signoff/ldpc_slice.toml -j 8``). Lock, design, bench, coverage,
mutants, size, equivalence, rtl, placement, macros, grid, routing, power, IR,
DRC, LVS, clocks, sdc, constrained, exceptions and goals passed. These failed:

.. code-block:: text

   gatesim     ldpc_window_control.sv:494: Assertion failed in ...u_window_xq.u_control  (seed1, ones)
   structure   20 unread inputs not listed: reg_wdata[12] ... reg_wdata[31]
   crossings   119 crossings with no [[crossing]] entry
   slack       setup/func/SS: -0.001416 ns, scan_in[19] to u_window_yi/scan_in[3]
   electrical  slew/func/SS: 53 pins over; worst wire2791/A 0.4983 ns (at most 0.32)
   levels      ldpc_window: no run of its own has judged this GDS
   record      runs/signoff.csv has no row for ldpc_slice

Causes and fixes
----------------

* gatesim: the partition's RTL assertions fired in the first cycles of random
  starts, before any reset had acted. They now wait for three consecutive reset
  cycles. The top's gatesim then passed 24 of 24 runs, and the partition's
  (which runs the top's RTL around the partition's netlists) 24 of 24.
* structure: no register field lies above bit 11, so ``reg_wdata[31:12]`` is
  listed as unread with that reason.
* crossings: the two reset synchronisers, the handshake toggles and the two
  qualified words were listed; structure and crossings then passed.
* slack: the top's functional budget for the partition chains' scan pins was the
  partitions' own 380 ps, counted again at the top. The top's pins now get 200 ps,
  the partitions' budget less the wire up the channel.
* electrical: long wires over the hard-blocked channels cannot be buffered
  there; open.
* levels: needs a passing whole run of the partition on the same GDS.
* IR: 1.04% on VDD and 1.35% on VSS, within the top's 1.8%, but the run counted
  the four partitions at 0 mW because no partition run with power existed then.
  The figure is therefore low and is not the top's result.
