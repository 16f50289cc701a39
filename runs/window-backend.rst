Partition from placement to sign-off
====================================

The partition was taken from its placed database through the clock tree, routing
and the GDS merge (``make gds-window views-window handoff-window``) and then
through a whole sign-off run (``signoff run signoff/ldpc_window.toml -j 8``).
Layout, timing, power and IR passed there; gate-level simulation and the figure
record failed.

First routing
-------------

The first detailed route left 1,126 router markers, 1,080 of them at the message
macros' pin edges, where stacked vias on pins 0.144 um apart shorted each other. An
M5 obstruction over each macro's pin column makes the router enter every pin on M4
from its channel, and the count fell to 0. Seven gcell edges ran one track over a
25% routing reserve; a 20% reserve left none over.

IR drop
-------

The first sign-off IR run read 1.31% on VDD and 4.30% (27 mV) on VSS against the
partition's 0.6% share. Four causes were found in the drop map and fixed in the
flow:

* the core M5 straps stop short of the first rail above the macro halos, so one
  VSS rail ran 54 um with no via; rows along such stretches are now blocked;
* every spot over 3.8 mV held a clock buffer between straps; all 487 clock
  buffers now stand over a strap's via stack;
* the macro branch buffers sat on the weak rows just above the macros and now
  stand 3 um higher;
* all ten clock gates were stacked in one spot and are now spread on a ring of
  20 um radius.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - router markers
     - 1,126
     - 0
   * - IR drop VDD / VSS (limit 0.6%)
     - 1.31% / 4.30%
     - 0.508% / 0.457%
   * - ports without their own buffer (electrical)
     - 6
     - 0
   * - fast-corner hold
     - -0.285 ps (``cfg_frame_len[6]``)
     - +1.47 ps

The hold fix tightens the input minimum delays by 10 ps during repair only; the
committed constraints are unchanged.

Figures of the final build
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells, area
     - slow setup / hold (ps)
     - fast setup / hold (ps)
     - notes
   * - placed (ideal clocks)
     - 8,598 um2, 56%
     - 0 / -8.9
     -
     -
   * - clock tree, repaired
     - 8,905 um2, 58%; 2,342 hold cells, 4 at macro inputs
     - +32.5 / +24.4
     - +292.8 / +7.3
     - register skew 23 ps slow, 21 ps fast
   * - routed
     - 8,959 um2, 58%
     - +28.7 / +26.4
     - +292.0 / +6.7
     - no overflow, 0 markers, 338,816 um of wire
   * - sign-off (SS / TT / FF)
     - 46,088 cells, 57.97%
     - setup 50.8 / 248.3 / 319.3
     - hold 28.7 / 13.9 / 1.47
     - skew 28.5 ps, latency 265 / 191 / 150 ps, clock slew 29.3 ps

Power at the slow corner on the virus window is 41.97 mW, of which the clock tree
is 5.92 mW and the six register files 19.3 mW (3 mW each plus their pins' load).
DRC ran on 38 of 187 windows; 13,212 markers fall in 12 rules that stock blocks
also break.

Open after this run
-------------------

* gatesim failed from random starts on assertions of the RTL around the partition
  (fixed by arming the assertions after a reset, see the commit log) and on the
  planted BIST fault, whose instance path the netlist escapes (fixed by matching
  path parts);
* ``record``: the figures were not recorded;
* the fast-corner hold of 1.47 ps and the IR drop of 0.508% are thin margins, and
  one rebuild moved IR to 0.95% before the branch buffers were raised;
* the missing via on the first rail above the macro halos is worked around by
  row blockages rather than fixed in the grid script;
* about 2,300 hold buffers, mostly on scan paths between gated banks; the chain
  order could cut them.
