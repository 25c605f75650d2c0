# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz, or at 1.25 GHz in its
faster grade, through a fixed-latency
pipeline of four units: a 64-bin histogram of each frame, a double-buffered
tone curve, a local offset interpolated trilinearly from a streamed grid,
and a 17x17x17 gamut LUT with tetrahedral interpolation. It is one flat hard
macro on ASAP7 with nine fakeram_256x128 SRAMs.

## Release 1.2

Release 1.2 is the block in two speed grades with the same pins, outline,
SRAMs, function and pixel latency, so that either drops into the same place
of the chip floorplan:

- **Release 1.1, 1.125 GHz (889 ps)**, unchanged. It is built and signed off
  from the sources of its release commit d1a6d90 (`make release-1.1`), with
  its own design file, netlist and build folder, so no change of this
  checkout reaches it. Its whole sign-off after that change passed with
  every recorded figure equal ([record](runs/signoff_7.rst)).
- **The 1.25 GHz grade (800 ps)**, a layout of its own built from synthesis
  up. The output queue now takes `pix_out_ready` as the last 2:1 select into
  each of its registers, the pins are placed from release 1.1's abstract,
  and the spare cells are placed with the design. Its sign-off passed with
  the frozen check of pins, pin order and outline against release 1.1
  ([record](runs/signoff_8.rst)); the LEF is byte-identical to 1.1's, and the
  grade's Liberty models stand beside 1.1's as `views/bodrog_tmo_1g25_*.lib`.

The release commit is fa55cf5. From a clean clone of it with an empty build
folder and HOME, `make signoff SIGNOFF_FLAGS=--release` rebuilt releases 1.0
and 1.1 and the grade and gave SIGNOFF PASS on both, 32 checks each with the
record, and all 19 own steps passed, in 68 minutes
([record](runs/release_1_2.rst)). Every recorded figure of both came out
equal to the records named below, and the grade's layout byte for byte.
Later commits add only records and documents.

The grade was planned from a study of the 1.1 RTL at 800 ps through routing
([record](runs/study_1g25.rst)), which found only the `pix_out_ready` hold
window short. The specification's section on the grade derives that window,
and the [design review](doc/design_review.rst) has its findings G1 to G5 and
S1.

![Routed layout of the 1.25 GHz grade, cells coloured by unit](runs/layout_1g25.png)

## Targets and results

Figures are sign-off's, from [signoff_7](runs/signoff_7.rst) for release 1.1
(equal to its release record) and [signoff_8](runs/signoff_8.rst) for the
grade, unless another run is named.

| target | specification | release 1.1, 889 ps | grade, 800 ps |
|---|---|---|---|
| clock | the period at SS, 0.63 V, 100 C | setup +32.8 ps (func, SS), shift +832 ps | setup +24.5 ps (func, SS), shift +748 ps |
| hold | met at SS and FF | +29.1 ps at SS, +9.3 ps at FF, both modes | +25.5 ps at SS, +5.9 ps at FF, both modes |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | in the SDC of both modes; sdc check passes | the same; every time but the port budgets follows `set period 800` |
| port budgets | 400 ps west, 356 ps north, 578 ps east | met; port registers within 7.3 ps of the mean arrival | met; within 18.0 ps |
| clock tree | built, sharp edges | mean arrival 216 ps at SS, skew 17.2 ps, slew 26.9 ps at TT | 218 ps, 27.5 ps, 27.6 ps |
| throughput, latency | 1 pixel a cycle, at most 22 cycles | 1.0000 and 18 cycles (bench) | the same |
| SRAMs in scan shift | no read or write | `ce_in`, `we_in` low in all 2,314 shift cycles; bench `scan` | low in all 2,316 shift cycles |
| enable slack by group | recorded | flops 169.5, gates 214.6, SRAM enables 279.6, `pix_in_ready` 151.8 ps | 174.9, 219.0, 320.6, 76.3 ps |
| outline | 230.256 x 153.360 um die | 55.4% utilization | the same die, 55.7% (ceiling 60%) |
| size | about 50,000 cells | 28,863 synthesized, 33,913 placed | 29,554 synthesized, 34,751 placed |
| SLVT share | at most 25% of cells | 9.5% | 9.8% |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | the same |
| static IR drop | at most 3% per rail | 2.30%, SRAMs at 3 mW | 2.25%, SRAMs at 3.34 mW |
| power | on the workload | 72.4 mW at TT | 80.7 mW at TT |
| DRC, LVS | clean | pass (ASAP7: metal traced to cell pins) | pass |
| scan | full scan, 8 chains at 100 MHz | 8 chains, shift simulated on the routed netlist | the same |
| bench, mutants, coverage | pass | 11 runs; 30/30 and 20/20 mutants; 99.8% lines, 99.6% branches | the same figures on the grade's RTL |
| spare cells | 1 to 2% of cell area | 816 in 48 groups, by ECO | 884 in 52 groups, 4 at the enable copies |
| hand-off views | LEF, Liberty at SS and FF | models within 0.42 ps of the block | models within 0.73 ps of the block; LEF equal to 1.1's |

Paths and power through the SRAMs are estimates, because their view is
typical only. The [integration notes](doc/integration.rst) give the views,
pins, clock insertion and power for the chip top.

## Building and testing

The test command is:

    make ci

It checks both grades through placement and the early sign-off. For release
1.1 it takes the sources of its release commit from git (`make
release-1.1`), runs the bench through the sign-off tool, and places that
RTL and runs the early sign-off on it. For the
1.25 GHz grade it runs the lock comparison, the model's unit tests,
Verilator's lint of the RTL (waivers and their reasons in `rtl/lint.vlt`)
and its check on a planted fault, the bench with coverage and mutants, the
four-state runs of the bench, synthesis, floorplan and placement,
equivalence of the placed netlist with the RTL, the early sign-off of the
constraints, the floorplan check and the scan shift simulation, each with
its failing inputs. It passed all 15 steps in 13 minutes from a clean clone
of commit cfc284e with an empty HOME, on 15 cores that were also running the
release run.

`make signoff` signs off both grades. For release 1.1 it builds release 1.0
and the ECO of 1.1 from the release commit's sources in
`build/release_1_1/src`, with that commit's own Makefile, runs the whole
sign-off of `signoff/bodrog_tmo.toml` and the own checks of that release.
For the 1.25 GHz grade it builds the layout from synthesis up in
`build/1g25` (or the folder that `BUILD` names), with its hand-off views,
runs the whole sign-off of `signoff/bodrog_tmo_1g25.toml`, which also
compares the committed views with the rebuilt ones and the pins and outline
with release 1.1's final layout, and then the own checks: the boundary
timing of the Liberty models and its check on bad models, floorplan, clock
tree, the enable slack record, the four-state bench and the scan shift on
the routed netlist. `make release-views` copies the grade's new LEF and
Liberty files to `views/` under names with `_1g25`. `make timing-classes`
runs sign-off's timing alone on the grade's final layout and tables the
worst path of each class beside the flow's.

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
| `flow/` | floorplan, power grid, placement, scan, spare cell and clock tree scripts and settings of the grade |
| `scripts/` | the floorplan, clock tree, scan and boundary timing checks, record scripts, and the GDS stream |
| `views/` | release 1.1's LEF and Liberty files and the model tables that moved from release 1.0 with their causes, and the grade's files (`*_1g25*`), written by `make release-views` |
| `designs/` | the design files of release 1.1 (its release commit's sources) and of the grade |
| `signoff/` | the sign-off configurations and the specification's locked limits of both grades |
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

The 1.25 GHz grade:

- All 83 `pix_out_ready` paths pass through one hold buffer at the port,
  and one branch of the ready tree has a second. The specification's aim of
  no hold buffer on that path is not met: the queue's registers at the east
  edge are clocked later than the reference register at FF (design review
  S1), so the balanced tree alone missed hold by about 10 ps. Hold there is
  +5.9 ps at FF, setup +24.5 ps at SS.
- Registers on port paths lie within 18.0 ps of the mean arrival (release
  1.1: 7.3 ps), and the skew at the registers is 27.5 ps (17.2 ps).
- The flow reads the output ports up to 22 ps more pessimistically than
  sign-off (`pix_out_*` setup +56.1 against +77.8 ps); every other class
  agrees within 1 ps.
- The static drop (2.25%) sits again in the LUT channel of banks 4 and 5.
- The reset synchronizer has no spare group of its own: its first stage,
  beside the `rst_n` pin, is 28 um from the nearest spare cell (its second
  stage 5.8 um).

Both grades:

- Capture cycles can still read and write the SRAMs, since the block has no
  test-mode pin; firmware reloads the tables after scan test.
- Sign-off's equivalence checks hold `scan_en` at 0 and cannot see the SRAM
  enable gates. The shift simulation of the routed netlist and the bench's
  `scan` run check them; the bench cannot see a read in shift or a lone
  write enable, and does not exercise the grid buffer's gate.
- Sign-off's DRC runs on a sample of windows (77 of 384 on the grade), LVS
  traces metal to the cell pins only, and SRAM timing and power rest on a
  typical-only view.
- About 470 of 8,229 registers' next states are checked against the RTL by
  random runs rather than proved (473 on the grade).
- Back-to-back active frames have about 13 cycles of `pix_in_ready` low
  between them, and the grid link takes at most one word every two cycles;
  both are within the specification.

Release 1.1, unchanged from its release:

- The latest register clock at SS is 262 ps by the own check, against an
  aim of 250 ps ([record](runs/signoff_5.rst)); setup is limited by the
  `pix_out_ready` port paths (+32.8 ps).
- Eight tables of its timing models moved by 1 to 2.2 ps from release 1.0
  (`views/changes_from_1_0.tsv`).
- Its boundary timing checks run from this checkout, with the scripts of
  its sources, because the check finds sign-off's report by the path that
  sign-off read.
