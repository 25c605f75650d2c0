Fourth whole sign-off: pass but for the record
==============================================

The fourth whole sign-off ran on the layout of the working tree on commit
844854a: the per-corner port references and the extraction of
:doc:`correlation`, and the SLVT tree, hold margin and setup margin of
:doc:`clock_tree_hold`. The bench was the working tree's, with the ``prefetch``
test written but not yet in the bench list. Every check passed but the record,
whose figures were those of the third run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 327 s
   PASS  clocks       10 of 10 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  faults       1 of 1 items passed, 118 s
   FAIL  record       fail setup_slack_ns: 0.046613, recorded as 0.006551 (within 0.0178)
   SIGNOFF FAIL bodrog_tmo (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - third run (7870cad)
     - fourth run
   * - setup, func, SS
     - +6.6 ps
     - +46.6 ps
   * - hold, func, FF
     - +9.2 ps
     - +9.2 ps
   * - hold, shift, FF
     - +9.2 ps
     - +4.2 ps
   * - IR drop, worst rail
     - 1.79%
     - 2.26% (15.8 mV)
   * - clock latency, skew, port skew (SS)
     - 273, 45.7, 22.2 ps
     - 209, 18.2, 9.3 ps
   * - power (workload, TT)
     - 72.0 mW
     - 72.4 mW, SRAMs 55.5 mW, leakage 1.2 mW
   * - cells placed, cell area
     - 37,217, 6,012 um2
     - 33,631, 5,826 um2
   * - utilization
     - 55.8%
     - 55.2%

The worst setup paths at SS are still the ``pix_out_ready`` port paths
into the output queue, from +46.6 to +52.3 ps. The worst of the other
classes are a tone unit path within the unit at +60.3 ps, a path from the
local unit into a LUT bank's address register at +53.8 ps, and the grid
buffer's address at +98.2 ps. The worst hold paths at FF are scan hops in
the statistics and local units at +9.2 to +10.2 ps, and in shift mode the
input ``scan_in[1]`` at +4.2 ps.

The drop rose from 1.79 to 2.26% with the same grid. The worst spot moved
from a clock tap at (160.3, 44.5) to the gamut unit's S14 registers at
(147.3, 74.3), both in the LUT channel of banks 4 and 5, where that unit's
logic stands densest.
