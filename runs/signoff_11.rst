Sign-off 11: release 1.6, the low-power revision at 800 ps
===========================================================

Release 1.6 is this checkout's RTL laid out afresh at 800 ps, level
``bodrog_tmo_1g25_lp``. The layout was built from synthesis up in
``build/1g25_lp`` with 8 threads by ``make grade-lp-final`` and ``make
grade-lp-views`` on the working tree of b7ec4c4, whose changes landed
unchanged as 8211768 (final DEF sha256 ``407f830fd65d...``; three builds of
the same scripts' behaviour, one in a worktree of its own, gave that DEF). ``make
grade-lp-release-views`` copied its views to ``views/`` (landed as cec965d),
and ``make grade-lp-signoff-run SIGNOFF_FLAGS=--record`` then gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 83 s
   PASS  bench        15 of 15 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  slack        33 of 33 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 317 s
   PASS  frozen       3 of 3 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 541 s
   PASS  routing      6 of 6 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  power        3 of 3 items passed, 822 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  drc          3 of 3 items passed, 990 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 107 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=29675 cell_area_um2=6015.4 wire_length_um=2.6343e+05 power_mw=60.732
            period_ns=0.8 setup_slack_ns=0.004604 hold_slack_ns=0.008328 ...
   SIGNOFF PASS bodrog_tmo_1g25_lp: 31 passed; not applicable: antenna, levels, record

Lines of the other passing checks (grid, macros, design, size, structure,
crossings, parasitics, electrical, corners, exceptions, clocks,
constrained, sdc) are left out above. The record check was not applicable
because the run wrote the level's rows of ``runs/signoff.csv``. The power
goal of the specification, at most 64.5 mW on the workload at TT, is met
with 60.73 mW. The frozen check compared pins, pin order and outline with
release 1.2's final DEF, and the faults check saw the planted faults E1 and
R1 fail. The bench passed its twelve runs at 800 ps on the RTL and in gate
simulation of the synthesized and routed netlists (gatesim, 24 items),
with 99.8% of lines, 99.7% of branches and every mutant killed.

The own checks of the level, run on the same build (``make
grade-lp-TARGET``), all passed:

.. code-block:: text

   FIGURE PASS ir_drop_pct 1.044, at most 2.25 (the chip's grid keeps the rest of the specification's 3%)
   test-own-ir: a drop 0.01% over the target failed, as it must
   BOUNDARY PASS: every timed port within 2.0 ps at SS, FF
   PORTS bound fast pix_out_ready hold_fall no higher: reference 111.33, model 110.14, margin +1.19 ps, met
   PORTS bound fast pix_out_ready hold_rise no higher: reference 117.40, model 107.95, margin +9.45 ps, met
   PORTS PASS every port within 1 ps or its listed bound, and no bounded figure rose (1 given)
   PASS utilization: 55.8% of the 225.936 x 149.040 um core (cells, taps and SRAMs), ceiling 60%
   PASS Vt mix: LVT 19.5%, RVT 71.2%, SLVT 9.2% of 35308 logic cells, taps aside
   FIGURE clock func_slow mean_ps 217.9 insertion_ps 247.9 skew_ps 18.9 port_spread_ps 6.5 sram_lead_min_ps 36.7 sram_lead_max_ps 51.9
   FIGURE queue func_slow reference_ps 217.9 queue_registers 83 offset_min_ps -3.7 offset_max_ps 0.6
   FIGURE clock func_fast mean_ps 147.2 insertion_ps 169.2 skew_ps 17.0 port_spread_ps 8.0 sram_lead_min_ps 24.0 sram_lead_max_ps 34.2
   FIGURE queue func_fast reference_ps 147.2 queue_registers 83 offset_min_ps -3.6 offset_max_ps -0.4
   SHIFT CHAINS PASS

The routed clock check (own-clock-tree on the final stage's tables) and its
fault test (test-routed-clock: 23 faulty tables caught, 3 good ones passed),
the floorplan check (8 of 8), the enable slack record, the four-state bench
(12 runs), the scan shift of the routed netlist (8 chains, every SRAM's
``ce_in`` and ``we_in`` low in all 2,316 shift cycles) and its fault test,
the cases and gap cases at 800 ps with the gap cases' fault test, the port
comparison's fault test and the LEF comparison passed as well. The boundary
check timed sign-off's database and both models and found the models within
0.69 ps of the block on every timed port. The LEF is byte-identical to
release 1.2's (and so to release 1.5's).

Against release 1.5
-------------------

Release 1.5's figures are those of its whole sign-off, run again in this
session from release 1.2's rebuilt layout and the ECO (``make
grade-signoff-run``, SIGNOFF PASS, its record check passing 21 of 21);
release 1.6's are this run's. Both are sign-off's unless an own check or
the flow is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup slack, func, SS / FF
     - +24.5 / +96.6 ps
     - +4.6 / +84.7 ps
   * - setup slack, shift, SS / FF
     - +748.2 / +771.3 ps
     - +741.2 / +772.0 ps
   * - hold slack, func, SS / FF
     - +25.5 / +5.6 ps
     - +26.4 / +8.3 ps
   * - hold slack, shift, SS / FF
     - +25.5 / +5.6 ps
     - +19.3 / +8.3 ps
   * - enable slack (flow): pipeline flops, clock gates, SRAM ``ce_in``, ``pix_in_ready``
     - 174.9, 217.3, 320.7, 97.8 ps
     - 116.1, 170.0, 284.3, 116.4 ps
   * - synthesized cells, placed cells
     - 29,560, 34,751
     - 29,675, 35,308
   * - SLVT share (own floorplan check)
     - 9.8%
     - 9.2%
   * - cell area
     - 5,963.7 um2
     - 6,015.4 um2
   * - utilization, cells, taps and SRAMs (own check)
     - 55.7%
     - 55.8% (ceiling 60%)
   * - wire length
     - 268,608 um
     - 263,430 um
   * - mean clock arrival at the registers, SS / TT / FF
     - 218.2 / 172.1 / 147.6 ps
     - 218.0 / 171.6 / 147.2 ps
   * - skew at the registers, SS
     - 27.5 ps
     - 18.9 ps
   * - port registers from the mean arrival
     - 17.9 ps
     - 8.1 ps (own routed check: 6.5 ps at SS, 8.0 ps at FF)
   * - SRAM clock lead at SS (own routed check)
     - 39.4 to 82.9 ps (bank 6)
     - 36.7 to 51.9 ps
   * - SRAM clock pin edge at SS (own routed check)
     - up to 101 and 105 ps (banks 6 and 7)
     - at most 69.8 ps (bank 5)
   * - hold buffers (cells that hold repair named)
     - 806
     - 1,146
   * - ``pix_out_ready``
     - one hold buffer at the port and a second on one branch; setup +24.5
       ps at SS, hold +5.6 ps at FF
     - one hold buffer at the port (``hold5811``, BUFx2 RVT) on all 83
       paths; setup +4.6 ps at SS, hold +13.1 ps at FF
   * - static IR drop, worst rail
     - 2.25% (15.7 mV)
     - 1.04% (7.3 mV) VDD, 1.00% VSS
   * - spare cells
     - 884 in 52 groups, 6 connected by the ECO
     - 884 in 52 groups, 1.71% of the standard cell area, placed with the
       design, at every unit, the enable copies (0.3 to 8.1 um) and the
       reset synchronizer (0.3 to 0.4 um)
   * - power on the workload, TT
     - 80.67 mW (SRAMs 61.65)
     - 60.73 mW (SRAMs 42.58)

The mean arrival is 0.2 ps (SS) and 0.4 ps (FF) under release 1.5's,
inside the bounds of design review H2 (SS within 10 ps, FF at most 2 ps
later and 10 ps earlier than 147.7 ps). The output queue's 83 registers
that capture ``pix_out_ready`` arrive -3.7 to +0.6 ps (SS) and -3.6 to
-0.4 ps (FF) from the register nearest the mean, inside the window of the
study (SS -9 to +10, FF -10 to +6 ps).

The ``pix_out_ready`` hold buffer stays (design review S1) because of H2:
the port's hold requirement at FF must not rise over release 1.5's, and
without the buffer (about 14 ps at FF) it would rise by about that much. The
hold trim of the final stage swapped three data cells in front of the
fastest endpoints to LVT (one AO32, two AO22) and took back both clock
gate swaps it tried, whose registers would have kept only 2.2 and 3.9 ps
of setup. One of its swaps set the block's worst setup, +4.6 ps at SS on
``pix_out_ready`` to ``u_out_queue.g_entry[1].value[26]``.

Hold buffers rose from 806 to 1,146 cells, which draw 0.16 mW; the cause
of the rise was not traced. The 41 buffers that take scan inputs off the
output stems are named apart and not counted among them.

Worst paths by class
--------------------

Each endpoint's worst path in func mode, setup at SS and hold at FF, tabled
by ``scripts/path_classes.py`` from the flow's final timing
(``build/1g25_lp/final/classes.md``) and from sign-off's timing alone on the
same layout (``make grade-lp-timing-classes``).

.. list-table::
   :header-rows: 1

   * - class
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
     - levels (setup / hold, flow)
   * - ``pix_out_ready``
     - +4.2
     - +4.6
     - +11.3
     - +13.1
     - 6 / 5, one hold buffer at the port
   * - other inputs
     - +44.9
     - +45.4
     - +12.8
     - +14.5
     - 8 / 4 (2 hold)
   * - outputs
     - +68.2
     - +67.8
     - +34.4
     - +32.6
     - 2 / 2
   * - enable
     - +116.1
     - +116.1
     - +53.0
     - +53.0
     - 10 / 3
   * - SRAM reads
     - +380.2
     - no endpoint's worst
     - +141.7
     - no endpoint's worst
     - 2 / 1
   * - SRAM inputs
     - +79.1
     - +79.9
     - +18.6
     - +18.6
     - 11 / 2 (1 hold)
   * - clock gates (the SRAM gates among them)
     - +79.9
     - +80.2
     - +78.5
     - +78.5
     - 13 / 2
   * - within a unit
     - +27.4
     - +27.5
     - +11.9
     - +11.9
     - 14 / 1
   * - across units
     - +40.2
     - +40.3
     - +13.9
     - +13.9
     - 16 / 1
   * - scan
     - +487.8
     - +488.0
     - +8.4
     - +8.3
     - 1 / 0

The flow read setup within 0.8 ps of sign-off on every class and hold
within 1.8 ps: more pessimistic on ``pix_out_ready``'s hold (11.3 against
13.1 ps) and the other inputs' (12.8 against 14.5 ps), more optimistic on
the outputs' (34.4 against 32.6 ps). The worst hold in func mode at FF is the scan class's +8.3 ps, on a
chain link inside the head; the worst setup is the ``pix_out_ready`` path
that the hold trim slowed.

Power by unit and kind
----------------------

From sign-off's per-instance power report of this run and of release 1.5's
(``make grade-lp-power-by-unit POWER_COMPARE=build/signoff/bodrog_tmo_1g25
POWER_COMPARE_LIMITS=signoff/bodrog_tmo_1g25.limits.toml``), in mW at TT on
the workload, with the budget of :doc:`power_study_1g25`
(``runs/power_budget_1g25_lp.tsv``):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.5
     - budget
     - release 1.6
   * - gamut, eight LUT banks (SRAMs) and logic
     - 61.51
     - 45.23
     - 45.11 (SRAMs 38.97)
   * - grid buffer (SRAM and cells)
     - 6.87
     - 3.66
     - 3.66
   * - local unit
     - 4.64
     - 4.63
     - 4.66
   * - clock tree
     - 3.44
     - 3.18
     - 3.13
   * - tone unit
     - 2.68
     - 2.75
     - 2.61
   * - input and head, statistics, output queue, enable copies, reset
     - 1.52
     - 1.62
     - 1.56
   * - total
     - 80.67
     - 61.06
     - 60.73

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.5
     - release 1.6
   * - SRAMs
     - 61.65
     - 42.58
   * - flops behind a clock gate, without
     - 5.22, 2.34
     - 4.81, 2.35
   * - clock tree, clock gates
     - 3.43, 1.51
     - 3.12, 1.48
   * - repair, hold and port buffers
     - 1.68, 0.15, 0.07
     - 1.64, 0.16, 0.08
   * - other logic, cell leakage
     - 4.55, 0.07
     - 4.43, 0.07

Each SRAM's clock pin draws 3.36 mW ungated at 800 ps on release 1.5; on
release 1.6 the eight banks' pins draw 1.11 to 1.97 mW (``ce_in`` high in
33.0 to 58.6% of the cycles) and the grid buffer's 0.14 mW (4.0%). Each
SRAM also carries the specification's 3.34 mW. The total is 0.33 mW under
the budget; the largest departure is the gamut's 0.12 mW. The SRAM figures
rest on the typical-only view and on the specification's flat 3.34 mW, and
the view's power on its address and data buses is not counted by sign-off.

Pictures
--------

``runs/layout_1_6.png`` (cells by unit), ``runs/clock_tree_1_6.png`` (the
tree with the SRAM gates as framed taps) and ``runs/spare_cells_1_6.png``
were drawn by the final stage; ``runs/ir_map_1_6.png`` by ``make
grade-lp-ir-map IR_MAP=runs/ir_map_1_6.png`` from this run's node voltages.
The worst drop is at a leaf clock buffer west of bank 1 (VDD, 7.3 mV) and
north of banks 3 and 4 (VSS, 7.0 mV), beside the grade's map
(``runs/ir_map_1g25.png``, 2.25%), whose worst spot lay in the LUT channel
of banks 4 and 5.

Views for the chip top
----------------------

The abstract equals release 1.2's byte for byte. Of the 772 port figures
that ``make grade-lp-compare-ports`` reads at each corner, 81 rows at FF
and 81 at SS moved by more than 1 ps from release 1.5's models; each is
listed with its cause in ``views/changes_from_1_5.tsv``. The largest:

- the hold requirements of the grid inputs rose by up to 15.1 ps at FF
  (40.4 ps at SS) and those of ``pix_in_cfg`` by up to 9.7 ps at FF, since
  their capture registers are clocked nearer the mean than on release 1.2's
  tree; their setup requirements fell by as much or more;
- ``pix_in_eol``'s setup requirement fell by 36.8 ps at FF and 82.0 ps at
  SS, and ``pix_in_valid``'s hold requirement by 21.7 ps at FF, with this
  RTL's head;
- ``pix_out_ready``'s setup requirement rose by up to 13.2 ps at FF and
  17.5 ps at SS, as the block now uses all but 4.6 ps of its 578 ps budget;
  its hold requirement fell (FF: 110.14 against 111.33 ps falling, 107.95
  against 117.40 ps rising);
- every ``pix_out_*`` output but ``pix_out_valid`` leaves the block 1 to
  18 ps earlier; ``pix_out_valid`` 4.5 ps later at FF and 12.4 ps at SS;
- the clock's insertion in the model: min +11.4 ps at FF (+32.3 ps at SS),
  max -3.5 ps at FF (+1.9 ps at SS), with the narrower skew; the scan
  outputs 36 to 40 ps earlier at FF.

Not done, or open
-----------------

- The release run (:doc:`release_1_6`) rebuilt this layout from a clean
  clone with the same final DEF; it adds no figure of its own here.
- The hold trim aims at a slack target that was set from the slope of three
  layouts' model figures against their fastest slack; the bar itself is
  checked only on the written model, by the port comparison.
- The H2 bar is read edge by edge: each of the falling and rising hold
  requirements at FF is no higher than release 1.5's.
- Setup is +4.6 ps at SS, 19.9 ps less than release 1.5's, on the
  ``pix_out_ready`` paths, which the hold trim and the port's hold buffer
  share.
- Hold buffers are 1,146 against 806 on release 1.5.
- The SRAM figures rest on a typical-only view.
