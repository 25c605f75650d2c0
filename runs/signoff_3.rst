Third whole sign-off: pass
==========================

The third whole sign-off ran with ``make signoff SIGNOFF_FLAGS=--record``
on the layout of commit 7870cad, with M6 and M7 power straps at the M5 pitch.
The sign-off tool passed every check that applies, and the project's own
checks passed after it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 273 s
   PASS  ir           2 of 2 items passed, 817 s
         note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
   PASS  drc          3 of 3 items passed, 912 s
   PASS  rtl          7 of 7 items passed, 936 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bodrog_tmo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   SCAN PASS 8 chains, 8229 flops (9 s)
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - second run (4f833e9)
     - third run (7870cad)
   * - setup slack, worst (func, SS)
     - +15.3 ps
     - +6.6 ps
   * - hold slack, worst (func and shift, FF)
     - +7.1 ps
     - +9.2 ps
   * - IR drop, worst rail
     - 3.53%
     - 1.79% (12.6 mV)
   * - clock latency, skew, port skew (SS)
     -
     - 273 ps, 45.7 ps, 22.2 ps
   * - clock slew at registers (TT)
     -
     - 27.3 ps
   * - power (workload, TT)
     - 71.8 mW
     - 72.0 mW, SRAMs 55.5 mW, leakage 1.2 mW
   * - utilization
     -
     - 55.8%
   * - cells placed (with taps, without fill)
     -
     - 37,217

The denser M6 and M7 straps halved the static drop, which supports the
diagnosis of the second run. They also took routing tracks: setup slack fell
from +15.3 to +6.6 ps, which still meets the period, and the flow's own
extraction, more pessimistic than sign-off's, reads -7.8 ps on the same
layout. No ECO was needed.

The project's own checks on the same layout (``make signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``own-floorplan``)
     - 8 of 8: die 1.501:1, 55.8% utilization, SLVT 8.3% of cells
   * - clock tree (``own-clock-tree``)
     - insertion 338.5 ps at SS and 186.6 ps at FF, skew 44.8 ps at SS,
       port registers within 16.2 ps, SRAM lead 43.4 to 50.8 ps at SS
   * - enable slack record (``own-enable-slack``)
     - see below
   * - four-state bench (``bench-4state``)
     - 9 of 9 runs, no control output unknown after reset
   * - scan shift on the routed netlist (``own-scan-shift``)
     - 8 chains, 8,229 flops

The enable's worst setup slack by endpoint group on the final layout, the
record that the specification's requirement 8 asks for, from
``flow/enable_paths.tcl`` with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - endpoints
     - worst slack (ps)
     - endpoint
   * - pipeline registers
     - 8,229
     - 168.4
     - ``u_local.u_prefetch.count_q[1]``
   * - clock gates
     - 246
     - 163.4
     - ``u_tone.g_shadow[66].u_gate.u_icg/ENA``
   * - SRAM enables
     - 9
     - 320.5
     - ``u_local.u_grid_buffer.u_ram/ce_in``
   * - ``pix_in_ready``
     - 1
     - 197.8
     - ``pix_in_ready``

Not checked, or checked only in part:

- The SRAMs have a typical view only, so every path through them and their
  power are estimates (10% derate at every corner, 3 mW each).
- The sign-off DRC runs on a sample of the die's windows, drawn at random.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck, and the SRAMs are black boxes taken as their LEF pins.
- The static drop is fed at the block's M9 pins with ideal supplies; the
  chip top's own drop adds to it.
- At FF the SRAM clock lead is -14 to +27 ps, not the planned 50 ps; hold
  repair covers it, and sign-off's hold at FF passes.

A clean rebuild followed: ``make signoff`` in a fresh clone of commit
c6f27c2, with an empty build folder and an empty HOME, rebuilt synthesis,
layout, GDS and views and ran the whole sign-off in 24 minutes. It gave the
same figures to the last digit (setup +6.551 ps, hold +9.192 ps, power
72.013 mW), and its record check, now comparing against
``runs/signoff.csv``, passed:

.. code-block:: text

   SIGNOFF PASS bodrog_tmo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS 8 chains, 8229 flops (11 s)
   6 passed, 0 failed
