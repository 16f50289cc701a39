1.2 GHz grade: the top's clock tree and IR drop
================================================

Clock tree
----------

The base grade's top tree lined up each partition view's earliest sink, an SRAM clock at
216.95 ps, with the top's register mean, so the partitions' flip-flops ended 63 to 82 ps
late and a clock ECO mended 121.8 ps of spread. The grade's views give the flip-flops'
mean and latest arrival instead (``flow/ldpc_window/view_latency.tcl``, one session a
corner on the view's own parasitics), and the top's own tree builder balances to them
with the base grade's clock script unchanged:

.. code-block:: text

   view_latency: slow, 9839 registers, mean 242.17 ps, latest 256.24 ps
   view_latency: slow min cell_rise 242.17 ps, was 209.45 ps
   view_latency: fast, 9839 registers, mean 137.12 ps, latest 150.91 ps

At the clock stage the partitions' latest flip-flops stood within -1.7 to -5.5 ps of the
top's register mean at the slow corner on the first top layout, and -21 to -25 ps on the
second, which was built on the views of the partition's ECO. That is the balance that
the builder reaches on placement estimates. After routing, the partitions' clock pins
part: XI and XQ arrive 38 to 55 ps after YI and YQ. ``make hierarchy-skew GRADE=1200``
on the development build gives:

.. list-table:: Register clock latency at the slow corner (ps), top from the flow's own extraction
   :header-rows: 1

   * - instance
     - registers
     - earliest
     - mean
     - latest
   * - ``ldpc_slice`` (own)
     - 2,534
     - 403.3
     - 429.1
     - 455.2
   * - ``u_window_xi``
     - 9,839
     - 441.9
     - 454.0
     - 466.9
   * - ``u_window_xq``
     - 9,839
     - 452.2
     - 464.4
     - 477.2
   * - ``u_window_yi``
     - 9,839
     - 403.0
     - 415.2
     - 428.0
   * - ``u_window_yq``
     - 9,839
     - 403.8
     - 416.0
     - 428.8

The spread is 74.2 ps with the flow's extraction and 81.4 ps with the top's sign-off
parasitics of the same layout, under the 100 ps limit and over the 60 ps goal. The
top meets the limit with its own tree and no clock ECO. The goal is missed, and the
cause is the routed clock of the two partitions on one side, which the tree builder
balanced on placement estimates. No stand-in clock ECO was run on the grade.

The top-to-partition configuration paths were timed again. The worst path through
``cfg_mark_level``, from ``u_registers.mark_level[2]`` into ``u_window_xi``, has
+408.7 ps against the partition's slow view in the top's own extraction, and no
configuration path is among the five worst boundary paths of flat timing, whose fifth
has +25.9 ps. The worst boundary path is a partition output, ``u_window_xq/out_valid``
into ``u_gather.ready``, at +22.5 ps flat on the flow's extraction. The release run's
flat timing, on sign-off's parasitics of both levels, gives +14.7 ps of setup and +3.5 ps
of hold, and its latency report (``grade-1200-latency.rst``) gives the 81.4 ps spread on
sign-off's parasitics.

IR drop
-------

M8 and M9 already carry 2.0 um straps at a 6.0 um pitch, the widest wire of those
layers at its spacing, so their pitch cannot close further and the grade keeps the base
grade's top grid and bumps. The first sign-off runs of ``power`` and ``ir`` on the
grade's top, with each partition at its own whole run's 47.94 mW and each top SRAM at
3.39 mW, gave:

.. list-table:: Top static drop at the virus power (limit 1.8%)
   :header-rows: 1

   * - run
     - top power
     - VDD
     - VSS
   * - first top layout, frozen grade partition
     - 221.1 mW
     - 1.767% at ``u_window_xq``
     - 1.676% at ``u_window_yq``
   * - second top layout, partition after its ECO
     - 221.2 mW
     - 1.768% at ``u_window_xq``
     - 1.676% at ``u_window_yq``

The flow's own early solver (``make ir-early-slice GRADE=1200``), run on the second
top layout's placed database with each partition at 47.9 mW, each SRAM at 3.39 mW and
the top's own cells, SLVT and sizing included, at a quarter of their nets toggling,
gave 0.89% on VDD and 1.16% on VSS at 219 mW. That solver spreads each macro's current
over its pin nodes and reads lower than sign-off, as it did for the base grade. It was
run after the first routed top, not before, and agreed with keeping the grid.

The plan's estimate was 1.78% to 1.80% on VDD. The partitions' SLVT added less
leakage than it allowed for, which leaves 0.03% of margin. The worst drop stays
where the solver takes each partition's current into the middle of its M6 pins, as in
the base grade (``slice-ir-grid.rst``).

Not checked here
----------------

The second top layout's ``drc``, ``bench``, ``coverage`` and ``mutants`` were left to the
release run. The figures above are of the development build, and the README gives
those of the release run.
