==========================
Consuegra-LDPC integration
==========================

``ldpc_slice`` is one hardened block with the four ``ldpc_window`` partitions
and all 30 SRAMs inside it. You instantiate it once per slice with its ports
connected as in the interface document. It has no parameters.

Clocks and resets
=================

Drive ``clk_core`` at 941 ps on the west edge and ``clk_reg`` at 8 ns on the
south edge. The two clocks are asynchronous, and the block synchronises every
crossing itself. In shift mode both run at 10 ns.

At power-up, hold ``rst_core_n`` and ``rst_reg_n`` low together for at least 4
``clk_reg`` cycles with both clocks running. After that they can be asserted and
released in any order and at any time, but each must stay low for at least 4
cycles of its own clock with that clock running. A core reset alone leaves the
register port working and the configuration intact, and the core reloads its
configuration within 28 core cycles of the release (31 at 833 ps) while the
register domain is out of reset. A register reset alone leaves the core
decoding with its last loaded configuration.

Demapper
========

Each lane carries its own frames of 64 + 62T + F words: a 64-word header with
the alignment word in its first four words, T positions of 62 words, and F =
2T mod 64 fill words, whose value is ignored. At the reset value T = 295 a frame
is 18,368 words with 14 fill words, the size of the reference frame that carries
one OTU-4 frame.

The demapper must keep every lane within a bucket bound: at most
floor(62n/64) + 16 words in any n consecutive cycles. A lane at the bound
delivers exactly one frame every 296 steps of 64 cycles, and its 512-word deskew
buffer does not fill. An average over a frame is not
enough, because a frame sent at one word a cycle and then followed by idle
cycles meets the average but fills the deskew buffer near position 230. Input
beyond the bound fills the buffer, and the frame is then dropped or cut by the
full-buffer rule. The four lanes may be skewed by up to 64 cycles against one another.

Outer decoder
=============

Each lane sends its own frames on its own timing, so the outer decoder must
frame each lane by itself. ``od_start[l]`` marks word 0 of position 0 of every
frame on lane ``l``. A complete frame carries the information words of
positions 0 to T-3, 56 words a position, with no header and no parity: 293 x
56 = 16,408 words at T = 295. Word w of a position holds bits 8(w mod 8) to
8(w mod 8) + 7 of block column w / 8, with the decisions in bits 7 to 0 and
their marks in bits 15 to 8. Lane ``l`` of ``od_data`` is 0 whenever
``od_valid[l]`` is low.

The decision bytes of a frame's words, in order, are the payload: byte k of the
16,320-byte OTU-4 frame is the decision byte of word k, bit b of the byte in
bit b. The last 88 words of a frame at T = 295 are known-zero fill. For another
T, information bit i of the frame (bit i mod 8 of word i / 8) is payload below
130,560 and fill at or above it.

A frame can be cut short by an input timeout, by a new frame start, by a full
deskew buffer or by disabling the lane. It then has fewer than T positions, and
the next ``od_start[l]`` ends it. The positions next to the cut have every mark
at 0, and the decoder should treat their bits as unreliable. LOST counts the
frames cut short by a timeout, by a new frame start or by a full deskew buffer,
and the frames that a full buffer dropped whole, but not those cut by disabling
the lane.

Programming
===========

After reset every lane is enabled with T = 295, freezing on at level 8, marks at
level 4 and a timeout of 512 cycles. To change them:

#. If FRAME is to change during traffic, first write CONTROL.lane_en = 0,
   poll STATUS.load_pending until it reads 0, and then wait at least 1 us, so
   that every lane has finished its flush of 8 empty steps before the new T is
   loaded.
#. Write FRAME, TIMEOUT and LEVELS, and after each write poll
   STATUS.load_pending until it reads 0.
#. Write CONTROL with the lanes to enable.
#. Poll STATUS.load_pending until it reads 0.

Waiting for load_pending after each write matters because a write queued behind
a load in flight is lost if ``rst_reg_n`` falls before it is launched. A load
normally takes 3 to 67 core cycles.

LEVELS and CONTROL.freeze_en can change during traffic and apply from the next
step of each lane. FRAME should change only while the lanes are disabled and
flushed, or under the hand-over rule in the interface's section Frame length
during traffic.

To run BIST, disable every lane, wait for load_pending to read 0 and then at
least 1 us, write BIST[0] = 1, and poll BIST until done. A run takes about 1.2
us (1,281 core cycles). If BIST.refused reads 1, a lane was not yet idle.
BIST_FAIL has one bit per SRAM.

Power and IR drop
=================

The IR limit is 3% static drop per rail at 1.25 times the virus power, that is
2.4% at the virus power. The top takes 1.8% from the bump to the partition pins
and each partition 0.6% from its pins to its cells. Every SRAM counts 3 mW. At
the virus power (193.0 mW at the slow corner), sign-off gives the top 1.54% on VDD
and 1.46% on VSS, and each partition, after its ECOs, 0.35% and 0.38%, so the two
levels together drop at most 1.89%, or 2.36% at 1.25 times the virus power.

The block is an L whose notch at the north-east, 0.4 W by 0.4 H, belongs to the
outer decoder. The block expects VDD and VSS bumps on a 50 um checkerboard over
its outline, the first site 25 um in from the south and west edges, each landing
as a 20 um square on M9, none in the notch and none whose landing comes within 5
um of an edge. The outline is 344.640 x 385.020 um with the notch from (206.766,
231.120), which gives 40 bumps (20 VDD, 20 VSS). M8 and M9 inside the outline carry
power only, and the block's signals stay on M7 and below.

The outer-decoder pins of lanes 0 and 1 are on the notch's west-facing edge and
those of lanes 2 and 3 on its south-facing edge. The demapper pins are on the
west edge, and the register port, ``clk_reg``, ``rst_reg_n`` and scan on the
south edge.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout and copies them to
``build/ldpc_window/eco_root_hold/handoff`` (the partition after its ECOs) and
``build/ldpc_slice/eco_clock_balance/handoff`` (the top after its clock ECO). Each timing view and its parasitics come from a session of
their own corner.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the top with the four partitions merged, and the partition alone; the
       SRAMs are empty cells, since the kit has no layout for them
   * - LEF
     - abstracts of the top's L outline and of the partition, with pins and
       obstructions
   * - Liberty
     - timing models of the top and of the partition at the slow, typical and
       fast corners
   * - netlist
     - final Verilog of the top and of ``ldpc_window``
   * - SPEF
     - parasitics of both levels at the three corners
   * - SDC
     - constraints of both levels in ``func`` and ``shift``

The partition's timing views are written from its final layout, after its ECOs, and carry
its own clock tree, from its ``clk_core`` pin to the SRAM clocks and the flip-flops. The
table gives the first entry of each view's clock tree latency tables, which is for a sharp
clock edge at the pin. The earliest sink is an SRAM clock, which hangs ahead of the
flip-flops, and the latest a flip-flop. Release 1.1 brought the latest back from release
1.0's 313.3 ps to 283.6 ps at the slow corner.

.. list-table:: Clock latency inside ``ldpc_window``, from its timing views (ps)
   :header-rows: 1

   * - corner
     - earliest (SRAM clock)
     - latest (flip-flop)
   * - slow
     - 216.95
     - 283.58
   * - typical
     - 152.93
     - 210.39
   * - fast
     - 118.07
     - 168.82

The top's tree is balanced against these latencies by the top's clock ECO, which delays the
top's own tree root and shortens the partitions' clock chains. A top built on other views
must read its skew across the hierarchy again.

1.2 GHz grade
-------------

``make GRADE=1200 handoff`` builds the same views of the 1.2 GHz grade into
``build/ldpc_window_1200/eco_spot_straps/handoff`` and ``build/ldpc_slice_1200/handoff``.
The grade's constraints are ``ldpc_window_1200.func.sdc`` with the shared
``ldpc_window.shift.sdc``, and ``ldpc_slice_1200.func.sdc`` and ``ldpc_slice_1200.shift.sdc``.
The ports, the I/O budgets in absolute time, the bumps and the outline are those of
the base grade, and each SRAM counts 3.39 mW.

The grade's partition views carry a different latency. Their earliest clock tree
latency is the flip-flops' mean arrival, and their latest the latest flip-flop, both
measured on the view's own parasitics, because the grade's top tree balances to the
flip-flops and not to the SRAM clocks. The SRAM clocks hang about 25 ps ahead of that
mean, which the tables leave out.

.. list-table:: Clock latency inside the grade's ``ldpc_window``, from its views (ps)
   :header-rows: 1

   * - corner
     - flip-flops' mean
     - latest flip-flop
   * - slow
     - 242.19
     - 256.28
   * - typical
     - 174.75
     - 188.65
   * - fast
     - 137.13
     - 150.97

The views' sessions print these figures in ``views/view_latency_CORNER.log``.

Timing and power figures that involve the SRAMs rest on the kit's abstract SRAM
models and are estimates.
