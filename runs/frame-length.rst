FRAME.length written during traffic
===================================

The interface said only that a FRAME write in frame gives the frames in flight a
mixed length and that FRAME should be written with the lanes disabled. This
record covers the specification of the write during traffic, now in the
interface's Configuration load section, and the testbench cases that check it.

What the RTL does
-----------------

The register block loads the whole programmed copy into the live copy at a grid
cycle 0 (L), once the request has crossed into the core domain. All four lanes
read the one live ``frame_len``, each block at its own points:

.. list-table::
   :header-rows: 1

   * - block
     - reads ``frame_len``
   * - framer
     - ``last_position`` one cycle ahead of the end of each position, and
       ``fill_last`` at the end of the fill
   * - distributor
     - ``following_last`` one cycle ahead of its grid slot, four cycles before
       ``in_start``
   * - window control
     - ``cfg_frame_len_q`` taken into the step's ``frame_len`` at ``start_q``,
       one cycle after ``in_start``, and used for ``absent``, the known zeros
       and the frame-order assertion of every position swept in the step
   * - gather
     - ``selected_sent`` at the ``out_start`` of each retire burst, 6 cycles
       after ``in_start``
   * - skew monitor
     - ``frame_last`` and ``high_from``, every cycle

Lane ``l`` starts its steps at grid cycle ``8l``, so every step that starts
after L takes the new length. Lane 0's step at L itself still takes the old one
in the distributor and the window, while its retire burst is gathered with the
new one.

The window keeps rows by slot, not by frame. A position whose index comes
within two of either length is swept with rows taken from whatever slots follow
it, so a frame swept with the other frame's length loses its termination or
merges into the next frame's first rows. The framer and the distributor end a
frame by the length in force at its last positions. The specification therefore
states a hand-over rule: the demapper changes every lane at a frame boundary,
and the load must fall after the last position of the frame before the change
has retired and before the lane steps in position ``Tmin - 1`` of the first
frame at the new length. Within the rule every frame decodes as at a fixed
length and nothing is lost. Back to back at the bound that leaves ``Tmin - 7``
steps, five at T = 12 and 20. After a pause of TIMEOUT + 576 cycles the window
is flushed and the rule opens up to the frame start. The behaviour outside the
rule is described from the RTL and stated as not specified, because it depends
on which positions the window holds and can end in a loss of frame alignment.

The load carries the whole programmed copy, so a FRAME write after a register
reset also loads the reset values of CONTROL, LEVELS and TIMEOUT.

Cases
-----

``model/slice.py`` takes loads of the live configuration, each at a grid cycle
0. Its framer and distributor end frames with the length in force at their
decisions, and the window and the gather take the length of each step. It
estimates each step's grid slot and refuses a case whose load lies within one
grid period of a step that would break the rule (``UnspecifiedChange``). The
testbench reads timed writes from ``writes.hex`` and fails the run unless the
acknowledge leaves exactly one grid cycle 0 for the load. Three cases change
from T = 12 to T = 20 and one from 20 to 12, with two frames at each length,
at the pre-FEC rate p.

.. list-table::
   :header-rows: 1

   * - case
     - point of the load
     - checked
   * - ``frame_length``
     - back to back at the bound, lanes at positions 8 and 9 of the first frame
       at T = 20 (mid-frame on all four)
     - every od word, LOST, STATUS sync, FRAME read back
   * - ``frame_length_start``
     - after a pause, at the grid cycle 0 where lane 0 takes in position 0 of
       the first frame at T = 20
     - every od word, LOST, STATUS sync, FRAME read back
   * - ``frame_length_skew``
     - after a pause, lane skews 0, 20, 220 and 280, between the first steps
       of lanes 1 and 2 at T = 20
     - every od word, LOST, STATUS sync, and skew after the last frame start
   * - ``frame_length_reset``
     - FRAME written in the first ``clk_reg`` cycle after ``rst_reg_n``, back
       to back at the bound, T = 20 to 12, LEVELS = 0x0608 in the setup
     - every od word with mark_level 4 after the load, LOST, STATUS sync,
       FRAME and LEVELS read back

The four folders run in the ``reg_reset`` run after its own case
(``+case=reg_reset,frame_length,frame_length_start,frame_length_skew,frame_length_reset``).

Runs
----

The runs used the Verilator build of ``tb/run.sh`` with the clock period
0.941 ns. The first two rows ran on the branch before main's multi-case support
was merged, the others on the merged branch.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - seconds
   * - ``TB_ONLY=reg_reset tb/run.sh``, the run's own case alone
     - pass
     - 1.11
   * - each folder alone, ``+test=reg_reset +case=NAME``
     - pass, 0 mismatches, LOST 0
     - 1.04, 1.19, 1.01 and 0.74
   * - ``TB_ONLY=reg_reset tb/run.sh`` with the five folders
     - pass
     - 5.75 (Verilator)
   * - the same in the four-state simulator, held to 4 threads
     - pass
     - 12.57
   * - both again after adding the STATUS read 256 cycles after the load
     - pass, sync 1111 in all four folders
     - 5.77 and 15.50
   * - both again after narrowing the acknowledge window to 60 to 10 cycles
       before the load and keeping 3 cycles to the acknowledge outside a reset
     - pass
     - 6.27 and 16.22
   * - ``frame_length_reset`` changed to T = 20 to 12, alone
     - fail, 8 errors: every lane's two frames at T = 12 judged cut short
       against the setup's T = 20 by the output frame rule; 0 mismatches
     - about 1
   * - the reg_reset run after the frame rule took each frame's own length
     - pass, in Verilator and in the four-state simulator
     - 6.22 and 15.71
   * - ``tb/run.sh``, all twelve runs, Verilator only, before the merge of
       main's lane-stop cases
     - 12 pass (the four-state runs not made)
     - 21.4 together
   * - the same after that merge, which adds two folders to the lane_stop run
     - 12 pass
     - 27.1 together
   * - the same after merging main's reduced_rate change, the testbench
       unchanged
     - 12 pass
     - 24.1 together
   * - ``TB_ONLY=reg_reset`` and ``TB_ONLY=lane_stop`` after the merge, with
       the four-state simulator
     - pass in both simulators
     - reg_reset 6.23 and 25.01, lane_stop 3.71 and 15.65
   * - ``signoff run signoff/ldpc_slice.toml --only lock,design,bench`` after
       the merge
     - design and bench pass (bench 16 of 16 items), lock not applicable
     - 108.5 for the bench check, build included

The cases add about 5 s of Verilator time to the run list. A few lines of the
hosting run:

.. code-block:: text

   write of 00000014 to 000c at stimulus cycle 2320 acknowledged at 2331, load expected at grid cycle 0 of line 2368
   lane 0: 3136 words compared, 0 mismatches, 0 beyond the expectation, 0 frames cut short
   LOST 00000000 (XI 0 XQ 0 YI 0 YQ 0)
   STATUS 0000010f at stimulus cycle 2624: sync 1111, lanes 1111 must be in sync
   STATUS 000001cf at stimulus cycle 6111: sync 1111, skew 1100; the stimulus gives sync 1111, skew 0 20 220 280 cycles
   register reset released at stimulus cycle 3400 (43835.544 ns)
   write of 0000000c to 000c at stimulus cycle 3400 acknowledged at 3424, load expected at grid cycle 0 of line 3456

Bad inputs
----------

Each new check was run once on a case changed to break it, with the testbench
of that time. Every run ended with BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - input
     - how it failed
   * - ``frame_length`` with the write left out (meta[15] = 0, no writes.hex)
     - 5,005 errors, the first at od word 1,471 of lane 0 (position 26, marks
       ``7f45`` for ``ff45``)
   * - ``frame_length`` with the load one grid period late, and one early, in
       writes.hex
     - 1 error each: acknowledged at stimulus cycle 2332, the load may miss grid
       cycle 0 of line 2432 (2304)
   * - writes.hex missing, a line with a leading 1, a line more than meta[15]
     - 1 error each: file cannot be opened, line 0 missing or malformed, more
       lines than meta.hex gives
   * - writes.hex naming frame 1 as the first at T = 20
     - 4 errors before the frame rule took each frame's length: the scan
       parses the frames wrongly and expects LOST 1 on every lane, the slice
       reports 0. 8 errors after it: the same, and every lane's second frame
       judged cut after 10 positions with marks in its last two
   * - ``frame_length_reset`` expectations that keep LEVELS = 0x0608 after the
       load
     - 262 errors at T = 12 to 20, from od word 1,239 of lane 0 on (marks
       ``ff5b`` for ``bf5b``); 101 errors at T = 20 to 12, the first at od word
       2,224 of lane 2 (``ff72`` for ``7f72``)
   * - the ``frame_length`` generator with the load three grid periods early
       or late
     - refused with ``UnspecifiedChange``. Early: step 32 sweeps position 11
       of a frame of 12 positions at length 20. Late: the first frame at T = 20
       ends after 12 positions, and step 38 sweeps its position 10 at length 20.

Expectations made with the load one grid period early are identical to the
committed ones, because the load stays inside the hand-over. Only the timing
check above can see that shift.

The read-back checks of FRAME and LEVELS after a write during traffic were
seen to fail on a copy of the RTL under the build folder whose register block
reads FRAME and LEVELS back with bit 0 of each field inverted, built from a copy
of the testbench's file list, each folder run alone in ``test=reg_reset``
(Verilator, testbench of f18473c):

.. code-block:: text

   frame_length:       ERROR at 2529.700 ns: write during traffic: register 000c reads 00000015, expected 00000014
   frame_length_reset: ERROR at 3641.700 ns: LEVELS after the register reset and the FRAME write: register 0008 reads 00000508, expected 00000408

Probe outside the rule
----------------------

One probe, not kept as a case, moved the write and the load of ``frame_length``
seven grid periods earlier, to cycle 1,920, while the window still held the last
positions of the second frame at T = 12. Every lane then sent 58 positions
instead of 56. Positions 10 and 11 of that frame left as positions 20 and 21
with data 0 and no od_start, so every later word was compared two positions
out of step and about 2,000 words a lane mismatched. Before the extra
positions, position 19 of lane 1 already differed in a mark. LOST stayed 0,
and STATUS read sync 1111 at cycle 2,624. This agrees with what the interface
says of such a load.

.. code-block:: text

   ERROR at 2230.170 ns: lane 0 word 1120 (position 20 word 0): expected start 1 data ff6e, got start 0 data 0000
   lane 0: 3136 words compared, 2007 mismatches, 112 beyond the expectation, 0 frames cut short
   LOST 00000000 (XI 0 XQ 0 YI 0 YQ 0)

Not checked
-----------

* Loads outside the hand-over rule ran only in the probe above, one load with T
  growing. What the interface says about a load during the framer's last old
  frame, or after position ``Tmin - 1`` of H, comes from reading the RTL.
* The split of lane 0's step at L (old length in the distributor and window,
  new length in the gather) does not show in any case, since the cases keep the
  load inside the rule.
* A shorter T (20 to 12) ran only back to back, in ``frame_length_reset``, and
  the shortest pause of TIMEOUT + 576 cycles was not run; the cases pause 1,600
  cycles or more at a TIMEOUT of 512.
* STATUS.lane_sync is read once in each folder, 256 cycles after the load, and
  the skew bits are compared only in ``frame_length_skew``, after its last
  frame start.
* The model's step slots are estimates. They were not compared with the RTL's
  ``in_start`` cycles, since the testbench does not reach inside the design.
