First whole sign-off
====================

The first whole sign-off ran on the routed layout of commit 1a27cf6. It
passed 25 checks and failed four: structure, crossings, DRC and record.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 71 s
         fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": grid_data[100], ...
         fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  crossings    3 of 4 items passed, 168 s
         fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 5 items passed, 897 s
         fail rule/M6.W.2: 106 of 'Max. vertical width of M6 : 640nm' at (110.46, 133.76) ...
         fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bodrog_tmo (not signed off): 25 passed; failed: structure, crossings, drc, record

Causes and fixes:

- ``grid_data[127:96]`` carries nothing by the specification, so those bits
  are unread. They are now listed as allowed, with that reason.
- Synthesis drove each ``scan_out`` bit through a buffer from a tie cell.
  The scan stitch removed tie cells on the port's net only, so the dead
  buffer kept a net under the port's name, which a written netlist reads as
  a second driver of the port. The stitch now removes the dead cells back to
  the tie.
- The crossing entry for ``rst_n`` in shift mode matched nothing, because
  that mode times ``rst_n`` as a synchronous input. It is removed.
- The power grid joined the M5 straps straight to the 1.6 um M8 straps, and
  the via stack left M6 and M7 pads as tall as the M8 strap, over the M6
  width limit and short of the V7 enclosure. The grid now has M6 and M7
  straps, and every connection joins two crossing straps.
- The record check needs ``runs/signoff.csv``, which a run with
  ``--record`` writes.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +38.6 ps
   * - hold slack (worst mode and corner)
     - +9.0 ps
   * - clock latency, skew, port skew (SS)
     - 273 ps, 25.5 ps, 11.6 ps
   * - clock slew at registers (TT)
     - 31.5 ps
   * - power (workload)
     - 71.5 mW, of which SRAMs 55.5 mW
   * - static IR drop
     - 2.95% (20.6 mV), fed over the 11 M9 pin shapes of each rail
   * - utilization
     - 55.7%
   * - wire length
     - 264 mm, none on M1, M8 or M9
   * - router violations
     - 0

DRC ran on 77 of the die's 384 windows, which the tool draws at random. The
two failing rules may therefore have more markers than the run counted.
