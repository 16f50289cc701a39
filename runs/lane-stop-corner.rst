Lane stop at a position start
=============================

The deskew buffer hands positions to the distributor in whole 4-word lines.
Positions are 62 words, so an even position starts at a line boundary and an odd
one at word 2 of a line, and the last line of an even position also holds the
first two words of the odd one after it. The distributor starts a position only
once the line that holds its word 0 is complete, and a timeout completes only a
started position. A lane that stops close to a position start therefore ends
its frame at a point that depends on how full the stop's line is.

The reference model padded every partly received position into a step of its
own. After 1 to 3 words of an even position, or after 1 word of an odd one, it
sent one position more than the RTL, completed with filler. The extra step also
changed the decoding of the positions still in the window and moved the
whole-position mark rule by one position. No committed case stopped at those
points, so the bench had never compared them.

Decision
--------

The distributor rules and the timeout paragraph in the specification's
Distributor section, read against the distributor and deskew RTL, give the
outcome for every stop point. The RTL agrees with them. A stop after 1 to 3
words of an even position leaves that position unstarted, so the frame ends
with the position before it and the words are dropped. A stop after the last
word of an even position, or after 1 word of the next odd one, leaves the even
position's last line incomplete. The timeout then completes the even position
with a partial read of its own words 60 and 61 and no filler, and word 0 of the
odd position is dropped. After 2 or more words of an odd position, that
position has started and is completed with the words left in the buffer and
filler, and a stop after the last word of an odd position leaves nothing to
complete. Every stop flushes the window and counts one frame in LOST. The
specification did not spell this out, so its Distributor section now has a
table of the stop points, and the Demapper input section of the interface
description gives the rule in terms of words sent.

Model and cases
---------------

``Lane.distribute`` in the model's slice file now completes a pending position at a
timeout only if its first line is complete, that is 4 words of an even position
or 2 of an odd one, and drops the words otherwise. Regenerating every case with
``python3 -m model cases --out tests/cases`` left all committed files unchanged,
before the new cases were added and again with them (100 s).

Two generated cases cover the corner, each with three frames a lane at
T = 12 and one stop a lane in the second frame, lengths 3 to 5 x TIMEOUT.

.. list-table::
   :header-rows: 1

   * - lane
     - ``stop_even``: stops after
     - ``stop_odd``: stops after
     - stop length
   * - 0
     - 1 word of position 4
     - 1 word of position 5
     - 4 x TIMEOUT
   * - 1
     - 2 words of position 6
     - 2 words of position 3
     - 4 x TIMEOUT
   * - 2
     - 3 words of position 8
     - 3 words of position 7
     - 3 x TIMEOUT
   * - 3
     - the last word of position 2
     - the last word of position 1
     - 5 x TIMEOUT

The testbench compares every od word with the model, checks LOST (one frame a
lane), reads STATUS inside all four stops after their timeouts and requires
every lane in sync. It also checks the stop points from the stimulus before the
run. Its stimulus scan now counts a position once the line that holds its word
0 has arrived, and for these two cases the number of od words of each lane must
equal that count, a check that does not rest on the model. Both folders run in
the ``lane_stop`` run after the ``lane_stop`` folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - ``tb/run.sh``, ``TB_ONLY=lane_stop``, ``lane_stop`` folder alone, testbench of 14272ba (main)
     - BENCH PASS
     - 1.04
   * - ``+test=lane_stop +case=lane_stop``, three repeats, testbench of 81d7fda
     - BENCH PASS
     - 1.06 to 1.13
   * - ``+test=lane_stop +case=lane_stop,stop_even,stop_odd``, three repeats, 81d7fda
     - BENCH PASS
     - 3.20 to 3.57
   * - ``tb/run.sh``, all twelve runs in Verilator, 3db1402
     - 12 passed
     - 18.6 together, 3.13 of it ``lane_stop``
   * - ``tb/run.sh``, ``TB_ONLY=lane_stop``, the four-state simulator, 3db1402
     - BENCH PASS
     - 10.26
   * - ``signoff run signoff/ldpc_slice.toml --only lock,design,bench``, on 4 cores, 3db1402
     - design and bench PASS (16 of 16 bench items), lock not applicable
     - 22.9 of simulation (``rtl_simulation_s``), 3.77 of it ``lane_stop``

The Verilator times are walltime figures on a shared machine with a load
average of 6 to 9, so the two new folders add about 2.1 to 2.4 s to the
``lane_stop`` run. The four-state runs of the other eleven runs were not made.

Bad inputs
----------

Expectations for both cases were generated with the model before the change (the
main branch's slice file) into a folder outside the repository. The generator's own
count assertion already refused them (``AssertionError: [25, 27, 29, 23]``
against 24, 26, 28 and 23 positions on ``stop_even``), so they were written with
assertions off. Only the expectations of the four corner lanes differed. The
bench run of 81d7fda with ``+case=stop_even,stop_odd +case_dir=`` on that
folder failed in 2.7 s::

   ERROR at 11230.835 ns: lane 0: 1344 of 1400 expected words arrived within 4024 cycles after the stimulus
   lane 0: 1344 words compared, 636 mismatches, 0 beyond the expectation, 1 frames cut short
   ...
   lane 0: 1400 words compared, 626 mismatches, 0 beyond the expectation, 1 frames cut short
   lane_stop: 2514 errors
   BENCH FAIL

The first mismatch on ``stop_even`` lane 0 is in position 1 of the stopped frame,
three positions before the filler step, where the old expectation clears marks
that the RTL sets. Lane 3 of ``stop_even`` and lanes 1 to 3 of ``stop_odd`` matched,
as their stop points decode alike in both models.

The new output count check was run once on a copy of the 81d7fda testbench whose scan counted a
position at its word 0, as before the change, with the committed expectations.
It failed in 1.8 s on exactly the four corner lanes::

   ERROR at 9369.700 ns: stop_even case: lane 0 sent 1344 od words, 25 positions of 56 words expected from the stimulus
   ERROR at 9369.700 ns: stop_even case: lane 1 sent 1456 od words, 27 positions of 56 words expected from the stimulus
   ERROR at 9369.700 ns: stop_even case: lane 2 sent 1568 od words, 29 positions of 56 words expected from the stimulus
   ERROR at 18737.700 ns: stop_odd case: lane 0 sent 1400 od words, 26 positions of 56 words expected from the stimulus
   BENCH FAIL

The same copy gave the same position counts and FIGURE lines as the changed
testbench for every other case folder.

The stop-point precondition of 3db1402 was run with the two folders swapped (the
``stop_odd`` files under the name ``stop_even`` and the reverse, through
``+case_dir=``). It failed on all eight lanes in 2.0 s::

   ERROR at 89.700 ns: stop_even case: lane 0 stops after word 0 of position 5, after word 0 of an even position expected
   ...
   ERROR at 9457.700 ns: stop_odd case: lane 3 stops after word 61 of position 2, after word 61 of an odd position expected
   lane_stop: 8 errors
   BENCH FAIL

The model's self-test gained a check that stops one lane of a T = 12 frame after
186, 248, 249, 251, 252, 311 and 312 position words and counts its position
steps. ``python3 -m model selftest`` passes it (41 passed, 0 failed, 2 listed
misses, 18 s). With the old slice model it fails, with 3, 4, 5, 5, 5, 6 and 6
steps instead of 3, 4, 4, 4, 5, 5 and 6::

   FAIL  lane stop after 186, 248, 249, 251, 252, 311 and 312 position words: ... steps and LOST [(3, 1), (4, 1), (5, 1), (5, 1), (5, 1), (6, 1), (6, 1)]

Open
----

A stop inside a frame's header or within the first line of its position 0 is
neither specified nor covered. Read from the RTL, the frame is not yet open
there, so the timeout would act as the flush after a frame and not count LOST,
and the frame would be decoded whole once its first line completes. The model
and the stimulus scan count a stop within position 0's first line as a lost
frame. No run has shown either behaviour.

The release make signoff of f18473c ran these cases in every configuration's bench,
gate-level and mutant stages, all passed (``signoff-*.txt``).
