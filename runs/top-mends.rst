Top RTL mends after the freeze: frame end, timeout, skew, reset crossing and output
=====================================================================================

Simulation of the frozen RTL (84305b5) against the interface and the specification, at 941 ps
with legal input, showed seven defects in the top (``rtl/slice/``). The RTL freeze allows a
change for a defect that a test finds, so each one is mended in the RTL, and each has a test in
the project's testbench that fails on the frozen RTL and passes after the mend. The partition's
RTL, layout, views and ECOs are unchanged. Both tops are laid out again from the mended RTL
(see the README's release 1.4 section for their sign-off).

The failures below come from one run of the final testbench (``tb/run.sh``, Verilator) on a
checkout of the release with ``rtl/slice/`` taken back to 84305b5. Seven of the twelve runs
failed there: rates, frame_end, skew, lane_stop, core_reset, bist and reduced_rate. On the
mended RTL all twelve pass at 941 ps, and the same seven, run by hand at 833 ps, pass too.

Defects, causes and mends
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - defect
     - cause
     - mend
     - test
   * - 1. latency over 720 cycles when a frame follows another at once
     - The window held still after the header slot while the next frame's header and fill
       arrived. A step also needed the operation port free, so an odd position missed its
       slot when the even position's 2-word last line was read within 4 cycles of the
       decision point.
     - The distributor sends an empty step at each slot after a frame's end while no position
       can start. An operation blocks the next for one cycle a word, so a step can follow a
       2-word read 2 cycles later.
     - cases ``back_to_back`` (T = 31 at the bound, run ``rates``) and ``reduced_pair``
       (T = 24, one idle cycle in three, run ``reduced_rate``)
   * - 2. frames lost, or 512 cycles late, after a pause a little shorter than TIMEOUT
     - The end-of-frame flush was timed from the last word written, so it could fire while
       the next frame's header arrived, and its 8 empty steps ran as one block of 512
       cycles.
     - The timed flush is removed. The empty steps of defect 1 retire a frame's last positions
       and yield to a new frame at every slot.
     - case ``short_pause`` (T = 12, pauses of 241 to 298 cycles, run ``frame_end``)
   * - 3. new frame lost after a stall that ended the previous frame
     - The framer got nothing from the timeout and kept counting the ended frame.
     - The timeout returns the framer to HUNT, and the deskew write pointer moves on to the
       next slot boundary. An RTL assertion checks that no word is written in that cycle.
     - case ``stop_restart`` (T = 12, TIMEOUT = 200, stall of TIMEOUT + 64 to + 94, run
       ``lane_stop``)
   * - 4. the timeout fires late
     - ``expired`` was registered from the previous cycle's timer (TIMEOUT + 2), and the timer
       ran only once position 0 had stepped.
     - The timer counts from the last word in every state and fires TIMEOUT + 1 cycles after
       it.
     - case ``stop_timeout`` (stalls of TIMEOUT + 1 and + 2 cycles, run ``lane_stop``)
   * - 5. STATUS.skew wrong at the demapper bound and against lane_sync
     - Each lane's count ran modulo (T + 1) x 64 cycles, shorter than a frame at the bound.
       ``skew`` was registered from ``in_sync`` and lagged ``lane_sync`` by one cycle.
     - The monitor pairs the frame starts of lane l and lane 0 within 64 cycles and uses no
       frame time. ``skew`` is formed from the current ``in_sync``.
     - phases ``skew_bound`` and ``skew_sync`` of run ``skew``, a check of every STATUS
       read against lane_sync, and ``skew_gap`` judged by the new definition
   * - 6. ``od_data`` not 0 in the first cycle of a core reset
     - ``od_data`` had no reset. The distributor's ``in_data`` had the same fault.
     - Both reset with their valid bits.
     - a check of ``od_data`` in every cycle of every run, and phase ``output_reset`` of run
       ``core_reset``
   * - 7. an overlap of the two resets starts BIST or sets BIST.refused
     - The register side decided that both domains were in reset from a view of the core that
       lags by 2 to 3 ``clk_reg`` cycles, and cleared the BIST and load toggles after the
       core had left reset. The core read the change as a start or a load.
     - The core takes a toggle change that arrives while it sees the register reset (delayed
       by 3 core cycles) as a clear. The register side skips status copies for 5 cycles after
       a clear, and the core holds captures for 63 cycles.
     - phase ``reset_overlap`` of run ``bist``, both orders, leads of 2 to 30 ns

Failures on the frozen RTL
--------------------------

.. code-block:: text

   rates         lane 2 position 54: latency 721 cycles, limit 720
   reduced_rate  lane 3 position 18: latency 963 cycles, limit 952
   frame_end     lane 1 word 560 (position 10 word 0): expected start 1 data ff49, got start 1 data ff78
   lane_stop     STATUS lane_sync 0 is 1 at stimulus cycle 2192, 0 expected
   skew          STATUS skew 1100, expected 1110
   skew          skew_bound: STATUS 000001cf at stimulus cycle 1026, lane_sync 1111 and skew 1110 expected
   core_reset    lane 0: od_data ffbd with od_valid 0, 0 expected (rst_core_n 0)
   bist          reset_overlap: BIST reads 00000004 after the resets (core reset first, lead 2.0 ns), 0 expected

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - mended RTL
   * - worst latency, ``back_to_back`` (limit 720)
     - 722 cycles
     - 665 cycles
   * - worst latency, ``reduced_pair`` (limit 952)
     - 963 cycles
     - 887 cycles
   * - worst latency after the pause, ``short_pause`` (limit 720)
     - 1,094 cycles, one frame lost
     - 660 cycles, LOST 0
   * - ``stop_restart``: LOST and new frames out
     - LOST 2, no new frame
     - LOST 1, both new frames whole
   * - ``stop_timeout``: stall of TIMEOUT + 1 cycles
     - frame kept, LOST 0
     - frame ended, LOST 1
   * - ``skew_bound``: STATUS reads without lanes 1 to 3 skewed
     - 6 of 64
     - 0 of 64
   * - ``reset_overlap``: BIST after the resets
     - 0x4 (refused) at every core-first lead
     - 0
   * - testbench, all twelve runs in Verilator
     - 11.9 s (frozen testbench)
     - 18.5 s

Open and unchecked
------------------

* Positions that wait behind the flush of a frame cut short are outside the latency limits.
  The specification's Latency section derives how long (up to 1,099 cycles on lane 3 after a
  timeout, measured 1,108 with the burst). The case of a cut by a new frame start or a full
  buffer, up to 512 cycles more, is derived and not simulated.
* By reasoning, not simulated: if a framer loses and finds alignment again while the old
  frame is still open, and the lane then stalls inside the new frame's header for more than
  TIMEOUT, the old frame's timeout sends the framer back to HUNT and the new frame is lost too.
* The testbench treats the timeout as exact and leaves out the clause that a lane which sends
  again before every complete line is passed on keeps its frame. No case reaches that clause.
* Not covered by a case: defect 1 at T = 63, 295 and 12, defect 2's traffic at 31 words in 32
  cycles and its 13-frame pause sweep, and defect 4's sweep over all 64 grid phases (two are
  covered). Scratch runs outside the repository covered these on the mended RTL.
* ``skew_sync`` catches the frozen fault in 1 of 40 loads at each period, so its margin is thin.
  In ``reset_overlap`` the unrequested load carries the same values as the reload that
  follows, so the frozen RTL fails it through the BIST reads alone.
* The four-state runs of the new phases were made on the frozen RTL only, by hand.
