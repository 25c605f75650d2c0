Second whole sign-off
=====================

The second whole sign-off ran on the layout of commit 4f833e9, with the
power grid's new M6 and M7 straps every 21.6 um and the scan outputs' dead
drivers removed. Structure, crossings and DRC now pass, and the run wrote
``runs/signoff.csv``. Only the static IR drop failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 767 s
         fail drop/VDD: 3.5287 % (at most 3), 24.7 mV at _36989_ (147.123, 18.09)
         fail drop/VSS: 3.3686 % (at most 3), 23.6 mV at clkbuf_leaf_3_clk (147.15, 17.82)
   SIGNOFF FAIL bodrog_tmo (not signed off): 27 passed; failed: ir

The drop was 2.95% in the first run, where M5 joined M8 directly at every
crossing of the two (every 10.8 um along each M8 strap). With M6 and M7
straps every 21.6 um, current from M5 reaches M8 only where an M6 strap
crosses an M7 strap, so the path from the rails to the mesh has a quarter
of the via stacks, and the cells farthest from them (in the channels of the
LUT row, near the south edge) drop most. The next layout puts M6 and M7 at
the M5 pitch of 10.8 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (1a27cf6)
     - second run (4f833e9)
   * - setup slack
     - +38.6 ps
     - +15.3 ps
   * - hold slack
     - +9.0 ps
     - +7.1 ps
   * - IR drop, VDD
     - 2.95%
     - 3.53%
   * - DRC rules failing
     - 2
     - 0
   * - power
     - 71.5 mW
     - 71.8 mW

Setup slack fell by 23 ps because the M6 and M7 straps take routing tracks.
The project's own floorplan check, run on the final DEF for the first time,
failed twice for reasons of its own: it counted filler cells as used area
and did not trace ``rst_n`` through the port buffer. Both are fixed in the
checker.
