=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three parts (ordinary operation, limits and mode changes, budgets),
and read a second time once the decoding rules were fixed. The code-rate change
after the RTL freeze was read again from the requirements, the plan and the
specification (rows C1 to C4), with no severity given. The 1.2 GHz speed grade
was read from the requirements, the plan's section on the grade, its proposed
limits and the release 1.2 records, with its budgets recomputed (rows G1 to G4).
Each row gives the failing case, its severity, the fix or the reason for none, and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - A frame whose edges simply stop at its end leaves every bit of the last
       position with one edge, so two information bits of one check form a
       codeword of weight 2 that no number of sweeps corrects.
     - medium
     - The frame is terminated. The information bits of positions T-2 and T-1 are
       known zeros, frozen with decision 0.
     - The model's minimum-weight check over a frame's last positions, and
       ``test=frame_end`` with such a pair of bits flipped.
   * - O2
     - A row accumulated from empty in every sweep forgets its retired members,
       and its parity can then invert every message to the newest position. The
       newest rows also sent magnitudes from incomplete member sets. An all-zero
       codeword hides both.
     - high
     - Base states for the two oldest rows, taken when a position retires, and
       magnitude 0 from every row that is not yet valid.
     - Every testbench run, on random codewords (never all-zero) checked bit for
       bit against the model, ``test=virus`` in particular, and ``test=rates`` at
       0, ``p/2``, ``p`` and 3%.
   * - O3
     - The sizing counted 5 written bits per bit, but the channel SRAMs' write
       ports belong to the input stream.
     - medium
     - The sweep writes 4 bits per bit, the flag and three edge signs, and a
       frozen bit writes its decision into all three signs.
     - RTL assertion that no SRAM port takes two addresses in one cycle, on every
       run.
   * - O4
     - With 720 cycles of latency, about 70 are left for lane skew, while the
       deskew SRAMs hold 512 words.
     - medium
     - Skew bound of 64 cycles. The lanes are no longer released together, each
       partition starts on its own phase of a 64-cycle grid (``in_start`` at
       grid cycle ``8l``), and the output lanes are not realigned. Latency
       ``597 + wait + l``, at most 663 cycles. STATUS.skew compares each lane's
       frame start with lane 0's at either lane's start, modulo the frame time,
       with exactly 64 cycles inside the bound.
     - ``test=virus`` with skews of 0, 21, 43 and 64 cycles and its
       ``latency_cycles`` goal (668 measured after the code-rate change, with
       one lane at the longest grid wait), and ``test=skew`` with lanes 64
       cycles early and 65 and 300 cycles late, checking STATUS.skew.
   * - O5
     - The input stream's first write to the retiring slot fell in cycles 0 and 1,
       when the sweep reads the same word.
     - medium
     - The stream writes column ``k`` no earlier than cycle ``8k+5`` after
       ``in_start``, while the sweep reads column ``k`` of the retiring slot in
       cycle ``k+3``.
     - RTL assertion against a read and a write of one address in one cycle, and
       the SRAM model returning X in that case.
   * - L1
     - A reset of the register domain alone changes the static levels bit by bit
       at an arbitrary core cycle, and bits freeze wrongly.
     - high
     - Programmed copy on ``clk_reg``, live copy on ``clk_core`` loaded by a
       handshake at grid cycle 0 and never cleared by ``rst_reg_n``.
     - ``test=reg_reset`` and ``test=core_reset`` (160 cycles of reset), each in
       mid-traffic with an access in the first cycle after the reset, and
       ``test=freeze``, all checked against the model.
   * - L2
     - One stopped lane stops all four and the others overflow, and a window
       holds its last positions until input resumes.
     - medium
     - The lanes run independently. After TIMEOUT.cycles the stopped lane's
       position is completed with filler and its window flushed with 8 empty
       steps.
     - ``test=lane_stop``: the other three lanes are unchanged and the stopped
       lane's positions come out.
   * - L3
     - With one idle input cycle in eight the steps stretch and the latency
       passes 720 cycles.
     - medium
     - The 720-cycle limit holds at full rate. At a fraction ``ρ`` of the cycles
       the specification allows ``720 + 512 (1/ρ - 1)``, rounded up.
     - ``test=reduced_rate`` against that limit, with ``ρ`` counted against
       the demapper bound of 62 words in 64 cycles (738 measured against 775 at
       one idle cycle in eight), and the figure of ``test=virus``.
   * - L4
     - Forcing the clock gates open corrupts banks that use the gate as their only
       enable.
     - medium
     - Every gated register also holds through its enable in its D logic. The
       accumulating check-state rows hold through their data path instead,
       because a merge with no message selected leaves the state unchanged.
     - ``test=virus`` with CONTROL.cg_force = 1, checked against the model, and
       the RTL assertions ``accumulating_holds`` and ``merge_idle``.
   * - L5
     - The sign-off cell limits are twice the statement of work's estimates.
     - high
     - No change. The limit is a ceiling set at twice the estimate because
       synthesis settings alone move the count by half. The specification takes
       the count of the trial synthesis and the outline follows it.
     - The trial synthesis (38,209 cells for a partition, 10,326 for the top's
       own logic), signoff's size check and the CI utilisation check.
   * - B1
     - A partition at about 3.2 W/mm² under the checkerboard bumps can drop more
       than 1.6% at the top.
     - high
     - Split moved to 1.8% top and 0.6% partition at the virus power. An early IR
       run on the placed top sizes M7 to M9 before routing.
     - The early IR run, an estimate on stand-in partition views at 207 mW (VDD
       1.01%, VSS 1.08% against the top's 1.8%), then signoff's ir check at
       both levels with the bump array as power sources.
   * - B2
     - signoff adds the 3 mW per SRAM to the Liberty's own clock-pin energy of
       about 5.7 mW, so each SRAM counts about 9.5 mW.
     - high
     - The flow writes a run-time copy of each SRAM's Liberty without
       ``internal_power`` and with unchanged timing, so each SRAM counts 3 mW.
     - signoff's power report showing 3 mW per SRAM, and a flow check that the
       copy's timing arcs equal the kit's.
   * - B3
     - The plan's own flip-flops do not fit a 127 x 80 um partition at 54%.
     - medium
     - The partition is sized from the synthesized netlist, 39,127 cells in the
       flow, to a core of 156.384 x 97.740 um at 54.13% (56.04% placed), and the
       top box from that.
     - The trial synthesis (38,209 cells), the flow's floorplan and placement,
       and the CI utilisation and aspect check.
   * - B4
     - Latency against lane skew, the case of O4.
     - medium
     - As O4.
     - As O4.
   * - B5
     - Rows in narrow SRAM access channels get no taps, and hold buffers at the
       SRAM pins break the tap rule.
     - medium
     - Six 14 um channels do not fit the 156 um core, so every channel is 6.0 to
       6.3 um wide under a hard placement blockage, with the rows cut beside
       each SRAM. The SRAM clock pins take an early branch so that their 50 ps
       hold is met by skew.
     - signoff's early tap check on the placed partition in CI, and the hold
       buffer count at the SRAMs in the run record.
   * - S1
     - At T = 286 the frame carries 284 x 448 = 127,232 information bits (15,904
       bytes) in 18,368 bytes, 416 bytes short of the 16,320-byte OTU-4 frame that
       the reference frame of the same size carries. The code overhead is 12.5%
       of the codeword (14.3% over the information), 15.5% over the information
       for the whole frame.
     - medium
     - Closed by the code-rate change. Words 62 and 63 of every position are
       punctured and T is 295, so 293 x 448 = 131,264 information bits carry the
       130,560 bits of the OTU-4 frame and 704 known-zero fill bits in the same
       18,368 words.
     - ``test=frame_end``, lane XI: a 16,320-byte payload from a pattern typed
       into the case generator is placed into the payload bits, encoded, sent
       at p and decoded. The testbench compares the first 16,320 decision bytes
       of the output frame with the payload byte for byte and checks that the
       other 88 words decide 0.
   * - S2
     - The outer decoder is not told where a frame starts, and after a frame cut
       short it cannot find the next one.
     - high
     - ``od_start[3:0]``, high with word 0 of position 0 of every frame.
     - ``test=lane_stop`` and ``test=frame_end`` compare ``od_start`` with the
       model.
   * - S3
     - Positions flushed after input loss leave with marks although some of their
       checks never saw all members.
     - medium
     - Whole-position rule: every mark of a position is 0 when one of its rows
       below T was invalid at its retire sweep.
     - ``test=lane_stop`` against the model.
   * - S4
     - A register reset during a pending load could clear the holding register
       while the core takes it, so the live copy gets a mix of old and reset
       values.
     - high
     - The holding register and the request flag are not cleared by ``rst_reg_n``
       alone, so the load completes with the written values. A write queued
       behind that load is still lost if ``rst_reg_n`` falls before it launches.
       The live copy then keeps the earlier value, and software waits for
       STATUS.load_pending = 0 after each write.
     - ``test=reg_reset`` with the reset placed during a pending load.
   * - C1
     - A frame-average duty rule lets a compliant demapper lose every frame: a
       frame at one word a cycle followed by 576 idle cycles meets the average,
       but the deskew ring gains 2 words a step and the full-buffer rule cuts
       the frame near position 230. No test drove the real bound.
     - not rated
     - The demapper bound is a bucket of at most ``floor(62n/64) + 16`` words in
       any ``n`` cycles. Input beyond it fills the ring, and the full-buffer
       rule alone cuts the frame.
     - ``test=virus``, every lane at the bound. ``test=frame_end``: lane YI
       sends two frames at the bound (every word against the model, LOST 0), and
       lane XQ sends a frame at one word a cycle and the next frame at the bound
       right after it. For XQ the run checks that LOST reads exactly 1, that
       STATUS.lane_sync reads 1 during the next frame, that the positions up to
       seven before the cut equal the model and the last two carry no marks, and
       that the next frame equals the model word for word. ``test=freeze`` cuts a
       lead frame beyond the bound on lanes XI, YI and YQ in the same way, with
       the next frame start arriving off a slot boundary of the ring. The ports
       do not show
       which rule ended the frame beyond LOST and the output, and those are what
       the run checks.
   * - C2
     - With 62-word positions the last line of a frame at T = 295 is incomplete
       in the 4-word deskew ring and waits for the next frame, so a single frame
       times out into LOST and continuous traffic retires positions at 730
       cycles.
     - not rated
     - The framer writes the 14 fill words into the ring, so a frame's data is
       whole lines, and the distributor skips them.
     - ``test=frame_end``, lane XI: one frame then silence, all 16,408 od words
       against the model, LOST 0. The testbench starts each case on the step
       grid, and a sweep of all 64 grid phases found the longest wait for a
       step at phase 55 within a frame and at phase 40 across frame starts.
       ``test=virus`` has a lane at phase 55 and ``test=rates`` every lane at
       phase 40. These runs, ``test=frame_end`` and ``test=freeze`` check the
       latency of every position that later input retires against 720 cycles
       and print it (683 cycles at most, in ``test=rates``).
   * - C3
     - The 704 fill bits span two positions, so freezing one position's
       information bits leaves 256 of them unknown, and below T = 294 the fill
       would be negative.
     - not rated
     - Fill is every information bit at or above bit 130,560 of the frame,
       columns 3 to 6 of position T-4 and all of T-3 at T = 295, and the
       specification gives the fill for any FRAME.length.
     - ``test=frame_end`` at the FRAME reset value of 295 and ``test=freeze``
       with FRAME = 300. The testbench derives the fill from that rule, checks
       that every fill word decides 0 and is marked, and compares every payload
       bit with the model.
   * - C4
     - At freeze_level 0 a punctured bit with LLR 0 freezes with the channel
       decision of a channel SRAM word that is never written, X in the SRAM
       model and arbitrary in silicon.
     - not rated
     - The lane forces the channel decision of a punctured bit to 0 as well as
       its magnitude, in the RTL and in the model.
     - ``test=freeze`` at freeze_level 0 with freezing on, against the model. The
       channel words of the punctured lanes are never written. The Verilator
       run starts from random register and memory contents
       (``+verilator+rand+reset+2``, seed 7), the four-state run from X, so
       both show a lane that reads those words. The four-state reset check
       (``scripts/xcheck``) covers the control outputs.
   * - G1
     - The top's clock script lines up the partition view's earliest sink, an SRAM
       clock at 216.95 ps, with the top's register mean (433.2 ps), so XI's latest
       flip-flop lands at 231.7 + 283.58 = 515.2 ps and the spread over 41,890
       registers is 121.8 ps against 100 ps. The grade keeps the same early SRAM
       branch, and editing the top's clock script changes an input of the base
       grade's stages.
     - high
     - The grade's partition views give the flip-flops' mean and latest arrival as
       their clock tree latency (``flow/ldpc_window/view_latency.tcl``, read by the
       grade alone), and the top's own tree balances to them with the clock script
       unchanged. The grade has no clock ECO. The configuration paths through
       ``cfg_mark_level`` were timed again.
     - ``make hierarchy-skew GRADE=1200`` with its latency report, and
       ``make flat-timing GRADE=1200`` (``runs/grade-1200-top.rst``). The spread
       meets 100 ps and misses the 60 ps goal, because XI and XQ arrive 38 to
       55 ps after YI and YQ once routed.
   * - G2
     - Scaled with the clock the top is at 1.743% on VDD, and with 1.5 mW of SLVT
       leakage a partition and 1.1 mW from sizing at 1.800% of its 1.8%. M8 and M9
       are already at the widest straps, M7 is the only signal layer over the
       partitions, and the base grade's grid script is an input of the base top.
     - high
     - The split stays at 1.8% and 0.6%. Sign-off's IR run of the grade's first
       routed top, with its SLVT and sizing counted, came in under the limit, so
       the grade keeps the base grade's top grid, which leaves the base's grid and
       bump sources as they are. The early run of the placed top came after it.
     - The grade's sign-off ``power`` and ``ir`` runs of the top: 1.768% on VDD and
       1.676% on VSS at 221.2 mW, with 0.35 mW of SLVT leakage over the slice, and
       ``make ir-early-slice GRADE=1200`` on its placed database (0.89% and 1.16%,
       ``runs/grade-1200-top.rst``).
   * - G3
     - The partition's strap ECO places straps beside (86, 58) to (100, 69) um, the
       base layout's root buffers, and the rail feed at (41.77, 68.04) um, and the
       hold round sizes against a 53.5 ps setup margin from release 1.1. On a
       partition placed again at 833 ps the straps miss the new spots and the hold
       round sizes every near-critical path.
     - medium
     - The base grade's ECOs serve the base alone. The grade's partition ECO takes
       its spots by query from its own frozen layout's sign-off map and repairs
       slew on that run's parasitics (``eco/ldpc_window/spot_straps.tcl``). It has
       no hold round, since the frozen layout meets hold.
     - ``ldpc_window_1200`` and ``ldpc_window_1200.eco_spot_straps``: VDD 0.929% to
       0.540%, VSS 0.630% to 0.547%, setup +30.7 ps before and after
       (``runs/grade-1200-partition-ir.rst``).
   * - G4
     - The top's ``func`` and ``shift`` constraints bound ``rst_core_n``,
       ``rst_reg_n`` and both clock crossings with ``set_max_delay 941``, one core
       period, and the grade's limits set ``max_delay_ns = 0.833``.
     - medium
     - The grade has its own constraints, with every figure derived from the core
       period at 833 ps in both modes at both levels. The base grade's files are
       unchanged.
     - The grade's sign-off ``sdc``, ``exceptions`` and ``slack`` checks in both modes
       at both levels.
