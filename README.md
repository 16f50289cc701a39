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

**Both levels give SIGNOFF PASS** in whole sign-off runs (sign-off 1.6d), and the project's
own scripts pass. The figures below come from those runs: the partition's on the layout of
commit 3b43a51 and the top's on the layout of commit 9029c69, both recorded at 0a068ea in
[runs/signoff.csv](runs/signoff.csv), with excerpts in
[runs/signoff-ldpc_window.txt](runs/signoff-ldpc_window.txt) and
[runs/signoff-ldpc_slice.txt](runs/signoff-ldpc_slice.txt).

* `make signoff` on a clean clone of 0a068ea, with an empty build folder, rebuilt both
  levels to GDS, gave SIGNOFF PASS at both levels with the same figures (the top's `record` check
  passed its 22 items against runs/signoff.csv), and every project script passed.
* `ldpc_window`: SIGNOFF PASS, 28 checks.
* `ldpc_slice`: SIGNOFF PASS, 29 checks, with `levels` reading the partition's passing run
  on the same GDS.
* One item stays open in [signoff/pending](signoff/pending): the code carries 127,232
  information bits a frame, short of the 130,560 bits of the OTU-4 payload. Matching it
  needs a change of the code, which has not been reviewed.
* The top's IR check passes under sign-off's model, which takes each partition's current
  into the middle of each of its supply pins. The grid was shaped around that model
  ([runs/slice-ir-grid.rst](runs/slice-ir-grid.rst)).

## RTL freeze and outline

The RTL is frozen, and the top's outline with it. After the freeze, an RTL change needs a
reason from a sign-off report, a review or a failing test, named in its commit. The outline
is the floorplan's at the partition's 54% utilisation:

| item | figure |
|---|---|
| partition | 164.160 x 102.600 um (1.600:1), 53.9% at the floorplan |
| top bounding box | 344.640 x 385.020 um |
| notch at the north-east corner | 137.874 x 153.900 um from (206.766, 231.120), 40.0% of width and height |
| top die area | 111,474 um² (the box less the notch) |
| channels between partitions | 11.976 um and 11.880 um, under soft placement blockages |

## Targets and results

The sign-off figures come from the two whole runs named above, and the project scripts'
figures from those runs' files; the clean `make signoff` run of 0a068ea repeated all of them.

| target | limit | result | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps | partition +50.8 ps, top +71.5 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +1.5 ps (FF), top +10.7 ps (FF) | whole sign-off runs |
| modes | func and shift | both timed at every corner | whole sign-off runs |
| flat timing across the hierarchy | met | setup +48.6 ps, hold +1.5 ps (FF), both modes | `make flat-timing` on the sign-off runs' files |
| skew across the hierarchy | 100 ps | 59.1 ps at SS | `make hierarchy-skew` on the same files |
| SLVT share | at most 28% | 0.0% at each level and overall | `make slvt-share` |
| partition shape and utilisation | 1.6:1, 54% | 164.16 x 102.60 um (1.600:1), 53.9% at floorplan, 58.0% routed | `make check-floorplan-window`, sign-off |
| partition routing | M1 to M6 | M2 to M6 used, 0 router markers | sign-off `routing` |
| top outline | L, notch 40% | 344.64 x 385.02 um, notch 40.0% of width and height | `make check-floorplan-slice` |
| channels between partitions | at most 12 um | 11.98 um and 11.88 um | `make check-floorplan-slice` |
| static IR drop, partition | 0.6% at virus power | VDD 0.508%, VSS 0.457% | partition sign-off `ir` |
| static IR drop, top | 1.8% at virus power | VDD 1.547%, VSS 1.468% | top sign-off `ir` |
| static IR drop, both levels | 2.4% at virus power (3% at 1.25 times) | VDD 2.06%, VSS 1.93% | sum of the two runs' worst drops |
| power at the virus run (SS) | - | partition 42.0 mW, slice 193.9 mW | sign-off `power` |
| message SRAM read to write-back | at most 7 cycles | 3 cycles from the read address, held by an assertion | RTL, every run |
| position in to decisions out | at most 720 cycles | 648 cycles (worst lane, 64 cycles of skew) | `test=virus` |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | `test=virus` |
| cells | partition 78,000, top 48,000 (1.5 x planned) | 39,326 and 10,551 after synthesis; 167,805 over all levels | sign-off `size`, `levels` |
| highest accepted pre-FEC error rate | - | 0.35% | [runs/decoder-threshold.rst](runs/decoder-threshold.rst) |
| mutants caught | 85% of 30, 70% of 20 on control | top 26 and 16, partition 30 and 19 | sign-off `mutants` |
| coverage | 90% of lines and branches | top 97.7% and 97.0%, partition 100% and 100% | sign-off `coverage` |
| scan chains | 8 a partition, 8 of the top's own | all 40 flushed on the placed netlists | `make scan-flush-window scan-flush-slice` |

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
| `make signoff` | every level from a clean checkout to GDS and hand-off, then `signoff run` and the project's own scripts |
| `python3 -m model cases --out tests/cases` | the testbench cases, generated again |
| `tb/run.sh` | the testbench in Verilator and the four-state simulator |

Make a build folder outside the checkout first, for example
`ln -s /var/cache/consuegra-build build`. Keep one thread count (`THREADS`, 4 by default;
the recorded runs used 8) for every make call on a build folder. The count is part of each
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
