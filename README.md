# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz, or at 1.25 GHz in its
faster grade, through a fixed-latency pipeline of four units: a 64-bin
histogram of each frame, a double-buffered tone curve, a local offset
interpolated trilinearly from a streamed grid, and a 17x17x17 gamut LUT with
tetrahedral interpolation. It is one flat hard macro on ASAP7 with nine
fakeram_256x128 SRAMs.

## Releases 1.8 and 1.7

This checkout's RTL mends two faults that every earlier release has (design
review E5 and E6), and is laid out afresh at both speeds, with the same
pins, pin order, outline, SRAMs and their places, function, latency of 18
cycles, scan and locked bench as the releases it replaces:

- **Release 1.8, the low-power revision at 1.125 GHz (889 ps)**, level
  `bodrog_tmo_lp`, `make final`, in the place of releases 1.1 and 1.4.
  Whole sign-off with `--record`: SIGNOFF PASS, 31 checks, 54.97 mW on the
  workload at TT against the goal of at most 58.0 mW, setup +40.9 ps at
  SS, hold +8.5 ps at FF, static drop 1.03% (own target 2.25%); its LEF is
  byte-identical to release 1.1's ([record](runs/signoff_12.rst)).
- **Release 1.7, the low-power revision at 1.25 GHz (800 ps)**, level
  `bodrog_tmo_1g25_lp`, `make grade-lp-final`, in the place of releases 1.5
  and 1.6. Whole sign-off with `--record`: SIGNOFF PASS, 31 checks, 61.72 mW
  against the goal of at most 64.5 mW, setup +3.4 ps at SS, hold +9.7 ps at
  FF, static drop 0.94%, and every own check passes. Its mean register
  clock at FF is 144.9 ps (release 1.2's 147.7 ps, from 10 ps earlier to 2
  ps later allowed), and the hold requirement of `pix_out_ready` at FF in
  its models is 105.87 / 104.24 ps against release 1.6's 110.14 / 107.95
  ps, which must not rise (design review H2); its LEF is byte-identical to
  release 1.2's ([record](runs/signoff_13.rst)).

With the admission bench and its planted fault added to both
configurations, the whole sign-off of each level passed again on the same
layouts, with the same figures and 32 checks, the record check among them
([record](runs/signoff_14.rst)).

The mends ([design review](doc/design_review.rst), rows E5 and E6):

- E5: a LUT word that left S11 on the edge where the synchronized reset
  asserts wrote its bank. The bank's SRAM chip enable now carries `~rst`,
  so the word is lost, as the specification states.
- E6: the column queue held four columns, so the next line's credit came
  late after a last grid cell of 1 to 9 pixels, and a frame 64k + r pixels
  wide (r from 1 to 9) lost 10 - r cycles on each line after the first with
  the local unit on. The queue now holds five columns.

A new chip at 1.125 GHz takes release 1.8, and a new chip at 1.25 GHz
release 1.7. A chip top closed with release 1.5's or 1.6's models can take
release 1.7 in their place once it has checked the ports whose figures
moved, which `views/changes_from_1_6.tsv` and the integration notes list
with their causes.
Release 1.8 is built from the flow of commit 50e3917 and the views of
47bbc24 ([clock tree record](runs/clock_tree_1_7_1_8.rst)), and release 1.7
from the flow of dbe12b6 and the views of c1fc946
([port window record](runs/port_window_1_7.rst)). Commit 05250fc built
both layouts again with the same final DEFs; later commits add only records
and documents.

![Routed layout of release 1.8, cells coloured by unit](runs/layout_1_8.png)

## Earlier releases and their errata

| release | speed | faults | built from | signed off |
|---|---|---|---|---|
| 1.1 | 1.125 GHz | E1, E2, E5, E6 | its release commit d1a6d90 (`make release-1.1`) | yes, from its own sources and bench |
| 1.4 | 1.125 GHz | E5, E6 | release 1.6's release commit efaf443 (`make release-1.6-eco`) | no longer |
| 1.5 | 1.25 GHz | E5, E6 | release 1.6's release commit efaf443 (`make release-1.6-grade-eco`) | no longer |
| 1.6 | 1.25 GHz | E5, E6 | release 1.6's release commit efaf443 (`make release-1.6-grade-lp-final`) | no longer |

Releases 1.2 and 1.3 have E1, E2, E5 and E6 and are no longer signed off;
release 1.2's layout, built from its release commit, gives the pins and
outline that release 1.7 keeps. The errata run on each release's RTL from its sources (`make
errata-1.1`, `errata-1.2`, `errata-1.3`, `errata-1.5`, `errata-1.6`, the
last for releases 1.4 and 1.6): the `packets` case `lut_word_leaving_s11`
fails on all of them, the `bypass` run fails on its frames with short last
cells, and the cases of E1 and E2 fail on releases 1.1 to 1.3. A chip that
stays with one of these releases must:

- reload the LUT after a reset that can meet a LUT packet (E5), and, on
  releases 1.1 to 1.3, reload the curve after a reset that can meet a curve
  packet or a frame start and send no data word outside a packet while the
  local unit is on (E1, E2);
- with the local unit on, avoid frame widths of 64k + 1 to 64k + 9 pixels,
  or give each line after the first 10 - r idle cycles (E6).

The views of releases 1.4 to 1.6 are those committed at efaf443, and their
records are [eco_1_4](runs/eco_1_4.rst), [eco_1_5](runs/eco_1_5.rst) and
[signoff_11](runs/signoff_11.rst). E3 and E4 are documented outcomes of the
interface on every release ([integration notes](doc/integration.rst)).

## Targets and results

Figures are sign-off's, from [signoff_7](runs/signoff_7.rst) for release 1.1
(equal to its release record), [signoff_12](runs/signoff_12.rst) for
release 1.8 (the layout of commit 50e3917's flow) and
[signoff_13](runs/signoff_13.rst) for release 1.7 (the layout of commit
dbe12b6's flow), unless another run is named.

| target | specification | release 1.1, 889 ps | release 1.8, 889 ps | release 1.7, 800 ps |
|---|---|---|---|---|
| clock | the period at SS, 0.63 V, 100 C | setup +32.8 ps (func, SS), shift +832 ps | setup +40.9 ps, shift +819 ps | setup +3.4 ps, shift +739 ps |
| hold | met at SS and FF | +29.1 ps at SS, +9.3 ps at FF, both modes | +24.8 ps, +8.5 ps | +22.1 ps, +9.7 ps |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | in the SDC of both modes; sdc check passes | the same | the same; every time but the port budgets follows `set period` |
| port budgets | 400 ps west, 356 ps north, 578 ps east | met; port registers within 7.3 ps of the mean arrival | met; within 5.9 ps | met; within 6.2 ps |
| clock tree | built, sharp edges; revision within 10 ps of release 1.1's mean arrival | mean arrival 215.8 / 145.8 ps at SS / FF, skew 17.2 ps, slew 26.9 ps at TT | 223.3 / 151.7 ps, 18.2 ps, 30.9 ps; routed SRAM leads 37.8 to 59.0 ps | 214.8 / 144.9 ps (own bar: FF 137.7 to 149.7 ps), 19.2 ps, 27.2 ps; routed SRAM leads 41.6 to 61.2 ps |
| power | revision: at most 58.0 mW on the workload at TT (64.5 mW at 800 ps) | 72.4 mW | 55.0 mW | 61.7 mW |
| throughput, latency | 1 pixel a cycle, at most 22 cycles | 1.0000 and 18 cycles (bench); frames of 64k + 1 to 64k + 9 pixels slower (E6) | 1.0000 and 18 cycles, at every width | the same |
| SRAMs in scan shift | no read or write | `ce_in`, `we_in` low in all 2,314 shift cycles; bench `scan` | low in all 2,366 shift cycles | low in all 2,364 shift cycles |
| enable slack by group | recorded | flops 169.5, gates 214.6, SRAM enables 279.6, `pix_in_ready` 151.8 ps | 160.5, 243.0, 379.0, 157.6 ps | 153.0, 188.8, 253.8, 136.3 ps |
| outline | 230.256 x 153.360 um die | 55.4% utilization | the same die, 56.3% (ceiling 60%) | the same die, 56.2% |
| size | about 50,000 cells | 28,863 synthesized, 33,913 placed | 29,855, 36,390 | 30,236, 36,097 |
| SLVT share | at most 25% of cells | 9.5% | 9.2% | 19.5% |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | the same | the same |
| static IR drop | at most 3% per rail | 2.30%, SRAMs at 3 mW | 1.03%, SRAMs at 3 mW (own target 2.25%) | 0.94%, SRAMs at 3.34 mW |
| DRC, LVS | clean | pass (ASAP7: metal traced to cell pins) | pass | pass |
| scan | full scan, 8 chains at 100 MHz | 8 chains, shift simulated on the routed netlist | the same | the same |
| bench, mutants, coverage | pass | 11 runs; 30/30 and 20/20 mutants; 99.8% lines, 99.6% branches | 12 runs and 3 of the [admission bench](runs/admission_bench.rst); every mutant killed; 99.8% lines, 99.7% branches | the same at 800 ps |
| spare cells | 1 to 2% of cell area | 816 in 48 groups, by ECO | 884 in 52 groups, 1.6% of cell area | the same |
| hand-off views | LEF, Liberty at SS and FF | models within 0.42 ps of the block | within 0.94 ps; LEF equal to 1.1's; 159 figures moved from 1.4, each explained | within 0.58 ps; LEF equal to 1.2's; 154 figures moved from 1.6, each explained; `pix_out_ready`'s FF hold 3.71 ps under the H2 bar |

Paths and power through the SRAMs are estimates, because their view is
typical only. The [integration notes](doc/integration.rst) give the views,
pins, clock insertion and power for the chip top.

## Building and testing

The test command is:

    make ci

It runs the lock comparison and the bench of release 1.1 from the sources
of its release commit (`make release-1.1` takes them from git), then checks
this checkout's RTL: the model's unit tests, Verilator's lint of the RTL
(waivers and their reasons in `rtl/lint.vlt`) and its check on a planted
fault, the bench with coverage and mutants, the four-state runs of the
bench, the admission bench in four states and on its planted fault, and the
errata on the RTL of releases 1.1 to 1.6 (`errata-1.1`, `errata-1.2`,
`errata-1.3`, `errata-1.5`, `errata-1.6`), where the cases of E1 and E2
(releases 1.1 to 1.3) and of E5 and E6 (all) must fail. It takes release
1.8 through synthesis, floorplan and placement, with equivalence of the
placed netlist with the RTL, the early sign-off, the floorplan check and
the scan shift simulation. For release 1.7 it checks that
`constraints/1g25_lp` is what `make grade-lp-constraints` writes, runs the
bench and the admission bench at 800 ps and does the same through
placement, with the floorplan and scan checks' fault tests, and the port
comparison's fault test. It passed all 30 steps in 7 minutes 52 seconds
from a clean clone of commit a08a832 with an empty HOME.

CI leaves to `make signoff` the layouts: the builds of releases 1.1 and
1.2, the tree, routing and final stage of releases 1.8 and 1.7 (at 800 ps
with the hold trim of `pix_out_ready`, `flow/hold_trim.tcl`), the views and
whole sign-offs, and the own checks of each new layout.

`make signoff` runs them in that order. Release 1.1 is built from its
release commit's sources in `build/release_1_1/src`, with that commit's own
Makefile, and gets the whole sign-off of `signoff/bodrog_tmo.toml`, the
boundary timing of its Liberty models and that check on bad models, and its
own checks. The errata steps follow. Release 1.8 is laid out in `build/lp`
by `make final` (stages `synth` to `route` before it), and release 1.7 in
`build/1g25_lp` with the constraints of `constraints/1g25_lp` (`make
grade-lp-TARGET` runs any target with the level's settings). Each gets the
whole sign-off of its configuration (`signoff/bodrog_tmo_lp.toml`,
`signoff/bodrog_tmo_1g25_lp.toml`), whose frozen check compares pins, pin
order and outline with release 1.1's and release 1.2's final DEF, and its
own checks: the IR target of 2.25% and its fault test, the boundary timing
and its fault test, the comparison of its models with those of the release
it replaces (release 1.4's and 1.6's, as committed at release 1.6's release
commit efaf443; `make compare-ports` with `views/changes_from_1_4.tsv`, and
at 800 ps with `views/changes_from_1_6.tsv` and the bar on
`pix_out_ready`'s hold at FF) and its fault test, the LEF against release
1.1's or 1.2's, floorplan, the routed clock and its fault test, the enable
slack record, the four-state bench, the admission bench, the scan shift of
the routed netlist and its fault test, and the cases and gap cases with the
gap cases' fault test. The final stage keeps a layout whose routed clock
misses its bounds, and `make own-clock-tree` then fails on it. `make views`
and `make grade-lp-views` write the views, and `make release-views` and
`make grade-lp-release-views` copy their LEF and Liberty files to `views/`.
`make timing-classes` runs sign-off's timing alone on the final layout and
tables the worst path of each class beside the flow's, and `make
power-by-unit` tables the last sign-off's power by unit and by kind
(`runs/power_budget_1g25_lp.tsv` is release 1.6's budget); `make
test-power-by-unit` feeds it a faulty budget and faulty runs.

Releases 1.4, 1.5 and 1.6 are built from the sources of release 1.6's
release commit with its own Makefile (`make release-1.6-eco`,
`release-1.6-grade-eco`, `release-1.6-grade-lp-final`); that was not run
in this checkout.

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Verilator, OpenROAD and Python 3
do the rest. `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` is the compile order |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/admission/` | the admission bench, which checks `pix_in_ready` against the enable in every cycle |
| `tests/faults/` | planted faults that the benches must catch |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, power grid, placement, scan, spare cell and clock tree scripts and settings of the revision |
| `scripts/` | the floorplan, clock tree, scan and boundary timing checks, record scripts (power by unit, path classes), and the GDS stream |
| `views/` | release 1.1's LEF and Liberty files and the model tables that moved from release 1.0 with their causes, release 1.8's (`*_lp*`, `make release-views`) and release 1.7's (`*_1g25_lp*`, `make grade-lp-release-views`) with the port figures that moved from releases 1.4 and 1.6 |
| `eco/` | release 1.5's RTL fix as a patch of release 1.2's sources, for its errata |
| `designs/` | the design files of release 1.1 (its release commit's sources), release 1.8 and release 1.7 |
| `signoff/` | the sign-off configurations of the three levels and the specification's locked limits of all four |
| `doc/` | specification, interface and design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool, and their versions |

## Documents

- [Specification](doc/plan.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)

## Open items

Release 1.7 ([record](runs/signoff_13.rst)):

- Its setup at SS is +3.4 ps, on `pix_out_ready`'s paths, and the port's
  hold requirement at FF stands 3.71 ps under release 1.6's on the rising
  edge. Some of the port's endpoints have only about 15 ps between setup at
  SS and hold at FF; the fanout behind the port was left to setup repair,
  and no tree was built to bring its two arms together
  ([port window record](runs/port_window_1_7.rst)).
- `pix_out_ready`'s setup requirement at SS is up to 9.87 ps later than
  release 1.6's, and the clock's minimum insertion in the models 13.2 ps
  (FF) to 17.1 ps (SS) earlier; a top closed with release 1.6 checks them
  with the other moved figures.
- Its SLVT share rose to 19.5% (the first layout of this RTL: 12.6%); the
  cells that took it were not traced.
- The SRAM gates' setback of 75 um is one point of a response that was not
  monotonic over the runs. Of the thirteen runs recorded, the port window
  check (10 ps) stopped four at the tree stage (10.0 to 10.2 ps) and failed
  two routed (10.1 and 10.5 ps); this layout's port registers stand within
  9.5 ps of the mean on its own routed check.

Releases 1.8 and 1.7:

- Hold buffers are 1,796 and 1,290 cells (release 1.6: 1,146); the cause
  was not traced.
- At 889 ps the SRAM gates on the root stand 55 um back from their SRAMs, a
  figure taken from one tree's response (6 ps of mean a 15 um). The tree
  builder's placement of its first buffer was not traced further.
- With the five-entry column queue, a header without `pix_in_eof` followed
  by a pixel at a line start without a credit (E4) leaves 2 wrong pixels in
  a frame whose grid is in; the interface gives that outcome.
- The release run of `make signoff SIGNOFF_FLAGS=--release` from a clean
  clone was not made for these layouts.
- The admission bench runs with the local unit, tone and gamut off, so
  `pix_in_ready` is not compared while the row check holds the input.
  Sign-off runs it only inside its coverage and mutants checks, which do
  not count it at a release, and its fault row is judged by the bench's own
  four-state runs ([record](runs/admission_bench.rst)).

Every release:

- Capture cycles can still read and write the SRAMs, since the block has no
  test-mode pin; firmware reloads the tables after scan test.
- Sign-off's equivalence checks hold `scan_en` at 0 and cannot see the SRAM
  enable gates. The shift simulation of the routed netlist and the bench's
  `scan` run check them; the bench cannot see a read in shift or a lone
  write enable, and does not exercise the grid buffer's gate.
- Sign-off's DRC runs on a sample of windows, LVS traces metal to the cell
  pins only, and SRAM timing and power rest on a typical-only view.
- About 476 of 26,599 compare points of the rtl check (release 1.8) rest
  on random runs rather than a proof.
- Back-to-back active frames have about 13 cycles of `pix_in_ready` low
  between them, and the grid link takes at most one word every two cycles;
  both are within the specification.

The open items of releases 1.4 to 1.6 stand in the README of release 1.6's
release commit efaf443.

Release 1.1, unchanged from its release:

- It has faults E1, E2, E5 and E6 of the design review (errata above).
- The latest register clock at SS is 262 ps by the own check, against an
  aim of 250 ps ([record](runs/signoff_5.rst)); setup is limited by the
  `pix_out_ready` port paths (+32.8 ps).
- Eight tables of its timing models moved by 1 to 2.2 ps from release 1.0
  (`views/changes_from_1_0.tsv`).
- The boundary timing check of release 1.1 runs from this checkout, with
  the scripts of its sources, because the check finds sign-off's report by
  the path that sign-off read.
