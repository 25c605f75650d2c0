# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz, or at 1.25 GHz in its
faster grade, through a fixed-latency pipeline of four units: a 64-bin
histogram of each frame, a double-buffered tone curve, a local offset
interpolated trilinearly from a streamed grid, and a 17x17x17 gamut LUT with
tetrahedral interpolation. It is one flat hard macro on ASAP7 with nine
fakeram_256x128 SRAMs.

## Release 1.3

Release 1.3 is the block in three versions with the same pins, outline,
SRAMs, function and pixel latency, so that each drops into the same place
of the chip floorplan:

- **Release 1.1, 1.125 GHz (889 ps)**, unchanged, built and signed off from
  the sources of its release commit d1a6d90 (`make release-1.1`).
- **The 1.25 GHz grade of release 1.2 (800 ps)**, unchanged, now built and
  signed off from the sources of its release commit fa55cf5 (`make
  release-1.2`) in the same way. Its whole sign-off after that change passed
  with its frozen check and every recorded figure equal
  ([record](runs/signoff_9.rst)).
- **The low-power revision of the 1.125 GHz block (889 ps)**, built from
  this checkout from synthesis up. Each SRAM is clocked through a clock gate
  of its own, enabled by the term that drives its `ce_in`, and the gamut
  unit reads only the four LUT banks that hold the vertices of a pixel's
  tetrahedron. Its power on the bench's workload is 54.7 mW at TT
  against release 1.1's 72.4 mW, under the specification's 58.0 mW
  ([record](runs/signoff_10.rst), [power study](runs/power_study.rst)).
  Its views stand beside the others as `views/bodrog_tmo_lp*`; the LEF is
  byte-identical to release 1.1's.

The release commit is 6b6ad93. From a clean clone of it with an empty build
folder and HOME, `make signoff SIGNOFF_FLAGS=--release` rebuilt releases
1.0 and 1.1, the grade and the revision and gave SIGNOFF PASS on all three,
31 checks each with the record, and all 27 own steps passed, in 92 minutes
([record](runs/release_1_3.rst)). Every recorded figure came out equal to
the records named below, and each layout byte for byte. Later commits add
only records and documents. What stays open is listed under Open items.

![Routed layout of the low-power revision, cells coloured by unit](runs/layout_lp.png)

## Targets and results

Figures are sign-off's, from [signoff_7](runs/signoff_7.rst) for release 1.1
(equal to its release record), [signoff_8](runs/signoff_8.rst) for the grade
and [signoff_10](runs/signoff_10.rst) for the revision, unless another run
is named.

| target | specification | release 1.1, 889 ps | grade, 800 ps | revision, 889 ps |
|---|---|---|---|---|
| clock | the period at SS, 0.63 V, 100 C | setup +32.8 ps (func, SS), shift +832 ps | setup +24.5 ps, shift +748 ps | setup +37.0 ps, shift +812 ps |
| hold | met at SS and FF | +29.1 ps at SS, +9.3 ps at FF, both modes | +25.5 ps, +5.9 ps | +25.6 ps, +9.3 ps |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | in the SDC of both modes; sdc check passes | the same; every time but the port budgets follows `set period` | the same |
| port budgets | 400 ps west, 356 ps north, 578 ps east | met; port registers within 7.3 ps of the mean arrival | met; within 18.0 ps | met; within 10.9 ps |
| clock tree | built, sharp edges; revision within 10 ps of release 1.1's mean arrival | mean arrival 215.8 / 145.8 ps at SS / FF, skew 17.2 ps, slew 26.9 ps at TT | 218.3 / 147.7 ps, 27.5 ps, 27.6 ps | 223.6 / 151.2 ps, 21.4 ps, 25.8 ps |
| power | revision: at most 58.0 mW on the workload at TT | 72.4 mW | 80.7 mW (at 800 ps) | 54.7 mW |
| throughput, latency | 1 pixel a cycle, at most 22 cycles | 1.0000 and 18 cycles (bench) | the same | the same |
| SRAMs in scan shift | no read or write | `ce_in`, `we_in` low in all 2,314 shift cycles; bench `scan` | low in all 2,316 shift cycles | low in all 2,318 shift cycles |
| enable slack by group | recorded | flops 169.5, gates 214.6, SRAM enables 279.6, `pix_in_ready` 151.8 ps | 174.9, 219.0, 320.6, 76.3 ps | 166.3, 196.3, 425.8, 175.1 ps; SRAM gates 299.9 ps |
| outline | 230.256 x 153.360 um die | 55.4% utilization | the same die, 55.7% (ceiling 60%) | the same die, 55.8% (ceiling 60%) |
| size | about 50,000 cells | 28,863 synthesized, 33,913 placed | 29,554, 34,751 | 29,186, 34,684 |
| SLVT share | at most 25% of cells | 9.5% | 9.8% | 10.9% |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | the same | the same |
| static IR drop | at most 3% per rail | 2.30%, SRAMs at 3 mW | 2.25%, SRAMs at 3.34 mW | 1.94%, SRAMs at 3 mW |
| DRC, LVS | clean | pass (ASAP7: metal traced to cell pins) | pass | pass |
| scan | full scan, 8 chains at 100 MHz | 8 chains, shift simulated on the routed netlist | the same | the same |
| bench, mutants, coverage | pass | 11 runs; 30/30 and 20/20 mutants; 99.8% lines, 99.6% branches | the same on the grade's RTL | the same on the revision's RTL (99.8% lines, 99.7% branches, 30/30 and 20/20 mutants) |
| spare cells | 1 to 2% of cell area | 816 in 48 groups, by ECO | 884 in 52 groups | 884 in 52 groups, 1.72%, 2 at the reset synchronizer |
| hand-off views | LEF, Liberty at SS and FF | models within 0.42 ps of the block | within 0.73 ps; LEF equal to 1.1's | within 0.72 ps; LEF equal to 1.1's |

Paths and power through the SRAMs are estimates, because their view is
typical only. The [integration notes](doc/integration.rst) give the views,
pins, clock insertion and power for the chip top.

## Building and testing

The test command is:

    make ci

It runs the lock comparison and the benches of releases 1.1 and 1.2 from
the sources of their release commits (`make release-1.1`, `make
release-1.2` take them from git), then checks the low-power revision through
placement and the early sign-off: the model's unit tests, Verilator's lint
of the RTL (waivers and their reasons in `rtl/lint.vlt`) and its check on a
planted fault, the bench with coverage and mutants, the four-state runs of
the bench, synthesis, floorplan and placement, equivalence of the placed
netlist with the RTL, the early sign-off of the constraints, the floorplan
check and the scan shift simulation, each with its failing inputs. It passed
all 15 steps in 10 minutes 34 seconds from a clean clone of commit 091a45e
with an empty HOME.

`make signoff` signs off all three. Releases 1.1 and 1.2 are built from
their release commits' sources in `build/release_1_1/src` and
`build/release_1_2/src`, with those commits' own Makefiles, and each gets
the whole sign-off of its configuration (`signoff/bodrog_tmo.toml`,
`signoff/bodrog_tmo_1g25.toml`), the boundary timing of its Liberty models
and that check on bad models, and its own checks. The revision is built from
synthesis up in `build/lp` (or the folder that `BUILD` names), with its
hand-off views, and gets the whole sign-off of `signoff/bodrog_tmo_lp.toml`,
which also compares the committed views with the rebuilt ones and the pins
and outline with release 1.1's final layout, and then the own checks: the
boundary timing and its check on bad models, floorplan, clock tree, the
enable slack record, the four-state bench and the scan shift on the routed
netlist. For a layout whose tree was not rebuilt, `make routed-clock
ROUTED_CLOCK_FINAL=FOLDER` times the clock of the final database on its
SPEF and checks it, with the mean arrival held to release 1.1's
([record](runs/routed_clock.rst)). `make release-views` copies the
revision's LEF and Liberty files to `views/` under names with `_lp`. `make timing-classes` runs sign-off's
timing alone on the final layout and tables the worst path of each class
beside the flow's, and `make power-by-unit` tables the last sign-off's power
by unit and by kind.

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
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan, power grid, placement, scan, spare cell and clock tree scripts and settings of the revision |
| `scripts/` | the floorplan, clock tree, scan and boundary timing checks, record scripts (power by unit, path classes), and the GDS stream |
| `views/` | release 1.1's LEF and Liberty files and the model tables that moved from release 1.0 with their causes, the grade's files (`*_1g25*`) and the revision's (`*_lp*`), written by `make release-views` |
| `designs/` | the design files of releases 1.1 and 1.2 (their release commits' sources) and of the revision |
| `signoff/` | the sign-off configurations and the specification's locked limits of all three |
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

The low-power revision:

- The skew at the registers is 21.4 ps and the port registers lie within
  10.9 ps of the mean arrival, against release 1.1's 17.2 and 7.3 ps (the
  own check allows 60 and 44 ps). The first layout with the same tree gave
  17.9 and 7.7 ps; the cause of the difference was not traced.
- The SRAM clock leads (36.4 to 50.9 ps) are checked at the clock tree
  stage on estimated wires, not on the routed layout.
- The estimate reads the edge at the gates of banks 6 and 7 and the grid
  buffer, at the end of the root's long wires, at 200 to 234 ps at SS;
  sign-off's slew check on the routed wires passes.
- The LUT banks' read-hold registers (288 flops, clocked every cycle) are
  kept as the specification describes them, although a gated macro keeps
  its output through a stall. Each bank's S12 clock gate has the same
  enable as its SRAM's gate and is not shared.
- Sign-off does not count the SRAM view's power on its address and data
  buses; the power study put it at about 2.3 mW, which would leave the
  revision at about 57 mW, under the 58.0 mW goal.
- The static drop (1.94%) sits again in the LUT channel of banks 4 and 5.

All three:

- Capture cycles can still read and write the SRAMs, since the block has no
  test-mode pin; firmware reloads the tables after scan test.
- Sign-off's equivalence checks hold `scan_en` at 0 and cannot see the SRAM
  enable gates. The shift simulation of the routed netlist and the bench's
  `scan` run check them; the bench cannot see a read in shift or a lone
  write enable, and does not exercise the grid buffer's gate.
- Sign-off's DRC runs on a sample of windows, LVS traces metal to the cell
  pins only, and SRAM timing and power rest on a typical-only view.
- About 470 of 8,229 registers' next states are checked against the RTL by
  random runs rather than proved (474 on the grade and on the revision).
- Back-to-back active frames have about 13 cycles of `pix_in_ready` low
  between them, and the grid link takes at most one word every two cycles;
  both are within the specification.

The 1.25 GHz grade, unchanged from release 1.2:

- All 83 `pix_out_ready` paths pass through one hold buffer at the port,
  and one branch has a second; the aim of no hold buffer on that path is
  not met (design review S1). Hold is +5.9 ps at FF, setup +24.5 ps at SS.
- Its port registers lie within 18.0 ps of the mean arrival: the reset
  synchronizer's first stage, which its own check did not count
  ([record](runs/clock_tree_lp.rst)). Its skew is 27.5 ps.
- Its flow read the output ports up to 22 ps more pessimistically than
  sign-off, and its reset synchronizer has no spare group (28 um to the
  nearest spare cell). Both are fixed in this checkout's flow, not in the
  grade's sources.

Release 1.1, unchanged from its release:

- The latest register clock at SS is 262 ps by the own check, against an
  aim of 250 ps ([record](runs/signoff_5.rst)); setup is limited by the
  `pix_out_ready` port paths (+32.8 ps).
- Eight tables of its timing models moved by 1 to 2.2 ps from release 1.0
  (`views/changes_from_1_0.tsv`).
- The boundary timing checks of releases 1.1 and 1.2 run from this
  checkout, with the scripts of their sources, because the check finds
  sign-off's report by the path that sign-off read.
