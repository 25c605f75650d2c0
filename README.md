# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz through a fixed-latency
pipeline of four units: a 64-bin histogram of each frame, a double-buffered
tone curve, a local offset interpolated trilinearly from a streamed grid,
and a 17x17x17 gamut LUT with tetrahedral interpolation. It is one flat hard
macro on ASAP7 with nine fakeram_256x128 SRAMs.

## Release 1.1

Release 1.1 is a functional ECO on the routed layout of release 1.0
(layout of commit 85595a0, release commit 38278dc), which chip integration
already holds. Its pins, outline, the place of every 1.0 cell and its clock
tree are unchanged, so the chip top keeps its floorplan and clock
balancing. What changed:

- Every SRAM's chip enable and write enable are held off while `scan_en` is
  high, so scan shift no longer reads or writes the nine macros (27 gates
  added by ECO; the specification's Scan section). A capture cycle is still
  a functional cycle, since the block has no test-mode pin.
- 48 groups of spare cells (816 cells, 1.5% of the cell area) stand in the
  free sites of every unit, for metal-only fixes ([map](runs/spare_cells.png)).
- The tone unit's group decode no longer indexes past the end of its vector;
  synthesis gives the same netlist for it.

The release commit is d1a6d90. Its layout is built by the flow of commit
d566958 and was signed off from commit 8ad254d: the whole sign-off gave
SIGNOFF PASS with 31 checks, the frozen check against release 1.0 among
them, and recorded `runs/signoff.csv` ([record](runs/signoff_6.rst)). From
a clean clone of d1a6d90 with an empty build folder and HOME, `make signoff
SIGNOFF_FLAGS=--release` rebuilt releases 1.0 and 1.1 and gave SIGNOFF PASS
with 32 checks and the same figures, and all 11 steps with the own checks
passed ([record](runs/release_1_1.rst)). The ECO, the figures against 1.0 and the
scan shift activity of both are in [runs/eco_1_1.rst](runs/eco_1_1.rst).
The LEF is byte-identical to 1.0's; the Liberty models moved by less than
1 ps but for eight tables, listed with their causes in
`views/changes_from_1_0.tsv` (at most 2.17 ps). The
[integration notes](doc/integration.rst) say which views the chip top takes
again.

`make base` builds release 1.0 by itself: it takes the sources of commit
38278dc from git into `build/base/src` and runs that commit's own Makefile,
which gives the released DEF and netlist byte for byte. The final stage of
this checkout (`IMPLEMENTATION = eco`, the default) starts from that
database, so `make signoff` rebuilds release 1.0 and then 1.1 from
committed files. `IMPLEMENTATION=full` finishes a layout built anew from
the current RTL instead.

![Routed layout of release 1.1, cells coloured by unit](runs/layout.png)

## Targets and results

Figures are from the sign-off of release 1.1 at commit 8ad254d
([record](runs/signoff_6.rst)) unless another run is named.

| target | specification | measured |
|---|---|---|
| clock | 889 ps at SS, 0.63 V, 100 C | setup slack +32.8 ps (func, SS), shift mode +832 ps |
| hold | met at SS and FF | +29.1 ps at SS, +9.3 ps at FF, in both modes |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | in the SDC of both modes; sign-off's sdc check passes |
| port budgets | 400 ps west, 356 ps north, 578 ps east | met; registers on port paths within 7.3 ps of the mean arrival |
| clock tree | built, sharp edges | mean arrival 216 ps at SS, skew 17.2 ps, slew 26.9 ps at TT |
| throughput | 1 pixel a cycle | 1.0000 (bench `workload`) |
| latency | at most 22 cycles, fixed | 18 in every run that measures it |
| stall test | two 128x64 frames, 30% backpressure, bit-exact | pass, seeds 1 and 2 (bench `stalls`); stalls after every grid prefetch read (bench `prefetch`) |
| SRAMs in scan shift | no read or write | `ce_in` and `we_in` low on all nine macros in all 2,314 shift cycles of the routed netlist; bench `scan` |
| enable slack by group | recorded | pipeline flops 169.5, clock gates 214.6, SRAM enables 279.6, `pix_in_ready` 151.8 ps |
| outline | 3:2 at 54% with the SRAMs | 1.501:1, 55.4% on the final layout |
| size | about 50,000 cells | 28,863 synthesized at KNOTS = 129 ([size setting](runs/knots.rst)), 33,913 placed (release 1.0: 28,734 and 33,070) |
| SLVT share | at most 25% of cells | 9.5% |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 only |
| static IR drop | at most 3% per rail, SRAMs at 3 mW | 2.30% (16.1 mV), fed at the M9 pins |
| power | on the workload | 72.4 mW at TT, 55.5 mW of it the SRAMs (estimated) |
| DRC, LVS | clean | pass (ASAP7: metal traced to cell pins, no device deck) |
| scan | full scan, 8 chains at 100 MHz | 8 chains of 1,028 and 1,029 flops, shift simulated on the routed netlist |
| bench, mutants, coverage | pass | 11 runs; 30 of 30 and 20 of 20 mutants; 99.8% of lines, 99.6% of branches |
| hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | built by `make views`; the models' port timing within 0.42 ps of the block's; LEF equal to 1.0's, models within 1 ps but eight listed tables |

Paths and power through the SRAMs are estimates, because their view is
typical only. The [integration notes](doc/integration.rst) give the views,
pins, clock insertion and power for the chip top.

## Building and testing

The test command is:

    make ci

It runs the lock comparison, the model's unit tests, Verilator's lint of the
RTL (waivers and their reasons in `rtl/lint.vlt`) and its check on a planted
fault, the bench with
coverage and mutants through the sign-off tool, the four-state runs of the
bench, synthesis, floorplan and placement, equivalence of the placed netlist
with the RTL, the early sign-off of the constraints on the placed design,
the floorplan check and the scan shift simulation, each with its failing
inputs. It took six minutes on 15 cores from a clean clone.

`make signoff` builds release 1.0 from its commit (`make base`), the ECO of
release 1.1 on it to the GDS, and the hand-off views (under
`build/flow/views/`), runs the whole sign-off, which also compares the
committed views in `views/` with the rebuilt ones and the final layout with
release 1.0's, and then the project's own checks: the boundary timing of
the Liberty models and its check on bad models, the views against release
1.0's and that comparison's check on bad models, floorplan and scan targets,
clock tree, the enable slack record, the four-state bench, the scan shift
on the routed netlist with every SRAM's enables sampled, and the same
simulation failing on release 1.0's netlist. It took 27 minutes on 15
cores from a clean clone.
`make release-views` copies a new layout's LEF and Liberty files to
`views/`.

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
| `flow/` | floorplan, power grid, placement, scan and ECO scripts and settings |
| `scripts/` | the floorplan, clock tree, scan and boundary timing checks, record scripts, and the GDS stream |
| `views/` | the release's LEF and Liberty files, written by `make release-views`, and the model tables that moved from release 1.0 with their causes |
| `signoff/` | the sign-off configuration and the specification's locked limits |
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

- Setup is limited by the `pix_out_ready` port paths into the output queue
  (+32.8 ps). The budget leaves 284 ps inside the block, and the derates on
  both clock paths take about 20 ps of it because the budget's reference
  register shares no clock path that could be credited. The reference is
  the register nearest the mean clock arrival, and near-ties between
  registers move every port path by a few picoseconds when the mean moves
  by hundredths (2.7 ps in the flow's timing of the ECO).
- The latest register clock at SS is 262 ps by the own check, with the 5%
  late derate, against an aim of 250 ps; three SRAM clock taps drive their
  long wires from the root's net. Fixing that in the tap script costs the
  two farthest SRAMs their 50 ps clock lead ([record](runs/signoff_5.rst)).
- The static drop (2.30%) sits in the LUT channels; M5 straps inside the
  channels would lower it and leave more of the 3% to the chip top.
- Capture cycles can still read and write the SRAMs, since the block has no
  test-mode pin; firmware reloads the tables after scan test.
- Sign-off's equivalence checks hold `scan_en` at 0 and cannot see the SRAM
  enable gates. The shift simulation of the routed netlist and the bench's
  `scan` run check them; the bench cannot see a read in shift or a lone
  write enable, and does not exercise the grid buffer's gate.
- Eight tables of the timing models moved by 1 to 2.2 ps from release 1.0,
  because the router moved wires of neighbouring nets during the ECO; the
  chip top must take the 1.1 models.
- Sign-off's DRC runs on a sample of windows, LVS traces metal to the cell
  pins only, and SRAM timing and power rest on a typical-only view.
- 474 of 8,229 registers' next states are checked against the RTL by
  random runs rather than proved.
- Back-to-back active frames have about 13 cycles of `pix_in_ready` low
  between them, and the grid link takes at most one word every two cycles;
  both are within the specification.
