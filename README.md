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

Figures below come from commits up to 883287a and the runs recorded in [runs/](runs/)
(sign-off 1.6d). **The design is not signed off.**

* `ldpc_window` gives **SIGNOFF PASS** in a whole run on its routed layout (27 checks,
  [runs/signoff-ldpc_window.txt](runs/signoff-ldpc_window.txt)), with its figures in
  [runs/signoff.csv](runs/signoff.csv).
* `ldpc_slice` fails its whole run on static IR drop (2.76% on VSS at the notch's inner
  corner against the top's 1.8%), on slew at 45 pins of wires over the blocked channels,
  and on `levels` and `record`, which need a run after the partition's pass
  ([runs/signoff-ldpc_slice.txt](runs/signoff-ldpc_slice.txt)). Every other check passes,
  timing included.
* Open items stand in [signoff/pending](signoff/pending) with their figures: the top's IR
  and slew, the summed IR across both levels, flat timing across the hierarchy, and the
  code's information rate against the OTU-4 frame.
* The RTL is not frozen yet, and the top's outline is not in the locked limits.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 941 ps | partition +50.8 ps, top +31.7 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +1.5 ps (FF), top +12.3 ps | whole sign-off runs |
| modes | func and shift | both timed at every corner | whole sign-off runs |
| skew across the hierarchy | 100 ps | 94.6 ps at SS (flat, both levels) | `make hierarchy-skew` |
| flat timing across the hierarchy | met | setup +31.6 ps, hold -5.0 ps at FF on 23 od_data paths (open) | `make flat-timing` |
| SLVT share | at most 28% | 0.0% at each level and overall | `make slvt-share` |
| partition shape and utilisation | 1.6:1, 54% | 164.16 x 102.60 um (1.600:1), 54.1% at floorplan, 58.0% routed | `make check-floorplan-window`, sign-off |
| partition routing | M1 to M6 | M2 to M6 used, 0 router markers | sign-off `routing` |
| top outline | L, notch 40% | 344.64 x 385.02 um, notch 40% of width and height | `make check-floorplan-slice` |
| channels between partitions | at most 12 um | 11.98 um and 11.88 um, hard-blocked | `make check-floorplan-slice` |
| static IR drop, partition | 0.6% at virus power | VDD 0.508%, VSS 0.457% | partition sign-off `ir` |
| static IR drop, top | 1.8% at virus power | VDD 2.35%, VSS 2.76% (open) | top sign-off `ir` |
| power at the virus run (SS) | - | partition 42.0 mW, slice 192.9 mW | sign-off `power` |
| message SRAM read to write-back | at most 7 cycles | 3 cycles from the read address, held by an assertion | RTL, every run |
| position in to decisions out | at most 720 cycles | 648 cycles (worst lane, 64 cycles of skew) | `test=virus` |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | `test=virus` |
| cells | partition 78,000, top 48,000 (1.5 x planned) | 39,326 and 10,577 after synthesis; 167,805 over all levels | sign-off `size`, `levels` |
| highest accepted pre-FEC error rate | - | 0.35% | [runs/decoder-threshold.rst](runs/decoder-threshold.rst) |
| mutants caught | 26 of 30, 14 of 20 | 26 and 16 | sign-off `mutants` |
| coverage | 90% of lines and branches | met | sign-off `coverage` |
| scan chains | 8 a partition, 8 of the top's own | all 40 flushed on the placed netlists | `make scan-flush-window scan-flush-slice` |

## Building and testing

You need the installed tools below. The synthesis, layout, simulation and equivalence tools are
named only in [tools/](tools/), whose README gives their versions and the step each one runs.

| tool | used for |
|---|---|
| `signoff` | sign-off of each level (required: only `SIGNOFF PASS` is signed off) |
| synthesis, layout, simulation and equivalence tools | see [tools/README.rst](tools/README.rst) |
| Verilator | the testbench, as sign-off runs it |
| OpenROAD, KLayout | pictures, the GDS merge |
| Python 3 with NumPy | the reference model and case generator |

The test command is `make ci`. It runs what continuous integration runs: the reference model's
self-test, sign-off's lock, design, bench, coverage and mutant checks of the top, the partition
through global placement with its equivalence, floorplan, scan-flush and reset checks, and
sign-off's early check of both levels.

| command | what it does |
|---|---|
| `make ci` | the landing checks |
| `make place-window`, `make place-slice` | a level through placement |
| `make views-window` | the partition's LEF and Liberty views, one corner a session |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts |
| `python3 -m model cases --out tests/cases` | the testbench cases, generated again |
| `tb/run.sh` | the testbench in Verilator and the four-state simulator |

Make a build folder outside the checkout first, for example
`ln -s /var/cache/consuegra-build build`.

## IR maps

The static drop of each rail at each level, drawn by `make ir-maps` from the sign-off runs
above (generated pictures):
[top VDD](doc/images/ir/ldpc_slice_VDD.png), [top VSS](doc/images/ir/ldpc_slice_VSS.png),
[partition VDD](doc/images/ir/ldpc_window_VDD.png), [partition VSS](doc/images/ir/ldpc_window_VSS.png).
The top's worst drops sit where each partition's current enters the top's grid.
