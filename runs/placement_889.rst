Placement at 889 ps
===================

The first placement at the real clock missed by 103 ps. The worst paths ran
from the column queue's head pointer in the local unit's prefetcher through
the select fan-out trees into the adders of the luminance interpolation
(``u_local.u_prefetch.head_q`` to ``u_local.u_interp.delta_q``).

We changed three things, one run at a time, and read the paths after each:

- Synthesis prices leaky cells at its default again. The higher price had
  kept SLVT near 1% of the cells, but left slow RVT cells on the worst
  paths. SLVT now ends near 6% of the cells, far under the limit of 25%.
- Synthesis aims at 92% of the period, which leaves room for the wires and
  the port buffers that placement adds.
- Setup repair runs after global placement, before detailed placement.

A 5% derate in synthesis was tried and dropped, since it made the netlist
larger and no faster after placement.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - first synthesis settings
     - -102.8
     - -2,606
   * - default leakage price
     - -49.2
     - -1,442
   * - plus a 5% synthesis derate
     - -71.1
     - -1,378
   * - aim at 92% of the period, no derate
     - -46.9
     - -829
   * - plus setup repair after placement
     - +5.1
     - 0
   * - the same at KNOTS 129, commit 8f3852e
     - +9.8
     - 0

The first four runs are on the working tree at KNOTS 65, before commit
8f3852e. One register of the RTL changed between the first two runs, so that
step is not a clean comparison.

The enable's worst setup slack by endpoint group after placement at commit
8f3852e (``flow/enable_paths.tcl``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst slack (ps)
     - endpoint
   * - pipeline registers
     - 8,229
     - 158.6
     - ``u_local.u_prefetch.count_q[1]``
   * - clock gates
     - 246
     - 247.6
     - ``u_tone.g_shadow[66].u_gate.u_icg/ENA``
   * - SRAM enables
     - 9
     - 351.6
     - ``u_local.u_grid_buffer.u_ram/ce_in``
   * - ``pix_in_ready``
     - 1
     - 215.5
     - ``pix_in_ready``

The clock gates' figure will shrink once the tree exists, because their
clock arrives ahead of the registers' clock. Hold is not repaired before the
tree, and shift-mode timing is not repaired yet.
