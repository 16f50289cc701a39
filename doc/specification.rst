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

Bits 48 to 63 of column 7 are punctured in every position. They are parity bits
like the rest of column 7 and take part in every check as members, but the
transmitter never sends them, and the decoder starts them with channel LLR 0.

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
     - 21
   * - e = 2
     - 47
     - 33
     - 25
     - 2
     - 52
     - 49
     - 52
     - 43

The shifts are chosen so that the lifted graph has no 4-cycle and no check holds
two punctured members. The punctured bits of position ``i`` reach checks 48 to
63 of row ``i`` (edge 0), 5 to 20 of row ``i+1`` (edge 1) and 27 to 42 of row
``i+2`` (edge 2). These three ranges are disjoint, so every check holds at most
one punctured member. A check with two would start with two messages of
magnitude 0 and pass nothing to its other members until one of them had grown.
The parity column has three edges like the others, with the identity circulant
on edge 0, which keeps every column at weight 3 and the encoder causal.

Note that when the punctured bits are free to take any value, three sent bits of
one column in consecutive positions and three punctured bits can form a
codeword (for example bits ``(100, 4, 6)``, ``(101, 4, 27)`` and
``(102, 4, 49)`` with punctured bits ``(100, 7, 48)``, ``(101, 7, 49)`` and
``(102, 7, 58)``). The code's distance counted in sent bits is therefore 3. The
same holds with the shifts 30 and 26 that column 7 had before and with every
one of the 164 pairs of ``S[1][7]`` and ``S[2][7]`` that keep the punctured
images disjoint without a 4-cycle, so it comes from puncturing the parity column
and not from the choice of shifts.

Encoder
-------

``S[0][7]`` is 0, so parity bit ``j`` of position ``i`` is the only parity bit of
position ``i`` in check ``j`` of row ``i``. It is the XOR of the other 23 members
of that check: columns 0 to 6 of position ``i`` (edge 0), and all 8 columns of
positions ``i-1`` (edge 1) and ``i-2`` (edge 2). Members of positions below 0 do
not exist. The encoder is causal and needs only the two previous positions.
It computes the punctured bits like every other parity bit and then leaves them
out of the stream.

Frame and termination
---------------------

A frame is a header of 64 words, then T positions of 62 words each, then
``F = 2T mod 64`` fill words. The decisions of header words 0 to 3 hold the
frame alignment word (FAW) 0xF6, 0xF6, 0x28, 0x28. Header words 4 to 63 are
reserved and ignored, and the reliability bits of the whole header are ignored.
The fill words make the data after the header ``62T + F`` words, a whole number
of 64-word blocks, so that every frame fills whole lines of the deskew buffer.
The transmitter sends them as 0 and the decoder ignores their value.

T is the register field FRAME.length with a reset value of 295, so a frame is
64 + 295 x 62 + 14 = 18,368 words by default, and the data after the header is
18,304 words (286 blocks). T is a register so that the frame length can change
without a new netlist, and 295 gives a frame of 18,368 bytes that carries a
whole OTU-4 frame (see Rate and overhead). A frame takes T+1 steps of the
window, 296 at the reset value: one for each position and one empty step for
the header, which gives every lane one empty step between frames.

Rows below 0 and edges from positions below 0 do not exist. Rows T and T+1 are
absent, so the edges of positions T-2 and T-1 into them carry magnitude 0 and no
sign, and they are never merged. The information bits (columns 0 to 6) of
positions T-2 and T-1 are known zeros. The transmitter sends them as zeros, and
the decoder ignores what it receives for them and treats them as frozen bits
with decision 0. Without this termination every bit of the last position would
keep a single edge, and two information bits of one check would form a codeword
of weight 2.

Information bit ``(i, c, j)``, with ``c`` at most 6, has the payload index
``448 i + 64 c + j``. It carries payload when the index is below 130,560 (the
16,320 bytes of an OTU-4 frame) and is fill otherwise. Fill bits are known zeros
in the same way as the termination bits: the transmitter sends them as zeros,
and the decoder ignores what it receives and treats them as frozen bits with
decision 0. Because 130,560 is a multiple of 64, fill never splits a column, and
column ``c`` (0 to 6) of position ``i`` is a known zero when ``i`` is at least
T-2, when ``i`` is at least 292, or when ``i`` is 291 and ``c`` is at least 3.

.. list-table:: Payload and known zeros for each FRAME.length
   :header-rows: 1

   * - T
     - payload bits
     - fill bits
     - termination
   * - 4 to 293
     - ``(T-2) x 448``, less than an OTU-4 frame
     - none
     - positions T-2 and T-1
   * - 294
     - 130,560
     - columns 3 to 6 of position 291, 256 bits
     - positions 292 and 293
   * - 295 (reset)
     - 130,560
     - columns 3 to 6 of position 291 (T-4) and all of 292 (T-3), 704 bits
     - positions 293 and 294
   * - 296 to 511
     - 130,560
     - columns 3 to 6 of position 291 and all of 292 to T-3,
       ``(T-2) x 448 - 130,560`` bits
     - positions T-2 and T-1

At the reset value position T-3 is all fill on purpose. The punctured bits of
position T-1 have a single edge, because rows T and T+1 are absent, and they
start with LLR 0, so their checks in row T-1 pass nothing to the bits of T-3
that share them. With T of 294 or less, position T-3 carries payload and the
frame end is weaker: the model's low-weight search finds a codeword of 4 sent
bits in the last positions of a frame of T = 12 and of T = 294, and none in the
last 5 positions at T = 295.

Stream order
------------

The demapper and the outer decoder use the same order. Word ``w`` of a position
carries the bits ``n = 8w`` to ``8w+7``, where ``n = 64c + j``. The demapper
sends words 0 to 61. Words 62 and 63 hold the punctured bits and are never
sent. The outer decoder gets words 0 to 55, the information bits, of positions 0
to T-3. Column 7 is never sent, and neither are positions T-2 and T-1, whose
information bits are all known zeros.

Output word ``w`` of position ``i`` is word ``56 i + w`` of the frame's output,
and its decision bit ``b`` is information bit ``448 i + 64 c + j = 8 (56 i + w) +
b``. Payload byte ``k`` (0 to 16,319) of the OTU-4 frame is therefore the
decision byte of output word ``k``, with bit ``b`` of the byte in decision bit
``b``. The output words from 16,320 on carry only fill zeros, 88 words at
T = 295. A frame leaves as ``(T-2) x 56`` words, 16,408 at T = 295.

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

The mother code has rate 448/512. A position sends 496 of its 512 bits, so the
code rate after puncturing is 448/496 (0.903), and the sent parity is an
overhead of 10.7% over the information. At T = 295 a frame carries the 130,560
payload bits of one OTU-4 frame (16,320 bytes) in 18,368 bytes of decisions.

.. list-table:: Frame of T = 295, in bytes of decisions
   :header-rows: 1

   * - part
     - bytes
   * - header
     - 64
   * - payload, positions 0 to 291
     - 16,320
   * - fill bits, positions 291 and 292
     - 88
   * - termination, information bits of positions 293 and 294
     - 112
   * - sent parity, 6 bytes a position
     - 1,770
   * - fill words
     - 14
   * - frame
     - 18,368

The whole frame has an overhead of 12.5% over its payload. The paper on the
concatenated NB-LDPC FEC for 100G OTU-4 (section II.C) uses a frame of the same
18,368 bytes for the 16,320 bytes of an OTU-4 frame, and this frame now carries
the same payload. Puncturing 8 bits a position would not have been enough:
with 63-word positions, even an 8-word header and termination positions that
send only their parity leave room for 291 information positions, 130,368 bits.
With 16 punctured bits the 64-word header and whole termination positions fit,
with 14 words to spare.


Decoding
========

The decoder runs min-sum with no offset over a window of 8 positions. The rules
in this section are bit-exact, and the reference model in ``model/`` must match
them bit for bit.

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

A punctured bit (column 7, lanes 48 to 63) has channel LLR 0 and channel
decision 0, whatever its channel SRAM words hold. Those words are never
written, so their content is unknown after power-up, and the variable-node lane
forces both the magnitude and the channel decision to 0 for these lanes of
column 7. A punctured bit's decision otherwise comes from its posterior like any
bit's, and a posterior of 0 gives the channel decision 0.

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

Rows never mix frames. A header gives at least one empty step between frames,
rows from T on are absent, and after a frame cut short the window is flushed
with 8 empty steps before a new frame enters.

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

A retiring position leaves the partition as 8 words (columns 0 to 7) of 64
decisions and 64 marks, taken from its retire sweep. The gather sends only
columns 0 to 6 of positions 0 to T-3 to the outer decoder. The mark of a bit is
1 if the bit is frozen or ``|L|`` is at least LEVELS.mark_level at the retire
sweep.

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
     - 7 complete rows in a shift chain, 3 accumulating rows and 2 base rows,
       in clock-gated banks of flip-flops
   * - reliability-threshold unit
     - freezing and marks, the whole-position rule
   * - memory wrappers and BIST
     - one wrapper per SRAM with its BIST multiplexers, one march engine for the
       six SRAMs

Forcing every clock gate open (CONTROL.cg_force) changes power and never
function, which the power virus relies on. Every clock-gated register holds its
value through its enable in its own D logic, except the accumulating rows. These
hold through their data path, because a merge with no message selected sees
magnitude 3 and sign 0, which leaves a check state unchanged. Two RTL assertions
guard this (``accumulating_holds`` and ``merge_idle``).

Every input of the partition is registered at its port, and the partition
relies on the input rules given in the interface document, each of which an RTL
assertion checks.

Pipeline
--------

In this section cycle 0 is the cycle in which ``in_start`` is on the port, and
``n = 8k + c`` numbers the columns of a sweep in the order of the sweep schedule,
with ``k`` the age of the position swept (0 is the oldest) and ``c`` its
column. Each stage is one register-to-register cycle of 941 ps.

.. list-table:: Partition pipeline
   :header-rows: 1
   :widths: 12 14 50 24

   * - stage
     - cycle
     - work
     - registered at the end
   * - port
     - 0
     - ``in_*``, ``cfg_*``, ``bist_start`` and ``rst_n`` arrive
     - port registers
   * - step
     - 1
     - start of the step: oldest slot, ring pointer, message bank, the step's
       copy of ``cfg_*``, incoming flags, row slots
     - step registers
   * - formation
     - ``2 + n``
     - slot and index lookup, compares against T, masks, row validity, known
       zeros
     - address registers
   * - address
     - ``3 + n``
     - the address registers drive the read enable and address of all six
       SRAMs (message bank opposite to the step parity)
     - forward selects, read-stage flags
   * - read
     - ``4 + n``
     - SRAM data (about 220 ps), c2v formed from chain rows 0 to 2, forward
       shifter, XOR with the bit's own sign
     - lane input registers
   * - lane
     - ``5 + n``
     - posterior, extrinsics, clipping, decision, freeze, mark
     - lane output registers
   * - write
     - ``6 + n``
     - message and flag write pins, ``out_*``, inverse shifter and merge
     - accumulating rows
   * - row shift
     - ``8k + 14``
     - chain shift, accumulating-row shift, base capture after ``k`` = 0
     - row banks
   * - stream
     - arrival + 5
     - port register, word counter and three delay registers, then the 8-bit
       masked channel writes
     -

The message data of column ``n`` arrives in cycle ``t = 4 + n`` and its
write-back pins are driven in cycle ``t + 2``, well inside the budget of 7
cycles that an RTL assertion holds. The flag read-modify-write spans 3 cycles,
from the read address in cycle ``3 + n`` to the write in cycle ``6 + n``.

The retire sweep writes columns 0 to 7 of the oldest position in cycles 6 to 13,
so the retire burst leaves at the fixed offset R = 6 after ``in_start`` and
occupies cycles 6 to 13.

Memories
--------

The six SRAMs of a partition are two-port register files with both clocks on
``clk_core``. A read is registered, so the data is valid after the edge that
samples the read enable and address (218 ps clock-to-out in the typical-corner
model, an estimate). In the tables the cycles count from ``in_start`` as above,
``slot(k)`` is the physical slot of the position of age ``k`` and ``s`` is the
step number. Every swept column has one read and one write on each of the four
sweep SRAMs, so at full rate with a full window those SRAMs read and write on
every cycle.

.. list-table:: Message SRAMs (3 x ``fakeregfile_128x64``, one per edge e)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - read
     - ``3 + n``
     - ``((s-1) mod 2) x 64 + slot(k) x 8 + c``
     - 64 edge-e signs of the column, bit ``j`` for lane ``j``
   * - write
     - ``6 + n``
     - ``(s mod 2) x 64 + slot(k) x 8 + c``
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
     - ``3 + n``
     - ``slot(k) x 8 + c``
     - 64 channel decisions or reliability bits of the column
   * - write
     - 5 cycles after word ``w`` of the incoming position arrives, no earlier
       than ``8 (w / 8) + 5``
     - ``slot(0) x 8 + w / 8``
     - bits ``8 (w mod 8)`` to ``+7``, 8-bit mask

A position step carries words 0 to 61, so the channel words of the punctured
bits (bits 48 to 63 of column 7) are never written, and the lanes never use
what they read there. Column ``c`` of the retiring slot is read in cycle
``3 + c``, and the words of that column are written in cycle ``8c + 5`` at the
earliest, so no word is read and written in one cycle. Writes delayed by gaps in
the input can run into the next step, which reaches that slot only at column 56.

.. list-table:: Flag SRAM (``fakeregfile_64x64``)
   :header-rows: 1

   * - port
     - cycle
     - address
     - data
   * - read
     - ``3 + n``
     - ``slot(k) x 8 + c``
     - 64 frozen flags
   * - write
     - ``6 + n``
     - the same address
     - the new flags, 0 for the retiring slot

The six SRAMs together read 384 bits a cycle, which is 6 bits for each of 64
bits: three edge signs, the channel decision, the reliability bit and the flag.
The sweep writes 4 bits for each bit. RTL assertions check that no SRAM port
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
   * - complete (C), in a chain
     - 7
     - 4,480
   * - accumulating (A)
     - 3
     - 1,920
   * - base (B)
     - 2
     - 1,280
   * - total, at 64 checks x 10 bits a row
     - 12
     - 7,680

Counted from the oldest position, the window's 8 positions touch rows 0 to 9 of
a sweep. Rows 7 to 9 all have the newest position as a member, and that position
is at its first sweep, so these rows are never valid and are not stored. Row
``j`` is valid in a sweep when the position of age ``j`` is present and ``j`` is
at most 6.

The complete rows form a chain that moves one row each time the sweep passes to
the next position, so edge ``e`` of the position being swept always reads chain
row ``e`` and no row select is needed. Rows 0 to 2 of the chain move at the read
stage and rows 3 to 6 at the write stage, when row 6 takes the accumulating row
that has just finished. A position merges into its three rows ``i``, ``i+1`` and
``i+2``. The accumulating rows shift in the cycle in which the next position's
first column merges, so three of them are enough.

The plan for the partition counted 10 complete, 4 accumulating and 2 base rows
(10,240 bits). The design stores 7, 3 and 2, because rows 7 to 9 are never read
and the row shift overlaps the next merge, and the chain also removes the
10-way row select. The partition has about 9,600 flip-flops in all.

Row ``r`` is complete once position ``r`` has merged, at cycle ``8a + 14`` for a
position of age ``a``. The next sweep first reads it for position ``r-2``, then
of age ``a-3``, at cycle ``64 + 4 + 8 (a-3) = 8a + 44`` at the earliest, which
leaves at least 30 cycles for the promotion.


Top ``ldpc_slice``
==================

Framer
------

Each lane has a framer. In HUNT it compares the decisions of every 4 consecutive
valid words with the FAW, and a match is at most 3 differing bits of the 32. On
a match it enters SYNC, and the next word is header word 4. In SYNC it counts
words, skips header words 4 to 63, and writes every word after the header into
the lane's deskew buffer, the ``62T`` position words and the F fill words,
marking the first word of position 0. A frame's data is therefore a whole number
of 64-word slots, and every frame starts at a slot boundary of the ring. At
every expected header it checks the FAW with the same tolerance. A miss
increments a miss counter and a match clears it. After 3 consecutive misses the
lane has lost the frame and returns to HUNT, and the data already written stays.
After a single miss the frame keeps flowing (flywheel). A timeout that ends the
frame (see Distributor) also returns the framer to HUNT, and the buffer's write
pointer then moves on to the next slot boundary. A disabled lane
(CONTROL.lane_en = 0) stays in HUNT and writes nothing.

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
costs a lane at most 63 cycles of wait whatever the skew. The distributor of
lane ``l`` decides on its next step at grid cycle ``8l - 4`` (modulo 64), its
``in_start`` reaches the partition at grid cycle ``8l``, and the retire burst
follows R cycles later.

The demapper's rate is bounded as a bucket. In any window of n cycles a lane
carries at most ``floor(62n/64) + 16`` words. From an idle line the fastest
stream at the bound is 512 words back to back, which spends the bucket, and then
62 words in every 64 cycles, so a frame of 18,368 words takes at least 18,944
cycles, exactly T+1 = 296 steps. A rate averaged over a frame is not enough. A
frame sent at one word a cycle and followed by 576 idle cycles meets the
average, but the buffer gains 2 words a step while the frame streams in, and it
fills between positions 224 and 256, so the full-buffer rule below cuts every
frame. Input beyond the bound fills the buffer, and the full-buffer rule then
cuts the frame. Nothing else acts on it.

The specified lane skew is 64 cycles. A lane's frame start is the arrival of
word 0 of its position 0 at the deskew buffer, and each lane counts the cycles
since its latest one. A frame start of lane ``l`` or 0 that finds a start of
the other lane in the 64 cycles before it, or gets one within 64 cycles after
it, clears STATUS.skew[l], and a start that finds none sets the bit 65 cycles
after it. A difference of exactly 64 cycles is within the bound. No frame time
enters the measure, so it holds for every frame period that the demapper
bound allows, and a frame of at least 320 cycles leaves each start at most one
partner. The bit reads 1 only while lanes ``l`` and 0 are both in frame sync,
and it follows the lanes' sync state in the same cycle, so a status copy never
shows it beside a lane out of sync. Bit 0 is always 0. Skew beyond the bound
changes nothing in the decoding.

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
assertion). At the bound the buffer holds at most the grid wait of 63 words and
the 16 words of the bucket, because the end of a frame never holds the next
frame back (see Distributor). Only a frame cut short is followed by a flush
that a new frame must wait for. After a timeout the flush first completes the
started position with filler, so the next position 0 can step up to
63 + 63 + 512 = 638 cycles after the timer fires, which is TIMEOUT.cycles + 642
cycles after the lane's last word. A new frame whose header starts at least
TIMEOUT.cycles + 64 cycles after that word has by then brought at most
512 + 60 words, 508 of them position words, and these fit in 512.

The buffer can fill only at a line boundary, because it is read in whole lines.
What a full buffer does depends on the frame being written:

* A frame whose first line the head has not yet read is taken back to its
  start and dropped whole. The frames ahead of it keep their data.
* Otherwise the frame being written is the open frame at the head, and it is
  cut at once, also when the word that fills the buffer is one of its fill
  words. Every buffered word is taken back, the started position is completed
  with filler, and the window is flushed with 8 empty steps from the next
  slot.

A dropped or cut frame counts once in LOST, and the lane discards every write
up to the next frame start. That start is written at the next 64-word slot
boundary of the ring, and the words in between are skipped.

The next frame fits in the buffer through the flush of a cut if it keeps the
bound. The cut takes the first slot after the overflow, at most 63 cycles
later, and the flush ends 512 cycles after that. A frame's data is whole
lines, so the rest of the cut line and the next frame's 64-word header, at
least 68 words, come before that frame's first position word. In 576 cycles
the bound admits ``floor(62 x 576/64) + 16 = 574`` words, so the next frame
has brought at most 506 position words when its position 0 steps.

Distributor
-----------

At each of its lane's grid slots the distributor acts on the first rule that
applies:

#. If the previous position's 62 words cannot all be sent before this slot's
   ``in_start``, wait for the next slot.
#. After position T-1 of a frame, send an empty step (the header slot), and
   drop the rest of the frame's data, the F fill words, up to the next frame
   start.
#. If a flush is running, send an empty step until 8 have been sent.
#. If the buffer holds the complete line (4 words) that holds word 0 of the
   next position, start a position step: ``in_start`` with word 0 (and
   ``in_frame`` for position 0), then words 1 to 61 one per cycle, line by line
   as complete lines arrive, with gaps where they do not.
#. If a frame has ended and fewer than 8 empty steps have followed its last
   position, send an empty step.
#. Otherwise send nothing. The window holds still, with no sweep and no retire.

Rule 5 retires the last positions of a frame on time and never holds the next
frame back, so the end of a frame needs no flush of its own.

Positions are 62 words, so an even position starts at a line boundary and an
odd one at word 2 of a line (``62k mod 4 = 2 (k mod 2)``). A line can then hold
the last 2 words of one position and the first 2 of the next. Waiting for a
complete line costs up to 3 cycles of latency, and it keeps a line from being
read while one of its words is written. ``in_data`` is 0 whenever
``in_valid`` is low.

A timeout ends a stalled frame. The timer counts the cycles since the last word
written to the buffer, also while a frame start waits for its slot. It fires one
cycle more than TIMEOUT.cycles after that word if a position is started or a
frame is open, and only once the buffer holds no complete line, so every
complete line that arrived before the stall is sent first. The distributor then
completes the started position with the words left in the buffer and filler
words (decisions 0, reliability bits 0), sends 8 empty steps to flush the
window, drops the lane's data up to the next frame start and counts one lost
frame in LOST (8 bits per lane, saturating). The framer returns to HUNT, so the
lane's next frame is found whether the lane goes on with the rest of the ended
frame, which is dropped, or with a new frame.

The timeout completes only a position that has started, and a position starts
only with the complete line that holds its word 0. The line of the stop point
therefore decides which position the frame ends with. The last line of an even
position holds the first two words of the odd one after it, so that position
is completed with its own last two words if its last line is still incomplete.

.. list-table:: End of a frame at a timeout, for a stop after the first 4 words of position 0 and before the frame's last word
   :header-rows: 1

   * - lane stops after
     - last position of the frame
     - completed at the timeout with
     - words dropped
   * - 1 to 3 words of even position k
     - k-1
     - nothing
     - the words of k
   * - the last word of even position k, or 1 word of odd position k+1
     - k
     - its words 60 and 61, no filler
     - word 0 of k+1
   * - 2 or more words of odd position k, or 4 to 61 of even position k
     - k
     - the words that arrived and filler
     - none
   * - the last word of odd position k
     - k
     - nothing
     - none

A stop in the fill after the last line of position T-1 is complete ends nothing,
and LOST does not count it.

Starting a position on a partial line would need a partial read at its first
step, and the distributor reads a partial line only to complete a started
position at a timeout. In every row the window is flushed, the rest of the frame
is dropped and LOST counts one frame, and by the whole-position rule the last
two positions of the frame leave with all marks 0.

If the next frame start reaches the distributor while a frame is still open (the
framer lost the frame and found the next one before the timeout), the open frame
is cut. It counts as lost, and the window is flushed with 8 empty steps before
the new frame enters. The flush is needed because the last positions of a cut
frame still have edges into rows beyond the cut, whose states would otherwise
share storage with the first rows of the new frame.

When CONTROL.lane_en of a lane falls, the distributor completes a started
position with filler and then sends 8 empty steps, unless the window has
already been flushed. The deskew buffer is kept clear while the lane is off, and
LOST does not change.

Gather and output
-----------------

Two ``fakeregfile_128x64`` hold the retired decisions and marks. Lane ``l`` owns
lines ``32l`` to ``32l+31``, which are 4 position buffers of 8 lines. A retire
burst is written as it comes, and each lane then sends columns 0 to 6 of its
positions 0 to T-3 on ``od_data`` at 16 bits a cycle, 56 words per position in
56 cycles without a gap, in the stream order. Column 7 and positions T-2 and
T-1 are never sent, so a frame leaves as ``(T-2) x 56`` words, 16,408 at
T = 295. ``od_start`` is high with word 0 of a position whose ``out_frame``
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
     - lane ``l``'s fixed slot, once every 8 cycles, 7 reads a position
     - ``32l + 8b + w / 8``, ``w`` = 0 to 55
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
sample their ``cfg_*`` inputs at ``in_start``. The reload after a core reset is
taken at once instead, because no step has started yet. During a core reset
the register side relaunches the reload every 3 ``clk_reg`` cycles, one for the
launch and two for the core's answer to cross back, and the core answers each
launch without taking it. The latest reload follows a release just after such
an answer. The next launch then comes 3 ``clk_reg`` cycles after the one
answered, and the core takes it at its third edge after the launch, so the
reload lands at most ``3 + floor(3 x 8 ns / T_core)`` core cycles after the
release: 28 at 941 ps and 31 at 833 ps. It lands at least 3 cycles after the
release, two for the reset synchroniser and one for the load. ``rst_reg_n`` never
clears the live copy. It does not clear the holding register and the request
flag either, so a pending load completes with the data that was written rather
than with a mix of old and reset values.

BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with
all-zero and all-one data over every address of each SRAM. The top's engine
tests its six SRAMs and starts the four partitions' engines. An engine takes
``10N + 1`` cycles for N addresses, which is 1,281 cycles for 128. The
partitions' 64-word SRAMs skip the addresses from 64 on inside the same
128-address sequence, so every engine finishes after 1,281 cycles. While BIST
runs, every lane is held disabled.

A start is accepted only when the lanes are idle, which means that every lane is
disabled in the live copy, each distributor has flushed its window and sent no
step for R + 20 cycles, and the gather holds no position. The interface document
gives the register map, the protocols and the outcomes of colliding requests.


Throughput, latency and LANES
=============================

Throughput
----------

A partition takes one position every 4,096/LANES = 64 cycles, which is also the
time a position of 62 words takes to arrive at the demapper bound. At 1.0625 GHz
that is 8.23 Gb/s of sent bits per lane (496 bits every 64 cycles) and 32.9 Gb/s
per slice. A lane takes one frame every 296 steps (18,944 cycles, 17.83 us), so
the payload is 7.32 Gb/s per lane and 29.3 Gb/s per slice.

Latency
-------

Latency runs from the first word of a position on ``dm_data`` to its last
information word (word 55) on ``od_data``, for the worst lane. The limit is 720
cycles at full rate with 64 cycles of lane skew. Full rate is the demapper
bound itself, a frame that starts on an idle line with the bucket spent in 512
words back to back and then 62 words in every 64 cycles.

.. list-table:: Latency at full rate, lane ``l``
   :header-rows: 1

   * - part
     - cycles
   * - framer, first deskew line and distributor, to ``in_start``
     - 11
   * - grid wait
     - 0 to 63
   * - queue behind the burst of a frame from an idle line, which runs ahead of
       the steps by 2 words a position for 7 positions
     - 0 to 14
   * - 8 steps, from the position's ``in_start`` to that of its retire step
     - 512
   * - retire offset R
     - 6
   * - gather and output registers
     - ``5 + l``
   * - position streams out, word 0 to word 55
     - 55
   * - total, ``589 + wait + queue + l``
     - at most 669, a margin of 51
   * - measured in ``test=virus``, worst lane (``FIGURE latency_cycles``)
     - 668

The top's share is ``11 + 5 + l``, which is 16 to 19 cycles. Skew adds nothing
beyond the grid wait, because each lane is decoded and sent on its own timing.

The table holds across frame boundaries. After position T-1 the distributor
sends an empty step at each slot until position 0 of the next frame can start,
so the last positions of a frame retire 8 steps after their own step as inside
the frame, and position 0 of the next frame waits only for the grid and a
queue carried over. The header and fill of a frame take ``(2 + F) x 64/62``
cycles more at the bound than the frame's extra step, so a queue carried over a
frame boundary only shrinks. An odd position steps on the last line of the even
position before it, which a step can follow 2 cycles after it is read. At the
bound that line is complete at most 62 cycles after the even position's first
line, so its read is at least 2 cycles ahead of the next decision and no slot
is missed.

With input at a fraction ``ρ`` of the bound's rate of 62 words in 64 cycles,
the steps follow the input, so the 8 steps of a position stretch to about
``512/ρ`` cycles and the latency grows by about ``512 (1/ρ - 1)`` cycles. One
idle cycle in eight is ``ρ = (7/8) / (62/64) = 0.903`` and adds 55 cycles. The
720-cycle limit applies at full rate, and at reduced rate the limit is
``720 + 512 (1/ρ - 1)`` cycles, rounded up, 775 cycles at one idle cycle in
eight. The testbench checks this limit in ``test=reduced_rate``, which measures
738 cycles against 775.

Positions of a frame that a timeout ends and that retire through its flush are
outside both limits, since the stall holds them. So are the positions that wait
behind the flush of a frame cut short. After a timeout, position 0 of the next
frame can step TIMEOUT.cycles + 642 cycles after the last word before the stall
(see Deskew buffers). A frame whose header starts TIMEOUT.cycles + 64 cycles
after that word has its position 0 word 0 at TIMEOUT.cycles + 128, so that
position reaches ``in_start`` up to 518 cycles after its word 0 and leaves up to
518 + 578 + l cycles after it, 1,099 on lane 3. The burst of that frame adds up
to 14 cycles for its later positions, and a frame that starts later waits one
cycle less for each cycle. After a cut by a new frame start, position 0 of the
next frame can wait the whole flush, 512 cycles beyond the table. After a cut by
a full deskew buffer its step is decided at most 575 cycles after the overflow
and its word 0 arrives at least 68 cycles after it (see Deskew buffers), so it
waits at most 575 + 4 - 68 - 11 = 500 cycles beyond the table. At the demapper
bound every later position of the lane keeps the delay, less ``(2 + F) x 64/62`` cycles at each frame boundary. After a timeout
the positions are back within 720 cycles after at most
``393 / ((2 + F) x 64/62)`` frames, which is 24 frames at T = 295 and 191
frames when T is a multiple of 32 (F = 0). After a cut by a new frame start or
a full deskew buffer that takes at most ``461 / ((2 + F) x 64/62)`` frames, 28
at T = 295 and 224 at F = 0.

LANES
-----

LANES, the number of variable-node lanes, is 64. Two bounds fix it within the 48
to 96 lanes that the statement of work allows.

* SRAM ports. A sweep reads 6 bits of each bit. The six 64-bit SRAMs of a
  partition deliver 384 bits a cycle, so LANES is at most 64.
* Latency and rate. At 48 lanes a step takes 85.3 cycles, longer than the 64
  cycles in which a position arrives, so the window falls behind the input, and 7
  steps alone take 597 cycles, which breaks the latency limit.

A 48-lane partition cannot be built from this design. The datapath handles one
whole circulant column of Z = 64 bits per cycle, and 4,096/48 is not a whole
number of cycles per step. The cell count at 48 lanes is therefore an estimate
and not a synthesis. Scaling the lanes and shifters of the trial synthesis by
0.75 gives about 35,200 cells.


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
ns in both directions.

The partition's ports carry the same budgets, because every input comes from a
register of the top and every output goes to a register or an output SRAM of the
top, one channel away. An input arrives 380 ps after the clock edge and an output
must be at its pin 420 ps before the next edge. The top's 380 ps hold its
clock-to-output (about 80 ps at SS), the 100 ps of skew allowed across the
hierarchy and some 200 um of buffered wire. The partition keeps 941 - 25 - 380 =
536 ps from an input pin to its first register and 941 - 25 - 420 = 496 ps from
its last register to an output pin.

Every crossing between the clocks goes through
``ldpc_sync`` (two flip-flops), either as a handshake whose data waits in a
holding register (configuration load, status copy) or as a single level or toggle
(BIST start, core ready, reload request).

``rst_core_n`` and ``rst_reg_n`` are active low and can be asserted
asynchronously. Each is sampled by its own two-flip-flop synchroniser at the
top, so assertion and release both take effect two cycles of its clock later. At
power-up both resets must be asserted together for at least 4 ``clk_reg``
cycles, because the crossing handshakes and the status copy are cleared only
while both domains are in reset. The register side changes its toggles for a
request only while out of reset, and clears them only while in reset, so the
core takes a toggle change that arrives while it sees the register reset,
delayed by 3 cycles, as a clear and acts on none of them. After a clear the
register side takes no status copy for 5 ``clk_reg`` cycles, and the core
takes no new status word for 63 cycles, so that no copy is taken from a word
in change. All flip-flops have a synchronous reset or
none, because the ASAP7 scan flip-flops have no asynchronous reset. A partition
gets the synchronised core reset on ``rst_n``. SRAM contents are never reset.

.. list-table:: Resets alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Every core flip-flop resets: framers to HUNT, deskew buffers empty,
       windows empty, outputs idle, grid counter, counters and BIST status
       cleared, live copy at reset values. Input is dropped during the reset.
       After the release the core runs at once with the reset values until the
       reload from the programmed copy lands, 3 to 28 core cycles later (31 at
       833 ps) and not at a grid boundary. The register port works throughout.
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
``scan_out`` to 0 and the chains are stitched in layout. At the 9,725
flip-flops of the flow synthesis a partition chain is about 1,220 flip-flops
long, which takes about 12 us to load at 100 MHz.


Floorplan and clocking
======================

Partition
---------

The partition is a rectangle of 1.6:1, wider than tall, sized for 54%
utilisation of cells, taps and SRAMs over the core, with every flip-flop counted
at the size of its scan version. The plan sized it at about 160 x 100 um for
45,000 cells. The first layouts sized the core from the synthesized netlist.
Since the RTL freeze the die and the core are constants of the floorplan, and
the floorplan reports the utilisation that the netlist gives at that outline.
The floorplan check holds both the floorplan's and the placed figure between
53.5% and 58%.

.. list-table:: Partition size, planned and from the flow (synthesis and placement with ideal clocks)
   :header-rows: 1

   * - item
     - planned
     - flow, RTL after the code-rate change
   * - cells
     - 45,000, with 12,000 flip-flops
     - 40,220, with 9,839 flip-flops
   * - area for utilisation (cells at scan size, SRAMs, and taps in the flow)
     - 8,505 um²
     - 8,365 um² (54.13% of the core)
   * - core at 1.6:1
     - about 160 x 100 um
     - 157.248 x 98.280 um, from (3.456, 2.160)
   * - die, with 8 rows of margin above and below
     -
     - 164.160 x 102.600 um
   * - utilisation, floorplan and placed
     - 54%
     - 54.13% and 55.89%
   * - taps and endcaps
     -
     - 857 taps and 728 endcaps

The first placement met setup with 34 ps of slack at the slow corner with ideal
clocks. Its worst path ran through a lane's posterior sum, three full-adder
stages. Hold failed by up to 8.8 ps on port inputs, also with ideal clocks,
before the clock tree was built.

The six SRAMs stand in one row along the south edge in orientation N, with their
pin edges facing west into access channels. The message SRAMs stand to the west,
and the channel and flag SRAMs to the east, nearer the input pins that write the
channel SRAMs. A channel must either be at least 14 um wide, so that its rows get
taps, or lie under a hard placement blockage. Six channels with 14 um of rows
between the 2 um halos do not fit beside the SRAMs in the 156 um core. Every
channel is therefore 6.0 to 6.3 um wide under a hard placement blockage, and the
rows are cut a channel's width beside each SRAM so that no row piece, tap or
endcap is left under a blockage. The placer arranges the lanes, shifters and
check-state units above the SRAM row by wire length and timing.

The 197 ports are on M5 on the north edge, in its east third (108.9 to 159.8
um), in data-flow order. Clock and reset come first, nearest the middle of the
die, then scan control, the configuration, the step input, the retire burst
with each lane's decision and mark side by side, and the test outputs last. No
pin sits on an M5 supply strap.

The partition routes on M1 to M6. Its grid has M1 and M2 rails, M5 strap pairs
every 10.8 um, M5 pairs every 2.7 um over each SRAM, and M6 strap pairs every 5.4
um, which are its supply pins. The M5 pitch is twice the platform's, so that the
vertical shifter buses keep about 97% of the M5 tracks over the lanes.

The SRAM clock pins take an early branch of the clock tree, so their 50 ps input
hold is met by skew and not by hold buffers at every SRAM pin.

Top
---

The top is an L. The four partitions form a 2 by 2 array in the south band, with
XI and XQ in the south row and YI and YQ in the north row. The west column (XI,
YI) is in orientation N and the east column (XQ, YQ) in FN, so the ports of
every partition face the vertical channel. The notch at the north-east belongs
to the outer decoder and takes 40% of the width and 40% of the height.

The outline below is the floorplan's, built on the routed partition's abstract,
and it is frozen with the RTL (see RTL freeze).

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - figure
   * - partition
     - 164.160 x 102.600 um
   * - vertical channel, under a soft placement blockage
     - 11.976 um
   * - horizontal channel, under a soft placement blockage
     - 11.880 um
   * - strip between YQ and the notch
     - 11.880 um
   * - bounding box
     - 344.640 x 385.020 um
   * - notch, from (206.766, 231.120) to the north-east corner
     - 137.874 x 153.900 um (40.0% of the width and of the height)
   * - die area, the bounding box less the notch
     - 111,474 um²
   * - west arm above the array
     - about 207 x 164 um

The channels keep their rows and taps under soft placement blockages. Global
placement leaves them empty, and the repair steps then buffer the port nets that
run up the vertical channel from the south edge and the nets between partitions.
With the channels hard-blocked and their rows removed, those nets ran about 220 um
without a buffer and broke the slew limit.

The shared logic fills the west arm above the array. The four deskew SRAMs stand
in a column against the west edge, mirrored so that their pins face east, with
the demapper pins in the gaps between them. The distributor lies in the middle,
and the gather logic and the two output SRAMs stand against the notch's
west-facing edge. The register block and BIST controller sit above the vertical
channel, which carries the register port and scan from the south edge. The strip
between YQ and the notch carries the outer-decoder pins of the notch's
south-facing edge. The arm has far more room than the shared logic needs,
because the box is set by the array and the notch.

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
landing would come within 5 um of an edge, notch edges included. The 344.640 x
385.020 um outline has 7 x 7 sites, of which 9 fall in or near the notch, which
leaves 40 bumps (20 VDD, 20 VSS). The feed points are the M9 strap points under
each landing, 4 um apart: 325 for VDD and 345 for VSS. The partition at the
inner corner, YQ, is fed partly sideways through the grid because the notch has
no bumps.

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails
   * - M5
     - 0.12 um pairs every 5.4 um, every 1.08 um over the SRAMs
   * - M6
     - 0.288 um pairs every 5.4 um
   * - M7
     - two 0.288 um pairs every 4.296 um, joining each partition's M6 pins
   * - M8, M9
     - 2.0 um straps, pairs every 6.0 um

The M7 pattern is set by the partitions. Sign-off's solver takes each
partition's current into the middle of each M6 supply pin, and those middles lie
on the partition's vertical centre line. Each rail therefore has one M7 strap
0.192 um from that line and one 0.768 um from it, in both columns, and the pitch
is the distance between the two columns' centre lines (176.136 um) over 41. The
pattern also puts straps of both rails over every SRAM, which is 8.36 um wide.
``runs/slice-ir-grid.rst`` records how the grid was chosen.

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
     - early estimate
     - sign-off, VDD and VSS
   * - top
     - bump to partition pin
     - 1.8%
     - 11.3 mV
     - VDD 1.01%, VSS 1.08%
     - 1.547%, 1.468%
   * - partition
     - pin to cell
     - 0.6%
     - 3.8 mV
     -
     - 0.508%, 0.457%
   * - total
     -
     - 2.4%
     - 15.1 mV
     -
     - 2.06%, 1.93%

The top gets the larger share because M8 and M9 carry power alone and can be
nearly solid, while the partition is fed along the whole length of its M6 pins.

The early figures come from the early IR run on the placed top with the
stand-in partition views, before the clock tree and routing. They are estimates
that rest on these assumptions:

* a total of 207 mW, with each partition a single load of 46 mW
* a partition's 46 mW is the power of its trial placement at the slow corner with
  a quarter of the nets toggling each cycle (25.3 mW, ideal clocks), its six
  SRAMs at 3 mW each and 3 mW for its clock tree
* the top's six SRAMs at 3 mW each and its own logic at the same activity of a
  quarter
* the bumps as the only sources, at 0.63 V

The sign-off figures come from the whole sign-off run of each level at the
virus power (193.9 mW for the slice, 42.0 mW for a partition). The early
estimate was low mostly because it spread each partition's current over its pin
nodes, while sign-off's solver takes it into the middle of each supply pin.


Power virus and error rate
==========================

The power virus is the testbench run ``test=virus``:

* all four lanes at the demapper bound (the bucket spent, then 62 words in
  every 64 cycles), with skews of 0, 21, 43 and 64 cycles
* every position at the code's highest accepted pre-FEC error rate ``p_max``
* freezing off (CONTROL.freeze_en = 0), with LEVELS.freeze_level at 0, the
  level that would freeze every bit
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
     - about 24%, one line for four words
     - about 97.0%, 18,368 words in 18,944 cycles
   * - output (top)
     - about 43%, 7 lines a position for positions 0 to T-3
     - at most 50%

The sweep SRAMs idle only in the 8 steps that carry the empty slot of a header
(64 of 18,944 cycles). The deskew and output SRAMs cannot read or write on every
cycle, because a line holds 4 input words or 8 output words, and the bound
leaves the input idle in 2 cycles of every 64. Every SRAM counts 3 mW in power
and IR analysis whatever its duty.

The error model draws every bit independently. A bit is unreliable (reliability
bit 0) with probability 1/4, and its decision is then wrong with probability
``3p``. A reliable bit is wrong with probability ``p/3``. The pre-FEC error rate
is therefore ``p``. ``p_max`` is the highest ``p`` at which the reference model,
with freezing off, leaves an error rate below 10^-4 in the payload bits of a
frame (the model's threshold run, ``python3 -m model threshold``).

The threshold run (at least 4,000 positions for each point, seed 7, T = 295)
gives the following. ``p_max`` is therefore 0.20%.

.. list-table:: Post-decoder error rate
   :header-rows: 1

   * - ``p``
     - channel error rate
     - decoder error rate
   * - 0.15%
     - 1.47e-3
     - 1.04e-5
   * - 0.20%
     - 2.01e-3
     - 4.98e-5
   * - 0.25%
     - 2.50e-3
     - 1.01e-4
   * - 0.30%
     - 3.05e-3
     - 2.29e-4

The margin is small, because messages of 3 bits and 8 sweeps leave about five
full iterations for each position, and the punctured bits start with LLR 0.
Without puncturing the same run gave a ``p_max`` of 0.40%. Note that the virus
run needs only a rate that keeps every unit busy, and it takes ``p_max``. The
testbench run ``test=rates`` decodes at 0, ``p_max/2``, ``p_max`` and 3%, and
checks every output against the model.


Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - trial synthesis
     - flow
   * - partition cells
     - 45,000
     - 38,209
     - 39,127 synthesized, 42,944 placed with 851 taps and 724 endcaps
   * - partition flip-flops
     - about 12,000
     - 9,597
     - 9,725
   * - partition check-state flip-flops
     - 10,240
     - 7,680
     - 7,680
   * - partition area with SRAMs
     -
     - 7,413 um²
     - 7,469.7 um²
   * - partition SRAMs
     - 3 x 128x64, 3 x 64x64
     -
     -
   * - top cells, own logic
     - 16,000
     - 10,326, with 2,445 flip-flops, 3,069 um²
     - 10,551 synthesized, with 2,565 flip-flops
   * - top SRAMs
     - 6 x 128x64
     -
     -
   * - placed design
     - about 196,000 cells (4 x 45,000 + 16,000), 30 SRAMs
     -
     - 167,805 cells over all levels (sign-off ``levels``), 30 SRAMs

The trial synthesis ran at the slow corner with LVT and RVT cells and a 941 ps
clock, and its internal paths close at about 803 ps. The flow's synthesis keeps
every register of the RTL under its own name and polarity, so that the layout's
flip-flops pair with the RTL's.

The statement of work estimates 26,000 cells for a partition, 16,000 for the top
and about 120,000 as placed. The plan put the partition at about 45,000 cells,
from about 12,000 flip-flops in the check-state banks and the lane and shifter
pipelines. The trial synthesis gives 38,209 cells with 9,597 flip-flops, fewer
than planned because the row storage is smaller (see Check states in
flip-flops), and this measured figure replaces the plan's 45,000. The partition
is neither padded nor cut to meet a figure. The sign-off limits plan 52,000
cells for a partition and 32,000 for the top, twice the statement of work's
estimates, and the partition's ceiling is 78,000 (1.5 x 52,000).


RTL freeze
==========

The RTL is frozen again at commit 84305b5, after the code-rate change. That
change punctured two words of block column 7, gave S[1][7] and S[2][7] new
values and made the frame carry the 16,320-byte OTU-4 frame (review case S1),
with the fixes of review cases C1 to C4. Its last commit keeps the register
port from taking a request while the synchronised register reset is still
asserted, after ``test=reg_reset`` failed on it. The frozen design is every file
under ``rtl/``, the macro and clock-gate models under ``models/`` and the
outline below, which the floorplan holds as constants:

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - figure
   * - partition
     - 164.160 x 102.600 um, 1.6:1, 54.13% at the floorplan
   * - top bounding box
     - 344.640 x 385.020 um, 132,694 um²
   * - notch at the north-east corner
     - 137.874 x 153.900 um, from (206.766, 231.120)
   * - top die area
     - 111,474 um² (the box less the notch)
   * - channels between the partitions
     - 11.976 um and 11.880 um

Sign-off's ``die_area_um2`` is the bounding box, so the limits hold the top to
132,700 um² and the partition to 16,850 um².

After the freeze, an RTL change needs a reason from a sign-off report, a review
or a failing test, and its commit message names that reason. A change asked for
as an ECO leaves the frozen RTL and scripts as they are and is applied as a
patch and a script on the frozen design's database.

1.2 GHz speed grade
===================

A second speed grade of the same block runs ``clk_core`` at 833 ps (1.2 GHz),
for a line card with a higher symbol rate. It is built from the frozen RTL with
the same outlines, macro and pin placement, bump array and testbench, by
physical means alone: synthesis and layout at the new clock, SLVT cells on the
critical paths, sizing, and placement. The layered schedule fixes the
read-to-write-back loop, so no pipeline stage is added. ``make GRADE=1200``
builds it into ``build/ldpc_window_1200`` and ``build/ldpc_slice_1200``, and its
sign-off configurations are ``ldpc_window_1200`` and ``ldpc_slice_1200`` with
their ECOs.

Each partition takes one position every 64 cycles, 53.3 ns, and the latency in
cycles is that of the base grade.

Constraints
-----------

Every figure that the base grade derives from the core period is 833 ps in the
grade: the clock, and the bound of one core period on both asynchronous resets
and on both clock crossings, in ``func`` and in ``shift``. The I/O budgets stay
in absolute time (380 ps at the demapper, 420 ps at the outer decoder, 4 ns at the
register port), because the neighbours' clock-to-output and wire delays do not
shrink with this block's clock. The grade's ports are therefore harder than the
base grade's. The partition's pins keep the top's 380 ps before an input and
420 ps after an output, which leaves the partition 833 - 25 - 380 = 428 ps from
a pin to its first register and 833 - 25 - 420 = 388 ps from its last register
to a pin. The partition's shift constraints hold no figure of the core period and
serve both grades.

.. list-table:: Constraint files
   :header-rows: 1

   * - level
     - ``func``
     - ``shift``
   * - ``ldpc_window``
     - ``constraints/ldpc_window_1200.func.sdc``
     - ``constraints/ldpc_window.shift.sdc``
   * - ``ldpc_slice``
     - ``constraints/ldpc_slice_1200.func.sdc``
     - ``constraints/ldpc_slice_1200.shift.sdc``

Threshold flavours
------------------

The grade adds SLVT to LVT and RVT, for logic cells only. Flip-flops, clock
gates and buffers stay LVT or RVT, since they make up the clock trees, the scan
shift paths and the hold buffers, whose hold margins are the thinnest. An SLVT
NAND2x1 is about 15% faster than its LVT twin in the kit's slow tables and
leaks about 6 times as much at SS and 100 C, so synthesis and the setup repair
place SLVT by path and not by a blanket swap. The share must stay at or below
28% at each level and over the whole slice.

Power and IR drop
-----------------

Logic power scales with the clock, and each SRAM counts 3 mW scaled by 941/833,
that is 3.39 mW. The IR split stays at 1.8% for the top and 0.6% for each
partition at the virus power. The top's M8 and M9 straps are 2.0 um wide at a
6.0 um pitch, the widest wire of those layers at its spacing, so their pitch
cannot be closed further, and the grade keeps the base grade's top grid. The
partition's grid is the base grade's, and its first sign-off map decides where
straps are added (``eco/ldpc_window/spot_straps.tcl``): every supply pin over
0.55% gets an M5 strap of its rail on the nearest clear track, from the rail's
M6 strap below the spot to the one above it, with a via stack on each rail it
crosses.

Clock tree
----------

The partition's timing views give the clock pin's earliest and latest sink as
its clock tree latency. The earliest sinks are the SRAM clocks, which hang about
25 ps ahead of the flip-flops, so a top tree balanced to that figure clocks the
partition's flip-flops late, as the base grade's was before its clock ECO. The
grade's views therefore give, at each corner, the flip-flops' mean arrival as the
earliest latency and the latest flip-flop as the latest
(``flow/ldpc_window/view_latency.tcl``), and the top's tree builder balances the
partitions' clock pins to that mean. The grade's top has no clock ECO.
