Clock tree to routed layout
===========================

Each stage runs from the database of the stage before it (commit 1a27cf6,
8 threads). Slacks in ps at SS unless marked, from the flow's own timing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - hold FF
     - notes
   * - tree built, before repair
     - -20.0
     - -35.8
     - -21.2
     - TNS -263 setup, -1,910 hold
   * - tree, after repair
     - +2.5
     - +23.3
     - +13.9
     - 323 clock buffers, 3,309 hold buffers
   * - global route, before repair
     - -1.6
     - +17.5
     - +2.8
     - no overflow, fullest spot 97%
   * - global route, after repair
     - +23.8
     - +27.4
     - +15.0
     - 1,733 more hold buffers
   * - detailed route
     -
     -
     -
     - no violation after 5 iterations
   * - final, extracted
     - +33.4
     - +25.7
     - +12.8
     - 36,940 cells without fill and taps, 56% utilization

Signals use M2 to M7 with adjustments of 0.3 on M2, 0.2 on M3 and 0.1 above.
With none, usage is 8% with no overflow; a trial that reserved 70% showed
where routing fills first: the bottom of the LUT row between x = 110 and
160 um, the logic band, and the west input pins. The grid buffer's pins
face bank 0's back across 10.7 um, and that gap routed clean.

The first sign-off run of slack and electrical on the routed design passed
slack (+18.8 ps setup, +3.4 ps hold) but failed electrical:

- 71 ports met logic with no buffer between. Port buffers now go in at the
  start of the clock tree stage.
- 21 pins of the ``scan_en`` tree had 343 ps of slew against the limit of
  320 ps. Repair sees no slew on nets held by case analysis, so an INVx1
  drove a whole net. The weakest cells of that tree are now swapped for x3
  and x4 before it is fixed.

.. code-block:: text

   electrical fail: slew/func/SS 21 pins over; worst rebuffer3598/A 0.3426 ns (at most 0.32)

The next run passed both groups (setup +38.6 ps, hold +9.0 ps), and the
layout groups passed with no router violation.

The enable's worst setup slack by endpoint group on the final layout, with
the clock tree (``flow/enable_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - worst slack (ps)
   * - pipeline registers
     - 144
   * - clock gates
     - 215
   * - SRAM enables
     - 291
   * - ``pix_in_ready``
     - 152
