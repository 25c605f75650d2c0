# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz through a fixed-latency
pipeline of four units: a 64-bin histogram of each frame, a double-buffered
tone curve, a local offset interpolated trilinearly from a streamed grid,
and a 17x17x17 gamut LUT with tetrahedral interpolation. It is one flat hard
macro on ASAP7 with nine fakeram_256x128 SRAMs.

![Routed layout](runs/layout.png)

The design is signed off. `make signoff` from a clean checkout of commit
c6f27c2 rebuilt every result to the GDS and the hand-off views in 24
minutes, gave SIGNOFF PASS (29 checks, the record included), and then passed
6 of 6 of the project's own checks, with the same figures as the run of
commit 7870cad ([record](runs/signoff_3.rst)). The RTL and the outline are
frozen: core 225.936 x 149.040 um, die 230.256 x 153.360 um.

## Targets and results

Figures are from the sign-off run of commit 7870cad ([record](runs/signoff_3.rst))
unless another run is named.

| target | specification | measured |
|---|---|---|
| clock | 889 ps at SS, 0.63 V, 100 C | setup slack +6.6 ps (func, SS), shift mode +817 ps |
| hold | met at SS and FF | +19.6 ps at SS, +9.2 ps at FF |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | in the SDC of both modes; sign-off's sdc check passes |
| port budgets | 400 ps west, 356 ps north, 578 ps east | met; registers on port paths within 22.2 ps of the mean arrival |
| throughput | 1 pixel a cycle | 1.0000 (bench `workload`) |
| latency | at most 22 cycles, fixed | 18 in every run that measures it |
| stall test | two 128x64 frames, 30% backpressure, bit-exact | pass, seeds 1 and 2 (bench `stalls`) |
| enable slack by group | recorded | pipeline 168.4, clock gates 163.4, SRAM enables 320.5, `pix_in_ready` 197.8 ps |
| outline | 3:2 at 54% with the SRAMs | 1.501:1, 55.8% on the final layout |
| size | about 50,000 cells | 28,734 synthesized at KNOTS = 129 ([size setting](runs/knots.rst)) |
| SLVT share | at most 25% of cells | 8.3% |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 only |
| static IR drop | at most 3% per rail, SRAMs at 3 mW | 1.79% (12.6 mV), fed at the M9 pins |
| DRC, LVS | clean | pass (ASAP7: metal traced to cell pins, no device deck) |
| scan | full scan, 8 chains at 100 MHz | 8 chains of 1,028 and 1,029 flops, shift simulated on the routed netlist |
| bench, mutants, coverage | pass | 9 runs; 30 of 30 and 20 of 20 mutants; 99.8% of lines, 99.6% of branches |

Paths and power through the SRAMs are estimates, because their view is
typical only.

## Building and testing

The test command is:

    make ci

It runs the lock comparison, the model's unit tests, Verilator's lint of the
RTL (waivers and their reasons in `rtl/lint.vlt`), the bench with
coverage and mutants through the sign-off tool, the four-state runs of the
bench, synthesis, floorplan and placement, equivalence of the placed netlist
with the RTL, the early sign-off of the constraints on the placed design,
the floorplan check and the scan shift simulation, each with its failing
inputs. It takes about nine minutes on 15 cores.

`make signoff` builds everything to the GDS and the hand-off views (LEF,
Liberty at SS and FF, the scan-inserted netlist, SPEF and the SDC of each
mode, under `build/flow/views/`), runs the whole sign-off, and then the
project's own checks: floorplan and scan targets, clock tree, the enable
slack record, the four-state bench and the scan shift on the routed netlist.
It takes about 25 minutes.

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
| `flow/` | floorplan, power grid, placement and scan scripts and settings |
| `scripts/` | the floorplan, clock tree and scan checks, and the GDS stream |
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
