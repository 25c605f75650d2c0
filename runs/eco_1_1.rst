ECO of release 1.1
==================

Release 1.1 changes the routed layout of release 1.0 by a functional ECO.
Each SRAM's `ce_in` and `we_in` now pass an AND2 with the inverse of
`scan_en`, and 48 groups of spare cells sit in the free sites of every unit.
Pins, outline, the place of every 1.0 cell and the clock tree are those of
release 1.0, so the chip top's floorplan and clock balancing stand.

How it was built
----------------

``make base`` took the sources of the release commit 38278dc from git and
built them with that commit's own Makefile. Its final DEF and netlist were
byte-identical to the released ones, and its SPEF differed only in the date
line. ``flow/eco.tcl`` then ran on that database (commit d566958):

- Fill and decap cells were taken out, to be put back at the end.
- For each SRAM, one INVx2 taps the `scan_en` buffer tree at the true-polarity
  net with a load nearest the macro's pins (1.5 to 4.6 um away for the LUT
  banks, 15.8 um for the grid buffer), and two AND2x2 cells gate the old
  `ce_in` and `we_in` nets. The old nets keep their other loads.
- ``flow/spare_sites.py`` shared 48 groups among the units by cell count and
  placed them by k-means over each unit's cells (below).
- Every 1.0 cell was locked, the legalizer moved only the new cells into free
  sites, and fill went back in (72,748 fill cells before, 72,208 after).
- The repair step timed the nine gate pairs on placement wires and found
  nothing to repair: worst setup slack 233.5 ps and hold slack 31.8 ps
  through them, against margins of 25 and 10 ps. A trial with the margins
  raised to 480 and 45 ps showed the step sizing gates and adding hold
  buffers (18 changes), and routing clean after them.
- The wires of the 27 touched nets were destroyed, and incremental global
  and detailed routing reached no violation in four passes.

.. code-block:: text

   ECO CELLS added 843 removed 0 resized 0 moved 0; fill 72748 before, 72208 after
   ECO REPAIR 0 changes; worst slack through the SRAM enable gates on placement wires: setup 233.5 ps, hold 31.8 ps
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 0.

The stage's log lists each of the 843 added cells with its master and place
(``build/flow/final/final.log`` and ``eco_cells.tsv``). Sign-off's frozen
check counted the same: cells added 843, removed 0, resized 0, moved 0,
and 220 nets rerouted. The router moved wires of neighbouring nets to clear
the new ones, which is where the small timing changes below come from.

Spare cells
-----------

Each group holds two NAND2x1, two NOR2x1, two INVx1, an INVx4, a BUFx2, a
BUFx6f, AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 and an SDFHx1, all RVT,
with their inputs tied low through two TIELOx1 cells. The kit has no mux,
so AO22x1 with one of the group's inverters on its selects stands for one.
The flop's clock is tied low too, so it is no clock sink. A group takes
1.85 um2, and the 48 groups 88.9 um2 in 816 cells, 1.5% of release 1.0's
5,785 um2 of cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (own and assigned)
     - groups
   * - tone
     - 10,170
     - 14
   * - local
     - 9,284
     - 13
   * - gamut
     - 8,984
     - 12
   * - stats
     - 3,299
     - 5
   * - head
     - 707
     - 2
   * - output queue
     - 557
     - 2

The enable copies (46 cells with their assigned logic) and the reset
synchronizer (23) get no group of their own. Their farthest cell lies
19.8 um and 30.5 um from the nearest spare cell.
:file:`spare_cells.png` shows the groups framed and numbered.

The leakage of the spare cells, from the RVT TT Liberty with each master's
leakage averaged over its states, is about 53 nW (the nine gate pairs add
1.8 nW). Sign-off's power figure holds them.

Timing and figures
------------------

Both columns are sign-off figures from the same version of the tool: release
1.0 from ``--only slack,clocks,electrical,parasitics`` on the base build, and
release 1.1 from the whole run recorded in :doc:`signoff_6`. Enable slack is
the flow's final timing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, SS / FF
     - +34.3 / +145.9 ps
     - +32.8 / +146.1 ps
   * - setup, shift, SS / FF
     - +832.3 / +859.2 ps
     - +832.3 / +859.2 ps
   * - hold, func, SS / FF
     - +29.1 / +9.2 ps
     - +29.1 / +9.3 ps
   * - hold, shift, SS / FF
     - +29.1 / +9.2 ps
     - +29.1 / +9.3 ps
   * - enable slack: pipeline flops, clock gates
     - 169.5, 214.6 ps
     - 169.5, 214.6 ps
   * - enable slack: SRAM ``ce_in``, ``pix_in_ready``
     - 309.6, 154.9 ps
     - 279.6, 151.8 ps
   * - mean clock arrival, skew, port skew (SS)
     - 215.75, 17.20, 7.35 ps
     - 215.76, 17.20, 7.30 ps
   * - static IR drop, worst rail
     - 2.30% (16.1 mV)
     - 2.30% (16.1 mV)
   * - power on the workload (TT)
     - 72.380 mW
     - 72.382 mW
   * - cells placed, cell area
     - 33,070, 5,785 um2
     - 33,913, 5,876 um2
   * - wire length
     - 257,810 um
     - 258,443 um

Only one slack moved by more than 2 ps:

- SRAM ``ce_in`` enable slack, -30.0 ps: the AND2 stands on every path into
  the pin. The grid buffer's path is still the worst of the nine.

Two more moved by more than 2 ps in the flow's timing, which sign-off does
not repeat:

- Setup at SS, -2.7 ps in the flow (-1.5 ps at sign-off). The port budgets
  count from the register nearest the mean clock arrival. The rerouted
  clock wires moved that mean by 0.007 ps, and the nearest register changed
  from ``u_local.u_prefetch.entry_q[2][82]`` (233.15 ps) to
  ``u_local.payload_s9_q[7]`` (235.84 ps). Every ``pix_out_ready`` path
  starts 2.7 ps later with it, and their data paths are equal within
  0.03 ps.
- ``pix_in_ready`` enable slack, -3.1 ps: the same change of reference
  register, with 0.4 ps from two rerouted nets of the path.

Views
-----

``make compare-views`` compares the rebuilt views with release 1.0's. The
LEF abstract is byte-identical, pins and all. Of the 982 timing tables of
each model, all but eight lie within 1 ps of release 1.0's, and those eight
are listed in ``views/changes_from_1_0.tsv`` with the rerouted net behind
each:

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - largest change
     - cause
   * - ``grid_data[44]`` setup and hold
     - SS, FF
     - 2.17 ps at SS, 1.02 ps at FF
     - net after ``input4329`` rerouted, 5.00 to 5.38 fF
   * - ``grid_data[15]`` setup, rising
     - SS
     - 1.08 ps
     - net after ``input4297`` rerouted, 5.87 to 6.05 fF
   * - ``pix_in_ready`` early clock to output
     - SS
     - 1.08 ps
     - ``u_head.accept_q`` output (1.76 to 1.82 fF) and ``remap5058``
       (4.11 to 4.16 fF) rerouted

The boundary timing check of the new models passed (:doc:`signoff_6`).

Scan shift
----------

The shift simulation samples each SRAM's `ce_in` and `we_in` once a cycle,
ahead of each rising edge, over all 2,314 shift cycles (the 1,285-bit
pattern plus the longest chain). ``make test-scan-shift-base`` ran it on
the routed netlist of release 1.0 and it failed as it must, and
``make own-scan-shift`` ran it on release 1.1:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.0: ``ce_in`` high
     - 1.0: ``we_in`` high
     - 1.0: unknown
     - 1.1: any
   * - LUT bank 0
     - 372
     - 1,549
     - 998
     - 0
   * - LUT bank 1
     - 347
     - 634
     - 1,008
     - 0
   * - LUT bank 2
     - 308
     - 664
     - 916
     - 0
   * - LUT bank 3
     - 536
     - 1,568
     - 504
     - 0
   * - LUT bank 4
     - 317
     - 1,683
     - 6
     - 0
   * - LUT bank 5
     - 374
     - 1,440
     - 267
     - 0
   * - LUT bank 6
     - 623
     - 607
     - 764
     - 0
   * - LUT bank 7
     - 643
     - 884
     - 823
     - 0
   * - grid buffer
     - 150
     - 57
     - 572
     - 0

The 1.0 unknowns are the early cycles, before the chain has filled the
flops behind the enables. With one random pattern (seed 1) and the
functional inputs at 0, the 1.0 counts are one sample, not a bound. The
1.1 figure is zero of 2,314 cycles on every macro and both pins.

Not done
--------

- The ECO was placed and routed once, with the flow's margins; no other
  group count or spare mix was tried.
- Sign-off's equivalence checks compare with `scan_en` at 0, where the new
  gates pass their enables, so they cannot see the gating; the shift
  simulation and the bench's scan run are what check it.
