========================
Consuegra-LDPC interface
========================

``ldpc_slice`` takes four lanes from the demapper, sends decisions and marks of
the same four lanes to the outer decoder, and is programmed through a request and
acknowledge port on ``clk_reg``. Every port is a ``logic`` packed vector. Lane
``l`` of a 64-bit bus is bits ``16l+15`` to ``16l``, and lane 0 is XI, 1 XQ, 2 YI
and 3 YQ. Bits 7 to 0 of a lane word are decisions, and bits 15 to 8 their
reliability bits (input) or marks (output). The stream order of the bits and the
decoding rules are in the specification.


Top ports
=========

.. list-table:: ``ldpc_slice``
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps (10 ns in shift)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 8 ns (10 ns in shift), asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``dm_valid``
     - in
     - 4
     - ``clk_core``
     - bit ``l``: lane ``l`` of ``dm_data`` holds a word
   * - ``dm_data``
     - in
     - 64
     - ``clk_core``
     - four lane words: decisions and reliability bits
   * - ``od_valid``
     - out
     - 4
     - ``clk_core``
     - bit ``l``: lane ``l`` of ``od_data`` holds a word
   * - ``od_start``
     - out
     - 4
     - ``clk_core``
     - bit ``l``: this word is word 0 of position 0 of a frame
   * - ``od_data``
     - out
     - 64
     - ``clk_core``
     - four lane words: decisions and marks
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - test
     - selects the shift path of the scan flip-flops
   * - ``scan_mode``
     - in
     - 1
     - test
     - 1 in shift mode, opens every clock gate through its test enable
   * - ``scan_in``
     - in
     - 40
     - chain's
     - ``[8l+7:8l]`` to partition ``l``, ``[39:32]`` to the top's own chains
   * - ``scan_out``
     - out
     - 40
     - chain's
     - the same split

In ``func`` the scan ports are static with ``scan_en`` and ``scan_mode`` at 0. The
I/O budgets are 380 ps of input delay on ``dm_*``, 420 ps of output delay on
``od_*`` and 4 ns in both directions on ``reg_*``.


Demapper input
==============

A lane word is taken in every ``clk_core`` cycle in which its bit of ``dm_valid``
is high. There is no back-pressure, and ``dm_valid`` can be low in any cycle. The
lanes are independent and can be skewed. Each lane carries whole frames, header
included: 64 header words with the frame alignment word in words 0 to 3, then T
positions of 62 words, then ``2T mod 64`` fill words, which are sent as 0 and
ignored. At the reset value T = 295 a frame is 64 + 18,290 + 14 = 18,368
words. Words 62 and 63 of a position, bits 48 to 63 of column 7, are punctured
and never sent. A word with its ``dm_valid`` bit low is ignored.

A lane carries at most ``floor(62n/64) + 16`` words in any window of n cycles.
This bound is a bucket and not an average over a frame: from an idle line a
lane can send 512 words back to back and then 62 words in every 64 cycles, and
a frame then takes at least 18,944 cycles (296 steps). Input beyond the bound
fills the deskew buffer. A full buffer drops the frame being written whole if
it has not yet started, or cuts it at once if it has. Either counts in LOST,
and the next frame that keeps the bound is decoded.

A lane that sends no word for more than TIMEOUT.cycles cycles inside a frame,
after the first 4 words of position 0, ends that frame, which counts in LOST,
unless the lane sends again before the slice has passed on every complete line
that arrived before the stop. A position of the frame is decoded if at least
its first 4 words (even position) or first 2 words (odd position) arrived
before the stop, because the slice starts a position only with the whole
4-word deskew line that holds its word 0, and an odd position's word 0 is word
2 of a line. A decoded position that has not all its words is completed with
filler words. The words of a position that did not start are dropped. After a
stall that ended a frame the lane may send the rest of that frame, which is
dropped, or a new frame, which is decoded unless it fills the deskew buffer
(see Colliding requests).

The specified skew is 64 cycles between the frame starts of any lane and lane 0.
Skew beyond it sets STATUS.skew and changes nothing else.


Outer decoder output
====================

Each lane sends its retired positions 0 to T-3 in order, each as its 56
information words (columns 0 to 6) in 56 consecutive cycles with ``od_valid[l]``
high, in the same bit order as the input. Column 7 and positions T-2 and T-1 are
never sent. ``od_start[l]`` is high with word 0 of position 0 of every frame and
low otherwise. Positions are sent without the header, so a complete frame is
``(T-2) x 56`` words after its ``od_start``, 16,408 at T = 295. Payload byte
``k`` (0 to 16,319) of the OTU-4 frame is bits ``[7:0]`` of word ``k`` after
``od_start``, bit ``b`` of the byte in bit ``b`` of the word, and the remaining
words, 88 at T = 295, carry fill zeros. Between positions ``od_valid[l]`` can be
low for any number of cycles, and lane ``l`` of ``od_data`` is 0 while it is
low.

.. list-table:: Output of one position on lane ``l``
   :header-rows: 1

   * - cycle
     - ``od_valid[l]``
     - ``od_start[l]``
     - lane ``l`` of ``od_data``
   * - 0
     - 1
     - 1 for position 0 of a frame, else 0
     - word 0: decisions ``[7:0]``, marks ``[15:8]``
   * - 1 to 55
     - 1
     - 0
     - words 1 to 55
   * - 56 on
     - 0 or the next position
     - 0 or as above
     -

The fill bits (payload index ``448 i + 64 c + j`` of 130,560 or more, which
at T = 295 is columns 3 to 6 of position 291 and all of 292) are known zeros
and leave with decision 0 and mark 1. A frame cut short by a timeout, by a new frame
start, by a full deskew buffer or by disabling its lane has fewer than T
positions, and the next ``od_start`` on the lane ends it. Every mark of a
position is 0 when one of its rows below T lacked a member at its retire sweep,
which marks the positions next to the cut. The latency from the first word of a
position on ``dm_data`` to its last information word (word 55) on ``od_data`` is
at most 720 cycles at full rate, the demapper bound, and ``720 + 512 (1/ρ - 1)``
cycles, rounded up, with input at a fraction ``ρ`` of the bound's rate of 62
words in 64 cycles. Positions of a frame that a timeout ends, and positions that
wait behind the flush of a frame cut short, are outside these limits, for as
long as the specification's section Latency derives.


Register port
=============

Protocol
--------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds them until it sees ``reg_ack``. The block raises ``reg_ack`` at the
first rising edge of ``clk_reg`` that samples ``reg_req`` high, for exactly one
cycle. In that cycle ``reg_rdata`` holds the read data, or 0 for a write, and
``reg_rdata`` is 0 in every other cycle. The host drops ``reg_req`` after
``reg_ack``. A request is served once, however long ``reg_req`` stays high, and
the block must see ``reg_req`` low at a rising edge before it takes the next
request.

.. list-table:: A read or write, in ``clk_reg`` cycles (cycle ``n`` starts at rising edge ``n``)
   :header-rows: 1

   * - cycle
     - host
     - block
   * - 0
     - ``reg_req`` = 1, address, write flag and data stable
     -
   * - 1
     - holds
     - ``reg_ack`` = 1 from edge 1, which sampled ``reg_req`` high, and
       ``reg_rdata`` valid for a read
   * - 2
     - ``reg_req`` = 0
     - ``reg_ack`` = 0
   * - 3
     - next request can start
     -

Every address in the 16-bit space is acknowledged. An address that is not listed
below, including one whose low two bits are not 0, reads 0 and ignores writes.
Reserved bits read 0 and ignore writes. While the register domain is in reset the
block holds ``reg_ack`` low and ignores requests.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 71

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x0000
     - ID
     - RO
     - ``[31:0]`` 0x4C445043
   * - 0x0004
     - CONTROL
     - RW
     - ``[3:0]`` lane_en (0xF), ``[4]`` freeze_en (1), ``[5]`` cg_force (0)
   * - 0x0008
     - LEVELS
     - RW
     - ``[3:0]`` freeze_level (8), ``[11:8]`` mark_level (4)
   * - 0x000C
     - FRAME
     - RW
     - ``[8:0]`` length T (295), a written value below 4 is stored as 4
   * - 0x0010
     - TIMEOUT
     - RW
     - ``[11:0]`` cycles (512), a written value below 128 is stored as 128
   * - 0x0014
     - BIST
     - W, RO
     - write: ``[0]`` start (1 starts BIST, 0 does nothing); read: ``[0]`` busy
       (0), ``[1]`` done (0), ``[2]`` refused (0)
   * - 0x0018
     - BIST_FAIL
     - RO
     - ``[5:0]`` top (0), ``[11:6]`` XI (0), ``[17:12]`` XQ (0), ``[23:18]`` YI
       (0), ``[29:24]`` YQ (0)
   * - 0x001C
     - STATUS
     - RO
     - ``[3:0]`` lane_sync (0), ``[7:4]`` skew (0), ``[8]`` core_ready,
       ``[9]`` load_pending (both follow the resets, see Resets)
   * - 0x0020
     - LOST
     - RO
     - ``[7:0]`` XI, ``[15:8]`` XQ, ``[23:16]`` YI, ``[31:24]`` YQ (0)

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - CONTROL.lane_en[l]
     - lane ``l`` is decoded. When it falls the lane is flushed and its data
       dropped.
   * - CONTROL.freeze_en
     - freezing is allowed
   * - CONTROL.cg_force
     - every clock gate is forced open, with no change of function
   * - LEVELS.freeze_level
     - an unfrozen bit with ``|L|`` at least this level freezes (0 freezes every
       eligible bit, 13 to 15 never freeze)
   * - LEVELS.mark_level
     - a bit with ``|L|`` at least this level at its retire sweep is marked
   * - FRAME.length
     - T, positions per frame (4 to 511). A frame has ``2T mod 64`` fill words
       after its last position, and the information bits with payload index
       130,560 or more are fill. A write during traffic must follow the
       hand-over rule in Configuration load.
   * - TIMEOUT.cycles
     - core cycles without input after which a stalled frame is ended (128 to
       4,095)
   * - BIST.busy, done, refused
     - a run is going on, the last accepted run has finished, the last start was
       refused. An accepted start clears done and refused.
   * - BIST_FAIL
     - one bit per SRAM, set when the march finds a fault, kept until the next
       accepted start. The top's bits are deskew 0 to 3, output decisions and
       output marks. A partition's bits are message e0, e1, e2, channel
       decisions, channel reliability bits and flags.
   * - STATUS.lane_sync[l]
     - the framer of lane ``l`` is in SYNC
   * - STATUS.skew[l]
     - lanes ``l`` and 0 are both in SYNC, and the latest frame start of either
       lane that has been decided found no frame start of the other lane within
       64 cycles before or after it. A start is decided when its partner
       arrives, or 65 cycles after it. Exactly 64 cycles is within the bound. A
       lane's frame start is the arrival of word 0 of its position 0. Bit 0 is
       always 0.
   * - STATUS.core_ready
     - the core is out of reset
   * - STATUS.load_pending
     - a configuration load, or the reload after a core reset, has not yet
       completed
   * - LOST
     - frames cut short by a timeout, by a new frame start or by a full deskew
       buffer, and frames that a full deskew buffer dropped whole, per lane,
       saturating at 255, cleared only by the core reset

CONTROL, LEVELS, FRAME and TIMEOUT read back the programmed copy, that is the
last written value (as stored), even while its load is pending.

Configuration load
------------------

The datapath uses a live copy of CONTROL, LEVELS, FRAME and TIMEOUT on
``clk_core``. A write to any of them updates the programmed copy, and its
acknowledge follows as for any write. The block then captures the whole
programmed copy into a holding register and raises a request to the core. The
core takes the holding register at its next grid cycle 0, so every lane uses the
new values from its next step on. From the acknowledge on, STATUS.load_pending
reads 0 only once the new values are live. Poll load_pending rather than assume
a figure from the table.

.. list-table:: Time until the live copy is loaded
   :header-rows: 1

   * - case
     - core cycles
   * - write with no load in flight
     - 3 to 67, at the next grid cycle 0
   * - write while a load is in flight (queued behind it)
     - up to about 160
   * - reload after a core reset, counted from the release
     - 3 to 28 (31 at 833 ps), taken at once rather than at a grid cycle 0

A write queued behind a load in flight is launched only once that load has
completed. If ``rst_reg_n`` falls before the launch, the queued write is lost.
The live copy then keeps the earlier value, which is consistent, and the
programmed copy takes its reset values. To avoid this, wait after every
configuration write until STATUS.load_pending reads 0.

The status fields (STATUS except core_ready and load_pending, LOST, BIST and
BIST_FAIL) are a copy of the core's state, refreshed continuously. A read
returns one consistent copy that is 30 to 54 ns old (4 to 7 ``clk_reg``
cycles). STATUS.core_ready follows the core's reset 2 to 3 ``clk_reg`` cycles
later.

Frame length during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four lanes share the live copy, so a new T reaches every lane at the same
grid cycle 0, called L here. Lane ``l`` starts its steps at grid cycle ``8l``,
and every step that starts after L uses the new T. Lane 0 starts a step at L
itself, and that step still uses the old T in the distributor and the window,
while its retire burst at L + 6 is already gathered with the new T. Each block
reads T at its own points:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - block
     - reads T
     - decides
   * - framer
     - at the end of every position, and at the end of the fill
     - whether the position is the frame's last, and the ``2T mod 64`` fill
       words after it
   * - distributor
     - when it steps a position into the window
     - whether that position ends the frame, followed by the header slot
   * - window
     - at the start of every step
     - the rows beyond the frame's end and the known-zero information bits of
       positions T-2 and T-1, for every position swept in the step
   * - gather
     - at every retire burst
     - whether the retired position is T-2 or T-1, which do not leave the slice

The demapper changes every lane to the new length at a frame boundary. Call H
a lane's first frame at the new length, ``Tnew`` its length and ``Tmin`` the
smaller of the old and the new T. Every frame of the lane is decoded as at a
fixed length, and LOST and STATUS.lane_sync do not change, when L meets the
hand-over rule:

* after the retire burst of the last position of the frame before H, and
* before the start of the lane's step that takes in position ``Tmin - 1`` of H.

With frames back to back at the demapper bound, the last position of the frame
before H retires at the latest in the step that takes in position 6 of H. The
first step after L must then take in one of positions 7 to ``Tmin - 1`` of H,
and lane 0 must not take in position 6 at L itself. That leaves ``Tmin - 7``
steps of 64 cycles, five at T = 12 and 20, and none below T = 8. When the
demapper pauses at least TIMEOUT.cycles + 576 cycles between the last fill word
before H and L, the lane has flushed its window by then, and L may fall at any
time before the step of position ``Tmin - 1`` of H, the frame start of H
included.

The rule holds for each lane on its own steps, so with lanes skewed the load
can fall between the frame starts of two lanes.

A load outside the rule is not supported, and the output of the frames around
it is not specified. For example, when L falls while the window still holds the
last positions of the frame before H, those positions and the first positions
of H are swept across the frame boundary, and the gather sends that frame's
positions up to index ``Tnew - 3``. When L falls while the framer is still in
the frame before H, or after the step of position ``Tmin - 1`` of H, the
framer or the distributor ends a frame at the wrong position, and frames can
be lost until the framer has found the alignment again.

To change T, use one of these procedures:

#. Pause: end the old traffic at a frame end, wait TIMEOUT.cycles + 576
   cycles from the last fill word, write FRAME and poll STATUS.load_pending until it reads 0, then
   start the frames at the new length. No frame is lost.
#. Timed hand-over: write FRAME while every lane sends H, such that the load
   lands within the window above on every lane. The load lands 3 to 67 cycles
   after the acknowledge when no other load is in flight, and the lane skew
   narrows the window further, so this needs a host timed with the demapper.

The load carries the whole programmed copy. After a register reset the
programmed copy holds the reset values, so a FRAME write that follows the reset
also loads the reset values of CONTROL, LEVELS and TIMEOUT. Write those
registers again first, and change T only after their loads have completed.

BIST procedure
--------------

#. Write CONTROL.lane_en = 0 and poll until STATUS.load_pending reads 0.
#. Wait at least 1 us, so that every lane has finished its flush of 8 empty
   steps and sent its last position.
#. Write BIST with ``[0]`` = 1.
#. Poll BIST until busy reads 0. If refused is 1, the lanes were not idle, so
   wait and start again. If done is 1, read BIST_FAIL.

Every march engine, the top's and the partitions', runs for 1,281 core cycles
(10N + 1 for the 128 addresses, the 64-word SRAMs inside the same sequence), so
a run takes about 1.2 us. From the acknowledge of a start write, BIST.busy reads
1 until the core's answer to that start has been copied back, so a read never
shows the previous run's result.

A start is accepted only when every lane is disabled in the live copy, each
lane's distributor has flushed its window and sent no step for R + 20 = 26
cycles, and the output buffers hold no position. BIST destroys the contents of
all 30 SRAMs, which the decoder never needs after a flush. Every lane is held
disabled while BIST runs.


Resets
======

Each reset must be held low for at least 4 cycles of its own clock with the
clock running. At power-up both resets must be low together for at least 4
``clk_reg`` cycles, because the crossing handshakes and the status copy are
cleared only while both domains are in reset. Assertion and release both take
effect two cycles later, through the synchroniser.

``rst_core_n`` resets every flip-flop of the core: framers, deskew and output
buffers, windows, grid counter, counters and BIST status. Input is dropped during
the reset. STATUS.core_ready reads 0 during the reset and 1 after it. The live
copy holds the reset values until it has been reloaded from the programmed copy,
and STATUS.load_pending reads 1 until then. The reload lands 3 to 28
``clk_core`` cycles after the release (31 at 833 ps), provided the register
domain is out of reset. Input that arrives after the release is taken at once,
but a frame found after the release starts its first position at least 64
cycles later, behind its header, so every position is decoded with the loaded
values. The register
port keeps working during a core reset.

``rst_reg_n`` resets the programmed copy to the reset values above and holds
``reg_ack`` low. The core keeps decoding with its live copy, which is never
cleared by ``rst_reg_n``. The holding register and the load request are not
cleared by ``rst_reg_n`` either, so a pending load completes. A request that is
high when the reset releases is served, and its acknowledge comes 2 ``clk_reg``
cycles after ``rst_reg_n`` rises.

The two resets can overlap in any order. An overlap starts no BIST run, sets no
BIST status and loads nothing that no write asked for. After an overlap the
status fields can read the reset values for up to 110 ns after the later
release.


Partition ports
===============

.. list-table:: ``ldpc_window``
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset, active low (the top's synchronised core reset)
   * - ``in_start``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse, a step begins
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - ``in_data`` holds a word of the current position
   * - ``in_frame``
     - in
     - 1
     - ``clk_core``
     - with ``in_start``: this step's position is index 0 of a frame
   * - ``in_data``
     - in
     - 16
     - ``clk_core``
     - decisions ``[7:0]``, reliability bits ``[15:8]``
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - retire burst, 8 consecutive cycles
   * - ``out_start``
     - out
     - 1
     - ``clk_core``
     - first word of a burst
   * - ``out_frame``
     - out
     - 1
     - ``clk_core``
     - with ``out_start``: the retired position is index 0 of its frame
   * - ``out_dec``
     - out
     - 64
     - ``clk_core``
     - decisions of one column, bit ``j`` for lane ``j``
   * - ``out_mark``
     - out
     - 64
     - ``clk_core``
     - marks of that column
   * - ``cfg_freeze_en``
     - in
     - 1
     - ``clk_core``
     - CONTROL.freeze_en
   * - ``cfg_cg_force``
     - in
     - 1
     - ``clk_core``
     - CONTROL.cg_force, forces every clock gate open
   * - ``cfg_freeze_level``
     - in
     - 4
     - ``clk_core``
     - LEVELS.freeze_level
   * - ``cfg_mark_level``
     - in
     - 4
     - ``clk_core``
     - LEVELS.mark_level
   * - ``cfg_frame_len``
     - in
     - 9
     - ``clk_core``
     - T
   * - ``bist_start``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse, starts the march
   * - ``bist_busy``
     - out
     - 1
     - ``clk_core``
     - the march runs
   * - ``bist_fail``
     - out
     - 6
     - ``clk_core``
     - per SRAM, kept until the next start
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - test
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - 8 chains
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - 8 chains

Partition input
---------------

A step starts with a one-cycle ``in_start``. A step in which ``in_valid`` is
high together with ``in_start`` is a position step, and ``in_data`` then holds
word 0. Words 1 to 61 follow in order in later cycles with ``in_valid`` high,
with gaps of any length. The punctured words 62 and 63 never come, and the
partition takes their bits as LLR 0 and channel decision 0. A step with
``in_start`` high and ``in_valid`` low is an empty step: no position enters, but
the window still sweeps and the oldest position still retires.

Every input is registered at the port. The partition samples its ``cfg_*``
inputs at ``in_start`` and uses them for the whole step, so they need not be
stable at other times. The exception is ``cfg_cg_force``, which drives the clock
gates directly and changes power only. ``in_frame`` marks position index 0, and
the partition counts the indices of a frame from there. The sender must keep
these rules, and RTL assertions in the partition check them:

* ``in_start`` comes at least 64 cycles after the previous ``in_start``, and only
  after the 62nd word of the previous position.
* ``in_valid`` without ``in_start`` carries only words of an open position, that
  is a position step whose 62 words have not all arrived.
* A position step without ``in_frame`` directly follows a position step.
* Every position has an index below T.
* A new frame starts only where no edge of the last two positions reaches its
  rows: directly after index T-1, after at least one empty step that follows
  index T-2, or after at least two empty steps otherwise.
* No step starts while BIST runs, and ``bist_start`` comes only while the
  partition is idle.

The top goes further than these rules. It sends at least one empty step after
index T-1 (the header slot, then one at each slot until the next frame can start
or 8 have been sent) and 8 empty steps after a frame cut short, it starts the
steps of partition ``l`` only at grid cycle ``8l`` of its 64-cycle grid, and it
holds ``in_data`` at 0 whenever ``in_valid`` is low. The partition itself needs
no alignment. Inputs are ignored while ``rst_n`` is low, and the outputs are
then 0.

.. list-table:: One step, in cycles from ``in_start``
   :header-rows: 1

   * - cycle
     - inputs
     - outputs
   * - 0
     - ``in_start``, ``in_valid`` with word 0 or low, ``in_frame``, ``cfg_*``
       on the port
     -
   * - 1 on
     - words 1 to 61 with ``in_valid``, gaps allowed
     -
   * - 6 to 13
     -
     - retire burst (R = 6) if the oldest slot holds a position
   * - 64 at the earliest
     - next ``in_start``
     -

Partition output
----------------

A position that streams in during step ``s`` retires in step ``s+8``, counting
empty steps. Its retire burst starts R = 6 cycles after that step's
``in_start`` and occupies cycles 6 to 13. ``out_valid`` is high for 8
consecutive cycles, and in burst cycle ``c`` ``out_dec`` and ``out_mark`` hold
column ``c``. ``out_start`` is high in the first cycle of the burst, and
``out_frame`` with it if the position has index 0. A step whose oldest slot is
empty has no burst, and a partition that gets no ``in_start`` holds still and
retires nothing.

Partition BIST
--------------

``bist_start`` is a one-cycle pulse, given only while the partition is idle (all
slots empty and no step running). It is registered at the port, so ``bist_busy``
rises 2 cycles after it and stays high for the 1,281 cycles of the march over
the six SRAMs. ``bist_fail`` keeps a 1 for every SRAM with a fault until the next
``bist_start``.


Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - register write during BIST
     - Acknowledged and loaded at the next grid cycle 0 as usual. The run is not
       affected. A lane enabled during the run takes no input until the run ends.
   * - BIST start while the lanes are not idle (a lane enabled in the live
       copy, a window not flushed, a step in the last 26 cycles, or a position
       left in the output buffers)
     - Refused. BIST.refused reads 1, busy reads 0, and done and BIST_FAIL keep
       their values.
   * - BIST start while BIST runs
     - Ignored. The run goes on, and refused, done and BIST_FAIL are unchanged.
   * - BIST start while the core is in reset
     - Dropped. refused is not set, and nothing else changes.
   * - core reset during BIST
     - The run stops. BIST and BIST_FAIL read 0 after the reset, and the SRAM
       contents are not specified.
   * - status read while the core is in reset
     - Acknowledged as usual. STATUS.core_ready reads 0 from 2 to 3 cycles after
       the reset takes effect, and load_pending reads 1. The other status fields
       read the core's reset values (0) from at most 54 ns after the reset takes
       effect, and before that a read can return the values from before the
       reset.
   * - register write or read in the first cycle after ``rst_reg_n`` rises
     - Served when the synchroniser releases and acknowledged 2 cycles after the
       rise. Configuration registers read their reset values before the write.
   * - register write or read in the first cycle after ``rst_core_n`` rises
     - Served as usual. The write's load and the reload after
       the reset both reach the live copy, in either order, and once load_pending
       reads 0 the live copy equals the programmed copy.
   * - write while a load is pending
     - Acknowledged at once, and the programmed copy is updated. The pending load
       completes with the holding register as it was captured. The whole
       programmed copy is then captured again and loaded at a later grid cycle
       0, up to about 160 core cycles after the write. load_pending stays 1
       until the last load completes.
   * - two writes before the core loads
     - Two loads: the first with the first write, the second with both. The live
       copy can hold the first write alone for one grid period or more.
   * - ``rst_reg_n`` during a pending load
     - The load completes with the holding register, that is with the written
       values. A write queued behind it and not yet launched is lost, and the
       live copy keeps the earlier value. The programmed copy takes its
       reset values, so it differs from the live copy until the next write to a
       configuration register or the next core reset. load_pending reads 1 after
       the reset until the load completes.
   * - ``rst_reg_n`` while a request waits for its acknowledge
     - The order is free: the request may or may not take effect. The host
       issues it again after the reset.
   * - core reset during a pending load
     - Both the pending load and the reload after the reset complete, and the
       live copy ends equal to the programmed copy.
   * - lane disabled mid-frame
     - From the next grid cycle 0 the framer stays in HUNT and writes nothing. A
       started position is completed with filler, the window is flushed with 8
       empty steps unless it is already flushed, and its positions leave with
       the whole-position mark rule. The deskew buffer is kept clear while the
       lane is off, LOST is unchanged, and the other lanes are not affected.
   * - skew beyond the bound
     - STATUS.skew[l] reads 1. Decoding, output and latency of every lane are
       unchanged.
   * - input during the core reset
     - Dropped, and not counted in LOST. From the release the framers hunt at
       once, with the reset values of the configuration until the reload lands
       3 to 28 cycles later (31 at 833 ps). A frame's first position follows
       its 64-word header, so every position of a frame found after the release
       is decoded with the loaded values.
   * - FRAME written while a lane is in frame
     - The new T applies from the next grid cycle 0. Frames are decoded as at a
       fixed length only under the hand-over rule in Frame length during
       traffic. Outside it the frames in flight get a mixed length, their output
       is not specified, and the framer can lose alignment and resynchronise
       after 3 missed headers.
   * - LEVELS, freeze_en or cg_force written during traffic
     - Every lane uses the new values from its first step after the next grid
       cycle 0, and each step uses one set of values.
   * - new frame start while a frame is still open
     - The open frame is cut and counted in LOST, its started position is
       completed, the window is flushed with 8 empty steps, and the new frame
       follows.
   * - new frame at once after a timeout that completed a position with filler
     - The deskew buffer can fill during the flush. The frame is then dropped
       whole if its position 0 has not stepped, or cut at once with its started
       position completed with filler. It counts once in LOST, and the frame
       after it is decoded if it keeps the bound. A frame that starts at least
       TIMEOUT.cycles + 64 cycles after the last word before the gap never fills
       the buffer.
