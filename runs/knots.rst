Size setting
============

The specification plans about 50,000 cells and lets the knot count of the
tone curve set the size. We synthesized the full design at SS with every
flop kept under its name and only flops that have a scan twin allowed.

.. list-table::
   :header-rows: 1

   * - KNOTS
     - cells
     - registers
     - cell area (um2)
     - with SRAMs (um2)
   * - 33
     - 23,451
     - 5,893
     - 3,651
     - 16,035
   * - 65
     - 25,264
     - 6,671
     - 3,983
     - 16,367
   * - 129
     - 28,743
     - 8,229
     - 4,659
     - 17,042

Every setting lands near half of the planned count, because the LUT and the
grid rows sit in the SRAMs and the arithmetic maps to few cells. KNOTS = 129
comes nearest 50,000, so it is the RTL's default and the flow's setting from
commit 7b72bdf on. No logic was added to reach a size.

The figures for 33 and 65 come from synthesis runs on the working tree before
commit 8f3852e, with the same script and settings. The 129 figures are from
``make ci`` at commit 8f3852e.
