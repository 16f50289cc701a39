Frame lost behind a full-buffer cut
===================================

A lane that sends a new frame at once after a stall can lose the frame after it. The
interface lets the first new frame be dropped or cut when it fills the deskew buffer during
the flush of the stalled frame, but the frame after that must be decoded. Release 1.4 (RTL of
7914f24) lost it in one grid phase in 64. The mend is in the top's RTL (``rtl/slice/``) alone.
The partition's RTL, layout, views and ECOs are unchanged, and both tops are laid out again
(see the README's release 1.5 section for their sign-off).

Failure
-------

Case ``restart_at_once`` (run ``lane_stop``) sends 16 rounds a lane at T = 12 and
TIMEOUT = 173. Each round is a frame A at the demapper bound that stops after its 761st word,
175 idle cycles, and two whole frames B and C at the bound. The 64 rounds put the start of A
at every phase of its lane's grid slot once. On the RTL of release 1.4 every round but one
passed:

.. code-block:: text

   ERROR at 107355.867 ns: lane 1 round 1: frame C missing after B cut after 8 positions
   lane 1 round 1: B cut after 8 positions, C missing
   ERROR at 107377.700 ns: LOST lane 1 is 28, expected 27

A scratch print of lane 1's deskew count showed the cause. B's position 0 was decided with
511 words in the buffer, and the buffer filled during B's position 8. The take-back kept
positions 1 to 7, and the distributor sent them one a slot while C arrived at the same rate
behind them, so the buffer held 191 words of C when the head reached the cut. The cut's
flush of 8 empty steps then held the head for 512 cycles while C brought 496 more words. The
buffer filled a second time, and C was dropped whole and counted in LOST.

Mend
----

The cut no longer waits for the kept positions. The deskew buffer keeps the slot of the
latest frame start until the head reads its first line, and a full buffer now acts on the
frame being written:

* A frame whose first line the head has not read is taken back to its start and dropped
  whole (``frame_dropped``). The frames ahead of it keep their data.
* Otherwise the open frame at the head has filled the buffer. The distributor cuts it at once,
  every buffered word is taken back, the started position is completed with filler, and the
  flush of 8 empty steps starts at the next slot, at most 63 cycles after the overflow.

Each dropped or cut frame counts once in LOST. A frame's data is whole lines, so at least 68
words (the rest of the cut line and the 64-word header) come before the next frame's first
position word. In the 576 cycles up to the next frame's first step the bound admits 574
words, so that frame brings at most 506 position words and fits in the 512-word buffer. The
cut mark at the take-back point, the second-fill rule and the framer's
``write_position_start`` served only the old take-back and are removed. The specification
(Deskew buffers and step grid, Latency), the interface (the bound, LOST and the colliding
requests) and the integration notes state the mended design.

Results
-------

.. list-table:: ``restart_at_once``, 64 rounds, Verilator at 941 ps
   :header-rows: 1

   * - RTL
     - rounds passed
     - B dropped
     - B cut
     - B whole
     - LOST, lane 1
   * - release 1.4 (7914f24)
     - 63
     - 44
     - 1, after 8 positions, C lost
     - 19
     - 28, expected 27
   * - mended (44bdbca)
     - 64
     - 44
     - 1, after 1 position, C whole
     - 19
     - 27

Every other round has the same outcome on both. All 12 testbench runs pass on the mended
RTL (``tb/run.sh``, 20.6 s in Verilator), and sign-off's ``bench`` check passed its 16 items
(``signoff run signoff/ldpc_slice.toml --only bench``, 76 s). The frames beyond the bound in
``frame_end`` (XQ) and ``freeze`` (lanes 0, 2 and 3) are now cut where the buffer fills, a
few positions earlier than before, and their next frames still leave whole:

.. code-block:: text

   lane 1: full buffer cut the first frame after 233 positions; positions 0 to 225 and the next frame's 16408 words compared, 0 mismatches
   lane 0: full buffer cut the first frame after 229 positions; positions 0 to 221 and the next frame's 16688 words compared, 0 mismatches

Variants
--------

Scratch runs, not committed, checked the mend beyond the committed case, in Verilator at
941 ps with the project's generator and testbench. The first set repeats the restart rounds
of ``restart_at_once`` (16 a lane over every grid phase) with 24 variants drawn from a fixed
seed: T = 10 to 15, TIMEOUT = 128 to 327, a stall of TIMEOUT + 1 to TIMEOUT + 64 cycles
inside one of the last three positions of A. The second set sends a frame at one word a
cycle, beyond the bound, with T chosen so that it fills the buffer in its last positions or
its fill, and the next frame at the bound at once. A scratch copy of the testbench printed
the deskew word count at every position 0 step.

.. list-table::
   :header-rows: 1

   * - set
     - release 1.4
     - mended
   * - restart rounds, 24 variants and the committed case (1,600 rounds)
     - a frame C lost in 9 variants and in the committed case, one round each
     - every round passed. 13 B frames cut, each after 1 position, and C whole after each.
       At most 488 words buffered when a C stepped
   * - frame beyond the bound that fills the buffer in its last positions or its fill,
       T = 235, 236 and 256, 16 lanes in four runs
     - the next frame lost on 10 lanes. On the other 6 the buffer filled in the fill words
       alone, the frame was kept whole and the next frame left whole
     - the frame cut and the next frame whole on every lane. At most 504 words buffered when
       the next frame stepped, 578 cycles after the overflow

In 12 of the 24 restart variants the buffer never filled, so they reach none of the mended
logic. The 504 words came from an overflow in the last line of the frame's fill, followed by
the longest wait for the slot, which is the case that the bound of 506 assumes. Such a frame
is cut although all its position words arrived, because its last positions had not stepped.
Release 1.4 took back only the fill words there and kept both frames. A fifth run at T = 236, whose frames
at one word a cycle did not fill the buffer on three lanes, failed the testbench's premise
for a cut lane and nothing else.

Open and unchecked
------------------

* A wrong C after a dropped B is reported as a B that differs and a missing C, since B and C
  have the same length. The run fails, but its message names the wrong frame.
* A frame beyond the bound that fills the buffer only in its fill words is cut, and its last
  positions are lost, where release 1.4 kept it whole. Its position words had all arrived.
  The next frame is kept in both.
* The bound of 506 words through the flush of a cut is derived, and the worst case above
  (504 words) ran only as a scratch run. No committed case drives it.
* The generator's search for a share of the idle spans over every grid phase
  (``restart_plan``) finds none for some round lengths, so other values of T and TIMEOUT
  need a share of their own. The scratch variants used a constructed one.
* The one-word-a-cycle figure of the specification (the buffer fills between positions 224
  and 256) holds at T = 295. A frame of about 236 positions or fewer at that rate can end
  before it fills the buffer.
