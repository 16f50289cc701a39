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

## Release 1.0

Release 1.0 (tag `v1.0`) is signed off at both levels. Every figure below comes from one
`make signoff` with `SIGNOFF_FLAGS=--record` on a clean clone of commit c9873a8 whose build
folder was empty, and `signoff run --release` then gave SIGNOFF PASS for `ldpc_window`, for
its final ECO configuration and for `ldpc_slice` on the same build. The records are in
[runs/signoff.csv](runs/signoff.csv), and the console excerpts in `runs/signoff-*.txt`.
Commits after c9873a8 hold only these records and documents.

| target | limit | result | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps | partition +51.1 ps, top +61.5 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +1.86 ps (FF), top +13.1 ps (FF) | whole sign-off runs |
| modes | func and shift | both timed at every corner | whole sign-off runs |
| flat timing across the hierarchy | met | setup +47.2 ps, hold +1.8 ps (FF), both modes | `make flat-timing` |
| skew across the hierarchy | 100 ps | 93.8 ps (SS) | `make hierarchy-skew` |
| SLVT share | at most 28% | 0.0% at each level and overall | `make slvt-share` |
| partition shape and utilisation | 1.6:1, 54% | 164.16 x 102.60 um, 54.13% at floorplan, 55.89% placed | `make check-floorplan-window` |
| outline | 16,850 and 132,700 um² | 16,843 and 132,693 um² | sign-off `goals` |
| channels between partitions | at most 12 um | 11.98 um and 11.88 um | `make check-floorplan-slice` |
| static IR drop, partition | 0.6% at virus power | VDD 0.422%, VSS 0.386% (0.440% and 0.485% frozen) | partition sign-off `ir` |
| static IR drop, top | 1.8% at virus power | VDD 1.544%, VSS 1.464% | top sign-off `ir` |
| static IR drop, both levels | 3% at 1.25 times the virus power | VDD 2.46%, VSS 2.31% | `make ir-maps`, worst drops added |
| power at the virus run (SS) | - | partition 41.9 mW, slice 193.3 mW | sign-off `power` |
| message SRAM read to write-back | at most 7 cycles | 3 cycles from the read address, held by an assertion | RTL, every run |
| position in to last information word out | at most 720 cycles | 668 cycles (worst lane, demapper bound, 64 cycles of skew) | `test=virus` |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | `test=virus` |
| cells after synthesis | partition 78,000, top 48,000 | 40,214 and 11,922 | sign-off `size` |
| highest accepted pre-FEC error rate | - | 0.20% (0.35% before the code-rate change) | [runs/decoder-threshold.rst](runs/decoder-threshold.rst), model |
| mutants caught | 85% of 30, 70% of 20 on control | top 27 and 17, partition 29 and 19 | sign-off `mutants` |
| coverage | 90% of lines and branches | top 98.5% and 98.1%, partition 100% and 100% | sign-off `coverage` |
| scan chains | 8 a partition, 8 of the top's own | all 40 flushed on the placed netlists | `make scan-flush-window scan-flush-slice` |
| unknown control outputs after reset | none | none at either level | `make xcheck-window xcheck-slice` |

The static drop summed over both levels at 1.25 times the virus power is 2.46% on VDD
(1.544% + 0.422%, times 1.25) and 2.31% on VSS (1.464% + 0.386%, times 1.25), against 3%.

### Closed

* Both levels give SIGNOFF PASS, and so does each ECO configuration of the partition:
  `ldpc_window` on its frozen layout (28 checks), `ldpc_window.eco_straps` and
  `ldpc_window.eco_clock_spread-clock_hold` (29 checks each), and `ldpc_slice` on the
  partition's final layout and views (29 checks, `levels` reading the final partition run).
* The partition's IR hot spots are cleared by two ECOs, each a make stage on a copy of the
  frozen database with its own sign-off configuration, `[frozen]` table and `ir_drop_pct`
  goal. The strap ECO ([runs/eco-straps.rst](runs/eco-straps.rst)) adds M5 straps and via
  stacks above the macro halos and beside the gated trees' root buffers. The clock-spread
  ECO ([runs/eco-clock-spread.rst](runs/eco-clock-spread.rst)) moves the 15 buffers of the
  root cluster apart and mends hold on sign-off's parasitics with 818 buffers. The cluster
  went from 0.485% to 0.258% on VSS and from 0.440% to 0.243% on VDD. The hot spots of both
  levels are listed in [runs/ir-hotspots.rst](runs/ir-hotspots.rst).
* The top needs no ECO. Its worst spots are where sign-off injects the partitions' current,
  fed from bumps that the notch keeps away, with 0.26 points of its share to spare. The
  project's own spread-current estimate gives at most 1.20%.
* `make signoff` builds the frozen layouts, the ECOs, the views and hand-off of the final
  layouts and the virus activity, runs every sign-off configuration and the project's
  scripts. The duty of each unit and register file under the virus is in
  [runs/virus-duty.rst](runs/virus-duty.rst).

### Open

* [signoff/pending](signoff/pending) lists two properties of the punctured code that the
  model's self-test finds and counts as listed misses: a distance of 3 in sent bits inside a
  frame (`sent_distance`), and a weaker terminated frame end below T = 295
  (`short_frame_end`). They are properties of the code, not sign-off items.
* The skew across the hierarchy rose from 48.0 ps to 93.8 ps against 100 ps, because the
  clock-spread ECO moved trunk buffers of the partition's tree and its latest flip-flop
  now sees 36 ps more latency. The top was rebuilt on those views and meets timing, but the
  margin is small.
* Partition hold is +1.86 ps at FF, and flat timing reads +1.8 ps, so a change inside the
  partition can break it.
* The partition's VSS spot at (41.7, 68.0) um rose by 0.02 points after the ECOs for a
  reason not traced.
* Mutants that survive have no better test yet: 2, 14 and 19 at the top (94 and 103 of
  the control draw), and 22 and 102 in the partition, listed in
  [runs/mutants.rst](runs/mutants.rst). No case uses a freeze level with bit 2 set.
* The model and the RTL differ when a lane stops after 1 to 3 words of an even position or
  1 word of an odd one. No case hits this. A FRAME.length change during traffic is not
  checked.

## RTL freeze and outline

The RTL is frozen at commit 84305b5, after the code-rate change. An RTL change needs a
reason from a sign-off report, a review or a failing test, named in its commit. The outline
is held as constants of the floorplan:

| item | figure |
|---|---|
| partition | 164.160 x 102.600 um (1.600:1), 54.13% at the floorplan, 55.89% placed |
| top bounding box | 344.640 x 385.020 um, 132,694 um² |
| notch at the north-east corner | 137.874 x 153.900 um from (206.766, 231.120), 40.0% of width and height |
| top die area | 111,474 um² (the box less the notch) |
| channels between partitions | 11.976 um and 11.880 um, under soft placement blockages |

CI (`.ci/run`) passed 11 of 11 steps on a clean clone of 37e8023 (the release
records on c9873a8) with an empty HOME and an empty build folder of its own, in 16 minutes
26 seconds, beside a sign-off run.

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
| `make signoff` | every level from a clean checkout to GDS, the partition's ECOs, the hand-off of the final layouts, then `signoff run` of every configuration and the project's own scripts (`SIGNOFF_FLAGS=--record` records the figures; `--release` must run on its own) |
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

The static drop of each rail at each level, drawn by `make ir-maps` from the final sign-off
runs of the release (generated pictures):
[top VDD](doc/images/ir/ldpc_slice_VDD.png), [top VSS](doc/images/ir/ldpc_slice_VSS.png),
[partition VDD](doc/images/ir/ldpc_window_VDD.png), [partition VSS](doc/images/ir/ldpc_window_VSS.png).
The partition's maps before and after each ECO are in [doc/images/ir/eco](doc/images/ir/eco).
The worst drops of the top sit at the partition instances, where sign-off's solver takes each
partition's current into the top's grid. The layout pictures are drawn by
`make picture-window picture-slice` and reduced to about 550 pixels wide with ImageMagick.
