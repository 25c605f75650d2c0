Sign-off 10: the low-power revision
===================================

The revision's layout was built from synthesis up with the flow of commit
bcaddba in ``build/lp`` with 8 threads: ``make final views``, ``make
release-views``, then ``make signoff-run SIGNOFF_FLAGS=--record`` and the
revision's own checks. Its RTL is that of 8c995a8 (a clock gate per SRAM,
reads of the four vertex banks), its clock tree that of
:doc:`clock_tree_lp`.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        33 of 33 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed, 1133 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=29186 cell_area_um2=5997.8 wire_length_um=2.6579e+05 power_mw=54.74
            period_ns=0.889 setup_slack_ns=0.037003 hold_slack_ns=0.009267 ...
   SIGNOFF PASS bodrog_tmo_lp: 31 passed; not applicable: antenna, levels, record

The record check was not applicable because the run wrote the revision's
rows of ``runs/signoff.csv``. The power goal of the specification (at most
58.0 mW on the workload at TT) is met with 54.74 mW. The own checks passed:
floorplan (8 of 8, utilization 55.8% under the ceiling of 60%, SLVT 10.9%),
clock tree, enable slack, the four-state bench (11 runs) and the scan shift
of the routed netlist (8 chains, 8,238 flops, every SRAM's ``ce_in`` and
``we_in`` low in all 2,318 shift cycles). The boundary check is below. The
LEF is byte-identical to release 1.1's.

First layout
------------

The first layout, built with the flow of edda49e, also gave SIGNOFF PASS
(54.69 mW, setup +51.1 ps, hold +9.9 ps), but its timing models failed the
boundary check on one port:

.. code-block:: text

   BOUNDARY FAIL: SS pix_in_cfg max: differs by -2.14 ps
   BOUNDARY FAIL: FF pix_in_cfg max: differs by -2.75 ps
   BOUNDARY FAIL: FF pix_in_cfg min: differs by +2.35 ps

Setup repair had replaced ``pix_in_cfg``'s port buffer with a buffer 54 um
inside the block, and a timing model sees a port's wire as one pin
capacitance, so the model and the block drifted apart on that port. The
port buffers of the data ports are now dont-touch (bcaddba), every data
port drives a buffer at its pin, and the layout above was built again from
the clock tree stage.

Against release 1.1
-------------------

Release 1.1's figures are from :doc:`signoff_7`, the revision's from this
run; both are sign-off's unless an own check is named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision
   * - setup slack, func, SS / FF
     - +32.8 / +146.1 ps
     - +37.0 / +146.5 ps
   * - setup slack, shift, SS / FF
     - +832.3 / +859.2 ps
     - +811.7 / +850.2 ps
   * - hold slack, func and shift, SS / FF
     - +29.1 / +9.3 ps
     - +25.6 / +9.3 ps
   * - enable slack (flow): pipeline flops, clock gates, SRAM ``ce_in``, ``pix_in_ready``
     - 169.5, 214.6, 279.6, 151.8 ps
     - 166.3, 196.3, 425.8, 175.1 ps
   * - enable slack onto the SRAM clock gates (sign-off, from the enable copies)
     - no such gates
     - 299.9 ps (bank 7) to 450 ps
   * - power on the workload, TT
     - 72.38 mW (SRAMs 55.54)
     - 54.74 mW (SRAMs 38.38)
   * - static IR drop, worst rail
     - 2.30% (16.1 mV)
     - 1.94% (13.6 mV)
   * - synthesized cells, placed cells
     - 28,863, 33,913
     - 29,186, 34,684
   * - SLVT share (own floorplan check)
     - 9.5%
     - 10.9%
   * - cell area
     - 5,876.2 um2
     - 5,997.8 um2
   * - utilization, cells, taps and SRAMs (own check)
     - 55.4%
     - 55.8% (ceiling 60%)
   * - wire length
     - 258,443 um
     - 265,788 um
   * - mean clock arrival at SS / TT / FF
     - 215.8 / 170.0 / 145.8 ps
     - 223.6 / 176.2 / 151.2 ps
   * - skew at the registers, SS
     - 17.2 ps
     - 21.4 ps
   * - port registers from the mean arrival
     - 7.3 ps
     - 10.9 ps
   * - SRAM clock lead at SS (own check, tree stage)
     - 38 to 51 ps
     - 36.4 to 50.9 ps
   * - hold buffers
     - 903
     - 1,027
   * - spare cells
     - 816 in 48 groups (ECO)
     - 884 in 52 groups, 1.72% of cell area, placed with the design; 2
       groups at the reset synchronizer (0.3 and 0.4 um from its flops)

The mean arrival is 7.8 ps (SS) and 5.4 ps (FF) above release 1.1's,
within the 10 ps that the chip top allows. The skew and the port spread
came out 3.5 and 3.6 ps wider than on the first layout (17.9 and 7.7 ps),
whose tree stage gave the same figures by the own check; the cause of the
difference at sign-off was not traced.

The tetrahedron decision sits on the S10-to-S11 paths into the LUT row:
``access_s11`` has +173.3 ps at SS (release 1.1: +217.9 ps), the address
registers +127.3 ps (+122.7 ps), so the decision costs about 45 ps there and
leaves the address paths the tightest, as the power study expected.

Worst paths by class
--------------------

Each endpoint's worst path in func mode, setup at SS and hold at FF, tabled
by ``scripts/path_classes.py`` from the flow's final timing
(``build/lp/final/classes.md``) and from sign-off's timing alone on the same
layout (``make timing-classes``). The flow now reads the output ports as
sign-off does (commit ed28397): within 0.7 ps at SS and 0.5 ps at FF,
where the grade's flow was 21.7 ps off.

.. list-table::
   :header-rows: 1

   * - class
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
     - levels (setup / hold, flow)
   * - ``pix_out_ready``
     - +37.6
     - +37.0
     - +22.3
     - +22.8
     - 7 / 4, hold buffers on the ready paths
   * - other inputs
     - +124.3
     - +123.8
     - +17.3
     - +17.7
     - 11 / 3
   * - outputs
     - +114.4
     - +115.1
     - +48.9
     - +48.4
     - 2 / 2
   * - enable
     - +168.6
     - +168.7
     - +49.4
     - +49.5
     - 8 / 1
   * - SRAM inputs
     - +139.5
     - +140.1
     - +17.4
     - +17.4
     - 13 / 1
   * - SRAM reads
     - +433.8
     - no endpoint's worst
     - +144.0
     - no endpoint's worst
     - 3 / 1
   * - clock gates (the SRAM gates among them)
     - +141.7
     - +141.6
     - +60.8
     - +60.8
     - 7 / 2
   * - within a unit
     - +39.3
     - +39.3
     - +15.8
     - +15.9
     - 18 / 1
   * - across units
     - +44.6
     - +44.7
     - +18.7
     - +18.7
     - 18 / 2
   * - scan
     - +618.4
     - +618.4
     - +9.2
     - +9.3
     - 1 / 0

The worst setup path of the clock gates is the grid buffer's own gate,
enabled from the prefetcher (``reserve_q[2]``), at +141.6 ps; from the
enable copies the SRAM gates have 299.9 ps or more.

Power by unit and kind
----------------------

From sign-off's per-instance power report of this run and of release 1.1's
(``make power-by-unit``), in mW at TT on the workload:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - budget
     - revision
   * - gamut, eight LUT banks (SRAMs)
     - 49.38
     - 35.17
     - 35.12
   * - gamut, logic and registers
     - 5.89
     - 5.89
     - 5.50
   * - grid buffer (SRAM)
     - 6.16
     - 3.26
     - 3.26
   * - local unit
     - 4.14
     - 4.14
     - 4.14
   * - clock tree
     - 3.16
     - 3.16
     - 2.93
   * - tone unit
     - 2.30
     - 2.30
     - 2.36
   * - input and head, statistics, output queue, enable copies, reset, grid
       buffer's cells
     - 1.35
     - 1.35
     - 1.45
   * - total
     - 72.38
     - 55.26
     - 54.74

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1
     - revision
   * - SRAMs: clock pin, other pins and switching, leakage, the 3 mW each
     - 27.23, 0.14, 1.16, 27.00
     - 10.11, 0.11, 1.16, 27.00
   * - flops behind a clock gate, without
     - 4.60, 2.11
     - 4.24, 2.11
   * - clock tree, clock gates
     - 3.15, 1.33
     - 2.92, 1.36
   * - repair, hold and port buffers
     - 1.42, 0.09, 0.10
     - 1.47, 0.15, 0.10
   * - other logic, cell leakage
     - 3.99, 0.06
     - 3.94, 0.07

``ce_in`` is high in 33.0 to 58.6% of the cycles on the eight banks (mean
41.3%, release 1.1: 81.8% on each) and in 4.0% on the grid buffer. Each
pixel reads exactly four banks, so the mean does not depend on the image;
how the reads spread over the banks does. The SRAM figures rest on the typical-only
view and on the specification's flat 3 mW, and the view's power on its
address and data buses is not counted by sign-off.

Pictures
--------

``runs/layout_lp.png`` (cells by unit), ``runs/clock_tree_lp.png`` (the tree
with the SRAM gates as framed taps), ``runs/spare_cells_lp.png`` and
``runs/ir_map_lp.png`` (static drop of this run; the worst spot lies again
in the LUT channel of banks 4 and 5) were drawn from this layout by the
final stage and ``make ir-map``.

Not done, or open
-----------------

- The skew (21.4 ps) and port spread (10.9 ps) are wider than release
  1.1's (17.2 and 7.3 ps), though within the own check's limits (60 ps and
  44 ps) and narrower than the grade's (27.5 and 18.0 ps).
- The read-hold registers of the LUT banks (288 flops, clocked every cycle)
  are no longer needed for correct reads now that a stalled macro gets no
  clock edge; they stay, as the specification keeps them.
- Each bank's S12 clock gate has the same enable as its SRAM's gate; they
  are not shared.
