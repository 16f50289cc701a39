# Consuegra-LDPC

Consuegra-LDPC is the soft-aided spatially coupled LDPC window decoder slice of a coherent optical
DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes four tributary lanes (XI, XQ, YI, YQ) of hard
decisions with reliability bits from the demapper, decodes each lane's frames in its own window
decoder, and passes decisions with reliability marks to the outer hard-decision decoder. The top,
`ldpc_slice`, holds the framers, deskew buffers, distributor, gather and register block with six
SRAMs, and four copies of the hardened partition `ldpc_window` (64 variable-node lanes, forward
and inverse cyclic shifters, check-state banks, six SRAMs each). Release 1.3 added a 1.2 GHz
speed grade of the same block (833 ps), built from the same RTL with `make GRADE=1200`, and
releases 1.4 and 1.5 mend defects of the top's RTL and lay out the top of both grades again.

![Routed top ldpc_slice, with the notch at the north-east](doc/images/ldpc_slice.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan's review table is
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst). Runs that decided something are recorded in
[runs/](runs/).

## Release 1.5

Release 1.5 mends one defect of the top's RTL and lays out the top of both grades again. A
lane that sent a new frame at once after a stall could lose the frame after it, which is legal
input that the interface says is decoded:

| defect | mend, in `rtl/slice/` |
| --- | --- |
| the frame after a frame cut by a full deskew buffer lost, when both come at the demapper bound | a full buffer drops a frame that has not reached the head back to its start, and cuts the open frame at the head at once, with every buffered word taken back and the flush started at the next slot, so the next frame finds room for the whole flush |

The case `restart_at_once` (run `lane_stop`, 64 rounds over every grid phase) fails on the RTL
of release 1.4 in one round, where frame C never leaves the slice, and passes after the mend.
The run record [runs/full-buffer-cut.rst](runs/full-buffer-cut.rst) gives the cause, the
rounds before and after, and scratch runs of 24 more variants and of frames beyond the bound
cut in their last line. The interface's Demapper input section now says that a new frame after
a stall is decoded unless it fills the deskew buffer, and the specification derives the room
that the next frame needs through the flush of a cut (at most 506 words of 512).

The rebuilt base top then failed sign-off's port skew by 2.7 ps, so its clock ECO sizes up one
clock buffer on the late branch ([runs/eco-port-skew.rst](runs/eco-port-skew.rst)). The frozen
base top keeps that miss, as a row of `signoff/pending`. The partitions' RTL and scripts are
unchanged, and the base partition's layouts and views came out byte for byte as in release 1.4.
The grade's partition ECO takes its strap spots from its frozen layout's sign-off IR map, and
in this release's run one more spot, at 0.550%, reached its 0.55% threshold, so it added 8
straps where release 1.4's build added 7, and its views changed with it. No ECO or metal change
of release 1.4 became unneeded, so none stands outside the build.

The release is built from commit da88c7e for the base grade and 0d67e0f for the 1.2 GHz
grade, and the two differ only in a line of `make signoff-grades` that the grade's own call
does not read. The base's figures come from `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
a clean clone of da88c7e with an empty build folder and HOME set to a new folder, which ended
with exit 0 after 5,247 s. It gave SIGNOFF PASS for the three partition configurations and for
the final top, `ldpc_slice.eco_clock_balance` (30 checks, `drc` included), SIGNOFF OPEN for the
frozen top on its pending `clocks` row, and every base script passed. The skew across the
hierarchy is now 56.3 ps, inside the 60 ps goal, so the base's `hierarchy_skew` row is gone
from `signoff/pending`. The grade's figures come from `make GRADE=1200 signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of 0d67e0f with an empty build folder and a new HOME,
which ran 3,669 s and ended with exit 2. It gave SIGNOFF PASS for
`ldpc_window_1200.eco_spot_straps` and `ldpc_slice_1200` (29 checks each, `drc` in the top's),
SIGNOFF OPEN for the frozen `ldpc_window_1200` on its two pending rows, and every grade script
passed but `make hierarchy-skew`, which meets the 100 ps limit at 90.9 ps and misses the 60 ps
goal, now the row `hierarchy_skew_1200` of `signoff/pending`.

A first `make signoff-grades` on a clean clone of 44bdbca showed the port skew of the base top,
and it built the grade without SLVT, because the base's call exported its VT list into the
grade's. Its grade top missed setup by 20.2 ps. 0d67e0f drops that variable before the grade's
call. The runs are in [runs/README.rst](runs/README.rst).

| target | limit or goal | base grade, release 1.5 | 1.2 GHz grade, release 1.5 | source |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 941 ps (base), 833 ps (grade) | partition +57.2 ps, top +59.7 ps | partition +30.7 ps, top +7.7 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +0.5 ps, top +12.2 ps | partition +3.5 ps, top +11.1 ps | whole sign-off runs |
| modes | func and shift | both timed at every corner | the same | whole sign-off runs |
| port registers' clock arrival | within 5% of the period of the mean | 31.5 ps of 47.05 ps after the top's clock ECO (frozen top 49.7 ps) | 38.0 ps of 41.65 ps with the top's own tree | sign-off `clocks` |
| flat timing across the hierarchy | met in both modes | setup +56.8 ps, hold +0.5 ps | setup +11.5 ps, hold +3.4 ps | `make flat-timing` |
| skew across the hierarchy | 100 ps; goal 60 ps | 56.3 ps (SS), 48.9 ps (FF), after the top's clock ECO | 90.9 ps (SS), 61.1 ps (FF), with the top's own tree; goal missed | `make hierarchy-skew` |
| static IR drop, partition | 0.6% | VDD 0.35%, VSS 0.38% | VDD 0.54%, VSS 0.55% | partition sign-off `ir`, `make ir-maps` |
| static IR drop, top | 1.8% at virus power | VDD 1.54%, VSS 1.46% | VDD 1.77%, VSS 1.68% | top sign-off `ir`, `make ir-maps` |
| static IR drop, both levels | 3% at 1.25 times the virus power | VDD 2.36%, VSS 2.31% | VDD 2.88%, VSS 2.78% | `make ir-maps`, worst drops added |
| power at the virus run (SS) | SRAMs at 3 mW (base), 3.39 mW (grade) | partition 41.85 mW, slice 193.04 mW | partition 47.94 mW, slice 220.70 mW | sign-off `power` |
| SLVT share | at most 28% at each level and overall | 0.0% | partition 3.28%, top 5.82%, slice 3.50% | `make slvt-share` |
| position in to last information word out | at most 720 cycles | 668 cycles (`test=virus`), 665 at a frame boundary (`back_to_back`) | the same, at 833 ps | testbench |
| latency at reduced rate | 720 + 512 (1/ρ - 1) cycles | 738 of 775 (`reduced_rate`), 887 of 952 (`reduced_pair`) | the same | testbench |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | the same | `test=virus` |
| cells after synthesis | partition 78,000, top 48,000 | 40,214 and 11,536 | 40,283 and 11,730 | sign-off `size` |
| mutants caught | 85% of 30, 70% of 20 on control | top 29 and 19, partition 30 and 19 | top 29 and 19, partition 30 and 19 | sign-off `mutants` |
| coverage | 90% of lines and branches | top 98.6% and 98.4%, partition 100% and 100% | top 98.4% and 98.1%, partition 100% and 100% | sign-off `coverage` |
| testbench runs | at most 12 | 12 runs, all passing | the same | sign-off `bench` |
| outline | 16,850 and 132,700 um² | 16,843 and 132,693 um² | the same | sign-off `goals` |

### Closed

* The defect is mended, and `restart_at_once` fails on the RTL of release 1.4 and passes after
  the mend. All twelve testbench runs pass at 941 ps and at 833 ps. Scratch runs of 24 more
  stall variants and of frames beyond the bound cut in their last line lost no frame after the
  mend.
* Every level of both grades was signed off again from clean clones: SIGNOFF PASS for each
  final configuration, with timing closed in both modes at every level and the IR limit met
  at each level and summed. Every project script passed but the grade's skew goal.
* The base grade meets the 60 ps skew goal again (56.3 ps), after its clock ECO's new step.
* The documents state the mended design once, and the interface's Demapper input section
  points to the outcome of a new frame that fills the deskew buffer.

### Open

* The grade's skew across the hierarchy is 90.9 ps with the top's own tree, inside the 100 ps
  limit and over the 60 ps goal (release 1.4: 47.0 ps). The top's registers arrive from
  346.5 ps, with a mean of 382.4 ps, and the partitions' from 391.9 to 437.4 ps, XI and XQ
  latest. No clock ECO was run on the grade. The base's clock ECO, which finds its buffers by
  query, is the stand-in that the review names. The grade's top also closes setup by 7.7 ps
  alone (release 1.4: +38.3 ps), and flat setup by 11.5 ps.
* The frozen base top misses sign-off's port skew (49.7 ps against 47.05 ps), which its clock
  ECO mends. It stands in `signoff/pending` as `ldpc_slice:clocks`.
* The base and the grade were signed off in two runs on two clean clones, not in one
  `make signoff-grades`, whose first run had the VT fault above. No `--release` run was made.
* A frame beyond the bound that fills the buffer only in its fill words is now cut, though its
  position words all arrived, where release 1.4 kept it whole. The
  bound of 506 words through the flush of a cut is derived, and its worst case (504 words)
  ran only as a scratch run.
* No case reaches the cut of an open frame by a new frame start, which the framer's loss of
  sync only at a header leaves to a FRAME load during traffic. Sign-off's coverage lists that
  branch and the coincidence of a full-buffer cut with a step decision as not covered.
* A wrong frame C after a dropped B is reported as a differing B and a missing C.
* In `test=freeze` the worst latency rose from 663 to 677 cycles, on lane 2's frame after its
  cut lead frame. It stays within 720 but passes the table's 669, and its cause was not
  traced.
* Every open item of release 1.4 not closed above stands, and the grade's frozen partition
  still fails `ir` and `electrical`, which its ECO mends.

## Release 1.4

Release 1.4 mends seven defects of the top's RTL that simulation against the interface and the
specification found after the freeze, and lays out the top of both grades again from the
mended RTL. Two of the defects lost frames and two missed the 720-cycle latency:

| defect | mend, in `rtl/slice/` |
| --- | --- |
| latency over 720 cycles when a frame follows another at once | the distributor sends an empty step at each slot after a frame's end while no position can start, and a step can follow a 2-word line read |
| frames lost or 512 cycles late after a pause a little shorter than TIMEOUT | the timed end-of-frame flush is removed, since those empty steps yield to a new frame at every slot |
| a new frame lost after a stall that ended the previous frame | the timeout returns the framer to HUNT and moves the deskew write pointer to a slot boundary |
| the timeout fires late | the timer counts from the last word in every state and fires TIMEOUT + 1 cycles after it |
| STATUS.skew wrong at the demapper bound and against lane_sync | the skew monitor pairs frame starts within 64 cycles and needs no frame time, and `skew` follows the current lane sync |
| `od_data` not 0 in the first cycle of a core reset | `od_data` and the partition's `in_data` reset with their valid bits |
| an overlap of the two resets starts BIST or sets BIST.refused | the core takes a handshake toggle that changes while it sees the register reset as a clear |

Each defect has a test in the testbench that fails on the frozen RTL and passes after the
mend: the cases `back_to_back`, `reduced_pair`, `short_pause`, `stop_restart` and
`stop_timeout`, and new phases of the `skew`, `core_reset` and `bist` runs. The run record
[runs/top-mends.rst](runs/top-mends.rst) gives the causes, the failures on the frozen RTL and
the figures before and after. The partition's RTL, layout, views and ECOs are those of
release 1.3 at each grade, and the top's clock ECO of the base grade runs unchanged on the new
base top. The documents now state the mended design, and six points that a reader had to
guess are stated (freeze levels 13 to 15, a stall while complete lines still wait, a stop in
the fill, the reload bound after a core reset, load_pending after a write, and the instant
of a frame start).

The release is built from commit 7914f24. Its figures come from `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` and `make GRADE=1200 signoff THREADS=8
SIGNOFF_FLAGS=--record` on one development build, made from an empty folder in this
release, with the two runs partly side by side. The base run gave SIGNOFF PASS for its three partition configurations and for the new top,
`ldpc_slice` (29 checks, `drc` included). Memory ran out while both runs went side by side,
and the kernel stopped the base's final top, `ldpc_slice.eco_clock_balance`, in mid-run. It
was run again on its own with `--record` on the same build and gave SIGNOFF PASS (30 checks,
`drc` included), and the base scripts that read its files were run again after it. Every
base script then passed but `make hierarchy-skew`, which meets the 100 ps limit at 64.2 ps and
misses the 60 ps goal, now a row of `signoff/pending`.

The grade run gave SIGNOFF PASS for `ldpc_window_1200.eco_spot_straps` and `ldpc_slice_1200`
(29 checks each, `drc` in the top's), SIGNOFF OPEN for the frozen `ldpc_window_1200` on its two
pending rows as in release 1.3, and every grade script passed, the skew goal included (47.0
ps), so it ended with exit 0. The runs are in [runs/README.rst](runs/README.rst). No clean-clone
run and no `--release` run was made in this release.

| target | limit or goal | base grade, release 1.4 | 1.2 GHz grade, release 1.4 | source |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 941 ps (base), 833 ps (grade) | partition +57.2 ps, top +52.9 ps | partition +30.7 ps, top +38.3 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +0.5 ps, top +12.9 ps | partition +3.5 ps, top +11.1 ps | whole sign-off runs |
| modes | func and shift | both timed at every corner | the same | whole sign-off runs |
| flat timing across the hierarchy | met in both modes | setup +52.7 ps, hold +0.5 ps | setup +30.4 ps, hold +3.5 ps | `make flat-timing` |
| skew across the hierarchy | 100 ps; goal 60 ps | 64.2 ps (SS), 56.4 ps (FF), after the top's clock ECO; goal missed | 45.0 ps (SS), 47.0 ps (FF), with the top's own tree | `make hierarchy-skew` |
| static IR drop, partition | 0.6% | VDD 0.35%, VSS 0.38% | VDD 0.54%, VSS 0.55% | partition sign-off `ir`, `make ir-maps` |
| static IR drop, top | 1.8% at virus power | VDD 1.54%, VSS 1.46% | VDD 1.77%, VSS 1.68% | top sign-off `ir`, `make ir-maps` |
| static IR drop, both levels | 3% at 1.25 times the virus power | VDD 2.36%, VSS 2.31% | VDD 2.88%, VSS 2.78% | `make ir-maps`, worst drops added |
| power at the virus run (SS) | SRAMs at 3 mW (base), 3.39 mW (grade) | partition 41.85 mW, slice 192.98 mW | partition 47.94 mW, slice 220.82 mW | sign-off `power` |
| SLVT share | at most 28% at each level and overall | 0.0% | partition 3.28%, top 4.32%, slice 3.37% | `make slvt-share` |
| position in to last information word out | at most 720 cycles | 668 cycles (`test=virus`), 665 at a frame boundary (`back_to_back`) | the same, at 833 ps | testbench |
| latency at reduced rate | 720 + 512 (1/ρ - 1) cycles | 738 of 775 (`reduced_rate`), 887 of 952 (`reduced_pair`) | the same | testbench |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | the same | `test=virus` |
| cells after synthesis | partition 78,000, top 48,000 | 40,214 and 11,681 | 40,283 and 11,933 | sign-off `size` |
| mutants caught | 85% of 30, 70% of 20 on control | top 29 and 19, partition 30 and 19 | the same | sign-off `mutants` |
| coverage | 90% of lines and branches | top 98.9% and 99.1%, partition 100% and 100% | the same | sign-off `coverage` |
| testbench runs | at most 12, under 40 s together | 12 runs, 28 to 34 s of RTL simulation in sign-off | 12 runs, 30 to 33 s | sign-off `bench` |
| outline | 16,850 and 132,700 um² | 16,843 and 132,693 um² | the same | sign-off `goals` |

### Closed

* Every defect above is mended, and its test fails on the frozen RTL and passes after the mend,
  at 941 ps and at 833 ps. All twelve testbench runs pass.
* Every level of both grades was signed off again: SIGNOFF PASS for each final configuration
  and for the base's frozen partition and top, with timing closed in both modes at every level
  and the IR limit met at each level and summed.
* The 1.2 GHz grade now meets the 60 ps skew goal with the top's own tree (47.0 ps), so its
  row in `signoff/pending` is gone.
* The latency limit holds across frame boundaries, and the specification derives the worst
  case of the mended design. CI passed 15 of 15 steps on a clean clone of 7914f24 in 1,203 s.

### Open

* The base grade's skew across the hierarchy is 64.2 ps with the clock ECO, inside the 100 ps
  limit and over the 60 ps goal (release 1.2: 55.8 ps). The new top's own registers arrive
  up to 499.2 ps and the north row's partitions from 435.0 ps. No second clock ECO was tried.
  The miss stands in `signoff/pending` as `hierarchy_skew`.
* The release runs were made on the development build, not on a clean clone, and the base's
  final top was signed off in a run of its own after its run in `make signoff` was stopped for
  lack of memory. No `--release` run was made.
* Positions that wait behind the flush of a frame cut short (by a timeout, a new frame start or
  a full buffer) are outside the latency limits, as the specification's Latency section
  derives. The case after a new frame start or a full buffer is derived and not simulated.
* The open points of [runs/top-mends.rst](runs/top-mends.rst): a framer realignment inside an
  open frame followed by a stall in the new header, found by reasoning and not simulated, the
  testbench's exact timeout, and the variants of the defects that no case covers.
* The grade's frozen partition still fails `ir` and `electrical`, which its ECO mends, and
  every other open item of releases 1.3 and 1.2 stands.

## Release 1.3

Release 1.3 adds a 1.2 GHz speed grade of the block, `ldpc_window_1200` and
`ldpc_slice_1200`, with `clk_core` at 833 ps, for a line card with a higher symbol rate. It
is built by `make GRADE=1200` from the frozen RTL of 84305b5 with the same outlines, macro
and pin placement, bump array and testbench, by physical means alone: synthesis and layout
at 833 ps, SLVT for logic on the setup-critical paths, and a partition ECO of its own. The
grade is described in the specification's section 1.2 GHz speed grade. The release is built
from commit 2be5ca7, and its figures come from one `make GRADE=1200 signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of that commit with an empty build folder and a new
HOME, which took 6,403 s. That run gave SIGNOFF PASS for the partition after its ECO,
`ldpc_window_1200.eco_spot_straps` (29 checks), and for the top, `ldpc_slice_1200` (29
checks, `drc` included). The partition's frozen layout, `ldpc_window_1200`, failed `ir` and
`electrical`, which its ECO mends and which now stand as its open rows in
`signoff/pending`. Every project script passed but `make hierarchy-skew`, which met the
100 ps limit at 81.4 ps and missed the 60 ps goal, so the run ended with exit 2.
`signoff run --release` of the partition's ECO configuration then gave SIGNOFF PASS (30
checks) on the same build, and that of the top gave SIGNOFF PASS (30 checks, `drc`
included) ([runs/signoff-release-1200.txt](runs/signoff-release-1200.txt)). The commits
after 2be5ca7 hold records, documents, the grade's early IR load and the open rows of its
frozen partition, none of which `make GRADE=1200 signoff` reads except `signoff/pending`.
The base grade's figures are release 1.2's, beside the grade's in the table.

![Routed top ldpc_slice_1200, with the notch at the north-east](doc/images/ldpc_slice_1200.png)

| target | limit or goal | 1.2 GHz grade, release 1.3 | base grade, release 1.2 | source |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 833 ps (grade), 941 ps (base) | partition +30.7 ps, top +13.6 ps | partition +57.2 ps, top +65.5 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +3.5 ps (FF), top +8.9 ps | +0.53 ps, +12.9 ps | whole sign-off runs |
| modes | func and shift | both timed at every corner | the same | whole sign-off runs |
| flat timing across the hierarchy | met in both modes | setup +14.7 ps, hold +3.5 ps (FF), both modes | setup +56.6 ps, hold +0.5 ps | `make flat-timing` |
| skew across the hierarchy | 100 ps; goal 60 ps | 81.4 ps (SS), 72.6 ps (FF), with the top's own tree; goal missed | 55.8 ps, after the top's clock ECO | `make hierarchy-skew` |
| static IR drop, partition | 0.6%; ECO goal 0.55% | VDD 0.540%, VSS 0.547% (frozen layout 0.929% and 0.630%) | VDD 0.348%, VSS 0.381% | partition sign-off `ir` |
| static IR drop, top | 1.8% at virus power | VDD 1.768%, VSS 1.676% | VDD 1.543%, VSS 1.463% | top sign-off `ir` |
| static IR drop, both levels | 3% at 1.25 times the virus power | VDD 2.88%, VSS 2.78% | VDD 2.36%, VSS 2.31% | `make ir-maps`, worst drops added |
| power at the virus run (SS) | SRAMs at 3.39 mW (grade), 3 mW (base) | partition 47.94 mW, slice 221.2 mW | 41.85 mW, 193.0 mW | sign-off `power` |
| SLVT share | at most 28% at each level and overall | partition 3.28%, top 4.39%, slice 3.38% | 0.0% | `make slvt-share` |
| SLVT leakage in the virus power | - | 0.077 mW a partition, 0.048 mW in the top, 0.35 mW over the slice (0.16%) | - | `make slvt-share` |
| position step | 53.4 ns (grade) | 64 cycles, 53.3 ns | 64 cycles, 60.2 ns | `test=virus` |
| position in to last information word out | at most 720 cycles | 668 cycles | 668 cycles | `test=virus` |
| cells after synthesis | partition 78,000, top 48,000 | 40,283 and 12,234 | 40,214 and 11,922 | sign-off `size` |
| cells added by the partition's ECOs | 100 (ECO goal) | 3 | 36 | sign-off `goals` |
| outline | 16,850 and 132,700 um² | 16,843 and 132,693 um² | the same | sign-off `goals` |
| mutants caught | 85% of 30, 70% of 20 on control | top 29 and 18, partition 30 and 19 | top 29 and 18, partition 30 and 19 | sign-off `mutants` |
| coverage | 90% of lines and branches | top 98.7% and 98.3%, partition 100% and 100% | top 98.7% and 98.3%, partition 100% and 100% | sign-off `coverage` |

The static drop summed over both levels at 1.25 times the virus power is 2.88% on VDD
((1.768% + 0.540%) x 1.25) and 2.78% on VSS ((1.676% + 0.547%) x 1.25), against 3%.

The I/O budgets stay in absolute time (380 ps at the demapper, 420 ps at the outer decoder,
4 ns at the register port), because the neighbours' clock-to-output and wire delays do not
shrink with this block's clock, so the grade's ports are harder than the base grade's. Logic
power scales with the clock, and the limits scale each SRAM's 3 mW by 941/833 to 3.39 mW,
with the IR split kept at 1.8% for the top and 0.6% for each partition.

### What changed

* The grade has its own constraints, with the clock and the one-period bounds on both resets
  and both clock crossings at 833 ps in `func` and `shift`, its own sign-off configurations on
  its locked limits, and a design file per level at 0.833 ns, so the bench runs at the grade's
  period. One make variable, `GRADE=1200`, builds it into folders of its own with the same
  scripts.
* Synthesis and layout may use SLVT for logic cells. Flip-flops, clock gates and buffers stay
  LVT or RVT, since they make up the clock trees, the scan shift paths and the hold buffers.
  Timing closed in the first attempt, at +30.7 ps in the partition and +13.6 ps in the top
  ([runs/grade-1200-closure.rst](runs/grade-1200-closure.rst)).
* The grade's partition views give the flip-flops' mean and latest latency, and the top's own
  tree balances to them with no clock ECO ([runs/grade-1200-top.rst](runs/grade-1200-top.rst),
  latency report [runs/grade-1200-latency.rst](runs/grade-1200-latency.rst)).
* The grade's partition ECO adds M5 straps at the spots of its own frozen layout's sign-off
  map, found by query, and repairs the scan-enable tree's slew on that run's parasitics
  ([runs/grade-1200-partition-ir.rst](runs/grade-1200-partition-ir.rst)). The base grade's
  ECOs serve the base alone.
* CI adds the grade's partition through global placement, with sign-off's early check on it
  and on the grade's synthesized top.
* Two scripts that the base also reads took each filler's threshold tag from the flavour's
  first letter, which has no SLVT filler: the partition's routing stage and the ECOs' common
  procedures. Both now use the flavour name less "VT". The base's routing stage and its four
  ECOs were run again on the development build and gave byte for byte the same databases,
  DEFs and netlists as release 1.2's, so no later base stage was redone.

### Closed

* Both levels of the grade's final layouts give SIGNOFF PASS at 833 ps in one clean run, and
  `signoff run --release` of each gives SIGNOFF PASS, with setup at SS, hold at SS, TT and FF,
  both modes, the IR limit at each level and summed, and SLVT at or below 28% at each level
  and overall.
* The top's own tree meets the 100 ps limit across the hierarchy, and flat timing closes in
  both modes. The configuration paths through `cfg_mark_level` are not among the five worst
  boundary paths of flat timing.
* Review findings G1 to G4 each have their run ([doc/design_review.rst](doc/design_review.rst)).
* The base grade's stage inputs are unchanged but for the two filler lines above, whose
  stages came out the same, and the early IR script, which now reads the grade's loads from
  the environment and keeps the base's 46 and 3 mW. A make call of every base target on the
  development build then rebuilt nothing, so release 1.2's figures stand for the base.

### Open

* The grade's skew across the hierarchy is 81.4 ps, inside the 100 ps limit and over the
  60 ps goal, so `make GRADE=1200 hierarchy-skew` fails on the goal. The top's tree meets the
  partitions at placement to a few ps, and after routing the clock pins of XI and XQ arrive
  38 to 55 ps after those of YI and YQ. No clock ECO was run on the grade. The miss stands
  in `signoff/pending` as `hierarchy_skew_1200` until release 1.4 met the goal.
* The grade's frozen partition, `ldpc_window_1200`, fails `ir` (0.929% on VDD on the rail
  above the channel SRAMs' halo) and `electrical` (33 scan-enable pins over the slew limit).
  Its ECO mends both, and the rows stand in `signoff/pending`. The spots could go into the
  grade's own grid instead, which would make its frozen layout pass.
* The grade's top has 0.03% of IR margin on VDD (1.768% of 1.8%), and flat hold is +3.5 ps.
* The base grade was not signed off again in release 1.3. Its figures are release 1.2's run
  of f18473c, and the byte-for-byte rebuild above was run on the development build, not on a
  clean clone.
* Every open item of release 1.2 below stands for both grades.

## Release 1.2

Release 1.2 is built from commit f18473c. It changes the testbench, the reference model,
the generated cases and the documents, and keeps the RTL of 84305b5, the constraints, the
flow and every ECO of release 1.1, so both levels' layouts are those of release 1.1. Every
figure below comes from one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean
clone of f18473c whose build folder was empty. That run gave SIGNOFF PASS for all five
configurations, every project script passed, and it ended with exit 0 after 8,958 s.
`signoff run --release` then gave SIGNOFF PASS on the same build for the final
configuration of each level, `ldpc_window.eco_root_spread-root_hold` (30 checks) and
`ldpc_slice.eco_clock_balance` (31 checks, `drc` included), each with its own `--out`
([runs/signoff-release.txt](runs/signoff-release.txt)). The commits after f18473c hold only
records and documents. No new case failed on the frozen RTL, so there is no functional ECO.
Releases 1.1 and 1.0 stand beside it, from their own release runs of c1b5abc and c9873a8.

| target | limit or goal | release 1.2 | release 1.1 | release 1.0 | source |
| --- | --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 941 ps; partition goal +51.1 ps | partition +57.2 ps, top +65.5 ps | the same | +51.1 ps, +61.5 ps | whole sign-off runs |
| hold at SS, TT and FF | 0 ps | partition +0.53 ps (FF), top +12.9 ps (FF) | the same | +1.86 ps, +13.1 ps | whole sign-off runs |
| modes | func and shift | both timed at every corner | the same | the same | whole sign-off runs |
| flat timing across the hierarchy | met in both modes | setup +56.6 ps, hold +0.5 ps (FF), both modes | the same | setup +47.2 ps, hold +1.8 ps | `make flat-timing` |
| skew across the hierarchy | 100 ps; goal 60 ps | 55.8 ps (FF), 52.4 ps (SS) | the same | 93.8 ps | `make hierarchy-skew` |
| hold buffers added by the partition's ECOs | goal 100 | 36 | the same | 818 | `make hold-buffers-window` |
| static IR drop, partition | 0.6%; goals 0.422% VDD, 0.386% VSS | VDD 0.348%, VSS 0.381% | the same | 0.422%, 0.386% | partition sign-off `ir`, `make ir-spots-window` |
| static IR drop at the partition's root cluster | goal 0.26% | VDD 0.249%, VSS 0.232% | the same | 0.243%, 0.258% | `make ir-spots-window` |
| static IR drop, top | 1.8% at virus power | VDD 1.543%, VSS 1.463% | the same | VDD 1.544%, VSS 1.464% | top sign-off `ir` |
| static IR drop, both levels | 3% at 1.25 times the virus power | VDD 2.36%, VSS 2.31% | the same | VDD 2.46%, VSS 2.31% | `make ir-maps`, worst drops added |
| power at the virus run (SS) | partition goal 41.9 mW | partition 41.85 mW, slice 193.0 mW | the same | 41.9 mW, 193.3 mW | sign-off `power` |
| SLVT share | at most 28% | 0.0% at each level and overall | the same | 0.0% | `make slvt-share` |
| partition shape and utilisation | 1.6:1, 54% | 164.16 x 102.60 um, 54.13% at floorplan, 55.89% placed | the same | the same | `make check-floorplan-window` |
| outline | 16,850 and 132,700 um² | 16,843 and 132,693 um² | the same | the same | sign-off `goals` |
| channels between partitions | at most 12 um | 11.98 um and 11.88 um | the same | the same | `make check-floorplan-slice` |
| message SRAM read to write-back | at most 7 cycles | 3 cycles from the read address, held by an assertion | the same | the same | RTL, every run |
| position in to last information word out | at most 720 cycles | 668 cycles (worst lane, demapper bound, 64 cycles of skew) | the same | the same | `test=virus` |
| throughput | 4,096/LANES cycles a position | 64 cycles at 64 lanes | the same | the same | `test=virus` |
| cells after synthesis | partition 78,000, top 48,000 | 40,214 and 11,922 | the same | the same | sign-off `size` |
| highest accepted pre-FEC error rate | - | 0.20% | the same | the same | [runs/decoder-threshold.rst](runs/decoder-threshold.rst), model |
| mutants caught | 85% of 30, 70% of 20 on control | top 29 and 18, partition 30 and 19 | top 27 and 17, partition 29 and 19 | top 27 and 17, partition 29 and 19 | sign-off `mutants` |
| testbench runs | at most 12, under 40 s together | 12 runs, 31 to 36 s of RTL simulation | 12 runs, 21 to 22 s | - | sign-off `bench` |
| coverage | 90% of lines and branches | top 98.7% and 98.3%, partition 100% and 100% | top 98.5% and 98.1%, partition 100% and 100% | top 98.5% and 98.1%, partition 100% and 100% | sign-off `coverage` |
| scan chains | 8 a partition, 8 of the top's own | all 40 flushed on the placed netlists | the same | the same | `make scan-flush-window scan-flush-slice` |
| unknown control outputs after reset | none | none at either level | the same | the same | `make xcheck-window xcheck-slice` |

The static drop summed over both levels at 1.25 times the virus power is 2.36% on VDD
(1.543% + 0.348%, times 1.25) and 2.31% on VSS (1.463% + 0.381%, times 1.25), against 3%.

### What changed

* A lane that stops just after a position start now ends its frame in the model as in the
  specification and the RTL. The distributor starts a position only with the complete
  deskew line that holds its word 0, and the model had padded such a position with filler.
  The specification's Distributor section now gives the frame end for every stop point,
  and the cases `stop_even` and `stop_odd` stop the four lanes after 1, 2 and 3 words of a
  position and after a position's last word
  ([runs/lane-stop-corner.rst](runs/lane-stop-corner.rst)).
* The interface's section Frame length during traffic states when a FRAME.length load
  takes effect on each lane, what each block reads it for, and the hand-over rule under
  which every frame is decoded as at a fixed length with LOST and lane sync unchanged. The
  model loads the live configuration at a grid cycle 0, the testbench drives register
  writes during traffic from a case's `writes.hex`, and four cases load the new length in
  mid-frame on all lanes, at a lane's frame start, between two skewed lanes' frame starts
  and in the first `clk_reg` cycle after a register reset
  ([runs/frame-length.rst](runs/frame-length.rst)).
* The mutant survivors of release 1.1 have cases or proofs
  ([runs/mutants.rst](runs/mutants.rst)). `test=skew` reads STATUS after XI's last frame
  start and runs the new case `skew_gap` (mutants 14 and 90), `test=registers` times a
  load against grid cycle 0 (19), and `test=reduced_rate` freezes at level 12 (22). Mutants
  94, 103 and 102 are proved to change no output at the slice's ports, and 2 is proved
  equivalent under the hand-over rule.
* A bench run can carry several case folders (`+case=A,B`), with both resets between
  them, so the new cases fit in the twelve runs. `test=lane_stop`, `test=skew` and
  `test=reg_reset` now run 3, 2 and 5 folders.
* The integration guide waits 1 us after disabling the lanes before a FRAME write, since
  STATUS.load_pending clears before a disabled lane's flush ends.

### Closed

* Every configuration that `make signoff` builds gives SIGNOFF PASS, the project's scripts
  all pass, and `signoff run --release` of each level's final configuration gives SIGNOFF
  PASS. Every layout figure of the five reports equals release 1.1's, and
  [runs/signoff.csv](runs/signoff.csv) came out unchanged, so there is no difference to
  trace. Only the bench's figures moved: mutants caught, coverage and simulation time.
* The model and the RTL agree at every lane-stop point. `stop_even` and `stop_odd` pass on
  the frozen RTL, and expectations made by the model before its change fail them.
* A FRAME.length write during traffic is specified, and its four cases pass on the frozen
  RTL. No new case failed, so release 1.2 has no functional ECO.
* The release run catches mutants 14, 19 and 90 at the top and 22 in the partition.
  Mutants 94 and 103 are proved to change no output of the top (94 also by formal checks
  of the distributor), and 102 no output at the slice's ports
  ([runs/mutants.rst](runs/mutants.rst)).
* The integration guide's FRAME procedure waits for the disabled lanes' flush.

### Open

* Mutant 2 (`a_base` of XI's window control) still survives. Its proof holds only for
  FRAME loads that keep the interface's hand-over rule. A load outside the rule leaves the
  output unspecified, and there the mutant is likely to show.
* Sign-off still counts 94, 103 and 102 as survivors, since its own proof did not decide
  them. The proof of 103 rests on reading the RTL alone. Mutant 102 is not equivalent at
  the partition's own ports, where `out_dec` and `out_mark` can differ while `out_valid` is
  low, which the slice never reads.
* FRAME loads outside the hand-over rule are not specified beyond what the interface
  describes, and one probe ran outside it. The shortest pause of TIMEOUT + 576 cycles was
  not run, and the split of lane 0's step at the load does not show in any case.
* A lane that stops inside the header or within the first deskew line of position 0 is
  neither specified nor covered by a case. The model and the bench's stimulus scan count it
  as a lost frame, which no run has shown.
* The bench's runs take 31 to 36 s of RTL simulation together in sign-off, close to the
  40 s that sign-off allows.
* [signoff/pending](signoff/pending) still lists the two properties of the punctured code
  that the model's self-test finds and counts as listed misses, `sent_distance` and
  `short_frame_end`. They are properties of the code, not sign-off items.
* Hold margins are thin: +0.53 ps inside the partition and +0.5 ps flat, both at FF.
* Four of the eight moved gated trees are 5.9 to 11.4 ps later than on the strap layout. Three
  ways of restoring them were tried and each moved the other trees.
* The top needs its clock ECO because the flow's tree, rebuilt on the new partition views,
  clocked the partitions 122 ps after its earliest register. A top built on other views
  must be measured again.
* The VDD strap for 10 rail ends at 53.3 um found no clear track. The lane array straps
  stand at a listed spot, since no query on clock-buffer power singled it out.
* The project's spread-current estimate of the top (`make ir-spread-slice`, not a sign-off
  figure) puts the top's worst pin at `clkbuf_ram_4`, the clock buffer of the gather's
  decision register file, at 1.30% on VDD and 1.44% on VSS, inside the 1.8% share. That is
  above the 0.87% and 1.20% that release 1.0's record quotes for its own top, and the
  difference was not traced ([runs/ir-hotspots.rst](runs/ir-hotspots.rst)). It was not run
  again for release 1.2, whose layouts are those of release 1.1.

## Release 1.1

Release 1.1 is built from commit c1b5abc. It keeps the RTL, the frozen layouts of both levels
and the partition's strap ECO of release 1.0, and changes the ECOs after them. Every figure
in its column of the table above comes from one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of
c1b5abc whose build folder was empty. That run gave SIGNOFF PASS for all five
configurations, every project script passed, and it ended with exit 0 after 7,869 s.
`signoff run --release` then gave SIGNOFF PASS on the same build for the final
configuration of each level, `ldpc_window.eco_root_spread-root_hold` (30 checks) and
`ldpc_slice.eco_clock_balance` (31 checks, `drc` included), each with its own `--out`
(`runs/signoff-release.txt` as of commit 14272ba). The commits after c1b5abc hold only
the records and documents of these runs. A first pass on 42b814c gave the same figures
([runs/README.rst](runs/README.rst)).

### What changed

* The partition's clock-spread ECO and hold round of release 1.0 moved trunk buffers of its
  clock tree, which made its latest register 27 ps later and cost 818 hold buffers
  ([runs/eco-root-spread.rst](runs/eco-root-spread.rst) has the latency report). Three new
  stages replace them on the strap ECO's layout: straps at rail ends far from a via stack and
  in the lane array, with the scan tie's eight dangling buffers removed; the gated trees'
  roots alone spread near their clock gates; and hold mended on sign-off's parasitics with
  36 buffers, setup recovered by sizing five cells.
* The top, rebuilt by the unchanged flow on the new partition views, clocked the partitions'
  registers 122 ps after its own earliest, over the 100 ps limit. A clock ECO of the top
  ([runs/eco-slice-clock.rst](runs/eco-slice-clock.rst)) skips one delay buffer on the three
  late partitions' clock chains and puts three delay buffers in front of the top's own tree
  root.
* Each level's views and hand-off come from its last ECO's layout.

### Closed

* Every configuration that `make signoff` builds gives SIGNOFF PASS: `ldpc_window` on its
  frozen layout, `ldpc_window.eco_straps`, `ldpc_window.eco_root_spread-root_hold`,
  `ldpc_slice` on the rebuilt top and `ldpc_slice.eco_clock_balance`, the final top, whose
  `levels` check reads the final partition run. The project's scripts all pass, and
  `signoff run --release` of each level's final configuration gives SIGNOFF PASS. The records
  are in [runs/signoff.csv](runs/signoff.csv), and the console excerpts in
  `runs/signoff-*.txt`.
* Every goal of the release is met: skew across the hierarchy 55.8 ps (goal 60 ps), 36
  hold buffers (goal 100), partition setup +57.2 ps (goal +51.1 ps) and hold +0.53 ps, flat
  timing closed in both modes, worst drop 0.348% on VDD and 0.381% on VSS (goals 0.422% and
  0.386%), 0.249% and 0.232% at the root cluster (goal 0.26%), partition power 41.85 mW (goal
  41.9 mW) and the summed drop under 3% on each rail.
* `make clock-latency-window` traces the cause of release 1.0's latency rise. Five moved
  trunk buffers of the free tree made the latest registers 27 ps later, and the three gated
  trees whose roots moved farthest took 409 of the 499 hold misses
  ([runs/eco-root-spread.rst](runs/eco-root-spread.rst)).
* The partition's worst VDD spot lay on 52 rail ends fed from one side, and a strap at the
  rail ends cleared it. The release 1.0 VSS rise at (41.7, 68.0) um was traced to the IR
  solver's nodes on a rail where the hold round had legalised buffers, and no added current
  was found there. The TIELO with eight unloaded buffers was left by scan stitching, and the
  ECO removes it.
* Hold is mended on sign-off's parasitics. The layout tool's own extraction reaches its timer
  only with `-for_timing` ([tools/README.rst](tools/README.rst)).

## Release 1.0

Release 1.0 is commit 3fe8e43, whose figures come from a `make signoff` with `--record` on a
clean clone of c9873a8 and `signoff run --release` of `ldpc_window`, its final ECO
configuration and `ldpc_slice` on that build. Its figures stand in the table above. It was
signed off at both levels, with the partition's strap ECO
([runs/eco-straps.rst](runs/eco-straps.rst)) and a clock-spread ECO with a hold round
([runs/eco-clock-spread.rst](runs/eco-clock-spread.rst)), and no top ECO. Checking out
3fe8e43 builds it as released.

## RTL freeze and outline

The RTL was frozen at commit 84305b5, after the code-rate change. An RTL change needs a
reason from a sign-off report, a review or a failing test, named in its commit. Release 1.4
changes the top's RTL (`rtl/slice/`) for seven defects that tests found, and the partition's
RTL is still that of 84305b5. The outline
is held as constants of the floorplan:

| item | figure |
|---|---|
| partition | 164.160 x 102.600 um (1.600:1), 54.13% at the floorplan, 55.89% placed |
| top bounding box | 344.640 x 385.020 um, 132,694 um² |
| notch at the north-east corner | 137.874 x 153.900 um from (206.766, 231.120), 40.0% of width and height |
| top die area | 111,474 um² (the box less the notch) |
| channels between partitions | 11.976 um and 11.880 um, under soft placement blockages |

CI (`.ci/run`) passed 15 of 15 steps on a clean clone of 7914f24 with an empty HOME and an
empty build folder of its own, in 1,203 s beside the base's release run. In release 1.3 it
passed 15 of 15 steps, the grade's four included, on a clean clone of 2be5ca7
with an empty HOME and an empty build folder of its own, in 19 minutes 50 seconds beside the
grade's release run, and again on ac4866d in 16 minutes 7 seconds, running alone. Release
1.2's CI passed 11 of 11 steps on f18473c in 13 minutes 52 seconds.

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
sign-off's early check of both levels. For the 1.2 GHz grade it takes the partition through
global placement and runs sign-off's early check on it and on the grade's synthesized top.
The grade's bench, coverage, mutants, layouts and whole sign-off run only in
`make GRADE=1200 signoff`.

| command | what it does |
|---|---|
| `make ci` | the landing checks |
| `make place-window`, `make place-slice` | a level through placement |
| `make views-window`, `make views-slice` | a level's LEF, and its Liberty and SPEF one corner a session |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, the ECOs of both levels, the hand-off of the final layouts, then `signoff run` of every configuration and the project's own scripts (`SIGNOFF_FLAGS=--record` records the figures; `--release` must run on its own) |
| `make eco-window` | the partition's ECOs in order (straps, rail feeds, root spread, root hold) on a copy of its frozen database, each under `build/ldpc_window/eco_NAME/`; part of `make signoff` |
| `make eco-slice` | the top's clock ECO on a copy of its frozen database, under `build/ldpc_slice/eco_clock_balance/`; part of `make signoff` |
| `make GRADE=1200 TARGET` | any target above for the 1.2 GHz grade, in `build/ldpc_window_1200` and `build/ldpc_slice_1200`; `make GRADE=1200 eco-window` runs the grade's partition ECO, `eco/ldpc_window/spot_straps.tcl` |
| `make signoff-grades` | `make signoff` of the base grade, then of the 1.2 GHz grade, on one checkout |
| `make clock-latency-window` | the partition's clock latency by tree and bank over the sign-off runs of its layouts |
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
The 1.2 GHz grade's maps, drawn by `make GRADE=1200 ir-maps` from its release run:
[top VDD](doc/images/ir/ldpc_slice_1200_VDD.png), [top VSS](doc/images/ir/ldpc_slice_1200_VSS.png),
[partition VDD](doc/images/ir/ldpc_window_1200_VDD.png), [partition VSS](doc/images/ir/ldpc_window_1200_VSS.png),
and its partition's layout [doc/images/ldpc_window_1200.png](doc/images/ldpc_window_1200.png).
The worst drops of the top sit at the partition instances, where sign-off's solver takes each
partition's current into the top's grid. The layout pictures are drawn by
`make picture-window picture-slice` and reduced to about 550 pixels wide with ImageMagick.
