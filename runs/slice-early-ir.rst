Early IR drop of the top on its placed grid
===========================================

The top was placed on its first grid with a stand-in view of the partition (an
abstract LEF and timing model written from the partition's placed database) and
the real top netlist, and its static drop was solved with the bump points as
sources (``make ir-early-slice``, ``flow/ldpc_slice/ir_early.tcl``).

The load is an estimate. The partition's placed netlist at the slow corner with a
quarter of its nets toggling each cycle gave 25.3 mW with ideal clocks; six register
files at 3 mW and about 3 mW of clock tree bring a partition to 46 mW. The top's own
cells were taken at the same activity, and each of its six register files at 3 mW.
The total is 207 mW.

.. list-table:: Grid changes and worst drop (limit 1.8% at the top)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first grid: M7 0.544 um at 10.8 um, output buffers high on the notch edge, 53 mW a partition
     - 2.55%
     - 1.47%
   * - dense M5 over the register files
     - 2.32%
     - 1.23%
   * - M7 0.288 um pairs at 5.4 um
     - 1.66%
     - 1.17%
   * - output buffers moved to the notch's inner corner
     - 1.31%
     - 1.41%
   * - real top netlist and partition abstract, 46 mW a partition
     - 1.04%
     - 1.14%
   * - no halo on the register files' grid
     - 1.01%
     - 1.08%

The worst VDD drop sits over YQ, the partition at the notch's inner corner, which is
fed sideways because the notch has no bumps. The worst VSS drop sits over the lane 3
deskew buffer in the top 50 um of the west arm, where the 383.4 um die is too short
for a bump row at y = 375 um. Doubling M7 gained only 0.07%, so most of what remains
is spreading through the M8 and M9 mesh.

Not checked here: the top's cells had no clock tree, each macro's current was spread
over its pin nodes, and the figure was not compared with sign-off's ir check. A
partition at 60 mW would take YQ to about 1.3%.
