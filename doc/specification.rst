============================
Consuegra-LDPC specification
============================

Consuegra-LDPC is one slice of the soft-aided forward error correction of a
coherent optical DSP. The slice takes the four tributary lanes of one carrier
(XI, XQ, YI and YQ) from the demapper, 8 hard decisions and 8 reliability bits
per lane and cycle. It decodes each lane's spatially coupled LDPC stream in a
window decoder of its own, and sends the decisions with one reliability mark per
bit to the outer hard-decision decoder. Each lane carries its own FEC frames, so
skew between the lanes never mixes data of two lanes inside a decoder (the paper
*Soft decision based triple-concatenated FEC for 100 Gb/s submarine cable
systems*, section 3, uses the same per-lane frames).

The design is in ASAP7 with a core clock of 1.0625 GHz (941 ps). The top,
``ldpc_slice``, holds the framers, the deskew buffers, the distributor, the
output buffers, the register block and BIST, with six SRAMs. It contains four
copies of the hardened partition ``ldpc_window``, one per lane
(``u_window_xi``, ``u_window_xq``, ``u_window_yi``, ``u_window_yq`` for lanes
0 to 3), each with six SRAMs of its own.


The code
========

Positions and checks
--------------------

The code is quasi-cyclic and spatially coupled with a circulant size Z of 64.
A position is 512 bits in 8 block columns ``c`` = 0 to 7 of 64 bits, and bit
``(c, j)`` is bit ``j`` (0 to 63) of column ``c``. Columns 0 to 6 carry
information (448 bits) and column 7 carries parity (64 bits). Within a frame
the positions have indices ``i`` = 0 to T-1, and row ``i`` holds the 64 checks
``k`` = 0 to 63 that belong to position ``i``.

Every bit ``(i, c, j)`` has three edges ``e`` = 0, 1 and 2. Edge ``e`` goes into
check ``(j + S[e][c]) mod 64`` of row ``i + e``. A check of row ``r`` therefore
has 24 members, one bit of each column of positions ``r``, ``r-1`` and ``r-2``.

.. list-table:: Circulant shifts S[e][c]
   :header-rows: 1
   :stub-columns: 1

   * - edge
     - c = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - e = 0
     - 26
     - 63
     - 28
     - 57
     - 42
     - 57
     - 54
     - 0
   * - e = 1
     - 24
     - 31
     - 11
     - 22
     - 43
     - 11
     - 40
     - 30
   * - e = 2
     - 47
     - 33
     - 25
     - 2
     - 52
     - 49
     - 52
     - 26

The shifts are chosen so that the lifted graph has no 4-cycle. The parity
column has three edges like the others, with the identity circulant on edge 0,
which keeps every column at weight 3 and the encoder causal.

Encoder
-------

``S[0][7]`` is 0, so parity bit ``j`` of position ``i`` is the only parity bit of
position ``i`` in check ``j`` of row ``i``. It is the XOR of the other 23 members
of that check: columns 0 to 6 of position ``i`` (edge 0), and all 8 columns of
positions ``i-1`` (edge 1) and ``i-2`` (edge 2). Members of positions below 0 do
not exist. The encoder is causal and needs only the two previous positions.

Frame and termination
---------------------

A frame is a header of 64 words followed by T positions of 64 words each. The
decisions of header words 0 to 3 hold the frame alignment word (FAW) 0xF6, 0xF6,
0x28, 0x28. Header words 4 to 63 are reserved and ignored, and the reliability
bits of the whole header are ignored. T is the register field FRAME.length with
a reset value of 286, so a frame is (T+1) x 64 = 18,368 words by default. T is a
register so that the frame length can change without a new netlist, and 286
gives a frame of 18,368 bytes, the size of the reference frame below. The
header takes exactly one step of the window, which gives every lane one empty
step between frames.

Rows below 0 and edges from positions below 0 do not exist. Rows T and T+1 are
absent, so the edges of positions T-2 and T-1 into them carry magnitude 0 and no
sign, and they are never merged. The information bits (columns 0 to 6) of
positions T-2 and T-1 are known zeros. The transmitter sends them as zeros, and
the decoder ignores what it receives for them and treats them as frozen bits
with decision 0. Without this termination every bit of the last position would
keep a single edge, and two information bits of one check would form a codeword
of weight 2.

Stream order
------------

The demapper and the outer decoder use the same order. Word ``w`` (0 to 63) of a
position carries the bits ``n = 8w`` to ``8w+7``, where ``n = 64c + j``.

.. list-table:: Bit order of a 16-bit lane word
   :header-rows: 1

   * - word bits
     - input (demapper)
     - output (outer decoder)
   * - ``[b]``, b = 0 to 7
     - decision of bit ``(c, j)``, ``c = w / 8``, ``j = 8 (w mod 8) + b``
     - decision of the same bit
   * - ``[8+b]``
     - reliability bit of that decision
     - mark of that decision

Rate and overhead
-----------------

The code rate is 448/512. The parity takes 12.5% of the codeword, which is an
overhead of 14.3% over the information. At T = 286 a frame carries
(T-2) x 448 = 284 x 448 = 127,232 information bits (15,904 bytes) in 18,368 bytes
of decisions, because the header takes 64 bytes, the parity 2,288 bytes and the
termination 112 bytes. The whole frame has an overhead of 15.5% over its
information.

The paper on the concatenated NB-LDPC FEC for 100G OTU-4 (section II.C) uses a
frame of the same 18,368 bytes to carry the 16,320 bytes of an OTU-4 frame. This
frame falls 416 bytes short of that. Matching it needs a code change, for
example puncturing about 3,328 of the frame's 18,304 parity bits, and that
change is open.


Decoding
========

The decoder runs min-sum with no offset over a window of 8 positions. The rules in this
section are bit-exact, and the reference model in ``model/`` must match them bit
for bit.

Messages
--------

.. list-table:: Channel LLR
   :header-rows: 1

   * - decision
     - reliability bit
     - LLR
   * - 0
     - 0
     - +2
   * - 0
     - 1
     - +3
   * - 1
     - 0
     - -2
   * - 1
     - 1
     - -3

A variable-to-check message (v2c) is a sign and a magnitude of 0 to 3. A
check-to-variable message (c2v) has a magnitude of 0 to 3.

Each check keeps a compressed state of 10 bits.

.. list-table:: Check state
   :header-rows: 1

   * - field
     - bits
     - meaning
     - empty state
   * - min1
     - 2
     - smallest v2c magnitude merged
     - 3
   * - min2
     - 2
     - second smallest v2c magnitude merged
     - 3
   * - idx
     - 5
     - member that gave min1, as ``8e + c``; 31 is none
     - 31
   * - par
     - 1
     - XOR of the v2c signs merged
     - 0

A member is named relative to its row by ``{e, c}``, so its position is the row
index minus ``e``. A member's v2c with magnitude ``m`` and sign ``s`` merges as
follows: if ``m < min1`` then ``min2 = min1``, ``min1 = m`` and ``idx`` is the
member, else if ``m < min2`` then ``min2 = m``, and in both cases ``par ^= s``.
Members merge in ascending order of position index and then column, so on a tie
the earliest member keeps ``idx``.

The c2v from a valid row to a member with stored sign ``s_own`` has the
magnitude ``mag``, where ``mag`` is ``min2`` if the member is ``idx``
and ``min1`` otherwise, and the sign ``par ^ s_own``. An invalid or absent row
sends magnitude 0. No offset is applied, because with 3-bit messages an offset of
1 zeroes every c2v of a check that holds one unreliable member, and the reference
model then corrects almost nothing.

Window, steps and sweeps
------------------------

The window holds 8 position slots. In every step the oldest position is swept
for the last time and retires, and the position streaming in (or nothing, in an
empty step) takes its slot. Every step performs one sweep over the 8 window
positions, oldest first, one column of 64 bits per cycle.

.. list-table:: Sweep schedule within a step
   :header-rows: 1

   * - step cycle ``t``
     - position swept
     - column
   * - 0 to 7
     - oldest (retiring)
     - ``t``
   * - ``8a`` to ``8a+7``
     - age ``a`` (0 is the oldest)
     - ``t mod 8``
   * - 56 to 63
     - newest complete position
     - ``t mod 8``

The position that streams in during step ``s`` is first swept in step ``s+1``,
as the newest. It gets exactly 8 sweeps, in steps ``s+1`` to ``s+8``, and the
last of them is its retire sweep in cycles 0 to 7 of step ``s+8``. Every step
counts, empty steps included. Empty slots are swept as nothing: they take no
reads, no writes and no merges.

For every bit swept, the sweep uses the row states C of the previous sweep and
the bit's edge signs stored by the previous sweep:

#. Form ``c2v_e`` for e = 0, 1, 2 from row ``i + e``.
#. Form the posterior ``L = LLR + c2v_0 + c2v_1 + c2v_2`` (range -12 to 12).
#. Form ``v2c_e = L - c2v_e``, saturated to -3 to 3, with sign 1 for a negative
   value and sign 0 for zero. Store the three signs as the bit's edge signs.
#. Decide 1 if ``L < 0``, 0 if ``L > 0`` and the channel decision if ``L = 0``.
#. Apply freezing and marking (below).
#. Merge each ``v2c_e`` into the accumulating state A of row ``i + e``, unless
   that row is absent.

At the end of the sweep ``C(r)`` takes the value of ``A(r)`` for every row
accumulated in it. A row is no longer read in a sweep once its newest member has
been swept, so ``C(r)`` can be replaced as soon as position ``r`` has merged.

Row validity and base states
----------------------------

Row ``r`` of a frame is valid at a sweep if every existing member position
(``r-2``, ``r-1`` and ``r``, with index 0 or more) was swept in an earlier sweep,
including members that have since retired. At its first sweep all rows of a
position are therefore invalid, and a row whose member never arrived (a frame cut
short) is never valid.

A row's accumulation starts from its base state ``B(r)`` if the row has retired
members, and from the empty state otherwise. When position ``i`` retires,
``B(i+1)`` and ``B(i+2)`` take the values of ``A(i+1)`` and ``A(i+2)`` just after
the retiring position's columns have merged, so they hold the final v2c of every
member up to index ``i``. Two base rows exist at any time.

Rows never mix frames. A header gives one empty step between frames, rows from T
on are absent, and after a frame cut short the window is flushed with 8 empty
steps before a new frame enters.

Freezing and known zeros
------------------------

A bit is frozen if its stored flag is 1 or it is a known zero. A frozen bit sends
``v2c_e`` of magnitude 3 on all three edges with the sign of its decision, keeps
its decision, needs no posterior and has mark 1. Its flag and edge signs are
written back unchanged, except that a known zero writes flag 0 and signs 0.

An unfrozen bit freezes at a sweep when CONTROL.freeze_en is 1, ``|L|`` is at
least LEVELS.freeze_level, and every existing row of the bit was valid at this
sweep (absent rows count as valid). Level 0 freezes every such bit. The bit's
flag is written 1 and its three edge signs are written as its decision, and its
v2c in this same sweep already have magnitude 3 with the decision's sign.

A position's stored flags are taken as 0 at its first sweep, because the flag
SRAM is not cleared by a reset and a slot that enters the window may hold flags
from earlier use. No bit can freeze at its first sweep, so this never changes a
correct flag. The retire sweep also writes the retiring slot's flags as 0.

Marks and output
----------------

A retiring position leaves as 8 words (columns 0 to 7) of 64 decisions and 64
marks, taken from its retire sweep. The mark of a bit is 1 if the bit is frozen
or ``|L|`` is at least LEVELS.mark_level at the retire sweep.

Every mark of a position is then 0 if any existing row of the position (rows
``i``, ``i+1`` and ``i+2`` below T) was invalid at its retire sweep. This
whole-position rule catches the positions next to a cut in the input, whose
decisions rest on checks that never saw all their members. Known zeros have
decision 0 and mark 1 unless the whole-position rule clears the marks. An empty
slot retires as nothing.

Note that when a timeout completes a position with filler words (see the
distributor), the position two before the filler has all its rows valid, so its
marks follow the ``|L|`` rule although one of its rows includes filler.


Partition ``ldpc_window``
=========================

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
   * - window controller
     - step timing, slot and address generation, frame boundaries, sweep order,
       row validity and row promotion
   * - variable-node lanes (64)
     - posterior from the channel LLR and three c2v, three v2c, decision
   * - forward shifter
     - rotates the three rows' 64 c2v (576 bits) into lane order
   * - inverse shifter
     - rotates the 576 bits of new v2c back into check order
   * - check-node state units
     - 10 complete rows, 4 accumulating rows in flight and 2 base rows, in
       clock-gated banks of flip-flops
   * - reliability-threshold unit
     - freezing and marks, the whole-position rule
   * - memory wrappers and BIST
     - one wrapper per SRAM with its BIST multiplexers, one march engine for the
       six SRAMs

Every clock-gated register also holds its value through its enable in its own D
logic. Forcing every gate open (CONTROL.cg_force) therefore changes power and
never function, which the power virus relies on.

Memories
--------

The six SRAMs of a partition are two-port register files with both clocks on
``clk_core``. A read is registered, so the data is valid after the edge that
samples the read enable and address (218 ps clock-to-out in the typical-corner
model, an estimate). In the tables ``t`` is the step cycle, ``a = t / 8`` the age
of the position swept,
``slot(a)`` its physical slot, ``c = t mod 8`` and ``s`` the step number. Every
swept column has one read and one write on each of the four sweep SRAMs, so at
full rate with a full window those SRAMs read and write on every cycle.

.. list-table:: Message SRAMs (3 x ``fakeregfile_128x64``, one per edge e)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - read
     - ``t``
     - ``((s-1) mod 2) x 64 + slot(a) x 8 + c``
     - 64 edge-e signs of the column, bit ``j`` for lane ``j``
   * - write
     - ``t + d``, ``d`` at most 7
     - ``(s mod 2) x 64 + slot(a) x 8 + c``
     - the new edge-e signs, all 64 bits

The two banks alternate by step. A new position needs no initialisation because
the signs of its first sweep are never used (all its rows are invalid).

.. list-table:: Channel SRAMs (2 x ``fakeregfile_64x64``: decisions, reliability bits)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - read
     - ``t``
     - ``slot(a) x 8 + c``
     - 64 channel decisions or reliability bits of the column
   * - write
     - word ``w`` of the incoming position, no earlier than step cycle
       ``8 (w / 8) + 2``
     - ``slot(0) x 8 + w / 8``
     - bits ``8 (w mod 8)`` to ``+7``, 8-bit mask

Word 0 of the incoming position is written at step cycle 2 at the earliest, and
column ``k`` of the retiring slot is read at cycle ``k``, so no word is read and
written in one cycle. Writes delayed by gaps in the input can run into the next
step, which reaches that slot only at cycle 56.

.. list-table:: Flag SRAM (``fakeregfile_64x64``)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - read
     - ``t``
     - ``slot(a) x 8 + c``
     - 64 frozen flags
   * - write
     - ``t + d``, ``d`` at most 7
     - the same address
     - the new flags, 0 for the retiring slot

The six SRAMs together read 384 bits a cycle, which is 6 bits for each of 64
bits: three edge signs, the channel decision, the reliability bit and the flag.
The sweep writes 4 bits for each bit. An RTL assertion checks that no SRAM port
takes two addresses in one cycle and that no address is read and written in one
cycle, because the project's SRAM model returns X for such a read.

Check states in flip-flops
--------------------------

The statement of work (Function) places the check states in the message SRAMs.
Here they live in the check-node state units' flip-flops instead, because at 64
lanes every SRAM port is busy on every cycle and one row of states would add
1,280 bits of reads and writes for each position (its complete and its
accumulating state of 640 bits each).

.. list-table:: Check-state flip-flops
   :header-rows: 1

   * - rows
     - count
     - bits
   * - complete (C), the window's 8 positions touch rows ``p`` to ``p+9``
     - 10
     - 6,400
   * - accumulating (A), in flight
     - 4
     - 2,560
   * - base (B)
     - 2
     - 1,280
   * - total, at 64 checks x 10 bits a row
     - 16
     - 10,240

The loop that the split states close is the row promotion. Position ``r`` of
age ``a`` is read at cycles ``8a`` to ``8a+7`` and has merged by ``8a+14``. The
next sweep first needs ``C(r)`` for position ``r-2``, now of age ``a-3``, at
cycle ``64 + 8(a-3) + 1 = 8a + 41``. The promotion therefore has about 27 cycles
of slack.

Pipeline
--------

A column is read at cycle ``t``, with its address issued at ``t-1``, and its edge
signs and flags are written back at ``t+7`` at the latest. An RTL assertion holds
this 7-cycle budget. The retire burst leaves at a fixed offset R after
``in_start``, at most 16 cycles.

.. list-table:: Read-to-write-back pipeline (provisional until the partition RTL
   fixes the exact cycles)
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - ``t-1``
     - address
     - controller issues slot, column, bank and enables to the six SRAMs
   * - ``t``
     - SRAM read
     - edge signs, channel decision and reliability bit, flag
   * - ``t+1``
     - forward shift
     - c2v of rows ``i``, ``i+1``, ``i+2`` formed and rotated into lane order
   * - ``t+2``
     - lane sum
     - posterior ``L``
   * - ``t+3``
     - extrinsic and threshold
     - v2c, decision, freeze and mark
   * - ``t+4``
     - inverse shift
     - v2c rotated into check order
   * - ``t+5`` to ``t+7``
     - merge and write-back
     - merge into A, write edge signs and flags
   * - R
     - retire burst
     - first output word, R = (set by the partition RTL, at most 16)

Each stage is one register-to-register cycle of 941 ps. The SRAM read takes
about 240 ps with derates (an estimate from the typical-corner SRAM model).


Top ``ldpc_slice``
==================

Framer
------

Each lane has a framer. In HUNT it compares the decisions of every 4 consecutive
valid words with the FAW, and a match is at most 3 differing bits of the 32. On a
match it enters SYNC, and the next word is header word 4. In SYNC it counts
words, skips header words 4 to 63, and writes the T x 64 position words into the
lane's deskew buffer, marking the first word of position 0. At every expected
header it checks the FAW with the same tolerance. A miss increments a miss
counter and a match clears it. After 3 consecutive misses the lane has lost the
frame and returns to HUNT, and the data already written stays. After a single
miss the frame keeps flowing (flywheel). A disabled lane (CONTROL.lane_en = 0)
stays in HUNT and writes nothing.

Deskew buffers and step grid
----------------------------

Each lane has one ``fakeregfile_128x64`` as a deskew buffer of 512 words of 16
bits, four words a line. It is written with 16-bit masked writes, one word per
valid input cycle, and read one line at a time.

A free-running 64-cycle grid counter runs in the core domain. Partition ``l``
starts its steps only at grid cycle ``8l``. Each lane carries its own frames, so
the lanes need no common release. The fixed phases keep the four retire bursts 8
cycles apart, so they share the output SRAMs' write port without conflict.
Aligning each lane's frame starts to its grid phase is the whole deskew, and it
costs a lane at most 63 cycles of wait whatever the skew.

The specified lane skew is 64 cycles. STATUS.skew[l] is 1 while lanes ``l`` and 0
are both in frame sync and the latest frame start of lane ``l`` lies more than 64
cycles from that of lane 0, either way, measured modulo the frame length of
(T+1) x 64 cycles. Bit 0 is always 0. Skew beyond the bound changes nothing in
the decoding.

.. list-table:: Deskew SRAM (``fakeregfile_128x64``, one per lane)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - write
     - every valid position word in SYNC
     - ``word / 4`` of a 512-word ring
     - bits ``16 (word mod 4)`` to ``+15``, 16-bit mask
   * - read
     - when the distributor needs the next line
     - the line of the next word
     - four words

The distributor never reads a line in the cycle one of its words is written (RTL
assertion). The depth covers a flush without filler. At full rate the buffer holds at
most the grid wait of 63 words. While a flush of 8 empty steps (512 cycles) runs,
a new frame can deliver 512 - 64 = 448 position words behind its header, and 63 +
448 = 511 words fit in 512. Note that a flush which first completes a position
with filler can last up to 63 + 63 + 512 = 638 cycles, and a new frame that
starts at once can then bring up to 574 words. If the buffer fills, the position
being written is taken back, so that the buffer holds whole positions only, and
the lane discards the rest of that frame up to the next frame start. The frame
then ends short and counts as lost.

Distributor
-----------

At each of its lane's grid slots the distributor acts on the first rule that
applies:

#. If the previous position's 64 words have not all been delivered, wait for the
   next slot.
#. After position T-1 of a frame, send an empty step (the header slot).
#. If a flush is running, send an empty step until 8 have been sent.
#. If the buffer holds at least one word of the next position, start a position
   step: ``in_start`` with word 0 (and ``in_frame`` for position 0), then one
   word per cycle as the words are available, with gaps where they are not.
#. Otherwise send nothing. The window holds still, with no sweep and no retire.

A timeout ends a stalled frame. If the lane is waiting for words of a position
already started, or a frame is open and no word arrives, for TIMEOUT.cycles
cycles, the distributor completes the started position with filler words
(decisions 0, reliability bits 0), sends 8 empty steps to flush the window,
drops the lane's data up to the next frame start and counts one lost frame in
LOST (8 bits per lane, saturating). When a frame has ended and no new frame start
arrives for TIMEOUT.cycles cycles, the distributor sends 8 empty steps so that
the frame's last positions retire, and this is not a lost frame.

If the next frame start reaches the distributor while a frame is still open (the
framer lost the frame and found the next one before the timeout), the open frame
is cut. It counts as lost, and the window is flushed with 8 empty steps before
the new frame enters. The flush is needed because the last positions of a cut
frame still have edges into rows beyond the cut, whose states would otherwise
share storage with the first rows of the new frame.

When CONTROL.lane_en of a lane falls, the distributor completes a started
position with filler, sends 8 empty steps and drops the lane's data. This is not
counted as a lost frame.

Gather and output
-----------------

Two ``fakeregfile_128x64`` hold the retired decisions and marks. Lane ``l`` owns
lines ``32l`` to ``32l+31``, which are 4 position buffers of 8 lines. A retire
burst is written as it comes, and each lane then sends its positions on
``od_data`` at 16 bits a cycle, 64 cycles per position without a gap, in the
stream order. ``od_start`` is high with word 0 of a position whose ``out_frame``
was set, so the outer decoder knows where every frame starts, also after a frame
that was cut short. Each lane leaves on its own partition's timing, since the
outer decoder takes one frame per lane.

.. list-table:: Output SRAMs (2 x ``fakeregfile_128x64``: decisions, marks)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - write
     - burst cycle ``c`` of lane ``l``, grid cycles ``8l + R`` to ``8l + R + 7``
     - ``32l + 8b + c``, position buffer ``b``
     - 64 decisions or marks of column ``c``
   * - read
     - lane ``l``'s fixed slot, once every 8 cycles
     - ``32l + 8b + w / 8``
     - the line for words ``w`` to ``w+7``

A line is read no earlier than the cycle after its write. Each port is used by
one lane at a time, because the bursts are 8 cycles long and 8 cycles apart and
the read slots are fixed.

Registers and BIST
------------------

The register block runs on ``clk_reg`` behind a request and acknowledge port. It
keeps a programmed copy of CONTROL, LEVELS, FRAME and TIMEOUT on ``clk_reg`` and
a live copy on ``clk_core`` that the datapath uses. After each write to one of
them the whole programmed copy is captured into a holding register and a request
flag is raised, and the core takes the holding register at its next grid cycle 0.
Every lane therefore sees a change from its next step on, and the partitions
sample their ``cfg_*`` inputs at ``in_start``. ``rst_reg_n`` never clears the
live copy. It does not clear the holding register and the request flag either,
so a pending load completes with the data that was written rather than with a
mix of old and reset values.

BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with
all-zero and all-one data over every address of each SRAM. The top's engine
tests its six SRAMs and starts the four partitions' engines, whose 64-word SRAMs
skip the addresses from 64 on. A start is accepted only when every lane is
disabled and idle. The interface document gives the register map, the protocols
and the outcomes of colliding requests.


Throughput, latency and LANES
=============================

Throughput
----------

A partition takes one position every 4,096/LANES = 64 cycles, which is also the
time a position takes to arrive at 16 bits a cycle. At 1.0625 GHz that is 8.5
Gb/s of code bits per lane and 34 Gb/s per slice.

Latency
-------

Latency runs from the first word of a position on ``dm_data`` to the last word
of its decisions on ``od_data``, for the worst lane. The limit is 720 cycles at
full rate with 64 cycles of lane skew.

.. list-table:: Latency budget at full rate
   :header-rows: 1

   * - part
     - cycles
   * - position streams into the partition
     - 64
   * - 7 further steps in the window
     - 448
   * - retire sweep slot (8) and read-to-write-back pipeline (7)
     - 15
   * - position streams out on ``od_data``
     - 64
   * - subtotal, partition and output stream
     - 591
   * - framer, deskew write and read, distributor, gather registers
     - about 15 (to be measured on the RTL)
   * - grid wait
     - at most 63
   * - total
     - about 669, a margin of about 51
   * - measured, worst lane, ``test=virus``
     - (to be filled from ``FIGURE latency_cycles``)

Skew adds nothing beyond the grid wait, because each lane is decoded and sent on
its own timing. With input at a fraction ``ρ`` of the cycles the steps follow
the input, so the 8 steps of a position stretch to about ``512/ρ`` cycles and the
latency grows by about ``512 (1/ρ - 1)`` cycles (73 cycles at one idle cycle in
eight). The 720-cycle limit applies at full rate, and at reduced rate the limit
is ``720 + 512 (1/ρ - 1)`` cycles, rounded up. Positions at the end of a frame
that retire through the timeout flush are outside both limits.

LANES
-----

LANES, the number of variable-node lanes, is 64. Two bounds fix it within the 48
to 96 lanes that the statement of work allows.

* SRAM ports. A sweep reads 6 bits of each bit. The six 64-bit SRAMs of a
  partition deliver 384 bits a cycle, so LANES is at most 64.
* Latency and rate. At 48 lanes a step takes 85.3 cycles, longer than the 64
  cycles in which a position arrives, so the window falls behind the input, and 7
  steps alone take 597 cycles, which breaks the latency limit.

The cell count at the first synthesis is recorded at 64 lanes.


Clocks, resets, modes and scan
==============================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port and edge
     - func
     - shift
     - domain
   * - ``clk_core``
     - ``clk_core``, west
     - 0.941 ns
     - 10 ns
     - datapath, all 30 SRAMs (read and write clocks), live copy
   * - ``clk_reg``
     - ``clk_reg``, south
     - 8.0 ns
     - 10 ns
     - register port and programmed copy

The clocks are asynchronous. Setup uncertainty is 25 ps and hold uncertainty 8
ps in both modes, with 5% derates. The demapper inputs have an input delay of 380
ps, the outer-decoder outputs an output delay of 420 ps, and the register port 4
ns in both directions. Every crossing between the clocks goes through
``ldpc_sync`` (two flip-flops), either as a handshake whose data waits in a
holding register (configuration load, status copy) or as a single level or toggle
(BIST start, core ready, reload request).

``rst_core_n`` and ``rst_reg_n`` are active low and can be asserted
asynchronously. Each is sampled by its own two-flip-flop synchroniser at the top,
so assertion and release both take effect two cycles of its clock later. All
flip-flops have a synchronous reset or none, because the ASAP7 scan flip-flops
have no asynchronous reset. A partition gets the synchronised core reset on
``rst_n``. SRAM contents are never reset.

.. list-table:: Resets alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Every core flip-flop resets: framers to HUNT, deskew buffers empty,
       windows empty, outputs idle, grid counter, counters and BIST status
       cleared, live copy at reset values. Input is dropped during the reset.
       After the release the core runs at once with the reset values until the
       reload from the programmed copy lands at a grid cycle 0. The register port
       works throughout.
   * - ``rst_reg_n``
     - The programmed copy takes its reset values and the port holds ``reg_ack``
       low and ignores requests. The core keeps decoding with its live copy
       unchanged, and a pending load completes.

The modes are ``func`` and ``shift``, with one SDC for each at each level. In
``shift`` both clocks run at 10 ns, ``scan_mode`` is 1 and ``scan_en`` selects
the shift path. The clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``ldpc_clock_gate``, with ``ENA = enable | cfg_cg_force`` and ``SE = scan_mode``,
so every gate is open in shift.

Scan uses mux-D flip-flops, with chains that never mix clock domains. Each
partition has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and the top has
8 of its own, so the top ports are ``scan_in[39:0]`` and ``scan_out[39:0]`` with
bits ``[8l+7:8l]`` for partition ``l`` and ``[39:32]`` for the top. The RTL ties
``scan_out`` to 0 and the chains are stitched in layout. At about 12,000
flip-flops a partition chain is about 1,500 flip-flops long, which takes 15 us to
load at 100 MHz.


Floorplan and clocking
======================

Partition
---------

The partition is a rectangle of 1.6:1, wider than tall, sized for 54%
utilisation of cells, taps and SRAMs over the core.

.. list-table:: Partition size at the planned cell count
   :header-rows: 1

   * - item
     - figure
   * - scan flip-flops, 12,000 at 0.36 um²
     - 4,320 um²
   * - other cells, 33,000 at about 0.08 um²
     - 2,640 um²
   * - SRAMs, 3 x 8.36 x 33.6 um plus 3 x 8.36 x 28.0 um
     - 1,545 um²
   * - core at 54%
     - 15,750 um²
   * - core at 1.6:1
     - about 160 x 100 um
   * - from the trial synthesis
     - (to be filled at the first synthesis)

The six SRAMs stand in one row along the south edge in orientation N, so their
pin edges face west into access channels. A channel is either at least 14 um
wide, so that its rows get taps, or covered by a hard placement blockage. Six
SRAMs with six 14 um channels take 134 um of the 160 um edge. The lane array lies
in a band above the SRAMs, the two shifters above the lanes, and the check-node
state units along the north edge next to the ports. The ports sit on the north
edge in its east third. The partition has 197 ports, which fit in that
53 um even at a pitch of 0.2 um.

The partition routes on M1 to M6. Its grid is M1 rails and M2 with M5 and M6
straps, whose pitch is set around the 576-bit shifter buses, and its supply pins
are the M6 straps.

The SRAM clock pins take an early branch of the clock tree, so their 50 ps input
hold is met by skew and not by hold buffers at every SRAM pin.

Top
---

The top is an L. Its bounding box is W by H, and the notch at the north-east,
which belongs to the outer decoder, is 0.4 W by 0.4 H. The four partitions form a
2 by 2 array in the south band with 12 um channels between them: XI and XQ in the
south row, YI and YQ in the north row. The west column (XI, YI) is in orientation
N and the east column (XQ, YQ) in FN, so the ports of every partition face the
vertical channel.

.. list-table:: Top size with 160 x 100 um partitions
   :header-rows: 1

   * - item
     - figure
   * - array width, 2 x 160 + 12
     - 332 um
   * - array height, 2 x 100 + 12
     - 212 um
   * - W, the array and a margin of about 6 um a side
     - about 345 um
   * - H, so that 0.6 H clears the array and a strip of up to 12 um
     - about 375 um
   * - notch
     - about 138 x 150 um
   * - west arm above the array
     - about 207 x 150 um
   * - outline from the trial synthesis
     - (to be filled when the outline is frozen)

The shared logic fills the west arm above the array. The framers and deskew SRAMs
stand against the west edge and the demapper pins, the distributor in the middle,
and the gather logic and the two output SRAMs against the notch's west-facing
edge. The register block and BIST controller sit above the vertical channel,
which carries the register port and scan from the south edge. A strip of up to 12
um between YQ and the notch carries the outer-decoder pins of the notch's
south-facing edge. The arm has far more room than the shared logic needs, because
the box is set by the array and the notch.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``clk_core``, ``rst_core_n``, ``dm_valid[3:0]``, ``dm_data[63:0]``
   * - notch, west-facing edge
     - lanes 0 and 1: ``od_valid[1:0]``, ``od_start[1:0]``, ``od_data[31:0]``
   * - notch, south-facing edge
     - lanes 2 and 3: ``od_valid[3:2]``, ``od_start[3:2]``, ``od_data[63:32]``
   * - south
     - ``clk_reg``, ``rst_reg_n``, the register port, ``scan_en``, ``scan_mode``,
       ``scan_in[39:0]``, ``scan_out[39:0]``

Top signals route on M1 to M7, and on M7 alone above the partitions. M8 and M9
carry power only. ``clk_core`` enters on the west and its tree feeds the top's
registers and SRAMs and the four partitions' clock pins. The skew across the
hierarchy is at most 100 ps, measured by flat timing of both levels.

Power grid and IR drop
----------------------

Bumps stand on a 50 um array over the outline, VDD and VSS alternating like a
checkerboard, the first site 25 um in from the south and west edges. Each bump
lands as a 20 um square on M9, and no bump stands in the notch or where its
landing would come within 5 um of an edge, notch edges included. At the 345 x 375
um outline the array has 7 x 7 sites, of which 9 fall in or near the notch, which
leaves 40 bumps (20 VDD, 20 VSS). The partition at the inner corner, YQ, is fed
partly sideways through the grid because the notch has no bumps.

The top grid is M1 rails, M2, M5 and M6 over the shared logic, M7 straps joining
each partition's M6 pins, and wide M8 and M9 meshes under the bumps.

The limit is 3% static drop on each rail at 1.25 times the virus power. Static
drop scales with current, so that is 2.4% at the virus power. The drops of the
two levels add, so the budget is split at the virus power at the slow corner
(0.63 V).

.. list-table:: IR-drop budget at the virus power
   :header-rows: 1

   * - level
     - path
     - budget
     - at 0.63 V
     - measured
   * - top
     - bump to partition pin
     - 1.8%
     - 11.3 mV
     - (to be measured)
   * - partition
     - pin to cell
     - 0.6%
     - 3.8 mV
     - (to be measured)
   * - total
     -
     - 2.4%
     - 15.1 mV
     -

The top gets the larger share because M8 and M9 carry power alone and can be
nearly solid, while the partition is fed along the whole length of its M6 pins.
An early IR run on the floorplan grid, with the virus power estimated from the
trial netlist, sizes M7 to M9 and the partition straps before routing.


Power virus and error rate
==========================

The power virus is the testbench run ``test=virus``:

* all four lanes at full rate, with 64 cycles of skew between them
* every position at the code's highest accepted pre-FEC error rate ``p_max``
* freezing off (CONTROL.freeze_en = 0)
* every clock gate open (CONTROL.cg_force = 1)
* every SRAM as busy as the function allows

.. list-table:: SRAM duty in the virus run
   :header-rows: 1

   * - SRAM
     - reads
     - writes
   * - message, channel and flag (partition)
     - about 99.7%
     - about 99.7%
   * - deskew (top)
     - 25%, one line for four words
     - about 99.7%
   * - output (top)
     - 50%
     - 50%

The sweep SRAMs idle only in the 8 steps that carry the empty slot of a header
(64 of 18,368 cycles). The deskew and output SRAMs cannot read or write on every
cycle at full rate, because a line holds 4 input words or 8 output words. Every
SRAM counts 3 mW in power and IR analysis whatever its duty.

The error model draws every bit independently. A bit is unreliable (reliability
bit 0) with probability 1/4, and its decision is then wrong with probability
``3p``. A reliable bit is wrong with probability ``p/3``. The pre-FEC error rate
is therefore ``p``. ``p_max`` is the highest ``p`` at which the reference model,
with freezing off, leaves an error rate below 10^-4 in the information bits of
positions 0 to T-3 (the model's threshold run, ``python3 -m model threshold``).

The threshold run (568 positions of 448 information bits for each point, seed 7,
T = 286) gives the following. ``p_max`` is therefore 0.35%.

.. list-table:: Post-decoder error rate
   :header-rows: 1

   * - ``p``
     - channel error rate
     - decoder error rate
   * - 0.30%
     - 2.88e-3
     - 0
   * - 0.35%
     - 3.33e-3
     - 1.2e-5
   * - 0.40%
     - 4.12e-3
     - 1.02e-4
   * - 0.45%
     - 4.64e-3
     - 1.34e-4

The margin is small, because messages of 3 bits and 8 sweeps leave about five
full iterations for each position. Note that the virus run needs only a rate
that keeps every unit busy, and it takes ``p_max``.


Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - first synthesis
   * - partition cells
     - 45,000 (about 12,000 flip-flops)
     - (to be filled)
   * - partition check-state flip-flops
     - 10,240
     - (to be filled)
   * - partition SRAMs
     - 3 x 128x64, 3 x 64x64
     -
   * - top cells, own logic
     - 16,000
     - (to be filled)
   * - top SRAMs
     - 6 x 128x64
     -
   * - placed design, 4 x 45,000 + 16,000
     - about 196,000 cells, 30 SRAMs
     - (to be filled)

The statement of work estimates 26,000 cells for a partition, 16,000 for the top
and about 120,000 as placed. The check-state banks with their enable multiplexers
and the lane and shifter pipelines put the planned partition at about 45,000
cells. The sign-off limits plan 52,000 cells for a partition and 32,000 for the
top, twice the statement of work's estimates. The trial synthesis decides the
partition size, and the floorplan figures above follow from it without padding
or cutting the design.
