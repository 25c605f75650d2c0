# Bodrog-TMO

Bodrog-TMO is the HDR tone and color-volume mapper at the end of the main
video path of a television SoC, ahead of panel compensation. It takes one
12-bit PQ-coded RGB pixel per clock at 1.125 GHz, or at 1.25 GHz in its
faster grade, through a fixed-latency pipeline of four units: a 64-bin
histogram of each frame, a double-buffered tone curve, a local offset
interpolated trilinearly from a streamed grid, and a 17x17x17 gamut LUT with
tetrahedral interpolation. It is one flat hard macro on ASAP7 with nine
fakeram_256x128 SRAMs.

## Release 1.6

Release 1.6 is the low-power revision of the block laid out afresh at the
1.25 GHz grade's 800 ps from this checkout's RTL, which holds the grade's
output queue, a clock gate per SRAM, reads of the four vertex banks and the
fix of E1 and E2 (sign-off level `bodrog_tmo_1g25_lp`, `make grade-lp-final`,
[record](runs/signoff_11.rst)). It drops into the place of releases 1.5 and
1.2: the same pins, pin order, outline, SRAMs and their places, function,
model, latency of 18 cycles, port behaviour and scan, and the same locked
bench. Its layout and views are built from commit cec965d (the flow of
8211768); later commits add only records and documents.

- Whole sign-off with `--record`: SIGNOFF PASS, 31 checks, with 60.73 mW on
  the workload at TT against the specification's goal of at most 64.5 mW
  (release 1.5: 80.67 mW). Setup +4.6 ps at SS, hold +8.3 ps at FF, static
  drop 1.04% of the 3% (own target 2.25%, so that the chip grid keeps
  0.75%).
- Clock: mean register arrival 218.0 / 147.2 ps at SS / FF (release 1.2:
  218.3 / 147.7), skew 18.9 ps, port registers within 8.1 ps of the mean,
  every SRAM clock 36.7 to 51.9 ps ahead of its registers and its edge at
  most 69.8 ps at SS (own routed check).
- Views: the LEF is byte-identical to release 1.2's; `pix_out_ready`'s
  hold requirement at FF is 110.14 / 107.95 ps (falling / rising) against
  release 1.5's 111.33 / 117.40; every other port that moved is listed with
  its cause in `views/changes_from_1_5.tsv` and the
  [integration notes](doc/integration.rst).

A new chip at 1.125 GHz takes release 1.4; a new chip at 1.25 GHz takes
release 1.6, and a chip closed with release 1.5 can take release 1.6 in its
place after timing the moved ports again (integration notes, section
Release 1.6).

From a clean clone of commit 3078050 (code and views of cec965d) with an
empty build folder and HOME, `make signoff SIGNOFF_FLAGS=--release` rebuilt
releases 1.0 to 1.3, made both ECOs, laid out release 1.6 and gave SIGNOFF
PASS on all four levels, 31 checks each with the record, and all 62 steps
passed, in 166 minutes ([record](runs/release_1_6.rst)). Release 1.6's
final DEF there is byte-identical to that of its sign-off record.

![Routed layout of release 1.6, cells coloured by unit](runs/layout_1_6.png)

## Releases 1.1, 1.4 and 1.5

Release 1.5 is the block in three versions with the same pins, outline,
SRAMs, function and pixel latency, so that each drops into the same place
of the chip floorplan:

- **Release 1.1, 1.125 GHz (889 ps)**, unchanged, built and signed off from
  the sources of its release commit d1a6d90 (`make release-1.1`).
- **Release 1.4, the low-power revision of the 1.125 GHz block (889 ps)**:
  release 1.3's layout, built from the sources of its release commit
  6b6ad93 (`make release-1.3`), with faults E1 and E2 of its RTL fixed by a
  metal-only ECO of this checkout's RTL (`make eco`, [record](runs/eco_1_4.rst)).
- **Release 1.5, the 1.25 GHz grade (800 ps)**: release 1.2's layout, built
  from the sources of its release commit fa55cf5 (`make release-1.2`), with
  the same fix made by a metal-only ECO at 800 ps (`make grade-eco`,
  [record](runs/eco_1_5.rst)). Its fixed RTL is release 1.2's sources with
  `eco/rtl_1_5.patch` (`make release-1.5-src`). Six spare cells are
  connected and 19 nets routed again; every cell keeps its master and place
  and no clock net changed. Setup is +24.5 ps at SS and hold +5.6 ps at FF,
  as on release 1.2.

A new chip at 1.125 GHz takes release 1.4 in the place of release 1.1
(same pins, outline and latency, 54.7 mW against 72.4 mW on the workload).
Release 1.5 stays signed off for chips closed with it; at 1.25 GHz a new
chip takes release 1.6.

The fixes, from the design review of release 1.3's RTL
([design review](doc/design_review.rst), rows E1 to E4):

- E1: a configuration data word outside a packet, taken at a line start
  without a credit, let the next pixel past the row check, so the first
  cell of a frame read stale window entries, and a frame after reset could
  hang. The edge that takes a data word now keeps the credit hold.
- E2: a curve word in S1 wrote its knot, and a `sof` pixel in S1 swapped
  the curve tables, on the edge where the synchronized reset asserts. Both
  now wait out the reset. A LUT word held in S11 at a reset is lost, which
  the specification now states.
- E3: the interface now states that an output transfer in the cycle where
  the synchronized reset asserts is made, since `pix_out_valid` is a
  register, and what the block does with malformed streams.
- E4: a header without `pix_in_eof` followed by a pixel at a line start
  without a credit still lets the pixel in, on every release. The interface
  gives the outcome, and the source must end every packet with
  `pix_in_eof` ([integration notes](doc/integration.rst)).

**Errata of releases 1.1, 1.2 and 1.3**: all three have E1 and E2. The
bench's `packets` cases fail on each from its own sources (`make
errata-1.1`, `errata-1.2`, `errata-1.3`; [record](runs/bench_1_4.rst)).
Firmware for those releases must send no data word outside a packet while
the local unit is on, and must reload the curve after a reset that can meet
a curve packet or a frame start ([integration notes](doc/integration.rst)).
Releases 1.2 and 1.3 are no longer signed off; they are built as the starts
of releases 1.5 and 1.4.

The release commit is a6140a9. From a clean clone of it with an empty build
folder and HOME, `make signoff SIGNOFF_FLAGS=--release` rebuilt releases
1.0 to 1.3, made both ECOs, and gave SIGNOFF PASS on all three, 31 checks
each with the record, and all 44 steps passed, in 129 minutes
([record](runs/release_1_5.rst)). The figures of release 1.5 come from the
layout built from the sources of commit b745667 and its whole sign-off with
`--record` ([record](runs/eco_1_5.rst)); the release run's layouts of
releases 1.4 and 1.5 are byte for byte those of their records. Later
commits add only records and documents. What stays open is listed under
Open items.

![Routed layout of release 1.5, cells coloured by unit](runs/layout_1_5.png)

## Targets and results

Figures are sign-off's, from [signoff_7](runs/signoff_7.rst) for release 1.1
(equal to its release record), [eco_1_5](runs/eco_1_5.rst) for release 1.5
(the layout of commit b745667's sources), [eco_1_4](runs/eco_1_4.rst) for
release 1.4 (the layout of commit b52eab1's sources) and
[signoff_11](runs/signoff_11.rst) for release 1.6 (the layout of commit
cec965d's files), unless another run is named.

| target | specification | release 1.1, 889 ps | release 1.5, grade, 800 ps | release 1.4, 889 ps | release 1.6, 800 ps |
|---|---|---|---|---|---|
| clock | the period at SS, 0.63 V, 100 C | setup +32.8 ps (func, SS), shift +832 ps | setup +24.5 ps, shift +748 ps | setup +36.0 ps, shift +812 ps | setup +4.6 ps, shift +741 ps |
| hold | met at SS and FF | +29.1 ps at SS, +9.3 ps at FF, both modes | +25.5 ps, +5.6 ps | +25.6 ps, +9.3 ps | +26.4 ps, +8.3 ps (shift +19.3 ps, +8.3 ps) |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | in the SDC of both modes; sdc check passes | the same; every time but the port budgets follows `set period` | the same | the same |
| port budgets | 400 ps west, 356 ps north, 578 ps east | met; port registers within 7.3 ps of the mean arrival | met; within 17.9 ps | met; within 10.9 ps | met; within 8.1 ps |
| clock tree | built, sharp edges; revision within 10 ps of release 1.1's mean arrival | mean arrival 215.8 / 145.8 ps at SS / FF, skew 17.2 ps, slew 26.9 ps at TT | 218.2 / 147.6 ps, 27.5 ps, 27.6 ps; routed SRAM leads 39.4 to 82.9 ps | 223.6 / 151.2 ps, 21.4 ps, 25.8 ps; routed SRAM leads 36.4 to 51.3 ps | 218.0 / 147.2 ps, 18.9 ps, 30.9 ps; routed SRAM leads 36.7 to 51.9 ps |
| power | revision: at most 58.0 mW on the workload at TT | 72.4 mW | 80.7 mW (at 800 ps) | 54.7 mW | 60.7 mW (at 800 ps; goal at most 64.5 mW) |
| throughput, latency | 1 pixel a cycle, at most 22 cycles | 1.0000 and 18 cycles (bench) | the same | the same | the same |
| SRAMs in scan shift | no read or write | `ce_in`, `we_in` low in all 2,314 shift cycles; bench `scan` | low in all 2,316 shift cycles | low in all 2,318 shift cycles | low in all 2,316 shift cycles |
| enable slack by group | recorded | flops 169.5, gates 214.6, SRAM enables 279.6, `pix_in_ready` 151.8 ps | 174.9, 217.3, 320.7, 97.8 ps | 166.3, 197.0, 425.7, 173.7 ps | 116.1, 170.0, 284.3, 116.4 ps |
| outline | 230.256 x 153.360 um die | 55.4% utilization | the same die, 55.7% (ceiling 60%) | the same die, 55.8% (ceiling 60%) | the same die, 55.8% (ceiling 60%) |
| size | about 50,000 cells | 28,863 synthesized, 33,913 placed | 29,560 (1.2's with the patch), 34,751 | 29,190 (1.3's with the patch), 34,684 | 29,675 (this RTL), 35,308 |
| SLVT share | at most 25% of cells | 9.5% | 9.8% | 10.9% | 9.2% |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | the same | the same | the same |
| static IR drop | at most 3% per rail | 2.30%, SRAMs at 3 mW | 2.25%, SRAMs at 3.34 mW | 1.94%, SRAMs at 3 mW | 1.04%, SRAMs at 3.34 mW (own target 2.25%) |
| DRC, LVS | clean | pass (ASAP7: metal traced to cell pins) | pass | pass | pass |
| scan | full scan, 8 chains at 100 MHz | 8 chains, shift simulated on the routed netlist | the same | the same | the same |
| bench, mutants, coverage | pass | 11 runs; 30/30 and 20/20 mutants; 99.8% lines, 99.6% branches | 12 runs on the grade's fixed RTL; 99.8% lines, 99.6% branches, 30/30 and 20/20 mutants | 12 runs (`packets` added); 99.8% lines, 99.7% branches, 30/30 and 20/20 mutants | 12 runs at 800 ps on this RTL; 99.8% lines, 99.7% branches, every mutant killed |
| spare cells | 1 to 2% of cell area | 816 in 48 groups, by ECO | 884 in 52 groups, 6 connected by the ECO | 884 in 52 groups, 4 connected by the ECO | 884 in 52 groups, 1.71% of cell area, placed with the design |
| metal-only fix | releases 1.4 and 1.5: no cell added, removed, moved or resized; clock nets, M8 and M9 unchanged | n/a | 0 cells changed of 110,599, 6 spare cells connected, 19 nets rerouted, 0 clock nets | 0 cells changed of 111,640, 4 spare cells connected, 15 nets rerouted, 0 clock nets | n/a (new layout) |
| hand-off views | LEF, Liberty at SS and FF | models within 0.42 ps of the block | within 0.73 ps; LEF equal to 1.1's; 11 tables a corner moved from 1.2, each explained | within 0.72 ps; LEF equal to 1.1's; 8 tables a corner moved from 1.3, each explained | within 0.69 ps; LEF equal to 1.2's; 81 figures a corner moved from 1.5, each explained; `pix_out_ready` hold not higher |

Paths and power through the SRAMs are estimates, because their view is
typical only. The [integration notes](doc/integration.rst) give the views,
pins, clock insertion and power for the chip top.

## Building and testing

The test command is:

    make ci

It runs the lock comparison and the bench of release 1.1 from the sources
of its release commit (`make release-1.1` takes them from git), the bench
with coverage and mutants on the grade's fixed RTL (release 1.2's sources
with `eco/rtl_1_5.patch`), then checks this checkout's RTL: the model's unit
tests, Verilator's lint of the RTL (waivers and their reasons in
`rtl/lint.vlt`) and its check on a planted fault, the bench with coverage
and mutants, the four-state runs of the bench, and the `packets` cases alone
on the RTL of releases 1.1, 1.2 and 1.3, where the four cases of E1 and E2
must fail (`errata-1.1` to `errata-1.3`). For release 1.6 it checks that
`constraints/1g25_lp` is what `make grade-lp-constraints` writes, runs the
bench at 800 ps, and takes the RTL at 800 ps through synthesis, floorplan
and placement, with equivalence of the placed netlist with the RTL, the
early sign-off of the constraints, the floorplan check and the scan shift
simulation, each with its failing inputs, and the port comparison's fault
test. It passed all 21 steps in 12 minutes 55 seconds from a clean clone of commit
cec965d with an empty HOME.

CI leaves to `make signoff` the layouts: the builds of releases 1.2 and
1.3, the two ECOs of releases 1.4 and 1.5, release 1.6's tree, routing,
final stage and hold trim, all views and whole sign-offs, the routed clock
checks, the boundary checks, the port comparison of release 1.6's models
with release 1.5's, the own IR check, the four-state runs and cases of the
fixed RTLs and the lockstep comparisons with the RTL of releases 1.2 and
1.3.

`make signoff` signs off all four. Release 1.1 is built from its release
commit's sources in `build/release_1_1/src`, with that commit's own
Makefile, and gets the whole sign-off of `signoff/bodrog_tmo.toml`, the
boundary timing of its Liberty models and that check on bad models, and its
own checks. Releases 1.2 and 1.3 are built the same way in
`build/release_1_2/src` and `build/release_1_3/src` (`make release-1.2`,
`make release-1.3`), and releases 1.5 and 1.4 are made from their final
layouts by the same ECO rules, `make grade-eco` in `build/eco_1g25` and `make
eco` in `build/eco` (`make grade-TARGET` runs any target with the grade's
constraints, period, patch and start):

- the patch (`eco/patch_1_5.tsv`, `eco/patch_1_4.tsv`), the RTL change as
  gates and connections whose nets and pins are queries that
  `flow/eco_patch.tcl` resolves, is applied to the start's synthesized
  netlist and to its final database, where each gate takes the nearest
  unused spare cell of its kind unless the patch names the spare or the net
  of a tree that it takes;
- before any patch, the routed clock check runs on the start's layout
  (`make eco-baseline`); the stage stops unless its start equals the
  released layout by the hashes of its final DEF and synthesized netlist
  and its views equal those committed at its release, unless the patched
  synthesis is proved equal to the RTL and the patched database to the
  patched synthesis before routing, and if any cell, clock net or wire on
  M8 and M9 changes (`make test-eco-checks` shows those checks failing on a
  moved fill cell, a rerouted clock net, a new strap and a tap outside its
  tree);
- the patch step writes each patched path's slack on placement wires, the
  final step the same on extracted ones (`scripts/eco_path_table.py` sets
  them beside sign-off's);
- only the touched nets are routed again, and the stage then times the
  clock of the routed layout on its extracted wires and stops when the mean
  arrival, skew, port spread, SRAM leads or SRAM clock edges leave their
  limits (`make routed-clock`, [record](runs/routed_clock.rst)).

Each ECO then gets the whole sign-off of its configuration
(`signoff/bodrog_tmo_1g25.toml` with the ECO's folder `build/eco_1g25`,
`signoff/bodrog_tmo_lp.toml` with `build/eco`), whose frozen check compares
it with its start's final DEF, and the own checks: the boundary timing of
its models and that check on bad models, the comparison of its views with
its start's (`make compare-views`, with `views/changes_from_1_2.tsv` and
`views/changes_from_1_3.tsv`), floorplan, the routed clock and its fault
test, the enable slack record, the four-state bench, the scan shift on the
routed netlist and the ECO checks. Each `packets` case runs alone on both
fixed RTLs and on those of releases 1.1, 1.2 and 1.3, and the lockstep
comparisons run the eleven earlier bench runs against the RTL of releases
1.2 and 1.3 (`make compare-1.2`, `make compare-1.3`). `make views` and
`make grade-views` write the views of the ECO layouts and `make
release-views` and `make grade-release-views` copy their LEF and Liberty
files to `views/` under names with `_lp` and `_1g25`. `make timing-classes`
runs sign-off's timing alone on the final layout and tables the worst path
of each class beside the flow's, and `make power-by-unit` tables the last
sign-off's power by unit and by kind, with another run's tables beside it
(`POWER_COMPARE`) and release 1.6's budget by unit
(`runs/power_budget_1g25_lp.tsv`); `make test-power-by-unit` feeds it a
faulty budget and faulty runs. The stages from `make synth` to `make
route` lay this checkout's fixed RTL out afresh in `build/lp`; no release
uses that layout.

Release 1.6 is laid out in `build/1g25_lp` by the normal flow with the
constraints of `constraints/1g25_lp` (`make grade-lp-TARGET` runs any target
with the level's settings). Its final stage extracts the routed layout,
trims the hold of `pix_out_ready`'s fastest paths by same-footprint
threshold swaps (`flow/hold_trim.tcl`), extracts and times it again and
runs the routed clock check with the level's bounds. `make signoff` then
gives it the whole sign-off of `signoff/bodrog_tmo_1g25_lp.toml`, whose
frozen check compares pins, pin order and outline with release 1.2's final
DEF, and its own checks: the IR target of 2.25% and its fault test, the
boundary timing and its fault test, the comparison of its models with
release 1.5's (`make compare-ports`, with `views/changes_from_1_5.tsv` and
the bound on `pix_out_ready`'s hold at FF) and its fault test, the LEF
against release 1.2's, floorplan, the routed clock and its fault test, the
enable slack record, the four-state bench, the scan shift of the routed
netlist and its fault test, and the cases and gap cases at 800 ps with the
gap cases' fault test.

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
| `views/` | release 1.1's LEF and Liberty files and the model tables that moved from release 1.0 with their causes, release 1.5's (`*_1g25*`, `make grade-release-views`) and release 1.4's (`*_lp*`, `make release-views`) with the tables that moved from releases 1.2 and 1.3 |
| `eco/` | the ECO patches of releases 1.4 and 1.5, and the grade's RTL fix as a patch of release 1.2's sources |
| `designs/` | the design files of release 1.1 (its release commit's sources), release 1.5 (the grade's fixed RTL) and release 1.4 |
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

Release 1.6 ([record](runs/signoff_11.rst)):

- Setup is +4.6 ps at SS, on a `pix_out_ready` path that the final stage's
  hold trim slowed; release 1.5 had +24.5 ps. Those paths have +13.1 ps of
  hold at FF in sign-off, and each threshold swap of the trim cost about 2
  ps of setup at SS for 1 ps of hold at FF on the flow's timing.
- `pix_out_ready` keeps one hold buffer at the port on all 83 paths (design
  review S1), because without it the port's hold requirement at FF would
  rise over release 1.5's (H2). The H2 bar is read edge by edge.
- The hold trim aims at a slack target (11.5 ps at FF) set from three
  layouts' model figures; the bar itself is checked on the written model.
- Hold buffers are 1,146 cells (release 1.5: 806); the cause was not traced.
- The grid inputs' hold requirements rose by up to 15.1 ps at FF (40.4 ps at
  SS) and `pix_in_cfg`'s by up to 9.7 ps at FF, since their capture
  registers are clocked nearer the mean; a top closed with release 1.5's
  models must time them again.
- The LUT banks' read-hold registers (288 flops) and each bank's second
  clock gate stay, as the power study found no gain worth the change
  ([record](runs/power_study_1g25.rst)).

Release 1.5:

- The hold requirement of `pix_in_sof` in the grade's models rose by up to
  41.8 ps at SS (16.2 ps at FF), since the fix gives it a shorter path into
  `accept_q`; the block keeps +15.8 ps of hold within its own input budget.
  A chip top closed with release 1.2's models must time it again.
- The patched database was proved against the patched synthesis and that
  against the grade's fixed RTL; sign-off's rtl check compares the layout
  with the RTL, 473 of 25,981 points by random runs.
- Bank 6's SRAM clock leads the registers by 83 ps at SS, and the clock
  pins of banks 6 and 7 see edges of 101 and 105 ps at SS, as on release
  1.2, above the 50 +- 15 ps and 80 ps that the low-power revision keeps. A
  metal-only fix cannot move their tap buffers, so the grade's limits take
  release 1.2's figures with 2 ps more.
- E4 is covered by the gap cases only, not by a bench run. They and the
  packets cases now run the grade's fixed RTL at 800 ps and fail on an
  outcome other than the interface's ([bench record](runs/bench_1_6.rst)).
- The placement estimates of the patched paths were compared with the
  extracted and sign-off slack, not calibrated.

Release 1.4:

- The data words of a configuration packet that waits at a line start of
  an active frame without a credit now move one every two cycles, not one a
  cycle. No earlier bench run meets that case.
- The fix lengthened the paths from `pix_in_sof`, `pix_in_cfg` and
  `pix_in_valid` into the head: `pix_in_sof` to `accept_q` has +66.9 ps at
  SS, and its setup requirement in the models rose by up to 150 ps. The new
  reset path to the 129 knot clock gates, through one spare NOR2 with 18
  loads, has +47.8 ps.
- The patched database's netlist is proved equal to the patched synthesis,
  and that to the RTL, but not directly to the RTL: that proof gave no
  answer in 827 s and more. Sign-off's rtl check compares the layout with
  the RTL, 473 of 26,017 points by random runs.
- The spare groups 0 and 18 each gave up cells (one AO22; an inverter and an
  AO22). The malformed-stream outcomes rest on one run each of three frames.
- The skew at the registers is 21.4 ps and the port registers lie within
  10.9 ps of the mean arrival, against release 1.1's 17.2 and 7.3 ps (the
  own check allows 60 and 44 ps), as on release 1.3. The cause was not
  traced.
- The gates of banks 6 and 7 and of the grid buffer, on the root's net, see
  clock edges of 150 to 164 ps on the routed wires; their SRAMs' clock pins
  see 64.5 to 65.9 ps at SS, within the own check's 80 ps.
- The LUT banks' read-hold registers (288 flops, clocked every cycle) are
  kept as the specification describes them, although a gated macro keeps
  its output through a stall. Each bank's S12 clock gate has the same
  enable as its SRAM's gate and is not shared.
- Sign-off does not count the SRAM view's power on its address and data
  buses; the power study put it at about 2.3 mW, which would leave the
  block at about 57 mW, under the 58.0 mW goal.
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

Release 1.5, carried from release 1.2:

- All 83 `pix_out_ready` paths pass through one hold buffer at the port,
  and one branch has a second; the aim of no hold buffer on that path is
  not met (design review S1). Hold is +5.6 ps at FF, setup +24.5 ps at SS.
- Its port registers lie within 17.9 ps of the mean arrival: the reset
  synchronizer's first stage, which its own check did not count
  ([record](runs/clock_tree_lp.rst)). Its skew is 27.5 ps.
- Its flow read the output ports up to 22 ps more pessimistically than
  sign-off, and its reset synchronizer has no spare group (28 um to the
  nearest spare cell). Both are fixed in this checkout's flow, not in the
  grade's sources.

Release 1.1, unchanged from its release:

- It has faults E1 and E2 of the design review (errata above).

- The latest register clock at SS is 262 ps by the own check, against an
  aim of 250 ps ([record](runs/signoff_5.rst)); setup is limited by the
  `pix_out_ready` port paths (+32.8 ps).
- Eight tables of its timing models moved by 1 to 2.2 ps from release 1.0
  (`views/changes_from_1_0.tsv`).
- The boundary timing check of release 1.1 runs from this checkout, with
  the scripts of its sources, because the check finds sign-off's report by
  the path that sign-off read.
