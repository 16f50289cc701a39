# Consuegra-LDPC

Consuegra-LDPC is the soft-aided spatially coupled LDPC window decoder slice of a coherent optical
DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes four tributary lanes (XI, XQ, YI, YQ) of hard
decisions with reliability bits from the demapper, decodes each lane's frames in its own window
decoder, and passes decisions with reliability marks to the outer hard-decision decoder. The top,
`ldpc_slice`, holds the framers, deskew buffers, distributor, gather and register block with six
SRAMs, and four copies of the hardened partition `ldpc_window` (64 variable-node lanes, forward
and inverse cyclic shifters, check-state banks, six SRAMs each).

![Routed top ldpc_slice, with the notch at the north-east](doc/images/ldpc_slice.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan's review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Runs that decided something are recorded in
[runs/](runs/).

## Status

**Both levels give SIGNOFF PASS** (sign-off 1.6d) on layouts of the RTL after the code-rate
change, and the project's own scripts pass. All figures below come from one `make signoff`
run with `SIGNOFF_FLAGS=--record` on a clean clone of commit 589410d with an empty build
folder, recorded in [runs/signoff.csv](runs/signoff.csv), with excerpts in
[runs/signoff-ldpc_window.txt](runs/signoff-ldpc_window.txt) and
[runs/signoff-ldpc_slice.txt](runs/signoff-ldpc_slice.txt). In that run the flat timing and
hierarchy skew scripts failed on four unloaded full-adder carry nets that have no
parasitics. The count now leaves unloaded nets out (6ef9fd3), and both scripts then passed
on the same run's files, from a checkout of 6ef9fd3. A second `make signoff` on a clean clone
of 975a6d4 with an empty build folder then repeated the whole result in one run with exit code
0: SIGNOFF PASS at both levels, each `record` check passing (23 and 25 items against
runs/signoff.csv), and every project script passing with the same figures.

* `ldpc_window`: SIGNOFF PASS, 28 checks, `die_area_um2` 16,843 against 16,850 um².
* `ldpc_slice`: SIGNOFF PASS, 29 checks, with `levels` reading the partition's passing run on
  the same GDS, `die_area_um2` 132,693 against 132,700 um².
* The frame now carries the 16,320-byte OTU-4 frame. The payload test of `test=frame_end`
  passes it through the model and the RTL byte for byte, and review cases S1 and C1 to C4
  are closed with their tests ([doc/design_review.rst](doc/design_review.rst)).
* [signoff/pending](signoff/pending) lists two properties of the punctured code that the
  model's self-test finds and counts as listed misses: a distance of 3 in sent bits inside a
  frame (`sent_distance`), and a weaker terminated frame end below T = 295
  (`short_frame_end`).
* The IR-drop ECOs are not released. The hot spots of both levels are listed and ECO
  scripts with their own sign-off configurations exist, but they were tried only in part,
  first on the layouts before the code-rate change and then on the new partition, where
  the clock-spread ECO broke hold ([runs/eco-new-layout.rst](runs/eco-new-layout.rst)). No
  whole sign-off run was made on an ECO configuration, and no release was tagged.
* The top's IR check passes under sign-off's model, which takes each partition's current
  into the middle of each of its supply pins. An estimate of the project's own, with the
  partitions' current spread over their area, gave at most 1.25% on the layout before the
  change ([runs/ir-hotspots.rst](runs/ir-hotspots.rst)).

## RTL freeze and outline

The RTL is frozen again at commit 84305b5, after the code-rate change. An RTL change needs a
reason from a sign-off report, a review or a failing test, named in its commit. The outline
is held as constants of the floorplan:

| item | figure |
|---|---|
| partition | 164.160 x 102.600 um (1.600:1), 54.13% at the floorplan, 55.89% placed |
| top bounding box | 344.640 x 385.020 um, 132,694 um² |
| notch at the north-east corner | 137.874 x 153.900 um from (206.766, 231.120), 40.0% of width and height |
| top die area | 111,474 um² (the box less the notch) |
| channels between partitions | 11.976 um and 11.880 um, under soft placement blockages |

## Targets and results

Every figure comes from the `make signoff` run of 589410d named above: the sign-off
figures from its two whole runs, and the scripts' figures from those runs' files.

| target | limit | result | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps | partition +62.0 ps, top +74.6 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +1.5 ps (FF), top +12.6 ps (FF) | whole sign-off runs |
| modes | func and shift | both timed at every corner | whole sign-off runs |
| flat timing across the hierarchy | met | setup +61.0 ps, hold +1.6 ps (FF), both modes | `make flat-timing` |
| skew across the hierarchy | 100 ps | 48.0 ps (FF) | `make hierarchy-skew` |
| SLVT share | at most 28% | 0.0% at each level and overall | `make slvt-share` |
| partition shape and utilisation | 1.6:1, 54% | 164.16 x 102.60 um, 54.13% at floorplan, 55.89% placed | `make check-floorplan-window` |
| outline | 16,850 and 132,700 um² | 16,843 and 132,693 um² | sign-off `goals` |
| channels between partitions | at most 12 um | 11.98 um and 11.88 um | `make check-floorplan-slice` |
| static IR drop, partition | 0.6% at virus power | VDD 0.440%, VSS 0.485% | partition sign-off `ir` |
| static IR drop, top | 1.8% at virus power | VDD 1.542%, VSS 1.463% | top sign-off `ir` |
| static IR drop, both levels | 3% at 1.25 times the virus power | VDD 2.48%, VSS 2.43% | `make ir-maps`, worst drops added |
| power at the virus run (SS) | - | partition 41.8 mW, slice 193.1 mW | sign-off `power` |
| message SRAM read to write-back | at most 7 cycles | 3 cycles from the read address, held by an assertion | RTL, every run |
| position in to last information word out | at most 720 cycles | 668 cycles (worst lane, demapper bound, 64 cycles of skew) | `test=virus` |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | `test=virus` |
| cells after synthesis | partition 78,000, top 48,000 | 40,214 and 11,922 | sign-off `size` |
| highest accepted pre-FEC error rate | - | 0.20% (0.35% before the change) | [runs/decoder-threshold.rst](runs/decoder-threshold.rst), model |
| mutants caught | 85% of 30, 70% of 20 on control | top 27 and 17, partition 29 and 19 | sign-off `mutants` |
| coverage | 90% of lines and branches | top 98.5% and 98.1%, partition 100% and 100% | sign-off `coverage` |
| scan chains | 8 a partition, 8 of the top's own | all 40 flushed on the placed netlists | `make scan-flush-window scan-flush-slice` |
| unknown control outputs after reset | none | none at either level | `make xcheck-window xcheck-slice` |

CI (`.ci/run`) passed 11 of 11 steps on a clean clone of 589410d with an empty HOME and an
empty build folder of its own, in 12 minutes 51 seconds.

## Building and testing

You need the installed tools below. The synthesis, layout, simulation and equivalence tools are
named only in [tools/](tools/), whose README gives their versions and the step each one runs.

| tool | used for |
|---|---|
| `signoff` | sign-off of each level (required: only `SIGNOFF PASS` is signed off) |
| synthesis, layout, simulation and equivalence tools | see [tools/README.rst](tools/README.rst) |
| Verilator | the testbench, as sign-off runs it |
| OpenROAD, KLayout, ImageMagick | pictures, the GDS merge |
| Python 3 with NumPy | the reference model and case generator |

The test command is `make ci`. It runs what continuous integration runs: the reference model's
self-test, sign-off's lock, design, bench, coverage and mutant checks of the top, the partition
through global placement with its equivalence, floorplan, scan-flush and reset checks, and
sign-off's early check of both levels.

| command | what it does |
|---|---|
| `make ci` | the landing checks |
| `make place-window`, `make place-slice` | a level through placement |
| `make views-window`, `make views-slice` | a level's LEF, and its Liberty and SPEF one corner a session |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS and hand-off, then `signoff run` and the project's own scripts (`SIGNOFF_FLAGS=--record` records the figures) |
| `make eco-window` | the partition's IR-drop ECOs in order (straps, clock spread, hold repair) on a copy of its frozen database, each under `build/ldpc_window/eco_NAME/`; part of `make signoff` |
| `make virus-duty` | the duty of each unit and register file under the power virus, from the final sign-off runs |
| `make ir-spread-slice` | the project's own estimate of the top's drop with the partitions' current spread over their area |
| `python3 -m model cases --out tests/cases` | the testbench cases, generated again |
| `tb/run.sh` | the testbench in Verilator and the four-state simulator |

Make a build folder outside the checkout first, for example
`ln -s /var/cache/consuegra-build build`. Keep one thread count (`THREADS`, 4 by default;
the recorded runs and CI use 8) for every make call on a build folder. The count is part of each
stage's inputs, because layouts differ between counts, so a call with another count
rebuilds the layouts.

## IR maps

The static drop of each rail at each level, drawn by `make ir-maps` from the sign-off runs
above (generated pictures):
[top VDD](doc/images/ir/ldpc_slice_VDD.png), [top VSS](doc/images/ir/ldpc_slice_VSS.png),
[partition VDD](doc/images/ir/ldpc_window_VDD.png), [partition VSS](doc/images/ir/ldpc_window_VSS.png).
The worst drops sit at the partition instances, where sign-off's solver takes each
partition's current into the top's grid. The layout pictures are drawn by
`make picture-window picture-slice` and reduced to about 550 pixels wide with ImageMagick.
