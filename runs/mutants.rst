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

Top survivors of release 1.1
----------------------------

The top's sign-off mutant run of release 1.1 left six survivors, numbered below as in
its ``mutants.csv``. Only the testbench, the generated cases and the run lists were
changed to answer them. Three are now caught by a run and two are proved equivalent. The
last (2) is proved equivalent only under the interface's rule on mixed frame lengths, and
it still survives.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - shown by
   * - 2: ``a_base`` forced to 1 in ``u_window_xi.u_control``
     - equivalent under the FRAME rule, survives
     - proof below; the four FRAME.length cases of commit 6872ee8 pass on the copy
   * - 14: ``u_skew.frame_last[0]`` stuck at 0
     - caught
     - ``test=skew``, new case ``skew_gap``
   * - 19: ``u_grid.grid_start`` stuck at 1
     - caught
     - ``test=registers``, new load timing check
   * - 90: ``since[l] == frame_last`` stuck at 1, lane 3
     - caught
     - ``test=skew``, new STATUS read in case ``skew``
   * - 94: ``empty_run`` bit 0 stuck at 1, lane 2
     - equivalent
     - proof below, with a formal check
   * - 103: ``~bist_raddr[6]`` stuck at 1 in ``u_window_yi.u_channel_rel``
     - equivalent
     - proof below

Each broken copy is the whole ``rtl/`` tree copied under the build folder with the one
expression changed, built in Verilator from a copy of ``tb/files.f`` that points at it.
Where the mutant sits in one instance only, the copy changes that instance alone: lane 3
through a condition on the generate index (90), XI through a parameter added to the copy
of the partition and its controller (2).

.. list-table::
   :header-rows: 1

   * - broken copy
     - run
     - result on the copy
     - result on the real RTL
   * - 90: ``(since[l] == frame_last) || (l == 3)``
     - ``+test=skew``
     - fails: ``STATUS skew 0000 after XI's last frame start, expected 1100 on lanes 1001``
     - pass
   * - 14: ``since[l] == {frame_last[14:1], 1'b0}``
     - ``+test=skew +case=skew,skew_gap``
     - fails in ``skew_gap``: ``STATUS skew 1010, expected 1100``
     - pass
   * - 19: ``assign grid_start = 1'b1``
     - ``+test=registers``
     - fails: ``STATUS 00000100: load done before grid cycle 0, load_pending 1 expected``
     - pass
   * - 2: ``a_base <= BASE_STUCK | (...)``, XI only
     - ``reg_reset`` run of commit 6872ee8 with its four FRAME.length folders, on that
       commit's testbench
     - passes, not caught
     - pass
   * - 19: the same change
     - the same run
     - passes, not caught
     - pass

Skew monitor (14, 90)
~~~~~~~~~~~~~~~~~~~~~

The monitor compares lanes at every frame start of either lane, but the only STATUS read
of case ``skew`` came 400 cycles after the latest lane's last start, where every lane had
just been compared against XI's count. Mutant 90 holds lane 3's count at 0 or 1, so YQ
looks near XI whenever XI starts. Case ``skew`` now reads STATUS a second time, 150 cycles
after XI's last frame start and 86 cycles before YQ's, when XI's start has last compared
YQ. The testbench judges each lane by the interface's rule on the counts at the latest
start of either lane, and compares only lanes whose count lies more than 3 cycles from the
bound at both ends of the status copy's age (140 cycles), because the framers' latencies
differ by a cycle or so between lanes. In this read only YQ (distance 209) qualifies.

A lane at the demapper bound repeats its frame every 858.8 cycles at T = 12, while the
count runs modulo (T+1) x 64 = 832 cycles. At XI's start YI's count is therefore 780, 52
from a whole frame time, and STATUS.skew[2] reads 0 from XI's start to YI's, although YI
is 65 cycles late by the stimulus. This follows the interface's rule and is not counted as
a failure, but it means that the bit of a lane late by 65 to about 92 cycles toggles
within every frame at this frame length.

Mutant 14 makes the count wrap one cycle early. That changes nothing while XI keeps
starting frames, because a lane's count only passes the frame time in the 27 cycles
before its next start, where it is near 0 either way. The new case ``skew_gap`` lets XI
send one frame and fall silent, so its count wraps six or seven times before the other
lanes start, each from a full bucket as XI did, so the framers' latencies match. XQ starts
at a count of 60 and YI at 68 before a whole frame time, and the early wrap moves both
across the bound. The run ``test=skew`` now carries both folders.

Configuration load (19)
~~~~~~~~~~~~~~~~~~~~~~~

With ``grid_start`` stuck at 1 the core takes a written configuration as soon as the
request crosses, up to 63 cycles before the grid cycle 0 that the specification names.
The FRAME.length cases of commit 6872ee8 time their writes so that a load
lands at a frame boundary, where the earlier load changes no decision, and the copy passes
them. ``test=registers`` now times a LEVELS write so that its request reaches the core
about 6 cycles after grid cycle 0 and reads STATUS at once. The real RTL still shows
``load_pending`` there (``STATUS 00000300 read at grid cycle 43``).

Distributor ``empty_run`` (94), proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant forces bit 0 of ``empty_run``'s next value to 1 in every cycle out of reset.
Counting the empty steps since the last position step as k, the real RTL holds
``empty_run`` = min(k, 8) and the mutant min(2k + 1, 9), so ``flushed`` (bit 3) is set
from k = 8 in the real RTL and from k = 4 in the mutant. After reset both hold 8 (the
reset value is outside the mutated multiplexer, and a value of 9 would read the same).
``empty_run`` is read nowhere but through ``flushed``, and ``flushed`` is read in three
places, each only together with ``flush_count == 0``: ``end_mode``, ``idle``, and the flush
reload of a disabled lane. Both designs therefore behave alike in every cycle in which
``flush_count`` is 0 and k is not 4 to 7.

That case cannot occur. Empty steps between two position steps come as follows.

#. A step with ``flush_count`` 0 is empty only for ``header_due`` or for a cut. Both need a
   position step first (which sets either ``header_due`` or ``frame_open``), both are
   cleared by that empty step, and a cut loads ``flush_count`` with 7 at once. So at most
   one such step comes, and it comes first.
#. Every other empty step decrements a ``flush_count`` loaded with 8 (timeout or disabled
   lane) or 7 (after a cut). No position step, timeout or new reload can come while
   ``flush_count`` is not 0: a position step needs ``flush_count`` 0, and so does the
   reload. The timeout timer runs only with ``frame_open``, with ``active`` and no
   ``fill``, or in ``end_mode``. During a flush ``frame_open`` is 0, a position left open
   by a timeout or a disable is completed with ``fill`` set, and ``end_mode`` needs
   ``flush_count`` 0.
#. Once a flush has run out, k is at least 8, ``flushed`` is set in both designs, and no
   further timeout (``end_mode`` needs ``~flushed``) or reload can start one.

Hence with ``flush_count`` 0, k is 0, 1 or at least 8, and by induction over the cycles
the two designs hold the same state apart from ``empty_run`` and drive the same outputs in
every cycle. The argument uses no rule on the distributor's inputs.

Two formal checks with SymbiYosys (``abc pdr``) back it, on the distributor alone with
every input free, LANE = 2 and the reset held for the first 4 cycles (the specification
asks for at least 4 ``clk_reg`` cycles, which is more than 30 core cycles). The
``assert`` checker block at the end of the module was removed from the copies. Both
checks finished with a definite answer:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - invariant: ``flush_count == 0`` implies ``empty_run`` not in 4 to 7
     - PASS
     - 1 s
   * - the same with 2 to 7
     - PASS
     - 1 s
   * - the same with 1 to 7, which a header step breaks
     - FAIL at step 134, as it must
     - 4 s
   * - miter of the real distributor and the mutant, every output equal in every cycle
     - PASS
     - 357 s
   * - the same miter against ``empty_run[3]`` forced to 1
     - FAIL at step 69, as it must
     - 58 s

Partition BIST read guard (103), proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier reading was wrong in one point: ``bist_raddr[6]`` is 1 in every BIST read
from address 64 on. The partition's engine runs all six macros through one 128-address
sequence (``LAST`` = 127), and the 64-word macros skip those addresses only through this
guard, as the specification says. The mutant lets YI's ``u_channel_rel`` read there, at
the address modulo 64. It is still equivalent, for these reasons.

#. Only ``bist_ren_q`` of that one wrapper changes, and it reaches nothing but
   ``macro_ren``. Writes, addresses and data to the macro are unchanged, and a read has no
   effect on the contents, so the memory holds the same words in both designs at all
   times. The only difference is ``rdata`` (``read_data[4]`` of YI) after a read at
   address 64 or above, until the next read that both designs make.
#. ``read_data[4]`` goes to the engine's compare and to the lanes' ``channel_rel`` input,
   nowhere else. The engine compares macro 4 two cycles after each read and only for
   ``check_address`` below its depth of 64, and such a compare always follows a read that
   both designs make at that address. ``fail`` and every BIST register field therefore
   agree.
#. A lane registers ``channel_rel`` as ``rel_q`` and uses it in its lane stage. The
   lane's results leave the partition only with a lane-stage ``l_present``: ``out_dec``
   and ``out_mark`` are taken by the gather only under ``out_valid``, the inverse shifter
   passes a v2c message only under ``inverse_select`` and an unselected message leaves
   the check state as it is, and the sign and flag words are written only under
   ``write_enable``, each of which is ``l_present`` registered. ``l_present`` in a cycle
   is ``read_enable`` two cycles earlier, and ``rel_q`` in that cycle holds the word of
   the functional read made then.
#. That functional read goes to the macro itself only if ``bist_selected`` (``bist_active``
   of the cycle before) is 0. ``read_enable`` needs a present slot, and a slot becomes
   present only through a position step, because empty steps carry no ``in_valid``. A
   BIST start is accepted only when every distributor is idle, which needs at least 8
   empty steps since the last position step (or a core reset, which clears every slot)
   and 26 cycles without a step. The eighth empty step retires the last present slot in
   the first 9 cycles of its sweep, so the last functional read and its lane stage are
   over before the start. ``lane_enable`` stays 0 while the top's or any partition's
   engine is busy, and a position step needs it, so the next functional read comes at
   least 6 cycles after the top's busy falls, when ``bist_selected`` has long been 0. A
   core reset stops the engine. So every read whose word a lane uses is made with
   ``bist_selected`` 0, in both designs at the same address, and returns the same word.

No output of the top, in any cycle, depends on the words that differ. No formal check was
run on this one, because the partition with its six macros is too large for the open
tools in the time available; the proof rests on the reading above.

XI base rows (2), proof under the FRAME rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This proof assumes the interface's rule on FRAME loads: the output of a frame in flight
is not specified when a load gives it a mixed length. Read as the model of commit 6872ee8
applies it, no step of a lane may sweep or take in a position of a frame with another
length than the step's T whose index exceeds the smaller of the two lengths minus 3 (minus
2 for the incoming one). Without the assumption the mutant is very likely visible (see the
end of this section), so it stays a survivor of the sign-off count.

#. ``a_base`` reaches nothing but ``use_base``, three stages later, and ``use_base`` is
   read only with ``step_first``, at the first merge column of a step. There the two
   lowest accumulating rows start from ``base[0]`` and ``base[1]`` instead of the empty
   state. The mutant changes that choice only when the retiring slot (position 0) is
   absent or holds a frame's first position.
#. Accumulating row 0 of a sweep is the row of the retiring position, whose members (the
   retiring position and the two before it) have all left the window. No position still
   in the window reads it, since position p reads only the rows that the previous sweep
   completed at positions p + 1 to p + 3, and position 7 reads none (``row_present`` is
   0 for it). A change in ``base[0]`` is therefore never read.
#. ``base[1]`` is accumulating row 2 at the end of the previous step's position 0, which
   starts empty at every ``step_first`` (``source`` is EMPTY for edge 2) and then merges
   only edge 2 of that step's retiring position A. It is not empty only if A is present
   and its edge 2 is not absent, that is, A's index is at most T - 3 for the step's T.
   A merge without a select leaves a row unchanged, so an absent A leaves it empty.
#. Row 1 of the sweep with retiring slot B becomes the row of the next slot C. If C is
   absent, every member of that row is absent or retired, and it is read by no present
   position. So the mutant needs, in three consecutive slots, A present with index at
   most T - 3, B absent or index 0, and C present.
#. Under the assumption, a present position whose index is at most the smaller length
   minus 3 has all three edges present under both lengths, and any other present position
   is swept only with its own frame's length L. So every absent flag in XI's window is
   the one its own frame's length gives, and A needs an index of at most L - 3.
#. That sequence cannot occur. Inside a frame the distributor sends position steps back
   to back (empty steps come only after ``header_due``, a cut, a timeout or a disabled
   lane, all of which close the frame). After a gap only a new frame's position 0 can
   follow, and a frame ends either at its last position L - 1, followed by exactly one
   header step, or by a cut, a timeout or a disable, followed by 8 empty steps. So B
   index 0 has an empty slot before it, and B absent followed by a present C means C is
   index 0, whose slot two back is index L - 1 (edge 2 absent) or empty.

Hence, for every port sequence that keeps the assumption, both designs drive the same
outputs in every cycle. A FRAME.length increase taken by XI while the last positions of a
frame are still in its window breaks point 5: position T_old - 1 then has its edge 2
present under the new length, and the mutant adds it to row 1 of the next frame one step
after the real RTL has dropped it. That is the mixed-length case whose output the
interface leaves open (the model of commit 6872ee8 refuses such loads), so no bench check
can judge it. The four FRAME.length cases of that commit keep to the specified loads and
pass on the broken copy, as the table above shows. No formal check backs this proof.

Note that the integration guide's order (disable the lanes, wait for load_pending, write
FRAME) does not keep the assumption by itself: the flush of a disabled lane takes 8 steps,
and load_pending clears long before, so the FRAME load can reach a window that still
holds the last positions of the cut frame. This was read from the RTL and not shown by a
run. The guide now also waits 1 us after load_pending reads 0, the time that the BIST
procedure allows for the flush, before FRAME is written (commit f18473c).

Runs
~~~~

The sign-off view after merging main 1d9c144 (``signoff run signoff/ldpc_slice.toml
--only lock,design,bench,coverage,mutants -j 4``, default draw) passed its four stages in
12 s, 189 s, 223 s and 809 s, with SIGNOFF PARTIAL because the other checks were not run.
It confirms the broken copies: 14 and 90 are caught by ``test=skew,case=skew,skew_gap`` and
19 by ``test=registers``, and 2, 94 and 103 survive.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 809 s
   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after these changes and main 1d9c144
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - line coverage
     - 98.5%
     - 98.7%
   * - branch coverage
     - 98.1%
     - 98.3%
   * - RTL simulation of all runs, sign-off bench stage
     - not recorded here
     - 23.9 s

The full bench (``tb/run.sh``, 4 build jobs, the four-state simulator enabled) passed 24
of 24 runs after the merge, with the Verilator runs at 20.8 s together on a loaded machine.
The run lists in ``tb/run.sh``, ``design.json`` and ``designs/ldpc_window.json`` stay
identical. Before the merge, the same Verilator runs took 17.1 s together on main 655fe72
and 17.1 s with these changes, and the runs changed here took:

.. list-table::
   :header-rows: 1

   * - run
     - main 655fe72
     - with these changes
   * - ``test=skew`` (now ``skew`` and ``skew_gap``)
     - 0.87 s
     - 1.82 s (1.47 s when run alone), four-state 7.98 s
   * - ``test=registers``
     - 0.43 s
     - 0.34 s, four-state 0.62 s

Not run: the broken copies of 94 and 103 (both are argued above instead), and any formal
check of 2 or 103.

Partition survivors of release 1.1
----------------------------------

The partition's sign-off mutant run of release 1.1 (``signoff/ldpc_window.toml``, the slice
testbench with the partition under test at ``dut.u_window_yq``) left mutants 22 and 102.
Mutant 22 is now caught by ``test=reduced_rate``. Mutant 102 is proved below to change no
output at the slice's ports. At the partition's own ports it is not equivalent, because
``out_dec`` and ``out_mark`` can differ in cycles with ``out_valid`` low.

Each broken copy below was made by hand under the build folder. ``ldpc_window_control`` and
``ldpc_window`` were copied under new module names with the one change in the controller, and
a copy of ``ldpc_slice`` uses them for ``u_window_yq`` only, so the other three windows are
the real RTL. The bench was built by Verilator from a copy of the testbench's file list
that points at these copies, and each run is the run list's own plusargs with
``+period_ns=0.941``.

Mutant 22: freeze level bit 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller takes the step's freeze level when the step's first column enters the lanes
and holds it for the step. The mutant holds bit 2 at 0, so a step freezes at the programmed
level in column 0 of the retiring position only and at the level without bit 2 everywhere
else. No case programmed a level with bit 2 set.

``test=reduced_rate`` now writes LEVELS = 0x0A0C (freeze_level 12, mark_level 10) with
freezing on (CONTROL keeps its reset value 0x1F). The case's purpose, traffic at one word a
cycle with one idle cycle in every 8, is unchanged, and its stimulus is the same. The
testbench now reads CONTROL and LEVELS back in this case and fails unless freezing is on at
a freeze level with bit 2 set. That check was seen to fail on a copy of the case folder with
LEVELS 0x0A08 in its setup.

Before the case was written, the model was run on its stimulus three ways by a probe script
that is not committed: at LEVELS 0x0A0C, at 0x0A08, and with the mutant's levels (12 in
column 0 of the retiring position, 8 elsewhere). Lane 3 gave 460 and 459 of its 1,680 words
unlike those at 0x0A0C (other lanes 421 to 624). Among the other levels tried, 0x040C gave
no lane 3 difference, 0x0404 gave 9 and 0x080C gave 71.

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - result
     - seconds
   * - copy, YQ ``freeze_level[2]`` set to 0 whenever the level is not taken
     - ``test=reduced_rate``
     - BENCH FAIL, 459 mismatches on lane 3 and none on lanes 0 to 2. First line:
       ``ERROR at 990.873 ns: lane 3 word 0 (position 0 word 0): expected start 1 data fbdb,
       got start 1 data ffdb``
     - 0.7
   * - real
     - ``test=reduced_rate``
     - BENCH PASS
     - 0.9
   * - real, case copy with LEVELS 0x0A08
     - ``test=reduced_rate +case_dir=...``
     - BENCH FAIL: ``reduced_rate setup: CONTROL 0000001f, LEVELS 00000a08, freezing on at a
       freeze level with bit 2 set expected``
     - 0.9

Mutant 102: write enable not reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops the reset of ``write_enable`` alone. It is then the lane stage's
``l_present`` delayed by one cycle at every edge, also while ``reset_n`` is low. The proof
below holds for any reset length and timing. It uses one property of the inputs, which the
slice gives, and every step is read from the RTL.

Input property (P). After a core reset, the partition's ``in_start`` pulses are a whole
number of 64-cycle periods apart. The distributor of the same lane decides a step only when
``at_slot`` is high, that is in the cycle after the 6-bit grid counter equals
``SLOT_BEFORE``. The decision passes ``request_start``, ``fetch_start`` and ``line_start``,
and ``in_start`` is registered from ``line_start & line_op_valid``. The grid, the
distributor and the partition take the same synchronised reset ``core_rst_n``. A decision
registered at or before the reset's last edge reaches ``line_start`` while ``line_op_valid``
is still 0, because ``request_valid``, ``fetch_valid`` and ``line_op_valid`` are cleared by
the reset, so it never gives a pulse. Each step therefore sweeps all 64 cycles before the next
``start_q``.

1. Where the forms differ. The real ``write_enable`` takes ``l_present`` when ``reset_n`` is
   high and 0 when it is low. They differ only at an edge where ``reset_n`` is low and
   ``l_present`` is high. Every such edge clears ``l_present``, so it can only be the first
   edge of a reset. At most one cycle per reset has ``write_enable`` high in the mutant
   alone, and the edge after it makes one write that the real RTL does not make: the write
   in flight, at ``{w_bank, w_slot, merge_column}`` in the three message macros and
   ``{w_slot, merge_column}`` in the flag macro. ``read_enable`` (``a_present``) was cleared
   by the same reset, so no read meets this write. If the BIST bus holds the macros at that
   edge, the write does not reach them at all. The channel macros do not use
   ``write_enable``. No register reads ``write_enable``, so the mutant acts on the rest of the
   partition only through the contents of the macros.

2. What the extra write can change. It can change only those four words (stale words below)
   until the next write to each of them, and a macro's read-data register after a read of
   a stale word, until that macro's next read. The read-data register keeps its value while
   ``ren`` is low.

3. The memory test never reads a stale word. A reset stops any march in progress. Every
   march then starts at element 0, which writes every word of each macro before element 1
   reads any, and a march leaves the same contents in both forms.

4. After a reset a functional read of a stale word is always a first sweep. A reset clears
   ``present``, ``ring`` and ``bank``. ``read_enable`` is ``running & present[row_slot[0]]``,
   and position ``p`` of step ``m`` sweeps slot ``oldest + p``. ``present[s]`` is written
   only at ``slot_update`` of a step in which ``s`` is the oldest slot (position 0), after
   that position has been swept, and then holds for 8 steps. So a present slot ``s`` read at
   position ``p`` of 6 or less in step ``m`` was at position ``p + 1`` in step ``m - 1`` and
   present there, and step ``m - 1`` came after the reset. Step ``m - 1`` read all eight
   columns of ``s`` and wrote each of them three cycles later to ``{bank, s, column}`` and
   ``{s, column}``, with the bank of step ``m - 1``. ``bank`` toggles at each start, so these
   are exactly the words that step ``m`` reads at position ``p``
   (``{~bank, s, column}`` and ``{s, column}``). By (P) those writes land at least 53 cycles
   before the reads. The words were therefore written after the extra write, by writes that
   step 6 shows to be equal in both forms. Only a read at position 7, whose data reach the
   lanes with ``first_sweep`` high, can return a stale word.

5. The data of a first sweep do not reach the lane's results. At position 7 no row is
   present (``position + e <= 6`` fails for every edge), so ``forward_select`` is 0 and
   ``c2v_in`` is 0. The lane then forms ``c2v`` = 0 whatever ``stored_signs`` holds, and
   ``flag_q = stored_flag & ~first_sweep`` is 0. ``own_sign`` is used only when
   ``frozen_before = flag_q | known_zero`` is high, that is for a known zero, and then the
   decision is ``own_sign & ~known_zero`` = 0. The lane's ``v2c``, flag, decision and mark
   are thus the same in both forms.

6. Stale data left in a read-data register reach no state and no valid output. The lane
   registers its read stage every cycle and has no other state. A stale word can stay in a
   read-data register after its read only while no read follows, and the lane-stage cycle
   that uses it then has ``l_present`` low. At the edge that registers that cycle's
   results, ``write_enable``, ``inverse_select`` and ``out_valid`` are all taken as 0. The
   results therefore reach no macro write, no check state (the inverse shifter passes
   only selected columns and gives 0 elsewhere), and the partition's ``out_dec`` and
   ``out_mark`` only in cycles with ``out_valid`` low. By induction over the cycles after
   the reset with steps 4 and 5, every write, every check state and every result of a
   present column is equal in both forms.

7. The partition's ports. ``out_valid``, ``out_start``, ``out_frame``, ``bist_busy``,
   ``bist_fail`` and ``scan_out`` are equal in every cycle. ``out_dec`` and ``out_mark`` are
   equal in every cycle with ``out_valid`` high and may differ when it is low.

8. The slice's ports. The gather uses lane ``l``'s ``out_dec`` and ``out_mark`` only through
   ``{64{out_valid[l]}} & ...``, and nothing else in the slice reads them. Every output of
   the slice is therefore the same in both forms for every input sequence.

A probe backed the proof and is no part of it. In a copy of the mutant slice, built with the
testbench of 09b82d7, an unmutated shadow of ``u_window_yq`` ran beside it on the same
inputs and counted the cycles in which their outputs differed. In ``test=core_reset`` the
mutant made its one extra write (message and flag address 0x26, during the reset) and no
output differed. The same case was then run with the reset moved 0 to 63 cycles later, by
copies of its folder with ``meta[6]`` from 0x6F9 to 0x738. Every run made one extra write
and ended in BENCH PASS, and no ``out_dec`` or ``out_mark`` differed in a cycle with
``out_valid`` high. In 5 of the 64 runs (the extra write at column 7 of slots 2 to 5)
``out_dec`` or ``out_mark`` differed in 1 to 25 cycles with ``out_valid`` low, as step 7
allows. The probe's ``test=freeze`` run is left out, because its random start differs
between the two windows.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
     - seconds
   * - copy, YQ ``write_enable`` registered without reset
     - all 12 runs of the list, Verilator
     - 12 of 12 BENCH PASS
     - 18.1 together
   * - copy as above with the shadow window
     - ``test=core_reset`` with the reset at 64 successive cycles
     - 64 of 64 BENCH PASS, differences as above
     - 86.6 together

No formal check was run on this mutant. The partition is not equivalent at its own ports,
so such a check would have to be limited to the cycles with ``out_valid`` high.

The broken copies and the real RTL's runs in the tables used the testbench of 6fc75b2. On
the real RTL, ``tb/run.sh`` (4 jobs) passed 24 of 24 runs in Verilator and the four-state
simulator both at 6fc75b2 and after the later merge of main at 2bd68eb, whose
``test=lane_stop`` runs three case folders. ``test=reduced_rate`` took 0.90 s and 0.87 s in
Verilator, against 0.81 s before the change at 14272ba, so the change adds no measurable
time. The Verilator runs took 17.7 s together at 6fc75b2 (18.4 s at 14272ba) and 22.5 s at
2bd68eb on a loaded machine. This work changes no run list, ``design.json``,
``designs/ldpc_window.json`` or ``tb/run.sh``. At d5b42ae, ``signoff run
signoff/ldpc_window.toml --only lock,design,bench,coverage`` gave SIGNOFF PARTIAL with
design, bench and coverage passed (lock not applicable), and the partition's coverage stays
at 100% of lines (349 of 349) and branches (111 of 111). The mutant stage was not run again.

Release 1.2 sign-off run
------------------------

The release's ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of f18473c
ran the mutant check in every configuration, with the default draw and the cases above.
Its ``mutants.csv`` gives each former survivor's verdict and the run that caught it.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - verdict in the release run
     - answer
   * - top
     - 14, 90
     - caught by ``test=skew,case=skew,skew_gap``
     - the second STATUS read of ``skew`` and the case ``skew_gap``
   * - top
     - 19
     - caught by ``test=registers``
     - the load timed against grid cycle 0
   * - top
     - 94
     - survived
     - proof above, with formal checks of the distributor
   * - top
     - 103
     - survived
     - proof above, read from the RTL
   * - top
     - 2
     - survived
     - proof above, under the interface's hand-over rule for FRAME loads
   * - partition
     - 22
     - caught by ``test=reduced_rate`` in all three partition configurations
     - freeze level 12 in ``reduced_rate``
   * - partition
     - 102
     - survived
     - proof above, at the slice's ports; not equivalent at the partition's own ports

.. code-block:: text

   ldpc_slice.eco_clock_balance: all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
                                 control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   ldpc_window.eco_root_spread-root_hold: all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                                 control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Coverage in the same run is 98.7% of lines and 98.3% of branches at the top (98.5% and 98.1%
in release 1.1) and 100% of both in the partition. The mutant stage took 3,263 s at the top
and 2,439 s in the final partition configuration, and the bench stage measured 31 to 36 s
of RTL simulation for all runs together, against 21 to 22 s in release 1.1. Sign-off still
counts 2, 94, 103 and 102 as survivors, because its own proof did not decide them and the
proofs here rest on reading the RTL or on a rule of the interface.
