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

Full-buffer cut and timeout on every lane
-----------------------------------------

A later run (``--only lock,design,bench,coverage,mutants`` on the merge that specified the
full-buffer cut for 62-word positions) met both bars but left four control mutants, each
in one lane:

.. code-block:: text

   survivor 99 (control): rtl/slice/ldpc_deskew.sv:88: lane[3].u_deskew.end_valid stuck at 0 in 'end_valid & (read_pointer[9:2] == end_line)'
   survivor 102 (control): rtl/slice/ldpc_deskew.sv:64: 'write_pointer[5:0] != 6'd0' stuck at 0, lane 3
   survivor 94 (control): ldpc_distributor.sv empty_run bit 0 stuck at 1, lane 2
   survivor 105 (control): ldpc_distributor.sv 'words_left == {4'd0, line_count}' stuck at 1 for 'fill <= 1'b0', lane 0

Only lane 1 went beyond the demapper bound (``test=frame_end``), and only lane 1 stopped
inside a frame (``test=lane_stop``), so the take-back, the cut at the head and the moved
frame start were exercised on lane 1 alone, as was the timeout that completes a position
with filler. Mutants are drawn on random lanes.

Two cases changed. In ``test=freeze`` every lane now sends a lead frame
first. On lanes 0, 2 and 3 it runs at one word a cycle, the full buffer cuts it after 233
to 257 positions, and the next frame start arrives while the write pointer is off a slot
boundary. The testbench compares these lanes as it does lane 1 of ``test=frame_end`` (LOST,
lane sync, the output up to the cut, the next frame word for word) and now also measures
the latency of the next frame of a cut lane, so the freeze frames keep their latency and
STATUS checks. In ``test=lane_stop`` lanes 0 and 2 also stop inside a frame, for 3 and
5 x TIMEOUT cycles.

Each new test was run once on a copy of the RTL under ``build/`` with the mutant's change
made by hand in one lane, and on the real RTL:

.. list-table::
   :header-rows: 1

   * - broken copy
     - run
     - result
   * - ``end_valid`` held at 0 in ``head_end``, lane 3
     - ``test=freeze``
     - fails: ``lane 3: no frame start after the frame beyond the bound, 16688 words received``,
       ``LOST lane 3 is 0, expected 1`` (passes on the case before the change)
   * - ``jump`` held at 0, lane 3
     - ``test=freeze``
     - fails: ``lane 3: no frame start after the frame beyond the bound, 13048 words received``
       (passes on the case before the change)
   * - ``fill`` cleared at every filler line, lane 0
     - ``test=lane_stop``
     - fails: ``lane 0 word 560 (position 10 word 0): expected start 1 data e809, got start 1 data ff09``
       and more (passes on the case before the change)
   * - ``empty_run`` bit 0 held at 1, lane 2
     - ``test=lane_stop``
     - passes, not caught
   * - none
     - all 12 runs, Verilator and the four-state simulator (``tb/run.sh``, 4 jobs)
     - 24 of 24 pass, the Verilator runs 21.2 s together (17.8 s before) on a loaded machine.
       ``test=freeze`` was run again in both after its last change: pass, 5.8 s and 20.2 s

The latency of the next frame of a cut lane, which the testbench now measures, was seen to
fail once on a copy of the freeze case with its limit lowered from 720 to 600 cycles (worst
653, 613 and 663 cycles on lanes 0, 2 and 3, ``BENCH FAIL``).

A first form of the freeze case left 2,048 idle cycles after each cut lead frame. The
``head_end`` mutant passed it. Lane 3 then ended after 234 positions instead of 233, by the
timer as read from the RTL, and the testbench accepts any cut point for a cut frame. The idle time is now 128 cycles, below
TIMEOUT/2, and the table shows the final form.

The ``empty_run`` mutant is not caught by a timeout. Read from the RTL, ``empty_run`` acts
only through ``flushed``, which is read only while ``flush_count`` is 0. Every run of four
or more empty steps after a position step is a whole flush of 8, so a lane never holds 4 to
7 empty steps with ``flush_count`` at 0. By this reading the mutant, which reports
``flushed`` after 4 empty steps, changes no output. It stands as a listed survivor, likely
equivalent but not proved.

The run that followed (``signoff run signoff/ldpc_slice.toml --only
lock,design,bench,coverage,mutants -j 4`` on these cases, default draw) passed its four
stages, with SIGNOFF PARTIAL because the other checks were not run. Mutants 99, 102 and 105
were caught, the first two by ``test=freeze`` and the third by ``test=lane_stop``.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - equivalent
     - survived
   * - all modules (bar 26 of 30)
     - 27
     - 2
     - 3
   * - control logic (bar 14 of 20)
     - 17
     - 1
     - 3

The stages took 15 s (design), 209 s (bench), 244 s (coverage) and 898 s (mutants) on a
machine shared with other work. Survivors of this run, with reasons read from the RTL and
not shown by a run except where noted:

.. list-table::
   :header-rows: 1

   * - mutant
     - likely reason
   * - 2: ``u_window_xi.u_control.a_base`` logic stuck at 1
     - as before, at a frame's first position the base rows hold empty states
   * - 14, 90: ``u_skew.frame_last[0]`` stuck at 0, ``since[l] == frame_last`` stuck at 1
     - as before, the skew counters restart at every frame start and never reach the frame
       length while lanes are in sync
   * - 19: ``u_grid.grid_start`` stuck at 1
     - as before, loading the live configuration every cycle only moves when it is seen
   * - 94: ``empty_run`` bit 0 stuck at 1, lane 2
     - likely equivalent, see above; the lane 2 timeout of ``test=lane_stop`` was shown not to
       catch it on a broken copy
   * - 103: ``~bist_raddr[6]`` stuck at 1 in ``u_window_yi.u_channel_rel``
     - as before, the engine neither writes nor compares those addresses for a 64-word macro

Mutants of the partition after the code-rate change
---------------------------------------------------

The partition's whole sign-off run in ``make signoff`` on a clean clone of 589410d
caught 29 of 30 mutants (one more proved equivalent) and 19 of 20 on control logic,
against bars of 85% and 70%. Its two survivors were read from the RTL only, with no run
to show the reason, so they stand as listed weaknesses of the testbench:

.. list-table::
   :header-rows: 1

   * - mutant
     - likely reason
   * - 22: ``u_control.freeze_level[2]`` stuck at 0 where the level is taken at the first
       column of a step
     - no case programs a freeze level with bit 2 set: the cases use 8 (the reset value)
       and 0
   * - 102: ``u_control.reset_n`` stuck at 1 in the write-stage registers
     - likely equivalent while a reset lasts more than one cycle: the stage before the write
       stage is cleared by the reset, so the write stage empties one cycle later anyway, and
       every reset in the cases lasts at least 4 cycles
