# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz through a fixed-latency
pipeline of four units: a 64-bin histogram of each frame, a double-buffered
tone curve, a local offset interpolated trilinearly from a streamed grid,
and a 17x17x17 gamut LUT with tetrahedral interpolation. It is one flat hard
macro on ASAP7 with nine fakeram_256x128 SRAMs.

![Placed layout](runs/placement.png)

The design is **not signed off**. The flow reaches placement; the clock
tree, routing and the whole sign-off run are the open work.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 889 ps at SS, 0.63 V, 100 C | placed WNS +9.8 ps, TNS 0, ideal clocks | [placement](runs/placement_889.rst), 8f3852e |
| throughput | 1 pixel a cycle | 1.0000 | bench `workload`, 8f3852e |
| latency | at most 22 cycles, fixed | 18 in every run that measures it | bench, 8f3852e |
| stall test | two 128x64 frames, 30% backpressure, bit-exact | pass, seeds 1 and 2 | bench `stalls`, 8f3852e |
| enable slack by group | recorded | pipeline 158.6, clock gates 247.6, SRAM enables 351.6, `pix_in_ready` 215.5 ps (ideal clocks) | [placement](runs/placement_889.rst), 8f3852e |
| outline | 3:2 at 54% with the SRAMs | 230.256 x 153.360 um die, 54.1% | `make check-floorplan`, 8f3852e |
| size | about 50,000 cells | 28,743 at KNOTS = 129 | [size setting](runs/knots.rst), 8f3852e |
| SLVT share | at most 25% of cells | about 6% after placement | `make check-floorplan`, 8f3852e |
| hold at SS and FF | met | not built yet (no clock tree) | |
| routing layers | signals M1 to M7, power M8 and M9 | not routed yet | |
| static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Building and testing

The test command is:

    make ci

It runs the lock comparison, the model's unit tests, the bench with mutants
through the sign-off tool, the four-state runs of the bench, synthesis,
floorplan and placement, equivalence of the placed netlist with the RTL, the
early sign-off of the constraints on the placed design, and the floorplan
check with its failing inputs. It takes about eight minutes on 15 cores.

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
| `scripts/` | the floorplan and scan target check |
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
