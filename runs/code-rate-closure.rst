Layouts of the code-rate change
===============================

The code-rate change touched the partition (punctured lanes, fill, two shifts)
and the top (framer, deskew, distributor, gather, FRAME.length reset). Sizes,
macros and the outline stayed, so both levels were laid out again with the
frozen floorplan, now held as constants.

Partition
---------

The partition's synthesis gave 40,220 cells, 894 more than the frozen RTL's
39,326. Two thirds of the growth comes from the new shift values alone, which
only remap the shifter logic. The flow's finish report read hold at -9.0 ps at
both corners, from the extractor's own annotation, which the earlier layouts
showed to be pessimistic by some picoseconds. Sign-off read the same layout
with its own extraction:

.. code-block:: text

   signoff run signoff/ldpc_window.toml --only slack
   PASS  slack        36 of 36 items passed, 554 s
   figures: period_ns=0.941 setup_slack_ns=0.062044 hold_slack_ns=0.001519

The first whole run on that layout passed 28 checks and failed only
``record``, which compared the new figures with the frozen design's row in
``signoff.csv`` (latency 668 against 648 cycles, 40,214 against 39,326
synthesized cells). A run with ``--record`` writes the new row.

The floorplan check failed once on the new placement: 63 scan flops had their
SE pin behind a ``CKINVDCx16`` that repair had put on the ``scan_en`` tree, and
the check followed only ``BUF``, ``INV`` and ``HB`` cells. It now follows clock
inverters too, and passes 45 of 45 items. The scan flush through all 8 chains
passed on the same netlist, which shows that the enable reaches every flop.

Top
---

The first top layout after the change used the frozen partition's views. The
top's stages named the views only as stamp inputs and not as make
prerequisites, so a new partition layout left the old views in place. The views
are now prerequisites of the top's floorplan and clock stages. With the new
views the flow's finish report read setup +66.6 ps at the slow corner and hold
+13.2 ps at the fast corner. Sign-off's layout checks on that layout:

.. code-block:: text

   signoff run signoff/ldpc_slice.toml --only placement,grid,routing,macros,power,ir,drc,lvs,...
   PASS  slack        36 of 36 items passed, 124 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 3504 s
   ERROR goals        1 of 3 items passed, 0 s
   figures: synth_cells=11922 ... setup_slack_ns=0.074594 hold_slack_ns=0.01264

Every layout check passed. ``goals`` could not judge the bench's figures,
because the bench was left out of that run, and the power of 25.8 mW is the
default activity's, not the virus's. DRC took 58 minutes of the 60.

.. list-table:: Before and after the change
   :header-rows: 1

   * - figure
     - frozen code
     - code-rate change
   * - partition cells after synthesis
     - 39,326
     - 40,214 (sign-off's count)
   * - top cells after synthesis
     - 10,551
     - 11,922
   * - partition setup and hold (sign-off, SS and FF)
     - +50.8 ps, +1.47 ps
     - +62.0 ps, +1.52 ps
   * - top setup and hold (sign-off)
     - +71.5 ps, +10.7 ps
     - +74.6 ps, +12.6 ps
   * - worst lane latency at the bound, 64 cycles of skew
     - 648 cycles
     - 668 cycles

Record run
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of 589410d with
an empty build folder. It rebuilt both levels to GDS and hand-off with the same
finish figures as the runs above, and gave:

.. code-block:: text

   SIGNOFF PASS ldpc_window: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: FAIL: worst setup 61.0 ps (func slow), worst hold 1.6 ps (func fast)
   flat_timing: miss: func slow: 4 driven nets have no parasitics, as _18985_/CON ...
   hierarchy_skew: FAIL: worst spread 48.0 ps (clk_core, fast), limit 100 ps

The four nets are the carry outputs of full adders in the new top that drive
nothing, so they have no wire and no parasitics. The flat session now leaves
unloaded nets out of its count, and still fails on a copy of the top's
parasitics without one loaded net. Run again from a checkout of 6ef9fd3 on the
same run's files, both scripts passed:

.. code-block:: text

   flat_timing: PASS: worst setup 61.0 ps (func slow), worst hold 1.6 ps (func fast)
   hierarchy_skew: PASS: worst spread 48.0 ps (clk_core, fast), limit 100 ps

The floorplan checks (45 and 24 items), the scan flush of all 40 chains, the
four-state reset check of both levels, the SLVT share (0%) and the IR sum
(VDD 2.48% and VSS 2.43% at 1.25 times the virus power) passed in the run itself.

A second ``make signoff`` (without ``--record``) on a clean clone of 975a6d4, with an
empty build folder, ended with exit code 0. Both levels gave SIGNOFF PASS, their
``record`` checks passed 23 and 25 items against the recorded figures, and every
project script passed with the figures above.
