Mutants of the top's testbench
==============================

The first mutant run on the top (``signoff run signoff/ldpc_slice.toml --only mutants``,
default draw) caught 22 of 30 mutants over all modules, against a bar of 26, and 16 of
20 in control logic. Three more runs followed, each after a change to the generated
cases only. The design and the draw were not changed.

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   note: survivor 1 (all): rtl/window/ldpc_lane.sv:102: 'freeze_en & rows_ok' stuck at 1 ...
   note: survivor 4 (all): rtl/window/ldpc_forward_shifter.sv:20: bit 2 of 'lane_messages[...]' stuck at 0 ...
   note: survivor 7 (all): rtl/window/ldpc_check_states.sv:120: ... stuck at 1 in 'magnitude < state[1:0]' ...

Cause
-----

Every case ran at or below the accepted error rate of 0.35%. At that rate nearly every
v2c message is saturated and almost every check's parity is even, so a stuck sign,
minimum or compare in one lane or one check rarely changes an output. No case held
freezing off with a freeze level that would freeze bits, so a lane that ignored
``freeze_en`` looked correct.

Fixes and figures
-----------------

.. list-table::
   :header-rows: 1

   * - case change
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - none
     - 22
     - 16
   * - rates at 0, p/2, p, 3%; virus with freeze level 0; skew with a lane ahead of XI
     - 23
     - 16
   * - rates at 3%, 2%, 3%, p with freezing off and freeze level 0
     - 25
     - 16
   * - rates at 3%, 1%, 3%, 3%
     - 26
     - 16

Survivors of the last run. The reasons are read from the RTL and were not shown by a run,
so they stand as listed weaknesses of the testbench.

.. list-table::
   :header-rows: 1

   * - mutant
     - likely reason
   * - ``u_control.a_base`` forced on (XI)
     - at a frame's first position the base rows hold empty states, so starting from them changes nothing
   * - ``u_skew.frame_last[0]`` stuck at 0, ``since[l] == frame_last`` stuck at 1
     - the skew counters restart at every frame start and never reach the frame length while lanes are in sync
   * - ``u_grid.grid_start`` stuck at 1
     - the partitions take their configuration at each step start, so loading the live copy every cycle only moves when it is seen
   * - a min2 compare bit in one check of YI
     - one check of 64 in one row, whose second minimum decides a c2v only on a tie pattern
   * - ``empty_run`` bit 0 in lane 2's distributor, ``fill`` clear condition in lane 0
     - need a cut frame on those lanes, which only ``test=lane_stop`` (lane 1) makes
   * - the 64-word macro's BIST address guard (YI)
     - the engine neither writes nor compares those addresses for a 64-word macro, so a read there is unseen

The runs took 541 to 800 s with 6 cores, the last 745 s.
